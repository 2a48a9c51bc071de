isp_cac specification
=====================

``isp_cac`` corrects lateral chromatic aberration in the raw Bayer domain of
the ISP, between defect correction and demosaic. It stores twelve lines of the
mosaic, computes a radial displacement about the optical center for every red
or blue sample, gathers the 5x5 neighborhood at the integer part of that
displacement and interpolates the sample at the fractional position. Green
samples pass through on a matched delay. The block is hardened flat in ASAP7
at 1.0 GHz with its 24 line-buffer SRAMs and the ISP PLL, and the SoC contains
two instances, one per ISP pipeline.

The ports, the register map and the behavior seen at them are given in
*isp_cac interface*. Where this document and the requirements differ, the
requirements stand. The document describes release 1.1, and section
"Release 1.1" gives what differs in release 1.0.

Data format
-----------

Pixels arrive from defect correction and leave to demosaic on AXI4-Stream. A
beat carries two adjacent 16-bit linear samples of one row, the even column in
bits 15:0 and the odd column in bits 31:16. One beat is transferred per core
cycle, which gives 2.0 Gsample/s at 1.0 GHz.

Because every Bayer row alternates green with one other color, every beat
holds one green sample and one red or blue sample. The red or blue sample is
called the site of the beat. The datapath computes one corrected site per
cycle, and the green sample of the beat is delayed to meet it and leaves
unchanged. Rows and columns count from 0 at the first sample of a frame, and
``CFA_PHASE`` gives the color of each sample (*isp_cac interface*, section
"CFA phases").

Window size
-----------

The window width is the sizing parameter ``WINDOW_COLS`` of ``isp_cac``. It
sets the horizontal displacement range, while the vertical range is fixed at
two pixels (32/16).

.. list-table::
   :header-rows: 1

   * - ``WINDOW_COLS``
     - ``RANGE_X`` (pixels)
     - ``RANGE_X16`` (1/16 pixel)
     - gather select
     - cells at first synthesis
   * - 10
     - 1
     - 16
     - 15-way
     - 40,117
   * - 12
     - 2
     - 32
     - 25-way
     - 44,509
   * - 14 (built)
     - 3
     - 48
     - 35-way
     - 48,507

``RANGE_X`` is (``WINDOW_COLS`` - 8)/2 and ``RANGE_X16`` is 8(``WINDOW_COLS`` -
8). The cell counts are from the run first synthesis, which synthesized this
RTL at each width at the SS corner and 1.0 GHz. They include the 24 SRAMs and
the PLL. The count at 14 columns comes nearest to the 50,000 cells that the
requirements give, so the block uses 14. The gather select is then 35-way (7
horizontal by 5 vertical shifts), and the site still sits in one window
column.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - instance (module)
     - function
     - cells (estimate)
   * - ``u_in`` (``cac_stream_in``)
     - AXI4-Stream slave, column and line counters, line and frame checks,
       packs two beats into a 64-bit word, input frame counter
     - 1,000
   * - ``u_lb`` (``cac_line_buffer``)
     - 24 SRAM wrappers ``u_ram_0`` to ``u_ram_23``, write and read
       addressing, slot rotation, read staging
     - 8,000
   * - ``u_win`` (``cac_window``)
     - 11-row window of 16-bit samples, advances two columns a cycle, mirror
       fill at image edges
     - 5,000
   * - ``u_disp`` (``cac_displace``)
     - site coordinates, radial polynomial, clamp, integer shift and fraction
     - 6,000
   * - ``u_gather`` (``cac_gather``)
     - decoded select from the window into the neighborhood register
     - 8,000
   * - ``u_interp`` (``cac_interp``)
     - bilinear estimate, steered green-guided correction, fade, clamp
     - 9,000
   * - ``u_out`` (``cac_stream_out``)
     - merges green and corrected samples, output FIFO, AXI4-Stream master,
       output frame counter
     - 1,500
   * - ``u_frame`` (``cac_frame_ctrl``)
     - frame and line sequencing, flush, slot interlock, output bank bit
     - 1,000
   * - ``u_axil`` (``cac_axil_regs``)
     - AXI4-Lite slave, staged registers, commit, status, frame count read
     - 2,000
   * - ``u_pass`` (``cac_pass_through``)
     - two flop stations each way on ``clk_fabric``
     - 1,200
   * - ``u_clocks`` (``cac_clocks``), ``u_resets`` (``cac_resets``)
     - test clock mux, AXI clock gate and divider, reset and lock
       synchronizers
     - small
   * - ``u_pll`` (``isp_pll``)
     - PLL black box, 24 x 24 µm
     - macro

The estimates were made at ``WINDOW_COLS`` = 12 and add up to about 43,000
cells, a little below the synthesized count at that width. Repair and the clock tree add 10 to
20% after synthesis. Technology cells stay
behind wrappers in ``rtl/cells``: ``cac_sram_256x64`` (kit macro
``fakeram_256x64``), ``cac_clock_gate`` (ICG with test enable),
``cac_clock_mux`` (built from kit cells, because ASAP7 has no MUX2 cell) and
``cac_sync`` (two-flop synchronizer).

The issue point (reader and window advance) issues a beat only when it holds
one of the ``OUTPUT_CREDITS`` (18) credits of ``cac_pkg``. The output FIFO and
the two output registers have room for that many beats, so nothing after the
issue point stalls.

Line buffer
-----------

The line buffer holds twelve lines of up to 2,048 samples in 24 single-port
256x64 SRAMs. Line slot k (0 to 11) is the SRAM pair ``u_lb/u_ram_<2k>``
(bank 0) and ``u_lb/u_ram_<2k+1>`` (bank 1). Word w of a line (samples 4w to
4w+3) is stored in bank w mod 2 at address floor(w/2), so each SRAM holds half
a line. At line start the first eight columns (words 0 and 1) are read in one
cycle, one word from each bank, and words 0 to 3 in two cycles.

Line n of the input goes to slot n mod 12, where n is a running line count
that a start of frame does not reset. While line n is written, the other 11
slots are read and output row n-6 is produced. Within a frame, output row y
starts when line y+5 is complete and row y-1 has been issued.

The SRAMs are single-port, so a macro is read or written in a cycle, never
both. The writer writes one word every two cycles to alternating banks, so a
macro is written at most once in four cycles. The reader may read any slot
that is not being written in any cycle. Only where the refill of a slot starts
before the reader has finished with that slot do the reads and writes of its
macros take separate phases of a four-cycle rotation, and a write never
overtakes a read of the same slot. The SRAM output is undefined without a
read, so read data is always captured in the cycle after the read.

Rows and columns outside the image are mirrored about the edge sample, so
index -k reads k and index (N-1)+k reads (N-1)-k. This keeps the Bayer phase.
Vertical mirroring is done in the slot-to-row steering and horizontal
mirroring in the window fill.

After the last line of a frame (from ``HEIGHT``), the remaining six output
rows are produced at once, without waiting for input. This is the flush. Line
k of the next frame refills the slot of old line H-12+k, which flush row
H-7+k is the last to read. That is the same spacing as inside a frame, so
back-to-back frames of one width and of any height from 12 up do not stall the
source. A frame narrower than the one before writes its lines faster than the
wider frame's flush rows are read, so it can stall the input until those rows
have left. Otherwise the input stops (``s_axis_tready`` low) when the writer
would overwrite a slot that is still needed, which happens only when the output
is held back. Near the end of a frame it also stops while the frame queue is
full (section "Output register banks").

Displacement
------------

``u_disp`` computes one displacement per cycle from the site column x (0 to
2,047), the row y (0 to 8,191), the plane (0 red, 1 blue) and the output bank
bit. It takes ``STRIPE_OFFSET``, ``CENTER_X``, ``CENTER_Y``, ``BYPASS`` and the
coefficient pair of the plane (``COEF_RED`` or ``COEF_BLUE``, K1 in bits 15:0
and K2 in bits 31:16, both signed) from the bank the site carries. Every shift
``>>`` is arithmetic (floor), and every product is exact. With these shifts K2
acts from a radius of about 260 pixels, where q2 first becomes nonzero. The
coarser shifts first planned left it without effect below about 1,730 pixels.

.. list-table::
   :header-rows: 1

   * - value
     - expression
     - format
   * - X
     - ``x + STRIPE_OFFSET``
     - unsigned 14 b
   * - u
     - ``X - CENTER_X``
     - signed 15 b
   * - v
     - ``y - CENTER_Y``
     - signed 14 b
   * - r2
     - ``u*u + v*v``
     - unsigned 29 b
   * - q
     - ``r2 >> 12``
     - unsigned 17 b
   * - q2
     - ``(q*q) >> 8``
     - unsigned 25 b
   * - s
     - ``K1*q + K2*q2``
     - signed 42 b
   * - sc
     - ``s >> 16``
     - signed 26 b
   * - dx
     - ``(u*sc) >> 10``
     - signed 31 b (product 41 b)
   * - dy
     - ``(v*sc) >> 10``
     - signed 30 b (product 40 b)
   * - Dx
     - ``clamp(dx, -RANGE_X16, +RANGE_X16)``, 0 with bypass
     - signed 7 b, 1/16 pixel
   * - Dy
     - ``clamp(dy, -32, +32)``, 0 with bypass
     - signed 7 b, 1/16 pixel
   * - ix
     - ``(Dx + 8) >> 4``
     - signed 3 b, -RANGE_X to +RANGE_X
   * - fx
     - ``Dx - 16*ix``
     - signed 4 b, -8 to 7
   * - iy
     - ``(Dy + 8) >> 4``
     - signed 3 b, -2 to 2
   * - fy
     - ``Dy - 16*iy``
     - signed 4 b, -8 to 7

The integer shift is the nearest integer site, and the fraction is signed. The
unit is fully pipelined with the fixed latency ``DISPLACE_LATENCY`` of
``cac_pkg``, and the multiplications may be split over as many stages as
1.0 GHz at the SS corner needs.

Gather
------

The window holds rows a = -5 to 5 and columns b = -5 to ``WINDOW_COLS`` - 6
relative to the site. It is filled so that the site of every beat sits in the
same window column, whichever sample of the beat it is. The neighborhood is

    N[j][i] = window(a = iy + j, b = ix + i), for j and i from -2 to 2,

which needs a from -4 to 4 and b from -(``RANGE_X`` + 2) to ``RANGE_X`` + 2.
The select over (iy, ix) is decoded one-hot and registered one cycle ahead of
the window, and the neighborhood is registered, so the gather takes one cycle.

Interpolation
-------------

``u_interp`` estimates the site color at the point p = s + (fx, fy)/16, where
s is the integer site. The integer site falls into one of four classes.

.. list-table::
   :header-rows: 1

   * - class
     - ix
     - iy
     - sample at s
   * - SAME
     - even
     - even
     - site color
   * - GH
     - odd
     - even
     - green, horizontal neighbors are the site color
   * - GV
     - even
     - odd
     - green, vertical neighbors are the site color
   * - OPP
     - odd
     - odd
     - the opposite color (blue for a red site, red for a blue site)

The same-color bilinear estimate uses a horizontal pair (ca, cb) with weight
wx of cb in 1/32, and a vertical pair (ra, rb) with weight wy, chosen from
(ix, fx) and (iy, fy) alike.

.. list-table::
   :header-rows: 1

   * - condition
     - ca
     - cb
     - wx
   * - ix even, fx >= 0
     - 0
     - 2
     - fx
   * - ix even, fx < 0
     - -2
     - 0
     - 32 + fx
   * - ix odd
     - -1
     - 1
     - 16 + fx

::

    Htop = N[ra][ca]*(32 - wx) + N[ra][cb]*wx            unsigned 21 b
    Hbot = N[rb][ca]*(32 - wx) + N[rb][cb]*wx            unsigned 21 b
    E    = Htop*(32 - wy) + Hbot*wy                      unsigned 26 b, value E/1024

The correction C16 (value C16/16) is the green-guided gradient correction of
Malvar, He and Cutler, "High-Quality Linear Interpolation for Demosaicing of
Bayer-Patterned Color Images", section 3, at the integer site, with the
reference's gains built into the integer kernels. The gradients
gH = ``|N[0][-1] - N[0][1]|`` and gV = ``|N[-1][0] - N[1][0]|`` steer the
opposite-color case.

.. list-table::
   :header-rows: 1

   * - class
     - C16 (signed 21 b)
     - gain
   * - SAME
     - 0
     -
   * - GH
     - ``10*N[0][0] - 2*(N[0][-2] + N[0][2]) - 2*(N[-1][-1] + N[-1][1] + N[1][-1] + N[1][1]) + N[-2][0] + N[2][0]``
     - 5/8
   * - GV
     - ``10*N[0][0] - 2*(N[-2][0] + N[2][0]) - 2*(N[-1][-1] + N[-1][1] + N[1][-1] + N[1][1]) + N[0][-2] + N[0][2]``
     - 5/8
   * - OPP, gH < gV
     - ``12*N[0][0] - 6*(N[0][-2] + N[0][2])``
     - 3/4
   * - OPP, gV < gH
     - ``12*N[0][0] - 6*(N[-2][0] + N[2][0])``
     - 3/4
   * - OPP, gH = gV
     - ``12*N[0][0] - 3*(N[0][-2] + N[0][2] + N[-2][0] + N[2][0])``
     - 3/4

The reference's third gain (1/2) serves only to estimate green at a red or
blue site. The block estimates red or blue alone and passes green unchanged,
so that gain enters no formula here.

::

    F   = (8 - |fx|) * (8 - |fy|)                        0 to 64, value F/64
    out = clamp((E + C16*F + 512) >> 10, 0, 65535)      C16*F signed 27 b, sum signed 28 b

The correction is exact only at the integer site it is computed for. It is
therefore weighted by the fade F, which is full at zero fraction and falls to
zero as ``|fx|`` or ``|fy|`` reaches 8 (half a pixel), where the nearest integer site
changes. The output then moves smoothly as a displacement crosses from one
site to the next instead of stepping.

With Dx = Dy = 0 the class is SAME, E is 1024 N[0][0] and C16 is 0, so the
output equals the input sample bit for bit. The unit has the fixed latency
``INTERP_LATENCY`` of ``cac_pkg``.

Output beat
-----------

The output beat keeps its green sample (the green column of the beat in the
center row), delayed to meet the site, and replaces the site sample with
``out``. The even column goes to bits 15:0 and the odd column to bits 31:16.

Output register banks
---------------------

A frame's last six rows leave the block after the next frame has started, so
the input side and the output side keep separate copies of the settings.

The input copy (``WIDTH``, ``HEIGHT``, ``CFA_PHASE``) serves the counters,
checks and write addressing. It loads from the staged registers on the copy
edge of a start of frame taken while a commit is pending (*isp_cac
interface*, section "Settings and commit").

The output side has two banks, each holding every staged field (``WIDTH``,
``HEIGHT``, ``CFA_PHASE``, ``BYPASS``, ``STRIPE_OFFSET``, ``CENTER_X``,
``CENTER_Y``, ``COEF_RED``, ``COEF_BLUE``). At a start of frame with a commit,
the staged set is written into the bank that the previous frame did not use,
and the new frame carries that bank bit. Without a commit, the frame uses the
previous frame's bank. Every site carries the bank bit of its frame into the
displacement unit, and the issue point takes the geometry of each row from the
bank of the row's frame. A bank must stay unchanged while any site that selects
it is in flight.

Everything that depends on a bank, ``m_axis_tuser`` and ``m_axis_tlast``
included, is decided before a beat enters the output FIFO and travels with the
beat as sideband. A bank that a later commit overwrites therefore never
reaches beats still waiting in the FIFO.

The frame queue in ``u_frame`` has two entries, one for the frame on the
output side and one for the frame on the input side, each holding its frame's
bank bit. An entry is filled on the copy edge of the frame's start, with or
without a commit, and freed when the issue point issues the frame's last row.
In the last two lines of a frame and at the frame boundary after them,
``u_in`` holds ``s_axis_tready`` low while both entries are in use, so that a
start of frame is only accepted when the bank that a copy would write is no
longer in use. Only a start of frame fills the queue, so the room that ``u_in``
sees lasts until that start's copy. With frames of one width and the output
never held back, the previous frame's entry is freed while line 5 of the next
frame is written, and the hold never acts.

``u_in`` decides a start of frame that is accepted behind the last beat of the
frame before, while that beat still waits in its skid buffer, on the same edge
as a start at the head of the buffer, or on the edge after ``CTRL.ENABLE`` is
set if it is 0 then. A start at the head that waits to pass on its word is
decided all the same. ``u_in`` keeps the line length of the earlier frame until
that beat has left, because the start's copy changes the input copy.

Frame counters
--------------

The two halves of ``FRAME_COUNT`` are 16-bit counters on ``clk_core``, each in
the unit whose event it counts, and only the core reset clears them.

* ``u_in`` counts its registered frame-start pulse, the same pulse that clears
  commit pending. The counter therefore follows the input's own decision that
  a beat starts a frame, with or without a commit.
* ``u_out`` registers ``m_axis_tvalid && m_axis_tready && m_axis_tuser`` in one
  flop and counts the output of that flop. ``m_axis_tready`` then drives one
  flop more than in release 1.0, and no part of the counter sits on its input
  path.
* ``u_axil`` takes the word ``{OUT_FRAMES, IN_FRAMES}`` straight into
  ``s_axil_rdata`` on the ``clk_axil`` edge that performs the read. Every
  ``clk_axil`` rising edge is a ``clk_core`` rising edge (section "Clocks"),
  so the path is timed as synchronous, needs no synchronizer and gives both
  halves as they stood on one core edge.

The counting rules and the outcome of each meeting at the register are given
in *isp_cac interface*, sections "Frame counters" and "Concurrent requests".

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - use
   * - ``clk_core``
     - ``u_pll/CLKOUT``, through the test clock mux
     - 1.000 ns
     - pixel pipeline, line buffer, commit and status bits, frame counters
   * - ``clk_core_out``
     - port ``isp_clk``
     - 1.000 ns
     - forwarded ``clk_core`` for the neighboring ISP stages
   * - ``clk_axil``
     - AXI clock gate in ``u_clocks``
     - 2.000 ns
     - AXI4-Lite registers, divide by two of ``clk_core``, 25% duty
   * - ``clk_axil_out``
     - port ``axil_aclk``
     - 2.000 ns
     - forwarded ``clk_axil`` for the AXI4-Lite master
   * - ``clk_fabric``
     - port ``fabric_clk``
     - 0.9091 ns
     - pass-through, asynchronous to the rest
   * - ``clk_ref``
     - port ``pll_ref_clk``
     - 10.0 ns
     - PLL reference and ``LOCK``, asynchronous
   * - ``clk_scan``
     - port ``scan_clk``
     - 10.0 ns
     - shift mode only

The PLL makes ``clk_core`` from the 100 MHz reference with strapped dividers
(nominally 100 MHz times 10). Its output runs before lock, so the AXI4-Lite
port answers and software can poll ``STATUS.PLL_LOCK`` while the pixel
pipeline is held in reset. The Liberty views of the PLL give ``LOCK`` a timing
arc from ``REFCLK``, so ``LOCK`` is timed in ``clk_ref`` up to its
synchronizer on ``clk_core``.

``clk_axil`` is ``clk_core`` through an integrated clock gate whose enable is
a divider flop that toggles every core cycle. The gate passes every second
high phase of ``clk_core``, so ``clk_axil`` is high for 0.5 ns of its 2 ns
period (edges 1, 2 and 5 of ``clk_core``). Its rising edges coincide with core
rising edges, so paths between the two clocks are timed as synchronous. Every
flop is clocked on the rising edge, so the short high phase matters only for
the minimum pulse width. The AXI4-Lite port budgets count against
``axil_aclk`` at its pin.

``isp_clk`` is tapped right after the test clock mux, ahead of the M7 trunk,
through one buffer, and its latency from ``u_pll/CLKOUT`` to the pin is
limited to about 70 ps. The neighboring stages build their trees from
``isp_clk``, and the ISP top balances them to this block's port registers. A
tap ahead of the trunk gives a short latency that changes little between
layouts of this block, so the neighbors' trees need not follow each layout
iteration and the pixel port budgets hold on both sides.

The core tree is limited to 350 ps insertion delay from ``u_pll/CLKOUT`` and
the AXI tree to 420 ps, each with 80 ps skew over its flops. The tree starts in
the northwest corner, and an LVT tree alone would take about 270 ps (estimate),
so the clock buffers are SLVT while flops and logic stay LVT. The planned
split is mux 35 ps, M7 trunk to the center 60 ps and tree 240 ps (estimates).
The SRAM clock pins are tapped about 60 ps ahead of the flops, so the SRAMs'
50 ps hold is met without delay chains, and both sides of that offset are
timed. The two SRAMs of a slot share one driver in their channel, hung on a net
of the ungated core tree; no SRAM clock passes a clock gate.

Resets
------

``core_rst_n`` is sampled by a ``cac_sync`` on ``clk_core`` in ``u_resets``.
The core reset is asserted while the synchronized input is low or while the
synchronized PLL lock is low. ``axil_aresetn`` is sampled likewise on
``clk_axil``. Every flop uses a synchronous reset, because no ASAP7 scan flop
has an asynchronous one. Each domain's handshake outputs are closed from a
registered signal (``core_rst_early``, ``axil_rst_early``) one edge before the
internal reset takes effect, so no port accepts a transfer while the logic
behind it is in reset.

The divider that makes ``clk_axil`` is reset only while both
``core_rst_n`` and ``axil_aresetn`` are low, through its own synchronizer on
``clk_core``. ``axil_aclk`` therefore runs through a core reset alone and
before lock. The AXI domain is also held in reset while the divider is in
reset and for 8 core cycles after it restarts, so the AXI logic always sees
clocked reset edges after a joint reset.

``ptn_rst_n`` is the fabric's synchronous reset, timed like the pass-through
data and used without a synchronizer. The outcome of each reset at the ports
is given in *isp_cac interface*, section "Resets".

Test
----

Every flop is a scan flop, the synchronizers included. The chains are split by
clock tree: chain 0 holds the core flops, chain 1 the AXI flops and chain 2 the
fabric flops. They are stitched by location after the first global placement,
and no chain ends on the first stage of a synchronizer. In the RTL
``scan_out`` is tied to 0 and is connected when the chains are stitched.

In shift mode ``test_mode`` and ``scan_en`` are 1. The mux at the PLL output
then selects ``scan_clk`` (100 MHz), every clock gate passes every edge
because its test enable is ``scan_en``, and the tester drives ``fabric_clk``
at 100 MHz. The project's own scan simulation shifts a pattern through every
chain.

Floorplan
---------

The outline is a rectangle 1.3 times as wide as high at 52% utilization,
counting cells and macros over the core area.

.. list-table::
   :header-rows: 1

   * - item
     - area (µm²)
   * - standard cells after scan insertion (estimate)
     - 7,500
   * - 24 SRAMs of 16.72 x 42 µm
     - 16,854
   * - PLL, 24 x 24 µm
     - 576
   * - total
     - 24,930
   * - core area at 52%
     - 47,942

With the width 1.3 times the height h, 1.3 h² = 47,942 µm² gives h = 192 µm
and a width of 250 µm. The flow applies the same
arithmetic to the netlist area after the scan flops are swapped in, which gives a
core of 252.990 x 193.590 µm and a die of 257.310 x 197.910 µm (run
place-real-views). The outline is frozen at these figures with the RTL: the
flow's settings give the die size, and the floorplan no longer follows the
netlist area.

* The PLL sits in the core's northwest corner with its pins facing east. Its
  6 µm placement halo is clipped to the core, so inside the block it is 6 µm
  wide only on the east and south sides, and the PLL with its halo takes
  30 x 30 µm of the core. The ISP top keeps the rest of the halo free beyond
  the block's edges (*isp_cac integration notes*, section "PLL supply and
  keep-out"). The PLL's footprint carries a routing blockage for signals on
  M1 to M7, and the core grid stops at the halo.
* The test clock mux sits at the east side of the PLL, beside its ``CLKOUT``
  pin. The ``isp_clk`` tap is the mux output, and its one driver stands
  beside the ``isp_clk`` pin on the west edge, just below the PLL keep-out.
* The SRAMs stand upright in four pair-columns, two west and two east of a
  central hub, each column three macros high (126 µm). The two macros of a pair
  face each other (MY and R0) across a channel of about 10 µm that holds
  their read staging flops, so a pair-column is about 43 µm wide and the four
  take about 174 µm of the 250 µm width.
* The hub holds the window, gather, interpolator and displacement logic,
  nearest to all 22 read macros.
* ``u_in`` sits at the west edge and ``u_out`` at the east edge, each next to
  its pins. The AXI4-Lite registers sit in the southwest.
* Pass-through station one sits in a band along the north edge and station two
  in a band along the south edge, in bit order under their pins. The
  pass-through wires cross the macro field on M5 and M7, which the SRAMs
  (blocked up to M4) leave free. The 66 µm of height above and below the
  macro columns holds these bands and the PLL corner.

Pin sides are given in *isp_cac interface*, section "Ports".

Power grid
----------

Signals use M1 to M7, and M8 and M9 carry power only. The core grid uses M1
and M2 rails along the rows, straps on M5, M6 and M7, and a mesh on M8 and M9,
and the block's ``VDD`` and ``VSS`` pins are on M9. The PLL has its own
supply pair ``VDDA`` and ``VSSA`` on its own bump pair, brought in from above
the PLL and kept apart from the core grid.

Static IR drop is limited to 2% per rail. The analysis uses 1.5 mW per SRAM
and 1 mW for the PLL, as the requirements give them, and the cell power from
the activity of the workload run.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - budget
   * - pixel input ``s_axis_*``
     - 450 ps outside the block, both directions
   * - pixel output ``m_axis_*``
     - 400 ps outside, both directions
   * - pass-through ``ptn_*``, ``pts_*``
     - 500 ps outside per edge, two flop stations each way
   * - AXI4-Lite ``s_axil_*``
     - 1.0 ns outside, against ``axil_aclk`` at its pin
   * - clock uncertainty
     - setup 30 ps core and AXI, 27 ps fabric, hold 10 ps
   * - corners
     - SS 0.63 V 100 C with 5% OCV, hold also at FF
   * - insertion delay
     - core 350 ps, AXI 420 ps, from ``u_pll/CLKOUT``
   * - clock skew
     - 80 ps over the flops of a tree
   * - ``isp_clk`` latency
     - about 70 ps at the pin
   * - pixel latency
     - six input line times plus 16 cycles
   * - throughput
     - two samples per cycle whenever the source offers data, across
       back-to-back frames of one width
   * - SLVT cells
     - at most 25% of cells
   * - static IR drop
     - 2% per rail, with 1.5 mW per SRAM and 1 mW for the PLL

The pixel port budgets count from the mean clock arrival at the port
registers. The latency and throughput figures are defined in *isp_cac
interface*, section "Latency and throughput".

The workload run measured a latency excess of 15 cycles (``FIGURE
latency_excess_cycles``) and a throughput of 2.0 Gsample/s (``FIGURE
throughput_gsps``).

The split below is read from the RTL's stage list. It counts the register
stages that the first beat of row y passes after the edge that accepts the last
beat of line y+5, and its total equals the measured excess. The output
handshake comes one cycle after the output register loads, and the last beat of
line y+5 arrives one cycle before six line periods have passed since the first
beat of line y, so the two cycles cancel.

.. list-table::
   :header-rows: 1

   * - stage
     - registers
     - cycles
   * - stream input and packing
     - 64-bit word register (the skid register loads on the accepting edge)
     - 1
   * - SRAM write
     - write register, then the macro write and the line count
     - 2
   * - row start
     - start condition, then the issue into the read registers
     - 2
   * - SRAM read and capture
     - macro read, then the read staging register
     - 2
   * - window fill
     - window rows, steered from the staging registers
     - 1
   * - gather
     - neighborhood register (its select is registered a cycle ahead)
     - 1
   * - interpolation
     - ``INTERP_LATENCY``
     - 5
   * - output
     - port register
     - 1
   * - total
     -
     - 15

The displacement pipeline (``DISPLACE_LATENCY``, 12 cycles) runs ahead of the
window. Sites are sent to it in issue order as far ahead as its 32-entry result
FIFO has room, so a result waits in the FIFO before its step is issued and the
displacement adds nothing to the latency.

Release 1.1
-----------

Release 1.1 adds the frame counters (section "Frame counters") and the
register ``FRAME_COUNT`` at 0x2C, and ``ID`` reads 0x43414302. Release 1.0 has
no frame counters, its register map ends at 0x28, and its ``ID`` reads
0x43414301. The pixel path, the clock and reset schemes and the budgets are the
same in both releases. The counters add no stage to the pixel path, so the
stage split of section "Budgets" holds for both.

The cell counts and estimates, the floorplan figures and the measured latency
and throughput in this document are those of release 1.0. The register
differences seen at the ports are listed in *isp_cac interface*, section
"Release 1.1".

Release 1.2
-----------

Release 1.2 is the 1.1 GHz speed grade of release 1.1, for an ISP pipeline that
needs 2.2 Gsample/s. Its function is release 1.1's, ``FRAME_COUNT`` and the ``ID``
value included, and it is laid out again from synthesis in release 1.0's outline,
with the same pins, SRAM and PLL places and LEF abstract, so that the ISP top takes
either grade unchanged.

.. list-table::
   :header-rows: 1

   * - clock
     - release 1.2
     - releases 1.0 and 1.1
   * - ``clk_core``, ``clk_core_out``
     - 0.9091 ns (1.1 GHz)
     - 1.000 ns
   * - ``clk_axil``, ``clk_axil_out``
     - 1.8182 ns (550 MHz), 25% duty
     - 2.000 ns (500 MHz), 25% duty
   * - ``clk_fabric``, ``clk_ref``, ``clk_scan``
     - 0.9091, 10.0, 10.0 ns
     - the same

The PLL is strapped 1, 11 and 1, which gives 1.1 GHz from the 100 MHz reference.
``clk_axil`` stays ``clk_core`` divided by two, because no integer divider gives
500 MHz from 1.1 GHz, so the AXI4-Lite port runs at 550 MHz with the same 1.0 ns
budget outside the block. This is the grade's one difference at the ports. With the
outside budgets unchanged, the share inside the block after the 30 ps uncertainty is
429 ps on the pixel inputs, 479 ps on the pixel outputs and 788 ps on AXI4-Lite. The
bounds on the reset and lock inputs follow the core period (909.1 ps).

The pipeline, the stage split and the latency in cycles are those of release 1.1,
and throughput stays two samples a cycle, which is 2.2 Gsample/s at 1.1 GHz. The
testbench measures 2.1978 Gsample/s at the PLL model's 0.910 ns clock (its 1 ps
steps), which is two samples a cycle. The port budgets outside the block, the
uncertainties, derates, corners, insertion delay, skew, SLVT, IR-drop, DRC, LVS,
scan and model limits are release 1.1's.

The floorplan, power grid, pin and macro placement are release 1.0's. The cells,
the clock tree and the scan order are new, so the grade's clock latencies at
``isp_clk`` and its mean arrival at the core flops differ from release 1.1's, and
the ISP top balances its neighbors to the latency files of the grade that it
takes (*isp_cac integration notes*, section "Release 1.2"). Synthesis maps the
logic to LVT as before, and repair may take SLVT cells for the logic as well as
for the clock tree.


Release 1.3
-----------

Release 1.3 is a compact derivative of release 1.1 for an SoC that holds two
instances of the block. Its function, registers and ``ID`` value (0x43414302) are
release 1.1's, and so are the constraints, clocks, budgets and every limit but the
outline. It is laid out anew from synthesis in an outline of at most 85% of release
1.0's die area, with an LEF abstract of its own. The pins keep their edges and their
order, so the ISP top changes its floorplan but not its connections.

Outline
~~~~~~~

Release 1.0's die is 257.310 x 197.910 µm (50,924.2 µm²), so the derivative may
take 43,285 µm². At 1.3:1 that is a height of 182.47 µm, which the flow puts on the
0.27 µm row grid (182.250 µm) and a width that it puts on the 0.054 µm site grid
(236.952 µm). The die is 236.952 x 182.250 µm (43,184.5 µm², width over height
1.3001) and the core 232.632 x 177.930 µm inside the 2.16 µm margin. The next row
up gives 237.276 x 182.520 µm (43,307.6 µm²), over the goal.

The scan netlist counts 8,073.0 µm² of cells (each flop at its scan twin's area),
16,853.8 µm² of SRAMs and 576.0 µm² for the PLL, so the starting utilization is
25,502.8 / 41,392.2 = 61.6%, against 52% in release 1.0. The floorplan check holds
the derivative's floorplan to 61.6% within one point.

SRAM field and hub
~~~~~~~~~~~~~~~~~~

The field is release 1.0's: four pair-columns of three upright macros, the two
macros of a pair facing each other across a channel. A pair is 43.43 µm wide (two
16.72 µm macros and a 9.99 µm channel, 185 sites) and the four with two 1.08 µm
gaps take 175.88 µm, which leaves 56.75 µm of the core width. A column of three
42 µm macros with two 1.08 µm gaps is 128.16 µm high, which leaves 49.77 µm.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3
     - release 1.0
   * - room above the field (PLL with halo, north station band)
     - 36.00 µm
     - 38.00 µm
   * - room below the field (south station band, AXI4-Lite registers)
     - 13.77 µm
     - 27.54 µm
   * - west and east margins
     - 8.00 µm each
     - 12.00 µm each
   * - hub
     - 40.75 µm
     - 53.11 µm

The 36 µm above the field hold the PLL's 24 µm, its 6 µm halo below it and 5.96 µm
of room above the field, since the PLL stands 0.04 µm below the core's top to put
its pins on the M4 tracks (the halo's lower edge is at 150.05 µm, the field's top at
144.09 µm). With 38 µm above, as in release 1.0, only 11.77 µm would remain below, under
the 12 µm that the macro script requires, so the room above is a flow variable set
to 36 µm. The margins take 8 µm each because they hold only the pixel ports'
registers next to their pins: release 1.0's placement put 604 µm² of cells in its
west margin and 398 µm² in its east margin, 26% to 39% of their area, and 8 µm
keeps that share near 40%. The rest of the width goes to the hub.

The derivative's global placement shares the cells out as follows (8,694 µm² in
all, repair buffers included, run compact-k):

.. list-table::
   :header-rows: 1

   * - region
     - area (µm²)
     - cells (µm²)
     - density
   * - hub
     - 5,223
     - 2,545
     - 49%
   * - band above the field, without the PLL and its halo
     - 7,483
     - 3,559
     - 48%
   * - strip below the field
     - 3,194
     - 1,134
     - 36%
   * - channels and gaps between pair-columns
     - 5,298
     - 634
     - 12%
   * - west and east margins
     - 2,050
     - 822
     - 40%

The displacement (414 µm² of its registers) reads no SRAM and is placed above the
field, east of the PLL: 366 µm² of its registers lie there, with the frame
controller and part of the window, gather and interpolator, which the 40.75 µm hub
no longer holds. The strip below the field is too low for the displacement, and it
keeps the AXI4-Lite registers and the south station band.

Each channel is a fence for the capture flops and clock gates of its six macros
(1,560 cells in all). Without the fences the placement filled the west channels with
displacement and frame controller logic and put 624 capture flops in the hub, and the
SRAMs' read data then crossed the inner macros unregistered, which gave most of the
668 tracks of global-route overflow of the first attempt (runs record *Release 1.3:
the compact derivative*). The placer keeps other cells out of the channels, so once
the clock tree is built, each of its buffers whose loads all lie in one channel joins
that fence and is placed again inside it; left outside, across the inner macros, they
made the capture flops the latest of the tree.

Pins
~~~~

The pins keep release 1.0's edges and their order along each edge. Their
positions follow the new outline by the same rules:

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - pitch, release 1.3
     - pitch, release 1.0
   * - ``s_axis_*``, ``core_rst_n``
     - west, centered at 45% of the height
     - 1.0 µm
     - 1.0 µm
   * - ``isp_clk``
     - west, 40 µm under the top edge
     - one pin
     - one pin
   * - ``m_axis_*``
     - east, centered
     - 1.0 µm
     - 1.0 µm
   * - ``pll_*``, ``scan_clk``, ``test_mode``
     - north, from 4 µm east of the PLL halo
     - 0.5 µm
     - 0.5 µm
   * - ``s_axil_*``, ``axil_*``, scan
     - south, from 6 µm
     - 0.384 µm
     - 0.384 µm
   * - ``ptn_*``, ``fabric_clk`` and ``pts_*``
     - north and south, 49.09 µm to 4 µm short of the east edge, each south
       pin under its north twin
     - 0.632 µm
     - 0.702 µm

Power grid
~~~~~~~~~~

The grid is release 1.0's, by the same script: rails on M1 and M2, straps on M5 to
M7 at the same pitches and offsets from the core's corner, the M8 and M9 mesh with
the block's pins on M9, and the PLL's own ``VDDA`` and ``VSSA``. With a smaller die
the M9 pins are fewer (chip integration places the bumps over them), and the same
cell and SRAM power comes in over a smaller area.

Clocks
~~~~~~

The clock tree is built anew by release 1.0's scripts, from the mux at the PLL to
the center of the hub. The trunk is shorter than release 1.0's, and the new tree's
latencies differ, so the ISP top balances its neighbors to the derivative's own
latency files (*isp_cac integration notes*, section "Release 1.3").

Release 1.4
-----------

Release 1.4 is release 1.3 laid out again with groups of spare cells, so that a
functional change found after the base layers are made can be done in metal and vias
alone. Function, registers, ``ID`` value (0x43414302), constraints, outline, pins and
LEF abstract are release 1.3's, and so is every target. The change that will use the
spares is not known, so the mix is generic and is not chosen for any one change.

Spare group
~~~~~~~~~~~

Each group holds 17 LVT cells (8.046 µm of row, 2.17 µm²) in two rows of 0.27 µm,
4.158 µm and 3.888 µm long. A group of one row would be 8.05 µm long, which does not
fit the rows of the channels and margins (about 5.8 µm between the SRAM halos and the
end caps).

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - instance names
     - inputs tied to
   * - SDFHx1
     - 2
     - ``sdfh_0``, ``sdfh_1``
     - ``D``, ``SE`` and ``SI`` low
   * - XOR2x1, XNOR2x1
     - 1 each
     - ``xor2_0``, ``xnor2_0``
     - low
   * - AOI22x1
     - 1
     - ``aoi22_0``
     - high
   * - OAI22x1
     - 1
     - ``oai22_0``
     - low
   * - NAND2x1, AND2x2
     - 2 and 1
     - ``nand2_0``, ``nand2_1``, ``and2_0``
     - high
   * - NOR2x1, OR2x2
     - 2 and 1
     - ``nor2_0``, ``nor2_1``, ``or2_0``
     - low
   * - INVx2, BUFx2
     - 2 and 1
     - ``inv_0``, ``inv_1``, ``buf_0``
     - low
   * - TIEHIx1, TIELOx1
     - 1 each
     - ``tiehi_0``, ``tielo_0``
     - (drive the group's ties)

One tie of each polarity is the least from which an inverter, a two-input gate of
either polarity, an XOR, a mux of AOI22 and INV, and one or two registers can be
built within a few microns. Every input stands on its group's TIELO or TIEHI, so no
spare switches, and no output is connected. The instances are named
``spare_g<NN>_<cell>_<index>`` (``spare_g07_nand2_1``, for example) and the ties
``spare_g<NN>_tielo`` and ``spare_g<NN>_tiehi``, so scripts and a later frozen table
find them by the anchored pattern ``spare_g*``, which the input stage's own
``u_in.spare`` registers do not match.

The two flops of a group take the clock of the registers around them at its ungated
root, so a change that uses one needs no new clock wire, no clock gate enable and no
new balancing of the tree. In the hub, channels, margins, the band above the field
and the strip below it that is the core clock at the test clock mux; in the station
bands it is ``fabric_clk``. Their scan enable and scan input are tied low and they
stand on no chain.

Grid
~~~~

The groups stand on a grid over every region where logic cells are placed. The reach,
the Manhattan distance from a placed logic cell to the nearest group center, is at
most 30 µm, so the new wires of a change are as long as an ordinary local net. A
region of w x h µm with a greatest pitch of p across and q up gets ⌈w/p⌉ by ⌈h/q⌉
groups at its cell centers, and its worst reach is about half of each pitch.

.. list-table::
   :header-rows: 1

   * - region
     - size (µm)
     - greatest pitch (µm)
     - groups
     - reach in the region (µm)
   * - hub
     - 40.76 x 128.16
     - 21 x 32
     - 2 x 4 = 8
     - 10.2 + 16.0 = 26.2
   * - four channels
     - 9.99 x 128.16 each
     - one group per SRAM row
     - 4 x 3 = 12
     - 5.0 + 21.4 = 26.4
   * - west and east margins
     - 7.99 x 128.16 each
     - one group per SRAM row
     - 2 x 3 = 6
     - 4.0 + 21.4 = 25.4
   * - band above the field, under the north station band
     - 232.63 x 30.64
     - 20 across
     - 12
     - 9.7 + 15.3 = 25.0
   * - strip below the field, above the south station band
     - 232.63 x 8.33
     - 40 across
     - 6
     - 19.4 + 4.2 = 23.6
   * - north and south station bands
     - 187.72 x 5.40 each
     - 54 across
     - 2 x 4 = 8
     - 23.5 + 2.7 = 26.2

That gives 52 groups, 884 cells and 113.0 µm², about 1.5% of the placed cells and
1.2% of their area. The band above the field spans the whole core: its groups below
the PLL's halo find their rows in the 5.96 µm between the halo and the field, where
the global placement puts logic too. No group stands in the PLL's halo or over a
macro. A group whose region is a fence (a channel or a station band) joins that
fence's group, because the tree stage moves a buffer into a fence only when all its
loads belong to it, and a spare flop outside it would hold the capture clocks' leaf
buffers outside, across the inner SRAMs.

Flow
~~~~

The groups are laid by the flow after global placement, ahead of repair, with the gates
and ties fixed and kept from repair and the flops placed but free, so that the tree
builder takes them as sinks. The step is the flow variable ``SPARE_CELLS`` (off by
default), which enters only the stamp of the stages after global placement, so
releases 1.0 to 1.3 are built as before. Release 1.4 has its own copy of the sources
under ``build/spare/src`` and its own work folder, and its synthesis, floorplan and
global placement equal release 1.3's. The scan steps, the scan flush bench and the
floorplan check leave ``spare_g*`` out of the chains, and the floorplan check holds
the count and mix of the groups, their ties, outputs, clocks and chains, and the
reach.

Release 1.5
-----------

Release 1.5 adds ``STATUS.LOCK_LOST`` and raises ``ID`` to 0x43414303 (*isp_cac
interface*, sections "Register map" and "Lock loss") as a change in metal and vias
alone on release 1.4's routed database. It uses only release 1.4's spare cells, so
every cell stays the same cell in the same place, fill and ties included, and only
the metal and via masks of the block change. Outline, pins, pin order and LEF
abstract are release 1.4's, and every target of release 1.4 holds.

Logic
~~~~~

The patched RTL adds two registers on ``clk_axil`` in ``u_axil``, ``lock_seen``
(the synchronized lock at the last AXI edge) and ``lock_lost`` (the sticky bit), and
two terms of the read data. Bit 0 of the read data gains the read of ``ID`` and bit
13 the read of ``LOCK_LOST``, each ANDed with the read-perform term and the inverse
of the early AXI reset, and ORed into the next state that the register already had.
No other next state changes. The cone is built from the outputs of existing registers
alone: ``u_resets.axil_rst``, ``u_resets.axil_rst_early``,
``u_resets.u_lock_sync.data_out``, ``u_axil.read_address_full``,
``u_axil.write_address_full``, ``u_axil.write_data_full``, ``u_axil.read_word``,
``u_axil.write_word``, ``u_axil.write_strobe[1]`` and ``u_axil.write_data[13]``, and
the next states of ``u_axil.s_axil_rdata[0]`` and ``[13]``. The registers give only
QN, so the cone starts from the complements.

It takes 37 gates and 2 flops from four groups beside the register block, which lies
in the southwest corner of the core (x 2 to 43 µm, y 2 to 13 µm). The plan's estimate
was 25 to 30 gates. The difference is the inverters for QN, the two OR terms of the
read data, built as a NAND of inverted inputs because the group's one OR2 is taken,
and the AOI22, OAI22, XOR2 and XNOR2 cells that stand in for a NAND2, NOR2 or
inverter where a group has no more of those.

.. list-table::
   :header-rows: 1

   * - group
     - place (µm)
     - cells used
     - function
   * - ``spare_g39``
     - 19.5, 11.3
     - both flops and 12 gates
     - ``lock_seen`` and ``lock_lost`` and their next states, the fall of the lock,
       the read terms and the new next states of read data bits 0 and 13
   * - ``spare_g09``
     - 29.8, 37.0
     - 11 gates
     - read perform, the decode of read words 0 and 2, and ``lock_lost`` for the
       read
   * - ``spare_g40``
     - 57.8, 11.3
     - 9 gates
     - write perform, byte 1 strobe with data bit 13, and the decode of write word 2
   * - ``spare_g21``
     - 3.8, 37.3
     - 5 gates
     - the clear of ``LOCK_LOST`` (a ten-literal AND), the kept value and the last
       term of the ``LOCK_LOST`` read

The flops ``spare_g39_sdfh_0`` and ``spare_g39_sdfh_1`` hold ``lock_seen`` and
``lock_lost`` and keep their names. Their clock pins move from the core clock's root
to the AXI clock leaf of the staged register that follows them on chain 1
(``clknet_leaf_3_net414`` in release 1.4), their scan enables go on that register's
scan enable net, and they are stitched into chain 1 where they stand, ahead of
``u_axil.staged_coef_red[7]``. Chain 1 then holds 240 flops. The hand-off's spare
list gives every cell that the change uses with its function, and the rest stay as
release 1.4 left them.

Edit and routing
~~~~~~~~~~~~~~~~

The edit is a script on a copy of release 1.4's routed database in
``build/metal1/flow``, never on release 1.4's own results. It finds every object by
query: the registers by their RTL names, the nets by the pins that drive or load
them, the spares by group and kind, and the chain by tracing it from ``scan_in[1]``.
The same script runs on the placed copy with spare cells that CI builds, where no
clock tree exists yet. It changes 73 nets: 39 new nets for the gate outputs, 23
register outputs and next states that gain loads, the eight tie nets of the four
groups, the scan enable net, and the two clock leaves, one of which loses two flops
and one of which gains them. Their wires are removed.

The router, given the routed database, moves neighbors and clock trunks as well. So
the changed nets are routed alone in a session of their own read from the edited
DEF, in which every other net, clock and signal, stands as special wiring made of its
own shapes, and their wiring is spliced into the edited DEF, whose every other line
stays as it was. The spliced DEF becomes the filled database from which the flow
extracts, reports and writes the GDS. No cell is added, so antennas could only be
fixed by routing, and the technology LEF has no antenna rules. A timing or electrical
miss would be fixed by routing or with further spares.

Checks
~~~~~~

The variant ``isp_cac-metal1`` includes the derivative's limits unchanged. Its frozen
table holds ``base_layers``, ports, pins, pin order and outline against release 1.4's
routed DEF, and its goals hold cells added, removed, moved and resized at 0 and the
rerouted nets at the edit's 73. Equivalence compares the routed netlist with the
patched RTL as synthesized, and the RTL check compares it with the patched RTL. The
project's own checks on release 1.5 are those of the other layouts, and in addition:

* The ``isp_clk`` latency and the mean arrival at the core and AXI flops stay within
  2 ps of release 1.4's latency files at SS, TT and FF, because the SoC keeps its base
  layers and cannot rebalance its neighbors.
* The LEF abstract equals release 1.4's beyond its obstructions.
* The floorplan check and the scan flush read the list of used spares. Every unused
  spare is held to release 1.4's spare items, and the two used flops to the
  ``clk_axil`` tree and chain 1.
* The worst setup and hold paths through the used spares are reported at SS and FF in
  both modes.

The bench of release 1.5 runs ``lock_lost`` in place of ``fade``, because the sign-off
command takes at most twelve runs. ``lock_lost`` replays the ``fade`` and ``steering``
cases first and then drives the bit through a lock loss in mid-traffic, reads while
the lock is low and after it returns, clears by W1C, a write of 0, a clear together
with the error bits, a set and a clear at the same edge, an AXI reset alone, a core
reset alone, a loss during an AXI reset and an access in the first cycle after each
reset. Its register model predicts bit 13 and ``PLL_LOCK`` on every read of
``STATUS`` in every run.

CI runs the edit on the placed spare copy and proves the edited netlist equal to the
patched RTL. The proof's copy of that netlist names the two flops by the registers
that they hold, because the equivalence tool pairs registers by name and, without
that, found no partner for them within its budget.

Release 1.6
-----------

Release 1.6 is release 1.5's function, registers and ``ID`` laid out anew from
synthesis in release 1.3's outline with release 1.4's spare groups, all of them unused
again. ``LOCK_LOST`` is now synthesized logic. The change is in test: the core flops,
which release 1.5 shifts through one chain of 8,468 flops, are split into 16 balanced
chains, and the block gains 15 scan inputs and 15 scan outputs (*isp_cac interface*,
section "Test").

Chains
~~~~~~

The ISP top's test controller drives each chain from a channel of its own, so a
pattern takes as many shift cycles as the longest chain has flops, at the 10 ns shift
period. Chains keep their released numbers, and chains 3 to 17 are new core chains.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - region
   * - 0
     - ``clk_core``
     - 530
     - southwest box
   * - 1
     - ``clk_axil``
     - 240
     - every AXI flop, ``lock_seen`` and ``lock_lost`` included
   * - 2
     - ``clk_fabric``
     - 580
     - every fabric flop
   * - 3 to 9
     - ``clk_core``
     - 530 (3 to 5), 529 (6 to 9)
     - the other west boxes, from south to north
   * - 10 to 17
     - ``clk_core``
     - 529
     - the east boxes, from south to north

The 16 core chains hold 8,468 flops, 8,468 = 16 x 529 + 4, so four chains hold 530.
The longest chain is the fabric chain with 580 flops, and a pattern takes 5.80 µs to
shift against release 1.5's 84.7 µs. The counts follow synthesis: a change in the core
register count moves the share, and the four chains with one flop more are the first
four of the balancing path below.

Regions
~~~~~~~

Each core chain has a box that spans the west or the east half of the core (the halves
meet at the die's middle line, x = 118.476 µm) between two lines drawn from the SRAM
field's geometry. The field's lowest row of macros starts at y = 15.93 µm
(``MACRO_FIELD_TOP_ROOM`` of 36 µm under the core's top at 180.09 µm, three 42 µm
rows and two 1.08 µm gaps), and the lines are the core's bottom, the field's bottom,
the middle of the lowest row (36.93 µm), the middles of the two gaps (58.47 and
101.55 µm), the field's top (144.09 µm), thirds of the band above it (156.09 and
168.09 µm) and the core's top. Each half has eight boxes: the strip below the field,
the two halves of the lowest row, the middle row with the gaps' halves, the top row,
and three bands above the field. The boxes hold unequal shares of the logic (304 to
770 core flops in run scan-b), and the balancing evens them.

The chain table ``scan/chains.txt`` gives each chain's clock, box and pin edge, and
the pin placement, the stitch, the order step, the floorplan and scan check, the scan
flush, the timing abstract and its check read it. The chains are stitched once the
flow's global placement has placed the flops among the pins. Each core flop joins the
box it stands in, then the boxes are balanced along a path in which each box shares an
edge with the next: the west boxes from south to north, then the east boxes from north
to south, the two northern boxes sharing the middle line. The flow across each edge is
the running excess of the boxes before it, and a box always gives the flops nearest
that edge, so a box's chain becomes a band of the die that ends where the counts
require. Within its band each chain runs as a snake in an even number of rows about
10 µm high, from its pin edge away and back, so that it starts and ends near its pins.
No chain crosses a clock tree, so none needs a lockup latch. None ends on the first
stage of a synchronizer, and no spare flop is on a chain.

After the clock tree the order step traces each chain from its ``scan_in`` to its
``scan_out``, never collecting flops by clock, and restitches it by clock leaf within
its band, each leaf's flops from the latest clock arrival to the earliest.

Pins
~~~~

Chains 0, 1 and 2 keep their released pins on the south edge, so the south pin count
stays 107 and the pass-through starts at 49.088 µm with its released pitch. The 30
new pins stand on the west edge (chains 3 to 9) and the east edge (chains 10 to 17),
on M4, each chain's ``scan_in`` 0.5 µm below its ``scan_out`` in a row of its own.
The row is centered on its box's middle where that is at least 1 µm clear of every
pin placed before it, or else at the nearest such place along the edge. The west edge
above 149.05 µm is held by the PLL and its 6 µm halo, so the pins of chains 8 and 9,
whose boxes lie beside the PLL, stand below it, 9.5 to 23.6 µm from their boxes. The
pins are placed at the floorplan from the boxes, so the LEF abstract does not follow a
layout attempt. Every other pin keeps release 1.5's edge, layer, order and position.

.. list-table::
   :header-rows: 1

   * - chain
     - edge
     - ``scan_in`` / ``scan_out`` (µm along the edge)
   * - 3, 4, 5, 6
     - west
     - 26.172 / 26.700, 47.436 / 47.964, 61.980 / 62.508, 122.556 / 123.084
   * - 7, 8, 9
     - west
     - 147.564 / 148.092, 146.028 / 146.556, 144.492 / 145.020
   * - 10, 11, 12, 13
     - east
     - 8.796 / 9.276, 26.172 / 26.700, 47.436 / 47.964, 71.580 / 72.108
   * - 14, 15, 16, 17
     - east
     - 122.556 / 123.084, 149.820 / 150.348, 161.820 / 162.348, 173.820 / 174.348

Constraints and repair
~~~~~~~~~~~~~~~~~~~~~~

Ports 3 to 17 take chain 0's budgets: 400 ps against the core clock in ``func``, and
40% of the 10 ns shift period in ``shift``. In the timing abstract each chain's ports
are timed against the tree that clocks the chain: the core chains against ``isp_clk``,
chain 1 against ``axil_aclk`` and chain 2 against ``fabric_clk``.

The repair after the clock tree pads only the hold ends that miss its margin, as the
hold stage's second pass does. On release 1.6 it added 973 hold buffers where the
released repair added 1,188 on the same placement, but the later repairs took that
back, and the final netlist holds 2,350 buffers that the project counts as hold
buffers against release 1.5's 1,973, 497 of them on scan inputs against 258. No
target was lost, so the repair of missed ends stays.

Checks
~~~~~~

The variant ``isp_cac-scan`` includes the derivative's limits unchanged. No frozen
table applies, since every layer is new. The project's own checks on release 1.6 are
those of the other layouts, and in addition:

* The floorplan and scan check holds the chain count to the table and the scan ports,
  the 16 core chains within one flop of each other, the longest chain to 600 flops,
  each new pin on its edge and within 30 µm of its box along the edge, and every other
  pin at release 1.5's place, layer and size. It reports each chain's legs (pin to first
  flop and last flop to pin, with their repeaters) and the sum of every hop.
* The scan flush shifts all 18 chains, and fails on a chain cut in a copy.
* The LEF abstract equals release 1.5's beyond its obstructions and the 30 new pins.
* The hold buffers are counted against release 1.5's.

Release 1.7
-----------

Release 1.7 is release 1.6 with the input's handling of a start of frame mended
(section "Output register banks"), laid out anew from synthesis with release 1.6's
outline, pins, spare groups, chain table and settings. Registers, ports and ``ID`` are
release 1.6's. The input gains four flops (the start marks of the head and the spare
register, the spare register's candidate mark and the flag of a frame's last two
lines), so the 8,472 core flops stand in chains of 530 (chains 0 and 3 to 9) and 529
(chains 10 to 17), and a pattern still shifts in 580 cycles.

The macro placer takes no halo (``MACRO_PLACE_HALO`` of ``0 0``). The macros are
placed by the floorplan's own script, and with release 1.7's netlist the macro
placer's crowding estimate put soft blockages of the flow's default 10 µm halo around
them, which filled the channels that fence the read staging.

The variant ``isp_cac-start`` includes the derivative's limits unchanged. Its own
checks are release 1.6's, with release 1.6's layout as the reference: every pin, the
30 scan pins included, at release 1.6's place, layer, size and order, the LEF abstract
equal to release 1.6's beyond its obstructions, and the clock tree and hold buffers
beside release 1.6's.
