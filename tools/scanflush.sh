#!/bin/bash
# =============================================================================
# scanflush.sh    Scan chain flush of a netlist in Poppy
# =============================================================================

set -uo pipefail

netlist=${1:-${SCANFLUSH_NETLIST:-}}
if [ -n "$netlist" ]; then
  netlist=$(realpath -m "$netlist")
fi

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out_dir=${SCANFLUSH_OUT:-build/scanflush}
stitch_log=${SCANFLUSH_STITCH_LOG:-}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cell_dir=$flow_home/platforms/asap7/verilog/stdcell
poppy=${POPPY:-poppy}
python=${PYTHON:-python3}
seed=${SCANFLUSH_SEED:-1}

if [ -z "$netlist" ] || [ ! -f "$netlist" ]; then
  echo "scanflush: no netlist at '$netlist'"
  echo "SCANFLUSH FAIL"
  exit 1
fi
mkdir -p "$out_dir"
status=0

# ----------------------------------------------------------------------------
# Chains in the netlist
# ----------------------------------------------------------------------------

expected=$out_dir/chains.f
rm -f "$expected"
"$python" checks/scan_chains.py --netlist "$netlist" --plusargs "$expected" \
  ${stitch_log:+--stitch-log "$stitch_log"} > "$out_dir/chains.log" 2>&1 || status=1
cat "$out_dir/chains.log"
if [ ! -s "$expected" ]; then
  echo "SCANFLUSH FAIL"
  exit 1
fi

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit models the RVT cells only, so the LVT and SLVT names are copies of
# them, with the shared primitives kept once. Every flop output gets 10 ps,
# so that no flop can take its neighbour's new value in the same time step,
# whatever order the clock tree's zero-delay cells settle in.
cells=$out_dir/cells.v
{
  sed -n '/^primitive/,/^endprimitive/p' "$cell_dir"/asap7sc7p5t_SEQ_RVT_TT_220101.v
  for flavour in R L SL; do
    sed -e '/^primitive/,/^endprimitive/d' \
        -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e 's/^\tbuf (\(QN\?\), \(int_fwire_IQN\?\));/\tbuf #(0.01) (\1, \2);/' \
        "$cell_dir"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v \
        "$cell_dir"/asap7sc7p5t_SEQ_RVT_TT_220101.v
  done
} > "$cells"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

list=$out_dir/files.f
{
  ls sim/models/*.v
  echo "-v $cells"
  echo "$netlist"
  echo tb/scan_flush_tb.sv
} > "$list"

log=$out_dir/scanflush.log
start=$SECONDS
"$poppy" sim -f "$list" -f "$expected" --top scan_flush_tb --seed "$seed" -nospecify \
  --timescale 1ns/1ps --threads 4 > "$log" 2>&1 || status=1
echo "scanflush: simulation took $((SECONDS - start)) s, log in $log"

grep -E '^scanflush:' "$log" | head -60
if [ $status -ne 0 ] || [ "$(grep -E '^SCANFLUSH (PASS|FAIL)' "$log" | tail -1)" != "SCANFLUSH PASS" ]; then
  echo "SCANFLUSH FAIL"
  exit 1
fi
echo "SCANFLUSH PASS"
exit 0
