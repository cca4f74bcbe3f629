FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = jfr_slice
export DESIGN_NICKNAME = jfr_slice
export PLATFORM = ihp-sg13g2

# revision and build folder
export REVISION ?= base
export FLOW_VARIANT = $(REVISION)
export WORK_HOME = $(PROJECT_DIR)/build/flow/$(REVISION)
export NUM_CORES = 4

# netlist and constraints
FLOW_NETLIST ?= $(PROJECT_DIR)/build/synth/jfr_slice.v
export SYNTH_NETLIST_FILES = $(abspath $(FLOW_NETLIST))
export FUNC_SDC ?= $(PROJECT_DIR)/constraints/jfr_slice_func.sdc
export SDC_FILE = $(FLOW_DIR)/flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# libraries
KIT_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(KIT_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(KIT_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(KIT_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_LEFS = $(KIT_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(KIT_DIR)/gds/$(SRAM).gds

# floorplan
# 1.4 : 1, with 528 rows and 5,823 sites in the core: the pile-up netlist
# (3.514 mm2 of cells with scan flops, and SRAMs) fills 63.0% of it, and the
# base (3.379 mm2) 60.6%.
export DIE_AREA = 0 0 2815.20 2018.52
export CORE_AREA = 10.08 11.34 2805.12 2007.18
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PRE_PDN_TCL = $(FLOW_DIR)/scan_replace.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export SRAM_MASTER = $(SRAM)
export PIN_ORDER_FILE = $(WORK_HOME)/jfr_slice.pins
export SCAN_CHAIN_FILE = $(WORK_HOME)/jfr_slice.chains
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
export PLACE_DENSITY = 0.68
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/tie_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export TNS_END_PERCENT = 100

# clock tree
# The kit's fanout limit of 8 holds on clock nets too. A distance between
# buffers of 150 to 500 um only made the tree deeper (14 to 37 levels) and
# later (2.6 to 5.0 ns), so the builder places its own repeaters.
# Buffers of size 4 are left out, because branches of them came out up to
# 0.3 ns later at sign-off's extraction than the builder foresaw. With sizes
# 8 and 16 alone the tree is 0.13 ns earlier and spreads 64 ps less.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.15 \
  -buf_list "sg13g2_buf_8 sg13g2_buf_16" -root_buf sg13g2_buf_16
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export HOLD_SLACK_MARGIN = 0.1
# The estimates before routing read up to 0.06 ns better than sign-off's
# extraction of the routed layout (runs/route-07-correlation.rst).
export SETUP_SLACK_MARGIN = 0.06

# routing and finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
