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

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of every clock gate that it infers low, which would hold those gates shut in shift.
# Each such enable moves to scan_en, and a tie cell left without loads goes.
set gates_enabled 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} continue
    set tie ""
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set tie [$iterm getInst] }
        }
    }
    if {$tie eq "" || ![string match TIELO* [[$tie getMaster] getName]]} {
        error "clock gate [$inst getName] has its test enable on neither scan_en nor a tie-low cell"
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
    incr gates_enabled
}
puts "SCAN moved the test enables of $gates_enabled clock gates to scan_en"

write_stage 2_2_scan
