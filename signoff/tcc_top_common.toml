# Top sign-off settings that the frozen top and its ECO share

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tcc_top_func.sdc"]

[[mode]]
name = "slices_off"
sdc = ["constraints/tcc_top_slices_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcc_top_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tcc_top_bist.sdc"]

# Macros
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["views/fakeregfile_64x64.v"]

[[macro]]
name = "tcc_slice"
lef = "build/tcc_slice/tcc_slice.lef"
gds = "build/tcc_slice/final.gds"
lib = { slow = "build/tcc_slice/tcc_slice_slow.lib", typical = "build/tcc_slice/tcc_slice_typical.lib", fast = "build/tcc_slice/tcc_slice_fast.lib" }
model = ["rtl/common/*.sv", "rtl/slice/*.sv"]

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port*request_out"]
reason = "register request, raised on reg_clk once the access fields are held, into two flops on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port*ack_core"]
reason = "register acknowledge from core_clk into two flops on reg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port*core_ready"]
reason = "the core side's ready flag, which the reg_clk side needs before it takes an acknowledge, from core_clk into two flops on reg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_reset*u_stage1"]
reason = "the reg_clk side's synchronized reset, which holds the core side of the register port out of service, from reg_clk into two flops on core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port*host_write", "u_reg_port*host_address", "u_reg_port*host_write_data"]
reason = "access fields, held on reg_clk from the request until the acknowledge, taken on core_clk once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port*read_data_core"]
reason = "read data, held on core_clk while the acknowledge is up, taken on reg_clk at the synchronized acknowledge's rise"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func", "slices_off", "bist"]
reason = "asserted asynchronously and released through a two-flop synchronizer on its own clock"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func", "slices_off", "bist"]
reason = "the tester drives the scan inputs only in shift, so the slices' chain inputs stay steady in every functional mode"

# Structure
[[allow]]
what = "unread_input"
names = ["reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[12]",
  "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]",
  "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]",
  "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
  "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register implements these write-data bits, which the interface defines as ignored on writes"

# Coverage
[[coverage.exclude]]
module = "tcc_slice_bist"
text = ["end else if (check && mismatch) begin"]
reason = "only a faulty counter RAM returns data other than the background the memory test wrote, and no input can make the macro fail"

[[coverage.exclude]]
module = "tcc_top_bist"
text = ["end else if (phase == PHASE_SLICES) begin"]
reason = "a test starts only while every released and unclamped slice shows rec_idle, so each such slice takes bist_start and raises bist_busy within a few cycles. Only a slice that ignores the start reaches this branch"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches the chains after synthesis"

# Power, over the peak that the top bench's workload run marks
[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
