#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${CI_THREADS:-8}
log_dir=build/ci
mkdir -p "$(readlink -m build)"
rm -rf "$log_dir"
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

# Count one finished step
record() {
    local name=$1
    local status=$2
    local start=$3
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "   pass: $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL: $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
        tail -n 30 "$log_dir/$name.log" | sed 's/^/   | /'
    fi
}

# Run one named step in the foreground
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name"
    "$@" >"$log_dir/$name.log" 2>&1
    record "$name" $? "$start"
}

# Check the tools
need_tools() {
    local missing=0
    for tool in signoff openroad yosys verilator iverilog python3; do
        if command -v "$tool" >/dev/null; then
            echo "found $tool"
        else
            echo "missing tool: $tool"
            missing=1
        fi
    done
    if [ -d "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7" ]; then
        echo "found the asap7 platform"
    else
        echo "missing: the asap7 platform of OpenROAD-flow-scripts"
        missing=1
    fi
    return $missing
}

# Build the placed slice, early views from it and the top's netlist. The
# clock tree and routing take longer than a CI run, so `make signoff` builds them.
physical() {
    NUM_CORES=$threads bash .ci/flow_slice.sh || return 1
    make slice-views NUM_CORES=$threads SLICE_VIEW_SOURCE="$PWD/build/tcc_slice/placed.odb" || return 1
    make top-synth NUM_CORES=$threads
}

step tools need_tools
[ "$failed" -eq 0 ] || { echo "0 passed, 1 failed"; exit 1; }

echo "== physical (slice flow, slice views, top synthesis; in the background)"
physical_start=$SECONDS
physical >"$log_dir/physical.log" 2>&1 &
physical_pid=$!

step model python3 -m unittest discover -s model
for unit in tests/units/*/run.sh; do
    step "unit_$(basename "$(dirname "$unit")")" bash "$unit"
done
step function_slice signoff run signoff/tcc_slice.toml --only lock,design,bench,coverage,mutants --out "$log_dir/function_slice"
step function_top signoff run signoff/tcc_top.toml --only lock,design,bench --out "$log_dir/function_top"

# The register port ECO: its patched sources, their unit tests, and its bench, coverage and mutants
step eco_source make eco-source
step unit_top_eco make eco-units
step function_top_eco signoff run signoff/tcc_top_eco.toml --only lock,design,bench,coverage,mutants --out "$log_dir/function_top_eco"

echo "== physical (waiting)"
wait "$physical_pid"
record physical $? "$physical_start"

step early_slice signoff run signoff/tcc_slice.toml --early build/tcc_slice/placed.odb --out "$log_dir/early_slice"
step early_top signoff run signoff/tcc_top.toml --early build/tcc_top/synth.v --out "$log_dir/early_top"

echo
[ ${#failures[@]} -gt 0 ] && echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
