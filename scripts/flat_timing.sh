#!/usr/bin/env bash
# Flat timing of every mode at both corners
set -u

repo_dir=$(cd "$(dirname "$0")/.." && pwd)
build_dir=${BUILD_DIR:-$repo_dir/build}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

modes="func slices_off shift bist"
corners="slow fast"
threads=4
top_netlist=""
top_spef=""
slice_netlist=""
slice_spef=""
lib_vars=$build_dir/tcc_slice/orfs_vars.tcl
constraints=$repo_dir/constraints

usage() {
  echo "usage: $0 [--modes LIST] [--corners LIST] [--top-netlist FILE] [--top-spef FILE]" >&2
  echo "       [--slice-netlist FILE] [--slice-spef FILE] [--lib-vars FILE] [--constraints DIR]" >&2
  echo "       [--threads N] REPORT_DIR" >&2
  echo "A SPEF path may contain CORNER, which is replaced by slow or fast." >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --modes) modes=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --top-netlist) top_netlist=$2; shift 2 ;;
    --top-spef) top_spef=$2; shift 2 ;;
    --slice-netlist) slice_netlist=$2; shift 2 ;;
    --slice-spef) slice_spef=$2; shift 2 ;;
    --lib-vars) lib_vars=$2; shift 2 ;;
    --constraints) constraints=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    -*) usage ;;
    *) break ;;
  esac
done
[ $# -eq 1 ] || usage
report_dir=$(mkdir -p "$1" && cd "$1" && pwd)
if [ "$threads" -gt 4 ]; then
  threads=4
fi

# Take each level's netlist and parasitics from its own final stage. The
# final stage extracts once and writes that SPEF under each corner's name.
[ -n "$top_netlist" ] || top_netlist=$build_dir/tcc_top/final.v
[ -n "$slice_netlist" ] || slice_netlist=$build_dir/tcc_slice/final.v
[ -n "$top_spef" ] || top_spef=$build_dir/tcc_top/final_CORNER.spef
[ -n "$slice_spef" ] || slice_spef=$build_dir/tcc_slice/final_CORNER.spef
echo "top netlist   $top_netlist"
echo "slice netlist $slice_netlist"

summary=$report_dir/summary.txt
: > "$summary"
failed=0
for mode in $modes; do
  for corner in $corners; do
    session_dir=$report_dir/${mode}_$corner
    rm -rf "$session_dir"
    mkdir -p "$session_dir"

    top_parasitics=${top_spef//CORNER/$corner}
    slice_parasitics=${slice_spef//CORNER/$corner}
    echo "running $mode at $corner: $top_parasitics, $slice_parasitics"

    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REPORT_DIR=$session_dir \
      FLAT_SDC=$constraints/tcc_top_$mode.sdc \
      FLAT_TOP_NETLIST=$top_netlist FLAT_SLICE_NETLIST=$slice_netlist \
      FLAT_TOP_SPEF=$top_parasitics FLAT_SLICE_SPEF=$slice_parasitics FLAT_LIB_VARS=$lib_vars \
      sta -no_init -no_splash -exit -threads "$threads" "$repo_dir/scripts/flat_timing.tcl" \
      > "$session_dir/session.log" 2>&1
    status=$?

    if [ -s "$session_dir/summary.txt" ]; then
      tee -a "$summary" < "$session_dir/summary.txt"
    else
      grep -E "^(FAIL|Error)" "$session_dir/session.log" | head -5 | tee -a "$summary"
    fi
    if [ $status -ne 0 ] || [ ! -s "$session_dir/summary.txt" ]; then
      failed=1
      echo "flat $mode $corner FAIL: sta exit $status, see $session_dir/session.log" | tee -a "$summary"
    fi
  done
done

echo "summary in $summary"
exit $failed
