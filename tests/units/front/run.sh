#!/usr/bin/env bash
# Slice front-end unit tests

set -u

root="$(cd "$(dirname "$0")/../../.." && pwd)"
build="${FRONT_BUILD:-/var/cache/tcc/front}/units"
mkdir -p "$build"
cd "$root"

passed=0
failed=0

record() {
  if [ "$2" -eq 0 ]; then
    echo "ok   $1"
    passed=$((passed + 1))
  else
    echo "FAIL $1"
    failed=$((failed + 1))
  fi
}

models="tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_R.v"
rtl="rtl/common/tcc_clock_gate.sv rtl/common/tcc_counter_ram.sv
     rtl/slice/tcc_slice_ctrl.sv rtl/slice/tcc_counter_store.sv rtl/slice/tcc_slice_bist.sv
     rtl/slice/tcc_lane.sv rtl/slice/tcc_run_tracker.sv"

# Lint against empty cells, so that only the RTL is judged
cat > "$build/cell_stubs.v" <<'EOF'
module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in,
                       input [63:0] wd_in, input clk, input ce_in);
endmodule
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
endmodule
EOF
cat > "$build/lint.vlt" <<'EOF'
`verilator_config
// The cell stubs have no body, so their outputs are undriven
lint_off -file "*/cell_stubs.v"
EOF

for top in tcc_slice_ctrl tcc_counter_store tcc_lane tcc_run_tracker; do
  echo "lint $top"
  verilator --lint-only -Wall --top-module "$top" "$build/lint.vlt" "$build/cell_stubs.v" \
    $rtl > "$build/lint_$top.log" 2>&1
  status=$?
  if grep -q "%Warning\|%Error" "$build/lint_$top.log"; then
    status=1
    cat "$build/lint_$top.log"
  fi
  record "verilator lint $top" "$status"
done

echo "yosys read_slang"
slang_tops="--top tcc_counter_store --top tcc_lane --top tcc_run_tracker --top tcc_slice_ctrl"
yosys -q -l "$build/slang.log" \
  -p "read_verilog -lib $build/cell_stubs.v; read_slang $(echo $rtl) $slang_tops; hierarchy -check" \
  > /dev/null 2>&1
record "yosys read_slang" $?

# Run an Icarus testbench, passing only on its own PASS line
run_icarus() {
  local bench="$1"
  shift
  echo "icarus $bench"
  if ! iverilog -g2012 -o "$build/$bench.vvp" -s "$bench" "$@" \
       > "$build/$bench.compile.log" 2>&1; then
    cat "$build/$bench.compile.log"
    record "$bench (icarus)" 1
    return
  fi
  timeout 300 vvp -n "$build/$bench.vvp" > "$build/$bench.log" 2>&1
  grep -v "^\(VCD\|.*\$finish\)" "$build/$bench.log" | sed 's/^/     /'
  grep -q "^PASS $bench" "$build/$bench.log"
  record "$bench (icarus)" $?
}

run_icarus tb_lane rtl/common/tcc_clock_gate.sv rtl/slice/tcc_lane.sv \
  tb/models/ICGx1_ASAP7_75t_R.v tests/units/front/tb_lane.sv
run_icarus tb_run_tracker rtl/slice/tcc_run_tracker.sv tests/units/front/tb_run_tracker.sv
run_icarus tb_bist $models $rtl tests/units/front/tb_bist.sv
run_icarus tb_front $models $rtl tests/units/front/tb_front.sv

# Run the pipeline bench under Verilator too, with its gated clocks, over many seeds
echo "verilator tb_front"
if verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
     -Wno-INITIALDLY --top-module tb_front -Mdir "$build/verilator_tb_front" \
     $models $rtl tests/units/front/tb_front.sv > "$build/tb_front.verilator.log" 2>&1; then
  seeds_failed=0
  for seed in $(seq 1 20); do
    timeout 300 "$build/verilator_tb_front/Vtb_front" +seed=$seed > "$build/tb_front.vl.log" 2>&1
    if ! grep -q "^PASS tb_front" "$build/tb_front.vl.log"; then
      echo "     seed $seed failed"
      grep "ERROR\|FAIL" "$build/tb_front.vl.log" | head -5 | sed 's/^/     /'
      seeds_failed=$((seeds_failed + 1))
    fi
  done
  echo "     20 seeds, $seeds_failed failed"
  record "tb_front (verilator, 20 seeds)" "$seeds_failed"
else
  tail -20 "$build/tb_front.verilator.log"
  record "tb_front (verilator, 20 seeds)" 1
fi

echo "front units: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
