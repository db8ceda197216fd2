#!/usr/bin/env bash
set -u

out=${1:?usage: planted.sh BUILD_DIR}
rm -rf "$out"
mkdir -p "$out"

rtl=rtl/slice/host_bridge.sv

# expression@what the bug does
bugs=(
  "s/whole_in_q <= usb_be_in == 4'hF;/whole_in_q <= 1'b1;/@byte enables ignored"
  "s/if (rx_whole \&\& rx_word\[31:24\] == COMMAND_MARK \&\& rx_word\[23:16\] == OP_READ)/if (rx_word[31:24] == COMMAND_MARK \&\& rx_word[23:16] == OP_READ)/@a read with an enable clear is carried out"
  "s/if (rx_ready \&\& rx_whole) begin/if (rx_ready) begin/@a data word with an enable clear is written"
  "s/end else if (rx_ready \&\& request_errors != 8'hFF)/end else if (1'b0)/@a dropped data word is not counted"
  "s/assign rx_allowed    = rx_space \&\& core_running;/assign rx_allowed    = rx_space;/@words read while the core is in reset"
  "s/if (rx_allowed \&\& !(usb_rd_n/if (rx_space \&\& !(usb_rd_n/@a read burst runs on into a core reset"
)

others="sim/models/usb_bridge.sv rtl/slice/reg_ctrl.sv rtl/slice/reset_sync.sv rtl/slice/cdc_sync.sv
        rtl/slice/cdc_handshake.sv rtl/slice/cdc_fifo.sv rtl/wrappers/slice_sram_dp.sv
        rtl/wrappers/slice_sram_1r1w_2c.sv rtl/wrappers/slice_clock_gate.sv"

# Lint warnings are not fatal here, because some bugs leave a signal unused.
status=0
for index in "${!bugs[@]}"; do
  IFS='@' read -r expression label <<<"${bugs[$index]}"
  dir=$out/$index
  mkdir -p "$dir"
  sed -e "$expression" "$rtl" > "$dir/host_bridge.sv"
  if cmp -s "$rtl" "$dir/host_bridge.sv"; then
    echo "bug $index ($label): the expression changed nothing"
    status=1
    continue
  fi
  if ! verilator --binary --timing -j 4 -Wall -Wno-fatal +define+SLICE_CDC_JITTER \
       --top-module tb_host -Mdir "$dir/obj" -o tb sim/host/tb_host.sv "$dir/host_bridge.sv" \
       $others > "$dir/build.log" 2>&1; then
    echo "bug $index ($label): the copy did not build"
    status=1
    continue
  fi
  timeout 300 "$dir/obj/tb" +seed=1 > "$dir/test.log" 2>&1
  if grep -q '^PASS' "$dir/test.log"; then
    echo "bug $index ($label): NOT caught"
    status=1
    continue
  fi
  echo "bug $index ($label): caught, first error: $(grep -m1 -E '^ERROR|FAIL' "$dir/test.log")"
done
exit $status
