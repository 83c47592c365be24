# Patch export: lint, unit simulation with the classifier, out-of-context timing

PATCH_SAVED_GOAL := $(.DEFAULT_GOAL)
PYTHON ?= /usr/bin/python3
BUILD ?= build

PATCH_BUILD := $(BUILD)/patch
PATCH_TB := tb/units/patch_export
PATCH_UNIT_RTL := rtl/pkg/sorter_pkg.sv rtl/units/patch_export.sv
PATCH_CLASSIFIER_RTL := rtl/pkg/sorter_pkg.sv rtl/units/classifier_pkg.sv rtl/units/classifier_ram.sv \
  rtl/units/systolic_pe.sv rtl/units/systolic_array.sv rtl/units/patch_ram.sv \
  rtl/units/classifier_sequencer.sv rtl/units/classifier_fetch.sv rtl/units/classifier_output.sv \
  rtl/units/classifier_registers.sv rtl/units/classifier.sv
PATCH_SIM_RTL := $(PATCH_CLASSIFIER_RTL) rtl/units/patch_export.sv
PATCH_VERILATOR := verilator --binary --timing -j 2 -Wno-TIMESCALEMOD --top-module patch_export_tb
PATCH_SEEDS ?= 1 2
PATCH_MHZ := 160
PATCH_NEXTPNR := nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer heap

# The planted copies: bytes of a word reversed, and a record sent before its result record
PATCH_SWAP_LINE := store_write_data <= {byte_value, word_bytes[2], word_bytes[1], word_bytes[0]};
PATCH_SWAP_BAD := store_write_data <= {word_bytes[0], word_bytes[1], word_bytes[2], byte_value};
PATCH_EARLY_LINE := else if (copy_done && !result_known) store_state_next = STORE_WAIT;
PATCH_EARLY_BAD := else if (copy_done && !result_known) store_state_next = STORE_SEND;

.PHONY: patch-lint patch-sim patch-ooc

patch-lint:
	@echo "patch-lint: verilator"
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module patch_export $(PATCH_UNIT_RTL)
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module classifier $(PATCH_CLASSIFIER_RTL)
	@echo "patch-lint: yosys read_slang"
	yosys -q -p "read_slang $(PATCH_UNIT_RTL) --top patch_export; hierarchy -check -top patch_export"
	@echo "patch-lint: passed"

# Run the testbench, then each planted copy, which must fail on its own check
patch-sim:
	@mkdir -p $(PATCH_BUILD)/cases $(PATCH_BUILD)/planted
	$(PYTHON) tb/units/classifier/make_cases.py $(PATCH_BUILD)/cases
	$(PATCH_VERILATOR) -Mdir $(PATCH_BUILD)/obj $(PATCH_SIM_RTL) $(PATCH_TB)/patch_export_tb.sv \
		> $(PATCH_BUILD)/verilate.log 2>&1 || (tail -40 $(PATCH_BUILD)/verilate.log; exit 1)
	{ $(PATCH_BUILD)/obj/Vpatch_export_tb +cases=$(PATCH_BUILD)/cases; \
		echo $$? > $(PATCH_BUILD)/sim.status; } 2>&1 | tee $(PATCH_BUILD)/sim.log
	@test "$$(cat $(PATCH_BUILD)/sim.status)" = 0
	@grep -q "^[1-9][0-9]* passed, 0 failed$$" $(PATCH_BUILD)/sim.log
	@echo "patch-sim: planted copy with the bytes of each word reversed must fail"
	$(PYTHON) $(PATCH_TB)/plant.py rtl/units/patch_export.sv $(PATCH_BUILD)/planted/swap.sv \
		--find '$(PATCH_SWAP_LINE)' --replace '$(PATCH_SWAP_BAD)'
	$(PATCH_VERILATOR) -Mdir $(PATCH_BUILD)/obj_swap $(PATCH_CLASSIFIER_RTL) $(PATCH_BUILD)/planted/swap.sv \
		$(PATCH_TB)/patch_export_tb.sv > $(PATCH_BUILD)/verilate_swap.log 2>&1 || \
		(tail -40 $(PATCH_BUILD)/verilate_swap.log; exit 1)
	@if $(PATCH_BUILD)/obj_swap/Vpatch_export_tb +cases=$(PATCH_BUILD)/cases > $(PATCH_BUILD)/sim_swap.log 2>&1; then \
		echo "patch-sim: the reversed copy passed"; exit 1; fi
	@grep -q "wrong patch bytes" $(PATCH_BUILD)/sim_swap.log || \
		(echo "patch-sim: the reversed copy failed for another reason"; tail -20 $(PATCH_BUILD)/sim_swap.log; exit 1)
	@echo "patch-sim: reversed copy failed as required"
	@echo "patch-sim: planted copy that sends before the result record must fail"
	$(PYTHON) $(PATCH_TB)/plant.py rtl/units/patch_export.sv $(PATCH_BUILD)/planted/early.sv \
		--find '$(PATCH_EARLY_LINE)' --replace '$(PATCH_EARLY_BAD)'
	$(PATCH_VERILATOR) -Mdir $(PATCH_BUILD)/obj_early $(PATCH_CLASSIFIER_RTL) $(PATCH_BUILD)/planted/early.sv \
		$(PATCH_TB)/patch_export_tb.sv > $(PATCH_BUILD)/verilate_early.log 2>&1 || \
		(tail -40 $(PATCH_BUILD)/verilate_early.log; exit 1)
	@if $(PATCH_BUILD)/obj_early/Vpatch_export_tb +cases=$(PATCH_BUILD)/cases > $(PATCH_BUILD)/sim_early.log 2>&1; then \
		echo "patch-sim: the early copy passed"; exit 1; fi
	@grep -q "its result record ended\|before any result record" $(PATCH_BUILD)/sim_early.log || \
		(echo "patch-sim: the early copy failed for another reason"; tail -20 $(PATCH_BUILD)/sim_early.log; exit 1)
	@echo "patch-sim: early copy failed as required"

# Reject a made-up slow log, then place and route the unit alone on each seed
patch-ooc: $(foreach seed,$(PATCH_SEEDS),$(PATCH_BUILD)/ooc/patch_export_$(seed).log)
	@printf "Info: Max frequency for clock 'clock': 150.00 MHz (FAIL at 160.00 MHz)\n%s\n" \
	  "Info: Program finished normally." > $(PATCH_BUILD)/ooc/slow.log
	@if $(PYTHON) tb/units/sram/check_ooc.py --clock clock --target $(PATCH_MHZ) \
	    $(PATCH_BUILD)/ooc/slow.log > /dev/null; then \
	  echo "patch-ooc: FAIL, the check passed a slow run"; exit 1; fi
	@echo "patch-ooc: check rejects a slow run as it must"
	$(PYTHON) tb/units/sram/check_ooc.py --clock clock --target $(PATCH_MHZ) \
	  $(foreach seed,$(PATCH_SEEDS),$(PATCH_BUILD)/ooc/patch_export_$(seed).log)

$(PATCH_BUILD)/ooc/patch_export.json: $(PATCH_UNIT_RTL)
	@mkdir -p $(PATCH_BUILD)/ooc
	yosys -q -l $(PATCH_BUILD)/ooc/synth.log -p "read_slang $(PATCH_UNIT_RTL) --top patch_export" \
	  -p "synth_ecp5 -nowidelut -top patch_export -json $@" -p "tee -o $(PATCH_BUILD)/ooc/utilization.txt stat"

# nextpnr exits non-zero when the clock misses its target, and the check judges the log
$(PATCH_BUILD)/ooc/patch_export_%.log: $(PATCH_BUILD)/ooc/patch_export.json
	$(PATCH_NEXTPNR) --json $< --freq $(PATCH_MHZ) --seed $* \
	  --report $(PATCH_BUILD)/ooc/report_$*.json --log $@.partial > /dev/null 2>&1 || \
	  grep -q "Max frequency for clock" $@.partial || { tail -20 $@.partial; exit 1; }
	mv $@.partial $@

.DEFAULT_GOAL := $(PATCH_SAVED_GOAL)
