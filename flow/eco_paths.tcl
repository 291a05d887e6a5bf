# ECO PATHS
# The data paths of a functional ECO run through the outputs of its cells, or start or end at its registers and
# clock gates. Clock leaves and gate outputs carry no data.
proc eco_path_searches {prefix registers} {
    set outputs {}
    set ends {}
    foreach cell [get_cells -quiet ${prefix}*] {
        if {[string match ${prefix}clock_leaf* [get_full_name $cell]]} continue
        if {[string match ICG* [get_property $cell ref_name]]} {
            foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                if {[get_property $pin lib_pin_name] ne "CLK"} { lappend ends $pin }
            }
            continue
        }
        lappend outputs {*}[get_pins -quiet -of_objects $cell -filter "direction == output"]
    }
    set starts {}
    foreach cell [all_registers -cells] {
        if {[string match $registers [get_full_name $cell]]} { lappend starts $cell }
    }
    set searches {}
    if {[llength $outputs]} { lappend searches [list -through $outputs] }
    if {[llength $starts]} { lappend searches [list -from $starts] [list -to $starts] }
    if {[llength $ends]} { lappend searches [list -to $ends] }
    return $searches
}

# The worst ECO path of a side (max or min) as slack, startpoint and endpoint, or nothing where the ECO has no
# path. A search frees the paths of the one before, so each is read out before the next.
proc eco_worst_path {searches side} {
    set worst {}
    foreach search $searches {
        foreach path [find_timing_paths -path_delay $side {*}$search -group_path_count 1 -sort_by_slack] {
            set slack [get_property $path slack]
            if {![string is double -strict $slack]} continue
            if {$worst eq {} || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_full_name [get_property $path startpoint]] \
                    [get_full_name [get_property $path endpoint]]]
            }
        }
    }
    return $worst
}
