r18: worst paths and near-critical endpoints of the signed-off revisions
========================================================================

The records gave the slack figures of the signed-off base but not the paths
behind them. ``scripts/endpoint_census.py`` reads a sign-off run's own timing
reports (``timing/func/SS/setup.rpt`` and ``sta.tsv``, ``timing/func/FF/hold.rpt``)
and lists the worst setup paths of each clock at SS, the worst hold paths at
FF, and the setup endpoints of the functional mode under 50, 100, 150 and
200 ps by unit. It stops on a report that is missing or a path that it cannot
read. ``make signoff`` now writes it beside each revision's sign-off log
(``build/signoff/REVISION_census.txt``), and ``make endpoint-census
CENSUS_RUN=FOLDER`` runs it on any sign-off output folder.

For the base we ran ``signoff run signoff/pcu.toml --only slack`` on the
routed layout of run s4 (DEF SHA-256 ``c5c4af3b...``, unchanged since the
freeze). It gave setup +59.1 ps and hold +9.1 ps, the figures of run s4. For
the revision with both changes the census reads the reports of run s6b.
Sign-off's ``timed_endpoints`` figure (58,122 in the record of run s4) counts both modes;
the census counts the 29,061 endpoints of the functional mode.

Base (layout of run s4)
-----------------------

::

    Setup at the slow corner (build/so-base-timing/timing/func/SS/setup.rpt)
      core_clk    59.1 ps  u_proj/g_value[29].g_half.chain[3][12]$_DFFE_PP_ -> u_proj/g_fma[4].u_fma/s1_product[43]$_DFF_P_
      core_clk    61.1 ps  u_proj/g_value[29].g_half.chain[3][12]$_DFFE_PP_ -> u_proj/g_fma[4].u_fma/s1_product[44]$_DFF_P_
      core_clk    63.9 ps  u_proj/u_rcp_sqrt/divisor[2][8]$_DFF_P_ -> u_proj/u_rcp_sqrt/remainder[3][27]$_DFF_P_
      axi_clk    383.2 ps  scan_in[0] -> u_axi_rst_sync/meta$_DFF_P_
      axi_clk    568.1 ps  u_regs/busy_q$_DFF_P_ -> u_regs/u_r_buffer/out_data[2]$_DFFE_PP_
      axi_clk    572.9 ps  u_regs/counter[4][5]$_DFFE_PP_ -> u_regs/u_r_buffer/out_data[5]$_DFFE_PP_
    Hold at the fast corner (build/so-base-timing/timing/func/FF/hold.rpt)
      core_clk     9.1 ps  u_ntest/coef[0][2]$_DFF_P_ -> u_ntest/coef[0][15]$_DFF_P_
      core_clk    10.0 ps  u_ntest/coef[4][1]$_DFF_P_ -> u_ntest/coord[8]$_DFF_P_
      core_clk    10.1 ps  u_proj/g_fma[3].u_fma/result[28]$_DFF_P_ -> u_proj/g_value[80].g_result.chain[0][1]$_DFFE_PP_
      core_clk    10.2 ps  u_proj/g_value[57].g_result.chain[0][30]$_DFFE_PP_ -> u_proj/g_value[59].g_result.chain[1][30]$_DFFE_PP_
      core_clk    10.3 ps  u_proj/g_fma[0].u_fma/s1_product_sign$_DFF_P_ -> u_proj/g_fma[0].u_fma/s2_exp_sum[2]$_DFF_P_
      axi_clk     15.2 ps  u_regs/g_shadow[12].g_lane[0].g_used.lane_value[5]$_DFF_P_ -> u_regs/g_shadow[10].g_lane[0].g_used.lane_value[5]$_DFF_P_
    Setup endpoints at the slow corner: 29061
      unit                       <50 ps  <100 ps  <150 ps  <200 ps
      u_proj/g_fma.u_fma              0      136      599      872
      u_proj/u_rcp_sqrt               0      157      234      241
      u_ntest                         0       20      112      170
      u_trav                          0        2        2       47
      u_fill                          0        0        0        1
      all                             0      315      947     1331
    Registers with endpoints under 200 ps
        249  u_proj/g_fma.u_fma s2_magnitude
        233  u_proj/u_rcp_sqrt remainder
        222  u_proj/g_fma.u_fma s1_c_fine
        203  u_proj/g_fma.u_fma s1_product
        186  u_proj/g_fma.u_fma result
        120  u_ntest plane_sum
         44  u_trav stack_mem
         24  u_ntest error_high
         11  u_ntest mac_error
         10  u_ntest mac_radius
          8  u_proj/u_rcp_sqrt quotient
          6  u_proj/g_fma.u_fma s1_c_sticky

Revision with both changes (run s6b)
------------------------------------

::

    Setup at the slow corner (build/signoff/pcu_eco_b/timing/func/SS/setup.rpt)
      core_clk    59.1 ps  u_proj/g_value[29].g_half.chain[3][12]$_DFFE_PP_ -> u_proj/g_fma[4].u_fma/s1_product[43]$_DFF_P_
      core_clk    61.1 ps  u_proj/g_value[29].g_half.chain[3][12]$_DFFE_PP_ -> u_proj/g_fma[4].u_fma/s1_product[44]$_DFF_P_
      core_clk    63.9 ps  u_proj/u_rcp_sqrt/divisor[2][8]$_DFF_P_ -> u_proj/u_rcp_sqrt/remainder[3][27]$_DFF_P_
      axi_clk    382.2 ps  scan_in[0] -> u_axi_rst_sync/meta$_DFF_P_
      axi_clk    565.4 ps  u_regs/busy_q$_DFF_P_ -> u_regs/u_r_buffer/out_data[2]$_DFFE_PP_
      axi_clk    571.4 ps  u_regs/counter[4][5]$_DFFE_PP_ -> u_regs/u_r_buffer/out_data[5]$_DFFE_PP_
    Hold at the fast corner (build/signoff/pcu_eco_b/timing/func/FF/hold.rpt)
      core_clk     9.5 ps  u_ntest/coef[0][2]$_DFF_P_ -> u_ntest/coef[0][15]$_DFF_P_
      core_clk    10.0 ps  u_ntest/coef[4][1]$_DFF_P_ -> u_ntest/coord[8]$_DFF_P_
      core_clk    10.1 ps  u_proj/g_fma[3].u_fma/result[28]$_DFF_P_ -> u_proj/g_value[80].g_result.chain[0][1]$_DFFE_PP_
      core_clk    10.2 ps  u_proj/g_value[57].g_result.chain[0][30]$_DFFE_PP_ -> u_proj/g_value[59].g_result.chain[1][30]$_DFFE_PP_
      core_clk    10.3 ps  fill_data[63] -> u_fill/in_data[63]$_DFF_P_
      axi_clk     15.2 ps  u_regs/g_shadow[12].g_lane[0].g_used.lane_value[5]$_DFF_P_ -> u_regs/g_shadow[10].g_lane[0].g_used.lane_value[5]$_DFF_P_
    Setup endpoints at the slow corner: 29073
      unit                       <50 ps  <100 ps  <150 ps  <200 ps
      u_proj/g_fma.u_fma              0      137      599      874
      u_proj/u_rcp_sqrt               0      158      234      241
      u_ntest                         0       18      110      170
      u_trav                          0        2        2       59
      u_out                           0        1        2        3
      u_fill                          0        0        0        1
      all                             0      316      947     1348
    Registers with endpoints under 200 ps
        249  u_proj/g_fma.u_fma s2_magnitude
        233  u_proj/u_rcp_sqrt remainder
        223  u_proj/g_fma.u_fma s1_c_fine
        204  u_proj/g_fma.u_fma s1_product
        186  u_proj/g_fma.u_fma result
        120  u_ntest plane_sum
         55  u_trav stack_mem
         24  u_ntest error_high
         11  u_ntest mac_error
         10  u_ntest mac_radius
          8  u_proj/u_rcp_sqrt quotient
          6  u_proj/g_fma.u_fma s1_c_sticky

What limits each path
---------------------

- ``core_clk`` setup, +59.1 ps: from an operand register of the projection
  (``g_value[29]``) through the slot-unit select (an OR2x6 with a fan-out of
  18) into the partial products and eleven full-adder stages of the fourth
  multiply-add unit, 1,086 ps of data path in 29 cells. The capture flop's
  clock arrives 50.6 ps earlier than the launch flop's (223.3 against 273.9
  ps), on another leaf of the projection's gated tree, so useful skew there
  is the cheapest gain.
- ``core_clk`` setup, +63.9 ps: a remainder stage of the reciprocal and
  square-root unit, from a divisor register through the subtract-and-select
  of one digit (34 cells, with one XOR driving 18 loads), again with
  the capture clock 42 ps before the launch clock.
- ``axi_clk`` setup, +383 ps: ``scan_in[0]`` into the AXI reset
  synchronizer's scan input under its functional budget of 625 ps; the
  register-to-register paths of the AXI clock start at +568 ps (read
  response buffer). Nothing on ``axi_clk`` is near its limit.
- Hold, +9.1 ps at FF: a scan link between two flops of the node test's
  coefficient shift (``coef[0][2]`` to ``coef[0][15]``), Q straight to SI
  with no buffer, where the capture clock arrives 24 ps after the launch
  clock. The next four, all within 1.2 ps, are the same kind of short path
  with 22 to 25 ps of skew. The hold uncertainty is 8 ps.

The count under 200 ps is dominated by the multiply-add units (872 of 1,331
in the base: their product, aligned-addend, magnitude and result registers)
and the reciprocal unit's remainder registers (233 of 241). The node test's
plane sums (120) and the traversal stack (44) follow. No endpoint is under
50 ps in either revision. The revision with both changes adds 17 endpoints
under 200 ps, 11 of them on the stack's registers and three in the splat
output, where the near-depth cull added its drop logic.

Nothing was changed in the design or the layout in this run.
