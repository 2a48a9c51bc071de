include = "signoff/isp_cac_compact.limits.toml"
name = "isp_cac-start"
design = "start/design.json"

# release 1.7, release 1.6 with each start of frame decided on the core edge after its
# handshake, laid out anew from synthesis with release 1.6's settings and chain table
[files]
synth = "build/start/flow/synth/isp_cac.v"
def = "build/start/flow/results/asap7/isp_cac/base/6_final.odb.def"
gds = "build/start/flow/results/asap7/isp_cac/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "isp_pll"
lef = "views/isp_pll.lef"
lib = { SS = "views/isp_pll_SS.lib", TT = "views/isp_pll_TT.lib", FF = "views/isp_pll_FF.lib" }
model = ["tb/isp_pll_model.sv"]

[[mode]]
name = "func"
sdc = ["build/start/src/constraints/isp_cac_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/start/src/constraints/isp_cac_shift.sdc"]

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

# Every layer is new, so no [frozen] table applies. The LEF abstract is compared with
# release 1.6's by the project's own checks: only obstructions may differ.
