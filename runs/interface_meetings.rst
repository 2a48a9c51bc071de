Register and resource meetings at the ports
===========================================

The core bits of the register file (``ENABLE``, ``COMMIT`` and the error bits)
are written by a strobe of one core cycle from ``clk_axil`` and are set, cleared
or sampled by the pixel input, and the staged registers are written on
``clk_axil`` and copied at a start of frame. A register access and a pixel event
can therefore act on one bit in one core cycle. *isp_cac interface*, section
"Concurrent requests", gives the outcome of each such meeting, and sections
"Resets" and "Pass-through" give those of a reset and a transfer.

Run ``bench-iface`` is the sign-off command's bench, coverage and mutant checks
on commit d7595ae, and the meeting probe (``make meeting-probe``) on the same
commit.

Aiming a meeting
----------------

A trial starts a register access and offers one pixel beat held at a gate, so
that the beat is handshaken a chosen number of core cycles after the access (for
a write, after the edge that has taken both address and data). The bench
measures that offset at the ports and fails a trial that came elsewhere.
The offset at which both requests act in one core cycle follows from the RTL
and is a constant of the bench:

.. list-table::
   :header-rows: 1

   * - meeting
     - offset (core cycles)
     - where both act
   * - W1C write and error event
     - 1
     - the clear strobe follows the ``clk_axil`` edge that performs the write,
       and the event sets the bit on the second edge after the beat
   * - ``STATUS`` read and error event
     - 0
     - the read data are taken on the edge that sets the bit
   * - ``COMMIT`` strobe and start of frame
     - 1
     - the strobe comes in the cycle in which the frame start is registered
   * - staged write and copy
     - 0
     - the staged register changes on the copy edge
   * - ``ENABLE`` write and start of frame
     - 2
     - the strobe comes in the cycle in which the start of frame is decided

The ports alone cannot tell a meeting at offset 1 in which the event wins from
one at offset 0 in which the clear wins, because both read 0 up to offset 0 and
1 from offset 1. The probe therefore runs the ``axil`` and ``meetings`` tests in
the simulator with a second top that watches the strobes inside the design, and
fails unless every trial aimed at the meeting had both requests act in exactly
one cycle and no other trial had them act together::

    axil: probe: 30 trials, 2 aimed and met, 28 apart as aimed, 0 faults
    meetings: probe: 20 trials, 6 aimed and met, 14 apart as aimed, 0 faults

Meetings and their checks
-------------------------

Rows marked "added" are outcomes that the RTL gives and that were added to the
interface document with this run. The offsets are those of the trials.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - meeting
     - outcome
     - checked by
   * - AXI write and read of one register handshaken in one ``clk_axil``
       cycle
     - write first, the read returns the new value
     - axil run (the bench checks that both were accepted on one edge)
   * - ``COMMIT`` strobe and acceptance of a start of frame in one core cycle
     - no copy, commit stays pending
     - axil run, commit races at offsets -5 to 9, outcome checked on every
       offset, probe
   * - staged register update on the copy edge
     - the copy takes the old value
     - axil run, width races at offsets -5 to 9, outcome checked on every
       offset, probe
   * - second ``COMMIT`` while commit is pending
     - no further effect, one copy
     - meetings run, offsets 2, 3 and 6, then a width staged without commit
       must not reach the following frame
   * - second ``COMMIT`` strobe and the start of frame that takes the pending
       commit (added)
     - that start copies, the second commit stays pending
     - meetings run, offsets 0 and 1, then the staged width must reach the
       following frame, probe
   * - W1C write and error event of that bit in one core cycle
     - the event wins, the bit stays 1
     - meetings run, ``ERR_NO_SOF`` at offsets -1 to 2 and ``ERR_SHORT_LINE``
       at 0 and 1, probe
   * - read of ``CTRL`` or ``STATUS`` and a change of its core bit on the edge
       that raises ``s_axil_rvalid`` (added)
     - the read returns the old value, the next read the new
     - meetings run, ``STATUS`` with ``ERR_NO_SOF`` at offsets -2 to 1, probe
   * - write of ``CTRL.ENABLE`` and acceptance of a start of frame in one core
       cycle (added)
     - the start of frame follows the old ``ENABLE``
     - meetings run, ``ENABLE`` = 0 at offsets 1 to 4, probe
   * - write of ``CTRL.ENABLE`` during a core reset
     - OKAY, ``ENABLE`` stays 0 through and after the reset
     - meetings run, probe (the strobe came while the core reset was
       asserted)
   * - core reset and a pending or absent commit
     - commit pending is set
     - core_reset run
   * - AXI reset with commit pending
     - the requested commit is cleared, the arm of a core reset stays
     - axil_reset run
   * - AXI reset with a write response and read data waiting (section
       "Resets")
     - no response, then or after the reset
     - meetings run
   * - core reset and pixel transfers (section "Resets")
     - ports close one edge ahead, the frame is dropped
     - core_reset and joint_reset runs, the reset checks of every run
   * - transfer in the first cycle after a reset
     - accepted normally
     - core_reset run (a beat), axil_reset run (a write)
   * - fabric reset and beats or credits (section "Pass-through")
     - lost, as at both ends of the link
     - meetings run (pulses of 1, 2 and 5 cycles in traffic, formerly the
       fabric run)
   * - reads and writes of one SRAM macro
     - never in one cycle, a write never overtakes a read of its slot
     - every output beat compared with the reference model, with the output
       held back in the backpressure run

The meetings run prints one line a trial. The W1C trials on ``ERR_NO_SOF``::

    NOTE clear: beat -1 core cycles after the W1C write, ERR_NO_SOF reads 0
    NOTE clear: beat 0 core cycles after the W1C write, ERR_NO_SOF reads 0
    NOTE clear: beat 1 core cycles after the W1C write, ERR_NO_SOF reads 1
    NOTE clear: beat 2 core cycles after the W1C write, ERR_NO_SOF reads 1

The commit races of the axil run took 7 old and 8 new outcomes and the width
races 6 old and 9 new, which puts the boundaries at offsets 1 and 0, where the
probe saw the two meetings.

Failing on a bad input
----------------------

Each check was run once on a bad input. The RTL changes were made in copies of
the commit outside the repository, and each copy ran the sign-off command's
bench check. Every copy failed, and only in the runs named.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - bad input
     - failed runs
     - first error
   * - the W1C clear applied after the event in ``status_errors``
     - meetings
     - ``[clear] beat 1 core cycles after the W1C write: ERR_NO_SOF reads 0, expected 1``
   * - ``STATUS`` read data include the event of the same cycle
     - meetings
     - ``[read] beat 0 core cycles after the STATUS read: ERR_NO_SOF reads 1, expected 0``
   * - start of frame before the ``COMMIT`` strobe in ``commit_requested``
     - axil, meetings
     - ``[commit] start of frame 1 core cycles after the COMMIT write: CTRL.COMMIT reads 0, expected 1``
       (axil), the same after a second COMMIT (meetings)
   * - an ``ENABLE`` write during a core reset kept for the cycle after it
     - meetings
     - ``[enable] s_axis_tready high while CTRL.ENABLE is 0 and no frame is open``,
       then ``[register] read of 04: expected 00000004, got 00000005``
   * - ``s_axil_bvalid`` without its reset
     - meetings
     - ``[reset] AXI4-Lite ready or valid high while the AXI logic is in reset``
   * - bench aiming the ``ENABLE`` trials one cycle late
     - meetings
     - ``[enable] start of frame 3 core cycles after the write of ENABLE = 0: the frame waited``
   * - bench aiming the width races one cycle late
     - axil
     - ``[commit] start of frame 1 core cycles after the WIDTH write: the frame took width 16``

The first row is also ``make meetings-bad``. ``make meeting-probe-bad`` aims
the W1C trials one cycle late in a copy of the bench, and the probe fails::

    probe: trial 1 (clear) not aimed, and both requests acted together in 1 cycles
    probe: trial 2 (clear) aimed at one core cycle, and both requests acted together in 0 cycles

Sign-off checks
---------------

.. list-table::
   :header-rows: 1

   * - check
     - signoff-236beda (236beda)
     - bench-iface (d7595ae)
   * - bench
     - 12 runs passed
     - 12 runs passed
   * - coverage
     - 100% lines, 99.4% branches
     - 100% lines, 99.7% branches
   * - mutants
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

The workload run is unchanged, and so are its figures (2.0 Gsample/s, latency
excess 15 cycles).

Not checked
-----------

* The W1C meeting was driven on two of the five error bits, and the read
  meeting on ``STATUS`` alone. A ``CTRL.COMMIT`` read on the edge where a start
  of frame clears it was not driven.
* The order of a write and a read of two different registers in one cycle, and
  the read answer's extra cycle, are not checked by the bench.
* An AXI reset whose early reset closes the port on the edge that performs a
  write was not driven.
* The SRAM meeting rests on data comparison. No check looks at the macro pins.
* The bench on the synthesized and final netlists (the sign-off command's
  gatesim) was not run. It comes with the next whole sign-off run.
* The unit bench of the control logic (``tests/unit/control``) drives the W1C
  and commit meetings inside ``cac_axil_regs`` but is not part of ``make ci``,
  and was not run here.

The bench's cycle distance between a register access and a start of frame used
to round half up, so the old race checks were one cycle late. It now rounds to
the nearest cycle, and the ``clk_axil`` phase of a start of frame, which had
the same rounding, is labelled the right way round.
