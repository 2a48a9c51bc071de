First whole sign-off run
========================

The sign-off command ran every check in both modes (``func`` and ``shift``) at SS, TT
and FF on the routed design of commit 1839cfa (run ``final-1839cfa``: the flow from
synthesis to the merged GDS). It took 52 minutes on eight cores. The verdict was
SIGNOFF FAIL with 25 checks passed and four failed:

::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input":
            s_axil_araddr[0], s_axil_araddr[1], s_axil_awaddr[0], s_axil_awaddr[1]
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 4 crossings with no [[crossing]] entry: axil_aresetn (asynchronous)
            to u_resets.u_axil_rst_sync.first_stage (clk_core), core_rst_n (asynchronous) to
            u_resets.u_core_rst_sync.first_stage (clk_core), u_pll.LOCK (clk_ref) to
            u_resets.u_lock_sync.first_stage (clk_core)
    FAIL  slack        33 of 36 items passed
            fail hold/shift/SS: -0.025466 ns (at least 0), s_axil_awaddr[6] to u_axil.write_word[4]$_DFFE_PP_/D;
            40 of 20321 endpoints miss, by 0.7597 ns in all
            fail hold/shift/FF: -0.029779 ns (at least 0), s_axil_awaddr[3] to u_axil.write_word[1]$_DFFE_PP_/D;
            53 of 20321 endpoints miss, by 1.143 ns in all
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for isp_cac: run once with --record, and commit it

The first two were missing entries of the configuration. The two low AXI address
bits are unread by design (the registers are words), and the lock output and the
two reset pins each pass a synchronizer of their own. Both are now listed with
their reasons. The record file is written by a later run with ``--record``.

The hold misses are real. In the shift mode the AXI4-Lite inputs count from the
scan clock at the pin, while the flow repairs hold with the functional constraints,
where the same inputs count from the forwarded AXI clock, which carries the tree's
latency. The flow therefore never saw these 40 to 53 paths with the shift mode's
timing. A hold repair of the routed design with the shift
constraints, as a scripted ECO stage, is the next step. They stand in the pending
list.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func at SS / TT / FF
     - +68.2 / +193.3 / +232.4 ps
   * - hold slack, func at SS / TT / FF
     - +31.4 / +21.3 / +11.8 ps
   * - hold slack, shift at SS / TT / FF
     - -25.5 / -28.7 / -29.8 ps
   * - clock latency, skew at port registers, clock slew
     - 288 ps, 28 ps, 31.6 ps
   * - power at TT on the workload
     - 129.4 mW (106.2 mW in the SRAMs and PLL, 5.9 mW clock, 4.2 mW leakage)
   * - static IR drop
     - 1.46% (10.2 mV) on VDD and VSS; VDDA and VSSA carry only the PLL
   * - router violations, DRC beyond stock markers, LVS
     - 0, 0 (75,651 stock markers), passed
   * - placed cells, utilization
     - 66,185, 55.4%
   * - wire length
     - 807,303 um, 830,792 vias, none above M7
   * - gate-level simulation, equivalence, RTL match
     - passed (24 runs), passed, passed
   * - coverage, mutants
     - 100% lines and 99.4% branches, 30 of 30 and 20 of 20

A follow-up run with ``--record`` on the same layout repeated lock, placement, size,
structure, crossings, bench, coverage, routing, slack, clocks, power and IR drop
with the added entries. Structure and crossings now pass, slack is OPEN on its
pending row, and the main figures went into ``runs/signoff.csv``:

::

    PASS  structure    7 of 7 items passed
            note: unread inputs that are listed: 4
    PASS  crossings    5 of 5 items passed
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL isp_cac (not signed off): 11 passed; open: slack

The project's scan shift run then traced the three chains of the final routed
netlist (8,435, 238 and 580 flops, the core chain inverting) and shifted 64 bits
through each with no mismatch. The clock tree script read the same layout: core
insertion 196.8 ps and skew 37.1 ps, AXI insertion 179.8 ps and skew 2.2 ps, and
the isp_clk latency of 96.9 ps, which misses its limit.

Correction: the clock tree script of that time timed the layout without its wire
parasitics, so these four figures are too low. The corrected script reads 307.8 ps
of core insertion, 30.4 ps of skew, 299.8 ps and 4.3 ps for the AXI tree, an
isp_clk latency of 113.8 ps and an SRAM lead of -20.8 ps on the same layout
(``runs/clock_rework.rst``). The shift mode's hold misses came from the
constraints of the AXI4-Lite ports and are also explained there.

The SRAMs have one typical timing view, so paths that touch them are estimates
with a 10% derate. The PLL is timed by the project's own views as given.
