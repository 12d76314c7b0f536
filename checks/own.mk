# Project checks of the targets that sign-off does not measure, included after flow/top/top.mk

include tools/own_checks.mk

# Top under check: the base top, or an ECO'd one (qrd_top_eco1, qrd_top_eco2) with the tile of the release. Each top
# has an output folder of its own, and its RTL and testbenches come from its design file.
OWN_TOP = qrd_top
ifeq ($(wildcard designs/$(OWN_TOP).json),)
$(error OWN_TOP=$(OWN_TOP) has no design file designs/$(OWN_TOP).json)
endif
OWN_DIR = $(patsubst qrd_top%,build/own%,$(OWN_TOP))
OWN_THREADS = 2
own_design = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join($(1)))' \
    designs/$(OWN_TOP).json)
own_bench = $(call own_design,d["bench"]["files"])
own_tests = $(dir $(own_bench))

# Speed grade of the checks, 850 or 900: the timing and power checks run at its core period and write
# to a folder of their own, while the exports of the layouts are shared.
OWN_GRADE = 850
own_period_ps = $(grade_period_$(OWN_GRADE))
own_grade_dir = $(OWN_DIR)/grade_$(OWN_GRADE)

# Targets of the specification
TILE_LATENCY_MIN_PS = 180
TILE_LATENCY_MAX_PS = 240
TILE_SKEW_PS = 80
ROOT_LATENCY_PS = 595
HIERARCHY_SKEW_PS = 100
IDLE_POWER_PCT = 15
MODEL_ERROR_PCT = 2
RESET_CYCLES = 8

# Latest stage of each level that has a database; a later stage replaces an earlier one.
own_stages = stitch cts route final
own_db = $(firstword $(wildcard build/$(1)/$(2)/$(2).odb build/$(1)/$(2)/$(1).odb))
own_latest = $(lastword $(foreach stage,$(own_stages),$(if $(call own_db,$(1),$(stage)),$(stage))))
QRD_TILE_STAGE ?= $(call own_latest,qrd_tile)
QRD_TOP_STAGE ?= $(call own_latest,$(OWN_TOP))
QRD_TILE_STAGE_DB ?= $(call own_db,qrd_tile,$(QRD_TILE_STAGE))
QRD_TOP_STAGE_DB ?= $(call own_db,$(OWN_TOP),$(QRD_TOP_STAGE))
# Parasitics that a stage wrote beside its database. An ECO'd top has only its final stage, which
# writes them, so there they must be present.
QRD_TILE_STAGE_SPEF ?= $(basename $(QRD_TILE_STAGE_DB)).spef
QRD_TOP_STAGE_SPEF ?= $(basename $(QRD_TOP_STAGE_DB)).spef
own_spef_required = $(if $(filter qrd_top,$(OWN_TOP)),0,1)
own_tree = $(if $(filter cts route final,$(1)),1,0)
own_routed = $(if $(filter route final,$(1)),1,0)
both_trees = $(if $(filter 11,$(call own_tree,$(QRD_TILE_STAGE))$(call own_tree,$(QRD_TOP_STAGE))),1,0)
both_routed = $(if $(filter 11,$(call own_routed,$(QRD_TILE_STAGE))$(call own_routed,$(QRD_TOP_STAGE))),1,0)
own_parasitics = $(if $(filter 1,$(both_routed)),extracted from the routed layouts,estimated from placement at one level at least ($(QRD_TILE_STAGE) tile, $(QRD_TOP_STAGE) top))

# Kit libraries by corner; the SRAMs have one typical view for every corner.
corner_libs = $(KIT_LIB)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib $(call kit_libs,RVT,$(1)) \
              $(call kit_libs,LVT,$(1)) $(call kit_libs,SLVT,$(1))
memory_libs = $(foreach memory,$(qrd_top_memories),$(KIT_LIB)/$(memory).lib)
memory_models = $(foreach memory,$(qrd_top_memories),$(own_tests)models/$(memory).v)

own_tile = $(OWN_DIR)/qrd_tile
own_top = $(OWN_DIR)/$(OWN_TOP)
TILE_NETLIST = $(own_tile)/qrd_tile.v
TOP_NETLIST = $(own_top)/$(OWN_TOP).v
TILE_SPEF = $(own_tile)/qrd_tile.spef
TOP_SPEF = $(own_top)/$(OWN_TOP).spef
QRD_TILE_VIEWS ?= $(top_build)/views

own_openroad = $(OPENROAD) -no_init -no_splash -exit -threads $(OWN_THREADS)
own_sta = sta -no_init -no_splash -exit -threads $(OWN_THREADS)
own_python = PYTHONPATH=checks python3

.PHONY: own-checks own-checks-eco1 own-checks-eco2 own-faults own-scan own-scan-tile own-scan-top own-fourstate own-fourstate-netlist own-slvt own-gating \
        own-tile-clock own-flat own-power own-liberty own-export

# Layouts of the latest stage as DEF and netlist, with their parasitics
# The checks read whatever database is there and never start the flow: the export reruns only when
# the database, its parasitics or the stage changes. A stage that writes its own SPEF gives it, once it
# is seen to cover the exported netlist; otherwise the open tool extracts a routed layout and estimates
# a placed one. The old key goes first, so that an export cut short (a full disk, say) is redone.
parasitics_env = PLATFORM=$(PLATFORM) TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' SS_LIBS='$(SS_LIBS)'
# $(call own_export,level,stage,database,environment,stage parasitics,1 if they must be there)
own_export = folder=$(OWN_DIR)/$(1); mkdir -p $$folder; \
    if [ ! -f '$(3)' ]; then echo "FAIL $(1) has no database of a stage"; exit 1; fi; \
    if [ '$(6)' = 1 ] && [ ! -f '$(5)' ]; then echo "FAIL $(1)_parasitics its $(2) stage wrote no $(5)"; exit 1; fi; \
    { sha256sum $(3) $(wildcard $(5)) checks/export.tcl checks/parasitics.tcl checks/spef_nets.py; echo $(2); } \
        > $$folder/export.key.new; \
    if cmp -s $$folder/export.key.new $$folder/export.key && [ -f $$folder/$(1).spef ]; then \
        rm $$folder/export.key.new; \
    else \
        echo "$$folder: $(2) of $(1)"; rm -f $$folder/export.key; \
        $(call run_layout,$(4) THREADS=$(OWN_THREADS) IN=$(3) DEF=$$folder/$(1).def NETLIST=$$folder/$(1).v,\
            checks/export.tcl,$$folder/export.log) || exit 1; \
        if [ -f '$(5)' ]; then \
            $(own_python) checks/spef_nets.py --netlist $$folder/$(1).v --spef $(5) --label $(1)_parasitics \
                > $$folder/parasitics.log || { cat $$folder/parasitics.log; exit 1; }; \
            cp $(5) $$folder/$(1).spef; echo "parasitics: from the $(2) stage, $(5)" >> $$folder/parasitics.log; \
        else \
            $(parasitics_env) $(if $(filter $(OWN_TOP),$(1)),MACRO_LEFS='$(qrd_top_macro_lefs)') DEF=$$folder/$(1).def \
                SPEF=$$folder/$(1).spef ROUTED=$(call own_routed,$(2)) $(own_openroad) checks/parasitics.tcl \
                > $$folder/parasitics.log 2>&1 || { tail -5 $$folder/parasitics.log; exit 1; }; \
        fi; \
        mv $$folder/export.key.new $$folder/export.key; \
    fi

$(TILE_NETLIST) $(TILE_SPEF) &: FORCE
	@$(call own_export,qrd_tile,$(QRD_TILE_STAGE),$(QRD_TILE_STAGE_DB),$(layout_env),$(QRD_TILE_STAGE_SPEF),0)
$(TOP_NETLIST) $(TOP_SPEF) &: FORCE
	@$(call own_export,$(OWN_TOP),$(QRD_TOP_STAGE),$(QRD_TOP_STAGE_DB),$(layout_env) $(qrd_top_env),$(QRD_TOP_STAGE_SPEF),$(own_spef_required))

own-export: $(TILE_NETLIST) $(TOP_NETLIST)

# Cell models for the simulator, from the Liberty functions of the cells the netlists use
$(OWN_DIR)/cells.v: $(TILE_NETLIST) $(TOP_NETLIST) checks/cell_models.py checks/netlist.py
	@$(own_python) checks/cell_models.py --liberty $(SS_LIBS) --netlist $(TILE_NETLIST) $(TOP_NETLIST) --out $@

# Scan shift through every chain
SCAN_TILE_NETLIST ?= $(TILE_NETLIST)
SCAN_TOP_NETLIST ?= $(TOP_NETLIST)
# The top builds with the tile verilated once as a block of its own.
# $(call run_scan,top,netlists,models,folder,options)
run_scan = $(own_python) checks/scan_shift.py --top $(1) --netlist $(2) --models $(OWN_DIR)/cells.v $(3) \
    --liberty $(SS_LIBS) --testbench $(own_tests)scan/scan_tb.sv --build $(4) --threads $(OWN_THREADS) $(5)
scan_top_options = --hier-block qrd_tile
own-scan-tile: $(OWN_DIR)/cells.v
	@$(call run_scan,qrd_tile,$(SCAN_TILE_NETLIST),,$(OWN_DIR)/scan/qrd_tile)
own-scan-top: $(OWN_DIR)/cells.v
	@$(call run_scan,qrd_top,$(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST),$(memory_models),$(OWN_DIR)/scan/qrd_top,$(scan_top_options))
own-scan:
	@status=0; $(MAKE) --no-print-directory own-scan-tile || status=1; \
	$(MAKE) --no-print-directory own-scan-top || status=1; exit $$status

# Four-state reset simulation of the RTL top and of the netlists
FOURSTATE_RTL ?= $(call own_design,d["files"])
fourstate_rtl = $(FOURSTATE_RTL) $(own_tests)models/asap7_icg.v
fourstate_netlist = $(TILE_NETLIST) $(TOP_NETLIST) $(OWN_DIR)/cells.v
fourstate_key = qrd_top_fourstate_reset
fourstate_netlist_key = qrd_top_fourstate_reset_netlist
# The design file's include folders come ahead of the simulator command's own.
# $(call run_fourstate_check,folder,design sources,reset cycles,key)
run_fourstate_check = mkdir -p $(1) && \
    printf '%s\n' $(addprefix +incdir+,$(call own_design,d["inc"])) $(2) $(memory_models) \
        $(own_tests)fourstate/reset_tb.sv > $(1)/files.f && \
    { $(call run_fourstate,$(1)/files.f,reset_tb,$(1)/fourstate.log,+reset_cycles=$(3) +check_key=$(4)); status=$$?; \
      grep -E '^(PASS|FAIL|FIGURE|fourstate:)' $(1)/fourstate.log; \
      grep -qE '^(PASS|FAIL) $(4) ' $(1)/fourstate.log || { tail -5 $(1)/fourstate.log; \
          echo "FAIL $(4) the simulation did not run"; exit 1; }; exit $$status; }
own-fourstate:
	@$(call run_fourstate_check,$(OWN_DIR)/fourstate,$(fourstate_rtl),$(RESET_CYCLES),$(fourstate_key))

# The cell models take a rise of a gated clock to X as an edge, so a flop behind a clock gate whose
# enable is unknown still takes its data, as if the gate were open.
own-fourstate-netlist: $(OWN_DIR)/cells.v
	@echo "stages: $(QRD_TILE_STAGE) tile, $(QRD_TOP_STAGE) top"
	@$(call run_fourstate_check,$(OWN_DIR)/fourstate_netlist,$(fourstate_netlist),$(RESET_CYCLES),$(fourstate_netlist_key))

# SLVT share and flops behind clock gates, from the latest netlists
SHARE_TILE_NETLIST ?= $(TILE_NETLIST)
SHARE_TOP_NETLIST ?= $(TOP_NETLIST)
own-slvt: $(TILE_NETLIST) $(TOP_NETLIST)
	@echo "stages: $(QRD_TILE_STAGE) tile, $(QRD_TOP_STAGE) top"
	@$(own_python) checks/cell_share.py --check slvt --tile $(SHARE_TILE_NETLIST) --top $(SHARE_TOP_NETLIST) --liberty $(SS_LIBS)
own-gating: $(TILE_NETLIST) $(TOP_NETLIST)
	@echo "stages: $(QRD_TILE_STAGE) tile, $(QRD_TOP_STAGE) top"
	@$(own_python) checks/cell_share.py --check gating --tile $(SHARE_TILE_NETLIST) --top $(SHARE_TOP_NETLIST) --liberty $(SS_LIBS)

# Tile clock latency window and skew
FAULT_TCL ?=
own-tile-clock: $(TILE_NETLIST) $(TILE_SPEF)
	@mkdir -p $(own_grade_dir)
	@CORE_PERIOD_PS=$(own_period_ps) LIBS='$(SS_LIBS)' NETLISTS=$(TILE_NETLIST) TOP=qrd_tile SPEF=$(TILE_SPEF) SDC=$(qrd_tile_sdc_func) \
	    CLOCK_TREE=$(call own_tree,$(QRD_TILE_STAGE)) STAGE=$(QRD_TILE_STAGE) CHECKS_DIR=checks FAULT_TCL=$(FAULT_TCL) \
	    LATENCY_MIN=$(TILE_LATENCY_MIN_PS) LATENCY_MAX=$(TILE_LATENCY_MAX_PS) SKEW_MAX=$(TILE_SKEW_PS) \
	    $(own_sta) checks/tile_clock.tcl > $(own_grade_dir)/tile_clock.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|SKIP) ' $(own_grade_dir)/tile_clock.log || { tail -5 $(own_grade_dir)/tile_clock.log; \
	    echo "FAIL qrd_tile_clock_latency the timer did not run"; exit 1; }; exit $$status

# Flat timing across the hierarchy, root latency and skew; one session a mode and corner
flat_sessions = func_ss func_ff shift_ss shift_ff
flat_checks_ss = setup hold
flat_checks_ff = hold
# $(call flat_env,mode,corner)
flat_env = CORE_PERIOD_PS=$(own_period_ps) LIBS='$(call corner_libs,$(call uc,$(2))) $(memory_libs)' NETLISTS='$(TILE_NETLIST) $(TOP_NETLIST)' TOP=qrd_top \
    SPEF=$(TOP_SPEF) TILE_SPEF=$(TILE_SPEF) SDC=$(qrd_top_sdc_$(1)) CLOCK_TREE=$(both_trees) CHECKS_DIR=checks \
    MODE=$(1) CORNER=$(2) CHECKS='$(flat_checks_$(2))' LATENCY=$(if $(filter func_ss,$(1)_$(2)),1,0) \
    ROOT_MAX=$(ROOT_LATENCY_PS) SKEW_MAX=$(HIERARCHY_SKEW_PS) PARASITICS='parasitics $(own_parasitics)' FAULT_TCL=$(FAULT_TCL)
uc = $(shell echo $(1) | tr a-z A-Z)
$(own_grade_dir)/flat/%.log: $(TILE_NETLIST) $(TOP_NETLIST) $(TILE_SPEF) $(TOP_SPEF) checks/flat_timing.tcl checks/read_design.tcl FORCE
	@mkdir -p $(@D)
	@$(call flat_env,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*))) $(own_flat_timer) checks/flat_timing.tcl > $@.run 2>&1; \
	    echo "exit $$?" >> $@.run; mv $@.run $@
own-flat: $(foreach session,$(flat_sessions),$(own_grade_dir)/flat/$(session).log)
	@status=0; for session in $(flat_sessions); do \
	    log=$(own_grade_dir)/flat/$$session.log; \
	    grep -E '^(flat timing|port budgets:|PASS|FAIL|SKIP|kind|skew:) ' $$log || { echo "FAIL qrd_flat_$$session the timer did not run"; status=1; }; \
	    grep -qx 'exit 0' $$log || status=1; \
	done; exit $$status

# Idle power against full load: the workload run on the netlist gives the activity of both windows
POWER_TILE_NETLIST ?= $(TILE_NETLIST)
POWER_TOP_NETLIST ?= $(TOP_NETLIST)
POWER_OPTIONS ?=
own-power: $(OWN_DIR)/cells.v $(TILE_SPEF) $(TOP_SPEF)
	@CORE_PERIOD_PS=$(own_period_ps) $(own_python) checks/power.py --tile $(POWER_TILE_NETLIST) --top $(POWER_TOP_NETLIST) \
	    --models $(OWN_DIR)/cells.v $(memory_models) --bench $(own_bench) --bench-include $(call own_design,d["bench"]["inc"]) \
	    --cases $(call own_design,d["bench"]["data"]) \
	    --libs $(call corner_libs,TT) $(memory_libs) --sdc $(qrd_top_sdc_func) --spef $(TOP_SPEF) --tile-spef $(TILE_SPEF) \
	    --limit $(IDLE_POWER_PCT) --clock-tree $(both_trees) --build $(own_grade_dir)/power --threads $(OWN_THREADS) \
	    --period-ps $(own_period_ps) \
	    --simulator '$(own_verilate)' $(POWER_OPTIONS)

# Tile Liberty views against the tile's own timing, per corner
LIBERTY_VIEWS ?= $(foreach corner,ss tt ff,$(QRD_TILE_VIEWS)/qrd_tile_$(corner).lib)
own-liberty: $(TILE_NETLIST) $(TILE_SPEF)
	@mkdir -p $(own_grade_dir)
	@status=0; for corner in ss tt ff; do \
	    view=$$(echo '$(LIBERTY_VIEWS)' | tr ' ' '\n' | grep "_$$corner.lib$$"); \
	    case $$corner in ss) libs='$(call corner_libs,SS)';; tt) libs='$(call corner_libs,TT)';; ff) libs='$(call corner_libs,FF)';; esac; \
	    CORE_PERIOD_PS=$(own_period_ps) LIBS="$$libs" NETLISTS=$(TILE_NETLIST) TOP=qrd_tile SPEF=$(TILE_SPEF) SDC=$(qrd_tile_sdc_func) \
	        CLOCK_TREE=$(call own_tree,$(QRD_TILE_STAGE)) CHECKS_DIR=checks VIEW=$$view CORNER=$$corner \
	        ERROR_PCT=$(MODEL_ERROR_PCT) OUT=$(own_grade_dir)/arcs_$$corner.txt \
	        $(own_sta) checks/liberty_timing.tcl > $(own_grade_dir)/liberty_$$corner.log 2>&1 || status=1; \
	    $(own_python) checks/liberty_accuracy.py --view $$view --measured $(own_grade_dir)/arcs_$$corner.txt \
	        --corner $$corner --limit-pct $(MODEL_ERROR_PCT) --period-ps $(own_period_ps) || status=1; \
	done; exit $$status

# Every check, each reported whatever the others give
own_check_targets = own-scan-tile own-scan-top own-fourstate own-fourstate-netlist own-slvt own-gating own-tile-clock own-flat own-power own-liberty
own_checked = $(if $(filter-out qrd_top,$(OWN_TOP)),on $(OWN_TOP) )at $(OWN_GRADE) MHz
own-checks own-checks-eco1 own-checks-eco2 own-faults $(own_check_targets): THREADS = $(OWN_THREADS)
own-checks:
	@failed=""; for target in $(own_check_targets); do \
	    echo "== $$target $(own_checked)"; $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL $(own_checked):$$failed"; exit 1; fi; echo "OWN CHECKS PASS $(own_checked)"

# An ECO'd top, from a patched copy of its sources made afresh
own-checks-eco1 own-checks-eco2: own-checks-%: %-sources
	@$(MAKE) --no-print-directory own-checks OWN_TOP=qrd_top_$*

include tests/faults/own/faults.mk
