#!/usr/bin/env bash
set -u

out=${1:?usage: planted.sh BUILD_DIR}
rm -rf "$out"
mkdir -p "$out"

# file, expression, what the bug does
bridge=rtl/slice/speed_bridge.sv
receiver=rtl/slice/link_rx.sv
bugs=(
  "$bridge|s/sram_bank    <= sample\[1:0\];/sram_bank    <= sample[2:1];/|wrong bank"
  "$bridge|s/else if (owner_free)  *admit = 1'b1;/else admit = 1'b1;/|admits without the SRAM"
  "$bridge|s/if (!accept) need_start <= 1'b1;/if (1'b0) need_start <= 1'b1;/|no wait for a sequence start after the accept bit is set"
  "$bridge|s/if ((admit .. refuse) \&\& entry_sequence_start)/if (admit \&\& entry_sequence_start)/|a refused sequence start does not end the wait"
  "$bridge|s/if (owner_free \&\& admissible)  *admit = 1'b1;/if (owner_free \&\& length_match) admit = 1'b1;/|a waiting header ignores the accept bit"
  "$receiver|s/illegal_run != 2'd0) lose = 1'b1;/illegal_run == 2'd3) lose = 1'b1;/|ignores illegal periods"
  "$receiver|s/32'h04C1_1DB7/32'h04C1_1DB5/|wrong CRC polynomial"
  "$bridge|s/if (lose \&\& state == WAIT_OWNER) refuse = 1'b1;/if (1'b0) refuse = 1'b1;/|a loss flushes a waiting header without a refusal"
  "$bridge|s/loss         <= lose \&\& !refuse .. loss_delayed;/loss         <= lose;/|a loss in the clock of the refusal it causes"
  "$receiver|s/(period_header ? record_state != IDLE : !period_normal)/(period_header ? 1'b0 : !period_normal)/|a header pattern where a sample is due counts as legal"
  "$bridge|s/expired    <= age >= TIME_BITS'(WAIT_CLOCKS - 1);/expired    <= age >= TIME_BITS'(WAIT_CLOCKS + 39);/|a waiting header refused 0.8 us late"
  "$receiver|s/    .d     (time_gray),/    .d     (10'd0),/|headers stamped with no arrival time"
  "$receiver|s/else if (align_state == TRAINED \&\& loss_in_entry)   loss_queued <= 1'b1;/else if (1'b0) loss_queued <= 1'b1;/|a loss overtakes the end of the failed record that declared it"
  "$receiver|s/(!lose .. loss_in_entry)/(!lose)/|the failed record that declares a loss sends no end entry"
  "$bridge|s/loss_taken <= entry_read \&\& entry_kind == KIND_END \&\& entry_loss;/loss_taken <= 1'b0;/|a loss in an end entry is never taken"
  "$bridge|s/record_loss     <= entry_kind == KIND_END \&\& entry_loss;/record_loss     <= 1'b0;/|the end of the failed record that declares the loss does not say so"
)

sources="rtl/slice/slice_pkg.sv rtl/slice/cdc_sync.sv rtl/slice/reset_sync.sv rtl/slice/cdc_fifo.sv
         rtl/wrappers/slice_sram_1r1w_2c.sv rtl/slice/link_rx.sv rtl/slice/speed_bridge.sv
         fpga/link_phy.sv sim/ecp5/ILVDS.sv sim/ecp5/ECLKSYNCB.sv sim/ecp5/CLKDIVF.sv
         sim/ecp5/DELAYF.sv sim/ecp5/IDDRX2F.sv sim/models/link_tx.sv sim/link/link_tb.sv"

run_bug() {
  index=$1
  IFS='|' read -r file expression label <<<"${bugs[$index]}"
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
  if ! verilator --binary --timing --sched-zero-delay --timescale 1ns/1ps -j 0 \
       --top-module link_tb sim/link/lint.vlt -Mdir "$dir/obj" -o link_tb \
       -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" $list > "$dir/build.log" 2>&1; then
    echo "bug $index ($label): the copy did not build"
    return 1
  fi
  "$dir/obj/link_tb" +length=64 +long=384 +limit_us=3000 > "$dir/test.log" 2>&1
  if grep -q '^link_tb PASSED' "$dir/test.log"; then
    echo "bug $index ($label): NOT caught"
    return 1
  fi
  echo "bug $index ($label): caught, first error: $(grep -m1 -E '^ERROR|time-out' "$dir/test.log")"
}

# Each Verilator build takes every core it can, so only a few run at once.
jobs=${PLANTED_JOBS:-2}
for index in "${!bugs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
  ( run_bug "$index"; echo $? > "$out/status_$index" ) > "$out/result_$index.txt" 2>&1 &
done
wait

status=0
for index in "${!bugs[@]}"; do
  cat "$out/result_$index.txt"
  [ "$(cat "$out/status_$index" 2>/dev/null)" = 0 ] || status=1
done
exit $status
