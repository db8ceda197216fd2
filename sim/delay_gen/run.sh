#!/usr/bin/env bash
# usage: sim/delay_gen/run.sh SIMULATOR "PLUSARGS" VECTOR_ROOT
set -uo pipefail

sim=$1
plusargs=$2
root=$3

dirs=$(find "$root" -name params.txt -printf '%h\n' | sort)
if [ -z "$dirs" ]; then
  echo "no vectors under $root"
  exit 1
fi

passed=0
failed=0
for dir in $dirs; do
  log=$dir/sim.log
  # shellcheck disable=SC2086
  if "$sim" +vectors="$dir" $plusargs >"$log" 2>&1 && grep -q '^PASS' "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "FAIL $dir"
    grep -E 'MISMATCH|STEP|SLOT|CONTROL|Fatal|quads|pair steps' "$log" | head -n 6
  fi
done
quads=$(cat $(printf '%s/sim.log ' $dirs) | sed -n 's/.*quads \([0-9]*\) compared.*/\1/p' \
  | awk '{ sum += $1 } END { print sum + 0 }')
steps=$(cat $(printf '%s/sim.log ' $dirs) | sed -n 's/^pair steps \([0-9]*\) checked.*/\1/p' \
  | awk '{ sum += $1 } END { print sum + 0 }')
echo "$(basename "$sim") under $root: $passed runs passed, $failed failed;" \
  "$quads quads and $steps pair steps checked"
[ "$failed" -eq 0 ]
