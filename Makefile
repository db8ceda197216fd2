# Top-level make file. Each area keeps its targets in mk/*.mk.

PYTHON   ?= python3
BUILD    ?= build
export PYTHONPATH := $(CURDIR)
export TMPDIR ?= /tmp

# RTL sources, package first
SLICE_SV   := rtl/slice/slice_pkg.sv $(filter-out rtl/slice/slice_pkg.sv,$(sort $(wildcard rtl/slice/*.sv)))
WRAPPER_SV := $(sort $(wildcard rtl/wrappers/*.sv))
RTL_SV     := $(SLICE_SV) $(WRAPPER_SV)

CI_TESTS :=
FULL_TARGETS :=

.PHONY: all test ci full clean
all: test

include $(sort $(wildcard mk/*.mk))

# Failing CI targets that the README lists as known issues
KNOWN_MISSES ?= test-top-skew-beyond

test:
	@KNOWN_MISSES="$(KNOWN_MISSES)" scripts/run_tests.sh $(CI_TESTS)

full: $(FULL_TARGETS)

clean:
	rm -rf $(BUILD)/*
