#!/bin/sh
# ============================================================================
# run_trial.sh    Chip trial on the views, the control and two copies
# ============================================================================
#
# Run as: tests/chip_trial/run_trial.sh PNR_EXECUTABLE HANDOFF_DIR OUT_DIR [CASE ...]
# PNR_EXECUTABLE takes OpenROAD's command line. The cases are release (the
# abstract as handed off) and the copies obstructed, wide, band_edge,
# keepout and rule_width; the default is release and wide, the control.
# keepout and rule_width repair an abstract without design rule widths (run
# chiptrial-1), and band_edge draws M7 as release 1.0.1 did (run
# chiptrial-3).

set -u
pnr=$1
views=$(cd "$2" && pwd)
out=$3
here=$(cd "$(dirname "$0")" && pwd)
faults=$here/../faults
mkdir -p "$out"
out=$(cd "$out" && pwd)

shift 3
cases=${*:-release wide}

# Abstracts
status=0
for case in $cases; do
  case $case in
    obstructed) cp "$views/ilish_mus.lef" "$out/obstructed.lef"
                python3 "$faults/obstructed_pins.py" "$out/obstructed.lef" || status=1 ;;
    wide)       cp "$views/ilish_mus.lef" "$out/wide.lef"
                python3 "$faults/wide_obstruction.py" "$out/wide.lef" || status=1 ;;
    band_edge)  cp "$views/ilish_mus.lef" "$out/band_edge.lef"
                python3 "$faults/band_edge_m7.py" "$out/band_edge.lef" "$views/ilish_mus.def" || status=1 ;;
    keepout)    python3 "$here/abstract_variant.py" "$views/ilish_mus.lef" "$out/keepout.lef" keepout 0.072 || status=1 ;;
    rule_width) python3 "$here/abstract_variant.py" "$views/ilish_mus.lef" "$out/rule_width.lef" rule-width 0.024 || status=1 ;;
  esac
done

# Trials
for case in $cases; do
  lef=$out/$case.lef
  [ "$case" = release ] && lef=$views/ilish_mus.lef
  rm -rf "$out/$case"
  mkdir -p "$out/$case"
  CHIP_TRIAL_VIEWS=$views CHIP_TRIAL_LEF=$lef CHIP_TRIAL_OUT=$out/$case \
    "$pnr" -exit -no_init -threads 4 "$here/chip_trial.tcl" > "$out/$case/chip_trial.log" 2>&1
  result=$?
  echo "$case: exit $result"
  [ "$result" = 0 ] || status=1
  grep -h "^ROUTE violations\|chip trial failed\|^PASS chip trial" "$out/$case/chip_trial.log" | cut -c1-160
  if [ -f "$out/$case/chip_top.def" ]; then
    python3 "$here/v7_landing.py" "$out/$case/chip_top.def" "$lef" > "$out/$case/v7_landing.txt" 2>&1 || status=1
    tail -1 "$out/$case/v7_landing.txt"
    python3 "$here/carrier_tracks.py" "$out/$case/chip_top.def" "$lef" > "$out/$case/carrier_tracks.txt" 2>&1 || status=1
    head -1 "$out/$case/carrier_tracks.txt"
    tail -1 "$out/$case/carrier_tracks.txt"
  else
    echo "no layout written"
    status=1
  fi
done
exit $status
