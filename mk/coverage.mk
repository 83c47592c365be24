# Line coverage of the RTL under the testbenches

COVERAGE_SAVED_GOAL := $(.DEFAULT_GOAL)
PYTHON ?= /usr/bin/python3
COVERAGE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
COVERAGE_BUILD ?= build/coverage
COVERAGE_WORK = $(abspath $(COVERAGE_BUILD))
COVERAGE_LIMIT ?= 90
COVERAGE_TABLE ?= runs/coverage.md
COVERAGE_JOBS ?= 2
COVERAGE_PARALLEL ?= 2

# Cases of one run, every short top-level case when empty
COVERAGE_TOP_CASES ?=

.PHONY: coverage coverage-tree coverage-top coverage-units coverage-report

# Run the steps one after the other, since each needs the copy of the tree
coverage:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) coverage-top COVERAGE_BUILD=$(COVERAGE_BUILD)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) coverage-units COVERAGE_BUILD=$(COVERAGE_BUILD)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) coverage-report COVERAGE_BUILD=$(COVERAGE_BUILD)

# Copy the tree that the runs simulate
# Every run and the report read one copy, so that an edit made during a long run cannot mix two
# versions of a file's lines. A run of named cases keeps the copy and the coverage of the cases
# before it, so a long run can be resumed.
COVERAGE_TREE = $(COVERAGE_WORK)/tree

coverage-tree:
	rm -rf $(COVERAGE_TREE)
	mkdir -p $(COVERAGE_TREE)
	cd $(COVERAGE_ROOT) && git ls-files --cached --others --exclude-standard -z | \
	  xargs -0 -I{} sh -c 'test ! -f "{}" || cp --parents "{}" $(COVERAGE_TREE)'
	cd $(COVERAGE_ROOT) && { git rev-parse --short HEAD; git status --porcelain -- rtl tb | wc -l; } \
	  > $(COVERAGE_TREE)/COMMIT
	@echo "coverage: tree copied to $(COVERAGE_TREE)"

# Run the short top-level cases on a line-coverage build
# Each case writes coverage.dat into its own folder. A failing case still leaves its coverage, so the
# verdicts are kept in cases.rc and fail the report after the merge.
coverage-top: $(if $(COVERAGE_TOP_CASES),,coverage-tree)
	@test -d $(COVERAGE_TREE)/rtl || { echo "coverage: FAIL no copy of the tree in $(COVERAGE_TREE)"; exit 1; }
	mkdir -p $(COVERAGE_WORK)/top
	$(if $(COVERAGE_TOP_CASES),,rm -f $(COVERAGE_WORK)/top/*/coverage.dat $(COVERAGE_WORK)/top/cases.*)
	cd $(COVERAGE_TREE) && TOP_BUILD=$(COVERAGE_WORK)/top TOP_COVERAGE=1 PYTHONPATH=model \
	  $(PYTHON) scripts/run_top.py $(if $(COVERAGE_TOP_CASES),$(COVERAGE_TOP_CASES),--short) \
	    --jobs $(COVERAGE_JOBS) --parallel $(COVERAGE_PARALLEL) > $(COVERAGE_WORK)/top/cases.$$$$.log 2>&1; \
	  status=$$?; grep -hE "^(PASS|FAIL) |passed, .* failed" $(COVERAGE_WORK)/top/cases.$$$$.log; \
	  echo $$status >> $(COVERAGE_WORK)/top/cases.rc

# Run the unit testbenches that reach RTL the top level does not
# The crossing primitives' toggle testbench is the only one to instantiate cdc_pulse.
COVERAGE_UNIT := $(COVERAGE_WORK)/units
COVERAGE_VERILATOR := verilator --binary --timing --timescale 1ps/1ps --no-sched-zero-delay --coverage-line \
  -j $(COVERAGE_JOBS) -MAKEFLAGS OPT_FAST=-O0

coverage-units:
	mkdir -p $(COVERAGE_UNIT)
	rm -f $(COVERAGE_UNIT)/*.dat
	@echo "coverage: toggle testbench of the crossing primitives"
	@test -d $(COVERAGE_TREE)/rtl || { echo "coverage: FAIL no copy of the tree in $(COVERAGE_TREE)"; exit 1; }
	cd $(COVERAGE_TREE) && $(COVERAGE_VERILATOR) --top-module toggle_tb -Mdir $(COVERAGE_UNIT)/toggle -o toggle_tb \
	  rtl/lib/cdc_reset_sync.sv rtl/lib/cdc_peer_reset.sv rtl/lib/cdc_held_register.sv rtl/lib/cdc_pulse.sv tb/lib/toggle_tb.sv \
	  > $(COVERAGE_UNIT)/toggle.build.log 2>&1 || { tail -20 $(COVERAGE_UNIT)/toggle.build.log; exit 1; }
	cd $(COVERAGE_TREE) && $(COVERAGE_UNIT)/toggle/toggle_tb +verilator+coverage+file+$(COVERAGE_UNIT)/toggle.dat \
	  > $(COVERAGE_UNIT)/toggle.log 2>&1; status=$$?; grep "passed, .* failed" $(COVERAGE_UNIT)/toggle.log; \
	  test $$status -eq 0 || { echo "coverage: FAIL the toggle testbench failed"; exit 1; }

# Merge the runs, report each RTL file and check the overall figure
# A failing case fails the target after the report.
coverage-report:
	cd $(COVERAGE_ROOT) && $(PYTHON) scripts/coverage_report.py $(wildcard $(COVERAGE_WORK)/top/*/coverage.dat) \
	  $(wildcard $(COVERAGE_UNIT)/*.dat) --work $(COVERAGE_WORK)/merged --limit $(COVERAGE_LIMIT) \
	  --root $(COVERAGE_TREE) --table $(COVERAGE_TABLE) --run "make coverage"
	@test -s $(COVERAGE_WORK)/top/cases.rc || { echo "coverage: FAIL no top-level run recorded"; exit 1; }
	@if grep -qv "^0$$" $(COVERAGE_WORK)/top/cases.rc; then \
	  echo "coverage: FAIL a top-level case failed, see $(COVERAGE_WORK)/top/cases.*.log"; exit 1; fi

.DEFAULT_GOAL := $(COVERAGE_SAVED_GOAL)
