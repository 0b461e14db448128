export PLATFORM            = asap7
export DESIGN_NAME         = tcu_slice
export DESIGN_NICKNAME     = tcu_slice

TCU_ROOT                  := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TCU_SCRIPTS                = $(TCU_ROOT)/flow/scripts

# INPUTS
export SYNTH_NETLIST_FILES ?= $(TCU_ROOT)/build/tcu_slice/synth/synth.v
export SDC_FILE            ?= $(TCU_ROOT)/constraints/tcu_slice_flow.sdc
export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                              $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                              $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# CORNER AND CELLS
export CORNER               = WC
export ASAP7_USE_VT         = LVT RVT SLVT

# FLOORPLAN
# The outline holds 53% starting utilization for the first synthesis. Rows keep 1 um
# from the macros, half the platform's default, because the channels are only 12 um wide.
# The height holds a column of 84 + 42 um with 0.096 um between its two macros. The rows
# end at 467 of 0.27 um.
export DIE_AREA             = 0 0 117.72 126.096
export CORE_AREA            = 0 0 117.72 126.096
export MACRO_PLACEMENT_TCL  = $(TCU_SCRIPTS)/macro_place.tcl
export MACRO_ROWS_HALO_X    = 1
export MACRO_ROWS_HALO_Y    = 1
export MACRO_PLACE_HALO     = 1 1
export TAPCELL_TCL          = $(TCU_SCRIPTS)/tapcell.tcl
export PDN_TCL              = $(TCU_SCRIPTS)/pdn.tcl
export STRAP_END_REACH      = 2.0 # um of rail a row end beside a macro may keep beyond its last M5 pair
export POST_PDN_TCL         = $(TCU_SCRIPTS)/spine_pins.tcl
export POST_FLOORPLAN_TCL   = $(TCU_SCRIPTS)/scan_swap.tcl

# PLACEMENT
export IO_PLACER_H          = M6
export IO_PLACER_V          = M5
export PRE_IO_PLACEMENT_TCL = $(TCU_SCRIPTS)/source_pins.tcl
export PLACE_PINS_ARGS      = -exclude top:* -exclude bottom:*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TCU_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(TCU_SCRIPTS)/source_buffers.tcl
export POST_DETAIL_PLACE_TCL = $(TCU_SCRIPTS)/report_regions.tcl
export PLACE_DENSITY        = 0.60
export BUFFER_PORTS_ARGS    = -buffer_cell BUFx2_ASAP7_75t_L

# SPARE CELLS
# The reach is Manhattan in the slice, as the metal change's wires run, which costs 22
# groups against 13 Euclidean ones (0.3 points of utilization). In the top's 23 um spine
# it would take 16 groups against 9, so the top counts it Euclidean.
include $(TCU_ROOT)/flow/spares.mk
export SPARE_METRIC         = manhattan

# CORNERS
# Repair sees the slow and the fast corner together, with the macros' typical views in both.
export CORNERS              = slow fast
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SETUP_SLACK_MARGIN   = 10
export HOLD_SLACK_MARGIN    = 10

# CLOCK TREE
# The port budgets follow the tree, so timing repair waits for POST_CTS_TCL, which reads
# the constraints again once the tree stands. The SRAM clock pins leave the net before the
# tree is built and join it again afterwards, ahead of their stage 4 flops. The tree's
# LVT buffers and its skew bound are given with CTS_ARGS on the command line.
# The lead's band is at least 24 ps at FF (TAMPERE-TCU timing plan, section Clocks). The
# tree aims 2 ps above it, and holds the lead at SS to 42 ps, because the routed tree
# adds up to 6.6 ps at SS and the slice's skew leaves a bank 48 to 56 ps in the builds. At
# 40 ps, three summary banks stayed at 22.5 to 23.9 ps at FF in release 1.3 (SS/FF 1.7).
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL          = $(TCU_SCRIPTS)/cts_detach_srams.tcl
export POST_CTS_TCL         = $(TCU_SCRIPTS)/cts_sram_clocks.tcl
export SRAM_CLOCK_LEAD      = 26
export SRAM_CLOCK_LEAD_MIN_FF = 24
export SRAM_CLOCK_LEAD_MAX_SS = 42
export SRAM_CLOCK_BUFFERS   = BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                              BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# GLOBAL ROUTE
# The repair at this step runs in POST_GLOBAL_ROUTE_TCL, which keeps the delay cells to hold
# and reads the constraints again on the repaired tree first.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TCU_SCRIPTS)/grt_repair.tcl
export GRT_REFERENCE_SDC    = $(SLICE_FLOW_SDC)
# The ring inputs lose about 3 ps of hold from global route to the final extraction, and
# sign-off, which can take another register at the mean as their reference, read them
# 1.6 ps under the flow's final report, at +7.7 ps in one build. Their hold is repaired
# at global route against a side 5 ps earlier than the constraints' 0 ps.
export RING_INPUT_HOLD_SIDE = -5

# ROUTING
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M6
export MIN_CLK_ROUTING_LAYER = M4

export SKIP_REPORT_METRICS  = 1
