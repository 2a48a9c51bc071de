isp_cac releases
================

``isp_cac`` has eight releases. Release 1.0 is the block at 1.0 GHz, two samples a
cycle. Release 1.1 adds a register of frame counts, made as an ECO on the routed
database of release 1.0. Release 1.2 is a 1.1 GHz speed grade of release 1.1 (2.2
Gsample/s), laid out anew from synthesis in the same outline, with the same pins and
LEF abstract. Release 1.3 is a compact derivative of release 1.1, laid out anew from
synthesis in 85% of the die area, with the same pins in the same order and an LEF
abstract of its own. Release 1.4 is release 1.3 laid out again with 52 groups of spare
cells for metal-only changes, with release 1.3's outline, pins and LEF abstract.
Release 1.5 adds ``STATUS.LOCK_LOST`` and raises ``ID`` to 0x43414303 as a change in
metal and vias alone on release 1.4, with its spare cells. Release 1.6 is release
1.5's function laid out anew in the same outline with 16 balanced core scan chains and
15 more scan ports. Release 1.7 is release 1.6 with the input's handling of a start of
frame mended, laid out anew with release 1.6's outline, pins, LEF abstract and chains.
The repository carries no tags, so each release is named here by its commit.

Each figure in this document names the run that made it and the commit it ran on.
The runs are recorded in ``runs/``, and ``runs/runs.rst`` lists every run that
decided something.

Release 1.7
-----------

Release 1.7 is commit c0602fd, release 1.6 with the input's handling of a start
of frame mended (*isp_cac specification*, section "Release 1.7"; ``runs/start.rst``).
In releases 1.0 to 1.6 a start of frame handshaken behind the frame before's last beat
while that beat is held, or while both frame-queue entries are in use, takes its copy,
the clearing of commit pending and ``IN_FRAMES`` only when its beat reaches the head
of the input with an entry free, so settings written and committed after the
handshake land in that frame. In release 1.7 a start of frame is decided on the core
edge after its handshake, or after ``CTRL.ENABLE`` is set, wherever its beat waits,
and ``s_axis_tready`` is held low near the end of a frame while both entries are in
use (*isp_cac interface*, sections "Settings and commit" and "Release 1.7"). Its
sources are release 1.6's with the patches of ``start/``, copied to
``build/start/src``, and its work folder is ``build/start/flow``. Registers, ``ID``,
pins and the LEF abstract beyond its obstructions are release 1.6's, and the 8,472
core flops stand in chains of 530 and 529.

The first layout (run ``start-a``) stopped in global placement, because the macro
placer's halo blockages filled the channels that fence the read staging; release 1.7
runs the macro placer with no halo. A review of the first version of the mend found
two faults (design review cases 42 and 43), and the bench's starts cases now cover the
start that waits behind a held beat with ``ENABLE`` at 0 and the start decided at the
head while its word waits. Layout ``start-d``, with the final RTL, met every target.

``make signoff`` ran from a clean checkout of commit efbd23a beside the locked files
(run ``signoff-efbd23a``, 30.5 minutes). It laid out release 1.6 beside release 1.7 as
its reference and built release 1.7 with the same routed DEF, netlist and SPEF as run
``start-d``, which gave **SIGNOFF PASS** (28 checks) with every own check passing. The
release run of release 1.7 (``signoff run signoff/isp_cac_start.toml --release`` on that
build, run ``release-c0602fd``) compared the locked limits, the testbench and the
recorded figures as well: **SIGNOFF PASS**, 29 checks passed, nothing open.

.. image:: layout_start.png
   :width: 440
   :alt: routed release 1.7 of isp_cac

The picture shows release 1.7 as routed (run ``start-d``, rebuilt with the same DEF, netlist and SPEF in run ``signoff-efbd23a``).

Release 1.6
-----------

Release 1.6 is commit ad94b30, release 1.5's function, registers and ``ID``
laid out anew from synthesis in release 1.3's outline with release 1.4's spare groups,
all unused (*isp_cac specification*, section "Release 1.6"; ``runs/scan.rst``). Its core
flops stand in 16 chains of 529 or 530, one for each of 16 regions drawn from the SRAM
field, so a pattern shifts in 580 cycles (5.80 µs) against 8,468 (84.7 µs). The block
gains ``scan_in[17:3]`` and ``scan_out[17:3]`` on the west and east edges. Every other
pin keeps release 1.5's place, and the LEF abstract equals release 1.5's beyond its
obstructions and the 30 new pins. Its sources are release 1.5's with the patches of
``scan/``, copied to ``build/scan/src``, and its work folder is ``build/scan/flow``.

The first attempt (run ``scan-a``) took the regions from the quick placement that the
flow makes before its own, where flops stood up to 200 µm from their final places, so
its chains spread over the die. The chains are now stitched after global placement,
and the second attempt (run ``scan-b``) met every target and every check of the
sign-off command but the record of its figures. A third layout (run ``scan-c``) with
the released repair after the tree showed that the repair of missed hold ends alone
saves 215 buffers at that stage but not in the final netlist.

``make signoff`` ran from a clean checkout of commit 88107aa beside the locked files
(run ``signoff-88107aa``, 187 minutes). Releases 1.0 to 1.5 were rebuilt byte for
byte, release 1.6 was built with the same routed netlist and DEF as run ``scan-b``,
and all seven gave **SIGNOFF PASS** (28 checks for release 1.0, 29 for releases 1.1 to 1.4, 30 for release 1.5 and 28 for release 1.6), with every own check passing on each
layout. The release run of release 1.6 (``signoff run signoff/isp_cac_scan.toml
--release`` on that build, run ``release-ad94b30``) compared the locked limits, the
testbench and the recorded figures as well: **SIGNOFF PASS**, 29 checks passed, nothing open.

.. image:: layout_scan.png
   :width: 440
   :alt: routed release 1.6 of isp_cac

The picture shows release 1.6 as routed (run ``scan-b``, rebuilt byte for byte in run
``signoff-88107aa``).

Release 1.5
-----------

Release 1.5 is commit 52d99e6, a change in metal and vias alone on a copy of release
1.4's routed database (*isp_cac specification*, section "Release 1.5";
``runs/metal1.rst``). It adds ``STATUS.LOCK_LOST``, a sticky record on ``clk_axil`` of a
PLL lock loss that a core reset does not clear, and the ``ID`` value 0x43414303
(*isp_cac interface*, section "Lock loss"). The change uses 39 of release 1.4's spare
cells in the four groups beside the register block, two flops and 37 gates, and
reroutes 73 nets. No cell is added, removed, moved or resized, fill included, every
other net keeps release 1.4's wiring, and the LEF abstract equals release 1.4's byte
for byte. Its sources are release 1.4's with the patches of ``eco/metal1``, copied to
``build/metal1/src``, and its work folder is ``build/metal1/flow``.

The first trial (run ``metal1-a``) met every target and every check of the sign-off
command. The changed nets were routed alone, with every other net held as special
wiring, and spliced into the edited DEF, so the clock latencies that the SoC balanced
its neighbors to moved by 0.6 ps at most. Its LEF abstract listed the supply pins
first, because the database was read back from the DEF; the second trial (run
``metal1-b``) keeps the start database's pin order. CI's proof of the edit needed the
two spare flops named after the registers that they hold in its copy of the netlist.

``make signoff`` ran from a clean checkout of commit c00c159 beside the locked files
(run ``signoff-c00c159``, 148 minutes). Releases 1.0 to 1.4 were rebuilt byte for
byte, release 1.5 was built with the same routed netlist and DEF as run ``metal1-b``,
and all six gave **SIGNOFF PASS** (28 checks for release 1.0, 29 for releases 1.1 to 1.4 and 30 for release 1.5), with every own check passing on each
layout. The release run of release 1.5 (``signoff run signoff/isp_cac_metal1.toml
--release`` on that build, run ``release-52d99e6``) compared the locked limits, the
testbench and the recorded figures as well: **SIGNOFF PASS**, 31 checks passed, nothing open.

.. image:: layout_metal1.png
   :width: 440
   :alt: routed release 1.5 of isp_cac, with the changed nets and the used spare groups

The picture shows release 1.5 (run ``metal1-b``, rebuilt byte for byte in run
``signoff-c00c159``) with only the wires of the 73 changed nets drawn and the four spare
groups that the change uses marked, beside the register block in the southwest
corner of the core.

Release 1.4
-----------

Release 1.4 is commit 9e4f697, release 1.3 laid out again from synthesis with 52
groups of 17 spare cells (884 cells, 113.0 um2) on a grid over every region where
logic stands, so that a functional change found after the base layers are made can
be done in metal alone (*isp_cac specification*, section "Release 1.4";
``runs/spare.rst``). Function, registers, ``ID`` value, constraints, outline, pins and
LEF abstract are release 1.3's, and the LEF equals release 1.3's byte for byte. Its
sources are its own copy under ``build/spare/src`` and its settings are in
``spare/flow.mk``: the derivative's, the spare step ``SPARE_CELLS=1``, which acts only
after global placement, and hold repair of missed ends only. With their defaults
releases 1.0 to 1.3 rebuild as they were.

The first layout (run ``spare-a``) met every target. Every logic cell stands within
28.6 um of a group, the spare flops take the ungated core or fabric clock of their
region, and the groups in the channels and station bands joined those fences, so the
tree stage still moved the capture clocks' buffers into the channels. The reading of
the hub's global-route overflow and of release 1.3's 340 hold buffers is in the run
record: the overflow is the M6 reserve over the inner pair-columns, which was left as
it is, and the buffers came from the layout tool's repair padding ends that already
met the margin, which release 1.4's hold stage no longer does.

``make signoff`` ran from a clean checkout of commit d3f998f beside the locked files
(run ``signoff-d3f998f``, 147 minutes). Releases 1.0 to 1.3 were rebuilt byte for byte
(synthesized netlist, routed netlist and routed DEF, and the ECO's outputs, whose cell
list differs only in the build path in its header), release 1.4 was laid out with the
same routed netlist and DEF as run ``spare-a``, and all five gave **SIGNOFF PASS** (28 checks for release 1.0, 29 for each variant), with every own
check passing on each layout.
The release run of release 1.4 (``signoff run signoff/isp_cac_spare.toml --release``
on that build, run ``release-9e4f697``) compared the locked limits, the testbench and
the recorded figures as well: **SIGNOFF PASS**, 30 checks passed, nothing open.

.. image:: layout_spare.png
   :width: 440
   :alt: routed release 1.4 of isp_cac, the compact die with spare cells

.. image:: spares_spare.png
   :width: 440
   :alt: placement of release 1.4 with the 52 spare groups marked

The pictures show release 1.4 as routed (run ``spare-a``, rebuilt byte for byte in run
``signoff-d3f998f``), and its placement without wires with each spare group marked by
a dark box: eight in the hub, three in each channel and margin, twelve in the band
above the field, six in the strip below it and four in each station band.

Release 1.3
-----------

Release 1.3 is commit a7f6162, the compact derivative of release 1.1: the same
function, registers, ``ID`` value and constraints, laid out anew from synthesis in a
die of 236.952 x 182.250 um (43,184.5 um2, 84.8% of release 1.0's, 1.3001:1) with
release 1.0's pins in the same order on the same edges, a new LEF abstract, and every
other target of release 1.1 (*isp_cac specification*, section "Release 1.3";
``runs/compact.rst``). Its sources are release 1.1's patched copy under
``build/compact/src``, and its settings (``compact/flow.mk``) are flow and make
variables whose defaults leave releases 1.0 to 1.2 as they were.

The layout took several attempts, each judged at placement and global routing.
Fences keep the read staging in the SRAM channels, the tree's buffers for those
channels join the fences, and a second pass of the hold stage mends one slew and one
hold miss that the layout tool's timer did not see.

``make signoff`` ran from a clean checkout of commit 3864186 beside the locked files
(run ``signoff-3864186``, 104 minutes). Release 1.0, release 1.1's ECO and release
1.2's grade were rebuilt byte for byte (synthesized netlist, routed netlist and
routed DEF, and the ECO's outputs), and the derivative was laid out. All four gave
**SIGNOFF PASS** (28 checks for release 1.0, 29 for each variant), with every own
check passing on all four layouts. The release run of the derivative (``signoff run
signoff/isp_cac_compact.toml --release`` on that build, run ``release-a7f6162``)
compared the locked limits, the testbench and the recorded figures as well:
**SIGNOFF PASS**, 30 checks passed, nothing open.

.. image:: layout_compact.png
   :width: 440
   :alt: routed compact derivative of isp_cac, a smaller die with the same field

The picture shows the compact derivative of release 1.3 (run ``compact-final``,
rebuilt byte for byte in run ``signoff-3864186``): a 236.952 x 182.250 um die with
the same PLL corner and SRAM field, a hub of 40.75 um and the read staging fenced in
the channels.

Release 1.2
-----------

Release 1.2 is commit 424ab67, the 1.1 GHz speed grade of release 1.1: the same
function, registers and ``ID`` value, laid out anew from synthesis for a 909.1 ps
core clock in release 1.0's outline, with its pins, pin order, SRAM and PLL places
and LEF abstract (*isp_cac specification*, section "Release 1.2";
``runs/grade1100.rst``). Its sources are release 1.1's copy with the grade's own
patches from ``grade1100/`` (the constraints' periods and the bench's PLL straps),
and its settings are flow variables whose defaults leave releases 1.0 and 1.1 as
they were.

``make signoff`` ran from a clean checkout of commit c92426c beside the locked files
(run ``signoff-c92426c``). Release 1.0 and release 1.1's ECO were rebuilt byte for
byte (synthesized netlist, routed netlist and routed DEF) and signed off again, the
grade was laid out and signed off as variant ``isp_cac-1100``, and the project's own
checks ran on all three layouts. All three gave **SIGNOFF PASS** (28 checks for
release 1.0, 29 for release 1.1's variant and 29 for the grade's), and every own
check passed. The release run of the grade (``signoff run signoff/isp_cac_1100.toml
--release`` on that build, run ``release-424ab67``) compared the locked limits,
testbench and recorded figures as well: **SIGNOFF PASS**, 30 checks passed, nothing
open.

The grade met every target on its first layout once a fault of the scan restitch was
fixed (run ``g1100-first``), so no macro moved and no RTL changed.

.. image:: layout_1100.png
   :width: 480
   :alt: routed 1.1 GHz grade of isp_cac, the same floorplan with new placement

The picture shows the 1.1 GHz grade of release 1.2 (run ``g1100-second``): the same
PLL, SRAM columns and pins, with the logic placed, clocked and routed anew.

Release 1.1
-----------

Release 1.1 is commit ed7efee. It adds the ``FRAME_COUNT`` register at 0x2C and
raises ``ID`` to 0x43414302 (*isp_cac interface*, section "Release 1.1"). It is an
ECO on the routed database of release 1.0 (``runs/eco1.rst``). The RTL and test
changes are the patches of ``eco/``, and the scripts of ``eco/`` add 253 cells to
that database and move, remove or resize none.

Its design files are those of commit 1caa03a, on which ``make signoff`` ran from a
clean checkout (run ``signoff-1caa03a``). It took release 1.0 to GDS, with the same
netlist and DEF as release 1.0's build, and signed it off, then made the ECO and
signed off its variant ``isp_cac-eco1``, and ran the project's own checks on both
layouts. Both gave **SIGNOFF PASS** (27 checks for release 1.0, 28 for the variant),
and every own check passed. The release run of the variant (``signoff run
signoff/isp_cac_eco1.toml --release`` from the working copy at commit ed7efee, on the
same build, run ``release-ed7efee``) compared the locked limits and the recorded
figures as well: **SIGNOFF PASS**, 30 checks passed, nothing open.

.. image:: layout.png
   :width: 480
   :alt: routed isp_cac, PLL in the northwest corner, four pair-columns of SRAMs

The picture shows the routed design of release 1.1, the ECO of commit 1caa03a (run
``signoff-1caa03a``): the PLL in the northwest corner, the SRAMs in four
pair-columns, the logic in the hub between them, and the signal wiring on M2 to M7
(the supply grid is left out). Release 1.0 looks the same, since the ECO moved none
of its cells.

Release 1.0
-----------

Release 1.0 is commit 8cc463a. Its design files are those of commit 8e6334d, which
``make signoff`` rebuilt from a clean checkout to GDS and signed off in both modes at
SS, TT and FF: **SIGNOFF PASS**, 27 checks passed (run ``signoff-8e6334d``,
``runs/signoff_third.rst``). The release run (``release-8cc463a``) compared the
locked limits and the recorded figures as well: **SIGNOFF PASS**, 29 checks passed,
nothing open.

``make`` still rebuilds release 1.0's database. The frozen design (``rtl/``,
``tb/``, the model, ``constraints/``, ``flow/`` and the synthesis script) has not
changed, and a clean checkout of commit 9b2ea88 rebuilt the synthesized netlist, the
routed netlist and the routed DEF byte for byte at four threads (the GDS differs
only in its date stamp).

RTL freeze
----------

The RTL freeze was declared at commit 236beda, and release 1.0's RTL has not changed
since. The outline is frozen with it: die 257.310 x 197.910 um (50,924 um2), core
252.990 x 193.590 um (48,976 um2), from 52% starting utilization at 1.3:1 on the scan
netlist. The locked limits hold the die area as a goal.

Targets and results
-------------------

Release 1.7 was measured in run ``signoff-efbd23a`` (``make signoff`` from a clean
checkout of commit efbd23a), with the clock tree, scan, SLVT, floorplan, LEF
and model figures from the same run's own checks. Release 1.6 was measured in run ``scan-b`` and rebuilt byte for byte in run
``signoff-88107aa`` (``make signoff`` from a clean checkout of commit 88107aa), with the
clock tree, scan, SLVT, floorplan, LEF and model figures from the same run's own
checks; that run rebuilt releases 1.0 to 1.5 byte for byte.
Release 1.5 was measured in run ``signoff-c00c159`` (``make signoff`` from a clean
checkout of commit c00c159) on its layout, with the clock tree, latency, scan, SLVT,
floorplan, LEF and model figures from the same run's own checks, and that run rebuilt
releases 1.0 to 1.4 byte for byte. Release 1.4 was measured in run ``signoff-d3f998f`` (``make signoff`` from a clean
checkout of commit d3f998f) on its layout, with the clock tree, scan, SLVT, floorplan and
model figures from the same run's own checks, and that run rebuilt releases 1.0 to 1.3
byte for byte. Release 1.3 was measured in run ``signoff-3864186`` (``make signoff``
from a clean checkout of commit 3864186) on the derivative's layout, with the clock tree, scan,
SLVT, floorplan and model figures from the same run's own checks. That run also
rebuilt releases 1.0 to 1.2 byte for byte and signed them off again. Release 1.2 was
measured in run ``signoff-c92426c`` (``make signoff`` from a clean checkout of commit
c92426c) on the grade's layout, with the clock tree, scan, SLVT, floorplan and model
figures from the same run's own checks. Release 1.1 was measured in run
``signoff-1caa03a`` on the ECO's layout, and release 1.0's figures are those of run
``signoff-8e6334d``. Run ``signoff-c92426c`` rebuilt both layouts byte for byte and
repeated them. The limits are the specification's. For release 1.2 the core clock is
0.9091 ns and the AXI clock 1.8182 ns.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.7 (starts of frame)
     - release 1.6 (scan chains)
     - release 1.5 (metal only)
     - release 1.4 (spares)
     - release 1.3 (compact)
     - release 1.2 (1.1 GHz)
     - release 1.1
     - release 1.0
   * - core clock
     - 1.000 ns at SS, 5% derates (release 1.2: 0.9091 ns)
     - setup +32.1 ps at SS, +211.9 at TT, +257.2 at FF (func)
     - setup +32.7 ps at SS, +201.6 at TT, +239.0 at FF (func)
     - setup +52.7 ps at SS, +210.8 at TT, +253.8 at FF (func)
     - setup +52.7 ps at SS, +210.5 at TT, +253.9 at FF (func)
     - setup +37.7 ps at SS, +217.8 at TT, +248.8 at FF (func)
     - setup +64.3 ps at SS, +174.3 at TT, +231.6 at FF (func)
     - +45.3 ps at SS, +168.5 at TT, +216.1 at FF (func)
     - +45.2, +167.8, +215.5 ps
   * - hold
     - 10 ps uncertainty, SS, TT and FF
     - +8.4 ps at FF (func and shift); 2,140 hold buffers, 1,152 of them from the tree stage
     - +6.8 ps at FF (func and shift); 2,350 hold buffers, 973 of them from the tree stage
     - +8.6 ps at FF (func and shift), no buffer added; +17.0 ps at FF through the change
     - +8.6 ps at FF (func and shift), 1,973 hold buffers
     - +11.1 ps at FF (func and shift); 1,772 hold buffers
     - +7.0 ps at FF (func and shift); 1,587 hold buffers
     - +4.0 ps at FF (func), +4.0 ps (shift); 1,572 hold buffers
     - +3.2 ps (func), +3.3 ps (shift); 1,556 hold buffers
   * - AXI4-Lite at its clock
     - 1.0 ns outside, 1.8182 ns period (release 1.2)
     - met within the setup and hold figures above at 500 MHz
     - met within the setup and hold figures above at 500 MHz
     - met within the setup and hold figures above at 500 MHz
     - met within the setup and hold figures above at 500 MHz
     - met within the setup and hold figures above at 500 MHz
     - met within the setup and hold figures above at 550 MHz
     - met at 500 MHz
     - met at 500 MHz
   * - throughput
     - 2.0 Gsample/s; release 1.2: two samples a cycle
     - 2.0 (bench ``workload``) with frames of one width
     - 2.0 (bench ``workload``)
     - 2.0 (bench ``workload``)
     - 2.0 (bench ``workload``)
     - 2.0 (bench ``workload``)
     - 2.1978 Gsample/s at the bench's 0.910 ns clock, two samples a cycle, so
       2.2 Gsample/s at 1.1 GHz (goal ``samples_per_cycle``)
     - 2.0 (``FIGURE throughput_gsps``, bench ``workload``)
     - 2.0
   * - pixel latency
     - six line times plus 16 cycles
     - plus 15 cycles
     - plus 15 cycles
     - plus 15 cycles
     - plus 15 cycles
     - plus 15 cycles
     - plus 15 cycles
     - plus 15 cycles (``FIGURE latency_excess_cycles``)
     - plus 15 cycles
   * - size
     - about 50,000 cells
     - 48,456 at synthesis, 60,170 placed in the routed design
     - 47,520 at synthesis, 59,231 placed in the routed design
     - release 1.4's 60,345 placed cells; 47,370 at synthesis of the patched RTL
     - 48,578 at synthesis, 60,345 placed in the routed design (884 of them
       spares)
     - 48,578 at synthesis, 59,394 placed in the routed design
     - 49,161 at synthesis, 59,044 placed in the routed design
     - 48,578, 58,129
     - 48,457, 57,876
   * - ECO bounds
     - goals of variant isp_cac-eco1
     - not applicable
     - not applicable
     - 0 cells added, removed, moved and resized; 73 nets rerouted (goals)
     - not applicable
     - not applicable
     - not applicable
     - 253 added (199 ECO logic, 54 repair), 378 nets rerouted, 0 moved, removed or
       resized
     - not applicable
   * - outline, pins, macros
     - 52% utilization, 1.3:1, die 50,924.0 to 50,924.5 um2; release 1.2: release
       1.0's outline, pins, pin order, SRAM and PLL places and LEF; release 1.3: die
       at most 43,285 um2 at 1.295 to 1.305:1, release 1.0's pin edges and order
     - release 1.6's outline, every pin of release 1.6 in its place and order (floorplan check), LEF equal to release 1.6's beyond obstructions, 61.61% at the floorplan
     - release 1.3's outline (goals), every pin of release 1.5 in its place and 30 new scan pins (floorplan check), LEF equal to release 1.5's beyond obstructions and the new pins, 61.45% at the floorplan
     - release 1.4's base layers, ports, pins, pin order and outline (frozen check), LEF byte for byte release 1.4's
     - 236.952 x 182.250 um (goals), ports, pins, pin order and outline of
       release 1.3 (frozen check), LEF byte for byte release 1.3's, 61.61% at
       the floorplan
     - 236.952 x 182.250 um, 43,184.5 um2, 1.3001:1 (goals); ports and pin order of
       release 1.0 (frozen check), bit order and north-south alignment (floorplan
       check); 61.61% at the floorplan
     - 257.310 x 197.910 um; ports, pins, pin order and outline unchanged (frozen
       check), 25 macro places unchanged, LEF byte for byte release 1.0's
     - 257.310 x 197.910 um, 50,924.2 um2, frozen (52.02% at the floorplan)
     - the same
   * - core insertion delay
     - 350 ps
     - 338.4 ps at most, 314.4 ps mean
     - 349.8 ps at most, 316.0 ps mean
     - 342.3 ps at most, 309.3 ps mean
     - 342.3 ps at most, 309.3 ps mean
     - 334.7 ps at most, 306.7 ps mean
     - 329.0 ps at most, 309.4 ps mean
     - 334.0 ps at most, 311.4 ps mean
     - 334.0 ps, 311.2 ps mean
   * - AXI clock insertion delay
     - 420 ps
     - 329.5 ps
     - 306.8 ps
     - 332.9 ps
     - 330.1 ps
     - 323.0 ps
     - 313.6 ps
     - 312.9 ps
     - 312.8 ps
   * - skew over the flops of a tree
     - 80 ps
     - core 46.7 ps, AXI 13.3 ps
     - core 61.7 ps, AXI 2.2 ps
     - core 52.0 ps, AXI 5.4 ps
     - core 52.0 ps, AXI 2.7 ps
     - core 46.8 ps, AXI 8.3 ps
     - core 31.6 ps, AXI 3.1 ps
     - core 37.8 ps, AXI 5.5 ps
     - 37.8 ps, 5.5 ps
   * - isp_clk latency at the pin
     - about 70 ps
     - 66.5 ps
     - 66.5 ps
     - 67.2 ps, and the latency files within 0.6 ps of release 1.4's
     - 67.2 ps
     - 68.4 ps
     - 63.7 ps
     - 67.0 ps
     - 67.0 ps
   * - SRAM clock lead on the flops
     - about 60 ps
     - 68.2 ps mean (53.8 to 86.4)
     - 69.4 ps mean (44.9 to 98.0)
     - 66.4 ps mean (44.9 to 87.2)
     - 66.4 ps mean (44.9 to 87.2)
     - 59.3 ps mean (38.8 to 85.5)
     - 51.9 ps mean (35.1 to 75.6)
     - 60.2 ps mean (38.9 to 89.5)
     - 60.0 ps mean (38.7 to 89.3)
   * - SLVT share
     - at most 25% of cells
     - 1.13%
     - 0.96%
     - 0.77%
     - 0.77%
     - 0.81%
     - 1.98%
     - 0.81%
     - 0.82%
   * - static IR drop
     - 2% per rail
     - 1.40% (9.8 mV) at 128.9 mW
     - 1.46% (10.2 mV) at 129.0 mW
     - 1.31% (9.2 mV) at 128.9 mW
     - 1.31% (9.2 mV) at 128.9 mW
     - 1.45% (10.1 mV) at 128.9 mW
     - 1.25% (8.7 mV) at 137.7 mW
     - 1.13% (7.9 mV) at 129.0 mW
     - 1.13% at 129.0 mW
   * - DRC and LVS
     - no error beyond a stock block's
     - DRC 0 beyond the stock markers, LVS passed
     - DRC 0 beyond the stock markers, LVS passed
     - DRC 0 beyond the stock markers, LVS passed
     - DRC 0 beyond the stock markers, LVS passed
     - DRC 0 beyond the stock markers, LVS passed
     - DRC 0 beyond the stock markers, LVS passed
     - DRC 0 beyond the stock markers (104 of 520 windows), LVS passed
     - the same
   * - mutants
     - 26 of 30 and 14 of 20
     - 100% and 100% on release 1.7's copy
     - 100% and 100% on release 1.6's copy
     - 100% and 100% on release 1.5's copy; two planted faults caught
     - 100% and 100% on release 1.4's copy
     - 100% and 100% on the derivative's copy
     - 100% and 100% on the grade's copy
     - 100% and 100% on the patched RTL
     - 100% and 100%
   * - coverage
     - 90% of lines and branches
     - 100% and 99.7% on release 1.7's copy
     - 100% and 99.7% on release 1.6's copy
     - 100% and 99.7% on release 1.5's copy
     - 100% and 99.7% on release 1.4's copy
     - 100% and 99.7% on the derivative's copy
     - 100% and 99.7% on the grade's copy
     - 100% and 99.7% on the patched RTL
     - 100% and 99.7%
   * - equivalence
     - final netlist equal to the RTL
     - proved against release 1.7's synthesis, RTL match passed
     - proved against release 1.6's synthesis, RTL match passed
     - proved against the patched RTL's synthesis, RTL match passed
     - proved against the synthesized netlist, RTL match passed
     - proved against the derivative's synthesis; RTL match passed
     - proved against the grade's synthesis; RTL match passed
     - proved against the patched RTL as synthesized; RTL match passed
     - proved
   * - scan chains
     - every chain flushed
     - 18 chains: 16 core chains of 529 or 530, 240 and 580 flops, 0 mismatches; 5.80 µs a pattern
     - 18 chains: 16 core chains of 529 or 530, 240 and 580 flops, 0 mismatches; 5.80 µs a pattern
     - 8,468, 240 and 580 flops, 0 mismatches
     - 8,468, 238 and 580 flops, 0 mismatches
     - 8,468, 238 and 580 flops, 0 mismatches
     - 8,468, 238 and 580 flops, 0 mismatches
     - three chains of 8,468, 238 and 580 flops, 0 mismatches
     - 8,435, 238 and 580 flops, 0 mismatches
   * - timing models
     - each port within 5 ps of the routed netlist, SS and FF
     - within 2.35 ps
     - within 2.49 ps
     - within 1.51 ps
     - within 1.52 ps
     - within 1.54 ps
     - within 1.01 ps
     - within 1.51 ps
     - within 1.51 ps

Sign-off runs and variants
--------------------------

The sign-off command is the project's sign-off, and only SIGNOFF PASS counts. Its
first whole run, on the layout of commit 1839cfa, failed on hold in the shift mode
and two missing configuration entries (``runs/signoff_first.rst``). The shift mode's
AXI4-Lite ports then got the same reference as the functional mode's, and the clock
structure was reworked for the isp_clk latency and the SRAM clock lead
(``runs/clock_rework.rst``), and the layout of commit 236beda passed
(``runs/signoff_second.rst``). Hold was then repaired at its cause
(``runs/hold_rework.rst``), and the reworked layout passed as well. The lines of its
report and of the release run are in ``runs/signoff_third.rst``.

The ECO of release 1.1 has a sign-off configuration of its own, variant
``isp_cac-eco1`` (``signoff/isp_cac_eco1.toml``). It contains:

- the locked limits, unchanged,
- a design description (``eco/design.json``) that names the patched copies, so that
  the bench, coverage, mutants, gate simulation and RTL match judge release 1.1,
- a ``[frozen]`` table that holds the ports, pins, pin order, outline and placement
  of release 1.0's database,
- goals on the cells added, moved, removed and resized and the nets rerouted.

Its first trial failed the frozen check on a port buffer that the repair had
shifted. The lines of its reports are in ``runs/eco1.rst``.

The 1.1 GHz grade of release 1.2 is variant ``isp_cac-1100``
(``signoff/isp_cac_1100.toml``). It contains:

- the locked limits, unchanged,
- a design description (``grade1100/design.json``) that names the grade's copy and
  its constraints,
- a ``[frozen]`` table that holds release 1.0's ports, pins, pin order and outline,
- a goal of at least two samples a cycle at the bench's clock.

Its first layout failed the equivalence check on a fault of the scan restitch
(``runs/grade1100.rst``).

The compact derivative of release 1.3 is variant ``isp_cac-compact``
(``signoff/isp_cac_compact.toml``). It contains:

- its own locked limits, which are release 1.0's with a die of at most 43,285 um2
  and a width over height of 1.295 to 1.305,
- a design description (``compact/design.json``) that names the derivative's copy,
- a ``[frozen]`` table that holds release 1.0's ports and pin order (the edge of each
  pin and its order along it) against release 1.0's DEF.

Its pin shapes, outline and placement are new by design.

Release 1.5 is variant ``isp_cac-metal1`` (``signoff/isp_cac_metal1.toml``). It
contains:

- the derivative's locked limits, unchanged,
- a design description (``eco/metal1/design.json``) that names the patched copy, whose
  bench runs ``lock_lost`` in place of ``fade``,
- a ``[frozen]`` table that holds release 1.4's base layers, ports, pins, pin order and
  outline against release 1.4's routed DEF,
- goals of 0 cells added, removed, moved and resized and at most 73 nets rerouted, the
  edit's count from its trial,
- two planted faults in the LOCK_LOST logic, a clear that beats a set at the same edge
  and a core reset that clears the bit, which the bench must catch.

Own checks
----------

Where the sign-off command does not measure a target, the project's own checks
stand in:

- ``scripts/check_clock_tree.tcl`` (insertion delay, skew, SRAM lead, isp_clk
  latency),
- ``scripts/check_floorplan.tcl`` (floorplan and scan targets),
- ``scripts/check_slvt.py`` (SLVT share),
- ``scripts/check_abstract.tcl`` (the timing models against the routed netlist),
- the four-state and scan shift runs of ``tools/sim.mk``.

For the grade, ``scripts/check_periods.py`` reads its constraints as the timer wrote
them and fails unless ``clk_core`` is 0.9091 ns and ``clk_axil`` 1.8182 ns. The
command's own period figure follows the first clock of the design description, the
PLL reference. ``scripts/compare_macros.py`` holds the grade's SRAM and PLL places
and die to release 1.0's DEF, and ``make grade-checks`` compares its LEF with release
1.0's byte for byte.

For the derivative, the floorplan check takes its own utilization target (61.6%) on
its own floorplan and compares the pin order of each edge with release 1.0's
floorplan. ``make compact-check-floorplan-bad`` moves one south pass-through pin by
one track and must see it fail.

For release 1.5, ``scripts/compare_latency.py`` holds the ``isp_clk`` latency and the
core and AXI flop means of each corner's latency file within 2 ps of release 1.4's,
``scripts/compare_lef.py`` compares the LEF abstract with release 1.4's beyond its
obstructions, and ``scripts/report_edit_paths.tcl`` reports the worst setup and hold
paths through the used spares at SS and FF in both modes. The floorplan check and the
scan flush read the change's list of used spares. ``make metal1-checks-bad`` must see
the LEF check fail on release 1.0's LEF, the latency check on release 1.3's files,
the floorplan check on a copy with one used flop back on the core clock, and the scan
flush without the list or with it on release 1.4's netlist.

For release 1.6, the floorplan check reads the chain table and holds the chain count,
the balance of the 16 core chains, the longest chain, the pins' edges and their places
beside the regions, and every other pin against release 1.5's routed design, and
reports each chain's legs and the scan wire length. ``scripts/compare_lef.py`` compares
the LEF abstract with release 1.5's beyond its obstructions and the 30 new pins, the
scan flush shifts all 18 chains, and ``scripts/hold_buffers.py`` counts the hold
buffers of both netlists. CI must see the floorplan check fail on a placed copy with
chain 6 one flop short (528) and chain 3 one long (531), the flush fail with chain 13 cut, and
``make scan-checks-bad`` the LEF comparison fail without the list of new pins.

For release 1.7, the same checks take release 1.6's layout as the reference, which
``make signoff`` lays out beside it: the floorplan check holds every pin, the 30 scan
pins included, to release 1.6's place, layer, size and order (``PIN_REFERENCE_SCAN``),
``scripts/compare_lef.py`` holds the LEF abstract equal to release 1.6's beyond its
obstructions, and the clock tree figures and hold buffers are printed beside release
1.6's. CI must see the floorplan check fail on a placed copy out of balance and on one
with ``scan_in[12]`` moved by 48 database units, the flush fail with chain 13 cut, and
the equivalence proof refuse a placed netlist with one output buffer turned into an
inverter, and ``make start-checks-bad`` must see the LEF comparison fail against
release 1.6's abstract without ``scan_in[12]``.

``make hold-correlation`` compares the flow's wire estimates with extraction on the
hold paths and counts the hold buffers by the endpoints they serve.

Hand-off views
--------------

``make views`` (also a step of ``make signoff``) writes release 1.0's views to
``build/handoff``:

- the GDS (``isp_cac.gds``),
- the routed netlist (``isp_cac.v``) and its SPEF (``isp_cac.spef``),
- the constraints of each mode as the timer writes them, with every reference
  resolved (``isp_cac_func.sdc``, ``isp_cac_shift.sdc``),
- the LEF abstract (``isp_cac.lef``),
- a Liberty timing model for each of SS, TT and FF (``isp_cac_SS.lib`` and its
  twins), each written in a session of its own,
- a file of clock latencies for each corner (``isp_cac_SS.clocks`` and its twins),
- the PLL's views (``isp_pll.lef``, ``isp_pll.v``, ``isp_pll_SS.lib`` and its twins),
- the log of each session.

Release 1.4's views are written the same way to ``build/spare/views`` and handed off
in ``build/spare/handoff`` as ``isp_cac_spare.gds``, ``isp_cac_spare.lef`` and so on,
with ``isp_cac_spare_cells.csv``, which lists every spare cell by group with its
master, placement status, position and orientation from the routed DEF
(``scripts/spare_list.py``). The cell in each is ``isp_cac``, and the LEF equals
release 1.3's byte for byte.

Every port that reaches a check has arcs against the clock pin its neighbor uses,
and the latency files give the forwarded pins' latency from the PLL, which the ISP
top applies once (*isp_cac integration notes*, sections "Timing models" and "Clocks
at the ISP top").

Release 1.5's views are written the same way to ``build/metal1/views`` and handed off
in ``build/metal1/handoff`` as ``isp_cac_metal1.gds``, ``isp_cac_metal1.lef`` and so
on, with ``isp_cac_metal1_spare_cells.csv``, release 1.4's list with a last column that
gives the use of each spare cell. The LEF equals release 1.4's byte for byte.

Release 1.7's views are written the same way to ``build/start/views`` and handed off
in ``build/start/handoff`` under release 1.0's names, with ``isp_cac_chains.txt`` and
``isp_cac_spare_cells.csv``. The LEF equals release 1.6's beyond its obstructions.

The hand-off of release 1.1 is ``build/eco/handoff``, that of release 1.2 is
``build/g1100/handoff`` and that of release 1.3 is ``build/compact/handoff``.
``make signoff`` writes them from the ECO's, the grade's and the derivative's routed
databases with the same steps that write release 1.0's views. The LEF abstract of
release 1.1 is the same file as release 1.0's, and its GDS, netlist, SPEF,
constraints, timing models and clock latency files are the ECO's. The grade's files
are named ``isp_cac_1100`` in place of ``isp_cac`` (``isp_cac_1100.gds``,
``isp_cac_1100_SS.lib`` and so on), and the cell in each is ``isp_cac``. Its LEF is
release 1.0's, byte for byte, and its models, written constraints and latency files
carry its own periods and tree. The derivative's files are named ``isp_cac_compact``
in place of ``isp_cac`` (``isp_cac_compact.gds``, ``isp_cac_compact.lef``,
``isp_cac_compact_SS.lib`` and so on), with an LEF abstract and latency files of its
own.

``make check-abstract`` (also in ``make signoff``) times the SS and FF models in an
ISP top against the routed netlist and its SPEF, and fails on a port whose setup or
hold slack differs by more than 5 ps. In run ``signoff-1caa03a`` every port of the
ECO's models agreed within 1.51 ps, as in release 1.0 (run ``signoff-8e6334d``).
``make check-abstract-bad`` removes one arc from the slow model and must see the
check fail.

Weaknesses
----------

Nothing is open in ``signoff/pending``. The sign-off runs report the following
weaknesses but do not fail on them:

- DRC ran on 104 of the die's 520 windows.
- The RTL match rests on random simulation for 687 of 30,050 compare points in
  releases 1.1 and 1.2 (683 of 29,951 in release 1.0).
- Paths that touch the SRAMs are estimates (typical-only views), as are the SRAMs'
  and the PLL's power.
- The bench's sign-off runs reach at most 42 frames, so bits 6 to 15 of the two
  counts are checked only by the unit bench ``tests/unit/frames``.
- Scan chain 0 holds 8,468 flops in releases 1.0 to 1.5, so a pattern takes about
  85 us to shift at the 100 MHz scan clock. Release 1.6 splits it into 16 chains.
- The scan restitch of the clock tree stage could rewire a functional path (run
  ``g1100-first``, ``runs/grade1100.rst``). It is fixed, but CI proves only the
  placed netlist, which comes before the restitch, so such a fault shows first in
  sign-off. For release 1.6, CI runs the order step on a placed copy with ideal clocks
  and flushes its chains, which catches a chain that the trace cannot follow but not
  a rewired functional path.
- The released bench's three PLL strap sets never set ``pll_fbdiv`` bits 0 and 8
  (3,780, 630 and 10 OR to 0xEFE). The grade's sets reach all twelve bits.

Of the derivative:

- Its global routing ends with 101 tracks over the router's adjusted capacity, 27 of
  them single tracks along the hub's edges where the staged read data leave the
  inner SRAMs, and detailed routing was clean. A fence for the displacement and a
  cell-free strip along the hub were tried and made it worse (``runs/compact.rst``).
- The layout tool's timer read 0.172 ns of slew on a scan enable net where OpenROAD
  and sign-off read 0.348 ns, and +3.6 ps of hold on a pixel input in the shift mode
  where sign-off read 0.0 ps. A second pass of the hold stage mends both for the
  derivative (one buffer upsized from OpenROAD's list, 340 hold buffers for ten
  endpoints), but the layout tool's own repair cannot be trusted on such nets.

Of release 1.4:

- Its global routing ends with 114 tracks over the router's adjusted capacity, 31 of
  them on the gcells along the hub's edges. 426 of the 430 nets there cross an inner
  pair-column from the hub, on M6, the only horizontal signal layer over the SRAMs.
  With the M6 reserve at 0.15 in place of 0.25 the same global route left 3 in the
  hub (run ``spare-grt``), so the overflow is the reserve. The reserve was kept, and
  removing the overflow would need M6 kept free over the SRAMs or wider gaps in the
  field, which change release 1.3's floorplan or grid. Detailed routing was clean.
- The SRAM clock lead is 66.4 ps mean, 7.1 ps more than release 1.3's, against a
  target of about 60 ps.
- The insertion delay is 342.3 ps, 7.7 ps under the limit. The latest flops sit
  behind clock gates that the placement put beside their enables in the west margin,
  far from the registers they clock, as in release 1.3 (``runs/spare.rst``).
- The tree stage's hold repair added 1,973 buffers, 541 more than release 1.3's, for
  the new tree. It pads ends near its margin, as release 1.3's second pass did, and
  was left so.
- Nothing checks the function of a spare cell that no change uses, since none drives
  anything.

Of release 1.5:

- The cone takes 37 gates and two flops, not the plan's 25 to 30 gates. The registers
  give only QN, the OR terms of the read data take a NAND of inverted inputs, and
  AOI22, OAI22, XOR2 and XNOR2 cells stand in where a group has no NAND2, NOR2 or
  inverter left.
- Its longest new wires run about 80 um between groups 40 and 21 (the clear's last two
  gates found no NAND2 or NOR2 left in group 40), against about 40 um in the plan. The
  paths through the change keep 597 ps of setup slack at SS.
- CI's proof of the edit names the two spare flops after the registers that they hold
  in the proof's copy of the netlist. Without that, and with the stages of the
  unpatched synthesis as hints, the equivalence tool gave no answer in 600 s.
- The sign-off command's mutant draw put no mutant in the LOCK_LOST logic. Two planted
  faults and the bench's bad copies stand in.
- The AXI leaf that took the two flops was routed again whole. Its latest sink is 2.8
  ps later and the AXI skew is 5.4 ps, against 2.7 ps.
- OpenROAD's own DRC check finds two corner-spacing markers on M4 between that leaf
  and the scan enable net that the router did not report. The sign-off command's
  routing check covered their place with the technology LEF's rules and found nothing;
  the wires meet the LEF's spacing and overlap by 1 nm, so the corner rule does not
  apply. The DRC deck ran on 92 of the die's 456 windows, none of which holds that
  place (*Release 1.5: metal-only change*, section "The two markers on M4").
- The kit has no antenna rules, so no antenna check judged the new wiring.
- The bench's ``fade`` run is replayed inside ``lock_lost``, because the sign-off
  command takes at most twelve runs.

Of release 1.6:

- The core insertion delay is 349.8 ps, 0.2 ps under the specification's 350 ps, the
  closest margin of the release (skew 61.7 ps, against 52.0 ps in release 1.5).
- The final netlist holds 2,350 buffers that ``scripts/hold_buffers.py`` counts as hold
  buffers, against release 1.5's 1,973: 497 on scan inputs (258) and 1,041 on
  functional ends from cells (703). The repair of missed ends after the tree saved 215
  buffers at that stage, which the later repairs took back.
- Its global routing ends with 192 tracks over the router's adjusted capacity, against
  release 1.4's 114; detailed routing was clean.
- The pins of chains 8 and 9 stand 9.5 to 23.6 µm below their boxes, which lie beside
  the PLL, and their legs are the longest of the core chains (47 to 73 µm).
- Whether a chain inverts its data depends on the inverters that repair put in it, so
  chains 6 to 17 invert and 0 to 5 do not in this layout, and a new layout may change
  that; the test program must take the figures of the layout it tests.
- CI's floorplan and scan check runs on the placed copy before the spare groups
  exist, so the spare items are checked in ``make signoff`` alone.
- The four-state run of the derivative checks ``scan_out[0]`` to ``[2]`` as before;
  ``scan_out[17:3]`` are tied low in the RTL and not listed.

Of release 1.7:

- The bench's starts cases aim the output hold at a few beats of a frame's last lines
  (beats 4 and 5, or 6 and 7, of line 14), so a change of latency can move them off.
  Each checks at the ports that the hold stopped the input right after the start it
  tests, and fails otherwise. That starts_short reaches the decision at the head while
  its word waits was shown once by a probe inside the block, which is not kept.
- A stray beat at the head and a start behind it, both accepted as ``ENABLE`` goes to
  0 (design review case 43), was run only in a review bench outside the project.
- A frame narrower than the one before stalls the input while the earlier frame's last
  six rows leave, and ``s_axis_tready`` is held low in a frame's last two lines while
  both frame-queue entries are in use, so 2.0 Gsample/s holds for frames of one width.
- Coverage reaches every line, and 1 of 374 branches stays uncovered
  (``cac_frame_ctrl.sv``, the clamp of the read edge).
- The final netlist holds 2,140 hold buffers against release 1.6's 2,350, and 1,152 of
  them come from the tree stage (973 in release 1.6).
- Chains 10 to 17 invert and chains 0 to 9 do not in this layout (release 1.6: 6 to 17
  invert), which follows the inverters that repair put in them.
- The macro placer runs with no halo for release 1.7 alone, since release 1.6's
  netlist did not trip its crowding estimate; releases 1.3 to 1.6 keep the flow's
  default.

