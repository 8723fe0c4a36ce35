SCE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SCE_ROOT := $(abspath $(SCE_FLOW_DIR)/..)
export SCE_FLOW_DIR
include $(SCE_FLOW_DIR)/cells.mk

export DESIGN_NAME = sce
export DESIGN_NICKNAME = sce
export PLATFORM = asap7

# design files
SCE_RTL_FILES ?= $(addprefix $(SCE_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(SCE_ROOT)/design.json"))["files"]))'))
export VERILOG_FILES = $(filter-out %/sce_clock_gate.sv,$(SCE_RTL_FILES)) $(SCE_FLOW_DIR)/synth/sce_clock_gate.v
export SDC_FILE = $(SCE_FLOW_DIR)/sdc/sce_func.sdc
export SCE_FUNC_SDC = $(SCE_FLOW_DIR)/sdc/sce_func.sdc
export SCE_SHIFT_SDC = $(SCE_FLOW_DIR)/sdc/sce_shift.sdc

# The flow times the shift paths too, so scan_en and test_mode switch here.
export SCE_SCAN_FREE = 1

# macros
SCE_MACROS = fakeram_256x64 fakeram7_256x32 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach macro,$(SCE_MACROS),$(PLATFORM_HOME)/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SCE_MACROS),$(PLATFORM_HOME)/asap7/lib/NLDM/$(macro).lib)

# technology
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(SCE_FLOW_DIR)/tech/routing_layers.tcl
export LAYER_PARASITICS_FILE = $(SCE_FLOW_DIR)/tech/layer_rc.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# synthesis
# The stock adder map builds every adder from full and half adder cells
# (FAx1, HAxp5), which are slow at SS. Without it, and without the ABC pass
# inside synth, the adders and multipliers are mapped once by the flow's ABC
# script, which maps for delay. -booth builds every multiplier as radix-4
# Booth partial products summed by an adder tree before ABC: ABC's own
# restructuring of the array multipliers left the requantizer's products of
# a 24-bit value and a scale byte between +107.8 and -3.9 ps of slack at SS
# without wires as the rest of the netlist changed (one control-logic change
# moved them by 112 ps); with -booth the same RTL gives +136.8 ps, and the
# netlist's worst path is an output port's.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -booth
export ABC_AREA = 0
export TIEHI_CELL_AND_PORT = $(TIE_HIGH)
export TIELO_CELL_AND_PORT = $(TIE_LOW)

# floorplan
# The core outline is fixed (Sokolovite-SCE specification, Floorplan, Outline).
export SCE_CORE_WIDTH = 243.324
export SCE_CORE_HEIGHT = 163.080
export SCE_CHANNEL = 8.0
export SCE_KEEPOUT_WIDTH = 0.20
export SCE_KEEPOUT_HEIGHT = 0.30
export SCE_WEST_STRIP = 16.0
export PRE_FLOORPLAN_TCL = $(SCE_FLOW_DIR)/floorplan/outline.tcl
export POST_FLOORPLAN_TCL = $(SCE_FLOW_DIR)/floorplan/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAP_CELL_NAME = $(TAP_CELL)
export PDN_TCL = $(SCE_FLOW_DIR)/floorplan/pdn.tcl
export POST_PDN_TCL = $(SCE_FLOW_DIR)/floorplan/pdn_done.tcl

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export BUFFER_PORTS_ARGS = -buffer_cell $(PORT_BUFFER)
# Electrical repair aims 20% inside the slew and capacitance limits, which
# covers the estimate's error on the nets that failed after extraction in r07,
# and bounds fanout at 32.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export PRE_RESIZE_TCL = $(SCE_FLOW_DIR)/place/limits.tcl
export POST_GLOBAL_PLACE_TCL = $(SCE_FLOW_DIR)/place/connect.tcl
export POST_RESIZE_TCL = $(SCE_FLOW_DIR)/place/repair.tcl
export POST_DETAIL_PLACE_TCL = $(SCE_FLOW_DIR)/place/connect.tcl
export SKIP_REPORT_METRICS = 0

# clock tree
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CLOCK_BUFFERS)} -root_buf $(CLOCK_ROOT_BUFFER)

# final report
export PRE_FINAL_REPORT_TCL = $(SCE_FLOW_DIR)/final/layer_rc.tcl
