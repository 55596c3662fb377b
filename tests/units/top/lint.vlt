`verilator_config
// Kit cell models are not the project's code
lint_off -file "*/asap7sc7p5t_*"
lint_off -rule SPECIFYIGN -file "*/asap7sc7p5t_*"
// The top's own chain inputs wait for scan insertion
lint_off -rule UNUSEDSIGNAL -file "*/tcc_top.sv" -match "*'scan_in'[23:16]*"
// Only the defined register fields are taken from write data
lint_off -rule UNUSEDSIGNAL -file "*/tcc_regfile.sv" -match "*'access_write_data'*"
