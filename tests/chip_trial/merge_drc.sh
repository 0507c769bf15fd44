#!/bin/sh
# ============================================================================
# merge_drc.sh    Chip trial, merged GDS and the kit's DRC
# ============================================================================
#
# Run as: [DRC_JOBS=4] [DRC_TIMEOUT=7200] tests/chip_trial/merge_drc.sh PNR_EXECUTABLE HANDOFF_DIR OUT_DIR [windows|tiles]
# PNR_EXECUTABLE takes OpenROAD's command line, as in run_trial.sh. The full
# deck runs on the block's edge windows (the default) or on tiles over the
# whole die. DRC_JOBS runs of the deck go side by side on one core each, and
# a run still going after DRC_TIMEOUT seconds fails.

set -u
pnr=$1
views=$(cd "$2" && pwd)
mkdir -p "$3"
out=$(cd "$3" && pwd)
here=$(cd "$(dirname "$0")" && pwd)
status=0

# Trial
"$here/run_trial.sh" "$pnr" "$views" "$out/trial" release || status=1
if [ ! -f "$out/trial/release/chip_top.def" ]; then
  echo "FAIL merge: the trial wrote no layout"
  exit 1
fi

# Merge
mkdir -p "$out/merge"
python3 "$here/merge_gds.py" "$out/trial/release/chip_top.def" "$views" \
  "$out/merge/chip_top.gds" "$out/merge/chip_top_drc.gds" > "$out/merge/merge.log" 2>&1
result=$?
cat "$out/merge/merge.log"
[ "$result" = 0 ] || exit 1

# DRC
scope=${4:-windows}
rm -rf "$out/drc"
python3 "$here/drc_markers.py" prepare "$out/merge/chip_top_drc.gds" "$out/drc" "$scope" || exit 1

# KLayout can carry on past a stop signal inside a long step, so a run
# that outlives its time is killed a minute later.
xargs -P "${DRC_JOBS:-4}" -L 1 sh -c '
  stem=$0/${2}_$3
  /usr/bin/time -f "%e s %M kB" -o "$stem.time" timeout -k 60 "$1" \
    klayout -b -r "$0/$2.drc" -rd in_gds="$4" -rd report_file="$stem.lyrdb" < /dev/null > "$stem.log" 2>&1
  echo "DRC $2 deck on $3: exit $?, $(tail -1 "$stem.time")"' "$out/drc" "${DRC_TIMEOUT:-7200}" < "$out/drc/runs.txt"
python3 "$here/drc_markers.py" classify "$out/merge/chip_top_drc.gds" "$out/drc" "$scope" 2>&1 | tee "$out/drc/summary.txt"
[ "$(tail -1 "$out/drc/summary.txt")" = "PASS drc" ] || status=1
exit $status
