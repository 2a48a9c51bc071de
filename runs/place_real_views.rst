Global placement with the PLL's own views
=========================================

The first placements used provisional PLL views, and a trial of the stock clock
tree and global route on them stopped in the router: every SRAM and PLL pin lay
off the M4 tracks: the router found no access point for 3,360 pins of blocks (the
log lines are in the tools' log excerpts, ``tools/logs/README.rst``).

The macro hooks now lower each SRAM and the PLL by the smallest step that puts
their M4 pin centres on the 48 nm track grid (12 nm offset). In a scratch run on
the legalized design the router's pin access check then found no pin without
access, and global routing passed. Moving one SRAM up by 24 nm brings the error
back for its 139 pins.

The same run brought in the project's PLL views, in which LOCK is timed from
REFCLK. The lock exceptions therefore start at ``u_pll/REFCLK``, and the reset
ports got an input delay of 0 so that the first stages of their synchronizers are
timed. A gate at the end of global placement now stops the flow on an
unconstrained endpoint, a constraint that matches nothing, a macro off its grid
or tracks, and an open supply. It stopped the flow on a scratch copy of the SDC
with a misspelt port.

.. list-table::
   :header-rows: 1

   * - figure
     - provisional views
     - own views, macros on tracks
   * - cells after synthesis
     - 48,487
     - 48,384
   * - cells placed (taps aside)
     - 56,987
     - 57,221
   * - die (um)
     - 257.310 x 197.910
     - 257.310 x 197.910
   * - worst setup slack at SS (ps)
     - +10.2
     - +42.1
   * - total negative slack
     - 0
     - 0

Worst paths at SS after global placement, ideal clocks:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - start
     - end
   * - 42.1
     - ``u_interp.diagonal[3]``
     - ``u_interp.correction[19]``
   * - 44.1
     - ``u_lb.gen_capture[23].staged[25]``
     - ``u_win.gen_row[4].row_element[201]``
   * - 45.5
     - ``u_lb.gen_capture[23].staged[25]``
     - ``u_win.gen_row[4].row_element[217]``
   * - 53.5
     - ``u_lb.gen_capture[23].staged[25]``
     - ``u_win.gen_row[2].row_element[217]``
   * - 55.9
     - ``u_disp.square_u_low[17]``
     - ``u_disp.q[4][16]``

The worst path is a chain of full adders in the interpolator's correction sum:

::

    ^ u_interp.diagonal[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   106.5
    v _062937_/SN (FAx1_ASAP7_75t_L)                          222.8
      ... twelve full adders and AO/OA gates ...
    ^ u_interp.correction[19]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  892.9
      clock uncertainty -30.0, library setup time -35.0
                                                                42.1   slack (MET)

The SRAM read staging into the window crosses from the east pair-columns to the
hub and is the second group. The clock tree has not been built, so these figures
use ideal clocks. The chains hold 8,435 core, 238 AXI and 580 fabric flops.
