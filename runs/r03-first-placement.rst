r03: first floorplan and placement
==================================

The first full floorplan and placement of the real design, at six units, on
the working tree that became commit a5d2d5e. Synthesis gave 72,279 cells
(10,227 um2) and 13,617 registers, plus the twelve macros (12,640 um2).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, core
     - 305.15 x 192.24 um, 300.83 x 187.92 um (1.60:1)
   * - Utilization at the floorplan
     - 46.0% outside the keep-out, 42.2% over the whole core
   * - Utilization after placement
     - 46.6% outside the keep-out, 42.8% over the whole core
   * - Placed cells
     - 76,385 (11,532 um2 without taps)
   * - SLVT share
     - 14.3%
   * - Peak placement density
     - 65% in 10 um bins
   * - Setup WNS, TNS (slow corner, ideal clocks)
     - +13.1 ps, 0
   * - Scan
     - eight chains: one of 1,122 flops on axi_clk, seven of 1,785 on core_clk

The worst endpoints are the operand mux and the forwarding of one
multiply-add unit's result into another's product stage
(``u_proj/g_fma[4].u_fma/result[14]`` to ``u_proj/g_fma[5].u_fma/s1_product[47]``,
+13.1 ps), and the node test's plane lanes (``u_ntest/coef[1][1]`` to
``u_ntest/plane_sum[1][39]``, +24.8 ps). A second run of the same flow gave
-13.9 ps on the forwarding path, since repair picks Vt differently from run
to run. Both are within 2% of the period before the clock tree.

The first placement put endcap cells inside the keep-out, which the
floorplan check caught; the rows there are now cut. The soft blockages in
the macro channels keep all logic out of them, including the flops that
drive the SRAM inputs, which the plan wanted there; we left that for the
clock tree and hold repair to show whether it matters.

A trial clock tree and global route with stock settings (not kept) showed
the two clock trees 105 ps apart (core_clk about 330 ps, axi_clk about
225 ps), 7,734 hold buffers and a global-route overflow of six tracks after
four iterations. The clock-tree stage therefore balances the two trees,
routes clock wires on M5 and hangs the SRAM clock pins on the register tree.
