# METAL-ONLY ECO
# The drop status change on the exclude filter ECO's routed slice, made of its spare cells
# alone: only metal and via layers change. METAL_START names the database it starts from.
include tools/metal.mk

METAL_START         ?= $(SLICE_ECO)/final
SLICE_METAL         := $(BUILD)/tcu_slice-metal
SLICE_METAL_REPORTS := $(SLICE_METAL)/reports
SLICE_METAL_WORK    := $(SLICE_METAL)/flow
SLICE_METAL_RESULTS := $(SLICE_METAL_WORK)/results/asap7/tcu_slice/base

# The trial's own scripts build no layout, so the layout's stamps leave them out.
METAL_TRIAL_SCRIPTS := $(addprefix flow/metal/,trial.tcl trial_timing.tcl compare_trial.py wire_ratios.py)
METAL_SCRIPTS       := $(sort $(filter-out $(METAL_TRIAL_SCRIPTS),$(wildcard flow/metal/*.tcl flow/metal/*.py))) \
  flow/scripts/read_libraries.tcl flow/scripts/scan_procs.tcl flow/eco/clock_gates.tcl
METAL_SPLICE         = $(PYTHON) flow/metal/splice_nets.py

# The clock wires are held, so a sink moves only by the coupling of a new wire that runs
# beside its tree, which the extraction counts. 1 ps is under 2% of the slice's 60 ps skew
# budget.
METAL_CLOCK_TOLERANCE := 1.0

SLICE_METAL_FLOW = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile $(SLICE_FLOW_VARS) \
  WORK_HOME=$(abspath $(SLICE_METAL_WORK))

.PHONY: tcu_slice-metal tcu_slice-metal-synth tcu_slice-metal-edit tcu_slice-metal-route tcu_slice-metal-final metal-trial \
  metal-trial-routed check-metal-trial-bad check-metal-trial-routed-bad equivalence-slice-metal
tcu_slice-metal: $(SLICE_METAL)/abstract/tcu_slice.lef $(SLICE_METAL)/synth/synth.v
tcu_slice-metal-synth: $(SLICE_METAL)/synth/synth.v
tcu_slice-metal-edit: $(SLICE_METAL)/edit/patched.def
tcu_slice-metal-route: $(SLICE_METAL)/route/route.odb
tcu_slice-metal-final: $(SLICE_METAL)/final/final.odb

# REFERENCE SYNTHESIS
# The RTL with both patches, which eco/metal.mk writes and designs/tcu_slice-metal.json
# names, for the equivalence of the metal ECO's netlist.
SLICE_METAL_SOURCES = $(if $(wildcard designs/tcu_slice-metal.json),$(call design_files,tcu_slice-metal))

$(SLICE_METAL)/synth/inputs.sha256: $(BUILD)/eco-metal/sources.done FORCE
	@test -n "$(SLICE_METAL_SOURCES)" || { echo "designs/tcu_slice-metal.json is missing"; exit 1; }
	$(call stamp,$(SLICE_METAL_SOURCES) $(SLICE_SDC) tools/synth.tcl tools/tools.mk,$(TOOL_VERSIONS) CORE_CLK_PERIOD=$(FLOW_PERIOD))

$(SLICE_METAL)/synth/synth.v: $(SLICE_METAL)/synth/inputs.sha256
	rm -rf $(@D)/stages $(@D)/ref
	$(call synthesize,tcu_slice,$(SLICE_SDC),$(@D),$(SLICE_METAL_SOURCES))
	@grep -E '^(cells|registers|area)' $(@D)/results.txt

# TRIAL
# The change's queries on the latest stage of a slice: every net that it joins must be
# found, and the spares that it would take must be free there.
OWN_CHECKS += metal-trial
BAD_CHECKS += check-metal-trial-bad check-metal-trial-timing-bad check-metal-trial-routed-bad

# A metal change can resize no cell, so the read data path through its XOR2 is timed before
# the change is made, on the database that the change starts from and the exclude filter
# ECO's top. The change is made in a scratch copy, and the changed nets take the edited
# slice's placement estimate. The trial times the 1.2 GHz grade whatever grade the checks
# run at, since both grades share the metal slice.
METAL_TRIAL_PERIOD := 833
METAL_TRIAL        := $(CHECKS)/metal_trial

# The metal route runs among held wires, so its nets come out longer and more coupled than
# a Steiner tree at the platform's values (32.3 ohm and 0.173 fF per um), which read the
# worst read data bit 14.5 ps above the routed change of release 1.4. The changed nets are
# priced at the upper quartile of the extracted over estimated ratios of the routed changes
# of releases 1.3 and 1.4 (flow/metal/wire_ratios.py, run metal-trial-1), in kohm and fF
# per um.
METAL_TRIAL_WIRE_RC := 0.05322 0.2371
METAL_TRIAL_WIRES    = $(word 1,$(METAL_TRIAL_WIRE_RC)) kohm and $(word 2,$(METAL_TRIAL_WIRE_RC)) fF per um

# $(call trial_views,SLICE_ODB,TOP_ODB,TOP_ESTIMATE,OUT_DIR) edits a copy of the slice and
# writes the netlists of both levels and the edited slice's placement estimate
define trial_views
	rm -rf $(4); mkdir -p $(4)/edit $(4)/tcu_slice $(4)/tcu_top
	IN_ODB=$(1) OUT_DIR=$(4)/edit OUT_ODB=$(4)/edit/edit.odb OUT_DEF=$(4)/edit/patched.def \
	  $(call pnr_script,flow/metal/metal_edit.tcl) > $(4)/edit/edit.log 2>&1 || { tail -20 $(4)/edit/edit.log; exit 1; }
	IN_ODB=$(4)/edit/edit.odb OUT_DIR=$(4)/tcu_slice ESTIMATE=1 SIGNAL_WIRE_RC='$(METAL_TRIAL_WIRE_RC)' \
	  $(call pnr_script,checks/level_views.tcl) > $(4)/tcu_slice/views.log 2>&1 || { tail -20 $(4)/tcu_slice/views.log; exit 1; }
	IN_ODB=$(2) OUT_DIR=$(4)/tcu_top ESTIMATE=$(3) $(call pnr_script,checks/level_views.tcl) \
	  > $(4)/tcu_top/views.log 2>&1 || { tail -20 $(4)/tcu_top/views.log; exit 1; }
endef

# $(call trial_timing,SLICE_SPEF,TOP_SPEF,CLOCK_TREE,PARASITICS,OUT_DIR,ENV)
trial_timing = $(6) CORE_CLK_PERIOD=$(METAL_TRIAL_PERIOD) CORNER=SS MODE=func SDC=constraints/tcu_top_func.sdc \
  SLICE_NETLIST=$(5)/tcu_slice/netlist.v TOP_NETLIST=$(5)/tcu_top/netlist.v START_SPEF=$(1) TOP_SPEF=$(2) \
  ESTIMATE_SPEF=$(5)/tcu_slice/estimate.spef CHANGED_NETS=$(5)/edit/changed_nets.txt CLOCK_TREE=$(3) \
  PARASITICS='$(4)' OUT_REPORT=$(5)/timing.rpt $(call pnr_script,flow/metal/trial_timing.tcl) > $(5)/timing.log 2>&1

metal-trial: $(SLICE_CHECK_ODB) $(METAL_START)/final.odb $(TOP_ECO)/final/final.odb
	@mkdir -p $(CHECKS)
	IN_ODB=$(SLICE_CHECK_ODB) OUT_REPORT=$(CHECKS)/metal_trial.rpt $(call pnr_script,flow/metal/trial.tcl) \
	  > $(CHECKS)/metal_trial.log 2>&1 || { grep MISS $(CHECKS)/metal_trial.rpt; tail -5 $(CHECKS)/metal_trial.log; exit 1; }
	@grep '^spares' $(CHECKS)/metal_trial.rpt
	$(call trial_views,$(METAL_START)/final.odb,$(TOP_ECO)/final/final.odb,0,$(METAL_TRIAL))
	$(call trial_timing,$(METAL_START)/final.spef,$(TOP_ECO)/final/final.spef,1,extracted with the changed nets estimated at $(METAL_TRIAL_WIRES),$(METAL_TRIAL)) \
	  || { grep -s '^MISS' $(METAL_TRIAL)/timing.rpt || tail -20 $(METAL_TRIAL)/timing.log; exit 1; }
	@grep '^pass read data' $(METAL_TRIAL)/timing.rpt

# The trial must stop on a slice in which a register of the change is missing.
check-metal-trial-bad: $(SLICE)/place/place.odb
	@mkdir -p $(CHECKS)/bad
	@status=0; IN_ODB=$< TRIAL_EDITS=tests/cases/metal_trial_bad.tcl OUT_REPORT=$(CHECKS)/bad/metal_trial.rpt \
	  $(call pnr_script,flow/metal/trial.tcl) > $(CHECKS)/bad/metal_trial.log 2>&1 || status=$$?; \
	  $(call expect_fail,the change's trial,$(CHECKS)/bad/metal_trial.rpt,tests/cases/metal_trial_bad.expect)

# The timing trial must stop where a read data register is missing and where the joined
# bit misses the period. CI routes no slice, so the case runs on the placed slice and the
# top that CI places on its views, with placement estimates and ideal clocks.
CI_TOP_ODB := $(BUILD)/ci/tcu_top/place/place.odb

check-metal-trial-timing-bad: $(SLICE)/place/place.odb
	@test -s $(CI_TOP_ODB) || { echo "$(CI_TOP_ODB) is missing, which make ci-top places"; exit 1; }
	@$(call trial_views,$<,$(CI_TOP_ODB),1,$(CHECKS)/bad/metal_trial_timing)
	@status=0; $(call trial_timing,$(CHECKS)/bad/metal_trial_timing/tcu_slice/estimate.spef,$(CHECKS)/bad/metal_trial_timing/tcu_top/estimate.spef,0,placement,$(CHECKS)/bad/metal_trial_timing,TIMING_EDITS=tests/cases/metal_trial_timing_bad.tcl) \
	  || status=$$?; \
	  $(call expect_fail,the timing trial,$(CHECKS)/bad/metal_trial_timing/timing.rpt,tests/cases/metal_trial_timing_bad.expect)

# EDIT
# The spares nearest to the pins that they join take the change, and the flop must lie on
# an ungated core_clk leaf, which the clock query holds and must hold on a flop moved
# behind a clock gate. Every net that gained or lost a pin loses its wires.
$(SLICE_METAL)/inputs.sha256: $(METAL_START)/final.odb FORCE
	$(call stamp,$(METAL_START)/final.def $(METAL_SCRIPTS) tests/cases/eco_clock_gate_bad.tcl tests/cases/eco_clock_gate_bad.expect,$(TOOL_VERSIONS) $(METAL_ROUTE_ARGS))

$(SLICE_METAL)/edit/patched.def: $(SLICE_METAL)/inputs.sha256
	mkdir -p $(@D) $(SLICE_METAL_REPORTS)
	IN_ODB=$(METAL_START)/final.odb OUT_DIR=$(@D) OUT_ODB=$(@D)/edit.odb OUT_DEF=$@.new \
	  $(call pnr_script,flow/metal/metal_edit.tcl) > $(@D)/edit.log 2>&1 || { tail -20 $(@D)/edit.log; exit 1; }
	cp $(@D)/changes.txt $(@D)/spares_used.txt $(SLICE_METAL_REPORTS)/
	grep '^pin' $(@D)/changes.txt | cut -f2- > $(SLICE_METAL_REPORTS)/changed_pins.txt
	IN_ODB=$(@D)/edit.odb CHANGES=$(@D)/changes.txt OUT_REPORT=$(SLICE_METAL_REPORTS)/clock_gates.rpt \
	  $(call pnr_script,flow/eco/clock_gates.tcl) > $(@D)/clock_gates.log 2>&1 \
	  || { grep MISS $(SLICE_METAL_REPORTS)/clock_gates.rpt; tail -5 $(@D)/clock_gates.log; exit 1; }
	@tail -1 $(SLICE_METAL_REPORTS)/clock_gates.rpt
	@status=0; IN_ODB=$(@D)/edit.odb CHANGES=$(@D)/changes.txt CLOCK_EDITS=tests/cases/eco_clock_gate_bad.tcl \
	  OUT_REPORT=$(SLICE_METAL_REPORTS)/clock_gates_bad.rpt $(call pnr_script,flow/eco/clock_gates.tcl) \
	  > $(@D)/clock_gates_bad.log 2>&1 || status=$$?; \
	  $(call expect_fail,the ECO clock query,$(SLICE_METAL_REPORTS)/clock_gates_bad.rpt,tests/cases/eco_clock_gate_bad.expect) | tail -2
	mv $@.new $@
	@tail -1 $(@D)/edit.log

# ROUTE OF THE CHANGED NETS
# In a scratch session every other net is held, the changed nets are routed, and their
# wiring is spliced into the patched layout. Every other net must then read as in the
# start, and the router's check must find nothing in the whole layout.
$(SLICE_METAL)/route/route.odb: $(SLICE_METAL)/edit/patched.def
	mkdir -p $(@D)
	IN_DEF=$< CHANGED_NETS=$(SLICE_METAL)/edit/changed_nets.txt OUT_DIR=$(@D) OUT_DEF=$(@D)/scratch.def \
	  METAL_ROUTE_ARGS='$(METAL_ROUTE_ARGS)' $(call pnr_script,flow/metal/route_held.tcl) > $(@D)/route.log 2>&1 \
	  || { tail -20 $(@D)/route.log; exit 1; }
	$(METAL_SPLICE) splice $< $(@D)/scratch.def $(SLICE_METAL)/edit/changed_nets.txt $(@D)/route.def
	$(METAL_SPLICE) compare $(METAL_START)/final.def $(@D)/route.def $(SLICE_METAL)/edit/changed_nets.txt \
	  $(SLICE_METAL_REPORTS)/held_nets_route.rpt
	IN_DEF=$(@D)/route.def OUT_REPORT=$(@D)/check_drc.rpt MAX_VIOLATIONS=0 $(call pnr_script,flow/metal/check_route.tcl) \
	  > $(@D)/check.log 2>&1 || { tail -5 $(@D)/check.log; exit 1; }
	IN_DEF=$(@D)/route.def DONT_TOUCH=$(SLICE_METAL)/edit/dont_touch.txt OUT_ODB=$@.new $(call pnr_script,flow/metal/def_to_db.tcl) > $(@D)/read_def.log 2>&1 \
	  || { tail -5 $(@D)/read_def.log; exit 1; }
	cp $(SLICE_METAL)/edit/changed_nets.txt $(SLICE_METAL_REPORTS)/changed_nets.txt
	mv $@.new $@
	@cat $(@D)/route.rpt; head -2 $(SLICE_METAL_REPORTS)/held_nets_route.rpt

# FINAL
# The flow's own finish, as for the exclude filter ECO: the final report with extraction,
# the netlist, the SPEF and the GDS. The finish must leave every other net as it was. Each
# corner is then timed in a session of its own, every clock sink is compared with the
# start, and the paths through the spares are reported.
$(SLICE_METAL)/final/inputs.sha256: $(SLICE_METAL)/route/route.odb FORCE
	$(call stamp,$(SLICE_METAL)/route/route.def $(METAL_START)/final.sdc $(SLICE_CONFIG) $(FLOW_SCRIPTS) $(METAL_SCRIPTS),$(TOOL_VERSIONS) $(SLICE_FLOW_VARS))

$(SLICE_METAL)/final/final.odb: $(SLICE_METAL)/final/inputs.sha256
	rm -rf $(SLICE_METAL_WORK)
	mkdir -p $(SLICE_METAL_RESULTS)
	cp $(SLICE_METAL)/route/route.odb $(SLICE_METAL_RESULTS)/5_route.odb
	cp $(METAL_START)/final.sdc $(SLICE_METAL_RESULTS)/5_route.sdc
	$(SLICE_METAL_FLOW) do-finish do-gds > $(@D)/flow.log 2>&1 || { tail -30 $(@D)/flow.log; exit 1; }
	$(call save_stage,$(SLICE_METAL_RESULTS)/6_final.odb,$(SLICE_METAL_RESULTS)/6_final.sdc,$(@D),final)
	for view in def gds v spef; do cp $(SLICE_METAL_RESULTS)/6_final.$$view $(@D)/final.$$view; done
	$(METAL_SPLICE) compare $(METAL_START)/final.def $(@D)/final.def $(SLICE_METAL_REPORTS)/changed_nets.txt \
	  $(SLICE_METAL_REPORTS)/held_nets_final.rpt
	$(call slice_clock_report,$@,$(@D)/final.spef,$(@D))
	for corner in SS FF; do \
	  for side in start metal; do \
	    if [ $$side = start ]; then odb=$(METAL_START)/final.odb; spef=$(METAL_START)/final.spef; spares=; \
	    else odb=$@; spef=$(@D)/final.spef; \
	      spares="SPARES=$(SLICE_METAL_REPORTS)/spares_used.txt OUT_SPARES=$(SLICE_METAL_REPORTS)/spares_timing_$$corner.rpt"; fi; \
	    env $$spares READ_DATA_RESERVE=0 CORNER=$$corner IN_ODB=$$odb SPEF=$$spef SDC=$(SLICE_SDC) \
	      OUT_ARRIVALS=$(SLICE_METAL_REPORTS)/arrivals_$${side}_$$corner.txt $(call pnr_script,flow/metal/corner_reports.tcl) \
	      > $(SLICE_METAL_REPORTS)/corner_$${side}_$$corner.log 2>&1 \
	      || { tail -20 $(SLICE_METAL_REPORTS)/corner_$${side}_$$corner.log; exit 1; }; \
	  done; \
	done
	status=0; for corner in SS FF; do \
	  $(PYTHON) flow/metal/compare_arrivals.py $$corner $(SLICE_METAL_REPORTS)/arrivals_start_$$corner.txt \
	    $(SLICE_METAL_REPORTS)/arrivals_metal_$$corner.txt $(METAL_CLOCK_TOLERANCE) || status=1; \
	done > $(SLICE_METAL_REPORTS)/clock_arrivals.rpt; cat $(SLICE_METAL_REPORTS)/clock_arrivals.rpt; exit $$status
	@tail -q -n 1 $(SLICE_METAL_REPORTS)/spares_timing_SS.rpt $(SLICE_METAL_REPORTS)/spares_timing_FF.rpt

# ABSTRACT
# The LEF and a Liberty view for each corner, each in a session of its own, from the flow
# constraints without their driving cells, as for the frozen slice.
$(SLICE_METAL)/abstract/inputs.sha256: $(SLICE_METAL)/final/final.odb FORCE
	$(call stamp,$(SLICE_METAL)/final/final.def $(SLICE_METAL)/final/final.spef $(SLICE_SDC) flow/scripts/write_views.tcl,$(TOOL_VERSIONS))

$(SLICE_METAL)/abstract/tcu_slice.lef: $(SLICE_METAL)/abstract/inputs.sha256
	grep -v set_driving_cell $(SLICE_SDC) > $(@D)/views.sdc
	for view in SS TT FF lef; do \
	  if [ $$view = lef ]; then outputs="OUT_LEF=$@.new"; else outputs="CORNER=$$view OUT_LIB=$(@D)/tcu_slice_$$view.lib"; fi; \
	  env $$outputs IN_ODB=$(SLICE_METAL)/final/final.odb SPEF=$(SLICE_METAL)/final/final.spef SDC=$(@D)/views.sdc \
	    $(call pnr_script,flow/scripts/write_views.tcl) > $(@D)/views_$$view.log 2>&1 || { tail -20 $(@D)/views_$$view.log; exit 1; }; \
	done
	mv $@.new $@

# The LEF compare must pass a view with its supply pin moved to the end, and stop on one
# in which the first shape of a signal pin has moved.
BAD_CHECKS += check-same-lef-bad
.PHONY: check-same-lef-bad
check-same-lef-bad:
	@mkdir -p $(CHECKS)/bad
	@awk '/PIN VDD/ { held = 1 } held { supply = supply $$0 "\n" } /^  OBS/ { printf "%s", supply } \
	  !held { print } /END VDD/ { held = 0 }' tests/cases/same_lef_bad.lef > $(CHECKS)/bad/reordered.lef
	$(PYTHON) flow/metal/same_lef.py $(CHECKS)/bad/reordered.lef tests/cases/same_lef_bad.lef
	@awk '/PIN cap_run/ { pin = 1 } pin && /^ *RECT/ && !done { sub(/RECT +[0-9.]+/, "RECT 4.3"); done = 1 } { print }' \
	  tests/cases/same_lef_bad.lef > $(CHECKS)/bad/moved_pin.lef
	@status=0; $(PYTHON) flow/metal/same_lef.py $(CHECKS)/bad/moved_pin.lef tests/cases/same_lef_bad.lef \
	  > $(CHECKS)/bad/same_lef.log 2>&1 || status=$$?; \
	  $(call expect_fail,the LEF compare,$(CHECKS)/bad/same_lef.log,tests/cases/same_lef_bad.expect)

# EQUIVALENCE
# The metal ECO's netlist against the RTL with both patches, as for the placed slice. The
# spare flop of the flag keeps its own name in the layout, so a copy of the netlist gives
# it the RTL register's name, without which the proof did not pair it and ended undecided.
equivalence-slice-metal: $(SLICE_METAL)/final/final.odb $(SLICE_METAL)/synth/synth.v
	$(PYTHON) flow/metal/name_flop.py $(SLICE_METAL)/final/final.v $(SLICE_METAL)/synth/synth.v \
	  $(SLICE_METAL_REPORTS)/changes.txt $(SLICE_METAL)/final/final_named.v
	@$(call prove_equal,tcu_slice,$(SLICE_METAL_SOURCES),$(SLICE_METAL)/final/final_named.v,$(SLICE_METAL)/synth/stages,$(SLICE_METAL)/equivalence,core_clk ring_clk,$(SLICE_LIBS))

# TCU_TOP WITH THE METAL SLICE
# The exclude filter ECO's top with the metal slice's views in all four instances and its
# GDS in the merge. The top keeps every cell, so a slice input that misses hold would need
# the top's own spares, and the stage stops there.
TOP_METAL         := $(BUILD)/tcu_top-metal
TOP_METAL_VIEWS   := $(TOP_METAL)/abstract
TOP_METAL_REPORTS := $(TOP_METAL)/reports
TOP_METAL_WORK    := $(TOP_METAL)/flow
TOP_METAL_RESULTS := $(TOP_METAL_WORK)/results/asap7/tcu_top/base

.PHONY: tcu_top-metal
tcu_top-metal: $(TOP_METAL)/final/final.odb

# The top was placed and routed on the frozen slice's abstract, so the metal slice must
# bring the same one. Its database is read back from the DEF, which puts the supply pins
# first, so the pins are compared one by one and the top keeps its own copy.
$(TOP_METAL_VIEWS)/inputs.sha256: $(SLICE_METAL)/abstract/tcu_slice.lef FORCE
	$(call stamp,$(addprefix $(SLICE_METAL)/abstract/,tcu_slice.lef tcu_slice_SS.lib tcu_slice_TT.lib tcu_slice_FF.lib) $(SLICE_METAL)/final/final.gds,)

$(TOP_METAL_VIEWS)/tcu_slice.lef: $(TOP_METAL_VIEWS)/inputs.sha256
	$(PYTHON) flow/metal/same_lef.py $(SLICE_METAL)/abstract/tcu_slice.lef $(SLICE_VIEWS)/tcu_slice.lef \
	  || { echo "the metal slice's LEF differs from the one the top was built on"; exit 1; }
	cp $(addprefix $(SLICE_METAL)/abstract/,tcu_slice_SS.lib tcu_slice_TT.lib tcu_slice_FF.lib) $(@D)/
	cp $(SLICE_METAL)/final/final.gds $(@D)/tcu_slice.gds
	cp $(SLICE_VIEWS)/tcu_slice.lef $@

# The ECO top's own timing and flow, on the metal slice's views and in the metal top's
# folder.
$(TOP_METAL)/final/final.odb: private TOP_ECO_VIEWS = $(TOP_METAL_VIEWS)
$(TOP_METAL)/final/final.odb: private TOP_ECO_WORK = $(TOP_METAL_WORK)

$(TOP_METAL)/final/inputs.sha256: $(TOP_ECO)/final/final.odb $(TOP_METAL_VIEWS)/tcu_slice.lef FORCE
	$(call stamp,$(TOP_ECO)/route/route.def $(TOP_ECO)/final/final.def $(TOP_CONFIG) flow/tcu_top/layer_rc.tcl $(TOP_METAL_VIEWS)/tcu_slice.gds $(TOP_METAL_VIEWS)/tcu_slice_SS.lib $(TOP_METAL_VIEWS)/tcu_slice_FF.lib $(TOP_ECO_SCRIPTS),$(TOOL_VERSIONS) $(TOP_ECO_VARS))

$(TOP_METAL)/final/final.odb: $(TOP_METAL)/final/inputs.sha256
	$(call top_eco_timing,$(TOP_ECO)/final/final.odb,$(TOP_ECO)/final/final.spef,$(TOP_METAL_REPORTS)/before)
	@if [ -s $(TOP_METAL_REPORTS)/before/slice_hold_FF.txt ]; then cat $(TOP_METAL_REPORTS)/before/slice_hold_FF.txt; \
	  echo "slice inputs miss hold at FF on the metal slice's views, and the top's spares are not mapped"; exit 1; fi
	rm -rf $(TOP_METAL_WORK)
	mkdir -p $(TOP_METAL_RESULTS)
	cp $(TOP_ECO)/route/route.odb $(TOP_METAL_RESULTS)/5_route.odb
	cp $(TOP_ECO)/route/route.sdc $(TOP_METAL_RESULTS)/5_route.sdc
	$(TOP_ECO_FLOW) do-finish do-gds > $(@D)/flow.log 2>&1 || { tail -30 $(@D)/flow.log; exit 1; }
	$(call save_stage,$(TOP_METAL_RESULTS)/6_final.odb,$(TOP_METAL_RESULTS)/6_final.sdc,$(@D),final)
	for view in def gds v spef; do cp $(TOP_METAL_RESULTS)/6_final.$$view $(@D)/final.$$view; done
	cmp <(grep -v '^#' $(TOP_ECO)/final/final.def) <(grep -v '^#' $(@D)/final.def) \
	  || { echo "the metal top's layout differs from the ECO top's"; exit 1; }
	$(call top_eco_timing,$@,$(@D)/final.spef,$(@D))

# ROUTED READ DATA
# Once the metal pair is built, the same bits are timed flat on its routed slice and top,
# and the trial must read no higher on its worst bit. The changed nets' estimate is then
# compared with their extraction, as the trial's wire values were derived. The trial's
# report must come first (make metal-trial), and it may have missed its bar. Bits of the
# routed pair under that bar are left to sign-off, so only a timing run that writes no
# summary stops here.
METAL_TRIAL_ROUTED := $(CHECKS)/metal_trial_routed

metal-trial-routed: $(SLICE_METAL)/final/final.odb $(TOP_METAL)/final/final.odb
	@test -s $(METAL_TRIAL)/timing.rpt || { echo "$(METAL_TRIAL)/timing.rpt is missing, which make metal-trial writes"; exit 1; }
	rm -rf $(METAL_TRIAL_ROUTED); mkdir -p $(METAL_TRIAL_ROUTED)/tcu_slice $(METAL_TRIAL_ROUTED)/tcu_top
	for level in slice top; do \
	  if [ $$level = slice ]; then odb=$(SLICE_METAL)/final/final.odb; else odb=$(TOP_METAL)/final/final.odb; fi; \
	  IN_ODB=$$odb OUT_DIR=$(METAL_TRIAL_ROUTED)/tcu_$$level ESTIMATE=0 $(call pnr_script,checks/level_views.tcl) \
	    > $(METAL_TRIAL_ROUTED)/tcu_$$level/views.log 2>&1 || { tail -20 $(METAL_TRIAL_ROUTED)/tcu_$$level/views.log; exit 1; }; \
	done
	CORE_CLK_PERIOD=$(METAL_TRIAL_PERIOD) CORNER=SS MODE=func SDC=constraints/tcu_top_func.sdc \
	  SLICE_NETLIST=$(METAL_TRIAL_ROUTED)/tcu_slice/netlist.v TOP_NETLIST=$(METAL_TRIAL_ROUTED)/tcu_top/netlist.v \
	  SLICE_SPEF=$(SLICE_METAL)/final/final.spef TOP_SPEF=$(TOP_METAL)/final/final.spef CLOCK_TREE=1 PARASITICS=extracted \
	  OUT_REPORT=$(METAL_TRIAL_ROUTED)/timing.rpt $(call pnr_script,flow/metal/trial_timing.tcl) \
	  > $(METAL_TRIAL_ROUTED)/timing.log 2>&1 || grep -q 'read data at' $(METAL_TRIAL_ROUTED)/timing.rpt \
	  || { tail -20 $(METAL_TRIAL_ROUTED)/timing.log; exit 1; }
	$(PYTHON) flow/metal/wire_ratios.py --resistance $(word 1,$(METAL_TRIAL_WIRE_RC)) --capacitance $(word 2,$(METAL_TRIAL_WIRE_RC)) \
	  --change metal $(METAL_TRIAL)/edit/changed_nets.txt $(METAL_TRIAL)/tcu_slice/estimate.spef $(SLICE_METAL)/final/final.spef \
	  > $(METAL_TRIAL_ROUTED)/wire_ratios.txt
	@tail -3 $(METAL_TRIAL_ROUTED)/wire_ratios.txt
	$(PYTHON) flow/metal/compare_trial.py $(METAL_TRIAL)/timing.rpt $(METAL_TRIAL_ROUTED)/timing.rpt \
	  | tee $(METAL_TRIAL_ROUTED)/compare.rpt

# The compare must stop where the trial reads above the routed pair on its worst bit and
# where a bit is timed on one side only.
check-metal-trial-routed-bad:
	@mkdir -p $(CHECKS)/bad
	@status=0; $(PYTHON) flow/metal/compare_trial.py tests/cases/metal_trial_routed_bad_trial.rpt \
	  tests/cases/metal_trial_routed_bad_routed.rpt > $(CHECKS)/bad/metal_trial_routed.log 2>&1 || status=$$?; \
	  $(call expect_fail,the trial's compare with the routed pair,$(CHECKS)/bad/metal_trial_routed.log,tests/cases/metal_trial_routed_bad.expect)

# TOP FROZEN CHECK
# The metal top's layout against the exclude filter ECO's top, in place of sign-off's frozen
# check, which refuses this start because the two DEFs are the same byte for byte.
.PHONY: check-top-metal-frozen check-frozen-layout-bad
check-top-metal-frozen: $(TOP_METAL)/final/final.odb
	@mkdir -p $(BUILD)/checks-metal
	$(PYTHON) checks/frozen_layout.py --start $(TOP_ECO)/final/final.def --final $(TOP_METAL)/final/final.def \
	  | tee $(BUILD)/checks-metal/top_frozen.txt

# A layout with a cell added, one resized, one moved and a net routed again.
BAD_CHECKS += check-frozen-layout-bad
check-frozen-layout-bad:
	@mkdir -p $(CHECKS)/bad
	@status=0; $(PYTHON) checks/frozen_layout.py --start tests/cases/frozen_layout_start.def \
	  --final tests/cases/frozen_layout_bad.def > $(CHECKS)/bad/frozen_layout.log 2>&1 || status=$$?; \
	  $(call expect_fail,the frozen layout compare,$(CHECKS)/bad/frozen_layout.log,tests/cases/frozen_layout_bad.expect)
