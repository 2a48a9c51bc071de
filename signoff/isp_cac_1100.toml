include = "signoff/isp_cac.limits.toml"
name = "isp_cac-1100"
design = "grade1100/design.json"

# release 1.2, the 1.1 GHz speed grade of release 1.1, laid out anew from synthesis
[files]
synth = "build/g1100/flow/synth/isp_cac.v"
def = "build/g1100/flow/results/asap7/isp_cac/base/6_final.odb.def"
gds = "build/g1100/flow/results/asap7/isp_cac/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "isp_pll"
lef = "views/isp_pll.lef"
lib = { SS = "views/isp_pll_SS.lib", TT = "views/isp_pll_TT.lib", FF = "views/isp_pll_FF.lib" }
model = ["tb/isp_pll_model.sv"]

[[mode]]
name = "func"
sdc = ["build/g1100/src/constraints/isp_cac_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/g1100/src/constraints/isp_cac_shift.sdc"]

# the straps and the scan ports have no functional budget in the specification; they take
# the shift mode's share of their clock so that no input is left without a delay
[[timing.port]]
name = ["pll_refdiv*", "pll_fbdiv*", "pll_postdiv*"]
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement; the RTL carries the scan ports with the outputs tied low"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "the registers are 32-bit words and the two low address bits are ignored, as the interface document states"

# asynchronous inputs, each into a two-flop synchronizer of its own
[[crossing]]
scheme = "synchroniser"
from = ["u_pll.LOCK"]
reason = "the PLL lock changes with no relation to the core clock and is synchronized before it releases the core reset and reaches STATUS"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_resets.u_core_rst_sync.first_stage"]
modes = ["func"]
reason = "the core reset pin is asynchronous and asserts and releases through its synchronizer on the core clock"

[[crossing]]
scheme = "reset"
from = ["axil_aresetn"]
to = ["u_resets.u_axil_rst_core_sync.first_stage", "u_resets.u_axil_rst_sync.first_stage"]
modes = ["func"]
reason = "the AXI reset pin is asynchronous and passes one synchronizer on the AXI clock and one on the core clock for the divider reset"

# The grade takes release 1.0's outline and pins, so that the ISP top takes either grade
# unchanged. Its cells are all placed anew, so placement is not kept; the SRAM and PLL
# places and the LEF abstract are the project's own checks.
[frozen]
start = "build/flow/results/asap7/isp_cac/base/6_final.odb.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade is laid out anew in release 1.0's outline, with its ports, pin shapes and pin order"

# Two samples a cycle at the grade's clock. The bench's clock is the PLL model's 0.910 ns
# (1/1.1 GHz in its 1 ps steps). The bench prints its throughput rounded to four places
# (2/0.910 = 2.197802 prints as 2.1978), so half of that last place is added back before
# the product is bounded; without it two samples a cycle read 1.999998.
[[goal]]
figure = "samples_per_cycle"
value = "(bench_throughput_gsps + 0.00005) * 0.910"
min = 2.0
