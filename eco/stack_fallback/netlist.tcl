# Stack-full fallback: a node that would descend while 30 or more of the
# 32 stack entries are in use is emitted at its own level instead

# Stack count and node outcome registers
# The registers have only an inverted output, so each net below carries the
# complement of its register (used_n is ~stack_used).
foreach bit {1 2 3 4 5} {
    set used_n($bit) [eco_pin_net [eco_register "u_trav/stack_used\[$bit\]\$*"] QN]
}
eco_registers {u_trav/stack_used[*]$*} 6

set descend [eco_register {u_ntest/wants_descend$*}]
set emit [eco_register {u_ntest/wants_emit$*}]
set descend_n [eco_pin_net $descend QN]
set emit_n [eco_pin_net $emit QN]

# Readers of the outcome, taken before any new cell reads it
set descend_readers [eco_readers $descend]
set emit_readers [eco_readers $emit]
foreach {name readers} [list wants_descend $descend_readers wants_emit $emit_readers] {
    if {![llength [dict get $readers inverted]] && ![llength [dict get $readers true]]} {
        fail "$name has no readers outside its hold path"
    }
    puts "ECO: $name read by [llength [dict get $readers inverted]] inverted and [llength [dict get $readers true]] true pins"
}

# Near full: stack_used >= 30, that is bit 5, or bits 4 to 1 all set
set low_clear [eco_new_net u_trav/eco_used_low_clear]
set near_full [eco_new_net u_trav/eco_stack_near_full]
set near_full_n [eco_new_net u_trav/eco_stack_near_full_n]
eco_cell OR4x1_ASAP7_75t_R u_trav/eco_used_low_or4 [list A $used_n(1) B $used_n(2) C $used_n(3) D $used_n(4) Y $low_clear]
eco_cell NAND2x1_ASAP7_75t_R u_trav/eco_near_full_nand2 [list A $used_n(5) B $low_clear Y $near_full]
eco_cell AND2x2_ASAP7_75t_R u_trav/eco_near_full_n_and2 [list A $used_n(5) B $low_clear Y $near_full_n]

# Outcome as the decision sees it
#   descend' = wants_descend & ~near_full
#   emit'    = wants_emit | (wants_descend & near_full)
if {[llength [dict get $descend_readers inverted]]} {
    set net [eco_new_net u_ntest/eco_descend_n]
    eco_cell OR2x2_ASAP7_75t_R u_ntest/eco_descend_n_or2 [list A $descend_n B $near_full Y $net]
    eco_connect [dict get $descend_readers inverted] $net
}
if {[llength [dict get $descend_readers true]]} {
    set net [eco_new_net u_ntest/eco_descend]
    eco_cell NOR2x1_ASAP7_75t_R u_ntest/eco_descend_nor2 [list A $descend_n B $near_full Y $net]
    eco_connect [dict get $descend_readers true] $net
}
if {[llength [dict get $emit_readers inverted]]} {
    set net [eco_new_net u_ntest/eco_emit_n]
    eco_cell OA21x2_ASAP7_75t_R u_ntest/eco_emit_n_oa21 [list A1 $descend_n A2 $near_full_n B $emit_n Y $net]
    eco_connect [dict get $emit_readers inverted] $net
}
if {[llength [dict get $emit_readers true]]} {
    set net [eco_new_net u_ntest/eco_emit]
    eco_cell OAI21x1_ASAP7_75t_R u_ntest/eco_emit_oai21 [list A1 $descend_n A2 $near_full_n B $emit_n Y $net]
    eco_connect [dict get $emit_readers true] $net
}
