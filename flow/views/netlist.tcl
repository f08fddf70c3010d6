# VIEWS_DB and VIEWS_OUT come from the environment.
read_db $::env(VIEWS_DB)

# netlist without taps, fillers and decaps
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(VIEWS_OUT)
