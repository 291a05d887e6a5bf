# The timing model writer on a small case (tests/cases/model_writer): a full adder whose slowest way from ci to
# the register runs through the cell's arc from CON to SN. The script times each edge of ci in laypnr's own timer,
# as the writer counts a setup margin (data arrival plus the register's setup, with the clock ideal), writes the
# model, and prints both with the model's first table entry, which stands for the same ideal transitions.
set case_dir tests/cases/model_writer
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {SIMPLE SEQ INVBUF} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*] 0]
}
read_verilog $case_dir/fa_case.v
link_design fa_case
read_sdc $case_dir/fa_case.sdc
set_joint_inputs 0

proc ps {seconds} { sta::time_sta_ui $seconds }
set timed {}
foreach edge {rise fall} {
    set worst ""
    foreach end [find_timing_paths -${edge}_from [get_ports ci] -path_delay max -group_path_count 1] {
        set margin [expr {[ps [$end data_arrival_time]] + [ps [$end margin]]}]
        set through [join [lmap point [get_property $end points] { get_full_name [get_property $point pin] }] " "]
        set worst [list $margin $through]
    }
    if {$worst eq ""} { error "no path from ci $edge" }
    dict set timed $edge $worst
}

set model $::env(MODEL_CASE_DIR)/fa_case.lib
write_timing_model -library_name fa_case $model
set source [open $model]
set text [read $source]
close $source
set start [string first {pin("ci")} $text]
if {$start < 0} { error "the model has no pin ci" }
set block [string range $text $start [string first "\n    pin(" $text $start+1]]
if {![regexp {timing_type : setup_rising;(.*?)\n      \}} $block -> setup]} { error "the model has no setup arc on ci" }
set missed 0
foreach edge {rise fall} {
    set pattern [string cat $edge {_constraint\(\w+\) \{\s*values\("([-0-9.]+),}]
    if {![regexp $pattern $setup -> written]} {
        error "the setup arc of ci has no $edge table"
    }
    lassign [dict get $timed $edge] margin through
    puts [format "model writer case: ci %s setup, timer %.2f ps (%s), model %.2f ps" $edge $margin $through $written]
    if {$written < $margin - 1.0} { incr missed }
}
puts "model writer case: the model is below the timer on $missed of 2 edges"
