# Slice sign-off settings

include = "signoff/tcc_slice.limits.toml"
design = "designs/tcc_slice.json"

[files]
synth = "build/tcc_slice/synth.v"
odb = "build/tcc_slice/final.odb"
gds = "build/tcc_slice/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tcc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcc_slice_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tcc_slice_bist.sdc"]

# Port budgets, the top's side of each boundary path taken out of the period. The scan ports keep
# their shift budget in every mode.
[[timing.port]]
name = ["cin_valid", "cin_count", "cin_flush", "cin_data", "rec_space", "bist_start"]
input_ns = [0.0, 0.46]

[[timing.port]]
name = ["slice_rst_n"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = ["cin_ready"]
output_ns = [0.0, 0.53]

[[timing.port]]
name = ["rec_valid", "rec_data", "rec_eow_count", "rec_restart", "rec_zero_ref", "rec_idle", "bist_busy", "bist_fail"]
output_ns = [0.0, 0.49]

[[timing.port]]
name = ["scan_in", "scan_out"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Macros
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# Structure
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no reset synchronizer or clamp for test mode to bypass, and keeps the port that the interface defines"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches the chains after synthesis"

# Power, over the windows of incompressible counters that the workload run streams back to back
[power]
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"
