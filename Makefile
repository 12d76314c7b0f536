# CABASA-QRD implementation flow

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: all tile tile-synth tile-floorplan tile-scan tile-pdn tile-place tile-stitch tile-picture \
        tile-early tile-check tile-equiv ci clean FORCE

all: tile

# Kit
PLATFORM = $(FLOW_HOME)/platforms/asap7
KIT_LIB = $(PLATFORM)/lib/NLDM
TECH_LEF = $(PLATFORM)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
kit_libs = $(foreach group,AO_$(1)_$(2)_nldm_211120.lib.gz INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
             OA_$(1)_$(2)_nldm_211120.lib.gz SIMPLE_$(1)_$(2)_nldm_211120.lib.gz,$(KIT_LIB)/asap7sc7p5t_$(group))
# RVT comes first and is the only sequential library, so flops, clock gates and clock buffers are RVT.
SS_LIBS = $(KIT_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(call kit_libs,RVT,SS) \
          $(call kit_libs,LVT,SS) $(call kit_libs,SLVT,SS)
# DFFHQx4 has no scan twin. Scan flops come from the scan swap and clock gates from the RTL, and the
# fractional-drive cells crowd the pins.
DONT_USE = DFFHQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*
PORT_BUFFER = BUFx2_ASAP7_75t_R
KIT_FILES = $(TECH_LEF) $(CELL_LEFS) $(SS_LIBS) $(PLATFORM)/setRC.tcl $(PLATFORM)/openRoad/make_tracks.tcl

# Tile
tile_build = build/qrd_tile
qrd_tile_rtl = rtl/qrd_tile.v $(sort $(wildcard rtl/qrd_tile_*.v)) rtl/qrd_cf_normalize.v \
               rtl/qrd_clock_gate.v rtl/qrd_rsqrt_seed.v
qrd_tile_headers = rtl/qrd_params.vh
qrd_tile_sdc_func = constraints/qrd_tile_func.sdc
qrd_tile_sdc_shift = constraints/qrd_tile_shift.sdc
qrd_tile_density = 0.68
qrd_tile_signal_layers = M2-M6
qrd_tile_clock_layers = M4-M6

# Stage keys
# Each level keeps its stages under build/<level>/<stage>/. A stage reruns only when the content of
# its inputs changes, not their dates: its key file holds the checksums of its scripts, inputs and
# settings, and is rewritten only when that text changes, so make sees a newer key only then.
# $(call stage_key,key file,input files,settings text)
define stage_key
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FORCE:

# Environment of the layout scripts
layout_env = FLOW_DIR=flow PLATFORM=$(PLATFORM) TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' \
             SS_LIBS='$(SS_LIBS)' DONT_USE='$(DONT_USE)' PORT_BUFFER=$(PORT_BUFFER) THREADS=$(THREADS)
place_env = $(layout_env) SDC=$($(1)_sdc_func) SIGNAL_LAYERS=$($(1)_signal_layers) \
            CLOCK_LAYERS=$($(1)_clock_layers) PLACE_DENSITY=$($(1)_density)

common_scripts = flow/common/read_kit.tcl
place_scripts = $(common_scripts) flow/common/place_setup.tcl flow/common/report_timing.tcl

# Synthesis
$(eval $(call stage_key,$(tile_build)/synth/key,$(qrd_tile_rtl) $(qrd_tile_headers) $(qrd_tile_sdc_func) \
    tools/synth.tcl tools/tools.mk $(KIT_FILES),$(TOOL_VERSIONS) $(SYNTH_OPTIONS) $(DONT_USE)))
$(tile_build)/synth/synth.v: $(tile_build)/synth/key
	@echo "$@"
	@$(call run_synth,qrd_tile,$(@D),$(qrd_tile_rtl),$(qrd_tile_sdc_func),$(@D)/synth.log,$(tile_build)/synth_counts.txt)
	@cat $(tile_build)/synth_counts.txt
tile-synth: $(tile_build)/synth/synth.v

# Floorplan
$(eval $(call stage_key,$(tile_build)/floorplan/key,$(tile_build)/synth/synth.v flow/tile/floorplan.tcl $(common_scripts) \
    $(KIT_FILES),$(TOOL_VERSIONS)))
$(tile_build)/floorplan/floorplan.odb: $(tile_build)/floorplan/key
	@echo "$@"
	@$(call run_layout,$(layout_env) NETLIST=$(tile_build)/synth/synth.v OUT=$@,flow/tile/floorplan.tcl,$(@D)/floorplan.log)
tile-floorplan: $(tile_build)/floorplan/floorplan.odb

# Scan swap
$(eval $(call stage_key,$(tile_build)/scan/key,$(tile_build)/floorplan/floorplan.odb flow/tile/scan.tcl $(common_scripts) \
    $(KIT_FILES),$(TOOL_VERSIONS)))
$(tile_build)/scan/scan.odb: $(tile_build)/scan/key
	@echo "$@"
	@$(call run_layout,$(layout_env) IN=$(tile_build)/floorplan/floorplan.odb OUT=$@,flow/tile/scan.tcl,$(@D)/scan.log)
tile-scan: $(tile_build)/scan/scan.odb

# Power grid
$(eval $(call stage_key,$(tile_build)/pdn/key,$(tile_build)/scan/scan.odb flow/tile/pdn.tcl $(common_scripts) \
    $(KIT_FILES),$(TOOL_VERSIONS)))
$(tile_build)/pdn/pdn.odb: $(tile_build)/pdn/key
	@echo "$@"
	@$(call run_layout,$(layout_env) IN=$(tile_build)/scan/scan.odb OUT=$@,flow/tile/pdn.tcl,$(@D)/pdn.log)
tile-pdn: $(tile_build)/pdn/pdn.odb

# Global placement
$(eval $(call stage_key,$(tile_build)/place/key,$(tile_build)/pdn/pdn.odb flow/tile/place.tcl $(place_scripts) \
    $(qrd_tile_sdc_func) $(KIT_FILES),$(TOOL_VERSIONS) $(call place_env,qrd_tile)))
$(tile_build)/place/place.odb: $(tile_build)/place/key
	@echo "$@"
	@$(call run_layout,$(call place_env,qrd_tile) IN=$(tile_build)/pdn/pdn.odb OUT=$@ REPORT=$(@D)/timing.txt,\
	    flow/tile/place.tcl,$(@D)/place.log)
	@head -4 $(@D)/timing.txt
tile-place: $(tile_build)/place/place.odb

# Scan stitching and legal placement
$(eval $(call stage_key,$(tile_build)/stitch/key,$(tile_build)/place/place.odb flow/tile/stitch.tcl $(place_scripts) \
    $(qrd_tile_sdc_func) $(KIT_FILES),$(TOOL_VERSIONS) $(call place_env,qrd_tile)))
$(tile_build)/stitch/stitch.odb: $(tile_build)/stitch/key
	@echo "$@"
	@$(call run_layout,$(call place_env,qrd_tile) IN=$(tile_build)/place/place.odb OUT=$@ REPORT=$(@D)/timing.txt \
	    DEF=$(@D)/qrd_tile_placed.def NETLIST_OUT=$(@D)/qrd_tile_placed.v,flow/tile/stitch.tcl,$(@D)/stitch.log)
	@head -4 $(@D)/timing.txt
$(tile_build)/stitch/qrd_tile_placed.def $(tile_build)/stitch/qrd_tile_placed.v: $(tile_build)/stitch/stitch.odb
tile-stitch: $(tile_build)/stitch/stitch.odb

# Layout picture
$(eval $(call stage_key,$(tile_build)/picture/key,$(tile_build)/stitch/qrd_tile_placed.def flow/common/picture.tcl \
    $(TECH_LEF) $(CELL_LEFS),$(TOOL_VERSIONS)))
$(tile_build)/qrd_tile_placed.png: $(tile_build)/picture/key
	@echo "$@"
	@$(call run_picture,TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' DEF=$(tile_build)/stitch/qrd_tile_placed.def \
	    IMAGE=$@,$(tile_build)/picture/picture.log)
tile-picture: $(tile_build)/qrd_tile_placed.png

# Checks: constraints against the placed tile in both modes, macros and supplies
$(eval $(call stage_key,$(tile_build)/check/key,$(tile_build)/stitch/stitch.odb flow/common/check.tcl $(common_scripts) \
    $(qrd_tile_sdc_func) $(qrd_tile_sdc_shift) $(KIT_FILES),$(TOOL_VERSIONS)))
$(tile_build)/check/passed: $(tile_build)/check/key
	@echo "$@"
	@$(call run_check,$(layout_env) IN=$(tile_build)/stitch/stitch.odb,$(qrd_tile_sdc_func) $(qrd_tile_sdc_shift),$(@D)/check.txt,$(@D))
	@touch $@
tile-check: $(tile_build)/check/passed

# Early sign-off on the placed tile, once its configuration exists
tile-early: $(tile_build)/stitch/qrd_tile_placed.def
	@if [ -f signoff/qrd_tile.toml ]; then \
	    $(SIGNOFF) run signoff/qrd_tile.toml --early $< --out build/signoff/qrd_tile.early; \
	else \
	    echo "signoff/qrd_tile.toml is not written yet: early sign-off not run"; exit 1; \
	fi

# Equivalence of the placed netlist with the RTL, scan held off
$(eval $(call stage_key,$(tile_build)/equiv/key,$(tile_build)/stitch/qrd_tile_placed.v $(tile_build)/synth/synth.v $(qrd_tile_rtl) \
    $(qrd_tile_headers) tools/tools.mk $(SS_LIBS),$(TOOL_VERSIONS)))
$(tile_build)/equiv/passed: $(tile_build)/equiv/key
	@echo "$@"
	@$(call run_equivalence,qrd_tile,$(qrd_tile_rtl),$(tile_build)/stitch/qrd_tile_placed.v,$(tile_build)/synth/stages,$(@D))
	@touch $@
tile-equiv: $(tile_build)/equiv/passed

tile: $(tile_build)/stitch/stitch.odb $(tile_build)/qrd_tile_placed.png $(tile_build)/check/passed

# Continuous integration: the tile through placement, its checks, early sign-off and equivalence
ci: tile-check tile-early tile-equiv

include flow/top/top.mk
include checks/floorplan.mk

clean:
	rm -rf $(tile_build) $(top_build) build/signoff/qrd_tile.early build/signoff/qrd_top.early build/checks
