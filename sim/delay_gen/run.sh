#!/usr/bin/env bash
# usage: sim/delay_gen/run.sh SIMULATOR "PLUSARGS" VECTOR_ROOT [LOG_NAME]
set -uo pipefail

sim=$1
plusargs=$2
root=$3
log_name=${4:-sim.log}

dirs=$(find "$root" -name params.txt -printf '%h\n' | sort)
if [ -z "$dirs" ]; then
  echo "no vectors under $root"
  exit 1
fi

passed=0
failed=0
for dir in $dirs; do
  log=$dir/$log_name
  # shellcheck disable=SC2086
  if "$sim" +vectors="$dir" $plusargs >"$log" 2>&1 && grep -q '^PASS' "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "FAIL $dir"
    grep -E 'MISMATCH|STEP|SLOT|CONTROL|RATE|EMPTY|Fatal|quads|pair' "$log" | head -n 6
  fi
done
logs=$(printf "%s/$log_name " $dirs)
# shellcheck disable=SC2086
quads=$(cat $logs | sed -n 's/.*quads \([0-9]*\) compared.*/\1/p' | awk '{ sum += $1 } END { print sum + 0 }')
# shellcheck disable=SC2086
pairs=$(cat $logs | sed -n 's/^pairs \([0-9]*\) checked.*/\1/p' | awk '{ sum += $1 } END { print sum + 0 }')
# shellcheck disable=SC2086
steps=$(cat $logs | sed -n 's/^pair steps \([0-9]*\) checked.*/\1/p' | awk '{ sum += $1 } END { print sum + 0 }')
summary="$quads quads"
[ "$pairs" -gt 0 ] && summary="$summary and $pairs pairs"
[ "$steps" -gt 0 ] && summary="$summary and $steps pair steps"
echo "$(basename "$sim") $plusargs under $root: $passed runs passed, $failed failed; $summary checked"
[ "$failed" -eq 0 ]
