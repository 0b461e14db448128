# TCU_TOP
TOP         := $(BUILD)/tcu_top
TOP_SDC     ?= constraints/tcu_top_flow.sdc
TOP_SOURCES := $(call design_files,tcu_top)
TOP_CONFIG  := flow/tcu_top/config.mk
TOP_WORK    := $(TOP)/flow
TOP_RESULTS := $(TOP_WORK)/results/asap7/tcu_top/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/tcu_top/base
TOP_FLOORPLAN_SCRIPTS := $(addprefix flow/tcu_top/,slice_place.tcl tapcell.tcl pdn.tcl pins.tcl) \
                         flow/scripts/scan_swap.tcl
TOP_PLACE_SCRIPTS     := $(addprefix flow/tcu_top/,scan_stitch.tcl place_ports.tcl place_repair.tcl report_place.tcl) \
                         flow/scripts/scan_procs.tcl flow/scripts/spare_procs.tcl flow/scripts/spare_cells.tcl flow/scripts/report_spares.tcl \
                         $(SPARE_SETTINGS)

# The slice views are copied from the routed slice's LEF and Liberty views. With
# SLICE_ROUTED_VIEWS empty they are written here from the slice's database after its
# clock tree instead. A placed slice without a tree is no use here: its clock pin carries
# the load of every register inside (2.5 pF), and the top's tree breaks on it.
SLICE_VIEWS        := $(TOP)/abstract
SLICE_ROUTED_VIEWS ?= $(SLICE)/abstract
SLICE_ROUTED_GDS   ?= $(SLICE)/final/final.gds
SLICE_ABSTRACT_ODB ?= $(SLICE)/cts/cts.odb
SLICE_ABSTRACT_DEF ?= $(SLICE)/cts/cts.def
SLICE_GDS          := $(if $(SLICE_ROUTED_VIEWS),$(SLICE_VIEWS)/tcu_slice.gds)

# The tree is held to the 30 ps that the timing plan allows between the slice clock pins.
TOP_TREE_ARGS := $(call top_tree_args,30)

TOP_FLOW = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(abspath $(TOP_WORK)) \
  NUM_CORES=$(NUM_CORES) CORE_CLK_PERIOD=$(FLOW_PERIOD) SDC_FILE=$(abspath $(TOP_SDC)) \
  SYNTH_NETLIST_FILES=$(abspath $(TOP)/synth/synth.v) SLICE_VIEWS=$(abspath $(SLICE_VIEWS)) \
  TOP_SDC_FILE=$(abspath $(TOP_SDC)) CTS_ARGS='$(TOP_TREE_ARGS)' \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* $(BARRED_CLOCK_GATES) DFFHQx4_* DFFLQx4_*' \
  $(if $(SLICE_GDS),ADDITIONAL_GDS=$(abspath $(SLICE_GDS)),GDS_ALLOW_EMPTY='tcu_slice|fakeram.*') \
  $(FLOW_TOOL_VARS)

.PHONY: tcu_top-abstract tcu_top-synth tcu_top-floorplan tcu_top-place tcu_top-image early-top
.PHONY: tcu_top-cts tcu_top-route tcu_top-final
tcu_top-abstract: $(SLICE_VIEWS)/tcu_slice.lef
tcu_top-synth: $(TOP)/synth/synth.v
tcu_top-floorplan: $(TOP)/floorplan/floorplan.odb
tcu_top-place: $(TOP)/place/place.odb
tcu_top-cts: $(TOP)/cts/cts.odb
tcu_top-route: $(TOP)/route/route.odb
tcu_top-final: $(TOP)/final/final.gds
tcu_top-image: $(TOP)/place/place.png

# SLICE ABSTRACT
ifeq ($(SLICE_ROUTED_VIEWS),)
# The LEF and one Liberty view for each corner (TT for the power run of sign-off), each
# corner in a session of its own, from the slice's constraints without their driving cells.
$(SLICE_VIEWS)/inputs.sha256: $(SLICE_ABSTRACT_ODB) FORCE
	$(call stamp,$(SLICE_ABSTRACT_DEF) $(SLICE_SDC) flow/tcu_top/slice_views.tcl,$(TOOL_VERSIONS))

$(SLICE_VIEWS)/tcu_slice.lef: $(SLICE_VIEWS)/inputs.sha256
	cp $(SLICE_ABSTRACT_ODB) $(@D)/slice.odb
	grep -v set_driving_cell $(SLICE_SDC) > $(@D)/slice_views.sdc
	CORNER=SS IN_ODB=$(@D)/slice.odb SDC=$(@D)/slice_views.sdc OUT_LIB=$(@D)/tcu_slice_SS.lib OUT_LEF=$@.new \
	  $(call pnr_script,flow/tcu_top/slice_views.tcl) > $(@D)/views_SS.log 2>&1 || { tail -20 $(@D)/views_SS.log; exit 1; }
	for corner in TT FF; do \
	  CORNER=$$corner IN_ODB=$(@D)/slice.odb SDC=$(@D)/slice_views.sdc OUT_LIB=$(@D)/tcu_slice_$$corner.lib \
	    $(call pnr_script,flow/tcu_top/slice_views.tcl) > $(@D)/views_$$corner.log 2>&1 || { tail -20 $(@D)/views_$$corner.log; exit 1; }; \
	done
	mv $@.new $@
else
SLICE_ROUTED_FILES := $(addprefix $(SLICE_ROUTED_VIEWS)/,tcu_slice.lef tcu_slice_SS.lib tcu_slice_TT.lib tcu_slice_FF.lib \
                        tcu_slice_SS.mean tcu_slice_FF.mean)

$(SLICE_VIEWS)/inputs.sha256: $(SLICE_ROUTED_VIEWS)/tcu_slice.lef FORCE
	$(call stamp,$(SLICE_ROUTED_FILES) $(SLICE_ROUTED_GDS),)

$(SLICE_VIEWS)/tcu_slice.lef: $(SLICE_VIEWS)/inputs.sha256
	cp $(SLICE_ROUTED_FILES) $(@D)/
	cp $(SLICE_ROUTED_GDS) $(@D)/tcu_slice.gds
endif

# SYNTHESIS
# The slices stay black boxes, timed by their slow-corner view.
$(TOP)/synth/inputs.sha256: $(SLICE_VIEWS)/tcu_slice.lef FORCE
	$(call stamp,$(TOP_SOURCES) $(TOP_SDC) tools/synth_top.tcl $(SLICE_VIEWS)/tcu_slice_SS.lib,$(TOOL_VERSIONS) CORE_CLK_PERIOD=$(FLOW_PERIOD))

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
	$(call spare_report,$@,$(TOP_CONFIG),$(@D))
	@cat $(@D)/timing.rpt $(@D)/floorplan.rpt $(@D)/cells.rpt

# The port placement must stop on a stream output that reaches no register. It runs alone
# on the placed top of CI, which must pass, and again after tests/cases/place_ports_bad.tcl
# has cut axis_tdata[5] off from the register slice. TAP_CELL_NAME is the platform's tap
# cell at the top's first threshold voltage.
PORTS_ODB     ?= $(BUILD)/ci/tcu_top/place/place.odb
PORTS_BAD     := $(BUILD)/ci/place_ports_bad
PORTS_ENV      = IN_ODB=$(PORTS_ODB) TAP_CELL_NAME=TAPCELL_ASAP7_75t_L

.PHONY: check-place-ports-bad
check-place-ports-bad: $(PORTS_ODB)
	@rm -rf $(PORTS_BAD); mkdir -p $(PORTS_BAD)
	@$(PORTS_ENV) $(call pnr_script,flow/tcu_top/run_place_ports.tcl) > $(PORTS_BAD)/good.log 2>&1 \
	  || { tail -5 $(PORTS_BAD)/good.log; echo "the port placement stopped on $(PORTS_ODB)"; exit 1; }
	@grep -F '[INFO FLW-0897]' $(PORTS_BAD)/good.log || { echo "the port placement did not reach the stream ports"; exit 1; }
	@status=0; $(PORTS_ENV) PORT_EDITS=tests/cases/place_ports_bad.tcl $(call pnr_script,flow/tcu_top/run_place_ports.tcl) \
	  > $(PORTS_BAD)/bad.log 2>&1 || status=$$?; \
	  $(call expect_fail,the port placement,$(PORTS_BAD)/bad.log,tests/cases/place_ports_bad.expect)

# CLOCK TREE
# The tree, the constraints read again on it, setup and hold repair at both corners, and
# the clock arrivals at the slice pins and the top's registers.
TOP_CTS_SCRIPTS := $(addprefix flow/tcu_top/,cts_repair.tcl clock_report.tcl slice_clock_delay.tcl report_stage.tcl) \
  flow/scripts/delay_cells.tcl

$(TOP)/cts/inputs.sha256: $(TOP)/place/place.odb FORCE
	$(call stamp,$(TOP)/place/place.def $(TOP)/place/place.sdc $(TOP_SDC) $(TOP_CONFIG) $(TOP_CTS_SCRIPTS) $(SLICE_VIEWS)/tcu_slice_SS.lib $(SLICE_VIEWS)/tcu_slice_FF.lib,$(TOOL_VERSIONS) $(NUM_CORES) $(TOP_TREE_ARGS))

$(TOP)/cts/cts.odb: $(TOP)/cts/inputs.sha256
	mkdir -p $(TOP_RESULTS)
	cp $(TOP)/place/place.odb $(TOP_RESULTS)/3_place.odb
	cp $(TOP)/place/place.sdc $(TOP_RESULTS)/3_place.sdc
	$(TOP_FLOW) do-cts > $(@D)/flow.log 2>&1 || { tail -30 $(@D)/flow.log; exit 1; }
	$(call save_stage,$(TOP_RESULTS)/4_cts.odb,$(TOP_RESULTS)/4_cts.sdc,$(@D),cts)
	cp $(TOP_REPORTS)/4_clock_tree.rpt $(@D)/clock_tree_before_repair.rpt
	$(call report_stage,$@,$(@D)/cts.sdc,placement,$(@D))

# ROUTING
# Global routing with repair, judged on its own report before detailed routing, then
# detailed routing and the filler cells.
TOP_ROUTE_SCRIPTS := flow/tcu_top/report_global_route.tcl flow/scripts/grt_repair.tcl flow/scripts/delay_cells.tcl

$(TOP)/route/inputs.sha256: $(TOP)/cts/cts.odb FORCE
	$(call stamp,$(TOP)/cts/cts.def $(TOP)/cts/cts.sdc $(TOP_SDC) $(TOP_CONFIG) $(TOP_ROUTE_SCRIPTS),$(TOOL_VERSIONS) $(NUM_CORES))

$(TOP)/route/route.odb: $(TOP)/route/inputs.sha256
	mkdir -p $(TOP_RESULTS)
	cp $(TOP)/cts/cts.odb $(TOP_RESULTS)/4_cts.odb
	cp $(TOP)/cts/cts.sdc $(TOP_RESULTS)/4_cts.sdc
	$(TOP_FLOW) do-5_1_grt > $(@D)/global_route.log 2>&1 || { tail -30 $(@D)/global_route.log; exit 1; }
	cp $(TOP_REPORTS)/5_global_route_timing.rpt $(@D)/
	find $(TOP_REPORTS) -name 'congestion*.rpt' -exec cp {} $(@D)/ \;
	@grep -E 'overflow|Total wirelength' $(@D)/global_route.log | tail -4; cat $(@D)/5_global_route_timing.rpt | head -4
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(@D)/flow.log 2>&1 || { tail -30 $(@D)/flow.log; exit 1; }
	$(call save_stage,$(TOP_RESULTS)/5_route.odb,$(TOP_RESULTS)/5_route.sdc,$(@D),route)
	$(call report_stage,$@,$(@D)/route.sdc,extracted,$(@D))

# FINISH
# The final database, DEF, netlist and parasitics, and the GDS with the slice's own GDS
# merged in.
$(TOP)/final/inputs.sha256: $(TOP)/route/route.odb FORCE
	$(call stamp,$(TOP)/route/route.def $(TOP)/route/route.sdc $(TOP_CONFIG) flow/tcu_top/layer_rc.tcl flow/scripts/spare_procs.tcl flow/scripts/report_spares.tcl $(SPARE_SETTINGS) $(SLICE_GDS),$(TOOL_VERSIONS))

$(TOP)/final/final.gds: $(TOP)/final/inputs.sha256
	mkdir -p $(TOP_RESULTS)
	cp $(TOP)/route/route.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP)/route/route.sdc $(TOP_RESULTS)/5_route.sdc
	$(TOP_FLOW) do-finish do-gds > $(@D)/flow.log 2>&1 || { tail -30 $(@D)/flow.log; exit 1; }
	$(call save_stage,$(TOP_RESULTS)/6_final.odb,$(TOP_RESULTS)/6_final.sdc,$(@D),final)
	cp $(TOP_RESULTS)/6_final.v $(@D)/final.v
	cp $(TOP_RESULTS)/6_final.spef $(@D)/final.spef
	$(call spare_report,$(@D)/final.odb,$(TOP_CONFIG),$(@D))
	cp $(TOP_RESULTS)/6_final.gds $@

# $(call report_stage,ODB,SDC,PARASITICS,OUT_DIR) times a stage at both corners
report_stage = IN_ODB=$(1) SDC=$(2) PARASITICS=$(3) OUT_DIR=$(4) SLICE_VIEWS=$(SLICE_VIEWS) \
  $(call pnr_script,flow/tcu_top/report_stage.tcl) > $(4)/report.log 2>&1 || { tail -20 $(4)/report.log; exit 1; }; \
  cat $(4)/timing.rpt $(4)/clock_tree.rpt

# LAYOUT PICTURE
$(TOP)/place/place.png: $(TOP)/place/place.odb
	IN_DEF=$(TOP)/place/place.def SLICE_LEF=$(SLICE_VIEWS)/tcu_slice.lef OUT_IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/tcu_top/save_image.tcl > $(@D)/image.log 2>&1 || { tail -20 $(@D)/image.log; exit 1; }

# EARLY SIGN-OFF
early-top: $(TOP)/place/place.odb
	signoff run -j $(NUM_CORES) signoff/tcu_top.toml -D slice_views=$(SLICE_VIEWS) --early $(TOP)/place/place.def --out $(BUILD)/signoff/tcu_top.early
