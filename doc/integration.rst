=========================
Cerulean-PCU integration
=========================

The SoC carries four PCUs, one per render slice. Each copy is the same hard
block, ``pcu``, routed in ASAP7 on M1 to M7 with its supply straps on M8 and
M9, and clocked by ``core_clk`` (800 MHz) and ``axi_clk`` (400 MHz) from one
source. This document gives what the top level needs to place, power and
time the four copies. The ports and their behavior are defined in the
Cerulean-PCU interface document, and the function, budgets and floorplan in
the Cerulean-PCU specification.

Base figures come from the whole sign-off run s4 of the layout frozen at
commit e36c787 (see Runs, record r11), and figures of the ECO revision from
its own whole sign-off run s6b, unless the text says otherwise. Figures marked
"views" come from the hand-off views that ``make handoff`` writes from each
revision's database. Figures that differ between the two revisions are
collected in the last section.

Revisions and views
===================

Two routed revisions are handed over. The base is the layout frozen at
commit e36c787 and signed off in run s4. The ECO revision is the base with
both functional changes applied as scripts on the routed database, first the
stack-full fallback (signed off alone in run s5a) and then the near-depth cull
on top of it. Macros, pins, the outline and the clock tree are the same in
both, so the abstract and the floorplan below hold for either. The six flops
that the near-depth cull adds hang on existing clock leaves and join existing
scan chains (see Scan). The views check holds the ECO revision's abstract to
the base's pins and outline, and the two abstracts are the same file.

The first sign-off of the ECO revision, run s5b, was made on a layout whose
``core_clk`` chains differed by four flops. The near-depth cull's layout
stage was corrected at commit 496687c and the revision rebuilt. The rebuilt
revision is the one handed over, and it is signed off in run s6b.

``make handoff`` writes one folder per revision, ``build/handoff/base`` and
``build/handoff/eco``, with these files:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Content
   * - ``pcu.gds``
     - Layout of the block. The SRAM macros are references without layout
       (see Estimates).
   * - ``pcu.lef``
     - Abstract: outline, pins, supply straps and obstructions, with the
       keep-out open on M1 to M7
   * - ``pcu_slow.lib``, ``pcu_fast.lib``
     - Timing models at SS 0.63 V 100 C and FF 0.77 V 0 C, each written in a
       session with only its corner loaded
   * - ``pcu.v``
     - Routed netlist, without physical-only cells
   * - ``pcu_slow.spef``, ``pcu_fast.spef``
     - Parasitics of the routed netlist
   * - ``pcu_func.sdc``, ``pcu_shift.sdc``
     - The block's constraints for the functional and scan shift modes, with
       the port budgets resolved on this revision's routed layout

The timing models are written from the functional constraints without the
``set_driving_cell`` lines, so that the driver of the clock port is not
counted into every arc. The top should drive the block's inputs with its own
cells. The platform has one set of extraction rules, so the two SPEF files
carry the same values, and they differ only in the order of their nodes.
For flat timing at the top, read ``pcu.v`` with a SPEF for each copy.

Hand-off constraints
--------------------

The working constraints in ``constraints/`` take their port budgets from the
layout's mean clock arrival through the sign-off command's SDC helper, which
the SoC's tools do not have. ``make handoff`` therefore writes each mode's
hand-off constraints from them on the revision's routed database. It reads
the working constraints with both corners' parasitics loaded, as the flow
reads them, and writes them again with every port delay given against the
clock pin of the register that they pick (``-reference_pin`` with the pin's
full name) and every variable replaced by its value. The files have no
``source`` line, helper call or variable, and their header names each
reference pin with its latency at both corners beside the mean.

.. list-table:: Reference registers of the hand-off constraints (views of runs s4 and s6b)
   :header-rows: 1
   :widths: 12 10 48 30

   * - Revision
     - Clock
     - Reference clock pin
     - Latency at SS and FF (mean)
   * - Base
     - ``core_clk``
     - ``u_bank[2].u_bank/grd_rdata[96]$_DFF_P_/CLK``
     - 244.9 ps (244.7), 152.7 ps (152.9)
   * - Base
     - ``axi_clk``
     - ``u_regs/g_shadow[17].g_lane[2].g_used.lane_value[3]$_DFF_P_/CLK``
     - 239.5 ps (239.5), 146.3 ps (146.3)
   * - ECO
     - ``core_clk``
     - ``u_bank[2].u_bank/grd_rdata[36]$_DFF_P_/CLK``
     - 245.0 ps (244.9), 152.8 ps (152.9)
   * - ECO
     - ``axi_clk``
     - ``u_regs/g_shadow[17].g_lane[2].g_used.lane_value[3]$_DFF_P_/CLK``
     - 239.6 ps (239.6), 146.3 ps (146.4)

The views check reads each hand-off file in a timer session in which the
helper's folder is hidden, and fails on any warning or error there and on any
``source``, ``set`` or variable in the text. It fails on the working
constraints, as ``make handoff-sdc-bad`` shows. It also times every port group
of both modes at both corners once with the hand-off and once with the
working constraints. Without the credit for clock paths that a port's
register shares with the reference register, the two agree within 1.0 ps in
both revisions (run r17). With that credit a margin can move by up to 12 ps,
because the shared part of the clock tree depends on which register is the
reference. For example, ``fill_ready`` hold at SS in the base reads 169.8 ps
against the register that the working constraints pick in a session with
only SS loaded, and 179.9 ps against the hand-off file's register, which
shares more of the tree with the launching flop. Sign-off, like that session,
times one corner at a time and picks its reference for each corner, so the
margins below and sign-off's own figures rest on the working constraints.

Outline and pins
================

The block is a rectangle of 306.288 by 192.240 um with its origin at the
lower left, drawn for orientation R0. The core is 2.160 um inside every
edge. The outline is a whole number of placement sites (0.054 um) and rows
(0.270 um). Every signal pin is 0.024 by 0.084 um, on the die edge.

.. list-table::
   :header-rows: 1
   :widths: 34 10 8 48

   * - Ports
     - Edge
     - Layer
     - Position along the edge (um)
   * - ``fill_valid``, ``fill_ready``, ``fill_last``, ``fill_data[127:0]``
     - West
     - M4
     - y = 29.280 to 101.016, below the macro row
   * - ``splat_valid``, ``splat_ready``, ``splat_data[191:0]``
     - East
     - M4
     - y = 4.992 to 25.272, below the keep-out
   * - ``s_axi_*``
     - South
     - M5
     - x = 4.992 to 93.336
   * - ``irq``
     - South
     - M5
     - x = 92.928
   * - ``core_clk``
     - South
     - M5
     - x = 93.408
   * - ``core_rst_n``, ``axi_rst_n``, ``axi_clk``
     - South
     - M5
     - x = 111.168, 111.264, 111.360
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - South
     - M5
     - x = 201.600 to 291.096, east of the 256x32 macros

The four 256x32 macros stand on the south edge between x = 113.400 and
199.560 um. The AXI4-Lite, interrupt, clock and reset pins lie west of them
and the scan pins east of them.

The abstract obstructs the whole outline on M1 to M9 and on the
threshold-voltage layers, apart from the keep-out, so the top routes nothing
over the block. The views describe the block in R0, and a mirrored copy moves
its pin edges and keep-out with it.

Keep-out
========

The SoC's thermal and process monitor is placed in the block's keep-out at
the northeast corner. The block holds no cell, no row and no wire on M1 to M7
there. Routing blockages cover x = 228.636 to 304.128 um and y = 127.440 to
190.080 um, and the abstract opens that area out to the north and east die
edges (x from 228.636 to 306.288 um, y from 127.440 to 192.240 um) on M1 to
M7 and on the threshold-voltage layers. The block's M8 and M9 supply straps
cross the keep-out, so the monitor's own connections must stay on M7 and
below. No pin of the block lies in it.

Supply
======

``VDD`` and ``VSS`` are the block's supply pins, on M9 only. Each rail has
seven vertical straps, 2 um wide, from y = 2.151 to 190.089 um, at a pitch of
43.2 um. The rails alternate every 21.6 um.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Rail
     - Strap centers, x (um)
   * - ``VDD``
     - 34.56, 77.76, 120.96, 164.16, 207.36, 250.56, 293.76
   * - ``VSS``
     - 12.96, 56.16, 99.36, 142.56, 185.76, 228.96, 272.16

The static drop analysis assumes that the SoC feeds each rail from bumps on a
grid of about 45 um, one bump on each of the rail's M9 straps every 48 um
(at y = 24, 72, 120 and 168 um), which gives 28 source points per rail. The
analysis runs at the slow corner (0.63 V), the voltage to which the
specification's 3% limit refers. It takes the workload run's activity for
the logic, 1.5 mW for each 256x128 macro and 0.6 mW for each 256x32 macro.
The percentages below are of 0.63 V, as the sign-off command reports them.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's drop, base (run s4)
     - Block's drop, ECO revision (run s6b)
     - Limit per rail at 0.63 V
     - Left for the top's grid and bumps
   * - ``VDD``
     - 9.38 mV (1.49%)
     - 9.39 mV (1.49%)
     - 18.9 mV (3%)
     - 9.51 mV (1.51%)
   * - ``VSS``
     - 9.23 mV (1.46%)
     - 9.23 mV (1.46%)
     - 18.9 mV (3%)
     - 9.67 mV (1.54%)

The worst points of both rails lie at the 256x32 macros on the south edge
(``VDD`` at x = 169.0 um, ``VSS`` at x = 143.9 um). The block's share holds
only while the top delivers each rail at those points with no more than the
remaining drop, which is taken from the larger of the two revisions' drops.
The block draws 63.5 mW on the workload at the slow corner in either revision
(runs s4 and s6b), so the four copies draw about 254 mW.

Clocks
======

Both clocks come from one source outside the block. ``axi_clk`` is divided
by two, and its rising edges coincide with every other ``core_clk`` rising
edge. The block times the two clocks together, with no synchronizer and no
exception between them, so the top must deliver them with their rising edges
aligned at the block's clock pins. Both trees inside the block are balanced to
each other. In the shift mode the tester drives both pins in phase at
10 ns.

The insertion delay below is the mean clock arrival at the block's registers,
from the clock pin, midway between the early and late arrival with 5% OCV.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Insertion at SS
     - Insertion at TT
     - Insertion at FF
   * - ``core_clk``
     - 1.25 ns
     - 247.0 ps
     - 187.7 ps
     - 154.9 ps
   * - ``axi_clk``
     - 2.5 ns
     - 239.9 ps
     - 180.3 ps
     - 146.9 ps

These are the base's figures (run s4). The ECO revision's differ by less than
0.5 ps (run s6b, see the last section). The skew of the ``core_clk`` tree is
30.5 ps at SS, and the ``core_clk`` port registers lie within 10.0 ps of the
mean arrival (run s4). In the ECO revision that spread is 15.0 ps, set by the
near-depth cull's new ``drop_wait`` flop in the splat output, and the skew
30.7 ps (run s6b). The views session reads the mean arrival on its own
extraction as 244.7 and 152.9 ps for ``core_clk`` and 239.5 and 146.3 ps for
``axi_clk`` at SS and FF in the base. In the ECO revision it reads 244.9 and
152.9 ps for ``core_clk`` and 239.6 and 146.4 ps for ``axi_clk``. The timing
models include the insertion delay in their arcs.

Resets
======

``core_rst_n`` and ``axi_rst_n`` are asynchronous and active low, one for each
clock domain. Each goes through a two-flop synchronizer on its own clock, and
the clocks must run during reset. Each reset must be held low for at least 16
``core_clk`` cycles (20 ns, which is 8 ``axi_clk`` cycles), alone or
together. A port may be accessed from the first cycle after its reset input
rises, and a transfer completes no earlier than the second edge of its clock
after the rise. The wire from each reset pin to its synchronizer is bounded to
one core period (1,250 ps), with 1,150 ps of that bound left at SS in the
base and 1,152 ps in the ECO revision (views).

Port budgets and margins
========================

Port budgets are external delays, counted from the mean clock arrival at the
block's port registers. The minimum input and output delay is zero. Every
input is timed with a ``BUFx4_ASAP7_75t_L`` driver and every output with a
10 fF load.

The margins below are the worst slack of each group in the functional mode,
from the views (``build/handoff-work/REVISION/ports.tsv``). The hold margin is
what the block leaves at the port against a minimum external delay of zero,
so a top-level path may arrive that much earlier than the budget's reference
and still hold. These sessions time the committed constraints in plain STA,
which also derates the reference register's clock, so output margins read
lower than sign-off's own. In the base, sign-off gives output hold +60.8 ps
at FF and +135.1 ps at SS, both on ``splat_data[111]``, and output setup
+265.0 ps at SS on ``scan_out[4]`` (run s4), where the views read 43.0, 106.6
and 227.9 ps on the same ports. In the ECO revision sign-off gives +61.0,
+136.2 and +265.9 ps (run s6b) against 43.4, 107.1 and 240.1 ps in the views.
The one input figure that sign-off also reports, setup at FF on
``fill_data[7]``, agrees within 0.3 ps in both revisions (396.7 against
396.8 ps in the base, 396.9 against 396.6 ps in the ECO revision).

.. list-table:: Base revision, functional mode (views of the run s4 database)
   :header-rows: 1
   :widths: 34 8 12 14 14 14

   * - Ports
     - Clock
     - Budget
     - Setup margin, SS
     - Hold margin, SS
     - Hold margin, FF
   * - ``fill_valid``, ``fill_last``, ``fill_data`` (in)
     - core
     - 680 ps
     - 268.6 ps
     - 26.8 ps
     - 9.1 ps
   * - ``fill_ready`` (out)
     - core
     - 680 ps
     - 233.6 ps
     - 169.8 ps
     - 83.2 ps
   * - ``splat_valid``, ``splat_data`` (out)
     - core
     - 500 ps
     - 347.9 ps
     - 106.6 ps
     - 43.0 ps
   * - ``splat_ready`` (in)
     - core
     - 500 ps
     - 304.0 ps
     - 81.6 ps
     - 32.8 ps
   * - AXI4-Lite inputs
     - axi
     - 1,250 ps
     - 826.0 ps
     - 46.2 ps
     - 17.3 ps
   * - AXI4-Lite outputs
     - axi
     - 1,250 ps
     - 882.5 ps
     - 115.0 ps
     - 50.3 ps
   * - ``irq`` (out)
     - axi
     - 1,250 ps
     - 1,000.0 ps
     - 123.4 ps
     - 53.5 ps
   * - ``scan_in`` (in, functional)
     - core
     - 625 ps
     - 386.5 ps
     - 69.9 ps
     - 34.6 ps
   * - ``scan_out`` (out, functional)
     - core
     - 625 ps
     - 227.9 ps
     - 113.4 ps
     - 46.5 ps

.. list-table:: ECO revision, functional mode (views of the run s6b database)
   :header-rows: 1
   :widths: 34 8 12 14 14 14

   * - Ports
     - Clock
     - Budget
     - Setup margin, SS
     - Hold margin, SS
     - Hold margin, FF
   * - ``fill_valid``, ``fill_last``, ``fill_data`` (in)
     - core
     - 680 ps
     - 269.0 ps
     - 27.5 ps
     - 9.5 ps
   * - ``fill_ready`` (out)
     - core
     - 680 ps
     - 234.2 ps
     - 171.1 ps
     - 83.9 ps
   * - ``splat_valid``, ``splat_data`` (out)
     - core
     - 500 ps
     - 293.5 ps
     - 107.1 ps
     - 43.4 ps
   * - ``splat_ready`` (in)
     - core
     - 500 ps
     - 227.9 ps
     - 129.2 ps
     - 53.9 ps
   * - AXI4-Lite inputs
     - axi
     - 1,250 ps
     - 826.2 ps
     - 45.4 ps
     - 17.1 ps
   * - AXI4-Lite outputs
     - axi
     - 1,250 ps
     - 882.5 ps
     - 115.2 ps
     - 50.0 ps
   * - ``irq`` (out)
     - axi
     - 1,250 ps
     - 1,000.0 ps
     - 123.7 ps
     - 53.4 ps
   * - ``scan_in`` (in, functional)
     - core
     - 625 ps
     - 387.0 ps
     - 70.4 ps
     - 34.9 ps
   * - ``scan_out`` (out, functional)
     - core
     - 625 ps
     - 240.1 ps
     - 121.8 ps
     - 51.3 ps

The splat port loses setup margin in the ECO revision, 76 ps at
``splat_ready`` and 54 ps at the splat outputs. Its output buffer is the
logic that the near-depth cull changed. Both groups keep over 220 ps. The
hold margins of ``splat_ready`` and every margin of the scan outputs grow by
5 to 48 ps, and the other figures move by 1.3 ps at most.

The least hold margin is at the fill inputs, 9.1 ps at FF on ``fill_data[89]``
in the base and 9.5 ps in the ECO revision, so the streaming engine's data
must not reach the block earlier than the budget's reference clock. Inside the
block the worst hold slack at FF is +9.1 ps in the base (run s4) and +9.5 ps
in the ECO revision (run s6b), both to a scan input in the node test. A flat
analysis at the top that places the block's clock pins at a different arrival
can read less.

Scan
====

The block has full scan in eight chains, ``scan_in[i]`` to ``scan_out[i]``,
enabled by ``scan_en``. In the shift mode ``scan_en`` is high, both clocks run
in phase at 10 ns and both reset inputs are held high. In the functional mode
``scan_en`` must be held low. The constraints hold ``scan_en`` static in each
mode, so no path from it is timed: it has no budget, and the top must not
switch it between a shift cycle and a capture cycle at a rate that needs one. ASAP7's scan flop has only an inverted output,
and the inverters between flops come in pairs on every chain, so a chain of
odd length returns its input inverted.

The six flops of the near-depth cull joined the shortest chain of their
clock, so chains 0, 1, 2, 4 and 6 are longer in the ECO revision and the
core-clock chains stay within one flop of each other. The lengths and
polarities below come from the project's scan shift check on the final DEFs
of runs s4 and s6b (run r16). It shifts a flush pattern (0011 repeated) and
then random bits through every chain and compares every bit that leaves a
chain after its length, 3,598 to 4,275 bits a chain, with no mismatch.

.. list-table:: Scan chains by revision
   :header-rows: 1

   * - Chain
     - Clock
     - Flops, base
     - ``scan_out`` against ``scan_in``, base
     - Flops, ECO revision
     - ``scan_out`` against ``scan_in``, ECO revision
   * - 0
     - ``axi_clk``
     - 1,122
     - true
     - 1,123
     - inverted
   * - 1, 2, 6
     - ``core_clk``
     - 1,797
     - inverted
     - 1,798
     - true
   * - 4
     - ``core_clk``
     - 1,797
     - inverted
     - 1,799
     - inverted
   * - 3, 5, 7
     - ``core_clk``
     - 1,798
     - true
     - 1,798
     - true

A whole shift takes 1,798 cycles of the longest chain in the base and 1,799
in the ECO revision. The chains hold 13,704 and 13,710 flops. In the shift
mode the setup slack is +1,143 ps and the hold slack +9.1 ps in the base (run
s4), and +1,145 ps and +9.5 ps in the ECO revision (run s6b), with 4.0 ns
budgets on the scan ports. The views give ``scan_in`` a hold margin of
69.9 ps at SS and 34.6 ps at FF, and ``scan_out`` 113.4 ps and 46.5 ps, in
the base. In the ECO revision they are 70.4 and 34.9 ps, and 121.8 and
51.3 ps.

Estimates
=========

The SRAM macros (``fakeram_256x128`` and ``fakeram7_256x32``) have only a
typical timing view and no layout. Both timing models read that view at SS and
at FF with a 10% derate, so paths through the macros are estimates, and so are
the power and the drop near them. ``pcu.gds`` holds the macros as references
without geometry, and DRC and LVS treated them as black boxes. The top must
merge a layout for each macro before its own DRC and LVS. DRC of each
revision ran on 124 of the die's 620 windows, as the sign-off command samples
them (runs s4 and s6b). The power figure is at the slow corner, and 41.8 mW
of its 63.5 mW is the fakeram models' own power. Its activity comes from a
simulation without cell delays, so glitch power is left out.

Power by unit
=============

The base's workload draws 63.5 mW at SS (run s23, the base's part of the
release run of release 1.4, on the same routed DEF as runs s4 and s20). The
tables below split it by unit and by group. They are made by ``make
power-units POWER_RUN=s23`` (``scripts/power_by_unit.py``) from the instance
table and the group figures that the sign-off power step writes. The twelve
macros dominate, and within the logic the projection unit draws the most,
since its six multiply-add units and their registers switch on every
Gaussian. Clock-tree cells at the top of the hierarchy are a row of their
own, and so are the port and repair buffers.

Note that the power step's macro group (41.8 mW) is 14.4 mW above the sum of
the macros' rows in its own instance table (27.4 mW). The power step adds the
drop analysis' 1.5 mW for each 256x128 macro and 0.6 mW for each 256x32
macro to every macro instance on top of its Liberty view (8 x 1.5 + 4 x 0.6 =
14.4 mW), and its instance table leaves them out. The script adds them as a
row of the groups table and stops unless the sum equals the check's macro
group within 0.01 mW, as it does for the other groups. Of the models' own
27.4 mW, 25.8 mW is clock-pin power, which the models charge on every clock
edge, whether the macro is accessed or not. Both figures rest on the fakeram
models, so they are estimates.

.. include:: power_units.rst

Figures by revision
===================

The revisions with the near-depth cull (the ECO revision, the 900 MHz
grade, the derivative, the derivative with the near-drop interrupt and the
low-power revision) were laid out again with the ordered compare of the
cull, and signed off in runs s26 to s30 (runs, record r33). Their sign-off
figures now are in the README's table. The figures in this section and the
next four are those of their earlier layouts, from the runs that each
table names, and the hand-off views in ``build/handoff`` are written from
the present layouts.

The ECO revision's column comes from run s6b and from the views of its
database (``build/handoff/eco``). Both runs end in ``SIGNOFF PASS``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base
     - ECO revision
   * - Sign-off run
     - s4 (commit e36c787), ``SIGNOFF PASS``
     - s6b (commit 496687c), ``SIGNOFF PASS``
   * - Database (DEF, SHA-256 prefix)
     - ``c5c4af3b``
     - ``ec68f390``
   * - Cells as routed
     - 81,507
     - 81,642
   * - Setup slack, SS
     - +59.1 ps
     - +59.1 ps
   * - Hold slack, FF
     - +9.1 ps
     - +9.5 ps
   * - Insertion delay ``core_clk``, SS / FF
     - 247.0 / 154.9 ps
     - 247.4 / 155.1 ps
   * - Insertion delay ``axi_clk``, SS / FF
     - 239.9 / 146.9 ps
     - 240.2 / 147.1 ps
   * - ``core_clk`` port registers from the mean arrival, SS
     - 10.0 ps
     - 15.0 ps
   * - Least port hold margin, FF (views)
     - 9.1 ps, ``fill_data[89]``
     - 9.5 ps, ``fill_data[89]``
   * - Output hold, FF / SS (sign-off)
     - +60.8 / +135.1 ps
     - +61.0 / +136.2 ps
   * - Static drop, VDD / VSS
     - 9.38 / 9.23 mV (1.49% / 1.46% of 0.63 V)
     - 9.39 / 9.23 mV (1.49% / 1.46% of 0.63 V)
   * - Power, workload at SS
     - 63.5 mW
     - 63.5 mW
   * - Scan chain lengths (scan shift check)
     - 1,122 and 7 of 1,797 to 1,798
     - 1,123 and 7 of 1,798 to 1,799
   * - Shift mode setup / hold slack
     - +1,143 / +9.1 ps
     - +1,145 / +9.5 ps

900 MHz grade
=============

The faster bin of the SoC takes a second grade of the block, ``pcu_900``,
closed at a ``core_clk`` period of 1.111 ns (``axi_clk`` 2.222 ns). It has
the function of the ECO revision, since it is synthesized from the base's
RTL with both change patches applied, and it drops into the same slot: its
die, keep-out, pins and pin order, macro places and supply straps are the
base's, and the views check holds its abstract to the base's pins and
outline. Chip integration swaps ``build/handoff/eco`` for
``build/handoff/grade``, which holds the same files under the same names.
The grade was signed off in run s9 (see Runs, record r22).

These items differ from the 800 MHz block:

* Clock insertion. The grade's ``axi_clk`` tree is balanced to arrive after
  ``core_clk``'s, so that the wire paths from the shadow configuration lanes
  into the active copy need no hold buffers. The mean arrivals at SS, TT and
  FF are 245.5, 186.1 and 153.0 ps for ``core_clk`` and 299.0, 224.6 and
  183.0 ps for ``axi_clk``. The top still delivers both clocks with their
  rising edges aligned at the block's pins, and the timing models carry the
  difference in their arcs.
* Budgets that follow the period. The reset wire is bounded to one core
  period (1,111 ps), and the scan ports in the functional mode get half a
  period (555.5 ps) outside. A reset is held low for at least 16 ``core_clk``
  cycles, which is 17.8 ns at this grade. The port budgets in ps are those of
  the 800 MHz block.
* Shift mode. The AXI4-Lite ports and ``irq`` are budgeted against
  ``axi_clk`` in the grade's shift constraints, as in the functional mode.
* Power and drop. The workload draws 70.6 mW at SS (63.5 mW in the base), and
  the static drop is 1.63% on each rail (1.49% in the base).

.. list-table:: Figures of the 900 MHz grade (run s9)
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Grade
   * - Database (DEF, SHA-256 prefix)
     - ``4b58363f``
   * - Cells as routed, hold buffers
     - 79,445, 553
   * - Setup slack, SS
     - +38.7 ps at 1.111 ns
   * - Hold slack, FF (SS)
     - +9.4 ps (+25.5 ps)
   * - Shift mode setup / hold slack
     - +1,046 / +9.4 ps
   * - SLVT share
     - 16.7%
   * - Static drop, VDD / VSS
     - 10.3 / 10.3 mV (1.63% of 0.63 V on each)
   * - Power, workload at SS
     - 70.6 mW

Derivative in the smaller slot
==============================

The SoC's cost-down derivative gives the block a slot of 85% of the base's
area, and takes the derivative ``pcu_compact`` there. It has the function of
the ECO revision, since it is synthesized from the base's RTL with both
change patches applied, and it runs at the base's clocks with the base's
port budgets. It is a new layout, so its abstract, pins, grid, clock trees
and scan chains are its own. Chip integration takes ``build/handoff/compact``,
which holds the same files under the same names as the other revisions'.
The derivative was signed off in run s13, and again with the release bars in
run s15 (see Runs, records r24 and r25).

These items differ from the 800 MHz block:

* Outline. The die is 280.800 by 177.120 um (49,735 um2), the core 2.160 um
  inside every edge. The keep-out covers x = 209.520 to 278.640 um and
  y = 117.180 to 174.960 um, and the abstract opens it out to the north and
  east die edges (x from 209.520 to 280.800 um, y from 117.180 to
  177.120 um) on M1 to M7 and on the threshold-voltage layers.
* Pin positions. Every signal pin is on the base's edge and layer, in the
  base's order along the edge, and its positions are the base's scaled to
  the new edges. The views check holds the abstract to the base's abstract
  in edge and order.

  .. list-table::
     :header-rows: 1
     :widths: 34 10 8 48

     * - Ports
       - Edge
       - Layer
       - Position along the edge (um)
     * - ``fill_*``
       - West
       - M4
       - y = 25.104 to 87.720, below the macro row
     * - ``splat_*``
       - East
       - M4
       - y = 4.608 to 23.256, below the keep-out
     * - ``s_axi_*``, ``irq``, ``core_clk``
       - South
       - M5
       - x = 4.992 to 93.408, as in the base
     * - ``core_rst_n``, ``axi_rst_n``, ``axi_clk``
       - South
       - M5
       - x = 111.168, 111.264, 111.360, as in the base
     * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
       - South
       - M5
       - x = 201.120 to 269.256, east of the 256x32 macros

* Supply. ``VDD`` has eleven M9 straps and ``VSS`` twelve, 2 um wide, in
  pairs 11.7 um apart. The first strap of each pair lies under the SoC's
  bumps, which the drop analysis takes 46.8 um apart in x and 44.28 um apart
  in y (y = 22.14, 66.42, 110.70 and 154.98 um), 24 points per rail. ``VDD``
  straps are at x = 35.10, 46.80, 81.90, 93.60, 128.70, 140.40, 175.50,
  187.20, 222.30, 234.00 and 269.10 um, ``VSS`` straps at x = 11.70, 23.40,
  58.50, 70.20, 105.30, 117.00, 152.10, 163.80, 198.90, 210.60, 245.70 and
  257.40 um.
* Clock insertion. The ``axi_clk`` tree is balanced to arrive after
  ``core_clk``'s, as in the 900 MHz grade, so that the wire paths from the
  shadow configuration lanes into the active copy need no hold buffers. The
  mean arrivals at SS, TT and FF are 231.7, 172.7 and 140.3 ps for
  ``core_clk`` and 297.2, 222.2 and 180.1 ps for ``axi_clk``. The top still delivers both clocks
  with their rising edges aligned at the block's pins.
* Shift mode. The AXI4-Lite ports and ``irq`` are budgeted against
  ``axi_clk`` in the derivative's shift constraints.
* Drop and the top's share. The block's static drop is 9.19 mV (1.46%) on
  ``VDD`` and 9.73 mV (1.55%) on ``VSS`` at 0.63 V (run s13), against the
  base's 1.49% and 1.46%. Of the 3% per rail, the top's grid and bumps
  therefore keep 9.71 mV (1.54%) on ``VDD`` and 9.17 mV (1.45%) on ``VSS``,
  delivered at the bump points above. The worst points lie at the 256x32
  macros on the south edge for ``VDD`` (x = 169.0 um) and in the top row of
  the channel between the west pair of Gaussian macros for ``VSS``
  (x = 124.4 um, 20 um above the last bump row).
* Power. The workload draws 63.5 mW at SS, as in the base (63.5 mW). By
  group it is 41.8 mW in the macros (41.8), 9.5 mW in combinational logic
  (9.3), 8.5 mW in registers (8.4) and 3.7 mW in the clock trees (3.9), with
  the base's figures of run s11 in brackets.

.. list-table:: Figures of the derivative (run s13)
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Derivative
   * - Database (DEF, SHA-256 prefix)
     - ``bb661e9e``
   * - Cells as routed, hold buffers
     - 79,373, 952
   * - Setup slack, SS
     - +35.8 ps
   * - Hold slack, FF (SS)
     - +4.2 ps (+26.8 ps)
   * - Shift mode setup / hold slack
     - +1,186 / +4.2 ps
   * - SLVT share
     - 8.6%
   * - Static drop, VDD / VSS
     - 9.19 / 9.73 mV (1.46% / 1.55% of 0.63 V)
   * - Power, workload at SS
     - 63.5 mW
   * - Scan chain lengths (scan shift check)
     - 1,123 and 7 of 1,798 to 1,799

Spare cells and the near-drop interrupt
=======================================

The derivative now carries 657 spare cells in 35 clusters (see the
specification, Spare cells), so that a change asked for after its base layers
are made can be done in metal alone. The spares are part of the netlist,
the LEF, the GDS and the Liberty views, and they count in power, LVS and DRC.
Their inputs are tied low and their outputs drive nothing, except that every
spare flop sits in a scan chain, so the chain lengths of the derivative grew
by the 88 spare flops. The derivative with spares was signed off again in run
s16 (see Runs, record r26).

The revision ``pcu_compact-eco_c`` is the derivative with the near-drop
interrupt, laid out from the RTL by the derivative's flow in the derivative's
outline, with its pins in the same places and its 657 spares. Chip
integration takes ``build/handoff/compact_eco_c``, with the same files under
the same names as the derivative's. It was signed off in run s29 (see Runs,
record r33). Its first build, from spares on the derivative's routed layout
with only the masks of M1 to M5 and V1 to V4 changed, is record r27.

.. list-table:: Bit 3 of ``IRQ_STATUS`` and ``IRQ_ENABLE`` by revision
   :header-rows: 1

   * - Revision
     - Bit 3
   * - ``pcu_compact-eco_c``
     - ``NEAR_DROP``: set by a near-depth drop, W1C in ``IRQ_STATUS``,
       read/write in ``IRQ_ENABLE``, and ORed into ``irq`` when enabled
   * - ``pcu``, ``pcu-eco_a``, ``pcu-eco_b``, ``pcu_900``, ``pcu_compact``, ``pcu_lp``
     - Reads 0 and ignores writes in both registers. A driver polls
       ``STATUS[4]`` for drops in the revisions that have the near-depth cull
       (``pcu-eco_b``, ``pcu_900``, ``pcu_compact`` and ``pcu_lp``)

A driver written for the changed revision that clears ``IRQ_STATUS`` with
0xF works on every revision, because bit 3 ignores writes where it does not
exist. A driver that enables bit 3 must not expect ``irq`` from drops on the
other revisions.

Low-power revision
==================

The low-power revision ``pcu_lp`` has the function of the ECO revision and
gates the clock of each SRAM macro with the macro's chip enable (see the
specification, Low-power revision). It runs at the base's clocks and port
budgets and drops into the base's slot: its abstract is the base's in size,
pins, straps and keep-out, and the views check holds it to the base's
abstract. Chip integration takes ``build/handoff/lp``, with the same files
under the same names as the other revisions'. The revision was signed off
in run s22 (see Runs, record r30).

These items differ from the 800 MHz block:

* Clock gates. The twelve macro clock pins sit behind gates (``ICGx8DC``)
  whose test enable is ``scan_en``, so the macros see every clock edge in
  the shift mode and only their own accesses in the functional mode. The top
  delivers the clocks as for the base.
* Clock insertion. The ``axi_clk`` tree is balanced to arrive after
  ``core_clk``'s, as in the 900 MHz grade and the derivative, so that the
  shadow-to-active paths of the register file need no hold buffers. The mean
  arrivals at SS, TT and FF are 243.5, 183.8 and 150.7 ps for ``core_clk``
  and 312.0, 235.2 and 192.1 ps for ``axi_clk``. The top still delivers both
  clocks with their rising edges aligned at the block's pins.
* Shift mode. The AXI4-Lite ports and ``irq`` are budgeted against
  ``axi_clk`` in the revision's shift constraints.
* Drop. The block's static drop is 6.79 mV (1.08%) on ``VDD`` and 6.88 mV
  (1.09%) on ``VSS`` at 0.63 V (run s22), against the base's 1.49% and 1.46%,
  since its power is lower. The base's split stands: the block within 1.5%
  and the top's grid and bumps within the other 1.5% of each rail, which now
  leaves the block 0.4 points in hand.
* Power. The workload draws 38.1 mW at SS against the base's 63.5 mW.

The power step adds the drop analysis' figure of 1.5 mW for each 256x128
macro and 0.6 mW for each 256x32 macro to every macro instance, on top of
the macro's Liberty view. That is the 14.4 mW (8 x 1.5 + 4 x 0.6) by which
the macro group of each revision exceeds the macros' rows of the power
step's instance table, in the base as in this revision, and the table script
checks it (``make power-units``, ``make power-units-lp``). Gating removes the models' clock-pin
power, which they charge on every clock edge, and leaves the 14.4 mW, the
models' leakage and their other pins.

.. list-table:: Power on the workload at SS by group, in mW
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - Base (run s23)
     - Low-power revision (run s22)
     - Change
   * - Macros: per-macro figures of the drop analysis
     - 14.40
     - 14.40
     - 0.00
   * - Macros: models' clock pins
     - 25.82
     - 1.11
     - -24.71
   * - Macros: models' other pins
     - 0.07
     - 0.03
     - -0.04
   * - Macros: models' leakage
     - 1.55
     - 1.55
     - 0.00
   * - Registers
     - 8.41
     - 8.33
     - -0.08
   * - Clock tree
     - 3.95
     - 3.47
     - -0.48
   * - Combinational
     - 9.28
     - 9.22
     - -0.06
   * - Total
     - 63.48
     - 38.10
     - -25.38

The clock tree draws 0.47 mW less: 0.15 mW was the base's twelve macro
clock buffers, which toggle on every edge where the gates that replace them
toggle on few (0.02 mW for all twelve), and the rest is a tree of 76 fewer
cells (748 against 824) in the revision's own placement. The revision's
power by unit, its macro models by pin and each macro's enable duty follow.

.. include:: power_units_lp.rst

.. list-table:: Figures of the low-power revision (run s22)
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Low-power revision
   * - Database (DEF, SHA-256 prefix)
     - ``9a97bcc3``
   * - Cells as routed, hold buffers
     - 79,266, 870
   * - Setup slack, SS
     - +41.2 ps
   * - Hold slack, FF (SS)
     - +8.9 ps (+27.9 ps)
   * - Shift mode setup / hold slack
     - +1,186 / +8.9 ps
   * - SLVT share
     - 7.4%
   * - Static drop, VDD / VSS
     - 6.79 / 6.88 mV (1.08% / 1.09% of 0.63 V)
   * - Power, workload at SS
     - 38.1 mW
