# ORFS settings of sebastopol_mshr, by stage of the flow

PROJECT_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_SCRIPTS := $(PROJECT_HOME)/flow

export DESIGN_NAME = sebastopol_mshr
export DESIGN_NICKNAME = sebastopol_mshr
export PLATFORM = asap7

# Flops and clock buffers take the first flavour, LVT. SLVT is open to
# synthesis and repair; the specification caps it at 28% of cells.
export ASAP7_USE_VT = LVT RVT SLVT

# Every stage
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/setup.tcl
export PROJECT_SDC = $(PROJECT_HOME)/constraints/flow.sdc
export SDC_FILE = $(PROJECT_SDC)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SRAM macros: the staging bank and the parked-load SRAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_HOME)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC

# Adders map to plain gates, which time faster here than the kit's full
# adders, and only the final ABC pass maps logic.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/synth.tcl

# Floorplan: scan flops go in before the core is sized
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export CORE_UTILIZATION = 46
export CORE_ASPECT_RATIO = 0.625
export CORE_MARGIN = 2
# The outline as frozen with the RTL, which 46% of the scan netlist gave in
# runs 13 to 16. The store-order mends add about 25 um2 of cells, and sized
# again at 46% the core grew by five sites, to a die of 33,220 um2 against the
# outline's limit of 33,200 (run 17). At this outline the floorplan is at
# 46.03%.
export CORE_OUTLINE = 224.748 140.67
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/grid_check.tcl
export BUMP_PITCH = 50

# Placement: chains are stitched once the flops have their places
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan.tcl
export SCAN_CHAINS = 16

# Routed slews came out up to a fifth above the estimates that repair works
# from (387 ps against Liberty's 320 in run 9), so repair aims lower.
export SLEW_MARGIN = 25
export CAP_MARGIN = 10

# Clock tree: macro clock pins and port budgets are handled around the tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# Repair aims 25 ps above zero for setup. With the measured layer
# capacitance (flow/setup.tcl), 95% of run 13's routed setup misses read
# within 23.5 ps of their routed slack at global route.
export SETUP_SLACK_MARGIN = 25

# Sign-off times each corner on its own and reads hold a few ps worse than
# the flow's two-corner session, so hold is repaired with a margin.
export HOLD_SLACK_MARGIN = 15

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Global routing picks each net's layers by their resistance. On run 10's
# clock-tree database the same global route read -287.8 ps of setup (TNS
# -162,784 ps) and -129.2 ps of hold without it, and -64.4 ps (TNS -3,051)
# and -18.6 ps with it, as demand moved from M2, M3 and M5 to M6 and M7.
# -critical_nets_percentage 10 alone changed nothing. (runs/run10.rst)
export ENABLE_RESISTANCE_AWARE = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt.tcl

# Detailed routing stops after pass 12 and saves its database. With eight
# threads run 12's route held about 35 GB between passes and peaked at 39.4 GB
# in the ordinary passes, and its first "stubborn tiles" pass (pass 13) grew
# past the machine's 47 GB and was killed with nothing saved
# (runs/run11.rst, "Run 12's detailed route"). Antenna repair after detailed
# routing re-runs the router once per repair, so it is left to the clean-up
# stage that follows on the saved database with fewer threads
# (flow/route_cleanup.tcl): four threads, up to pass 30, which takes in the
# router's first full rip-ups after pass 12 (passes 17 and 25).
export DETAILED_ROUTE_END_ITERATION = 12
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export ROUTE_CLEANUP_THREADS = 4
export ROUTE_CLEANUP_END_ITERATION = 30

# Final database
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final.tcl

# Final ECO (flow/eco_vt.tcl). Sign-off read run 13's routed setup within
# 0.01 ps of the flow's own extraction. The swaps still aim 10 ps above zero,
# because sign-off extracts and times the result on its own.
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
