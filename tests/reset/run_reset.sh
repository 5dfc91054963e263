#!/bin/bash
# ------------------------------------------------------------------
# run_reset.sh : four-state reset simulation in Icarus Verilog
# ------------------------------------------------------------------

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(realpath -m "${1:-$root/build/reset}")
source_root=$(realpath -m "${2:-$root}")
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
limit=${RESET_TIMEOUT:-60}

fail() {
  echo "reset-sim: FAIL: $*" >&2
  exit 1
}

mkdir -p "$out" || fail "cannot create $out"

# ==================================================================
# Sources
# ==================================================================

files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
  "$source_root/design.json") || fail "cannot read the file list of $source_root/design.json"
sources=()
for file in $files tb/sram/fakeram7_64x28.sv tb/sram/fakeram7_128x64.sv tests/reset/cfr_reset_tb.sv; do
  [ -f "$source_root/$file" ] || fail "missing $source_root/$file"
  sources+=("$source_root/$file")
done

# Icarus 13 rejects a variable select of both dimensions of a 2-D
# packed array. The histogram is compiled from a copy in which the
# outer dimension of the two arrays concerned is unpacked, which
# changes no use of them.
histogram=$source_root/rtl/cfr_histogram.sv
sed -E 's/^( *)logic \[GROUPS-1:0\]\[GROUP_SIZE-1:0\] (ready|local_pick);/\1logic [GROUP_SIZE-1:0] \2 [GROUPS];/' \
  "$histogram" > "$out/cfr_histogram.sv"
[ "$(diff "$histogram" "$out/cfr_histogram.sv" | grep -c '^>')" -eq 2 ] \
  || fail "the Icarus copy of $histogram no longer matches the RTL, revisit it"
sources=("${sources[@]/#$histogram/$out/cfr_histogram.sv}")

# The RTL names the LVT clock gate, and the platform models only RVT.
# A renamed copy of the RVT model and its latch primitive is used.
for model in asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v; do
  [ -f "$stdcell/$model" ] || fail "missing $stdcell/$model"
done
{
  echo '`timescale 1ns/10ps'
  awk '/^primitive altos_latch /,/^endprimitive/' "$stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  echo '`celldefine'
  awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' "$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/'
  echo '`endcelldefine'
} > "$out/icg_model.v"
grep -q '^module ICGx1_ASAP7_75t_L' "$out/icg_model.v" && grep -q '^primitive altos_latch' "$out/icg_model.v" \
  || fail "no ICGx1 model or latch primitive in $stdcell"

# ==================================================================
# Compile and run
# ==================================================================

start=$(date +%s.%N)
timeout "$limit" iverilog -g2012 -s cfr_reset_tb -o "$out/cfr_reset.vvp" \
  "$out/icg_model.v" "${sources[@]}" > "$out/compile.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "compile timed out after $limit s"
[ $status -ne 0 ] && { tail -n 20 "$out/compile.log"; fail "compile failed, see $out/compile.log"; }

timeout "$limit" vvp -n "$out/cfr_reset.vvp" > "$out/reset.log" 2>&1
status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)
[ $status -eq 124 ] && fail "simulation timed out after $limit s"
[ $status -ne 0 ] && { tail -n 20 "$out/reset.log"; fail "simulation exited with $status"; }

# ==================================================================
# Verdict
# ==================================================================

if grep -q '^RESET FAIL' "$out/reset.log" || ! grep -q '^RESET PASS' "$out/reset.log"; then
  grep -v '^VCD\|finish called' "$out/reset.log" | tail -n 25
  fail "see $out/reset.log"
fi
printf 'reset-sim: %s (%.1f s)\n' "$(grep '^RESET PASS' "$out/reset.log")" "$seconds"
