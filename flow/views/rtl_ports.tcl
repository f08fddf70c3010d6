# Ports of the RTL's top module from the JSON port list in VIEWS_PORTS, and the comparison of a
# view's pins with them.
package require json

# {top ports}, with each port as {direction ... bits ...}
proc rtl_ports {} {
    set file [open $::env(VIEWS_PORTS)]
    set modules [dict get [json::json2dict [read $file]] modules]
    close $file
    if {[dict size $modules] != 1} { error "rtl_ports: expected one module in $::env(VIEWS_PORTS)" }
    set top [lindex [dict keys $modules] 0]
    set ports [dict get $modules $top ports]
    if {![dict size $ports]} { error "rtl_ports: $top has no ports in $::env(VIEWS_PORTS)" }
    list $top $ports
}

# port bits by name, with their directions
proc rtl_port_bits {} {
    set bits {}
    dict for {name port} [lindex [rtl_ports] 1] {
        set width [llength [dict get $port bits]]
        set offset [expr {[dict exists $port offset] ? [dict get $port offset] : 0}]
        if {$width == 1 && $offset == 0} {
            dict set bits $name [dict get $port direction]
            continue
        }
        for {set index 0} {$index < $width} {incr index} {
            dict set bits "$name\[[expr {$offset + $index}]\]" [dict get $port direction]
        }
    }
    return $bits
}

# faults of a view whose pins, a dict of name and direction, differ from the RTL's
proc port_faults {view pins} {
    set faults {}
    set expected [rtl_port_bits]
    dict for {name direction} $expected {
        if {![dict exists $pins $name]} {
            lappend faults "$view lacks port $name"
        } elseif {[string tolower [dict get $pins $name]] ne $direction} {
            lappend faults "$view has $name as [dict get $pins $name], the RTL as $direction"
        }
    }
    dict for {name direction} $pins {
        if {![dict exists $expected $name]} { lappend faults "$view has port $name, which the RTL lacks" }
    }
    puts "$view: [dict size $pins] port bits against the RTL's [dict size $expected]"
    return $faults
}
