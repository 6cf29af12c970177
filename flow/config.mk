FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7

# DESIGN
export DESIGN_NAME = rdu_top
export PLATFORM = asap7

# SOURCES
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
# The flow reads flow.sdc, the functional constraints with the test pins
# free; sign-off reads func.sdc and shift.sdc.
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export FUNC_SDC = $(PROJECT_DIR)/constraints/func.sdc
export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1111
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS = 4

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scan.tcl
# The outline and core of release 1.1 are held, since the level above
# places the block by them. They came from 54% starting utilization of the
# synthesised netlist at an aspect ratio of 1.4 with 2 um margins, which
# STARTING_UTILIZATION still gives the east strip's width.
export DIE_AREA = 0 0 152.187 211.462
export CORE_AREA = 2.052 2.160 150.174 209.250
export STARTING_UTILIZATION = 54
export SOUTH_BAND_HEIGHT = 10
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PIN_HALO = 4.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
# Spare clusters and the version ties are placed and fixed once the taps
# stand, ahead of the power grid and global placement.
export POST_TAPCELL_TCL = $(FLOW_DIR)/spares.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export SKIP_REPORT_METRICS = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan.tcl
export SCAN_CHAINS_CORE = 16

# CLOCK TREE
# The Makefile sets CORNERS = slow fast from this stage on.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export PRE_CTS_TCL = $(FLOW_DIR)/clock.tcl

# The tree builder picks BUFx24 for every level when left to itself, and its
# 1,866 buffers (0.44 um2 each) landed among the flop arrays beside the SRAMs,
# raising their local utilization from about 65% to as much as 97% (run 010).
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
# The double-spacing rule stays on clock nets whose pins span 50 um or more,
# the trunks across the block (13 nets in the tree of run 022, 28 once the
# leaf buffers stand beside their registers).
export CLOCK_RULE_SPAN = 50
# Leaf buffers outside their registers' box and more than this many um from
# its centre are moved to the centre after the tree is built.
export CLOCK_LEAF_REACH = 10
export POST_CTS_TCL = $(FLOW_DIR)/clock.tcl
export FLOW_SDC = $(PROJECT_DIR)/constraints/flow.sdc
export SLVT_LIMIT = 25
# 60 ps at TT is about 80 ps at the slow corner (1.33 times, the ratio of the
# tree's insertion at SS and TT in run 011); 65 ps leaves 15 ps for the routed wire.
export CLOCK_SLEW_LIMIT = 65

# Setup is repaired with 20 ps to spare, since signoff's timing on extracted
# parasitics read the worst path of run 011 18.6 ps worse than the flow's
# global-route estimate. Hold repair keeps the same setup margin.
export SETUP_SLACK_MARGIN = 20

# Hold is repaired with 10 ps to spare, since flat timing at the top reads
# hold inside a block a few ps worse than the block alone.
export HOLD_SLACK_MARGIN = 10

# SLEW MARGIN
# The flow's repair_design works to the slew limit less this share (320 ps
# less 20%, 256 ps). In run 015 the placement estimate read the worst routed
# nets 16 to 20% under their extracted slew (285 ps against 331 ps, 271 ps
# against 324 ps), and those nets missed the limit at sign-off.
export SLEW_MARGIN = 20

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/layers.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail.tcl
export ROUTE_THREADS = 14

# FILL AND FINISH
export PRE_FILLCELL_TCL = $(FLOW_DIR)/fill.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/finish.tcl
