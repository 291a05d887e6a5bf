source flow/settings.tcl

set view_dir $::env(VIEW_DIR)
set failures {}

proc report {name passed detail} {
    global failures
    if {$passed} {
        puts "check $name: pass ($detail)"
    } else {
        puts "check $name: FAIL ($detail)"
        lappend failures "$name: $detail"
    }
}

# NETLIST PORTS
# The final netlist gives every port with its direction, and the views must agree with it bit for bit.
set ports {}
set source [open $view_dir/$design.v]
set text [read $source]
close $source
set module [string range $text [string first "module $design" $text] end]
set module [string range $module 0 [string first endmodule $module]]
foreach {match direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $module] {
    if {$range eq ""} {
        dict set ports $name $direction
        continue
    }
    regexp {\[(\d+):(\d+)\]} $range -> high low
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
    }
}
report netlist_ports [expr {[dict size $ports] > 0}] "[dict size $ports] ports in $view_dir/$design.v"

proc compare_ports {name found} {
    global ports
    set missing {}
    set wrong {}
    dict for {port direction} $ports {
        if {![dict exists $found $port]} {
            lappend missing $port
        } elseif {[dict get $found $port] ne $direction} {
            lappend wrong $port
        }
    }
    set extra [lmap port [dict keys $found] { expr {[dict exists $ports $port] ? [continue] : $port} }]
    set detail [format "%d ports, %d missing, %d extra, %d with another direction" \
        [dict size $found] [llength $missing] [llength $extra] [llength $wrong]]
    if {[llength $missing] + [llength $extra] + [llength $wrong]} {
        append detail ", first [lindex [concat $missing $extra $wrong] 0]"
    }
    report $name [expr {[llength $missing] + [llength $extra] + [llength $wrong] == 0}] $detail
}

# LIBERTY
# One model for each mode and corner. A port that a mode times must have an arc in that mode's models: in shift
# every port but the clocks, in func every port but the scan inputs and the scan enable, which it holds.
# The four cells share a name, so the timer warns of every arc that one mode has and another lacks.
suppress_message STA 1111
set clocks {clk ring_clk}
set untimed [dict create func {scan_en scan_in*} shift {}]
foreach mode {func shift} {
    foreach corner {ss ff} {
        set name ${design}_${mode}_$corner
        set library $view_dir/$name.lib
        if {[catch {read_liberty $library} message]} {
            report liberty_${mode}_$corner 0 "$library does not load: $message"
            continue
        }
        set cells [get_lib_cells -quiet $name/$design]
        if {[llength $cells] != 1} {
            report liberty_${mode}_$corner 0 "$library holds no cell $design"
            continue
        }
        set names {}
        set found {}
        foreach pin [get_lib_pins -of_objects $cells] {
            lappend names [get_full_name $pin]
            dict set found [get_full_name $pin] [get_property $pin direction]
        }
        # Bus pins come with their bits, and only the bits are compared.
        foreach pin $names {
            if {[lsearch -glob $names "$pin\\\[*"] >= 0} { dict unset found $pin }
        }
        compare_ports liberty_${mode}_$corner $found

        # Each pin group of the file runs up to the next, and a timing group inside it is an arc.
        set source [open $library]
        set arcs {}
        set pin ""
        while {[gets $source line] >= 0} {
            if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
                dict set arcs $pin 0
            } elseif {[regexp {^\s*bus\(} $line]} {
                set pin ""
            } elseif {$pin ne "" && [string match *timing()* $line]} {
                dict incr arcs $pin
            }
        }
        close $source
        set bare {}
        dict for {pin count} $arcs {
            if {$count || $pin in $clocks} continue
            set held [lmap pattern [dict get $untimed $mode] { string match $pattern $pin }]
            if {1 in $held} continue
            lappend bare $pin
        }
        report arcs_${mode}_$corner [expr {[llength $bare] == 0}] \
            "[llength $bare] timed ports without an arc[expr {[llength $bare] ? ", first [lindex $bare 0]" : ""}]"
    }
}

# LEF
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
if {[catch {read_lef $view_dir/$design.lef} message]} {
    report lef 0 "$view_dir/$design.lef does not load: $message"
    puts "check views: FAIL (the LEF does not load)"
    exit 1
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    report lef 0 "$view_dir/$design.lef holds no macro $design"
    puts "check views: FAIL (the LEF holds no macro $design)"
    exit 1
}
set width [$master getWidth]
set height [$master getHeight]
set found {}
set misplaced {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    dict set found $name [string tolower [$mterm getIoType]]

    # Pins lie on the edge of their neighbour: feature matcher west, pose solver east, DSP north, the rest south.
    switch -glob $name {
        corr_* { set edge west }
        pose_* { set edge east }
        dsp_* { set edge north }
        default { set edge south }
    }
    set on_edge 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            switch $edge {
                west { set touches [expr {[$box xMin] == 0}] }
                east { set touches [expr {[$box xMax] == $width}] }
                north { set touches [expr {[$box yMax] == $height}] }
                south { set touches [expr {[$box yMin] == 0}] }
            }
            if {$touches} { set on_edge 1 }
        }
    }
    if {!$on_edge} { lappend misplaced "$name ($edge)" }
}
compare_ports lef_pins $found
report lef_edges [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] pins off their edge[expr {[llength $misplaced] ? ", first [lindex $misplaced 0]" : ""}]"

if {[llength $failures]} {
    puts "check views: FAIL ([llength $failures] failed, first [lindex $failures 0])"
    exit 1
}
puts "check views: pass (four models and the LEF load, agree with the netlist and time every port of their mode)"
