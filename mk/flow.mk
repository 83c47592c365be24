# Whole-image synthesis, place and route

PYTHON ?= /usr/bin/python3
FLOW_BUILD ?= build/flow
FLOW_SOURCES = $(shell cat rtl/sorter.f) rtl/top/balasore_top.sv
FLOW_PLATFORM = $(shell cat rtl/platform/ecp5.f)
# Seeds 3, 5, 6 and 7 met every clock on the twelfth route; seeds 1, 2, 4 and 8 missed core
FLOW_SEED ?= 6
FLOW_SEEDS ?= 6 3 5 7
FLOW_ROUTER ?= router1
FLOW_DEVICE := --85k --package CABGA381 --speed 8
FLOW_YOSYS_DATDIR = $(shell yosys-config --datdir)

.PHONY: synth synth-check pnr pnr-seeds pnr-checks bitstream $(addprefix pnr-seed-,$(FLOW_SEEDS)) \
  $(addprefix pnr-heap-,$(FLOW_SEEDS))

# Synthesis of the whole image, rerun only when a source changes
synth:
	@test -n "$(FLOW_YOSYS_DATDIR)" || { echo "synth: yosys-config not found"; exit 1; }
	mkdir -p $(FLOW_BUILD)/synth
	$(PYTHON) scripts/run_stage.py $(FLOW_BUILD)/synth/stamp \
	  --inputs rtl/sorter.f rtl/platform/ecp5.f $(FLOW_SOURCES) $(FLOW_PLATFORM) -- \
	  yosys -q -l $(FLOW_BUILD)/synth/yosys.log -p "\
	    read_verilog -lib -specify +/ecp5/cells_sim.v; \
	    read_slang -v $(FLOW_YOSYS_DATDIR)/ecp5/cells_bb.v -DSYNTHESIS -DCAM_A_REF60_ROUTE_STEPS=51 -DCAM_B_REF60_ROUTE_STEPS=51 --top balasore_top \
	      $(FLOW_PLATFORM) $(FLOW_SOURCES); \
	    synth_ecp5 -nowidelut -top balasore_top; \
	    delete -port balasore_top/w:cam_*_n balasore_top/w:valve*_n; \
	    opt_clean; \
	    tee -o $(FLOW_BUILD)/synth/stat.txt stat; \
	    write_json $(FLOW_BUILD)/synth/balasore_top.json"

# Packing of the synthesized image with the frozen constraints
synth-check: synth
	nextpnr-ecp5 $(FLOW_DEVICE) --json $(FLOW_BUILD)/synth/balasore_top.json \
	  --lpf constraints/balasore.lpf --pack-only -q -l $(FLOW_BUILD)/synth/pack.log
	$(PYTHON) scripts/check_pins.py --pack-log $(FLOW_BUILD)/synth/pack.log

# One seed of place and route, kept when its inputs are unchanged
# $(1) is the folder prefix, $(2) the placer
define FLOW_SEED_RULE
$$(addprefix $(1)-,$$(FLOW_SEEDS)): $(1)-%: synth
	mkdir -p $(FLOW_BUILD)/$(2)$$*
	$(PYTHON) scripts/run_stage.py $(FLOW_BUILD)/$(2)$$*/stamp \
	  --inputs $(FLOW_BUILD)/synth/balasore_top.json constraints/balasore.lpf scripts/image_floorplan.py -- \
	  sh -c 'nextpnr-ecp5 $(FLOW_DEVICE) --json $(FLOW_BUILD)/synth/balasore_top.json \
	    --lpf constraints/balasore.lpf --pre-place scripts/image_floorplan.py --placer $(3) --router $(FLOW_ROUTER) --seed $$* \
	    --report $(FLOW_BUILD)/$(2)$$*/report.json --write $(FLOW_BUILD)/$(2)$$*/routed.json \
	    --textcfg $(FLOW_BUILD)/$(2)$$*/balasore_top.config \
	    -q -l $(FLOW_BUILD)/$(2)$$*/nextpnr.log; \
	    echo $$$$? > $(FLOW_BUILD)/$(2)$$*/nextpnr.rc; \
	    test -s $(FLOW_BUILD)/$(2)$$*/report.json'
	rm -f $(FLOW_BUILD)/$(2)$$*/missed
	$(PYTHON) scripts/pnr_report.py $(FLOW_BUILD)/$(2)$$*/report.json \
	  --routed $(FLOW_BUILD)/$(2)$$*/routed.json --markdown $(FLOW_BUILD)/$(2)$$*/summary.md \
	  || echo "$(2) $$*: timing missed" > $(FLOW_BUILD)/$(2)$$*/missed
	$(PYTHON) scripts/run_stage.py $(FLOW_BUILD)/$(2)$$*/phase.stamp \
	  --inputs $(FLOW_BUILD)/$(2)$$*/routed.json $(FLOW_BUILD)/$(2)$$*/balasore_top.config \
	    scripts/ref60_phase.py scripts/io_budget_check.py doc/io_budget.rst -- \
	  $(PYTHON) scripts/ref60_phase.py --routed $(FLOW_BUILD)/$(2)$$*/routed.json \
	    --config $(FLOW_BUILD)/$(2)$$*/balasore_top.config --work $(FLOW_BUILD)/$(2)$$*/phase \
	    --out-routed $(FLOW_BUILD)/$(2)$$*/routed_phased.json \
	    --out-config $(FLOW_BUILD)/$(2)$$*/balasore_top_phased.config \
	  || echo "$(2) $$*: ref60 phase not set" >> $(FLOW_BUILD)/$(2)$$*/missed
endef

$(eval $(call FLOW_SEED_RULE,pnr-seed,seed,static))

# The same with the heap placer, for comparison
$(eval $(call FLOW_SEED_RULE,pnr-heap,heap,heap))

# The committed seed and three others side by side
pnr-seeds:
	$(MAKE) -j4 $(addprefix pnr-seed-,$(FLOW_SEEDS))
	@for seed in $(FLOW_SEEDS); do \
	  echo "seed $$seed: nextpnr exit $$(cat $(FLOW_BUILD)/seed$$seed/nextpnr.rc)"; \
	  test ! -e $(FLOW_BUILD)/seed$$seed/missed || cat $(FLOW_BUILD)/seed$$seed/missed; done
	$(PYTHON) scripts/placement_png.py $(FLOW_BUILD)/seed$(FLOW_SEED)/routed.json \
	  $(FLOW_BUILD)/placement.png --legend $(FLOW_BUILD)/placement_legend.txt

# Bitstream of the committed seed, with its ref60 phase set after routing
bitstream: pnr-seeds
	ecppack --compress $(FLOW_BUILD)/seed$(FLOW_SEED)/balasore_top_phased.config $(FLOW_BUILD)/balasore_top.bit
	@ls -l $(FLOW_BUILD)/balasore_top.bit

# Hold, crossing and I/O budget checks of the committed seed's route
# The phase moves no cell or wire, so hold and crossings are read from the route as placed.
FLOW_ROUTED = $(abspath $(FLOW_BUILD))/seed$(FLOW_SEED)/routed.json
FLOW_PHASED = $(abspath $(FLOW_BUILD))/seed$(FLOW_SEED)/routed_phased.json

pnr-checks: pnr-seeds
	$(MAKE) -f mk/hold.mk hold-check crossing-check HOLD_ROUTED=$(FLOW_ROUTED)
	$(MAKE) -f mk/iobudget.mk io-budget IOBUDGET_ROUTED=$(FLOW_PHASED)

# Timing closed on the committed seed and on one other at least
pnr: bitstream pnr-checks
	@test ! -e $(FLOW_BUILD)/seed$(FLOW_SEED)/missed || \
	  { echo "pnr: the committed seed $(FLOW_SEED) misses timing"; exit 1; }
	@met=0; for seed in $(FLOW_SEEDS); do \
	  test "$$seed" = "$(FLOW_SEED)" || test -e $(FLOW_BUILD)/seed$$seed/missed || met=1; done; \
	  test $$met = 1 || { echo "pnr: no other seed meets timing"; exit 1; }
