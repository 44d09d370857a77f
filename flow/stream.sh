#!/bin/bash
# Streams a level's final DEF to GDS with the kit's layer map: stream.sh LEVEL FOLDER "GDS FILES"
set -o pipefail
level=$1
folder=$2
cells=$3
mkdir -p $folder/logs

# The kit's memory GDS leaves these leaf cells empty on purpose.
export GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)'
klayout -zz -rd design_name=$level -rd in_def=$folder/final.def -rd in_files="$cells" \
  -rd seal_file="" -rd out_file=$folder/final.gds -rd tech_file=$folder/klayout.lyt \
  -rd layer_map=$FLOW_HOME/platforms/ihp-sg13g2/sg13g2.map \
  -r $FLOW_HOME/util/def2stream.py > $folder/logs/stream.log 2>&1
status=$?
if [ $status -ne 0 ] || grep -q '^\[ERROR\]\|^ERROR' $folder/logs/stream.log; then
  tail -n 20 $folder/logs/stream.log
  exit 1
fi
# A level's own fill, drawn in the GDS alone
if [ -f flow/$level/gds_fill.py ]; then
  $PYTHON_EXE flow/$level/gds_fill.py $folder/final.gds $level > $folder/logs/gds_fill.log 2>&1 || {
    tail -n 20 $folder/logs/gds_fill.log
    exit 1
  }
fi
echo "$level stream done"
