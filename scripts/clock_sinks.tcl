source flow/setup.tcl

set mode $::env(SINKS_MODE)
set source_sdc constraints/${design}_$mode.sdc

# FINAL LAYOUT AT ONE CORNER
read_physical_libraries
read_verilog $::env(SINKS_NETLIST)
link_design $design
read_spef $::env(SINKS_SPEF)
set ::clock_tree_built 1
uplevel #0 [list source $source_sdc]
set_propagated_clock [all_clocks]

set table [open $::env(SINKS_OUT) w]

# REFERENCE PINS
# Sign-off times each corner in a session of its own, so the helper picks the register pin nearest the mean of
# that corner alone.
set source [open $source_sdc]
foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> edge_name clock]} {
        set given [set ::$edge_name]
        set at [lsearch -exact $given -reference_pin]
        if {$at < 0} { error "the helper gave no reference pin for $clock" }
        puts $table [join [list chosen $clock [get_full_name [lindex $given $at+1]]] "\t"]
    }
}
close $source

# REGISTER CLOCK PINS
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    foreach pin [all_registers -clock $name -clock_pins] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} continue
        puts $table [join [list sink $name [get_full_name $pin] [format %.4f $early] [format %.4f $late]] "\t"]
    }
}
close $table
