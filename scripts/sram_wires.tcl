# SRAM read-data wiring of a placed database or DEF: the half-perimeter length of the nets that the
# SRAMs' read outputs drive, and the distance from each SRAM's pins to the combiner's centre
# WIRES_DB, KIT_LEFS come from the environment; WIRES_UNIT names the combiner's instance path.
foreach name {WIRES_DB KIT_LEFS} {
    if {![info exists ::env($name)]} { puts "sram_wires: FAIL $name is not set"; exit 1 }
}
if {[string match *.def $::env(WIRES_DB)]} {
    foreach lef $::env(KIT_LEFS) { read_lef $lef }
    read_def $::env(WIRES_DB)
} else {
    read_db $::env(WIRES_DB)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set unit [expr {[info exists ::env(WIRES_UNIT)] ? $::env(WIRES_UNIT) : "*u_combiner/*"}]

# combiner centre
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
    if {![string match $unit [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
}
if {!$count} { puts "sram_wires: FAIL no cell matches $unit"; exit 1 }
set centre_x [expr {$sum_x / $count}]
set centre_y [expr {$sum_y / $count}]

proc reached_registers {net depth} {
    # registers that a read net reaches through at most two gates
    set found {}
    foreach pin [$net getITerms] {
        set load [$pin getInst]
        if {![$pin isInputSignal] || [[$load getMaster] isBlock]} continue
        if {[[$load getMaster] isSequential]} {
            lappend found $load
        } elseif {$depth < 2} {
            foreach out [$load getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[reached_registers [$out getNet] [expr {$depth + 1}]] }
            }
        }
    }
    return [lsort -unique $found]
}

set total 0.0
set nets 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set length 0.0
    set reach 0.0
    set reached 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        foreach register [reached_registers $net 0] {
            set box [$register getBBox]
            set reach [expr {$reach + abs(([$box xMin] + [$box xMax]) / 2.0 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $pin_y)}]
            incr reached
        }
        set xs {}
        set ys {}
        foreach pin [$net getITerms] {
            lassign [$pin getAvgXY] found x y
            if {!$found} { lassign [[$pin getInst] getLocation] x y }
            lappend xs $x
            lappend ys $y
        }
        set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        set length [expr {$length + $hpwl}]
        incr nets
    }
    set pins [$inst getBBox]
    set distance [expr {(abs(([$pins xMin] + [$pins xMax]) / 2.0 - $centre_x) + abs(([$pins yMin] + [$pins yMax]) / 2.0 - $centre_y)) / $dbu}]
    set reach [expr {$reached ? $reach / $reached / $dbu : 0.0}]
    puts [format "sram_wires: %-40s read nets %7.1f um, registers %5.1f um from the pins, %6.1f um from the combiner's centre" \
        [$inst getName] $length $reach $distance]
    set total [expr {$total + $length}]
}
if {!$nets} { puts "sram_wires: FAIL no SRAM output net found"; exit 1 }
puts [format "sram_wires: %d read nets, %.0f um in all" $nets $total]
