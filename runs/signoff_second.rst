make signoff from a clean checkout
==================================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit 236beda
(run ``signoff-236beda``): synthesis, the layout to the merged GDS, the four-state
reset run, the floorplan and scan target check, the SLVT share, the whole sign-off
command in both modes at SS, TT and FF, the clock tree script, the scan shift run
on the final netlist and the hand-off views. It took 65 minutes on eight cores,
about 5 of them for the layout and 54 for the sign-off command, and every step
passed. The layout is the same as the last trial run of ``runs/clock_rework.rst``
(same figures from the clock tree script).

The sign-off command's verdict:

::

    PASS  slack        36 of 36 items passed, 566 s
    PASS  clocks       22 of 22 items passed, 2370 s
    PASS  drc          3 of 3 items passed, 2711 s
            note: the deck ran on 104 of the die's 520 windows; --seed draws others
            note: 72441 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  rtl          7 of 7 items passed, 2768 s
            note: not a full proof: 688 of 29951 compare points rest on 20000 random cycles
    PASS  ir           4 of 4 items passed, 3234 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS isp_cac: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone stood outside the folder that holds the locked limits, so the lock
check had nothing to compare there (N/A). The ``--record`` option wrote the run's
main figures to ``runs/signoff.csv`` in place of those of the first layout; the
record check is therefore not compared in this run. Both were judged by the
following whole run ``signoff-main-236beda`` on the same build, from the
project's working copy, which took 50 minutes on eight cores:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 1605 s
    PASS  drc          3 of 3 items passed, 2608 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS isp_cac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those below (setup +84.2 ps, hold +13.4 ps, IR drop 1.16%, DRC 0
beyond 72,441 stock markers in the same 104 windows).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func at SS / TT / FF
     - +84.2 / +195.6 / +233.9 ps
   * - hold slack, func and shift at SS / TT / FF
     - +35.1 / +23.7 / +13.4 ps
   * - setup slack, shift at SS / TT / FF
     - +733.7 / +820.3 / +868.5 ps
   * - clock latency, skew at the registers, port skew, clock slew
     - 295 ps, 45.9 ps, 15.2 ps, 23.8 ps
   * - power at TT on the workload
     - 129.9 mW (106.3 mW in the SRAMs and PLL, 6.3 mW clock, 4.2 mW leakage)
   * - static IR drop
     - 1.16% (8.1 mV)
   * - router violations, DRC beyond stock markers, LVS
     - 0, 0 (72,441 stock markers in 104 of 520 windows), passed
   * - placed cells, utilization
     - 65,538, 55.4%
   * - wire length
     - 788,807 um, 816,249 vias, none on M1 or above M7
   * - gate-level simulation, equivalence, RTL match
     - passed (24 runs), passed, passed
   * - coverage, mutants
     - 100% lines and 99.4% branches, 100% and 100%

The project's own checks in the same ``make signoff``:

::

    ok    clk_core insertion, max        329.8 ps (at most 350)
          clk_core insertion, mean        296.7 ps
    ok    clk_core skew                   48.6 ps (at most 80)
          SRAM lead on the flop mean       60.9 ps (33.1 to 80.7)
    ok    clk_axil insertion, max        292.6 ps (at most 420)
    ok    clk_axil skew                    6.3 ps (at most 80)
    ok    isp_clk latency at the pin      67.2 ps (at most 70)
    PASS  every clock tree target met
    scan-flush: chain 0 compared 64 bits, 0 mismatches
    scan-flush: chain 1 compared 64 bits, 0 mismatches
    scan-flush: chain 2 compared 64 bits, 0 mismatches
    ok    SLVT share 1.03% (at most 25%)

The scan chains hold 8,435, 238 and 580 flops. The hand-off views came out for SS,
TT and FF, with these clock latencies after ``u_pll/CLKOUT`` (late arrival at the
port's driver, and the mean over each tree's flops):

.. list-table::
   :header-rows: 1

   * - corner
     - isp_clk
     - axil_aclk
     - core flops
     - AXI flops
   * - SS
     - 66.2 ps
     - 326.3 ps
     - 297.0 ps
     - 287.9 ps
   * - TT
     - 49.0 ps
     - 253.0 ps
     - 229.6 ps
     - 225.4 ps
   * - FF
     - 39.5 ps
     - 213.8 ps
     - 193.6 ps
     - 192.7 ps

Layout: global routing ended with 102 gcell edges over their adjusted capacity,
all with free tracks, and detailed routing with no violation (its passes left
11,641, 3,384, 990, 329, 160 and then 0). The kit has no antenna rules and the router found no antenna
violation. Hold repair inserted 7,384 buffers after the clock tree and 775 after
global routing; 6,186 endpoints missed hold before repair, nearly all of them
scan inputs. The flow's own final report gave +77.3 ps of setup slack at SS.

The SRAMs have one typical timing view, so paths that touch them are estimates
with a 10% derate, and their power is what their Liberty states. The PLL is timed
by the project's own views as given.
