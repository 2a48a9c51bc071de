Runs
====

One row for each run that decided something. Slacks are at the slow corner in ps.
Each run has a record beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC count
     - area (um2)
     - record
   * - first-synthesis
     - synthesis at 10, 12 and 14 columns
     - -59.4 (estimate, 14 columns)
     - not read
     - not run
     - not run
     - not run
     - 24,457 (cells and macros)
     - first_synthesis.rst
   * - arithmetic-pipelining
     - synthesis of single units
     - +186 and +180 against 1,000 ps
     - 0
     - not run
     - not run
     - not run
     - 7,117 and 3,708 cells
     - arithmetic_pipelining.rst
   * - mutants-first
     - RTL testbench
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not read
     - mutants_first.rst
   * - place-provisional-views
     - global placement
     - +10.2
     - 0
     - not run
     - not run
     - not run
     - 24,452 (synthesis)
     - place_real_views.rst
   * - trial-route
     - global route, failed (pin access)
     - not read
     - not read
     - not read
     - not reached
     - not reached
     - not read
     - place_real_views.rst
   * - place-real-views
     - global placement
     - +42.1
     - 0
     - not run
     - not run
     - not run
     - 24,442 (synthesis)
     - place_real_views.rst
   * - backend-first
     - GDS (three trial runs)
     - +100.6
     - 0
     - +14.9 (FF)
     - 63 edges with free tracks
     - 0 (router)
     - 27,077
     - backend_first.rst
   * - final-1839cfa
     - GDS
     - +61.8 (flow's report)
     - 0
     - met (flow's report)
     - 189 edges with free tracks
     - 0 (router)
     - 9,463 cells
     - signoff_first.rst
   * - signoff-1839cfa
     - whole sign-off of final-1839cfa
     - +68.2
     - 0
     - -29.8 (shift, FF)
     - not read
     - 0 beyond stock
     - 9,463 cells
     - signoff_first.rst
   * - signoff-record-1839cfa
     - sign-off of final-1839cfa, eleven checks, with ``--record``
     - +68.2
     - 0
     - -29.8 (shift, FF), pending
     - not read
     - not run
     - 9,463 cells
     - signoff_first.rst
   * - clock-rework (trials v4 to v7)
     - GDS, on the work tree ahead of commits d4fc894 to 236beda
     - met (flow's report)
     - 0
     - met (flow's report)
     - not read
     - 0 (router)
     - not read
     - clock_rework.rst
   * - signoff-236beda
     - ``make signoff`` from a clean clone: GDS, whole sign-off with ``--record``, own checks, views
     - +84.2
     - 0
     - +13.4 (FF)
     - 102 edges with free tracks
     - 0 (router), 0 beyond stock
     - 9,445 (cell area)
     - signoff_second.rst
   * - signoff-main-236beda
     - whole sign-off of the signoff-236beda build, lock and record compared
     - +84.2
     - 0
     - +13.4 (FF)
     - 102 edges with free tracks
     - 0 (router), 0 beyond stock
     - 9,445 (cell area)
     - signoff_second.rst
   * - abstract-236beda
     - hand-off views and their check against the routed netlist, on the build of signoff-236beda
     - as signoff-236beda; models within 6.0 ps of the netlist, one port over 5 ps at SS and two at FF
     - as signoff-236beda
     - as signoff-236beda; models up to 4.0 ps optimistic at the inputs
     - not run
     - not run
     - as signoff-236beda
     - abstract.rst
   * - bench-iface
     - RTL testbench on commit d7595ae: bench, coverage and mutants, meeting probe
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not read
     - interface_meetings.rst
   * - hold-trials
     - GDS of trial layouts in folders of their own, sign-off ``slack`` and ``electrical``, clock tree script, on the work tree ahead of commits 9d70e04 to 8e6334d
     - +42.2 to +55.9
     - 0
     - +5.2 to +3.2 (FF); one trial failed ``electrical`` on 13 scan enable pins
     - 90 to 102 edges with free tracks
     - 0 (router)
     - not read
     - hold_rework.rst
   * - signoff-8e6334d
     - ``make signoff`` from a clean clone: GDS with the hold ECO, whole sign-off with ``--record``, own checks, views, timing model check
     - +45.2
     - 0
     - +3.2 (FF)
     - 90 edges with free tracks
     - 0 (router), 0 beyond stock
     - 8,887 (cell area)
     - signoff_third.rst, hold_rework.rst
   * - release-8cc463a
     - whole sign-off with ``--release`` of the signoff-8e6334d build, from the working copy at commit 8cc463a, lock and record compared
     - +45.2
     - 0
     - +3.2 (FF)
     - as signoff-8e6334d
     - 0 (router), 0 beyond stock
     - 8,887 (cell area)
     - signoff_third.rst
   * - eco1-first
     - ECO of release 1.1 on the build of release 1.0, working copy at commit 239f2d1; sign-off groups logic, timing, layout and decks
     - +45.3
     - 0
     - +3.8 (FF)
     - not read (incremental)
     - 0 (router), 0 beyond stock
     - 8,918 (cell area)
     - eco1.rst
   * - eco1-trial
     - ECO with the kept cells locked, working copy at commit 47db402 with the patched bench; whole sign-off of variant isp_cac-eco1
     - +45.3
     - 0
     - +4.0 (FF)
     - not read (incremental)
     - 0 (router), 0 beyond stock
     - 8,918 (cell area)
     - eco1.rst
   * - signoff-1caa03a
     - ``make signoff`` from a clean clone: release 1.0 rebuilt and signed off, the ECO of release 1.1 and the sign-off of variant isp_cac-eco1 with ``--record``, own checks and views of both
     - +45.2 (1.0), +45.3 (1.1)
     - 0
     - +3.2 (1.0), +4.0 (1.1) (FF)
     - as signoff-8e6334d; not read for the ECO (incremental)
     - 0 (router), 0 beyond stock
     - 8,887 (1.0), 8,918 (1.1) (cell area)
     - eco1.rst
   * - release-ed7efee
     - whole sign-off of variant isp_cac-eco1 with ``--release`` on the signoff-1caa03a build, from the working copy at commit ed7efee, lock and record compared
     - +45.3
     - 0
     - +4.0 (FF)
     - as signoff-1caa03a
     - 0 (router), 0 beyond stock
     - 8,918 (cell area)
     - eco1.rst
   * - g1100-first
     - 1.1 GHz grade from synthesis to GDS, working copy at commit ce5e7a0; whole sign-off of variant isp_cac-1100
     - +50.1 (sign-off), +27.0 placed, +37.6 after the tree, +28.3 routed (flow)
     - 0
     - +7.1 (FF)
     - 369 tracks over the adjusted capacity, all edges with free tracks (global route)
     - 0 (router), 0 beyond stock
     - not read (equivalence, RTL match and gate simulation failed)
     - grade1100.rst
   * - g1100-second
     - the same with the scan restitch fixed, working copy at commit b1b8f92; whole sign-off of variant isp_cac-1100 and the own checks
     - +64.3 (sign-off), +38.0 after the tree, +49.1 routed (flow)
     - 0
     - +7.0 (FF)
     - 369 tracks over the adjusted capacity, all edges with free tracks (global route)
     - 0 (router), 0 beyond stock
     - 9,042.5 (cell area)
     - grade1100.rst
   * - signoff-3e81db1
     - ``make signoff`` from a clean clone beside the locked files, with ``--record``: releases 1.0 and 1.1 rebuilt byte for byte and signed off; the grade's flow stopped at the floorplan under the parallel make
     - +45.2 (1.0), +45.3 (1.1); the grade not reached
     - 0
     - +3.2 (1.0), +4.0 (1.1) (FF)
     - as signoff-1caa03a
     - 0 (router), 0 beyond stock
     - 8,887 (1.0), 8,918 (1.1) (cell area)
     - grade1100.rst
   * - signoff-c92426c
     - ``make signoff`` from a clean clone beside the locked files, with ``--record``: releases 1.0 and 1.1 rebuilt byte for byte, the 1.1 GHz grade laid out, all three signed off, own checks on each
     - +45.2 (1.0), +45.3 (1.1), +64.3 (1.2)
     - 0
     - +3.2 (1.0), +4.0 (1.1), +7.0 (1.2) (FF)
     - as signoff-1caa03a; 369 tracks over the adjusted capacity, all with free tracks, for 1.2
     - 0 (router), 0 beyond stock
     - 8,887 (1.0), 8,918 (1.1), 9,042 (1.2) (cell area)
     - grade1100.rst
   * - release-424ab67
     - whole sign-off of variant isp_cac-1100 with ``--release`` on the signoff-c92426c build, from its clone at commit 424ab67, lock and record compared
     - +64.3
     - 0
     - +7.0 (FF)
     - as signoff-c92426c
     - 0 (router), 0 beyond stock
     - 9,042 (cell area)
     - grade1100.rst
   * - compact-first
     - derivative, global route (no fences)
     - +6.9 after the global router's repair (flow)
     - 0
     - not read
     - 668 (90 in the hub)
     - not reached
     - 8,579 (cells placed)
     - compact.rst
   * - compact-a
     - global route, 5 um margins, density 0.60
     - +8.9 (flow)
     - 0
     - not read
     - 1,206 (169 in the hub)
     - not reached
     - not read
     - compact.rst
   * - compact-b
     - global route, 8 um margins, density 0.62
     - +5.1 (flow)
     - 0
     - not read
     - 1,166
     - not reached
     - not read
     - compact.rst
   * - compact-c
     - global route, staging and displacement fences
     - -296.2 (flow)
     - -16,414
     - not read
     - 9,761
     - not reached
     - not read
     - compact.rst
   * - compact-d
     - routed, exclusive staging fences; sign-off and own checks
     - +31.1 routed (flow); insertion 367.7 ps, over 350
     - 0
     - +9.3 (FF, flow)
     - 154 (43 in the hub)
     - 0 (router)
     - 8,689 (cells placed)
     - compact.rst
   * - compact-e
     - global route, compact-d with 2 um strips along the hub
     - +8.1 (flow)
     - 0
     - not read
     - 219 (51 in the hub)
     - not reached
     - not read
     - compact.rst
   * - compact-f
     - detailed placement failed (4 um strips, DPL-0033)
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not read
     - compact.rst
   * - compact-g
     - routed, inclusive staging fences
     - +26.9 (flow); insertion 351.6 ps
     - 0
     - +6.3 (FF, flow)
     - 132 (36 in the hub)
     - 0 (router)
     - not read
     - compact.rst
   * - compact-i
     - routed, a fence for each slot, inclusive
     - +14.3 (flow); insertion 355.9 ps
     - 0
     - +8.0 (FF, flow)
     - 671 (217 in the hub)
     - 0 (router)
     - not read
     - compact.rst
   * - compact-j
     - routed, a fence for each slot, exclusive
     - +49.5 (flow); insertion 403.9 ps
     - 0
     - +6.4 (FF, flow)
     - 1,170 (350 in the hub)
     - 0 (router)
     - not read
     - compact.rst
   * - compact-k
     - routed, inclusive fences with the tree's buffers joined; sign-off
     - +28.4 (flow), +37.7 (sign-off); insertion 334.7 ps
     - 0
     - -0.016 (shift, FF, sign-off); 16 slew misses
     - 101 (27 in the hub)
     - 0 (router)
     - not read
     - compact.rst
   * - compact-m
     - routed, compact-k with slew margin 20% and hold margin 8 ps
     - +58.0 (flow); insertion 361.1 ps
     - 0
     - +9.7 (FF, flow)
     - 160 (43 in the hub)
     - 0 (router)
     - not read
     - compact.rst
   * - compact-n
     - routed, compact-k with slew margin 25% and hold margin 10 ps
     - +60.9 (flow); insertion 356.4 ps
     - 0
     - +10.0 (FF, flow)
     - 87 (31 in the hub)
     - 0 (router)
     - not read
     - compact.rst
   * - compact-final
     - compact-k with the second hold pass; sign-off
     - +28.4 (flow)
     - 0
     - +11.7 (shift, FF, flow)
     - 101 (27 in the hub)
     - 0 (router)
     - 8,940 (cell area, sign-off)
     - compact.rst
   * - signoff-3864186
     - ``make signoff`` from a clean clone beside the locked files, with ``--record``: releases 1.0, 1.1 and 1.2 rebuilt byte for byte and signed off, the compact derivative laid out and signed off, own checks on all four
     - +45.2 (1.0), +45.3 (1.1), +64.3 (1.2), +37.7 (1.3)
     - 0
     - +3.2 (1.0), +4.0 (1.1), +7.0 (1.2), +11.1 (1.3) (FF)
     - as signoff-c92426c; 101 tracks over the adjusted capacity for 1.3, 27 in the hub
     - 0 (router), 0 beyond stock
     - 8,887 (1.0), 8,918 (1.1), 9,042 (1.2), 8,940 (1.3) (cell area)
     - compact.rst
   * - release-a7f6162
     - whole sign-off of variant isp_cac-compact with ``--release`` on the signoff-3864186 build, from its clone at commit a7f6162, lock and record compared
     - +37.7
     - 0
     - +11.1 (FF)
     - as signoff-3864186
     - 0 (router), 0 beyond stock
     - 8,940 (cell area)
     - compact.rst
   * - spare-a
     - release 1.4's first layout, to GDS: 52 spare groups after global placement
     - +42.7 (flow)
     - 0
     - +8.8 (FF, flow)
     - 114 (31 in the hub)
     - 0 (router)
     - 9,041 (cell area, sign-off)
     - spare.rst
   * - spare-a-signoff
     - sign-off command on spare-a from the working copy, without ``--record``
     - +52.7
     - 0
     - +8.6 (FF)
     - as spare-a
     - 0 (router), 0 beyond stock
     - 9,041 (cell area)
     - spare.rst
   * - spare-grt
     - global route of spare-a's tree stage again, with the M6 adjustment lowered, as a reading of the estimate
     - not timed
     - not timed
     - not timed
     - 102 as in the flow, 25 at 0.20 and 10 at 0.15 on M6
     - not run
     - not read
     - spare.rst
   * - spare-hold
     - the second hold pass of release 1.3 repeated on its routed design, with and without repair of missed ends only
     - not read
     - not read
     - +11.7 with 333 buffers, +8.3 with 7 (shift, FF)
     - not run
     - not run
     - not read
     - spare.rst
   * - spare-b
     - spare-a rebuilt with hold repair of missed ends only; routed netlist and DEF equal to spare-a's
     - as spare-a
     - 0
     - as spare-a
     - as spare-a
     - 0 (router)
     - as spare-a
     - spare.rst
   * - signoff-d3f998f
     - ``make signoff`` from a clean clone beside the locked files, with ``--record``: releases 1.0 to 1.3 rebuilt byte for byte and signed off, release 1.4 laid out and signed off, own checks on all five
     - +45.2 (1.0), +45.3 (1.1), +64.3 (1.2), +37.7 (1.3), +52.7 (1.4)
     - 0
     - +3.2 (1.0), +4.0 (1.1), +7.0 (1.2), +11.1 (1.3), +8.6 (1.4) (FF)
     - as signoff-3864186; 114 for 1.4, 31 in the hub
     - 0 (router), 0 beyond stock
     - 8,887 (1.0), 8,918 (1.1), 9,042 (1.2), 8,940 (1.3), 9,041 (1.4) (cell area)
     - spare.rst
   * - release-9e4f697
     - whole sign-off of variant isp_cac-spare with ``--release`` on the signoff-d3f998f build, from its clone at commit 9e4f697, lock and record compared
     - +52.7
     - 0
     - +8.6 (FF)
     - as signoff-d3f998f
     - 0 (router), 0 beyond stock
     - 9,041 (cell area)
     - spare.rst
   * - metal1-a
     - release 1.5's first trial: the edit on a copy of release 1.4's routed database, the changed nets routed alone and spliced, final report and GDS; the sign-off command from the working copy without ``--record`` (every check passed but record), and the project's own checks (the LEF's pin order failed)
     - +52.7
     - 0
     - +8.6 (FF)
     - none (73 nets routed alone)
     - 0 (router)
     - 9,041 (cell area, unchanged)
     - metal1.rst
   * - metal1-equiv
     - proofs of the edit on the placed spare copy against the patched RTL, under the unpatched and the patched synthesis stages, with and without the flops named after their registers, and on a bad edit
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not read
     - metal1.rst
   * - metal1-b
     - metal1-a with the start database's pin order, and the project's own checks, all passed
     - as metal1-a
     - 0
     - as metal1-a
     - as metal1-a
     - 0 (router)
     - 9,041 (cell area)
     - metal1.rst
   * - signoff-c00c159
     - ``make signoff`` from a clean clone beside the locked files, with ``--record``: releases 1.0 to 1.4 rebuilt byte for byte and signed off, release 1.5 built as in metal1-b and signed off, own checks on all six
     - +45.2 (1.0), +45.3 (1.1), +64.3 (1.2), +37.7 (1.3), +52.7 (1.4), +52.7 (1.5)
     - 0
     - +3.2 (1.0), +4.0 (1.1), +7.0 (1.2), +11.1 (1.3), +8.6 (1.4), +8.6 (1.5) (FF)
     - as signoff-d3f998f; none for 1.5 (73 nets routed alone)
     - 0 (router), 0 beyond stock
     - 8,887 (1.0), 8,918 (1.1), 9,042 (1.2), 8,940 (1.3), 9,041 (1.4), 9,041 (1.5) (cell area)
     - metal1.rst
   * - release-52d99e6
     - whole sign-off of variant isp_cac-metal1 with ``--release`` on the signoff-c00c159 build, from its clone at commit 52d99e6, lock, record and planted faults compared
     - +52.7
     - 0
     - +8.6 (FF)
     - as signoff-c00c159
     - 0 (router), 0 beyond stock
     - 9,041 (cell area)
     - metal1.rst
   * - scan-a
     - release 1.6 with the chains stitched after the quick placement: balanced, traced after the tree, routed; stopped at the slew swaps on an inverter driver
     - not read
     - not read
     - not read
     - 397
     - 0 (router)
     - not read
     - scan.rst
   * - scan-b
     - release 1.6 with the chains stitched after global placement, to GDS; the sign-off command from the working copy without ``--record`` (every check passed but record) and the project's own checks, all passed
     - +32.7
     - 0
     - +6.8 (FF)
     - 192
     - 0 (router), 0 beyond stock
     - 9,040 (cell area)
     - scan.rst
   * - scan-c
     - scan-b with the released repair of every hold end after the tree, to GDS, for the count of hold buffers
     - not read
     - not read
     - not read
     - 195
     - not read
     - not read
     - scan.rst
   * - signoff-88107aa
     - ``make signoff`` from a clean clone beside the locked files, with ``--record``: releases 1.0 to 1.5 rebuilt byte for byte and signed off, release 1.6 built as in scan-b and signed off, own checks on all seven
     - +45.2 (1.0), +45.3 (1.1), +64.3 (1.2), +37.7 (1.3), +52.7 (1.4), +52.7 (1.5), +32.7 (1.6)
     - 0
     - +3.2 (1.0), +4.0 (1.1), +7.0 (1.2), +11.1 (1.3), +8.6 (1.4), +8.6 (1.5), +6.8 (1.6) (FF)
     - as signoff-c00c159; 192 for 1.6
     - 0 (router), 0 beyond stock
     - 8,887 (1.0), 8,918 (1.1), 9,042 (1.2), 8,940 (1.3), 9,041 (1.4), 9,041 (1.5), 9,040 (1.6) (cell area)
     - scan.rst
   * - release-ad94b30
     - whole sign-off of variant isp_cac-scan with ``--release`` on the signoff-88107aa build, from its clone at commit ad94b30, lock and record compared
     - +32.7
     - 0
     - +6.8 (FF)
     - 192
     - 0 (router), 0 beyond stock
     - 9,040 (cell area)
     - scan.rst
   * - start-a
     - release 1.7 (first version of the mend) from synthesis; stopped in global placement, the macro placer's halo blockages filling the staging fences
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not read
     - start.rst
   * - start-b
     - release 1.7 (first version of the mend) to GDS, with no macro-placer halo
     - +64.6 (flow's estimate)
     - 0
     - not read
     - 470
     - 0 (router)
     - 26,765 (flow's design area)
     - start.rst
   * - start-c
     - release 1.7 (second version of the mend) to GDS
     - +24.4 (flow's estimate)
     - 0
     - not read
     - 1,264
     - 0 (router)
     - 26,886 (flow's design area)
     - start.rst
   * - start-d
     - release 1.7 (final RTL) to GDS; the sign-off command from the working copy without ``--record`` (every check passed but record) and the project's own checks, all passed once the pin order compared the table's pins on both sides
     - +32.1
     - 0
     - +8.4 (FF)
     - 72
     - 0 (router), 0 beyond stock
     - 9,079 (cell area)
     - start.rst
   * - signoff-efbd23a
     - ``make signoff`` from a clean clone beside the locked files, with ``--record``: release 1.6 laid out as the reference, release 1.7 built as in start-d and signed off, its own checks
     - +32.1
     - 0
     - +8.4 (FF)
     - 72
     - 0 (router), 0 beyond stock
     - 9,079 (cell area)
     - start.rst
   * - release-c0602fd
     - whole sign-off of variant isp_cac-start with ``--release`` on the signoff-efbd23a build, from its clone at commit c0602fd, lock and record compared
     - +32.1
     - 0
     - +8.4 (FF)
     - 72
     - 0 (router), 0 beyond stock
     - 9,079 (cell area)
     - start.rst
