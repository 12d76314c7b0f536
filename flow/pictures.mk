# Pictures of the final layouts, the top's clock tree, the ECOs and the sign-off drop maps, included after
# flow/top/top.mk and flow/top/eco.mk

.PHONY: pictures pictures-commit

picture_tile_dir = $(tile_build)/picture
picture_top_dir = $(top_build)/picture
picture_eco1_dir = $(eco1_build)/picture
picture_eco2_dir = $(eco2_build)/picture
signoff_build = build/signoff
runs_dir = runs
PICTURE_TIMEOUT = 600

picture_pngs = $(picture_tile_dir)/qrd_tile_routed.png $(picture_tile_dir)/qrd_tile_ir.png \
    $(picture_top_dir)/qrd_top_routed.png $(picture_top_dir)/qrd_top_clock.png $(picture_top_dir)/qrd_top_ir.png \
    $(picture_eco1_dir)/qrd_top_eco1.png $(picture_eco2_dir)/qrd_top_eco2.png

# The drawn files are read as they stand and are no prerequisites, so that a picture never
# rebuilds a layout. Each key holds their checksums and this file's, which holds the settings.
# $(call picture_key,key file,input files)
define picture_key
$(1): FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) flow/pictures.mk > $$@.new || { rm -f $$@.new; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# The layout pictures need the GUI, which exits 0 whatever its script does, so a picture that
# was not written is the sign of a failure.
# $(call run_gui_picture,environment,script,picture,log)
run_gui_picture = rm -f $(3); $(1) QT_QPA_PLATFORM=offscreen timeout $(PICTURE_TIMEOUT) \
    $(OPENROAD) -no_init -no_splash -gui $(2) > $(4) 2>&1; \
    test -s $(3) || { grep -v '^\[INFO' $(4) | tail -5; exit 1; }

picture_layer_colours = M1 \#9a9a9a M2 \#4f7dff M3 \#ff4a4a M4 \#38d24a M5 \#ffc21a M6 \#d94fe0 M7 \#2ee6e6
picture_label_trim = \.u_(macro|tile)|^u_sram_
picture_env = TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' LAYER_COLOURS='$(picture_layer_colours)' \
    LABEL_TRIM='$(picture_label_trim)'

# Routed tile, with a close-up of the middle
tile_picture_env = $(picture_env) MACRO_LEFS= DEF=$(final_dir)/qrd_tile.def RESOLUTION=0.082 \
    KEY_LAYERS='M1 M2 M3 M4 M5 M6' ZOOM='55.0 33.0 67.0 36.5' \
    TITLE='qrd_tile, final layout: cells and wiring, supply grid and fill cells hidden'
$(eval $(call picture_key,$(picture_tile_dir)/routed.key,$(final_dir)/qrd_tile.def flow/common/routed_picture.tcl flow/common/picture_layout.tcl \
    flow/common/palette_png.py $(TECH_LEF) $(CELL_LEFS)))
$(picture_tile_dir)/qrd_tile_routed.png: $(picture_tile_dir)/routed.key
	@echo "$@"
	@$(call run_gui_picture,$(tile_picture_env) IMAGE=$(@D)/routed.ppm ZOOM_IMAGE=$(@D)/routed_zoom.ppm \
	    FRAMES=$(@D)/routed.frames,flow/common/routed_picture.tcl,$(@D)/routed.ppm,$(@D)/routed.log)
	@$(PYTHON_EXE) flow/common/palette_png.py $@ --frames $(@D)/routed.frames $(@D)/routed.ppm $(@D)/routed_zoom.ppm
	@rm -f $(@D)/routed.ppm $(@D)/routed_zoom.ppm

# Routed top
top_picture_env = $(picture_env) MACRO_LEFS='$(qrd_top_macro_lefs)' DEF=$(top_final)/qrd_top.def RESOLUTION=0.226 \
    KEY_LAYERS='M1 M2 M3 M4 M5 M6 M7' ZOOM= \
    TITLE='qrd_top, final layout: cells, macros and wiring, supply grid and fill cells hidden'
$(eval $(call picture_key,$(picture_top_dir)/routed.key,$(top_final)/qrd_top.def flow/common/routed_picture.tcl flow/common/picture_layout.tcl \
    flow/common/palette_png.py $(TECH_LEF) $(CELL_LEFS) $(qrd_top_macro_lefs)))
$(picture_top_dir)/qrd_top_routed.png: $(picture_top_dir)/routed.key
	@echo "$@"
	@$(call run_gui_picture,$(top_picture_env) IMAGE=$(@D)/routed.ppm,flow/common/routed_picture.tcl,\
	    $(@D)/routed.ppm,$(@D)/routed.log)
	@$(PYTHON_EXE) flow/common/palette_png.py $@ $(@D)/routed.ppm
	@rm -f $(@D)/routed.ppm

# Clock tree of the top over its dimmed layout
clock_picture_env = $(picture_env) MACRO_LEFS='$(qrd_top_macro_lefs)' DEF=$(top_final)/qrd_top.def RESOLUTION=0.226 \
    CLOCK_PORT=clk TILE_MASTER=qrd_tile DIM_COLOUR=\#3a3a3a NET_GROUP=1 NET_COLOUR=\#ffff00 PIN_COLOUR=\#00ffff \
    NAME_COLOUR=\#a0a0a0 TITLE='qrd_top, final clock tree'
$(eval $(call picture_key,$(picture_top_dir)/clock.key,$(top_final)/qrd_top.def flow/top/clock_picture.tcl flow/common/picture_layout.tcl \
    flow/common/palette_png.py $(TECH_LEF) $(CELL_LEFS) $(qrd_top_macro_lefs)))
$(picture_top_dir)/qrd_top_clock.png: $(picture_top_dir)/clock.key
	@echo "$@"
	@$(call run_gui_picture,$(clock_picture_env) IMAGE=$(@D)/clock.ppm,flow/top/clock_picture.tcl,\
	    $(@D)/clock.ppm,$(@D)/clock.log)
	@grep '^clock nets' $(@D)/clock.log
	@$(PYTHON_EXE) flow/common/palette_png.py $@ $(@D)/clock.ppm
	@rm -f $(@D)/clock.ppm

# An ECO's new cells and the nets it routed again over the dimmed top, with a close-up of the south band
# $(call eco_picture,name,title)
define eco_picture
$(1)_picture_env = $$(picture_env) MACRO_LEFS='$(qrd_top_macro_lefs)' DEF=$($(1)_final)/qrd_top_$(1).def \
    NETS=$($(1)_build)/eco/nets.txt ECO=$(1) RESOLUTION=0.226 ZOOM='15.0 0.0 235.0 92.0' DIM_COLOUR=\#3a3a3a \
    NET_GROUP=1 NET_COLOUR=\#ffff00 CELL_GROUP=4 CELL_COLOUR=\#ff0000 NAME_COLOUR=\#a0a0a0 \
    TITLE='qrd_top_$(1), $(2) on the final layout'
$(call picture_key,$($(1)_build)/picture/$(1).key,$($(1)_final)/qrd_top_$(1).def $($(1)_build)/eco/nets.txt \
    flow/top/eco_picture.tcl flow/common/picture_layout.tcl flow/common/palette_png.py $(TECH_LEF) $(CELL_LEFS) \
    $(qrd_top_macro_lefs))
$($(1)_build)/picture/qrd_top_$(1).png: $($(1)_build)/picture/$(1).key
	@echo "$$@"
	@$$(call run_gui_picture,$$($(1)_picture_env) IMAGE=$$(@D)/$(1).ppm ZOOM_IMAGE=$$(@D)/$(1)_zoom.ppm \
	    FRAMES=$$(@D)/$(1).frames,flow/top/eco_picture.tcl,$$(@D)/$(1).ppm,$$(@D)/$(1).log)
	@grep '^ECO cells' $$(@D)/$(1).log
	@$$(PYTHON_EXE) flow/common/palette_png.py $$@ --frames $$(@D)/$(1).frames $$(@D)/$(1).ppm $$(@D)/$(1)_zoom.ppm
	@rm -f $$(@D)/$(1).ppm $$(@D)/$(1)_zoom.ppm
endef
$(eval $(call eco_picture,eco1,ECO 1))
$(eval $(call eco_picture,eco2,ECO 2))

# Drop maps, from the voltages and reports of the last sign-off run of each level
ir_files = $(foreach rail,VDD VSS,$(1)/ir/$(rail).voltage.csv $(1)/ir/$(rail).log)
tile_ir_env = TITLE='qrd_tile, static drop from sign-off ($(signoff_build)/qrd_tile/ir)' BIN_UM=1.0 WIDTH=1300
$(eval $(call picture_key,$(picture_tile_dir)/ir.key,$(call ir_files,$(signoff_build)/qrd_tile) $(final_dir)/qrd_tile.def \
    flow/common/ir_picture.py))
$(picture_tile_dir)/qrd_tile_ir.png: $(picture_tile_dir)/ir.key
	@echo "$@"
	@$(tile_ir_env) $(PYTHON_EXE) flow/common/ir_picture.py $(signoff_build)/qrd_tile/ir $(final_dir)/qrd_tile.def $@ \
	    > $(@D)/ir.log 2>&1 || { tail -5 $(@D)/ir.log; exit 1; }
	@cat $(@D)/ir.log

top_ir_env = TITLE='qrd_top, static drop from sign-off ($(signoff_build)/qrd_top/ir)' BIN_UM=1.0 WIDTH=1400 \
    MACRO_LEFS='$(qrd_top_macro_lefs)' SOURCES=signoff/qrd_top_shared.toml TILE_MASTER=qrd_tile \
    LABEL_TRIM='$(picture_label_trim)'
$(eval $(call picture_key,$(picture_top_dir)/ir.key,$(call ir_files,$(signoff_build)/qrd_top) $(top_final)/qrd_top.def \
    $(qrd_top_macro_lefs) signoff/qrd_top_shared.toml flow/common/ir_picture.py))
$(picture_top_dir)/qrd_top_ir.png: $(picture_top_dir)/ir.key
	@echo "$@"
	@$(top_ir_env) $(PYTHON_EXE) flow/common/ir_picture.py $(signoff_build)/qrd_top/ir $(top_final)/qrd_top.def $@ \
	    > $(@D)/ir.log 2>&1 || { tail -5 $(@D)/ir.log; exit 1; }
	@cat $(@D)/ir.log

pictures: $(picture_pngs)

pictures-commit: $(picture_pngs)
	cp $^ $(runs_dir)/
