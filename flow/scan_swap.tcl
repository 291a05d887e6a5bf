source flow/setup.tcl

read_db $layout_dir/2_1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP
# Each flop is rebuilt under its own name as the scan cell of the same size and flavour, since the masters differ in
# pins and cannot be swapped in place. The scan input stays open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(L|SL)$} $name -> edge size vt]} continue
    set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]

    set connections {}
    foreach pin {D CLK QN} {
        dict set connections $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

set plain_flops 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} { incr plain_flops }
}
if {$plain_flops > 0} {
    error "$plain_flops flip-flops have no scan twin"
}
puts "SCAN swapped $swapped flip-flops"

write_stage 2_2_scan
