# Functional ECOs on the routed top
# The frozen RTL, testbench and model stay as they are. An ECO's changes to them are patches under eco/,
# applied in order to a copy, and its layout is a script on the final database that it starts from.
# ECO 1 (the input saturation flag) starts from release 1.2's top, and ECO 2 (the group mark and the
# group opening) from ECO 1's, with ECO 1's patches under its own.

eco_scripts = flow/top/eco_netlist.tcl flow/top/eco_place.tcl flow/top/eco_leaves.tcl flow/top/eco_scan.tcl \
    flow/top/eco_route.tcl
eco_copied = $(wildcard rtl/* model/*.py) $(shell find tests -type f | sort)

# $(call eco_rules,name,patches,start database,more inputs of the ECO stage,more environment)
define eco_rules
.PHONY: $(1)-sources $(1)-synth $(1)-eco $(1)-final $(1)-gds $(1)-early

# Patched copy of the RTL, testbench and model
$(call stage_key,build/qrd_top_$(1)/src/key,$(eco_copied) $(2),)
build/qrd_top_$(1)/src/applied: build/qrd_top_$(1)/src/key
	@echo "build/qrd_top_$(1)/src"
	@rm -rf build/qrd_top_$(1)/src/rtl build/qrd_top_$(1)/src/tests build/qrd_top_$(1)/src/model
	@cp -r rtl tests model build/qrd_top_$(1)/src/
	@for patch in $(2); do patch -s -p1 -d build/qrd_top_$(1)/src < $$$$patch || exit 1; done
	@touch $$@
$(1)-sources: build/qrd_top_$(1)/src/applied

# Synthesis of the patched top, the netlist that equivalence holds the ECO'd layout to
$(1)_rtl = $(patsubst rtl/%,build/qrd_top_$(1)/src/rtl/%,$(qrd_top_rtl))
$(patsubst rtl/%,build/qrd_top_$(1)/src/rtl/%,$(qrd_top_rtl)): build/qrd_top_$(1)/src/applied ;
$(call stage_key,build/qrd_top_$(1)/synth/key,$(patsubst rtl/%,build/qrd_top_$(1)/src/rtl/%,$(qrd_top_rtl)) \
    $(qrd_top_headers) $(qrd_top_sdc_func) tools/synth.tcl tools/tools.mk $(KIT_FILES) $(qrd_top_macro_libs),$(TOOL_VERSIONS) \
    $(SYNTH_OPTIONS) $(DONT_USE) $(CORE_PERIOD_PS))
build/qrd_top_$(1)/synth/synth.v: private SS_LIBS += $(qrd_top_macro_libs)
build/qrd_top_$(1)/synth/synth.v: build/qrd_top_$(1)/synth/key
	@echo "$$@"
	@$$(call run_synth,qrd_top,$$(@D),$$($(1)_rtl),$(qrd_top_sdc_func),$$(@D)/synth.log,build/qrd_top_$(1)/synth_counts.txt)
	@cat build/qrd_top_$(1)/synth_counts.txt
$(1)-synth: build/qrd_top_$(1)/synth/synth.v

# The ECO on the final database that it starts from
$(call stage_key,build/qrd_top_$(1)/eco/key,$(3) flow/top/$(1).tcl $(eco_scripts) $(qrd_top_tree_scripts) \
    flow/common/report_routed.tcl $(PLATFORM)/rcx_patterns.rules $(4),$(TOOL_VERSIONS) $(qrd_top_tree_env) $(5))
build/qrd_top_$(1)/eco/eco.odb: build/qrd_top_$(1)/eco/key
	@echo "$$@"
	@$$(call run_layout,$(qrd_top_tree_env) $(5) IN=$(3) OUT=$$@ REPORT=$$(@D)/timing.txt \
	    NETS=$$(@D)/nets.txt CONGESTION=$$(@D)/congestion.rpt DRC=$$(@D)/drc.rpt,flow/top/$(1).tcl,$$(@D)/eco.log)
	@grep -E '^(ECO|nets routed)' $$(@D)/eco.log; head -4 $$(@D)/timing.txt
$(1)-eco: build/qrd_top_$(1)/eco/eco.odb

# Fill, final checks and the ECO'd top's database, DEF, netlist and parasitics, as for the base top
$(1)_final = build/qrd_top_$(1)/final
$(call stage_key,build/qrd_top_$(1)/final/key,build/qrd_top_$(1)/eco/eco.odb flow/top/finish.tcl $(qrd_top_tree_scripts) \
    flow/common/report_routed.tcl $(PLATFORM)/rcx_patterns.rules,$(TOOL_VERSIONS) $(qrd_top_tree_env))
build/qrd_top_$(1)/final/qrd_top_$(1).odb build/qrd_top_$(1)/final/qrd_top_$(1).def build/qrd_top_$(1)/final/qrd_top_$(1).v \
    build/qrd_top_$(1)/final/qrd_top_$(1).spef &: build/qrd_top_$(1)/final/key
	@echo "build/qrd_top_$(1)/final/qrd_top_$(1).odb"
	@$$(call run_layout,$(qrd_top_tree_env) IN=build/qrd_top_$(1)/eco/eco.odb OUT=build/qrd_top_$(1)/final/qrd_top_$(1).odb \
	    DEF_OUT=build/qrd_top_$(1)/final/qrd_top_$(1).def NETLIST_OUT=build/qrd_top_$(1)/final/qrd_top_$(1).v \
	    SPEF_OUT=build/qrd_top_$(1)/final/qrd_top_$(1).spef REPORT=build/qrd_top_$(1)/final/timing.txt,flow/top/finish.tcl,\
	    build/qrd_top_$(1)/final/finish.log)
	@head -4 build/qrd_top_$(1)/final/timing.txt
$(1)-final: build/qrd_top_$(1)/final/qrd_top_$(1).odb

# GDS of the ECO'd top
$(call stage_key,build/qrd_top_$(1)/final/gds.key,build/qrd_top_$(1)/final/qrd_top_$(1).def flow/common/gds.py $(TECH_LEF) \
    $(CELL_LEFS) $(CELL_GDS) $(qrd_top_macro_lefs) $(qrd_top_macro_gds) $(PLATFORM)/KLayout/asap7.lyt,$(TOOL_VERSIONS))
build/qrd_top_$(1)/final/qrd_top_$(1).gds: build/qrd_top_$(1)/final/gds.key
	@echo "$$@"
	@TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' CELL_GDS='$(CELL_GDS)' MACRO_LEFS='$(qrd_top_macro_lefs)' \
	    MACRO_GDS='$(qrd_top_macro_gds)' BLACK_BOXES='fakeram*' $(PYTHON_EXE) flow/common/gds.py \
	    $(PLATFORM)/KLayout/asap7.lyt build/qrd_top_$(1)/final/qrd_top_$(1).def $$@ > build/qrd_top_$(1)/final/gds.log 2>&1 \
	    || { tail -5 build/qrd_top_$(1)/final/gds.log; exit 1; }
$(1)-gds: build/qrd_top_$(1)/final/qrd_top_$(1).gds

# Early sign-off of the ECO'd top at both grades, on the patched synthesis, for CI
$(1)-early: build/qrd_top_$(1)/synth/synth.v
	@status=0; for config in qrd_top_$(1) qrd_top_$(1)_900; do \
	    $(SIGNOFF) run signoff/$$$$config.toml --early $$< --out build/signoff/$$$$config.early || status=1; \
	done; exit $$$$status

# The ECO's testbench runs read the patched copy.
bench-qrd_top_$(1) grade-bench-qrd_top_$(1)_900: $(1)-sources
endef

eco1_build = build/qrd_top_eco1
eco2_build = build/qrd_top_eco2
$(eval $(call eco_rules,eco1,$(sort $(wildcard eco/eco1_*.patch)),$(top_final)/qrd_top.odb))

# ECO 2's netlist edits come from comparing ECO 1's final netlist with the synthesized patched RTL.
# The STATUS read decode masks the change of BUSY and QUEUED on nearly every random draw, so those read
# data registers are named to be rebuilt; equivalence then holds the whole result to the new netlist.
ECO2_ENDPOINTS = R:u_regs.s_axi_rdata[0] R:u_regs.s_axi_rdata[2] R:u_regs.s_axi_rdata[3]
eco2_edits = $(eco2_build)/eco/edits.tcl
$(eval $(call stage_key,$(eco2_build)/eco/edits.key,$(eco1_final)/qrd_top_eco1.v $(eco2_build)/synth/synth.v \
    flow/common/eco_cones.py $(SS_LIBS),$(ECO2_ENDPOINTS)))
$(eco2_edits): $(eco2_build)/eco/edits.key
	@echo "$@"
	@python3 flow/common/eco_cones.py --routed $(eco1_final)/qrd_top_eco1.v --new $(eco2_build)/synth/synth.v \
	    $(foreach lib,$(SS_LIBS),--lib $(lib)) --prefix eco2 $(foreach point,$(ECO2_ENDPOINTS),--endpoint '$(point)') \
	    --out $@
eco2_patches = $(sort $(wildcard eco/eco1_*.patch)) $(sort $(wildcard eco/eco2_*.patch))
$(eval $(call eco_rules,eco2,$(eco2_patches),$(eco1_final)/qrd_top_eco1.odb,$(eco2_edits),EDITS=$(eco2_edits)))
