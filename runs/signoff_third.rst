Sign-off of the reworked layout and release 1.0
===============================================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit 8e6334d (run
``signoff-8e6334d``): synthesis, the layout to the merged GDS with the hold ECO, the
four-state reset run, the floorplan and scan target check, the SLVT share, the whole
sign-off command in both modes at SS, TT and FF, the clock tree script, the scan
shift run on the final netlist, the hand-off views and the check of the timing
models. It took 53 minutes on eight cores and every step passed. The layout is the
same as that of the last trial of ``runs/hold_rework.rst`` (same figures from the
clock tree script and the same hold buffers).

The sign-off command's verdict:

::

    PASS  slack        36 of 36 items passed, 988 s
    PASS  electrical   13 of 13 items passed, 985 s
    PASS  power        5 of 5 items passed, 1932 s
    PASS  rtl          7 of 7 items passed, 1994 s
            note: not a full proof: 683 of 29951 compare points rest on 20000 random cycles
    PASS  gatesim      24 of 24 items passed, 2053 s
    PASS  ir           4 of 4 items passed, 2218 s
    PASS  drc          3 of 3 items passed, 2391 s
            note: the deck ran on 104 of the die's 520 windows; --seed draws others
            note: 74825 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 2433 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS isp_cac: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone stood outside the folder that holds the locked limits, so the lock check
had nothing to compare there (N/A). ``--record`` wrote the run's main figures to
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func at SS / TT / FF
     - +45.2 / +167.8 / +215.5 ps
   * - hold slack, func at SS / TT / FF
     - +28.5 / +12.1 / +3.2 ps
   * - setup slack, shift at SS / TT / FF
     - +734.9 / +820.5 / +868.9 ps
   * - hold slack, shift at SS / TT / FF
     - +28.5 / +12.1 / +3.3 ps
   * - clock latency, skew at the registers, port skew, clock slew
     - 309 ps, 35.7 ps, 16.6 ps, 33.1 ps
   * - power at TT on the workload
     - 129.0 mW (106.3 mW in the SRAMs and PLL, 5.9 mW clock, 4.19 mW leakage)
   * - static IR drop
     - 1.13% (7.9 mV) on VSS, 1.03% on VDD
   * - router violations, DRC beyond stock markers, LVS
     - 0, 0 (74,825 stock markers in 104 of 520 windows), passed
   * - placed cells, utilization
     - 57,876, 54.2%
   * - wire length
     - 818,553 um, 799,541 vias, none on M1 or above M7
   * - gate-level simulation, equivalence, RTL match
     - passed (24 runs), passed, passed
   * - coverage, mutants
     - 100% lines and 99.7% branches, 100% and 100%

The project's own checks in the same ``make signoff``:

::

    ok    clk_core insertion, max        334.0 ps (at most 350)
          clk_core insertion, mean        311.2 ps
    ok    clk_core skew                   37.8 ps (at most 80)
          SRAM lead on the flop mean       60.0 ps (38.7 to 89.3)
    ok    clk_axil insertion, max        312.8 ps (at most 420)
    ok    clk_axil skew                    5.5 ps (at most 80)
    ok    isp_clk latency at the pin      67.0 ps (at most 70)
    PASS  every clock tree target met
    scan-flush: chain 0 compared 64 bits, 0 mismatches
    scan-flush: chain 1 compared 64 bits, 0 mismatches
    scan-flush: chain 2 compared 64 bits, 0 mismatches
    ok    SLVT share 0.82% (at most 25%)
    abstract: SS: 778 ports compared, 0 failed
    abstract: FF: 778 ports compared, 0 failed
    check-abstract: exit 0

The scan chains hold 8,435, 238 and 580 flops. The SS and FF timing models agreed
with the routed netlist within 1.51 ps on every port (``runs/abstract.rst``).

Layout: global routing ended with 90 gcell edges over their adjusted capacity, 75
of them on M6, all with free tracks; detailed routing left 12,177, 3,489, 1,148,
473, 264, 3 and then 0 violations in its passes. The hold repair inserted 912
buffers after the clock tree and 644 at global route, and the hold ECO found no
endpoint below 0 ps on the extracted routed design (worst +4.2 ps at FF).

The SRAMs have one typical timing view, so paths that touch them are estimates
with a 10% derate, and their power is what their Liberty states. The PLL is timed
by the project's own views as given.

Release run
-----------

``signoff run signoff/isp_cac.toml -j 8 --release`` then ran from the project's
working copy at commit 8cc463a, where the locked limits are at hand, on the build of
run ``signoff-8e6334d`` (run ``release-8cc463a``, 45 minutes on eight cores). It
compared the lock and the figures that the first run recorded, and found nothing
open:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 1070 s
    PASS  drc          3 of 3 items passed, 2578 s
    PASS  mutants      2 of 2 items passed, 2624 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS isp_cac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of the first run (setup +45.2 ps, hold +3.2 ps, 128.98 mW,
818,553 um of wire). Commit 8cc463a is release 1.0; its design files are those of
commit 8e6334d.

Before this run, a ``make`` of the layout picture in the working copy, whose
``build/flow`` pointed at the clean clone's build, found that the stage stamps named
the clone's paths and rebuilt the flow into that folder, and a first release run
that had started meanwhile stopped on the missing GDS. The rebuilt synthesized
netlist, routed netlist and routed DEF are byte for byte those of run
``signoff-8e6334d`` (compared with ``cmp`` against the last trial of the same
commit), and the GDS differs from it only in its date stamp. The release run was
started again on that build.
