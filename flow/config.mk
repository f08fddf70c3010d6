# design
export DESIGN_NAME = batten_mrc
export DESIGN_NICKNAME = batten_mrc
export PLATFORM = asap7
FLOW_SETTINGS := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
export FLOW_SETTINGS
export SDC_FILE = $(FLOW_SETTINGS)/flow.sdc
export FLOW_SDC = $(FLOW_SETTINGS)/flow.sdc
export NUM_CORES = 8

# libraries
# LVT gives the flops, clock buffers, taps and fill; SLVT is kept for the paths that need it.
export ASAP7_USE_VT = LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# DFFHQx4 has no scan twin, and scan flops enter only through the swap. The platform's list is
# replaced, so its own entries are repeated, except that the HB delay cells are let through for
# hold repair: an HB1 takes less power than the BUFx2 and BUFx4 that padded hold before.
override export DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* F*xp*_ASAP7* HAxp*_ASAP7* I*xp*_ASAP7* \
    M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4_*

# floorplan
# The outline was sized at RTL freeze: the synthesized cells (6,860 um2) and the seven SRAMs
# (7 x 16.72 x 42 um = 4,916 um2) at 52% of the core, which is 1.6 times as wide as it is high.
# It is now fixed, so that a change of cell area no longer moves it. The SRAM row takes 165 um
# of the core's width (seven SRAMs and four channels of 12 um), which leaves about 12 um at each
# end for a pass-through fence and its port buffers. The margin of 6.48 um, a multiple of both
# the row height and the M4 track pitch, puts the pins of the SRAMs standing on the core's south
# edge on M4 tracks, and holds the M8 and M9 supply ring.
export DIE_AREA = 0 0 203.555 132.082
export CORE_AREA = 6.48 6.48 197.046 125.55
export POST_FLOORPLAN_TCL = $(FLOW_SETTINGS)/floorplan.tcl
# Timing repair at the floorplan would only swap cells to SLVT before anything is placed, so the
# synthesis buffers are removed instead and placement builds its own.
export REMOVE_ABC_BUFFERS = 1

# scan flops, taps and grid
export PRE_MACRO_PLACE_TCL = $(FLOW_SETTINGS)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_SETTINGS)/tapcell.tcl
export PDN_TCL = $(FLOW_SETTINGS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SETTINGS)/floorplan_done.tcl

# placement
# A denser placement shortens the data wires, whose switching is part of the block's power.
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L
export POST_GLOBAL_PLACE_TCL = $(FLOW_SETTINGS)/global_place_done.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SETTINGS)/placement_done.tcl

# clock tree
# BUFx12 cells on M5 wires give 267 ps of insertion at SS over 8,200 core registers. The register tree
# is held to 30 ps of skew, so that every register on a port path stays within the sign-off
# window of 30 ps around the mean arrival, and to 50 ps of slew at the slow corner, under the
# sign-off limit of 60 ps at the typical one. Skew and slew limits are tool options, in tools/.
export PRE_CTS_TCL = $(FLOW_SETTINGS)/clock_tree_setup.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx16f_ASAP7_75t_L -repair_clock_nets $(CTS_TOOL_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SETTINGS)/clock_tree_done.tcl
# A hold margin of zero or more has the repair also pad ends that already meet it, the more so the
# less their launch and capture clocks share: at global routing 426 of the 486 hold buffers it
# added went to such ends, some with 20 ps to spare. The margin is just under zero, so that only
# failing ends are padded, and the guard for routing is in the layout's constraints instead.
export HOLD_SLACK_MARGIN = -0.1

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SETTINGS)/global_route_done.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_SETTINGS)/detail_route_done.tcl
# Plain fillers only: decaps placed after routing can come too close to the wires, and the
# static drop does not need them.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# reports
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(FLOW_SETTINGS)/final_report_setup.tcl
