Release 1.1: frame counters by ECO
==================================

Release 1.1 adds ``FRAME_COUNT`` at 0x2C and the new ``ID`` value as an ECO on the
routed and filled database of release 1.0 (run ``signoff-8e6334d``). The RTL,
testbench and test changes are the patches of ``eco/``, which make applies to a copy
under ``build/eco/src``. The new logic is written over nets of the routed netlist
(``eco/frame_count_eco.sv``): the two counters, the flop that registers the tuser
handshake at the output, and a mux ahead of each read and response register whose
next state changes. It is synthesized with the block's libraries and rules, and its
cells join the database in two scripted stages. ``eco/edit.tcl`` places each cell at
the mean place of the cells of release 1.0 that it joins (the counters beside the
frame-start flop of ``u_in`` and the tuser flop of ``u_out``, the muxes beside their
registers in ``u_axil``), taps the new flops onto ungated ``clk_core`` leaves, puts
them into chain 0 where they sit, and routes the touched nets. ``eco/close.tcl``
extracts as sign-off does, repairs setup, hold, slew and capacitance with every cell
of release 1.0 locked and dont_touch, routes again, and repeats until a round finds
nothing, then fills. The flow's own final report and GDS merge follow.

Cells
-----

The plan estimated some 250 cells before repair: about 32 scan flops, two 16-bit
incrementers, and the read data, decode and response changes. The ECO logic came to
199 cells before repair, and the repair added 54.

.. list-table::
   :header-rows: 1

   * - kind
     - cells
   * - flops (16 ``IN_FRAMES``, 16 ``OUT_FRAMES``, the registered handshake)
     - 33
   * - counter logic: incrementers, count enables, core reset
     - 118
   * - read data, decode and response logic in ``u_axil``
     - 48
   * - buffers for slew and capacitance (34 slew and 16 capacitance misses on the
       long nets from the counters to ``u_axil``)
     - 38
   * - hold buffers (3 endpoints)
     - 16
   * - cells of release 1.0 moved, removed or resized
     - 0

The repair also resized 20 of the ECO's own cells. The flow's fill is taken out for
the placer and laid again at the end; where the gaps between cells stayed as they
were it comes back cell for cell, and the sign-off command's frozen check counts
fill apart. The command counts 378 nets routed again: the new nets and every net of
release 1.0 that gained or lost a pin, among them the 34 old next-state nets, the 13
clock leaves that took new flops and the scan nets of the two hosts.

The 33 flops sit on 13 leaf nets of the ``clk_core`` tree, at most three on a leaf
and at most 17.4 um from the leaf's own flops. Sixteen enter chain 0 ahead of
``u_in.line[12]`` and seventeen ahead of ``u_out.entry[262]``, so chain 0 holds 8,468
flops.

Trials
------

The first trial of the edit placed the new cells within 5.5 um of their targets,
but the first closure moved some 30 repair buffers by up to 216 um. It had removed
fill only around each buffer, and the placer puts a cell into a routed layout only
where the wiring leaves it room. With all fill out, every buffer found room within
12 rows (no displacement warning), so the stages now take the fill out and lay it
again at the end. The edit now places the new cells within 5.9 um of their targets.

The first sign-off of the ECO (``--only logic,timing,layout,decks``, run
``eco1-first``) passed every check but frozen:

::

    FAIL  frozen       4 of 6 items passed, 361 s
            fail placement: 1 changes: output448 (was 254.664 115.56 R0, is 254.556 115.56 R0)
            fail listed: 1 frozen.except names that match no change: FILLER_*

The slew repair had shifted the ``m_axis_tlast`` port buffer by two sites to make
room, though it was dont_touch. Putting it back alone left 8 shorts with a new net
routed over its pin. The closure now locks every kept cell before each repair, puts
back and routes again any that still moved, and stops if the placer or the fill
moves one. The exception for fill matched nothing because the check counts fill
apart, so it was dropped from ``[frozen]``.

The second trial (run ``eco1-trial``, the whole command on the working copy) passed
29 checks, frozen and goals included, and failed only the record, which had no row
for the variant yet. Its figures set the goals: 253 cells added (bound 260), none
moved, removed or resized (bound 0), 378 nets rerouted (bound 390).

Closure
-------

The closure's own extraction and timing at the slow and fast corners:

::

    eco: round 1, slow, setup -201.9 ps (188 below 0, 188 below 0), hold -29.3 ps (1 below 0, 1 below 2)
    eco: round 1, fast, setup 216.2 ps (0 below 0, 0 below 0), hold -27.9 ps (3 below 0, 3 below 2)
    eco: round 1, slew 110, capacitance 4, fanout 0 misses
    eco: round 1 put back 0 cells of release 1.0 that the repair had moved
    eco: round 1 added 54 cells, routes 333 nets again
    eco: 6_eco_2_close_1, routing pass 1, 0 violations
    eco: round 2, slow, setup 40.6 ps (0 below 0, 0 below 0), hold 29.4 ps (0 below 0, 0 below 2)
    eco: round 2, fast, setup 216.2 ps (0 below 0, 0 below 0), hold 4.2 ps (0 below 0, 0 below 2)
    eco: round 2, slew 0, capacitance 0, fanout 0 misses

Before repair the counters' nets to ``u_axil`` ran unbuffered across the die, which
slowed the read paths and, through their slews, the register reads next to them. One
round of buffering and hold repair closed both corners, and the second extraction
found nothing to mend. The edit stage takes about 40 seconds and the closure, the
final report and the GDS merge about two minutes.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit 1caa03a (run
``signoff-1caa03a``, 97 minutes on this machine, exit 0). It rebuilt release 1.0 to
GDS, with the synthesized netlist, the routed netlist and the routed DEF byte for
byte those of release 1.0's build (run ``signoff-8e6334d``), signed it off again, and
ran its own checks beside the ECO's build and sign-off. The ECO's routed netlist and
DEF are byte for byte those of run ``eco1-trial``. The clone stood outside the folder
that holds the locked limits, so the lock check had nothing to compare there (N/A),
and ``--record`` wrote both runs' main figures to ``runs/signoff.csv``.

Release 1.0, as rebuilt:

::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    figures: ... setup_slack_ns=0.045163 hold_slack_ns=0.003247 ... power_mw=128.98 ...
    SIGNOFF PASS isp_cac: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Release 1.1, variant ``isp_cac-eco1``:

::

    PASS  frozen       5 of 5 items passed, 387 s
    PASS  equiv        6 of 6 items passed, 538 s
    PASS  slack        36 of 36 items passed, 547 s
    PASS  lvs          7 of 7 items passed, 632 s
    PASS  bench        17 of 17 items passed, 1733 s
    PASS  rtl          7 of 7 items passed, 2087 s
            note: not a full proof: 687 of 30050 compare points rest on 20000 random cycles
    PASS  gatesim      24 of 24 items passed, 2191 s
    PASS  drc          3 of 3 items passed, 2632 s
            note: the deck ran on 104 of the die's 520 windows; --seed draws others
            note: 75175 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 2643 s
    PASS  ir           4 of 4 items passed, 2695 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS isp_cac-eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The project's own checks on the ECO's layout, in the same run:

::

    ok    clk_core insertion, max        334.0 ps (at most 350)
          clk_core insertion, mean        311.4 ps
    ok    clk_core skew                   37.8 ps (at most 80)
          SRAM lead on the flop mean       60.2 ps (38.9 to 89.5)
    ok    clk_axil insertion, max        312.9 ps (at most 420)
    ok    clk_axil skew                    5.5 ps (at most 80)
    ok    isp_clk latency at the pin      67.0 ps (at most 70)
    PASS  every clock tree target met
    scan-flush: chain 0 compared 64 bits, 0 mismatches
    scan-flush: chain 1 compared 64 bits, 0 mismatches
    scan-flush: chain 2 compared 64 bits, 0 mismatches
    four-state: no control output unknown after reset
    floorplan check: passed
    ok    SLVT share 0.81% (at most 25%)
    abstract: SS: 778 ports compared, 0 failed
    abstract: FF: 778 ports compared, 0 failed

The slowest paths of the ECO layout are those of release 1.0 (``u_interp`` at SS, the
pass-through inputs for hold at FF); the new logic is not among them.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (signoff-8e6334d; its repeat in signoff-1caa03a gave the same)
     - release 1.1 (signoff-1caa03a)
   * - setup slack, func at SS / TT / FF
     - +45.2 / +167.8 / +215.5 ps
     - +45.3 / +168.5 / +216.1 ps
   * - hold slack, func at SS / TT / FF
     - +28.5 / +12.1 / +3.2 ps
     - +28.8 / +13.0 / +4.0 ps
   * - setup slack, shift at SS / TT / FF
     - +734.9 / +820.5 / +868.9 ps
     - +734.9 / +820.5 / +868.9 ps
   * - hold slack, shift at SS / TT / FF
     - +28.5 / +12.1 / +3.3 ps
     - +28.8 / +13.0 / +4.0 ps
   * - clock latency, skew at the registers, port skew, clock slew
     - 309 ps, 35.7 ps, 16.6 ps, 33.1 ps
     - 309 ps, 35.7 ps, 16.5 ps, 33.1 ps
   * - clock tree script: core insertion max and mean, core skew, AXI insertion, isp_clk
     - 334.0, 311.2, 37.8, 312.8, 67.0 ps
     - 334.0, 311.4, 37.8, 312.9, 67.0 ps
   * - SRAM lead on the flop mean
     - 60.0 ps (38.7 to 89.3)
     - 60.2 ps (38.9 to 89.5)
   * - power at TT on the workload, leakage
     - 129.0 mW, 4.19 mW
     - 129.0 mW, 4.19 mW
   * - static IR drop
     - 1.13%
     - 1.13%
   * - cells at synthesis, placed cells, cell area
     - 48,457, 57,876, 8,887 um2
     - 48,578, 58,129, 8,918 um2
   * - hold buffers
     - 1,556
     - 1,572
   * - wire length, vias
     - 818,553 um, 799,541
     - 827,743 um, 803,266
   * - DRC markers of stock rules in 104 windows, DRC beyond them, LVS
     - 74,825, 0, passed
     - 75,175, 0, passed
   * - scan chains
     - 8,435, 238, 580
     - 8,468, 238, 580
   * - timing models against the routed netlist
     - within 1.51 ps
     - within 1.51 ps
   * - clock latency at the isp_clk and axil_aclk pins (clock files, SS)
     - 67.2 and 347.1 ps late
     - 67.2 and 347.3 ps late

Setup, hold and the clock figures moved by at most 0.9 ps. The hold slack at FF of
the worst endpoint (``ptn_data[161]``, which the ECO did not touch) rose from +3.2 to
+4.0 ps, because its input delay counts from another register (see Hold of the
pass-through inputs below).

Not checked or weak: the bench's sign-off runs reach at most 42 frames, so bits 6 to
15 of the counts rest on the unit bench ``tests/unit/frames``, which checks each
counter at its module's port and not through 0x2C. ``IN_FRAMES`` is checked exactly
only where the input is idle and within a window elsewhere. The mutant draw took one
mutant in the new logic (``u_in.in_frames[2]`` stuck at 0), which the errors run
caught. The control, pixel and arithmetic unit benches were first run on the project's
sources only, and the control bench's PLL view step failed on the patched copy, which
holds no ``views/``. The step now takes the views folder from ``VIEWS_DIR``, and
``make eco-unit`` (a step of ``make signoff``) runs all three benches on the patched
copy: control 4 of 4, pixel 21 cases, arithmetic 7 runs and both bad runs failing as
they must.

Hold of the pass-through inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pass-through inputs take their delays against the mean arrival of ``clk_fabric``.
``at_mean_arrival`` turns that mean into a reference pin, the clock pin of the
``u_pass`` register whose arrival, midway between early and late, lies nearest the
mean, and a hold check launches at the early arrival of that pin.

Both routed layouts of commit ed7efee were timed at FF in the func mode from their
DEF, one openroad session each, with parasitics extracted by the platform's rules and
via resistances and the functional constraints read after the extraction, as sign-off
reads them. They give +3.25 ps for release 1.0 and +3.98 ps for release 1.1 at
``ptn_data[161]``, the figures of the sign-off runs. The cells, wires, slews and loads of the data path and
of the capture clock path agree to 0.001 ps. The whole change lies at the start of
the path, where the input delay counts from another register:

::

    release 1.0
                  16.181    2.821  112.631 ^ u_pass.gen_group[1].station2_data[29]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                            0.000  112.631 v input external delay
                   4.573    0.040  152.641 v u_pass.station1_data[161]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                     3.247   slack (MET)
    release 1.1
                  10.425    0.325  113.367 ^ u_pass.station1_data[45]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                            0.000  113.367 v input external delay
                   4.573    0.040  153.377 v u_pass.station1_data[161]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                     3.984   slack (MET)

Three nets of the slew buffers that the close stage added run beside the fabric tree
(``net12515``, ``net12519`` and ``net12520``). An extraction that keeps every coupling
shows that they add 0.39 fF to ``clknet_2_1__f_fabric_clk`` and 0.46 fF to
``clknet_leaf_1_fabric_clk``, whose own wires are unchanged and whose capacitance to ground moved by less than 0.02 fF. The
clock of 290 registers, among them the 288 behind the eight station 2 clock gates,
therefore arrives 0.05 to 0.51 ps later, and the other 290 keep their arrival.
The mean of the 580 registers moves by 0.12 ps, and another register becomes the
nearest. The old reference sits behind the clock gate of group 1 and the new one on
an ungated leaf. Both midpoints lie within 0.002 ps of their mean, but the gated
branch has more stages and a wider spread between early and late arrival (18.2 ps
against 16.9 ps), so the early arrival at the new reference is 0.74 ps later.

.. list-table::
   :header-rows: 1

   * - FF, func, hold at ``ptn_data[161]``
     - release 1.0
     - release 1.1
   * - reference register of the input delay
     - ``u_pass.gen_group[1].station2_data[29]``
     - ``u_pass.station1_data[45]``
   * - mean arrival of ``clk_fabric`` over its 580 registers
     - 121.708 ps
     - 121.827 ps
   * - early arrival at the reference pin
     - 112.631 ps
     - 113.367 ps
   * - port to D pin (input buffer and three hold buffers)
     - 40.010 ps
     - 40.010 ps
   * - capture clock with uncertainty and hold time
     - 149.394 ps
     - 149.393 ps
   * - hold slack
     - +3.247 ps
     - +3.984 ps
   * - wire load of ``clknet_2_1__f_fabric_clk`` and ``clknet_leaf_1_fabric_clk``
     - 13.78 and 6.87 fF
     - 14.15 and 7.30 fF

The hold figure of every pass-through input thus follows the choice of the reference
register, which a shift of hundredths of a picosecond in the mean can change. Read
before the parasitics, as the hand-off views read them, the constraints take
``u_pass.station1_data[0]`` on both layouts, and both give +4.22 ps. The moves at SS
and TT (+0.3 and +0.9 ps) and in the shift mode were not timed in this way, and fill
was not examined apart from the ground capacitance above.

Release run
-----------

``signoff run signoff/isp_cac_eco1.toml -j 8 --release`` then ran from the
project's working copy at commit ed7efee, where the locked limits are at hand, on
the build of run ``signoff-1caa03a`` (run ``release-ed7efee``, 37 minutes). Commit
287652b, made while it ran, changed only documents. It compared the lock and the
figures that the first run recorded, and found nothing open:

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 361 s
    PASS  slack        36 of 36 items passed, 456 s
    PASS  mutants      2 of 2 items passed, 2149 s
    PASS  drc          3 of 3 items passed, 2182 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS isp_cac-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal those of the first run (setup +45.3 ps, hold +4.0 ps, 129.04 mW,
827,743 um of wire). Commit ed7efee is release 1.1; its design files are those of
commit 1caa03a.
