LINK_DIR := $(BUILD)/link

LINK_RTL := rtl/slice/slice_pkg.sv rtl/slice/cdc_sync.sv rtl/slice/reset_sync.sv \
            rtl/slice/cdc_fifo.sv rtl/wrappers/slice_sram_1r1w_2c.sv \
            rtl/slice/link_rx.sv rtl/slice/speed_bridge.sv
LINK_ECP5 := sim/ecp5/ILVDS.sv sim/ecp5/ECLKSYNCB.sv sim/ecp5/CLKDIVF.sv \
             sim/ecp5/DELAYF.sv sim/ecp5/IDDRX2F.sv
LINK_SIM := $(LINK_RTL) fpga/link_phy.sv $(LINK_ECP5) sim/models/link_tx.sv sim/link/link_tb.sv

# The testbench computes its delays at run time, some of them zero.
LINK_VERILATOR := verilator --binary --timing --sched-zero-delay --timescale 1ns/1ps \
                  -j 0 --top-module link_tb sim/link/lint.vlt

.PHONY: lint-link test-link test-link-x test-link-cells test-link-return link-full link-planted \
        link-timing

# LINT
lint-link:
	@mkdir -p $(LINK_DIR)
	verilator --lint-only -Wall --top-module link_rx rtl/slice/cdc_sync.sv rtl/slice/link_rx.sv
	verilator --lint-only -Wall --top-module speed_bridge sim/link/lint.vlt \
	  rtl/slice/slice_pkg.sv rtl/slice/cdc_sync.sv rtl/slice/speed_bridge.sv
	verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module link_phy \
	  fpga/link_phy.sv $(LINK_ECP5)
	verilator --lint-only -Wall --timing --sched-zero-delay --top-module link_tx sim/models/link_tx.sv
	iverilog -g2012 -o $(LINK_DIR)/lint_rx.vvp -s link_rx rtl/slice/cdc_sync.sv rtl/slice/link_rx.sv
	iverilog -g2012 -o $(LINK_DIR)/lint_bridge.vvp -s speed_bridge \
	  rtl/slice/slice_pkg.sv rtl/slice/cdc_sync.sv rtl/slice/speed_bridge.sv
	iverilog -g2012 -o $(LINK_DIR)/lint_phy.vvp -s link_phy fpga/link_phy.sv $(LINK_ECP5)
	yosys -q -l $(LINK_DIR)/lint_yosys.log -p '$(LINK_YOSYS_LINT)'
	yosys -q -l $(LINK_DIR)/synth_phy.log -p '$(LINK_YOSYS_PHY)'

LINK_YOSYS_LINT := read_slang $(LINK_RTL) --top link_rx --top speed_bridge; hierarchy -check
LINK_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v
LINK_YOSYS_PHY := read_slang -v $(LINK_CELLS) -v sim/ecp5/ILVDS.sv --blackboxed-module ILVDS
LINK_YOSYS_PHY += fpga/link_phy.sv --top link_phy; hierarchy -check -top link_phy;
LINK_YOSYS_PHY += synth_ecp5 -top link_phy;
LINK_YOSYS_PHY += select -assert-count 9 t:IDDRX2F; select -assert-count 9 t:DELAYF;
LINK_YOSYS_PHY += select -assert-count 1 t:CLKDIVF; select -assert-count 1 t:ECLKSYNCB;
LINK_YOSYS_PHY += select -assert-count 10 t:TRELLIS_IO

# TESTBENCH
# CI builds without C++ optimisation, which halves the build and costs seconds
# of run time. The full-length run builds its own optimised copy. The build
# takes a lock because test-link and test-link-return share it and CI may run
# them side by side.
$(LINK_DIR)/obj/link_tb: $(LINK_SIM) sim/link/lint.vlt mk/link.mk
	@mkdir -p $(LINK_DIR)
	flock $(LINK_DIR)/obj.lock $(LINK_VERILATOR) -Mdir $(LINK_DIR)/obj -o link_tb \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" $(LINK_SIM) \
	  > $(LINK_DIR)/build.log 2>&1 || { tail -n 40 $(LINK_DIR)/build.log; exit 1; }

$(LINK_DIR)/full/link_tb: $(LINK_SIM) sim/link/lint.vlt mk/link.mk
	@mkdir -p $(LINK_DIR)
	$(LINK_VERILATOR) -Mdir $(LINK_DIR)/full -o link_tb $(LINK_SIM) \
	  > $(LINK_DIR)/build_full.log 2>&1 || { tail -n 40 $(LINK_DIR)/build_full.log; exit 1; }

test-link: $(LINK_DIR)/obj/link_tb
	$(LINK_DIR)/obj/link_tb +length=64 +long=384 +limit_us=3000 > $(LINK_DIR)/test.log 2>&1; \
	  status=$$?; tail -n 8 $(LINK_DIR)/test.log; [ $$status -eq 0 ]
	@grep -q '^link_tb PASSED' $(LINK_DIR)/test.log

# Clock stops with the clock block's gearing start after each return
test-link-return: $(LINK_DIR)/obj/link_tb
	$(LINK_DIR)/obj/link_tb +length=64 +clock_return +limit_us=3000 > $(LINK_DIR)/clock_return.log 2>&1; \
	  status=$$?; grep -E '^(ERROR|clock stopped|link_tb)' $(LINK_DIR)/clock_return.log | tail -n 60; \
	  [ $$status -eq 0 ]
	@grep -q '^link_tb PASSED' $(LINK_DIR)/clock_return.log

# Four-state run in Icarus: no unknown control output after any reset
test-link-x:
	@mkdir -p $(LINK_DIR)
	iverilog -g2012 -o $(LINK_DIR)/reset_x.vvp -s reset_x_tb $(LINK_RTL) sim/link/reset_x_tb.sv
	vvp -n $(LINK_DIR)/reset_x.vvp > $(LINK_DIR)/reset_x.log 2>&1; status=$$?; \
	  tail -n 3 $(LINK_DIR)/reset_x.log; [ $$status -eq 0 ]
	@grep -q '^reset_x_tb PASSED' $(LINK_DIR)/reset_x.log

link-full: $(LINK_DIR)/full/link_tb
	$(LINK_DIR)/full/link_tb +length=4096 +long=4096 +every_slip +limit_us=200000 \
	  > $(LINK_DIR)/full.log 2>&1; status=$$?; tail -n 8 $(LINK_DIR)/full.log; [ $$status -eq 0 ]
	@grep -q '^link_tb PASSED' $(LINK_DIR)/full.log

# OUT-OF-CONTEXT TIMING
# nextpnr fails on any clock that misses its frequency, so a pass here means
# both the word clock and the core clock closed on this seed.
LINK_TIMING_SV := rtl/slice/slice_pkg.sv rtl/slice/cdc_sync.sv rtl/slice/reset_sync.sv \
                  rtl/slice/cdc_fifo.sv rtl/wrappers/slice_sram_1r1w_2c.sv rtl/slice/link_rx.sv \
                  rtl/slice/speed_bridge.sv fpga/link_phy.sv sim/link/link_timing_top.sv
LINK_YOSYS_TIMING := read_slang -v $(LINK_CELLS)
LINK_YOSYS_TIMING += -v sim/ecp5/ILVDS.sv --blackboxed-module ILVDS $(LINK_TIMING_SV)
LINK_YOSYS_TIMING += --top link_timing_top;
LINK_YOSYS_TIMING += synth_ecp5 -top link_timing_top -json $(LINK_DIR)/timing.json

link-timing:
	@mkdir -p $(LINK_DIR)
	yosys -q -l $(LINK_DIR)/timing_synth.log -p '$(LINK_YOSYS_TIMING)'
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --seed 1 --json $(LINK_DIR)/timing.json \
	  --pre-pack scripts/flow/carry.py \
	  --lpf sim/link/link_timing.lpf --report $(LINK_DIR)/timing_report.json \
	  > $(LINK_DIR)/timing_pnr.log 2>&1 \
	  || { grep -E 'ERROR|Max frequency' $(LINK_DIR)/timing_pnr.log; exit 1; }
	@grep -E 'Max frequency|TRELLIS_FF:|TRELLIS_COMB:|DP16KD:' $(LINK_DIR)/timing_pnr.log | tail -n 6

# CELL MODELS
# The delay cell's queue must keep every change in Verilator as in Icarus, so
# the testbench runs in both.
LINK_CELLS_SIM := sim/ecp5/ECLKSYNCB.sv sim/ecp5/CLKDIVF.sv sim/ecp5/DELAYF.sv sim/ecp5/IDDRX2F.sv \
                  sim/link/link_cells_tb.sv

$(LINK_DIR)/cells/link_cells_tb: $(LINK_CELLS_SIM) mk/link.mk
	@mkdir -p $(LINK_DIR)
	verilator --binary --timing --sched-zero-delay --timescale 1ns/1ps --top-module link_cells_tb \
	  -Mdir $(LINK_DIR)/cells -o link_cells_tb $(LINK_CELLS_SIM) \
	  > $(LINK_DIR)/cells_build.log 2>&1 || { tail -n 40 $(LINK_DIR)/cells_build.log; exit 1; }

test-link-cells: $(LINK_DIR)/cells/link_cells_tb
	$< > $(LINK_DIR)/cells.log 2>&1; status=$$?; grep -E '^(ERROR|link_cells_tb[: ])' $(LINK_DIR)/cells.log; \
	  [ $$status -eq 0 ] && grep -q '^link_cells_tb PASSED' $(LINK_DIR)/cells.log
	iverilog -g2012 -o $(LINK_DIR)/cells.vvp -s link_cells_tb $(LINK_CELLS_SIM)
	vvp -n $(LINK_DIR)/cells.vvp > $(LINK_DIR)/cells_icarus.log 2>&1; status=$$?; \
	  grep -E '^(ERROR|link_cells_tb[: ])' $(LINK_DIR)/cells_icarus.log; \
	  [ $$status -eq 0 ] && grep -q '^link_cells_tb PASSED' $(LINK_DIR)/cells_icarus.log

# Each planted bug must make the testbench fail
link-planted:
	sim/link/planted.sh $(LINK_DIR)/planted

CI_TESTS += lint-link test-link test-link-x test-link-cells test-link-return
FULL_TARGETS += link-full link-timing
