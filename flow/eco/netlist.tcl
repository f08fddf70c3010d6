# Netlist of the ECO layout for the equivalence check: the used spare flops take the names of the
# registers they hold, and the scan outputs are taken off as for the layout of release 1.2.
read_db $::env(NETLIST_DB)
set block [ord::get_db_block]
source $::env(ECO_DIR)/err_addr.tcl

foreach {spare register} $eco_registers {
    set inst [$block findInst $spare]
    if {$inst eq "NULL"} { error "netlist: no cell $spare" }
    $inst rename $register
}

foreach term [$block getBTerms] {
    if {![string match scan_out* [$term getName]]} continue
    set net [$term getNet]
    odb::dbBTerm_destroy $term
    if {$net ne "NULL" && ![llength [$net getBTerms]]} {
        foreach iterm [$net getITerms] { $iterm disconnect }
        odb::dbNet_destroy $net
    }
}

set taps {}
foreach inst [$block getInsts] {
    if {[$inst isEndCap] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} { lappend taps [[$inst getMaster] getName] }
}
write_verilog -remove_cells [lsort -unique $taps] $::env(NETLIST_OUT)
