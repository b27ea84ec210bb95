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

Figures come from the whole sign-off run s3 of the base layout (see Runs,
record r07) unless the text says otherwise. Figures marked "views" come from
the hand-off views of the same database, made by ``make handoff``. Figures
that differ between the two revisions are collected in the last section.

Revisions and views
===================

Two routed revisions are handed over. The base is the layout signed off in
run s3. The ECO revision is the base with both functional changes, the
stack-full fallback and the near-depth cull, applied as scripts on the routed
database. Macros, pins, the outline and the clock tree are the same in both,
so the abstract and the floorplan below hold for either. The views check
holds the ECO revision's abstract to the base's pins and outline.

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
     - The block's constraints for the functional and scan shift modes

The timing models are written from the functional constraints without the
``set_driving_cell`` lines, so that the driver of the clock port is not
counted into every arc. The top should drive the block's inputs with its own
cells. The platform has one set of extraction rules, so the two SPEF files
carry the same values, and they differ only in the order of their nodes.
For flat timing at the top, read ``pcu.v`` with a SPEF for each copy.

The constraints source the sign-off command's SDC helper
(``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``, and set their port
budgets from the registers' mean clock arrival once ``::clock_tree_built`` is
1. They are the block's budgets, and the top's own constraints replace them.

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

Note that the specification's table of pin edges places the scan pins west
of the 256x32 macros. The layout places them east of the macros, as above,
and the abstract is the reference.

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
analysis takes the workload run's activity for the logic, 1.5 mW for each
256x128 macro and 0.6 mW for each 256x32 macro.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's drop
     - Limit per rail at 0.63 V
     - Left for the top's grid and bumps
   * - ``VDD``
     - 8.95 mV
     - 18.9 mV
     - 9.95 mV
   * - ``VSS``
     - 9.72 mV
     - 18.9 mV
     - 9.18 mV

The sign-off command reports these drops as 1.28% and 1.39%, which are
fractions of the typical 0.70 V of its power analysis. Against 0.63 V they
are 1.42% and 1.54%, and the top has 1.58% and 1.46% left. The block's share
holds only while the top delivers each rail at those points with no more than
the remaining drop. The block draws 67.8 mW on the
workload at the typical corner (run s3), so the four copies draw about
271 mW.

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
     - 246.3 ps
     - 187.1 ps
     - 154.4 ps
   * - ``axi_clk``
     - 2.5 ns
     - 239.0 ps
     - 179.6 ps
     - 146.3 ps

The skew of the ``core_clk`` tree is 32 ps at SS, and the port registers lie
within 9.3 ps of the mean arrival (run s3). The views session reads the mean
arrival as 243.5 and 152.1 ps for ``core_clk`` and 238.9 and 146.0 ps for
``axi_clk`` at SS and FF, on its own extraction. The timing models include
the insertion delay in their arcs.

Resets
======

``core_rst_n`` and ``axi_rst_n`` are asynchronous and active low, one for each
clock domain. Each goes through a two-flop synchronizer on its own clock, and
the clocks must run during reset. Each reset must be held low for at least 16
``core_clk`` cycles (20 ns, which is 8 ``axi_clk`` cycles), alone or
together. A port may be accessed from the first cycle after its reset input
rises, and a transfer completes no earlier than the second edge of its clock
after the rise. The wire from each reset pin to its synchronizer is bounded to
one core period (1,250 ps), with 1,130 ps of that bound left at SS (views).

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
which also derates the reference register's clock, so output margins read up
to about 25 ps below sign-off's own (run s3: output hold +61.2 ps at FF on
``splat_data[111]``, +135.4 ps at SS on ``s_axi_rdata[15]``, output setup
+261.2 ps at SS). The one input figure that sign-off also reports, setup at
FF on ``fill_data[7]``, agrees within 0.2 ps (377.2 against 377.05 ps).

.. list-table:: Base revision, functional mode (views of the run s3 database)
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
     - 207.3 ps
     - 30.0 ps
     - 10.1 ps
   * - ``fill_ready`` (out)
     - core
     - 680 ps
     - 235.8 ps
     - 171.3 ps
     - 81.8 ps
   * - ``splat_valid``, ``splat_data`` (out)
     - core
     - 500 ps
     - 372.0 ps
     - 107.5 ps
     - 43.2 ps
   * - ``splat_ready`` (in)
     - core
     - 500 ps
     - 233.3 ps
     - 116.1 ps
     - 49.0 ps
   * - AXI4-Lite inputs
     - axi
     - 1,250 ps
     - 826.6 ps
     - 43.4 ps
     - 16.3 ps
   * - AXI4-Lite outputs
     - axi
     - 1,250 ps
     - 892.9 ps
     - 112.6 ps
     - 49.5 ps
   * - ``irq`` (out)
     - axi
     - 1,250 ps
     - 1,003.1 ps
     - 120.0 ps
     - 52.5 ps
   * - ``scan_in`` (in, functional)
     - core
     - 625 ps
     - 408.1 ps
     - 42.0 ps
     - 18.6 ps
   * - ``scan_out`` (out, functional)
     - core
     - 625 ps
     - 234.0 ps
     - 131.2 ps
     - 64.5 ps

The least hold margin is at the fill inputs, 10.1 ps at FF on
``fill_data[127]``, so the streaming engine's data must not reach the block
earlier than the budget's reference clock. Inside the block the worst hold
slack is +7.4 ps at FF, to an SRAM data input (run s3). A flat analysis at the
top that places the block's clock pins at a different arrival can read less.

Scan
====

The block has full scan in eight chains, ``scan_in[i]`` to ``scan_out[i]``,
enabled by ``scan_en``. In the shift mode ``scan_en`` is high, both clocks run
in phase at 10 ns and both reset inputs are held high. In the functional mode
``scan_en`` must be held low. ASAP7's scan flop has only an inverted output,
so a chain of odd length returns its input inverted.

.. list-table:: Base revision chains (the project's scan shift check in run s3)
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - ``scan_out`` against ``scan_in``
   * - 0
     - ``axi_clk``
     - 1,122
     - true
   * - 1, 2, 4, 6
     - ``core_clk``
     - 1,797
     - inverted
   * - 3, 5, 7
     - ``core_clk``
     - 1,798
     - true

A whole shift takes 1,798 cycles of the longest chain. In the shift mode the
setup slack is +1,122 ps and the hold slack +7.4 ps (run s3), with 4.0 ns
budgets on the scan ports (views: ``scan_in`` hold margin 42.0 ps at SS and
18.6 ps at FF, ``scan_out`` 131.2 ps and 64.5 ps).

Estimates
=========

The SRAM macros (``fakeram_256x128`` and ``fakeram7_256x32``) have only a
typical timing view and no layout. Both timing models read that view at SS and
at FF with a 10% derate, so paths through the macros are estimates, and so are
the power and the drop near them. ``pcu.gds`` holds the macros as references
without geometry, and DRC and LVS treated them as black boxes. The top must
merge a layout for each macro before its own DRC and LVS. DRC of the block
ran on 124 of the die's 620 windows, as the sign-off command samples them. The
power figure is at the typical corner, and 41.8 mW of its 67.8 mW is the
fakeram models' own power. Leakage at SS is several times higher.

Figures by revision
===================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base
     - ECO revision
   * - Sign-off run
     - s3, ``SIGNOFF PASS``
     - not yet signed off
   * - Database (DEF, SHA-256 prefix)
     - ``bc7d8742``
     - not yet signed off
   * - Cells as routed
     - 82,865
     - not yet signed off
   * - Setup slack, SS
     - +43.9 ps
     - not yet signed off
   * - Hold slack, FF
     - +7.4 ps
     - not yet signed off
   * - Insertion delay ``core_clk``, SS / FF
     - 246.3 / 154.4 ps
     - not yet signed off
   * - Insertion delay ``axi_clk``, SS / FF
     - 239.0 / 146.3 ps
     - not yet signed off
   * - Least port hold margin, FF (views)
     - 10.1 ps, ``fill_data``
     - not yet measured
   * - Output hold, FF / SS (sign-off)
     - +61.2 / +135.4 ps
     - not yet signed off
   * - Static drop, VDD / VSS
     - 8.95 / 9.72 mV
     - not yet signed off
   * - Power, workload at TT
     - 67.8 mW
     - not yet signed off
   * - Scan chain lengths
     - 1,122 and 7 of 1,797 to 1,798
     - not yet signed off
   * - Shift mode setup / hold slack
     - +1,122 / +7.4 ps
     - not yet signed off

The ECO revision's column is filled from its own sign-off run and its views.
Its port margins come from ``build/handoff-work/eco/ports.tsv`` in the same
form as the base's table above.
