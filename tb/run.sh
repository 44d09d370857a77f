#!/bin/sh
# Builds the testbench with Verilator and runs it: tb/run.sh ['+test=NAME ...' ...]
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/tb
mkdir -p "$out"
tb/kit_cells.sh "$out/sg13g2_slgcp_1.v"

design() {
  python3 -c "import json, sys; d = json.load(open('design.json')); print(sys.argv[2].join(eval(sys.argv[1])))" "$1" "${2:- }"
}

# The SRAM models are the bench's own, with fault hooks, as signoff names them
verilator --binary --timing -Wno-fatal --top-module sif_tb \
  -Mdir "$out/obj" -o sif_tb -j 4 \
  tb/sif_tb_sram_2p.sv tb/sif_tb_sram_1p.sv \
  "$out/sg13g2_slgcp_1.v" \
  $(design "d['files']") $(design "d['bench']['files']") > "$out/build.log" 2>&1 ||
  { grep -E '%Error' "$out/build.log" | head -20; exit 1; }

# One run for each argument, or for each plusargs entry of the bench
newline='
'
if [ $# -eq 0 ]; then
  runs=$(design "d['bench']['plusargs']" "$newline")
else
  runs=$(printf '%s\n' "$@")
fi

status=0
total=0
while read -r plusargs; do
  name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/sif_tb" $plusargs +period_ns=8.695 > "$out/$name.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  verdict=$(grep -E '^BENCH FAIL' "$out/$name.log" | head -1)
  verdict=${verdict:-$(grep -E '^BENCH PASS' "$out/$name.log" | tail -1)}
  printf '%-24s %6.2f s  %s\n' "$name" "$seconds" "${verdict:-no verdict}"
  case $verdict in "BENCH PASS") ;; *) status=1 ;; esac
done <<RUNS
$runs
RUNS
printf '%-24s %6.2f s\n' "all runs" "$total"
exit $status
