#!/bin/sh
# ------------------------------------------------------------------
# rev1_logic.sh : map the revision 1 gates to ASAP7 cells
# ------------------------------------------------------------------

# Usage: rev1_logic.sh OUT PLATFORM_DIR
# Writes OUT/rev1_logic.json (Yosys) and OUT/rev1_logic.tcl, the cell
# list that flow/rev1_eco.tcl builds into the database.

set -eu
out=$1
platform=$2
python=${PYTHON_EXE:-python3}
lib=$platform/lib/NLDM
mkdir -p "$out"

# The synthesis libraries, LVT at SS, and its don't-use list
liberty=""
for group in AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz \
             OA_LVT_SS_nldm_211120.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz; do
  liberty="$liberty -liberty $lib/asap7sc7p5t_$group"
done
dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFF*"

yosys -q -l "$out/rev1_logic.log" -p "
  read_liberty -lib $lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
  read_verilog eco/rev1_logic.v
  synth -top rev1_logic -flatten -noabc
  abc -script /opt/orfs/flow/scripts/abc_speed.script $liberty $dont_use -D 300
  opt_clean -purge
  stat $liberty
  write_json $out/rev1_logic.json
  write_verilog -noattr $out/rev1_logic.v
"

"$python" flow/eco_cells.py "$out/rev1_logic.json" rev1_logic > "$out/rev1_logic.tcl"
