# Crossing primitive testbenches

BUILD ?= build

LIB_BUILD := $(BUILD)/lib
LIB_RTL := rtl/lib
LIB_TB := tb/lib
LIB_BIND := tb/bind

# Compile the testbenches without C++ optimization, because each run takes
# seconds while an optimized build takes about two minutes
LIB_VERILATOR := verilator --binary --timing --timescale 1ps/1ps --no-sched-zero-delay \
  -MAKEFLAGS OPT_FAST=-O0

LIB_FIFO_RTL := $(LIB_RTL)/cdc_reset_sync.sv $(LIB_RTL)/cdc_peer_reset.sv $(LIB_RTL)/cdc_async_fifo.sv
LIB_BRIDGE_RTL := $(LIB_RTL)/cdc_reset_sync.sv $(LIB_RTL)/cdc_peer_reset.sv $(LIB_RTL)/cdc_register_bridge.sv
LIB_TOGGLE_RTL := $(LIB_RTL)/cdc_reset_sync.sv $(LIB_RTL)/cdc_peer_reset.sv $(LIB_RTL)/cdc_held_register.sv $(LIB_RTL)/cdc_pulse.sv
LIB_SPLIT_RTL := $(LIB_RTL)/cdc_reset_sync.sv $(LIB_RTL)/cdc_peer_reset.sv $(LIB_RTL)/cfg_split.sv
LIB_PRIMITIVES := $(LIB_RTL)/cdc_async_fifo.sv $(LIB_RTL)/cdc_held_register.sv $(LIB_RTL)/cdc_pulse.sv
LIB_PEER_TB := $(LIB_BIND)/crossing_edge_checks.sv $(LIB_BIND)/reset_length_checks.sv $(LIB_TB)/peer_reset_phase_tb.sv
LIB_WRITE_RESET_TB := $(LIB_BIND)/crossing_edge_checks.sv $(LIB_BIND)/reset_length_checks.sv \
  $(LIB_TB)/fifo_write_reset_tb.sv

# Let a run with bound checks count every failed check instead of stopping at the first
LIB_ERROR_LIMIT := +verilator+error+limit+1000

LIB_RUNS := fifo16 fifo4 fifo_write_reset16 fifo_write_reset32 bridge bridge_reset_phase bridge_short_resets \
  toggle peer_reset_phase reset_sync split_2_4 split_3_8 split_3_5
LIB_BAD_RUNS := toggle_spacing0 toggle_spacing2 reset_sync_offset fifo_no_peer_reset \
  fifo_gray_full fifo_write_reset_async fifo_write_reset_async_edges fifo_write_own_reset fifo_own_reset_ready \
  fifo_own_reset_stale fifo_read_own_reset bridge_keeps_request bridge_no_error bridge_short_wait bridge_long_wait \
  bridge_async_clear bridge_late_ack pulse_toggle_reset pulse_own_reset held_no_peer_reset held_toggle_reset \
  held_target_own_reset held_update_in_reset peer_reset_async reset_too_short split_outside

.PHONY: lib-sim lib-sim-runs lib-sim-bad

LIB_COMMA := ,

# Run one testbench and keep its exit status for the summary
# A run under the error limit exits with 0 after a bound check's $error, so any error in its log
# fails it.
define lib_run
rm -f $(LIB_BUILD)/$(1).status; \
echo "lib-sim: $(1)"; \
$(2) $(3) > $(LIB_BUILD)/$(1).log 2>&1; echo $$? > $(LIB_BUILD)/$(1).status; \
grep "^FAIL" $(LIB_BUILD)/$(1).log; \
grep "passed, .* failed" $(LIB_BUILD)/$(1).log || \
  { echo "lib-sim: $(1) gave no summary line"; echo 1 > $(LIB_BUILD)/$(1).status; }; \
if grep -q "%Error" $(LIB_BUILD)/$(1).log; then \
  grep -m3 "%Error" $(LIB_BUILD)/$(1).log; echo "lib-sim: $(1) reported errors"; echo 1 > $(LIB_BUILD)/$(1).status; \
fi
endef

# Run one bad input, which must fail with its own message
define lib_run_bad
rm -f $(LIB_BUILD)/$(1).status; \
echo "lib-sim: $(1) must fail with \"$(4)\""; \
if $(2) $(3) > $(LIB_BUILD)/$(1).log 2>&1; then \
  echo "lib-sim: FAIL, $(1) passed"; echo 1 > $(LIB_BUILD)/$(1).status; \
elif ! grep -q "$(4)" $(LIB_BUILD)/$(1).log; then \
  echo "lib-sim: FAIL, $(1) failed without the expected message"; echo 1 > $(LIB_BUILD)/$(1).status; \
else \
  echo "lib-sim: $(1) rejected as it must be"; echo 0 > $(LIB_BUILD)/$(1).status; \
fi
endef

# Build the testbenches
$(LIB_BUILD)/fifo16/fifo_tb: $(LIB_FIFO_RTL) $(LIB_TB)/fifo_tb.sv
	@mkdir -p $(LIB_BUILD)
	$(LIB_VERILATOR) -GDEPTH_LOG2=4 --top-module fifo_tb -Mdir $(@D) -o fifo_tb $^ \
	  > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

$(LIB_BUILD)/fifo4/fifo_tb: $(LIB_FIFO_RTL) $(LIB_TB)/fifo_tb.sv
	@mkdir -p $(LIB_BUILD)
	$(LIB_VERILATOR) -GDEPTH_LOG2=2 --top-module fifo_tb -Mdir $(@D) -o fifo_tb $^ \
	  > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

$(LIB_BUILD)/fifo_write_reset16/fifo_write_reset_tb: $(LIB_FIFO_RTL) $(LIB_WRITE_RESET_TB)
	@mkdir -p $(LIB_BUILD)
	$(LIB_VERILATOR) -GDEPTH_LOG2=4 --top-module fifo_write_reset_tb -Mdir $(@D) -o fifo_write_reset_tb $^ \
	  > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

$(LIB_BUILD)/fifo_write_reset32/fifo_write_reset_tb: $(LIB_FIFO_RTL) $(LIB_WRITE_RESET_TB)
	@mkdir -p $(LIB_BUILD)
	$(LIB_VERILATOR) -GDEPTH_LOG2=5 --top-module fifo_write_reset_tb -Mdir $(@D) -o fifo_write_reset_tb $^ \
	  > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

$(LIB_BUILD)/bridge/bridge_tb: $(LIB_BRIDGE_RTL) $(LIB_TB)/bridge_tb.sv
	@mkdir -p $(LIB_BUILD)
	$(LIB_VERILATOR) --top-module bridge_tb -Mdir $(@D) -o bridge_tb $^ \
	  > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

$(LIB_BUILD)/bridge_reset_phase/bridge_reset_phase_tb: $(LIB_BRIDGE_RTL) $(LIB_BIND)/bridge_checks.sv \
  $(LIB_TB)/bridge_reset_phase_tb.sv
	@mkdir -p $(LIB_BUILD)
	$(LIB_VERILATOR) --top-module bridge_reset_phase_tb -Mdir $(@D) -o bridge_reset_phase_tb $^ \
	  > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

$(LIB_BUILD)/toggle/toggle_tb: $(LIB_TOGGLE_RTL) $(LIB_TB)/toggle_tb.sv
	@mkdir -p $(LIB_BUILD)
	$(LIB_VERILATOR) --top-module toggle_tb -Mdir $(@D) -o toggle_tb $^ \
	  > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

$(LIB_BUILD)/peer_reset_phase/peer_reset_phase_tb: $(LIB_RTL)/cdc_reset_sync.sv $(LIB_RTL)/cdc_peer_reset.sv \
  $(LIB_PRIMITIVES) $(LIB_PEER_TB)
	@mkdir -p $(LIB_BUILD)
	$(LIB_VERILATOR) --top-module peer_reset_phase_tb -Mdir $(@D) -o peer_reset_phase_tb $^ \
	  > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

$(LIB_BUILD)/reset_sync/reset_sync_tb: $(LIB_RTL)/cdc_reset_sync.sv $(LIB_TB)/reset_sync_tb.sv
	@mkdir -p $(LIB_BUILD)
	$(LIB_VERILATOR) --top-module reset_sync_tb -Mdir $(@D) -o reset_sync_tb $^ \
	  > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

$(LIB_BUILD)/split_2_4/split_tb: $(LIB_SPLIT_RTL) $(LIB_TB)/split_tb.sv
	@mkdir -p $(LIB_BUILD)
	$(LIB_VERILATOR) -GUNIT_BITS=2 -GUNITS=4 --top-module split_tb -Mdir $(@D) -o split_tb $^ \
	  > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

$(LIB_BUILD)/split_3_8/split_tb: $(LIB_SPLIT_RTL) $(LIB_TB)/split_tb.sv
	@mkdir -p $(LIB_BUILD)
	$(LIB_VERILATOR) -GUNIT_BITS=3 -GUNITS=8 --top-module split_tb -Mdir $(@D) -o split_tb $^ \
	  > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

$(LIB_BUILD)/split_3_5/split_tb: $(LIB_SPLIT_RTL) $(LIB_TB)/split_tb.sv
	@mkdir -p $(LIB_BUILD)
	$(LIB_VERILATOR) -GUNIT_BITS=3 -GUNITS=5 --top-module split_tb -Mdir $(@D) -o split_tb $^ \
	  > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

# Plant one fault in a copy of each module
$(LIB_BUILD)/faults/fifo_no_peer_reset.sv: $(LIB_RTL)/cdc_async_fifo.sv
	@mkdir -p $(@D)
	sed 's/assign read_side_reset = read_local_reset | read_peer_reset;/assign read_side_reset = read_local_reset;/' \
	  $< > $@
	@if cmp -s $< $@; then echo "lib-sim: FAIL, fault not planted in $@"; rm $@; exit 1; fi

# Clear the FIFO's write side at once on its own reset again, and require the reset and both
# registers of the write side to change
$(LIB_BUILD)/faults/fifo_write_reset_async.sv: $(LIB_RTL)/cdc_async_fifo.sv
	@mkdir -p $(@D)
	sed 's/^  assign write_side_reset = write_local_reset | write_peer_reset;$$/  assign write_side_reset = write_reset | write_local_reset | write_peer_reset;/; s/^  always_ff @(posedge write_clock) begin$$/  always_ff @(posedge write_clock or posedge write_side_reset) begin/' \
	  $< > $@
	@if [ "$$(diff $< $@ | grep -c '^>')" != 3 ]; then \
	  echo "lib-sim: FAIL, fault not planted in $@"; rm $@; exit 1; fi

# Leave out each side's copy of its own reset
$(LIB_BUILD)/faults/fifo_write_own_reset.sv: $(LIB_RTL)/cdc_async_fifo.sv
	@mkdir -p $(@D)
	sed 's/assign write_side_reset = write_local_reset | write_peer_reset;/assign write_side_reset = write_peer_reset;/' \
	  $< > $@
	@if cmp -s $< $@; then echo "lib-sim: FAIL, fault not planted in $@"; rm $@; exit 1; fi

$(LIB_BUILD)/faults/fifo_read_own_reset.sv: $(LIB_RTL)/cdc_async_fifo.sv
	@mkdir -p $(@D)
	sed 's/assign read_side_reset = read_local_reset | read_peer_reset;/assign read_side_reset = read_peer_reset;/' \
	  $< > $@
	@if cmp -s $< $@; then echo "lib-sim: FAIL, fault not planted in $@"; rm $@; exit 1; fi

$(LIB_BUILD)/faults/fifo_gray_full.sv: $(LIB_RTL)/cdc_async_fifo.sv
	@mkdir -p $(@D)
	sed 's/~read_gray_at_write\[DEPTH_LOG2:DEPTH_LOG2-1\]/~read_gray_at_write[DEPTH_LOG2:DEPTH_LOG2-1] ^ 2'"'"'b01/' \
	  $< > $@
	@if cmp -s $< $@; then echo "lib-sim: FAIL, fault not planted in $@"; rm $@; exit 1; fi

$(LIB_BUILD)/faults/bridge_keeps_request.sv: $(LIB_RTL)/cdc_register_bridge.sv
	@mkdir -p $(@D)
	sed '/An access caught by a reset fails/{n;s/request_level <= 1'"'"'b0;/request_level <= request_level;/}' $< > $@
	@if cmp -s $< $@; then echo "lib-sim: FAIL, fault not planted in $@"; rm $@; exit 1; fi

$(LIB_BUILD)/faults/bridge_no_error.sv: $(LIB_RTL)/cdc_register_bridge.sv
	@mkdir -p $(@D)
	sed 's/if (domain_reset_at_host) begin/if (1'"'"'b0) begin/' $< > $@
	@if cmp -s $< $@; then echo "lib-sim: FAIL, fault not planted in $@"; rm $@; exit 1; fi

$(LIB_BUILD)/faults/bridge_short_wait.sv: $(LIB_RTL)/cdc_register_bridge.sv
	@mkdir -p $(@D)
	sed 's/grace <= 3'"'"'d4;/grace <= 3'"'"'d3;/' $< > $@
	@if cmp -s $< $@; then echo "lib-sim: FAIL, fault not planted in $@"; rm $@; exit 1; fi

$(LIB_BUILD)/faults/bridge_long_wait.sv: $(LIB_RTL)/cdc_register_bridge.sv
	@mkdir -p $(@D)
	sed 's/grace <= 3'"'"'d4;/grace <= 3'"'"'d5;/' $< > $@
	@if cmp -s $< $@; then echo "lib-sim: FAIL, fault not planted in $@"; rm $@; exit 1; fi

# Clear the bridge's domain-side access state on the domain reset again, at once, and
# require both lines to change
$(LIB_BUILD)/faults/bridge_async_clear.sv: $(LIB_RTL)/cdc_register_bridge.sv
	@mkdir -p $(@D)
	sed 's/^  always_ff @(posedge domain_clock) begin$$/  always_ff @(posedge domain_clock or posedge domain_reset) begin/; s/^    if (access_reset) begin$$/    if (domain_reset) begin/' \
	  $< > $@
	@if [ "$$(diff $< $@ | grep -c '^>')" != 2 ]; then \
	  echo "lib-sim: FAIL, fault not planted in $@"; rm $@; exit 1; fi

# Let the acknowledge rise while the access state is still being cleared
$(LIB_BUILD)/faults/bridge_late_ack.sv: $(LIB_RTL)/cdc_register_bridge.sv
	@mkdir -p $(@D)
	sed 's/else if (!request_chain\[1\] || access_reset)/else if (!request_chain[1])/' $< > $@
	@if cmp -s $< $@; then echo "lib-sim: FAIL, fault not planted in $@"; rm $@; exit 1; fi

# Clear the pulse crossing's toggle on a reset again, so that a toggle at 1 makes a pulse
$(LIB_BUILD)/faults/pulse_toggle_reset.sv: $(LIB_RTL)/cdc_pulse.sv
	@mkdir -p $(@D)
	sed 's/if (source_pulse \&\& !source_side_reset)/if (source_side_reset) source_toggle <= 1'"'"'b0; else if (source_pulse)/' \
	  $< > $@
	@if cmp -s $< $@; then echo "lib-sim: FAIL, fault not planted in $@"; rm $@; exit 1; fi

# Let the pulse crossing's target pulse in its own reset
$(LIB_BUILD)/faults/pulse_own_reset.sv: $(LIB_RTL)/cdc_pulse.sv
	@mkdir -p $(@D)
	sed 's/ \&\& !target_local_reset;$$/;/' $< > $@
	@if cmp -s $< $@; then echo "lib-sim: FAIL, fault not planted in $@"; rm $@; exit 1; fi

# Let the held register's source ignore the target's reset
$(LIB_BUILD)/faults/held_no_peer_reset.sv: $(LIB_RTL)/cdc_held_register.sv
	@mkdir -p $(@D)
	sed 's/assign source_side_reset = source_local_reset | source_peer_reset;/assign source_side_reset = source_local_reset;/' \
	  $< > $@
	@if cmp -s $< $@; then echo "lib-sim: FAIL, fault not planted in $@"; rm $@; exit 1; fi

# Clear the held register's toggle with the source's reset again
$(LIB_BUILD)/faults/held_toggle_reset.sv: $(LIB_RTL)/cdc_held_register.sv
	@mkdir -p $(@D)
	sed 's/^    if (source_write \&\& source_ready) begin$$/    if (source_local_reset)\n      source_toggle <= 1'"'"'b0;\n    else if (source_write \&\& source_ready) begin/' \
	  $< > $@
	@if cmp -s $< $@; then echo "lib-sim: FAIL, fault not planted in $@"; rm $@; exit 1; fi

# Let the held register's target ignore its own reset, or clear its value but still update in it
$(LIB_BUILD)/faults/held_target_own_reset.sv: $(LIB_RTL)/cdc_held_register.sv
	@mkdir -p $(@D)
	sed 's/^    if (target_local_reset) begin$$/    if (1'"'"'b0) begin/' $< > $@
	@if cmp -s $< $@; then echo "lib-sim: FAIL, fault not planted in $@"; rm $@; exit 1; fi

$(LIB_BUILD)/faults/held_update_in_reset.sv: $(LIB_RTL)/cdc_held_register.sv
	@mkdir -p $(@D)
	sed 's/^      target_update <= 1'"'"'b0;$$/      target_update <= target_chain[4] ^ target_chain[3];/' $< > $@
	@if cmp -s $< $@; then echo "lib-sim: FAIL, fault not planted in $@"; rm $@; exit 1; fi

# Let the peer reset assert at once again, and require both lines to change
$(LIB_BUILD)/faults/peer_reset_async.sv: $(LIB_RTL)/cdc_peer_reset.sv
	@mkdir -p $(@D)
	sed 's/^  always_ff @(posedge clock)$$/  always_ff @(posedge clock or posedge peer_reset)/; s/^    peer_chain <= {peer_chain\[STAGES-2:0\], peer_reset};$$/    if (peer_reset) peer_chain <= '"'"'1; else peer_chain <= {peer_chain[STAGES-2:0], peer_reset};/' \
	  $< > $@
	@if [ "$$(diff $< $@ | grep -c '^>')" != 2 ]; then \
	  echo "lib-sim: FAIL, fault not planted in $@"; rm $@; exit 1; fi

$(LIB_BUILD)/faults/split_outside.sv: $(LIB_RTL)/cfg_split.sv
	@mkdir -p $(@D)
	sed 's/>= UNITS;/> UNITS;/' $< > $@
	@if cmp -s $< $@; then echo "lib-sim: FAIL, fault not planted in $@"; rm $@; exit 1; fi

$(LIB_BUILD)/fifo_no_peer_reset/fifo_tb: $(LIB_BUILD)/faults/fifo_no_peer_reset.sv $(LIB_TB)/fifo_tb.sv
	$(LIB_VERILATOR) --top-module fifo_tb -Mdir $(@D) -o fifo_tb $(LIB_RTL)/cdc_reset_sync.sv $(LIB_RTL)/cdc_peer_reset.sv $^ \
	  > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

$(LIB_BUILD)/fifo_gray_full/fifo_tb: $(LIB_BUILD)/faults/fifo_gray_full.sv $(LIB_TB)/fifo_tb.sv
	$(LIB_VERILATOR) --top-module fifo_tb -Mdir $(@D) -o fifo_tb $(LIB_RTL)/cdc_reset_sync.sv $(LIB_RTL)/cdc_peer_reset.sv $^ \
	  > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

$(LIB_BUILD)/fifo_own_reset_ready/fifo_tb: $(LIB_BUILD)/faults/fifo_write_own_reset.sv $(LIB_TB)/fifo_tb.sv
	$(LIB_VERILATOR) --top-module fifo_tb -Mdir $(@D) -o fifo_tb $(LIB_RTL)/cdc_reset_sync.sv $(LIB_RTL)/cdc_peer_reset.sv $^ \
	  > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

$(LIB_BUILD)/fifo_read_own_reset/fifo_tb: $(LIB_BUILD)/faults/fifo_read_own_reset.sv $(LIB_TB)/fifo_tb.sv
	$(LIB_VERILATOR) --top-module fifo_tb -Mdir $(@D) -o fifo_tb $(LIB_RTL)/cdc_reset_sync.sv $(LIB_RTL)/cdc_peer_reset.sv $^ \
	  > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

$(LIB_BUILD)/fifo_write_reset_async/fifo_write_reset_tb: $(LIB_BUILD)/faults/fifo_write_reset_async.sv $(LIB_WRITE_RESET_TB)
	$(LIB_VERILATOR) -GDEPTH_LOG2=4 --top-module fifo_write_reset_tb -Mdir $(@D) -o fifo_write_reset_tb \
	  $(LIB_RTL)/cdc_reset_sync.sv $(LIB_RTL)/cdc_peer_reset.sv $^ \
	  > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

$(LIB_BUILD)/fifo_write_own_reset/fifo_write_reset_tb: $(LIB_BUILD)/faults/fifo_write_own_reset.sv $(LIB_WRITE_RESET_TB)
	$(LIB_VERILATOR) -GDEPTH_LOG2=4 --top-module fifo_write_reset_tb -Mdir $(@D) -o fifo_write_reset_tb \
	  $(LIB_RTL)/cdc_reset_sync.sv $(LIB_RTL)/cdc_peer_reset.sv $^ \
	  > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

$(LIB_BUILD)/bridge_keeps_request/bridge_tb: $(LIB_BUILD)/faults/bridge_keeps_request.sv $(LIB_TB)/bridge_tb.sv
	$(LIB_VERILATOR) --top-module bridge_tb -Mdir $(@D) -o bridge_tb $(LIB_RTL)/cdc_reset_sync.sv $(LIB_RTL)/cdc_peer_reset.sv $^ \
	  > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

$(LIB_BUILD)/bridge_no_error/bridge_tb: $(LIB_BUILD)/faults/bridge_no_error.sv $(LIB_TB)/bridge_tb.sv
	$(LIB_VERILATOR) --top-module bridge_tb -Mdir $(@D) -o bridge_tb $(LIB_RTL)/cdc_reset_sync.sv $(LIB_RTL)/cdc_peer_reset.sv $^ \
	  > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

$(LIB_BUILD)/bridge_short_wait/bridge_tb: $(LIB_BUILD)/faults/bridge_short_wait.sv $(LIB_TB)/bridge_tb.sv
	$(LIB_VERILATOR) --top-module bridge_tb -Mdir $(@D) -o bridge_tb $(LIB_RTL)/cdc_reset_sync.sv $(LIB_RTL)/cdc_peer_reset.sv $^ \
	  > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

$(LIB_BUILD)/bridge_long_wait/bridge_tb: $(LIB_BUILD)/faults/bridge_long_wait.sv $(LIB_TB)/bridge_tb.sv
	$(LIB_VERILATOR) --top-module bridge_tb -Mdir $(@D) -o bridge_tb $(LIB_RTL)/cdc_reset_sync.sv $(LIB_RTL)/cdc_peer_reset.sv $^ \
	  > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

$(LIB_BUILD)/bridge_async_clear/bridge_reset_phase_tb: $(LIB_BUILD)/faults/bridge_async_clear.sv \
  $(LIB_BIND)/bridge_checks.sv $(LIB_TB)/bridge_reset_phase_tb.sv
	$(LIB_VERILATOR) --top-module bridge_reset_phase_tb -Mdir $(@D) -o bridge_reset_phase_tb \
	  $(LIB_RTL)/cdc_reset_sync.sv $(LIB_RTL)/cdc_peer_reset.sv $^ \
	  > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

$(LIB_BUILD)/bridge_late_ack/bridge_reset_phase_tb: $(LIB_BUILD)/faults/bridge_late_ack.sv \
  $(LIB_BIND)/bridge_checks.sv $(LIB_TB)/bridge_reset_phase_tb.sv
	$(LIB_VERILATOR) --top-module bridge_reset_phase_tb -Mdir $(@D) -o bridge_reset_phase_tb \
	  $(LIB_RTL)/cdc_reset_sync.sv $(LIB_RTL)/cdc_peer_reset.sv $^ \
	  > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

$(LIB_BUILD)/pulse_toggle_reset/toggle_tb: $(LIB_BUILD)/faults/pulse_toggle_reset.sv $(LIB_TB)/toggle_tb.sv
	$(LIB_VERILATOR) --top-module toggle_tb -Mdir $(@D) -o toggle_tb \
	  $(LIB_RTL)/cdc_reset_sync.sv $(LIB_RTL)/cdc_peer_reset.sv $(LIB_RTL)/cdc_held_register.sv $^ \
	  > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

$(LIB_BUILD)/pulse_own_reset/toggle_tb: $(LIB_BUILD)/faults/pulse_own_reset.sv $(LIB_TB)/toggle_tb.sv
	$(LIB_VERILATOR) --top-module toggle_tb -Mdir $(@D) -o toggle_tb \
	  $(LIB_RTL)/cdc_reset_sync.sv $(LIB_RTL)/cdc_peer_reset.sv $(LIB_RTL)/cdc_held_register.sv $^ \
	  > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

$(LIB_BUILD)/held_no_peer_reset/toggle_tb: $(LIB_BUILD)/faults/held_no_peer_reset.sv $(LIB_TB)/toggle_tb.sv
	$(LIB_VERILATOR) --top-module toggle_tb -Mdir $(@D) -o toggle_tb \
	  $(LIB_RTL)/cdc_reset_sync.sv $(LIB_RTL)/cdc_peer_reset.sv $(LIB_RTL)/cdc_pulse.sv $^ \
	  > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

$(LIB_BUILD)/held_toggle_reset/toggle_tb: $(LIB_BUILD)/faults/held_toggle_reset.sv $(LIB_TB)/toggle_tb.sv
	$(LIB_VERILATOR) --top-module toggle_tb -Mdir $(@D) -o toggle_tb \
	  $(LIB_RTL)/cdc_reset_sync.sv $(LIB_RTL)/cdc_peer_reset.sv $(LIB_RTL)/cdc_pulse.sv $^ \
	  > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

$(LIB_BUILD)/held_target_own_reset/toggle_tb: $(LIB_BUILD)/faults/held_target_own_reset.sv $(LIB_TB)/toggle_tb.sv
	$(LIB_VERILATOR) --top-module toggle_tb -Mdir $(@D) -o toggle_tb \
	  $(LIB_RTL)/cdc_reset_sync.sv $(LIB_RTL)/cdc_peer_reset.sv $(LIB_RTL)/cdc_pulse.sv $^ \
	  > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

$(LIB_BUILD)/held_update_in_reset/toggle_tb: $(LIB_BUILD)/faults/held_update_in_reset.sv $(LIB_TB)/toggle_tb.sv
	$(LIB_VERILATOR) --top-module toggle_tb -Mdir $(@D) -o toggle_tb \
	  $(LIB_RTL)/cdc_reset_sync.sv $(LIB_RTL)/cdc_peer_reset.sv $(LIB_RTL)/cdc_pulse.sv $^ \
	  > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

$(LIB_BUILD)/peer_reset_async/peer_reset_phase_tb: $(LIB_RTL)/cdc_reset_sync.sv \
  $(LIB_BUILD)/faults/peer_reset_async.sv $(LIB_PRIMITIVES) $(LIB_PEER_TB)
	$(LIB_VERILATOR) --top-module peer_reset_phase_tb -Mdir $(@D) -o peer_reset_phase_tb $^ \
	  > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

$(LIB_BUILD)/split_outside/split_tb: $(LIB_BUILD)/faults/split_outside.sv $(LIB_TB)/split_tb.sv
	$(LIB_VERILATOR) -GUNIT_BITS=3 -GUNITS=5 --top-module split_tb -Mdir $(@D) -o split_tb \
	  $(LIB_RTL)/cdc_reset_sync.sv $(LIB_RTL)/cdc_peer_reset.sv $^ \
	  > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

# Run every testbench on the library as it stands
lib-sim-runs: $(LIB_BUILD)/fifo16/fifo_tb $(LIB_BUILD)/fifo4/fifo_tb \
  $(LIB_BUILD)/fifo_write_reset16/fifo_write_reset_tb $(LIB_BUILD)/fifo_write_reset32/fifo_write_reset_tb \
  $(LIB_BUILD)/bridge/bridge_tb \
  $(LIB_BUILD)/bridge_reset_phase/bridge_reset_phase_tb \
  $(LIB_BUILD)/toggle/toggle_tb $(LIB_BUILD)/peer_reset_phase/peer_reset_phase_tb \
  $(LIB_BUILD)/reset_sync/reset_sync_tb \
  $(LIB_BUILD)/split_2_4/split_tb $(LIB_BUILD)/split_3_8/split_tb $(LIB_BUILD)/split_3_5/split_tb
	@$(call lib_run,fifo16,$(LIB_BUILD)/fifo16/fifo_tb)
	@$(call lib_run,fifo4,$(LIB_BUILD)/fifo4/fifo_tb)
	@$(call lib_run,fifo_write_reset16,$(LIB_BUILD)/fifo_write_reset16/fifo_write_reset_tb,$(LIB_ERROR_LIMIT))
	@$(call lib_run,fifo_write_reset32,$(LIB_BUILD)/fifo_write_reset32/fifo_write_reset_tb,$(LIB_ERROR_LIMIT))
	@$(call lib_run,bridge,$(LIB_BUILD)/bridge/bridge_tb)
	@$(call lib_run,bridge_reset_phase,$(LIB_BUILD)/bridge_reset_phase/bridge_reset_phase_tb,$(LIB_ERROR_LIMIT))
	@$(call lib_run,bridge_short_resets,$(LIB_BUILD)/bridge_reset_phase/bridge_reset_phase_tb,$(LIB_ERROR_LIMIT) +short_resets)
	@$(call lib_run,toggle,$(LIB_BUILD)/toggle/toggle_tb)
	@$(call lib_run,peer_reset_phase,$(LIB_BUILD)/peer_reset_phase/peer_reset_phase_tb,$(LIB_ERROR_LIMIT))
	@$(call lib_run,reset_sync,$(LIB_BUILD)/reset_sync/reset_sync_tb)
	@$(call lib_run,split_2_4,$(LIB_BUILD)/split_2_4/split_tb)
	@$(call lib_run,split_3_8,$(LIB_BUILD)/split_3_8/split_tb)
	@$(call lib_run,split_3_5,$(LIB_BUILD)/split_3_5/split_tb)

# Run the bad inputs and the planted faults
lib-sim-bad: $(LIB_BUILD)/toggle/toggle_tb $(LIB_BUILD)/reset_sync/reset_sync_tb \
  $(LIB_BUILD)/fifo_no_peer_reset/fifo_tb $(LIB_BUILD)/fifo_gray_full/fifo_tb \
  $(LIB_BUILD)/fifo_write_reset_async/fifo_write_reset_tb $(LIB_BUILD)/fifo_write_own_reset/fifo_write_reset_tb \
  $(LIB_BUILD)/fifo_own_reset_ready/fifo_tb $(LIB_BUILD)/fifo_read_own_reset/fifo_tb \
  $(LIB_BUILD)/bridge_keeps_request/bridge_tb $(LIB_BUILD)/bridge_no_error/bridge_tb \
  $(LIB_BUILD)/bridge_short_wait/bridge_tb $(LIB_BUILD)/bridge_long_wait/bridge_tb \
  $(LIB_BUILD)/bridge_async_clear/bridge_reset_phase_tb $(LIB_BUILD)/bridge_late_ack/bridge_reset_phase_tb \
  $(LIB_BUILD)/pulse_toggle_reset/toggle_tb $(LIB_BUILD)/pulse_own_reset/toggle_tb \
  $(LIB_BUILD)/held_no_peer_reset/toggle_tb $(LIB_BUILD)/held_toggle_reset/toggle_tb \
  $(LIB_BUILD)/held_target_own_reset/toggle_tb $(LIB_BUILD)/held_update_in_reset/toggle_tb \
  $(LIB_BUILD)/peer_reset_async/peer_reset_phase_tb $(LIB_BUILD)/peer_reset_phase/peer_reset_phase_tb \
  $(LIB_BUILD)/split_outside/split_tb
	@$(call lib_run_bad,toggle_spacing0,$(LIB_BUILD)/toggle/toggle_tb,+spacing=0 +only_spacing,pulse: source pulse at .* missed)
	@$(call lib_run_bad,toggle_spacing2,$(LIB_BUILD)/toggle/toggle_tb,+spacing=2 +only_spacing,missed or torn value)
	@$(call lib_run_bad,reset_sync_offset,$(LIB_BUILD)/reset_sync/reset_sync_tb,+expect_offset=1,released after 2 clocks$(LIB_COMMA) expected 3)
	@$(call lib_run_bad,fifo_no_peer_reset,$(LIB_BUILD)/fifo_no_peer_reset/fifo_tb,,read_valid asserted three read clocks into a write reset)
	@$(call lib_run_bad,fifo_gray_full,$(LIB_BUILD)/fifo_gray_full/fifo_tb,,overflow)
	@$(call lib_run_bad,fifo_write_reset_async,$(LIB_BUILD)/fifo_write_reset_async/fifo_write_reset_tb,$(LIB_ERROR_LIMIT),the write pointer addressed)
	@$(call lib_run_bad,fifo_write_reset_async_edges,$(LIB_BUILD)/fifo_write_reset_async/fifo_write_reset_tb,$(LIB_ERROR_LIMIT),write side port .* changed between write clock edges)
	@$(call lib_run_bad,fifo_write_own_reset,$(LIB_BUILD)/fifo_write_own_reset/fifo_write_reset_tb,$(LIB_ERROR_LIMIT),write_ready high .* write edges into the write reset)
	@$(call lib_run_bad,fifo_own_reset_ready,$(LIB_BUILD)/fifo_own_reset_ready/fifo_tb,,write_ready asserted three write clocks into a write reset)
	@$(call lib_run_bad,fifo_own_reset_stale,$(LIB_BUILD)/fifo_own_reset_ready/fifo_tb,,stale word)
	@$(call lib_run_bad,fifo_read_own_reset,$(LIB_BUILD)/fifo_read_own_reset/fifo_tb,,read_valid asserted three read clocks into a read reset)
	@$(call lib_run_bad,bridge_keeps_request,$(LIB_BUILD)/bridge_keeps_request/bridge_tb,,executed after)
	@$(call lib_run_bad,bridge_no_error,$(LIB_BUILD)/bridge_no_error/bridge_tb,,accesses during reset answered with error)
	@$(call lib_run_bad,bridge_short_wait,$(LIB_BUILD)/bridge_short_wait/bridge_tb,,into its wait for the reset to end)
	@$(call lib_run_bad,bridge_long_wait,$(LIB_BUILD)/bridge_long_wait/bridge_tb,,although the reset outlasted its wait)
	@$(call lib_run_bad,bridge_async_clear,$(LIB_BUILD)/bridge_async_clear/bridge_reset_phase_tb,$(LIB_ERROR_LIMIT),changed between domain clock edges)
	@$(call lib_run_bad,bridge_late_ack,$(LIB_BUILD)/bridge_late_ack/bridge_reset_phase_tb,$(LIB_ERROR_LIMIT) +short_resets +verilator+seed+1,after its access was answered)
	@$(call lib_run_bad,pulse_toggle_reset,$(LIB_BUILD)/pulse_toggle_reset/toggle_tb,,target pulse with no source pulse)
	@$(call lib_run_bad,pulse_own_reset,$(LIB_BUILD)/pulse_own_reset/toggle_tb,,pulse: target_pulse during target reset)
	@$(call lib_run_bad,held_no_peer_reset,$(LIB_BUILD)/held_no_peer_reset/toggle_tb,,held register: source_ready high while a side is in reset)
	@$(call lib_run_bad,held_toggle_reset,$(LIB_BUILD)/held_toggle_reset/toggle_tb,,FAIL held register$(LIB_COMMA) two source resets close together)
	@$(call lib_run_bad,held_target_own_reset,$(LIB_BUILD)/held_target_own_reset/toggle_tb,,held register: target_value reads .* after a reset$(LIB_COMMA) before any update)
	@$(call lib_run_bad,held_update_in_reset,$(LIB_BUILD)/held_update_in_reset/toggle_tb,,held register: target_update during target reset)
	@$(call lib_run_bad,peer_reset_async,$(LIB_BUILD)/peer_reset_async/peer_reset_phase_tb,$(LIB_ERROR_LIMIT),side port .* changed between .* clock edges)
	@$(call lib_run_bad,reset_too_short,$(LIB_BUILD)/peer_reset_phase/peer_reset_phase_tb,+short_reset=3,_reset lasted .* fewer than 6 of the slower clock)
	@$(call lib_run_bad,split_outside,$(LIB_BUILD)/split_outside/split_tb,,no cfg_ack within)

# Sum up, counting a missing status as a failure
lib-sim: lib-sim-runs lib-sim-bad
	@status=0; \
	for name in $(LIB_RUNS) $(LIB_BAD_RUNS); do \
	  if [ ! -f $(LIB_BUILD)/$$name.status ] || [ "$$(cat $(LIB_BUILD)/$$name.status)" != 0 ]; then \
	    echo "lib-sim: failed $$name"; status=1; \
	  fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "lib-sim: FAIL"; else echo "lib-sim: pass"; fi; \
	exit $$status
