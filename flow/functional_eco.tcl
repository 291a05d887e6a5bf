source flow/setup.tcl
source flow/reroute.tcl
source flow/eco_paths.tcl

# FUNCTIONAL ECO
# The patch from scripts/eco_patch.py goes into the grade's routed layout in two steps, each a session of its own:
# edit (cells, clock leaves, scan, placement and the route of the new and changed nets) and repair (setup and hold on
# the new and changed nets, judged on the extraction). No cell of the routed layout moves.
set step $::env(ECO_STEP)
set base_dir $::env(ECO_BASE_DIR)
set prefix eco1_
set new_registers {u_config.u_frame_stats.*}
set clock_anchor {u_config.captured$_SDFF_PP0_}   ;# an ungated register on the configuration registers' branch
set clock_tap_levels 2   ;# the new registers' clock joins the tree this many buffers above the anchor's leaf buffer

proc is_fill {inst} {
    regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]
}

proc location_um {inst} {
    set dbu [[ord::get_db_block] getDefUnits]
    set box [$inst getBBox]
    list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]
}

# Names from the netlist keep their brackets escaped, as the layout's own names have them, so that the netlist and
# the parasitics written from the layout name the ECO's cells and nets as the timer reads them.
proc layout_name {name} {
    string map [list "\[" "\\\[" "\]" "\\\]"] $name
}

# A net that the ECO adds is named apart from its cells.
proc net_name {name} {
    return "${::prefix}net_[string range $name [string length $::prefix] end]"
}

proc is_eco_cell {name} {
    expr {[string match $::prefix* $name] || [string match $::new_registers $name]}
}

# The grade's cells are fixed while a step may move cells, so that only the ECO's cells move. Locked cells are not
# enough: the legalizer and the repair's own legalization each shifted two locked cells of the 900 MHz layout by a
# site to avoid one-site gaps.
proc with_layout_fixed {movable script} {
    set names [dict create]
    foreach inst $movable { dict set names [$inst getName] 1 }
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $names [$inst getName]] || [is_eco_cell [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    set failed [catch {uplevel 1 $script} message options]
    foreach inst $held { $inst setPlacementStatus PLACED }
    if {$failed} { return -options $options $message }
}

proc legalize_only {cells} {
    with_layout_fixed $cells { detailed_placement }
}

# The net that carries a signal nearest a point: the net itself, or one behind its buffers or behind an even
# number of its inverters. Each cell on the way counts as 20 um, so that a copy far down a tree is taken only where
# it saves wire.
proc nearest_copy {net x y} {
    set best $net
    set best_distance inf
    set queue [list [list $net 0 0]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry current inverted depth
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$iterm isOutputSignal]} {
                if {$inverted} continue
                lassign [location_um $inst] px py
                set distance [expr {abs($px - $x) + abs($py - $y) + 20.0 * $depth}]
                if {$distance < $best_distance} { set best $current; set best_distance $distance }
            } elseif {[regexp {^(BUF|INV)} $master kind]} {
                set output [$inst findITerm Y]
                if {[$output getNet] eq "NULL"} continue
                lappend queue [list [$output getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}] [expr {$depth + 1}]]
            }
        }
    }
    return $best
}

# Pins get buffers of their own, at most the fanout limit each, grouped by place and driven from one net. Returns
# the buffers.
proc fan_out {pins driver master name {limit 0}} {
    global max_fanout
    if {!$limit} { set limit $max_fanout }
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    if {![llength $pins]} { return {} }
    set sinks [lsort -real -index 0 [lmap iterm $pins { list {*}[location_um [$iterm getInst]] $iterm }]]
    set groups [expr {([llength $sinks] + $limit - 1) / $limit}]
    set size [expr {([llength $sinks] + $groups - 1) / $groups}]
    set buffers {}
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set buffer [odb::dbInst_create $block $master ${name}_$group]
        set net [odb::dbNet_create $block [net_name ${name}_$group]]
        $net setSigType [$driver getSigType]
        [$buffer findITerm A] connect $driver
        [$buffer findITerm Y] connect $net
        foreach member $members {
            set iterm [lindex $member 2]
            if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
            $iterm connect $net
        }
        set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members]}]
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
        puts "ECO EDIT [$buffer getName] ([$master getName]) on [$driver getName] drives [llength $members] pins"
    }
    return $buffers
}

proc layout_names {} {
    set names [dict create]
    foreach inst [[ord::get_db_block] getInsts] { dict set names cell:[$inst getName] 1 }
    foreach net [[ord::get_db_block] getNets] { dict set names net:[$net getName] 1 }
    return $names
}

# Cells and nets that a repair added take the ECO's prefix, so that later steps and the sign-off figures tell them
# from the grade's own. Returns the new cells.
proc name_new_objects {names} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $names cell:[$inst getName]] || [is_eco_cell [$inst getName]]} continue
        $inst rename $::prefix[$inst getName]
        lappend cells $inst
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[dict exists $names net:[$net getName]] || [string match $::prefix* [$net getName]]} continue
        $net rename [net_name $::prefix[$net getName]]
    }
    return $cells
}

# Only new nets and cells may change in a repair: every other net and cell is held.
proc hold_start_layout {} {
    set held_nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [string match $::prefix* [$net getName]]} continue
        lappend held_nets [get_nets -quiet [$net getName]]
    }
    set held_cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_eco_cell [$inst getName]] || [is_fill $inst]} continue
        lappend held_cells [get_cells -quiet [$inst getName]]
    }
    set_dont_touch $held_nets
    set_dont_touch $held_cells
    puts "ECO [llength $held_nets] nets and [llength $held_cells] cells of the grade's layout held"
}

# The router can stop on a pin without an access point (DRT-1231) on nets that the ECO did not touch. Their wires
# are then taken off as well and the route is run again.
proc route_changed_nets {name} {
    global layout_dir min_routing_layer max_routing_layer
    set report $layout_dir/${name}_drc.rpt
    set options [list -output_drc $report -droute_end_iter 64 -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer -verbose 0]
    if {[catch {detailed_route {*}$options} message]} {
        if {![string match *DRT-1231* $message]} { error $message }
        set block [ord::get_db_block]
        set nets {}
        foreach pin_name [regexp -all -inline {[^\s:,]+/[^\s:,]+} $message] {
            set inst [$block findInst [file dirname $pin_name]]
            if {$inst eq "NULL"} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                    lappend nets [$iterm getNet]
                }
            }
        }
        if {![llength $nets]} { error "pin access failed on no named pin: $message" }
        puts "ECO $name: pin access failed, [llength $nets] nets lose their wires and are routed again"
        global_route -start_incremental
        destroy_wires $nets
        global_route -end_incremental
        detailed_route {*}$options
    }
    if {[file size $report] > 0} { error "routing of the ECO's $name step left violations, see $report" }
}

# Each routed step is judged on the layout as sign-off extracts it, in a session of its own from a DEF.
proc extract_routed {name} {
    global layout_dir thread_count corners
    write_def $layout_dir/$name.def
    set ::env(EXTRACT_DEF) $layout_dir/$name.def
    set ::env(EXTRACT_SPEF) $layout_dir/$name.spef
    if {[catch {exec openroad -exit -no_init -threads $thread_count scripts/extract.tcl \
            > $layout_dir/${name}_extract.log 2>@1} message]} {
        error "extraction of $name failed, see $layout_dir/${name}_extract.log: $message"
    }
    foreach corner $corners {
        read_spef -corner $corner $layout_dir/$name.spef
    }
}

proc time_layout {} {
    global signal_layers clock_layers dont_use_cells hold_cells
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_dont_use $dont_use_cells
    unset_dont_use $hold_cells
}

switch -- $step {
edit {
    read_db $base_dir/6_eco.odb
    time_layout
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set scan_port_net [[$block findBTerm scan_en] getNet]
    set snapshot [layout_snapshot]

    # FILL
    # Fill goes before the edits and comes back after the route, in the sites that no ECO cell took.
    set fill 0
    foreach inst [$block getInsts] {
        if {[is_fill $inst]} { odb::dbInst_destroy $inst; incr fill }
    }
    puts "ECO EDIT $fill fill cells taken out"
    global_route -start_incremental

    # TAPS
    # The patch names the routed layout's nets by a pin of a register, macro or port. They are all looked up before
    # the first edit, because the patch rewires the read data registers' D pins. A register's output is taken from
    # the copy behind its buffers that lies nearest the configuration registers.
    set source [open $::env(ECO_PATCH)]
    set lines [split [string trim [read $source]] "\n"]
    close $source
    lassign [location_um [$block findInst $clock_anchor]] centre_x centre_y
    set taps [dict create]
    foreach line $lines {
        set fields [split $line "\t"]
        set reference [lindex $fields end]
        if {[lindex $fields 0] ni {connect rewire} || [dict exists $taps $reference]} continue
        switch -- [lindex $reference 0] {
            pin {
                lassign $reference - inst_name pin
                set inst [$block findInst $inst_name]
                if {$inst eq "NULL"} { error "the patch names $inst_name, which the layout lacks" }
                set net [[$inst findITerm $pin] getNet]
                if {$net eq "NULL"} { error "pin $inst_name/$pin has no net" }
                if {$pin ne "D"} { set net [nearest_copy $net $centre_x $centre_y] }
                dict set taps $reference $net
            }
            port {
                set bterm [$block findBTerm [lindex $reference 1]]
                if {$bterm eq "NULL"} { error "the patch names port [lindex $reference 1], which the layout lacks" }
                dict set taps $reference [$bterm getNet]
            }
        }
    }

    # The new scan flip-flops take scan_en from a buffer of their own, fed from the copy of scan_en nearest the
    # configuration registers, because the port's net must stay beside its pin. Leaf buffers follow placement.
    set scan_buffer [odb::dbInst_create $block [$db findMaster BUFx6f_ASAP7_75t_L] ${prefix}scan_enable]
    [$scan_buffer findITerm A] connect [nearest_copy $scan_port_net $centre_x $centre_y]
    set scan_enable [odb::dbNet_create $block [net_name ${prefix}scan_enable]]
    [$scan_buffer findITerm Y] connect $scan_enable

    # PATCH
    # Cells and nets go in first, then the connections. Plain flip-flops become the scan cell of the same size and flavour, as in the layout's scan swap.
    set clock_pins {}
    set scan_pins {}
    set flops {}
    set gates {}
    set cells [list $scan_buffer]
    set ordered_lines [concat [lsearch -all -inline -regexp $lines {^(cell|net)\t}] \
        [lsearch -all -inline -regexp $lines {^(connect|rewire)\t}]]
    if {[llength $ordered_lines] != [llength $lines]} { error "the patch holds lines of no known kind" }
    foreach line $ordered_lines {
        set fields [split $line "\t"]
        switch -- [lindex $fields 0] {
            cell {
                lassign $fields - name master_name
                if {[regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(L|SL)$} $master_name -> edge size vt]} {
                    set master_name SDF${edge}x${size}_ASAP7_75t_$vt
                } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
                    error "the patch holds $master_name, which has no scan twin"
                }
                set master [$db findMaster $master_name]
                if {$master eq "NULL"} { error "no cell $master_name" }
                set inst [odb::dbInst_create $block $master [layout_name $name]]
                if {$inst eq "NULL"} { error "cell $name exists already" }
                lappend cells $inst
                if {[string match SDF* $master_name]} {
                    lappend scan_pins [$inst findITerm SE]
                    lappend flops $inst
                } elseif {[string match ICG* $master_name]} {
                    lappend gates $inst
                }
            }
            net {
                if {[odb::dbNet_create $block [layout_name [lindex $fields 1]]] eq "NULL"} {
                    error "net [lindex $fields 1] exists already"
                }
            }
            connect -
            rewire {
                lassign $fields kind inst_name pin reference
                set inst [$block findInst [layout_name $inst_name]]
                if {$inst eq "NULL"} { error "no cell $inst_name" }
                set iterm [$inst findITerm $pin]
                if {$iterm eq "NULL"} { error "no pin $inst_name/$pin" }
                if {$reference eq "clock"} { lappend clock_pins $iterm; continue }
                if {$reference eq "scan_enable"} { lappend scan_pins $iterm; continue }
                if {[lindex $reference 0] eq "new"} {
                    set net [$block findNet [layout_name [lindex $reference 1]]]
                } else {
                    set net [dict get $taps $reference]
                }
                if {$kind eq "rewire"} { $iterm disconnect }
                $iterm connect $net
            }
            default { error "unread patch line: $line" }
        }
    }
    puts "ECO EDIT [llength $cells] cells, [llength $flops] of them scan flip-flops and [llength $gates] clock gates,\
        [dict size $taps] nets tapped"

    # PLACEMENT
    # Each new cell starts at the mean of the pins that it connects to, found in rounds that begin at the
    # configuration registers, and is then legalized into free sites with every other cell locked.
    set position [dict create]
    foreach inst $cells { dict set position [$inst getName] [list $centre_x $centre_y] }
    for {set round 0} {$round < 30} {incr round} {
        foreach inst $cells {
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || $net eq $scan_enable} continue
                set pins [$net getITerms]
                if {[llength $pins] > $max_fanout} continue
                foreach other $pins {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst} continue
                    if {[dict exists $position [$other_inst getName]]} {
                        lassign [dict get $position [$other_inst getName]] px py
                    } else {
                        lassign [location_um $other_inst] px py
                    }
                    set sum_x [expr {$sum_x + $px}]
                    set sum_y [expr {$sum_y + $py}]
                    incr count
                }
            }
            if {$count} { dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
        }
    }
    foreach inst $cells {
        lassign [dict get $position [$inst getName]] x y
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
    }
    legalize_only $cells

    # CLOCK LEAVES
    # The new clock gates and ungated registers hang on new leaf buffers, at most 12 each, grouped by place. The
    # leaves hang on one tap buffer, which hangs on the tree $clock_tap_levels buffers above the anchor's leaf buffer.
    # The tree's own cells stay.
    set anchor_clock [[[$block findInst $clock_anchor] findITerm CLK] getNet]
    set leaf_buffer ""
    foreach iterm [$anchor_clock getITerms] {
        if {[$iterm isOutputSignal]} { set leaf_buffer [$iterm getInst] }
    }
    if {$leaf_buffer eq "" || ![regexp {^BUF} [[$leaf_buffer getMaster] getName]]} {
        error "the anchor register's clock net [$anchor_clock getName] is not driven by a buffer"
    }
    set branch [[$leaf_buffer findITerm A] getNet]

    # A gate of more than 16 registers is split into copies on the same enable, grouped by place, since a buffer
    # behind it would put its registers yet another stage later than the branch's other registers. Each gate is
    # then sized up from the synthesis' smallest for the registers that it drives.
    set gate_limit 16
    foreach gate $gates {
        set gated [[$gate findITerm GCLK] getNet]
        set loads [lsort -real -index 0 [lmap iterm [lsearch -all -inline -not -exact [$gated getITerms] \
            [$gate findITerm GCLK]] { list {*}[location_um [$iterm getInst]] $iterm }]]
        set groups [expr {([llength $loads] + $gate_limit - 1) / $gate_limit}]
        set size [expr {([llength $loads] + $groups - 1) / $groups}]
        for {set group 0} {$group < $groups} {incr group} {
            set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
            set copy $gate
            if {$group > 0} {
                set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy$group]
                set net [odb::dbNet_create $block [net_name [$copy getName]]]
                [$copy findITerm ENA] connect [[$gate findITerm ENA] getNet]
                [$copy findITerm GCLK] connect $net
                lappend clock_pins [$copy findITerm CLK]
                lappend scan_pins [$copy findITerm SE]
                foreach member $members {
                    set iterm [lindex $member 2]
                    $iterm disconnect
                    $iterm connect $net
                }
                lappend gates $copy
                lappend cells $copy
            }
            set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / [llength $members]}]
            set y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members]}]
            $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $copy setPlacementStatus PLACED
        }
    }
    foreach gate $gates {
        set gated [[$gate findITerm GCLK] getNet]
        $gated setSigType CLOCK
        set load [expr {[llength [$gated getITerms]] - 1}]
        set size [expr {$load <= 4 ? 2 : $load <= 8 ? 3 : $load <= 12 ? 4 : 5}]
        $gate swapMaster [$db findMaster ICGx${size}_ASAP7_75t_L]
        puts "ECO EDIT [$gate getName] (ICGx$size) gates $load registers"
    }

    # From the net that feeds the tap, the grade's registers on the anchor's branch sit behind $clock_tap_levels + 1
    # buffers, and the new registers behind as many stages: the tap, a leaf and a clock gate. The tap takes the cell
    # of the tree buffer that it stands beside, so that the tree's net gains one such input and a short stub. Hung on
    # the anchor's branch themselves (800 MHz, release 1.4), three leaves added 5.9 fF to that net and clocked the
    # branch's registers 5.7 ps later at FF, which cost a synchronizer's hold path as much, and the gated registers
    # were clocked about 50 ps after the mean at SS.
    set tap_net $branch
    set tap_beside $leaf_buffer
    for {set level 0} {$level < $clock_tap_levels} {incr level} {
        set driver ""
        foreach iterm [$tap_net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
            error "the clock net [$tap_net getName] is not driven by a buffer"
        }
        set tap_beside $driver
        set tap_net [[$driver findITerm A] getNet]
    }
    set tap [odb::dbInst_create $block [$tap_beside getMaster] ${prefix}clock_leaf_tap]
    set tap_out [odb::dbNet_create $block [net_name ${prefix}clock_leaf_tap]]
    $tap_out setSigType CLOCK
    [$tap findITerm A] connect $tap_net
    [$tap findITerm Y] connect $tap_out
    $tap setLocation {*}[$tap_beside getLocation]
    $tap setPlacementStatus PLACED
    puts "ECO EDIT [$tap getName] ([[$tap getMaster] getName]) on [$tap_net getName] beside [$tap_beside getName]"

    # The leaves stand beside the anchor's leaf buffer and take the cell of the branch's driver. An ungated register
    # has no clock gate below its leaf, so its leaf stands among its registers behind one more buffer beside the
    # anchor's leaf buffer: on the tap's leaves themselves, the eight ungated registers were clocked 45 ps before the
    # mean at SS and the gated ones within 13 ps of it (800 MHz).
    set branch_driver ""
    foreach iterm [$branch getITerms] {
        if {[$iterm isOutputSignal]} { set branch_driver [$iterm getInst] }
    }
    if {$branch_driver eq "" || ![regexp {^BUF} [[$branch_driver getMaster] getName]]} {
        error "the branch [$branch getName] is not driven by a buffer"
    }
    set gate_clock_pins {}
    set register_clock_pins {}
    foreach iterm $clock_pins {
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            lappend gate_clock_pins $iterm
        } else {
            lappend register_clock_pins $iterm
        }
    }
    set leaves [fan_out $gate_clock_pins $tap_out [$branch_driver getMaster] ${prefix}clock_leaf 12]
    set ungated [fan_out $register_clock_pins $tap_out [$branch_driver getMaster] ${prefix}clock_leaf_ungated 12]
    set feeds [fan_out [lmap leaf $ungated { $leaf findITerm A }] $tap_out [$branch_driver getMaster] \
        ${prefix}clock_leaf_feed]
    foreach leaf [concat $leaves $feeds] { $leaf setLocation {*}[$leaf_buffer getLocation] }
    lappend leaves $tap {*}$ungated {*}$feeds
    lappend leaves {*}[fan_out $scan_pins $scan_enable [$db findMaster BUFx4_ASAP7_75t_L] ${prefix}scan_enable_leaf]
    legalize_only [concat $leaves $gates]

    # FANOUT
    # Synthesis leaves the buffers of wide nets to layout. They go in on the new nets only, with the grade's margins.
    hold_start_layout
    estimate_parasitics -placement
    set names [layout_names]
    with_layout_fixed {} { repair_design -slew_margin $slew_margin -cap_margin $cap_margin }
    set buffers [name_new_objects $names]
    puts "ECO EDIT [llength $buffers] buffers on the new nets"
    lappend cells {*}$buffers
    legalize_only $cells
    unset_dont_touch [get_nets *]
    unset_dont_touch [get_cells *]

    # SCAN
    # The chains take the new registers so that they stay within one register of each other. Each chain's share goes
    # in as one run after the chain's register of the compute clock nearest the share, in nearest-neighbour order.
    set source [open $base_dir/scan_chains_ordered.tsv]
    gets $source header
    set rows {}
    while {[gets $source line] >= 0} { lappend rows [split $line "\t"] }
    close $source
    set counts [dict create]
    foreach row $rows {
        lassign $row chain position name cell
        if {$cell eq "port" || [string match DLL* $cell]} continue
        dict incr counts $chain
    }
    set chains [lsort -integer [dict keys $counts]]
    set total [expr {[tcl::mathop::+ {*}[dict values $counts]] + [llength $flops]}]
    set target [expr {$total / [llength $chains]}]
    set extra [expr {$total % [llength $chains]}]
    set share [dict create]
    set rank 0
    foreach pair [lsort -integer -index 1 [lmap chain $chains { list $chain [dict get $counts $chain] }]] {
        lassign $pair chain count
        set length [expr {$target + ($rank >= [llength $chains] - $extra ? 1 : 0)}]
        if {$length < $count} { error "chain $chain holds $count registers, more than the balanced $length" }
        dict set share $chain [expr {$length - $count}]
        incr rank
    }
    set remaining [lsort -real -index 0 [lmap inst $flops { list {*}[location_um $inst] $inst }]]
    set inserted [dict create]
    set scan_buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
    set scan_buffers {}
    foreach chain $chains {
        set count [dict get $share $chain]
        if {$count == 0} continue
        set run [lrange $remaining 0 [expr {$count - 1}]]
        set remaining [lrange $remaining $count end]
        set run_x [expr {[tcl::mathop::+ {*}[lmap member $run { lindex $member 0 }]] / $count}]
        set run_y [expr {[tcl::mathop::+ {*}[lmap member $run { lindex $member 1 }]] / $count}]

        # The anchor is a register of the compute clock that another register of that clock follows.
        set anchor ""
        set best inf
        set chain_rows [lsearch -all -inline -index 0 $rows $chain]
        for {set index 0} {$index < [llength $chain_rows] - 1} {incr index} {
            lassign [lindex $chain_rows $index] - - name cell clock
            lassign [lindex $chain_rows [expr {$index + 1}]] - - next_name next_cell next_clock
            if {$clock ne "clk" || $next_clock ne "clk" || $next_cell eq "port"
                || [string match DLL* $cell] || [string match DLL* $next_cell]} continue
            lassign [location_um [$block findInst $name]] ax ay
            set distance [expr {abs($ax - $run_x) + abs($ay - $run_y)}]
            if {$distance < $best} { set best $distance; set anchor $name; set anchor_next $next_name }
        }
        if {$anchor eq ""} { error "chain $chain has no register of clk to take the new ones" }

        set ordered {}
        lassign [location_um [$block findInst $anchor]] x y
        while {[llength $run]} {
            set best_index 0
            set best inf
            for {set index 0} {$index < [llength $run]} {incr index} {
                set distance [expr {abs([lindex $run $index 0] - $x) + abs([lindex $run $index 1] - $y)}]
                if {$distance < $best} { set best $distance; set best_index $index }
            }
            lassign [lindex $run $best_index] x y inst
            lappend ordered $inst
            set run [lreplace $run $best_index $best_index]
        }

        # A buffer at each end of the run keeps the long scan wires off the registers' functional nets.
        set next_si [[$block findInst $anchor_next] findITerm SI]
        set previous_net [$next_si getNet]
        $next_si disconnect
        set ends {}
        foreach end {in out} inst [list [$block findInst $anchor] [lindex $ordered end]] {
            set buffer [odb::dbInst_create $block $scan_buffer_master ${prefix}scan_${end}_$chain]
            $buffer setLocation {*}[$inst getLocation]
            $buffer setPlacementStatus PLACED
            dict set ends $end $buffer
            lappend scan_buffers $buffer
        }
        set in_buffer [dict get $ends in]
        [$in_buffer findITerm A] connect $previous_net
        set previous_net [odb::dbNet_create $block [net_name ${prefix}scan_in_$chain]]
        [$in_buffer findITerm Y] connect $previous_net
        foreach inst $ordered {
            [$inst findITerm SI] connect $previous_net
            set previous_net [[$inst findITerm QN] getNet]
        }
        set out_buffer [dict get $ends out]
        [$out_buffer findITerm A] connect $previous_net
        set previous_net [odb::dbNet_create $block [net_name ${prefix}scan_out_$chain]]
        [$out_buffer findITerm Y] connect $previous_net
        $next_si connect $previous_net
        dict set inserted $anchor [lmap inst $ordered { $inst getName }]
        puts "ECO EDIT scan chain $chain takes $count registers after $anchor"
    }

    # The chain table with the new registers, every row's inversions counted again from the scan input.
    set table [open $layout_dir/scan_chains_ordered.tsv w]
    puts $table $header
    set current ""
    foreach row $rows {
        lassign $row chain position name cell clock
        if {$chain ne $current} { set current $chain; set position_count 0; set inversions 0 }
        set chain_rows [list [list $name $cell $clock]]
        if {[dict exists $inserted $name]} {
            foreach added [dict get $inserted $name] {
                lappend chain_rows [list $added [[[$block findInst $added] getMaster] getName] clk]
            }
        }
        foreach chain_row $chain_rows {
            lassign $chain_row row_name row_cell row_clock
            if {$row_cell ne "port" && ![string match DLL* $row_cell]} { incr inversions }
            puts $table [join [list $chain $position_count $row_name $row_cell $row_clock $inversions] "\t"]
            incr position_count
        }
    }
    close $table
    legalize_only $scan_buffers

    # Every input of the ECO's cells must have its net. A gate copy once lost its clock, which left 32 registers
    # unclocked, and timing alone does not show an unclocked register.
    set open_pins {}
    foreach inst [$block getInsts] {
        if {![is_eco_cell [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[$iterm getNet] eq "NULL"} { lappend open_pins [$inst getName]/[[$iterm getMTerm] getName] }
        }
    }
    if {[llength $open_pins]} {
        error "[llength $open_pins] inputs of the ECO's cells have no net, such as [lrange $open_pins 0 4]"
    }

    # ROUTE
    global_connect
    check_placement -verbose
    set changed [llength [unroute_changed_nets $snapshot]]
    puts "ECO EDIT [expr {[llength $cells] + [llength $leaves] + [llength $scan_buffers]}] cells added, $changed nets\
        to route"
    write_stage 6_1_eco_edit
    global_route -end_incremental
    route_changed_nets edit
    place_fillers
    global_connect
    check_placement -verbose
    write_stage 6_2_eco_route
    extract_routed 6_2_eco_route
    report_worst_slack -max
    report_worst_slack -min
}
repair {
    read_db $layout_dir/6_2_eco_route.odb
    set block [ord::get_db_block]
    set stage 6_2_eco_route
    set buffer_table [open $layout_dir/eco_repair_buffers.tsv w]
    puts $buffer_table "round\tcell\tmaster\tx_um\ty_um\tdrives"
    for {set round 1} {1} {incr round} {
        time_layout
        foreach corner $corners {
            read_spef -corner $corner $layout_dir/$stage.spef
        }

        # WHAT NEEDS REPAIR
        # The ECO's own paths are held to the grade's margins: hold_margin inside the block and port_hold_margin at
        # the ports, as the grade's own repair holds its paths.
        set searches [eco_path_searches $prefix $new_registers]
        set setup_path [eco_worst_path $searches max]
        tighten_port_hold
        set hold_path [eco_worst_path $searches min]
        if {![llength $setup_path] || ![llength $hold_path]} { error "no timed path runs through the ECO's cells" }
        lassign $setup_path setup_slack setup_start setup_end
        lassign $hold_path hold_slack hold_start hold_end
        time_layout
        foreach corner $corners {
            read_spef -corner $corner $layout_dir/$stage.spef
        }
        set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
            + [sta::max_fanout_violation_count]}]
        puts [format "ECO REPAIR %s: ECO setup %.1f ps (%s to %s), ECO hold %.1f ps (%s to %s), %d electrical\
            violations" $stage $setup_slack $setup_start $setup_end $hold_slack $hold_start $hold_end $electrical]
        if {$setup_slack >= 0 && $hold_slack >= $hold_margin && $electrical == 0} break
        if {$round > 3} { error "the ECO's paths miss the grade's margins after three repair rounds" }

        # REPAIR ROUND
        # Buffers go on the new nets only, into free sites, and no cell of the grade's layout is resized.
        remove_fillers
        set snapshot [layout_snapshot]
        set names [layout_names]
        global_route -start_incremental
        hold_start_layout
        with_layout_fixed {} {
            if {$electrical} {
                repair_design -slew_margin $slew_margin -cap_margin $cap_margin
            }
            if {$setup_slack < 0} {
                repair_timing -setup
            }
            if {$hold_slack < $hold_margin} {
                repair_hold
            }
        }
        set buffers [name_new_objects $names]
        puts "ECO REPAIR round $round: [llength $buffers] buffers added"
        if {![llength $buffers]} { error "the repair round added nothing, and the ECO's paths still miss" }
        legalize_only $buffers
        foreach buffer $buffers {
            set loads {}
            foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
                if {[$iterm getInst] ne $buffer} { lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
            }
            lassign [location_um $buffer] x y
            puts $buffer_table [join [list $round [$buffer getName] [[$buffer getMaster] getName] [format %.2f $x] \
                [format %.2f $y] [join $loads " "]] "\t"]
        }
        unset_dont_touch [get_nets *]
        unset_dont_touch [get_cells *]
        puts "ECO REPAIR [llength [unroute_changed_nets $snapshot]] nets changed"
        global_route -end_incremental
        route_changed_nets repair_$round
        place_fillers
        global_connect
        check_placement -verbose
        set stage 6_eco
        write_stage $stage
        extract_routed $stage
        file delete $layout_dir/$stage.def
    }
    close $buffer_table
    if {$stage ne "6_eco"} {
        puts "ECO REPAIR nothing to repair, the routed layout is kept"
        write_stage 6_eco
        file copy -force $layout_dir/$stage.spef $layout_dir/6_eco.spef
    }
    report_worst_slack -max
    report_worst_slack -min
}
default { error "unknown ECO step $step" }
}
