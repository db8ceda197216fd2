#!/usr/bin/env bash
set -u

out=${1:?usage: planted.sh BUILD_DIR VECTOR_DIR}
vectors=${2:?usage: planted.sh BUILD_DIR VECTOR_DIR}
rm -rf "$out"
mkdir -p "$out"

# Each bug is planted in a copy of one file, and the testbench must stop on
# an error of its own. file@expression@what the bug does
bugs=(
  "rtl/slice/sched_engine.sv@s/D_A:        half = ACC_BITS'(1) << 24;/D_A:        half = ACC_BITS'(1) << 23;/@a' rounded at the wrong bit"
  "rtl/slice/plane_sched.sv@s/= time_base + (/= time_base + DIST_BITS'(negative) + (/@transmit time rounded up where the root is subtracted"
  "rtl/slice/plane_sched.sv@s/assign segment_index = {stream_plane, /assign segment_index = {1'b0, /@plane 0 segments sent for plane 1"
  "rtl/slice/plane_sched.sv@s/assign push = emit \&\& \&tx_ready;/assign push = emit \&\& |tx_ready;/@writes when any transmit FIFO has room"
  "rtl/slice/sched_preset.sv@s/assign activate = sequence_start \&\& pending_before;/assign activate = sequence_start \&\& (pending_before || commit_write);/@commit applies in the clock of the header"
  "rtl/slice/sched_preset.sv@s/assign locked = commit_pending || pending_before || reload_wait || reloading;/assign locked = commit_pending || pending_before || reload_wait;/@shadow writable during the reload"
  "rtl/slice/sched_engine.sv@s/first <= value\[43\] ^ step\[33\];/first <= step[33];/@no depth on the near side of the source plane"
  "rtl/slice/line_setup.sv@s/ + 41'(acc\[35\]);/;/@transmit projection truncated instead of rounded"
  "rtl/slice/walker_setup.sv@s/words\[word_write\] <= {dq0, q0};/words[word_write] <= {5'b0, dq0[35:0], 5'b0, q0[35:0]};/@receive Q0 and dQ0 cut to 36 bits"
  "rtl/slice/plane_sched.sv@s/transmit_words\[result_index\] <=/transmit_words[{result_index[0], result_index[2:1]}] <=/@transmit store written at {lane[0], context, lane[1]}"
)

# The make target passes the testbench's source list.
sources=${SCHED_SOURCES:?SCHED_SOURCES must list the testbench sources}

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
  for source in $sources; do
    if [ "$source" = "$file" ]; then list="$list $dir/$file"; else list="$list $source"; fi
  done
  if ! verilator --binary --timing --timescale 1ns/1ps -j 2 --top-module sched_tb \
       sim/sched/lint.vlt -Mdir "$dir/obj" -o sched_tb \
       -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" $list > "$dir/build.log" 2>&1; then
    echo "bug $index ($label): the copy did not build"
    return 1
  fi
  timeout 300 "$dir/obj/sched_tb" +vectors="$vectors" +stop_on_error > "$dir/test.log" 2>&1
  if grep -q '^PASS$' "$dir/test.log"; then
    echo "bug $index ($label): NOT caught"
    return 1
  fi
  if ! grep -q '^ERROR' "$dir/test.log"; then
    echo "bug $index ($label): the testbench stopped without an error of its own"
    tail -n 5 "$dir/test.log"
    return 1
  fi
  echo "bug $index ($label): caught, first error: $(grep -m1 '^ERROR' "$dir/test.log")"
}

# Two builds at a time, each with two jobs.
status=0
pids=()
for index in "${!bugs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge 2 ]; do sleep 1; done
  run_bug "$index" > "$out/result_$index.txt" 2>&1 &
  pids+=($!)
done
for index in "${!bugs[@]}"; do
  wait "${pids[$index]}" || status=1
  cat "$out/result_$index.txt"
done
exit $status
