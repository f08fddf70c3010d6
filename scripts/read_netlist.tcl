# Reads the libraries of one corner and links a netlist of the block, for the project's own checks.
# NETLIST names the netlist, CHECK_TOP its top module (batten_mrc by default), CHECK_CORNER the
# corner (TT by default).

proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

set platform_dir /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform_dir $::env(PLATFORM_DIR)
}
set corner TT
if {[info exists ::env(CHECK_CORNER)]} {
    set corner $::env(CHECK_CORNER)
}

# every Vt of the corner, and the SRAM
foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set files [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]
        if {[llength $files] != 1} {
            error "expected one $group $vt library at $corner, found [llength $files]"
        }
        read_liberty [lindex $files 0]
    }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib

set netlist [need_env NETLIST]
if {![file readable $netlist]} {
    error "no netlist at $netlist"
}
read_verilog $netlist
set top batten_mrc
if {[info exists ::env(CHECK_TOP)] && $::env(CHECK_TOP) ne ""} {
    set top $::env(CHECK_TOP)
}
link_design $top

# a cell that no library defines becomes a black box, which would drop out of every count
set leaf_cells [get_cells -hierarchical -filter "is_hierarchical==0" *]
set unknown {}
foreach cell $leaf_cells {
    if {[get_property $cell liberty_cell] eq "NULL"} {
        lappend unknown "[get_full_name $cell] ([get_property $cell ref_name])"
    }
}
if {[llength $unknown] > 0} {
    error "[llength $unknown] cells have no library cell, first [lindex $unknown 0]"
}
if {[llength $leaf_cells] == 0} {
    error "the netlist holds no cells"
}

# The timer takes the clock pins' activity from the constraints' period and the rest from the
# dump, so both must be the design's core period (CORE_PERIOD_NS, from design.json).
proc check_core_period {} {
    set clocks [get_clocks -quiet core_clk]
    if {[llength $clocks] != 1} {
        error "the constraints define no core_clk"
    }
    set period_ns [expr {[get_property $clocks period] * [sta::unit_scale time] * 1e9}]
    set wanted_ns [need_env CORE_PERIOD_NS]
    if {![string is double -strict $wanted_ns] || abs($period_ns - $wanted_ns) > 1e-6} {
        error [format "the constraints clock core_clk at %g ns, the design's core period is %s ns" $period_ns $wanted_ns]
    }
}
