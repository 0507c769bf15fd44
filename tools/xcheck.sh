#!/bin/bash
# =============================================================================
# xcheck.sh    Four-state reset check of the top in Poppy
# =============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# The RTL folder can be pointed at a copy, for example to try a fault
rtl_dir=${XCHECK_RTL:-rtl}
out_dir=${XCHECK_OUT:-build/xcheck}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
poppy=${POPPY:-poppy}
seed=${XCHECK_SEED:-1}

mkdir -p "$out_dir"

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------

# RTL in the order of the design description, the macro models, and the kit's
# sequential cells for the clock gates only
list=$out_dir/files.f
{
  python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))" |
    sed "s#^rtl/#$rtl_dir/#"
  ls sim/models/*.v
  echo "-v $cells"
  echo tb/ilish_mus_xcheck_tb.sv
} > "$list"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

# Four states from an unknown start; the cells' timing checks are off because
# the run has no delays.
log=$out_dir/xcheck.log
"$poppy" sim -f "$list" --top ilish_mus_xcheck_tb --seed "$seed" -nospecify \
  --timescale 1ns/1ps "$@" > "$log" 2>&1
status=$?

grep -E '^(xcheck:|XCHECK )' "$log" | head -24
if [ $status -ne 0 ] || [ "$(grep -E '^XCHECK (PASS|FAIL)' "$log" | tail -1)" != "XCHECK PASS" ]; then
  echo "xcheck failed, see $log"
  exit 1
fi
exit 0
