isp_cac interface
=================

This document gives what is seen at the ports and registers of ``isp_cac``,
including the outcome wherever requests meet on one address or resource. The
pixel arithmetic is given in *isp_cac specification*, section
"Displacement" and the sections after it, and the reference model computes it
bit for bit.

The document describes release 1.7. Where an earlier release differs, the
difference is stated in place and listed in section "Release 1.1", "Release
1.5", "Release 1.6" or "Release 1.7".

Ports
-----

All clocked ports are sampled and launched on the rising edge of the clock
given. Every output is driven from a flop, except the forwarded clocks and
``scan_out``.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 12 12 46

   * - name
     - dir
     - width
     - clock
     - side
     - meaning
   * - ``s_axis_tdata``
     - in
     - 32
     - ``clk_core``
     - west
     - input samples, even column in 15:0, odd column in 31:16
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk_core``
     - west
     - input beat valid
   * - ``s_axis_tuser``
     - in
     - 1
     - ``clk_core``
     - west
     - start of frame, on the first beat of a frame
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk_core``
     - west
     - end of line, on the last beat of a line
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk_core``
     - west
     - the block accepts the beat
   * - ``m_axis_tdata``
     - out
     - 32
     - ``clk_core``
     - east
     - output samples, same packing as the input
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk_core``
     - east
     - output beat valid
   * - ``m_axis_tuser``
     - out
     - 1
     - ``clk_core``
     - east
     - start of frame
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk_core``
     - east
     - end of row
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk_core``
     - east
     - demosaic accepts the beat
   * - ``isp_clk``
     - out
     - 1
     - (clock)
     - west
     - forwarded ``clk_core`` for the neighboring ISP stages
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - west
     - core reset, active low, synchronized inside
   * - ``axil_aclk``
     - out
     - 1
     - (clock)
     - south
     - forwarded ``clk_axil`` (500 MHz) for the AXI4-Lite master
   * - ``axil_aresetn``
     - in
     - 1
     - asynchronous
     - south
     - AXI reset, active low, synchronized inside on ``clk_axil``
   * - ``s_axil_awaddr``
     - in
     - 8
     - ``clk_axil``
     - south
     - write byte address
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     - ``clk_axil``
     - south
     - write address handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - ``clk_axil``
     - south
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``clk_axil``
     - south
     - write byte strobes
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - ``clk_axil``
     - south
     - write data handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - ``clk_axil``
     - south
     - write response, OKAY (0) or SLVERR (2)
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
     - ``clk_axil``
     - south
     - write response handshake
   * - ``s_axil_araddr``
     - in
     - 8
     - ``clk_axil``
     - south
     - read byte address
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - ``clk_axil``
     - south
     - read address handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - ``clk_axil``
     - south
     - read data
   * - ``s_axil_rresp``
     - out
     - 2
     - ``clk_axil``
     - south
     - read response, OKAY (0) or SLVERR (2)
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
     - ``clk_axil``
     - south
     - read data handshake
   * - ``fabric_clk``
     - in
     - 1
     - (clock)
     - north
     - fabric clock, 1.1 GHz, asynchronous to the core
   * - ``ptn_rst_n``
     - in
     - 1
     - ``clk_fabric``
     - north
     - fabric synchronous reset, active low, not synchronized inside
   * - ``ptn_data``
     - in
     - 256
     - ``clk_fabric``
     - north
     - pass-through data, southbound
   * - ``ptn_strb``
     - in
     - 32
     - ``clk_fabric``
     - north
     - pass-through byte enables, southbound
   * - ``ptn_valid``
     - in
     - 1
     - ``clk_fabric``
     - north
     - pass-through valid, southbound
   * - ``ptn_credit``
     - out
     - 1
     - ``clk_fabric``
     - north
     - pass-through credit, northbound
   * - ``pts_data``
     - out
     - 256
     - ``clk_fabric``
     - south
     - ``ptn_data`` two cycles later
   * - ``pts_strb``
     - out
     - 32
     - ``clk_fabric``
     - south
     - ``ptn_strb`` two cycles later
   * - ``pts_valid``
     - out
     - 1
     - ``clk_fabric``
     - south
     - ``ptn_valid`` two cycles later
   * - ``pts_credit``
     - in
     - 1
     - ``clk_fabric``
     - south
     - credit from the memory side
   * - ``pll_ref_clk``
     - in
     - 1
     - (clock)
     - north, west end
     - PLL reference, 100 MHz
   * - ``pll_refdiv``
     - in
     - 6
     - static
     - north, west end
     - PLL reference divider strap (nominal 1)
   * - ``pll_fbdiv``
     - in
     - 12
     - static
     - north, west end
     - PLL feedback divider strap (nominal 10)
   * - ``pll_postdiv``
     - in
     - 3
     - static
     - north, west end
     - PLL output divider strap (nominal 1)
   * - ``scan_clk``
     - in
     - 1
     - (clock)
     - north, west end
     - scan shift clock, 100 MHz
   * - ``test_mode``
     - in
     - 1
     - static
     - north, west end
     - 1 selects ``scan_clk`` in place of the PLL output
   * - ``scan_en``
     - in
     - 1
     - ``clk_scan``
     - south, west part
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 3 (18 in release 1.6)
     - ``clk_scan``
     - south, west part (chains 3 to 17: west and east)
     - chain inputs: 0 core, 1 AXI, 2 fabric, 3 to 17 core
   * - ``scan_out``
     - out
     - 3 (18 in release 1.6)
     - ``clk_scan``
     - south, west part (chains 3 to 17: west and east)
     - chain outputs, same order

The PLL output frequency is ``f_ref * pll_fbdiv / (pll_refdiv * pll_postdiv)``,
so the nominal straps give 1.0 GHz from 100 MHz. The straps must be nonzero
and must not change while the block runs. ``pts_data[i]`` is placed at the
same x as ``ptn_data[i]``, and the pass-through pins are in bit order. The
supply pins are ``VDD`` and ``VSS`` for the core and ``VDDA`` and ``VSSA`` for
the PLL. In function mode ``test_mode`` and ``scan_en`` are 0.

Pixel streams
-------------

Both pixel ports follow the AXI4-Stream handshake. A beat carries two samples
of one row, even column in bits 15:0. An input frame is ``HEIGHT`` lines of
``WIDTH``/2 beats, with ``s_axis_tuser`` on its first beat and
``s_axis_tlast`` on the last beat of each line. The output always keeps the
programmed geometry: ``HEIGHT`` rows of ``WIDTH``/2 beats, ``m_axis_tuser`` on
the first beat of the frame and ``m_axis_tlast`` on the last beat of each row.
Output frames leave in input order.

In each output beat the green sample equals the input green sample at the
same row and column. The red or blue sample is the corrected value ``out`` of
*isp_cac specification*, section "Interpolation". With zero coefficients or
``BYPASS`` set, every output sample equals the input sample at the same
position.

When ``m_axis_tready`` is held low, the block stops issuing beats, and
``s_axis_tready`` goes low once the writer would overwrite a line that is
still needed. With ``m_axis_tready`` always high, ``s_axis_tready`` stays high
across lines and across back-to-back frames of one width, except while the
input waits for a start of frame with ``CTRL.ENABLE`` at 0. A frame narrower
than the one before can stall the input while the earlier frame's last six
rows leave.

In the last two lines of a frame and at the frame boundary after them,
``s_axis_tready`` is also held low while the frame before still has rows that
have not entered the pipeline, which keeps both entries of the frame queue in
use (*isp_cac specification*, section "Output register banks"). A start of
frame is therefore accepted only when the output bank that a copy would write
is free.

CFA phases
----------

``CFA_PHASE`` gives the 2x2 pattern starting at row 0, column 0. In every row
one column parity is green and the other is the row's site color.

.. list-table::
   :header-rows: 1

   * - value
     - name
     - row 0, columns 0 and 1
     - row 1, columns 0 and 1
   * - 0
     - RGGB
     - R G
     - G B
   * - 1
     - GRBG
     - G R
     - B G
   * - 2
     - GBRG
     - G B
     - R G
   * - 3
     - BGGR
     - B G
     - G R

Register map
------------

Registers are 32 bits wide at byte addresses on ``clk_axil``, and address
bits 1:0 are ignored. Bits outside the fields listed read 0, and writes to
them are ignored, except in the range checks of ``WIDTH`` and ``HEIGHT``.

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 18 12 38

   * - address
     - register
     - bits
     - field
     - access
     - reset and meaning
   * - 0x00
     - ``ID``
     - 31:0
     - ID
     - RO
     - constant 0x43414303 (0x43414302 in releases 1.1 to 1.4, 0x43414301
       in release 1.0)
   * - 0x04
     - ``CTRL``
     - 0
     - ENABLE
     - RW, direct
     - 0 after a core reset, kept through an AXI reset. With 0 the input
       takes no new start of frame.
   * - 0x04
     - ``CTRL``
     - 1
     - BYPASS
     - RW, staged
     - 0. With 1 the displacement is zero.
   * - 0x04
     - ``CTRL``
     - 2
     - COMMIT
     - write 1 to arm
     - 1 after a core reset. Reads 1 while a commit is pending. Writing 0 has
       no effect.
   * - 0x08
     - ``STATUS``
     - 0
     - PLL_LOCK
     - RO
     - synchronized PLL lock
   * - 0x08
     - ``STATUS``
     - 1
     - BUSY
     - RO
     - a frame is in progress on the input or output side, or a beat is in
       the pipeline. BUSY follows that state two core edges later.
   * - 0x08
     - ``STATUS``
     - 8
     - ERR_SHORT_LINE
     - W1C
     - 0
   * - 0x08
     - ``STATUS``
     - 9
     - ERR_LONG_LINE
     - W1C
     - 0
   * - 0x08
     - ``STATUS``
     - 10
     - ERR_SOF_IN_LINE
     - W1C
     - 0
   * - 0x08
     - ``STATUS``
     - 11
     - ERR_SHORT_FRAME
     - W1C
     - 0
   * - 0x08
     - ``STATUS``
     - 12
     - ERR_NO_SOF
     - W1C
     - 0
   * - 0x08
     - ``STATUS``
     - 13
     - LOCK_LOST
     - W1C
     - 0 after an AXI reset, kept through a core reset. Set when the
       synchronized PLL lock falls (section "Lock loss"). Reads 0 before
       release 1.5.
   * - 0x0C
     - ``WIDTH``
     - 11:0
     - WIDTH
     - RW, staged
     - 1920. Samples per line, even, 16 to 2048.
   * - 0x10
     - ``HEIGHT``
     - 12:0
     - HEIGHT
     - RW, staged
     - 1080. Lines per frame, 12 to 8191.
   * - 0x14
     - ``CFA_PHASE``
     - 1:0
     - CFA_PHASE
     - RW, staged
     - 0 (RGGB)
   * - 0x18
     - ``STRIPE_OFFSET``
     - 12:0
     - STRIPE_OFFSET
     - RW, staged
     - 0. Column of the frame's column 0 in the full sensor image.
   * - 0x1C
     - ``CENTER_X``
     - 13:0
     - CENTER_X
     - RW, staged
     - 960. Optical center column in the full sensor image.
   * - 0x20
     - ``CENTER_Y``
     - 12:0
     - CENTER_Y
     - RW, staged
     - 540. Optical center row.
   * - 0x24
     - ``COEF_RED``
     - 15:0, 31:16
     - K1, K2
     - RW, staged
     - 0, 0. Signed red coefficients.
   * - 0x28
     - ``COEF_BLUE``
     - 15:0, 31:16
     - K1, K2
     - RW, staged
     - 0, 0. Signed blue coefficients.
   * - 0x2C
     - ``FRAME_COUNT``
     - 15:0
     - IN_FRAMES
     - RO
     - 0 after a core reset, kept through an AXI reset. Starts of frame taken
       by the input, modulo 2^16. Unmapped in release 1.0.
   * - 0x2C
     - ``FRAME_COUNT``
     - 31:16
     - OUT_FRAMES
     - RO
     - 0 after a core reset, kept through an AXI reset. Output beats handed
       out with ``m_axis_tuser``, modulo 2^16. Unmapped in release 1.0.

Register access
---------------

* The AXI4-Lite slave follows the protocol's handshake rules, and write
  address and write data may arrive in either order or together. It takes one
  outstanding transaction each way, and new writes are refused while a write
  response is outstanding.
* A write is performed on the ``clk_axil`` edge after the one on which its
  last handshake (address or data) is made.
* The read answer comes one ``clk_axil`` cycle after the address handshake,
  or two if a write's last handshake is on the same edge as the read's address
  handshake, because that write is performed first.
* A read or write of an unmapped address answers SLVERR, has no effect and
  returns read data 0.
* Only the bytes whose strobe is set are written. They are merged with the
  current value, and the merged field is then range-checked.
* The range checks apply to the whole merged 32-bit word. A write that leaves
  ``WIDTH`` odd, below 16 or above 2048, or ``HEIGHT`` below 12 or above 8191,
  answers SLVERR and leaves the register unchanged.
* Writes to ``ID``, to ``FRAME_COUNT`` and to the RO bits of ``STATUS`` are
  ignored and answer OKAY. Writing 1 to a W1C bit clears it. In release 1.0
  the address 0x2C is unmapped, and its reads and writes answer SLVERR.
* ``ENABLE``, ``PLL_LOCK``, ``BUSY``, ``COMMIT`` and the error bits live on
  ``clk_core`` and are read as levels. A write reaches them as a strobe of one
  core cycle, the cycle after the ``clk_axil`` edge on which the write is
  performed.
* ``LOCK_LOST`` lives on ``clk_axil``. A write of 1 to bit 13 with byte strobe
  1 set clears it on the ``clk_axil`` edge on which the write is performed.
* ``FRAME_COUNT`` lives on ``clk_core`` as well. ``s_axil_rdata`` loads on a
  ``clk_axil`` edge, which is also a core edge, with the values that both
  counts held before that edge, so the two halves of a read always come from
  one core edge.

Settings and commit
-------------------

Writes to staged fields land in the staged registers at once and do not
affect the frames in progress. Commit pending is the OR of two flags: a commit
requested by writing 1 to ``CTRL.COMMIT``, which an AXI reset clears, and the
arm that a core reset leaves, which only a start of frame clears.

The input takes a beat with ``s_axis_tuser`` as the start of a frame on the
core edge after its handshake, or, if the beat waits while ``CTRL.ENABLE`` is
0, on the core edge after ``ENABLE`` is set. On the next core edge, the copy
edge, ``IN_FRAMES`` changes and, with commit pending set, the staged values
held before that edge are copied and commit pending clears. A start that
waited with ``ENABLE`` at 0 therefore copies when it is taken, not at its
handshake. These edges hold whatever the output and the frame queue are
doing, also while the last beat of the frame before still waits inside the
block, and for a start-of-frame beat that waits to pass on its word.

The input side uses ``WIDTH``, ``HEIGHT`` and ``CFA_PHASE`` for the frame's
counters and checks. The output side writes every staged field into the
output bank that the previous frame did not use, and the whole new frame,
including its rows that leave after the next frame has started, uses that
bank. A frame that starts without a commit uses the
previous frame's settings on both sides.

A staged write made after the ``COMMIT`` write and before the start of frame
is included in the copy. A single write that sets ``COMMIT`` together with
``BYPASS`` stages ``BYPASS`` first. ``CTRL.ENABLE`` is not staged. The input
reads it in the core cycle that ends on the edge on which it would take a
start of frame.

The ``COMMIT`` strobe (see "Register access") needs no synchronizer, because
the two clocks share one tree and a toggle compared with its core copy is
enough. To make a commit take effect at a given frame, software reads
``CTRL.COMMIT`` back as 1 before that frame's first beat is offered.

Frame counters
--------------

``FRAME_COUNT`` lets software see that an instance keeps taking and producing
frames. ``STATUS`` cannot show this, because a stalled source or a stalled
sink sets no error bit, and ``BUSY`` does not tell a stall from a frame in
progress or an idle block. Software compares two reads, and because both
counts wrap, it takes their difference modulo 2^16.

``IN_FRAMES`` counts the starts of frame that the input takes, with or without
a commit pending, and changes on the copy edge of each (section "Settings and
commit"). A beat with
``s_axis_tuser`` that waits at the input while ``CTRL.ENABLE`` is 0 counts
only when the input takes it as a start of frame after ``ENABLE`` is set. A
beat with ``s_axis_tuser`` inside a frame, which sets ``ERR_SOF_IN_LINE`` or
``ERR_SHORT_FRAME``, is an ordinary beat and does not count, and neither do
beats dropped with ``ERR_NO_SOF``.

``OUT_FRAMES`` counts output beats handshaken with ``m_axis_tuser`` set, that
is with ``m_axis_tvalid``, ``m_axis_tready`` and ``m_axis_tuser`` all 1 on one
core edge. The handshake is registered before it counts, and ``OUT_FRAMES``
changes on the core edge after the handshake edge. The register keeps the
counter off the input path of ``m_axis_tready``, which in release 1.1 reaches
one flop more than in release 1.0. While ``m_axis_tready`` is held low
across the end of one frame and the start of the next, ``OUT_FRAMES`` moves
only once the first beat of the next frame is handshaken at the output.

Lock loss
---------

``STATUS.LOCK_LOST`` tells software that the PLL lost lock since the bit was
last cleared. A loss of lock resets the core (section "Resets"), which clears
``CTRL.ENABLE``, the error bits and ``FRAME_COUNT``, and ``LOCK_LOST`` is the
one bit that records why. It lives on ``clk_axil`` because the core reset that
the loss causes must not clear it.

``LOCK_LOST`` is set on a ``clk_axil`` edge at which the synchronized lock is
low and was high at the ``clk_axil`` edge before, with the AXI domain out of
reset at both edges. It stays set after the lock returns, until software
clears it or an AXI reset clears it. ``STATUS.PLL_LOCK`` shows the
synchronized lock itself. The PLL changes ``LOCK`` only on ``pll_ref_clk``
edges, so every loss lasts at least five ``axil_aclk`` periods and is seen.

A loss that begins while the AXI domain is in reset is not recorded, and
neither is a lock that is still low at the first ``clk_axil`` edge after the
AXI reset releases, as at power-up.

The PLL model of the testbench drops ``LOCK`` on the first ``pll_ref_clk``
rising edge that samples changed straps and raises it on the 32nd rising edge
after the last such change. A testbench therefore makes a loss of lock by
changing the straps, preferably to another set of the same ratio (9, 630 and 7 in
place of 1, 10 and 1), which leaves the output clock unchanged. In a system
the straps stay static.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests that meet
     - outcome
   * - a write (address and data) and a read handshaken in one ``clk_axil``
       cycle, to one register
     - The write is performed first, and the read returns the new value.
   * - the ``COMMIT`` strobe in the core cycle that ends on the copy edge of
       a start of frame
     - That start of frame does not copy the staged set. Commit stays pending
       and takes effect at the following start of frame.
   * - a staged register update on the same edge as the copy at a start of
       frame
     - The copy takes the old value. The new value waits for the next commit.
   * - a second ``COMMIT`` write while commit is pending
     - No further effect. One copy is made at the next start of frame.
   * - the strobe of a second ``COMMIT`` write in the core cycle that ends on
       the copy edge of the start of frame that takes a pending commit
     - That start of frame copies the staged set. The second commit stays
       pending and takes effect at the following start of frame.
   * - the strobe of a W1C write to an error bit in the core cycle that ends
       on the edge on which an error event sets that bit
     - The event wins, and the bit stays 1.
   * - a read of ``CTRL`` or ``STATUS`` and a change of one of its core bits
       (an error event, say) on the ``clk_axil`` edge that raises
       ``s_axil_rvalid``
     - The read returns the value from before that edge. The next read
       returns the new value.
   * - the strobe of a ``CTRL.ENABLE`` write in the core cycle that ends on
       the edge on which the input takes a start of frame
     - The start of frame follows the old value of ``ENABLE``. With 0
       written, a later start of frame waits at the input until ``ENABLE`` is
       set again, and the input may have accepted that beat and one more.
   * - one ``CTRL`` write of ``ENABLE`` 0 and ``COMMIT`` whose strobe is in
       the core cycle that ends on the edge on which the input takes a start
       of frame
     - The frame starts under the old ``ENABLE``, and the copy one edge later
       takes that write's ``COMMIT`` and ``BYPASS``.
   * - a core reset and a pending or absent commit
     - Commit pending is set, so the next start of frame copies the staged
       set.
   * - an AXI reset alone with commit pending
     - A commit requested through ``CTRL`` is cleared no later than the edge
       on which the staged registers return to their defaults, so the
       defaults are never copied into a running pipeline by that commit. The
       arm left by a core reset stays, because the output banks hold no
       complete set before that copy.
   * - a write of ``CTRL.ENABLE`` during a core reset
     - The write answers OKAY, but ``ENABLE`` stays 0.
   * - reads and writes of one SRAM macro
     - Never in the same cycle, and a write never overtakes a read of the same
       line slot. The only visible effect is ``s_axis_tready`` going low while
       the output is held back.

The requests that meet at ``FRAME_COUNT`` (0x2C) are listed below with the
bench run that checks each outcome.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - requests that meet
     - outcome
     - bench run
   * - a read of ``FRAME_COUNT`` and a change of ``IN_FRAMES`` or
       ``OUT_FRAMES`` on the ``clk_axil`` edge that raises ``s_axil_rvalid``
     - The read returns the value from before that edge, as a read of
       ``STATUS`` does, and both halves come from the same core edge. The next
       read returns the new value.
     - meetings. The meeting probe checks that the read met the counting edge
       in the aimed core cycle.
   * - a core reset, also in the middle of a frame
     - Both counts are 0 after it.
     - core_reset
   * - an AXI reset
     - Neither count is cleared, and both keep counting through it.
     - axil_reset
   * - a write to 0x2C
     - Ignored, answers OKAY.
     - axil
   * - a start of frame with and without a commit pending
     - ``IN_FRAMES`` counts both.
     - commit
   * - a beat with ``s_axis_tuser`` offered while ``CTRL.ENABLE`` is 0
     - ``IN_FRAMES`` counts it only once the input takes it as a start of
       frame after ``ENABLE`` is set.
     - commit
   * - a beat with ``s_axis_tuser`` inside a frame
     - Not counted. ``ERR_SOF_IN_LINE`` or ``ERR_SHORT_FRAME`` is set.
     - errors
   * - ``m_axis_tready`` held low across the end of one frame and the start of
       the next
     - ``OUT_FRAMES`` changes one core edge after the first beat of the next
       frame is handshaken at the output, and not before.
     - backpressure
   * - a count at 0xFFFF and the event it counts
     - The count wraps to 0, and the other half of the register is unchanged.
     - unit bench ``frames``

The requests that meet at ``STATUS.LOCK_LOST`` (release 1.5) are listed below
with the bench run that checks each outcome.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - requests that meet
     - outcome
     - bench run
   * - a loss of lock while frames pass
     - The core resets as for ``core_rst_n`` low, and ``LOCK_LOST`` is set.
       ``PLL_LOCK`` reads 0 while the lock is low and 1 after it returns,
       and ``LOCK_LOST`` reads 1 in both.
     - lock_lost
   * - a W1C write to ``LOCK_LOST`` performed on the ``clk_axil`` edge that
       sets it
     - The set wins, and the bit stays 1.
     - lock_lost. The meeting probe, run on this test, checks that the clear
       met the set on the aimed edge.
   * - a read of ``STATUS`` on the ``clk_axil`` edge on which ``LOCK_LOST``
       is set
     - The read returns the value from before that edge. The next read
       returns 1.
     - lock_lost, with the aim checked by the meeting probe as above
   * - a write of 0 to bit 13, a write of 1 to it with byte strobe 1 clear,
       or a write with bit 13 set to another address
     - No effect on ``LOCK_LOST``.
     - lock_lost
   * - a W1C write of ``LOCK_LOST`` together with error bits
     - All the bits written with 1 are cleared.
     - lock_lost
   * - an AXI reset alone
     - ``LOCK_LOST`` is 0 after it.
     - lock_lost
   * - a core reset alone
     - ``LOCK_LOST`` is kept.
     - lock_lost
   * - a loss of lock that begins during an AXI reset
     - Not recorded. ``LOCK_LOST`` is 0 after the reset.
     - lock_lost
   * - a read of ``STATUS`` offered in the first ``axil_aclk`` cycle after an
       AXI reset, a core reset or a loss of lock ends
     - Answered normally, with ``LOCK_LOST`` as above.
     - lock_lost

Frame rules
-----------

The input waits for a start of frame after reset and after each frame's
``HEIGHT`` lines. While it waits with ``CTRL.ENABLE`` at 1, a beat with
``s_axis_tuser`` starts a frame, and beats without it are accepted and dropped
and set ``ERR_NO_SOF``. With ``CTRL.ENABLE`` at 0, ``s_axis_tready`` is low
while the input waits, and a frame in progress completes. A frame is
``HEIGHT`` lines of ``WIDTH`` samples as counted by the input.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - event
     - sets
     - handling
   * - ``s_axis_tlast`` before ``WIDTH`` samples
     - ``ERR_SHORT_LINE``
     - The line ends there. The rest of that line in the buffer keeps old
       content.
   * - ``WIDTH`` samples without ``s_axis_tlast``
     - ``ERR_LONG_LINE``
     - The line ends after ``WIDTH`` samples. Further beats up to and
       including the one with ``s_axis_tlast`` are accepted and dropped. This
       holds for the frame's last line too, whose further beats, one with
       ``s_axis_tuser`` included, are dropped and set no other bit.
   * - ``s_axis_tuser`` on a beat that is not the first of a line
     - ``ERR_SOF_IN_LINE``
     - The beat is an ordinary beat. No settings load, and the line count
       goes on.
   * - ``s_axis_tuser`` on the first beat of a line before ``HEIGHT`` lines
     - ``ERR_SHORT_FRAME``
     - The beat is an ordinary beat. No settings load, the line count goes
       on, and the old frame completes with the incoming lines.
   * - beats without ``s_axis_tuser`` after ``HEIGHT`` lines
     - ``ERR_NO_SOF``
     - Accepted and dropped until a beat with ``s_axis_tuser``.

An error bit is set on the second core edge after the handshake of the beat
that raises it, later when that beat waits in the input.

Framing at the output stays exact in every case. An output row y is
unspecified when any of the input rows y-4 to y+4, after mirroring at the
frame edges, is a line that set an error bit. Every other sample follows the
arithmetic.

Geometry limits
---------------

``WIDTH`` is even, from 16 to 2048 samples. ``HEIGHT`` is from 12 to 8191
lines. ``STRIPE_OFFSET``, ``CENTER_X`` and ``CENTER_Y`` take any value of
their fields. The displacement is clamped
to ±``RANGE_X`` pixels horizontally (±3 at the built ``WINDOW_COLS`` of 14)
and ±2 pixels vertically.

Resets
------

``core_rst_n`` and ``axil_aresetn`` are asynchronous and are synchronized
inside, so the internal reset asserts and releases on a clock edge a few edges
after the pin. A port never accepts a transfer while the logic behind it
is in reset, because its ready and valid outputs go low one edge before the
internal reset takes effect. After the internal reset releases, ready may rise
in the first cycle, and a transfer offered then is accepted normally. A
testbench must not assume a fixed number of cycles from the pin to the first
accepted transfer.

``s_axis_tready``, ``m_axis_tvalid`` and the AXI4-Lite ready and valid
outputs are low from the fifth rising edge of their clock after the reset pin
is seen low. Two edges pass the synchronizer, the third registers the early
reset (in the core domain it also takes the synchronized PLL lock), and on the
fourth the port flop closes as the internal reset starts. The testbench checks
this bound. During the first one or two ``axil_aclk`` edges after power-up the
AXI4-Lite ready and valid outputs are not yet defined. The rule that the AXI
master keeps its own reset for at least 8 ``axil_aclk`` cycles (joint reset,
below) covers them.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - reset
     - outcome
   * - core reset alone (``core_rst_n`` low, or PLL lock low)
     - ``s_axis_tready`` and ``m_axis_tvalid`` go low. The frame in progress
       is dropped and no further output beats of it are sent. The input then
       waits for a start of frame, and commit pending is set, so that start
       copies the staged set. ``CTRL.ENABLE`` is cleared, so no frame starts
       before software sets it, and ``CTRL`` reads 0x4 (with ``BYPASS``
       clear) until then. The error bits and both counts of
       ``FRAME_COUNT`` are cleared. The AXI4-Lite port keeps working, because
       ``axil_aclk`` keeps running, and the staged registers and
       ``STATUS.LOCK_LOST`` keep their values. A loss of lock also sets
       ``LOCK_LOST``.
   * - AXI reset alone (``axil_aresetn`` low)
     - The AXI ready and valid outputs go low, and a transaction in progress
       gets no response. The staged registers, ``CTRL.BYPASS`` included,
       return to their reset values, a commit requested through ``CTRL`` is
       cleared, and the error bits and ``STATUS.LOCK_LOST`` are cleared.
       ``CTRL.ENABLE``, the active settings and ``FRAME_COUNT`` are kept, so
       video keeps running and the counts go on.
   * - joint reset (both low)
     - Both of the above. In addition the divider is reset and
       ``axil_aclk`` stops low. When it restarts, the AXI domain stays in
       reset for 8 further core cycles before its own synchronizer releases.
       The AXI master must keep its own reset asserted for at least 8
       ``axil_aclk`` cycles after the clock starts.
   * - fabric reset (``ptn_rst_n`` low)
     - Sampled at each ``fabric_clk`` edge without a synchronizer. Beats and
       credits inside the block are lost, as at both ends of the fabric link.
       See "Pass-through".

The PLL output runs before lock, so the AXI4-Lite port answers before lock
and ``STATUS.PLL_LOCK`` can be polled. The pixel pipeline stays in reset until
the synchronized lock is high.

Pass-through
------------

The pass-through has two flop stations each way on ``clk_fabric`` and does
nothing but delay. With p(n) the value of input port p sampled at
``fabric_clk`` edge n, each output drives the value below from edge n on.

.. list-table::
   :header-rows: 1

   * - output
     - value from edge n
   * - ``pts_valid``
     - ``ptn_valid(n-1) & ptn_rst_n(n-1)``
   * - ``pts_data``, ``pts_strb``
     - ``ptn_data(n-1)``, ``ptn_strb(n-1)`` while ``pts_valid`` is 1,
       otherwise unchanged
   * - ``ptn_credit``
     - ``pts_credit(n-1) & ptn_rst_n(n-1)``

A beat sampled at edge k is therefore sampled at the south side at edge k+2,
and likewise a credit going north. ``ptn_rst_n`` clears the first-station
valid and credit bits at the edge on which it is sampled low, and the second
stations follow the first. The data and strobe bits have no reset. Station 1
takes them on every edge, and station 2 is clock gated per 32 data bits by the
station-1 valid, so the two-cycle latency of the data holds for valid beats
only. ``fabric_clk`` may stop and restart at any time, and the stations keep
their contents while it is stopped.

Latency and throughput
----------------------

The latency of an output sample is the core cycle of its output handshake
minus the core cycle of the input handshake of the sample at the same row and
column. The input line period is the number of core cycles between the first
beats of two successive input lines. With ``m_axis_tready`` always high and
back-to-back frames of one width,

    ``FIGURE latency_excess_cycles`` = max over output samples of (latency - 6 input line periods)

must be at most 16.

``FIGURE throughput_gsps`` is the number of samples accepted on the input
divided by the nanoseconds during which ``s_axis_tvalid`` was high. With
``m_axis_tready`` always high it must be at least 2.0, for any height from 12
up, back-to-back frames of one width included.

Test mode
---------

In shift mode ``test_mode`` and ``scan_en`` are 1, ``scan_clk`` runs at
100 MHz and the tester drives ``fabric_clk`` at 100 MHz. ``isp_clk`` and
``axil_aclk`` then carry ``scan_clk``. Chain 0 (core), chain 1 (AXI) and
chain 2 (fabric) run from ``scan_in[i]`` to ``scan_out[i]``. Their lengths are
listed in *isp_cac integration notes*, section "Test mode and scan". In release
1.6 the core flops are split over chain 0 and chains 3 to 17 (section "Release 1.6").

Release 1.1
-----------

Release 1.1 adds the ``FRAME_COUNT`` register and a new ``ID`` value. The
ports, the pixel streams and every other register are the same in both
releases. Inside the block, ``m_axis_tready`` reaches one flop more in release
1.1 (section "Frame counters").

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - release 1.1
     - release 1.0
   * - ``ID``
     - 0x43414302
     - 0x43414301
   * - read of 0x2C
     - ``FRAME_COUNT``, answers OKAY
     - unmapped, answers SLVERR with read data 0
   * - write to 0x2C
     - ignored, answers OKAY
     - unmapped, answers SLVERR

Release 1.2
-----------

Release 1.2 is a speed grade of release 1.1: the same function, registers and
``ID`` value (0x43414302), laid out for a 1.1 GHz core clock. The ports, their
order and the pixel streams are those of release 1.1. The one difference seen at
the ports is the clock rate:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - release 1.2
     - releases 1.0 and 1.1
   * - ``isp_clk``
     - 1.1 GHz (0.9091 ns)
     - 1.0 GHz
   * - ``axil_aclk``
     - 550 MHz (1.8182 ns), 25% duty
     - 500 MHz, 25% duty
   * - PLL straps (``pll_refdiv``, ``pll_fbdiv``, ``pll_postdiv``)
     - 1, 11, 1
     - 1, 10, 1
   * - throughput
     - 2.2 Gsample/s
     - 2.0 Gsample/s

The AXI4-Lite clock stays the core clock divided by two, so the register master
runs at 550 MHz with the same 1.0 ns budget outside the block. Latency and every
rule of this document hold in cycles, unchanged.

Software cannot tell the grades apart. ``ID`` reads 0x43414302 in both, and no
register holds the straps or the clock rate. The SoC knows which grade it
instantiates and the straps it ties, and software that needs the grade takes it
from the SoC's own description.

Release 1.5
-----------

Release 1.5 adds ``STATUS.LOCK_LOST`` and a new ``ID`` value, as a change in
metal on the routed database of release 1.4. Releases 1.3 and 1.4 have the
function, registers and ``ID`` value of release 1.1, and the ports, the pixel
streams and every other register are the same in all of them.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - release 1.5
     - releases 1.1 to 1.4
   * - ``ID``
     - 0x43414303
     - 0x43414302
   * - ``STATUS`` bit 13
     - ``LOCK_LOST``, W1C (section "Lock loss")
     - reads 0, writes ignored

Software written for the earlier releases that clears the error bits by
writing 1 to every bit of ``STATUS`` also clears ``LOCK_LOST``.

Release 1.6
-----------

Release 1.6 has release 1.5's function, registers and ``ID`` (0x43414303), so
software sees no change. Only the test ports differ: ``scan_in`` and ``scan_out``
are 18 bits wide, and chains 3 to 17 join chain 0 on the core flops. Chains 1 and 2
are as in release 1.5, and each chain is shifted from ``scan_in[i]`` to
``scan_out[i]`` with the shift mode above.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - pins
   * - 0, core
     - 530
     - south, as released
   * - 1, AXI
     - 240
     - south, as released
   * - 2, fabric
     - 580
     - south, as released
   * - 3 to 9, core
     - 530 (3 to 5), 529 (6 to 9)
     - west
   * - 10 to 17, core
     - 529
     - east

A pattern takes 580 shift cycles, 5.80 µs at 100 MHz. Each flop inverts the shift
data (the scan flops give only QN), so a chain's output is its input delayed by its
length and inverted when the chain holds an odd number of inverting stages; the
integration notes give each chain's inversion.

Release 1.7
-----------

Release 1.7 has release 1.6's ports, registers, scan ports and ``ID``
(0x43414303). It differs from releases 1.0 to 1.6 at a start of frame that waits
inside the block. There a start of frame is taken when its beat reaches the head of
the input buffer with a frame-queue entry free, so a start handshaken behind the frame
before's last beat while that beat is held, or while both frame-queue entries are in
use, copies the staged set, clears commit pending and changes ``IN_FRAMES`` only then.
In release 1.7 these follow the handshake on the edges that section "Settings and
commit" gives, and ``s_axis_tready`` is held low near the end of a frame while both
entries are in use (section "Pixel streams").

The input's four new flops change the core chains' lengths: chains 0 and 3 to 9 hold
530 flops and chains 10 to 17 hold 529. A pattern still takes 580 shift cycles.
