include tools/checks_tools.mk

CHECKS       := $(BUILD)/checks
CHECK_STAGES := final route grt cts place

.PHONY: check-all check-bad check-scan-slice check-scan-top check-vt check-clock check-flat-timing \
        check-budgets check-channel check-ir check-bump check-scan-bad check-vt-bad check-clock-bad \
        check-lead check-lead-bad check-scan-test-mode-bad \
        check-flat-timing-bad check-budgets-bad check-channel-bad check-ir-bad check-bump-bad \
        check-handoff-sdc-bad check-spare-links check-spare-links-bad check-reset-sync-bad check-scan-hops \
        check-scan-hops-bad

OWN_CHECKS ?= check-scan-slice check-scan-top check-vt check-clock check-lead check-flat-timing check-budgets \
              check-channel check-ir check-bump check-floorplan check-spare-links check-scan-hops
GRADE_CHECKS := check-flat-timing check-budgets check-ir
BAD_CHECKS := check-scan-bad check-vt-bad check-clock-bad check-lead-bad check-ir-place-bad check-scan-test-mode-bad \
              check-flat-timing-bad check-budgets-bad check-channel-bad check-ir-bad check-bump-bad check-handoff-sdc-bad \
              check-floorplan-bad power-groups-bad power-windows-bad check-ir-capture-bad check-spare-links-bad \
              check-spare-pins-bad check-stream-slice-bad check-place-ports-bad check-bench-faults-bad \
              check-mutant-kills-bad check-reset-sync-bad check-reset-bench-bad check-scan-hops-bad

# ALL CHECKS
# Every check runs, whatever the ones before it gave, and the summary lists each verdict.
# Files named in CHECK_KEEP are taken as they are, so that the checks can run on stages
# that are not remade (make check-all CHECK_KEEP="build/tcu_slice/place/place.odb ...").
CHECK_KEEP ?=
CHECK_MAKE  = $(MAKE) --no-print-directory $(foreach file,$(CHECK_KEEP),-o $(file))

check-all:
	@mkdir -p $(CHECKS)
	@status=0; for check in $(OWN_CHECKS); do \
	  if $(CHECK_MAKE) $$check > $(CHECKS)/$$check.log 2>&1; then echo "pass $$check"; \
	  else echo "FAIL $$check, see $(CHECKS)/$$check.log"; status=1; fi; \
	done; exit $$status

check-bad:
	@mkdir -p $(CHECKS)
	@status=0; for check in $(BAD_CHECKS); do \
	  if $(CHECK_MAKE) $$check > $(CHECKS)/$$check.log 2>&1; then echo "pass $$check"; \
	  else echo "FAIL $$check, see $(CHECKS)/$$check.log"; status=1; fi; \
	done; exit $$status

# CONFIGURATIONS
# The sign-off configuration of each level whose budgets and drop the checks read. The
# ECO databases are checked with their own (make check-all-eco).
CHECK_SLICE_NAME ?= tcu_slice
CHECK_TOP_NAME   ?= tcu_top

# The period of the configurations' grade, which the constraints read in the checks
CHECK_PERIOD ?= 943

# LEVELS UNDER CHECK
# The build folders of both levels and the slice views that the top was built on. They
# are named apart from SLICE and TOP, because the stage rules are written with those, and
# setting them to the ECO folders would give the ECO databases a second set of rules.
CHECK_SLICE       ?= $(SLICE)
CHECK_TOP         ?= $(TOP)
CHECK_SLICE_VIEWS ?= $(SLICE_VIEWS)

# STAGE UNDER CHECK
# Each level is checked at its latest stage that has a database. Extracted parasitics are
# used once both levels are final, and placement estimates until then.
latest_stage = $(firstword $(foreach stage,$(CHECK_STAGES),$(if $(wildcard $(1)/$(stage)/$(stage).odb),$(stage))) place)

SLICE_CHECK_STAGE := $(call latest_stage,$(CHECK_SLICE))
TOP_CHECK_STAGE   := $(call latest_stage,$(CHECK_TOP))
SLICE_CHECK_ODB   := $(CHECK_SLICE)/$(SLICE_CHECK_STAGE)/$(SLICE_CHECK_STAGE).odb
TOP_CHECK_ODB     := $(CHECK_TOP)/$(TOP_CHECK_STAGE)/$(TOP_CHECK_STAGE).odb
CHECK_EXTRACTED   := $(and $(filter final,$(SLICE_CHECK_STAGE)),$(filter final,$(TOP_CHECK_STAGE)))
CHECK_PARASITICS  := $(if $(CHECK_EXTRACTED),extracted,placement)
CHECK_TREE        := $(if $(filter place,$(SLICE_CHECK_STAGE) $(TOP_CHECK_STAGE)),0,1)
SLICE_CHECK_SPEF  := $(if $(CHECK_EXTRACTED),$(CHECK_SLICE)/final/final.spef,$(CHECKS)/tcu_slice/estimate.spef)
TOP_CHECK_SPEF    := $(if $(CHECK_EXTRACTED),$(CHECK_TOP)/final/final.spef,$(CHECKS)/tcu_top/estimate.spef)

# LEVEL NETLISTS AND ESTIMATES
$(CHECKS)/tcu_slice/source.sha256: $(SLICE_CHECK_ODB) FORCE
	$(call stamp,$(SLICE_CHECK_ODB) checks/level_views.tcl,$(SLICE_CHECK_ODB) $(CHECK_PARASITICS))

$(CHECKS)/tcu_top/source.sha256: $(TOP_CHECK_ODB) FORCE
	$(call stamp,$(TOP_CHECK_ODB) checks/level_views.tcl,$(TOP_CHECK_ODB) $(CHECK_PARASITICS))

$(CHECKS)/tcu_slice/netlist.v: $(CHECKS)/tcu_slice/source.sha256
	IN_ODB=$(SLICE_CHECK_ODB) OUT_DIR=$(@D) ESTIMATE=$(if $(CHECK_EXTRACTED),0,1) \
	  $(call pnr_script,checks/level_views.tcl) > $(@D)/views.log 2>&1 || { tail -20 $(@D)/views.log; exit 1; }

$(CHECKS)/tcu_top/netlist.v: $(CHECKS)/tcu_top/source.sha256
	IN_ODB=$(TOP_CHECK_ODB) OUT_DIR=$(@D) ESTIMATE=$(if $(CHECK_EXTRACTED),0,1) \
	  $(call pnr_script,checks/level_views.tcl) > $(@D)/views.log 2>&1 || { tail -20 $(@D)/views.log; exit 1; }

$(CHECKS)/%/estimate.spef: $(CHECKS)/%/netlist.v
	@test -s $@ || { echo "no placement estimate in $@"; exit 1; }

# $(call expect_fail,CHECK,LOG,EXPECT_FILE) follows a command that set status and wrote LOG
expect_fail = cat $(2); \
  if [ $$status -eq 0 ]; then echo "$(1) passed a bad input"; exit 1; fi; \
  while read -r miss; do \
    grep -qF -- "$$miss" $(2) || { echo "$(1) did not report: $$miss"; exit 1; }; \
  done < $(3); echo "$(1) rejects the bad input as expected"

# SCAN SHIFT
# The kit has cell models in RVT only. The LVT and SLVT copies are the same models under
# their own names, without the primitives, which the RVT copy already defines.
CHECK_CELLS  := $(CHECKS)/cells/asap7_cells.v
CELL_MODELS  := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
SRAM_MODELS  := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv

$(CHECK_CELLS): $(CELL_MODELS)
	@mkdir -p $(@D)
	cat $(CELL_MODELS) > $@.new
	for vt in L SL; do sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e '/^primitive/,/^endprimitive/d' $(CELL_MODELS) >> $@.new; done
	mv $@.new $@

# Raw resets held low on the device under test
SCAN_RESETS  := core_rst_n ring_rst_n

# $(call scan_check,TOP,CHAINS,WORK_DIR,NETLISTS,BLOCKS)
define scan_check
	@mkdir -p $(3)
	$(PYTHON) checks/scan_shift.py $(foreach netlist,$(4),--netlist $(netlist)) $(foreach block,$(5),--block $(block)) \
	  --top $(1) --chains $(2) $(foreach reset,$(SCAN_RESETS),--reset $(reset)) \
	  --testbench $(3)/scan_shift_tb.sv --lengths $(3)/chains.txt > $(3)/trace.log \
	  || { cat $(3)/trace.log; exit 1; }
	$(call scan_simulate,$(3),$(CHECK_CELLS) $(SRAM_MODELS) $(4))
	@grep -E "^(chain|SCAN)" $(3)/sim.log
	@grep -q "SCAN SHIFT PASS" $(3)/sim.log && ! grep -q "^MISS" $(3)/sim.log
endef

check-scan-slice: $(CHECKS)/tcu_slice/netlist.v $(CHECK_CELLS)
	@echo "tcu_slice at $(SLICE_CHECK_STAGE)"
	$(call scan_check,tcu_slice,5,$(CHECKS)/scan_slice,$(CHECKS)/tcu_slice/netlist.v)

check-scan-top: $(CHECKS)/tcu_slice/netlist.v $(CHECKS)/tcu_top/netlist.v $(CHECK_CELLS)
	@echo "tcu_top at $(TOP_CHECK_STAGE), tcu_slice at $(SLICE_CHECK_STAGE)"
	$(call scan_check,tcu_top,24,$(CHECKS)/scan_top,$(CHECKS)/tcu_slice/netlist.v $(CHECKS)/tcu_top/netlist.v,tcu_slice:5)

# One chain has a flop whose scan enable is tied low, and another netlist has a scan
# flop on no chain.
check-scan-bad: $(CHECK_CELLS)
	@mkdir -p $(CHECKS)/bad/scan $(CHECKS)/bad/scan_orphan
	@status=0; ( $(PYTHON) checks/scan_shift.py --netlist tests/cases/check_scan_bad.v --top scan_bad --chains 2 \
	    --testbench $(CHECKS)/bad/scan/scan_shift_tb.sv --lengths $(CHECKS)/bad/scan/chains.txt \
	  && $(call scan_simulate,$(CHECKS)/bad/scan,$(CHECK_CELLS) tests/cases/check_scan_bad.v) ) \
	  > $(CHECKS)/bad/scan.log 2>&1 || status=$$?; \
	  cat $(CHECKS)/bad/scan/sim.log >> $(CHECKS)/bad/scan.log; \
	  $(call expect_fail,the scan shift check,$(CHECKS)/bad/scan.log,tests/cases/check_scan_bad.expect)
	@status=0; $(PYTHON) checks/scan_shift.py --netlist tests/cases/check_scan_orphan_bad.v --top scan_orphan_bad \
	    --chains 1 --testbench $(CHECKS)/bad/scan_orphan/scan_shift_tb.sv --lengths $(CHECKS)/bad/scan_orphan/chains.txt \
	  > $(CHECKS)/bad/scan_orphan.log 2>&1 || status=$$?; \
	  $(call expect_fail,the scan chain trace,$(CHECKS)/bad/scan_orphan.log,tests/cases/check_scan_orphan_bad.expect)

# Every pin on test_mode is tied low in a copy of the slice under check, which cuts the
# test_mode term of both reset synchronizers and of nothing else. The uncut netlist must
# pass, and the copy must still shift but fail at the capture.
SCAN_CUT := $(CHECKS)/bad/scan_test_mode

check-scan-test-mode-bad: $(CHECKS)/tcu_slice/netlist.v $(CHECK_CELLS)
	@echo "tcu_slice at $(SLICE_CHECK_STAGE)"
	$(call scan_check,tcu_slice,5,$(SCAN_CUT)/uncut,$<)
	@rm -rf $(SCAN_CUT)/cut; mkdir -p $(SCAN_CUT)/cut
	sed "s/\.\([A-Za-z0-9_]*\)(test_mode)/.\1(1'b0)/g" $< > $(SCAN_CUT)/cut/netlist.v
	@! cmp -s $< $(SCAN_CUT)/cut/netlist.v || { echo "no pin on test_mode in $<"; exit 1; }
	@status=0; ( $(PYTHON) checks/scan_shift.py --netlist $(SCAN_CUT)/cut/netlist.v --top tcu_slice --chains 5 \
	    $(foreach reset,$(SCAN_RESETS),--reset $(reset)) --testbench $(SCAN_CUT)/cut/scan_shift_tb.sv \
	    --lengths $(SCAN_CUT)/cut/chains.txt \
	  && $(call scan_simulate,$(SCAN_CUT)/cut,$(CHECK_CELLS) $(SRAM_MODELS) $(SCAN_CUT)/cut/netlist.v) ) \
	  > $(SCAN_CUT)/cut.log 2>&1 || status=$$?; \
	  grep -E "^(MISS|ERROR)" $(SCAN_CUT)/cut/sim.log >> $(SCAN_CUT)/cut.log; \
	  $(call expect_fail,the scan shift check,$(SCAN_CUT)/cut.log,tests/cases/check_scan_test_mode_bad.expect)

# THRESHOLD VOLTAGE
check-vt: $(SLICE_CHECK_ODB) $(TOP_CHECK_ODB)
	$(PYTHON) checks/vt_share.py --slice $(basename $(SLICE_CHECK_ODB)).def --top $(basename $(TOP_CHECK_ODB)).def

check-vt-bad:
	@mkdir -p $(CHECKS)/bad
	@status=0; $(PYTHON) checks/vt_share.py --slice tests/cases/check_vt_bad.def --top tests/cases/check_vt_bad.def \
	  > $(CHECKS)/bad/vt.log 2>&1 || status=$$?; \
	  $(call expect_fail,the SLVT check,$(CHECKS)/bad/vt.log,tests/cases/check_vt_bad.expect)

# SRAM CLOCK LEAD
# Each bank's lead on the slice's final layout, with its extraction, against the band at
# FF and at SS (TAMPERE-TCU timing plan, section Clocks).
# $(call lead_check,ODB,PARASITICS,OUT_DIR,EDITS)
lead_check = mkdir -p $(3); status=0; for corner in SS FF; do \
    CORNER=$$corner IN_ODB=$(1) SDC=$(SLICE_SDC) PARASITICS=$(2) OUT_DIR=$(3) LEAD_CHECK=1 $(LEAD_BAND) \
      $(if $(4),CLOCK_EDITS=$(4)) $(call pnr_script,flow/scripts/report_clock.tcl) > $(3)/report_$$corner.log 2>&1 \
      || status=1; \
    grep -h " sram " $(3)/clock_$$corner.rpt 2>/dev/null || tail -5 $(3)/report_$$corner.log; \
    grep -h "hold-repair cells" $(3)/clock_$$corner.rpt 2>/dev/null || status=1; \
  done

check-lead: $(CHECK_SLICE)/final/final.odb
	@echo "$(CHECK_SLICE_NAME) at final, extracted"
	@$(call lead_check,$(CHECK_SLICE)/final/final.odb,$(CHECK_SLICE)/final/final.spef,$(CHECKS)/lead); exit $$status

# One macro's clock pin moves onto a leaf of its own input flops, and another onto the
# root buffer's net. The bad case runs on the clock tree stage, which CI builds.
check-lead-bad: $(SLICE)/cts/cts.odb
	@mkdir -p $(CHECKS)/bad
	@status=0; ( $(call lead_check,$(SLICE)/cts/cts.odb,placement,$(CHECKS)/bad/lead,tests/cases/check_lead_bad.tcl); \
	  exit $$status ) > $(CHECKS)/bad/lead.log 2>&1 || status=$$?; \
	  $(call expect_fail,the SRAM clock lead check,$(CHECKS)/bad/lead.log,tests/cases/check_lead_bad.expect)

# FLAT TIMING
# Each mode and corner is timed in a session of its own. The top's constraints drive the
# flat design, and the other files are searched for a clock-path slew limit.
FLAT_INPUTS = $(CHECKS)/tcu_slice/netlist.v $(CHECKS)/tcu_top/netlist.v $(SLICE_CHECK_SPEF) $(TOP_CHECK_SPEF)
FLAT_ENV    = CORE_CLK_PERIOD=$(CHECK_PERIOD) SLICE_NETLIST=$(CHECKS)/tcu_slice/netlist.v TOP_NETLIST=$(CHECKS)/tcu_top/netlist.v \
  SLICE_SPEF=$(SLICE_CHECK_SPEF) TOP_SPEF=$(TOP_CHECK_SPEF) CLOCK_TREE=$(CHECK_TREE) PARASITICS=$(CHECK_PARASITICS) \
  LEVEL_SDCS='constraints/tcu_top_shift.sdc constraints/tcu_slice_func.sdc constraints/tcu_slice_shift.sdc'
BAD_FLAT_ENV = SLICE_NETLIST=tests/cases/check_flat_bad_slice.v TOP_NETLIST=tests/cases/check_flat_bad_top.v \
  SLICE_SPEF=tests/cases/check_flat_bad_slice.spef TOP_SPEF=tests/cases/check_flat_bad_top.spef CLOCK_TREE=1 \
  PARASITICS=hand-written SDC=tests/cases/check_flat_bad.sdc LEVEL_SDCS=

# $(call flat_session,SCRIPT,ENV,MODE,CORNER,OUT_DIR,LOG)
flat_session = $(2) MODE=$(3) CORNER=$(4) OUT_DIR=$(5) $(call pnr_script,checks/$(1)) > $(6) 2>&1

check-clock: $(FLAT_INPUTS)
	@mkdir -p $(CHECKS)/flat
	@echo "tcu_top at $(TOP_CHECK_STAGE), tcu_slice at $(SLICE_CHECK_STAGE), parasitics $(CHECK_PARASITICS)"
	@status=0; for mode in func shift; do for corner in SS FF; do \
	  rm -f $(CHECKS)/flat/clock_$${mode}_$$corner.rpt; \
	  $(call flat_session,clock_insertion.tcl,$(FLAT_ENV) SDC=constraints/tcu_top_$$mode.sdc,$$mode,$$corner,$(CHECKS)/flat,$(CHECKS)/flat/clock_$${mode}_$$corner.log) \
	    || status=1; \
	  cat $(CHECKS)/flat/clock_$${mode}_$$corner.rpt 2>/dev/null || tail -20 $(CHECKS)/flat/clock_$${mode}_$$corner.log; \
	done; done; exit $$status

check-flat-timing: $(FLAT_INPUTS)
	@mkdir -p $(CHECKS)/flat
	@echo "tcu_top at $(TOP_CHECK_STAGE), tcu_slice at $(SLICE_CHECK_STAGE), parasitics $(CHECK_PARASITICS)"
	@status=0; for mode in func shift; do for corner in SS FF; do \
	  rm -f $(CHECKS)/flat/timing_$${mode}_$$corner.rpt; \
	  $(call flat_session,flat_timing.tcl,$(FLAT_ENV) SDC=constraints/tcu_top_$$mode.sdc,$$mode,$$corner,$(CHECKS)/flat,$(CHECKS)/flat/timing_$${mode}_$$corner.log) \
	    || status=1; \
	  cat $(CHECKS)/flat/timing_$${mode}_$$corner.rpt 2>/dev/null || tail -20 $(CHECKS)/flat/timing_$${mode}_$$corner.log; \
	done; done; exit $$status

# SCAN PORT HOPS
# The first and last hop of every chain in shift at SS and FF, each level on its own
# parasitics, the top with the slice views it was built on.
# $(call scan_hops,LEVEL,NETLIST,SPEF,SDC,MACROS,CORNER,OUT_DIR)
scan_hops = mkdir -p $(7); CORE_CLK_PERIOD=$(CHECK_PERIOD) CORNER=$(6) LEVEL=$(1) NETLIST=$(2) SPEF=$(3) SDC=$(4) \
  LIBERTY_MACROS='$(5)' OUT_REPORT=$(7)/scan_hops_$(1)_$(6).rpt $(call pnr_script,checks/scan_hops.tcl) \
  > $(7)/scan_hops_$(1)_$(6).log 2>&1

check-scan-hops: $(FLAT_INPUTS)
	@echo "tcu_top at $(TOP_CHECK_STAGE), tcu_slice at $(SLICE_CHECK_STAGE), parasitics $(CHECK_PARASITICS)"
	@status=0; for corner in SS FF; do \
	  $(call scan_hops,tcu_slice,$(CHECKS)/tcu_slice/netlist.v,$(SLICE_CHECK_SPEF),constraints/tcu_slice_shift.sdc,srams,$$corner,$(CHECKS)/scan_hops) \
	    || status=1; tail -1 $(CHECKS)/scan_hops/scan_hops_tcu_slice_$$corner.rpt 2>/dev/null || tail -20 $(CHECKS)/scan_hops/scan_hops_tcu_slice_$$corner.log; \
	  $(call scan_hops,tcu_top,$(CHECKS)/tcu_top/netlist.v,$(TOP_CHECK_SPEF),constraints/tcu_top_shift.sdc,$(abspath $(CHECK_SLICE_VIEWS))/tcu_slice_CORNER.lib,$$corner,$(CHECKS)/scan_hops) \
	    || status=1; tail -1 $(CHECKS)/scan_hops/scan_hops_tcu_top_$$corner.rpt 2>/dev/null || tail -20 $(CHECKS)/scan_hops/scan_hops_tcu_top_$$corner.log; \
	done; exit $$status

# The bad design's chain with scan_en free: its first register takes scan_in with no buffer.
check-scan-hops-bad:
	@status=0; $(call scan_hops,tcu_slice,tests/cases/check_flat_shift_bad_slice.v,tests/cases/check_flat_shift_bad_slice.spef,tests/cases/check_scan_hops_bad.sdc,srams,SS,$(CHECKS)/bad/scan_hops) \
	  || status=$$?; $(call expect_fail,the scan port hop check,$(CHECKS)/bad/scan_hops/scan_hops_tcu_slice_SS.log,tests/cases/check_scan_hops_bad.expect)

# SLICE PORT BUDGETS
check-budgets: $(FLAT_INPUTS)
	@mkdir -p $(CHECKS)/flat
	@echo "tcu_top at $(TOP_CHECK_STAGE), tcu_slice at $(SLICE_CHECK_STAGE), parasitics $(CHECK_PARASITICS)"
	@for mode in func shift; do for corner in SS FF; do \
	  rm -f $(CHECKS)/flat/ports_$${mode}_$$corner.tsv; \
	  $(call flat_session,port_budgets.tcl,$(FLAT_ENV) SDC=constraints/tcu_top_$$mode.sdc,$$mode,$$corner,$(CHECKS)/flat,$(CHECKS)/flat/ports_$${mode}_$$corner.log) \
	    || { tail -20 $(CHECKS)/flat/ports_$${mode}_$$corner.log; exit 1; }; \
	done; done
	$(PYTHON) checks/port_budgets.py --config signoff/$(CHECK_SLICE_NAME).toml \
	  $(foreach mode,func shift,$(foreach corner,SS FF,$(mode)=$(CHECKS)/flat/ports_$(mode)_$(corner).tsv))

# A slice clock branch of twelve delay cells, a top path of twenty into every slice, and a
# clock gate that drives a heavy net.
check-clock-bad:
	@mkdir -p $(CHECKS)/bad/flat
	@status=0; $(call flat_session,clock_insertion.tcl,$(BAD_FLAT_ENV),func,SS,$(CHECKS)/bad/flat,$(CHECKS)/bad/clock.log) \
	  || status=$$?; $(call expect_fail,the clock insertion check,$(CHECKS)/bad/clock.log,tests/cases/check_clock_bad.expect)

# A second bad design in shift: a chain whose first and last registers sit behind a clock
# gate with its functional enable tied low, and constraints that hold scan_en at 0.
BAD_SHIFT_ENV = SLICE_NETLIST=tests/cases/check_flat_shift_bad_slice.v TOP_NETLIST=tests/cases/check_flat_shift_bad_top.v \
  SLICE_SPEF=tests/cases/check_flat_shift_bad_slice.spef TOP_SPEF=tests/cases/check_flat_shift_bad_top.spef CLOCK_TREE=1 \
  PARASITICS=hand-written SDC=tests/cases/check_flat_shift_bad.sdc LEVEL_SDCS=

check-flat-timing-bad:
	@mkdir -p $(CHECKS)/bad/flat $(CHECKS)/bad/flat_shift
	@status=0; $(call flat_session,flat_timing.tcl,$(BAD_FLAT_ENV),func,SS,$(CHECKS)/bad/flat,$(CHECKS)/bad/flat_timing.log) \
	  || status=$$?; $(call expect_fail,the flat timing check,$(CHECKS)/bad/flat_timing.log,tests/cases/check_flat_timing_bad.expect)
	@status=0; $(call flat_session,flat_timing.tcl,$(BAD_SHIFT_ENV),shift,SS,$(CHECKS)/bad/flat_shift,$(CHECKS)/bad/flat_timing_shift.log) \
	  || status=$$?; $(call expect_fail,the flat timing check,$(CHECKS)/bad/flat_timing_shift.log,tests/cases/check_flat_timing_shift_bad.expect)

check-budgets-bad:
	@mkdir -p $(CHECKS)/bad/flat
	@status=0; ( $(call flat_session,port_budgets.tcl,$(BAD_FLAT_ENV),func,SS,$(CHECKS)/bad/flat,$(CHECKS)/bad/flat/ports.log) \
	  && $(PYTHON) checks/port_budgets.py --config signoff/tcu_slice.toml func=$(CHECKS)/bad/flat/ports_func_SS.tsv ) \
	  > $(CHECKS)/bad/budgets.log 2>&1 || status=$$?; \
	  $(call expect_fail,the port budget check,$(CHECKS)/bad/budgets.log,tests/cases/check_budgets_bad.expect)

# STACKED SLICES
CELL_LEFS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

check-channel: $(TOP_CHECK_ODB) $(CHECK_SLICE_VIEWS)/tcu_slice.lef
	$(PYTHON) checks/channel.py --def $(basename $(TOP_CHECK_ODB)).def $(foreach lef,$(CELL_LEFS) $(CHECK_SLICE_VIEWS)/tcu_slice.lef,--lef $(lef))

check-channel-bad:
	@mkdir -p $(CHECKS)/bad
	@status=0; $(PYTHON) checks/channel.py --def tests/cases/check_channel_bad.def \
	  $(foreach lef,$(CELL_LEFS) tests/cases/check_channel_bad.lef,--lef $(lef)) > $(CHECKS)/bad/channel.log 2>&1 || status=$$?; \
	  $(call expect_fail,the channel check,$(CHECKS)/bad/channel.log,tests/cases/check_channel_bad.expect)

# IR DROP OF BOTH LEVELS
# The reports come from whole sign-off runs, which this target does not start.
check-ir:
	$(PYTHON) checks/ir_share.py --slice $(BUILD)/signoff/$(CHECK_SLICE_NAME)/report.json \
	  --top $(BUILD)/signoff/$(CHECK_TOP_NAME)/report.json

check-ir-bad:
	@mkdir -p $(CHECKS)/bad
	@status=0; $(PYTHON) checks/ir_share.py --slice tests/cases/check_ir_bad_slice.json --top tests/cases/check_ir_bad_top.json \
	  > $(CHECKS)/bad/ir.log 2>&1 || status=$$?; \
	  $(call expect_fail,the IR drop check,$(CHECKS)/bad/ir.log,tests/cases/check_ir_bad.expect)

# BUMP FEED POINTS
# The power sources of the top's sign-off configurations must be the points that
# bump_sources.py derives from the die of the flow configuration, and each of them must
# lie on an M9 strap of its own net in the top's layout. In CI the layout is the placed
# top of ci-top.
BUMP_CONFIG := flow/tcu_top/config.mk
BUMP_TOMLS  := signoff/tcu_top.toml signoff/tcu_top-eco.toml signoff/tcu_top-1200.toml

# $(call bump_check,CONFIG,DEF,WORK_DIR)
bump_check = mkdir -p $(3); status=0; \
  $(PYTHON) flow/tcu_top/bump_sources.py --config $(1) --check $(2) || status=1; \
  $(PYTHON) flow/tcu_top/bump_sources.py --config $(1) > $(3)/sources.toml; \
  for toml in $(BUMP_TOMLS); do \
    awk '/^sources\.VDD = \[/ { on = 1 } on { print } on && /^\]$$/ { if (++closed == 2) exit }' $$toml \
      | cmp -s - $(3)/sources.toml || { echo "$$toml: the power sources differ from the die of $(1)"; status=1; }; \
  done

check-bump: $(TOP_CHECK_ODB)
	@$(call bump_check,$(BUMP_CONFIG),$(basename $(TOP_CHECK_ODB)).def,$(CHECKS)/bump); exit $$status

.PHONY: check-bump-ci
test: check-bump-ci
check-bump-ci: ci-top
	@$(call bump_check,$(BUMP_CONFIG),$(BUILD)/ci/tcu_top/place/place.def,$(BUILD)/ci/bump); exit $$status

# The die of the bad configuration is 10 um wider than the one whose M9 straps the DEF holds.
check-bump-bad:
	@mkdir -p $(CHECKS)/bad
	@status=0; ( $(call bump_check,tests/cases/check_bump_bad.mk,tests/cases/check_bump_bad.def,$(CHECKS)/bad/bump); \
	  exit $$status ) > $(CHECKS)/bad/bump.log 2>&1 || status=$$?; \
	  $(call expect_fail,the bump feed check,$(CHECKS)/bad/bump.log,tests/cases/check_bump_bad.expect)

# HAND-OFF SDC
# The SDC of a small design of both clocks is resolved and must pass. Three copies of the
# resolved SDC then carry one fault each: a line that sources the sign-off procedures, a
# reference pin that matches nothing, and one input delay 10 ps longer. A fourth case
# gives OpenROAD's reading of the original a reference register 3 ps later than the
# resolved one at every corner, which is no neighbour, and a fifth a reference without
# an arrival.
SDC_BAD     := $(CHECKS)/bad/handoff_sdc
SDC_BAD_ENV  = $(call sdc_env,tcu_slice,tests/cases/check_handoff_sdc.v,,)

# $(call sdc_bad_case,CASE,SED_SCRIPT)
sdc_bad_case = mkdir -p $(SDC_BAD)/$(1); sed $(2) $(SDC_BAD)/good.sdc > $(SDC_BAD)/$(1)/resolved.sdc; \
  $(call read_back_resolved,$(SDC_BAD_ENV),$(SDC_BAD)/$(1)/resolved.sdc,$(SDC_BAD)/$(1)); \
  status=0; $(call check_sdc,$(SDC_BAD)/$(1)/resolved.sdc,$(SDC_BAD)/good,$(SDC_BAD)/$(1)) \
    > $(SDC_BAD)/$(1).log 2>&1 || status=$$?; \
  $(call expect_fail,the hand-off SDC check ($(1)),$(SDC_BAD)/$(1).log,tests/cases/check_handoff_sdc_$(1).expect)

# $(call sdc_figures_case,CASE,AWK_PROGRAM) rewrites OpenROAD's figures for the original
sdc_figures_case = rm -rf $(SDC_BAD)/$(1); cp -r $(SDC_BAD)/good $(SDC_BAD)/$(1); \
  awk $(2) $(SDC_BAD)/good/open_original.figures > $(SDC_BAD)/$(1)/open_original.figures; \
  status=0; $(call check_sdc,$(SDC_BAD)/good/resolved.sdc,$(SDC_BAD)/$(1),$(SDC_BAD)/good) \
    > $(SDC_BAD)/$(1).log 2>&1 || status=$$?; \
  $(call expect_fail,the hand-off SDC check ($(1)),$(SDC_BAD)/$(1).log,tests/cases/check_handoff_sdc_$(1).expect)
SDC_FAR_NEIGHBOUR = '$$2 == "reference:core_clk" { split($$4, t, "/"); $$4 = sprintf("%.4f/%.4f", t[1] + 3, t[2] + 3) } { print }'
SDC_NO_ARRIVAL    = '$$2 == "reference:core_clk" { $$4 = "none" } { print }'

check-handoff-sdc-bad:
	@rm -rf $(SDC_BAD)
	@mkdir -p $(SDC_BAD)
	@$(call handoff_sdc,tcu_slice,tests/cases/check_handoff_sdc.sdc,tests/cases/check_handoff_sdc.v,,,$(SDC_BAD)/good.sdc,$(SDC_BAD)/good)
	@$(call sdc_bad_case,sourced,'/^set_propagated_clock/a source $(SIGNOFF_HOME)/sdc.tcl')
	@$(call sdc_bad_case,renamed_pin,'s/capture_reg\[1\]/capture_reg[7]/')
	@$(call sdc_bad_case,longer_delay,'s/-max 480 /-max 490 /')
	@$(call sdc_figures_case,far_neighbour,$(SDC_FAR_NEIGHBOUR))
	@$(call sdc_figures_case,no_arrival,$(SDC_NO_ARRIVAL))

# STREAM REGISTER SLICE
# The top's RTL runs the bench's drain test, whose stalls fill the register slice, from a
# copy of rtl/. Each bad copy plants one fault in the slice with a sed script from
# tests/cases/ and must fail on the slice's own assertions, and the unmodified copy must
# pass with none failing. A failed assertion is named by the comment line above it.
STREAM_BAD   := $(CHECKS)/bad/stream_slice
STREAM_TB    ?= tb
STREAM_ARGS  := +test=drain +seed=1 +period_ns=0.943
STREAM_RTL    = $(call design_files,tcu_top) rtl/models/ICGx2_ASAP7_75t_L.sv
STREAM_BENCH  = $(patsubst tb/%,$(STREAM_TB)/%,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/tcu_top.json'))['bench']['files']))"))

# $(call stream_case,CASE,SED_SCRIPT) runs the copy of CASE and writes CASE.log
stream_case = rm -rf $(STREAM_BAD)/$(1); mkdir -p $(STREAM_BAD)/$(1); cp -r rtl $(STREAM_BAD)/$(1)/; \
  $(if $(2),sed -f $(2) rtl/tcu_drain_engine.sv > $(STREAM_BAD)/$(1)/rtl/tcu_drain_engine.sv; \
    ! cmp -s rtl/tcu_drain_engine.sv $(STREAM_BAD)/$(1)/rtl/tcu_drain_engine.sv || { echo "$(2) plants nothing"; exit 1; };) \
  $(call assert_run,$(STREAM_BAD)/$(1),$(patsubst rtl/%,$(STREAM_BAD)/$(1)/rtl/%,$(STREAM_RTL)) $(STREAM_BENCH),$(STREAM_TB),$(STREAM_ARGS)); \
  { { diff rtl/tcu_drain_engine.sv $(STREAM_BAD)/$(1)/rtl/tcu_drain_engine.sv || true; } | sed -n 's/^> */planted: /p'; \
    echo "simulator exit $$status, see $(STREAM_BAD)/$(1)/run.log"; \
    while IFS=: read -r file line; do \
      echo "assertion failed in $$(basename $$file): $$(sed -n "$$((line - 1))s/^ *\/\/ *//p" $$file) (line $$line)"; \
    done < $(STREAM_BAD)/$(1)/asserts.txt; } > $(STREAM_BAD)/$(1).log

.PHONY: check-stream-slice-bad
check-stream-slice-bad:
	@$(call stream_case,good,); cat $(STREAM_BAD)/good.log; \
	  if [ $$status -ne 0 ] || [ -s $(STREAM_BAD)/good/asserts.txt ]; then echo "the unmodified copy fails"; exit 1; fi; \
	  echo "the unmodified copy passes with no assertion failing"
	@$(call stream_case,full,tests/cases/stream_slice_full.sed); \
	  $(call expect_fail,the stream slice's assertion run (full),$(STREAM_BAD)/full.log,tests/cases/stream_slice_full.expect)
	@$(call stream_case,valid,tests/cases/stream_slice_valid.sed); \
	  $(call expect_fail,the stream slice's assertion run (valid),$(STREAM_BAD)/valid.log,tests/cases/stream_slice_valid.expect)
	@$(call stream_case,order,tests/cases/stream_slice_order.sed); \
	  $(call expect_fail,the stream slice's assertion run (order),$(STREAM_BAD)/order.log,tests/cases/stream_slice_order.expect)

# CORE RESET SYNCHRONIZER
# The slice reset bench must pass on the design at both grades' periods and two more, and
# fail in every run on a copy of the slice whose core reset synchronizer has its first
# stage stuck released. The faulty synchronizer is a module of its own, because the ring
# synchronizer and both of the top's share the design's.
RESET_SYNC_BAD     := $(CHECKS)/bad/reset_sync
RESET_SYNC_PERIODS := 0.943 0.833 1.000 0.800
RESET_SYNC_SEEDS   := 1 2 3
RESET_SYNC_BENCH   := rtl/models/ICGx2_ASAP7_75t_L.sv $(SRAM_MODELS) tb/tcu_slice_reset_tb.sv
RESET_SYNC_FAULTY  := $(filter-out rtl/tcu_slice.sv,$(call design_files,tcu_slice)) \
  $(RESET_SYNC_BAD)/tcu_reset_sync_stuck.sv $(RESET_SYNC_BAD)/tcu_slice.sv

check-reset-sync-bad:
	@rm -rf $(RESET_SYNC_BAD); mkdir -p $(RESET_SYNC_BAD)
	@for period in $(RESET_SYNC_PERIODS); do for seed in $(RESET_SYNC_SEEDS); do \
	  log=$(RESET_SYNC_BAD)/good_$${period}_$$seed.log; \
	  $(call bench_simulate,$$log,$(call design_files,tcu_slice) $(RESET_SYNC_BENCH),tcu_slice_reset_tb,+seed=$$seed +period_ns=$$period) \
	    || { tail -20 $$log; echo "the slice reset bench fails on the design at $$period ns, seed $$seed"; exit 1; }; \
	  grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log \
	    || { tail -20 $$log; echo "no BENCH PASS at $$period ns, seed $$seed"; exit 1; }; \
	  echo "pass on the design at $$period ns, seed $$seed"; \
	done; done
	sed -e 's/^module tcu_reset_sync (/module tcu_reset_sync_stuck (/' -e "s/first_stage  <= 1'b0;/first_stage  <= 1'b1;/" \
	  rtl/tcu_reset_sync.sv > $(RESET_SYNC_BAD)/tcu_reset_sync_stuck.sv
	sed 's/^  tcu_reset_sync u_core_reset_sync (/  tcu_reset_sync_stuck u_core_reset_sync (/' rtl/tcu_slice.sv \
	  > $(RESET_SYNC_BAD)/tcu_slice.sv
	@[ $$(diff rtl/tcu_reset_sync.sv $(RESET_SYNC_BAD)/tcu_reset_sync_stuck.sv | grep -c '^>') -eq 2 ] \
	  || { echo "the synchronizer's module line or first stage reset was not found"; exit 1; }
	@[ $$(diff rtl/tcu_slice.sv $(RESET_SYNC_BAD)/tcu_slice.sv | grep -c '^>') -eq 1 ] \
	  || { echo "no u_core_reset_sync in rtl/tcu_slice.sv"; exit 1; }
	@for seed in $(RESET_SYNC_SEEDS); do \
	  log=$(RESET_SYNC_BAD)/stuck_$$seed.log; status=0; \
	  $(call bench_simulate,$$log,$(RESET_SYNC_FAULTY) $(RESET_SYNC_BENCH),tcu_slice_reset_tb,+seed=$$seed +period_ns=0.943) \
	    || status=$$?; \
	  $(call expect_fail,the slice reset bench (seed $$seed),$$log,tests/cases/check_reset_sync_bad.expect); \
	done

# SLICE RESET BENCH ON RTL AND NETLISTS
# Sign-off runs the slice reset bench (an [[extra_bench]] of each slice configuration) in
# coverage and mutants only. This check runs it as sign-off's gate-level check runs the
# main bench: on each slice configuration's RTL from an unknown start and on its routed
# netlist from an unknown start, from three random two-state starts of the slice and from
# all ones, with every seed of the configuration's [[extra_bench]], at both grades'
# periods. The exclude filter ECO, which has no 833 ps configuration, runs at both too.
RESET_BENCH            := $(BUILD)/reset-bench
RESET_BENCH_BAD        := $(CHECKS)/bad/reset_bench
RESET_BENCH_RUNS       := tcu_slice:0.943 tcu_slice-1200:0.833 tcu_slice-eco:0.943 tcu_slice-eco:0.833 \
                          tcu_slice-metal:0.943 tcu_slice-metal-1200:0.833
RESET_BENCH_RTL_MODELS := rtl/models/ICGx2_ASAP7_75t_L.sv
RESET_BENCH_NEEDS       = $(SLICE)/final/final.odb $(SLICE_ECO)/final/final.odb $(SLICE_METAL)/final/final.odb \
                          $(ECO)/sources.done $(METAL)/sources.done $(CHECK_CELLS)

# $(call reset_bench_runs,DIR,PLAN_ARGS) lists the runs in DIR/runs.txt, makes each, and
# sums them up in DIR/summary.txt; it sets status, which is 0 only if every run passed.
reset_bench_runs = rm -rf $(1); mkdir -p $(1); status=0; \
  if $(PYTHON) -B checks/extra_bench.py plan --bench tcu_slice_reset_tb --cells $(CHECK_CELLS) \
      $(foreach model,$(RESET_BENCH_RTL_MODELS),--rtl-models $(model)) $(2) > $(1)/runs.txt 2> $(1)/summary.txt; then \
    while read -r log period start plusarg files; do \
      code=0; $(call start_simulate,$(1)/$$log,$$files,tcu_slice_reset_tb,$$plusarg +period_ns=$$period,$$start,tcu_slice) \
        < /dev/null || code=$$?; echo $$code > $(1)/$$log.rc; \
    done < $(1)/runs.txt; \
    $(PYTHON) -B checks/extra_bench.py summary --runs $(1)/runs.txt --dir $(1) --name "the slice reset bench" \
      > $(1)/summary.txt 2>&1 || status=$$?; \
  else status=1; fi; cat $(1)/summary.txt

# The ECO folders are named by files included after this one, hence the second expansion.
.PHONY: check-reset-bench check-reset-bench-bad
.SECONDEXPANSION:
check-reset-bench: $$(RESET_BENCH_NEEDS)
	@$(call reset_bench_runs,$(RESET_BENCH),$(RESET_BENCH_RUNS)); exit $$status

# The check must pass on the slice's latest netlist and fail on a copy whose core reset
# synchronizer's first stage has its reset tied to its set net, and on a netlist that
# does not exist. Two starts and one seed keep it short.
RESET_BENCH_BAD_ARGS := --levels gates --starts unknown --starts random:1 --plusargs +seed=1
check-reset-bench-bad: $(CHECKS)/tcu_slice/netlist.v $(CHECK_CELLS)
	@$(call reset_bench_runs,$(RESET_BENCH_BAD)/good,$(RESET_BENCH_BAD_ARGS) --netlist tcu_slice=$(CHECKS)/tcu_slice/netlist.v tcu_slice:0.943); \
	  [ $$status -eq 0 ] || { echo "the slice reset bench fails on the unmodified netlist"; exit 1; }
	$(PYTHON) -B checks/extra_bench.py unreset --netlist $(CHECKS)/tcu_slice/netlist.v \
	  --instance u_core_reset_sync.first_stage --out $(RESET_BENCH_BAD)/unreset.v
	@$(call reset_bench_runs,$(RESET_BENCH_BAD)/unreset,$(RESET_BENCH_BAD_ARGS) --netlist tcu_slice=$(RESET_BENCH_BAD)/unreset.v tcu_slice:0.943); \
	  $(call expect_fail,the slice reset bench on gates,$(RESET_BENCH_BAD)/unreset/summary.txt,tests/cases/check_reset_bench_bad.expect)
	@$(call reset_bench_runs,$(RESET_BENCH_BAD)/missing,$(RESET_BENCH_BAD_ARGS) --netlist tcu_slice=$(RESET_BENCH_BAD)/missing.v tcu_slice:0.943); \
	  $(call expect_fail,the slice reset bench without its netlist,$(RESET_BENCH_BAD)/missing/summary.txt,tests/cases/check_reset_bench_missing.expect)

# MUTANT KILLS
# checks/mutant_kills.py holds a run's mutant tables against a baseline's, mutant by mutant.
# It must fail where a mutant caught in the baseline survives.
.PHONY: check-mutant-kills-bad
check-mutant-kills-bad:
	@mkdir -p $(CHECKS)/bad
	@status=0; $(PYTHON) checks/mutant_kills.py tests/cases/mutant_kills_baseline.csv lost=tests/cases/mutant_kills_lost.csv \
	  > $(CHECKS)/bad/mutant_kills.log 2>&1 || status=$$?; \
	  $(call expect_fail,the mutant kill comparison,$(CHECKS)/bad/mutant_kills.log,tests/cases/mutant_kills_lost.expect)

# BENCH FAULTS
# The bench must catch two planted faults in a copy of rtl/ at both grades: a trigger that
# acts one edge late, which moves the stop and the freeze (+test=trigger), and the slice's
# ring reset synchronizer without its test_mode term (+test=resets). The unmodified copy
# must pass each test at both grades.
FAULT_BAD    := $(CHECKS)/bad/bench
FAULT_GRADES := 0.943 0.833

# $(call fault_case,CASE,FILE,SED_SCRIPT,TEST,PERIOD) runs CASE's copy and writes CASE/run.log
fault_case = rm -rf $(FAULT_BAD)/$(1); mkdir -p $(FAULT_BAD)/$(1); cp -r rtl $(FAULT_BAD)/$(1)/; \
  $(if $(3),sed -f $(3) $(2) > $(FAULT_BAD)/$(1)/$(2); \
    ! cmp -s $(2) $(FAULT_BAD)/$(1)/$(2) || { echo "$(3) plants nothing"; exit 1; };) \
  $(call assert_run,$(FAULT_BAD)/$(1),$(patsubst rtl/%,$(FAULT_BAD)/$(1)/rtl/%,$(STREAM_RTL)) $(STREAM_BENCH),$(STREAM_TB),+test=$(4) +seed=1 +period_ns=$(5))

.PHONY: check-bench-faults-bad
check-bench-faults-bad:
	@for period in $(FAULT_GRADES); do \
	  for test in trigger resets; do \
	    $(call fault_case,good_$${test}_$$period,,,$$test,$$period); \
	    if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(FAULT_BAD)/good_$${test}_$$period/run.log; then \
	      tail -5 $(FAULT_BAD)/good_$${test}_$$period/run.log; echo "+test=$$test fails at $$period ns on the unmodified copy"; exit 1; \
	    fi; \
	  done; \
	  $(call fault_case,trigger_late_$$period,rtl/tcu_capture_ctrl.sv,tests/cases/bench_trigger_late.sed,trigger,$$period); \
	  $(call expect_fail,the bench at $$period ns (trigger late),$(FAULT_BAD)/trigger_late_$$period/run.log,tests/cases/bench_trigger_late.expect); \
	  $(call fault_case,ring_test_mode_$$period,rtl/tcu_slice.sv,tests/cases/bench_ring_test_mode.sed,resets,$$period); \
	  $(call expect_fail,the bench at $$period ns (ring reset in test mode),$(FAULT_BAD)/ring_test_mode_$$period/run.log,tests/cases/bench_ring_test_mode.expect); \
	done

# PROOFS
# Every task runs, and each must end as listed: PASS for the design, and FAIL with a
# counterexample for a bad input. An error, an unknown verdict, a time-out or a missing
# sby fails the target. Each proof runs in its own folder, as its file paths are relative.
PROOFS        := $(BUILD)/proofs
PROOF_TIMEOUT ?= 3600
PROOF_TASKS   := ring_node_gap/p.sby:good:PASS ring_node_gap/p.sby:bad:FAIL \
                 drain_done/inv.sby:pdr:PASS drain_done/inv_bad.sby:pdr:FAIL \
                 ring_node_fields/p.sby:good:PASS ring_node_fields/p.sby:bad:FAIL \
                 ring_node_fields/p.sby:reach:PASS

.PHONY: proofs
test: proofs
proofs:
	@command -v sby > /dev/null || { echo "FAIL proofs: sby is not on the PATH"; exit 1; }
	@mkdir -p $(PROOFS)
	@status=0; for entry in $(PROOF_TASKS); do \
	  IFS=: read -r file task expect <<< "$$entry"; \
	  work=$(abspath $(PROOFS))/$$(dirname $$file)-$$(basename $$file .sby)-$$task; \
	  rm -rf $$work $$work.log; begin=$$(date +%s); code=0; \
	  ( cd tests/proofs/$$(dirname $$file) && timeout $(PROOF_TIMEOUT) sby -f -d $$work $$(basename $$file) $$task ) \
	    > $$work.log 2>&1 || code=$$?; \
	  seconds=$$(( $$(date +%s) - begin )); \
	  verdict=$$(sed -n 's/.* DONE (\([A-Z]*\), rc=[0-9]*)$$/\1/p' $$work/logfile.txt 2>/dev/null | tail -1); \
	  case "$$expect:$$code:$$verdict" in \
	    PASS:0:PASS) result=pass ;; \
	    FAIL:2:FAIL) if grep -q "counterexample trace" $$work/logfile.txt; then result=pass; else result=FAIL; fi ;; \
	    *) result=FAIL ;; \
	  esac; \
	  echo "$$result $$file $$task: expected $$expect, got $${verdict:-no verdict} (exit $$code) in $$seconds s"; \
	  if [ $$result = FAIL ]; then echo "  see $$work.log"; status=1; fi; \
	done; exit $$status

# POWER
include checks/power.mk

# SPARE FLOP CHAIN LINKS
# Shift-mode hold at FF on the links into and out of every spare flop, each level on its
# own final extraction, the top with the slice views it was built on.
# $(call spare_links,LEVEL,ODB,SPEF,SDC,MACROS,OUT_DIR,EDITS)
spare_links = mkdir -p $(6); CORE_CLK_PERIOD=$(CHECK_PERIOD) CORNER=FF IN_ODB=$(2) SPEF=$(3) SDC=$(4) LIBERTY_MACROS='$(5)' $(7) \
  OUT_REPORT=$(6)/spare_links_$(1).rpt $(call pnr_script,checks/spare_links.tcl) > $(6)/spare_links_$(1).log 2>&1

check-spare-links: $(CHECK_SLICE)/final/final.odb $(CHECK_TOP)/final/final.odb
	@status=0; \
	$(call spare_links,tcu_slice,$(CHECK_SLICE)/final/final.odb,$(CHECK_SLICE)/final/final.spef,constraints/tcu_slice_shift.sdc,srams,$(CHECKS)/spare_links,) \
	  || status=1; tail -2 $(CHECKS)/spare_links/spare_links_tcu_slice.rpt; \
	$(call spare_links,tcu_top,$(CHECK_TOP)/final/final.odb,$(CHECK_TOP)/final/final.spef,constraints/tcu_top_shift.sdc,$(abspath $(CHECK_SLICE_VIEWS))/tcu_slice_CORNER.lib,$(CHECKS)/spare_links,) \
	  || status=1; tail -2 $(CHECKS)/spare_links/spare_links_tcu_top.rpt; exit $$status

# The check must stop the slice's links under 300 ps more hold uncertainty.
check-spare-links-bad: $(CHECK_SLICE)/final/final.odb
	@status=0; $(call spare_links,tcu_slice,$(CHECK_SLICE)/final/final.odb,$(CHECK_SLICE)/final/final.spef,constraints/tcu_slice_shift.sdc,srams,$(CHECKS)/spare_links_bad,LINK_EDITS=tests/cases/spare_links_bad.tcl) \
	  || status=$$?; \
	  $(call expect_fail,the spare link check,$(CHECKS)/spare_links_bad/spare_links_tcu_slice.rpt,tests/cases/spare_links_bad.expect) | tail -2
