# Sorter image build

PYTHON ?= /usr/bin/python3
BUILD ?= build
export PYTHONPATH := $(CURDIR)/model

.PHONY: all test checks model-test faults
all: test

include $(sort $(wildcard mk/*.mk))

# Reference model tests
model-test:
	$(PYTHON) -m pytest -q tests/model
	$(PYTHON) scripts/gen_expected.py --check

# Planted faults, each must make its check fail
faults:
	$(PYTHON) scripts/faults.py run

# Checks run on every landing, side by side, then the planted faults
# The top-level cases take longest, so they start first.
CHECKS := top-ci pins-check pins-test model-test model-vectors platform-lint platform-sim pack-check \
  lib-sim camera-lint camera-sim labeler-lint labeler-sim sram-lint sram-sim hold-check-test \
  classifier-lint classifier-sim patch-lint patch-sim corectl-lint corectl-sim host-lint host-sim

checks: $(CHECKS)

test:
	$(MAKE) -j6 checks
	$(MAKE) faults
