Release 1.7: starts of frame decided at their handshake
=======================================================

Release 1.7 is release 1.6 with the input's handling of a start of frame mended, laid
out anew from synthesis with release 1.6's settings, chain table and spare groups
(*isp_cac specification*, section "Release 1.7"). make writes release 1.6's sources
with the patches of ``start/`` to ``build/start/src`` and lays them out in
``build/start/flow``.

The fault
---------

In releases 1.0 to 1.6 the input decides a start of frame when the beat with
``s_axis_tuser`` reaches the head of its two-beat skid buffer with ``CTRL.ENABLE`` at 1
and a frame-queue entry free. ``s_axis_tready`` looks only at the spare register, so a
start can be handshaken while the head still holds the frame before's last beat. With
the output held over the end of a 32 x 16 frame A, A's last beat waited at the head
from its handshake at cycle 255 to cycle 643, because the line buffer refused its
word, and B's start waited behind it from cycle 256. B's copy, the clearing of commit
pending and ``IN_FRAMES`` followed cycle 644, so B took the set that software wrote and
committed for C at cycles 260 to 336. A narrower frame after a wider one waited the
same way behind its frame's last beat and then for a queue entry, with the output
free.

The mend decides each start of frame on the edge after its handshake wherever the beat
stands. A start handshaken behind a waiting beat, when that beat leaves the input at a
frame boundary, is marked in the spare register and decided there with ``ENABLE`` read
in the same cycle as at the head, or on the edge after ``ENABLE`` is set. The line
length of the frame before is kept until its last beat has left, since the copy
changes it. ``s_axis_tready`` is held low in the last two lines of a frame and at the
boundary while both frame-queue entries are in use, so a start is handshaken only when
its copy has a bank.

A review of the first version found that a start handshaken behind the held last beat
while ``ENABLE`` was 0 was marked for one cycle only: with ``ENABLE`` set before the
beat reached the head, B was decided 378 cycles late and took C's set (design review
case 42). The mark now stays with the beat until ``ENABLE`` is set. A second version
also decides a start at the head that waits to pass on its word.

The bench's starts cases fail on release 1.6's RTL and pass on release 1.7's, in the
simulator and in Verilator::

    ERROR at 753.600 ns [commit] frame 1 (starts_hold B) started and frame 2 (starts_hold C) staged, before its COMMIT: CTRL.COMMIT reads 1, expected 0 (CTRL 00000005 response 0, expected 00000001)
    ERROR at 1193.000 ns [data] frame 1 row 0 beat 0: expected 146b0b2b, got 146b0b16

Case starts_enable fails on the first version in the same way (``IN_FRAMES reads 11,
the test expects 12``, then B's data). A review bench outside the project ran 24 random
runs of about 9,000 handshakes each (short and long lines, stray beats, ``ENABLE``
toggles, commits that change geometry) against a model of the documented edges, with no
mismatch, and frames of one width with the sink always ready never saw
``s_axis_tready`` low. The workload run still reads 2.0 Gsample/s and a latency excess
of 15 cycles.

Layout start-a: the macro placer's halo
---------------------------------------

The first layout stopped in global placement::

    [INFO MPL-0076] Created 25 soft blockages around macros.
    [WARNING MPL-0106] Wires would crowd the die, so cells keep off the fixed macros by their halos, up to 9.4 um, and fill 85.0 % of the free rows instead of 42.3 %.
    [ERROR GPL-0303] Region staging_0 has no free row area for its instances.

The macros are fixed by the floorplan's own script, so the macro placer only skips
them, but with release 1.7's netlist its estimate of crowding put soft blockages of the
flow's default 10 µm halo around them, and these filled the channels that fence the read
staging. Release 1.6's netlist did not trip the estimate. Release 1.7 sets
``MACRO_PLACE_HALO`` to ``0 0``, and the macro placer then adds nothing, as for release
1.6.

Layouts start-b to start-d
--------------------------

Layouts start-b and start-c ran the first and second versions of the mend to GDS and
only showed that the flow takes them; their netlists are superseded. Layout start-d,
with the final RTL, is the release. Synthesis gave 48,748 cells with 9,292 registers
(release 1.6: 47,545 and 9,288). The 8,472 core flops were balanced into chains of 530
(0 and 3 to 9) and 529 (10 to 17). The repair after the tree added 1,152 hold buffers
(release 1.6: 973) and the hold stage's second pass 4. Global routing ended with 72
tracks of overflow (release 1.6: 192) and detailed routing with no violation.

The sign-off command on start-d (``signoff run signoff/isp_cac_start.toml``) passed 28
checks and failed only ``record``, which needs the figures recorded from a clean
build::

    SIGNOFF FAIL isp_cac-start (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6 (run signoff-88107aa)
     - release 1.7 (start-d)
   * - setup slack SS / TT / FF
     - +32.7 / +201.6 / +239.0 ps
     - +32.1 / +211.9 / +257.2 ps
   * - hold slack FF
     - +6.8 ps
     - +8.4 ps
   * - core insertion max / mean, skew
     - 349.8 / 316.0 ps, 61.7 ps
     - 338.4 / 314.4 ps, 46.7 ps
   * - AXI insertion, skew
     - 306.8 ps, 2.2 ps
     - 329.5 ps, 13.3 ps
   * - ``isp_clk`` latency, SRAM lead
     - 66.5 ps, 69.4 ps
     - 66.5 ps, 68.2 ps
   * - global routing overflow
     - 192 tracks
     - 72 tracks
   * - hold buffers at the tree stage / in the final netlist
     - 973 / 2,350
     - 1,152 / 2,140
   * - SLVT share, IR drop, power
     - 0.96%, 1.46%, 129.0 mW
     - 1.13%, 1.40%, 128.9 mW
   * - timing models against the routed netlist
     - within 2.49 ps
     - within 2.35 ps

The own checks of ``make signoff`` passed on start-d: clock tree, flush of the 18
chains, four-state run, floorplan and scan check with every pin in place and order
against release 1.6's routed design, SLVT share, views, the LEF equal to release 1.6's
beyond obstructions (and the comparison failing with one pin taken out of release
1.6's), and the timing models. A first floorplan check missed the pin order on the
west and east edges, because it left the table's scan pins out of the placed order but
not out of release 1.6's; with ``PIN_REFERENCE_SCAN`` both orders hold every pin.

Sign-off
--------

``make signoff`` from a clean clone of commit efbd23a with ``--record`` (run
signoff-efbd23a, 30.5 minutes, exit 0) laid out release 1.6 beside release 1.7 as its
reference and built release 1.7 with the same routed DEF, netlist and SPEF as layout
start-d. The sign-off command passed, and every own check passed::

    SIGNOFF PASS isp_cac-start: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    ok    pins at the place, layer and size of the reference, the 30 scan pins of the table included (821 pins, 0 not)
    ok    LEF abstract equal beyond obstructions (6610 lines), obstructions identical
    abstract: SS: 808 ports compared, 0 failed
    abstract: FF: 808 ports compared, 0 failed

Coverage reached every line of the RTL (957) and 373 of 374 branches, and the mutants
were all caught (30 of 30, and 20 of 20 in the control logic). The release run of
release 1.7 on that build, from its clone at commit c0602fd with the recorded figures
(``signoff run signoff/isp_cac_start.toml --release``, run release-c0602fd, 24
minutes), compared the locked limits and the recorded figures as well::

    SIGNOFF PASS isp_cac-start: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Left open
---------

The starts cases aim the output hold at a few beats of A's last lines: starts_hold and
starts_enable at beats 4 and 5 of line 14, starts_short (a start that also ends its
first line, decided at the head while its word waits) at beats 6 and 7. A change of
latency can move them off. Each checks at the ports that the hold stopped the input
right after the start it tests and fails otherwise, but only a probe inside the block,
run once and not kept, showed that starts_short reaches the decision at the head. A
stray beat at the head with a start behind it, both accepted as ``ENABLE`` goes to 0
(design review case 43), was run only in the review bench.
