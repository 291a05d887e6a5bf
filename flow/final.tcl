source flow/setup.tcl

read_db $layout_dir/5_route.odb

# M8 and M9 carry only the mesh, and the platform gives them no resistance.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

check_placement -verbose
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        error "supply net $net does not reach every pin of its grid: $message"
    }
}

write_def $final_dir/$design.def
write_verilog $final_dir/$design.v
write_db $final_dir/$design.odb
file copy -force $layout_dir/scan_chains.tsv $final_dir/$design.scan_chains.tsv
