source flow/setup.tcl

read_db $layout_dir/6_eco.odb

# M8 and M9 carry only the mesh, and the platform gives them no resistance.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

check_placement -verbose
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        error "supply net $net does not reach every pin of its grid: $message"
    }
}

# LAYOUT AND NETLIST
write_def $final_dir/$design.def
write_verilog $final_dir/$design.v
write_db $final_dir/$design.odb
write_abstract_lef -bloat_occupied_layers $final_dir/$design.lef

# SCAN
# Repair may have resized chain flops since stitching, so each row takes the cell of the final layout. The
# inversion count stays as stitched, because every scan flop of the kit gives QN only.
set block [ord::get_db_block]
set source [open $layout_dir/scan_chains_ordered.tsv]
set target [open $final_dir/$design.scan_chains.tsv w]
gets $source header
puts $target $header
while {[gets $source line] >= 0} {
    set fields [split $line "\t"]
    set inst [$block findInst [lindex $fields 2]]
    if {$inst ne "NULL"} {
        lset fields 3 [[$inst getMaster] getName]
    } elseif {[lindex $fields 3] ne "port"} {
        error "scan chain element [lindex $fields 2] is not in the final layout"
    }
    puts $target [join $fields "\t"]
}
close $source
close $target
