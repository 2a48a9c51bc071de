Release 1.2: the 1.1 GHz speed grade
=====================================

Release 1.2 is release 1.1's function laid out again from synthesis for a 909.1 ps
core clock, in release 1.0's outline, pins and macro places. make copies the sources
and constraints to ``build/g1100/src``, applies release 1.1's patches from ``eco/``
and then the grade's own from ``grade1100/``: ``constraints.patch`` sets ``clk_core``
to 909.1 ps (and with it ``clk_axil`` to 1,818.2 ps, edges 1, 2 and 5) and the reset
and lock bounds to one core period, and ``bench.patch`` changes the PLL straps and the
expected clock periods. The grade's flow settings are in ``grade1100/flow.mk``: LVT
logic in synthesis, and ``LOGIC_SLVT = 1``, which lets repair take SLVT cells. The
floorplan, grid, pin and macro scripts are release 1.0's, unchanged.

Bench patch
-----------

The patch changes the strap sets, which together still set every strap bit, the two
expected periods, and the strap of the four-state bench. The PLL model steps in 1 ps,
so 1/1.1 GHz runs at 0.910 ns, and the expected periods are the model's. The
periods are checked within the bench's own 1 ps tolerance, unchanged. The diff of the
testbench, as applied after release 1.1's bench patch:

.. code-block:: diff

   -  localparam real CORE_PERIOD_NS = 1.0;
   -  localparam real AXIL_PERIOD_NS = 2.0;
   +  // the 1.1 GHz speed grade: the PLL model's 1 ps steps make its clock 0.910 ns
   +  localparam real CORE_PERIOD_NS = 0.910;
   +  localparam real AXIL_PERIOD_NS = 1.820;
   ...
   -  // Each set gives 1.0 GHz from 100 MHz, and together they set every strap bit at least once.
   +  // Each set gives 1.1 GHz from 100 MHz, and together they set every strap bit at least once.
   ...
   -      pll_refdiv = 6'd63;
   -      pll_fbdiv = 12'd3780;
   +      pll_refdiv = 6'd62;
   +      pll_fbdiv = 12'd4092;
   ...
   -      pll_fbdiv = 12'd630;
   +      pll_fbdiv = 12'd693;
   ...
   -      pll_fbdiv = 12'd10;
   +      pll_fbdiv = 12'd11;

The postdivider values (6, 7 and 1) and the middle set's ``pll_refdiv`` of 9 are
unchanged. Release 1.0's sets did not in fact reach ``pll_fbdiv`` bits 0 and 8 (3,780,
630 and 10 OR to 0xEFE); the grade's sets (4,092, 693 and 11) reach all twelve.

Run g1100-first
---------------

Synthesis for 909.1 ps gave 49,186 cells, 9,286 of them flops, and estimated the
clock met with 14 ps to spare, the latest path from
``u_gather.out_neighborhood[176]`` to ``u_interp.difference_h[15]``. A trial with SLVT
logic in synthesis estimated 8 ps, so synthesis stays in LVT.

The whole flow ran to GDS in one call of under two minutes, and its placement and
tree reports were read afterwards, not before routing. Placed with ideal clocks, the
worst path at SS met by 27.0 ps: the ripple adder of the displacement's radius sum,
with its full adders already taken to SLVT by the repair during placement.

::

    Startpoint: u_disp.k1_q_sum[24]$_DFF_P_
    Endpoint: u_disp.sc[22]$_DFF_P_
     2   10.9  144.5  113.1  113.1 ^ u_disp.k1_q_sum[24]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     3    3.5  127.8  155.8  269.0 v _064131_/SN (FAx1_ASAP7_75t_L)
     1    1.6   68.9   32.7  452.7 ^ _091109_/CON (FAx1_ASAP7_75t_SL)
     1    7.3  236.4  151.2  789.8 ^ _091892_/SN (FAx1_ASAP7_75t_SL)
                             795.5   data arrival time
                             822.5   data required time
                              27.0   slack (MET)

With the tree built, the same endpoint missed by 13.7 ps before repair, and the
repair met it with +37.6 ps (1,355 buffers added, 2,377 removed, 6,846 cells resized,
1,473 of them to another threshold). The routed design read +28.3 ps at the flow's
final report. Sign-off timed setup at +50.1 ps and hold at +7.1 ps, but failed the
logic: the final netlist was not equal to the synthesized one.

::

    FAIL  equiv        5 of 6 items passed, 330 s
            fail registers: 17 of 9287 registers' next states differ from the synthesised
            netlist: u_interp.out_sample[0], u_interp.out_sample[10], ... and 12 more
    FAIL  gatesim      17 of 24 items passed, 993 s
            fail final/test=workload: ... [fabric] pts_data or pts_strb differ two cycles after ptn
    FAIL  rtl          5 of 6 items passed, 1025 s

The equivalence checker of the project found the same on the final netlist against
the RTL (a difference at ``pts_data[1]``). The D input of
``u_pass.gen_group[0].station2_data[1]`` hung on ``u_pass.station1_data[10]`` after
the tree stage, where it had hung on ``station1_data[1]`` through two inverters at
placement. The cause is the project's scan restitch in clock order
(``flow/scan_order.tcl``), not the tool. To move the tail of a chain, it walked back
from ``scan_out`` through every repeater to the last flop and moved the deepest
repeater's input to the new last flop. Placement repair had put the ``scan_out[2]``
buffer and the inverter pair in front of ``station2_data[1]`` on one net, so the walk
moved that pair, and the functional path with it, to the new last flop. A scratch run
of the tree stage that printed the pair's input before and after the restitch showed
the move; it happened with and without SLVT logic, pin swap or buffer removal in the
repair. Release 1.0's layouts have no such shared net, so their netlists were right.

The fix (commit b1b8f92) takes the tail no further back than the first net that also
serves a functional load, so such a repeater keeps its input and the ``scan_out``
buffer moves instead. Release 1.0's routed netlist and DEF rebuild byte for byte with
it. The same commit lets the tree stage follow ``LOGIC_SLVT``, which it had overridden
by barring SLVT before its repair.

Run g1100-second
----------------

The same synthesis and placement, with the fixed restitch. The tree stage's repair met
setup at +38.0 ps before routing (3,394 threshold swaps), global routing ended with
369 tracks over the adjusted capacity on 367 edges, all with free tracks (M6 above
the SRAM columns, 1.2% of the die over 100%), and detailed routing left no violation.
The routed design read +49.1 ps at the final report, and the hold stage found nothing
to mend (+6.7 ps at FF before it). The project's equivalence check of the final
netlist against the RTL passed. The whole sign-off run of variant isp_cac-1100 passed
every check but the record, which needs the first ``--record`` run:

::

    PASS  equiv        6 of 6 items passed, 250 s
    PASS  slack        36 of 36 items passed, 267 s
    PASS  gatesim      24 of 24 items passed, 1137 s
    PASS  power        5 of 5 items passed, 992 s
    PASS  ir           4 of 4 items passed, 1175 s
    PASS  drc          3 of 3 items passed, 1302 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF FAIL isp_cac-1100 (not signed off): 29 passed; failed: record
            error run: runs/signoff.csv has no row for isp_cac-1100: run once with --record

No further attempt was needed: the first well-founded layout met every target, so no
macro moved and no RTL change was made.

.. list-table::
   :header-rows: 1

   * - figure
     - g1100-first
     - g1100-second
   * - setup at SS (func), sign-off
     - +50.1 ps
     - +64.3 ps (``s_axis_tvalid`` to ``u_in.spare[26]``)
   * - hold at FF (func), sign-off
     - +7.1 ps
     - +7.0 ps (``ptn_data[193]``)
   * - equivalence, RTL match, gate simulation
     - failed (17 registers)
     - passed
   * - SLVT share
     - 1.99%
     - 1.98%
   * - hold buffers
     - not counted
     - 1,587
   * - power on the workload at TT
     - not reached
     - 137.7 mW
   * - IR drop
     - not reached
     - 1.25% (``VSS``), 1.20% (``VDD``)

Run signoff-3e81db1
-------------------

The first ``make signoff`` from a clean checkout with all three layouts, at commit
3e81db1 with ``--record``, beside the locked files. Release 1.0 rebuilt with the
synthesized netlist, routed netlist and routed DEF of the release 1.1 build (tag
v1.1, built from a clean clone at the start of this work), byte for byte, and release
1.1's ECO synthesis, routed netlist and DEF likewise. Both signed off:

::

    SIGNOFF PASS isp_cac: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS isp_cac-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The SHA-256 sums that both builds share (the first twelve digits):

.. list-table::
   :header-rows: 1

   * - file
     - sum
   * - release 1.0, ``build/flow/synth/isp_cac.v``
     - ecec3a6fbdb8
   * - release 1.0, ``build/flow/results/asap7/isp_cac/base/6_final.v``
     - 4d6b02bd4307
   * - release 1.0, ``build/flow/results/asap7/isp_cac/base/6_final.odb.def``
     - a982b914df85
   * - release 1.1, ``build/eco/flow/synth/isp_cac.v``
     - b463a1e40dbe
   * - release 1.1, ``build/eco/flow/results/asap7/isp_cac/eco1/6_final.v``
     - 2c6d9efc5126
   * - release 1.1, ``build/eco/flow/results/asap7/isp_cac/eco1/6_final.odb.def``
     - d2fd3c80f9a4

The grade's layout never started. ``make signoff`` builds it inside ``make -j 2``
beside release 1.1's checks, and the flow's own make file, run under that job server,
took the floorplan's constraints file as a job of its own:

::

    make[4]: *** No rule to make target '.../base/2_1_floorplan.sdc', needed by '.../base/2_floorplan.sdc'.  Stop.
    SIGNOFF FAIL isp_cac-1100 (not signed off): 6 passed; failed: gatesim, equiv, rtl, ...
            error run: files.def: there is no file build/g1100/flow/results/asap7/isp_cac/base/6_final.odb.def

The grade's calls of the flow now run as one job (commit c92426c). A ``make -j 2
grade`` then gave the same netlist and DEF as the serial build of run g1100-second.

Run signoff-c92426c
-------------------

``make signoff`` from a clean checkout of commit c92426c beside the locked files, with
``--record``, in 76 minutes. Releases 1.0 and 1.1 rebuilt byte for byte again (the
sums above), and the grade's netlist and DEF were those of run g1100-second, byte for
byte. All three signed off, and every own check passed on each layout:

::

    SIGNOFF PASS isp_cac: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS isp_cac-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS isp_cac-1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: bench_throughput_gsps=2.1978 ... synth_cells=49161 ... power_mw=137.69
             setup_slack_ns=0.064262 hold_slack_ns=0.007045 ... max_delays_ns=1.9091 samples_per_cycle=2

The grade's own checks printed, among their lines:

::

    release 1.1  ok    isp_clk latency at the pin      67.0 ps (at most 70)
    release 1.2  ok    isp_clk latency at the pin      63.7 ps (at most 70)
    release 1.1        clk_core insertion, mean        311.4 ps
    release 1.2        clk_core insertion, mean        309.4 ps
    ok    clk_core insertion, max        329.0 ps (at most 350)
    ok    clk_core skew                   31.6 ps (at most 80)
    scan-flush: chain 0 compared 64 bits, 0 mismatches
    four-state: no control output unknown after reset
    ok    SLVT share 1.98% (at most 25%)
    compare-macros: PASS
    ok    clk_core period 0.9091 ns, expected 0.9091 ns
    ok    clk_axil period 1.8182 ns, expected 1.8182 ns
    FAIL  clk_core period 1000.0 ps, not 909.1 ps      (release 1.1's written constraints, as it must)
    ok    LEF abstract identical to release 1.0's
    abstract: SS: 778 ports compared, 0 failed
    abstract: FF: 778 ports compared, 0 failed

The record file took the grade's figures from this run, with ``samples_per_cycle`` at
2.00004 (the bench's 2.1978 with half of its last printed place, times 0.910).

Run release-424ab67
-------------------

The release run of the grade, ``signoff run signoff/isp_cac_1100.toml --release``, on
the build of run signoff-c92426c, from the clean clone at commit 424ab67 beside the
locked files (the record file then held the grade's figures):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 180 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS isp_cac-1100: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not checked or weak: the order of the method (placement and tree judged before
routing) was kept only on paper in g1100-first, whose flow ran through in one call.
The restitch fault was found by sign-off, because the project's CI proves only the
placed netlist, which comes before the restitch.
