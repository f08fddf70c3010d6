# columns of the slack tables: the first of each pair is the earlier figure
set eco_slack_columns {setup_was setup hold_was hold}

# worst setup slack at the slow corner and hold slack at the fast corner through each net's driver
proc eco_net_slacks {net_names} {
    set block [ord::get_db_block]
    set slacks {}
    foreach name $net_names {
        set net [$block findNet $name]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
        }
        if {$driver eq ""} { error "eco timing: net $name has no driver" }
        set pin [get_pins $driver]
        set setup [eco_path_slack [find_timing_paths -through $pin -path_delay max -corner slow]]
        set hold [eco_path_slack [find_timing_paths -through $pin -path_delay min -corner fast]]
        dict set slacks $name [list $setup $hold]
    }
    return $slacks
}

proc eco_path_slack {paths} {
    if {![llength $paths]} { return "untimed" }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc eco_write_slacks {file before after} {
    set out [open $file w]
    puts $out [format "%-44s %10s %10s %10s %10s" net {*}$::eco_slack_columns]
    dict for {name pair} $after {
        lassign $pair setup hold
        lassign [expr {[dict exists $before $name] ? [dict get $before $name] : {- -}}] setup_was hold_was
        puts $out [format "%-44s %10s %10s %10s %10s" $name $setup_was $setup $hold_was $hold]
    }
    close $out
}
