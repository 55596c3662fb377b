#!/bin/bash
# Incompressible bursts against the counter queue depth

set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$repo/build/burst}
kit=${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7/verilog/stdcell
jobs=4

# Take the burst lengths, start beats (first, last, step) and queue depths.
# An order other than 1, odd and prime to the number of starts, visits the
# starts in another sequence and so meets each at another packer offset.
lengths=${LENGTHS:-$(seq 12 40)}
read -r first_start last_start start_step <<< "${STARTS:-0 511 1}"
orders=${ORDERS:-1}
depths=${*:-16 12}

mkdir -p "$build" || exit 1

cells="$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v $kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
models="$repo/tb/models/fakeram_256x64.v $repo/views/fakeregfile_64x64.v"
bench="$repo/tb/tcc_reg_host.sv $here/tb_burst.sv"

# Build one model for a queue depth. A shallower queue is emulated by its
# room limit alone: the entries stay 16, so the pointers still wrap without
# logic, and the room check never lets more than the depth in.
build_model() {
  local depth=$1
  local source="$build/depth$depth"
  mkdir -p "$source"
  cp "$repo"/rtl/top/*.sv "$source/"
  if [ "$depth" != 16 ]; then
    sed -i "s/ROOM_LIMIT = 5'(DEPTH - LOOP_BEATS)/ROOM_LIMIT = 5'($depth - LOOP_BEATS)/" "$source/tcc_cnt_distributor.sv"
    if ! grep -q "ROOM_LIMIT = 5'($depth - LOOP_BEATS)" "$source/tcc_cnt_distributor.sv"; then
      echo "FAIL depth $depth: no room limit to change in tcc_cnt_distributor.sv"
      return 1
    fi
  fi
  echo "burst: build the model for depth $depth"
  if ! verilator --binary --timing -j $jobs -O3 -Wno-fatal -Wno-lint -Wno-style \
      --top-module tb_burst --Mdir "$source/obj" $cells $models \
      "$repo"/rtl/common/*.sv "$repo"/rtl/slice/*.sv "$source"/*.sv $bench > "$source/build.log" 2>&1; then
    echo "FAIL build depth $depth (see $source/build.log)"
    return 1
  fi
}

# Run all start positions of one length at one depth in one order
run_case() {
  local depth=$1
  local length=$2
  local order=$3
  local log="$build/depth$depth/length$length.order$order.log"
  "$build/depth$depth/obj/Vtb_burst" +length="$length" +first="$first_start" +last="$last_start" \
    +step="$start_step" +order="$order" > "$log" 2>&1
  local summary
  summary=$(grep "^burst: summary" "$log")
  if [ -z "$summary" ]; then
    echo "FAIL depth $depth length $length order $order (see $log)"
    return
  fi
  if [ "$(echo "$summary" | awk '{print $24}')" != 0 ]; then
    echo "FAIL depth $depth length $length order $order: a queue had not drained before the next burst (see $log)"
  fi
  echo "burst: depth $depth length $length order $order: $(echo "$summary" | awk '{print $8 " lost cycles at " $10 " starts, peak occupancy " $16 " to " $18}')"
}

# Merge the bursts of every order for one length at one depth: starts, starts
# that lost a cycle, most cycles lost, lowest and highest peak occupancy
merge_case() {
  local depth=$1
  local length=$2
  local order
  local missing=0
  for order in $orders; do
    summary=$(grep "^burst: summary" "$build/depth$depth/length$length.order$order.log" 2>/dev/null)
    if [ -z "$summary" ] || [ "$(echo "$summary" | awk '{print $24}')" != 0 ]; then
      missing=1
    fi
  done
  if [ $missing -ne 0 ]; then
    return 1
  fi
  for order in $orders; do
    grep "^burst: length $length start" "$build/depth$depth/length$length.order$order.log"
  done | awk '{
      if (!($5 in start)) { start[$5] = 1; starts++ }
      if ($7 > 0 && !($5 in losing)) { losing[$5] = 1; losers++ }
      if ($7 > most) most = $7
      if (low == "" || $9 < low) low = $9
      if ($9 > high) high = $9
    }
    END {
      printf "%d %d %d %d %d\n", starts, losers, most, low, high
    }'
}

started=$(date +%s)
for depth in $depths; do
  build_model "$depth" || exit 1
done

# Run the cases four at a time
for depth in $depths; do
  for length in $lengths; do
    for order in $orders; do
      while [ "$(jobs -rp | wc -l)" -ge $jobs ]; do
        wait -n
      done
      run_case "$depth" "$length" "$order" &
    done
  done
done
wait

# Tabulate lost cycles and peak occupancy against burst length
echo
printf "%-8s" "length"
for depth in $depths; do
  printf "| %-34s" "depth $depth: starts lost, most, peak"
done
echo
failures=0
for length in $lengths; do
  printf "%-8s" "$length"
  for depth in $depths; do
    if ! merged=$(merge_case "$depth" "$length"); then
      printf "| %-34s" "no result"
      failures=$((failures + 1))
    else
      printf "| %-34s" "$(echo "$merged" | awk '{printf "%3d of %3d, %2d cycles, %2d to %2d", $2, $1, $3, $4, $5}')"
    fi
  done
  echo
done

# Give the longest burst that no start position loses a cycle to
echo
for depth in $depths; do
  held=0
  for length in $lengths; do
    losing=$(merge_case "$depth" "$length" | awk '{print $2}')
    if [ "$losing" != 0 ]; then
      break
    fi
    held=$length
  done
  if [ $held -eq 0 ]; then
    echo "burst: depth $depth loses a cycle at the shortest length run"
  else
    echo "burst: depth $depth holds every start run up to $held beats"
  fi
done
echo "burst: $(( $(date +%s) - started )) s"

if [ $failures -ne 0 ]; then
  echo "FAIL burst: $failures cases without a result"
  exit 1
fi
echo "PASS burst"
