# timing models of the block
# A model counts an input's driving cell into every arc that it writes, so the functional
# constraints are read with set_driving_cell standing in as an empty procedure. The level that
# places the block sets its own drivers.
# scan_en is left free, as in the layout flow, so that the scan ports get arcs too.
set ::scan_en_free 1
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source constraints/func.sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
