#!/bin/sh
# ============================================================================
# merge_drc.sh    Chip trial, merged GDS and the kit's DRC
# ============================================================================
#
# Run as: tests/chip_trial/merge_drc.sh PNR_EXECUTABLE HANDOFF_DIR OUT_DIR
# PNR_EXECUTABLE takes OpenROAD's command line, as in run_trial.sh.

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
rm -rf "$out/drc"
python3 "$here/drc_markers.py" prepare "$out/merge/chip_top_drc.gds" "$out/drc" || exit 1
while read -r deck scope gds; do
  /usr/bin/time -f "%e s %M kB" -o "$out/drc/${deck}_$scope.time" \
    klayout -b -r "$out/drc/$deck.drc" -rd in_gds="$gds" \
    -rd report_file="$out/drc/${deck}_$scope.lyrdb" < /dev/null > "$out/drc/${deck}_$scope.log" 2>&1
  echo "DRC $deck deck on $scope: exit $?, $(tail -1 "$out/drc/${deck}_$scope.time")"
done < "$out/drc/runs.txt"
python3 "$here/drc_markers.py" classify "$out/merge/chip_top_drc.gds" "$out/drc" 2>&1 | tee "$out/drc/summary.txt"
[ "$(tail -1 "$out/drc/summary.txt")" = "PASS drc" ] || status=1
exit $status
