Release 1.6: balanced scan chains
=================================

Release 1.6 is release 1.5's function laid out anew in release 1.3's outline with
release 1.4's spare groups, its 8,468 core flops split into 16 chains of 529 or 530
(*isp_cac specification*, section "Release 1.6"). make writes the patched sources to
``build/scan/src`` and lays them out in ``build/scan/flow`` with release 1.4's settings,
the chain table ``scan/chains.txt`` and the repair after the clock tree limited to the
hold ends that miss its margin. Synthesis gave 47,545 cells with 9,288 registers, and
the floorplan 61.45% starting utilization against release 1.4's 61.6% target.

Attempt scan-a: regions after the quick placement
-------------------------------------------------

The first attempt drew the 16 regions and stitched the chains where the released flow
stitches them, after the quick placement that the flow makes without pins and timing
before its own global placement. The regions held 288 to 788 flops, so the balancing
moved up to 677 flops across one edge::

    scan: 16 regions, 8468 core flops, before balancing 0:591 3:490 4:470 5:788 6:647 7:553 8:612 9:391 17:322 16:763 15:549 14:706 13:676 12:290 11:332 10:288
    scan: region 13 gives 677 flops to region 12
    scan: after balancing 0:530 3:530 4:530 5:530 6:529 7:529 8:529 9:529 17:529 16:529 15:529 14:529 13:529 12:529 11:529 10:529

The counts came out right, and the order step after the tree traced all 18 chains from
their ports (9,288 flops, every scan flop on one chain). The layout then stopped in
the hold stage's slew swaps, because an inverter (``rebuffer1067``, INVx1) drove 11
pins over the slew limit in OpenROAD's extraction and the swap script stepped up buffers
only. The script now steps inverters through their sizes as it does buffers; releases
1.3 and 1.4 never met such a driver, so their swaps are unchanged.

The placed design showed the real fault. After the final global placement chain 11,
drawn in the east box from 15.9 to 36.9 µm, held flops from 17 to 169 µm, and its hops
summed to 7.1 mm against about 1.8 mm at the quick placement. Flops moved 9.6 µm at the
median between the two placements but up to 203 µm (the window rows of
``u_win.gen_row[9]`` went from the east edge to the hub). Regions taken from the quick
placement therefore held flops from all over the die. The routed attempt had 397
tracks of global routing overflow against release 1.4's 114.

Attempt scan-b: regions after global placement
----------------------------------------------

The table's chains are now stitched after the flow's global placement, in the
placement checks' hook, once the flops stand among the placed pins, and the released
stitch after the quick placement is skipped for a table build. Global placement had
already buffered every output port, but the 18 scan outputs were driven by tie cells
then, so each gets a port buffer of its own at the core's edge beside its pin. The
regions held 304 to 770 flops and the largest flow was 372 flops, and each chain now
spans one band of the die::

    scan: 16 regions, 8468 core flops, before balancing 0:608 3:413 4:337 5:770 6:620 7:504 8:637 9:449 17:329 16:726 15:528 14:661 13:671 12:304 11:394 10:517
    scan: region 13 gives 372 flops to region 12

After the tree the order step traced each chain from its ``scan_in`` and restitched
it by clock leaf within its band, which left at most 3 hops per chain clocked more than
15 ps later than the flop before them. The repair after the tree added 973 hold buffers
for 130 scan inputs, 357 functional ends from ports and 5 others below 5 ps. Global
routing ended with 192 tracks of overflow, detailed routing with no violation, and the
hold stage's second pass, in the shift mode at FF, added one buffer for 15 ends under
8 ps.

The whole sign-off run from the working copy passed 28 checks and failed only
``record``, which needs the variant's first recorded figures::

    PASS  slack        36 of 36 items passed, 222 s
    PASS  clocks       22 of 22 items passed, 809 s
    PASS  drc          3 of 3 items passed, 1036 s
    PASS  rtl          7 of 7 items passed, 1239 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for isp_cac-scan: run once with --record, and commit it

The project's own checks all passed. The clock tree check read 349.8 ps of core
insertion at the latest flop, 0.2 ps under the specification's 350 ps, which is the
closest margin of this release::

    ok    clk_core insertion, max        349.8 ps (at most 350)
    ok    clk_core skew                   61.7 ps (at most 80)
    ok    isp_clk latency at the pin      66.5 ps (at most 70)
    ok    region chains balanced within one flop (16 chains of 8468 flops, spread 1, shortest chain 6 with 529, longest chain 0 with 530)
    ok    longest chain at most 600 flops (chain 2 with 580)
    read  pattern time 5.80 us, 580 shifts of 10 ns
    ok    scan pins of the west and east chains within 30 um of their boxes along the edge (30 pins, worst 23.598 um at scan_in[9], 0 beyond)
    ok    pins at the place, layer and size of the reference, but for the 30 new scan pins (791 pins, 0 not)
    ok    LEF abstract equal beyond obstructions and 30 new pins (6370 lines), obstructions identical

The pins of chains 8 and 9, whose boxes stand beside the PLL, were pushed below its
halo, 9.5 to 23.6 µm from their boxes. Their legs are the longest of the core chains
(47 to 73 µm); the others run 3 to 43 µm. The sum of every hop, legs included, is
35.0 mm; from flop to flop it is 31.6 mm against 42.1 mm for release 1.5's three
chains.

Attempt scan-c: the released repair after the tree
--------------------------------------------------

scan-c is scan-b with the released repair after the tree, which pads every hold end
under the margin, in a work folder of its own. It added 1,188 hold buffers at that
stage against scan-b's 973. The final netlists, though, hold 2,292 (scan-c) and 2,350
(scan-b) repeaters that ``scripts/hold_buffers.py`` counts as hold buffers, so the 215
buffers saved at the tree came back, and 58 more, in the later repairs. The repair of
missed ends alone costs no target, so it stays as the plan asks, with this count. Against release 1.5's 1,973 hold buffers, the growth
is in the scan inputs (497 against 258), since 16 chains have 16 times the hops that
cross leaf groups, and in functional ends from cells (1,041 against 703).

Before and after
----------------

Release 1.5's figures are those of run signoff-c00c159, release 1.6's those of run
scan-b, which run signoff-88107aa rebuilt byte for byte (routed DEF, netlist and
SPEF).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6 (scan-b)
   * - core chains, longest chain, pattern time
     - 1, 8,468 flops, 84.7 µs
     - 16 of 529 or 530, 580 flops (chain 2), 5.80 µs
   * - setup slack SS / TT / FF
     - +52.7 / +210.8 / +253.8 ps
     - +32.7 / +201.6 / +239.0 ps
   * - hold slack FF
     - +8.6 ps
     - +6.8 ps
   * - core insertion max / mean, skew
     - 342.3 / 309.3 ps, 52.0 ps
     - 349.8 / 316.0 ps, 61.7 ps
   * - AXI insertion, skew
     - 332.9 ps, 5.4 ps
     - 306.8 ps, 2.2 ps
   * - ``isp_clk`` latency, SRAM lead
     - 67.2 ps, 66.4 ps
     - 66.5 ps, 69.4 ps
   * - global routing overflow
     - 114 tracks (release 1.4)
     - 192 tracks
   * - hold buffers at the tree stage / in the final netlist
     - 904 (release 1.4) / 1,973
     - 973 / 2,350
   * - scan hops, flop to flop
     - 42.1 mm
     - 31.6 mm
   * - wire length, signal nets
     - 815.1 mm
     - 803.6 mm
   * - IR drop, power
     - 1.31%, 128.9 mW
     - 1.46%, 129.0 mW

Left open
---------

The core insertion of 349.8 ps meets the limit by 0.2 ps, and a later layout change
can push it over. The tree-stage repair of missed ends alone did not lower the final
count of hold buffers. The plan's figure of about 540 buffers saved was not reached.
CI's floorplan and scan check runs on the placed copy without the spare items, which
only the routed design carries.

Sign-off
--------

``make signoff`` from a clean clone of commit 88107aa with ``--record`` (run
signoff-88107aa, 187 minutes, exit 0) rebuilt releases 1.0 to 1.5 byte for byte
(release 1.1's ``eco_cells.tcl`` differs only in the path in its header) and release
1.6 with the same routed DEF, netlist and SPEF as run scan-b. All seven layouts gave
SIGNOFF PASS (28, 29, 29, 29, 29, 30 and 28 checks), and every own check passed on
each::

    SIGNOFF PASS isp_cac-metal1: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS isp_cac-scan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run of release 1.6 on that build, from its clone at commit ad94b30 with
the recorded figures (``signoff run signoff/isp_cac_scan.toml --release``, run
release-ad94b30, 20 minutes), compared the locked limits and the recorded figures as
well::

    SIGNOFF PASS isp_cac-scan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
