# ECO 1 on the routed top of release 1.2: the input saturation flag
# The frozen RTL, testbench and model stay as they are. The ECO's changes to them are patches under
# eco/, applied here to a copy, and the ECO's layout is a script on the release 1.2 top database.

eco1_build = build/qrd_top_eco1
eco1_src = $(eco1_build)/src
eco1_patches = $(sort $(wildcard eco/eco1_*.patch))
eco1_copied = $(wildcard rtl/* model/*.py) $(shell find tests -type f | sort)

.PHONY: eco1-sources eco1-synth eco1-eco eco1-final eco1-gds eco1-early

# Patched copy of the RTL, testbench and model
$(eval $(call stage_key,$(eco1_src)/key,$(eco1_copied) $(eco1_patches),))
$(eco1_src)/applied: $(eco1_src)/key
	@echo "$(eco1_src)"
	@rm -rf $(eco1_src)/rtl $(eco1_src)/tests $(eco1_src)/model
	@cp -r rtl tests model $(eco1_src)/
	@for patch in $(eco1_patches); do patch -s -p1 -d $(eco1_src) < $$patch || exit 1; done
	@touch $@
eco1-sources: $(eco1_src)/applied

# Synthesis of the patched top, the netlist that equivalence holds the ECO'd layout to
eco1_rtl = $(patsubst rtl/%,$(eco1_src)/rtl/%,$(qrd_top_rtl))
$(eco1_rtl): $(eco1_src)/applied ;
$(eval $(call stage_key,$(eco1_build)/synth/key,$(eco1_rtl) $(qrd_top_headers) $(qrd_top_sdc_func) \
    tools/synth.tcl tools/tools.mk $(KIT_FILES) $(qrd_top_macro_libs),$(TOOL_VERSIONS) $(SYNTH_OPTIONS) $(DONT_USE) \
    $(CORE_PERIOD_PS)))
$(eco1_build)/synth/synth.v: private SS_LIBS += $(qrd_top_macro_libs)
$(eco1_build)/synth/synth.v: $(eco1_build)/synth/key
	@echo "$@"
	@$(call run_synth,qrd_top,$(@D),$(eco1_rtl),$(qrd_top_sdc_func),$(@D)/synth.log,$(eco1_build)/synth_counts.txt)
	@cat $(eco1_build)/synth_counts.txt
eco1-synth: $(eco1_build)/synth/synth.v

# The ECO on the routed top of release 1.2
eco_scripts = flow/top/eco_netlist.tcl flow/top/eco_place.tcl flow/top/eco_route.tcl
$(eval $(call stage_key,$(eco1_build)/eco/key,$(top_final)/qrd_top.odb flow/top/eco1.tcl $(eco_scripts) $(qrd_top_tree_scripts) \
    flow/common/report_routed.tcl $(PLATFORM)/rcx_patterns.rules,$(TOOL_VERSIONS) $(qrd_top_tree_env)))
$(eco1_build)/eco/eco.odb: $(eco1_build)/eco/key
	@echo "$@"
	@$(call run_layout,$(qrd_top_tree_env) IN=$(top_final)/qrd_top.odb OUT=$@ REPORT=$(@D)/timing.txt \
	    NETS=$(@D)/nets.txt CONGESTION=$(@D)/congestion.rpt DRC=$(@D)/drc.rpt,flow/top/eco1.tcl,$(@D)/eco.log)
	@grep -E '^(ECO|nets routed)' $(@D)/eco.log; head -4 $(@D)/timing.txt
eco1-eco: $(eco1_build)/eco/eco.odb

# Fill, final checks and the ECO'd top's database, DEF, netlist and parasitics, as for the base top
eco1_final = $(eco1_build)/final
$(eval $(call stage_key,$(eco1_final)/key,$(eco1_build)/eco/eco.odb flow/top/finish.tcl $(qrd_top_tree_scripts) \
    flow/common/report_routed.tcl $(PLATFORM)/rcx_patterns.rules,$(TOOL_VERSIONS) $(qrd_top_tree_env)))
$(eco1_final)/qrd_top_eco1.odb $(eco1_final)/qrd_top_eco1.def $(eco1_final)/qrd_top_eco1.v \
    $(eco1_final)/qrd_top_eco1.spef &: $(eco1_final)/key
	@echo "$(eco1_final)/qrd_top_eco1.odb"
	@$(call run_layout,$(qrd_top_tree_env) IN=$(eco1_build)/eco/eco.odb OUT=$(eco1_final)/qrd_top_eco1.odb \
	    DEF_OUT=$(eco1_final)/qrd_top_eco1.def NETLIST_OUT=$(eco1_final)/qrd_top_eco1.v \
	    SPEF_OUT=$(eco1_final)/qrd_top_eco1.spef REPORT=$(eco1_final)/timing.txt,flow/top/finish.tcl,$(eco1_final)/finish.log)
	@head -4 $(eco1_final)/timing.txt
eco1-final: $(eco1_final)/qrd_top_eco1.odb

# GDS of the ECO'd top
$(eval $(call stage_key,$(eco1_final)/gds.key,$(eco1_final)/qrd_top_eco1.def flow/common/gds.py $(TECH_LEF) $(CELL_LEFS) \
    $(CELL_GDS) $(qrd_top_macro_lefs) $(qrd_top_macro_gds) $(PLATFORM)/KLayout/asap7.lyt,$(TOOL_VERSIONS)))
$(eco1_final)/qrd_top_eco1.gds: $(eco1_final)/gds.key
	@echo "$@"
	@TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' CELL_GDS='$(CELL_GDS)' MACRO_LEFS='$(qrd_top_macro_lefs)' \
	    MACRO_GDS='$(qrd_top_macro_gds)' BLACK_BOXES='fakeram*' $(PYTHON_EXE) flow/common/gds.py \
	    $(PLATFORM)/KLayout/asap7.lyt $(eco1_final)/qrd_top_eco1.def $@ > $(eco1_final)/gds.log 2>&1 \
	    || { tail -5 $(eco1_final)/gds.log; exit 1; }
eco1-gds: $(eco1_final)/qrd_top_eco1.gds

# Early sign-off of the ECO'd top at both grades, on the patched synthesis, for CI
eco1-early: $(eco1_build)/synth/synth.v
	@status=0; for config in qrd_top_eco1 qrd_top_eco1_900; do \
	    $(SIGNOFF) run signoff/$$config.toml --early $< --out build/signoff/$$config.early || status=1; \
	done; exit $$status

# The ECO's testbench runs read the patched copy.
bench-qrd_top_eco1 grade-bench-qrd_top_eco1_900: eco1-sources
