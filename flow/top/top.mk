# qrd_top: tile views, synthesis with the tiles as black boxes, floorplan, scan, pins, power grid, placement,
# clock tree, routing, fill and GDS

top_build = build/qrd_top

# Tile views come from the tile's placed database; the clock tree is not built there yet.
QRD_TILE_DB ?= $(tile_build)/stitch/stitch.odb
QRD_TILE_CLOCK_TREE ?= 0
qrd_tile_views = $(top_build)/views/qrd_tile.lef \
    $(foreach corner,ss tt ff,$(top_build)/views/qrd_tile_$(corner).lib $(top_build)/views/qrd_tile_latency_$(corner).txt)

qrd_top_rtl = $(filter-out rtl/qrd_tile.v $(wildcard rtl/qrd_tile_*.v),$(wildcard rtl/*.v))
qrd_top_headers = rtl/qrd_params.vh
qrd_top_sdc_func = constraints/qrd_top_func.sdc
qrd_top_sdc_shift = constraints/qrd_top_shift.sdc
qrd_top_density = 0.50
qrd_top_signal_layers = M2-M7
qrd_top_clock_layers = M4-M7

# SRAM and tile views, read after the kit's; the SRAMs have a typical view only.
qrd_top_memories = fakeram_256x128 fakeram7_128x64 fakeram7_64x256
qrd_top_macro_lefs = $(top_build)/views/qrd_tile.lef $(foreach memory,$(qrd_top_memories),$(PLATFORM)/lef/$(memory).lef)
qrd_top_macro_libs = $(top_build)/views/qrd_tile_ss.lib $(foreach memory,$(qrd_top_memories),$(KIT_LIB)/$(memory).lib)
qrd_top_env = MACRO_LEFS='$(qrd_top_macro_lefs)' MACRO_LIBS='$(qrd_top_macro_libs)'
qrd_top_scripts = $(common_scripts) $(qrd_top_macro_lefs) $(qrd_top_macro_libs)

.PHONY: top top-views top-synth top-floorplan top-scan top-pins top-pdn top-place top-stitch top-picture top-check \
        top-cts top-route top-eco top-final top-gds \
        top-early

# Tile views, one corner a session
$(eval $(call stage_key,$(top_build)/views/key,$(QRD_TILE_DB) flow/views/tile_views.tcl $(qrd_tile_sdc_func) \
    $(TECH_LEF) $(CELL_LEFS),$(TOOL_VERSIONS) $(QRD_TILE_CLOCK_TREE) $(CORE_PERIOD_PS)))
$(qrd_tile_views) &: $(top_build)/views/key
	@echo "$(top_build)/views"
	@for corner in SS TT FF; do \
	    $(call run_layout,TILE_DB=$(QRD_TILE_DB) TILE_SDC=$(qrd_tile_sdc_func) TILE_CLOCK_TREE=$(QRD_TILE_CLOCK_TREE) \
	        VIEW_CORNER=$$corner VIEWS_DIR=$(top_build)/views,flow/views/tile_views.tcl,$(top_build)/views/$$corner.log); \
	done
top-views: $(qrd_tile_views)

# Synthesis
$(eval $(call stage_key,$(top_build)/synth/key,$(qrd_top_rtl) $(qrd_top_headers) $(qrd_top_sdc_func) \
    tools/synth.tcl tools/tools.mk $(KIT_FILES) $(qrd_top_macro_libs),$(TOOL_VERSIONS) $(SYNTH_OPTIONS) $(DONT_USE) \
    $(CORE_PERIOD_PS)))
# Tiles and SRAMs are black boxes, known by their views, which come after the kit's libraries.
$(top_build)/synth/synth.v: private SS_LIBS += $(qrd_top_macro_libs)
$(top_build)/synth/synth.v: $(top_build)/synth/key
	@echo "$@"
	@$(call run_synth,qrd_top,$(@D),$(qrd_top_rtl),$(qrd_top_sdc_func),$(@D)/synth.log,$(top_build)/synth_counts.txt)
	@cat $(top_build)/synth_counts.txt
top-synth: $(top_build)/synth/synth.v

# Floorplan
$(eval $(call stage_key,$(top_build)/floorplan/key,$(top_build)/synth/synth.v flow/top/floorplan.tcl $(qrd_top_scripts) \
    $(KIT_FILES),$(TOOL_VERSIONS)))
$(top_build)/floorplan/floorplan.odb: $(top_build)/floorplan/key
	@echo "$@"
	@$(call run_layout,$(layout_env) $(qrd_top_env) NETLIST=$(top_build)/synth/synth.v OUT=$@,flow/top/floorplan.tcl,$(@D)/floorplan.log)
top-floorplan: $(top_build)/floorplan/floorplan.odb

# Scan swap, as in the tile
$(eval $(call stage_key,$(top_build)/scan/key,$(top_build)/floorplan/floorplan.odb flow/tile/scan.tcl $(common_scripts) \
    $(KIT_FILES),$(TOOL_VERSIONS)))
$(top_build)/scan/scan.odb: $(top_build)/scan/key
	@echo "$@"
	@$(call run_layout,$(layout_env) IN=$(top_build)/floorplan/floorplan.odb OUT=$@,flow/tile/scan.tcl,$(@D)/scan.log)
top-scan: $(top_build)/scan/scan.odb

# Pins
$(eval $(call stage_key,$(top_build)/pins/key,$(top_build)/scan/scan.odb flow/top/pins.tcl $(qrd_top_scripts) \
    $(KIT_FILES),$(TOOL_VERSIONS)))
$(top_build)/pins/pins.odb: $(top_build)/pins/key
	@echo "$@"
	@$(call run_layout,$(layout_env) $(qrd_top_env) IN=$(top_build)/scan/scan.odb OUT=$@,flow/top/pins.tcl,$(@D)/pins.log)
top-pins: $(top_build)/pins/pins.odb

# Power grid and bump feed points
$(eval $(call stage_key,$(top_build)/pdn/key,$(top_build)/pins/pins.odb flow/top/pdn.tcl $(qrd_top_scripts) \
    $(KIT_FILES),$(TOOL_VERSIONS)))
$(top_build)/pdn/pdn.odb $(top_build)/pdn/power_sources.toml &: $(top_build)/pdn/key
	@echo "$(top_build)/pdn/pdn.odb"
	@$(call run_layout,$(layout_env) $(qrd_top_env) IN=$(top_build)/pins/pins.odb OUT=$(top_build)/pdn/pdn.odb \
	    SOURCES=$(top_build)/pdn/power_sources.toml,flow/top/pdn.tcl,$(top_build)/pdn/pdn.log)
top-pdn: $(top_build)/pdn/pdn.odb

# Global placement
$(eval $(call stage_key,$(top_build)/place/key,$(top_build)/pdn/pdn.odb flow/top/place.tcl $(place_scripts) $(qrd_top_scripts) \
    $(qrd_top_sdc_func) $(KIT_FILES),$(TOOL_VERSIONS) $(call place_env,qrd_top)))
$(top_build)/place/place.odb: $(top_build)/place/key
	@echo "$@"
	@$(call run_layout,$(call place_env,qrd_top) $(qrd_top_env) IN=$(top_build)/pdn/pdn.odb OUT=$@ \
	    REPORT=$(@D)/timing.txt,flow/top/place.tcl,$(@D)/place.log)
	@head -4 $(@D)/timing.txt
top-place: $(top_build)/place/place.odb

# Scan stitching and legal placement
$(eval $(call stage_key,$(top_build)/stitch/key,$(top_build)/place/place.odb flow/top/stitch.tcl $(place_scripts) $(qrd_top_scripts) \
    $(qrd_top_sdc_func) $(KIT_FILES),$(TOOL_VERSIONS) $(call place_env,qrd_top)))
$(top_build)/stitch/stitch.odb $(top_build)/stitch/qrd_top_placed.def $(top_build)/stitch/qrd_top_placed.v &: $(top_build)/stitch/key
	@echo "$(top_build)/stitch/stitch.odb"
	@$(call run_layout,$(call place_env,qrd_top) $(qrd_top_env) IN=$(top_build)/place/place.odb OUT=$(top_build)/stitch/stitch.odb \
	    REPORT=$(top_build)/stitch/timing.txt DEF=$(top_build)/stitch/qrd_top_placed.def NETLIST_OUT=$(top_build)/stitch/qrd_top_placed.v,\
	    flow/top/stitch.tcl,$(top_build)/stitch/stitch.log)
	@head -4 $(top_build)/stitch/timing.txt
top-stitch: $(top_build)/stitch/stitch.odb

# Layout picture
$(eval $(call stage_key,$(top_build)/picture/key,$(top_build)/stitch/qrd_top_placed.def flow/top/picture.tcl \
    $(TECH_LEF) $(CELL_LEFS) $(qrd_top_macro_lefs),$(TOOL_VERSIONS)))
$(top_build)/qrd_top_placed.png: $(top_build)/picture/key
	@echo "$@"
	@$(call run_picture,TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(qrd_top_macro_lefs)' \
	    DEF=$(top_build)/stitch/qrd_top_placed.def IMAGE=$@,$(top_build)/picture/picture.log,flow/top/picture.tcl)
top-picture: $(top_build)/qrd_top_placed.png

# Checks: constraints against the placed top in both modes, macros and supplies
$(eval $(call stage_key,$(top_build)/check/key,$(top_build)/stitch/stitch.odb flow/common/check.tcl $(qrd_top_scripts) \
    $(qrd_top_sdc_func) $(qrd_top_sdc_shift) $(KIT_FILES),$(TOOL_VERSIONS)))
$(top_build)/check/passed: $(top_build)/check/key
	@echo "$@"
	@$(call run_check,$(layout_env) $(qrd_top_env) IN=$(top_build)/stitch/stitch.odb,$(qrd_top_sdc_func) $(qrd_top_sdc_shift),$(@D)/check.txt,$(@D))
	@touch $@
top-check: $(top_build)/check/passed

# Early sign-off on the placed top at both grades
top-early: $(top_build)/stitch/qrd_top_placed.def
	@status=0; for config in qrd_top qrd_top_900; do \
	    $(SIGNOFF) run signoff/$$config.toml --early $< --out build/signoff/$$config.early || status=1; \
	done; exit $$status

top: $(top_build)/stitch/stitch.odb $(top_build)/qrd_top_placed.png $(top_build)/check/passed

# Clock tree and repair behind it
# From the tree on, the stages time the slow and fast corners together. The tile's view at each corner
# is read for its own corner, and the SRAMs' one typical view serves both.
qrd_top_memory_libs = $(foreach memory,$(qrd_top_memories),$(KIT_LIB)/$(memory).lib)
qrd_top_tree_env = $(call place_env,qrd_top) FF_LIBS='$(FF_LIBS)' MACRO_LEFS='$(qrd_top_macro_lefs)' \
    TILE_LIB=$(top_build)/views/qrd_tile_ss.lib MEMORY_LIBS='$(qrd_top_memory_libs)'
qrd_top_tree_scripts = flow/top/read_views.tcl flow/top/clock_arrival.tcl flow/common/read_corners.tcl flow/common/place_setup.tcl \
    flow/common/report_timing.tcl flow/top/report_clock.tcl $(qrd_top_macro_lefs) $(qrd_tile_views) \
    $(qrd_top_memory_libs) $(qrd_top_sdc_func) $(KIT_FILES) $(FF_LIBS)
$(eval $(call stage_key,$(top_build)/cts/key,$(top_build)/stitch/stitch.odb flow/top/cts.tcl $(qrd_top_tree_scripts),\
    $(TOOL_VERSIONS) $(qrd_top_tree_env)))
$(top_build)/cts/cts.odb: $(top_build)/cts/key
	@echo "$@"
	@$(call run_layout,$(qrd_top_tree_env) IN=$(top_build)/stitch/stitch.odb OUT=$@ REPORT=$(@D)/timing.txt,\
	    flow/top/cts.tcl,$(@D)/cts.log)
	@head -4 $(@D)/timing.txt; grep -E '^(clock groups|channels)' $(@D)/cts.log; grep -A5 '^clock latency SS' $(@D)/timing.txt
top-cts: $(top_build)/cts/cts.odb

# Routing
$(eval $(call stage_key,$(top_build)/route/key,$(top_build)/cts/cts.odb flow/top/route.tcl $(qrd_top_tree_scripts) \
    flow/common/report_routed.tcl $(PLATFORM)/rcx_patterns.rules,$(TOOL_VERSIONS) $(qrd_top_tree_env)))
$(top_build)/route/route.odb $(top_build)/route/qrd_top_routed.def &: $(top_build)/route/key
	@echo "$(top_build)/route/route.odb"
	@$(call run_layout,$(qrd_top_tree_env) IN=$(top_build)/cts/cts.odb OUT=$(top_build)/route/route.odb \
	    DEF_OUT=$(top_build)/route/qrd_top_routed.def REPORT=$(top_build)/route/timing.txt \
	    CONGESTION=$(top_build)/route/congestion.rpt DRC=$(top_build)/route/drc.rpt,flow/top/route.tcl,$(top_build)/route/route.log)
	@head -4 $(top_build)/route/timing.txt; grep -A5 '^clock latency SS' $(top_build)/route/timing.txt
top-route: $(top_build)/route/route.odb

# Clock ECO on the routed top
# The tree is built on estimated wires, which put its groups 10 to 30 ps off one another once extracted.
# The ECO sets each hand-placed clock buffer's threshold voltage on extracted wires instead.
$(eval $(call stage_key,$(top_build)/eco/key,$(top_build)/route/route.odb flow/top/eco.tcl $(qrd_top_tree_scripts) \
    $(PLATFORM)/rcx_patterns.rules,$(TOOL_VERSIONS) $(qrd_top_tree_env)))
$(top_build)/eco/eco.odb: $(top_build)/eco/key
	@echo "$@"
	@$(call run_layout,$(qrd_top_tree_env) IN=$(top_build)/route/route.odb OUT=$@ OUT_DIR=$(@D) REPORT=$(@D)/timing.txt,\
	    flow/top/eco.tcl,$(@D)/eco.log)
	@grep -E '^(tile pins|clock ECO)' $(@D)/eco.log; cat $(@D)/clock_groups.txt; head -4 $(@D)/timing.txt
top-eco: $(top_build)/eco/eco.odb

# Fill, final checks and the hand-off database, DEF, netlist and parasitics
top_final = $(top_build)/final
$(eval $(call stage_key,$(top_final)/key,$(top_build)/eco/eco.odb flow/top/finish.tcl $(qrd_top_tree_scripts) \
    flow/common/report_routed.tcl $(PLATFORM)/rcx_patterns.rules,$(TOOL_VERSIONS) $(qrd_top_tree_env)))
$(top_final)/qrd_top.odb $(top_final)/qrd_top.def $(top_final)/qrd_top.v $(top_final)/qrd_top.spef &: $(top_final)/key
	@echo "$(top_final)/qrd_top.odb"
	@$(call run_layout,$(qrd_top_tree_env) IN=$(top_build)/eco/eco.odb OUT=$(top_final)/qrd_top.odb \
	    DEF_OUT=$(top_final)/qrd_top.def NETLIST_OUT=$(top_final)/qrd_top.v SPEF_OUT=$(top_final)/qrd_top.spef \
	    REPORT=$(top_final)/timing.txt,flow/top/finish.tcl,$(top_final)/finish.log)
	@head -4 $(top_final)/timing.txt; grep -A5 '^clock latency SS' $(top_final)/timing.txt
top-final: $(top_final)/qrd_top.odb

# GDS, from the final DEF, the kit's cell layouts and the tile's GDS; the kit's SRAMs have no layout
qrd_top_macro_gds = $(tile_build)/final/qrd_tile.gds
$(eval $(call stage_key,$(top_final)/gds.key,$(top_final)/qrd_top.def flow/common/gds.py $(TECH_LEF) $(CELL_LEFS) \
    $(CELL_GDS) $(qrd_top_macro_lefs) $(qrd_top_macro_gds) $(PLATFORM)/KLayout/asap7.lyt,$(TOOL_VERSIONS)))
$(top_final)/qrd_top.gds: $(top_final)/gds.key
	@echo "$@"
	@TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' CELL_GDS='$(CELL_GDS)' MACRO_LEFS='$(qrd_top_macro_lefs)' \
	    MACRO_GDS='$(qrd_top_macro_gds)' BLACK_BOXES='fakeram*' $(PYTHON_EXE) flow/common/gds.py \
	    $(PLATFORM)/KLayout/asap7.lyt $(top_final)/qrd_top.def $@ > $(top_final)/gds.log 2>&1 \
	    || { tail -5 $(top_final)/gds.log; exit 1; }
top-gds: $(top_final)/qrd_top.gds
