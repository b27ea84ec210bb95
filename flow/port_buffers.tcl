# Port buffers after timing-driven placement
# At 1.111 ns timing-driven placement can fold the input buffer of a port
# into the logic behind it (splat_ready came to drive an inverter, and later
# repair made that a logic gate). Each input port that no longer drives a
# buffer alone gets one at its pin. Marking the buffers do-not-touch was
# tried and left repair to pad hold behind them, so they stay free. Clock
# ports get trees, scan_en gets its own tree after design repair, and the
# scan ports are rewired when the chains are stitched again after the clock
# tree.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set skipped {core_clk axi_clk scan_en}

proc port_buffer {net} {
    set cells {}
    foreach iterm [$net getITerms] {
        lappend cells [$iterm getInst]
    }
    if {[llength $cells] != 1 || [llength [$net getBTerms]] != 1} {
        return ""
    }
    set cell [lindex $cells 0]
    if {![string match BUF* [[$cell getMaster] getName]]} {
        return ""
    }
    return $cell
}

set added 0
set kept 0
set unbuffered {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $skipped
            || [string match scan_* [$bterm getName]]} continue
    set direction [$bterm getIoType]
    set cell [port_buffer $net]
    if {$cell eq "" && $direction eq "INPUT"} {
        set box [$bterm getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
        set name [string map {[ _ ] _} [$bterm getName]]
        insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name port_buffer_$name -net_name port_buffer_$name
        set cell [port_buffer $net]
        incr added
    }
    if {$cell eq ""} {
        lappend unbuffered [$bterm getName]
        continue
    }
    incr kept
}
puts "Port buffers: $added added, $kept ports on a buffer alone"
if {[llength $unbuffered]} {
    puts "Port buffers: [llength $unbuffered] ports meet logic: [lrange $unbuffered 0 9]"
}
