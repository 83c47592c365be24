# Line store: SRAM controller, line FIFOs, read crossings and cutters

SRAM_SAVED_GOAL := $(.DEFAULT_GOAL)
PYTHON ?= /usr/bin/python3
BUILD ?= build

SRAM_BUILD := $(BUILD)/sram
SRAM_TB := tb/units/sram
SRAM_PACKAGES := rtl/pkg/sorter_pkg.sv rtl/units/pairing_pkg.sv rtl/units/line_store_pkg.sv
SRAM_STORE_RTL := rtl/lib/cdc_async_fifo.sv rtl/lib/cdc_held_register.sv rtl/lib/cdc_reset_sync.sv rtl/lib/cdc_peer_reset.sv \
  rtl/lib/reset_fanout.sv \
  rtl/units/line_store_input.sv rtl/units/sram_controller.sv rtl/units/line_store.sv
SRAM_CUTTER_RTL := rtl/units/line_store_skid.sv rtl/units/cutter.sv
SRAM_RTL := $(SRAM_PACKAGES) $(SRAM_STORE_RTL) $(SRAM_CUTTER_RTL)
# The block RAM comes from the platform layer, its model for Verilator and its
# ECP5 cells for Yosys
SRAM_RAM_SIM := rtl/platform/sim/pf_block_ram.sv
SRAM_RAM_ECP5 := rtl/platform/ecp5/pf_block_ram_cell.sv rtl/platform/ecp5/pf_block_ram.sv
SRAM_YOSYS_CELLS := read_verilog -lib -specify +/ecp5/cells_sim.v
SRAM_TB_SOURCES := rtl/units/line_writer.sv rtl/platform/sim/pf_sram_io.sv $(SRAM_TB)/nobl_model.sv \
  $(SRAM_TB)/line_store_tb.sv
SRAM_CASES := short_mixed tall_objects comb edges bean_wrap
SRAM_RESET_CASE := short_mixed
SRAM_SEEDS ?= 1 2 3

# The crossing library asserts its resets asynchronously while the units release
# theirs on a clock edge, which Verilator reports as SYNCASYNCNET
SRAM_LINT := verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-SYNCASYNCNET
SRAM_VERILATOR := verilator --binary --timing --timescale 1ps/1ps -j 2 -Wno-SYNCASYNCNET \
  -Wno-UNUSEDPARAM -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-INITIALDLY --no-sched-zero-delay

.PHONY: sram-lint sram-sim sram-ooc sram-sim-build sram-sim-cases sram-sim-reset sram-sim-corrupt \
  sram-ram-sim

# Lint both units in Verilator and in Yosys read_slang
sram-lint:
	@echo "sram-lint: verilator -Wall on the line store and the cutter"
	$(SRAM_LINT) --top-module line_store $(SRAM_PACKAGES) $(SRAM_RAM_SIM) $(SRAM_STORE_RTL)
	$(SRAM_LINT) --top-module cutter $(SRAM_PACKAGES) $(SRAM_CUTTER_RTL)
	@mkdir -p $(SRAM_BUILD)
	@echo "sram-lint: yosys read_slang of both units"
	yosys -q -l $(SRAM_BUILD)/lint_yosys.log -p "$(SRAM_YOSYS_CELLS); read_slang $(SRAM_PACKAGES) \
	  $(SRAM_RAM_ECP5) $(SRAM_STORE_RTL) --top line_store; hierarchy -check -top line_store"
	yosys -q -l $(SRAM_BUILD)/lint_yosys_cutter.log -p "read_slang $(SRAM_PACKAGES) $(SRAM_CUTTER_RTL) \
	  --top cutter; hierarchy -check -top cutter"
	@echo "sram-lint: pass"

sram-sim: sram-sim-cases sram-sim-reset sram-sim-corrupt sram-ram-sim

$(SRAM_BUILD)/sim/obj/line_store_tb: $(SRAM_RTL) $(SRAM_RAM_SIM) $(SRAM_TB_SOURCES)
	@mkdir -p $(SRAM_BUILD)/sim
	$(SRAM_VERILATOR) --top-module line_store_tb -Mdir $(SRAM_BUILD)/sim/obj -o line_store_tb \
	  $(SRAM_RTL) $(SRAM_RAM_SIM) $(SRAM_TB_SOURCES) > $(SRAM_BUILD)/sim/build.log

sram-sim-build: $(SRAM_BUILD)/sim/obj/line_store_tb

# Every case against the model's patches
sram-sim-cases: sram-sim-build
	$(PYTHON) $(SRAM_TB)/make_cases.py $(SRAM_BUILD)/cases $(SRAM_CASES)
	@for name in $(SRAM_CASES); do \
	  echo "sram-sim: case $$name"; \
	  $(SRAM_BUILD)/sim/obj/line_store_tb +case=$(SRAM_BUILD)/cases/$$name \
	    > $(SRAM_BUILD)/sim/$$name.log 2>&1; status=$$?; \
	  grep "line_store_tb: [0-9]* passed" $(SRAM_BUILD)/sim/$$name.log; \
	  if [ $$status -ne 0 ]; then tail -20 $(SRAM_BUILD)/sim/$$name.log; exit 1; fi; \
	done

# A reset of each domain alone in mid-job, then the jobs after it, the first
# of them offered in the first cycle after the reset
SRAM_RESETS := sram:12 core:20 camera:25

sram-sim-reset: sram-sim-cases
	@for reset in $(SRAM_RESETS); do \
	  domain=$${reset%%:*}; job=$${reset##*:}; \
	  echo "sram-sim: case $(SRAM_RESET_CASE) with a $$domain reset in job $$job"; \
	  $(SRAM_BUILD)/sim/obj/line_store_tb +case=$(SRAM_BUILD)/cases/$(SRAM_RESET_CASE) \
	    +reset=$$domain +reset_job=$$job > $(SRAM_BUILD)/sim/reset_$$domain.log 2>&1 || \
	    { tail -20 $(SRAM_BUILD)/sim/reset_$$domain.log; exit 1; }; \
	  grep "line_store_tb: [0-9]* aborted\|line_store_tb: [0-9]* passed" $(SRAM_BUILD)/sim/reset_$$domain.log; \
	done

# The same test must fail on a corrupted expectation, at the corrupted byte
sram-sim-corrupt: sram-sim-build
	$(PYTHON) $(SRAM_TB)/make_cases.py $(SRAM_BUILD)/cases_corrupt edges --corrupt
	@if $(SRAM_BUILD)/sim/obj/line_store_tb +case=$(SRAM_BUILD)/cases_corrupt/edges \
	    > $(SRAM_BUILD)/sim/corrupt.log 2>&1; then \
	  echo "sram-sim: FAIL, the corrupted expectation passed"; exit 1; fi
	@grep -q "channel 4 row 7 column 9 gives" $(SRAM_BUILD)/sim/corrupt.log || \
	  { echo "sram-sim: FAIL, the corrupted byte was not the reported miss"; exit 1; }
	@echo "sram-sim: corrupted expectation rejected as it must be"

# The platform block RAM, its model and its ECP5 cells on a model of the
# block, against a reference, then with the read expected a cycle early, which
# must fail
SRAM_RAM_TB := $(SRAM_TB)/block_ram_tb.sv
SRAM_RAM_VERILATOR := verilator --binary --timing -j 2 --top-module block_ram_tb

sram-ram-sim:
	@mkdir -p $(SRAM_BUILD)/ram
	@echo "sram-sim: block RAM model"
	$(SRAM_RAM_VERILATOR) -Mdir $(SRAM_BUILD)/ram/sim -o block_ram_tb $(SRAM_RAM_SIM) $(SRAM_RAM_TB) \
	  > $(SRAM_BUILD)/ram/sim_build.log
	$(SRAM_BUILD)/ram/sim/block_ram_tb | tee $(SRAM_BUILD)/ram/sim.log | grep "block_ram_tb: [0-9]* passed"
	@echo "sram-sim: block RAM on ECP5 cells"
	$(SRAM_RAM_VERILATOR) -Mdir $(SRAM_BUILD)/ram/ecp5 -o block_ram_tb $(SRAM_TB)/dp16kd_model.sv \
	  rtl/platform/ecp5/pf_block_ram.sv $(SRAM_RAM_TB) > $(SRAM_BUILD)/ram/ecp5_build.log
	$(SRAM_BUILD)/ram/ecp5/block_ram_tb | tee $(SRAM_BUILD)/ram/ecp5.log | grep "block_ram_tb: [0-9]* passed"
	@if $(SRAM_BUILD)/ram/ecp5/block_ram_tb +skew=1 > $(SRAM_BUILD)/ram/skew.log 2>&1; then \
	  echo "sram-sim: FAIL, the block RAM test passed a read a cycle early"; exit 1; fi
	@grep -q "block_ram_tb: FAIL" $(SRAM_BUILD)/ram/skew.log || \
	  { echo "sram-sim: FAIL, the early read did not fail the comparison"; exit 1; }
	@echo "sram-sim: block RAM read a cycle early rejected as it must be"

# Place and route both units alone, one seed a job
SRAM_STORE_MHZ := 200
SRAM_CUTTER_MHZ := 160
SRAM_OOC := $(SRAM_BUILD)/ooc
# nextpnr exits non-zero when a clock misses the target but still writes its log
# and report, so a run counts when its log has the Fmax lines and the check
# below judges every figure
SRAM_NEXTPNR := nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static

sram-ooc: $(foreach seed,$(SRAM_SEEDS),$(SRAM_OOC)/line_store_$(seed).log $(SRAM_OOC)/cutter_$(seed).log)
	@printf "Info: Max frequency for clock 'clock': 150.00 MHz (FAIL at 160.00 MHz)\n%s\n" \
	  "Info: Program finished normally." > $(SRAM_OOC)/slow.log
	@if $(PYTHON) $(SRAM_TB)/check_ooc.py --clock clock --target $(SRAM_CUTTER_MHZ) \
	    $(SRAM_OOC)/slow.log > /dev/null; then \
	  echo "sram-ooc: FAIL, the check passed a slow run"; exit 1; fi
	@echo "sram-ooc: check rejects a slow run as it must"
	@printf '%s\n' '{"modules": {"line_store": {"cells": {"ram": {"type": "DP16KD",' \
	  '"parameters": {"REGMODE_B": "NOREG"}}}}}}' > $(SRAM_OOC)/noreg.json
	@if $(PYTHON) $(SRAM_TB)/check_block_ram.py $(SRAM_OOC)/noreg.json --top line_store --blocks 1 \
	    > /dev/null; then \
	  echo "sram-ooc: FAIL, the block RAM check passed a block without its output register"; exit 1; fi
	@echo "sram-ooc: block RAM check rejects a block without its output register as it must"
	$(PYTHON) $(SRAM_TB)/check_block_ram.py $(SRAM_OOC)/line_store.json --top line_store --blocks 23
	$(PYTHON) $(SRAM_TB)/check_ooc.py --clock clock --target $(SRAM_CUTTER_MHZ) \
	  $(foreach seed,$(SRAM_SEEDS),$(SRAM_OOC)/cutter_$(seed).log)
	$(PYTHON) $(SRAM_TB)/check_ooc.py --clock sram_clock --target $(SRAM_STORE_MHZ) \
	  $(foreach seed,$(SRAM_SEEDS),$(SRAM_OOC)/line_store_$(seed).log)

$(SRAM_OOC)/line_store.json: $(SRAM_PACKAGES) $(SRAM_RAM_ECP5) $(SRAM_STORE_RTL)
	@mkdir -p $(SRAM_OOC)
	yosys -q -l $(SRAM_OOC)/line_store_synth.log -p "$(SRAM_YOSYS_CELLS); read_slang $(SRAM_PACKAGES) \
	  $(SRAM_RAM_ECP5) $(SRAM_STORE_RTL) --top line_store; synth_ecp5 -top line_store -nowidelut -json $@"

$(SRAM_OOC)/cutter.json: $(SRAM_PACKAGES) $(SRAM_CUTTER_RTL) model/tables/sine_quarter.hex
	@mkdir -p $(SRAM_OOC)
	yosys -q -l $(SRAM_OOC)/cutter_synth.log -p "read_slang $(SRAM_PACKAGES) $(SRAM_CUTTER_RTL) \
	  --top cutter; synth_ecp5 -top cutter -nowidelut -json $@"

$(SRAM_OOC)/line_store_%.log: $(SRAM_OOC)/line_store.json
	$(SRAM_NEXTPNR) --json $< --freq $(SRAM_STORE_MHZ) --seed $* \
	  --report $(SRAM_OOC)/line_store_$*.json --log $@.partial > /dev/null 2>&1 || \
	  grep -q "Max frequency for clock" $@.partial || { tail -20 $@.partial; exit 1; }
	mv $@.partial $@

$(SRAM_OOC)/cutter_%.log: $(SRAM_OOC)/cutter.json
	$(SRAM_NEXTPNR) --json $< --freq $(SRAM_CUTTER_MHZ) --seed $* \
	  --report $(SRAM_OOC)/cutter_$*.json --log $@.partial > /dev/null 2>&1 || \
	  grep -q "Max frequency for clock" $@.partial || { tail -20 $@.partial; exit 1; }
	mv $@.partial $@

.DEFAULT_GOAL := $(SRAM_SAVED_GOAL)
