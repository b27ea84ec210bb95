r04: clock trees, routing and the final design
==============================================

This run took the design of commit fce738d, at six multiply-add units, from
the clock tree through global and detailed route to the final extraction. Placement gave
76,651 cells and the twelve macros, with -4.0 ps of setup slack (TNS -9.2 ps)
at the slow corner with ideal clocks. Timing is repaired at both corners after
the clock tree, after global route and once more on the routed parasitics.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ps)
     - Hold WNS slow (ps)
     - Setup WNS fast (ps)
     - Hold WNS fast (ps)
     - Hold buffers
     - Cells
   * - Placement, ideal clocks
     - -4.0
     - \-
     - \-
     - \-
     - 0
     - 76,651
   * - Clock trees, repaired
     - +35.5
     - +24.6
     - +329.5
     - +10.0
     - 2,368
     - 79,587
   * - Global route, repaired
     - +29.9
     - +26.1
     - +342.4
     - +10.0
     - 4,009
     - 81,585
   * - Detailed route, repaired
     - +33.7
     - +26.1
     - +357.6
     - +6.6
     - \-
     - \-
   * - Final, extracted
     - +33.6
     - +26.0
     - +361.0
     - +6.7
     - 4,265
     - 81,870

TNS is 0 at every stage after the clock tree. The final figures come from the
extracted parasitics, read per corner:

.. code-block:: text

   Final slow setup WNS     33.6 ps  TNS        0.0 ps
   Final slow hold  WNS     26.0 ps  TNS        0.0 ps
   Final fast setup WNS    361.0 ps  TNS        0.0 ps
   Final fast hold  WNS      6.7 ps  TNS        0.0 ps

Clock trees
-----------

Both trees are built from BUFx12f with a BUFx16f root, and the clock wires run
on M5 and above. The SRAM clock pins are taken off the net while the tree is
built, because each sits far up its channel away from every register. Each pin
then gets a BUFx12f of its own, hung two levels above the leaf with the nearest
registers. One level up left the macros 20 to 70 ps behind the register mean,
which costs hold buffers on the short paths into their 50 ps of hold time. The
``axi_clk`` root is delayed by eight BUFx12f to match ``core_clk``. Before
routing we held ``axi_clk`` 13 ps ahead (316.4 ps against 303.1 ps at the
slow corner), since routing makes ``core_clk`` about 20 ps faster. The trial with stock settings in r03 had the trees 105 ps
apart and needed 7,734 hold buffers. The extracted trees:

.. code-block:: text

   clock      corner   sinks    min_ps   mean_ps    max_ps   skew_ps
   core_clk   slow     12581     274.0     288.4     316.6      42.7
   axi_clk    slow      1122     291.3     294.7     299.6       8.3
   core_clk   fast     12581     169.8     179.0     194.4      24.6
   axi_clk    fast      1122     175.5     178.8     183.3       7.8

   Mean insertion delay of core_clk less that of axi_clk
   slow        -6.3 ps
   fast        +0.2 ps

The twelve SRAM clock pins arrive between 35 ps before and 30 ps after the
``core_clk`` mean at the slow corner. Their loads come from the typical-only
fakeram views, so those offsets are estimates.

Global and detailed route
-------------------------

With 0.25 of every layer's capacity held back from M2 to M7, global route
left 7 and then 1 track of overflow, in the multiply-add cluster east of the
middle near (220, 60) um. The first routes there crowd the horizontal layers,
with M4 and M6 about twice as busy as M5 and M7, so the long horizontal wires
had too little room above the cells. Holding back 0.15 on M4 to M7 still left
2 tracks on M6 near (198, 70) um. The flow now holds back 0.25 on M2 and M3
for pin access and 0.10 on M4 to M7, and global route ends with no overflow.

Detailed route ends with no violation after six iterations. The router also
reported two end-of-line spacing markers on M2 among cells, which it does not
count as violations. The repair on the routed parasitics took fast hold from
+4.2 ps to +6.6 ps.

Hold buffers
------------

The final design holds 4,265 hold buffers against the 1,500 of the plan.
Their chains end at 1,349 scan inputs, 1,178 flop D pins and 165 logic
gates. A trial with a hold margin of
5 ps instead of 10 ps at the clock tree and global route gave 4,374, so the
count does not come from the margin. The chains at scan inputs come from
stitching, where a flop's QN feeds the next flop's SI from another leaf of a
tree with 42.7 ps of skew.

What is left
------------

The hold chains at the scan inputs are still in. Ordering each chain slice by
clock leaf after the tree is built, or stitching nearest neighbours inside
narrower bands, should remove most of them, but neither has been tried. The
flops that drive SRAM inputs stay out of the macro channels (see r03). The
GDS leaves the fakeram macros empty, since they have no layout. The whole
sign-off run on this design is r05.
