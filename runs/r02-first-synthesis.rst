r02: first synthesis of the whole block, and the unit count
===========================================================

The first synthesis of the whole block, at the planned eight multiply-add
units, gave 79,036 cells and 15,612 registers (area 23,760 um2 with the
macros), against the plan's 58,600 and the requirement's "about 50,000". Its
worst path with ideal wires was -340 ps inside the reciprocal unit, which
the change recorded in r01 later removed. The layout flow's own synthesis of
the same RTL at eight units gave 82,523 cells.

The overrun is spread over every unit, not one (figures from the layout
flow's synthesis at six units, run r03):

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan (cells)
     - Synthesized (cells)
   * - pcu_proj (six units)
     - 29,000
     - 41,674
   * - pcu_ntest
     - 5,500
     - 7,351
   * - pcu_regs
     - 5,000
     - 5,629
   * - pcu_rob
     - 3,000
     - 4,543
   * - pcu_gfetch
     - 1,500
     - 3,310
   * - pcu_trav
     - 3,000
     - 3,307
   * - pcu_fill
     - 3,500
     - 3,136
   * - pcu_bank (four)
     - in fill and fetch
     - 1,307
   * - pcu_out
     - 1,000
     - 804
   * - Top-level glue
     - 100
     - 1,212

ASAP7's flops have only an inverted output, which adds an inverter to most
registers (about 2,350 in the register file alone), and the projection holds
2,621 chain and side-field flops at six units.

We set ``MAC_COUNT`` to 6, the smallest count the specification allows,
because it comes nearest 50,000 cells. The Gaussian interval is then
ceil(64 / 6) = 11 cycles. The block is still about 72,000 cells after
synthesis, well above 50,000. No function was cut to reach a size.
