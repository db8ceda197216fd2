# Bit-exact model, double-precision reference and their checks.

MODEL_DIR := $(BUILD)/model

# Each fault must make its check report FAIL. A crash does not count as caught.
define expect_fail
	@mkdir -p $(MODEL_DIR)
	@log=$(MODEL_DIR)/fault-$(basename $(notdir $(firstword $(1))))-$(2).log; \
	if $(PYTHON) $(1) --fault $(2) > $$log 2>&1; then \
	  echo "fault $(2) was not caught by $(1)"; exit 1; \
	elif grep -q Traceback $$log || ! grep -q '^FAIL' $$log; then \
	  echo "fault $(2) crashed $(1) instead of failing it"; cat $$log; exit 1; \
	else \
	  echo "fault $(2) caught by $(1):"; grep '^FAIL' $$log | head -n 2; \
	fi
endef

UNIT_FAULTS := lane-floor crc-init pair-order walker-digit unit-norm geometry-stale \
               index-split status-sizes no-saturation loss-after-close
DELAY_FAULTS := unit-norm sigma-late walker-digit
IMAGE_FAULTS := fraction-four-bits

.PHONY: test-model model-faults model-full model-geometry
test-model: model-faults
	@mkdir -p $(MODEL_DIR)
	$(PYTHON) tests/model/check_units.py
	$(PYTHON) tests/model/check_delays.py --reduced
	$(PYTHON) tests/model/check_image.py --reduced

model-faults: $(addprefix model-fault-units-,$(UNIT_FAULTS)) \
              $(addprefix model-fault-delays-,$(DELAY_FAULTS)) \
              $(addprefix model-fault-image-,$(IMAGE_FAULTS))

model-fault-units-%:
	$(call expect_fail,tests/model/check_units.py,$*)

model-fault-delays-%:
	$(call expect_fail,tests/model/check_delays.py --reduced,$*)

model-fault-image-%:
	$(call expect_fail,tests/model/check_image.py --reduced,$*)

model-full:
	@mkdir -p $(MODEL_DIR)
	$(PYTHON) tests/model/check_delays.py --json $(MODEL_DIR)/delays.json
	$(PYTHON) tests/model/check_image.py --json $(MODEL_DIR)/image.json

model-geometry:
	$(PYTHON) -m model.geometry

CI_TESTS += test-model
FULL_TARGETS += model-full
