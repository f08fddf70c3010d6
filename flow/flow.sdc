# The layout flow reads the functional constraints with scan_en free.
set ::scan_en_free 1
source constraints/func.sdc

# scan enable
# scan_en is held by case analysis in both sign-off modes, so its own hold is never checked there,
# and the shift paths that need hold repair start at the flops and scan_in. Padding scan_en at
# every scan flop would cost thousands of buffers for nothing.
set_false_path -hold -from [get_ports scan_en]

# hold guard of the layout's repairs
# Hold is repaired against 16 ps of uncertainty, 8 ps above sign-off's 8 ps: sign-off asks for
# 3 ps of hold slack at FF, and the worst ends moved by up to 4.1 ps between the estimate after
# global routing and the extracted layout (the derivative's pass-through inputs, from +7.0 ps at
# global routing to +2.9 ps at sign-off, with a guard of 13 ps). The repairs' own margin is just
# under zero (flow settings), so that they pad only the ends that miss this.
set_clock_uncertainty -hold 16 [all_clocks]
