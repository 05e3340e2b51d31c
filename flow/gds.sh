#!/bin/bash
# GDS of the final DEF with the kit's cell layouts, by the flow's KLayout scripts where they lie
set -euo pipefail
stage_dir=$1
platform=$FLOW_HOME/platforms/asap7

# the fakeram macros have no layout in the kit, so their cells stay empty
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$stage_dir/klayout.lyt" \
  --lef-files "$platform/lef/asap7_tech_1x_201209.lef" \
    "$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef" \
    "$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
    "$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef" \
    "$platform/lef/fakeram7_256x256.lef" \
    "$platform/lef/fakeram_256x64.lef" \
  --reference-dir "$stage_dir"

export GDS_ALLOW_EMPTY="fakeram.*"

klayout -zz -rd design_name=tomball_snd \
  -rd in_def="$stage_dir/final.def" \
  -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds" \
  -rd seal_file="" \
  -rd out_file="$stage_dir/final.gds" \
  -rd tech_file="$stage_dir/klayout.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
