source flow/setup.tcl

read_db $layout_dir/2_3_pdn.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# GLOBAL PLACEMENT
global_placement -density $place_density -timing_driven

# SCAN CHAINS
source flow/scan_stitch.tcl
global_placement -density $place_density -incremental

# REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs

# Every input port drives cells beside its pin only, so that the pin's net is a few microns long and the timing models'
# lumped pin capacitance holds. Timing-driven placement can rebuffer a port's net before the port buffers go in, and
# buffer_ports then leaves it: at 900 MHz pose_ready's pin drove a buffer 115 um inside, and the models' pose_ready
# arcs came out 2 to 3.5 ps off the layout's. Such a net gets a port buffer at its pin.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set port_buffer {}
foreach inst [$block getInsts] {
    if {[string match input* [$inst getName]]} { set port_buffer [[$inst getMaster] getName]; break }
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || [[$bterm getNet] getSigType] in {POWER GROUND CLOCK}} continue
    if {$name in {clk ring_clk}} continue
    set pin [$bterm getBBox]
    set loads [[$bterm getNet] getITerms]
    set far 0
    foreach iterm $loads {
        set box [[$iterm getInst] getBBox]
        set reach [expr {double(abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])) / $dbu}]
        if {$reach > $port_net_reach} { set far 1 }
    }
    if {!$far} continue
    if {$port_buffer eq ""} { error "port $name needs a buffer at its pin, and buffer_ports placed none to copy" }
    set new [insert_buffer -buffer_cell $port_buffer -net [get_nets $name] -buffer_name input_pin \
        -location [list [expr {double([$pin xCenter]) / $dbu}] [expr {double([$pin yCenter]) / $dbu}]]]
    puts "port buffer: [get_full_name $new] ($port_buffer) at the pin of $name, which drove [llength $loads] cells"
}
repair_design
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        error "supply net $net does not reach every pin of its grid: $message"
    }
}
check_constraints

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -corner ss -group_path_count 5 -format full
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_stage 3_place
write_def $layout_dir/3_place.def
write_verilog $layout_dir/3_place.v

# The RTL ties the scan outputs low, so the copy for the equivalence check leaves them out.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $layout_dir/3_place_functional.v
