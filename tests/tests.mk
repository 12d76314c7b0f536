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
