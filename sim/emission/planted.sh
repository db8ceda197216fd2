#!/usr/bin/env bash
set -u

out=${1:?usage: planted.sh BUILD_DIR}
rm -rf "$out"
mkdir -p "$out"

rtl=rtl/slice/emission_ctrl.sv

# Each bug is planted in a copy of the controller. It is caught when the testbench reports
# errors that the unchanged controller does not. expression@what the bug does
bugs=(
  "/function automatic control_t take_loss/a\\    c.sram_beamformer = 1'b0;@a loss frees the SRAM while the beamformer owns it"
  "s/c.push_busy   = 1'b1;/c.push_busy   = 1'b0;/@a push counts as finished at its start"
  "s/flags = c.flags | c.carry;/flags = c.flags;/@flags of dropped frames are not carried"
  "s/c.first         = start ? counter : counter - {20'd0, index};/c.first         = counter;/@a frame without its start takes the header counter as its first"
  "s/        c.switch_pending = 1'b1;/        c.switch_sets = 1'b1;/@the active set switches while the beamformer runs"
  "s/if (!c.open || start || /if (!c.open || (start \\&\\& counter != c.first) || /@a sequence start with the open frame's counter joins it"
  "s/    if (c.record == RECORD_BEAMFORMING) begin/    if (1'b0) begin/@a close does not wait for its last record"
  "/function automatic control_t close_effect/,/endfunction/s/c.first_pending = 1'b1;/c.first_pending = c.first_pending;/@a close does not arm the first write"
  "s/counter != c.previous + 24'd1/counter != c.previous/@every header sets the counter-gap flag"
  "s/ || (counter - c.first) >= {19'd0, sources}//@frames open only at a sequence start"
  "s/(c.dropped > 32'hFFFF) ? 16'hFFFF : c.dropped\\[15:0\\]/c.dropped[15:0]/@the drop count in the status wraps"
  "s/^    return request_close(c);/    return c;/@a loss does not close the open frame"
  "s/if (push_done)/if (push_done \\&\\& !header_valid)/@a push finish in a header clock is lost"
  "s/    if (crc_ok) begin/    if (1'b1) begin/@a record that failed its CRC is beamformed"
  "s/if (start \\&\\& commit) begin/if (commit) begin/@any header takes a pending commit"
  "s/    c.frame_dropped = 1'b1;/    c.frame_dropped = c.dropped != '1;/@no drop pulse once the drop count saturates"
  "s/c.last_seen \\&\\& c.record != RECORD_LANDING/c.last_seen \\&\\& c.record == RECORD_NONE/@the last record requests the close only when nothing is in flight"
  "s/        c.flags.loss   = 1'b1;/        c.flags.loss   = c.flags.loss;/@a failed record that declares the loss leaves its frame's loss flag clear"
  "s/      if (!c.loss_flagged)$/      if (1'b1)/@a loss declared by a frame's last record also flags the next frame"
)

build() {
  dir=$1
  source=$2
  verilator --binary --timing --timescale 1ns/1ps -j 2 --top-module emission_tb +incdir+sim/emission \
    -Mdir "$dir/obj" -o emission_tb -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    "$source" sim/emission/emission_tb.sv > "$dir/build.log" 2>&1
}

# The unchanged controller gives the errors that every bug is compared against.
mkdir -p "$out/baseline"
if ! build "$out/baseline" "$rtl"; then
  echo "the unchanged controller did not build"
  exit 1
fi
timeout 300 "$out/baseline/obj/emission_tb" > "$out/baseline/test.log" 2>&1
if ! grep -qE '^(PASS|FAIL)' "$out/baseline/test.log"; then
  echo "the run of the unchanged controller did not finish"
  exit 1
fi
grep '^ERROR' "$out/baseline/test.log" > "$out/baseline/errors.txt"

run_bug() {
  index=$1
  IFS='@' read -r expression label <<<"${bugs[$index]}"
  dir=$out/$index
  mkdir -p "$dir"
  sed -e "$expression" "$rtl" > "$dir/emission_ctrl.sv"
  if cmp -s "$rtl" "$dir/emission_ctrl.sv"; then
    echo "bug $index ($label): the expression changed nothing"
    return 1
  fi
  if ! build "$dir" "$dir/emission_ctrl.sv"; then
    echo "bug $index ($label): the copy did not build"
    return 1
  fi
  timeout 300 "$dir/obj/emission_tb" > "$dir/test.log" 2>&1
  if ! grep -qE '^(PASS|FAIL)' "$dir/test.log"; then
    echo "bug $index ($label): the run did not finish"
    tail -n 5 "$dir/test.log"
    return 1
  fi
  grep '^ERROR' "$dir/test.log" > "$dir/errors.txt"
  first=$(diff "$out/baseline/errors.txt" "$dir/errors.txt" | grep -m1 '^> ' | cut -c3-)
  if [ -z "$first" ]; then
    echo "bug $index ($label): NOT caught"
    return 1
  fi
  echo "bug $index ($label): caught, first new error: $first"
}

status=0
pids=()
for index in "${!bugs[@]}"; do
  run_bug "$index" > "$out/result_$index.txt" 2>&1 &
  pids+=($!)
done
for index in "${!bugs[@]}"; do
  wait "${pids[$index]}" || status=1
  cat "$out/result_$index.txt"
done
exit $status
