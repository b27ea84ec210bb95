r24: the derivative in the smaller slot, passes c1 and c2 and sign-off runs s12 and s13
=========================================================================================

The derivative (level ``pcu_compact``) is the base's RTL with both change
patches applied (``GRADE_SOURCE=both``), closed at the base's clocks and
budgets in a die of 280.80 by 177.12 um (49,735 um2, 85% of the base's
58,881 um2). Each pass ran the whole flow (``make compact-final``, 8 threads)
in ``build/pcu_compact`` from the committed files, and the base's routed DEF
stayed ``c5c4af3b...`` throughout. The base's figures are those of run s4,
which release run s11 repeated.

Pass c1: the base's settings in the slot
----------------------------------------

Commit b92ae79 synthesized the patched RTL at 1.25 ns with the base's script
(72,593 cells) and placed it in the slot with the base's macro arrangement,
placement density (0.60), channels and capacity, the base's strap widths on
a grid re-pitched to the slot's bumps, pins in the base's order, and
``axi_clk`` balanced 60 ps after ``core_clk``. At the floorplan the cells and
macros fill 54.6% of the core outside the keep-out and 50.1% of the whole
core, and 51.1% of the rows that logic can use. Placed with ideal clocks
(``make compact-placed-census``), 2 endpoints missed and 126 were under
50 ps (the base: 0 and 75), all in the multiply-add units, the reciprocal
unit and the node test. The first global route had no overflow on any layer,
and detailed routing ended with no violation.

Two faults of the scan restitch showed here first and were fixed in the
shared script, with the base's routed DEF unchanged. Repair had put a clock
inverter (``CKINVDCx20``) on a flop's output between two flops of chain 3,
which the restitch did not take for a buffer, so it lost the chain. And the
inverter that keeps chain 1's polarity had a net of the same name as its
cell, which the sign-off command's netlist reader refuses.

The whole sign-off of c1 (run s12, commit b92ae79) passed every check but
``record``, which had no rows for the derivative yet:

::

    SIGNOFF FAIL pcu_compact (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Its drop was 9.79 mV (1.55%) on each rail, over the 1.5% that the block aims
at, with the worst points at the top of the 256x32 macros, midway between two
bump rows and under a strap of the rail.

Pass c2: the grid and placement
-------------------------------

The current at the worst points runs along the straps in y towards the bump
rows. We tried two grids on c1's flow, with power and drop from sign-off's
``power`` and ``ir`` checks:

.. list-table:: Drop trials
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Detailed route
   * - c1: M8 1.6 um, one M9 strap a bump column
     - 1.55%
     - 1.55%
     - clean
   * - M8 2.0 um
     - 1.53%
     - 1.53%
     - 61 M8 spacing violations
   * - M8 2.0 um and a second M9 strap of each rail between the bumps
     - 1.46%
     - 1.48%
     - 61 M8 spacing violations

Wide M8 needs 1.0 um of spacing at this pitch, so the M8 straps are 1.76 um,
the widest it allows, and the second M9 straps stay (commit 606dc5b). The
new grid moved the placement, and its first global route left one M2 edge
a track over capacity at (182.4, 55.9) um, in the multiply-add cluster. We
took the means in the plan's order and judged each at global route. The
log of the first trial was overwritten by the next run, so only its overflow
is given:

.. list-table:: Means against the overflow, at global route
   :header-rows: 1

   * - Trial
     - Overflow
     - Setup WNS, flow
     - Hold buffers
   * - Base's placement settings
     - 1 (M2)
     - not kept
     - not kept
   * - One site of padding on the 24,868 multiply-add cells
     - 1 (M2)
     - +24.3 ps
     - 1,256
   * - Routability target 0.9 in global placement
     - 0
     - +25.6 ps
     - 952

The routability target makes global placement swell cells until the routes
it sees take 0.9 of the capacity, which spread the cluster. It is pass c2.
Its congestion map (``doc/images/pcu_compact_congestion.png``) has the
crowded tiles above the 256x32 macros from the projection inputs to the
multiply-add cluster and at the row's east end, with no open tile over
capacity:

::

    congestion_map: 152520 tiles, 100566 open (not over a macro or the keep-out)
    congestion_map: 0 open tiles above 100%
    congestion_map: 178 open tiles above 90%
    congestion_map: 2351 open tiles above 80%

Detailed routing ended with no violation.

Sign-off run s13 of c2
----------------------

``signoff run signoff/pcu_compact.toml --record`` on c2 (commit 606dc5b,
DEF SHA-256 ``bb661e9e...``) ended in ``SIGNOFF PASS`` in 3,373 s, beside
the release run s11 on the other cores, and wrote the derivative's rows of
``runs/signoff.csv`` (commit dbffd1e)::

    SIGNOFF PASS pcu_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The census of its reports:

::

    Setup at the slow corner
      core_clk    35.8 ps  u_proj/u_rcp_sqrt/divisor[5][0]$_DFF_P_ -> u_proj/u_rcp_sqrt/remainder[6][13]$_DFF_P_
    Hold at the fast corner
      core_clk     4.2 ps  u_fill/node_wdata[41]$_DFF_P_ -> u_bank[0].u_bank/u_node/u_macro
    Setup endpoints at the slow corner: 29073, worst 35.8 ps
      unit                        <0 ps   <50 ps  <100 ps  <150 ps  <200 ps
      u_proj/g_fma.u_fma              0        1      251      610      912
      u_proj/u_rcp_sqrt               0        5      194      237      241
      u_ntest                         0        1       58      127      155

The drop is 1.46% on ``VDD`` and 1.55% on ``VSS``. The final placement puts
a macro's clock buffer and repair buffers in the top row of the channel
between the west pair of Gaussian macros, 20 um above the last bump row, and
``VSS`` is worst there (x = 124.4 um), so the 1.5% aim is missed on that rail
by 0.05 points. The integration notes state the split with the top.

The project's own checks passed on c2: four-state reset on the RTL, the
synthesized and the final netlist; scan shift over whole chains (3,599 to
4,275 bits a chain); SLVT share 8.6%; the floorplan check (0 failed, with the
slot, the usable-row fill, the density by unit and the base's pin order);
``make compact-floorplan-bad`` and ``make handoff-order-bad`` failing as they
must; the loop check on the derivative's sources (40 runs passed); the
equivalence proof of the final netlist (equivalent); and the views check of
``build/handoff/compact`` (18 of 18, with the base's pins in the base's order
on each edge).

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Base (run s4)
     - c1 (run s12)
     - c2 (run s13)
   * - Die
     - 306.29 x 192.24 um, 58,881 um2
     - 280.80 x 177.12 um, 49,735 um2
     - the same
   * - Outside the keep-out / whole core, at the floorplan
     - 46.2% / 42.4%
     - 54.6% / 50.1%
     - 54.6% / 50.1%
   * - Fill of the usable rows, floorplan / routed
     - 37.6% / 40.2%
     - 51.1% / 54.0%
     - 51.1% / 54.1%
   * - Global route overflow by layer
     - 0 on each
     - 0 on each
     - 0 on each (1 on M2 before the routability target)
   * - Usage of M2 / M4 / M6 at global route
     - 10.9% / 20.3% / 16.3%
     - 14.9% / 26.5% / 21.4%
     - 14.8% / 26.6% / 21.5%
   * - Open tiles over 90% (congestion map)
     - 173 of 126,696
     - 233 of 100,566
     - 178 of 100,566
   * - Detailed route violations, sign-off DRC
     - 0, pass
     - 0, pass
     - 0, pass (105 of 522 windows)
   * - Setup WNS, SS (TNS)
     - +59.1 ps (0)
     - +40.2 ps (0)
     - +35.8 ps (0)
   * - Hold WNS, FF (SS)
     - +9.1 ps (+21.7 ps)
     - +10.1 ps (+25.0 ps)
     - +4.2 ps (+26.8 ps)
   * - Endpoints under 0 / 50 ps
     - 0 / 0
     - 0 / 3 (reciprocal unit)
     - 0 / 7 (reciprocal unit 5, multiply-add 1, node test 1)
   * - Hold buffers: SRAM inputs / SI / D inputs
     - 2,110 in all, 1,551 on shadow-to-active paths
     - 325 / 97 / 397 (819), 30 on the register file's own paths
     - 325 / 60 / 567 (952), 64 on the register file's own paths
   * - SLVT share
     - 7.4%
     - 10.8%
     - 8.6%
   * - Cells routed, synthesized; cell area
     - 81,507, 73,892; 12,174 um2
     - 79,035, 72,593; 11,937 um2
     - 79,373, 72,593; 11,959 um2
   * - Wire length
     - 620,954 um
     - 651,166 um
     - 650,800 um
   * - Power, workload at SS
     - 63.5 mW
     - 63.7 mW
     - 63.5 mW
   * - Static drop, VDD / VSS
     - 1.49% / 1.46%
     - 1.55% / 1.55%
     - 1.46% / 1.55%

The base's hold buffers and their classes are those of run r09; the
derivative's come from ``make compact-hold-census``. The hold margin at FF is
thinner than the base's, on paths from the fill stage into the node macros'
write data, where the flow's routed repair read +6.4 ps and sign-off reads
+4.2 ps. Not run on the
derivative: ``make formal`` and ``make formal-mutants``, whose traversal is
the stack-full fallback's, proved in run r14.
