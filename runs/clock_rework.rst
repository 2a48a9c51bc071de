Clock tree rework after the first sign-off
==========================================

The first sign-off run left three clock items open: hold in the shift mode, the
isp_clk latency and the SRAM clock lead. Reading them again showed that the
project's clock tree script had understated every insertion delay, and that the
shift mode's hold misses came from the constraints, not from the layout.

Clock tree script
-----------------

The script extracted the routed layout but never handed the result to the timer,
so it timed pin loads alone: 196.8 ps of core insertion on the layout of commit
1839cfa, where the sign-off command reads a mean arrival of about 282 ps in the
shift mode at SS and a timer on the layout's own SPEF 290.9 ps. The extraction now
goes through SPEF into the timer, with the platform's via resistances on the cut
layers. On the same layout (run ``final-1839cfa``) the corrected script reads:

::

    ok    clk_core insertion, max        307.8 ps (at most 350)
          clk_core insertion, mean        291.1 ps
    ok    clk_core skew                   30.4 ps (at most 80)
          SRAM lead on the flop mean     -20.8 ps (-34.3 to -1.0)
    ok    clk_axil insertion, max        299.8 ps (at most 420)
    ok    clk_axil skew                    4.3 ps (at most 80)
    FAIL  isp_clk latency at the pin     113.8 ps (at most 70)

The figures that ``runs/signoff_first.rst`` and the README gave for that layout
(196.8, 37.1, 179.8 and 96.9 ps) came from the faulty script.

Shift mode hold
---------------

In the shift mode the AXI4-Lite ports counted from the mean arrival at the core
flops, while their registers sit behind the AXI clock gate, about 34 ps later, so
40 to 53 inputs missed hold by up to 29.8 ps. The functional mode counts these
ports against ``axil_aclk`` at its pin, and so does the tester's register master.
With the shift mode's ports counted the same way, a timing-only sign-off run on
the same layout passed hold in both modes at SS, TT and FF.

isp_clk latency
---------------

On the layout of commit 1839cfa the forwarded clock passed the mux, which repair
had cloned and shrunk to an LVT AO22x1 (35 ps), a buffer that the tree builder put
on the PLL's output, a BUFx12f beside the mux and an 80 um wire to a BUFx2 at the
pin (41 ps). The hooks now keep the mux as drawn and move it beside ``CLKOUT``,
leave the PLL's output net and the mux's output net to the trunk and one driver,
and make the first buffer after the mux that driver, beside the pin; the others
go. Trial runs on the work tree, each through the clock tree, routing and the
clock tree script:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - isp_clk
     - core insertion max / mean
     - core skew
     - SRAM lead (range)
   * - v4
     - mux at CLKOUT, one BUFx16f at the pin, SRAM BUFx16f drivers in two passes
     - 78.4 ps
     - 346.8 / 321.4 ps
     - 41.1 ps
     - 49.6 ps (34.8 to 62.9)
   * - v5
     - no tree buffer on the mux output, three passes
     - 80.0 ps
     - 342.3 / 323.7 ps
     - 37.5 ps
     - 61.4 ps (51.9 to 78.0)
   * - v6
     - SLVT mux, outline frozen (new placement)
     - 70.2 ps
     - 343.3 / 298.6 ps
     - 63.5 ps
     - 58.2 ps (35.9 to 83.5)

In v5 the LVT AO22x2 took 45.6 ps from the PLL input to its output at SS (9.4 fF),
and the BUFx16f at the pin 28.6 ps with its slow input, so the mux went to SLVT.
At v6 the BUFx16f at the pin still took about 25 ps into the 5 fF port load; the
slow corner's tables give a BUFx12f 2 to 3 ps less below about 50 fF, so the
driver became a BUFx12f.

SRAM clock lead
---------------

Each SRAM pair had a BUFx4 on a tree net chosen about 80 ps ahead of the flops, and
the BUFx4 took about 87 ps to drive the two 25 fF clock pins, so the SRAMs were
clocked 20.8 ps after the flops. The pair's driver is now a BUFx16f, the taps are
only nets that buffers alone lead back to the tree's center (so no SRAM clock
passes a clock gate), and each slot's driver delay is measured after a first
placement and the slot moved in two more passes. The stubs from tap to driver
run up to 135 um and load the tree's upper nets, which raised the core insertion
delay by about 30 ps and the skew in v6.

Other figures
-------------

The hold repair inserted 7,459 buffers after the tree and 1,025 after global
routing in v5 (7,827 and 714 in the layout of commit 1839cfa); 6,306 endpoints
missed hold before repair, almost all of them scan inputs, where a flop's output
meets the next flop of its chain with no logic between.
