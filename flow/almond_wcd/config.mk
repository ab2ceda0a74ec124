# Almond-WCD top level

TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW)/../..)

export DESIGN_NAME = almond_wcd
export DESIGN_NICKNAME = almond_wcd
export PLATFORM = asap7

# Sources: the slice is seen through its port list only, so that the top's
# synthesis never elaborates the slice's memories
TOP_RTL ?= $(PROJECT_ROOT)/rtl/wcd_pkg.sv \
  $(filter-out %/wcd_pkg.sv %/wcd_slice.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export VERILOG_FILES = $(TOP_RTL) $(WORK_HOME)/wcd_slice_ports.sv
# Constraints
export SDC_FILE = $(PROJECT_ROOT)/constraints/almond_wcd.sdc
export TOP_SDC = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang

# Slice abstract: LEF and one Liberty view per corner from the slice flow
SLICE_VIEWS ?= $(PROJECT_ROOT)/build/slice/results/asap7/wcd_slice/eco
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/wcd_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/wcd_slice_slow.lib
export SYNTH_BLACKBOXES = wcd_slice

# Corners: map at the slow corner, repair at slow and fast
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/wcd_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/wcd_slice_fast.lib

# Synthesis
export ABC_CLOCK_PERIOD_IN_PS = 1176
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Floorplan: the footprint script sizes the die from the slice abstract and
# makes the rows, notch and pins, so this area only starts the floorplan
export DIE_AREA = 0 0 700 350
export CORE_AREA = 0 0 700 350
export FOOTPRINT_TCL = $(TOP_FLOW)/footprint.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_place.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/pdn_trim.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Placement
# The repeater lanes are four rows tall, and the routability mode's cell inflation
# cannot be met in them: placement stalled at 20% overflow with it. Global route
# judges congestion instead.
export PLACE_DENSITY = 0.45
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/port_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/supply_connect.tcl
export GPL_ROUTABILITY_DRIVEN = 0
# Cells that global placement leaves over a slice are up to 90 um from the
# nearest row, beyond the legalizer's default reach
export DETAIL_PLACEMENT_ARGS = -max_displacement {100 100}
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl
export HOLD_SLACK_MARGIN = 10
# The routed top missed setup by 6 ps on two endpoints that repair had left at
# zero slack on estimated wires
export SETUP_SLACK_MARGIN = 10
# Long nets across the die came out up to 55% over their estimated slew once
# extracted, so the repairs keep a margin; the ECO mends the rest on the routed wires.
export SLEW_MARGIN = 20
export CAP_MARGIN = 10

# Clock tree: the tree's arguments are set in pre_cts.tcl, and port budgets are
# re-read once the tree exists
export CTS_BUF_LIST = BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl

# Routing: signals up to M7, M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/layer_rc.tcl
