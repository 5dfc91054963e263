#!/bin/sh
# ------------------------------------------------------------------
# signoff.sh : sign-off command and the project's own checks
# ------------------------------------------------------------------

# Usage: signoff.sh BUILD JOBS [CONFIG FLOW SOURCES]
# Every check runs, whatever the others give. The summary lists each
# with PASS or FAIL, and the script fails if any failed. Release 1.1
# takes the defaults. Revision 1 passes its configuration, its flow
# folder and its patched source tree.

set -u
build=$1
jobs=$2
config=${3:-signoff/cfr.toml}
flow=${4:-$build/flow}
sources=${5:-.}
python=${PYTHON_EXE:-python3}
level=$(basename "$config" .toml)
out=$build/signoff/${level}_full
logs=$build/signoff/${level}_own
mkdir -p "$logs"
summary=$logs/summary.txt
: > "$summary"
rm -f "$logs"/*.status

# Each check leaves its status in a file of its own, so that checks can
# run side by side and the summary still comes out in a fixed order
check() {
  name=$1
  shift
  if "$@" > "$logs/$name.log" 2>&1; then
    echo PASS > "$logs/$name.status"
  else
    echo FAIL > "$logs/$name.status"
  fi
}

# Sign-off command, modes func and shift, corners SS, TT and FF
# A run with SIGNOFF_RECORD=1 renews runs/signoff.csv, which is then
# committed with the figures that it holds.
record=${SIGNOFF_RECORD:+--record}
# SIGNOFF_RELEASE=1 applies the release bars, under which an item on
# the pending list fails. A release compares its figures with the
# record, so the two need runs of their own, the record first.
release=${SIGNOFF_RELEASE:+--release}
if [ -n "$record" ] && [ -n "$release" ]; then
  echo "signoff.sh: RECORD and RELEASE need a run each, the record first"
  exit 2
fi
check signoff sh -c "signoff run $config -j $jobs --out $out $record $release; true" &

# Own checks beside it
# The shift of the final netlist takes about nine minutes alone and ran
# past ten on a loaded machine in run 9, so it gets 30 minutes
check scan_sim    $python tests/scan/run_scan.py --db "$flow/6_final.odb" --out "$build/scan-$level" --timeout 1800 &
check reset_sim   tests/reset/run_reset.sh "$build/reset-$level" "$sources"
check size        env CFR_STAGE=6_final CFR_BUILD="$flow" CFR_ROOT="$(pwd)" PLATFORM_DIR="$PLATFORM_DIR" \
                    openroad -no_init -no_splash -exit flow/report_size.tcl
check floorplan   $python flow/check_floorplan.py --settings flow/settings.tcl --platform "$PLATFORM_DIR" \
                    --floorplan "$build/flow/2_floorplan.def" --placed "$flow/6_final.def"
check clock_tree  grep -q "clock_report: PASS" "$flow/reports/clock.rpt"
# With SIGNOFF_VIEWS_RC set, the views are being written beside this
# script: the check waits up to an hour for their exit status, and fails
# on any but 0
views_rc=${SIGNOFF_VIEWS_RC:-}
views_written() {
  if [ -n "$views_rc" ]; then
    waited=0
    while [ ! -s "$views_rc" ]; do
      if [ $waited -ge 3600 ]; then echo "signoff.sh: no views after an hour"; return 1; fi
      sleep 10
      waited=$((waited + 10))
    done
    status=$(cat "$views_rc")
    if [ "$status" != 0 ]; then echo "signoff.sh: writing the views failed (exit $status)"; return 1; fi
  fi
}
liberty_models() {
  views_written || return 1
  $python flow/check_models.py --views "$flow/views" --spef "$flow/6_final.spef" --out "$build/models-$level"
}
handoff_sdc() {
  views_written || return 1
  $python flow/check_handoff_sdc.py --views "$flow/views" --db "$flow/6_final.odb" \
    --spef "$flow/6_final.spef" --out "$build/handoff-sdc-$level"
}
check liberty_models liberty_models &
check handoff_sdc handoff_sdc
wait

# Only a last line that opens with the verdict SIGNOFF PASS passes. The
# command now follows the verdict with the level and the counts.
tail -n 1 "$logs/signoff.log" | grep -qE '^SIGNOFF PASS( |$)' || echo FAIL > "$logs/signoff.status"

# The latency check reads the sign-off report
check latency     $python flow/bench_latency.py "$out/report.json"

failed=0
for name in signoff scan_sim reset_sim size floorplan clock_tree latency liberty_models handoff_sdc; do
  status=$(cat "$logs/$name.status" 2>/dev/null || echo FAIL)
  [ "$status" = PASS ] || failed=1
  printf '%-16s %s\n' "$name" "$status" | tee -a "$summary"
done

echo "summary in $summary"
exit $failed
