#!/usr/bin/env bash
# usage: scripts/ooc.sh TOP OUT_DIR FREQ_MHZ|CLOCK=MHZ,... "SEEDS" FILE...
set -euo pipefail

if [ $# -lt 5 ]; then
  sed -n '2p' "$0"
  exit 2
fi
top=$1
out=$2
freq=$3
seeds=$4
shift 4

mkdir -p "$out"

# A list such as clk=67,clk_walker=133 gives each clock its own target
# through a pre-pack script, and each is then judged on its own.
clock_args=(--freq "$freq")
clocks=()
if [[ $freq == *=* ]]; then
  IFS=, read -r -a clocks <<<"$freq"
  : >"$out/clocks.py"
  for clock in "${clocks[@]}"; do
    echo "ctx.addClock(\"${clock%%=*}\", ${clock#*=})" >>"$out/clocks.py"
  done
  clock_args=(--pre-pack "$out/clocks.py")
fi

# SYNTHESIS
yosys -q -l "$out/yosys.log" -p "read_slang $*; hierarchy -check -top $top; \
  synth_ecp5 -nowidelut -top $top -json $out/$top.json; stat"

# PLACE AND ROUTE, ONE PROCESS PER SEED
pids=()
for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
    --pre-pack "$(dirname "$0")/flow/carry.py" \
    "${clock_args[@]}" --seed "$seed" --json "$out/$top.json" \
    --report "$out/report_$seed.json" -l "$out/pnr_$seed.log" -q \
    >"$out/pnr_$seed.stdout" 2>&1 &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done

# SUMMARY
# nextpnr exits non-zero below the target, and the figures are read from its
# log either way. A missing line counts as a failed run.
summary=$out/summary.txt
{
  echo "top $top, target $freq MHz"
  sed -n '/Printing statistics/h; //!H; ${x;p}' "$out/yosys.log" \
    | grep -E "^\s+[0-9]+ +(LUT4|TRELLIS_FF|MULT18X18D|CCU2C|TRELLIS_DPR16X4)$" \
    | awk '{print "yosys", $2, $1}'
  for seed in $seeds; do
    log=$out/pnr_$seed.log
    util=$(grep -E "Info:\s+(TRELLIS_COMB|TRELLIS_FF|MULT18X18D|TRELLIS_RAMW):" "$log" \
      | sed -E 's/Info:\s+//; s/\s+/ /g' | tr '\n' ';' || true)
    if [ ${#clocks[@]} -gt 0 ]; then
      line="seed $seed:"
      missed=0
      for clock in "${clocks[@]}"; do
        name=${clock%%=*}
        fmax=$(grep -E "Max frequency for clock +'$name'" "$log" | tail -n 1 \
          | sed -E 's/.*: ([0-9.]+) MHz.*/\1/' || true)
        if [ -z "$fmax" ]; then
          line="$line $name no timing report,"
          missed=1
        elif awk -v f="$fmax" -v t="${clock#*=}" 'BEGIN { exit !(f < t) }'; then
          line="$line $name fmax $fmax MHz below ${clock#*=},"
          missed=1
        else
          line="$line $name fmax $fmax MHz,"
        fi
      done
      [ -n "$util" ] || { line="$line no utilization report,"; missed=1; }
      echo "${line%,}; $util"
      [ $missed -eq 0 ] || status=1
      continue
    fi
    fmax=$(grep -E "Max frequency for clock" "$log" | tail -n 1 \
      | sed -E 's/.*: ([0-9.]+) MHz.*/\1/' || true)
    if [ -z "$fmax" ] || [ -z "$util" ]; then
      echo "seed $seed: no timing or utilization report"
      status=1
    elif awk -v f="$fmax" -v t="$freq" 'BEGIN { exit !(f < t) }'; then
      echo "seed $seed: fmax $fmax MHz, below the target; $util"
      status=1
    else
      echo "seed $seed: fmax $fmax MHz; $util"
    fi
  done
} >"$summary"
cat "$summary"
exit $status
