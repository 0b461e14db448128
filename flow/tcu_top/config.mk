export PLATFORM            = asap7
export DESIGN_NAME         = tcu_top
export DESIGN_NICKNAME     = tcu_top

TCU_ROOT                  := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TCU_SCRIPTS                = $(TCU_ROOT)/flow/scripts
TOP_SCRIPTS                = $(TCU_ROOT)/flow/tcu_top

# INPUTS
# The slice is a hardened block, seen through its abstract and its slow-corner view.
SLICE_VIEWS               ?= $(TCU_ROOT)/build/tcu_top/abstract
export SYNTH_NETLIST_FILES ?= $(TCU_ROOT)/build/tcu_top/synth/synth.v
export SDC_FILE            ?= $(TCU_ROOT)/constraints/tcu_top_flow.sdc
export ADDITIONAL_LEFS      = $(SLICE_VIEWS)/tcu_slice.lef
export ADDITIONAL_LIBS      = $(SLICE_VIEWS)/tcu_slice_SS.lib

# CORNER AND CELLS
export CORNER               = WC
export ASAP7_USE_VT         = LVT RVT SLVT

# FLOORPLAN
# Two slices of 117.72 x 126 um on each side of a 25 um spine, 2 um margins at the
# outer edges, and the upper slices 129.6 um up (a 3.6 um channel). The height is
# rounded up to 947 rows, so that the upper slices lie inside the core. The slice
# placement script checks these figures against the abstract.
export DIE_AREA             = 0 0 264.44 255.69
export CORE_AREA            = 0 0 264.44 255.69
export MACRO_PLACEMENT_TCL  = $(TOP_SCRIPTS)/slice_place.tcl
export MACRO_PLACE_HALO     = 1 1
export MACRO_ROWS_HALO_X    = 1
export MACRO_ROWS_HALO_Y    = 1
export TAPCELL_TCL          = $(TOP_SCRIPTS)/tapcell.tcl
export POST_TAPCELL_TCL     = $(TOP_SCRIPTS)/foot_region.tcl
export PDN_TCL              = $(TOP_SCRIPTS)/pdn.tcl
export POST_PDN_TCL         = $(TOP_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL   = $(TCU_SCRIPTS)/scan_swap.tcl

# PLACEMENT
# The source ports feed slice pins 2 um away across a margin without rows, so no port
# gets a buffer. A source buffer would land in the spine, 120 um off its path.
export DONT_BUFFER_PORTS    = 1
export IO_PLACER_H          = M6
export IO_PLACER_V          = M5
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_SCRIPTS)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_SCRIPTS)/foot_region.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_SCRIPTS)/place_repair.tcl
export PLACE_DENSITY        = 0.50

# ROUTING
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
export MIN_CLK_ROUTING_LAYER = M4

export SKIP_REPORT_METRICS  = 1
