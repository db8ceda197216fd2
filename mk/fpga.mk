FPGA_DIR     := $(BUILD)/fpga
FPGA_TOP     := zapateado_top
FPGA_NETLIST := $(FPGA_DIR)/$(FPGA_TOP).json
FPGA_CONFIG  := $(FPGA_DIR)/$(FPGA_TOP).config
FPGA_SOURCES  = $(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/wrappers/*.sv)) \
                $(sort $(wildcard fpga/*.sv))
FPGA_SEED    ?= $(shell cat scripts/flow/seed)
PIN_TABLE    := tests/cases/pin_table.csv
YOSYS_CELLS   = $(shell yosys-config --datdir)/ecp5

NEXTPNR_FLAGS := --85k --package CABGA554 --speed 8 --lpf fpga/pins.lpf \
                 --pre-pack scripts/flow/clocks.py --pre-pack scripts/flow/carry.py

TIMING_CLOCKS := --clock clk_link_word=120 --clock clk_core=50 --clock clk_mem=100 \
                 --clock usb_clk=100 --clock osc_clk=25 \
                 --io-clock link.clk_edge=240 --io-clock clk_sdram=100

.PHONY: pinplan synth pnr bit pnr-full pnr-place path-estimate pnr-seeds pack-check pinplan-check test-check-timing lint-fpga

# PIN PLAN
pinplan:
	$(PYTHON) scripts/pinplan.py $(PIN_TABLE) --write-lpf fpga/pins.lpf

# Every bad table and report must fail with its own message, or the checks
# prove nothing.
define expect_failures
	@count=0; \
	while IFS='|' read -r name file edit expect; do \
	  count=$$((count + 1)); dir=$(1)/$$name; rm -rf $$dir; mkdir -p $$dir; \
	  $(2); \
	  if $(3) > $$dir/out.txt 2>&1; then echo "$$name: bad input passed"; exit 1; fi; \
	  grep -qF -- "$$expect" $$dir/out.txt \
	    || { echo "$$name: failed without '$$expect'"; cat $$dir/out.txt; exit 1; }; \
	  echo "$$name: fails as expected"; \
	done < $(4); \
	[ $$count -gt 0 ] || { echo "no bad cases in $(4)"; exit 1; }
endef

pinplan-check:
	$(PYTHON) scripts/pinplan.py $(PIN_TABLE) --compare-lpf fpga/pins.lpf --compare-doc doc/pin_plan.rst
	$(call expect_failures,$(FPGA_DIR)/pinplan,sed "$$edit" tests/cases/$$file > $$dir/$$file,\
	  $(PYTHON) scripts/pinplan.py $$dir/$$file,tests/cases/pin_table_bad_cases.txt)

TIMING_CASES := tests/cases/check_timing

test-check-timing:
	$(PYTHON) scripts/check_timing.py --report $(TIMING_CASES)/report.json \
	  --log $(TIMING_CASES)/pnr.log $(TIMING_CLOCKS)
	$(call expect_failures,$(FPGA_DIR)/check_timing,\
	  cp $(TIMING_CASES)/report.json $(TIMING_CASES)/pnr.log $$dir/; sed -i "$$edit" $$dir/$$file,\
	  $(PYTHON) scripts/check_timing.py --report $$dir/report.json --log $$dir/pnr.log \
	  $(TIMING_CLOCKS),$(TIMING_CASES)/bad_cases.txt)

# SYNTHESIS
# The netlist follows the content of its inputs, not their dates, because a
# fresh checkout dates every file anew while build/ may be kept.
FPGA_INPUTS := $(FPGA_DIR)/synth_inputs.sha256

synth: $(FPGA_NETLIST)

.PHONY: fpga-inputs
$(FPGA_INPUTS): fpga-inputs
	@mkdir -p $(@D)
	@{ sha256sum $(FPGA_SOURCES) scripts/flow/synth.tcl; yosys -V; } > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

$(FPGA_NETLIST): $(FPGA_INPUTS)
	@mkdir -p $(FPGA_DIR)
	FPGA_DIR=$(FPGA_DIR) yosys -q -c scripts/flow/synth.tcl -l $(FPGA_DIR)/synth.log > /dev/null

# PLACE AND ROUTE
pnr: $(FPGA_CONFIG)

$(FPGA_CONFIG): $(FPGA_NETLIST) fpga/pins.lpf scripts/flow/clocks.py scripts/flow/carry.py scripts/flow/seed
	nextpnr-ecp5 $(NEXTPNR_FLAGS) --json $< --placer static --seed $(FPGA_SEED) \
	  --report $(FPGA_DIR)/report.json --textcfg $@ -l $(FPGA_DIR)/pnr.log --quiet

# The timing table is printed even when nextpnr itself fails on timing.
# PNR_OPTIONS takes an extra nextpnr option for one recorded run only.
PNR_OPTIONS ?=

pnr-full: $(FPGA_NETLIST) fpga/pins.lpf scripts/flow/clocks.py scripts/flow/carry.py scripts/flow/seed
	rm -f $(FPGA_DIR)/report.json $(FPGA_DIR)/routed.json
	nextpnr-ecp5 $(NEXTPNR_FLAGS) --json $(FPGA_NETLIST) --placer static --seed $(FPGA_SEED) \
	  $(PNR_OPTIONS) --report $(FPGA_DIR)/report.json --textcfg $(FPGA_CONFIG) \
	  --write $(FPGA_DIR)/routed.json -l $(FPGA_DIR)/pnr.log --quiet; \
	pnr_status=$$?; \
	$(PYTHON) scripts/check_timing.py --report $(FPGA_DIR)/report.json --log $(FPGA_DIR)/pnr.log \
	  $(TIMING_CLOCKS) > $(FPGA_DIR)/timing.txt; \
	timing_status=$$?; \
	cat $(FPGA_DIR)/timing.txt; \
	$(PYTHON) scripts/placement_png.py $(FPGA_DIR)/routed.json $(FPGA_DIR)/placement.png; \
	[ $$pnr_status -eq 0 ] && [ $$timing_status -eq 0 ]

# PLACEMENT ALONE
# nextpnr prints only an fmax per clock before routing, so the placed netlist is
# loaded again to list the longest paths that its delay estimates imply.
TRELLIS_TIMING ?= $(dir $(shell command -v ecppack))../share/trellis/database/ECP5/timing/speed_8/cells.json

pnr-place: $(FPGA_NETLIST) fpga/pins.lpf scripts/flow/clocks.py scripts/flow/carry.py scripts/flow/seed
	rm -f $(FPGA_DIR)/placed.json $(FPGA_DIR)/path_estimate.txt
	nextpnr-ecp5 $(NEXTPNR_FLAGS) --json $(FPGA_NETLIST) --placer static --seed $(FPGA_SEED) \
	  $(PNR_OPTIONS) --no-route --write $(FPGA_DIR)/placed.json -l $(FPGA_DIR)/place.log --quiet
	$(PYTHON) scripts/placement_png.py $(FPGA_DIR)/placed.json $(FPGA_DIR)/placement.png
	$(MAKE) --no-print-directory path-estimate

path-estimate:
	PATH_ESTIMATE_OUT=$(FPGA_DIR)/path_estimate.txt TRELLIS_TIMING=$(TRELLIS_TIMING) FLOW_DIR=scripts/flow \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(FPGA_DIR)/placed.json --no-pack --no-place \
	  --pre-route scripts/flow/path_estimate.py -l $(FPGA_DIR)/path_estimate.log --quiet
	@grep -E "Max frequency" $(FPGA_DIR)/place.log
	@sed -n '1,/^Worst paths/p' $(FPGA_DIR)/path_estimate.txt

# The committed seed and three others, side by side, one nextpnr process each.
PNR_SEEDS ?= $(FPGA_SEED) 2 3 4

pnr-seeds: $(FPGA_NETLIST) fpga/pins.lpf scripts/flow/clocks.py scripts/flow/carry.py
	@for seed in $(PNR_SEEDS); do \
	  dir=$(FPGA_DIR)/seed_$$seed; rm -rf $$dir; mkdir -p $$dir; \
	  ( nextpnr-ecp5 $(NEXTPNR_FLAGS) --json $(FPGA_NETLIST) --placer static --seed $$seed \
	      $(PNR_OPTIONS) --report $$dir/report.json --textcfg $$dir/$(FPGA_TOP).config \
	      -l $$dir/pnr.log --quiet > $$dir/stdout.txt 2>&1; echo $$? > $$dir/status ) & \
	done; wait
	@status=0; for seed in $(PNR_SEEDS); do \
	  dir=$(FPGA_DIR)/seed_$$seed; echo "seed $$seed: nextpnr exit $$(cat $$dir/status)"; \
	  $(PYTHON) scripts/check_timing.py --report $$dir/report.json --log $$dir/pnr.log \
	    $(TIMING_CLOCKS) > $$dir/timing.txt || status=1; \
	  cat $$dir/timing.txt; [ "$$(cat $$dir/status)" = 0 ] || status=1; \
	done; exit $$status

bit: $(FPGA_DIR)/$(FPGA_TOP).bit

$(FPGA_DIR)/$(FPGA_TOP).bit: $(FPGA_CONFIG)
	ecppack --compress --spimode qspi --freq 38.8 $< --bit $@

# CI
# The link pairs' packed delay taps must equal the clock insertion delay that
# the cell models assume, or simulation samples elsewhere than the device.
pack-check: $(FPGA_NETLIST)
	$(PYTHON) scripts/pinplan.py $(PIN_TABLE) --netlist $(FPGA_NETLIST) --top $(FPGA_TOP)
	rm -f $(FPGA_DIR)/packed.json
	nextpnr-ecp5 $(NEXTPNR_FLAGS) --json $(FPGA_NETLIST) --pack-only --write $(FPGA_DIR)/packed.json \
	  -l $(FPGA_DIR)/pack.log --quiet
	@grep -q 'Program finished normally' $(FPGA_DIR)/pack.log
	@grep -E 'TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D' $(FPGA_DIR)/pack.log
	$(PYTHON) scripts/check_link_delay.py $(FPGA_DIR)/packed.json \
	  --delay-model sim/ecp5/DELAYF.sv --clock-model sim/ecp5/ECLKSYNCB.sv

# LINT
# Verilator and Icarus see the I/O and PLL cells as Yosys black boxes, and the
# link cells through their simulation models.
FPGA_LINT_DIR   := $(FPGA_DIR)/lint
FPGA_LINT_FILES := sim/ecp5/ILVDS.sv sim/ecp5/ECLKSYNCB.sv sim/ecp5/CLKDIVF.sv \
                   sim/ecp5/DELAYF.sv sim/ecp5/IDDRX2F.sv $(RTL_SV) \
                   $(sort $(wildcard fpga/*.sv))

FPGA_LINT_CELLS := read_verilog -lib +/ecp5/cells_sim.v;
FPGA_LINT_CELLS += select =OFS1P3BX =OFS1P3DX =IFS1P3BX =IFS1P3DX =BB;

$(FPGA_LINT_DIR)/ecp5_cells.v: mk/fpga.mk
	@mkdir -p $(FPGA_LINT_DIR)
	yosys -q -p '$(FPGA_LINT_CELLS) write_verilog -blackboxes -selected $@.io' > /dev/null
	sed -n '/^module \(EHXPLLL\|ODDRX1F\)(/,/^endmodule/p' $(YOSYS_CELLS)/cells_bb.v > $@.pll
	cat $@.io $@.pll > $@
	printf '`verilator_config\nlint_off -file "*/ecp5_cells.v"\n' > $(FPGA_LINT_DIR)/cells.vlt

lint-fpga: $(FPGA_LINT_DIR)/ecp5_cells.v
	verilator --lint-only -Wall --timescale 1ns/1ps --top-module $(FPGA_TOP) \
	  $(FPGA_LINT_DIR)/cells.vlt rtl/lint.vlt $< $(FPGA_LINT_FILES)
	iverilog -g2012 -o $(FPGA_LINT_DIR)/top.vvp -s $(FPGA_TOP) $< $(FPGA_LINT_FILES)

CI_TESTS += pinplan-check test-check-timing lint-fpga pack-check
FULL_TARGETS += pnr-place pnr-full
