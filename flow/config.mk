# OpenROAD-flow-scripts configuration of maesteg_frm

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = maesteg_frm
export DESIGN_NICKNAME = maesteg_frm

# Same thread count in every run, so that runs repeat
export NUM_CORES = 8

# Design
LANES ?= 6
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SDC_FILE = $(PROJECT_DIR)/constraints/maesteg_frm.sdc

# Memories
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)

# Corners
# The SRAMs are characterised at -55 C for the fast corner, the cells at -40 C.
# Setup is repaired at slow and hold at both, and synthesis maps to slow.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# Wire RC of each corner as sign-off extracts it
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# Synthesis
export SYNTH_HDL_FRONTEND = slang
# The speed script gives slow logic on this kit, the area script maps for delay
export ABC_AREA = 1
# The SDC sets its period through a variable, which the platform cannot parse
export ABC_CLOCK_PERIOD_IN_PS = 6250
# Drop the buffers that ABC leaves and let repair size the nets instead
export REMOVE_ABC_BUFFERS = 1
# The accumulator is mapped as a module of its own (reason in synth.tcl)
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl

# Floorplan
# Core of 4,866 sites by 386 rows (2,335.68 x 1,459.08 um, 1.6:1), sized for
# 52% with 0.908 mm2 of placed cells and 0.865 mm2 of macros, with a margin of
# 10.08 um across and three rows up for the pins
export DIE_AREA = 0 0 2355.84 1481.76
export CORE_AREA = 10.08 11.34 2345.76 1470.42
# Cell grid on Metal1 to Metal5 instead of the platform's tracks, which miss it
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
# Pins are placed by the floorplan, not by the pin placer
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
# Scan flops go in before the grid, since scan_replace fails once it exists
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
# A 10 um keep-out leaves each 120 um accumulator band 100 um of rows
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
# Off because the chains are stitched after this step, so its timing would
# see an unstitched netlist
export GPL_TIMING_DRIVEN = 0
# The cells take about a third of the free core; 0.60 keeps each unit
# together and leaves room for repair
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/repair_place.tcl

# Clock tree
# core_clk's tree is built by clock_build.tcl before the tree builder runs:
# every clock gate cloned into groups of at most 8 registers within 100 um,
# leaf buffers for the free-running registers, four equal levels of buffers
# above them, and the SRAM clock pins on the last level, one leaf stage early.
# The tree builder then builds only the ring_clk tree, from buf_2 to buf_8
# with buf_2 leaves of at most 8 sinks (Liberty's fanout limit of 8 binds
# clock nets too). Buffers whose edge at the slow corner is over 0.18 ns are
# then sized up (clock_sizing.tcl).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers 200 -sink_clustering_size 8 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
  -sink_clustering_buffer sg13g2_buf_2 -dont_use_dummy_load
export CLOCK_SLEW_TARGET = 0.18
export PRE_CTS_TCL = $(FLOW_DIR)/clock_prepare.tcl
# Timing is repaired in the hook, after the SDC has been read again against the tree
export SKIP_CTS_REPAIR_TIMING = 1
export PROJECT_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl

# Repair
# Edges are repaired to 1.5 ns at the slow corner from the tree on, well
# inside Liberty's limits, so that no weak cell is left on a long wire
export DATA_SLEW_LIMIT = 1.5
# Hold is repaired 50 ps past zero at both corners, and setup on every
# failing endpoint rather than the worst few
export HOLD_SLACK_MARGIN = 0.05
export TNS_END_PERCENT = 100
# Slew and capacitance are repaired 30% inside their limits, because the
# detailed routes of long nets come out longer than their global routes
export SLEW_MARGIN = 30
export CAP_MARGIN = 30

# Routing
# Signals stay on Metal2 to Metal5, since TopMetal1 carries the grid and
# TopMetal2 belongs to the chip
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# Layer capacities are set just before global routing, since the placer
# reads those of the floorplan and would spread the cells for them
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
# Repair and antennas run in the hook instead, with a margin on the
# antenna ratio
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# Fill
# Plain fill cells only, since the decap cells break the kit's rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
