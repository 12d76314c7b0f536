# Tools of the flow and their options: gatesyn synthesizes, laypnr places and routes, eqcheck proves
# equivalence and openroad draws the layout pictures.
GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
OPENROAD ?= openroad
SIGNOFF ?= signoff

# Threads are pinned so that runs repeat exactly.
THREADS ?= 6

TOOL_VERSIONS := $(shell $(GATESYN) --version; $(LAYPNR) --version; $(EQCHECK) --version)

# Synthesis
SYNTH_EFFORT ?= high
SYNTH_HIERARCHY ?= flat
SYNTH_KEEP_MIN_SIZE ?= 2000
SYNTH_OPTIONS = $(SYNTH_EFFORT) $(SYNTH_HIERARCHY) $(SYNTH_KEEP_MIN_SIZE) $(SS_LIBS) $(CELL_LEFS)
# $(call run_synth,top,folder,rtl,sdc,log,counts)
run_synth = SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_RTL='$(3)' SYNTH_INCLUDE=rtl SYNTH_SDC=$(4) \
    SYNTH_SDC_DIR=/opt/signoff SYNTH_THREADS=$(THREADS) SYNTH_LIBS='$(SS_LIBS)' SYNTH_DONT_USE='$(DONT_USE)' \
    SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEFS='$(CELL_LEFS)' SYNTH_RC=$(PLATFORM)/setRC.tcl \
    SYNTH_HIERARCHY=$(SYNTH_HIERARCHY) SYNTH_KEEP_MIN_SIZE=$(SYNTH_KEEP_MIN_SIZE) SYNTH_EFFORT=$(SYNTH_EFFORT) \
    SYNTH_COUNTS=$(6) $(GATESYN) --run-record $(2)/run.json tools/synth.tcl > $(5) 2>&1 \
    || { tail -20 $(5); exit 1; }

# Layout
# $(call run_layout,environment,script,log)
run_layout = $(1) $(LAYPNR) -exit -no_init -threads $(THREADS) -log $(3) $(2) > /dev/null \
    || { grep -E '^(Error|\[ERROR)' $(3) | tail -5; exit 1; }

# Pictures: openroad, as laypnr draws none
# $(call run_picture,environment,log[,script])
run_picture = $(1) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit $(or $(3),flow/common/picture.tcl) > $(2) 2>&1 \
    || { tail -5 $(2); exit 1; }

# Checks of constraints and supplies, one session a mode. A name in an SDC that matches nothing
# is only a warning in the timer, so its message fails the check here.
UNMATCHED_NAMES = ^\[WARNING STA-[0-9]+\] .*(not found|does nothing)
# $(call run_check,environment,sdc files,report,folder)
run_check = for sdc in $(2); do \
        mode=$$(basename $$sdc .sdc); \
        $(1) SDC=$$sdc REPORT=$(4)/$$mode.txt $(LAYPNR) -exit -no_init -threads $(THREADS) -log $(4)/$$mode.log \
            flow/common/check.tcl > /dev/null || { tail -20 $(4)/$$mode.txt; exit 1; }; \
        if grep -E '$(UNMATCHED_NAMES)' $(4)/$$mode.log; then echo "$$sdc names objects that do not exist"; exit 1; fi; \
    done; cat $(4)/*.txt > $(3)

# Equivalence: eqcheck refuses paths through links and inputs in its own folder, so it runs in the
# real folder with its inputs one below. Scan is held off and the scan outputs are taken off both sides.
EQCHECK_WALL_S ?= 1800
# $(call run_equivalence,top,rtl,netlist,stages,folder)
run_equivalence = rm -rf $(5)/in && mkdir -p $(5)/in && \
    { $(GATESYN) ref --top $(1) $(foreach lib,$(SS_LIBS),--lib $(lib)) -I rtl --remove-port scan_out \
          -o $(5)/in/reference.v $(2) > $(5)/ref.log 2>&1 || { tail -5 $(5)/ref.log; exit 1; }; } && \
    sed -e 's/\bscan_out,//; /^ *output \[7:0\] scan_out;/d; s/(scan_out\[[0-9]*\])/()/' $(3) > $(5)/in/netlist.v && \
    cp -r $(4) $(5)/in/stages && \
    { echo "input_paths:"; \
      echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
      echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
      echo "verilog_design1_top: '$(1)'"; \
      echo "verilog_design2_top: '$(1)'"; \
      echo "liberty_files: [$(subst $(space),$(comma)$(space),$(SS_LIBS))]"; \
      echo "mode: replace"; \
      echo "golden_x: free"; \
      echo "coarse_cells: true"; \
      echo "clock: ['clk']"; \
      echo "constants: {scan_en: 0}"; \
      echo "hints: ['in/stages']"; \
      echo "budget_wall_s: $(EQCHECK_WALL_S)"; \
      echo "threads: $(THREADS)"; \
      echo "report_json: report.json"; } > $(5)/job.yaml && \
    cd $$(realpath $(5)) && { $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || { tail -20 eqcheck.log; exit 1; }; }
comma := ,
empty :=
space := $(empty) $(empty)
