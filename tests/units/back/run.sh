#!/bin/bash
# Lint and unit tests of the slice's admission, packer and top
set -u

repo=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BACK_BUILD:-/var/cache/tcc/back}
jobs=4
seeds=${BACK_SEEDS:-"1 2 3"}
mkdir -p "$build"
cd "$repo"

failures=0
note() { echo "back: $*"; }
fail() { echo "back: FAIL $*"; failures=$((failures + 1)); }

for tool in verilator yosys; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL back units: $tool not found"
    exit 1
  fi
done

back_rtl="rtl/slice/tcc_slice_input.sv rtl/slice/tcc_prefix_sum.sv rtl/slice/tcc_pack_crossbar.sv
          rtl/slice/tcc_word_assembler.sv"
slice_rtl="$(ls rtl/common/*.sv rtl/slice/*.sv)"
models="tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x64.v"

# Lint against a port-only clock gate cell, because the latch of the simulation model trips
# the lint's clock checks
stub="$build/lint/ICGx1_ASAP7_75t_R.v"
mkdir -p "$build/lint"
cat > "$stub" <<'EOF'
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  /* verilator lint_off UNUSEDSIGNAL */
  input  ENA;
  input  SE;
  /* verilator lint_on UNUSEDSIGNAL */
  input  CLK;
  assign GCLK = CLK;
endmodule
EOF

note "lint"
for top in tcc_slice_input tcc_prefix_sum tcc_pack_crossbar tcc_word_assembler; do
  if verilator --lint-only -Wall rtl/common/tcc_clock_gate.sv rtl/slice/$top.sv "$stub" \
       --top-module $top > "$build/lint/$top.log" 2>&1; then
    note "lint $top clean"
  else
    fail "lint $top (see $build/lint/$top.log)"
  fi
done
if verilator --lint-only -Wall $slice_rtl "$stub" tb/models/fakeram_256x64.v \
     --top-module tcc_slice > "$build/lint/tcc_slice.log" 2>&1; then
  note "lint tcc_slice clean"
else
  fail "lint tcc_slice (see $build/lint/tcc_slice.log)"
fi

# Read the slice with the synthesis front end
note "read_slang"
liberty=/opt/orfs/flow/platforms/asap7/lib/NLDM
{
  echo "read_liberty -lib $liberty/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
  echo "read_liberty -lib $liberty/fakeram_256x64.lib"
  echo "read_slang $(echo $slice_rtl) --top tcc_slice"
  echo "hierarchy -check -top tcc_slice"
} > "$build/lint/read_slang.ys"
if yosys -q -l "$build/lint/read_slang.log" "$build/lint/read_slang.ys" > /dev/null 2>&1; then
  note "read_slang tcc_slice clean"
else
  fail "read_slang (see $build/lint/read_slang.log)"
fi

# Build and run the benches
build_bench() {
  local bench=$1
  shift
  note "build $bench"
  if ! verilator --binary --timing -Wno-fatal -Wno-WIDTH -O2 -j $jobs --top-module $bench \
         -Mdir "$build/$bench" tb/tcc_bench_pkg.sv $models "$@" tests/units/back/$bench.sv \
         > "$build/$bench.build.log" 2>&1; then
    fail "build $bench (see $build/$bench.build.log)"
    return 1
  fi
}

run_bench() {
  local bench=$1
  for seed in $seeds; do
    local log="$build/$bench.seed$seed.log"
    if timeout 120 "$build/$bench/V$bench" +seed=$seed > "$log" 2>&1 &&
       grep -q "^PASS $bench" "$log"; then
      note "$bench seed $seed passed"
    else
      fail "$bench seed $seed (see $log)"
      grep -m 5 "FAIL" "$log"
    fi
  done
  grep -h "FIGURE\|^packer: [0-9]\|^slice: [0-9]\|^slice: inc\|^slice: 16\|^back: [ie].*cycle" \
    "$build/$bench.seed${seeds%% *}.log" | sed 's/^/  /'
}

if build_bench tb_packer rtl/common/tcc_clock_gate.sv rtl/slice/tcc_prefix_sum.sv \
     rtl/slice/tcc_pack_crossbar.sv rtl/slice/tcc_word_assembler.sv; then
  run_bench tb_packer
fi
if build_bench tb_back rtl/common/tcc_clock_gate.sv $back_rtl; then
  run_bench tb_back
fi
if build_bench tb_slice $slice_rtl; then
  run_bench tb_slice
fi

if [ $failures -eq 0 ]; then
  echo "PASS back units"
else
  echo "FAIL back units: $failures failures"
  exit 1
fi
