export PLATFORM            = asap7
export DESIGN_NAME         = tcu_top
export DESIGN_NICKNAME     = tcu_top

TCU_ROOT                  := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TCU_SCRIPTS                = $(TCU_ROOT)/flow/scripts
TOP_SCRIPTS                = $(TCU_ROOT)/flow/tcu_top

# INPUTS
# The slice is a hardened block, seen through its abstract and its slow-corner view.
export SLICE_VIEWS        ?= $(TCU_ROOT)/build/tcu_top/abstract
export SYNTH_NETLIST_FILES ?= $(TCU_ROOT)/build/tcu_top/synth/synth.v
export SDC_FILE            ?= $(TCU_ROOT)/constraints/tcu_top_flow.sdc
export ADDITIONAL_LEFS      = $(SLICE_VIEWS)/tcu_slice.lef
export ADDITIONAL_LIBS      = $(SLICE_VIEWS)/tcu_slice_SS.lib

# CORNER AND CELLS
# Synthesis and the floorplan read the slow corner. From placement on, repair reads both
# corners, each with the slice view of its own corner.
export CORNER               = WC
export ASAP7_USE_VT         = LVT RVT SLVT
export CORNERS              = slow fast
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/tcu_slice_SS.lib
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/tcu_slice_FF.lib

# FLOORPLAN
# Two slices of 117.72 x 126.096 um on each side of a 25 um spine, 2 um margins at the
# outer edges, and the upper slices 129.6 um up (a 3.504 um channel). The height is
# rounded up to 948 rows, so that the upper slices lie inside the core. The slice
# placement script checks these figures against the abstract.
export DIE_AREA             = 0 0 264.44 255.96
export CORE_AREA            = 0 0 264.44 255.96
export MACRO_PLACEMENT_TCL  = $(TOP_SCRIPTS)/slice_place.tcl
export MACRO_PLACE_HALO     = 1 1
export MACRO_ROWS_HALO_X    = 1
export MACRO_ROWS_HALO_Y    = 1
export TAPCELL_TCL          = $(TOP_SCRIPTS)/tapcell.tcl
export PDN_TCL              = $(TOP_SCRIPTS)/pdn.tcl
export POST_PDN_TCL         = $(TOP_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL   = $(TCU_SCRIPTS)/scan_swap.tcl

# PLACEMENT
# Every port gets a buffer. Those of the source ports are placed in the margin rows,
# between the die edge and the slice pin that they feed.
export DONT_BUFFER_PORTS    = 0
export BUFFER_PORTS_ARGS    = -buffer_cell BUFx2_ASAP7_75t_L
export IO_PLACER_H          = M6
export IO_PLACER_V          = M5
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/place_ports.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_SCRIPTS)/place_repair.tcl
export PLACE_DENSITY        = 0.50

# SPARE CELLS
# The reach is Euclidean here: in the 23 um spine a Manhattan reach of 20 um took 16
# groups (3.8% of the placed cells) against about 9.
include $(TCU_ROOT)/flow/spares.mk
export SPARE_METRIC         = euclidean

# CLOCK TREE
# Repair waits until the constraints are read again on the built tree, because the port
# delays count from the registers' mean clock arrival. The hold margin covers the gap
# between the flow's estimate at FF and extraction.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL         = $(TOP_SCRIPTS)/cts_repair.tcl
export HOLD_SLACK_MARGIN    = 10

# ROUTING
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
export MIN_CLK_ROUTING_LAYER = M4
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/report_global_route.tcl

# FINISH
# The platform gives M8 and M9 no resistance, which stops the final report's drop analysis.
export PRE_FINAL_REPORT_TCL = $(TOP_SCRIPTS)/layer_rc.tcl

export SKIP_REPORT_METRICS  = 1
