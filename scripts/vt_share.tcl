# Threshold-voltage mix of the standard cells, by count and by area. NETLIST names the netlist.
source [file join [file dirname [info script]] read_netlist.tcl]

set limit_pct 25.0
set flavours {LVT RVT SLVT}
foreach vt $flavours {
    set count($vt) 0
    set area($vt) 0.0
}

# the suffix of an ASAP7 cell name gives its Vt
# Spare cells are left out: they are LVT and serve no path, so they would only lower the SLVT share.
set spare_cells 0
foreach cell $leaf_cells {
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
        continue
    }
    if {[string match "spare_*" [get_full_name $cell]]} {
        incr spare_cells
        continue
    }
    set kind [get_property $cell ref_name]
    switch -regexp -- $kind {
        {_ASAP7_75t_SL$} { set vt SLVT }
        {_ASAP7_75t_L$} { set vt LVT }
        {_ASAP7_75t_R$} { set vt RVT }
        default { error "cell [get_full_name $cell] ($kind) has no Vt suffix" }
    }
    incr count($vt)
    set area($vt) [expr {$area($vt) + [get_property [get_lib_cells -of_objects $cell] area]}]
}

set total_count 0
set total_area 0.0
foreach vt $flavours {
    incr total_count $count($vt)
    set total_area [expr {$total_area + $area($vt)}]
}
if {$total_count == 0} {
    error "no standard cell found"
}

puts [format "%-6s %8s %7s %11s %7s" Vt cells % "area um2" %]
foreach vt $flavours {
    puts [format "%-6s %8d %7.1f %11.1f %7.1f" $vt $count($vt) [expr {100.0 * $count($vt) / $total_count}] \
              $area($vt) [expr {100.0 * $area($vt) / $total_area}]]
}
puts [format "%-6s %8d %7.1f %11.1f %7.1f" all $total_count 100.0 $total_area 100.0]
puts "spare cells left out $spare_cells"

set slvt_pct [expr {100.0 * $count(SLVT) / $total_count}]
puts [format "FIGURE slvt_cell_pct %.1f" $slvt_pct]
puts [format "FIGURE slvt_area_pct %.1f" [expr {100.0 * $area(SLVT) / $total_area}]]
if {$slvt_pct > $limit_pct} {
    puts [format "vt_share: FAIL, %.1f%% of the standard cells are SLVT, above %.0f%%" $slvt_pct $limit_pct]
    exit 1
}
puts [format "vt_share: PASS, %.1f%% of the standard cells are SLVT (at most %.0f%%)" $slvt_pct $limit_pct]
