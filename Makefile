# CABASA-QRD implementation flow

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: all tile tile-synth tile-floorplan tile-scan tile-pdn tile-place tile-stitch tile-cts tile-route tile-eco \
        tile-final tile-gds tile-views tile-picture tile-early tile-check tile-equiv model-check ci signoff signoff-1.3 \
        signoff-1.2 clean FORCE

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

# Speed grades
# One layout of each level serves both grades, so the flow closes it at the shorter period, that of
# the 900 MHz grade. The SDCs take the core period from the environment.
grade_period_850 = 1176
grade_period_900 = 1111
CORE_PERIOD_PS = $(grade_period_900)
export CORE_PERIOD_PS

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
layout_env = CORE_PERIOD_PS=$(CORE_PERIOD_PS) FLOW_DIR=flow PLATFORM=$(PLATFORM) TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' \
             SS_LIBS='$(SS_LIBS)' DONT_USE='$(DONT_USE)' PORT_BUFFER=$(PORT_BUFFER) THREADS=$(THREADS)
place_env = $(layout_env) SDC=$($(1)_sdc_func) SIGNAL_LAYERS=$($(1)_signal_layers) \
            CLOCK_LAYERS=$($(1)_clock_layers) PLACE_DENSITY=$($(1)_density)

common_scripts = flow/common/read_kit.tcl
place_scripts = $(common_scripts) flow/common/place_setup.tcl flow/common/report_timing.tcl

# Synthesis
$(eval $(call stage_key,$(tile_build)/synth/key,$(qrd_tile_rtl) $(qrd_tile_headers) $(qrd_tile_sdc_func) \
    tools/synth.tcl tools/tools.mk $(KIT_FILES),$(TOOL_VERSIONS) $(SYNTH_OPTIONS) $(DONT_USE) $(CORE_PERIOD_PS)))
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

# Clock tree and repair behind it
# The stages from the tree on time the slow and fast corners together.
FF_LIBS = $(subst _SS_,_FF_,$(SS_LIBS))
tree_env = $(call place_env,qrd_tile) FF_LIBS='$(FF_LIBS)'
tree_scripts = flow/common/read_corners.tcl flow/common/place_setup.tcl flow/common/report_timing.tcl \
               flow/common/report_clock.tcl
$(eval $(call stage_key,$(tile_build)/cts/key,$(tile_build)/stitch/stitch.odb flow/tile/cts.tcl $(tree_scripts) \
    $(qrd_tile_sdc_func) $(KIT_FILES) $(FF_LIBS),$(TOOL_VERSIONS) $(tree_env)))
$(tile_build)/cts/cts.odb: $(tile_build)/cts/key
	@echo "$@"
	@$(call run_layout,$(tree_env) IN=$(tile_build)/stitch/stitch.odb OUT=$@ REPORT=$(@D)/timing.txt,\
	    flow/tile/cts.tcl,$(@D)/cts.log)
	@head -4 $(@D)/timing.txt; grep '^clock latency' $(@D)/timing.txt
tile-cts: $(tile_build)/cts/cts.odb

# Routing
$(eval $(call stage_key,$(tile_build)/route/key,$(tile_build)/cts/cts.odb flow/tile/route.tcl $(tree_scripts) \
    flow/common/report_routed.tcl $(qrd_tile_sdc_func) $(KIT_FILES) $(FF_LIBS) $(PLATFORM)/rcx_patterns.rules,\
    $(TOOL_VERSIONS) $(tree_env)))
$(tile_build)/route/route.odb $(tile_build)/route/qrd_tile_routed.def &: $(tile_build)/route/key
	@echo "$(tile_build)/route/route.odb"
	@$(call run_layout,$(tree_env) IN=$(tile_build)/cts/cts.odb OUT=$(tile_build)/route/route.odb \
	    DEF_OUT=$(tile_build)/route/qrd_tile_routed.def REPORT=$(tile_build)/route/timing.txt \
	    CONGESTION=$(tile_build)/route/congestion.rpt DRC=$(tile_build)/route/drc.rpt,flow/tile/route.tcl,$(tile_build)/route/route.log)
	@head -4 $(tile_build)/route/timing.txt; grep '^clock latency' $(tile_build)/route/timing.txt
tile-route: $(tile_build)/route/route.odb

# ECO on the routed tile, only for what the routing stage leaves: make TILE_ECO=1
# The markers are rule-deck markers (x0 y0 x1 y1 in um); the nets on the cells under them are routed
# again. The routing stage leaves none at present.
TILE_ECO ?= 0
qrd_tile_eco_markers =
$(eval $(call stage_key,$(tile_build)/eco/key,$(tile_build)/route/route.odb flow/tile/eco.tcl $(tree_scripts) \
    flow/common/report_routed.tcl $(qrd_tile_sdc_func) $(KIT_FILES) $(FF_LIBS) $(PLATFORM)/rcx_patterns.rules,\
    $(TOOL_VERSIONS) $(tree_env) $(qrd_tile_eco_markers)))
$(tile_build)/eco/eco.odb: $(tile_build)/eco/key
	@echo "$@"
	@$(call run_layout,$(tree_env) IN=$(tile_build)/route/route.odb OUT=$@ REPORT=$(@D)/timing.txt DRC=$(@D)/drc.rpt \
	    ECO_MARKERS='$(qrd_tile_eco_markers)',\
	    flow/tile/eco.tcl,$(@D)/eco.log)
	@head -4 $(@D)/timing.txt
tile-eco: $(tile_build)/eco/eco.odb
routed_tile = $(if $(filter 1,$(TILE_ECO)),$(tile_build)/eco/eco.odb,$(tile_build)/route/route.odb)

# Fill, final checks and the hand-off database, DEF, netlist and parasitics
final_dir = $(tile_build)/final
$(eval $(call stage_key,$(final_dir)/key,$(routed_tile) flow/tile/finish.tcl $(tree_scripts) \
    flow/common/report_routed.tcl $(qrd_tile_sdc_func) $(KIT_FILES) $(FF_LIBS) $(PLATFORM)/rcx_patterns.rules,\
    $(TOOL_VERSIONS) $(tree_env)))
$(final_dir)/qrd_tile.odb $(final_dir)/qrd_tile.def $(final_dir)/qrd_tile.v $(final_dir)/qrd_tile.spef &: $(final_dir)/key
	@echo "$(final_dir)/qrd_tile.odb"
	@$(call run_layout,$(tree_env) IN=$(routed_tile) OUT=$(final_dir)/qrd_tile.odb \
	    DEF_OUT=$(final_dir)/qrd_tile.def NETLIST_OUT=$(final_dir)/qrd_tile.v SPEF_OUT=$(final_dir)/qrd_tile.spef \
	    REPORT=$(final_dir)/timing.txt DRC=$(final_dir)/drc.rpt,flow/tile/finish.tcl,$(final_dir)/finish.log)
	@head -4 $(final_dir)/timing.txt; grep -E '^(clock latency|router markers)' $(final_dir)/timing.txt
tile-final: $(final_dir)/qrd_tile.odb

# GDS, from the final DEF and the kit's cell layouts
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(eval $(call stage_key,$(final_dir)/gds.key,$(final_dir)/qrd_tile.def flow/common/gds.py $(TECH_LEF) $(CELL_LEFS) \
    $(CELL_GDS) $(PLATFORM)/KLayout/asap7.lyt,$(TOOL_VERSIONS)))
$(final_dir)/qrd_tile.gds: $(final_dir)/gds.key
	@echo "$@"
	@TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' CELL_GDS='$(CELL_GDS)' \
	    $(PYTHON_EXE) flow/common/gds.py $(PLATFORM)/KLayout/asap7.lyt $(final_dir)/qrd_tile.def $@ > $(final_dir)/gds.log 2>&1 \
	    || { tail -5 $(final_dir)/gds.log; exit 1; }
tile-gds: $(final_dir)/qrd_tile.gds

# Hand-off views for the top: LEF and Liberty at SS, TT and FF, one corner a session, written by the
# top's views rule from the finished tile with its clock tree
QRD_TILE_DB = $(final_dir)/qrd_tile.odb
QRD_TILE_CLOCK_TREE = 1
tile-views: top-views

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

# Early sign-off on the placed tile at both grades
tile-early: $(tile_build)/stitch/qrd_tile_placed.def
	@status=0; for config in qrd_tile qrd_tile_900; do \
	    $(SIGNOFF) run signoff/$$config.toml --early $< --out build/signoff/$$config.early || status=1; \
	done; exit $$status

# Equivalence of the placed netlist with the RTL, scan held off
$(eval $(call stage_key,$(tile_build)/equiv/key,$(tile_build)/stitch/qrd_tile_placed.v $(tile_build)/synth/synth.v $(qrd_tile_rtl) \
    $(qrd_tile_headers) tools/tools.mk $(SS_LIBS),$(TOOL_VERSIONS)))
$(tile_build)/equiv/passed: $(tile_build)/equiv/key
	@echo "$@"
	@$(call run_equivalence,qrd_tile,$(qrd_tile_rtl),$(tile_build)/stitch/qrd_tile_placed.v,$(tile_build)/synth/stages,$(@D))
	@touch $@
tile-equiv: $(tile_build)/equiv/passed

tile: $(tile_build)/stitch/stitch.odb $(tile_build)/qrd_tile_placed.png $(tile_build)/check/passed \
      $(final_dir)/qrd_tile.gds tile-views

# Reference model: its own arithmetic tests and the comparison with a double-precision solve
model-check:
	python3 model/qrd_model.py --self-test
	python3 model/check_accuracy.py

# Testbench, coverage and mutants at each level, from the sources alone; coverage since the RTL freeze
bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants --out build/signoff/$*.bench

# The 900 MHz grade runs the same testbench at its own period; coverage and mutants do not depend on it.
grade-bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench --out build/signoff/$*.bench

# Continuous integration: model, testbench, coverage and mutants at both levels and on the top after
# ECO 2, the testbench at the 900 MHz grade, the schedule and clamp checks with their bad inputs, both
# levels through placement with their checks, early sign-off at both grades (the ECO'd top on its
# synthesis), equivalence of the tile's placed netlist, floorplan targets
# The three sign-off runs of the testbench go side by side with the clamp checks, since each spends most
# of its time in mutants.
# CI places the top against the views of the placed tile, with an ideal clock, to stay short; the full
# build takes them from the routed tile.
ci_tile_db = $(tile_build)/stitch/stitch.odb
ci: model-check
	$(MAKE) eco2-sources
	$(MAKE) -j4 bench-qrd_tile bench-qrd_top bench-qrd_top_eco2 bench-assertions
	$(MAKE) -j3 grade-bench-qrd_tile_900 grade-bench-qrd_top_900 grade-bench-qrd_top_eco2_900
	$(MAKE) bench-faults
	$(MAKE) tile-check tile-early tile-equiv
	$(MAKE) top-check top-early floorplan-check eco2-early QRD_TILE_DB=$(ci_tile_db) QRD_TILE_CLOCK_TREE=0

# Sign-off of release 1.4 from a clean checkout: both levels of release 1.2 to GDS with their hand-off
# views, ECO 1 and then ECO 2 on the routed top with the patched sources and their synthesis (the ECO
# configurations' files.synth), the sign-off command on the tile and on the top after ECO 2 at both
# grades, the project's checks on that top at both grades, and the release manifests. The tile's two runs go side by side
# beside the top's build, and the ECO'd top's two runs one after the other beside its checks, since each
# takes up to 12 GB at its peak and two of them with the checks have run out of memory. Every part runs,
# and the target fails at the end if any part failed.
# SIGNOFF_OPTIONS goes to every sign-off run (--release, --record).
SIGNOFF_OPTIONS ?=
signoff_run = $(SIGNOFF) run signoff/$(1).toml --out build/signoff/$(1) $(SIGNOFF_OPTIONS)
signoff:
	@status=0; rm -f build/signoff-failed; \
	$(MAKE) tile release-tile || status=1; \
	{ $(call signoff_run,qrd_tile) || echo qrd_tile >> build/signoff-failed; } & tile850=$$!; \
	{ $(call signoff_run,qrd_tile_900) || echo qrd_tile_900 >> build/signoff-failed; } & tile900=$$!; \
	$(MAKE) top-gds release-top eco1-gds eco2-synth eco2-gds release-eco2 || status=1; \
	wait $$tile850; wait $$tile900; \
	{ for config in qrd_top_eco2 qrd_top_eco2_900; do \
	      $(call signoff_run,$$config) || echo $$config >> build/signoff-failed; done; } & eco=$$!; \
	for grade in 850 900; do $(MAKE) own-checks-eco2 OWN_GRADE=$$grade || status=1; done; \
	wait $$eco; \
	if [ -s build/signoff-failed ]; then echo "failed beside the top: $$(cat build/signoff-failed)"; rm build/signoff-failed; status=1; fi; \
	$(MAKE) release || status=1; \
	exit $$status

# Sign-off of release 1.3's top (after ECO 1), ECO 2's start, which release 1.4 no longer ships: its
# layouts, the sign-off command on it at both grades and the project's checks on it at both grades.
signoff-1.3:
	@status=0; \
	$(MAKE) tile release-tile top-gds release-top eco1-synth eco1-gds release-eco1 || status=1; \
	for config in qrd_top_eco1 qrd_top_eco1_900; do $(call signoff_run,$$config) || status=1; done; \
	for grade in 850 900; do $(MAKE) own-checks-eco1 OWN_GRADE=$$grade || status=1; done; \
	$(MAKE) release-1.3 || status=1; \
	exit $$status

# Sign-off of release 1.2's top, ECO 1's start, which neither release 1.3 nor 1.4 ships: its layouts, the
# sign-off command on the top at both grades and the project's checks on it at both grades.
signoff-1.2:
	@status=0; \
	$(MAKE) tile release-tile top-gds release-top || status=1; \
	for config in qrd_top qrd_top_900; do $(call signoff_run,$$config) || status=1; done; \
	for grade in 850 900; do $(MAKE) own-checks OWN_GRADE=$$grade || status=1; done; \
	exit $$status

include flow/top/top.mk
include flow/top/eco.mk
include checks/floorplan.mk
include checks/own.mk
include flow/release.mk
include tests/tests.mk
include flow/pictures.mk

clean:
	rm -rf $(tile_build) $(top_build) $(eco1_build) $(eco2_build) build/release build/signoff/qrd_tile.early build/signoff/qrd_top.early build/checks
