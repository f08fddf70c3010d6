# settings of the release 1.1 ECO on the released layout

# repair
# Only ends that the edit touches can be repaired, so hold is padded to the flow's own margin.
ECO_LAYOUT_SETUP_MARGIN ?= 5
ECO_LAYOUT_HOLD_MARGIN ?= 3

# netlist comparison
# The scan outputs are tied off in the patched netlist and driven by the chains in the database.
ECO_LAYOUT_FREE_PORTS ?= scan_out
# Registers whose cone changed although its support did not, named here with the reason. None is
# known: the equivalence check of sign-off finds any that the comparison misses.
ECO_LAYOUT_EXTRA_REGISTERS ?=

# clock tree and placement
ECO_LAYOUT_CLOCK_BUFFER ?= BUFx8_ASAP7_75t_L
# New cells pull each other four times as hard as they are pulled by start cells. With equal
# weights the counters' adders spread out between their far sources, and their path was 0.24 ns
# longer before repair.
ECO_LAYOUT_PLACE_PULL ?= 4
