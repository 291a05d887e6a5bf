source flow/settings.tcl
set_thread_count $thread_count

set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeram7_128x64.lef
read_lef $lef_dir/fakeram_256x64.lef
read_def $::env(UNIT_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# COLOURS
# West lanes in blues and east lanes in reds, with their repeaters in cyan and pink.
set colors {
    lane0 #1565c0  lane1 #42a5f5  lane2 #90caf9  repeater0 #00e5ff
    lane3 #b71c1c  lane4 #ef5350  lane5 #ff8a80  repeater1 #ff4081
    ctrl #ffeb3b  tree #c6ff00  terminator #ff9800
    solver #43a047  loader #8e24aa  queue #e040fb  store #ffd180
    banks_west #b0bec5  banks_east #78909c  banks_center #546e7a
    result #a1887f  ring #00897b  config #9e9d24  frame #ce93d8  reset #f48fb1
    clock #ffffff  hold #757575  port #d7ccc8  scan #424242  other #9e9e9e  unlabelled #ff00ff
}
set titles {
    lane0 "lane 0" lane1 "lane 1" lane2 "lane 2" repeater0 "repeater 0"
    lane3 "lane 3" lane4 "lane 4" lane5 "lane 5" repeater1 "repeater 1"
    ctrl "score_ctrl" tree "outlier tree" terminator "terminator"
    solver "solver" loader "loader" queue "sample queue" store "store"
    banks_west "west column mux" banks_east "east column mux" banks_center "bank center register"
    result "result stream" ring "ring node" config "configuration" frame "frame control" reset "reset synchronizers"
    clock "clock tree" hold "hold buffers" port "port buffers" scan "scan distribution" other "other"
    unlabelled "unlabelled"
}

# CELLS
set handle [open $::env(UNIT_CELLS)]
if {[gets $handle] ne "instance\tunit\tx\ty"} {
    error "$::env(UNIT_CELLS) is no cell list of scripts/unit_cells.py"
}
set dots {}
set counts {}
while {[gets $handle line] >= 0} {
    lassign [split $line \t] name unit x y
    if {![dict exists $colors $unit]} {
        error "unit $unit of $name has no colour"
    }
    if {[$block findInst $name] eq "NULL"} {
        error "$name of $::env(UNIT_CELLS) is not in $::env(UNIT_DEF)"
    }
    lappend dots $x $y [dict get $colors $unit]
    dict incr counts $unit
}
close $handle

proc macro_title {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {u_bank\[([0-9]+)\]} $name -> index]} { return "bank $index" }
    if {[string match u_queue.* $name]} { return "queue RAM" }
    if {[string match u_store.* $name]} { return "store" }
    return $name
}

proc label_macros {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set dbu [[ord::get_db_block] getDefUnits]
        gui::add_label [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [macro_title [$inst getName]] center white 12
    }
}

proc plain_view {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Misc/Labels" visible true
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
}

# The legend stands right of the die, in a strip as wide as legend_width.
set legend_width 72.0
set legend_x [expr {$die_width + 4.0}]
set title [expr {[info exists ::env(UNIT_TITLE)] ? $::env(UNIT_TITLE) : [file tail $::env(UNIT_DEF)]}]
set area [list 0 0 [expr {$die_width + $legend_width}] $die_height]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]

# UNIT PICTURE
# Every standard cell is a square in the colour of its unit at its center, since highlight groups give only eight
# colours.
proc draw_units {} {
    global dots colors titles counts legend_x die_height title area width
    plain_view
    foreach {x y color} $dots {
        gui::add_label $x $y "\u25a0" center $color 6
    }
    label_macros

    set y [expr {$die_height - 3.0}]
    gui::add_label $legend_x $y $title "left center" white 11
    set y [expr {$y - 6.0}]
    foreach {unit color} $colors {
        if {![dict exists $counts $unit]} continue
        gui::add_label $legend_x $y "\u25a0" "left center" $color 12
        gui::add_label [expr {$legend_x + 4.0}] $y \
            [format "%s  %s" [dict get $titles $unit] [dict get $counts $unit]] "left center" white 10
        set y [expr {$y - 4.2}]
    }
    save_image -area $area -width $width $::env(UNIT_PICTURE)
    gui::clear_labels
}

# CONGESTION PICTURE
# The heat map shows the global router's demand over capacity in each GCell, for all layers together.
proc draw_congestion {} {
    global legend_x die_height title area width signal_layers route_adjustment
    plain_view
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    label_macros
    # The heat map draws its own legend in the top right corner, so the text starts below it.
    set y [expr {$die_height - 40.0}]
    set lines [list $title "global route on $signal_layers" "layer adjustment $route_adjustment" \
        "GCell demand over capacity" "all layers together"]
    foreach line $lines {
        gui::add_label $legend_x $y $line "left center" white 11
        set y [expr {$y - 5.0}]
    }
    save_image -area $area -width $width $::env(UNIT_CONGESTION)
    gui::dump_heatmap Routing [file rootname $::env(UNIT_CONGESTION)].csv
    gui::clear_labels
}

set steps draw_units

# GLOBAL ROUTE
# The placed cells are routed with the layers and the adjustment of the flow's routing stage.
if {[info exists ::env(UNIT_CONGESTION)] && $::env(UNIT_CONGESTION) ne ""} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers $route_adjustment
    global_route -allow_congestion -verbose -congestion_report_file [file rootname $::env(UNIT_CONGESTION)].rpt
    lappend steps draw_congestion
}

# Drawing needs the GUI. gui::show starts it, runs the steps and leaves it again. A picture that cannot be written
# is only a warning there, so each one is looked for afterwards.
set pictures [list $::env(UNIT_PICTURE)]
if {"draw_congestion" in $steps} {
    lappend pictures $::env(UNIT_CONGESTION) [file rootname $::env(UNIT_CONGESTION)].csv
}
file delete -force {*}$pictures
gui::show [join $steps "; "] false
foreach picture $pictures {
    if {![file exists $picture]} {
        error "$picture was not written"
    }
}
