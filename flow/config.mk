export PROJECT_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))..)
export FLOW_DIR = $(PROJECT_DIR)/flow

export DESIGN_NAME = egr_chip
export DESIGN_NICKNAME = egr_chip
export PLATFORM = ihp-sg13g2
export NUM_CORES ?= 8

# SYNTHESIS
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
SYNTH_SETTINGS ?= $(FLOW_DIR)/synth.mk
include $(SYNTH_SETTINGS)
export SDC_FILE ?= $(PROJECT_DIR)/constraints/egr_chip_flow.sdc

# LIBRARIES
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist \
              RM_IHPSG13_2P_512x32_c2_bm_bist \
              RM_IHPSG13_1P_512x32_c2_bm_bist \
              RM_IHPSG13_1P_256x32_c2_bm_bist
STDCELL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell
PAD_LIB = $(PLATFORM_DIR)/lib/sg13g2_io

export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)

# The SRAMs have no -40 C view, so the fast corner takes their -55 C one.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(STDCELL_LIB)_slow_1p08V_125C.lib \
                        $(PAD_LIB)_slow_1p08V_3p0V_125C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(STDCELL_LIB)_fast_1p32V_m40C.lib \
                        $(PAD_LIB)_fast_1p32V_3p6V_m40C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(STDCELL_LIB)_typ_1p20V_25C.lib \
                       $(PAD_LIB)_typ_1p2V_3p3V_25C.lib \
                       $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# PARASITICS
# Wire RC fitted to sign-off's extraction, for every stage that estimates it
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/wire_rc.tcl

# FLOORPLAN
# Die from the west and south pad rows, core from the measured area at 52%
export DIE_AREA = 0 0 3420 3090
export CORE_AREA = 399.84 434.7 3020.16 2653.56
export KEEPOUT_SIZE = 300

export FOOTPRINT_TCL = $(FLOW_DIR)/pad_ring.tcl
export DONT_BUFFER_PORTS = 1
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PLACE
# At 0.62 the placer packed the logic into the bank stack and the centre, and
# global routing overflowed between the bank rows. A target near the core's
# own utilization spreads it over the empty west and east bands.
export PLACE_DENSITY = 0.56
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/place_repair_cells.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/connect_supplies.tcl

# ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_repair.tcl
# A few dozen gcells where the bank stack's upper pin channels open into the
# read channel stay one track over after every rerouting round. The detailed
# router is left to resolve them, and its violation count is judged instead.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# Repair on the extracted routed layout, with the detoured nets routed again,
# as a step of its own after the route step (make eco-stage). Diode repair
# follows the last round, up to three times, and a gate that a net still
# overloads then gets more gate area. The stock antenna rounds after detailed
# routing are skipped, because the repair then reroutes a thousand nets and
# repairs antennas itself. On the run of 56be681 they took five router passes
# (44, 7, 3, 1 and 1 nets) before a round that found 55 again.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/post_route.tcl
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export ECO_REPAIR_ROUNDS ?= 2
# Up to two touch-up rounds after them repair what the last reroute brought
# back, and route again only the nets that they change.
export ECO_TOUCH_UP_ROUNDS ?= 2
export ECO_ANTENNA_ROUNDS ?= 3
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, at the leaves and at
# every level above them.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_roots.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
# Timing repair after the tree runs at the end of clock_tree.tcl, once the
# tree is balanced and the SDC has been read again.
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TREE_SDC = $(PROJECT_DIR)/constraints/egr_chip_flow.sdc
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export HOLD_SLACK_MARGIN = 0.03
export SKIP_REPORT_METRICS = 1

# FINISH
# Plain fill cells only, since the kit's decap cells break M1.b beside some
# neighbours.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
