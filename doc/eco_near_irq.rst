===================================
Change note: near-drop interrupt
===================================

The near-drop interrupt is the first late change on the derivative
``pcu_compact``. A near-depth drop, which sets the sticky flag ``STATUS[4]``,
also sets ``NEAR_DROP``, bit 3 of ``IRQ_STATUS``, and raises ``irq`` when bit
3 of ``IRQ_ENABLE`` is set. The revision is ``pcu_compact-eco_c``, signed off
with ``signoff/pcu_compact_eco_c.toml``, and it carries both earlier changes.
The interface document gives the bit's timing and its behaviour under each
reset.

The revision is laid out from the RTL with all three patches by the
derivative's own flow, settings and constraints, spares included, and takes
the derivative's slot, pins and pin order (``make irq``, build folder
``build/pcu_compact_eco_c``). The change was first made in metal alone on the
derivative's routed layout, from its spare cells, as the sections The hand
patch to Results describe. That edit finds its nets in the derivative's
synthesized netlist, and the derivative was synthesized and laid out again
with the corrected near-depth compare, so the edit is no longer part of the
build. ``make metal`` runs it at release 1.4 (commit 406fc85), where it
rebuilds the signed-off DEF (SHA-1 ``53d7759e``, run r31).

RTL change
==========

``eco/near_irq/10-rtl.patch`` changes ``pcu_regs`` alone. The drop pulse
``near_drop`` becomes a third core event beside chunk done and chunk error,
so it is held for two core cycles (``event_prev[2]``, ``event_stretched[2]``)
and taken at the next ``axi_clk`` edge (``events_at_axi[2]``), and
``IRQ_STATUS`` and ``IRQ_ENABLE`` grow to four bits. That is five new flops.
The model patch adds a case with drops in three chunks, and the bench patch
adds the ``near_irq`` test to the top-level and register file benches, written
from the interface document. The patched RTL is synthesized for the
revision's layout (73,139 cells in sign-off's count, run s29); for the
metal-only edit it was the reference of the equivalence proof (72,622
cells).

The hand patch
==============

``eco/near_irq/netlist.tcl`` builds the change on named nets, each found by
query from the registers around it and checked for the cell it expects:

* the near-drop event where it enters the register file (the QN net of
  ``u_out/near_drop``, which also sets ``STATUS[4]``)
* the strobe of ``IRQ_STATUS`` (complemented), the net that the three status
  bits' data gates share outside the reset tree
* the strobe of ``IRQ_ENABLE`` ORed with the AXI reset, and its complement,
  which the three enable bits share
* ``write_data[3]`` (complemented) and the reset of the AXI side's event
  flops (AXI reset or the core reset seen at the AXI side)
* the read decodes of words 2 and 3, which meet bit 0 of each register in the
  read mux
* the product of complemented read terms of bit 3 ahead of the response
  buffer's two registers, and the product of complemented enabled bits ahead
  of ``irq_q``
* the core and AXI resets, from nets of the synchronizers' trees that have
  no wire on a held layer

The synthesized netlist already holds both write strobes and both read
decodes as nets, so no strobe had to be decoded again. The change takes 15
gates and five flops, against the plan's estimate of 25 to 45 gates, and four
buffers for hold.

.. list-table:: Spares used (run r27)
   :header-rows: 1

   * - Function
     - Spare
     - Output wire
   * - ``event_prev[2]``, ``event_stretched[2]`` (core)
     - ``spare_x2y0b_flop_3``, ``spare_x2y0b_flop_2``
     - 1.9, 2.9 um
   * - ``events_at_axi[2]`` (AXI)
     - ``spare_x2y0b_flop_1``
     - 29.7 um
   * - ``irq_status[3]``, ``irq_enable[3]`` (AXI)
     - ``spare_x3y1a_flop_0``, ``spare_x3y1a_flop_1``
     - 35.9, 33.1 um
   * - Stretch and event terms
     - ``spare_x2y0b_nor2_0``, ``spare_x2y0b_aoi22_0``, ``spare_x2y0b_nor2_1``
     - 0.3 to 2.5 um
   * - Status bit with its clear
     - ``spare_x3y1a_or4_0``, ``_inv_0``, ``_nand2_0``, ``_aoi22_0``
     - 0.8 to 1.7 um
   * - Enable bit
     - ``spare_x3y1a_inv_1``, ``_nor2_0``, ``_ao22_0``
     - 1.2 to 2.0 um
   * - ``irq`` term
     - ``spare_x3y0a_oai22_0``, ``spare_x2y0b_inv_0``
     - 27.5, 23.8 um
   * - Read-back term
     - ``spare_x3y1a_oai22_0``, ``spare_x2y1_inv_1``, ``spare_x3y1a_nor2_1``
     - 1.2, 29.2, 7.3 um
   * - Hold delay of the crossing
     - ``spare_x2y0b_buf_0``, ``_buf_1``, ``spare_x2y1_buf_1``, ``_buf_0``
     - 0.4 to 28.4 um

By type the change used 5 flops, 4 NOR2, 4 inverters, 4 buffers, 2 AOI22, 2
OAI22, an OR4, a NAND2 and an AO22 from four clusters (x2y0b, x2y1, x3y0a and
x3y1a). Three of them are register file clusters (x3y0a and x2y0b also serve
the output stage), and x2y1 is a plain cluster beside them. The OR4's two
unused inputs stay on the tie net. The change script lists every spare with its distance from the
register it serves and the wire of its output (``eco_report.txt``).

The metal-only stage
====================

``make metal`` runs ``flow/eco_metal.tcl`` on the derivative's routed
database. The hand patch only lists pin moves. Before anything changes, the
script lists every net that it will touch with the layers of its wire, and it
stops if a net that must be routed again whole has wire on M6 or above. A net
that only gains a load keeps its wire, and the router adds the new branch from
a point of it. New nets and nets without upper wire are held to M2 to M5. After
the route the script compares every cell (none added, removed, moved or
resized, fill included) and every net's wire with the start, and fails if a
wire on a held layer changed.

.. list-table:: Nets (run r27)
   :header-rows: 1

   * - Kind
     - Count
   * - New nets, hold buffers' included
     - 19
   * - Nets that gain a load and keep their wire (the near-drop event, two
       reset tree nets, the strobes, ``write_data[3]``, both decodes, the
       event flops' reset, five scan chain nets at the spare flops' QN)
     - 15
   * - Nets routed again whole (four tie nets, the two products that feed a
       new gate in place of their old load)
     - 6
   * - Nets with other wiring, in all
     - 40, against a goal of at most 100

``scripts/net_changes.py`` compares the DEFs. The 40 nets differ on M2 (38
nets), M3 (37), M4 (25), M5 (15), V1 (40), V2 (37), V3 (25) and V4 (15), and
on no other layer. The near-drop event's net lies on M2 to M5 in this
placement, so its branch needed no care beyond the layer bound.

Timing
======

.. list-table:: Flow timing with extracted parasitics (run r27)
   :header-rows: 1

   * - Stage
     - Setup WNS, SS
     - Hold WNS, SS
     - Hold WNS, FF
   * - Derivative with spares
     - +40.0 ps
     - +26.4 ps
     - +8.8 ps
   * - After the edit
     - +40.0 ps
     - -51.5 ps
     - -42.2 ps
   * - After the fourth hold buffer
     - +40.0 ps
     - +26.4 ps
     - +8.8 ps

The only new miss was the ``core_clk`` to ``axi_clk`` crossing from
``event_stretched[2]`` (``spare_x2y0b_flop_2``) through one NOR2 to
``events_at_axi[2]`` (``spare_x2y0b_flop_1``). ``axi_clk`` is balanced 60 ps
after ``core_clk``, so a short path there misses hold, and this one missed by
42.2 ps at the fast corner, more than the plan's estimate of about 7 ps
before OCV. The existing crossing of event 0 carries four hold buffers for
the same reason. The stage added one spare buffer a round ahead of
``events_at_axi[2]`` while the fast corner's slack stayed under the 10 ps
margin: the misses were 52.2, 43.4, 33.8 and 7.3 ps against the margin, and
four buffers from two clusters met it. The worst paths of the revision are
those of the derivative. Sign-off's figures are in run r27.

Spares left
===========

Of the derivative's 657 spares (35 clusters, 88 flops), the change used 24
and 633 are left. The register file's nine clusters keep 31 of their 36
flops. The four clusters that the change drew on keep their XOR2, AND4 and
AO21 and every gate not listed above. The other 31 clusters, over the
traversal, the node test, the output stage and the plain grid, are untouched.
