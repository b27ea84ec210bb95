r01: projection units synthesized alone
=======================================

Before the rest of the block was wired, we synthesized one fused
multiply-add unit with its eight-slot operand mux, the shared reciprocal
and square-root unit with its mux, and the whole projection at 6, 7 and 8
units. Each ran alone at 1.25 ns at the slow corner with LVT and SLVT cells
and 100 ps of margin held back on top of the 40 ps uncertainty, so "met"
below means at least +100 ps against the specification's uncertainty. The
RTL is the working tree that became commit e2e7ccb.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (flops)
     - Area (um2)
     - Slack beyond the 100 ps held back
     - SLVT share
   * - pcu_fma with operand mux
     - 4,905 (1,004)
     - 649
     - +6 ps
     - 18%
   * - pcu_rcp_sqrt with operand mux
     - 6,933 (956)
     - 753
     - +4 ps
     - 42%
   * - pcu_proj, 6 units
     - 39,770 (5,074)
     - 4,541
     - +5 ps
     - 29%
   * - pcu_proj, 7 units
     - 43,273 (5,320)
     - 4,908
     - +0 ps
     - 30%
   * - pcu_proj, 8 units
     - 49,294 (6,404)
     - 5,674
     - +3 ps
     - 29%

The plan carried 3,500 cells per multiply-add unit and 36,000 for the
projection at eight units. The units come out at about 4,200 cells each with
their muxes and the reciprocal unit at about 6,700, so the projection alone
is 40,000 cells at six units. With LVT cells only, every unit still meets,
at 7 to 10% more cells (42,470 at six units).

The reciprocal and square-root unit was first built with separate remainder
shifts for the root and needed 7,590 cells; doubling the remainder in every
step for both operations took 15% off. Its three chained recurrence steps
per stage are the worst paths of the projection. With the block flow's own
synthesis settings the projection misses the held-back margin by 7 to 24 ps,
which still leaves about +80 ps against the real uncertainty.

Both arithmetic units match the model bit for bit on 20,000 vectors each,
and the reciprocal and square root on every significand (25,165,824 cases).
