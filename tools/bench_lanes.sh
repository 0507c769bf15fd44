#!/bin/bash
# =============================================================================
# bench_lanes.sh    Testbench runs at three, four and five lanes
# =============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out_dir=${BENCH_LANES_OUT:-build/bench_lanes}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
lanes_list=${BENCH_LANES:-3 4 5}

mkdir -p "$out_dir"

# ----------------------------------------------------------------------------
# Runs of the design description
# ----------------------------------------------------------------------------

mapfile -t rtl < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
mapfile -t runs < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))")

failed=0
for lanes in $lanes_list; do

  # The bench instantiates the design with its default lane count, so a copy
  # of it sets the count on the instance.
  bench=$out_dir/ilish_mus_tb_lanes$lanes.sv
  sed "s/^\(\s*\)ilish_mus dut (/\1ilish_mus #(.LANES($lanes)) dut (/" tb/ilish_mus_tb.sv > "$bench"
  if ! grep -q "#(.LANES($lanes)) dut" "$bench"; then
    echo "bench_lanes: could not set the lane count in the bench copy"
    exit 1
  fi

  build=$out_dir/lanes$lanes
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/10ps \
         --top-module ilish_mus_tb -Mdir "$build" -o sim \
         "${rtl[@]}" sim/models/fakeram_256x64.v sim/models/fakeram7_128x64.v "$cells" \
         tb/axi_lite_checker.sv tb/stream_checker.sv "$bench" > "$build.log" 2>&1; then
    echo "bench_lanes: build at $lanes lanes failed, see $build.log"
    failed=1
    continue
  fi

  for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
    log=$build/$name.log
    # shellcheck disable=SC2086
    timeout 120 "$build/sim" $run +period_ns=0.9042 > "$log" 2>&1
    # The simulator's own closing report follows the bench's last line.
    last=$(grep -v '^- ' "$log" | tail -n 1)
    figure=$(grep -h "FIGURE selection_cycles" "$log" | tr '\n' ' ')
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      echo "bench_lanes: $lanes lanes  $run  pass  $figure"
    else
      echo "bench_lanes: $lanes lanes  $run  FAIL  see $log"
      failed=1
    fi
  done
done

if [ $failed -ne 0 ]; then
  echo "BENCH LANES FAIL"
  exit 1
fi
echo "BENCH LANES PASS"
