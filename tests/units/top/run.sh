#!/bin/bash
# Unit tests of the always-on top
#
# Usage: tests/units/top/run.sh [test ...]
# BUILD_DIR sets the output folder (default build/units/top in the checkout).

set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$repo/build/units/top}
kit=${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7/verilog/stdcell

mkdir -p "$build" || exit 1

cells="$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v $kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
common="$repo/rtl/common/tcc_sync.sv $repo/rtl/common/tcc_reset_sync.sv $repo/rtl/common/tcc_iso_clamp.sv $repo/rtl/common/tcc_fifo_ram.sv $repo/rtl/common/tcc_clock_gate.sv"
top="$repo/rtl/top"
macro="$repo/views/fakeregfile_64x64.v"
faulty="$here/faulty_fakeregfile_64x64.v"

failures=0
passes=0

# Lint every unit of the top on its own
lint() {
  local module=$1
  shift
  echo "lint: $module"
  if ! verilator --lint-only -Wall --timescale 1ns/10ps --top-module "$module" "$here/lint.vlt" $cells "$macro" $common "$@" > "$build/lint_$module.log" 2>&1; then
    echo "FAIL lint $module (see $build/lint_$module.log)"
    failures=$((failures + 1))
  else
    passes=$((passes + 1))
  fi
}

# Compile and run one testbench, then look for its verdict
bench() {
  local name=$1
  local plusargs=$2
  shift 2
  echo "bench: $name $plusargs"
  local image="$build/$name.vvp"
  if ! iverilog -g2012 -o "$image" -s "tb_${name%%.*}" "$@" > "$build/$name.compile.log" 2>&1; then
    echo "FAIL compile $name (see $build/$name.compile.log)"
    failures=$((failures + 1))
    return
  fi
  timeout 600 vvp -n "$image" $plusargs > "$build/$name.log" 2>&1
  local status=$?
  grep -E "^(PASS|FAIL)" "$build/$name.log" | head -20
  if [ $status -ne 0 ] || grep -q "^FAIL" "$build/$name.log" || ! grep -q "^PASS" "$build/$name.log"; then
    echo "FAIL $name (see $build/$name.log)"
    failures=$((failures + 1))
  else
    passes=$((passes + 1))
  fi
}

wanted=${*:-lint reg_port record_fifo merge distributor bist}

for test in $wanted; do
  case $test in
    lint)
      lint tcc_reg_port "$top/tcc_reg_port.sv"
      lint tcc_regfile "$top/tcc_regfile.sv"
      lint tcc_cnt_distributor "$top/tcc_local_copy.sv" "$top/tcc_cnt_distributor.sv"
      lint tcc_record_fifo "$top/tcc_record_fifo.sv"
      lint tcc_merge "$top/tcc_merge.sv"
      lint tcc_top_bist "$top/tcc_top_bist.sv"
      lint tcc_isolation "$top/tcc_isolation.sv"
      ;;
    reg_port)
      bench reg_port "" $cells $common "$top/tcc_reg_port.sv" "$top/tcc_regfile.sv" "$here/tb_reg_port.sv"
      ;;
    record_fifo)
      bench record_fifo "" $cells "$macro" $common "$top/tcc_record_fifo.sv" "$here/tb_record_fifo.sv"
      ;;
    merge)
      bench merge "" "$top/tcc_merge.sv" "$here/tb_merge.sv"
      ;;
    distributor)
      bench distributor "" $cells $common "$top/tcc_local_copy.sv" "$top/tcc_cnt_distributor.sv" "$here/tb_distributor.sv"
      ;;
    bist)
      bench bist "" $cells "$macro" $common "$top/tcc_record_fifo.sv" "$top/tcc_top_bist.sv" "$here/tb_bist.sv"
      for fault in stuck0 stuck1 transition bridge alias; do
        bench "bist.$fault" "+fault=$fault" $cells "$faulty" $common "$top/tcc_record_fifo.sv" "$top/tcc_top_bist.sv" "$here/tb_bist.sv"
      done
      ;;
    *)
      echo "FAIL unknown test $test"
      failures=$((failures + 1))
      ;;
  esac
done

if [ $failures -eq 0 ]; then
  echo "PASS top units: $passes checks"
  exit 0
fi
echo "FAIL top units: $failures failed, $passes passed"
exit 1
