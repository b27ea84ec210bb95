# Scan flop swap
#
# Every D flop becomes its scan twin of the same drive and threshold voltage
# (DFFHQNx2_ASAP7_75t_L to SDFHx2_ASAP7_75t_L). The scan enable goes to SE now,
# and SI stays open until the chains are stitched by location after global
# placement. The twins differ in their pins, so each flop is built anew under
# its old name rather than swapped in place.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> edge drive suffix]} {
        lappend flops [list $inst [$db findMaster SDF${edge}x${drive}_$suffix]]
    }
}

foreach flop $flops {
    lassign $flop inst twin
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
}

puts "Scan swap: [llength $flops] flops replaced by their scan twins"
