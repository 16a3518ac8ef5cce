#!/usr/bin/env bash
# Run record of a routed level: a layout picture and an excerpt of the
# stage, timing and router reports, in runs/
# usage: backend_record.sh LEVEL
set -euo pipefail
level=$1
build=build/$level
reports=$build/reports
record=runs/${level}_route.txt
lef_dir=$FLOW_HOME/platforms/asap7/lef

final=6_final
[ -f flow/$level/fix.tcl ] && final=7_fix
[ -f flow/$level/trim.tcl ] && final=8_trim
mkdir -p runs
"${PYTHON_EXE:-python3}" flow/common/backend_image.py $build/$final.def runs/${level}_route.png 300 \
  $lef_dir/asap7_tech_1x_201209.lef $lef_dir/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef \
  $lef_dir/fakeram_256x128.lef > /dev/null 2>&1

figures() {
  awk -v stage="$1" '
    /^setup wns/ { gsub(/,/, ""); setup_wns = $3; setup_tns = $6 }
    /^hold wns/ { gsub(/,/, ""); hold_wns = $3; hold_tns = $6 }
    END { printf "%-22s %9s %9s %9s %9s\n", stage, setup_wns, setup_tns, hold_wns, hold_tns }' "$2"
}

path_lines() {
  awk -v type="$2" '
    /^Startpoint:/ { start = $0 }
    /^Endpoint:/ { end = $0 }
    $0 ~ "Path Type: " type { found = 1 }
    found && /slack \(/ { print start; print end; print "  " $0; exit }' "$1"
}

{
  echo "$level after routing (written by flow/common/backend_record.sh from the stage reports)"
  echo
  printf "%-22s %9s %9s %9s %9s\n" "stage (ps)" "setup wns" "setup tns" "hold wns" "hold tns"
  for stage in cts route_global route_repaired finish_extracted finish_repaired finish_vt fix \
               final_slow final_fast final_typical; do
    [ -f $reports/$stage.txt ] && figures $stage $reports/$stage.txt
  done
  echo
  echo "cts, route_global and route_repaired: slow and fast corners on estimated parasitics."
  echo "finish_*: both corners on the router's extracted wires. final_*: one corner a session,"
  echo "extracted afresh from the final database, as sign-off times it."
  echo
  for summary in route_summary finish_summary fix_summary; do
    if [ -f $reports/$summary.txt ]; then cat $reports/$summary.txt; fi
  done
  echo
  echo "Clock tree at each corner, final database"
  for corner in slow fast typical; do
    grep -E "^(clock slew|$corner clock)" $reports/final_$corner.txt | sed "s/^clock slew/$corner clock slew/"
  done
  echo
  echo "Worst setup path, slow corner"
  path_lines $reports/final_slow.txt max
  echo "Worst hold path, fast corner"
  path_lines $reports/final_fast.txt min
} > $record
echo "record: $record and runs/${level}_route.png written"
