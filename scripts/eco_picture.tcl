source flow/settings.tcl
set_thread_count $thread_count

set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeram7_128x64.lef
read_lef $lef_dir/fakeram_256x64.lef
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set prefix $::env(ECO_PREFIX)
set new_registers $::env(ECO_REGISTERS)

# KINDS
# A cell of a single site would be a pixel at this width, so each ECO cell is a square mark at its centre.
set colors {
    logic #ffeb3b  read_or #ff9800  register #ff1744  gate #ffffff  clock #00e5ff  scan #76ff03  repair #e040fb
}
set titles {
    logic "logic" read_or "read-data OR gates" register "flip-flops" gate "clock gates"
    clock "clock leaf buffers"
    scan "scan buffers" repair "repair buffers"
}

proc kind_of {name} {
    global prefix new_registers
    if {[string match $new_registers $name]} { return register }
    set rest [string range $name [string length $prefix] end]
    if {[string match clock_leaf* $rest]} { return clock }
    if {[string match frame_stats_clockgate* $rest]} { return gate }
    if {[string match scan_enable* $rest] || [string match scan_in_* $rest] || [string match scan_out_* $rest]} {
        return scan
    }
    if {[string match read_or_* $rest]} { return read_or }
    if {[regexp {^[0-9]+$} $rest] || [string match frame_stats_* $rest]} { return logic }
    return repair
}

set marks [dict create]
set counts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $prefix* $name] && ![string match $new_registers $name]} continue
    set kind [kind_of $name]
    set box [$inst getBBox]
    dict lappend marks $kind [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict incr counts $kind
}
if {![dict size $marks]} {
    error "$::env(PICTURE_DEF) has no cell named $prefix* or $new_registers"
}
puts "eco cells: [join [lmap {kind count} $counts { string cat $kind " " $count }] {, }]"

# PICTURE
# The placed cells and macros without their wiring, which would hide the marks, and the legend in a strip right of
# the die.
set legend_width 62.0
set legend_x [expr {$die_width + 4.0}]
set area [list 0 0 [expr {$die_width + $legend_width}] $die_height]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]

proc draw {} {
    global marks colors titles counts legend_x die_height area width
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Labels" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    # The few buffers go last, so that the flip-flops and logic around them do not cover them.
    foreach kind {register logic read_or repair scan gate clock} {
        if {![dict exists $marks $kind]} continue
        foreach {x y} [dict get $marks $kind] {
            gui::add_label $x $y "\u25a0" center [dict get $colors $kind] 9
        }
    }
    set y [expr {$die_height - 3.0}]
    foreach line [split $::env(PICTURE_TITLE) ,] {
        gui::add_label $legend_x $y [string trim $line] "left center" white 10
        set y [expr {$y - 4.2}]
    }
    set y [expr {$y - 2.0}]
    foreach {kind color} $colors {
        if {![dict exists $counts $kind]} continue
        gui::add_label $legend_x $y "\u25a0" "left center" $color 12
        gui::add_label [expr {$legend_x + 4.0}] $y [format "%s  %d" [dict get $titles $kind] [dict get $counts $kind]] \
            "left center" white 10
        set y [expr {$y - 4.2}]
    }
    save_image -area $area -width $width $::env(PICTURE_FILE)
}

# A picture that cannot be written is only a warning in the GUI, so it is looked for afterwards.
file delete -force $::env(PICTURE_FILE)
gui::show draw false
if {![file exists $::env(PICTURE_FILE)]} {
    error "$::env(PICTURE_FILE) was not written"
}
