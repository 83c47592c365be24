# Crossing ports around resets

BUILD ?= build

PORTS_BUILD := $(BUILD)/crossing_ports
PORTS_RTL := rtl/lib/cdc_reset_sync.sv rtl/lib/cdc_peer_reset.sv rtl/lib/cdc_async_fifo.sv rtl/lib/cdc_held_register.sv \
  rtl/lib/cdc_register_bridge.sv rtl/lib/cdc_pulse.sv rtl/units/line_store_input.sv
PORTS_PACKAGES := rtl/pkg/sorter_pkg.sv rtl/units/line_store_pkg.sv
PORTS_TB := tb/bind/crossing_checks.sv tb/bind/bridge_checks.sv tb/bind/crossing_edge_checks.sv \
  tb/bind/reset_length_checks.sv tb/units/crossing_ports/crossing_ports_tb.sv

# Build without C++ optimization, because a run takes seconds
PORTS_VERILATOR := verilator --binary --timing --assert --timescale 1ps/1ps -Wno-fatal \
  -MAKEFLAGS OPT_FAST=-O0 --top-module crossing_ports_tb

# Faults planted in copies of the primitives, each with the message its run must give
PORTS_FAULTS := fifo_write_ready fifo_read_valid fifo_write_own_reset fifo_write_async_clear held_source_ready \
  held_target_own_reset bridge_domain_access bridge_async_clear writer_ready

.PHONY: crossing-ports-sim

define ports_build
	@mkdir -p $(@D)
	$(PORTS_VERILATOR) -Mdir $(@D) -o crossing_ports_tb $(PORTS_PACKAGES) $(1) $(PORTS_TB) \
	  > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }
endef

$(PORTS_BUILD)/good/crossing_ports_tb: $(PORTS_RTL) $(PORTS_PACKAGES) $(PORTS_TB)
	$(call ports_build,$(PORTS_RTL))

# Plant one fault in a copy of one primitive
# The write port ignores the read side's reset, the read port the write side's, the write port
# ignores its own reset or is cleared by it at once, the held register's source ignores the target's
# reset and its target its own, the bridge issues accesses while its domain is in reset or clears
# its domain side at once on that reset, and the line writer's queue stays ready in a reset.
$(PORTS_BUILD)/faults/fifo_write_ready/cdc_async_fifo.sv: rtl/lib/cdc_async_fifo.sv
	@mkdir -p $(@D)
	sed 's/assign write_side_reset = write_local_reset | write_peer_reset;/assign write_side_reset = write_local_reset;/' $< > $@
	@if cmp -s $< $@; then echo "crossing-ports: FAIL, fault not planted in $@"; rm $@; exit 1; fi

$(PORTS_BUILD)/faults/fifo_read_valid/cdc_async_fifo.sv: rtl/lib/cdc_async_fifo.sv
	@mkdir -p $(@D)
	sed 's/assign read_side_reset = read_local_reset | read_peer_reset;/assign read_side_reset = read_local_reset;/' $< > $@
	@if cmp -s $< $@; then echo "crossing-ports: FAIL, fault not planted in $@"; rm $@; exit 1; fi

$(PORTS_BUILD)/faults/fifo_write_own_reset/cdc_async_fifo.sv: rtl/lib/cdc_async_fifo.sv
	@mkdir -p $(@D)
	sed 's/assign write_side_reset = write_local_reset | write_peer_reset;/assign write_side_reset = write_peer_reset;/' $< > $@
	@if cmp -s $< $@; then echo "crossing-ports: FAIL, fault not planted in $@"; rm $@; exit 1; fi

$(PORTS_BUILD)/faults/fifo_write_async_clear/cdc_async_fifo.sv: rtl/lib/cdc_async_fifo.sv
	@mkdir -p $(@D)
	sed 's/^  assign write_side_reset = write_local_reset | write_peer_reset;$$/  assign write_side_reset = write_reset | write_local_reset | write_peer_reset;/; s/^  always_ff @(posedge write_clock) begin$$/  always_ff @(posedge write_clock or posedge write_side_reset) begin/' $< > $@
	@if [ "$$(diff $< $@ | grep -c '^>')" != 3 ]; then echo "crossing-ports: FAIL, fault not planted in $@"; rm $@; exit 1; fi

$(PORTS_BUILD)/faults/held_source_ready/cdc_held_register.sv: rtl/lib/cdc_held_register.sv
	@mkdir -p $(@D)
	sed 's/assign source_ready = !source_side_reset;/assign source_ready = !source_local_reset;/' $< > $@
	@if cmp -s $< $@; then echo "crossing-ports: FAIL, fault not planted in $@"; rm $@; exit 1; fi

$(PORTS_BUILD)/faults/held_target_own_reset/cdc_held_register.sv: rtl/lib/cdc_held_register.sv
	@mkdir -p $(@D)
	sed 's/^    if (target_local_reset) begin$$/    if (1'"'"'b0) begin/' $< > $@
	@if cmp -s $< $@; then echo "crossing-ports: FAIL, fault not planted in $@"; rm $@; exit 1; fi

$(PORTS_BUILD)/faults/bridge_domain_access/cdc_register_bridge.sv: rtl/lib/cdc_register_bridge.sv
	@mkdir -p $(@D)
	sed 's/ \&\& !domain_reset;/;/' $< > $@
	@if cmp -s $< $@; then echo "crossing-ports: FAIL, fault not planted in $@"; rm $@; exit 1; fi

$(PORTS_BUILD)/faults/bridge_async_clear/cdc_register_bridge.sv: rtl/lib/cdc_register_bridge.sv
	@mkdir -p $(@D)
	sed 's/^  always_ff @(posedge domain_clock) begin$$/  always_ff @(posedge domain_clock or posedge domain_reset) begin/; s/^    if (access_reset) begin$$/    if (domain_reset) begin/' $< > $@
	@if [ "$$(diff $< $@ | grep -c '^>')" != 2 ]; then echo "crossing-ports: FAIL, fault not planted in $@"; rm $@; exit 1; fi

$(PORTS_BUILD)/faults/writer_ready/line_store_input.sv: rtl/units/line_store_input.sv
	@mkdir -p $(@D)
	sed 's/assign fifo_ready = !reset \&\& count <= 2'"'"'d1;/assign fifo_ready = count <= 2'"'"'d1;/' $< > $@
	@if cmp -s $< $@; then echo "crossing-ports: FAIL, fault not planted in $@"; rm $@; exit 1; fi

$(PORTS_BUILD)/writer_ready/crossing_ports_tb: $(PORTS_BUILD)/faults/writer_ready/line_store_input.sv $(PORTS_TB)
	$(call ports_build,$(filter-out rtl/units/line_store_input.sv,$(PORTS_RTL)) $<)

$(PORTS_BUILD)/fifo_write_ready/crossing_ports_tb: $(PORTS_BUILD)/faults/fifo_write_ready/cdc_async_fifo.sv $(PORTS_TB)
	$(call ports_build,$(filter-out rtl/lib/cdc_async_fifo.sv,$(PORTS_RTL)) $<)

$(PORTS_BUILD)/fifo_read_valid/crossing_ports_tb: $(PORTS_BUILD)/faults/fifo_read_valid/cdc_async_fifo.sv $(PORTS_TB)
	$(call ports_build,$(filter-out rtl/lib/cdc_async_fifo.sv,$(PORTS_RTL)) $<)

$(PORTS_BUILD)/fifo_write_own_reset/crossing_ports_tb: $(PORTS_BUILD)/faults/fifo_write_own_reset/cdc_async_fifo.sv $(PORTS_TB)
	$(call ports_build,$(filter-out rtl/lib/cdc_async_fifo.sv,$(PORTS_RTL)) $<)

$(PORTS_BUILD)/fifo_write_async_clear/crossing_ports_tb: $(PORTS_BUILD)/faults/fifo_write_async_clear/cdc_async_fifo.sv $(PORTS_TB)
	$(call ports_build,$(filter-out rtl/lib/cdc_async_fifo.sv,$(PORTS_RTL)) $<)

$(PORTS_BUILD)/held_source_ready/crossing_ports_tb: $(PORTS_BUILD)/faults/held_source_ready/cdc_held_register.sv $(PORTS_TB)
	$(call ports_build,$(filter-out rtl/lib/cdc_held_register.sv,$(PORTS_RTL)) $<)

$(PORTS_BUILD)/held_target_own_reset/crossing_ports_tb: $(PORTS_BUILD)/faults/held_target_own_reset/cdc_held_register.sv $(PORTS_TB)
	$(call ports_build,$(filter-out rtl/lib/cdc_held_register.sv,$(PORTS_RTL)) $<)

$(PORTS_BUILD)/bridge_domain_access/crossing_ports_tb: $(PORTS_BUILD)/faults/bridge_domain_access/cdc_register_bridge.sv $(PORTS_TB)
	$(call ports_build,$(filter-out rtl/lib/cdc_register_bridge.sv,$(PORTS_RTL)) $<)

$(PORTS_BUILD)/bridge_async_clear/crossing_ports_tb: $(PORTS_BUILD)/faults/bridge_async_clear/cdc_register_bridge.sv $(PORTS_TB)
	$(call ports_build,$(filter-out rtl/lib/cdc_register_bridge.sv,$(PORTS_RTL)) $<)

# Run the good copy, which must pass, then each planted fault, which must fail on its assertion
crossing-ports-sim: $(PORTS_BUILD)/good/crossing_ports_tb $(foreach fault,$(PORTS_FAULTS),$(PORTS_BUILD)/$(fault)/crossing_ports_tb)
	@status=0; \
	echo "crossing-ports: good primitives"; \
	$(PORTS_BUILD)/good/crossing_ports_tb > $(PORTS_BUILD)/good.log 2>&1; code=$$?; \
	grep -E "tb: |ERROR|%Error|words|writes|accesses" $(PORTS_BUILD)/good.log | head -30; \
	if [ $$code -ne 0 ] || ! grep -q "^PASS crossing_ports_tb" $(PORTS_BUILD)/good.log; then \
	  echo "crossing-ports: FAIL, the good primitives do not pass"; status=1; fi; \
	for fault in fifo_write_ready:"write port ready while the read side is in reset" \
	    fifo_read_valid:"read port valid while the write side is in reset" \
	    fifo_write_own_reset:"write port ready while the write side is in reset" \
	    fifo_write_async_clear:"changed between write clock edges" \
	    held_source_ready:"source ready while the target side is in reset" \
	    held_target_own_reset:"target updated while the target side is in reset" \
	    bridge_domain_access:"register access issued while the domain is in reset" \
	    bridge_async_clear:"changed between domain clock edges" \
	    writer_ready:"line word port ready while a side of the line FIFO is in reset"; do \
	  name=$${fault%%:*}; message=$${fault#*:}; \
	  echo "crossing-ports: $$name must fail with \"$$message\""; \
	  if $(PORTS_BUILD)/$$name/crossing_ports_tb > $(PORTS_BUILD)/$$name.log 2>&1 \
	      && grep -q "^PASS" $(PORTS_BUILD)/$$name.log; then \
	    echo "crossing-ports: FAIL, $$name passed"; status=1; \
	  elif ! grep -q "$$message" $(PORTS_BUILD)/$$name.log; then \
	    echo "crossing-ports: FAIL, $$name failed without its assertion"; tail -5 $(PORTS_BUILD)/$$name.log; status=1; \
	  else \
	    grep -m1 "$$message" $(PORTS_BUILD)/$$name.log; echo "crossing-ports: $$name caught"; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "crossing-ports: pass"; else echo "crossing-ports: FAIL"; fi; \
	exit $$status
