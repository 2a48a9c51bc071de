Release 1.3: the compact derivative
===================================

Release 1.3 is release 1.1's function laid out anew from synthesis in a die of
236.952 x 182.250 µm, 85% of release 1.0's area (*isp_cac specification*, section
"Release 1.3"). make copies the sources and constraints to ``build/compact/src``
and applies release 1.1's patches from ``eco/``; the derivative has no patch of its
own. Its layout settings are in ``compact/flow.mk``: the frozen die, 36 µm above the
SRAM field, 8 µm side margins, the fences of the read staging and a second pass of
the hold stage. Every setting is a
flow variable whose default is release 1.0's.

Each attempt was judged at global placement and global routing from the worst paths
at SS, the global router's congestion report and a picture of the placement. The
overflow counts below are tracks over the capacity that the global router allows
(the platform's 0.25 adjustment on M2 to M7); the hub is the strip between the
inner pair-columns, over the field's height. The region figures are cell areas
from the placed database, repair buffers included.

Attempt compact-first
---------------------

The floorplan script placed the field with a 40.75 µm hub and 13.77 µm under it, as
planned, and the floorplan read 61.61% utilization. Global placement met the
estimated clock (+8.6 ps, ideal clocks) with 724,023 µm of wire. Global routing
ended with 668 tracks over on 648 edges, 612 of them on M6, the one horizontal layer
above the SRAMs: 557 tracks over the SRAMs and 90 in the hub, along the hub's edges
and the inner east channel. The tightest spot was 108% of what detailed routing can
fill.

The nets on the overflowing edges were mostly SRAM read data: each macro's 64 outputs
ran unregistered across its neighbor to capture flops in the hub (190 edge crossings
for ``u_ram_14`` alone). The placement had filled the outer west channel with 248
displacement and 85 frame controller flops and put 624 of the 1,536 capture flops in
the hub; that channel held 99 of its 384. The hub was not full (2,450 µm², 47%), but
the window, gather and interpolator spread into the band above the field (3,206 µm²
there, against 1,022 in release 1.0).

Attempts compact-a and compact-b
--------------------------------

To keep the window, gather and interpolator in the hub, compact-a widened the hub to
46.75 µm (5 µm margins) at a placement density of 0.60, and compact-b kept 8 µm
margins at 0.62. Both packed more logic into the hub and routed worse: 1,206 and
1,166 tracks over, 169 and over a hundred in the hub, the same M6 edges along the hub
and the inner columns. The band above the field still held 3,330 µm². A denser or
wider hub does not help while the read data cross the macros unregistered, so both
settings were dropped.

Attempt compact-c and compact-d: fences
---------------------------------------

compact-d made each pair-column's channel an exclusive fence for the capture flops and
clock gates of its six macros (1,560 cells), as the plan places them. Global routing
fell to 154 tracks over, 43 of them in the hub, all single tracks at the hub's edges
where the staged data leave the inner macros; the tightest spot read 106%. Timing
after the global router's repair met by +9.8 ps. compact-c added a fence for the
displacement in the band above the field, east of the PLL: 9,761 tracks over and
-296 ps, because the displacement's 1,137 cells then pulled their loads up out of
the hub. Placed freely, 996 of the displacement's flops already lay in that band, so
its fence was dropped.

compact-e kept a 2 µm strip along each side of the hub free of cells, to give the
staged data M2 and M4 to spread on: 219 tracks over, 51 in the hub, no better. A 4
µm strip (compact-f) failed legalization. Both were dropped.

compact-d routed with no violation and met setup (+31.1 ps at the flow's final
report) and hold (+9.3 ps at FF before the hold stage, which had nothing to mend), and
sign-off's checks that it reached passed. The project's clock tree script failed it:

::

    FAIL  clk_core insertion, max        367.7 ps (at most 350)
          clk_core insertion, mean        342.1 ps
    ok    clk_core skew                   49.1 ps (at most 80)
    ok    isp_clk latency at the pin      66.5 ps (at most 70)

Clock buffers cannot stand in an exclusive fence, so the tree builder drove the
capture flops' gated clocks from buffers outside the channels, across the inner SRAMs,
and balanced the rest of the tree to them: the flow's latency rose from 262 to 279 ps
in compact-first to 299 to 316 ps.

Attempts compact-g to compact-n: the capture clocks
---------------------------------------------------

The project's clock tree script on compact-g, the same fences made inclusive, read
351.6 ps at most. The flops behind the 24 capture clock gates arrived 20 ps after the
rest (mean 326 against 305 ps), and the latest one took its clock through a leaf
buffer that stood in the hub, 23 µm west of its gate and 40 µm below it:

::

    u_lb.gen_capture[15].u_gate.u_cell/GCLK    ICGx2_ASAP7_75t_L    288.2 ps
    clkbuf_leaf_0__010851_/Y                   BUFx8_ASAP7_75t_SL   341.3 ps
    u_lb.gen_capture[15].staged[17]/CLK                             351.6 ps

In compact-g the channels held the fenced cells alone, inclusive fences or
not, so the tree's buffers for the channels stood outside them. Fences for each slot
(compact-i inclusive, compact-j exclusive) kept each gate's flops within their macro's
height but routed worse (671 and 1,170 tracks over) and read 355.9 and 403.9 ps.

compact-k keeps the inclusive fences of the pair-columns, and the tree stage now adds
every buffer of the tree whose loads all lie in one fence to that fence before it
legalizes again (108 buffers). The capture flops then arrived with the rest:

::

    ok    clk_core insertion, max        334.7 ps (at most 350)
    grp cap_col0..3   mean 299.9 to 315.0 ps, latest 326.4 ps

Global routing ended with 101 tracks over on 99 edges (27 of them in the hub, all
single tracks at its edges), 969,867 µm of wire, and detailed routing left no
violation. The routed design met setup by +28.4 ps at the flow's final report and
hold by +5.0 ps at FF before the hold stage, which had nothing to mend.

Sign-off of compact-k failed two items that the flow's timer does not see:

::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 16 pins over; worst u_lb.gen_capture[4].staged[26]$_DFF_P_/SE
            0.3476 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed
            fail hold/shift/FF: -1.6e-05 ns (at least 0), s_axis_tdata[5] to
            u_in.spare[5]$_DFFE_PP_/D

The 16 pins are scan enables of capture flops in the outer west channel, on one net
of 18 pins that a BUFx2 in the west margin drives over 130 µm. Sign-off's parasitics
of that net (26.9 fF, 4.44 kΩ) agree with the flow's (28.5 fF, 4.40 kΩ), but the
layout tool's timer reads 0.172 ns at the pins where sign-off reads 0.348 ns, so
neither the repair nor a slew pass in the hold stage (tried on a copy, with 2% margin)
changes it. The hold miss is at a pixel input whose reference register sits 33 ps
before ``u_in.spare[5]`` at FF; the layout tool's timer reads +3.6 ps on the shift
mode at FF alone, and sign-off reads +1.7 ps in the func mode.

compact-m and compact-n repaired with larger margins (slew 20 and 25%, hold 8 and
10 ps) to cover both: the tree then came out differently and read 361.1 and
356.4 ps at most. Both were dropped.

Run compact-final: a second pass of the hold stage
--------------------------------------------------

OpenROAD, timing the routed DEF with the same extraction rules, reads what sign-off
reads on the scan enable net (16 pins over, 0.3476 ns), so the layout tool's timer is
the one that fails there. The hold stage of compact-k's layout therefore gets a second
pass, asked for by the derivative's settings alone. First ``flow/slew_swaps.tcl``
times the routed design at SS in OpenROAD and steps each buffer that drives a pin over
its slew limit up through the sizes of its flavor until the net clears, and one size
more. Then the hold stage runs again with the shift mode's constraints and the fast
corner alone loaded, applies the swaps, and repairs hold to 8 ps, since its timer read
+3.6 ps where sign-off read 0.0:

::

    swaps: 16 pins over their slew limit, 1 drivers
    swaps: rebuffer1195 BUFx2_ASAP7_75t_L to BUFx4_ASAP7_75t_L
    swaps: 0 pins over their slew limit after the swaps
    hold eco: before, fast corner, worst hold slack 3.6 ps, 10 endpoints below 8 ps
    hold eco: 340 cells added, 1 swapped, 0 moved
    hold eco: 664 nets to route again
    hold eco: after, fast corner, worst hold slack 11.7 ps, 0 endpoints below 8 ps

The repair took 340 buffers for the ten endpoints, whose worst eight, as read on a
copy beforehand, were pixel inputs into ``u_in``. The rerouted nets left no violation, and the final report still read +28.4 ps of
setup. Releases 1.0 to 1.2 run the first pass alone, as before.

Run signoff-3864186
-------------------

``make signoff`` from a clean checkout of commit 3864186 beside the locked files, with
``--record``, in 104 minutes. Release 1.0's synthesized netlist, routed netlist and
routed DEF, release 1.1's ECO synthesis, routed netlist and DEF, and release 1.2's
synthesized netlist, routed netlist and DEF came out byte for byte as in the builds
of runs signoff-3e81db1 and g1100-second (release 1.1's generated ECO cell list differs
only in the path in its first line). The derivative's routed DEF equals that of run
compact-final. All four layouts signed off, and every own check passed on each:

::

    SIGNOFF PASS isp_cac: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS isp_cac-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS isp_cac-1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS isp_cac-compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    ok    clk_core insertion, max        334.7 ps (at most 350)
    ok    clk_core skew                   46.8 ps (at most 80)
    ok    isp_clk latency at the pin      68.4 ps (at most 70)
          SRAM lead on the flop mean       59.3 ps (38.8 to 85.5)
    ok    utilization 61.61% (61.6 +- 1, cells and macros without taps)
    scan-flush: chain 0 compared 64 bits, 0 mismatches
    four-state: no control output unknown after reset
    abstract: SS: 778 ports compared, 0 failed
    abstract: FF: 778 ports compared, 0 failed

Against release 1.1 (run signoff-1caa03a, the same figures in signoff-3864186):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.3
   * - die
     - 257.310 x 197.910 um, 50,924.2 um2
     - 236.952 x 182.250 um, 43,184.5 um2 (84.8%)
   * - starting utilization, as placed in the routed design
     - 52.0%, sign-off's 54.3%
     - 61.6%, sign-off's 64.3%
   * - cell area, cells placed
     - 8,918 um2, 58,129
     - 8,940 um2, 59,394
   * - wire length
     - 827,743 um
     - 813,921 um
   * - power on the workload at TT
     - 129.0 mW
     - 128.9 mW
   * - setup at SS (func)
     - +45.3 ps
     - +37.7 ps
   * - hold at FF
     - +4.0 ps
     - +11.1 ps
   * - core insertion, at most and mean
     - 334.0 and 311.4 ps
     - 334.7 and 306.7 ps
   * - static IR drop
     - 1.13% (7.9 mV)
     - 1.45% (10.1 mV)
   * - global-route overflow
     - 90 tracks (release 1.0's layout)
     - 101 tracks, 27 in the hub
   * - hold buffers
     - 1,572
     - 1,772

The release run of the derivative (``signoff run signoff/isp_cac_compact.toml
--release`` in the same clone at commit a7f6162, on that build, run
release-a7f6162) compared the lock and the recorded figures as well:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       2 of 2 items passed, 177 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS isp_cac-compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

Outcome
-------

The derivative meets the outline goals and every target of release 1.1 and is signed
off. Two things stay weak. The hub keeps 27 single tracks of global-route overflow at
its edges, which detailed routing cleared, and the second pass of the hold stage
rests on OpenROAD's timer for slew, since the layout tool's timer read half of
sign-off's slew on one net.
