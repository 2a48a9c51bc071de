isp_cac integration notes
=========================

``isp_cac`` is the chromatic aberration corrector of the ISP pipeline, placed
between defect correction (west) and demosaic (east). It is a hard block in
ASAP7 with its own PLL, and the SoC contains two instances, one per ISP
pipeline. Ports and register behavior are given in *isp_cac interface*, and
the design in *isp_cac specification*.

Release 1.7 is the block to integrate. The sections on earlier releases give what
changed at each. ``make signoff`` builds release 1.7 and its views, and the views of
releases 1.0 to 1.6 are rebuilt by ``make signoff`` at commit 53fac4e.

Release 1.1
-----------

Release 1.1 adds the ``FRAME_COUNT`` register at 0x2C and raises ``ID`` to
0x43414302 (*isp_cac interface*, section "Release 1.1"). It is an ECO on the
routed database of release 1.0, which keeps every cell of release 1.0 in its
place and adds 253 cells (run eco1-trial). For the ISP top:

* The outline, the pins, their order and shapes, and the LEF abstract are those
  of release 1.0. The LEF written from the ECO is the same file.
* The GDS, the netlist, the SPEF, the timing models, the clock latency files and
  the written constraints are new and come from ``build/eco/handoff``, which
  ``make signoff`` fills from the ECO's database.
* The models of the ECO agree with its routed netlist at every port (section
  "Timing models", run signoff-1caa03a). The clock latency at the ``isp_clk``
  pin is that of release 1.0, and at the ``axil_aclk`` pin it is at most 0.2 ps
  later at each corner.
* Scan chain 0 gains the 33 flops of the counters (section "Test mode and
  scan"). A test program takes the new order from the routed netlist.
* Software sees the new register and the new ``ID`` value. Nothing else changes
  at the ports.

Release 1.2
-----------

Release 1.2 is the 1.1 GHz speed grade of release 1.1 (*isp_cac specification*,
section "Release 1.2"). It is laid out anew from synthesis in release 1.0's outline,
so the ISP top's floorplan takes either grade unchanged. For the ISP top:

* The outline, the pins, their order and shapes, the SRAM and PLL places and the LEF
  abstract are those of release 1.0. ``make signoff`` compares the grade's LEF with
  release 1.0's byte for byte.
* The clocks are faster: ``isp_clk`` runs at 1.1 GHz and ``axil_aclk`` at 550 MHz.
  The PLL straps are 1, 11 and 1 from the 100 MHz reference. The SoC's AXI4-Lite
  master runs at 550 MHz and keeps the 1.0 ns budget outside the block.
* The GDS, the netlist, the SPEF, the timing models, the written constraints and the
  clock latency files are the grade's own and come from ``build/g1100/handoff``,
  named ``isp_cac_1100`` in place of ``isp_cac`` (``isp_cac_1100.gds``,
  ``isp_cac_1100_SS.lib`` and so on) so that they cannot be taken for release 1.1's.
  The cell in each is still ``isp_cac``. The LEF is ``isp_cac_1100.lef``, the same
  file as release 1.0's. The models and the constraints carry the 909.1 ps and
  1,818.2 ps periods.
* The grade's clock tree is new, so the ISP top balances the neighboring stages to
  the grade's latency files, not to release 1.1's. The two differ by a few
  picoseconds (table below), which the pixel budgets and the input hold of the
  neighbors would otherwise lose.
* Scan has the same three chains with the same lengths (8,468, 238 and 580 flops)
  in a new order. A test program takes the order from the grade's netlist.
* Software sees release 1.1's registers and ``ID`` value and cannot tell the grades
  apart.

The latency files of the grade (run g1100-second), with 5 fF on each forwarded pin,
in ps after ``u_pll/CLKOUT``:

.. list-table::
   :header-rows: 1

   * - corner
     - ``isp_clk``, early / late
     - ``axil_aclk``, early / late
     - mean over the core flops
     - mean over the AXI flops
     - neighbors' tree insertion
   * - SS
     - 55.7 / 65.0
     - 286.3 / 334.3
     - 305.4
     - 307.3
     - 240.4
   * - TT
     - 41.7 / 48.5
     - 225.2 / 261.7
     - 237.6
     - 241.6
     - 189.1
   * - FF
     - 33.8 / 39.2
     - 192.3 / 222.6
     - 201.3
     - 206.5
     - 162.1

Against release 1.0's files (section "Clocks at the ISP top"), which release 1.1
shares at ``isp_clk``, the neighbors' trees are 1.7 ps shorter at SS, 1.2 ps at TT
and 0.7 ps at FF. The clock tree script, which extracts the layout itself, reads the
grade's ``isp_clk`` latency as 63.7 ps and its mean core arrival as 309.4 ps, against
67.0 and 311.4 ps on release 1.1's layout. The ISP top times the grade's model as in
section "Clocks at the ISP top", with a 909.1 ps clock on ``isp_clk`` and a
1,818.2 ps clock on ``axil_aclk`` that rises at 0 and falls at 454.6 ps.

Release 1.3
-----------

Release 1.3 is a compact derivative of release 1.1 (*isp_cac specification*, section
"Release 1.3") for an SoC that holds two instances: the same function, registers,
``ID`` value, constraints and budgets, laid out anew from synthesis in a die of
236.952 x 182.250 µm (43,184.5 µm², 85% of release 1.0's). For the ISP top:

* The outline, the pin positions and the LEF abstract are new, so the ISP top's
  floorplan changes. The pins keep release 1.0's edges and their order along each
  edge, so the connections of the top do not change. The pass-through pins keep their
  bit order with each south pin under its north twin, now at a 0.632 µm pitch from
  49.09 µm to 232.95 µm; the other pins keep their pitches.
* The PLL keeps the northwest corner, its pins facing east, its 6 µm halo and its own
  supply pins ``VDDA`` and ``VSSA``, so the analog supply bumps stay over the corner.
  The block's ``VDD`` and ``VSS`` pins are the M9 straps of the smaller die.
* The GDS, LEF, netlist, SPEF, timing models, written constraints and clock latency
  files are the derivative's own and come from ``build/compact/handoff``, named
  ``isp_cac_compact`` in place of ``isp_cac`` (``isp_cac_compact.gds``,
  ``isp_cac_compact.lef``, ``isp_cac_compact_SS.lib`` and so on). The cell in each is
  still ``isp_cac``.
* The clock tree is new, so the ISP top balances the neighboring stages to the
  derivative's latency files, not to release 1.1's.
* Scan has the same three chains with the same lengths (8,468, 238 and 580 flops) in a
  new order, which a test program takes from the derivative's netlist.
* Software sees release 1.1's registers and ``ID`` value and cannot tell the
  derivative from release 1.1.

The latency files of the derivative (run signoff-3864186), with 5 fF on each
forwarded pin, in ps after ``u_pll/CLKOUT``:

.. list-table::
   :header-rows: 1

   * - corner
     - ``isp_clk``, early / late
     - ``axil_aclk``, early / late
     - mean over the core flops
     - mean over the AXI flops
     - neighbors' tree insertion
   * - SS
     - 58.3 / 67.8
     - 305.6 / 358.6
     - 305.1
     - 317.6
     - 237.3
   * - TT
     - 43.4 / 50.3
     - 237.7 / 277.0
     - 234.9
     - 248.8
     - 184.6
   * - FF
     - 35.2 / 40.7
     - 201.2 / 233.5
     - 197.5
     - 212.5
     - 156.8

The clock tree script, which extracts the layout itself, reads the derivative's
``isp_clk`` latency as 68.4 ps and its mean core arrival as 306.7 ps, against 67.0
and 311.4 ps on release 1.1's layout.

Release 1.4
-----------

Release 1.4 is release 1.3 laid out again with groups of spare cells for metal-only
changes (*isp_cac specification*, section "Release 1.4"). The function, registers,
``ID`` value, constraints, outline, pins and LEF abstract are release 1.3's, and the
LEF is release 1.3's byte for byte, so the ISP top's floorplan and connections do not
change from release 1.3. For the ISP top:

* The GDS, netlist, SPEF, timing models, written constraints and clock latency files
  are release 1.4's own and come from ``build/spare/handoff``, named ``isp_cac_spare``
  in place of ``isp_cac`` (``isp_cac_spare.gds``, ``isp_cac_spare_SS.lib`` and so
  on). The cell in each is still ``isp_cac``. ``isp_cac_spare.lef`` equals
  ``isp_cac_compact.lef``.
* The clock tree is new, so the ISP top balances the neighboring stages to release
  1.4's latency files.
* Scan has the same three chains with the same lengths (8,468, 238 and 580 flops) in a
  new order. The spare flops are on no chain.

A metal-only change may use any cell of a group: the 15 gates and flops of the 52
groups and, for a new constant, their ties. It takes an input off the tie by cutting
that via or wire and wires the cell's pins on M2 to M7, the layers of every other
signal. A spare flop is already on the clock of the registers around it (the core
clock, or ``fabric_clk`` in the station bands), on a leaf of the balanced tree, so it
needs no clock wire. Its ``SE`` and ``SI`` stay tied low, which keeps it out of scan.
Every logic cell lies within 30 µm of a group's center. The hand-off lists the spares
in ``isp_cac_spare_cells.csv``, one line per cell with its group, instance, master,
placement status, position in µm (lower left corner) and orientation, written from the
routed DEF. The gates and ties are fixed and the flops placed, so a change keeps every
group where it stands.

The latency files of release 1.4 (run spare-a, rebuilt byte for byte in run
signoff-d3f998f), with 5 fF on each forwarded pin, in ps
after ``u_pll/CLKOUT``:

.. list-table::
   :header-rows: 1

   * - corner
     - ``isp_clk``, early / late
     - ``axil_aclk``, early / late
     - mean over the core flops
     - mean over the AXI flops
     - neighbors' tree insertion
   * - SS
     - 56.9 / 66.3
     - 311.5 / 364.8
     - 305.7
     - 323.8
     - 239.4
   * - TT
     - 42.5 / 49.3
     - 241.3 / 280.8
     - 237.1
     - 252.4
     - 187.8
   * - FF
     - 34.5 / 39.9
     - 203.3 / 235.6
     - 200.5
     - 214.2
     - 160.6

Release 1.5
-----------

Release 1.5 is a change in metal and vias alone on release 1.4 (*isp_cac
specification*, section "Release 1.5"). It adds ``STATUS.LOCK_LOST`` and raises
``ID`` to 0x43414303 (*isp_cac interface*, section "Lock loss"). Every cell of
release 1.4 stands where it stood, fill included. The wiring of the 73 changed nets
lies on M1 to M7 with the vias between them, so the masks of M1 to M7 and of V1 to
V6 change, and the base layers, M8, M9 and their vias keep release 1.4's masks. The
LEF abstract equals release 1.4's byte for byte. For the ISP top:

* Software reads ``ID`` 0x43414303 and the new bit 13 of ``STATUS``. A W1C write of 1
  to every bit of ``STATUS``, as software for releases 1.1 to 1.4 may write, also
  clears ``LOCK_LOST``.
* The views come from ``build/metal1/handoff``, named ``isp_cac_metal1`` in place of
  ``isp_cac`` (``isp_cac_metal1.gds``, ``isp_cac_metal1_SS.lib`` and so on). The cell in
  each is still ``isp_cac``.
* Chain 1 holds 240 flops, the two flops of ``spare_g39`` after the 204th. Chains 0
  and 2 keep 8,468 and 580 flops. The chains total 9,288 flops.
* The clock tree is release 1.4's. The changed nets were routed alone and every other
  net keeps release 1.4's wiring, so the latency files differ from release 1.4's by
  0.6 ps at most (the mean over the AXI flops, which now counts the two spare flops),
  and neighbors balanced to release 1.4 need no change.
* ``isp_cac_metal1_spare_cells.csv`` lists every spare cell as release 1.4's list
  does, with a last column that gives the function of each of the 39 cells that the
  change uses, or ``unused``. The other 845 stay as release 1.4 left them for a later
  change.

The latency files of release 1.5 (run metal1-b), in ps after ``u_pll/CLKOUT``:

.. list-table::
   :header-rows: 1

   * - corner
     - ``isp_clk``, early / late
     - ``axil_aclk``, early / late
     - mean over the core flops
     - mean over the AXI flops
   * - SS
     - 56.9 / 66.3
     - 311.7 / 364.9
     - 305.7
     - 324.4
   * - TT
     - 42.5 / 49.3
     - 241.4 / 280.9
     - 237.1
     - 252.8
   * - FF
     - 34.5 / 39.9
     - 203.4 / 235.7
     - 200.5
     - 214.6

Release 1.6
-----------

Release 1.6 is a full-layer revision of release 1.5 (*isp_cac specification*, section
"Release 1.6"): release 1.5's function and ``ID``, laid out anew in release 1.3's
outline with release 1.4's spare groups, every spare unused again, and the core flops
in 16 balanced scan chains. Every mask is new. For the ISP top:

* ``scan_in`` and ``scan_out`` are 18 bits wide. The 30 new pins are the only
  difference in the LEF abstract beyond its obstructions; every other pin keeps
  release 1.5's edge, layer, order and position, so the outline, the pass-through and
  the pixel rows stay where the top has them.
* The test program shifts 18 chains at once, 580 cycles a pattern (5.80 µs at
  100 MHz) against 8,468 (84.7 µs). Each of the 15 new chain pairs needs a channel of
  the test controller, and the chain table below replaces release 1.5's three rows.
* The views come from ``build/scan/handoff``, named ``isp_cac_scan`` in place of
  ``isp_cac``, with ``isp_cac_scan_chains.txt`` (the chain table) and
  ``isp_cac_scan_spare_cells.csv`` (the 52 spare groups, all unused). The cell in
  each is still ``isp_cac``.
* The clock tree is new, so neighbors balanced to release 1.5 must be balanced again
  to release 1.6's latency files.

.. list-table::
   :header-rows: 1

   * - chain
     - clock at the pins
     - flops
     - inverts
     - pins (edge, µm along it)
   * - 0
     - ``isp_clk``
     - 530
     - no
     - south, as released
   * - 1
     - ``axil_aclk``
     - 240
     - no
     - south, as released
   * - 2
     - ``fabric_clk``
     - 580
     - no
     - south, as released
   * - 3, 4, 5
     - ``isp_clk``
     - 530
     - no
     - west, 26.2, 47.4, 62.0
   * - 6, 7, 8, 9
     - ``isp_clk``
     - 529
     - yes
     - west, 122.6, 147.6, 146.0, 144.5
   * - 10 to 17
     - ``isp_clk``
     - 529
     - yes
     - east, 8.8, 26.2, 47.4, 71.6, 122.6, 149.8, 161.8, 173.8

The positions are those of ``scan_in[i]``; ``scan_out[i]`` stands 0.5 µm above it.
Whether a chain inverts follows the inverters that repair placed in it, so it is read
from the routed netlist by the scan flush (run scan-b) and may change with a new
layout.

The latency files of release 1.6 (run scan-b), in ps after ``u_pll/CLKOUT``:

.. list-table::
   :header-rows: 1

   * - corner
     - ``isp_clk``, early / late
     - ``axil_aclk``, early / late
     - mean over the core flops
     - mean over the AXI flops
   * - SS
     - 58.1 / 67.7
     - 291.2 / 340.7
     - 312.9
     - 301.0
   * - TT
     - 43.3 / 50.2
     - 225.5 / 262.1
     - 241.7
     - 235.0
   * - FF
     - 35.1 / 40.6
     - 189.8 / 219.8
     - 203.3
     - 199.9

Release 1.7
-----------

Release 1.7 is a full-layer revision of release 1.6 (*isp_cac specification*, section
"Release 1.7") with the input's handling of a start of frame mended (*isp_cac
interface*, section "Settings and commit"). Registers, ``ID``, ports, pins and the LEF
abstract beyond its obstructions are release 1.6's. For the ISP top:

* Software needs no change. A start of frame now takes its settings at its handshake
  also while the output is held back or after a wider frame, and ``s_axis_tready`` can
  go low in the last two lines of a frame while the frame before still leaves.
* The views come from ``build/start/handoff`` under release 1.0's names (``isp_cac``),
  with ``isp_cac_chains.txt`` (the chain table) and ``isp_cac_spare_cells.csv`` (the
  52 spare groups, all unused).
* The clock tree is new, so neighbors balanced to release 1.6 must be balanced again to
  release 1.7's latency files.
* Chains 0 and 3 to 9 hold 530 flops and chains 10 to 17 hold 529, on release 1.6's
  pins. Chains 0 to 9 do not invert and chains 10 to 17 invert (run start-d, read from
  the routed netlist by the scan flush).

The latency files of release 1.7 (run start-d), in ps after ``u_pll/CLKOUT``:

.. list-table::
   :header-rows: 1

   * - corner
     - ``isp_clk``, early / late
     - ``axil_aclk``, early / late
     - mean over the core flops
     - mean over the AXI flops
   * - SS
     - 57.8 / 67.4
     - 303.6 / 354.4
     - 311.0
     - 319.0
   * - TT
     - 43.2 / 50.0
     - 236.3 / 274.2
     - 240.8
     - 249.0
   * - FF
     - 35.0 / 40.4
     - 199.6 / 231.1
     - 203.2
     - 211.7

Hand-off views
--------------

``make views`` writes every view of release 1.0's routed block into
``build/handoff``. ``make signoff`` writes release 1.7's into ``build/start/views``
and, with the chain table and the list of spare cells, into ``build/start/handoff``.
Each timing model and each mode's constraints come from a session of their own.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``isp_cac.gds``
     - the routed block merged with the kit cells and SRAM views. The PLL is
       a black box, and its layout comes from the analog team.
   * - ``isp_cac.lef``
     - outline, pins in their final positions, routing obstructions, supply
       pins ``VDD`` and ``VSS`` on M9 and the PLL supply pins ``VDDA`` and
       ``VSSA``. The abstract ends at the block edge, so it does not hold the
       PLL keep-out beyond the west and north edges (section "PLL supply and
       keep-out"), which the ISP top adds to its own floorplan.
   * - ``isp_cac.v``
     - the routed Verilog netlist with stitched scan chains
   * - ``isp_cac.spef``
     - parasitics of the routed block
   * - ``isp_cac_func.sdc``
     - the constraints of the ``func`` mode as the timer holds them on the
       routed block at SS, every port delay with its reference register named
   * - ``isp_cac_shift.sdc``
     - the same for the ``shift`` mode
   * - ``isp_cac_SS.lib``, ``isp_cac_TT.lib``, ``isp_cac_FF.lib``
     - the block's timing model at each corner, written with that corner alone
       loaded and without a driving cell at the inputs (section "Timing
       models")
   * - ``isp_cac_SS.clocks``, ``isp_cac_TT.clocks``, ``isp_cac_FF.clocks``
     - the arrival at the ``isp_clk`` and ``axil_aclk`` pins, early and late,
       and the mean arrival at the flops of each tree, in ps after
       ``u_pll/CLKOUT``, in the ``func`` mode
   * - ``isp_pll.lef``, ``isp_pll.v``, ``isp_pll_SS.lib``, ``isp_pll_TT.lib``,
       ``isp_pll_FF.lib``
     - LEF, Verilog stub and Liberty of ``isp_pll``
   * - ``views_SS.log`` and the like
     - the log of each session

The constraint files of the repository source a file of the sign-off
installation for the port budgets, so the ISP top takes the two written files
instead. Their reference registers were chosen with the slow corner alone loaded.

Timing models
-------------

Every signal port that reaches a check inside the block has its arcs against the
clock pin that its neighbor uses. Inputs carry a setup and a hold check, and
outputs an early and a late clock-to-output delay. The tables run over the
transition at the pin and the load on it, and those on ``fabric_clk`` also over
that clock's transition. The three corners hold the same arcs.

.. list-table::
   :header-rows: 1

   * - port group
     - ports
     - arcs
     - against
   * - pixel input
     - ``s_axis_tdata[31:0]``, ``s_axis_tvalid``, ``s_axis_tuser``,
       ``s_axis_tlast``, ``m_axis_tready``
     - setup, hold
     - ``isp_clk``
   * - pixel output
     - ``m_axis_tdata[31:0]``, ``m_axis_tvalid``, ``m_axis_tuser``,
       ``m_axis_tlast``, ``s_axis_tready``
     - clock-to-output, early and late
     - ``isp_clk``
   * - AXI4-Lite input
     - ``s_axil_awaddr[7:2]``, ``s_axil_araddr[7:2]``, ``s_axil_awvalid``,
       ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``, ``s_axil_wvalid``,
       ``s_axil_bready``, ``s_axil_arvalid``, ``s_axil_rready``
     - setup, hold
     - ``axil_aclk``
   * - AXI4-Lite output
     - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bresp[1:0]``,
       ``s_axil_bvalid``, ``s_axil_arready``, ``s_axil_rdata[31:0]``,
       ``s_axil_rresp[1:0]``, ``s_axil_rvalid``
     - clock-to-output, early and late
     - ``axil_aclk``
   * - pass-through input
     - ``ptn_data[255:0]``, ``ptn_strb[31:0]``, ``ptn_valid``, ``ptn_rst_n``,
       ``pts_credit``
     - setup, hold
     - ``fabric_clk``
   * - pass-through output
     - ``pts_data[255:0]``, ``pts_strb[31:0]``, ``pts_valid``, ``ptn_credit``
     - clock-to-output, early and late
     - ``fabric_clk``
   * - scan chain 0 (core)
     - ``scan_in[0]``, ``scan_out[0]``
     - setup and hold, clock-to-output
     - ``isp_clk``
   * - scan chain 1 (AXI)
     - ``scan_in[1]``, ``scan_out[1]``
     - setup and hold, clock-to-output
     - ``axil_aclk``
   * - scan chain 2 (fabric)
     - ``scan_in[2]``, ``scan_out[2]``
     - setup and hold, clock-to-output
     - ``fabric_clk``
   * - scan chains 3 to 17 (core, release 1.6)
     - ``scan_in[17:3]``, ``scan_out[17:3]``
     - setup and hold, clock-to-output
     - ``isp_clk``
   * - fabric clock
     - ``fabric_clk``
     - clock tree delay, pulse width, period
     - ``fabric_clk``
   * - PLL reference
     - ``pll_ref_clk``
     - clock tree delay
     - none
   * - no arc
     - ``s_axil_awaddr[1:0]``, ``s_axil_araddr[1:0]``
     - none, the byte address bits have no load inside the block
     -
   * - no arc
     - ``pll_refdiv``, ``pll_fbdiv``, ``pll_postdiv``
     - none, the straps reach only the PLL, whose view has no check on them
     -
   * - no arc
     - ``core_rst_n``, ``axil_aresetn``
     - none, both are asynchronous and pass a synchronizer inside, whose wire
       the block bounds itself
     -
   * - no arc
     - ``test_mode``, ``scan_en``, ``scan_clk``, ``isp_clk``, ``axil_aclk``
     - none, held or stopped in the ``func`` mode, or clock sources at the top
     -

Each scan chain's ports go with the tree that clocks the chain. In the ``shift``
mode ``isp_clk`` and ``axil_aclk`` carry ``scan_clk``, so the tester's registers
count from the same pins in both modes, while an arc against ``isp_clk`` could not
describe chain 1, whose flops capture on the 500 MHz AXI clock. The models are
those of the ``func`` mode, with ``scan_en`` held low, where the scan inputs
still reach the flops' scan pins. The ``shift`` mode has no model of its own.

Each arc counts from the arrival of its clock at the pin, and holds the block's
derates and the pessimism removed on the common clock path inside the block, but
no clock uncertainty. The models written before run ``abstract-236beda`` held
arcs only for the pass-through ports and ``scan_in[2]`` and ``scan_out[2]``, and
those without the block's derates, because the model writer times only clocks
that start at a port.

Clocks at the ISP top
---------------------

The neighboring ISP stages run on ``clk_core``, which the block forwards on
``isp_clk`` from a tap right after its test clock mux. The latency from
``u_pll/CLKOUT`` to the ``isp_clk`` pin is limited to about 70 ps, and the clock
tree script reads 67.0 ps at SS on the routed layout of commit 8e6334d (run
``signoff-8e6334d``). The latency files of the same run give, with 5 fF on each
forwarded pin:

.. list-table::
   :header-rows: 1

   * - corner
     - ``isp_clk``, early / late
     - ``axil_aclk``, early / late
     - mean over the core flops
     - mean over the AXI flops
     - neighbors' tree insertion
   * - SS
     - 57.7 / 67.2 ps
     - 298.6 / 347.1 ps
     - 309.3 ps
     - 308.0 ps
     - 242.1 ps
   * - TT
     - 43.1 / 49.9 ps
     - 231.8 / 268.4 ps
     - 240.2 ps
     - 240.5 ps
     - 190.3 ps
   * - FF
     - 34.9 / 40.4 ps
     - 195.8 / 226.0 ps
     - 203.2 ps
     - 204.8 ps
     - 162.8 ps

The ISP top times the block with its model as follows:

- It creates the block's clocks on the instance's pins: a 1,000 ps clock on
  ``isp_clk`` and a 2,000 ps clock on ``axil_aclk`` that rises at 0 and falls at
  500 ps, both propagated. Each takes the pin's early and late arrival from the
  latency file of the corner as its source latency. The arcs leave that latency
  out, so it is counted once.
- It drives ``fabric_clk`` from its own fabric clock as usual. The arcs of the
  pass-through ports count from that clock's arrival at the block's pin.
- It sets the instance's cell delay derates to 1.0, because the arcs already hold
  the block's 5% derates, and keeps its own derates for everything else.
- It roots the trees of the neighboring stages at ``isp_clk`` and builds them to
  the insertion delay of the table, the mean arrival at the core flops less the
  late ``isp_clk`` latency. Both sides of each pixel port then see the same edge,
  which the pixel budgets assume (450 ps outside the block at the input, 400 ps at
  the output). In shift mode ``isp_clk`` carries ``scan_clk``.
- It loads each forwarded pin with about 5 fF, such as one clock buffer and its
  wire, because the latencies and arcs hold for that load. The pin's arrival
  moves with its load, by 2.8 ps per fF on ``axil_aclk`` and 0.5 ps per fF on
  ``isp_clk`` at SS (1.3 and 0.3 at FF, run ``abstract-236beda``), and the model
  cannot follow it.

The AXI4-Lite master is clocked by ``axil_aclk`` (500 MHz, 25% duty), and the
1.0 ns AXI4-Lite budget outside the block counts against that pin.

Timed so in a top with a register on every port, the SS and FF models gave each
port's setup and hold slack within 1.5 ps of the routed netlist and its SPEF
(``make check-abstract``, run signoff-8e6334d). The input buffers of the signal
ports sit beside their pins, so the wire that a Liberty pin holds as a lumped
capacitance is a few µm long.

Port budgets
------------

The block was signed off with the delays below outside it, counted from the
clock at the neighbor's pin, each input driven by a BUFx2 and each output loaded
with 5 fF. The ISP top must keep its side of each port within them.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block, max
     - min
   * - pixel inputs (``s_axis_t*``, ``m_axis_tready``)
     - ``isp_clk``, 1,000 ps
     - 450 ps (``m_axis_tready`` 400 ps)
     - 0
   * - pixel outputs (``m_axis_t*``, ``s_axis_tready``)
     - ``isp_clk``
     - 400 ps (``s_axis_tready`` 450 ps)
     - 0
   * - AXI4-Lite inputs and outputs
     - ``axil_aclk``, 2,000 ps
     - 1,000 ps
     - 0
   * - pass-through inputs and outputs
     - ``fabric_clk``, 909.1 ps
     - 500 ps
     - 0
   * - straps
     - ``pll_ref_clk``, 10 ns
     - 4,000 ps, static in operation
     - 0
   * - scan ports, shift mode
     - ``scan_clk``, 10 ns
     - 4,000 ps (40%)
     - 0
   * - ``core_rst_n``, ``axil_aresetn``
     - none
     - asynchronous
     -

Estimates
---------

The SRAM (``fakeram_256x64``) has one typical timing view, which the block uses
at every corner with a 10% derate each way, so every path that starts or ends at
an SRAM pin, and the SRAM clock lead, are estimates. The PLL is timed by its own
Liberty views as given, and its power and that of the SRAMs are what their views
state. The IR-drop figure, the power figure and the latencies through the PLL's
``CLKOUT`` rest on those views as well.

Two instances
-------------

Each instance has its own PLL, straps, resets, forwarded clocks, AXI4-Lite
port and pass-through ports, and the two share no signal inside. The clocks
of the two ISP pipelines come from different PLLs and are treated as
asynchronous to each other.

Both instances are placed in the orientation R0, north up, with the origin on a
2.16 µm grid. That grid is a common multiple of the 0.048 µm pitch of the M4 and
M5 tracks that the signal pins sit on, the 0.054 µm placement site and the
0.27 µm row, so the pins land on the ISP top's tracks and the rows around the
block line up with the block's own. The block is not mirrored or rotated: the
pixel ports face defect correction on the west edge and demosaic on the east
edge, the pass-through pins are paired north to south at the same x, and the
PLL's reference pin is on the north edge at the west end. No other orientation
has been checked against the SRAM and PLL views. Each instance needs its own
``VDDA`` and ``VSSA`` bump pair for its PLL and its own set of straps, which may
share SoC pins if both PLLs run at the same setting.

PLL supply and keep-out
-----------------------

The PLL sits in the core's northwest corner, and no signal is routed over its
footprint. Its west edge is on the core's west edge, 2.16 µm (the core margin)
inside the block's west edge. Its north edge is 2.202 µm below the block's
north edge, the core margin and the 0.042 µm step that puts its pins on the M4
tracks (2.166 µm in release 1.0's outline). The PLL's 6 µm halo keeps out
cells and the core grid. It is clipped to the core, so inside the block it is
6 µm wide only on the east and south sides. Signal wires may cross it, and the
block's own do on the way to the PLL's pins.

To complete the halo, the ISP top places no cells, no power grid and no signal
routing within 3.84 µm beyond the block's west and north edges along the PLL and
its halo. That band runs along the top 32.202 µm of the west edge (32.166 µm in
release 1.0's outline) and the west 32.160 µm of the north edge, and it includes the
corner between them. The 3.84 µm are the halo less the core margin, which also
covers the north side, where the PLL stands a little lower. No pin of the block lies
along the band (the nearest are ``scan_out[7]``, 2.0 µm below it on the west edge,
and ``pll_ref_clk``, 4.0 µm east of it on the north edge), so no wire of the top
needs to pass there. Inside the block, wires to the PLL's pins cross its halo.

The PLL's analog supply pair ``VDDA`` and ``VSSA`` comes from its own bump
pair, separate from the core ``VDD`` and ``VSS``, so each instance needs one
such pair. Nothing of the SoC may be routed over the block, because the block
uses M1 to M7 for signals and M8 and M9 for its power mesh. The PLL reference
``pll_ref_clk`` enters from the north at the west end.

The block's static IR-drop limit of 2% per rail is measured from its M9
supply pins. The drop in the SoC grid up to those pins adds to it, so the SoC
supply budget must hold the sum within the chip's own limit. The block's own
drop is 1.03% on ``VDD`` and 1.13% (7.9 mV) on ``VSS`` at 129.0 mW on the
workload at TT (run ``signoff-8e6334d``), an estimate, since 106.3 mW of it is
the SRAMs' and the PLL's power as their views state it.

Straps
------

``pll_refdiv``, ``pll_fbdiv`` and ``pll_postdiv`` are driven by SoC pins. They
must be nonzero and static while the block runs, and the nominal settings 1,
10 and 1 give 1.0 GHz from the 100 MHz reference (*isp_cac interface*,
section "Ports"). The 1.1 GHz grade of release 1.2 is strapped 1, 11 and 1.
Releases 1.0 and 1.1 are timed for 1.0 GHz only and must not be strapped for
1.1 GHz. The pixel pipeline stays in reset until the synchronized
lock is high, while the AXI4-Lite port already answers.

Resets
------

``core_rst_n`` and ``axil_aresetn`` may be asserted and released at any time.
A core reset alone and an AXI reset alone are independent, and
``axil_aclk`` keeps running through a core reset alone. Video resumes after a
core reset only once software sets ``CTRL.ENABLE`` (*isp_cac interface*,
section "Resets").

While both are asserted, ``axil_aclk`` stops. After power-up and after a
joint reset, the AXI master must keep its own reset asserted for at least 8
``axil_aclk`` cycles after the clock starts, because a synchronous reset needs
clock edges to take effect.

``ptn_rst_n`` is the fabric's synchronous reset and must be timed like the
pass-through data, because the block uses it without a synchronizer.

Test mode and scan
------------------

In function mode ``test_mode`` and ``scan_en`` are tied or driven to 0. In
shift mode both are 1, ``scan_clk`` and ``fabric_clk`` run at 100 MHz, and
the ports have 40% of the 10 ns period outside the block. The three chains
are split by clock tree. The order of the flops in each chain is set after the
clock tree is built, by leaf driver and from the latest clock arrival to the
earliest, so a test program must take it from the routed netlist. Each flop's
``QN`` feeds the next flop's scan input, so the data inverts at every flop. The
scan shift run of ``make signoff`` flushes every chain of the routed netlist.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - flops
     - length
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - core
     - 8,435 in release 1.0 (run place-real-views), 8,468 in release 1.1
       (run eco1-trial)
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - AXI
     - 238 (run place-real-views)
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - fabric
     - 580 (run place-real-views)

Pass-through
------------

The scaler's write path crosses the block north to south with two flop
stations each way on ``fabric_clk`` (1.1 GHz), and the fabric budget is
500 ps outside the block at each edge. ``ptn_data[i]`` on the north edge and
``pts_data[i]`` on the south edge are placed at the same x, and the pins of
``ptn_strb`` and ``pts_strb`` likewise, all in bit order, so the SoC routes
the path straight through. The exact pin coordinates are in the LEF.
