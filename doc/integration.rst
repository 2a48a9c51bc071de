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
     - block timing model for each corner (SS, TT, FF)
   * - netlist
     - the routed Verilog netlist with stitched scan chains
   * - SPEF
     - parasitics of the routed block
   * - SDC
     - constraints of the block for the ``func`` and ``shift`` modes
   * - timing abstract
     - port timing and the clock latencies the ISP top needs, including
       ``isp_clk`` and ``axil_aclk``
   * - PLL views
     - LEF, Liberty for SS, TT and FF and a Verilog stub of ``isp_pll``

All of them are built by make from the repository, as its README describes.

Clocks at the ISP top
---------------------

The neighboring ISP stages run on ``clk_core``, which the block forwards on
``isp_clk`` from a tap right after its test clock mux. The latency from
``u_pll/CLKOUT`` to the ``isp_clk`` pin is limited to about 70 ps. The first
routed layout gives 96.9 ps at the port's driver at SS (run final-1839cfa), which
misses that limit and is listed as open. The mean clock arrival over the core flops
is 177.7 ps there, within the 350 ps insertion limit.

The ISP top roots the trees of the neighboring stages at ``isp_clk`` and
builds them to an insertion delay equal to that port register arrival minus
the ``isp_clk`` latency, about 280 ps (estimate). Both sides of each pixel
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
