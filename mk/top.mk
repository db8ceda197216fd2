# Top-level testbench: the FPGA design at its board ports against the model.

TOP_DIR := $(BUILD)/top

TOP_SIM := $(RTL_SV) $(sort $(wildcard fpga/*.sv)) $(sort $(wildcard sim/ecp5/*.sv)) \
           sim/models/link_tx.sv sim/models/usb_bridge.sv sim/models/sdram_model.sv sim/top/top_tb.sv
TOP_STIMULUS := sim/top/stimulus.py $(wildcard model/*.py) tests/cases/geometry.json

# Two-state simulation: every variable without a reset starts from the seed.
TOP_VERILATOR := verilator --binary --timing --sched-zero-delay --timescale 1ns/1ps -j 0 \
                 --top-module top_tb \
                 --x-initial unique --x-assign unique sim/top/lint.vlt
TOP_SEED      := +verilator+rand+reset+2 +verilator+seed+
TOP_RUN        = $(1) +folder=$(2) $(TOP_SEED)$(3) +limit_us=$(4) > $(5) 2>&1; \
                 status=$$?; grep -E '^(ERROR|top_tb)|%Error' $(5) | tail -n 20; [ $$status -eq 0 ] \
                 && grep -q '^top_tb PASSED' $(5)

.PHONY: test-top top-full top-smoke top-planted test-top-cases top-cases-planted top-host-rate \
        top-error-light \
        test-top-skew test-top-skew-beyond test-top-return

# STIMULUS
$(TOP_DIR)/%/script.hex: $(TOP_STIMULUS)
	@mkdir -p $(@D)
	$(PYTHON) sim/top/stimulus.py --scenario $* --out $(@D)

# TESTBENCH
# CI builds at -O1, which keeps the build of the whole design near half a
# minute. The full-size run builds its own copy at Verilator's default level.
# The build takes a lock because test-top and test-top-cases share it and CI
# may run them side by side. The second to get the lock finds every generated
# file unchanged and rebuilds nothing.
$(TOP_DIR)/obj/top_tb: $(TOP_SIM) sim/top/lint.vlt mk/top.mk
	@mkdir -p $(TOP_DIR)
	flock $(TOP_DIR)/obj.lock $(TOP_VERILATOR) -Mdir $(TOP_DIR)/obj -o top_tb \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" $(TOP_SIM) \
	  > $(TOP_DIR)/build.log 2>&1 || { tail -n 40 $(TOP_DIR)/build.log; exit 1; }

$(TOP_DIR)/full/top_tb: $(TOP_SIM) sim/top/lint.vlt mk/top.mk
	@mkdir -p $(TOP_DIR)
	flock $(TOP_DIR)/full.lock $(TOP_VERILATOR) -Mdir $(TOP_DIR)/full -o top_tb $(TOP_SIM) \
	  > $(TOP_DIR)/build_full.log 2>&1 || { tail -n 40 $(TOP_DIR)/build_full.log; exit 1; }

# RUNS
# The short run goes twice from different random initial states. Both must
# pass and show the same control outputs, clock for clock.
test-top: $(TOP_DIR)/obj/top_tb $(TOP_DIR)/short/script.hex
	( $(call TOP_RUN,$<,$(TOP_DIR)/short,1,20000,$(TOP_DIR)/short.log) ) & \
	first=$$!; \
	$(call TOP_RUN,$<,$(TOP_DIR)/short,2,20000,$(TOP_DIR)/short_seed2.log); \
	second=$$?; wait $$first; first=$$?; [ $$first -eq 0 ] && [ $$second -eq 0 ]
	@one=$$(grep -o 'port digest [0-9a-f]*' $(TOP_DIR)/short.log); \
	two=$$(grep -o 'port digest [0-9a-f]*' $(TOP_DIR)/short_seed2.log); \
	[ -n "$$one" ] && [ "$$one" = "$$two" ] \
	  || { echo "control outputs differ between seeds: '$$one', '$$two'"; exit 1; }; \
	echo "both seeds passed, $$one"

top-smoke: $(TOP_DIR)/obj/top_tb $(TOP_DIR)/smoke/script.hex
	$(call TOP_RUN,$<,$(TOP_DIR)/smoke,1,5000,$(TOP_DIR)/smoke.log)

top-full: $(TOP_DIR)/full/top_tb $(TOP_DIR)/full/script.hex
	$(call TOP_RUN,$<,$(TOP_DIR)/full,1,20000,$(TOP_DIR)/full.log)
	@grep -E 'LAST_CYCLES|WORST_CYCLES' $(TOP_DIR)/full.log

# Full-size frames to a host draining 20 MB/s, and a 20 ms host stall.
top-host-rate: $(TOP_DIR)/full/top_tb $(TOP_DIR)/host_rate/script.hex
	$(call TOP_RUN,$<,$(TOP_DIR)/host_rate,1,100000,$(TOP_DIR)/host_rate.log)
	@grep -E 'frame [0-9]+,|DROPPED|WORST_CYCLES' $(TOP_DIR)/host_rate.log

# LED 7 after one refused record: lit for 2^23 core clocks (168 ms), then
# dark. The run is long, so it is outside CI.
top-error-light: $(TOP_DIR)/full/top_tb $(TOP_DIR)/error_light/script.hex
	$(call TOP_RUN,$<,$(TOP_DIR)/error_light,1,180000,$(TOP_DIR)/error_light.log)
	@grep -E 'LED 7 lit' $(TOP_DIR)/error_light.log

# A wrong expected word must fail the smoke run.
top-planted: $(TOP_DIR)/obj/top_tb $(TOP_STIMULUS)
	$(PYTHON) sim/top/stimulus.py --scenario smoke --plant 700 --out $(TOP_DIR)/planted
	@if $(call TOP_RUN,$<,$(TOP_DIR)/planted,1,5000,$(TOP_DIR)/planted.log); then \
	  echo "the planted word was not caught"; exit 1; fi
	@grep -q 'differ from the model' $(TOP_DIR)/planted.log \
	  || { echo "the planted run failed for another reason"; exit 1; }
	@echo "planted word caught"

# CASES
# Resets of one domain, slips, clock stops, hand-off cases, frame closes,
# waiting headers, failed records and gearing starts, one scenario each, run
# side by side on one random initial state.
TOP_CASES := link_reset core_reset memory_reset host_reset slips_low slips_middle slips_high \
             slip_in_record slip_in_record_early clock_stop waiting_header fifo_depth \
             taken_report handoff long_emission refused_behind_waiting loss_behind_waiting \
             back_to_back crc_loss crc_loss_last double_close gearing

define top_cases_run
	@for case in $(1); do \
	  ( $(call TOP_RUN,$<,$(TOP_DIR)/$$case,1,20000,$(TOP_DIR)/$$case.log) ) \
	    > $(TOP_DIR)/$$case.summary 2>&1 & \
	done; wait; \
	failed=0; for case in $(1); do \
	  if grep -q '^top_tb PASSED' $(TOP_DIR)/$$case.log; then echo "$$case: passed"; \
	  else echo "$$case: FAILED"; sed 's/^/  /' $(TOP_DIR)/$$case.summary; failed=1; fi; \
	done; \
	[ $$failed -eq 0 ]
endef

test-top-cases: $(TOP_DIR)/obj/top_tb $(foreach case,$(TOP_CASES),$(TOP_DIR)/$(case)/script.hex)
	$(call top_cases_run,$(TOP_CASES))

# Forwarded-clock stops at points through the retraining after a loss, each
# followed by the gearing start that the clock's return triggers.
TOP_RETURN_CASES := stop_in_retraining

test-top-return: $(TOP_DIR)/obj/top_tb $(foreach case,$(TOP_RETURN_CASES),$(TOP_DIR)/$(case)/script.hex)
	$(call top_cases_run,$(TOP_RETURN_CASES))

# PAIR SKEW
# Three runs at a time. The fixed sampling point serves every pair within
# 0.72 ns of the clock (doc/interface.rst), so test-top-skew keeps to that:
# every pair within 0.52 ns at random, every pair 0.70 ns late, and the pairs
# alternating 0.70 ns early and late. test-top-skew-beyond runs the skews of
# up to a bit that the documents once promised to trim: five draws of every
# pair 0.94 ns early or late, one data pair 1.0 ns late and one 0.9 ns early.
TOP_SKEW_CASES        := skew_within skew_edge_late skew_edge_both
TOP_SKEW_BEYOND_CASES := skew_spread_1 skew_spread_2 skew_spread_3 skew_spread_4 skew_spread_5 \
                         skew_one_late skew_one_early

define top_skew_run
	@count=0; for case in $(1); do \
	  ( $(call TOP_RUN,$<,$(TOP_DIR)/$$case,1,20000,$(TOP_DIR)/$$case.log) ) \
	    > $(TOP_DIR)/$$case.summary 2>&1 & \
	  count=$$((count + 1)); [ $$((count % 3)) -ne 0 ] || wait; \
	done; wait; \
	failed=0; for case in $(1); do \
	  if grep -q '^top_tb PASSED' $(TOP_DIR)/$$case.log; then echo "$$case: passed"; \
	  else echo "$$case: FAILED"; sed 's/^/  /' $(TOP_DIR)/$$case.summary; failed=1; fi; \
	done; \
	[ $$failed -eq 0 ]
endef

test-top-skew: $(TOP_DIR)/obj/top_tb $(foreach case,$(TOP_SKEW_CASES),$(TOP_DIR)/$(case)/script.hex)
	$(call top_skew_run,$(TOP_SKEW_CASES))

test-top-skew-beyond: $(TOP_DIR)/obj/top_tb \
                      $(foreach case,$(TOP_SKEW_BEYOND_CASES),$(TOP_DIR)/$(case)/script.hex)
	$(call top_skew_run,$(TOP_SKEW_BEYOND_CASES))

# Every case must fail on one wrong expected word of its last packet. The
# run must show that word itself, because a case that fails on the RTL
# already differs elsewhere.
top-cases-planted: $(TOP_DIR)/obj/top_tb $(TOP_STIMULUS)
	@for case in $(TOP_CASES) $(TOP_RETURN_CASES); do \
	  $(PYTHON) sim/top/stimulus.py --scenario $$case --plant -3 \
	    --out $(TOP_DIR)/planted_$$case | grep '^planted' > $(TOP_DIR)/planted_$$case.word \
	    || exit 1; \
	  ( $(call TOP_RUN,$<,$(TOP_DIR)/planted_$$case,1,20000,$(TOP_DIR)/planted_$$case.log) ) \
	    > /dev/null 2>&1 & \
	done; wait; \
	failed=0; for case in $(TOP_CASES) $(TOP_RETURN_CASES); do \
	  log=$(TOP_DIR)/planted_$$case.log; \
	  set -- $$(sed 's/.*frame packet \([0-9]*\), expected \([0-9a-f]*\)/\1 \2/' \
	              $(TOP_DIR)/planted_$$case.word); \
	  if grep -q "^  frame packet $$1 [^:]*: [0-9a-f]*, expected $$2" $$log; then \
	    echo "$$case: planted word caught in frame packet $$1"; \
	  else echo "$$case: planted word not caught"; grep -E '^(ERROR|top_tb)' $$log | head -n 3; \
	    failed=1; fi; \
	done; \
	[ $$failed -eq 0 ]

CI_TESTS += test-top test-top-cases test-top-skew test-top-skew-beyond test-top-return
FULL_TARGETS += top-full top-host-rate top-error-light top-cases-planted
