# TCU_SLICE ECO
SLICE_ECO         := $(BUILD)/tcu_slice-eco
SLICE_ECO_SOURCES := $(call design_files,tcu_slice-eco)
SLICE_ECO_REPORTS := $(SLICE_ECO)/reports
SLICE_ECO_WORK    := $(SLICE_ECO)/flow
SLICE_ECO_RESULTS := $(SLICE_ECO_WORK)/results/asap7/tcu_slice/base
ECO_SCRIPTS       := $(sort $(wildcard flow/eco/*.tcl))

# The barred cells are the slice flow's own. A frozen clock leaf clocks at most two new
# registers itself, and more hang at most six on a sibling buffer of it. New registers
# move beside their leaf when they lie more than 10 um from its sinks, new loads farther
# than 15 um from a frozen driver get a buffer of their own, and the ECO may touch 3% of
# the frozen cells.
ECO_TOUCH_SHARE := 0.03
ECO_DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* $(BARRED_CLOCK_GATES) DFFHQx4_* DFFLQx4_* SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL

# The flow's constraints keep the read data inputs 150 ps inside the period. The exclude
# filter ECO's repair holds them 70 ps inside it, 80 ps with repair's margin, because the
# metal change's XOR2 and wires took about 56 ps of read data bit 1 in release 1.3 and
# flat timing reads that path about 12 ps worse than the slice.
READ_DATA_RESERVE := 70

SLICE_ECO_VARS   = ECO_LOGIC=$(abspath flow/eco/exclude_filter.tcl) DONT_USE_CELLS='$(ECO_DONT_USE)' \
  ECO_MAX_DISPLACEMENT=30 ECO_LEAF_SINKS=6 ECO_SIBLING_SINKS=3 ECO_LEAF_REACH=10 ECO_TAP_DISTANCE=15 ECO_SWAP_ROUNDS=200 ECO_TOUCH_SHARE=$(ECO_TOUCH_SHARE) \
  SETUP_SLACK_MARGIN=10 HOLD_SLACK_MARGIN=10 READ_DATA_RESERVE=$(READ_DATA_RESERVE)

SLICE_ECO_FLOW = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile $(SLICE_FLOW_VARS) \
  WORK_HOME=$(abspath $(SLICE_ECO_WORK))

.PHONY: tcu_slice-eco tcu_slice-eco-synth tcu_slice-eco-edit tcu_slice-eco-route tcu_slice-eco-final equivalence-slice-eco
tcu_slice-eco: $(SLICE_ECO)/abstract/tcu_slice.lef
tcu_slice-eco-synth: $(SLICE_ECO)/synth/synth.v
tcu_slice-eco-edit: $(SLICE_ECO)/eco.odb
tcu_slice-eco-route: $(SLICE_ECO)/route/route.odb
tcu_slice-eco-final: $(SLICE_ECO)/final/final.odb

# REFERENCE SYNTHESIS
$(SLICE_ECO)/synth/inputs.sha256: $(ECO)/sources.done FORCE
	$(call stamp,$(SLICE_ECO_SOURCES) $(SLICE_SDC) tools/synth.tcl tools/tools.mk,$(TOOL_VERSIONS) CORE_CLK_PERIOD=$(FLOW_PERIOD))

$(SLICE_ECO)/synth/synth.v: $(SLICE_ECO)/synth/inputs.sha256
	rm -rf $(@D)/stages $(@D)/ref
	$(call synthesize,tcu_slice,$(SLICE_SDC),$(@D),$(SLICE_ECO_SOURCES))
	@grep -E '^(cells|registers|area)' $(@D)/results.txt

# EDIT
# New registers, their write enables and read words, the compare beside the ID match, its
# two decision stages and the summary valid gates, placed with the frozen cells locked, on
# clock leaves and in scan chains, and the new nets repaired. The touched cells are counted
# here, before routing. Every new register must be clocked through buffers alone, and the
# query that holds this must reject a new register moved behind a clock gate.
$(SLICE_ECO)/inputs.sha256: $(SLICE)/final/final.odb $(SLICE_ECO)/synth/synth.v FORCE
	$(call stamp,$(SLICE)/final/final.def $(SLICE_ECO)/synth/synth.v $(SLICE_SDC) $(ECO_SCRIPTS) tests/cases/eco_clock_gate_bad.tcl tests/cases/eco_clock_gate_bad.expect,$(TOOL_VERSIONS) $(SLICE_ECO_VARS))

$(SLICE_ECO)/eco.odb: $(SLICE_ECO)/inputs.sha256
	mkdir -p $(SLICE_ECO_REPORTS)
	IN_ODB=$(SLICE)/final/final.odb OUT_CELLS=$(SLICE_ECO_REPORTS)/frozen_cells.txt \
	  $(call pnr_script,flow/eco/cells.tcl) > $(SLICE_ECO_REPORTS)/cells.log 2>&1 || { tail -20 $(SLICE_ECO_REPORTS)/cells.log; exit 1; }
	IN_ODB=$(SLICE)/final/final.odb SDC=$(SLICE_SDC) REF_NETLIST=$(SLICE_ECO)/synth/synth.v OUT_DIR=$(SLICE_ECO_REPORTS) \
	  OUT_ODB=$(SLICE_ECO)/edit.odb $(SLICE_ECO_VARS) $(call pnr_script,flow/eco/eco_edit.tcl) \
	  > $(SLICE_ECO_REPORTS)/edit.log 2>&1 || { tail -20 $(SLICE_ECO_REPORTS)/edit.log; exit 1; }
	IN_ODB=$(SLICE_ECO)/edit.odb FROZEN_CELLS=$(SLICE_ECO_REPORTS)/frozen_cells.txt CHANGES=$(SLICE_ECO_REPORTS)/changes.txt \
	  OUT_REPORT=$(SLICE_ECO_REPORTS)/touched_cells_edit.rpt $(SLICE_ECO_VARS) $(call pnr_script,flow/eco/touched_cells.tcl) \
	  > $(SLICE_ECO_REPORTS)/touched_edit.log 2>&1 || { tail -5 $(SLICE_ECO_REPORTS)/touched_edit.log; exit 1; }
	IN_ODB=$(SLICE_ECO)/edit.odb CHANGES=$(SLICE_ECO_REPORTS)/changes.txt OUT_REPORT=$(SLICE_ECO_REPORTS)/clock_gates.rpt \
	  $(call pnr_script,flow/eco/clock_gates.tcl) > $(SLICE_ECO_REPORTS)/clock_gates.log 2>&1 \
	  || { grep MISS $(SLICE_ECO_REPORTS)/clock_gates.rpt; tail -5 $(SLICE_ECO_REPORTS)/clock_gates.log; exit 1; }
	@tail -1 $(SLICE_ECO_REPORTS)/clock_gates.rpt
	@status=0; IN_ODB=$(SLICE_ECO)/edit.odb CHANGES=$(SLICE_ECO_REPORTS)/changes.txt CLOCK_EDITS=tests/cases/eco_clock_gate_bad.tcl \
	  OUT_REPORT=$(SLICE_ECO_REPORTS)/clock_gates_bad.rpt $(call pnr_script,flow/eco/clock_gates.tcl) \
	  > $(SLICE_ECO_REPORTS)/clock_gates_bad.log 2>&1 || status=$$?; \
	  $(call expect_fail,the ECO clock query,$(SLICE_ECO_REPORTS)/clock_gates_bad.rpt,tests/cases/eco_clock_gate_bad.expect) | tail -2
	IN_ODB=$(SLICE_ECO)/edit.odb OUT_DEF=$(SLICE_ECO)/eco.def $(call pnr_script,flow/scripts/write_def.tcl) > $(SLICE_ECO_REPORTS)/write_def.log 2>&1
	mv $(SLICE_ECO)/edit.odb $@
	@head -7 $(SLICE_ECO_REPORTS)/touched_cells_edit.rpt

# INCREMENTAL ROUTE
# The nets without wires are routed and the fillers put back. The routed edit is then
# timed on its own extraction: setup by threshold swaps on the worst paths, and hold by
# buffers on the new nets, whose wires a second pass adds. The final count takes in both.
$(SLICE_ECO)/route/inputs.sha256: $(SLICE_ECO)/eco.odb FORCE
	$(call stamp,$(SLICE_ECO)/eco.def $(SLICE_SDC) $(ECO_SCRIPTS),$(TOOL_VERSIONS) $(SLICE_ECO_VARS))

$(SLICE_ECO)/route/route.odb: $(SLICE_ECO)/route/inputs.sha256
	IN_ODB=$(SLICE_ECO)/eco.odb OUT_ODB=$(@D)/first.odb OUT_DIR=$(@D) FROZEN_CELLS=$(SLICE_ECO_REPORTS)/frozen_cells.txt \
	  $(call pnr_script,flow/eco/eco_route.tcl) > $(@D)/first_route.log 2>&1 || { tail -20 $(@D)/first_route.log; exit 1; }
	IN_ODB=$(@D)/first.odb OUT_SPEF=$(@D)/first.spef $(call pnr_script,flow/eco/extract.tcl) > $(@D)/first_extract.log 2>&1 \
	  || { tail -20 $(@D)/first_extract.log; exit 1; }
	IN_ODB=$(@D)/first.odb SPEF=$(@D)/first.spef SDC=$(SLICE_SDC) OUT_ODB=$(@D)/timing.odb OUT_DIR=$(SLICE_ECO_REPORTS) \
	  FROZEN_CELLS=$(SLICE_ECO_REPORTS)/frozen_cells.txt $(SLICE_ECO_VARS) $(call pnr_script,flow/eco/eco_timing.tcl) \
	  > $(@D)/timing.log 2>&1 || { tail -20 $(@D)/timing.log; exit 1; }
	IN_ODB=$(@D)/timing.odb OUT_ODB=$(@D)/routed.odb OUT_DIR=$(@D) FROZEN_CELLS=$(SLICE_ECO_REPORTS)/frozen_cells.txt \
	  $(call pnr_script,flow/eco/eco_route.tcl) > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }
	IN_ODB=$(@D)/routed.odb FROZEN_CELLS=$(SLICE_ECO_REPORTS)/frozen_cells.txt \
	  CHANGES="$(SLICE_ECO_REPORTS)/changes.txt $(SLICE_ECO_REPORTS)/timing_changes.txt" \
	  OUT_REPORT=$(SLICE_ECO_REPORTS)/touched_cells.rpt $(SLICE_ECO_VARS) $(call pnr_script,flow/eco/touched_cells.tcl) \
	  > $(@D)/touched.log 2>&1 || { tail -5 $(@D)/touched.log; exit 1; }
	cp $(@D)/fill.txt $(SLICE_ECO_REPORTS)/fill.txt
	$(call save_stage,$(@D)/routed.odb,$(SLICE)/final/final.sdc,$(@D),route)
	rm $(@D)/routed.odb
	@cat $(SLICE_ECO_REPORTS)/timing_round.txt; head -7 $(SLICE_ECO_REPORTS)/touched_cells.rpt

# FINAL
# The flow's own finish on the routed edit: the final report with extraction, the
# netlist, the SPEF and the GDS. Each corner is then timed in a session of its own, and
# the clock leaves of the new registers and the frozen leaves beside them are compared
# with the frozen slice.
$(SLICE_ECO)/final/inputs.sha256: $(SLICE_ECO)/route/route.odb FORCE
	$(call stamp,$(SLICE_ECO)/route/route.def $(SLICE_CONFIG) $(SPARE_SETTINGS) $(FLOW_SCRIPTS) flow/eco/clock_leaves.tcl eco/spare_pins.py,$(TOOL_VERSIONS) $(SLICE_FLOW_VARS))

$(SLICE_ECO)/final/final.odb: $(SLICE_ECO)/final/inputs.sha256
	rm -rf $(SLICE_ECO_WORK)
	mkdir -p $(SLICE_ECO_RESULTS)
	cp $(SLICE_ECO)/route/route.odb $(SLICE_ECO_RESULTS)/5_route.odb
	cp $(SLICE_ECO)/route/route.sdc $(SLICE_ECO_RESULTS)/5_route.sdc
	$(SLICE_ECO_FLOW) do-finish do-gds > $(@D)/flow.log 2>&1 || { tail -30 $(@D)/flow.log; exit 1; }
	$(call save_stage,$(SLICE_ECO_RESULTS)/6_final.odb,$(SLICE_ECO_RESULTS)/6_final.sdc,$(@D),final)
	for view in def gds v spef; do cp $(SLICE_ECO_RESULTS)/6_final.$$view $(@D)/final.$$view; done
	$(call slice_clock_report,$@,$(@D)/final.spef,$(@D))
	$(call spare_report,$@,$(SLICE_CONFIG),$(@D))
	$(PYTHON) eco/spare_pins.py $(SLICE)/final/final.def $(@D)/final.def > $(@D)/spare_pins.txt \
	  || { cat $(@D)/spare_pins.txt; exit 1; }
	@tail -1 $(@D)/spare_pins.txt
	for corner in SS FF; do \
	  for side in frozen eco; do \
	    if [ $$side = frozen ]; then odb=$(SLICE)/final/final.odb; spef=$(SLICE)/final/final.spef; \
	    else odb=$@; spef=$(@D)/final.spef; fi; \
	    CORNER=$$corner IN_ODB=$$odb PARASITICS=$$spef SDC=$(SLICE_SDC) LEAVES=$(SLICE_ECO_REPORTS)/leaves.txt \
	      OUT_REPORT=$(SLICE_ECO_REPORTS)/leaves_$${side}_$$corner.rpt $(call pnr_script,flow/eco/clock_leaves.tcl) \
	      > $(SLICE_ECO_REPORTS)/leaves_$${side}_$$corner.log 2>&1 \
	      || { tail -20 $(SLICE_ECO_REPORTS)/leaves_$${side}_$$corner.log; exit 1; }; \
	  done; \
	done

# ABSTRACT
# The LEF and a Liberty view for each corner, each corner in a session of its own, from
# the flow constraints without their driving cells, as for the frozen slice.
$(SLICE_ECO)/abstract/inputs.sha256: $(SLICE_ECO)/final/final.odb FORCE
	$(call stamp,$(SLICE_ECO)/final/final.def $(SLICE_ECO)/final/final.spef $(SLICE_SDC) flow/scripts/write_views.tcl,$(TOOL_VERSIONS))

$(SLICE_ECO)/abstract/tcu_slice.lef: $(SLICE_ECO)/abstract/inputs.sha256
	grep -v set_driving_cell $(SLICE_SDC) > $(@D)/views.sdc
	for corner in SS TT FF; do \
	  CORNER=$$corner IN_ODB=$(SLICE_ECO)/final/final.odb SPEF=$(SLICE_ECO)/final/final.spef SDC=$(@D)/views.sdc \
	    OUT_LIB=$(@D)/tcu_slice_$$corner.lib $(call pnr_script,flow/scripts/write_views.tcl) \
	    > $(@D)/views_$$corner.log 2>&1 || { tail -20 $(@D)/views_$$corner.log; exit 1; }; \
	done
	IN_ODB=$(SLICE_ECO)/final/final.odb OUT_LEF=$@.new $(call pnr_script,flow/scripts/write_views.tcl) \
	  > $(@D)/views_lef.log 2>&1 || { tail -20 $(@D)/views_lef.log; exit 1; }
	mv $@.new $@

# EQUIVALENCE
# The ECO database's netlist against the patched RTL, as for the placed slice.
equivalence-slice-eco: $(SLICE_ECO)/final/final.odb $(SLICE_ECO)/synth/synth.v
	@$(call prove_equal,tcu_slice,$(SLICE_ECO_SOURCES),$(SLICE_ECO)/final/final.v,$(SLICE_ECO)/synth/stages,$(SLICE_ECO)/equivalence,core_clk ring_clk,$(SLICE_LIBS))

# TCU_TOP WITH THE ECO SLICE
# The top keeps its own netlist and layout. Its final database takes the ECO slice's
# views in all four instances and its GDS in the merge, and is timed with them. Slice
# inputs that miss hold at FF get buffers in a scripted ECO of the top.
TOP_ECO         := $(BUILD)/tcu_top-eco
TOP_ECO_VIEWS   := $(TOP_ECO)/abstract
TOP_ECO_REPORTS := $(TOP_ECO)/reports
TOP_ECO_WORK    := $(TOP_ECO)/flow
TOP_ECO_RESULTS := $(TOP_ECO_WORK)/results/asap7/tcu_top/base
TOP_ECO_VARS     = TOP_HOLD_TARGET=0 TOP_HOLD_STEPS=4 TOP_HOLD_BUFFER=BUFx2_ASAP7_75t_R ECO_TOUCH_SHARE=$(ECO_TOUCH_SHARE) \
  ECO_MAX_DISPLACEMENT=30
TOP_ECO_FLOW     = $(TOP_FLOW) WORK_HOME=$(abspath $(TOP_ECO_WORK)) SLICE_VIEWS=$(abspath $(TOP_ECO_VIEWS)) \
  ADDITIONAL_GDS=$(abspath $(TOP_ECO_VIEWS)/tcu_slice.gds)
TOP_ECO_SCRIPTS := $(addprefix flow/eco/,cells.tcl top_timing.tcl top_hold.tcl eco_route.tcl touched_cells.tcl)

.PHONY: tcu_top-eco
tcu_top-eco: $(TOP_ECO)/final/final.odb

# $(call top_eco_timing,ODB,SPEF,OUT_DIR) times the top at SS and FF, a session each
define top_eco_timing
	mkdir -p $(3)
	for corner in SS FF; do \
	  CORNER=$$corner IN_ODB=$(1) SPEF=$(2) SDC=$(TOP_SDC) SLICE_VIEWS=$(TOP_ECO_VIEWS) OUT_DIR=$(3) $(TOP_ECO_VARS) \
	    $(call pnr_script,flow/eco/top_timing.tcl) > $(3)/timing_$$corner.log 2>&1 || { tail -20 $(3)/timing_$$corner.log; exit 1; }; \
	done
	@cat $(3)/timing_SS.rpt $(3)/timing_FF.rpt
endef

# SLICE VIEWS
# The top was placed and routed on the frozen slice's abstract, so the ECO slice must
# bring the same one.
$(TOP_ECO_VIEWS)/inputs.sha256: $(SLICE_ECO)/abstract/tcu_slice.lef FORCE
	$(call stamp,$(addprefix $(SLICE_ECO)/abstract/,tcu_slice.lef tcu_slice_SS.lib tcu_slice_TT.lib tcu_slice_FF.lib) $(SLICE_ECO)/final/final.gds,)

# $(call take_slice_views,SLICE_DIR,WHAT) copies a changed slice's views for the top
define take_slice_views
	cmp $(1)/abstract/tcu_slice.lef $(SLICE_VIEWS)/tcu_slice.lef \
	  || { echo "the $(2) slice's LEF differs from the one the top was built on"; exit 1; }
	cp $(addprefix $(1)/abstract/,tcu_slice_SS.lib tcu_slice_TT.lib tcu_slice_FF.lib) $(@D)/
	cp $(1)/final/final.gds $(@D)/tcu_slice.gds
	cp $(1)/abstract/tcu_slice.lef $@
endef

$(TOP_ECO_VIEWS)/tcu_slice.lef: $(TOP_ECO_VIEWS)/inputs.sha256
	$(call take_slice_views,$(SLICE_ECO),ECO)

# HOLD REPAIR
$(TOP_ECO)/route/inputs.sha256: $(TOP)/final/final.gds $(TOP_ECO_VIEWS)/tcu_slice.lef FORCE
	$(call stamp,$(TOP)/final/final.def $(TOP)/final/final.spef $(TOP_SDC) $(TOP_ECO_VIEWS)/tcu_slice_SS.lib $(TOP_ECO_VIEWS)/tcu_slice_FF.lib $(TOP_ECO_SCRIPTS),$(TOOL_VERSIONS) $(TOP_ECO_VARS))

$(TOP_ECO)/route/route.odb: $(TOP_ECO)/route/inputs.sha256
	mkdir -p $(TOP_ECO_REPORTS)
	IN_ODB=$(TOP)/final/final.odb OUT_CELLS=$(TOP_ECO_REPORTS)/frozen_cells.txt \
	  $(call pnr_script,flow/eco/cells.tcl) > $(TOP_ECO_REPORTS)/cells.log 2>&1 || { tail -20 $(TOP_ECO_REPORTS)/cells.log; exit 1; }
	$(call top_eco_timing,$(TOP)/final/final.odb,$(TOP)/final/final.spef,$(TOP_ECO_REPORTS)/before)
	IN_ODB=$(TOP)/final/final.odb SPEF=$(TOP)/final/final.spef SDC=$(TOP_SDC) SLICE_VIEWS=$(TOP_ECO_VIEWS) \
	  MISSES=$(TOP_ECO_REPORTS)/before/slice_hold_FF.txt OUT_DIR=$(TOP_ECO_REPORTS) OUT_ODB=$(@D)/hold.odb $(TOP_ECO_VARS) \
	  $(call pnr_script,flow/eco/top_hold.tcl) > $(@D)/hold.log 2>&1 || { tail -20 $(@D)/hold.log; exit 1; }
	if grep -q '^added' $(TOP_ECO_REPORTS)/changes.txt; then \
	  IN_ODB=$(@D)/hold.odb OUT_ODB=$(@D)/routed.odb OUT_DIR=$(@D) FROZEN_CELLS=$(TOP_ECO_REPORTS)/frozen_cells.txt \
	    $(call pnr_script,flow/eco/eco_route.tcl) > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }; \
	else cp $(TOP)/final/final.odb $(@D)/routed.odb; fi
	IN_ODB=$(@D)/routed.odb FROZEN_CELLS=$(TOP_ECO_REPORTS)/frozen_cells.txt CHANGES=$(TOP_ECO_REPORTS)/changes.txt \
	  OUT_REPORT=$(TOP_ECO_REPORTS)/touched_cells.rpt $(TOP_ECO_VARS) $(call pnr_script,flow/eco/touched_cells.tcl) \
	  > $(@D)/touched.log 2>&1 || { tail -5 $(@D)/touched.log; exit 1; }
	$(call save_stage,$(@D)/routed.odb,$(TOP)/final/final.sdc,$(@D),route)
	rm $(@D)/routed.odb $(@D)/hold.odb
	@head -7 $(TOP_ECO_REPORTS)/touched_cells.rpt

# FINISH
# The top flow's finish, with the ECO slice's GDS merged, then timing at SS and FF.
$(TOP_ECO)/final/inputs.sha256: $(TOP_ECO)/route/route.odb FORCE
	$(call stamp,$(TOP_ECO)/route/route.def $(TOP_CONFIG) flow/tcu_top/layer_rc.tcl flow/scripts/spare_procs.tcl flow/scripts/report_spares.tcl eco/spare_pins.py $(SPARE_SETTINGS) $(TOP_ECO_VIEWS)/tcu_slice.gds,$(TOOL_VERSIONS))

$(TOP_ECO)/final/final.odb: $(TOP_ECO)/final/inputs.sha256
	rm -rf $(TOP_ECO_WORK)
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_ECO)/route/route.odb $(TOP_ECO_RESULTS)/5_route.odb
	cp $(TOP_ECO)/route/route.sdc $(TOP_ECO_RESULTS)/5_route.sdc
	$(TOP_ECO_FLOW) do-finish do-gds > $(@D)/flow.log 2>&1 || { tail -30 $(@D)/flow.log; exit 1; }
	$(call save_stage,$(TOP_ECO_RESULTS)/6_final.odb,$(TOP_ECO_RESULTS)/6_final.sdc,$(@D),final)
	for view in def gds v spef; do cp $(TOP_ECO_RESULTS)/6_final.$$view $(@D)/final.$$view; done
	$(call top_eco_timing,$@,$(@D)/final.spef,$(@D))
	$(call spare_report,$@,$(TOP_CONFIG),$(@D))
	$(PYTHON) eco/spare_pins.py $(TOP)/final/final.def $(@D)/final.def > $(@D)/spare_pins.txt \
	  || { cat $(@D)/spare_pins.txt; exit 1; }
	@tail -1 $(@D)/spare_pins.txt

# SPARES LEFT AS THEY WERE
# The comparison of the spares between the frozen and the ECO database must stop a spare
# gate resized and an inverter's input taken off its tie net.
.PHONY: check-spare-pins-bad
check-spare-pins-bad: $(SLICE)/final/final.odb
	@mkdir -p $(BUILD)/checks/spare_pins_bad
	@sed -e 's/- spare_g0_nand2_0 NAND2x1_ASAP7_75t_R /- spare_g0_nand2_0 NAND2x2_ASAP7_75t_R /' \
	  -e 's/ ( spare_g1_inv_0 A ) / /' $(SLICE)/final/final.def > $(BUILD)/checks/spare_pins_bad/eco.def
	@status=0; $(PYTHON) eco/spare_pins.py $(SLICE)/final/final.def $(BUILD)/checks/spare_pins_bad/eco.def \
	  > $(BUILD)/checks/spare_pins_bad/spare_pins.txt || status=$$?; \
	  $(call expect_fail,the spare comparison,$(BUILD)/checks/spare_pins_bad/spare_pins.txt,tests/cases/spare_pins_bad.expect)

# ROOM FOR THE CHANGE
# The free sites of the frozen slice within 15 um of each source's context port registers,
# its decision register and its summary gating point.
.PHONY: eco-room
eco-room: $(SLICE)/final/final.odb
	IN_ODB=$< ECO_ROOM_UM=15 OUT_REPORT=$(SLICE)/final/eco_room.rpt $(call pnr_script,flow/eco/eco_room.tcl) \
	  > $(SLICE)/final/eco_room.log 2>&1 || { tail -5 $(SLICE)/final/eco_room.log; exit 1; }
	@cat $(SLICE)/final/eco_room.rpt
