# the flow's own tree hook, then the router's per-net layer setting, which only this
# place-and-route tool has: the trunk and the forwarded clock stay on M6 and M7
source [file join [file dirname [file normalize [info script]]] .. flow cts.tcl]
set_net_routing -layers M6-M7 [get_nets clk_core_trunk*]
set_net_routing -layers M6-M7 [get_nets clk_core_port*]
