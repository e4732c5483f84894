# sfw_bank layout settings

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export BANK_SCRIPTS = $(PROJECT_DIR)/flow/scripts

# Design
export DESIGN_NAME = sfw_bank
export DESIGN_NICKNAME = sfw_bank
export PLATFORM = asap7
export ASAP7_USE_VT = RVT LVT SLVT
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/sfw_bank.flow.sdc

# The flow no longer has SDC_FILE after the clock tree, so the hook reads this.
export BANK_SDC = $(SDC_FILE)

# Data macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Corners
# The macro view is typical only, so both corners read the same file.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# Die and core come from the synthesized area (scripts/bank_outline.py).
include $(BANK_OUTLINE)
export FOOTPRINT_TCL = $(BANK_SCRIPTS)/bank_pins.tcl
export POST_FLOORPLAN_TCL = $(BANK_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(BANK_SCRIPTS)/bank_macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(BANK_SCRIPTS)/bank_pdn.tcl
export POST_PDN_TCL = $(BANK_SCRIPTS)/bank_macro_vias.tcl

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(BANK_SCRIPTS)/scan_stitch.tcl
# The spare cells serve a metal-only change at the eviction port.
export POST_GLOBAL_PLACE_TCL = $(BANK_SCRIPTS)/bank_spares.tcl

# Clock tree
export PRE_CTS_TCL = $(BANK_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL = $(BANK_SCRIPTS)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL = $(BANK_SCRIPTS)/bank_route_keepouts.tcl

# Reports
export SKIP_REPORT_METRICS = 1
