# Top sign-off settings, register port ECO

include = ["signoff/tcc_top.limits.toml", "signoff/tcc_top_bumps.toml", "signoff/tcc_top_common.toml"]
# Sources with the patches of eco/ applied (make eco-source)
design = "build/eco/design.json"
# The top holds about 76,000 cells of its own and streams the four slices' layouts with
# its own, so every tool gets three times its usual time
patience = 3

[files]
synth = "build/tcc_top_eco/synth.v"
odb = "build/tcc_top_eco/final.odb"
gds = "build/tcc_top_eco/final.gds"

# The ECO adds cells on the frozen top's routed database and moves none
[frozen]
start = "build/tcc_top/routed_hold_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_reg_port/ready_seen*", "u_reg_port/settle_count*"]
reason = "the ECO's seven new registers are new sinks of the clock leaves of their neighbours in the scan chains"

# The core side's returned view of ready
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port*ready_seen*"]
reason = "the reg_clk side's view of the ready flag a cycle later, returned so that the core side sets ready only after a low ready has been seen and the request raised before it has fallen, from reg_clk into two flops on core_clk"
