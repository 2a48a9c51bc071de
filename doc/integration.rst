isp_cac integration notes
=========================

``isp_cac`` is the chromatic aberration corrector of the ISP pipeline, placed
between defect correction (west) and demosaic (east). It is a hard block in
ASAP7 with its own PLL, and the SoC contains two instances, one per ISP
pipeline. Ports and register behavior are given in *isp_cac interface*, and
the design in *isp_cac specification*.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the routed block merged with the kit cells and SRAM views. The PLL is
       a black box, and its layout comes from the analog team.
   * - LEF
     - outline, pins in their final positions, routing obstructions, supply
       pins ``VDD`` and ``VSS`` on M9 and the PLL supply pins ``VDDA`` and
       ``VSSA``
   * - Liberty
     - block timing model for each corner (SS, TT, FF), each written with that
       corner alone loaded and without a driving cell at the inputs
   * - netlist
     - the routed Verilog netlist with stitched scan chains
   * - SPEF
     - parasitics of the routed block
   * - SDC
     - the constraints of the ``func`` mode as the layout wrote them; the
       repository holds those of the ``func`` and ``shift`` modes
   * - timing abstract
     - the Liberty models for the port timing, and for each corner a file of
       the clock latencies that the ISP top needs (``isp_clk`` and
       ``axil_aclk`` at their pins, and the mean arrival at each tree's flops)
   * - PLL views
     - LEF, Liberty for SS, TT and FF and a Verilog stub of ``isp_pll``

All of them are built by ``make views`` into ``build/handoff``, and by
``make signoff`` after the sign-off run.

Clocks at the ISP top
---------------------

The neighboring ISP stages run on ``clk_core``, which the block forwards on
``isp_clk`` from a tap right after its test clock mux. The latency from
``u_pll/CLKOUT`` to the ``isp_clk`` pin is limited to about 70 ps. The routed
layout of commit 236beda gives 67.2 ps at SS from the clock tree script, and the
hand-off views' latency files give, as the late arrival at the pin's driver:

.. list-table::
   :header-rows: 1

   * - corner
     - ``isp_clk``
     - ``axil_aclk``
     - mean over the core flops
     - mean over the AXI flops
   * - SS
     - 66.2 ps
     - 326.3 ps
     - 297.0 ps
     - 287.9 ps
   * - TT
     - 49.0 ps
     - 253.0 ps
     - 229.6 ps
     - 225.4 ps
   * - FF
     - 39.5 ps
     - 213.8 ps
     - 193.6 ps
     - 192.7 ps

The block's Liberty models carry no arc for these clocks, since they start at
the PLL inside the block; the latency files (``isp_cac_SS.clocks`` and its TT and
FF twins) stand beside the models for that reason.

The ISP top roots the trees of the neighboring stages at ``isp_clk`` and
builds them to an insertion delay equal to that port register arrival minus
the ``isp_clk`` latency, about 230 ps at SS on this layout. Both sides of each pixel
port then see the same edge, which the pixel budgets assume (450 ps outside
the block at the input, 400 ps at the output). In shift mode ``isp_clk``
carries ``scan_clk``.

The AXI4-Lite master is clocked by ``axil_aclk`` (500 MHz, 25% duty), and the
1.0 ns AXI4-Lite budget outside the block counts against that pin.

Two instances
-------------

Each instance has its own PLL, straps, resets, forwarded clocks, AXI4-Lite
port and pass-through ports, and the two share no signal inside. The clocks
of the two ISP pipelines come from different PLLs and are treated as
asynchronous to each other.

PLL supply and keep-out
-----------------------

The PLL sits in the northwest corner of the block inside a 6 µm cell-free
halo, and no signal is routed over its footprint. Its analog supply pair
``VDDA`` and ``VSSA`` comes from its own bump pair, separate from the core
``VDD`` and ``VSS``, so each instance needs one such pair. Nothing of the SoC
may be routed over the block, because the block uses M1 to M7 for signals and
M8 and M9 for its power mesh. The PLL reference ``pll_ref_clk`` enters from
the north at the west end.

The block's static IR-drop limit of 2% per rail is measured from its M9
supply pins. The drop in the SoC grid up to those pins adds to it, so the SoC
supply budget must hold the sum within the chip's own limit.

Straps
------

``pll_refdiv``, ``pll_fbdiv`` and ``pll_postdiv`` are driven by SoC pins. They
must be nonzero and static while the block runs, and the nominal settings 1,
10 and 1 give 1.0 GHz from the 100 MHz reference (*isp_cac interface*,
section "Ports"). The pixel pipeline stays in reset until the synchronized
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
are split by clock tree.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - flops
     - length
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - core
     - 8,435 (run place-real-views)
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
