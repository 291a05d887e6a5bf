source flow/setup.tcl

read_db $final_dir/$design.odb
set corner [lindex $corners 0]

# The model is timed without the driving cells of the ports, which would else enter every arc.
set source [open $sdc_file]
set text [read $source]
close $source
set view_sdc $layout_dir/views_$corner.sdc
set target [open $view_sdc w]
foreach line [split $text "\n"] {
    if {![string match set_driving_cell* $line]} { puts $target $line }
}
close $target

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $final_dir/$design.spef

write_timing_model -library_name ${design}_$corner $final_dir/${design}_$corner.lib
