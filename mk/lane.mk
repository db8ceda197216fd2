# Pixel lanes and plane accumulator: lint, unit testbenches, planted faults, out-of-context timing.

LANE_DIR := $(BUILD)/lane
LANE_RTL := rtl/slice/slice_pkg.sv rtl/slice/pixel_lane.sv
ACC_RTL  := rtl/slice/slice_pkg.sv rtl/wrappers/slice_sram_dp.sv rtl/slice/plane_acc.sv

LANE_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j 0
LANE_SEEDS     := 1 2 3 4 5

.PHONY: lint-lane test-lane test-acc lane-planted ooc-lane ooc-acc

# LINT
lint-lane:
	@mkdir -p $(LANE_DIR)
	verilator --lint-only -Wall --top-module pixel_lane sim/lane/lint.vlt $(LANE_RTL)
	verilator --lint-only -Wall --top-module plane_acc sim/lane/lint.vlt $(ACC_RTL)
	iverilog -g2012 -o $(LANE_DIR)/lint_lane.vvp -s pixel_lane $(LANE_RTL)
	iverilog -g2012 -o $(LANE_DIR)/lint_acc.vvp -s plane_acc $(ACC_RTL)
	yosys -q -l $(LANE_DIR)/lint_yosys.log -p '$(LANE_YOSYS_LINT)'

LANE_YOSYS_LINT := read_slang $(ACC_RTL) rtl/slice/pixel_lane.sv --top pixel_lane --top plane_acc;
LANE_YOSYS_LINT += hierarchy -check

# PIXEL LANE
$(LANE_DIR)/vectors.txt: sim/lane/make_vectors.py rtl/slice/slice_pkg.sv tests/cases/geometry.json \
                         $(wildcard model/*.py)
	@mkdir -p $(LANE_DIR)
	$(PYTHON) sim/lane/make_vectors.py --out $@.part
	mv $@.part $@

$(LANE_DIR)/obj/lane_tb: $(LANE_RTL) sim/lane/lane_tb.sv sim/lane/lint.vlt mk/lane.mk
	@mkdir -p $(LANE_DIR)
	$(LANE_VERILATOR) --top-module lane_tb -Mdir $(LANE_DIR)/obj -o lane_tb sim/lane/lint.vlt \
	  $(LANE_RTL) sim/lane/lane_tb.sv > $(LANE_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(LANE_DIR)/build.log; exit 1; }

test-lane: $(LANE_DIR)/obj/lane_tb $(LANE_DIR)/vectors.txt
	$(LANE_DIR)/obj/lane_tb +vectors=$(LANE_DIR)/vectors.txt | tee $(LANE_DIR)/test.log
	@grep -q '^lane_tb PASSED' $(LANE_DIR)/test.log

# PLANE ACCUMULATOR
$(LANE_DIR)/acc_obj/acc_tb: $(ACC_RTL) sim/acc/acc_tb.sv sim/acc/lint.vlt mk/lane.mk
	@mkdir -p $(LANE_DIR)
	$(LANE_VERILATOR) --top-module acc_tb -Mdir $(LANE_DIR)/acc_obj -o acc_tb sim/acc/lint.vlt \
	  $(ACC_RTL) sim/acc/acc_tb.sv > $(LANE_DIR)/acc_build.log 2>&1 \
	  || { tail -n 40 $(LANE_DIR)/acc_build.log; exit 1; }

test-acc: $(LANE_DIR)/acc_obj/acc_tb
	@rm -f $(LANE_DIR)/acc_test.log
	for seed in $(LANE_SEEDS); do \
	  $(LANE_DIR)/acc_obj/acc_tb +seed=$$seed > $(LANE_DIR)/acc_seed.log 2>&1; \
	  cat $(LANE_DIR)/acc_seed.log >> $(LANE_DIR)/acc_test.log; \
	  grep -q '^acc_tb PASSED' $(LANE_DIR)/acc_seed.log || { cat $(LANE_DIR)/acc_seed.log; exit 1; }; \
	done
	@grep -E '^acc_tb' $(LANE_DIR)/acc_test.log

# PLANTED FAULTS
# Each copy carries one fault, and its testbench must fail with the given
# message. A fault whose edit does not apply fails the target.
LANE_PLANTED := $(LANE_DIR)/planted

define lane_plant
	@mkdir -p $(LANE_PLANTED)/$(1)
	sed '$(3)' $(2) > $(LANE_PLANTED)/$(1)/$(notdir $(2))
	@! cmp -s $(2) $(LANE_PLANTED)/$(1)/$(notdir $(2)) || { echo "$(1): edit did not apply"; exit 1; }
endef

define lane_expect
	@if $(2) > $(LANE_PLANTED)/$(1)/run.log 2>&1; then \
	  echo "$(1): planted fault passed"; exit 1; fi
	@grep -qF -- '$(3)' $(LANE_PLANTED)/$(1)/run.log \
	  || { echo "$(1): failed without '$(3)'"; tail -n 20 $(LANE_PLANTED)/$(1)/run.log; exit 1; }
	@echo "$(1): caught, '$(3)'"
endef

lane-planted:
	@mkdir -p $(LANE_PLANTED)/vectors
	$(PYTHON) sim/lane/make_vectors.py --out $(LANE_PLANTED)/vectors/vectors.txt \
	  --lines 8 --depths 64 --random 500
	$(call lane_plant,lane_round,rtl/slice/pixel_lane.sv,s/ + LANE_BITS'"'"'(shifted\[0\]\[0\]);/;/)
	$(LANE_VERILATOR) --top-module lane_tb -Mdir $(LANE_PLANTED)/lane_round/obj -o lane_tb \
	  sim/lane/lint.vlt rtl/slice/slice_pkg.sv $(LANE_PLANTED)/lane_round/pixel_lane.sv \
	  sim/lane/lane_tb.sv > $(LANE_PLANTED)/lane_round/build.log 2>&1
	$(call lane_expect,lane_round,$(LANE_PLANTED)/lane_round/obj/lane_tb +vectors=$(LANE_PLANTED)/vectors/vectors.txt,lane_tb FAILED)
	$(call lane_plant,lane_fraction_sign,rtl/slice/pixel_lane.sv,s/{1'"'"'b0. fraction1\[c\]}/fraction1[c]/)
	$(LANE_VERILATOR) --top-module lane_tb -Mdir $(LANE_PLANTED)/lane_fraction_sign/obj -o lane_tb \
	  sim/lane/lint.vlt rtl/slice/slice_pkg.sv $(LANE_PLANTED)/lane_fraction_sign/pixel_lane.sv \
	  sim/lane/lane_tb.sv > $(LANE_PLANTED)/lane_fraction_sign/build.log 2>&1
	$(call lane_expect,lane_fraction_sign,$(LANE_PLANTED)/lane_fraction_sign/obj/lane_tb +vectors=$(LANE_PLANTED)/vectors/vectors.txt,lane_tb FAILED)
	$(call lane_plant,lane_latency,rtl/slice/pixel_lane.sv,s/pixel_valid <= valid\[8\];/pixel_valid <= valid[7];/)
	$(LANE_VERILATOR) --top-module lane_tb -Mdir $(LANE_PLANTED)/lane_latency/obj -o lane_tb \
	  sim/lane/lint.vlt rtl/slice/slice_pkg.sv $(LANE_PLANTED)/lane_latency/pixel_lane.sv \
	  sim/lane/lane_tb.sv > $(LANE_PLANTED)/lane_latency/build.log 2>&1
	$(call lane_expect,lane_latency,$(LANE_PLANTED)/lane_latency/obj/lane_tb +vectors=$(LANE_PLANTED)/vectors/vectors.txt,LATENCY pixel)
	$(call lane_plant,acc_first,rtl/slice/plane_acc.sv,s/<= emission_first ? fetch_value\[k\] :/<=/)
	$(LANE_VERILATOR) --top-module acc_tb -Mdir $(LANE_PLANTED)/acc_first/obj -o acc_tb \
	  sim/acc/lint.vlt rtl/slice/slice_pkg.sv rtl/wrappers/slice_sram_dp.sv \
	  $(LANE_PLANTED)/acc_first/plane_acc.sv sim/acc/acc_tb.sv > $(LANE_PLANTED)/acc_first/build.log 2>&1
	$(call lane_expect,acc_first,$(LANE_PLANTED)/acc_first/obj/acc_tb +seed=1 +frames=40,acc_tb FAILED)
	@mkdir -p $(LANE_PLANTED)/acc_repeat
	$(LANE_VERILATOR) --top-module acc_tb -Mdir $(LANE_PLANTED)/acc_repeat/obj -o acc_tb \
	  sim/acc/lint.vlt $(ACC_RTL) sim/acc/acc_tb.sv > $(LANE_PLANTED)/acc_repeat/build.log 2>&1
	$(call lane_expect,acc_repeat,$(LANE_PLANTED)/acc_repeat/obj/acc_tb +seed=1 +plant_repeat,repeats inside the read-modify-write pipeline)

# OUT OF CONTEXT
# Each unit alone at the core clock target with margin, placed and routed
# without pins.
lane_synth = read_slang $(2) --top $(1); hierarchy -check -top $(1);   synth_ecp5 -nowidelut -top $(1) -json $(BUILD)/ooc/$(3)/$(1).json;   tee -q -o $(BUILD)/ooc/$(3)/stat.txt stat

LANE_NEXTPNR := nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 67 \
                --pre-pack scripts/flow/carry.py \
                --placer static --seed 1

ooc-lane:
	@mkdir -p $(BUILD)/ooc/lane
	yosys -q -l $(BUILD)/ooc/lane/synth.log -p '$(call lane_synth,pixel_lane,$(LANE_RTL),lane)'
	rm -f $(BUILD)/ooc/lane/report.json
	$(LANE_NEXTPNR) --json $(BUILD)/ooc/lane/pixel_lane.json --report $(BUILD)/ooc/lane/report.json \
	  -l $(BUILD)/ooc/lane/pnr.log > /dev/null 2>&1 || { tail -n 30 $(BUILD)/ooc/lane/pnr.log; exit 1; }
	$(PYTHON) scripts/check_timing.py --report $(BUILD)/ooc/lane/report.json \
	  --log $(BUILD)/ooc/lane/pnr.log --clock clk=67
	@grep -E 'TRELLIS_COMB:|TRELLIS_FF:|MULT18X18D:|DP16KD:' $(BUILD)/ooc/lane/pnr.log

ooc-acc:
	@mkdir -p $(BUILD)/ooc/acc
	yosys -q -l $(BUILD)/ooc/acc/synth.log -p '$(call lane_synth,plane_acc,$(ACC_RTL),acc)'
	rm -f $(BUILD)/ooc/acc/report.json
	$(LANE_NEXTPNR) --json $(BUILD)/ooc/acc/plane_acc.json --report $(BUILD)/ooc/acc/report.json \
	  -l $(BUILD)/ooc/acc/pnr.log > /dev/null 2>&1 || { tail -n 30 $(BUILD)/ooc/acc/pnr.log; exit 1; }
	$(PYTHON) scripts/check_timing.py --report $(BUILD)/ooc/acc/report.json \
	  --log $(BUILD)/ooc/acc/pnr.log --clock clk=67
	@grep -E 'TRELLIS_COMB:|TRELLIS_FF:|MULT18X18D:|DP16KD:' $(BUILD)/ooc/acc/pnr.log

CI_TESTS += lint-lane test-lane test-acc lane-planted
FULL_TARGETS += ooc-lane ooc-acc
