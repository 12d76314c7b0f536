# Simulator commands of the project checks (checks/own.mk)
POPPY ?= poppy

# Poppy compiles and runs at once, in four states, and exits 1 on $$error. The netlists run with the
# same command and without -nospecify, because the generated cell models have no delays or specify blocks.
# $(call run_fourstate,file list,top,log,plusargs)
run_fourstate = $(POPPY) sim -f $(1) -Irtl --top $(2) --seed 1 --threads 1 --build-threads $(OWN_THREADS) $(4) > $(3) 2>&1

# Simulator of the gate-level power run: it takes Verilator's options and builds the whole top in
# seconds, where the open tool's flat build takes about 25 minutes.
own_verilate = $(POPPY) verilate

# Timer of the flat timing check. The place-and-route tool takes OpenROAD's timing commands and times
# the whole top, with the tile's parasitics under each of its twelve instances, in about 20 s a session,
# where the open timer took eight to nine minutes.
own_flat_timer = TIMER_SETTINGS=tools/flat_timer.tcl $(LAYPNR) -exit -no_init -threads $(OWN_THREADS)
