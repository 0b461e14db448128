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
