# The layout flow reads the functional constraints with scan_en free.
set ::scan_en_free 1
source constraints/func.sdc
