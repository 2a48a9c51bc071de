Hold repair at its cause
========================

The layout signed off at commit 236beda (run ``signoff-236beda``) carried 8,159
hold buffers, 12.5% of its placed cells: 7,384 from the repair after the clock tree
and 775 from the repair at global route. 6,186 endpoints missed hold before the
first repair, nearly all of them scan inputs, and both repairs ran with a hold
margin of 20 ps on top of the 10 ps hold uncertainty. The margin had been set after
a first layout whose repair at a 10 ps margin ended 7.6 ps short of hold at FF once
extracted.

The rework measured the estimate against extraction, corrected the estimate, set
the scan order after the tree, added a hold repair on the extracted routed design,
and put the input port buffers at their pins. Trial layouts were made in folders
of their own and judged by the sign-off command's ``slack`` and ``electrical``
groups and the clock tree script. The reworked layout was then signed off from a
clean checkout (run ``signoff-8e6334d``, commit 8e6334d).

Estimate against extraction
---------------------------

``scripts/hold_correlation.tcl`` times the hold paths at FF within 60 ps of failing
and writes each endpoint's slack with its launch clock arrival, data arrival,
capture clock arrival and check, and ``scripts/hold_correlation.py`` compares two
such tables endpoint by endpoint. On the layout of 236beda the estimate at global
route was compared with the sign-off command's own FF extraction of the same
netlist (the sign-off run's ``parasitics/FF.spef``):

::

    grt_fast.tsv against spef_fast.tsv: 15415 endpoints in both, estimate minus extraction in ps
      class        endpoints  figure            mean      p5  median     p95
      scan input        9010  slack             0.62   -3.49    0.54    4.92
      scan input        9010  launch_clock     16.28   12.27   15.31   25.10
      scan input        9010  capture_clock    18.38   13.84   17.30   28.68
      near failing (extracted below 30 ps): 7439 endpoints, slack too good by p1 -3.98,
      median 0.55, p95 5.57, p99 10.53, max 28.22

The estimate was not 18 ps too good on the whole. It put every clock arrival about
16 ps late, which cancels between launch and capture on most paths, and left a
scatter whose worst endpoints read 10 to 28 ps too good. The 18 ps of the first
layout fits that tail at its worst endpoint rather than a shift of every path.
With the layer values of the platform, the estimate gives the signal nets 8% more capacitance and
5% more resistance than the extraction, and the clock nets 26% and 15% more, so
branches of the tree with more wire came out later than they are. Those
endpoints' paths showed it: one scan hop read 26.6 ps at global route and 13.4 ps
extracted, because its launch and capture branches differed by 6.7 ps more in the
extraction and its QN net was estimated at 9.7 fF for 7.2 fF.

``flow/rc.tcl`` now gives every estimate of the flow the platform's wire values at
0.85 of their capacitance and 0.90 of their resistance, read from the platform's
file and left alone for the vias, which match the extraction already. Scales of
0.93/0.95, 0.85/0.90 and 0.80/0.87 were tried on the old layout; 0.85/0.90 brought
the clock arrivals within 2 ps of extraction with the least optimistic tail. The
hold margin became 5 ps, the 99th percentile of the remaining error near failing.
On the reworked layout (``make hold-correlation``, same build as run
``signoff-8e6334d``):

.. list-table::
   :header-rows: 1

   * - estimate
     - clock arrival error, scan inputs (mean)
     - slack too good near failing, p99 / max
   * - global route, platform values
     - +13.5 ps
     - 4.1 / 12.5 ps
   * - global route, ``flow/rc.tcl``
     - -1.6 ps
     - 2.5 / 7.2 ps
   * - placement, platform values
     - +9.0 ps
     - 5.8 / 13.3 ps
   * - placement, ``flow/rc.tcl``
     - -5.4 ps
     - 3.8 / 8.4 ps

Scan order
----------

``flow/scan_order.tcl`` runs after the tree and before the hold repair. It traces
each chain from its scan input through the buffers that placement added, groups the
flops by the driver of their clock net, orders each group from the latest clock
arrival to the earliest, and lays the groups along the same snake by location as
the first stitch. Chain membership, the chains' ports and their head and tail nets
stay, and the last flop is still no synchronizer's first stage. The buffers that
fed scan inputs alone are removed (35, 1 and 2).

Counted at the estimate on the first trial layout, 31 hops of chain 0 were clocked
more than 15 ps after the flop that fed them, and 6 after the new order; on the
signed-off layout 4 and 4. Chains 1 and 2 had none. The scan
repair of 236beda was therefore driven by the margin far more than by the order. A
hop between flops of one leaf has 25 to 30 ps of hold slack at FF, about what the
old margin and uncertainty asked for, so most of them took a buffer. The scan shift run of ``make
signoff`` flushed all three chains of the routed netlist (8,435, 238 and 580
flops, 0 mismatches), and the floorplan and scan target check passed.

Hold ECO
--------

``flow/hold_eco.tcl`` runs between routing and the final stages, in the flow's
environment. It extracts the routed and filled design as the sign-off command
does (the kit's extraction rules, the platform's via resistances), times hold at
SS and FF with the 10 ps uncertainty as the only margin, and with nothing below 0
leaves the design as it is. Otherwise it repairs hold on the extracted
parasitics, legalizes, takes the wires off the touched nets, routes them again,
puts the fill back and extracts once more for the log. On the reworked layout it
found nothing to repair:

::

    hold eco: before, slow corner, worst hold slack 28.6 ps, 0 endpoints below 0 ps
    hold eco: before, fast corner, worst hold slack 4.2 ps, 0 endpoints below 0 ps
    hold eco: nothing to repair

Its repair was tried once on a trial layout with ``HOLD_ECO_MARGIN=15`` in place of
0: 1,231 endpoints below 15 ps at FF, 3,333 buffers added, 6,596 nets routed
again with 0 router violations, and a worst FF hold slack of 14.9 ps afterwards, in
56 seconds. That trial was not signed off.

Port buffers
------------

The timing abstract's check (``runs/abstract.rst``) found the AXI4-Lite write
data inputs 5 to 6 ps apart between the model and the routed netlist, because
placement had pulled the input buffers up to 70 µm from their pins. The clock tree
hook now moves every input buffer that a signal port drives alone beside its pin
and keeps the pin's net from later repairs (406 buffers). Their hold repair now
sits behind the buffer.

That layout failed the sign-off command's ``electrical`` group at SS: 13 scan
enable pins had a transition up to 325.6 ps against the 320 ps limit, on the
scan enable tree whose root had moved to its pin. The repair at global route had
seen them under the limit. With the estimates now at extraction's mean, nothing
held slew in hand any more, so the repairs of slew and capacitance keep a 10%
margin (``SLEW_MARGIN`` and ``CAP_MARGIN``).

SRAM taps
---------

With the corrected estimates, the passes that hang each SRAM pair's driver on a
tree net moved slots back and forth: one trial layout ended with a pair 19 ps ahead
of the flops and one stub 218 µm long (SRAM lead 50.1 ps mean, 19.2 to 76.2, and 111
hold buffers at SRAM inputs), and a second, with every slot free to move, put four
long stubs on one upper tree net and raised the core insertion delay to 347.4 ps.
Each slot's delay is now modeled as its measured offset plus a term in the square
of the stub length, fitted over the twelve slots, a slot moves only for a predicted
gain of 5 ps within 150 µm, and the stubs on one tree net are held to 160 µm of
wire together. A third trial, with the drivers beside their taps instead of beside
the SRAMs, made the stubs slower still (leads down to -22.7 ps at the estimate) and
was dropped.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-236beda (236beda)
     - signoff-8e6334d (8e6334d)
   * - hold margin of the flow's repairs
     - 20 ps
     - 5 ps, and 0 in the hold ECO
   * - endpoints below the margin before the repair after the tree
     - 6,581: scan inputs 5,850, functional from a port 414, other functional 312,
       output ports 4, SRAM 1
     - 387: scan inputs 46, functional from a port 335, other functional 6, output
       ports 0, SRAM 0
   * - endpoints that the repair at global route found
     - 755
     - 233
   * - hold buffers after the tree / at global route / in the ECO
     - 7,384 / 775 / none
     - 912 / 644 / 0
   * - hold buffers in the routed netlist
     - 8,159
     - 1,556
   * - hold WNS, func at SS / TT / FF
     - +35.1 / +23.7 / +13.4 ps
     - +28.5 / +12.1 / +3.2 ps
   * - hold WNS, shift at SS / TT / FF
     - +35.1 / +23.7 / +13.4 ps
     - +28.5 / +12.1 / +3.3 ps
   * - setup WNS, func at SS
     - +84.2 ps
     - +45.2 ps
   * - placed cells, cell area, utilization
     - 65,538, 9,445 um2, 55.4%
     - 57,876, 8,887 um2, 54.2%
   * - power at TT on the workload, of it leakage
     - 129.9 mW, 4.2 mW
     - 129.0 mW, 4.19 mW
   * - wire length
     - 788,807 um
     - 818,553 um

The endpoint counts by kind for 236beda come from a second run of its flow up to the
tree, with the count of ``flow/cts_finish.tcl`` added; the repair there found 6,186
endpoints by its own count. Both columns come from ``make signoff`` on a clean
checkout, and the hold and setup figures are the sign-off command's.

Remaining hold buffers
----------------------

``scripts/hold_buffers.py`` follows each hold buffer to the endpoints its chain
feeds and back, through buffers alone, to where its path starts:

::

    hold buffers in 6_final.v: 1556
        898  functional, from a port
        453  functional, from a cell
        204  scan input
          1  functional, from a cell + scan input

The extracted FF paths of run ``signoff-8e6334d`` show what each kind needs:

- From a port (898): the pass-through and pixel inputs are constrained with a
  minimum delay of 0 after the mean clock arrival at the block's flops, while the
  flops behind them are clocked later than that mean. ``ptn_data[240]`` arrives at
  110.6 ps and ``u_pass.station1_data[240]`` captures at 129.2 ps;
  ``s_axis_tdata[28]`` arrives at 176.3 ps and ``u_in.spare[28]``, behind a clock
  gate, captures at 206.0 ps. The first pass-through station's data bits alone take
  256 of them, one a bit.
- From a cell (453): paths from a flop on an ungated branch into one behind a clock
  gate, which the tree builder clocks about 30 ps later, such as
  ``u_in.half_data[31]`` at 172.8 ps into ``u_in.word_data[31]`` at 206.3 ps, and
  ``u_in.word_data[1]`` at 178.9 ps into ``u_lb.write_data[1]`` at 212.2 ps.
- Scan inputs (204): hops between leaf groups of different clock gates, such as
  ``u_lb.gen_capture[16].staged[39]`` at 168.0 ps into
  ``u_lb.gen_capture[12].staged[19]`` at 208.3 ps, where the snake by location
  passes from one gate's group into another's.

Not done, or weak
-----------------

- The estimate is corrected by one scale for every layer and net. Its error near
  failing still reaches 9 ps at global route on single endpoints; the hold ECO is
  there for those.
- The ECO's repair path has been exercised on a trial layout only, since the signed
  off layout had nothing to repair.
- Setup at SS fell from +84.2 to +45.2 ps, because the estimates no longer
  overstate wire delay and the repairs size fewer cells up. It stays met.
- The skew between gated and ungated branches, the cause of most remaining
  functional buffers, was not reworked, and the scan order does not yet follow
  clock arrival across the groups of different clock gates.
- Hold at FF is now met by 3.2 ps, where the old layout kept 13.4 ps. The flow
  no longer buys slack beyond the sign-off extraction; a top that times the block
  flat with other parasitics keeps its own margin.
- ``scripts/hold_correlation.py`` was seen to fail on a missing table, and
  ``scripts/hold_buffers.py`` on a netlist in which its pattern matches no hold
  buffer (both exit 1).
