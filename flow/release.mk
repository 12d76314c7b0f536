# Hand-off views, included after flow/top/top.mk

.PHONY: release release-1.3 release-tile release-top release-eco1 release-eco2

# Each text view gets a first line of our own in place of the writer's, so that the committed copy
# names the target and script that made it.
# The kit has one set of RC rules (rcx_patterns), which sign-off uses at SS, TT and FF alike, so each
# level has one SPEF, named for the rule set.
release_dir = build/release
rc_rules = rcx_patterns
# $(call level_views,level,release folder)
level_views = $(2)/$(1).v $(2)/$(1)_pg.v $(2)/$(1)_$(rc_rules).spef \
    $(foreach mode,func shift,$(2)/$(1)_$(mode).sdc $(2)/$(1)_900_$(mode).sdc)
release_tile = $(release_dir)/qrd_tile.gds $(release_dir)/qrd_tile.lef $(foreach corner,ss tt ff,$(release_dir)/qrd_tile_$(corner).lib) \
    $(call level_views,qrd_tile,$(release_dir))
release_top = $(release_dir)/qrd_top.gds $(call level_views,qrd_top,$(release_dir))
# Each ECO'd top's views have names and a checksum list of their own, in a folder of their own.
release_eco1_dir = $(release_dir)/eco1
release_eco1 = $(release_eco1_dir)/qrd_top_eco1.gds $(call level_views,qrd_top_eco1,$(release_eco1_dir))
release_eco2_dir = $(release_dir)/eco2
release_eco2 = $(release_eco2_dir)/qrd_top_eco2.gds $(call level_views,qrd_top_eco2,$(release_eco2_dir))
writer_line = 1{/generated-by/d}

$(release_dir)/qrd_tile.gds: $(final_dir)/qrd_tile.gds
	@mkdir -p $(@D)
	cp $< $@

$(release_dir)/qrd_tile.lef: $(top_build)/views/qrd_tile.lef
	@mkdir -p $(@D)
	{ echo "# qrd_tile abstract, written by make release from flow/views/tile_views.tcl on the finished tile"; \
	  sed '$(writer_line)' $<; } > $@

$(release_dir)/qrd_tile_%.lib: $(top_build)/views/qrd_tile_%.lib
	@mkdir -p $(@D)
	{ echo "/* qrd_tile timing view, written by make release from flow/views/tile_views.tcl on the finished tile */"; \
	  sed '$(writer_line)' $<; } > $@

$(release_dir)/qrd_top.gds: $(top_final)/qrd_top.gds
	@mkdir -p $(@D)
	cp $< $@

$(release_eco1_dir)/qrd_top_eco1.gds: $(eco1_final)/qrd_top_eco1.gds
	@mkdir -p $(@D)
	cp $< $@

$(release_eco2_dir)/qrd_top_eco2.gds: $(eco2_final)/qrd_top_eco2.gds
	@mkdir -p $(@D)
	cp $< $@

# Sessions on a final database, each keyed like a stage
# $(call handoff_session,output,script,environment,inputs)
define handoff_session
$(call stage_key,$(basename $(1)).key,$(2) $(4),$(TOOL_VERSIONS) $(3))
$(1): $(basename $(1)).key
	@echo "$(1)"
	@$$(call run_layout,$(3) OUT=$(1),$(2),$(basename $(1)).log)
endef

qrd_tile_session = $(tree_env) DB=$(final_dir)/qrd_tile.odb SPEF=$(final_dir)/qrd_tile.spef
qrd_tile_session_inputs = $(final_dir)/qrd_tile.odb $(final_dir)/qrd_tile.spef flow/common/read_corners.tcl $(KIT_FILES) $(FF_LIBS)
qrd_top_session = $(qrd_top_tree_env) DB=$(top_final)/qrd_top.odb SPEF=$(top_final)/qrd_top.spef
qrd_top_session_inputs = $(top_final)/qrd_top.odb $(top_final)/qrd_top.spef $(qrd_top_tree_scripts)
$(foreach eco,eco1 eco2,$(eval qrd_top_$(eco)_session = $(qrd_top_tree_env) DB=$($(eco)_final)/qrd_top_$(eco).odb \
    SPEF=$($(eco)_final)/qrd_top_$(eco).spef))
$(foreach eco,eco1 eco2,$(eval qrd_top_$(eco)_session_inputs = $($(eco)_final)/qrd_top_$(eco).odb \
    $($(eco)_final)/qrd_top_$(eco).spef $(qrd_top_tree_scripts)))
$(foreach eco,eco1 eco2,$(eval qrd_top_$(eco)_sdc_func = $(qrd_top_sdc_func)))
$(foreach eco,eco1 eco2,$(eval qrd_top_$(eco)_sdc_shift = $(qrd_top_sdc_shift)))

# Constraints as handed over, one session a mode and grade
# $(call handoff_sdc,level,sdc files,output,core period in ps)
handoff_sdc = $(call handoff_session,$(3),flow/views/handoff_sdc.tcl,$($(1)_session) SDC_FILES='$(2)' CORE_PERIOD_PS=$(4),\
    $($(1)_session_inputs) $(2) /opt/signoff/sdc.tcl)

# Netlists, parasitics and constraints of a level
# $(call level_rules,level,build folder,finish script,release folder)
define level_rules
$(call handoff_session,$(2)/handoff/$(1)_pg.v,flow/views/supply_netlist.tcl,DB=$(2)/final/$(1).odb,$(2)/final/$(1).odb)
$(call handoff_sdc,$(1),$($(1)_sdc_func),$(2)/handoff/func.sdc,$(grade_period_850))
$(call handoff_sdc,$(1),$($(1)_sdc_shift),$(2)/handoff/shift.sdc,$(grade_period_850))
$(call handoff_sdc,$(1),$($(1)_sdc_func),$(2)/handoff/900_func.sdc,$(grade_period_900))
$(call handoff_sdc,$(1),$($(1)_sdc_shift),$(2)/handoff/900_shift.sdc,$(grade_period_900))

$(4)/$(1).v: $(2)/final/$(1).v
	@mkdir -p $$(@D)
	{ echo "// $(1) netlist without supply connections, written by make release from $(3)"; \
	  sed '$$(writer_line)' $$<; } > $$@

$(4)/$(1)_pg.v: $(2)/handoff/$(1)_pg.v
	@mkdir -p $$(@D)
	{ echo "// $(1) netlist with VDD and VSS on every cell, written by make release from flow/views/supply_netlist.tcl"; \
	  sed '$$(writer_line)' $$<; } > $$@

# The copy of the final stage's extraction holds a fixed text in place of the *DATE line's time of
# writing, so that a rebuild gives the same bytes.
$(4)/$(1)_%.spef: $(2)/final/$(1).spef
	@mkdir -p $$(@D)
	sed 's/^\*DATE .*/*DATE "not recorded"/' $$< > $$@

$(4)/$(1)_%.sdc: $(2)/handoff/%.sdc
	@mkdir -p $$(@D)
	{ echo "# $(1) constraints of mode $$* at 850 MHz, written by make release from flow/views/handoff_sdc.tcl on the final layout"; \
	  sed '$$(writer_line)' $$<; } > $$@

$(4)/$(1)_900_%.sdc: $(2)/handoff/900_%.sdc
	@mkdir -p $$(@D)
	{ echo "# $(1) constraints of mode $$* at 900 MHz, written by make release from flow/views/handoff_sdc.tcl on the final layout"; \
	  sed '$$(writer_line)' $$<; } > $$@
endef
$(eval $(call level_rules,qrd_tile,$(tile_build),flow/tile/finish.tcl,$(release_dir)))
$(eval $(call level_rules,qrd_top,$(top_build),flow/top/finish.tcl,$(release_dir)))
$(eval $(call level_rules,qrd_top_eco1,$(eco1_build),flow/top/finish.tcl,$(release_eco1_dir)))
$(eval $(call level_rules,qrd_top_eco2,$(eco2_build),flow/top/finish.tcl,$(release_eco2_dir)))

# Checksum lists of the views; sign-off's rebuilt check holds each to its committed copy under release/.
# $(call checksum_list,what) in the recipe of a list whose prerequisites are the views
checksum_list = { echo "\# CABASA-QRD hand-off views$(1): SHA-256, size in bytes, file (written by make release)"; \
    for file in $(notdir $^); do \
        printf '%s  %s  %s\n' $$(sha256sum $(@D)/$$file | cut -d' ' -f1) $$(stat -c %s $(@D)/$$file) $$file; \
    done; } > $@
$(release_dir)/files.txt: $(release_tile) $(release_top)
	@$(call checksum_list)
$(release_eco1_dir)/files.txt: $(release_eco1)
	@$(call checksum_list, of the top after ECO 1)
$(release_eco2_dir)/files.txt: $(release_eco2)
	@$(call checksum_list, of the top after ECO 2)

release-tile: $(release_tile)
release-top: $(release_tile) $(release_top) $(release_dir)/files.txt
release-eco1: $(release_eco1) $(release_eco1_dir)/files.txt
release-eco2: $(release_eco2) $(release_eco2_dir)/files.txt

# The manifests add the commit and the verdicts of the last sign-off runs, and fail when a view differs
# from the committed list. Release 1.4 ships the tile's views and those of the top after ECO 2;
# release-1.3 writes release 1.3's manifest of the top after ECO 1.
release: release-top release-eco2
	@python3 flow/common/manifest.py --files $(release_dir)/files.txt --committed release/files.txt \
	    $(foreach config,qrd_tile qrd_tile_900 qrd_top qrd_top_900,--report $(config)=build/signoff/$(config)/report.json) \
	    --out $(release_dir)/manifest.txt
	@python3 flow/common/manifest.py --files $(release_eco2_dir)/files.txt --committed release/eco2/files.txt \
	    $(foreach config,qrd_top_eco2 qrd_top_eco2_900,--report $(config)=build/signoff/$(config)/report.json) \
	    --out $(release_eco2_dir)/manifest.txt

release-1.3: release-top release-eco1
	@python3 flow/common/manifest.py --files $(release_eco1_dir)/files.txt --committed release/eco1/files.txt \
	    $(foreach config,qrd_top_eco1 qrd_top_eco1_900,--report $(config)=build/signoff/$(config)/report.json) \
	    --out $(release_eco1_dir)/manifest.txt
