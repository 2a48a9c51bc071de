isp_cac design review
=====================

The plan was reviewed before design work by working concrete cases through it
(area and pins against the floorplan, budgets across boundaries and corners,
the clock and power plans and the design's own hazards). Only faults shown by
a failing case were kept, and the plan was fixed for each. A second round on
the revised plan found cases S1 to S6. The plan of release 1.1, the frame
counters made as an ECO on release 1.0's routed database, was reviewed in the
same way and gave cases 13 to 17, and the plan of release 1.2, the 1.1 GHz speed
grade laid out anew in the same outline, gave cases 18 to 22, and the plan of
release 1.3, the compact derivative in an outline of its own, gave cases 23 to
26, and the plan of release 1.4, the derivative laid out again with spare cells,
gave cases 27 to 31, and the plan of release 1.5, a metal-only change on release
1.4 with its spare cells, gave cases 32 to 35, and the plan of release 1.6, the core
flops in balanced scan chains, gave cases 36 to 40. The input's handling of a start
of frame that waits inside the block, mended in release 1.7, was reviewed in the same
way and gave cases 41 to 43. *isp_cac specification* and *isp_cac interface* describe
the design with every fix applied.

The last column names the bench run, project script or flow stage that covers
each case. The result of that run is recorded in the runs record and the
README, not here. The bench runs are workload, backpressure, sizes, errors,
axil, core_reset, axil_reset, joint_reset, meetings, identity, commit, lock_lost
and fade, and the starts run, whose cases also open the commit run.
The fabric reset pulses, which had a run of their own before, open the
meetings run.
They take their frames from the test vectors, which include the ``steering``
case of four 256 x 27 frames. The bench drives ``scan_clk`` at 100 MHz in
function mode and uses three PLL strap sets, each of which gives 1.0 GHz.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Slots were numbered by row within a frame. Between back-to-back
       2,048 x 16 frames, line 0 of the new frame needed slot 0, which every
       flush row reads, and ``s_axis_tready`` stayed low for about 6,150
       cycles (1.45 Gsample/s).
     - high
     - Running line count across frames, flush at once, and line k of the next
       frame refills the slot that flush row H-7+k has left.
     - sizes (heights 16 and 13), workload
   * - 2
     - One active register set served both ends of a six-line pipeline. A
       commit between back-to-back frames displaced the old frame's last rows
       about the new center and cut them to the new width.
     - high
     - Separate input copy and output settings per frame. S2 replaced the
       plan's single output copy with two banks.
     - commit
   * - 3
     - The neighboring ISP stages had no core clock, although the abutting
       pixel budgets assume them on ``clk_core``.
     - high
     - ``clk_core`` forwarded on ``isp_clk`` (``clk_core_out``), with its
       latency in the timing abstract.
     - placed timing of ``clk_core_out``, timing abstract
   * - 4
     - An LVT tree from the corner gave mux 42 ps, trunk 67 ps and tree 270 ps,
       379 ps (398 ps with derate) against 350 ps.
     - high
     - SLVT clock buffers, M7 trunk, split mux 35, trunk 60 and tree 240 ps.
       Flops stay LVT.
     - clock insertion and skew script
   * - 5
     - A four-cycle bank rule at line start made beat 1 wait three cycles for
       column 8, giving 19 cycles of latency or three bubbles a line.
     - high
     - The phase rule applies only to a slot being refilled. Other slots are
       read in any cycle.
     - workload (latency and throughput figures)
   * - 6
     - The AXI clock divider had no workable reset. Reset to 0 stopped
       ``axil_aclk`` in a core reset, reset to 1 ran AXI at 1 GHz, and no reset
       left it unknown.
     - high
     - Divider reset only while both resets are asserted, through its own
       synchronizer.
     - core_reset, four-state reset simulation
   * - 7
     - One-core-cycle events were lost half the time by ``clk_axil``
       registers, such as a start of frame on an odd core cycle clearing
       COMMIT.
     - medium
     - Commit pending and sticky status bits on ``clk_core``, read as levels,
       written by a one-core-cycle strobe.
     - axil (start of frame on both ``clk_axil`` phases, commits racing a
       start of frame), errors, meetings (strobes meeting events in one core
       cycle)
   * - 8
     - A fabric reset synchronized inside released two edges late and cleared
       a beat sent in the first cycle after reset. Its credit was lost.
     - medium
     - ``ptn_rst_n`` is the fabric's synchronous reset, taken directly by the
       first station of each direction.
     - meetings (fabric reset pulses)
   * - 9
     - A reset asserted 60 ps before an edge reset the input flops at that
       edge, while ``s_axis_tready`` fell 40 ps after it, so a beat went to
       logic in reset.
     - medium
     - Resets sampled on clock edges. Handshake outputs closed from a
       registered signal one edge ahead.
     - core_reset, axil_reset
   * - 10
     - The same-color class took a correction, so zero coefficients changed
       the image (red 1,000 between red neighbors of 800 gave 1,100).
     - medium
     - No correction at a same-color integer site.
     - identity
   * - 11
     - The cell estimate left out hold buffers on 1,776 SRAM inputs (about
       8,900 cells) and 8 to 24% repair growth.
     - medium
     - SRAM clock pins tapped about 60 ps early, so their hold needs no
       buffers. The synthesized count picked ``WINDOW_COLS`` = 14.
     - cell count at first synthesis, hold buffer count after clock tree
       insertion
   * - 12
     - The site sat in window column 5 on some rows and 6 on others, making
       the gather select 30-way at 12 window columns.
     - low
     - Window filled so that the site always sits in the same column. The fix
       holds at the built 14 columns, where the select is 35-way.
     - placed timing of the gather path
   * - 13
     - ``OUT_FRAMES`` had no frame-end event at the output. An output beat
       carries only tuser and tlast, so a count of the row scheduler's last
       issue counted a frame while up to 18 of its beats still waited behind a
       held ``m_axis_tready``.
     - high
     - ``OUT_FRAMES`` counts beats handshaken at the port with
       ``m_axis_tuser`` set.
     - backpressure (sink held low across a frame end, ``FRAME_COUNT`` read
       before and after the release)
   * - 14
     - ``IN_FRAMES`` was tied to the load of the input copy, which happens only
       when a start of frame meets a pending commit. Frames 2 and 3 without a
       ``COMMIT`` write left it at 1 while three frames passed.
     - high
     - ``IN_FRAMES`` counts the frame-start pulse of ``u_in``, with or
       without a commit. A tuser beat that waits while ``ENABLE`` is 0 counts
       only when it is taken.
     - commit (frames with and without commits, ``ENABLE`` low across a start
       of frame), errors (a start of frame inside a frame)
   * - 15
     - The frozen placement item of the ECO could not pass. Release 1.0's
       database is filled throughout, and every filler removed to make room
       counts as a removed start cell.
     - medium
     - The ECO's ``[frozen]`` table holds ports, pins, pin order, outline and
       placement. The sign-off command's frozen check counts fill and decap
       cells apart, so they need no exception; one on ``FILLER_*`` failed as
       matching no change (run eco1-first) and was dropped. The goals count
       fill apart as well.
     - frozen check of the ECO's sign-off run
   * - 16
     - The ECO repaired timing before the new nets, scan hops and clock taps
       had wires, and the router then moves neighbors, while release 1.0 holds
       hold at FF by only 3.2 ps.
     - medium
     - The ECO routes, extracts as sign-off does, repairs and routes again
       until the extraction is clean. The clock tree script runs on the ECO
       layout.
     - hold at FF and the clock tree script on the ECO layout
   * - 17
     - The ECO's rtl check and bench would have read release 1.0's design
       description. The rtl check then fails on ``ID`` bits 1:0 and the gate
       simulation on the old SLVERR check at 0x2C.
     - medium
     - The ECO has its own design description, which names the patched copies
       under ``build/``. make writes the copies before any function check.
     - rtl, bench and gatesim checks of the ECO's sign-off run
   * - 18
     - Power and IR drop could not be judged at the grade's clock. The bench
       straps the PLL for 1.0 GHz and fails any ``isp_clk`` period but
       1.000 ns, while the power check runs the busiest clock at the
       constraints' period within 1%, so 1.000 ns against 0.9091 ns fails
       power and IR drop with it.
     - high
     - The grade has a bench patch of its own that changes only the PLL straps
       (1, 11, 1 for the workload, 62, 4092, 6 and 9, 693, 7 for the other
       runs, which together set every strap bit) and the expected periods, so
       every run of the grade's bench runs at the PLL model's 0.910 ns.
     - power and ir checks of the grade's sign-off; the clock checks of every
       run of its bench
   * - 19
     - The throughput goal failed on its own arithmetic. 2.0 x 1.0 / 0.9091 is
       2.19998, under 2.2, and the PLL model's 1 ps steps make the bench clock
       0.910 ns, which gives 2.1978.
     - medium
     - The grade's target is two samples a cycle at its clock. A goal of the
       grade's configuration computes samples per cycle from the bench's
       throughput and the 0.910 ns model clock and bounds it at 2.0. The bench
       prints the throughput to four places, so half of the last place is added
       back before the bound (2.1978 x 0.910 alone reads 1.999998).
     - goal ``samples_per_cycle`` of the grade's sign-off
   * - 20
     - The grade's patches would have changed release 1.1's sources. make
       applies every ``eco/*.patch`` to ``build/eco/src``, which release 1.1's
       design description and ECO synthesis read, so a grade patch there breaks
       the ECO's equivalence and its byte-for-byte rebuild.
     - medium
     - The grade has its own copy, ``build/g1100/src``: release 1.1's patches,
       then its own from ``grade1100/``, which ``eco/*.patch`` does not match.
       Its design description names that copy.
     - byte-for-byte rebuild of releases 1.0 and 1.1 in ``make signoff``;
       equiv checks of the three sign-off runs
   * - 21
     - The AXI4-Lite clock of the grade is 550 MHz. 1.1 GHz divided by two is
       550 MHz, and no integer divider gives 500 MHz.
     - medium
     - The grade keeps the divide by two and the 1.0 ns outside budget, so the
       SoC's register master closes at 550 MHz. The specification and the
       integration notes state the difference.
     - slack and sdc checks of ``s_axil_*`` in the grade's sign-off; the
       period check of its written constraints; integration notes
   * - 22
     - One set of neighbor clock trees at the ISP top cannot serve both grades.
       The grade's tree is built anew and may sit anywhere within 350 ps, so
       neighbors balanced to release 1.1 would see the block's port registers
       clocked at another time, which takes from the pixel budgets and the
       input hold.
     - medium
     - The outline and LEF are shared, but the ISP top balances its neighbors
       to the latency files of the grade it takes. The integration notes say
       so, and the clock tree script prints the grade's ``isp_clk`` latency and
       mean core arrival beside release 1.1's.
     - clock tree script of ``make signoff``; the grade's latency files
   * - 23
     - The SRAM field did not fit under the compact derivative's outline. The
       plan's 237.2 x 182.5 µm is 43,289 µm², over its own goal, and the die
       that fits the row and site grids is 236.952 x 182.250 µm with a core
       177.93 µm high. With 38 µm kept above the 128.16 µm field, 11.77 µm
       remain below it, under the macro script's 12 µm floor, and a strip that
       low would hold the displacement at 93% against a density of 0.55.
     - high
     - Die and core on the grids. The room above the field is a flow variable
       set to 36 µm (the PLL with its halo), which leaves 13.77 µm below, and
       the displacement is placed above the field, east of the PLL and under
       the north station band.
     - the derivative's first floorplan and placement; the die area and aspect
       goals of its sign-off
   * - 24
     - ``make signoff`` deletes and rewrites release 1.1's copy of the sources
       in several steps, beside the other layouts' sign-off, so a derivative
       bench or gate simulation reading that copy fails on missing files.
     - medium
     - The derivative has its own copy under ``build/compact/src`` (the frozen
       sources, release 1.1's patches, then its own), named by its design
       description.
     - clean-checkout ``make signoff`` of all four layouts
   * - 25
     - The floorplan check bounds utilization at 52 ± 1%, so it fails on the
       derivative's floorplan (61.6%) or, given release 1.0's floorplan,
       passes without reading the derivative's.
     - medium
     - The target utilization is a setting of the check (52% unless given),
       and the check reads the derivative's own floorplan against its own
       figure within 1 point. It also compares the pin order of each edge with
       release 1.0's floorplan.
     - the derivative's floorplan check in CI, and the same check failing on a
       copy with one pass-through pin out of line
   * - 26
     - The derivative's locked limits file fails the lock check of every
       variant until the project holds its copy.
     - low
     - The copy landed in the derivative's first commit.
     - lock check of every variant in CI
   * - 27
     - The scan order step puts every SDFH on ``clk_core`` into chain 0 and
       traces 8,468 flops from ``scan_in[0]`` against 8,468 plus the spares,
       so it stops before routing. The scan flush bench and the floorplan
       check's chain and scan enable items fail the same way.
     - high
     - The scan steps, the flush bench and the floorplan check leave cells
       matching the anchored ``spare_g*`` out, and the spare check counts
       them. The RTL's ``u_in.spare`` registers stay on their chain.
     - clock tree stage of the first attempt; scan flush and floorplan check
       on release 1.4
   * - 28
     - The tree stage moves a buffer into a channel fence only when all its
       loads belong to the fence's group, so a spare flop outside the group
       on the same leaf keeps the capture clocks' buffer outside, across an
       inner SRAM, as in run compact-g (351.6 ps against 350).
     - high
     - A group that stands in a channel joins that channel's staging group,
       and one in a station band joins the band's group.
     - clock tree script on every attempt
   * - 29
     - The derivative's source step deletes its copy, and a new setting in the
       shared stamps deletes release 1.3's routed results, which are the
       ``[frozen]`` start and the LEF reference of release 1.4, while release
       1.3's checks run beside it in ``make signoff``.
     - medium
     - Release 1.4 has its own copy of the sources and its own work folder, and
       the spare switch enters only the stamp of the stages after global
       placement.
     - clean-checkout ``make signoff`` of all five layouts; release 1.3
       rebuilt byte for byte
   * - 30
     - CI stops at global placement and the spares come after it, so a fault
       like case 27 passes every landing and shows first in sign-off.
     - medium
     - CI lays the spares on a copy of the derivative's placed database, runs
       the floorplan check with its spare and chain items on it, and sees a
       copy with one group removed fail.
     - CI
   * - 31
     - The mix is 17 cells, not 18. The rows in the channels and margins are
       about 5.8 µm long between the SRAM row halos and the end caps, so a
       one-row group of 8.05 µm does not fit, and the plan's pitches give 51
       groups, not 40.
     - medium
     - Two rows of about 4.1 µm per group, about 51 groups, 1.5% of the cells.
     - floorplan check's spare items; placement of the first attempt
   * - 32
     - The scan flush bench and the scan order step leave every ``spare_g*``
       flop out of the flop count. After the metal-only change chain 1 traces
       240 flops and the chains total 9,288 against a count of 9,286, so the
       bench stops before any shift.
     - medium
     - The floorplan check, the scan order step and the flush bench read the
       change's list of used spares.
     - scan flush of release 1.5 in ``make signoff``
   * - 33
     - The edit reroutes two clock nets, and the router also moves neighbors
       and clock trunks, so the port-register arrivals and the ``isp_clk``
       latency can move while every absolute limit passes. The SoC keeps its
       base layers and cannot rebalance its neighbors.
     - medium
     - Only the changed nets are routed, every other net is held as special
       wiring and the result is spliced. A goal on the nets rerouted, and the
       latencies held within 2 ps of release 1.4's latency files.
     - clock tree and latency checks, frozen figures of release 1.5
   * - 34
     - The clear is a ten-literal AND, the read data needs the read-perform
       term and the flops have only QN, so the change needs about 25 to 30
       gates from three or more groups, not 12 to 20, with wires up to about
       40 µm.
     - low
     - Count from the patched RTL's cone, name the groups, set the goal from a
       trial.
     - first trial; timing of the change's layout
   * - 35
     - The added CI steps did not fit in about 20 minutes, and the proof of
       the edit was the likely step to be dropped.
     - low
     - The patched copy's mutants run in place of release 1.1's copy's, and
       the edit and its proof stay in CI.
     - CI time on a clean clone
   * - 36
     - With renumbered chains (16 AXI, 17 fabric) against the released
       constraints, which time ``scan_in[0]`` and ``[1]`` on the core clock and
       ``scan_in[2]`` on ``clk_fabric``, chain 2's head, a core flop, is timed
       from a fabric-clock port, ports 3 to 17 are unconstrained (30 endpoints
       stop the placement check) and the abstract check fails on
       ``scan_in[3]`` in no group.
     - high
     - The released numbering stays, 3 to 17 are core chains, a constraints
       patch gives ports 3 to 17 chain 0's budgets, and one chain table feeds
       every step.
     - CI's placement check and early check; the abstract check, which fails
       on ``scan_in[3]`` without the table
   * - 37
     - The order step collects chain members by clock for chains 0 to 2, so the
       trace from ``scan_in[0]`` stops with FLW 980 after 530 of 8,468 flops
       at the tree stage; the flush bench has 3 chains and matches
       ``scan_out\[\d\]``; the floorplan check pairs chains and clocks by
       index.
     - high
     - Members traced from each ``scan_in`` to its ``scan_out``, the clock from
       the table, ports matched with ``\d+``.
     - tree log of run scan-a (18 chains traced); CI's order step on the placed
       copy and its flush, and a cut chain 13 that must fail
   * - 38
     - Pins are placed at the floorplan and chains form after placement, so
       pins beside each region's end cannot be computed, and pins moved later
       would make the LEF follow each attempt.
     - medium
     - 16 fixed boxes drawn at the floorplan from the SRAM field, pins from
       the boxes, flops by box and balanced across shared edges.
     - LEF equal in runs scan-a and scan-b; the floorplan and scan check of
       the pins against the boxes, and the legs
   * - 39
     - The pass-through starts at 6 + 0.384 x (south pins) + 2 µm. Moving the
       six south scan pins would start it at 46.784 µm with a 0.6398 µm pitch,
       so 574 of 582 pass-through pins would move.
     - medium
     - Chains 0 to 2 keep their south pins, the new pins go west and east in
       rows of their own.
     - LEF comparison with release 1.5's; the floorplan check of every other
       pin against release 1.5's
   * - 40
     - The derivative's synthesis, placement, early check, floorplan check and
       flush would take CI from 19 to about 24 minutes.
     - medium
     - The derivative's layout steps run beside the other CI steps, and its
       floorplan and scan check runs at the end.
     - timed ``.ci/run`` on a clean clone
   * - 41
     - With the output held over the end of a 32 x 16 frame A, A's last beat
       waits 388 cycles at the head of the input while B's start, handshaken
       on the next edge, waits behind it. B then takes the set that software
       writes and commits for C in that time. A narrower frame after a wider
       one, with the output free, waits the same way behind its frame's last
       beat and then for a frame-queue entry.
     - high
     - A start of frame is decided on the edge after its handshake, in the
       spare register when the head still holds the frame before's last beat,
       and the line length of that frame is kept until the beat leaves.
       ``s_axis_tready`` is held low in the last two lines of a frame and at
       the boundary while both frame-queue entries are in use.
     - starts and commit runs (cases starts_hold, starts_narrow,
       starts_reset), which fail on release 1.6's RTL
   * - 42
     - In the first version of that fix, a start handshaken behind the held
       last beat while ``CTRL.ENABLE`` is 0 was marked for one cycle only. With
       ``ENABLE`` set before the beat reached the head, B was decided 378
       cycles late and took C's set.
     - high
     - The mark stays with the beat in the spare register until ``ENABLE`` is
       set, and the start is decided on the edge after.
     - starts and commit runs (case starts_enable), which fail on that version
   * - 43
     - In the same version, a stray beat at the head and a start behind it,
       both accepted as ``ENABLE`` went to 0, took the start one edge after the
       edge that follows the setting of ``ENABLE``.
     - low
     - The same mark: the start is decided in the spare register on the edge
       after ``ENABLE`` is set, as the stray beat is dropped.
     - a review bench outside the project, run on both versions; the
       project's bench has no case for it
   * - S1
     - The correction switched on and off in whole steps as the displacement
       crossed a pixel. On a black scene with one bright column, the output
       went from 750 to 0 between 31/16 and 32/16 pixel.
     - high
     - Nearest integer site with signed fractions, and the correction weighted
       by ``(8-|fx|)(8-|fy|)/64``.
     - fade
   * - S2
     - Output settings changed while the old frame's last samples were still
       in the pipeline, and the displacement pipeline used the old
       coefficients for the new frame's first sites.
     - high
     - Two output banks, and a bank bit carried by every site.
     - commit
   * - S3
     - A joint reset stopped the AXI clock that the synchronous AXI reset
       needs, so the AXI logic saw no reset edges.
     - high
     - AXI domain held in reset while the divider is in reset and 8 core
       cycles after it restarts. The AXI master keeps its own reset for at
       least 8 ``axil_aclk`` cycles after the clock starts.
     - joint_reset
   * - S4
     - An AXI reset with a commit pending loaded default settings into the
       running pipeline at the next start of frame.
     - medium
     - Commit pending cleared by the AXI reset no later than the staged
       registers reset.
     - axil_reset
   * - S5
     - The forwarded pixel clock had no latency limit, so nothing bounded
       the clock arrival that the neighboring stages are balanced to.
     - medium
     - ``isp_clk`` tapped right after the test clock mux, about 70 ps at the
       pin.
     - clock insertion and skew script
   * - S6
     - A start of frame inside a frame left the writer and the reader with
       conflicting rules.
     - medium
     - Error bit, no settings load, the beat counts as an ordinary one, the
       old frame completes, then input is dropped until the next start of
       frame.
     - errors

Second-review outcome
---------------------

The table gives the state of each second-review case in the design as it
stands.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - case
     - outcome
     - shown by
   * - S1
     - fixed
     - The fade run and the model's self-test. In the reference model the
       output of that scene falls from 78 to 0 at the class change between
       23/16 and 24/16 pixel, against 625 to 0 without the fade. With nearest
       rounding the class changes at 8/16 and 24/16 pixel, not at 16/16 and
       32/16 as the case assumed, and the full GH correction in that scene is
       625, not 750.
   * - S2
     - fixed
     - Two output banks. The commit run.
   * - S3
     - fixed
     - The AXI domain is held in reset for 8 core cycles after the divider
       restarts, and ``CTRL.ENABLE`` is cleared by the core reset. The
       joint_reset run.
   * - S4
     - fixed
     - The axil_reset run.
   * - S5
     - fixed
     - ``isp_clk`` is tapped after the test clock mux and limited to about
       70 ps at the pin. The first routed layout missed it (113.8 ps with the
       corrected clock tree script); with the mux kept in SLVT beside the
       PLL's output and one BUFx12f at the pin, the clock tree script measures
       67.2 ps (run signoff-236beda).
   * - S6
     - fixed
     - The frame rules. The errors run.
