# Near-depth cull: a splat whose depth is below NEAR is retired without a
# transfer, and the sticky flag STATUS[4] records it

# Registers read by the output buffer
# The registers have only an inverted output, so a name ending in _n
# carries the complement of its register.
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31} {
    set depth_n($bit) [eco_pin_net [eco_register "u_proj/u_splat/splat\[[expr {96 + $bit}]\]\$*"] QN]
    set near_n($bit) [eco_pin_net [eco_register "u_regs/cfg_near\[$bit\]\$*"] QN]
}
eco_registers {u_regs/cfg_near[*]$*} 32

set head_valid [eco_register {u_out/head_valid$*}]
set skid_valid [eco_register {u_out/skid_valid$*}]
set head_valid_n [eco_pin_net $head_valid QN]
set skid_valid_n [eco_pin_net $skid_valid QN]
set stall_n [eco_pin_net [eco_register {u_out/out_stall$*}] QN]
set result_valid_n [eco_pin_net [eco_register {u_proj/valid_splat$*}] QN]
set head_valid_q [eco_inverse $head_valid_n u_out/cull_head_valid]
set skid_valid_q [eco_inverse $skid_valid_n u_out/cull_skid_valid]
set result_valid [eco_inverse $result_valid_n u_out/cull_result_valid]

# Synchronous reset and ready, taken from the nets of their trees nearest
# to the output buffer
set reset_tree [eco_pin_net [eco_register {u_core_rst_sync/sync$*}] QN]
set reset [eco_tree_net $reset_tree 0 $head_valid u_out/cull_reset]
set reset_n [eco_tree_net $reset_tree 1 $head_valid u_out/cull_reset_n]
set ready [eco_tree_net [[[ord::get_db_block] findBTerm splat_ready] getNet] 0 $head_valid u_out/cull_ready]
set port_valid [eco_port_source splat_valid]

# True depth bits
foreach bit [array names depth_n] {
    set depth($bit) [eco_inverse $depth_n($bit) u_out/cull_depth_$bit]
}

# Number test
# A value is a number unless its exponent is all ones and its fraction is
# not zero (a NaN). The test reads the inverted bits of either operand.
proc number_test {inverted tag} {
    upvar $inverted bits
    set fraction_groups {}
    foreach {group members} {0 {0 1 2 3 4} 1 {5 6 7 8 9} 2 {10 11 12 13 14} 3 {15 16 17 18} 4 {19 20 21 22}} {
        set net [eco_new_net u_out/cull_${tag}_fraction_$group]
        set pins {}
        foreach pin {A B C D E} bit $members {
            if {$bit ne ""} {
                lappend pins $pin $bits($bit)
            }
        }
        eco_cell AND[llength $members]x1_ASAP7_75t_R u_out/cull_${tag}_fraction_${group}_and [concat $pins [list Y $net]]
        lappend fraction_groups $net
    }
    set fraction_zero [eco_new_net u_out/cull_${tag}_fraction_zero]
    set exponent_clear [eco_new_net u_out/cull_${tag}_exponent_clear]
    set number [eco_new_net u_out/cull_${tag}_number]
    lassign $fraction_groups group_0 group_1 group_2 group_3 group_4
    eco_cell AND5x1_ASAP7_75t_R u_out/cull_${tag}_fraction_zero_and5 \
        [list A $group_0 B $group_1 C $group_2 D $group_3 E $group_4 Y $fraction_zero]
    eco_cell OR5x1_ASAP7_75t_R u_out/cull_${tag}_exponent_clear_or5 \
        [list A $bits(30) B $bits(29) C $bits(28) D $bits(27) E $bits(26) Y $exponent_clear]
    eco_cell OR5x1_ASAP7_75t_R u_out/cull_${tag}_number_or5 \
        [list A $fraction_zero B $exponent_clear C $bits(25) D $bits(24) E $bits(23) Y $number]
    return $number
}

# The depth's NaN test sits beside its register, so that only its result
# crosses to the compare
set depth_number [number_test depth_n depth]

# Signs and zeros
# Subnormals read as zero of their sign. A depth is negative when its sign
# is set and its exponent is not zero, and NEAR is positive when its sign is
# clear and its exponent is not zero. The depth's test sits beside its
# register too.
set depth_exponent_high [eco_new_net u_out/cull_depth_exponent_high]
set depth_exponent_low [eco_new_net u_out/cull_depth_exponent_low]
set depth_negative [eco_new_net u_out/cull_depth_negative]
set depth_not_negative [eco_new_net u_out/cull_depth_not_negative]
eco_cell NAND4xp25_ASAP7_75t_R u_out/cull_depth_exponent_high_nand4 \
    [list A $depth_n(30) B $depth_n(29) C $depth_n(28) D $depth_n(27) Y $depth_exponent_high]
eco_cell NAND4xp25_ASAP7_75t_R u_out/cull_depth_exponent_low_nand4 \
    [list A $depth_n(26) B $depth_n(25) C $depth_n(24) D $depth_n(23) Y $depth_exponent_low]
eco_cell OA21x2_ASAP7_75t_R u_out/cull_depth_negative_oa21 \
    [list A1 $depth_exponent_high A2 $depth_exponent_low B $depth(31) Y $depth_negative]
eco_cell OAI21x1_ASAP7_75t_R u_out/cull_depth_not_negative_oai21 \
    [list A1 $depth_exponent_high A2 $depth_exponent_low B $depth(31) Y $depth_not_negative]

set compare_first [llength $::new_cells]
set near_exponent_high [eco_new_net u_out/cull_near_exponent_high]
set near_exponent_low [eco_new_net u_out/cull_near_exponent_low]
set near_positive [eco_new_net u_out/cull_near_positive]
eco_cell NAND4xp25_ASAP7_75t_R u_out/cull_near_exponent_high_nand4 \
    [list A $near_n(30) B $near_n(29) C $near_n(28) D $near_n(27) Y $near_exponent_high]
eco_cell NAND4xp25_ASAP7_75t_R u_out/cull_near_exponent_low_nand4 \
    [list A $near_n(26) B $near_n(25) C $near_n(24) D $near_n(23) Y $near_exponent_low]
eco_cell OA21x2_ASAP7_75t_R u_out/cull_near_positive_oa21 \
    [list A1 $near_exponent_high A2 $near_exponent_low B $near_n(31) Y $near_positive]

# Depth against NEAR
# z(i) = depth[i:0] > near[i:0], or >= with a set incoming z, follows from
# z(i-1) = MAJ(depth[i], ~near[i], z(i-1)), so the depth bits need their true
# value and NEAR only its complement. The bits fall into five blocks that
# ripple side by side. Each upper block is built for both values of its
# incoming z (set and clear), and the blocks are joined in a tree:
# z = clear | (set & z below). The lowest block starts from NEAR's sign
# bit, so the one chain gives depth[30:0] >= near[30:0] when that bit is
# clear and depth[30:0] > near[30:0] when it is set.
proc ripple {first last carry tag} {
    upvar depth depth near_n near_n
    set net [eco_new_net u_out/cull_${tag}_$first]
    if {$carry in {0 1}} {
        eco_cell [expr {$carry ? "OR2x2_ASAP7_75t_R" : "AND2x2_ASAP7_75t_R"}] u_out/cull_${tag}_${first}_gate \
            [list A $depth($first) B $near_n($first) Y $net]
    } else {
        eco_cell MAJx2_ASAP7_75t_R u_out/cull_${tag}_${first}_maj [list A $depth($first) B $near_n($first) C $carry Y $net]
    }
    for {set bit [expr {$first + 1}]} {$bit <= $last} {incr bit} {
        set next [eco_new_net u_out/cull_${tag}_$bit]
        eco_cell MAJx2_ASAP7_75t_R u_out/cull_${tag}_${bit}_maj [list A $depth($bit) B $near_n($bit) C $net Y $next]
        set net $next
    }
    return $net
}

proc join_blocks {upper_set upper_clear lower_set lower_clear tag} {
    set joined_set [eco_new_net u_out/cull_${tag}_set]
    set joined_clear [eco_new_net u_out/cull_${tag}_clear]
    eco_cell AND2x2_ASAP7_75t_R u_out/cull_${tag}_set_and2 [list A $upper_set B $lower_set Y $joined_set]
    eco_cell AO21x1_ASAP7_75t_R u_out/cull_${tag}_clear_ao21 \
        [list A1 $upper_set A2 $lower_clear B $upper_clear Y $joined_clear]
    list $joined_set $joined_clear
}

set block_0 [ripple 0 5 $near_n(31) block_0]
foreach {part first last} {1 6 11 2 12 17 3 18 23 4 24 30} {
    set block_set($part) [ripple $first $last 1 block_${part}_set]
    set block_clear($part) [ripple $first $last 0 block_${part}_clear]
}
lassign [join_blocks $block_set(2) $block_clear(2) $block_set(1) $block_clear(1) blocks_2_1] set_2_1 clear_2_1
lassign [join_blocks $block_set(4) $block_clear(4) $block_set(3) $block_clear(3) blocks_4_3] set_4_3 clear_4_3
set middle [eco_new_net u_out/cull_z_17]
set magnitude [eco_new_net u_out/cull_z_30]
set magnitude_n [eco_new_net u_out/cull_z_30_n]
eco_cell AO21x1_ASAP7_75t_R u_out/cull_z_17_ao21 [list A1 $set_2_1 A2 $block_0 B $clear_2_1 Y $middle]
eco_cell AO21x1_ASAP7_75t_R u_out/cull_z_30_ao21 [list A1 $set_4_3 A2 $middle B $clear_4_3 Y $magnitude]
eco_cell AOI21x1_ASAP7_75t_R u_out/cull_z_30_n_aoi21 [list A1 $set_4_3 A2 $middle B $clear_4_3 Y $magnitude_n]

set near_number [number_test near_n near]

# The compare and the NEAR tests sit beside the NEAR register. Their depth
# inputs then come over the long wires, from inverters that repair can size,
# where NEAR would need buffers behind its registers' weak outputs.
eco_anchor [lrange $::new_cells $compare_first end] [eco_register {u_regs/cfg_near[16]$*}]

# Keep and drop
#   below = negative & depth_number & (near_number & ~near[31] | depth[30:0] > near[30:0])
#           | ~negative & near_number & near_positive & depth[30:0] < near[30:0]
#   keep  = p_valid & ~below,  drop = p_valid & below,  with p_valid = valid_splat & ~out_stall
# The compare's result serves as > only where NEAR's sign is set, and as >=
# only where it is clear. A NaN has the largest magnitude, so the compare
# alone keeps a positive NaN depth, and a negative depth against a negative
# NaN NEAR. The terms that do not wait for the compare are formed first, so
# that drop is one gate behind it and keep two.
set result [eco_new_net u_out/cull_result]
set drop_below [eco_new_net u_out/cull_drop_below]
set drop_above [eco_new_net u_out/cull_drop_above]
set drop_sign [eco_new_net u_out/cull_drop_sign]
set drop_n [eco_new_net u_out/cull_drop_n]
set keep [eco_new_net u_out/cull_keep]
eco_cell AND2x2_ASAP7_75t_R u_out/cull_result_and2 [list A $result_valid B $stall_n Y $result]
set drop_first [llength $::new_cells]
eco_cell AND4x1_ASAP7_75t_R u_out/cull_drop_below_and4 \
    [list A $result B $near_number C $depth_not_negative D $near_positive Y $drop_below]
eco_cell AND3x1_ASAP7_75t_R u_out/cull_drop_above_and3 [list A $result B $depth_number C $depth_negative Y $drop_above]
eco_cell AND5x1_ASAP7_75t_R u_out/cull_drop_sign_and5 \
    [list A $result B $depth_number C $near_number D $depth_negative E $near_n(31) Y $drop_sign]
eco_cell AOI221x1_ASAP7_75t_R u_out/cull_drop_n_aoi221 \
    [list A1 $drop_below A2 $magnitude_n B1 $drop_above B2 $magnitude C $drop_sign Y $drop_n]
eco_anchor [lrange $::new_cells $drop_first end] [eco_register {u_regs/cfg_near[16]$*}]
eco_cell AND2x2_ASAP7_75t_R u_out/cull_keep_and2 [list A $result B $drop_n Y $keep]

# Output buffer
#   taken  = splat_valid & splat_ready, with splat_valid = head_valid & ~rst
#   retire = drop | drop_wait
#   hold   = head_valid & ~taken, the head keeps its record
set drop_wait [eco_register_cell SDFHx1_ASAP7_75t_R {u_out/drop_wait$_DFF_P_} \
    [list D [eco_new_net u_out/cull_drop_wait_d] QN [eco_new_net u_out/cull_drop_wait_n]] $head_valid]
set near_drop [eco_register_cell SDFHx1_ASAP7_75t_R {u_out/near_drop$_DFF_P_} \
    [list D [eco_new_net u_out/cull_near_drop_d] QN [eco_new_net u_out/cull_near_drop_n]] $head_valid]
set drop_wait_n [eco_pin_net $drop_wait QN]

set taken [eco_new_net u_out/cull_taken]
set taken_n [eco_new_net u_out/cull_taken_n]
set retire [eco_new_net u_out/cull_retire]
set retire_n [eco_new_net u_out/cull_retire_n]
set hold [eco_new_net u_out/cull_hold]
eco_cell AND2x2_ASAP7_75t_R u_out/cull_taken_and2 [list A $port_valid B $ready Y $taken]
eco_cell NAND2x1_ASAP7_75t_R u_out/cull_taken_n_nand2 [list A $port_valid B $ready Y $taken_n]
eco_cell NAND2x1_ASAP7_75t_R u_out/cull_retire_nand2 [list A $drop_n B $drop_wait_n Y $retire]
eco_cell AND2x2_ASAP7_75t_R u_out/cull_retire_n_and2 [list A $drop_n B $drop_wait_n Y $retire_n]
eco_cell AND2x2_ASAP7_75t_R u_out/cull_hold_and2 [list A $head_valid_q B $taken_n Y $hold]

# Register inputs, each cleared by the reset
#   head_valid' = skid_valid | keep | hold
#   skid_valid' = MAJ(skid_valid, keep, hold)
#   sent'       = taken | retire
#   drop_wait'  = retire & taken,  near_drop' = retire & ~taken
#   sent_ctx'   = taken ? head_ctx : p_ctx
proc register_input {register name} {
    set iterm [[eco_register $register] findITerm D]
    $iterm disconnect
    $iterm connect [eco_new_net $name]
    $iterm getNet
}

set head_next_n [eco_new_net u_out/cull_head_next_n]
eco_cell NOR3x1_ASAP7_75t_R u_out/cull_head_next_n_nor3 [list A $skid_valid_q B $keep C $hold Y $head_next_n]
eco_cell NOR2x1_ASAP7_75t_R u_out/cull_head_valid_d_nor2 \
    [list A $reset B $head_next_n Y [register_input {u_out/head_valid$*} u_out/cull_head_valid_d]]

set skid_next [eco_new_net u_out/cull_skid_next]
eco_cell MAJx2_ASAP7_75t_R u_out/cull_skid_next_maj [list A $skid_valid_q B $keep C $hold Y $skid_next]
eco_cell AND2x2_ASAP7_75t_R u_out/cull_skid_valid_d_and2 \
    [list A $reset_n B $skid_next Y [register_input {u_out/skid_valid$*} u_out/cull_skid_valid_d]]

set sent_next_n [eco_new_net u_out/cull_sent_next_n]
eco_cell NOR2x1_ASAP7_75t_R u_out/cull_sent_next_n_nor2 [list A $taken B $retire Y $sent_next_n]
eco_cell NOR2x1_ASAP7_75t_R u_out/cull_sent_d_nor2 \
    [list A $reset B $sent_next_n Y [register_input {u_out/sent$*} u_out/cull_sent_d]]

eco_cell NOR3x1_ASAP7_75t_R u_out/cull_drop_wait_d_nor3 \
    [list A $reset B $retire_n C $taken_n Y [eco_pin_net $drop_wait D]]
eco_cell NOR3x1_ASAP7_75t_R u_out/cull_near_drop_d_nor3 \
    [list A $reset B $retire_n C $taken Y [eco_pin_net $near_drop D]]

foreach bit {0 1} {
    set head_context_n [eco_pin_net [eco_register "u_out/head_ctx\[$bit\]\$*"] QN]
    set result_context_n [eco_pin_net [eco_register "u_proj/u_splat/splat_ctx\[$bit\]\$*"] QN]
    eco_cell AOI22x1_ASAP7_75t_R u_out/cull_sent_ctx_${bit}_aoi22 \
        [list A1 $taken A2 $head_context_n B1 $taken_n B2 $result_context_n \
            Y [register_input "u_out/sent_ctx\[$bit\]\$*" u_out/cull_sent_ctx_${bit}_d]]
}

# Splat counter and the new sticky flag
# Their logic is copied from the synthesized netlist of the changed RTL. The
# sticky registers were single bits in the start database, where their names
# have no index.
set changed {
    u_regs/count_q[3]
    u_regs/sticky_clear_pulse[1]
    u_regs/sticky_clear_at_core[1]
    u_regs/sticky_clear_prev[1]
    u_regs/sticky[1]
}
set renamed {
    u_regs/sticky[0] u_regs/sticky
    u_regs/sticky_clear_pulse[0] u_regs/sticky_clear_pulse
    u_regs/sticky_clear_at_core[0] u_regs/sticky_clear_at_core
    u_regs/sticky_clear_prev[0] u_regs/sticky_clear_prev
}
eco_copy_cones $::env(ECO_SYNTH) cull $changed $renamed

# STATUS[4] on the read data
# The read data bit enters both entries of the response buffer through the
# spare entry's input net, which the head entry reads as well. That net
# takes the flag's term, which only STATUS selects:
#   spare'[4] = spare[4] | (~spare_valid & read_word == 1 & sticky[1] & ~clear_pulse[1] & ~core_rst_at_axi)
set spare [eco_register {u_regs/u_r_buffer/spare_data[4]$*}]
set head [eco_register {u_regs/u_r_buffer/out_data[4]$*}]
set spare_input [eco_pin_net $spare D]
set head_cone [input_cone $head]
set head_reads 0
foreach iterm [$spare_input getITerms] {
    if {[dict exists $head_cone [$iterm getInst]]} {
        incr head_reads
    }
}
if {!$head_reads} {
    fail "[$head getName] does not read the input net of [$spare getName]"
}

foreach bit {0 1 2 3 4 5 6 7 8 9} {
    set word_n($bit) [eco_pin_net [eco_register "u_regs/read_word\[$bit\]\$*"] QN]
}
eco_registers {u_regs/read_word[*]$*} 10
set sticky_n [eco_pin_net [eco_register {u_regs/sticky[1]$*}] QN]
set clear_n [eco_pin_net [eco_register {u_regs/sticky_clear_pulse[1]$*}] QN]
set core_reset_at_axi_n [eco_pin_net [eco_register {u_regs/core_rst_at_axi$*}] QN]
set spare_valid_n [eco_pin_net [eco_register {u_regs/u_r_buffer/spare_valid$*}] QN]

set word_high [eco_new_net u_regs/cull_status_word_high]
set word_low [eco_new_net u_regs/cull_status_word_low]
set flag_set [eco_new_net u_regs/cull_status_flag_set]
set status_read [eco_new_net u_regs/cull_status_read]
set spare_status [eco_new_net u_regs/u_r_buffer/cull_spare_status]
eco_cell AND5x1_ASAP7_75t_R u_regs/cull_status_word_high_and5 \
    [list A $word_n(5) B $word_n(6) C $word_n(7) D $word_n(8) E $word_n(9) Y $word_high]
eco_cell AND4x1_ASAP7_75t_R u_regs/cull_status_word_low_and4 \
    [list A $word_n(1) B $word_n(2) C $word_n(3) D $word_n(4) Y $word_low]
eco_cell NOR2x1_ASAP7_75t_R u_regs/cull_status_flag_set_nor2 [list A $word_n(0) B $sticky_n Y $flag_set]
eco_cell AND5x1_ASAP7_75t_R u_regs/cull_status_read_and5 \
    [list A $word_high B $word_low C $flag_set D $clear_n E $core_reset_at_axi_n Y $status_read]
eco_cell AO21x1_ASAP7_75t_R u_regs/u_r_buffer/cull_spare_status_ao21 \
    [list A1 $status_read A2 $spare_valid_n B $spare_input Y $spare_status]
eco_move_loads $spare_input $spare_status [list u_regs/u_r_buffer/cull_spare_status_ao21/B]
