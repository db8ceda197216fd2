#!/usr/bin/env bash
# usage: UNIT_SOURCES="..." sim/delay_gen/planted.sh BUILD_DIR UNIT_VECTOR_ROOT
set -u

out=$1
unit_vectors=$2
rm -rf "$out"
mkdir -p "$out"

if [ -z "${UNIT_SOURCES:-}" ]; then
  echo "UNIT_SOURCES must list the testbench sources"
  exit 1
fi

# Each bug is planted in a copy of one file, and its testbench must report
# a mismatch. file@expression@what the bug does
bugs=(
  "rtl/slice/delay_gen.sv@s/TAU_BITS'(emit_d\[lane\]);/TAU_BITS'(emit_d[lane]) + TAU_BITS'(1);/@receive distance one step long"
  "rtl/slice/apod_gen.sv@s/remaining == 9'd1)/remaining == 9'd2)/@apodization segment one depth short"
  "rtl/slice/root_unit.sv@s/ ^ {(WIDTH-2){subtract}}, 2'b11};/ ^ {(WIDTH-2){subtract}}, 2'b01};/@root operand two low"
  "rtl/slice/root_walker.sv@s/assign radicand = q_next\[Q_BITS-1\] ? '0/assign radicand = q_next[Q_BITS-2] ? '0/@sign of Q taken from bit 39"
  "rtl/slice/root_walker.sv@s/^      if (enable) begin$/      if (1'b1) begin/@rings step while the root FIFO is full"
  "rtl/slice/root_walker.sv@s/start_wait <= pair_start;/start_wait <= 1'b0;/@first quad one clock after pair_start"
  "rtl/slice/root_walker.sv@s/assign walker_empty = fifo_empty \&\& open_pairs != '0;/assign walker_empty = fifo_empty;/@walker_empty outside pairs"
  "rtl/slice/delay_gen.sv@s/assign hold = !tx_pop;/assign hold = !rx_ready;/@root quad popped without its transmit quad"
  "rtl/slice/root_walker.sv@s/ring0_delay <= {root\[0\], ring0_delay\[3:1\]};/ring0_delay <= {root[0], root[0], ring0_delay[3:2]};/@ring 0's roots wait three clocks"
  "rtl/slice/root_unit.sv@s/{18{!remainder_next\[2\*s-1\]\[REST_BITS-1\]}}/{18{remainder_next[2*s-1][REST_BITS-1]}}/@registered operand flipped on the wrong sign"
  "rtl/slice/root_walker.sv@s/q\[0\] + Q_BITS'(\$signed(dq\[0\]))/q[0] + Q_BITS'(dq[0])/@dQ not sign-extended into Q"
)

run_bug() {
  index=$1
  IFS='@' read -r file expression label <<<"${bugs[$index]}"
  dir=$out/$index
  mkdir -p "$dir/$(dirname "$file")"
  sed -e "$expression" "$file" > "$dir/$file"
  if cmp -s "$file" "$dir/$file"; then
    echo "bug $index ($label): the expression changed nothing in $file"
    return 1
  fi
  list=""
  for source in $UNIT_SOURCES; do
    if [ "$source" = "$file" ]; then list="$list $dir/$file"; else list="$list $source"; fi
  done
  # shellcheck disable=SC2086
  if ! verilator --binary -j 2 -Wno-fatal -Wno-UNUSEDPARAM --top-module tb_delay_gen \
       --timescale 1ns/1ps +define+SLICE_CDC_JITTER -Mdir "$dir/obj" -o tb $list \
       > "$dir/build.log" 2>&1; then
    echo "bug $index ($label): the copy did not build"
    return 1
  fi
  # The unit runs with stalls on a committed channel and on random lines that
  # reach the top of the root's range, at 2.37 times the core clock. The
  # transmit stream is the slower side, so its FIFO runs dry.
  cp -r "$unit_vectors" "$dir/vectors"
  timeout 300 sim/delay_gen/run.sh "$dir/obj/tb" "+ratio=2.37 +stall=60 +tx_stall=75" "$dir/vectors" \
    > "$dir/test.log" 2>&1
  if grep -qE '^PASS|, 0 failed;' "$dir/test.log"; then
    echo "bug $index ($label): NOT caught"
    return 1
  fi
  first='^(MISMATCH|STEP|SLOT|CONTROL|RATE)|no quad for|time-out|asserted in reset'
  if ! grep -qE "$first" "$dir/test.log"; then
    echo "bug $index ($label): the testbench stopped without a comparison failure"
    tail -n 5 "$dir/test.log"
    return 1
  fi
  echo "bug $index ($label): caught, $(grep -m1 -E "$first" "$dir/test.log" | cut -c1-90)"
}

# Two builds at a time, each with two jobs.
pids=()
for index in "${!bugs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge 2 ]; do sleep 1; done
  run_bug "$index" > "$out/result_$index.txt" 2>&1 &
  pids+=($!)
done
status=0
for index in "${!pids[@]}"; do
  wait "${pids[$index]}" || status=1
  cat "$out/result_$index.txt"
done
caught=$(grep -c ': caught' "$out"/result_*.txt | awk -F: '{ sum += $2 } END { print sum }')
echo "$caught of ${#bugs[@]} planted bugs caught"
exit $status
