# Bad inputs for the project checks: each must make its check fail with its own key
# A check that did not build or run has caught nothing, so its failure line does not count.

OWN_FAULTS = $(OWN_DIR)/faults
# $(call own_fault,name,key,command)
own_fault = mkdir -p $(OWN_FAULTS); out=$$( $(3) 2>&1 ); status=$$?; echo "$$out" > $(OWN_FAULTS)/$(1).log; \
    line=$$(echo "$$out" | grep -E '^(FAIL|SKIP) $(2)( |$$)' | grep -v -E 'did not (build|run|finish)' | head -1); \
    if [ $$status -ne 0 ] && [ -n "$$line" ]; then echo "caught $(1): $$line"; \
    else echo "MISSED $(1) (exit $$status)"; exit 1; fi

own_fault_cases = scan_cut scan_cut_top fourstate_short_reset fourstate_no_reset fourstate_netlist_short_reset slvt_swap gating_bypass \
                  clock_slow_buffer flat_slow_cell liberty_arc_off power_idle_busy $(own_fault_cases_$(OWN_TOP))
own_fault_cases_qrd_top_eco1 = parasitics_base_top
.PHONY: own-faults $(foreach case,$(own_fault_cases),own-fault-$(case))
$(foreach case,$(own_fault_cases),own-fault-$(case)): THREADS = $(OWN_THREADS)

# One flop's scan input tied low in a copy of the tile netlist
own-fault-scan_cut: $(OWN_DIR)/cells.v
	@mkdir -p $(OWN_FAULTS)
	@$(own_python) tests/faults/own/scan_cut.py $(TILE_NETLIST) $(OWN_FAULTS)/scan_cut.v
	@$(call own_fault,scan_cut,qrd_tile_scan_shift,$(call run_scan,qrd_tile,$(OWN_FAULTS)/scan_cut.v,,$(OWN_FAULTS)/scan_cut))

# One flop's scan input tied low in a copy of the top netlist
own-fault-scan_cut_top: $(OWN_DIR)/cells.v
	@mkdir -p $(OWN_FAULTS)
	@$(own_python) tests/faults/own/scan_cut.py $(TOP_NETLIST) $(OWN_FAULTS)/scan_cut_top.v
	@$(call own_fault,scan_cut_top,qrd_top_scan_shift,$(call run_scan,qrd_top,$(OWN_FAULTS)/scan_cut_top.v \
	    $(SCAN_TILE_NETLIST),$(memory_models),$(OWN_FAULTS)/scan_cut_top,$(scan_top_options)))

# Both resets held for 2 cycles only
own-fault-fourstate_short_reset:
	@$(call own_fault,fourstate_short_reset,$(fourstate_key),$(call run_fourstate_check,$(OWN_FAULTS)/short_reset,$(fourstate_rtl),2,$(fourstate_key)))

# out_valid loses its reset
no_reset_rtl = $(addprefix $(OWN_FAULTS)/rtl_no_reset/,$(notdir $(FOURSTATE_RTL)))
own-fault-fourstate_no_reset:
	@mkdir -p $(OWN_FAULTS)/rtl_no_reset
	@cp $(FOURSTATE_RTL) $(OWN_FAULTS)/rtl_no_reset/
	@sed -i -f tests/faults/own/fourstate_no_reset.sed $(OWN_FAULTS)/rtl_no_reset/qrd_output_stage.v
	@$(call own_fault,fourstate_no_reset,$(fourstate_key),$(call run_fourstate_check,$(OWN_FAULTS)/no_reset,$(no_reset_rtl) \
	    $(own_tests)models/asap7_icg.v,$(RESET_CYCLES),$(fourstate_key)))

# Both resets held for 2 cycles only, on the netlists
own-fault-fourstate_netlist_short_reset: $(OWN_DIR)/cells.v
	@$(call own_fault,fourstate_netlist_short_reset,$(fourstate_netlist_key),$(call run_fourstate_check,$(OWN_FAULTS)/netlist_short_reset,\
	    $(fourstate_netlist),2,$(fourstate_netlist_key)))

# Six common cells of the tile swapped to SLVT
own-fault-slvt_swap: $(TILE_NETLIST)
	@mkdir -p $(OWN_FAULTS)
	@sed -f tests/faults/own/slvt_swap.sed $(TILE_NETLIST) > $(OWN_FAULTS)/slvt_swap.v
	@$(call own_fault,slvt_swap,qrd_tile_slvt_share,$(MAKE) --no-print-directory own-slvt SHARE_TILE_NETLIST=$(OWN_FAULTS)/slvt_swap.v)

# The tile's clock entry gate replaced by a buffer
own-fault-gating_bypass: $(TILE_NETLIST)
	@mkdir -p $(OWN_FAULTS)
	@$(own_python) tests/faults/own/gating_bypass.py $(TILE_NETLIST) $(OWN_FAULTS)/gating_bypass.v
	@$(call own_fault,gating_bypass,qrd_tile_gated_flops,$(MAKE) --no-print-directory own-gating SHARE_TILE_NETLIST=$(OWN_FAULTS)/gating_bypass.v)

# One tile clock buffer 150 ps slower
own-fault-clock_slow_buffer:
	@$(call own_fault,clock_slow_buffer,qrd_tile_clock_latency,$(MAKE) --no-print-directory own-tile-clock FAULT_TCL=tests/faults/own/clock_slow_buffer.tcl)

# The cell before the worst flat setup endpoint 1 ns slower
own-fault-flat_slow_cell: $(TILE_NETLIST) $(TOP_NETLIST)
	@$(call own_fault,flat_slow_cell,qrd_flat_setup_func_ss,$(call flat_env,func,ss) FAULT_TCL=tests/faults/own/flat_slow_cell.tcl \
	    $(own_flat_timer) checks/flat_timing.tcl)

# Tile figures taken from the slow view, one arc 30 ps off
own-fault-liberty_arc_off:
	@mkdir -p $(OWN_FAULTS)
	@$(own_python) tests/faults/own/liberty_arc_off.py $(QRD_TILE_VIEWS)/qrd_tile_ss.lib $(OWN_FAULTS)/liberty_arc_off.txt 30
	@$(call own_fault,liberty_arc_off,qrd_tile_liberty_ss,$(own_python) checks/liberty_accuracy.py \
	    --view $(QRD_TILE_VIEWS)/qrd_tile_ss.lib --measured $(OWN_FAULTS)/liberty_arc_off.txt --corner ss \
	    --limit-pct $(MODEL_ERROR_PCT) --period-ps $(own_period_ps))

# The idle window's activity taken from the full-load window
own-fault-power_idle_busy:
	@$(call own_fault,power_idle_busy,qrd_idle_power,$(MAKE) --no-print-directory own-power POWER_OPTIONS='--swap-windows --reuse-build')

# The ECO'd top's netlist with the parasitics of the base top, which lack the ECO's nets
own-fault-parasitics_base_top: $(TOP_NETLIST)
	@$(call own_fault,parasitics_base_top,$(OWN_TOP)_parasitics,$(own_python) checks/spef_nets.py --netlist $(TOP_NETLIST) \
	    --spef $(basename $(call own_db,qrd_top,$(call own_latest,qrd_top))).spef --label $(OWN_TOP)_parasitics)

own-faults:
	@missed=""; for case in $(own_fault_cases); do \
	    $(MAKE) --no-print-directory own-fault-$$case || missed="$$missed $$case"; \
	done; \
	if [ -n "$$missed" ]; then echo "OWN FAULTS MISSED:$$missed"; exit 1; fi; echo "OWN FAULTS CAUGHT"
