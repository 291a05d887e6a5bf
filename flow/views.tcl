source flow/setup.tcl

set mode $::env(VIEW_MODE)
set corner [lindex $corners 0]
read_db $final_dir/$design.odb

# The model is timed from the hand-off SDC of its mode and corner without the driving cells of the ports, which
# would else enter every arc.
set source [open $final_dir/${design}_${mode}_$corner.sdc]
set text [read $source]
close $source
set view_sdc $layout_dir/views_${mode}_$corner.sdc
set target [open $view_sdc w]
foreach line [split $text "\n"] {
    if {![string match set_driving_cell* $line]} { puts $target $line }
}
close $target

read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $final_dir/$design.spef

# The model's own options of the timer, from the tool's hooks of this stage, so that the model is timed as sign-off
# times the layout.
if {[info exists ::env(VIEW_HOOKS)] && $::env(VIEW_HOOKS) ne ""} {
    source $::env(VIEW_HOOKS)
}

write_timing_model -library_name ${design}_${mode}_$corner $layout_dir/model_${mode}_$corner.lib
