r09: hold buffers by class, and scan chains in clock tree order
===============================================================

This run took the flow of commit a298da9 (without its lower placement
density) through the whole flow to GDS in its own build folder, with the scan chains stitched again after the
clock tree. The base is the layout of run s3, rebuilt unchanged up to global
route first to confirm that the flow repeats it (3,197 hold buffers after
global route in both).

Census
------

``make hold-census`` counts the buffers that timing repair adds for hold
(named ``hold`` and a number) in a routed database. It follows each chain of
them to the pins that it feeds, classes a chain that ends at a logic gate by
the register or macro pin at the end of its worst hold path, and finds that
path's launch and capture leaves at the fast corner. The stage comes from
the highest buffer number in the clock tree and global route databases.
The base was counted with ``make BUILD=build/flow-hold CENSUS_FROM=build/flow
hold-census``, this run with ``make BUILD=build/flow-hold hold-census``.

.. list-table:: Hold buffers of the final database
   :header-rows: 1

   * - Class
     - s3: buffers
     - s3: clock tree, global route, routed
     - r09: buffers
     - r09: clock tree, global route, routed
   * - SRAM inputs
     - 159
     - 37, 101, 21
     - 189
     - 31, 112, 46
   * - Scan inputs (SI)
     - 1,486
     - 779, 602, 105
     - 60
     - 39, 16, 5
   * - Flop D inputs
     - 1,681
     - 828, 850, 3
     - 1,824
     - 821, 999, 4
   * - All
     - 3,326
     - 1,644, 1,553, 129
     - 2,073
     - 891, 1,127, 55

In s3, 1,228 of the 1,486 buffers at scan inputs sit on a hop between leaves
under different clock gates, 247 between leaves of one gate and 11 inside one
leaf. The top pairs run from the projection's gated tree to the output
stage's (``u_proj/u_icg`` to ``u_out/u_skid_icg``, 140 buffers) and back (86).
The SI pin itself needs no padding. Its hold time is negative to +8 ps
against 45 ps of clock-to-output, so only the skew and the derate on the
unshared part of the two clock paths call for buffers.

Of the 1,681 buffers at D inputs, 1,458 lie between the shadow configuration
lanes (``axi_clk``) and the core's active copy (``core_clk``), and 182 behind
the fill and AXI input ports. The shadow to active paths cross between the
two clock ports, so no clock path is shared and the full 5% derate falls on
both trees (about 16 ps at the fast corner). After the tree and at global
route the shadow lanes are clocked 12 to 13 ps ahead of the core registers at
the fast corner, since the tree balance keeps ``axi_clk`` ahead on purpose,
and after routing 7 ps ahead. A typical path keeps 44 ps of slack at the end with two
buffers in it (``u_regs/cfg_matrix[100]``, 31 ps of buffers), so most of
those buffers exceed what the routed design needs.

Fix
---

The chains were stitched by location at placement, before any tree exists,
so neighbours on a chain fall under different leaves and clock gates. After
the tree is built, ``flow/scan_restitch.tcl`` (sourced at the start of the
clock tree hook) traces the eight chains, removes the buffers that only
carried the old scan connections, and orders each domain's flops depth
first along its clock tree, nearest child first, nearest flop first inside
each leaf. The order is then cut into the domain's chains as before, so the
ports, the clock of each chain, the lengths and the synchronizer first
stages at a chain head stay as they were.

On the clock tree database the hops between leaves fell from 5,379 to 509 of
13,696 and the scan wiring (Manhattan) from 40.0 to 28.5 mm.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - s3 (flow)
     - r09 (flow)
   * - Hold buffers after clock tree, global route, routed
     - 1,644, 3,197, 3,326
     - 891, 2,018, 2,073
   * - Cells (without fill and taps)
     - 82,857
     - 81,713
   * - Setup WNS slow, func
     - +29.9 ps
     - +35.9 ps
   * - Hold WNS slow, fast, func
     - +22.4 ps, +10.2 ps
     - +24.0 ps, +8.1 ps
   * - Setup WNS slow at global route
     - +28.6 ps
     - +29.1 ps

The figures are the flow's own on extracted parasitics. The sign-off
command's timing and electrical groups on this build (``signoff run
signoff/pcu.toml -D flow=build/flow-hold --only timing,electrical``) give:

.. list-table::
   :header-rows: 1

   * - Mode and check
     - s3
     - r09
   * - func, setup, slow corner
     - +43.9 ps
     - +54.6 ps
   * - func, hold, fast corner
     - +7.4 ps
     - +9.4 ps
   * - shift, setup, slow corner
     - +1,122.4 ps
     - +1,154.6 ps
   * - shift, hold, fast corner
     - +7.4 ps
     - +9.4 ps

``electrical``, ``parasitics``, ``slack`` and ``corners`` passed. Global route and
detailed route ended with no overflow and no violation. The scan shift
simulation passes on the final DEF (eight chains, 13,704 flops, 1,798 the
longest), and so does the floorplan check with its scan chain rules.

What is left
------------

The shadow to active copy crossing is now the largest class (1,529 buffers).
Its cause is the balance between the two trees at the stages where hold is
repaired, and the repair after global route, which added 1,677 buffers for
340 violating endpoints. Neither was changed here. A hold exception on these
paths is not possible: an AXI reset clears the shadow set at the very edge at
which a take can still load the active copy, and the specification has that
take copy the committed set, which is a hold requirement. Fast-corner hold at the
end is 2.1 ps lower than in s3 by the flow's own figure, but 2.0 ps higher by
the sign-off command's. The sign-off command ran the timing and electrical
groups only. Equivalence, the rtl check, gate-level simulation, DRC, LVS, IR
drop and power were not run on this build.
