# Hand-off views, included after flow/top/top.mk

.PHONY: release release-tile release-top

# Each text view gets a first line of our own in place of the writer's, so that the committed copy
# names the target and script that made it.
release_dir = build/release
release_tile = $(release_dir)/qrd_tile.gds $(release_dir)/qrd_tile.lef $(foreach corner,ss tt ff,$(release_dir)/qrd_tile_$(corner).lib)
release_top = $(release_dir)/qrd_top.gds $(release_dir)/qrd_top.v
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

$(release_dir)/qrd_top.v: $(top_final)/qrd_top.v
	@mkdir -p $(@D)
	{ echo "// qrd_top netlist with the tiles and SRAMs as cells, written by make release from flow/top/finish.tcl"; \
	  cat $<; } > $@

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
	    --report qrd_tile=build/signoff/qrd_tile/report.json --report qrd_top=build/signoff/qrd_top/report.json \
	    --out $(release_dir)/manifest.txt
