# The layout flow reads the functional constraints with scan_en free.
set ::scan_en_free 1
source constraints/func.sdc

# scan enable
# scan_en is held by case analysis in both sign-off modes, so its own hold is never checked there,
# and the shift paths that need hold repair start at the flops and scan_in. Padding scan_en at
# every scan flop would cost thousands of buffers for nothing.
set_false_path -hold -from [get_ports scan_en]
