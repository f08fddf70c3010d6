# Flat connections of the patched netlist, for the functional ECO. It is read into a session of
# its own because the released database takes the only block of the other one.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_synth.v eco_synth.sdc
set block [ord::get_db_block]

set out [open $::env(RESULTS_DIR)/eco_netlist.txt w]
foreach term [$block getBTerms] {
    set net [$term getNet]
    puts $out [list port [$term getName] [$term getIoType] [expr {$net eq "NULL" ? "" : [$net getName]}]]
}
foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend pins [[$iterm getMTerm] getName] [$net getName] }
    }
    puts $out [list cell [$inst getName] [[$inst getMaster] getName] $pins]
}
close $out
puts "eco_netlist: [llength [$block getInsts]] cells, [llength [$block getBTerms]] ports"
