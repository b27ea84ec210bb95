# Near-drop interrupt: IRQ_STATUS[3] and IRQ_ENABLE[3], from spare cells
# The registers have only an inverted output, so a name ending in _n carries
# the complement of its register.

# Registers that the change reads
set near_drop_n [eco_pin_net [eco_register {u_out/near_drop$*}] QN]
set write_data_n [eco_pin_net [eco_register {u_regs/write_data[3]$*}] QN]
set event_prev [eco_register {u_regs/event_prev[0]$*}]
set event_at_axi [eco_register {u_regs/events_at_axi[0]$*}]
set enable_0 [eco_register {u_regs/irq_enable[0]$*}]
set status_0 [eco_register {u_regs/irq_status[0]$*}]
set irq_register [eco_register {u_regs/irq_q$*}]
set read_register [eco_register {u_regs/u_r_buffer/out_data[3]$*}]

# Resets, from the synchronizers' trees
# A synchronizer's QN is its domain's reset, asserted high.
set core_reset_root [eco_pin_net [eco_register {u_core_rst_sync/sync$*}] QN]
set axi_reset_root [eco_pin_net [eco_register {u_axi_rst_sync/sync$*}] QN]
set axi_reset_nets {}
foreach {net polarity} [tree_nets $axi_reset_root] {
    lappend axi_reset_nets $net
}
set core_reset [tree_net $core_reset_root 0 $event_prev]
set axi_reset [tree_net $axi_reset_root 0 $status_0]

# Reset of the AXI side's event flops
# The AXI reset or the core's reset seen at the AXI side: the other input of
# the NOR2 that takes event 0's held pulse into events_at_axi[0].
set event_gate [data_gate $event_at_axi]
expect_function $event_gate NOR2
set stretched_n [eco_pin_net [eco_register {u_regs/event_stretched[0]$*}] QN]
set event_reset ""
foreach pin {A B} {
    set net [eco_pin_net $event_gate $pin]
    if {$net ne $stretched_n} {
        set event_reset $net
    }
}
if {$event_reset eq "" || $event_reset eq $stretched_n} {
    fail "events_at_axi\[0\] does not take event_stretched\[0\] through a NOR2"
}

# Write strobes
# The strobe of IRQ_STATUS (complemented) is the net that all three status
# bits' data gates share outside the reset tree. The enable bits share the
# strobe of IRQ_ENABLE ORed with the AXI reset, and its complement.
proc shared_inputs {registers reset_nets} {
    set shared ""
    foreach register $registers {
        set nets [lsort -unique [lmap iterm [[data_gate $register] getITerms] \
            {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}]]
        set shared [expr {$shared eq "" ? $nets : [lmap net $shared {expr {$net in $nets ? $net : [continue]}}]}]
    }
    lmap net $shared {expr {$net in $reset_nets ? [continue] : $net}}
}

set status_shared [shared_inputs [eco_registers {u_regs/irq_status[*]$*} 3] $axi_reset_nets]
if {[llength $status_shared] != 1} {
    fail "the status bits share [llength $status_shared] nets outside the reset tree, expected 1"
}
set status_write_n [lindex $status_shared 0]
expect_function [net_driver $status_write_n] NAND2

set enable_shared [shared_inputs [eco_registers {u_regs/irq_enable[*]$*} 3] $axi_reset_nets]
if {[llength $enable_shared] != 2} {
    fail "the enable bits share [llength $enable_shared] nets outside the reset tree, expected 2"
}
lassign $enable_shared first second
if {[net_driver $second] ne "" && [eco_pin_net [net_driver $second] A] eq $first
        && [master_function [net_driver $second]] eq "INV"} {
    set enable_write $first
    set enable_write_n $second
} elseif {[net_driver $first] ne "" && [eco_pin_net [net_driver $first] A] eq $second
        && [master_function [net_driver $first]] eq "INV"} {
    set enable_write $second
    set enable_write_n $first
} else {
    fail "the enable bits' shared nets are not a net and its inverse"
}

# Read decode
# In the read mux, each bit 0 of IRQ_ENABLE and IRQ_STATUS meets the
# complement of its word's decode in one OR group of an OA cell.
proc decode_partner {register} {
    set value_n [eco_pin_net $register QN]
    foreach iterm [$value_n getITerms] {
        set inst [$iterm getInst]
        if {![string match u_regs/u_r_buffer/* [$inst getName]] || ![string match OA* [master_function $inst]]} continue
        set pin [[$iterm getMTerm] getName]
        set group [string index $pin 0]
        set others [lmap other [$inst getITerms] {
            set name [[$other getMTerm] getName]
            expr {[string index $name 0] eq $group && $name ne $pin && [$other isInputSignal] ? [$other getNet] : [continue]}
        }]
        if {[llength $others] == 1} {
            return [lindex $others 0]
        }
    }
    fail "no read mux term of [$register getName]"
}
set enable_word_n [decode_partner $enable_0]
set status_word_n [decode_partner $status_0]

# Bit 3 of the read data, ahead of the response buffer's two registers
# out_data takes the buffer's mux (OAI21) when it loads, and the mux takes
# the skid register or the complemented read data of an AO32 whose A group
# is the product of the read mux's complemented terms.
set load_gate [data_gate $read_register]
expect_function $load_gate AO32
set mux_gate [net_driver [eco_pin_net $load_gate A1]]
expect_function $mux_gate OAI21
set term_gate [net_driver [eco_pin_net $mux_gate B]]
expect_function $term_gate AO32
if {[data_gate [eco_register {u_regs/u_r_buffer/spare_data[3]$*}]] ne $mux_gate} {
    fail "spare_data\[3\] does not take the buffer's mux"
}
set read_term_n [eco_pin_net $term_gate A3]

# irq takes the NOR2 of the AXI reset and the product of the complemented
# enabled bits
set irq_gate [data_gate $irq_register]
expect_function $irq_gate NOR2
set irq_pin ""
foreach pin {A B} {
    if {[eco_pin_net $irq_gate $pin] ni $axi_reset_nets} {
        set irq_pin $pin
    }
}
set irq_terms_n [eco_pin_net $irq_gate $irq_pin]

# New registers, from spare flops on the clock of the registers they join,
# each named with the register of the patched RTL that it becomes (the
# near-drop event is event 2 of the register file)
set near_prev [spare_take SDFH $event_prev core_clk {u_regs/event_prev[2]}]
set near_stretched [spare_take SDFH $event_prev core_clk {u_regs/event_stretched[2]}]
set near_at_axi [spare_take SDFH $event_at_axi axi_clk {u_regs/events_at_axi[2]}]
set status_3 [spare_take SDFH $status_0 axi_clk {u_regs/irq_status[3]}]
set enable_3 [spare_take SDFH $enable_0 axi_clk {u_regs/irq_enable[3]}]
set near_prev_n [eco_pin_net $near_prev QN]
set near_stretched_n [eco_pin_net $near_stretched QN]
set near_at_axi_n [eco_pin_net $near_at_axi QN]
set status_3_n [eco_pin_net $status_3 QN]
set enable_3_n [eco_pin_net $enable_3 QN]

# Drop pulse held for two core cycles
plan_connect $near_prev D [spare_gate NOR2 $near_prev u_regs/near_prev_next \
    [list A $near_drop_n B $core_reset]]
plan_connect $near_stretched D [spare_gate AOI22 $near_stretched u_regs/near_stretched_next \
    [list A1 $near_prev_n A2 $near_drop_n B1 $core_reset B2 $core_reset]]

# Taken at the next axi_clk edge
plan_connect $near_at_axi D [spare_gate NOR2 $near_at_axi u_regs/near_at_axi_next \
    [list A $event_reset B $near_stretched_n]]

# IRQ_STATUS[3]: set by the event, cleared by a write of 1, an event winning
set clear_n [spare_gate OR4 $status_3 u_regs/near_clear_n [list A $status_write_n B $write_data_n]]
set status [spare_gate INV $status_3 u_regs/near_status [list A $status_3_n]]
set kept_n [spare_gate NAND2 $status_3 u_regs/near_status_kept_n [list A $status B $clear_n]]
plan_connect $status_3 D [spare_gate AOI22 $status_3 u_regs/near_status_next \
    [list A1 $near_at_axi_n A2 $kept_n B1 $axi_reset B2 $axi_reset]]

# IRQ_ENABLE[3]
set enable [spare_gate INV $enable_3 u_regs/near_enable [list A $enable_3_n]]
set written [spare_gate NOR2 $enable_3 u_regs/near_enable_written [list A $write_data_n B $axi_reset]]
plan_connect $enable_3 D [spare_gate AO22 $enable_3 u_regs/near_enable_next \
    [list A1 $enable_write_n A2 $enable B1 $written B2 $enable_write]]

# irq: the product of complemented terms gains bit 3's
set irq_terms [spare_gate OAI22 $irq_register u_regs/near_irq_terms \
    [list A1 $status_3_n A2 $enable_3_n B1 $irq_terms_n B2 $irq_terms_n]]
plan_connect $irq_gate $irq_pin [spare_gate INV $irq_register u_regs/near_irq_terms_n [list A $irq_terms]]

# Read data bit 3 gains the new bits of the two words
set read_bits [spare_gate OAI22 $term_gate u_regs/near_read_bits \
    [list A1 $enable_word_n A2 $enable_3_n B1 $status_word_n B2 $status_3_n]]
set read_term [spare_gate INV $term_gate u_regs/near_read_term [list A $read_term_n]]
plan_connect $term_gate A3 [spare_gate NOR2 $term_gate u_regs/near_read_term_n \
    [list A $read_term B $read_bits]]
