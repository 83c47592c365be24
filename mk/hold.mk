# Hold and crossing checks on the routed design

HOLD_SAVED_GOAL := $(.DEFAULT_GOAL)
PYTHON ?= /usr/bin/python3
HOLD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HOLD_BUILD := $(HOLD_ROOT)/build/hold
HOLD_ROUTED ?= $(HOLD_ROOT)/build/flow/seed1/routed.json
HOLD_REPORT ?= $(dir $(HOLD_ROUTED))report.json
HOLD_CHECK = $(PYTHON) scripts/hold_check.py
HOLD_PNR_REPORT = $(PYTHON) scripts/pnr_report.py
HOLD_YOSYS_DATDIR = $(shell yosys-config --datdir)

.PHONY: hold-check crossing-check hold-check-test

# Check the hold slack of every register path in the routed image
hold-check:
	mkdir -p $(HOLD_BUILD)
	cd $(HOLD_ROOT) && $(HOLD_CHECK) --routed $(HOLD_ROUTED) --work $(HOLD_BUILD)/image \
	  --figures $(HOLD_BUILD)/figures.json --endpoints $(HOLD_BUILD)/endpoints.tsv \
	  --crossings $(HOLD_BUILD)/crossings.json

# Check every crossing of the routed image against its bound
# The hold verdict belongs to hold-check, so only the crossing figures of this run are used.
crossing-check:
	mkdir -p $(HOLD_BUILD)
	rm -f $(HOLD_BUILD)/crossings.json
	-cd $(HOLD_ROOT) && $(HOLD_CHECK) --routed $(HOLD_ROUTED) --work $(HOLD_BUILD)/image \
	  --crossings $(HOLD_BUILD)/crossings.json > $(HOLD_BUILD)/crossing_hold.log 2>&1
	@test -s $(HOLD_BUILD)/crossings.json || { cat $(HOLD_BUILD)/crossing_hold.log; \
	  echo "crossing-check: FAIL the hold check wrote no crossing figures"; exit 1; }
	cd $(HOLD_ROOT) && $(HOLD_PNR_REPORT) $(HOLD_REPORT) --crossings $(HOLD_BUILD)/crossings.json \
	  --crossings-only --markdown $(HOLD_BUILD)/crossings.md

HOLD_CASE := $(HOLD_BUILD)/case
HOLD_TEST := $(HOLD_BUILD)/test
HOLD_CASE_LIB := rtl/lib/cdc_async_fifo.sv rtl/lib/cdc_reset_sync.sv rtl/lib/cdc_peer_reset.sv
HOLD_CASE_CLOCKS := --clock clk_a=150 --clock clk_b=125 --clock clk_c=100

# Synthesize and route the test design
# The route is written under another name first, so a failed run leaves no routed design behind.
$(HOLD_CASE)/routed.json: $(HOLD_ROOT)/tests/cases/hold/hold_case.sv $(HOLD_ROOT)/tests/cases/hold/hold_case.lpf \
  $(addprefix $(HOLD_ROOT)/,$(HOLD_CASE_LIB))
	@test -n "$(HOLD_YOSYS_DATDIR)" || { echo "hold-check-test: yosys-config not found"; exit 1; }
	mkdir -p $(HOLD_CASE)
	rm -f $@ $@.partial
	cd $(HOLD_ROOT) && yosys -q -l $(HOLD_CASE)/yosys.log -p "\
	  read_verilog -lib -specify +/ecp5/cells_sim.v; \
	  read_slang -v $(HOLD_YOSYS_DATDIR)/ecp5/cells_bb.v --top hold_case $(HOLD_CASE_LIB) \
	    tests/cases/hold/hold_case.sv; \
	  synth_ecp5 -top hold_case; \
	  write_json $(HOLD_CASE)/hold_case.json"
	cd $(HOLD_ROOT) && nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $(HOLD_CASE)/hold_case.json \
	  --lpf tests/cases/hold/hold_case.lpf --seed 1 --report $(HOLD_CASE)/report.json \
	  --write $@.partial -q -l $(HOLD_CASE)/nextpnr.log
	mv $@.partial $@

# Synthesize and route the camera start-up test design: folder, START_EDGES
HOLD_STARTUP_SOURCES := rtl/platform/ecp5/pf_pll_camera.sv rtl/platform/ecp5/pf_lvds_in.sv \
  rtl/core/clock_monitor.sv tests/cases/hold/startup_case.sv
HOLD_STARTUP_CLOCKS := --clock ref60=60 --clock sclk=60 --clock clk_c=120

define HOLD_STARTUP_RULE
$$(HOLD_BUILD)/$(1)/routed.json: $$(addprefix $$(HOLD_ROOT)/,$$(HOLD_STARTUP_SOURCES)) \
  $$(HOLD_ROOT)/tests/cases/hold/startup_case.lpf
	@test -n "$$(HOLD_YOSYS_DATDIR)" || { echo "hold-check-test: yosys-config not found"; exit 1; }
	mkdir -p $$(HOLD_BUILD)/$(1)
	rm -f $$@ $$@.partial
	cd $$(HOLD_ROOT) && yosys -q -l $$(HOLD_BUILD)/$(1)/yosys.log -p "\
	  read_verilog -lib -specify +/ecp5/cells_sim.v; \
	  read_slang -v $$(HOLD_YOSYS_DATDIR)/ecp5/cells_bb.v --top startup_case -G START_EDGES=$(2) \
	    $$(HOLD_STARTUP_SOURCES); \
	  synth_ecp5 -top startup_case; \
	  delete -port startup_case/w:*_n; \
	  opt_clean; \
	  write_json $$(HOLD_BUILD)/$(1)/startup_case.json"
	cd $$(HOLD_ROOT) && nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
	  --json $$(HOLD_BUILD)/$(1)/startup_case.json --lpf tests/cases/hold/startup_case.lpf --seed 1 \
	  --report $$(HOLD_BUILD)/$(1)/report.json --write $$@.partial -q -l $$(HOLD_BUILD)/$(1)/nextpnr.log
	mv $$@.partial $$@
endef

# The edge clock starts 16 edges after the lanes leave reset, or 5 edges before
$(eval $(call HOLD_STARTUP_RULE,startup,25))
$(eval $(call HOLD_STARTUP_RULE,startup_early,4))

# Expect a failing command: name, command, message
define HOLD_EXPECT_FAIL
cd $(HOLD_ROOT) && if $(2) > $(HOLD_TEST)/$(1).log 2>&1; then \
  cat $(HOLD_TEST)/$(1).log; echo "hold-check-test: FAIL $(1) passed"; exit 1; fi; \
  cat $(HOLD_TEST)/$(1).log; \
  grep -q "$(3)" $(HOLD_TEST)/$(1).log || \
    { echo "hold-check-test: FAIL $(1) failed without '$(3)'"; exit 1; }; \
  echo "hold-check-test: $(1) fails as expected"
endef

# Remove the route of one net, or change the speed grade, in a copy of the routed design
define HOLD_PATCH
import json, sys
design = json.load(open(sys.argv[1]))
top = [module for module in design["modules"].values() if "top" in module.get("attributes", {})][0]
if sys.argv[3] == "unroute":
    attributes = top["netnames"][sys.argv[4]]["attributes"]
    if not attributes.pop("ROUTING", "").strip():
        sys.exit("hold-check-test: net " + sys.argv[4] + " has no route to remove")
else:
    top["settings"]["arch.speed"] = sys.argv[4]
json.dump(design, open(sys.argv[2], "w"))
print("hold-check-test: wrote", sys.argv[2])
endef
export HOLD_PATCH

# Test the checks on the routed test design and on bad inputs
hold-check-test: $(HOLD_CASE)/routed.json $(HOLD_BUILD)/startup/routed.json $(HOLD_BUILD)/startup_early/routed.json
	mkdir -p $(HOLD_TEST)
	@echo "hold-check-test: the routed test design passes"
	cd $(HOLD_ROOT) && $(HOLD_CHECK) --routed $(HOLD_CASE)/routed.json --work $(HOLD_TEST)/good \
	  --figures $(HOLD_TEST)/good.json --crossings $(HOLD_TEST)/crossings.json > $(HOLD_TEST)/good.log
	cat $(HOLD_TEST)/good.log
	grep -q "capture type DP16KD" $(HOLD_TEST)/good.log
	grep -q "capture type MULT18X18D" $(HOLD_TEST)/good.log
	grep -q "capture type IOLOGIC" $(HOLD_TEST)/good.log
	grep -q "skipped 1 crossing path ends .*clk_a.* -> clk_b" $(HOLD_TEST)/good.log
	@echo "hold-check-test: a hold requirement raised by 0.5 ns fails"
	@$(call HOLD_EXPECT_FAIL,raised_hold,$(HOLD_CHECK) --work $(HOLD_TEST)/raised_hold \
	  --routed $(HOLD_CASE)/routed.json --extra-hold 0.5,FAIL [0-9]* path ends with negative hold slack)
	@echo "hold-check-test: a missing routed design fails"
	@$(call HOLD_EXPECT_FAIL,missing_route,$(HOLD_CHECK) --work $(HOLD_TEST)/missing_route \
	  --routed $(HOLD_TEST)/absent.json,absent.json is missing)
	@echo "hold-check-test: a data net without its route fails"
	$(PYTHON) -c "$$HOLD_PATCH" $(HOLD_CASE)/routed.json $(HOLD_TEST)/unrouted.json unroute "shift[3]"
	@$(call HOLD_EXPECT_FAIL,unrouted,$(HOLD_CHECK) --work $(HOLD_TEST)/unrouted \
	  --routed $(HOLD_TEST)/unrouted.json,is not routed to)
	@echo "hold-check-test: a clock net without its route fails and the other clocks are still checked"
	$(PYTHON) -c "$$HOLD_PATCH" $(HOLD_CASE)/routed.json $(HOLD_TEST)/clock_unrouted.json unroute \
	  '$$glbnet$$clk_a$$TRELLIS_IO_IN'
	@$(call HOLD_EXPECT_FAIL,clock_unrouted,$(HOLD_CHECK) --work $(HOLD_TEST)/clock_unrouted \
	  --routed $(HOLD_TEST)/clock_unrouted.json,FAIL clock net .*clk_a.* has no route at all)
	grep -q "PASS .*clk_c.*: [0-9]* path ends" $(HOLD_TEST)/clock_unrouted.log
	@echo "hold-check-test: a design routed for another speed grade fails"
	$(PYTHON) -c "$$HOLD_PATCH" $(HOLD_CASE)/routed.json $(HOLD_TEST)/slow.json speed 6
	@$(call HOLD_EXPECT_FAIL,other_grade,$(HOLD_CHECK) --work $(HOLD_TEST)/other_grade \
	  --routed $(HOLD_TEST)/slow.json,arch.speed)
	@echo "hold-check-test: the FIFO crossing meets its bounds and the bare synchronizer is unlisted"
	@$(call HOLD_EXPECT_FAIL,crossing_unlisted,$(HOLD_PNR_REPORT) $(HOLD_CASE)/report.json \
	  --crossings $(HOLD_TEST)/crossings.json --crossings-only $(HOLD_CASE_CLOCKS),UNLISTED clk_a -> clk_b)
	grep -q "| clk_a | clk_c | async FIFO | Gray code | .* | met |" $(HOLD_TEST)/crossing_unlisted.log
	grep -q "| clk_a | clk_c | async FIFO | data | .* | met |" $(HOLD_TEST)/crossing_unlisted.log
	grep -q "| clk_c | clk_a | async FIFO | Gray code | .* | met |" $(HOLD_TEST)/crossing_unlisted.log
	grep -q "| clk_a | clk_c | reset synchronizer | reset assertion | .* | met |" \
	  $(HOLD_TEST)/crossing_unlisted.log
	grep -q "| clk_c | clk_a | peer reset synchronizer | peer reset | .* | met |" \
	  $(HOLD_TEST)/crossing_unlisted.log
	test "$$(grep -c '^pnr_report: UNLISTED' $(HOLD_TEST)/crossing_unlisted.log)" = 1
	@echo "hold-check-test: a FIFO crossing held to a 0.5 ns clock fails"
	@$(call HOLD_EXPECT_FAIL,crossing_bound,$(HOLD_PNR_REPORT) $(HOLD_CASE)/report.json \
	  --crossings $(HOLD_TEST)/crossings.json --crossings-only $(HOLD_CASE_CLOCKS) \
	  --clock clk_c=2000,MISSED clk_a -> clk_c async FIFO)
	@echo "hold-check-test: lane resets released while the edge clock is stopped meet their bound"
	cd $(HOLD_ROOT) && $(HOLD_CHECK) --routed $(HOLD_BUILD)/startup/routed.json --work $(HOLD_TEST)/startup \
	  --crossings $(HOLD_TEST)/startup_crossings.json > $(HOLD_TEST)/startup.log
	cat $(HOLD_TEST)/startup.log
	grep -q "ref60 -> .*sclk: 3 resets released by .* after 9 edges, .* after 25, at least 15 edges later" \
	  $(HOLD_TEST)/startup.log
	cd $(HOLD_ROOT) && $(HOLD_PNR_REPORT) $(HOLD_BUILD)/startup/report.json \
	  --crossings $(HOLD_TEST)/startup_crossings.json --crossings-only $(HOLD_STARTUP_CLOCKS) \
	  > $(HOLD_TEST)/startup_report.log
	cat $(HOLD_TEST)/startup_report.log
	grep -q "| ref60 | sclk | start-up sequence | reset released while stopped | 3 | 250.00 | .* | met |" \
	  $(HOLD_TEST)/startup_report.log
	grep -q "| ref60 | clk_c | clock monitor | request or acknowledge | .* | met |" $(HOLD_TEST)/startup_report.log
	@echo "hold-check-test: an edge clock that starts before the lane resets are released is unlisted"
	cd $(HOLD_ROOT) && $(HOLD_CHECK) --routed $(HOLD_BUILD)/startup_early/routed.json \
	  --work $(HOLD_TEST)/startup_early --crossings $(HOLD_TEST)/startup_early_crossings.json \
	  > $(HOLD_TEST)/startup_early_hold.log
	grep -q "is not released while its clock is stopped: .* starts 4 edges after .* changes after 9" \
	  $(HOLD_TEST)/startup_early_hold.log
	@$(call HOLD_EXPECT_FAIL,startup_early,$(HOLD_PNR_REPORT) $(HOLD_BUILD)/startup_early/report.json \
	  --crossings $(HOLD_TEST)/startup_early_crossings.json --crossings-only $(HOLD_STARTUP_CLOCKS),UNLISTED ref60 -> sclk reset released while its clock may run)
	@echo "hold-check-test: PASS"

# List the worst setup paths of each clock in a routed design
SETUP_ROUTED ?= $(HOLD_ROUTED)
SETUP_LOG ?= $(dir $(SETUP_ROUTED))nextpnr.log
SETUP_BUILD ?= $(HOLD_ROOT)/build/setup
SETUP_COUNT ?= 20
SETUP_PATHS = $(PYTHON) scripts/setup_paths.py

.PHONY: setup-paths setup-paths-test

setup-paths:
	mkdir -p $(SETUP_BUILD)
	cd $(HOLD_ROOT) && $(SETUP_PATHS) --routed $(SETUP_ROUTED) --work $(SETUP_BUILD)/image \
	  --nextpnr-log $(SETUP_LOG) --count $(SETUP_COUNT) --markdown $(SETUP_BUILD)/setup_paths.md

# Drop one clock's critical path report from a nextpnr log, slow it by 0.5 ns or rename its start
define SETUP_LOG_PATCH
import re, sys
lines = open(sys.argv[1]).read().splitlines()
header = re.compile(r"Info: Critical path report for clock '(.*)'")
kept, inside, changed = [], False, False
for line in lines:
    found = header.match(line)
    if found:
        inside = sys.argv[4] in found.group(1)
    elif inside and line.strip() in ("", "Info:"):
        inside = False
    if inside and sys.argv[3] == "drop":
        changed = True
        continue
    if inside and sys.argv[3] == "other" and "clk-to-q" in line:
        line = line.replace("Source ", "Source elsewhere.")
        changed = True
    step = re.match(r"(Info:\s+setup\s+[\d.]+\s+)([\d.]+)(.*)", line)
    if inside and step and sys.argv[3] == "slow":
        line = step.group(1) + f"{float(step.group(2)) + 0.5:.2f}" + step.group(3)
        changed = True
    kept.append(line)
if not changed:
    sys.exit("setup-paths-test: no critical path report of " + sys.argv[4] + " to change")
open(sys.argv[2], "w").write("\n".join(kept) + "\n")
print("setup-paths-test: wrote", sys.argv[2])
endef
export SETUP_LOG_PATCH

# Test the setup listing on the routed test design and on bad inputs
SETUP_TEST := $(HOLD_TEST)/setup
SETUP_CASE_RUN = $(SETUP_PATHS) --routed $(HOLD_CASE)/routed.json --work $(SETUP_TEST)/work --count 3

setup-paths-test: $(HOLD_CASE)/routed.json
	mkdir -p $(SETUP_TEST)
	@echo "setup-paths-test: the worst path of every clock of the test design is nextpnr's"
	cd $(HOLD_ROOT) && $(SETUP_CASE_RUN) --nextpnr-log $(HOLD_CASE)/nextpnr.log $(HOLD_CASE_CLOCKS) \
	  --markdown $(SETUP_TEST)/good.md > $(SETUP_TEST)/good.log
	cat $(SETUP_TEST)/good.log
	test "$$(grep -c '^| clk_[abc] | .* | \(same\|tied\) path' $(SETUP_TEST)/good.md)" = 3
	grep -q "path ends between opposite edges timed against half a period" $(SETUP_TEST)/good.log
	@echo "setup-paths-test: a clock without a period fails"
	@$(call HOLD_EXPECT_FAIL,setup_no_period,$(SETUP_CASE_RUN) --clock clk_a=150 --clock clk_b=125,\
	  FAIL clock net .*clk_c.* has [0-9]* path ends but no period)
	@echo "setup-paths-test: a nextpnr log without one clock's report fails"
	$(PYTHON) -c "$$SETUP_LOG_PATCH" $(HOLD_CASE)/nextpnr.log $(SETUP_TEST)/dropped.log drop clk_c
	@$(call HOLD_EXPECT_FAIL,setup_dropped,$(SETUP_CASE_RUN) --nextpnr-log $(SETUP_TEST)/dropped.log \
	  $(HOLD_CASE_CLOCKS),FAIL nextpnr's log has no critical path report for clk_c)
	@echo "setup-paths-test: a worst path 0.5 ns away from nextpnr's fails"
	$(PYTHON) -c "$$SETUP_LOG_PATCH" $(HOLD_CASE)/nextpnr.log $(SETUP_TEST)/slowed.log slow clk_b
	@$(call HOLD_EXPECT_FAIL,setup_slowed,$(SETUP_CASE_RUN) --nextpnr-log $(SETUP_TEST)/slowed.log \
	  $(HOLD_CASE_CLOCKS),| clk_b | .* | DELAY DIFFERS |)
	@echo "setup-paths-test: a worst path from another register fails"
	$(PYTHON) -c "$$SETUP_LOG_PATCH" $(HOLD_CASE)/nextpnr.log $(SETUP_TEST)/other.log other clk_c
	@$(call HOLD_EXPECT_FAIL,setup_other,$(SETUP_CASE_RUN) --nextpnr-log $(SETUP_TEST)/other.log \
	  $(HOLD_CASE_CLOCKS),| clk_c | .* | OTHER PATH |)
	@echo "setup-paths-test: a missing nextpnr log fails"
	@$(call HOLD_EXPECT_FAIL,setup_no_log,$(SETUP_CASE_RUN) --nextpnr-log $(SETUP_TEST)/absent.log \
	  $(HOLD_CASE_CLOCKS),absent.log is missing)
	@echo "setup-paths-test: PASS"

.DEFAULT_GOAL := $(HOLD_SAVED_GOAL)
