# Simulator command of the project's four-state reset check (checks/own.mk)
POPPY ?= poppy

# Poppy compiles and runs at once, in four states, and exits 1 on $$error.
# $(call run_fourstate,file list,top,log,plusargs)
run_fourstate = $(POPPY) sim -f $(1) -Irtl --top $(2) --seed 1 --threads 1 --build-threads $(OWN_THREADS) $(4) > $(3) 2>&1
