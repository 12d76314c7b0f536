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

# Mutants of ECO 1's new logic. Sign-off's draws over the whole top seldom fall on the few lines that the
# patch adds, so these runs use a configuration that keeps every module the ECO leaves unchanged free of
# mutants, with seeds of their own. Each run's verdict is sign-off's bar over the five touched modules,
# old logic included, and is not judged here; checks/eco_mutants.py then requires every mutant placed
# on an added line to be caught or proved equivalent, and at least ECO1_MUTANTS_MIN of them.
ECO1_MUTANT_SEEDS = default 1 2 3 4 5 6 7 8 9 10 11 12
ECO1_MUTANTS_MIN = 10
eco1_mutant_lists = $(foreach seed,$(ECO1_MUTANT_SEEDS),build/signoff/eco1_newmut_$(seed)/mutants/mutants.csv)
.PHONY: eco1-mutants eco1-mutants-fault eco2-mutants
eco1-mutants: eco1-sources
	@for seed in $(ECO1_MUTANT_SEEDS); do \
	    option=$$([ $$seed = default ] || echo "--seed $$seed"); \
	    $(SIGNOFF) run signoff/qrd_top_eco1_mutants.toml --only mutants $$option -j 3 \
	        --out build/signoff/eco1_newmut_$$seed > build/signoff/eco1_newmut_$$seed.log 2>&1; \
	    tail -1 build/signoff/eco1_newmut_$$seed.log; \
	done
	@python3 checks/eco_mutants.py --patch eco/eco1_rtl.patch --min $(ECO1_MUTANTS_MIN) $(eco1_mutant_lists)

# Bad input: the first caught mutant of the new logic turned into a survivor in a copy of its run's list
eco1-mutants-fault:
	@mkdir -p build/tests/eco1_mutants_fault/run/mutants
	@python3 tests/faults/own/mutant_survives.py --patch eco/eco1_rtl.patch $(eco1_mutant_lists) \
	    --out build/tests/eco1_mutants_fault/run/mutants/mutants.csv
	@if python3 checks/eco_mutants.py --patch eco/eco1_rtl.patch --min 1 \
	        build/tests/eco1_mutants_fault/run/mutants/mutants.csv > build/tests/eco1_mutants_fault/check.log; then \
	    echo "MISSED eco1_mutant_survives"; exit 1; \
	else grep '^FAIL' build/tests/eco1_mutants_fault/check.log | sed 's/^/caught eco1_mutant_survives: /'; fi

# Mutants of ECO 2's new logic, in the same way, over the six modules that its patch touches
ECO2_MUTANT_SEEDS = default 1 2 3 4 5 6 7
ECO2_MUTANTS_MIN = 10
eco2_mutant_lists = $(foreach seed,$(ECO2_MUTANT_SEEDS),build/signoff/eco2_newmut_$(seed)/mutants/mutants.csv)
eco2-mutants: eco2-sources
	@for seed in $(ECO2_MUTANT_SEEDS); do \
	    option=$$([ $$seed = default ] || echo "--seed $$seed"); \
	    $(SIGNOFF) run signoff/qrd_top_eco2_mutants.toml --only mutants $$option -j 3 \
	        --out build/signoff/eco2_newmut_$$seed > build/signoff/eco2_newmut_$$seed.log 2>&1; \
	    tail -1 build/signoff/eco2_newmut_$$seed.log; \
	done
	@python3 checks/eco_mutants.py --patch eco/eco2_rtl.patch --min $(ECO2_MUTANTS_MIN) $(eco2_mutant_lists)
