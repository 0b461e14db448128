# POWER MEASUREMENTS
# Power by group from sign-off's per-instance reports, and the slice's logic power in two
# windows of activity. Both read the build named by POWER_BUILD, so that another
# release's build can be measured in place (make power-windows POWER_BUILD=/var/cache/rel-build).
POWER_BUILD ?= $(BUILD)
POWER       ?= $(BUILD)/power/$(notdir $(abspath $(POWER_BUILD)))$(POWER_GRADE)

# GRADE
# The windows and the capture drop are measured at the period of the slice design file
# that POWER_DESIGN names, from the workload run at that period.
POWER_DESIGN ?= tcu_slice
POWER_GRADE  ?=

.PHONY: power-groups power-windows power-groups-bad power-windows-bad

# GROUPS
POWER_SLICE_REPORT = $(POWER_BUILD)/signoff/$(CHECK_SLICE_NAME)
POWER_TOP_REPORT   = $(POWER_BUILD)/signoff/$(CHECK_TOP_NAME)

power-groups:
	@mkdir -p $(POWER)
	$(PYTHON) -B checks/power_groups.py --level tcu_slice --instances $(POWER_SLICE_REPORT)/power/instances.tsv \
	  --report $(POWER_SLICE_REPORT)/report.json --out $(POWER)/groups_tcu_slice.tsv | tee $(POWER)/groups_tcu_slice.txt
	$(PYTHON) -B checks/power_groups.py --level tcu_top --instances $(POWER_TOP_REPORT)/power/instances.tsv \
	  --report $(POWER_TOP_REPORT)/report.json --block tcu_slice=$(POWER_SLICE_REPORT)/report.json \
	  --out $(POWER)/groups_tcu_top.tsv | tee $(POWER)/groups_tcu_top.txt

# A table with one line cut short, as an interrupted report would leave it.
power-groups-bad:
	@mkdir -p $(CHECKS)/bad
	@status=0; $(PYTHON) -B checks/power_groups.py --level tcu_slice --instances tests/cases/power_groups_bad.tsv \
	  > $(CHECKS)/bad/power_groups.log 2>&1 || status=$$?; \
	  $(call expect_fail,the power group table,$(CHECKS)/bad/power_groups.log,tests/cases/power_groups_bad.expect)

# WINDOWS
# Each window is 240 core_clk cycles of the slice's final netlist at SS. The workload
# window starts at the capture start that the bench's workload run prints, and the idle
# window at the start that our own stimulus of the slice prints. The macros are left out
# of the logic figure.
# Every net of the netlist is in the activity, so a pin without activity points at a net
# left unknown or a name that did not match. Such pins may be at most 1% of the logic's.
POWER_CYCLES    := 240
POWER_BOUND_PCT := 1
POWER_PERIOD_NS := $(shell $(PYTHON) -c "import json; print(json.load(open('designs/$(POWER_DESIGN).json'))['clocks'][0]['period_ns'])")
POWER_PERIOD_PS := $(shell $(PYTHON) -c "print(round($(POWER_PERIOD_NS) * 1000))")
POWER_NETLIST    = $(POWER_BUILD)/tcu_slice/final/final.v
POWER_SPEF       = $(POWER_BUILD)/tcu_slice/final/final.spef
POWER_SDC       := constraints/tcu_slice_func.sdc
POWER_GATES      = $(CHECK_CELLS) $(SRAM_MODELS) $(POWER_NETLIST)

bench_files = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['bench']['files']))")

POWER_BENCH_FILES = $(POWER_GATES) $(filter-out rtl/tcu_slice.sv $(SRAM_MODELS),$(SLICE_SOURCES) $(call bench_files,tcu_slice))
POWER_IDLE_FILES  = $(POWER_GATES) tests/power/tcu_slice_idle_tb.sv

# $(call measure_window,DIR,TOP,FILES,PLUSARGS,SCOPE,FIGURE,PASSED,NAME)
define measure_window
	@rm -rf $(1)
	@mkdir -p $(1)
	$(call power_run,$(1),$(3),$(2),$(4))
	$(PYTHON) -B checks/power_windows.py window --log $(1)/run.log --end $(1)/run.end --figure $(6) --passed "$(7)" \
	  --cycles $(POWER_CYCLES) --period-ns $(POWER_PERIOD_NS) --out $(1)/window.txt
	$(call power_window_run,$(1),$(3),$(2),$(4),$(5),tcu_slice)
	$(PYTHON) -B checks/power_windows.py activity --saif $(1)/window.saif --end $(1)/window.end --window $(1)/window.txt \
	  --scope $(subst .,/,$(5)) --clock core_clk --cycles $(POWER_CYCLES) --out $(1)/activity.tsv
	CORE_CLK_PERIOD=$(POWER_PERIOD_PS) NETLIST=$(POWER_NETLIST) DESIGN=tcu_slice SPEF=$(POWER_SPEF) SDC=$(POWER_SDC) ACTIVITY=$(1)/activity.tsv \
	  OUT_DIR=$(1) $(call pnr_script,checks/power_window.tcl) > $(1)/power.log 2>&1 || { tail -20 $(1)/power.log; exit 1; }
	$(PYTHON) -B checks/power_windows.py report --level tcu_slice --name $(8) --window $(1)/window.txt --end $(1)/window.end \
	  --instances $(1)/instances.tsv --annotation $(1)/annotation.txt --power-report $(1)/power.rpt \
	  --bound-pct $(POWER_BOUND_PCT) --out $(1)/table.tsv | tee $(1)/table.txt
endef

POWER_INPUTS = $(POWER_NETLIST) $(POWER_SPEF) $(POWER_SDC) $(CHECK_CELLS) checks/power_windows.py checks/power_groups.py \
  checks/power_window.tcl

# Each window's recipe, expanded, is hashed with its inputs, so that a change of the macro,
# of the simulator's commands or of a variable such as POWER_CYCLES measures it again.
workload_window = $(call measure_window,$(POWER)/workload,tcu_tb,$(POWER_BENCH_FILES),+test=workload +period_ns=$(POWER_PERIOD_NS),tcu_tb.dut.u_slice_0,workload_capture_start_ns,BENCH PASS,workload)
idle_window     = $(call measure_window,$(POWER)/idle,tcu_slice_idle_tb,$(POWER_IDLE_FILES),+period_ns=$(POWER_PERIOD_NS),tcu_slice_idle_tb.dut,idle_window_start_ns,IDLE PASS,idle)

define newline


endef

$(POWER)/workload.sha256: $(POWER_INPUTS) $(POWER_BENCH_FILES) FORCE
	$(call stamp,$(POWER_INPUTS) $(POWER_BENCH_FILES),$(subst $(newline), ,$(workload_window)))

$(POWER)/idle.sha256: $(POWER_INPUTS) $(POWER_IDLE_FILES) FORCE
	$(call stamp,$(POWER_INPUTS) $(POWER_IDLE_FILES),$(subst $(newline), ,$(idle_window)))

$(POWER)/workload/table.tsv: $(POWER)/workload.sha256
	$(workload_window)

$(POWER)/idle/table.tsv: $(POWER)/idle.sha256
	$(idle_window)

power-windows: $(POWER)/workload/table.tsv $(POWER)/idle/table.tsv
	@cat $(POWER)/workload/table.txt $(POWER)/idle/table.txt

# A run whose capture starts too late for a window of 240 cycles, and a window run whose
# clock stopped halfway.
power-windows-bad:
	@mkdir -p $(CHECKS)/bad/power
	@status=0; $(PYTHON) -B checks/power_windows.py window --log tests/cases/power_window_bad.log \
	    --end tests/cases/power_window_bad.end --figure workload_capture_start_ns --passed "BENCH PASS" \
	    --cycles $(POWER_CYCLES) --period-ns $(POWER_PERIOD_NS) --out $(CHECKS)/bad/power/window.txt \
	  > $(CHECKS)/bad/power_windows.log 2>&1 || status=$$?; \
	  $(PYTHON) -B checks/power_windows.py activity --saif tests/cases/power_window_bad.saif \
	    --end tests/cases/power_window_bad_stop.end --window tests/cases/power_window_bad.window \
	    --scope tcu_tb/dut/u_slice_0 --clock core_clk --cycles $(POWER_CYCLES) --out $(CHECKS)/bad/power/activity.tsv \
	  >> $(CHECKS)/bad/power_windows.log 2>&1 || status=$$?; \
	  $(call expect_fail,the power window script,$(CHECKS)/bad/power_windows.log,tests/cases/power_window_bad.expect)

# IR DROP AT CAPTURE
# Sign-off's workload is mostly capture stopped, so both levels' power and drop are taken
# again by sign-off in the capture window of the workload run (the first 240 cycles, as
# above), from configurations equal to the levels' own but for the window. The top counts
# each slice at the slice's power in the same window, stated as the slice's macro_mw.
# Both runs start afresh on every call, as the sign-off targets do.
IR_CAPTURE     = $(POWER)/ir_capture
SIGNOFF_JOBS  ?= $(NUM_CORES)
CAPTURE_WINDOW = $(POWER)/workload/window.txt

.PHONY: power-ir-capture power-ir-capture-slice power-ir-capture-top check-ir-capture check-ir-capture-bad

# $(call capture_config,LEVEL,BLOCKS)
capture_config = mkdir -p $(IR_CAPTURE); $(PYTHON) -B checks/power_capture.py --config signoff/$(1).toml \
  --window $(CAPTURE_WINDOW) --build $(POWER_BUILD) $(foreach block,$(2),--block $(block)) \
  --out $(IR_CAPTURE)/$(1)-capture.toml

# $(call capture_run,LEVEL)
capture_run = signoff run -j $(SIGNOFF_JOBS) $(IR_CAPTURE)/$(1)-capture.toml --only power,ir --out $(IR_CAPTURE)/$(1) \
  > $(IR_CAPTURE)/$(1).log 2>&1 || { tail -5 $(IR_CAPTURE)/$(1).log; exit 1; }; tail -1 $(IR_CAPTURE)/$(1).log

power-ir-capture-slice: $(POWER)/workload/table.tsv
	$(call capture_config,$(CHECK_SLICE_NAME),)
	$(call capture_run,$(CHECK_SLICE_NAME))

power-ir-capture-top: $(POWER)/workload/table.tsv
	$(call capture_config,$(CHECK_TOP_NAME),tcu_slice=$(IR_CAPTURE)/$(CHECK_SLICE_NAME)/report.json)
	$(call capture_run,$(CHECK_TOP_NAME))

# The top's run follows the slice's, whose power it reads. The sum is judged whatever
# the runs gave, so that a drop over its share still shows beside the others.
power-ir-capture: $(POWER)/workload/table.tsv
	@status=0; \
	$(MAKE) --no-print-directory power-ir-capture-slice || status=1; \
	$(MAKE) --no-print-directory power-ir-capture-top || status=1; \
	$(MAKE) --no-print-directory check-ir-capture || status=1; \
	exit $$status

# THE 1.2 GHZ GRADE
# Both windows and the capture drop again at 833 ps, with the grade's configurations.
POWER_1200 = POWER_DESIGN=tcu_slice-1200 POWER_GRADE=-1200 CHECK_SLICE_NAME=$(CHECK_SLICE_NAME)-1200 \
  CHECK_TOP_NAME=$(CHECK_TOP_NAME)-1200

.PHONY: power-windows-1200 power-ir-capture-1200
power-windows-1200:
	$(MAKE) --no-print-directory power-windows $(POWER_1200)

power-ir-capture-1200:
	$(MAKE) --no-print-directory power-ir-capture $(POWER_1200)

CAPTURE_RAILS := VDD VSS

check-ir-capture:
	$(PYTHON) -B checks/ir_capture.py --window $(CAPTURE_WINDOW) $(foreach rail,$(CAPTURE_RAILS),--rail $(rail)) \
	  --slice $(IR_CAPTURE)/$(CHECK_SLICE_NAME)/report.json --top $(IR_CAPTURE)/$(CHECK_TOP_NAME)/report.json \
	  --top-config $(IR_CAPTURE)/$(CHECK_TOP_NAME)-capture.toml --top-instances $(IR_CAPTURE)/$(CHECK_TOP_NAME)/power/instances.tsv \
	  | tee $(IR_CAPTURE)/sum.txt

# A slice report without its VSS drop, and a top report whose VSS drop can't be read, whose
# VDD drop is over its share and over the sum, whose activity spans the whole run, and whose
# configuration and macro power count the slice at other powers.
check-ir-capture-bad:
	@mkdir -p $(CHECKS)/bad
	@status=0; $(PYTHON) -B checks/ir_capture.py --window tests/cases/ir_capture_bad.window \
	    $(foreach rail,$(CAPTURE_RAILS),--rail $(rail)) \
	    --slice tests/cases/ir_capture_bad_slice.json --top tests/cases/ir_capture_bad_top.json \
	    --top-config tests/cases/ir_capture_bad_top.toml --top-instances tests/cases/ir_capture_bad_top.tsv \
	  > $(CHECKS)/bad/ir_capture.log 2>&1 || status=$$?; \
	  $(call expect_fail,the IR drop check at capture,$(CHECKS)/bad/ir_capture.log,tests/cases/ir_capture_bad.expect)
