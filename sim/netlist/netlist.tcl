yosys -import

# The top module is renamed, so that a wrapper of the same name can carry the
# nets that the top-level testbench reads inside the design. Tcl has its own
# rename and cd, so those two go through the yosys command.
read_json $::env(NETLIST_JSON)
yosys rename zapateado_top zapateado_netlist
yosys cd zapateado_netlist

# PROBES
proc probe {port net width} {
  add -output $port $width
  connect -set $port $net
}

foreach net {clk_core clk_mem clk_link_word pll_locked board_reset_n
             rst_core_n rst_mem_n rst_host_n rst_link_n
             slice.capture_busy slice.push_busy slice.link_fifo.write_take} {
  probe probe_[string map {. _} $net] $net 1
}
probe probe_slice_sram_write slice.sram_write 16
probe probe_sram_beamformer {slice.control.current[476]} 1

# Pad release registers of the SDRAM data and the bridge bus
add -output probe_sdram_release 32
for {set i 0} {$i < 32} {incr i} {
  connect -set "probe_sdram_release\[$i\]" "g_sdram_dq\[$i\].release_pin"
}
add -output probe_usb_release 36
for {set i 0} {$i < 36} {incr i} {
  connect -set "probe_usb_release\[$i\]" "g_usb_bus\[$i\].release_pin"
}

yosys cd
write_verilog -noattr $::env(NETLIST_VERILOG)
