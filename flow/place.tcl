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
