SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD     ?= build
NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3
export FLOW_HOME

include tools/tools.mk
-include tools/sim.mk

.PHONY: all test synth floorplan place FORCE
all: place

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
FLOW_SCRIPTS  := $(sort $(wildcard flow/scripts/*.tcl))

# The platform's list of barred cells is replaced on the command line, because its
# config.mk sets it after ours. It no longer bars the scan flops, and it bars the flops
# that have no scan twin.
SLICE_FLOW_VARS = DESIGN_CONFIG=$(abspath $(SLICE_CONFIG)) WORK_HOME=$(abspath $(SLICE_WORK)) \
  NUM_CORES=$(NUM_CORES) SDC_FILE=$(abspath $(SLICE_SDC)) \
  SYNTH_NETLIST_FILES=$(abspath $(SLICE)/synth/synth.v) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL' \
  $(FLOW_TOOL_VARS)
SLICE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(SLICE_FLOW_VARS)

# $(call save_stage,ODB,SDC,STAGE_DIR,NAME)
define save_stage
	cp $(1) $(3)/$(4).odb
	cp $(2) $(3)/$(4).sdc
	IN_ODB=$(3)/$(4).odb OUT_DEF=$(3)/$(4).def $(call pnr_script,flow/scripts/write_def.tcl) > $(3)/write_def.log 2>&1
	gzip -f -k $(3)/$(4).def
endef

.PHONY: tcu_slice-synth tcu_slice-floorplan tcu_slice-place
tcu_slice-synth: $(SLICE)/synth/synth.v
tcu_slice-floorplan: $(SLICE)/floorplan/floorplan.odb
tcu_slice-place: $(SLICE)/place/place.odb

# SYNTHESIS
$(SLICE)/synth/inputs.sha256: FORCE
	$(call stamp,$(SLICE_SOURCES) $(SLICE_SDC) tools/synth.tcl tools/tools.mk,$(TOOL_VERSIONS))

$(SLICE)/synth/synth.v: $(SLICE)/synth/inputs.sha256
	rm -rf $(@D)/stages $(@D)/ref
	$(call synthesize,tcu_slice,$(SLICE_SDC),$(@D),$(SLICE_SOURCES))
	@grep -E '^(cells|registers|area)' $(@D)/results.txt

# FLOORPLAN
# Outline, macro columns, taps, grid, spine pins, and the swap to scan flops.
$(SLICE)/floorplan/inputs.sha256: $(SLICE)/synth/synth.v FORCE
	$(call stamp,$(SLICE)/synth/synth.v $(SLICE_SDC) $(SLICE_CONFIG) $(FLOW_SCRIPTS),$(TOOL_VERSIONS) $(SLICE_FLOW_VARS))

$(SLICE)/floorplan/floorplan.odb: $(SLICE)/floorplan/inputs.sha256
	rm -rf $(SLICE_WORK)
	$(SLICE_FLOW) do-yosys do-1_synth do-floorplan > $(@D)/flow.log 2>&1 || { tail -30 $(@D)/flow.log; exit 1; }
	$(call save_stage,$(SLICE_RESULTS)/2_floorplan.odb,$(SLICE_RESULTS)/2_floorplan.sdc,$(@D),floorplan)

# PLACEMENT
# The first global placement, scan stitching, source pins, global placement with timing,
# repair and detailed placement.
$(SLICE)/place/inputs.sha256: $(SLICE)/floorplan/floorplan.odb FORCE
	$(call stamp,$(SLICE)/floorplan/floorplan.def $(SLICE_SDC) $(SLICE_CONFIG) $(FLOW_SCRIPTS),$(TOOL_VERSIONS) $(SLICE_FLOW_VARS))

$(SLICE)/place/place.odb: $(SLICE)/place/inputs.sha256
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE)/floorplan/floorplan.odb $(SLICE_RESULTS)/2_floorplan.odb
	cp $(SLICE)/floorplan/floorplan.sdc $(SLICE_RESULTS)/2_floorplan.sdc
	$(SLICE_FLOW) do-place > $(@D)/flow.log 2>&1 || { tail -30 $(@D)/flow.log; exit 1; }
	$(call save_stage,$(SLICE_RESULTS)/3_place.odb,$(SLICE_RESULTS)/3_place.sdc,$(@D),place)
	cp $(SLICE_REPORTS)/3_regions.rpt $(@D)/regions.rpt
	IN_ODB=$@ SDC=$(SLICE_SDC) OUT_DIR=$(@D) \
	  $(call pnr_script,flow/scripts/check_place.tcl) > $(@D)/gate.log 2>&1 || { cat $(@D)/gate.rpt; exit 1; }
	IN_ODB=$@ SDC=$(@D)/place.sdc OUT_DIR=$(@D) \
	  $(call pnr_script,flow/scripts/report_place.tcl) > $(@D)/report.log 2>&1 || { tail -20 $(@D)/report.log; exit 1; }
	@cat $(@D)/regions.rpt $(@D)/timing.rpt $(@D)/cells.rpt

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
.PHONY: ci-slice check-floorplan check-floorplan-bad check-place-gate-bad equivalence-slice early-slice
ci-slice: tcu_slice-place check-place-gate-bad check-floorplan check-floorplan-bad equivalence-slice early-slice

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

check-floorplan: $(SLICE)/place/place.odb
	$(PYTHON) .ci/check_floorplan.py --config $(SLICE_CONFIG) \
	  --floorplan $(SLICE)/floorplan/floorplan.def --placed $(SLICE)/place/place.def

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

# TCU_TOP
# The top level, with the slice as a hardened block.
include flow/tcu_top/top.mk

# CI
test: ci-slice

FORCE:
