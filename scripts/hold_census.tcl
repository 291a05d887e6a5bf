source flow/setup.tcl

read_db $::env(CENSUS_ODB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set out_dir $::env(CENSUS_DIR)
set margin $hold_margin

# HOLD BUFFERS AND THE ENDPOINTS THEY SERVE
proc is_hold_buffer {inst} {
    string match hold* [$inst getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Loads past a string of hold buffers, as instance/pin names.
proc endpoints_of {inst} {
    set net [output_net $inst]
    if {$net eq "NULL"} { return {} }
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[is_hold_buffer $load]} {
            lappend found {*}[endpoints_of $load]
        } else {
            lappend found [list $load [[$iterm getMTerm] getName]]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found [list PORT [$bterm getName]]
    }
    return $found
}

# The driver ahead of a string of hold buffers, past port buffers too.
proc source_of {inst} {
    set net [input_net $inst]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} { return [list PORT [[lindex [$net getBTerms] 0] getName]] }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return {NONE NONE} }
        set inst [$driver getInst]
        if {![is_hold_buffer $inst] && ![string match input* [$inst getName]]} {
            return [list $inst [[$driver getMTerm] getName]]
        }
        set net [input_net $inst]
    }
    return {NONE NONE}
}

proc clock_net_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} {
            set net [$iterm getNet]
            return [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
    }
    return ""
}

proc category {source endpoint} {
    lassign $source source_inst source_pin
    lassign $endpoint inst pin
    if {$source_inst eq "PORT"} { return port_input }
    if {$inst eq "PORT"} { return port_output }
    set master [$inst getMaster]
    if {[$master isBlock]} { return sram_pin }
    if {[string match ICG* [$master getName]]} { return clock_gate_enable }
    if {$pin eq "SI"} {
        if {$source_inst ne "NONE" && [clock_net_of $source_inst] eq [clock_net_of $inst]} { return scan_hop_same_leaf }
        return scan_hop_other_leaf
    }
    return register
}

set buffers {}
set rows {}
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} continue
    lappend buffers $inst
    set source [source_of $inst]
    set ends [endpoints_of $inst]
    set kinds [lsort -unique [lmap end $ends { category $source $end }]]
    set kind [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "mixed"}]
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / 1e6}]
    set end_names [lmap end $ends { expr {[lindex $end 0] eq "PORT" ? [lindex $end 1] : "[[lindex $end 0] getName]/[lindex $end 1]"} }]
    lappend rows [list [$inst getName] [$master getName] $area $kind [join $end_names " "]]
}
set handle [open $out_dir/buffers.tsv w]
puts $handle "buffer\tcell\tarea_um2\tcategory\tendpoints"
foreach row $rows { puts $handle [join $row "\t"] }
close $handle
puts "CENSUS [llength $buffers] hold buffers"

# ENDPOINT SLACK
# Hold slack at each corner, with the buffers and then without them; parasitics are estimated from placement in both
# cases, so that the two compare.
proc endpoint_slacks {file} {
    global corners
    foreach corner $corners {
        with_output_to_variable report {
            report_checks -path_delay min -corner $corner -format end -group_path_count 1000000 \
                -endpoint_path_count 1 -slack_max 50
        }
        set handle [open $file.$corner w]
        puts $handle $report
        close $handle
    }
}

if {[info exists ::env(CENSUS_SPEF)] && $::env(CENSUS_SPEF) ne ""} {
    foreach corner $corners { read_spef -corner $corner $::env(CENSUS_SPEF) }
    endpoint_slacks $out_dir/extracted
    exit
}
estimate_parasitics -placement
endpoint_slacks $out_dir/with_buffers
remove_buffers $buffers
estimate_parasitics -placement
endpoint_slacks $out_dir/without_buffers
