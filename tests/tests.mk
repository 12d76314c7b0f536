# Testbenches with the schedule and clamp checks, and their bad inputs
# The simulator is Verilator. TESTS_BUILD holds every build and log of these targets.

TESTS_BUILD ?= build/tests
tile_array_cases = short mixed workload
bench_fault_cases = $(sort $(basename $(notdir $(wildcard tests/faults/bench/*.patch))))

.PHONY: tile-array bench-assertions bench-faults $(addprefix bench-fault-,$(bench_fault_cases))

# Tile array on its cases, with the clamp checker bound in
tile-array:
	TILE_BUILD=$(abspath $(TESTS_BUILD))/tile tests/tile/run.sh verilator $(tile_array_cases)

# The ten runs of the top testbench with the clamp checker bound in
bench-assertions: tile-array
	ASSERTIONS_BUILD=$(abspath $(TESTS_BUILD))/top tests/assertions/run_top.sh

# Every deliberate bug must fail its bench with the expected lines; all cases run before the verdict.
bench-faults:
	FAULTS_BUILD=$(abspath $(TESTS_BUILD))/faults tests/faults/bench/run.sh $(bench_fault_cases)

$(foreach name,$(bench_fault_cases),$(eval bench-fault-$(name): ; \
	FAULTS_BUILD=$$(abspath $$(TESTS_BUILD))/faults tests/faults/bench/run.sh $(name)))

# Mutants of an ECO's new logic. Sign-off's draws over the whole top seldom fall on the few lines that a
# patch adds, so these runs use a configuration that keeps every module the ECO leaves unchanged free of
# mutants, with seeds of their own. Each run's verdict is sign-off's bar over the touched modules, old
# logic included, and is not judged here; checks/eco_mutants.py then requires every mutant placed on an
# added line to be caught or proved equivalent, and at least ECO_MUTANTS_MIN of them.
ECO_MUTANTS_MIN = 10
ECO1_MUTANT_SEEDS = default 1 2 3 4 5 6 7 8 9 10 11 12
ECO2_MUTANT_SEEDS = default 1 2 3 4 5 6 7
.PHONY: eco1-mutants eco1-mutants-fault eco2-mutants

# $(call eco_mutants,name,seeds)
define eco_mutants
$(1)_mutant_lists = $(foreach seed,$(2),build/signoff/$(1)_newmut_$(seed)/mutants/mutants.csv)
$(1)-mutants: $(1)-sources
	@for seed in $(2); do \
	    option=$$$$([ $$$$seed = default ] || echo "--seed $$$$seed"); \
	    $$(SIGNOFF) run signoff/qrd_top_$(1)_mutants.toml --only mutants $$$$option -j 3 \
	        --out build/signoff/$(1)_newmut_$$$$seed > build/signoff/$(1)_newmut_$$$$seed.log 2>&1; \
	    tail -1 build/signoff/$(1)_newmut_$$$$seed.log; \
	done
	@python3 checks/eco_mutants.py --patch eco/$(1)_rtl.patch --min $$(ECO_MUTANTS_MIN) --key $(1)_new_logic_mutants \
	    $$($(1)_mutant_lists)
endef
$(eval $(call eco_mutants,eco1,$(ECO1_MUTANT_SEEDS)))
$(eval $(call eco_mutants,eco2,$(ECO2_MUTANT_SEEDS)))

# Bad input: the first caught mutant of ECO 1's new logic turned into a survivor in a copy of its run's list
eco1-mutants-fault:
	@mkdir -p build/tests/eco1_mutants_fault/run/mutants
	@python3 tests/faults/own/mutant_survives.py --patch eco/eco1_rtl.patch $(eco1_mutant_lists) \
	    --out build/tests/eco1_mutants_fault/run/mutants/mutants.csv
	@if python3 checks/eco_mutants.py --patch eco/eco1_rtl.patch --min 1 \
	        build/tests/eco1_mutants_fault/run/mutants/mutants.csv > build/tests/eco1_mutants_fault/check.log; then \
	    echo "MISSED eco1_mutant_survives"; exit 1; \
	else grep '^FAIL' build/tests/eco1_mutants_fault/check.log | sed 's/^/caught eco1_mutant_survives: /'; fi
