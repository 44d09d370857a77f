#!/bin/sh
# Builds the testbench with Verilator and runs it: [PERIOD_NS=8.0] [TB_WORK=build/tb] tb/run.sh ['+test=NAME ...' ...]
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out=$(realpath -m "${TB_WORK:-$root/build/tb}")
period=${PERIOD_NS:-8.000}
shown=$(printf '%.3f' "$period" 2> /dev/null) || { echo "FAIL bench: period $period is not a number"; exit 1; }
cd "$root"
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
  { grep -E '%Error' "$out/build.log" | head -20; echo "FAIL bench: Verilator could not build the testbench, see $out/build.log"; exit 1; }

# One run for each argument, or for each plusargs entry of the bench
newline='
'
if [ $# -eq 0 ]; then
  runs=$(design "d['bench']['plusargs']" "$newline")
else
  runs=$(printf '%s\n' "$@")
fi

# A run that hangs outside simulated time is stopped at the bench's budget
budget=$(design "[str(d['bench']['seconds'])]")

status=0
count=0
failed=0
total=0
while read -r plusargs; do
  [ -n "$plusargs" ] || continue
  name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
  start=$(date +%s.%N)
  exit_status=0
  # shellcheck disable=SC2086
  timeout "$budget" "$out/obj/sif_tb" $plusargs +period_ns="$period" > "$out/$name.log" 2>&1 || exit_status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  verdict=$(grep -E '^BENCH FAIL' "$out/$name.log" | head -1)
  verdict=${verdict:-$(grep -E '^BENCH PASS' "$out/$name.log" | tail -1)}
  [ "$exit_status" = 124 ] && verdict="time-out after $budget s"
  [ "$exit_status" != 0 ] && [ "$verdict" = "BENCH PASS" ] && verdict="exit $exit_status after BENCH PASS"
  [ "$verdict" = "BENCH PASS" ] && ! grep -q "clk period $shown ns" "$out/$name.log" && verdict="not run at $shown ns"
  printf '%-24s %6.2f s  %s\n' "$name" "$seconds" "${verdict:-no verdict}"
  count=$((count + 1))
  case $verdict in "BENCH PASS") ;; *) status=1; failed=$((failed + 1)) ;; esac
done <<RUNS
$runs
RUNS
printf '%-24s %6.2f s\n' "all runs" "$total"

if [ $count -eq 0 ]; then
  echo "FAIL bench: no runs given"
  exit 1
fi
if [ $status -ne 0 ]; then
  echo "FAIL bench: $failed of $count runs failed with clk at $shown ns, logs in $out"
  exit 1
fi
echo "PASS bench: $count runs with clk at $shown ns"
