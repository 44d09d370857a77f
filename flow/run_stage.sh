#!/bin/bash
# Runs one flow stage with its log and run time: run_stage.sh LEVEL STAGE TOOL SCRIPT [INPUT]
set -o pipefail
level=$1
stage=$2
tool=$3
script=$4
export LEVEL=$level OUT=build/$level INPUT=${5:-} TMPDIR=/tmp
mkdir -p build/$level/logs
log=build/$level/logs/$stage.log
start=$(date +%s)
echo "$level $stage"
case $tool in
  yosys) yosys -c "$script" > "$log" 2>&1 ;;
  openroad) openroad -no_init -no_splash -exit "$script" > "$log" 2>&1 ;;
esac
status=$?
seconds=$(( $(date +%s) - start ))
printf '%s %d s\n' "$stage" "$seconds" > build/$level/logs/$stage.time
if [ $status -ne 0 ] || grep -q '^\[ERROR\|^Error:\|^ERROR:' "$log"; then
  tail -n 20 "$log"
  echo "$level $stage failed after $seconds s, see $log"
  exit 1
fi
echo "$level $stage done in $seconds s"
