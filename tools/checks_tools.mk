# SCAN SHIFT SIMULATION
# $(call scan_simulate,WORK_DIR,FILES) runs the generated testbench in four states from an
# unknown start, with the cells' specify blocks off. Poppy exits 1 on $error.
POPPY ?= poppy
scan_simulate = cd $(1) && $(POPPY) sim $(abspath $(2)) scan_shift_tb.sv --top scan_shift_tb -nospecify \
  --timescale 1ns/1ps --seed 1 --threads $(NUM_CORES) > sim.log 2>&1 || { tail -20 sim.log; exit 1; }

# BENCH SIMULATION
# $(call bench_simulate,LOG,FILES,TOP,PLUSARGS) runs a testbench on RTL in four states from
# the project's root. Poppy exits 1 on $error, which a failing bench ends with.
bench_simulate = $(POPPY) sim $(2) --top $(3) $(4) --timescale 1ns/1ps --seed 1 --threads $(NUM_CORES) > $(1) 2>&1

# EXTRA BENCH ON RTL AND NETLISTS
# $(call start_simulate,LOG,FILES,TOP,PLUSARGS,START,MODULE) runs a testbench from the
# project's root with specify blocks off, from an unknown start when START is unknown, else
# with MODULE's instances in two states from START (random:S, 0 or 1), which is a trial mode
# of this version. Poppy exits 1 on $error.
start_simulate = $(POPPY) sim $(2) --top $(3) $(4) -nospecify --timescale 1ns/1ps --seed 1 --threads $(NUM_CORES) \
  $$([ "$(5)" = unknown ] || echo "--two-state=$(5) --two-state-module $(6)") > $(1) 2>&1
