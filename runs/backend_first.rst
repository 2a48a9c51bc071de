First clock tree and routing
============================

The placed design was taken through the clock tree, repair, global and detailed
routing, fill and the GDS merge with the project's tree hooks. The tree starts at
the test clock mux in the northwest corner, runs through two SLVT trunk buffers to
the center of the die and is balanced from there with SLVT buffers. The SRAM clock
pins are taken off the tree before it is built and hung back on it afterwards.

Three runs were made. The first had a hold margin of 10 ps and ended at -7.6 ps of
hold at FF (TNS -96.1 ps), so the margin was raised to 20 ps. The second hung the
SRAM clock pins straight onto tree nets, and their wires loaded the flops' nets:
skew rose to 94.3 ps. The third gives each SRAM pair a driver of its own.

.. list-table::
   :header-rows: 1

   * - figure (third run)
     - SS setup WNS / TNS
     - SS hold
     - FF setup
     - FF hold
   * - after the clock tree (placement estimate)
     - +93.3 / 0
     - +40.4
     - +211.3
     - +19.9
   * - after routing (extracted)
     - +100.6 / 0
     - +38.7
     - +234.0
     - +14.9

Global routing left 63 gcell edges over the adjusted capacity, all with free tracks
(``tools/logs/README.rst``). Detailed routing ended with no violations. The kit has no antenna
rules, so the antenna check found nothing to judge.

The clock tree script read the extracted final design at SS:

::

    ok    clk_core insertion, max        196.7 ps (at most 350)
    ok    clk_core skew                   35.6 ps (at most 80)
          SRAM lead on the flop mean      -27.0 ps (-33.0 to -10.5)
    ok    clk_axil insertion, max        175.6 ps (at most 420)
    ok    clk_axil skew                    6.2 ps (at most 80)
    FAIL  isp_clk latency at the pin      96.9 ps (at most 70)

Two targets are missed. The test clock mux alone takes about 48 ps at SS, and the
isp_clk pin lies 133 um from it at the middle of the west edge, so the forwarded
clock leaves at 96.9 ps. The SRAMs are clocked 27 ps after the flops instead of
60 ps ahead, because the taps were chosen from the placement estimate of the flop
arrival (298 ps) where the extracted mean is 177 ps. Choosing the taps after global
routing, or by tree level, and moving isp_clk next to the mux on the west edge are
the next changes.

Correction: the clock tree script of that time timed the layout without its wire
parasitics, so the insertion delays, skews and latency above are too low, and the
extracted mean of 177 ps was not one. ``runs/clock_rework.rst`` gives the figures
of the corrected script.

The design holds 65,180 cells without fill and taps, of which about 8,400 are hold
buffers. SLVT is 0.94% of the cells (the clock buffers and the mux). The stages took
63 s to detailed placement, 64 s for the tree, 27 s of global and 30 s of detailed
routing on four threads. The sign-off command was not run on this layout.
