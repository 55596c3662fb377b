# Top sign-off settings, frozen design

include = ["signoff/tcc_top.limits.toml", "signoff/tcc_top_bumps.toml", "signoff/tcc_top_common.toml"]
design = "design.json"
# The top holds about 76,000 cells of its own and streams the four slices' layouts with
# its own, so every tool gets three times its usual time
patience = 3

[files]
synth = "build/tcc_top/synth.v"
odb = "build/tcc_top/final.odb"
gds = "build/tcc_top/final.gds"

# The core side's returned view of ready
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port*u_ready_sync*data_out*"]
reason = "the reg_clk side's view of the ready flag, returned so that the core side sets ready only after a low ready has been seen, from reg_clk into two flops on core_clk"
