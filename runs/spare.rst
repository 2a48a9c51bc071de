Release 1.4: spare cells
========================

Release 1.4 is release 1.3 laid out again from synthesis with 52 groups of spare cells
(*isp_cac specification*, section "Release 1.4"). make copies the sources to
``build/spare/src`` with release 1.1's patches and lays them out in ``build/spare/flow``
with the derivative's settings, the spare step (``SPARE_CELLS=1``) and hold repair of
missed ends only (``spare/flow.mk``). Synthesis, floorplan and global placement are
release 1.3's, byte for byte: the synthesized netlist and the placed DEF of run
spare-a have the same checksums as release 1.3's. The spare step changes the layout
only from the resize stage on.

Attempt spare-a
---------------

The spare step laid 52 groups (884 cells) on the grid, all on their first spot: 8 in
the hub, 3 in each channel joined to its staging fence, 3 in each margin, 12 in the
band above the field, 6 in the strip below it and 4 in each station band joined to the
band's fence. The group west of the PLL's halo found its rows at 149.3 µm, between the
halo and the field. 88 spare flops took the core clock at the test clock mux and the
16 in the station bands ``fabric_clk``. On the global placement 45 cells stood more
than 30 µm from a group, all of them over macro edges where the placement is not yet
legal; after legalization none did (worst 28.6 µm, floorplan check).

The scan order step, which leaves ``spare_g*`` out, gave the three chains their
release 1.3 lengths::

    scan: chain 0, 8468 flops in 348 leaf groups, hops clocked more than 15 ps later 31 before, 8 after, 51 repeaters removed
    scan: chain 1, 238 flops in 8 leaf groups, hops clocked more than 15 ps later 0 before, 0 after, 14 repeaters removed
    scan: chain 2, 580 flops in 27 leaf groups, hops clocked more than 15 ps later 0 before, 0 after, 1 repeaters removed

Tree. The tree stage moved 111 buffers of the capture clocks into their channel
fences (108 in release 1.3), so the spare flops in the channels did not hold any
outside. The clock tree script read 342.3 ps of insertion at most and 309.3 ps mean,
52.0 ps of skew, an SRAM lead of 66.4 ps mean (44.9 to 87.2) and 67.2 ps of
``isp_clk`` latency. The latest flop is ``u_frame.gen_bank[1].center_y[12]`` at
(52.0, 149.9) µm, in the band above the field. Its tree runs from the hub's center
buffer to the bank's clock gate at (6.8, 65.3) µm in the west margin and back up to a
leaf beside the flop::

    sink u_frame.gen_bank\[1\].center_y\[12\]$_DFFE_PP_ at (52.002, 149.85)
      clkbuf_leaf_8__010872_                        BUFx4_ASAP7_75t_SL     (  52.0,  148.5) fanout 2
      clkbuf_2_1__f__010872_                        BUFx6f_ASAP7_75t_SL    (   6.9,   82.3) fanout 3
      clkbuf_0__010872_                             BUFx16f_ASAP7_75t_SL   (   6.8,   64.8) fanout 2
      u_frame.gen_bank\[1\].u_gate.u_cell           ICGx2_ASAP7_75t_L      (   6.8,   65.3) fanout 1
      clkbuf_leaf_0_clk_core_center12277            BUFx16f_ASAP7_75t_SL   ( 100.2,   96.1) fanout 8
      clk_core_center12280                          BUFx16f_ASAP7_75t_SL   ( 118.4,   91.0) fanout 5

Release 1.3's latest flop, ``u_in.word_free`` at (93.6, 13.2) µm, sits behind its
gate in the west margin in the same way. The placement puts these gates next to the
AXI4-Lite registers that drive their enables, far from the registers they clock, and
that detour sets the insertion delay of both layouts. The 7.6 ps between them is the
longer way up to the band above the field; it stays 7.7 ps under the 350 ps limit. The
SRAM lead is 7.1 ps longer than release 1.3's and no target binds it closer than
about 60 ps.

Global routing ended with 114 tracks over the adjusted capacity (101 in release 1.3),
93 of them on M6. 31 lie on the gcells along the hub's two edges (x near 97.5 and
139 µm), 67 over the SRAM field, and the rest in the bands. Detailed routing ended
with 0 violations, and the hold stage's first pass had nothing to repair (worst 8.8 ps
at FF). The second pass found no end below 8 ps in the shift mode and only upsized the
one buffer that OpenROAD's slew reading asked for. Sign-off (run spare-a-signoff,
``signoff run signoff/isp_cac_spare.toml`` on the working copy) passed every check
but ``record``, which needs the sign-off run's figures.

Hub overflow, run spare-grt
---------------------------

The nets on the overflowing edges at the hub's edges were read from the congestion
report: 426 of the 430 cross an inner pair-column, from the hub to the channels and
margins (173 west, 253 east). Over an SRAM the only horizontal signal layer is M6,
because the macros block M1 to M4 and M8 and M9 carry no signals, so every such
crossing takes an M6 track, and the overflow shows first on the first gcell over the
macro, where the crossings start.

Global routing was run again on spare-a's tree stage with the same settings, and with
the M6 adjustment lowered, to see whether M6 alone sets the overflow. These are
readings of the estimate, not layouts:

.. list-table::
   :header-rows: 1

   * - global route of spare-a's tree stage
     - edges over
     - in the hub
   * - as in the flow (0.25 on M2 to M7)
     - 102
     - 28
   * - M6 at 0.20
     - 25
     - 10
   * - M6 at 0.15
     - 10
     - 3
   * - a region adjustment of 0.10 on M6 over the field
     - 2,519
     - not read

A region adjustment only takes capacity away, so the last reading made things worse.
The overflow is the M6 reserve across the inner columns, and detailed routing, which needs no reserve for pin access over a macro,
routed both releases without a violation. Lowering the reserve would only hide it in
the estimate, so the setting was left as in release 1.3. Removing it for real needs
more horizontal room across the field: M6 straps kept off the SRAMs (a change of the
power grid that the IR drop would have to show), or wider gaps between the macros of
a column. Both change release 1.3's floorplan or grid, which release 1.4 keeps, and
neither was tried. The hub keeps 31 single tracks of overflow before detailed routing.

Second hold pass, run spare-hold
--------------------------------

Release 1.3's second pass of the hold stage (run compact-final) added 340 buffers for
ten ends at most 4.4 ps short of its 8 ps margin. Its repair log (*Log excerpts*,
section "Second hold pass of release 1.3") shows that the margin was met in the first
iteration, with 28 buffers and a worst slack of 8.3 ps, and that the repair went on
for 27 more iterations to 11.7 ps.

The 340 buffers went to 322 ends, most of which met the margin already: the station
flops, the line buffer's write data, the input stage's word data and the scan inputs
of many chains. By default the layout tool's hold repair also keeps slack in hand at
ends that meet the margin, so after the ten ends it padded every end near it. The
repair was run again on release 1.3's routed design as it stood before that pass (its
DEF and extraction, the shift constraints at FF): with the tool's defaults it added 333
buffers and reached 11.7 ps, and with the option that keeps nothing in hand at ends
that meet the margin it added 7 buffers and resized 3 cells and reached 8.3 ps, the
margin.

Release 1.4 gives the hold stage that option (``HOLD_ECO_MISSED_ONLY``, in the tools'
make file, since the option is the layout tool's own). On release 1.4's layout neither
pass found an end below its margin, so the option changed nothing there: spare-b, the
rebuild with it, gave spare-a's routed netlist and DEF byte for byte. Release 1.3 keeps
its 340 buffers, since it must rebuild as it was. The hold repair of the tree stage,
which adds most hold buffers in every release, is left as it was: its 5 ps margin is
the estimate's error and the padding near it covers extraction.

Run signoff-d3f998f
-------------------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit d3f998f beside
the locked files, in 147 minutes, while CI ran on another clone for 17 of them.
Releases 1.0 to 1.3 were rebuilt byte for byte against the builds of runs
signoff-3864186 and spare-a: the synthesized netlists, routed netlists and routed DEFs
of all four, and the ECO's logic netlist, patched-RTL netlist and SPEF. The ECO's cell
list (``eco_cells.tcl``) differs only in the build path in its header. Release 1.4's
routed netlist and DEF equal spare-a's. All five layouts gave SIGNOFF PASS::

    SIGNOFF PASS isp_cac: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS isp_cac-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS isp_cac-1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS isp_cac-compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS isp_cac-spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release 1.4's report, in part::

    slack setup/func/SS 0.052669 ns (at least 0), u_gather.out_neighborhood[162]$_DFF_P_/QN to u_interp.far_horizontal_1[15]$_DFF_P_/D
    slack hold/func/FF 0.008585 ns (at least 0), u_disp.u[4][3]$_DFF_P_/QN to u_disp.u[6][1]$_DFF_P_/SI
    ir drop/VDD 1.3143 % (at most 2), 9.2 mV at hold16420 (34.425, 144.99)
    frozen ports 0 changes
    frozen pins 0 changes
    frozen pin_order 0 changes
    frozen outline 0 changes
    drc note: the deck ran on 92 of the die's 456 windows; --seed draws others
    rtl registers 8611 of 9287 registers' next states proved equal to the RTL
    rtl random 0 differences from the RTL in 64 random runs of 20000 cycles

Every own check passed on every layout. On release 1.4 the floorplan check passed with
all its spare items (52 groups, 1,716 inputs on their ties, 780 outputs open, 104
flops on their region's ungated clock and on no chain, worst reach 28.59 µm), the
scan flush compared 64 bits in each chain with no mismatch, the LEF equals release
1.3's, and the timing models agree with the routed netlist within 1.52 ps.

Run release-9e4f697
-------------------

The commit that records run signoff-d3f998f's figures (9e4f697) was checked out in the
same clone, and ``signoff run signoff/isp_cac_spare.toml --release`` ran on that build
with the lock present (24 minutes): the lock, the testbench and the recorded figures
were compared as well, and nothing was open::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS isp_cac-spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

Results
-------

Against release 1.3 (run signoff-3864186); release 1.4's figures are those of run
signoff-d3f998f (sign-off and the clock tree script):

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3
     - release 1.4
   * - die
     - 236.952 x 182.250 µm
     - the same
   * - utilization at the floorplan
     - 61.61%
     - 61.61%
   * - cell area (sign-off)
     - 8,940.1 µm²
     - 9,041.3 µm²
   * - spare cells
     - none
     - 52 groups, 884 cells, 113.0 µm²
   * - wire length
     - 813,921 µm
     - 813,714 µm
   * - power at TT on the workload
     - 128.9 mW
     - 128.9 mW
   * - setup at SS, TT, FF (func)
     - +37.7, +217.8, +248.8 ps
     - +52.7, +210.5, +253.9 ps
   * - hold at FF (func and shift)
     - +11.1 ps
     - +8.6 ps
   * - hold buffers
     - 1,772 (340 of the second pass)
     - 1,973 (none of the second pass)
   * - core insertion, max and mean
     - 334.7, 306.7 ps
     - 342.3, 309.3 ps
   * - core skew
     - 46.8 ps
     - 52.0 ps
   * - SRAM lead, mean
     - 59.3 ps
     - 66.4 ps
   * - ``isp_clk`` latency
     - 68.4 ps
     - 67.2 ps
   * - IR drop
     - 1.45%
     - 1.31% (9.2 mV)
   * - global-route overflow before detailed routing
     - 101 (27 in the hub)
     - 114 (31 in the hub)
   * - detailed-route violations
     - 0
     - 0

The tree stage's hold repair added 541 more buffers than release 1.3's, for the new
tree (skew 52.0 against 46.8 ps); the second pass added none. Not checked on the
layout: the spare cells' own function, since none drives anything; a later metal-only
change will need its own equivalence and timing.
