Release 1.5: metal-only change
==============================

Release 1.5 adds ``STATUS.LOCK_LOST`` and the ``ID`` value 0x43414303 with release
1.4's spare cells, on a copy of release 1.4's routed database (*isp_cac
specification*, section "Release 1.5"). make writes the patched sources to
``build/metal1/src``, synthesizes them for the equivalence check into
``build/metal1/flow/synth`` (47,395 cells, 9,288 registers) and runs the edit, the
routing of the changed nets, the splice and the flow's final stages in
``build/metal1/flow`` with ``FLOW_VARIANT=metal1``.

Trial metal1-a
--------------

The edit used 39 spare cells of groups 09, 21, 39 and 40 and changed 73 nets, 34 of
which had wires. The trace of chain 1 from ``scan_in[1]`` gave 238 flops, and the two
flops went in ahead of ``u_axil.staged_coef_red[7]``, the staged register nearest to
them, on its AXI leaf::

    eco: scan chain 1 held 238 flops, the spare flops go in ahead of u_axil.staged_coef_red\[7\]$_DFFE_PP_ on clock clknet_leaf_3_net414
    eco: 39 spare cells used, 73 nets changed, 34 of them had wires

The routing session held 63,521 nets as special wiring, gave guides to the 73 changed
nets alone and routed them in one pass of 6 s with no violation. Their new wiring is
1,666 µm long. The longest nets run between groups 40 and 21, about 80 µm
(``metal1_x2``, ``metal1_wlo``, ``metal1_ns``), where the plan expected about 40 µm,
because the clear's last two gates found no NAND2 or NOR2 left in group 40. The two
clock leaves were routed again whole::

    route: net clknet_leaf_3_net414, 34.44 um, 155 vias, M2 2.91, M3 2.08, M4 2.46, M5 16.35, M6 15.26 um
    route: net clknet_leaf_51_clk_core_center12277, 52.05 um, 107 vias, M2 1.22, M3 1.42, M4 33.90, M5 16.41, M6 1.52 um
    route: wiring of 63525 held and supply nets unchanged

The sign-off command's frozen, routing, parasitics, slack, clocks and electrical
checks on it passed, and the frozen figures gave 0 cells added, removed, moved and
resized and 73 nets rerouted. That count became the variant's goal. The whole sign-off
run from the working copy then passed every check but ``record``, which needs the
variant's first recorded figures. DRC ran on 92 of the die's 456 windows. The worst paths
through the used spares (``scripts/report_edit_paths.tcl``, on the flow's
extraction)::

    SS func paths: setup slack 597.1 ps, from u_axil.ctrl_enable$_DFFE_PP_/QN to u_axil.s_axil_rdata[0]$_DFFE_PP_/D
    SS func paths: hold slack 45.1 ps, from spare_g39_sdfh_0/QN to spare_g39_sdfh_1/SI
    FF func paths: setup slack 780.5 ps, from u_axil.ctrl_enable$_DFFE_PP_/QN to u_axil.s_axil_rdata[0]$_DFFE_PP_/D
    FF func paths: hold slack 17.0 ps, from spare_g39_sdfh_0/QN to spare_g39_sdfh_1/SI

The shift mode gives the same hold paths. The latencies moved by at most 0.6 ps (the
mean over the AXI flops at SS, which now counts the two spare flops), and every other
figure of the latency files stayed as it was.

The project's own checks passed except one. The LEF abstract listed the supply pins
first, because the final database was read from the spliced DEF, which lists its pins
by name, while release 1.4's database holds them in the order in which they were made.
The edit now writes the start database's pin order (``metal1_pins.txt``) and
``eco/metal1/pin_order.py`` puts the spliced DEF's pins in that order before it is read
(trial metal1-b).

Against release 1.4
-------------------

Sign-off figures of trial metal1-a from the working copy and release 1.4's of run
signoff-d3f998f, clock tree figures from the project's clock tree check on each:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5 (metal1-a)
   * - setup, func, SS / TT / FF
     - +52.7 / +210.5 / +253.9 ps
     - +52.7 / +210.8 / +253.8 ps
   * - hold, func and shift, FF
     - +8.6 ps
     - +8.6 ps
   * - core insertion, max and mean
     - 342.3 and 309.3 ps
     - 342.3 and 309.3 ps
   * - core skew
     - 52.0 ps
     - 52.0 ps
   * - AXI insertion, max and mean
     - 330.1 and 328.9 ps (238 flops)
     - 332.9 and 329.4 ps (240 flops)
   * - AXI skew
     - 2.7 ps
     - 5.4 ps
   * - ``isp_clk`` latency
     - 67.2 ps
     - 67.2 ps
   * - SRAM lead, mean
     - 66.4 ps
     - 66.4 ps
   * - mean over the AXI flops, SS latency file
     - 323.8 ps
     - 324.4 ps
   * - IR drop
     - 1.31% (9.2 mV) at 128.9 mW
     - 1.31% (9.2 mV) at 128.9 mW
   * - nets rerouted
     - 63,365 (laid out anew)
     - 73
   * - wire length, vias
     - 813,714 µm, 804,279
     - 815,083 µm, 804,989
   * - DRC
     - 0 beyond 61,690 stock markers
     - 0 beyond 61,699 stock markers
   * - cells added, removed, moved, resized
     - laid out anew
     - 0, 0, 0, 0

The AXI leaf that took the two flops was routed again whole, and its latest sink is
2.8 ps later than before, which doubles the AXI skew to 5.4 ps and stays far inside
its limits. The nine more markers of the DRC deck lie in rules that stock blocks break
too, which the sign-off command does not judge. The deck ran on 92 of the die's 456
windows, none of which holds the two corner-spacing markers that OpenROAD's own check
found on M4 (below).

Proof of the edit
-----------------

The equivalence tool could not prove the edit as the release 1.0 proof runs. On the
edited placed copy against the patched RTL, with the synthesis stages of the
unpatched RTL as hints, it found no partner for ``u_axil.lock_seen`` and
``u_axil.lock_lost`` and gave no answer in 600 s (exit 2). The stages of the patched
RTL gave the same, and so did the routed database's netlist. The unedited spare copy
against the unpatched RTL is proved in 18 s, so the spares themselves do not stand in
the way. With the two flops named after the registers that they hold
(``metal1_registers.txt``) and the patched RTL's stages as hints, the proof takes under
a minute. An edit that feeds bit 13 of the read data with the ID term fails it at
``s_axil_rdata[13]`` with exit 1 (``make metal1-equiv-bad``). The names are changed in
the proof's copy of the netlist alone; the layout keeps ``spare_g39_sdfh_0`` and
``_1``. The sign-off command's own equivalence and RTL checks pass on the routed
netlist with its names.

Routing method
--------------

The routing session was first tried on a toy edit of release 1.4's DEF (three spare
inputs off their ties, the two spare flops of group 42 on an AXI leaf, and the wires of
a clock trunk with a non-default rule removed). It held 63,549 nets, routed the six
changed ones with no violation, and every other net's wiring came out byte for byte
as in release 1.4. OpenROAD's own DRC check found 829 markers on release 1.4 and the
same 829 after the splice. On the real edit it found two more, corner spacing on M4
between ``clknet_leaf_3_net414`` and ``net1196``, which the router did not report
(see "The two markers on M4" below). Without held nets, three control
runs of the router on the same DEF moved no other net in this setup, so the held
wiring guards against a move that was not seen here.

The two markers on M4
---------------------

``drt::check_drc`` in OpenROAD, on release 1.5's final DEF (the input of run
signoff-c00c159, by its checksum), reports 831 markers, two of them corner spacing on
M4 between ``clknet_leaf_3_net414`` and ``net1196`` at (21.241, 9.960) to (21.253,
9.984) µm and (21.203, 9.960) to (21.240, 9.984) µm. The run's outputs were read for
that place:

- The sign-off command's routing check ran the router's checker afresh with the
  technology LEF's rules over the whole die, in three strips at tiles of 17 and
  21.3 µm. The strip that holds x = 21.2 µm reported nothing there; its nearest
  markers are an M1 spacing at (18.99, 8.16) µm and an M2 end-of-line keep-out at
  (19.30, 4.99) µm, and the check's result is 0 violations.
- The DRC deck ran on 92 of the 456 windows, and none of them holds that place. The
  nearest, window 66, spans about x 27.9 to 41.3 µm and y 8.9 to 20.0 µm, 6.6 µm away.

The two wires stand on adjacent M4 tracks 0.024 µm apart, which meets the layer's
spacing of 0.024 µm. They overlap by 0.001 µm along x, so the LEF's corner spacing of
0.040 µm, which applies with CORNERONLY to shapes without a parallel run, does not
apply to them; the marker boxes also end at the via landing edges, not at corners of
the merged metal, and they appear in 1 of 48 tilings of the check tried. They are
taken as false markers of OpenROAD's check, and no rule of the technology LEF is
broken. The deck's rules for that pattern on adjacent M4 tracks (M4.S.3 to M4.S.5,
tip to tip and parallel run) are among the 14 rules that stock blocks break too and
that sign-off does not judge, so a marker there would not fail the deck's bar either;
the deck was not run on that window. Release 1.5 is not routed again.

Not done
--------

The spare cells' own function is tested only through the edit that uses them. The
mutants of the sign-off command's draw did not fall in the new logic, and the bench's
bad copies (a clear that beats the set, a core reset that clears the bit, and six more
run by hand) stand for that. The longest wires of the edit are twice the plan's.

Sign-off
--------

``make signoff`` from a clean clone of commit c00c159 with ``--record`` (run
signoff-c00c159, 148 minutes) rebuilt releases 1.0 to 1.4 byte for byte (the ECO's
cell list differs only in the build path of its header) and built release 1.5 with the
same routed DEF, netlist and SPEF as trial metal1-b. Its report lines::

    SIGNOFF PASS isp_cac: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS isp_cac-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS isp_cac-1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS isp_cac-compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS isp_cac-spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS isp_cac-metal1: 30 passed; not applicable: antenna, rebuilt, levels, record

Every own check passed on each layout, release 1.5's among them::

    latency check: passed, 12 figures within 2.0 ps
    ok    LEF abstract equal beyond obstructions (6370 lines), obstructions identical
    scan-flush: chain 1 compared 64 bits, 0 mismatches
    floorplan check: passed
    check-abstract: exit 0

The release run on that build from commit 52d99e6, which adds the recorded figures
(run release-52d99e6)::

    PASS  faults       2 of 2 items passed, 91 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS isp_cac-metal1: 31 passed; not applicable: antenna, rebuilt, levels
