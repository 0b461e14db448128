# TCU_TOP
TOP         := $(BUILD)/tcu_top
TOP_SDC     ?= constraints/tcu_top_flow.sdc
TOP_SOURCES := $(call design_files,tcu_top)
TOP_CONFIG  := flow/tcu_top/config.mk
TOP_WORK    := $(TOP)/flow
TOP_RESULTS := $(TOP_WORK)/results/asap7/tcu_top/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/tcu_top/base
TOP_FLOORPLAN_SCRIPTS := $(addprefix flow/tcu_top/,slice_place.tcl tapcell.tcl foot_region.tcl pdn.tcl pins.tcl) \
                         flow/scripts/scan_swap.tcl
TOP_PLACE_SCRIPTS     := $(addprefix flow/tcu_top/,scan_stitch.tcl foot_region.tcl place_repair.tcl report_place.tcl)

# The abstract is taken from the slice's placed database unless another is named.
SLICE_VIEWS        := $(TOP)/abstract
SLICE_ABSTRACT_ODB ?= $(SLICE)/place/place.odb
SLICE_ABSTRACT_DEF ?= $(SLICE)/place/place.def

TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(abspath $(TOP_WORK)) \
  NUM_CORES=$(NUM_CORES) SDC_FILE=$(abspath $(TOP_SDC)) \
  SYNTH_NETLIST_FILES=$(abspath $(TOP)/synth/synth.v) SLICE_VIEWS=$(abspath $(SLICE_VIEWS)) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_*' \
  $(FLOW_TOOL_VARS)

.PHONY: tcu_top-abstract tcu_top-synth tcu_top-floorplan tcu_top-place tcu_top-image early-top
tcu_top-abstract: $(SLICE_VIEWS)/tcu_slice.lef
tcu_top-synth: $(TOP)/synth/synth.v
tcu_top-floorplan: $(TOP)/floorplan/floorplan.odb
tcu_top-place: $(TOP)/place/place.odb
tcu_top-image: $(TOP)/place/place.png

# SLICE ABSTRACT
# The LEF and one Liberty view for each corner, each corner in a session of its own, from
# the slice's constraints without their driving cells.
$(SLICE_VIEWS)/inputs.sha256: $(SLICE_ABSTRACT_ODB) FORCE
	$(call stamp,$(SLICE_ABSTRACT_DEF) $(SLICE_SDC) flow/tcu_top/slice_views.tcl,$(TOOL_VERSIONS))

$(SLICE_VIEWS)/tcu_slice.lef: $(SLICE_VIEWS)/inputs.sha256
	cp $(SLICE_ABSTRACT_ODB) $(@D)/slice.odb
	grep -v set_driving_cell $(SLICE_SDC) > $(@D)/slice_views.sdc
	CORNER=SS IN_ODB=$(@D)/slice.odb SDC=$(@D)/slice_views.sdc OUT_LIB=$(@D)/tcu_slice_SS.lib OUT_LEF=$@.new \
	  $(call pnr_script,flow/tcu_top/slice_views.tcl) > $(@D)/views_SS.log 2>&1 || { tail -20 $(@D)/views_SS.log; exit 1; }
	CORNER=FF IN_ODB=$(@D)/slice.odb SDC=$(@D)/slice_views.sdc OUT_LIB=$(@D)/tcu_slice_FF.lib \
	  $(call pnr_script,flow/tcu_top/slice_views.tcl) > $(@D)/views_FF.log 2>&1 || { tail -20 $(@D)/views_FF.log; exit 1; }
	mv $@.new $@

# SYNTHESIS
# The slices stay black boxes, timed by their slow-corner view.
$(TOP)/synth/inputs.sha256: $(SLICE_VIEWS)/tcu_slice.lef FORCE
	$(call stamp,$(TOP_SOURCES) $(TOP_SDC) tools/synth_top.tcl $(SLICE_VIEWS)/tcu_slice_SS.lib,$(TOOL_VERSIONS))

$(TOP)/synth/synth.v: $(TOP)/synth/inputs.sha256
	rm -rf $(@D)/stages $(@D)/ref
	$(call synthesize_top,tcu_top,$(TOP_SDC),$(@D),$(TOP_SOURCES),$(SLICE_VIEWS)/tcu_slice_SS.lib)
	@grep -E '^(cells|registers|area)' $(@D)/results.txt

# FLOORPLAN
# Slices, rows in the spine, taps, grid, pins, and the swap to scan flops.
$(TOP)/floorplan/inputs.sha256: $(TOP)/synth/synth.v FORCE
	$(call stamp,$(TOP)/synth/synth.v $(TOP_SDC) $(TOP_CONFIG) $(TOP_FLOORPLAN_SCRIPTS) $(SLICE_VIEWS)/tcu_slice.lef $(SLICE_VIEWS)/tcu_slice_SS.lib,$(TOOL_VERSIONS) $(NUM_CORES))

$(TOP)/floorplan/floorplan.odb: $(TOP)/floorplan/inputs.sha256
	rm -rf $(TOP_WORK)
	$(TOP_FLOW) do-yosys do-1_synth do-floorplan > $(@D)/flow.log 2>&1 || { tail -30 $(@D)/flow.log; exit 1; }
	$(call save_stage,$(TOP_RESULTS)/2_floorplan.odb,$(TOP_RESULTS)/2_floorplan.sdc,$(@D),floorplan)

# PLACEMENT
# Global placement, scan stitching, global placement with timing, repair and detailed
# placement, then timing at the slow corner on the abstract.
$(TOP)/place/inputs.sha256: $(TOP)/floorplan/floorplan.odb FORCE
	$(call stamp,$(TOP)/floorplan/floorplan.def $(TOP_SDC) $(TOP_CONFIG) $(TOP_PLACE_SCRIPTS) $(SLICE_VIEWS)/tcu_slice_SS.lib,$(TOOL_VERSIONS) $(NUM_CORES))

$(TOP)/place/place.odb: $(TOP)/place/inputs.sha256
	mkdir -p $(TOP_RESULTS)
	cp $(TOP)/floorplan/floorplan.odb $(TOP_RESULTS)/2_floorplan.odb
	cp $(TOP)/floorplan/floorplan.sdc $(TOP_RESULTS)/2_floorplan.sdc
	$(TOP_FLOW) do-place > $(@D)/flow.log 2>&1 || { tail -30 $(@D)/flow.log; exit 1; }
	$(call save_stage,$(TOP_RESULTS)/3_place.odb,$(TOP_RESULTS)/3_place.sdc,$(@D),place)
	IN_ODB=$@ SDC=$(@D)/place.sdc SLICE_LIB=$(SLICE_VIEWS)/tcu_slice_SS.lib OUT_DIR=$(@D) \
	  $(call pnr_script,flow/tcu_top/report_place.tcl) > $(@D)/report.log 2>&1 || { tail -20 $(@D)/report.log; exit 1; }
	@cat $(@D)/timing.rpt $(@D)/floorplan.rpt $(@D)/cells.rpt

# LAYOUT PICTURE
$(TOP)/place/place.png: $(TOP)/place/place.odb
	IN_DEF=$(TOP)/place/place.def SLICE_LEF=$(SLICE_VIEWS)/tcu_slice.lef OUT_IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/tcu_top/save_image.tcl > $(@D)/image.log 2>&1 || { tail -20 $(@D)/image.log; exit 1; }

# EARLY SIGN-OFF
early-top: $(TOP)/place/place.odb
	signoff run -j $(NUM_CORES) signoff/tcu_top.toml --early $(TOP)/place/place.def --out $(BUILD)/signoff/tcu_top.early
