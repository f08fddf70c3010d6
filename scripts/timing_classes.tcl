# CLASSES_DB, CLASSES_STAGE (place or cts), CLASSES_REPORT, KIT_SLOW_LIBS, KIT_FAST_LIBS and
# PLATFORM_DIR come from the environment, CLASSES_LABEL optionally.
set stage $::env(CLASSES_STAGE)
if {$stage ni {place cts}} { error "timing_classes: stage $stage is neither place nor cts" }

# corners
# A database keeps no Liberty, so the corners of the flow are defined again as the flow's load step
# does at every stage.
define_corners slow fast
foreach library $::env(KIT_SLOW_LIBS) { read_liberty -corner slow $library }
foreach library $::env(KIT_FAST_LIBS) { read_liberty -corner fast $library }
read_db $::env(CLASSES_DB)

# stage against the database: after the tree the core clock port drives buffers
set clock_port [[ord::get_db_block] findBTerm core_clk]
if {$clock_port eq "NULL"} { error "timing_classes: $::env(CLASSES_DB) has no core_clk port" }
set clock_loads [lmap iterm [[$clock_port getNet] getITerms] { [[$iterm getInst] getMaster] getName }]
set tree [expr {[llength [lsearch -all -glob $clock_loads BUF*]] > 0}]
if {$tree != ($stage eq "cts")} {
    error "timing_classes: stage $stage, but the core clock [expr {$tree ? "has a tree" : "has no tree"}] in $::env(CLASSES_DB)"
}

# parasitics as the flow estimates them
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage eq "cts"} {
    set_wire_rc -clock -layer M5
    set ::clock_tree_built 1
}
read_sdc constraints/func.sdc
if {$stage eq "cts"} { set_propagated_clock [all_clocks] }
estimate_parasitics -placement

# classes
# Each rule is an expression on the path's ends, tried in order; the first that holds names the class.
# Unit rules test the name of the endpoint's instance, which keeps the RTL hierarchy.
set viterbi_acs {path_metric|survivor_[a-d]|history_[a-d]|dec_(bit|rel|erase|valid)|tent_(bit|valid|pending)|step}
set viterbi_branch {lead|trail_(sum|difference|term)|square_(busy|index)|ideal_square|product_(g|rel|erase|valid|zero_weight)|lead_product|metric_(offset|one|zero|zero_weight|rel|erase|valid)}
set classes {
    acs         "add-compare-select loop"
    normalize   "path-metric normalization"
    branch      "branch metrics and whitening"
    combiner    "combiner division and result ring"
    weight      "weight and scale units"
    scanner     "defect scanners"
    gate        "clock-gate enables"
    sram_in     "SRAM inputs"
    sram_out    "SRAM read data"
    port        "ports"
    crossing    "crossings"
    advance     "pipeline advance and clear"
    scan        "scan shift"
    control     "control and registers"
    pass        "pass-through stages"
    other       "other"
}
# The output unit and the sequencer reach the combiner, filter and detector only through the
# advance signal and the synchronous clear, and the serializer reaches the filter and detector
# only through advance, so their paths there are classed by that control rather than by endpoint.
set rules [list \
    crossing {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock} \
    scan     {$end_pin eq "SI" || [string match scan_out* $end] || [string match scan_in* $start]} \
    port     {$start_kind eq "port" || $end_kind eq "port"} \
    sram_out {$start_kind eq "macro"} \
    sram_in  {$end_kind eq "macro"} \
    gate     {[string match ICG* $end_ref] && $end_pin in {ENA SE}} \
    advance  {([regexp {^(u_output|u_sequencer)/} $start] && [regexp {^(u_combiner|u_whiten|u_viterbi)/} $end])
              || ([regexp {^u_combiner/u_serializer/} $start] && [regexp {^(u_whiten|u_viterbi)/} $end])} \
    acs      [string map [list NAMES $viterbi_acs] {[regexp {^u_viterbi/(NAMES)(\[|\$|$)} $end]}] \
    branch   [string map [list NAMES $viterbi_branch] {[regexp {^u_viterbi/(NAMES)(\[|\$|$)} $end] || [regexp {^u_whiten/} $end]}] \
    weight   {[regexp {^(u_pass/weight\[[0-9]+\]\.u_weight/|u_pass/mean\[|u_combiner/g_read\[[0-9]+\]\.u_scale/|u_combiner/history\[|u_combiner/u_delay/)} $end]} \
    combiner {[regexp {^u_combiner/} $end]} \
    scanner  {[regexp {^u_pass/scanner\[[0-9]+\]\.u_scan/} $end]} \
    control  {[regexp {^(u_input|u_output|u_sequencer|u_registers|u_register_port|u_quality|u_core_reset|u_fabric_reset|u_pass)/} $end]} \
    pass     {[regexp {^u_pass_through/} $end]} \
]
# The derivative's top holds the block as u_core, so every unit may carry that prefix.
set unit_prefix {(?:u_core/)?}
set rules [string map [list "\{^" "\{^$unit_prefix"] $rules]
# The detector's path metrics wrap and are compared by the sign of their difference, so it has
# no normalization logic and that class has no rule.
set ruleless {normalize}

# instance, master and kind of a path's end
set block_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] { if {[$master isBlock]} { lappend block_masters [$master getName] } }
}
if {![llength $block_masters]} { error "timing_classes: the database has no macro masters" }

proc pin_end {pin} {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} { return [list port $name "" ""] }
    set cell [$pin instance]
    if {$cell eq "NULL"} { error "timing_classes: pin $name belongs to no instance" }
    set ref [get_property $cell ref_name]
    if {$ref eq ""} { error "timing_classes: instance [get_full_name $cell] has no master" }
    set kind [expr {$ref in $::block_masters ? "macro" : "cell"}]
    return [list $kind [get_full_name $cell] $ref [get_property $pin lib_pin_name]]
}

proc clock_name {clock} { expr {$clock eq "NULL" ? "" : [get_name $clock]} }

proc classify {end_object} {
    lassign [pin_end [get_property $end_object startpoint]] start_kind start start_ref start_pin
    lassign [pin_end [get_property $end_object endpoint]] end_kind end end_ref end_pin
    set start_clock [clock_name [$end_object source_clk]]
    set end_clock [clock_name [$end_object target_clk]]
    foreach {class rule} $::rules {
        if $rule { return $class }
    }
    return other
}

# worst path of each endpoint, over every path group, as {endpoint slack class startpoint}
# Path objects expire at the next search, so only names are kept.
proc end_entry {end_object} {
    set slack [get_property $end_object slack]
    set end [get_full_name [get_property $end_object endpoint]]
    if {![string is double -strict $slack]} { error "timing_classes: endpoint $end has slack '$slack'" }
    list $end $slack [classify $end_object] [get_full_name [get_property $end_object startpoint]]
}

proc endpoint_worst {delay scene} {
    set worst {}
    foreach end_object [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 -endpoint_path_count 1] {
        set entry [end_entry $end_object]
        set pin [lindex $entry 0]
        if {![dict exists $worst $pin] || [lindex $entry 1] < [lindex [dict get $worst $pin] 1]} {
            dict set worst $pin $entry
        }
    }
    if {![dict size $worst]} { error "timing_classes: no constrained endpoint at $scene" }
    lsort -real -index 1 [dict values $worst]
}

# failing endpoints and their total as the text report gives them; a line that is not
# understood stops the run
proc report_failing {delay scene} {
    with_output_to_variable text {
        report_checks -path_delay $delay -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max 0 -format end -no_line_splits -digits 3
    }
    set failing {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin slack state]} {
            if {$state eq "MET"} continue
            if {![dict exists $failing $pin] || $slack < [dict get $failing $pin]} { dict set failing $pin $slack }
        } elseif {![regexp {^(|(max|min)_delay/(setup|hold) group .+|\s+Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+|No paths found\.)$} $line]} {
            error "timing_classes: unparsed report line '$line'"
        }
    }
    return $failing
}

proc check_against_report {ends delay scene} {
    set listed [report_failing $delay $scene]
    set found 0
    foreach entry $ends {
        lassign $entry pin slack
        if {$slack >= 0} continue
        incr found
        if {![dict exists $listed $pin]} { error "timing_classes: $pin fails at $scene by $slack ps, but report_checks does not list it" }
        if {abs([dict get $listed $pin] - $slack) > 0.01} {
            error "timing_classes: $pin fails at $scene by $slack ps, but report_checks gives [dict get $listed $pin] ps"
        }
    }
    if {$found != [dict size $listed]} {
        error "timing_classes: report_checks lists [dict size $listed] failing endpoints at $scene, the classes $found"
    }
}

# late clock arrival at a register's clock pin, for the launch side of a path after the tree
proc launch_latency {pin_object scene} {
    if {![llength $pin_object]} { return "" }
    lassign [pin_end $pin_object] kind cell
    set clock_pin ""
    foreach name {CLK clk} {
        set found [get_pins -quiet $cell/$name]
        if {[llength $found]} { set clock_pin $found }
    }
    if {$clock_pin eq ""} { error "timing_classes: startpoint $cell has no clock pin" }
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $clock_pin }
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "timing_classes: no clock arrival at [get_full_name $clock_pin]: $text"
    }
    return $late
}

# cells, buffers and inverters, the units crossed and the clock arrivals of the worst path
# from a startpoint to an endpoint
proc path_summary {start end scene} {
    set from [get_ports -quiet $start]
    if {![llength $from]} { set from [[get_pins $start] instance] }
    set to [get_ports -quiet $end]
    if {![llength $to]} { set to [get_pins $end] }
    set found [find_timing_paths -path_delay max -scenes $scene -from $from -to $to -group_path_count 1 -endpoint_path_count 1]
    if {![llength $found]} { error "timing_classes: no path from $start to $end found again" }
    set end_object [lindex $found 0]
    set capture [expr {[$end_object target_clk_delay] * 1e12}]
    set cells 0
    set repeaters 0
    set units {}
    foreach point [lrange [get_property $end_object points] 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        lassign [pin_end $pin] kind cell ref
        incr cells
        if {[regexp {^(BUF|INV|HB)} $ref]} { incr repeaters }
        set unit [lindex [split $cell /] 0]
        if {![string match */* $cell]} { set unit top }
        if {[lindex $units end] ne $unit} { lappend units $unit }
    }
    set clocks ""
    if {[$end_object is_path_delay]} {
        set clocks ", a maximum delay without clock latency"
    } elseif {$::stage eq "cts"} {
        set launch [launch_latency [get_pins -quiet $start] $scene]
        if {$launch ne ""} { set clocks [format ", clock %.0f/%.0f" $launch $capture] }
    }
    format "%d cells (%d repeaters)%s, via %s" $cells $repeaters $clocks [join $units >]
}

proc class_table {ends} {
    foreach {class title} $::classes {
        dict set table $class [list 0 0 0.0 ""]
    }
    foreach entry $ends {
        lassign $entry pin slack class
        lassign [dict get $table $class] total failing tns worst
        incr total
        if {$slack < 0} {
            incr failing
            set tns [expr {$tns + $slack}]
        }
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        dict set table $class [list $total $failing $tns $worst]
    }
    return $table
}

proc print_table {report table {extra {}}} {
    puts $report [format "%-36s %9s %8s %10s %11s" class endpoints failing "worst ps" "TNS ps"]
    foreach {class title} $::classes {
        lassign [dict get $table $class] total failing tns worst
        set note ""
        if {[dict exists $extra $class] && ($worst eq "" || [lindex [dict get $extra $class] 0] < $worst)} {
            set worst [lindex [dict get $extra $class] 0]
            set note "  its worst path ends at an endpoint of another class"
        }
        if {$class in $::ruleless} {
            puts $report [format "%-36s %9s %8s %10s %11s  no such logic" $title - - - -]
            continue
        }
        set worst [expr {$worst eq "" ? "-" : [format %.2f $worst]}]
        puts $report [format "%-36s %9d %8d %10s %11.1f%s" $title $total $failing $worst $tns $note]
    }
}

proc summary_line {ends} {
    set failing 0
    set tns 0.0
    foreach entry $ends {
        set slack [lindex $entry 1]
        if {$slack < 0} {
            incr failing
            set tns [expr {$tns + $slack}]
        }
    }
    format "WNS %.2f ps, TNS %.1f ps, %d of %d endpoints failing" [lindex $ends 0 1] $tns $failing [llength $ends]
}

# setup at slow, hold at fast
set setup_ends [endpoint_worst max slow]
set hold_ends [endpoint_worst min fast]
check_against_report $setup_ends max slow
check_against_report $hold_ends min fast

# A class that is named by its startpoints can lose an endpoint to a worse path of another class,
# so its own worst paths are searched from those startpoints.
set register_clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] { dict set register_clock_pins [get_full_name [$pin instance]] $pin }
set sram_clock_pins {}
set advance_pins {}
dict for {cell pin} $register_clock_pins {
    if {[get_property [$pin instance] ref_name] in $block_masters} {
        lappend sram_clock_pins $pin
    } elseif {[string match ICG* [get_property [$pin instance] ref_name]]} {
        continue
    } elseif {[regexp "^${::unit_prefix}(u_output|u_sequencer|u_combiner/u_serializer)/" $cell]} {
        lappend advance_pins $pin
    }
}
if {![llength $sram_clock_pins]} { error "timing_classes: no SRAM clock pins found" }
if {![llength $advance_pins]} { error "timing_classes: no output, sequencer or serializer registers found" }
set searches [list sram_out [list -from $sram_clock_pins] advance [list -from $advance_pins]]
foreach launch [all_clocks] {
    foreach capture [all_clocks] {
        if {$launch ne $capture} { lappend searches crossing [list -from $launch -to $capture] }
    }
}
set metric_pins [dict values [dict filter $register_clock_pins script {cell pin} { regexp "^${::unit_prefix}u_viterbi/path_metric\\\[" $cell }]]
if {![llength $metric_pins]} { error "timing_classes: no path metric registers found" }
set loop_path ""
foreach end_object [find_timing_paths -path_delay max -scenes slow -from $metric_pins -to [lmap pin $metric_pins { $pin instance }] \
        -group_path_count 100 -endpoint_path_count 1] {
    set entry [end_entry $end_object]
    if {![regexp "^${::unit_prefix}u_viterbi/path_metric\\\[.*/D\$" [lindex $entry 0]]} continue
    if {$loop_path eq "" || [lindex $entry 1] < [lindex $loop_path 1]} { set loop_path $entry }
}
if {$loop_path eq ""} { error "timing_classes: no path from a path metric to a path metric found" }

set searched {}
foreach {class filter} $searches {
    foreach end_object [find_timing_paths -path_delay max -scenes slow {*}$filter -group_path_count 2000 -endpoint_path_count 1] {
        if {[classify $end_object] ne $class} continue
        dict lappend searched $class [end_entry $end_object]
    }
}

# every class with a rule must be met
set setup_table [class_table $setup_ends]
foreach {class title} $classes {
    if {$class in $ruleless || $class eq "other"} continue
    if {[lindex [dict get $setup_table $class] 0] == 0 && ![dict exists $searched $class]} {
        error "timing_classes: no path of class '$title' found, so its rule matches nothing in this database"
    }
}

set report [open $::env(CLASSES_REPORT) w]
puts $report "Timing classes of $::env(CLASSES_DB)"
if {[info exists ::env(CLASSES_LABEL)] && $::env(CLASSES_LABEL) ne ""} { puts $report $::env(CLASSES_LABEL) }
if {$stage eq "cts"} {
    puts $report "Clocks propagated through the tree, functional constraints (scan_en held at 0), parasitics estimated from placement."
} else {
    puts $report "Ideal clocks, functional constraints (scan_en held at 0), parasitics estimated from placement."
}
puts $report "Setup at the slow corner: [summary_line $setup_ends]"
puts $report "Hold at the fast corner:  [summary_line $hold_ends]"
puts $report ""

puts $report "Setup at the slow corner by class (an endpoint counts in the class of its worst path, TNS sums"
puts $report "the worst slack of each failing endpoint)"
set extra {}
dict for {class found} $searched {
    set worst [lindex [lsort -real -index 1 $found] 0]
    dict set extra $class [list [lindex $worst 1]]
}
print_table $report $setup_table $extra
puts $report ""

puts $report "Worst three setup paths of each class: slack ps, startpoint -> endpoint, logic cells,"
if {$stage eq "cts"} {
    puts $report "launch/capture clock latency ps, units passed"
} else {
    puts $report "units passed"
}
foreach {class title} $classes {
    if {$class in $ruleless} continue
    set paths [lmap entry $setup_ends { if {[lindex $entry 2] ne $class} continue; set entry }]
    if {[dict exists $searched $class]} {
        set seen [lmap entry $paths { lindex $entry 0 }]
        foreach entry [dict get $searched $class] {
            if {[lindex $entry 0] ni $seen} { lappend paths $entry }
        }
        set paths [lsort -real -index 1 $paths]
    }
    puts $report "$title"
    if {![llength $paths]} {
        puts $report "  none"
        continue
    }
    foreach entry [lrange $paths 0 2] {
        lassign $entry pin slack class start
        puts $report [format "  %8.2f  %s -> %s" $slack $start $pin]
        puts $report [format "            %s" [path_summary $start $pin slow]]
    }
    if {$class eq "acs"} {
        lassign $loop_path pin slack class start
        puts $report "  path metric to path metric, the loop itself"
        puts $report [format "  %8.2f  %s -> %s" $slack $start $pin]
        puts $report [format "            %s" [path_summary $start $pin slow]]
    }
}
puts $report ""

# failing endpoints by register, indices and the synthesis suffix taken off
puts $report "Failing setup endpoints by class and register"
set groups {}
foreach entry $setup_ends {
    lassign $entry pin slack class start
    if {$slack >= 0} continue
    set register [regsub -all {\[[0-9]+\]} [regsub {\$_[A-Za-z0-9_]+} $pin ""] {[*]}]
    set key [list $class $register]
    if {![dict exists $groups $key]} { dict set groups $key [list 0 $slack] }
    lassign [dict get $groups $key] count worst
    dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
}
if {![dict size $groups]} { puts $report "  none" }
foreach {class title} $classes {
    dict for {key value} $groups {
        if {[lindex $key 0] ne $class} continue
        puts $report [format "  %-34s %-58s %5d  worst %8.2f" $title [lindex $key 1] {*}$value]
    }
}
puts $report ""

puts $report "Hold at the fast corner by class"
print_table $report [class_table $hold_ends]
puts $report ""

# what no rule takes, listed whole so that the rules can follow
foreach {side ends} [list setup $setup_ends hold $hold_ends] {
    set unclassified [lmap entry $ends { if {[lindex $entry 2] ne "other"} continue; set entry }]
    puts $report "Endpoints in class other ($side): [llength $unclassified]"
    foreach entry $unclassified {
        lassign $entry pin slack class start
        puts $report [format "  %8.2f  %s -> %s" $slack $start $pin]
    }
}
puts $report ""

puts $report "Rules, in the order tried"
foreach {class rule} $rules {
    puts $report [format "  %-30s %s" [dict get $classes $class] [regsub -all {\s+} $rule " "]]
}
close $report

set handle [open $::env(CLASSES_REPORT)]
puts [read $handle]
close $handle
