# Clock tree preparation

# Clock wire estimate
# The tree's upper levels are routed on M5 and above, whose resistance is well
# below the platform's default clock estimate.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the flops that drive their inputs, and hold repair would pay for
# the difference. Their clock pins are taken off the clock net here and hung
# on the nearest register leaf once the tree is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off the clock net"
