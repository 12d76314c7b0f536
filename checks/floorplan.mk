# Floorplan and scan targets of the placed tile and top, included after flow/top/top.mk

FLOORPLAN_DIR = build/checks
FLOORPLAN_WAIVERS = checks/floorplan_waived.txt
# 1 lets a skipped item pass without a waiver, for local runs only.
FLOORPLAN_ALLOW_SKIP ?= 0

QRD_TILE_PLACED_DEF ?= build/qrd_tile/stitch/qrd_tile_placed.def
QRD_TOP_PLACED_DEF ?= build/qrd_top/stitch/qrd_top_placed.def

# The keep-out around the top's macros is the halo that the top floorplan gives the taps and rows.
qrd_top_keepout = $(foreach axis,x y,$(shell sed -n 's/^set halo_$(axis) *\([0-9.]*\) *$$/\1/p' flow/top/floorplan.tcl))

floorplan_env = TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' WAIVERS=$(FLOORPLAN_WAIVERS) PARAMS=rtl/qrd_params.vh \
                ALLOW_SKIP=$(FLOORPLAN_ALLOW_SKIP)
# $(call run_floorplan_check,environment,name)
run_floorplan_check = mkdir -p $(FLOORPLAN_DIR) && \
    $(1) REPORT=$(FLOORPLAN_DIR)/$(2).floorplan.txt \
    $(OPENROAD) -no_init -no_splash -exit -threads 1 checks/floorplan.tcl > $(FLOORPLAN_DIR)/$(2).floorplan.log 2>&1; \
    status=$$?; grep -E '^(PASS|FAIL|SKIP|FLOORPLAN) ' $(FLOORPLAN_DIR)/$(2).floorplan.log; \
    if [ $$status -ne 0 ] && ! grep -q '^FLOORPLAN FAIL' $(FLOORPLAN_DIR)/$(2).floorplan.log; then \
        tail -5 $(FLOORPLAN_DIR)/$(2).floorplan.log; echo "FLOORPLAN FAIL $(2) (the check did not run)"; fi; \
    exit $$status

qrd_tile_floorplan_env = $(floorplan_env) DEF=$(QRD_TILE_PLACED_DEF) LIMITS=signoff/qrd_tile.limits.toml \
    SIGNAL_LAYERS=$(qrd_tile_signal_layers) CLOCK_LAYERS=$(qrd_tile_clock_layers)
qrd_top_floorplan_env = $(floorplan_env) DEF=$(QRD_TOP_PLACED_DEF) LIMITS=signoff/qrd_top.limits.toml \
    MACRO_LEFS='$(qrd_top_macro_lefs)' SIGNAL_LAYERS=$(qrd_top_signal_layers) \
    CLOCK_LAYERS=$(qrd_top_clock_layers) KEEPOUT='$(qrd_top_keepout)'

.PHONY: floorplan-check tile-floorplan-check top-floorplan-check floorplan-faults

# The checks read whatever placed DEF is there and never start the flow; a missing DEF fails.
tile-floorplan-check:
	@$(call run_floorplan_check,$(qrd_tile_floorplan_env),qrd_tile)

top-floorplan-check:
	@$(call run_floorplan_check,$(qrd_top_floorplan_env),qrd_top)

floorplan-check:
	@status=0; \
	( $(call run_floorplan_check,$(qrd_tile_floorplan_env),qrd_tile) ) || status=1; \
	( $(call run_floorplan_check,$(qrd_top_floorplan_env),qrd_top) ) || status=1; \
	exit $$status

# Faults
# Each case copies a placed DEF with one target broken, named level_item.tcl (or level_item.variant.tcl)
# after the item that must then fail or skip. The check must exit non-zero on every copy.
# $(call floorplan_faults,environment,level,placed def)
define floorplan_faults
for case in tests/faults/floorplan/$(2)_*.tcl; do \
    name=$$(basename $$case .tcl); item=$${name#$(2)_}; item=$${item%%.*}; fault=$(FLOORPLAN_DIR)/faults/$$name; \
    $(1) DEF=$(3) CASE=$$case OUT=$$fault.def $(OPENROAD) -no_init -no_splash -exit -threads 1 \
        tests/faults/floorplan/mutate.tcl > $$fault.mutate.log 2>&1 \
        || { tail -3 $$fault.mutate.log; echo "MISSED $$name (the copy was not made)"; missed=1; continue; }; \
    $(1) DEF=$$fault.def REPORT=$$fault.txt $(OPENROAD) -no_init -no_splash -exit -threads 1 \
        checks/floorplan.tcl > $$fault.log 2>&1; \
    status=$$?; line=$$(grep -E "^(FAIL|SKIP) $$item( |$$)" $$fault.log | head -1); \
    if [ $$status -ne 0 ] && [ -n "$$line" ]; then echo "caught $$name: $$line"; \
    else echo "MISSED $$name (exit $$status)"; missed=1; fi; \
done;
endef

floorplan-faults:
	@mkdir -p $(FLOORPLAN_DIR)/faults; missed=0; \
	$(call floorplan_faults,$(qrd_tile_floorplan_env),tile,$(QRD_TILE_PLACED_DEF)) \
	$(call floorplan_faults,$(qrd_top_floorplan_env),top,$(QRD_TOP_PLACED_DEF)) \
	exit $$missed
