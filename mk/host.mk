# Host path: lint, smoke simulation, out-of-context timing

HOST_SAVED_GOAL := $(.DEFAULT_GOAL)
HOST_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HOST_BUILD := build/host
HOST_TB_DIR := tb/units/host
HOST_RTL := \
	rtl/host/host_pkg.sv \
	rtl/lib/cdc_reset_sync.sv rtl/lib/cdc_peer_reset.sv \
	rtl/lib/reset_fanout.sv \
	rtl/lib/cdc_async_fifo.sv \
	rtl/lib/cdc_register_bridge.sv \
	rtl/host/rx_clock_monitor.sv \
	rtl/host/host_fifo.sv \
	rtl/host/serial_bridge.sv \
	rtl/host/mdio_master.sv \
	rtl/host/host_registers.sv \
	rtl/host/register_master.sv \
	rtl/host/mac_receive.sv \
	rtl/host/frame_receive.sv \
	rtl/host/stream_buffer.sv \
	rtl/host/frame_transmit.sv \
	rtl/host/command_engine.sv \
	rtl/host/host_path.sv
HOST_TB := \
	rtl/platform/sim/pf_rgmii_rx.sv \
	rtl/platform/sim/pf_rgmii_tx.sv \
	$(HOST_TB_DIR)/domain_stub.sv \
	$(HOST_TB_DIR)/host_path_tb.sv
HOST_VECTORS := $(sort $(wildcard $(HOST_ROOT)/tests/cases/protocol/host_*.vec))
HOST_SEEDS ?= 1 2 3
HOST_FREQUENCY ?= 166
HOST_PYTHON ?= /usr/bin/python3

.PHONY: host-lint host-sim host-ooc

host-lint:
	@echo "host-lint: verilator"
	cd $(HOST_ROOT) && verilator --lint-only -Wall --top-module host_path $(HOST_TB_DIR)/host.vlt $(HOST_RTL)
	@echo "host-lint: yosys read_slang"
	cd $(HOST_ROOT) && yosys -q -p "read_slang $(HOST_RTL) --top host_path; hierarchy -check -top host_path"
	@echo "host-lint: passed"

# Translate the protocol vectors, run the testbench, then require that a
# corrupted expectation and a malformed vector line both fail. The testbench
# drives its stimulus from tasks with nonblocking assignments, and none of
# its delays is zero.
host-sim:
	@mkdir -p $(HOST_ROOT)/$(HOST_BUILD)
	@test -n "$(HOST_VECTORS)" || { echo "host-sim: no protocol vectors under tests/cases/protocol"; exit 1; }
	cd $(HOST_ROOT) && $(HOST_PYTHON) $(HOST_TB_DIR)/protocol_vectors.py $(HOST_BUILD)/protocol_vectors.txt $(HOST_VECTORS)
	@echo "host-sim: verilator build"
	@# Keep each C++ function whole: Verilator 5.046 loses the join state of a
	@# fork when it splits the testbench's long initial process
	cd $(HOST_ROOT) && verilator --binary --timing -j 2 --output-split-cfuncs 0 \
		-Wno-TIMESCALEMOD -Wno-INITIALDLY --no-sched-zero-delay --top-module host_path_tb -Mdir $(HOST_BUILD)/obj \
		$(HOST_TB_DIR)/host.vlt $(HOST_RTL) $(HOST_TB) \
		> $(HOST_BUILD)/verilate.log 2>&1 || (tail -40 $(HOST_BUILD)/verilate.log; exit 1)
	cd $(HOST_ROOT) && { $(HOST_BUILD)/obj/Vhost_path_tb +vectors=$(HOST_BUILD)/protocol_vectors.txt; \
		echo $$? > $(HOST_BUILD)/sim.status; } 2>&1 | tee $(HOST_BUILD)/sim.log
	@test "$$(cat $(HOST_ROOT)/$(HOST_BUILD)/sim.status)" = 0
	@grep -q "^host_path_tb: [1-9][0-9]* passed, 0 failed$$" $(HOST_ROOT)/$(HOST_BUILD)/sim.log
	@echo "host-sim: corrupted expectation must fail"
	@cd $(HOST_ROOT) && if $(HOST_BUILD)/obj/Vhost_path_tb +vectors=$(HOST_BUILD)/protocol_vectors.txt +corrupt \
		> $(HOST_BUILD)/sim_corrupt.log 2>&1 && ! grep -q "^FAIL" $(HOST_BUILD)/sim_corrupt.log; then \
		echo "host-sim: corrupted run passed"; exit 1; fi
	@grep -q "^FAIL: ARP reply$$" $(HOST_ROOT)/$(HOST_BUILD)/sim_corrupt.log || \
		(echo "host-sim: corrupted run failed for another reason"; exit 1)
	@echo "host-sim: corrupted run failed as required"
	@printf 'session A 0x1\ncommand A 0 REG_WRITE 0x4\n' > $(HOST_ROOT)/$(HOST_BUILD)/malformed.vec
	@cd $(HOST_ROOT) && if $(HOST_PYTHON) $(HOST_TB_DIR)/protocol_vectors.py $(HOST_BUILD)/malformed.txt \
		$(HOST_BUILD)/malformed.vec > $(HOST_BUILD)/malformed.log 2>&1; then \
		echo "host-sim: malformed vector accepted"; exit 1; fi
	@grep -q "line not understood" $(HOST_ROOT)/$(HOST_BUILD)/malformed.log || \
		(echo "host-sim: malformed vector refused for another reason"; exit 1)
	@echo "host-sim: malformed vector refused as required"

host-ooc:
	@mkdir -p $(HOST_ROOT)/$(HOST_BUILD)/ooc
	cd $(HOST_ROOT) && rm -f $(HOST_BUILD)/ooc/host_path.json $(HOST_BUILD)/ooc/nextpnr_*.log $(HOST_BUILD)/ooc/report_*.json
	@echo "host-ooc: synthesis"
	cd $(HOST_ROOT) && yosys -q -l $(HOST_BUILD)/ooc/synth.log \
		-p "read_slang $(HOST_RTL) --top host_path" \
		-p "synth_ecp5 -nowidelut -top host_path -json $(HOST_BUILD)/ooc/host_path.json" \
		-p "tee -o $(HOST_BUILD)/ooc/utilization.txt stat"
	@echo "host-ooc: place and route, seeds $(HOST_SEEDS)"
	@cd $(HOST_ROOT) && for seed in $(HOST_SEEDS); do \
		nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
			--json $(HOST_BUILD)/ooc/host_path.json --freq $(HOST_FREQUENCY) \
			--placer static --seed $$seed \
			--report $(HOST_BUILD)/ooc/report_$$seed.json \
			--log $(HOST_BUILD)/ooc/nextpnr_$$seed.log > /dev/null 2>&1 & \
	done; \
	wait
	cd $(HOST_ROOT) && $(HOST_PYTHON) $(HOST_TB_DIR)/check_ooc.py --frequency $(HOST_FREQUENCY) \
		--utilization $(HOST_BUILD)/ooc/utilization.txt \
		$(foreach seed,$(HOST_SEEDS),$(HOST_BUILD)/ooc/nextpnr_$(seed).log)

.DEFAULT_GOAL := $(HOST_SAVED_GOAL)
