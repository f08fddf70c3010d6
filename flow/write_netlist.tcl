# NETLIST_DB, NETLIST_OUT and NETLIST_DROP_PORTS come from the environment.

read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# output ports that the RTL ties off
foreach pattern $::env(NETLIST_DROP_PORTS) {
    foreach term [$block getBTerms] {
        if {![string match $pattern [$term getName]]} continue
        set net [$term getNet]
        odb::dbBTerm_destroy $term
        if {$net ne "NULL" && ![llength [$net getBTerms]]} {
            foreach iterm [$net getITerms] { $iterm disconnect }
            odb::dbNet_destroy $net
        }
    }
}

# netlist without taps
set taps {}
foreach inst [$block getInsts] {
    if {[$inst isEndCap] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} { lappend taps [[$inst getMaster] getName] }
}
write_verilog -remove_cells [lsort -unique $taps] $::env(NETLIST_OUT)
