# Hand-off views, included after flow/top/top.mk

.PHONY: release release-tile release-top

# Each text view gets a first line of our own in place of the writer's, so that the committed copy
# names the target and script that made it.
release_dir = build/release
level_views = $(release_dir)/$(1).v $(release_dir)/$(1)_pg.v $(foreach corner,ss tt ff,$(release_dir)/$(1)_$(corner).spef) \
    $(foreach mode,func shift,$(release_dir)/$(1)_$(mode).sdc $(release_dir)/$(1)_900_$(mode).sdc)
release_tile = $(release_dir)/qrd_tile.gds $(release_dir)/qrd_tile.lef $(foreach corner,ss tt ff,$(release_dir)/qrd_tile_$(corner).lib) \
    $(call level_views,qrd_tile)
release_top = $(release_dir)/qrd_top.gds $(call level_views,qrd_top)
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

# Constraints as handed over, one session a mode and grade
# $(call handoff_sdc,level,sdc files,output,core period in ps)
handoff_sdc = $(call handoff_session,$(3),flow/views/handoff_sdc.tcl,$($(1)_session) SDC_FILES='$(2)' CORE_PERIOD_PS=$(4),\
    $($(1)_session_inputs) $(2) /opt/signoff/sdc.tcl)

# Netlists, parasitics and constraints of a level
# $(call level_rules,level,build folder,finish script)
define level_rules
$(call handoff_session,$(2)/handoff/$(1)_pg.v,flow/views/supply_netlist.tcl,DB=$(2)/final/$(1).odb,$(2)/final/$(1).odb)
$(call handoff_sdc,$(1),$($(1)_sdc_func),$(2)/handoff/func.sdc,$(grade_period_850))
$(call handoff_sdc,$(1),$($(1)_sdc_shift),$(2)/handoff/shift.sdc,$(grade_period_850))
$(call handoff_sdc,$(1),$($(1)_sdc_func),$(2)/handoff/900_func.sdc,$(grade_period_900))
$(call handoff_sdc,$(1),$($(1)_sdc_shift),$(2)/handoff/900_shift.sdc,$(grade_period_900))

$(release_dir)/$(1).v: $(2)/final/$(1).v
	@mkdir -p $$(@D)
	{ echo "// $(1) netlist without supply connections, written by make release from $(3)"; \
	  sed '$$(writer_line)' $$<; } > $$@

$(release_dir)/$(1)_pg.v: $(2)/handoff/$(1)_pg.v
	@mkdir -p $$(@D)
	{ echo "// $(1) netlist with VDD and VSS on every cell, written by make release from flow/views/supply_netlist.tcl"; \
	  sed '$$(writer_line)' $$<; } > $$@

# The kit has one set of RC rules, which sign-off uses at every corner, so the final stage's single
# extraction is copied once per corner. The copy holds a fixed text in place of the *DATE line's time
# of writing, so that a rebuild gives the same bytes.
$(release_dir)/$(1)_%.spef: $(2)/final/$(1).spef
	@mkdir -p $$(@D)
	sed 's/^\*DATE .*/*DATE "not recorded"/' $$< > $$@

$(release_dir)/$(1)_%.sdc: $(2)/handoff/%.sdc
	@mkdir -p $$(@D)
	{ echo "# $(1) constraints of mode $$* at 850 MHz, written by make release from flow/views/handoff_sdc.tcl on the final layout"; \
	  sed '$$(writer_line)' $$<; } > $$@

$(release_dir)/$(1)_900_%.sdc: $(2)/handoff/900_%.sdc
	@mkdir -p $$(@D)
	{ echo "# $(1) constraints of mode $$* at 900 MHz, written by make release from flow/views/handoff_sdc.tcl on the final layout"; \
	  sed '$$(writer_line)' $$<; } > $$@
endef
$(eval $(call level_rules,qrd_tile,$(tile_build),flow/tile/finish.tcl))
$(eval $(call level_rules,qrd_top,$(top_build),flow/top/finish.tcl))

# Checksum list of every view; sign-off's rebuilt check holds it to the committed release/files.txt.
$(release_dir)/files.txt: $(release_tile) $(release_top)
	@{ echo "# CABASA-QRD hand-off views: SHA-256, size in bytes, file (written by make release)"; \
	  for file in $(notdir $^); do \
	      printf '%s  %s  %s\n' $$(sha256sum $(@D)/$$file | cut -d' ' -f1) $$(stat -c %s $(@D)/$$file) $$file; \
	  done; } > $@

release-tile: $(release_tile)
release-top: $(release_tile) $(release_top) $(release_dir)/files.txt

# The manifest adds the commit and the verdicts of the last sign-off runs, and fails when a view
# differs from the committed list.
release: release-top
	@python3 flow/common/manifest.py --files $(release_dir)/files.txt --committed release/files.txt \
	    $(foreach config,qrd_tile qrd_tile_900 qrd_top qrd_top_900,--report $(config)=build/signoff/$(config)/report.json) \
	    --out $(release_dir)/manifest.txt
