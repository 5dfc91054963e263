#!/bin/sh
# ------------------------------------------------------------------
# gds.sh : stream the final DEF with the cell layouts to GDS
# ------------------------------------------------------------------

# Usage: gds.sh BUILD FLOW_HOME
# The technology file that KLayout reads names the LEFs relative to
# the DEF's folder, so DEF, LEFs' technology file and the generated
# .lyt all sit in BUILD/gds.

set -eu
build=$1
flow_home=$2
platform=$flow_home/platforms/asap7
python=${PYTHON_EXE:-python3}
work=$build/gds

rm -rf "$work"
mkdir -p "$work"
cp "$build/6_final.def" "$work/6_final.def"
cp "$platform/lef/asap7_tech_1x_201209.lef" "$work/klayout_tech.lef"

"$python" "$flow_home/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$work/klayout.lyt" \
  --lef-files "$work/klayout_tech.lef" \
    "$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef" \
    "$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef" \
    "$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
    "$platform/lef/fakeram7_64x28.lef" \
    "$platform/lef/fakeram7_128x64.lef" \
  --reference-dir "$work"

# The SRAMs have an abstract only: their cells stay empty in the GDS
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
  -rd design_name=cfr \
  -rd in_def="$work/6_final.def" \
  -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds" \
  -rd seal_file="" \
  -rd out_file="$build/6_final.gds" \
  -rd tech_file="$work/klayout.lyt" \
  -rd layer_map="" \
  -r "$flow_home/util/def2stream.py"

test -s "$build/6_final.gds"
