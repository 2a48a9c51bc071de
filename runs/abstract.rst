Timing abstract of the routed block
===================================

Run ``abstract-236beda`` built the hand-off views of the routed design of commit
236beda (the build of run ``signoff-236beda``) with ``make views`` from a clean
clone at commit 27af733, and checked the SS and FF timing models against the
routed netlist with ``make check-abstract`` and ``make check-abstract-bad``. The
layout was not run again. ``make views`` took 1 minute 19 seconds (five sessions
one after another, four threads each, and 2 minutes 16 seconds in an earlier run
of the same scripts while the machine was busier), ``make check-abstract`` 15
seconds and ``make check-abstract-bad`` 10 seconds.

Cause
-----

The models of run ``signoff-236beda`` held arcs for the pass-through ports and
``scan_in[2]`` and ``scan_out[2]`` alone, all against ``fabric_clk``. The model
writer makes arcs only against a clock whose source is a port, and ``clk_core``
starts at ``u_pll/CLKOUT``, so the pixel, AXI4-Lite and other scan ports had none.
The first comparison below also showed that the writer leaves the block's 5%
derates out of its arcs: the pass-through ports came out 12 to 13 ps better with
the model than with the netlist, 5% of their 245 ps clock-to-output.

Arcs on an output pin
---------------------

``tests/abstract/output_pin_arcs.tcl`` times a small top whose block has its setup,
hold and clock-to-output arcs related to its output clock pin, with the clock
created on that instance pin and a 230 ps tree buffer to the top's registers. The
layout tool's timer and OpenSTA gave the same paths. OpenSTA warns once for each
group (``Warning 1212: output_pin_arcs.lib line 35, timing group from output
port.``) and uses it all the same.

.. list-table::
   :header-rows: 1

   * - arc
     - read from the tables
     - expected
   * - setup at ``data_in``
     - -172.85 ps
     - -190 to -140 ps over 0 to 100 ps, at the launch flop's 34 ps transition
   * - hold at ``data_in``
     - 256.57 ps
     - 260 to 250 ps, same transition
   * - clock-to-output, late
     - 405.25 ps
     - the late table at 5.5 fF, the pin's own 5 fF counted in
   * - clock-to-output, early
     - 364.42 ps
     - the early table (the group with the ``sdf_cond``) at 5.5 fF
   * - pessimism removed
     - 9.0 ps
     - the clock's early and late source latency, 57 and 66 ps

The arcs therefore relate to the forwarded pin as they are, and a source latency
with an early and a late value cancels between launch and capture on one clock.

Method
------

``scripts/port_arcs.tcl`` runs in each corner's views session after the model
writer. It sets every port's delay to 0 against the clock at its neighbor's pin
(``clk_core_out`` on ``isp_clk``, ``clk_axil_out`` on ``axil_aclk``,
``clk_fabric`` on ``fabric_clk``), takes the uncertainty off and reads each port's
worst slack for rising and falling data, early and late, over eight input slews
and eight output loads, and eight clock slews on ``fabric_clk``. The setup check
is the period less the late slack, the hold check the negated early slack, and the
clock-to-output delays the period less the late slack and the early slack itself.
These keep the block's derates and the pessimism removed inside the block, and
count from the arrival at the pin. 753 ports got arcs at each corner. The four
byte address bits reach no check.

``scripts/check_abstract.tcl`` builds the ISP top from the netlist's ports: a
launch or capture register on each port of a clocked group, the neighbors' on
``isp_clk`` through a buffer with the prescribed tree delay (230.1 ps at SS, 153.5
ps at FF), the AXI4-Lite master's behind a buffer of no delay at ``axil_aclk``, the
fabric's on ``fabric_clk`` and the straps' on ``pll_ref_clk``. The model session
creates the clocks on the forwarded pins with the latency files' arrivals, the
netlist session creates ``clk_core`` at ``u_pll/CLKOUT`` and reads the block's
SPEF behind a SPEF of the top's nets.

Comparison
----------

Worst gap in each group, model slack less netlist slack, with the ports that have
a register in the top. A negative setup gap is pessimistic, a positive hold gap
optimistic.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - setup, SS
     - hold, SS
     - setup, FF
     - hold, FF
   * - pixel inputs
     - 36
     - -4.43 to -0.17 ps
     - +0.26 to +2.14 ps
     - -4.77 to -0.09 ps
     - +0.24 to +2.33 ps
   * - pixel outputs
     - 36
     - +0.26 to +0.27 ps
     - -0.04 to +0.07 ps
     - +0.17 to +0.19 ps
     - -0.03 to -0.02 ps
   * - AXI4-Lite inputs
     - 57, of which 4 are timed in neither
     - -5.61 to -0.03 ps
     - +1.46 to +4.01 ps
     - -5.96 to -0.07 ps
     - +0.76 to +3.93 ps
   * - AXI4-Lite outputs
     - 41
     - +1.32 to +1.42 ps
     - -0.02 to +0.21 ps
     - +0.71 to +0.82 ps
     - -0.05 to +0.04 ps
   * - pass-through inputs
     - 291
     - -0.40 to -0.15 ps
     - +0.15 to +0.25 ps
     - -0.28 to -0.13 ps
     - +0.07 to +0.17 ps
   * - pass-through outputs
     - 290
     - -0.01 to +0.02 ps
     - -0.09 to -0.03 ps
     - -0.17 to -0.04 ps
     - -0.04 to -0.01 ps
   * - scan
     - 6
     - -0.26 to +1.34 ps
     - -0.07 to +1.49 ps
     - -0.17 to +0.72 ps
     - -0.02 to +0.80 ps
   * - straps
     - 21
     - timed in neither
     - timed in neither
     - timed in neither
     - timed in neither

The check failed at both corners:

::

    FAIL s_axil_wdata[2]: setup slack 1668.53 with the model, 1674.14 with the netlist, -5.61 ps apart
    abstract: SS: 778 ports compared, 1 failed
    FAIL s_axil_wdata[0]: setup slack 1816.22 with the model, 1821.23 with the netlist, -5.01 ps apart
    FAIL s_axil_wdata[2]: setup slack 1805.37 with the model, 1811.33 with the netlist, -5.96 ps apart
    abstract: FF: 778 ports compared, 2 failed

The input gaps grow with the wire between the pin and the block's first cell.
``s_axil_wdata[2]`` has 11.3 fF on about 1.5 kohm inside the block. The model
holds that as a lumped pin capacitance, so the top's flop took 127.6 ps into it
against 122.8 ps into the routed wire at SS, and the model's tables, made with an
ideal ramp at the pin, add 1.7 ps more. The outputs and the short pass-through
inputs agree within 1.5 ps. The AXI4-Lite outputs read about 1.3 ps better for
setup at SS than the netlist, and that offset was not traced further.

Probes with other drivers in the top, not kept in the check, moved the worst
AXI4-Lite input gap at SS as follows:

.. list-table::
   :header-rows: 1

   * - launch driver
     - setup gap
     - hold gap
   * - DFFHQNx1 (the check)
     - -5.61 ps
     - +4.01 ps
   * - DFFHQNx2
     - -6.40 ps
     - +4.12 ps
   * - DFFHQNx3
     - -6.19 ps
     - +3.57 ps
   * - DFFHQNx1 and BUFx2
     - -6.54 ps
     - +5.18 ps

Before and after
----------------

Worst gaps at SS while the check and the arcs were brought up:

.. list-table::
   :header-rows: 1

   * - state
     - pixel setup / hold
     - AXI4-Lite setup / hold
     - pass-through setup / hold
     - scan setup / hold
   * - first comparison
     - -12.49 / +9.22 ps
     - +143.02 / +141.65 ps
     - +12.29 / +13.27 ps
     - +142.62 / +144.38 ps
   * - top nets joined to the block's SPEF, 5 fF on each forwarded pin
     - -4.43 / +2.14 ps
     - -5.61 / +4.01 ps
     - +13.29 / +12.57 ps
     - +18.12 / +17.59 ps
   * - pass-through arcs of our own, with the derates
     - -4.43 / +2.14 ps
     - -5.61 / +4.01 ps
     - -0.40 / +0.25 ps
     - +1.34 / +1.49 ps

In the first comparison the timer joined none of the block's port nets to the
top's registers, so their wire inside the block counted as a lumped load, and the
AXI4-Lite master's 98 registers hung on ``axil_aclk`` and delayed its arrival by
about 110 ps in the netlist alone. The timer's own lines are in *Log excerpts*,
section "Parasitics across the block's boundary".

Failing run
-----------

``make check-abstract-bad`` took the setup arc of ``s_axis_tdata[3]`` out of a copy
of the SS model:

::

    drop_arc: wrote .../build/abstract/bad/isp_cac_SS.lib without the setup_rising group of s_axis_tdata[3]
    FAIL s_axil_wdata[2]: setup slack 1668.53 with the model, 1674.14 with the netlist, -5.61 ps apart
    FAIL s_axis_tdata[3]: no setup slack with the model
    abstract: SS: 778 ports compared, 2 failed
    check-abstract-bad: slow model without the setup arc of s_axis_tdata[3], exit 1

Run by hand, the check also stopped with exit status 1 on a missing latency file,
on a latency file with an unparsed line and on a netlist session whose model
slacks were missing:

::

    Error: .../neg/h/isp_cac_SS.clocks is missing
    Error: .../neg/h/isp_cac_SS.clocks: unparsed line 'isp_clk_pin_late 66.9 ps'
    Error: .../neg/o2/slacks_model_SS.txt is missing

Written constraints
-------------------

``isp_cac_func.sdc`` and ``isp_cac_shift.sdc`` were read back on the routed block at
SS without the sign-off installation's file that the repository's constraints
source. Every path group's worst setup and hold slack equalled that of the
repository's constraints (for example ``clk_core`` setup +77.32 ps and hold
+36.37 ps in the ``func`` mode, on the flow's own SPEF). That comparison was made
by hand, not by a make target.

On the reworked layout
----------------------

The gap on the write data bits came from the wire between each pin and its input
buffer, which placement had pulled up to 70 µm inward. The clock tree hook now
moves each input buffer that a signal port drives alone beside its pin. In run
``signoff-8e6334d`` (``make signoff`` on a clean checkout of commit 8e6334d) the
check passed at both corners, every port within 1.51 ps:

::

    abstract: SS, model .../build/handoff/isp_cac_SS.lib against the routed netlist, tree delay 242.1 ps
    group     ports  worst setup gap (model - netlist)  worst hold gap
    pixel        72  +0.27 ps (m_axis_tdata[1])         +0.44 ps (s_axis_tdata[12])
    axi          98  +1.42 ps (s_axil_rresp[1])         +1.51 ps (s_axil_araddr[5])
    pass        581  -0.40 ps (ptn_data[230])           +0.28 ps (ptn_data[230])
    scan          6  +1.34 ps (scan_out[1])             +1.49 ps (scan_in[1])
    abstract: SS: 778 ports compared, 0 failed
    abstract: FF: 778 ports compared, 0 failed

The request for 6 ps of hold margin at the ISP top was dropped from the
integration notes with it.

Open
----

- On the layout of 236beda the check failed on ``s_axil_wdata[2]`` at SS and on
  ``s_axil_wdata[0]`` and ``s_axil_wdata[2]`` at FF, by up to 1 ps over its 5 ps.
  That is closed on the reworked layout (section "On the reworked layout").
- The straps, the resets, ``test_mode`` and ``scan_en`` have no arcs, for the
  reasons given in *isp_cac integration notes*, section "Timing models". The straps are checked to be timed in
  neither view; the resets and test controls have no register in the top and are
  not compared.
- The models are of the ``func`` mode. The ``shift`` mode has its written
  constraints and no model.
- The TT model was written and not compared.
- The forwarded pins' arrival holds for 5 fF on each. The check presents exactly
  that, and a top that loads them otherwise shifts the arcs (2.8 ps per fF on
  ``axil_aclk`` at SS).
- The top's clocks on ``isp_clk`` and ``axil_aclk`` are separate, so a path between
  the two at the top keeps the pessimism of their common path inside the block.
- The written constraints' reference registers were chosen with SS alone loaded,
  and differ from the flow's own written copy, which had SS and FF loaded.
- The check's top has no wiring of its own beyond the joins to the block's pins.
