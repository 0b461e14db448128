# FOUR-STATE CHECK
# No control output of tcu_top may be unknown once reset has acted.
POPPY       ?= poppy
XCHECK      := $(BUILD)/xcheck
XCHECK_RTL  ?= $(call design_files,tcu_top)
XCHECK_PERIOD ?= 0.943
# The simulator reads no cell library, so the clock gate's cell comes from its model.
XCHECK_BENCH = rtl/models/ICGx2_ASAP7_75t_L.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/tcu_xcheck_tb.sv

.PHONY: xcheck
xcheck:
	@mkdir -p $(XCHECK)
	$(POPPY) sim $(XCHECK_RTL) $(XCHECK_BENCH) --top tcu_xcheck_tb +period_ns=$(XCHECK_PERIOD) --timescale 1ns/1ps --seed 1 --threads $(NUM_CORES) \
	  > $(XCHECK)/xcheck.log 2>&1 || { tail -20 $(XCHECK)/xcheck.log; exit 1; }
	@grep "XCHECK PASS" $(XCHECK)/xcheck.log || { tail -20 $(XCHECK)/xcheck.log; exit 1; }

# POWER WINDOWS
# $(call power_run,WORK_DIR,FILES,TOP,PLUSARGS) runs a bench on a netlist in four states,
# with the cells' specify blocks off, from the project's root as the bench expects.
power_run = $(POPPY) sim $(2) +incdir+tb --top $(3) $(4) -nospecify --timescale 1ns/1ps --seed 1 --threads 4 \
  --status $(1)/run.status --status-ended > $(1)/run.log 2>&1 || { tail -20 $(1)/run.log; exit 1; }; \
  $(call run_end,$(1)/run.status,$(1)/run.end)

# $(call power_window_run,WORK_DIR,FILES,TOP,PLUSARGS,SCOPE,MODULE) runs it again from a
# random two-state start of MODULE and writes the activity of SCOPE over the window of
# WORK_DIR/window.txt as SAIF. The simulator stops at the last event before the -timeout
# time and then exits 1, so the recipe goes on and window.end tells how the run ended.
# The two-state start leaves no net unknown in the window, as flops and SRAM words that
# the run never loads would be in four states. It is a trial mode of this version.
power_window_run = read start end period < $(1)/window.txt; \
  $(POPPY) sim $(2) +incdir+tb --top $(3) $(4) -nospecify --timescale 1ns/1ps --seed 1 --threads 4 \
    --two-state=random:1 --two-state-module $(6) --activity $(1)/window.saif --activity-scope $(5) \
    --activity-from $$start -timeout $$end --status $(1)/window.status --status-ended > $(1)/window.log 2>&1 || true; \
  $(call run_end,$(1)/window.status,$(1)/window.end)

# $(call run_end,STATUS,END) writes how the run ended (finished or stopped), when in ps and
# its error count, from the simulator's two lines of status.
run_end = awk 'NR == 1 { errors = $$2 } NR == 2 { how = ($$1 == "finish") ? "finished" : ($$1 == "timeout") ? "stopped" : $$1; \
  at = $$2 } END { if (NR != 2) exit 1; print how, at, errors }' $(1) > $(2) || { echo "no status in $(1)"; exit 1; }

# BENCH WITH ASSERTIONS
# $(call assert_run,WORK_DIR,FILES,BENCH_DIR,PLUSARGS) runs tcu_tb in four states with every
# assertion on, sets status to the simulator's exit code, and lists each failed concurrent
# assertion once in WORK_DIR/asserts.txt as FILE:LINE.
assert_run = status=0; $(POPPY) sim $(2) +incdir+$(3) --top tcu_tb $(4) --timescale 1ns/1ps --seed 1 --threads $(NUM_CORES) \
    > $(1)/run.log 2>&1 || status=$$?; \
  sed -n 's/^ERROR: \([^ ]*:[0-9]*\): \[ProcAssertFail\] .*/\1/p' $(1)/run.log | sort -u > $(1)/asserts.txt
