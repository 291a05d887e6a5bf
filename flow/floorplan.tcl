source flow/setup.tcl

read_physical_libraries
read_verilog $synth_dir/$design.v
link_design $design
read_constraints
check_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# OUTLINE
# The core stays at its frozen size, and the netlist, with its flops as they will be after the scan swap, must fit
# it at the planned utilization.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL)$} [$master getName] -> size vt]} {
        set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
        set area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set used [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "OUTLINE cells %.1f um2 (after scan), macros %.1f um2, core %.2f x %.2f um, %.2f%% used" \
    $cell_area $macro_area $core_width $core_height [expr {100 * $used}]]
if {$used > $utilization} {
    error [format "the netlist needs %.2f%% of the fixed core, more than the planned %.0f%%" \
        [expr {100 * $used}] [expr {100 * $utilization}]]
}

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_ux + $core_margin}] [expr {$core_uy + $core_margin}]] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
set banks {}
set queue_ram {}
set store_ram {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {^u_banks\..*u_bank[^0-9]*([0-9]+)} $name -> index]} {
        dict set banks $index $inst
    } elseif {[string match u_queue.*u_queue_ram* $name]} {
        lappend queue_ram $inst
    } elseif {[string match u_store.* $name]} {
        lappend store_ram $inst
    } else {
        error "macro $name has no place in the floorplan"
    }
}
if {[dict size $banks] != 8 || [llength $queue_ram] != 1 || [llength $store_ram] != 1} {
    error "expected eight banks, one queue RAM and one store, found [dict size $banks], [llength $queue_ram], [llength $store_ram]"
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDefUnits]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Macro pins sit on M4 tracks only if the macro origin is on the M4 pitch.
proc snap {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

# Bank columns: 0 to 3 down the west edge facing east, 4 to 7 down the east edge facing west.
lassign [macro_size [dict get $banks 0]] bank_width bank_height
set column_height [expr {4 * $bank_height + 3 * $macro_channel}]
if {$column_height > $core_height} {
    error "bank column of $column_height um does not fit a core $core_height um high"
}
set column_top [expr {$core_ly + ($core_height + $column_height) / 2}]
set channels {}
for {set row 0} {$row < 4} {incr row} {
    set y [snap [expr {$column_top - ($row + 1) * $bank_height - $row * $macro_channel}] $track_step]
    place_macro -macro_name [[dict get $banks $row] getName] -location [list $core_lx $y] -orientation $west_orientation -exact
    place_macro -macro_name [[dict get $banks [expr {$row + 4}]] getName] \
        -location [list [expr {$core_ux - $bank_width}] $y] -orientation $east_orientation -exact
    if {$row > 0} { lappend channels [list [expr {$y + $bank_height}] $previous_y] }
    set previous_y $y
}

# North edge: queue RAM west of centre facing east, store east of centre facing west, solver between them.
set queue_ram [lindex $queue_ram 0]
set store_ram [lindex $store_ram 0]
lassign [macro_size $queue_ram] queue_width queue_height
lassign [macro_size $store_ram] store_width store_height
set center_x [expr {($core_lx + $core_ux) / 2}]
set queue_x [expr {$center_x - $solver_channel / 2 - $queue_width}]
set store_x [expr {$center_x + $solver_channel / 2}]
# Overlaps are left to the legality check below, which holds for every macro.
place_macro -macro_name [$queue_ram getName] -orientation $queue_orientation -exact -allow_overlap \
    -location [list $queue_x [snap [expr {$core_uy - $queue_height}] $track_step]]
place_macro -macro_name [$store_ram getName] -orientation $store_orientation -exact -allow_overlap \
    -location [list $store_x [snap [expr {$core_uy - $store_height}] $track_step]]

# Rows between a north macro and a bank column must be long enough to get a tap.
foreach {left right} [list [expr {$core_lx + $bank_width}] $queue_x [expr {$store_x + $store_width}] [expr {$core_ux - $bank_width}]] {
    if {$right - $left < $min_row_segment} {
        error [format "row segment of %.2f um between macros is shorter than %.1f um" [expr {$right - $left}] $min_row_segment]
    }
}

# A macro must lie inside the core, on the manufacturing grid, and clear of every other macro.
set grid [[ord::get_db_tech] getManufacturingGrid]
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { error "macro $name is off the manufacturing grid" }
    set core [$block getCoreArea]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro $name leaves the core"
    }
    foreach other $placed {
        if {[$box xMin] < [$other xMax] && [$box xMax] > [$other xMin] && [$box yMin] < [$other yMax] && [$box yMax] > [$other yMin]} {
            error "macro $name overlaps another macro"
        }
    }
    lappend placed $box
    $inst setPlacementStatus FIRM
}

# PIN-SIDE KEEP-OUTS
# Global placement puts no logic in the strip before each macro's pin side, so that the hold buffers of the macro
# inputs find room next to the pins. The blockage is soft because a partial or hard one over the fixed taps and end
# caps in the strip fails the placement check.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set y1 [expr {double([$box yMin]) / $dbu}]
    set y2 [expr {double([$box yMax]) / $dbu}]
    if {[$inst getOrient] eq "MY"} {
        set x1 [expr {double([$box xMax]) / $dbu + $macro_halo}]
        set x2 [expr {$x1 + $pin_side_channel}]
    } else {
        set x2 [expr {double([$box xMin]) / $dbu - $macro_halo}]
        set x1 [expr {$x2 - $pin_side_channel}]
    }
    create_blockage -region [list $x1 $y1 $x2 $y2] -soft
}

# TAPS
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Every port stands where the pin map of record puts it, which release 1.1's abstract gave, so that each grade drops
# into the chip's floorplan. Each pin is placed by its centre and size and read back, and must come out exactly as
# the map has it.
set die_box [$block getDieArea]
set die_size [list [expr {double([$die_box xMax] - [$die_box xMin]) / $dbu}] \
    [expr {double([$die_box yMax] - [$die_box yMin]) / $dbu}]]
set map [open $pin_map]
set mapped {}
foreach line [split [read $map] "\n"] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line "\t"]
    switch [lindex $fields 0] {
        size {
            foreach given [lrange $fields 1 2] built $die_size {
                if {abs($given - $built) > 0.0005} { error "the die is $die_size um, the pin map's [lrange $fields 1 2]" }
            }
        }
        pin {
            lassign $fields - name direction use layer x1 y1 x2 y2
            if {$use ne "SIGNAL"} continue
            if {[dict exists $mapped $name]} { error "the pin map gives $name more than one shape" }
            dict set mapped $name [list $layer $x1 $y1 $x2 $y2]
        }
        default { error "$pin_map: unread line: $line" }
    }
}
close $map

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {![dict exists $mapped $name]} { error "port $name is not in the pin map $pin_map" }
    lassign [dict get $mapped $name] layer x1 y1 x2 y2
    place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
        -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} { error "port $name has [llength $pins] pins after placement" }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set placed [list [[$box getTechLayer] getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        { expr {double($value) / $dbu} }]]
    foreach want [list $layer $x1 $y1 $x2 $y2] got $placed {
        if {$want ne $got && !([string is double $want] && abs($want - $got) < 0.0005)} {
            error "port $name was placed at $placed, the pin map has [dict get $mapped $name]"
        }
    }
    dict unset mapped $name
}
if {[dict size $mapped]} { error "the pin map has pins that the netlist lacks: [dict keys $mapped]" }

report_design_area
write_stage 2_1_floorplan
