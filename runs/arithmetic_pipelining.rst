Pipelining the displacement and the interpolator
================================================

The displacement unit and the interpolator were synthesized alone at the slow
corner against a 1,000 ps clock with 200 ps of extra setup uncertainty, which
stands for the wires and the clock tree that placement will add. Under the
synthesizer's balanced goal both units first missed that margin.

.. list-table::
   :header-rows: 1

   * - unit
     - latency (cycles)
     - cells (registers)
     - slack at 1,000 ps (ps)
   * - displacement, before
     - 11
     - 5,377 (908)
     - +180
   * - displacement, after
     - 12
     - 7,117 (1,221)
     - +186
   * - interpolator, before
     - 4
     - 2,915 (330)
     - +175
   * - interpolator, after
     - 5
     - 3,708 (594)
     - +180
   * - gather
     - 1
     - 5,544 (525)
     - +618

The displacement unit was brought to the wider normalization of the
specification at the same time, which lengthened its products. Every product is
now cut into partial products of five or six bits whose sums are registered in
the next stage. The interpolator gained a stage and its stages were rebalanced.

Both units still fall 14 to 20 ps short of the 200 ps margin under the balanced
goal, because the synthesizer spends spare time on area and builds the wide
adders as ripple chains of full adders. The worst path of the whole design after
global placement is one of these chains, in the displacement unit:

::

    Startpoint: u_disp.x[0]$_DFF_P_
    Endpoint: u_disp.u[2][13]$_DFF_P_
      ^ _057263_/SN (FAx1_ASAP7_75t_L)   269.2
      ...  ten FAx1 carry stages ...
    v u_disp.u[2][13]$_DFF_P_/D           935.7  data arrival time
                                           10.2  slack (MET)

Placed timing at SS with scan flops, ideal clocks, 5% derates and the stated
uncertainty is met (+10.2 ps, no negative slack), within the 5% of the period
that the trial netlist allows. The next step, if the clock tree eats this
margin, is a carry-save split of the widest adders in the displacement unit.
