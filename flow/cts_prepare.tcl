# Clock tree preparation

# Clock wire estimate
# The tree's upper levels are routed on M5 and above, whose resistance is well
# below the platform's default clock estimate.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the flops that drive their inputs, and hold repair would pay for
# the difference. Their clock pins are taken off the clock net here and hung
# on the nearest register leaf once the tree is built. A macro with a clock
# gate of its own keeps its pin on the gate, and the gate's clock pin comes
# off instead, since the tree builder would balance the gate as a sink and
# clock the macro a whole gate delay late.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set gate ""
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set gate [[$iterm getInst] getName]
            set pin [[$iterm getInst] findITerm CLK]
        }
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName] $gate]
    $pin disconnect
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off the clock net"
