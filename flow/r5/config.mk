# The five-read derivative takes the four-read block's settings and changes only these.
include flow/config.mk

# design
export DESIGN_NAME = batten_mrc_r5
export DESIGN_NICKNAME = batten_mrc_r5
export CORE_PERIOD_PS = 1000

# floorplan
# The first synthesis of the derivative gave 14,697 um2 of cells and SRAMs (7,675 um2 of cells
# and ten SRAMs of 702 um2). At 52% that asks for a core of 28,264 um2. At 1.6:1 on whole rows
# and sites it is 212.976 x 133.110 um (28,349 um2, 51.8%), with the margin of 6.48 um of the
# four-read block, which puts the lower SRAM row's pins on M4 tracks and holds the supply ring.
export DIE_AREA = 0 0 225.936 146.07
export CORE_AREA = 6.48 6.48 219.456 139.59
export POST_FLOORPLAN_TCL = $(FLOW_SETTINGS)/r5/floorplan.tcl
