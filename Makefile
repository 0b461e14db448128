SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD     ?= build
NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3
export FLOW_HOME

# SPEED GRADE
# Every layout closes at the 1.2 GHz grade's period. The constraints read it from
# CORE_CLK_PERIOD, each sign-off configuration sets it in its modes, and a check at the
# 1.06 GHz grade sets 943.
FLOW_PERIOD := 833
export CORE_CLK_PERIOD := $(FLOW_PERIOD)

# The included files hold rules of their own, so the default goal is named here.
.DEFAULT_GOAL := all

include tools/tools.mk
-include tools/sim.mk

.PHONY: all test synth floorplan place FORCE
all: handoff pictures

synth: tcu_slice-synth
floorplan: tcu_slice-floorplan
place: tcu_slice-place

# CONTENT STAMPS
# A stage runs again only when the content of its inputs changes, not their dates, so a
# fresh checkout over an existing build folder rebuilds nothing. The stamp file is
# rewritten only when the hash of its inputs differs from the last one. Its recipe must
# not name $(MAKE), or make -n would run it and rewrite the stamp.
# $(call stamp,FILES,WORDS)
quote := '
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(subst $(quote),$(quote)\$(quote)$(quote),$(subst $(CURDIR),.,$(2)))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

design_files = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")

# TCU_SLICE
SLICE         := $(BUILD)/tcu_slice
SLICE_SDC     ?= constraints/tcu_slice_flow.sdc
SLICE_SOURCES := $(call design_files,tcu_slice)
SLICE_CONFIG  := flow/tcu_slice/config.mk
SLICE_WORK    := $(SLICE)/flow
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/tcu_slice/base
SLICE_LOGS    := $(SLICE_WORK)/logs/asap7/tcu_slice/base
SLICE_REPORTS := $(SLICE_WORK)/reports/asap7/tcu_slice/base
FLOW_SCRIPTS  := $(sort $(filter-out flow/scripts/ir_place.tcl,$(wildcard flow/scripts/*.tcl))) $(FLOW_TOOL_SCRIPTS)

# The platform's list of barred cells is replaced on the command line, because its
# config.mk sets it after ours. It no longer bars the scan flops or the clock gate of
# tcu_clock_gate, and it bars the flops that have no scan twin. The delay cells stay
# barred, and the repair scripts allow them while they repair hold.
BARRED_CLOCK_GATES := ICGx1_* ICGx2_ASAP7_75t_R ICGx2_ASAP7_75t_SL ICGx2p67DC_* ICGx3_* ICGx4* ICGx5* \
  ICGx6p67DC_* ICGx8DC_*
SLICE_FLOW_VARS = DESIGN_CONFIG=$(abspath $(SLICE_CONFIG)) WORK_HOME=$(abspath $(SLICE_WORK)) \
  NUM_CORES=$(NUM_CORES) CORE_CLK_PERIOD=$(FLOW_PERIOD) SDC_FILE=$(abspath $(SLICE_SDC)) \
  SYNTH_NETLIST_FILES=$(abspath $(SLICE)/synth/synth.v) SLICE_FLOW_SDC=$(abspath $(SLICE_SDC)) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* $(BARRED_CLOCK_GATES) DFFHQx4_* DFFLQx4_* SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL' \
  $(FLOW_TOOL_VARS)
# The stock flow runs its steps in order, so a parallel make outside must not reach it.
SLICE_FLOW = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile $(SLICE_FLOW_VARS)

# The register sinks are held within 20 ps, so that the SRAM clock pins can lead the
# stage 4 flops by at least 24 ps at FF inside the slice's 60 ps of skew at SS.
SLICE_TREE_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
SLICE_TREE_SKEW    := 20
SLICE_TREE_ROOT    := BUFx12f_ASAP7_75t_L
SLICE_TREE_VARS     = CTS_ARGS='$(call tree_args,$(SLICE_TREE_BUFFERS),$(SLICE_TREE_SKEW),$(SLICE_TREE_ROOT))'

# Scripts of the stages after placement, which the earlier stamps leave out.
SLICE_LATE_SCRIPTS := $(addprefix flow/scripts/,cts_detach_srams.tcl cts_sram_clocks.tcl delay_cells.tcl grt_repair.tcl \
  report_clock.tcl write_views.tcl) $(FLOW_TOOL_SCRIPTS)
SLICE_EARLY_SCRIPTS = $(filter-out $(SLICE_LATE_SCRIPTS),$(FLOW_SCRIPTS))

# $(call save_stage,ODB,SDC,STAGE_DIR,NAME)
define save_stage
	cp $(1) $(3)/$(4).odb
	cp $(2) $(3)/$(4).sdc
	IN_ODB=$(3)/$(4).odb OUT_DEF=$(3)/$(4).def $(call pnr_script,flow/scripts/write_def.tcl) > $(3)/write_def.log 2>&1
	gzip -f -k $(3)/$(4).def
endef

# $(call spare_report,ODB,CONFIG,OUT_DIR) checks the spare groups and writes spares.rpt
SPARE_SETTINGS := flow/spares.mk
define spare_report
	IN_ODB=$(1) FLOW_CONFIG="$(SPARE_SETTINGS) $(2)" OUT_REPORT=$(3)/spares.rpt $(call pnr_script,flow/scripts/report_spares.tcl) \
	  > $(3)/spares.log 2>&1 || { cat $(3)/spares.rpt; tail -5 $(3)/spares.log; exit 1; }
	@head -5 $(3)/spares.rpt
endef

.PHONY: tcu_slice-synth tcu_slice-floorplan tcu_slice-place tcu_slice-cts tcu_slice-grt tcu_slice-route tcu_slice-final
tcu_slice-synth: $(SLICE)/synth/synth.v
tcu_slice-floorplan: $(SLICE)/floorplan/floorplan.odb
tcu_slice-place: $(SLICE)/place/place.odb
tcu_slice-cts: $(SLICE)/cts/cts.odb
tcu_slice-grt: $(SLICE)/grt/grt.odb
tcu_slice-route: $(SLICE)/route/route.odb
tcu_slice-final: $(SLICE)/final/final.odb

# SYNTHESIS
$(SLICE)/synth/inputs.sha256: FORCE
	$(call stamp,$(SLICE_SOURCES) $(SLICE_SDC) tools/synth.tcl tools/tools.mk,$(TOOL_VERSIONS) CORE_CLK_PERIOD=$(FLOW_PERIOD))

$(SLICE)/synth/synth.v: $(SLICE)/synth/inputs.sha256
	rm -rf $(@D)/stages $(@D)/ref
	$(call synthesize,tcu_slice,$(SLICE_SDC),$(@D),$(SLICE_SOURCES))
	@grep -E '^(cells|registers|area)' $(@D)/results.txt

# FLOORPLAN
# Outline, macro columns, taps, grid, spine pins, and the swap to scan flops.
$(SLICE)/floorplan/inputs.sha256: $(SLICE)/synth/synth.v FORCE
	$(call stamp,$(SLICE)/synth/synth.v $(SLICE_SDC) $(SLICE_CONFIG) $(SLICE_EARLY_SCRIPTS),$(TOOL_VERSIONS) $(SLICE_FLOW_VARS))

$(SLICE)/floorplan/floorplan.odb: $(SLICE)/floorplan/inputs.sha256
	rm -rf $(SLICE_WORK)
	$(SLICE_FLOW) do-yosys do-1_synth do-floorplan > $(@D)/flow.log 2>&1 || { tail -30 $(@D)/flow.log; exit 1; }
	$(call save_stage,$(SLICE_RESULTS)/2_floorplan.odb,$(SLICE_RESULTS)/2_floorplan.sdc,$(@D),floorplan)

# PLACEMENT
# The first global placement, scan stitching, source pins, global placement with timing,
# repair and detailed placement, then the reports with a global route and the vertical
# use at four cuts.
$(SLICE)/place/inputs.sha256: $(SLICE)/floorplan/floorplan.odb FORCE
	$(call stamp,$(SLICE)/floorplan/floorplan.def $(SLICE_SDC) $(SLICE_CONFIG) $(SPARE_SETTINGS) $(SLICE_EARLY_SCRIPTS),$(TOOL_VERSIONS) $(SLICE_FLOW_VARS))

$(SLICE)/place/place.odb: $(SLICE)/place/inputs.sha256
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE)/floorplan/floorplan.odb $(SLICE_RESULTS)/2_floorplan.odb
	cp $(SLICE)/floorplan/floorplan.sdc $(SLICE_RESULTS)/2_floorplan.sdc
	$(SLICE_FLOW) do-place > $(@D)/flow.log 2>&1 || { tail -30 $(@D)/flow.log; exit 1; }
	$(call save_stage,$(SLICE_RESULTS)/3_place.odb,$(SLICE_RESULTS)/3_place.sdc,$(@D),place)
	cp $(SLICE_REPORTS)/3_regions.rpt $(@D)/regions.rpt
	IN_ODB=$@ SDC=$(SLICE_SDC) OUT_DIR=$(@D) \
	  $(call pnr_script,flow/scripts/check_place.tcl) > $(@D)/gate.log 2>&1 || { cat $(@D)/gate.rpt; exit 1; }
	$(call spare_report,$@,$(SLICE_CONFIG),$(@D))
	IN_ODB=$@ SDC=$(@D)/place.sdc OUT_DIR=$(@D) OUT_REPORT=$(@D)/cuts.rpt \
	  $(call pnr_script,flow/scripts/report_cuts.tcl) > $(@D)/report.log 2>&1 || { tail -20 $(@D)/report.log; exit 1; }
	@cat $(@D)/regions.rpt $(@D)/timing.rpt $(@D)/cells.rpt
	@sed -n '/^GLOBAL ROUTE USAGE/,/^overflow/p;/^VERTICAL USE/,/^$$/p' $(@D)/cuts.rpt

# CLOCK TREE
# The tree with the SRAM clock pins hung ahead of their stage 4 flops, the constraints
# read again on the built tree, and repair of setup and hold at both corners.
$(SLICE)/cts/inputs.sha256: $(SLICE)/place/place.odb FORCE
	$(call stamp,$(SLICE)/place/place.def $(SLICE)/place/place.sdc $(SLICE_SDC) $(SLICE_CONFIG) $(FLOW_SCRIPTS),$(TOOL_VERSIONS) $(SLICE_FLOW_VARS) $(SLICE_TREE_VARS))

$(SLICE)/cts/cts.odb: $(SLICE)/cts/inputs.sha256
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE)/place/place.odb $(SLICE_RESULTS)/3_place.odb
	cp $(SLICE)/place/place.sdc $(SLICE_RESULTS)/3_place.sdc
	$(SLICE_FLOW) $(SLICE_TREE_VARS) do-cts > $(@D)/flow.log 2>&1 || { tail -30 $(@D)/flow.log; exit 1; }
	$(call save_stage,$(SLICE_RESULTS)/4_cts.odb,$(SLICE_RESULTS)/4_cts.sdc,$(@D),cts)
	$(call slice_clock_report,$@,placement,$(@D))

# GLOBAL ROUTE
# Routing is judged here, on overflow, the congestion map and timing, before the
# detailed route.
$(SLICE)/grt/inputs.sha256: $(SLICE)/cts/cts.odb FORCE
	$(call stamp,$(SLICE)/cts/cts.def $(SLICE)/cts/cts.sdc $(SLICE_CONFIG) $(FLOW_SCRIPTS),$(TOOL_VERSIONS) $(SLICE_FLOW_VARS))

$(SLICE)/grt/grt.odb: $(SLICE)/grt/inputs.sha256
	mkdir -p $(SLICE_RESULTS) $(SLICE_REPORTS)
	cp $(SLICE)/cts/cts.odb $(SLICE_RESULTS)/4_cts.odb
	cp $(SLICE)/cts/cts.sdc $(SLICE_RESULTS)/4_cts.sdc
	$(SLICE_FLOW) do-grt > $(@D)/flow.log 2>&1 || { tail -30 $(@D)/flow.log; exit 1; }
	$(call save_stage,$(SLICE_RESULTS)/5_1_grt.odb,$(SLICE_RESULTS)/5_1_grt.sdc,$(@D),grt)
	cp $(SLICE_RESULTS)/route.guide $(@D)/route.guide
	cp $(SLICE_REPORTS)/congestion.rpt $(@D)/congestion.rpt
	$(call slice_clock_report,$@,global_routing,$(@D))

# DETAILED ROUTE
$(SLICE)/route/inputs.sha256: $(SLICE)/grt/grt.odb FORCE
	$(call stamp,$(SLICE)/grt/grt.def $(SLICE)/grt/grt.sdc $(SLICE_CONFIG) $(FLOW_SCRIPTS),$(TOOL_VERSIONS) $(SLICE_FLOW_VARS))

$(SLICE)/route/route.odb: $(SLICE)/route/inputs.sha256
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE)/grt/grt.odb $(SLICE_RESULTS)/5_1_grt.odb
	cp $(SLICE)/grt/grt.sdc $(SLICE_RESULTS)/5_1_grt.sdc
	cp $(SLICE)/grt/route.guide $(SLICE_RESULTS)/route.guide
	$(SLICE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(@D)/flow.log 2>&1 \
	  || { tail -30 $(@D)/flow.log; exit 1; }
	$(call save_stage,$(SLICE_RESULTS)/5_route.odb,$(SLICE_RESULTS)/5_route.sdc,$(@D),route)
	cp $(SLICE_REPORTS)/5_route_drc.rpt $(@D)/route_drc.rpt

# FINAL
# Metal fill, the final report with extraction, and the GDS with the macros as black
# boxes, because the kit has no layout for them.
$(SLICE)/final/inputs.sha256: $(SLICE)/route/route.odb FORCE
	$(call stamp,$(SLICE)/route/route.def $(SLICE)/route/route.sdc $(SLICE_CONFIG) $(SPARE_SETTINGS) $(FLOW_SCRIPTS),$(TOOL_VERSIONS) $(SLICE_FLOW_VARS))

$(SLICE)/final/final.odb: $(SLICE)/final/inputs.sha256
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE)/route/route.odb $(SLICE_RESULTS)/5_route.odb
	cp $(SLICE)/route/route.sdc $(SLICE_RESULTS)/5_route.sdc
	$(SLICE_FLOW) do-finish do-gds > $(@D)/flow.log 2>&1 || { tail -30 $(@D)/flow.log; exit 1; }
	$(call save_stage,$(SLICE_RESULTS)/6_final.odb,$(SLICE_RESULTS)/6_final.sdc,$(@D),final)
	cp $(SLICE_RESULTS)/6_final.def $(@D)/final.def
	cp $(SLICE_RESULTS)/6_final.gds $(@D)/final.gds
	cp $(SLICE_RESULTS)/6_final.v $(@D)/final.v
	cp $(SLICE_RESULTS)/6_final.spef $(@D)/final.spef
	$(call slice_clock_report,$@,$(@D)/final.spef,$(@D))
	$(call spare_report,$@,$(SLICE_CONFIG),$(@D))

# TIMING AND CLOCK REPORTS
# Each corner is timed in a session of its own, as at sign-off, with the flow
# constraints read on the built tree. The SRAM clock lead's band is the tree step's own
# FF limit and the slice's 60 ps of skew at SS.
SRAM_LEAD_MIN_FF := $(shell sed -n 's/^export SRAM_CLOCK_LEAD_MIN_FF *= *//p' $(SLICE_CONFIG))
SLICE_SKEW_LIMIT := 60
LEAD_BAND         = SRAM_CLOCK_LEAD_MIN_FF=$(SRAM_LEAD_MIN_FF) SLICE_SKEW_LIMIT=$(SLICE_SKEW_LIMIT)

# $(call slice_clock_report,ODB,PARASITICS,OUT_DIR)
define slice_clock_report
	for corner in SS FF; do \
	  CORNER=$$corner IN_ODB=$(1) SDC=$(SLICE_SDC) PARASITICS=$(2) OUT_DIR=$(3) $(LEAD_BAND) \
	    $(call pnr_script,flow/scripts/report_clock.tcl) > $(3)/report_$$corner.log 2>&1 \
	    || { tail -20 $(3)/report_$$corner.log; exit 1; }; \
	done
	@cat $(3)/timing_SS.rpt $(3)/timing_FF.rpt $(3)/clock_SS.rpt $(3)/clock_FF.rpt
endef

# SLICE ABSTRACT
# The LEF and a Liberty view for each corner from the routed slice, each corner in a
# session of its own, from the flow constraints without their driving cells.
.PHONY: tcu_slice-abstract
tcu_slice-abstract: $(SLICE)/abstract/tcu_slice.lef

$(SLICE)/abstract/inputs.sha256: $(SLICE)/final/final.odb FORCE
	$(call stamp,$(SLICE)/final/final.def $(SLICE)/final/final.spef $(SLICE_SDC) flow/scripts/write_views.tcl,$(TOOL_VERSIONS))

$(SLICE)/abstract/tcu_slice.lef: $(SLICE)/abstract/inputs.sha256
	grep -v set_driving_cell $(SLICE_SDC) > $(@D)/views.sdc
	for corner in SS TT FF; do \
	  CORNER=$$corner IN_ODB=$(SLICE)/final/final.odb SPEF=$(SLICE)/final/final.spef SDC=$(@D)/views.sdc \
	    OUT_LIB=$(@D)/tcu_slice_$$corner.lib $(call pnr_script,flow/scripts/write_views.tcl) \
	    > $(@D)/views_$$corner.log 2>&1 || { tail -20 $(@D)/views_$$corner.log; exit 1; }; \
	done
	IN_ODB=$(SLICE)/final/final.odb OUT_LEF=$@.new $(call pnr_script,flow/scripts/write_views.tcl) \
	  > $(@D)/views_lef.log 2>&1 || { tail -20 $(@D)/views_lef.log; exit 1; }
	mv $@.new $@

# LAYOUT PICTURE
# The committed picture of the placed slice, drawn without the supply straps.
.PHONY: tcu_slice-picture
tcu_slice-picture: runs/tcu_slice_place.png

runs/tcu_slice_place.png: $(SLICE)/place/place.odb
	sed '/^SPECIALNETS/,/^END SPECIALNETS/d' $(SLICE)/place/place.def > $(SLICE)/place/picture.def
	IN_DEF=$(SLICE)/place/picture.def OUT_IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/scripts/save_image.tcl > $(SLICE)/place/image.log 2>&1

# CHECKS
# ci-slice runs the slice through placement, the floorplan and scan check, the
# equivalence of the placed netlist with the RTL, and the early sign-off run.
.PHONY: ci-slice check-floorplan check-floorplan-bad check-place-gate-bad check-cuts-bad check-spares-bad equivalence-slice early-slice \
  early-slice-1200
ci-slice: tcu_slice-place check-place-gate-bad check-cuts-bad check-spares-bad check-floorplan check-floorplan-bad equivalence-slice early-slice \
  early-slice-1200

# The placement gate must stop a placed slice with a constraint that matches nothing, an
# unconstrained endpoint, overlapping macros and an open supply pin.
check-place-gate-bad: $(SLICE)/place/place.odb
	@mkdir -p $(SLICE)/gate_bad
	@status=0; IN_ODB=$< SDC=tests/cases/place_gate_bad.sdc OUT_DIR=$(SLICE)/gate_bad \
	  GATE_EDITS=tests/cases/place_gate_bad.tcl $(call pnr_script,flow/scripts/check_place.tcl) \
	  > $(SLICE)/gate_bad/gate.log 2>&1 || status=$$?; \
	  cat $(SLICE)/gate_bad/gate.rpt; \
	  if [ $$status -eq 0 ]; then echo "the placement gate passed a bad slice"; exit 1; fi; \
	  while read -r miss; do \
	    grep -q "$$miss" $(SLICE)/gate_bad/gate.rpt || { echo "the placement gate did not report: $$miss"; exit 1; }; \
	  done < tests/cases/place_gate_bad.expect; echo "the placement gate stops the bad slice as expected"

# The spare report must stop a placed slice with a group moved off its registers, a spare
# gate that drives a net, one resized and free of dont_touch, a tie net free of dont_touch,
# a spare flop behind a clock gate and a spare at the die edge.
check-spares-bad: $(SLICE)/place/place.odb
	@rm -rf $(SLICE)/spares_bad; mkdir -p $(SLICE)/spares_bad; status=0; \
	  SPARE_EDITS=tests/cases/spares_bad.tcl IN_ODB=$< FLOW_CONFIG="$(SPARE_SETTINGS) $(SLICE_CONFIG)" OUT_REPORT=$(SLICE)/spares_bad/spares.rpt \
	    $(call pnr_script,flow/scripts/report_spares.tcl) > $(SLICE)/spares_bad/spares.log 2>&1 || status=$$?; \
	  $(call expect_fail,the spare report,$(SLICE)/spares_bad/spares.rpt,tests/cases/spares_bad.expect) | tail -2

# The cut report must stop on a macro turned a quarter, on a route log without the final
# congestion table or with a row it cannot read, and on a congestion report with an entry
# that lacks its comment line, a line that it cannot read, or an entry too few.
CUTS_BAD := $(SLICE)/cuts_bad

# $(call cuts_bad_case,CASE,EDITS,FAULT)
cuts_bad_case = rm -rf $(CUTS_BAD)/$(1); mkdir -p $(CUTS_BAD)/$(1); status=0; \
  CUT_EDITS=tests/cases/cuts_bad_$(2).tcl CUT_REPORT_FAULT=$(3) IN_ODB=$(SLICE)/place/place.odb \
    SDC=$(SLICE)/place/place.sdc OUT_DIR=$(CUTS_BAD)/$(1) OUT_REPORT=$(CUTS_BAD)/$(1)/cuts.rpt \
    $(call pnr_script,flow/scripts/report_cuts.tcl) > $(CUTS_BAD)/$(1)/report.log 2>&1 || status=$$?; \
  { echo "errors in $(CUTS_BAD)/$(1)/report.log:"; grep -E '^(\[ERROR|Error)' $(CUTS_BAD)/$(1)/report.log; } \
    > $(CUTS_BAD)/$(1).log || true; \
  $(call expect_fail,the cut report ($(1)),$(CUTS_BAD)/$(1).log,tests/cases/cuts_bad_$(1).expect)

check-cuts-bad: $(SLICE)/place/place.odb
	@$(call cuts_bad_case,orientation,orientation,)
	@$(call cuts_bad_case,no_table,no_table,)
	@$(call cuts_bad_case,table_row,table_row,)
	@$(call cuts_bad_case,comment,report,comment)
	@$(call cuts_bad_case,coordinate,report,coordinate)
	@$(call cuts_bad_case,entry,report,entry)

# The ECO pair is checked on its final layout against the frozen floorplan, because the
# ECO keeps the frozen outline and placement and has no placement of its own.
CHECK_FLOORPLAN ?= $(SLICE)/floorplan/floorplan.def
CHECK_PLACED    ?= $(SLICE)/place/place
check-floorplan: $(CHECK_PLACED).odb
	$(PYTHON) .ci/check_floorplan.py --config $(SLICE_CONFIG) \
	  --floorplan $(CHECK_FLOORPLAN) --placed $(CHECK_PLACED).def

# The check must reject a layout with a known fault, and name that fault.
check-floorplan-bad:
	@status=0; out=$$($(PYTHON) .ci/check_floorplan.py --config tests/cases/check_floorplan_bad.mk \
	  --floorplan tests/cases/check_floorplan_bad.def --placed tests/cases/check_floorplan_bad.def 2>&1) \
	  || status=$$?; echo "$$out"; \
	  if [ $$status -eq 0 ]; then echo "check_floorplan passed a bad layout"; exit 1; fi; \
	  for miss in $$(cat tests/cases/check_floorplan_bad.expect); do \
	    grep -q "MISS $$miss" <<< "$$out" || { echo "check_floorplan did not report $$miss"; exit 1; }; \
	  done; echo "check_floorplan rejects the bad layout as expected"

$(SLICE)/place/place.v: $(SLICE)/place/place.odb
	IN_ODB=$< OUT_VERILOG=$@ $(call pnr_script,flow/scripts/write_netlist.tcl) > $(@D)/write_netlist.log 2>&1

equivalence-slice: $(SLICE)/place/place.v
	@$(call prove_equal,tcu_slice,$(SLICE_SOURCES),$<,$(SLICE)/synth/stages,$(SLICE)/equivalence,core_clk ring_clk,$(SLICE_LIBS))

LIB_DIR    = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS  = $(filter-out %FAKE.lib,$(foreach vt,LVT RVT SLVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*)))
SLICE_LIBS = $(SLOW_LIBS) $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib

early-slice: $(SLICE)/place/place.odb
	signoff run -j $(NUM_CORES) signoff/tcu_slice.toml --early $(SLICE)/place/place.def --out $(BUILD)/signoff/tcu_slice.early

early-slice-1200: $(SLICE)/place/place.odb
	signoff run -j $(NUM_CORES) signoff/tcu_slice-1200.toml --early $(SLICE)/place/place.def --out $(BUILD)/signoff/tcu_slice-1200.early

# The whole sign-off run on the final layout, outside CI.
.PHONY: signoff-slice
signoff-slice: $(SLICE)/final/final.odb
	signoff run -j $(NUM_CORES) $(SIGNOFF_ARGS) signoff/tcu_slice.toml

# TCU_TOP
# The top level, with the slice as a hardened block.
include flow/tcu_top/top.mk

# EXCLUDE FILTER ECO
# The patched sources, the ECO of the routed slice and the top's ECO database.
include eco/eco.mk
include eco/layout.mk

# DROP STATUS METAL ECO
# The twice-patched sources and their bench, and the bench on the exclude filter ECO's RTL.
include eco/metal.mk

# OWN CHECKS
# The targets that the sign-off command does not measure.
include checks/checks.mk

# IR DROP OF THE PLACED SLICE
include flow/ir.mk

# METAL-ONLY ECO
# The drop status change on the exclude filter ECO's slice, in spare cells and metal alone,
# and the top with the metal slice. It follows the checks, whose lists its trial joins.
include eco/metal_layout.mk

# HAND-OFF VIEWS
include flow/handoff.mk

# PICTURES OF THE FINAL LAYOUTS
.PHONY: pictures
pictures: runs/tcu_slice_final.png runs/tcu_top_final.png

runs/tcu_slice_final.png: $(SLICE)/final/final.odb
	sed '/^SPECIALNETS/,/^END SPECIALNETS/d' $(SLICE)/final/final.def > $(SLICE)/final/picture.def
	IN_DEF=$(SLICE)/final/picture.def OUT_IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/scripts/save_image.tcl > $(SLICE)/final/image.log 2>&1

runs/tcu_top_final.png: $(TOP)/final/final.gds
	IN_DEF=$(TOP)/final/final.def SLICE_LEF=$(TOP)/abstract/tcu_slice.lef OUT_IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/tcu_top/save_image.tcl > $(TOP)/final/image.log 2>&1

# SIGNOFF
# Both levels from a clean checkout to GDS, frozen, with the exclude filter ECO and with
# the metal-only ECO, the whole sign-off run of all ten configurations, and the own checks
# on all three pairs of databases and at 833 ps, with the slice reset bench on RTL and
# netlists. Each slice is judged before its top, since
# the top's levels and power checks read the slice's verdict and power. The five pairs run
# side by side as far as memory allows, with the databases held as built. The own checks
# run whatever the verdicts, so that every miss is seen.
# SIGNOFF_ARGS=--record renews the runs' record (runs/signoff.csv), and --release applies
# the release bars.
SIGNOFF_ARGS ?=
SIGNOFF_DATABASES = $(SLICE)/final/final.odb $(SLICE)/abstract/tcu_slice.lef $(TOP)/final/final.gds \
  $(SLICE_ECO)/final/final.odb $(SLICE_ECO)/abstract/tcu_slice.lef $(TOP_ECO)/final/final.odb \
  $(SLICE_METAL)/final/final.odb $(SLICE_METAL)/abstract/tcu_slice.lef $(SLICE_METAL)/synth/synth.v $(TOP_METAL)/final/final.odb
SIGNOFF_HELD      = $(foreach file,$(SIGNOFF_DATABASES),-o $(file))

.PHONY: signoff signoff-runs signoff-top signoff-slice-eco signoff-top-eco signoff-frozen signoff-eco check-all-eco xcheck-eco \
  signoff-slice-metal signoff-top-metal signoff-metal check-all-metal signoff-slice-1200 signoff-top-1200 \
  signoff-slice-metal-1200 signoff-top-metal-1200 signoff-frozen-1200 signoff-metal-1200 check-all-1200 check-all-metal-1200 \
  xcheck-1200 xcheck-metal-1200
signoff-top: $(TOP)/final/final.gds
	signoff run -j $(NUM_CORES) $(SIGNOFF_ARGS) signoff/tcu_top.toml

signoff-slice-eco: $(SLICE_ECO)/final/final.odb
	signoff run -j $(NUM_CORES) $(SIGNOFF_ARGS) signoff/tcu_slice-eco.toml

signoff-top-eco: $(TOP_ECO)/final/final.odb
	signoff run -j $(NUM_CORES) $(SIGNOFF_ARGS) signoff/tcu_top-eco.toml

signoff-slice-metal: $(SLICE_METAL)/final/final.odb $(SLICE_METAL)/synth/synth.v
	signoff run -j $(NUM_CORES) $(SIGNOFF_ARGS) signoff/tcu_slice-metal.toml

signoff-top-metal: $(TOP_METAL)/final/final.odb
	signoff run -j $(NUM_CORES) $(SIGNOFF_ARGS) signoff/tcu_top-metal.toml

# THE 1.2 GHZ GRADE
# The frozen pair and the metal ECO's pair are signed off again at 833 ps, each top after
# the slice run of its own grade, whose verdict and power it reads.
signoff-slice-1200: $(SLICE)/final/final.odb
	signoff run -j $(NUM_CORES) $(SIGNOFF_ARGS) signoff/tcu_slice-1200.toml

signoff-top-1200: $(TOP)/final/final.gds
	signoff run -j $(NUM_CORES) $(SIGNOFF_ARGS) signoff/tcu_top-1200.toml

signoff-slice-metal-1200: $(SLICE_METAL)/final/final.odb $(SLICE_METAL)/synth/synth.v
	signoff run -j $(NUM_CORES) $(SIGNOFF_ARGS) signoff/tcu_slice-metal-1200.toml

signoff-top-metal-1200: $(TOP_METAL)/final/final.odb
	signoff run -j $(NUM_CORES) $(SIGNOFF_ARGS) signoff/tcu_top-metal-1200.toml

signoff-frozen:
	@status=0; \
	$(MAKE) --no-print-directory $(SIGNOFF_HELD) signoff-slice || status=1; \
	$(MAKE) --no-print-directory $(SIGNOFF_HELD) signoff-top || status=1; \
	exit $$status

# $(call signoff_pair,NAME) signs off the slice and then the top of the eco or metal pair
signoff_pair = status=0; \
  $(MAKE) --no-print-directory $(SIGNOFF_HELD) signoff-slice-$(1) || status=1; \
  $(MAKE) --no-print-directory $(SIGNOFF_HELD) signoff-top-$(1) || status=1; \
  exit $$status

signoff-eco:
	@+$(call signoff_pair,eco)

signoff-frozen-1200:
	@+$(call signoff_pair,1200)

signoff-metal-1200:
	@+$(call signoff_pair,metal-1200)

signoff-metal:
	@+$(call signoff_pair,metal)

# The own checks on the ECO databases, with the ECO configurations' budgets and drops.
# $(call check_pair,SLICE_DIR,TOP_DIR,SLICE_VIEWS,NAME) with NAME eco or metal
check_pair = $(MAKE) --no-print-directory check-all CHECK_SLICE=$(1) CHECK_TOP=$(2) CHECK_SLICE_VIEWS=$(3) \
  CHECKS=$(BUILD)/checks-$(4) CHECK_SLICE_NAME=tcu_slice-$(4) CHECK_TOP_NAME=tcu_top-$(4) \
  CHECK_FLOORPLAN=$(BUILD)/tcu_slice/floorplan/floorplan.def CHECK_PLACED=$(1)/final/final \
  CHECK_KEEP="$(1)/final/final.odb $(2)/final/final.odb" $(5)

check-all-eco:
	$(call check_pair,$(SLICE_ECO),$(TOP_ECO),$(TOP_ECO_VIEWS),eco)

# The own checks on the metal ECO databases, against the frozen floorplan as for the ECO.
check-all-metal:
	$(call check_pair,$(SLICE_METAL),$(TOP_METAL),$(TOP_METAL_VIEWS),metal)

# The checks that depend on the period, at 833 ps on the frozen and the metal pairs.
GRADE_CHECK_ARGS = CHECK_PERIOD=$(FLOW_PERIOD) OWN_CHECKS="$(GRADE_CHECKS)"

check-all-1200:
	$(MAKE) --no-print-directory check-all CHECKS=$(BUILD)/checks-1200 CHECK_SLICE_NAME=tcu_slice-1200 \
	  CHECK_TOP_NAME=tcu_top-1200 $(GRADE_CHECK_ARGS)

check-all-metal-1200:
	$(call check_pair,$(SLICE_METAL),$(TOP_METAL),$(TOP_METAL_VIEWS),metal-1200,$(GRADE_CHECK_ARGS))

# The four-state check on the patched RTL, and on the frozen and the twice-patched RTL at 833 ps.
xcheck-eco: $(ECO)/sources.done
	$(MAKE) --no-print-directory xcheck XCHECK=$(BUILD)/xcheck-eco XCHECK_RTL="$(call design_files,tcu_top-eco)"

xcheck-1200:
	$(MAKE) --no-print-directory xcheck XCHECK=$(BUILD)/xcheck-1200 XCHECK_PERIOD=0.$(FLOW_PERIOD)

xcheck-metal-1200: $(METAL)/sources.done
	$(MAKE) --no-print-directory xcheck XCHECK=$(BUILD)/xcheck-metal-1200 XCHECK_PERIOD=0.$(FLOW_PERIOD) \
	  XCHECK_RTL="$(call design_files,tcu_top-metal)"

# SIGNOFF SLOTS
# The ten runs alone, as make signoff starts them. A pair holds one run at a time, so the
# job count of the pairs is the number of runs that share the machine. A run is given a
# quarter more than the peak of one whole run: 8.6 GiB at -j 4, the same at both levels,
# and 11.5 GiB at -j 7 (a top), so 11 GiB up to four cores and 15 GiB above.
# Lower MEMORY_GIB or SIGNOFF_SLOTS where other work shares the machine, because make
# counts only its own runs.
MEMORY_GIB      ?= $(shell awk '/^MemTotal:/ { print int($$2 / 1048576) }' /proc/meminfo)
SIGNOFF_RUN_GIB  = $(if $(filter-out 1 2 3 4,$(NUM_CORES)),15,11)
SIGNOFF_SLOTS   ?= $(shell echo $$(( $(MEMORY_GIB) / $(SIGNOFF_RUN_GIB) )))

signoff-runs:
	@if ! [ "$(SIGNOFF_SLOTS)" -gt 0 ] 2> /dev/null; then \
	  echo "signoff: SIGNOFF_SLOTS is '$(SIGNOFF_SLOTS)' for $(MEMORY_GIB) GiB at $(SIGNOFF_RUN_GIB) GiB a run"; exit 1; fi
	@echo "signoff: at most $(SIGNOFF_SLOTS) runs at a time ($(MEMORY_GIB) GiB, $(SIGNOFF_RUN_GIB) GiB a run)"
	$(MAKE) --no-print-directory -j $(SIGNOFF_SLOTS) -k signoff-frozen signoff-frozen-1200 signoff-eco signoff-metal \
	  signoff-metal-1200

signoff: $(SIGNOFF_DATABASES)
	@status=0; \
	$(MAKE) --no-print-directory signoff-runs || status=1; \
	$(MAKE) --no-print-directory $(SIGNOFF_HELD) check-all || status=1; \
	$(MAKE) --no-print-directory $(SIGNOFF_HELD) check-all-1200 || status=1; \
	$(MAKE) --no-print-directory $(SIGNOFF_HELD) check-all-eco || status=1; \
	$(MAKE) --no-print-directory $(SIGNOFF_HELD) check-all-metal || status=1; \
	$(MAKE) --no-print-directory $(SIGNOFF_HELD) check-all-metal-1200 || status=1; \
	$(MAKE) --no-print-directory $(SIGNOFF_HELD) check-top-metal-frozen || status=1; \
	$(MAKE) --no-print-directory $(SIGNOFF_HELD) check-reset-bench || status=1; \
	$(MAKE) --no-print-directory $(SIGNOFF_HELD) xcheck xcheck-eco xcheck-metal xcheck-1200 xcheck-metal-1200 || status=1; \
	exit $$status

# CI
# The bench, coverage and mutants at both levels, the slice through placement with its
# checks and equivalence, the top through placement with its early sign-off run, the bad
# inputs of the own checks, the bench on the drop status patch's sources at the slice, and
# the drop status runs on the exclude filter ECO's RTL.
.PHONY: ci-bench-slice ci-bench-top ci-bench-slice-1200 ci-bench-top-1200 ci-top
test: ci-slice ci-bench-slice ci-bench-top ci-bench-slice-1200 ci-bench-top-1200 ci-top check-bad xcheck xcheck-1200 \
  eco-bench-slice eco-bench-top ci-metal-slice metal-bench-old

# The bad cases read the placed slice and the CI top, so they wait for both rather than
# build the same stages beside them.
check-bad: ci-slice ci-top

# The top is placed on the placed slice's views, in a build folder of its own, so that CI
# needs no routed slice and leaves the routed top alone.
ci-top: $(SLICE)/place/place.odb
	$(MAKE) --no-print-directory -o $(SLICE)/place/place.odb early-top early-top-1200 TOP=$(BUILD)/ci/tcu_top SLICE_ROUTED_VIEWS= \
	  SLICE_ABSTRACT_ODB=$(SLICE)/place/place.odb SLICE_ABSTRACT_DEF=$(SLICE)/place/place.def

early-top-1200: $(TOP)/place/place.odb
	signoff run -j $(NUM_CORES) signoff/tcu_top-1200.toml -D slice_views=$(SLICE_VIEWS) --early $(TOP)/place/place.def \
	  --out $(BUILD)/signoff/tcu_top-1200.early

ci-bench-slice:
	signoff run signoff/tcu_slice.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/tcu_slice

ci-bench-top:
	signoff run signoff/tcu_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/tcu_top

# The bench alone at 833 ps at both levels.
ci-bench-slice-1200:
	signoff run signoff/tcu_slice-1200.toml --only lock,design,bench --out $(BUILD)/ci/tcu_slice-1200

ci-bench-top-1200:
	signoff run signoff/tcu_top-1200.toml --only lock,design,bench --out $(BUILD)/ci/tcu_top-1200

FORCE:

