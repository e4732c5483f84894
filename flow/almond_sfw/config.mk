# almond_sfw layout settings

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TOP_SCRIPTS = $(PROJECT_DIR)/flow/scripts

# Design
export DESIGN_NAME = almond_sfw
export DESIGN_NICKNAME = almond_sfw
export PLATFORM = asap7
export ASAP7_USE_VT = RVT LVT SLVT
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/almond_sfw.flow.sdc

# The flow no longer has SDC_FILE after the clock tree, so the hooks read this.
export TOP_SDC = $(SDC_FILE)

# Banks and memories
# The bank views come from TOP_BANK_VIEWS. The memories' views are typical
# only, so both corners read the same file.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(TOP_BANK_VIEWS)/sfw_bank.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export GDS_ALLOW_EMPTY = fake.*

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(TOP_BANK_VIEWS)/sfw_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(TOP_BANK_VIEWS)/sfw_bank_fast.lib

# Floorplan
# The L-shaped die and core, and every region, come from scripts/top_floorplan.py.
include $(TOP_FLOORPLAN)/outline.mk
export PRE_FLOORPLAN_TCL = $(TOP_SCRIPTS)/top_dont_use.tcl
export FOOTPRINT_TCL = $(TOP_SCRIPTS)/top_pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_SCRIPTS)/top_macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_SCRIPTS)/top_regions.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(TOP_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL = $(TOP_SCRIPTS)/top_pdn_check.tcl

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_SCRIPTS)/top_scan_stitch.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(TOP_SCRIPTS)/top_dont_use.tcl

# Clock tree
# The banks are balanced by the latency in their timing view, and the
# memories join the register tree after it is built. The tree builder is
# left free to spend skew on the data paths: a bound on skew or a tree built
# without timing came out deeper, with more skew and slower edges. Clock
# gates of port registers that arrive more than TOP_PORT_SKEW_LIMIT (ps)
# after the mean are then hung one level higher, each beside the buffer that
# it drives. The limit stands 15 ps under the sign-off's 50 ps, because the
# routed tree came out up to 7 ps later than this stage's estimate (51.8 ps
# on top-signoff-9 with 45 here).
export PRE_CTS_TCL = $(TOP_SCRIPTS)/top_cts_prepare.tcl
export POST_CTS_TCL = $(TOP_SCRIPTS)/top_cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15
export TOP_PORT_SKEW_LIMIT = 35

# Routing
# Signals stay on M2 to M7. M8 and M9 carry the power mesh.
# The router's own settings for the repair on global routes come from the
# tools' folder (PNR_SETTINGS_TCL): no buffering against crosstalk, which no
# limit asks for. That repair holds slew TOP_GRT_SLEW_MARGIN (%) under the
# limit, since routed wires came out slower than their global routes. After
# it, the clock buffers and gates on the paths of the latest and earliest
# port registers are sized while either lies more than TOP_PORT_SKEW_TARGET
# (ps) from the mean, in at most TOP_PORT_SKEW_ROUNDS steps, each kept only
# if it brings that register nearer to the mean.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/top_grt_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/top_grt_clock.tcl
export TOP_GRT_SLEW_MARGIN = 20
export TOP_PORT_SKEW_TARGET = 28
export TOP_PORT_SKEW_ROUNDS = 12
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Final
# The banks' GDS is merged into the top's.
export ADDITIONAL_GDS = $(TOP_BANK_GDS)
export PRE_FINAL_REPORT_TCL = $(TOP_SCRIPTS)/top_final_prepare.tcl

# Reports
export SKIP_REPORT_METRICS = 1
