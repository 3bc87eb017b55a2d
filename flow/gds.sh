#!/bin/sh
set -e
build_dir=${BUILD_DIR:-build/flow}
platform_dir=$FLOW_HOME/platforms/asap7
lef_dir=$platform_dir/lef

# technology file whose LEF paths count from the DEF's folder
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py \
    --template $platform_dir/KLayout/asap7.lyt \
    --output $build_dir/klayout.lyt \
    --lef-files $lef_dir/asap7_tech_1x_201209.lef \
        $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
        $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
        $lef_dir/fakeram_256x64.lef $lef_dir/fakeram_256x128.lef $lef_dir/fakeregfile_128x64.lef \
    --reference-dir $build_dir

# the kit has no layout of the macros, which stay empty cells
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=precoder_node \
    -rd in_def=$build_dir/final.def \
    -rd in_files="$platform_dir/gds/asap7sc7p5t_28_L_220121a.gds $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds" \
    -rd seal_file= -rd layer_map= \
    -rd out_file=$build_dir/final_partial.gds \
    -rd tech_file=$build_dir/klayout.lyt \
    -r $FLOW_HOME/util/def2stream.py
mv $build_dir/final_partial.gds $build_dir/final.gds
