r27: the near-drop interrupt in metal alone, sign-off runs s17, s18 and s19
===========================================================================

The near-drop interrupt (``eco/near_irq``) was made on the derivative's
routed layout of run r26 by ``make metal`` (``flow/eco_metal.tcl`` with the
hand patch ``eco/near_irq/netlist.tcl``), in ``build/eco/near_irq/layout``.
The stage gave the same routed DEF at 4 and at 8 threads (SHA-1
``53d7759e...``) and took 70 s, with GDS 25 s and the views 50 s.

First trials
------------

The script was first tried on a copy of the release 1.2 derivative with four
hand-placed test clusters, which showed two faults before the real layout
existed. A hook runs inside a procedure, so the hand patch's own procedures
could not see its variables, and they now take them as arguments. And with no
bound on the new wires, the new branch of ``write_data[3]`` went up to M6,
which the script's check after routing caught:

::

    ECO failed: u_regs/_1150_ changed on a held layer

The change's nets are since held to M2 to M5, and a tree net that has wire on
a held layer is never chosen as a tap. On the derivative with spares the
first run then found a dont_touch tie net in the way (ODB-0373), so a pin move
now lifts the flags of the spare and of the tie net for the move alone.

The change
----------

::

    edit     fast hold  WNS    -42.2 ps  TNS      -42.2 ps
    hold round 1: spare_x2y0b_flop_1 misses by 52.2 ps, spare_x2y0b_buf_0 ahead of it
    hold round 2: spare_x2y0b_flop_1 misses by 43.4 ps, spare_x2y0b_buf_1 ahead of it
    hold round 3: spare_x2y0b_flop_1 misses by 33.8 ps, spare_x2y1_buf_1 ahead of it
    hold round 4: spare_x2y0b_flop_1 misses by 7.3 ps, spare_x2y1_buf_0 ahead of it
    hold4    fast hold  WNS      8.8 ps  TNS        0.0 ps
    cells: none added, removed, moved or resized
    nets with new wiring: 40

The edit took 24 spares (five flops, 15 gates, four buffers) from four
clusters, and routed 40 nets: 19 new, 15 that kept their wire and gained a
branch, and six routed again whole. The only miss was the new ``core_clk`` to
``axi_clk`` crossing into ``events_at_axi[2]``, which four spare buffers
closed. The change note gives the spares, the nets and the layers.

Sign-off
--------

Run s17 (``signoff run signoff/pcu_compact_eco_c.toml --record``) gave
``SIGNOFF PASS``:

::

    PASS  frozen       15 of 15 items passed, 348 s
    PASS  equiv        6 of 6 items passed, 1556 s
    SIGNOFF PASS pcu_compact-eco_c: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its frozen check found 0 changes to the base layers (cells and fill), ports,
pins, pin order, outline and clock tree, and on each of V5 to V9 and M6 to M9.
The goals read 0 cells added, removed, moved and resized and 40 nets rerouted
(at most 100). The equivalence check proved all 13,742 registers' next states
and 236 outputs equal to the synthesized RTL with the three patches (72,884
cells), with the five spare flops paired with the new registers.

.. list-table:: The derivative and the changed revision in sign-off
   :header-rows: 1

   * - Figure
     - Derivative (run s16)
     - Changed revision (run s17)
   * - Setup WNS, SS
     - +52.7 ps
     - +52.7 ps
   * - Hold WNS, FF (SS)
     - +8.8 ps (+26.2 ps)
     - +8.8 ps (+26.2 ps)
   * - Drop VDD / VSS
     - 1.46% / 1.53%
     - 1.46% / 1.53%
   * - Power at SS, workload
     - 64.04 mW
     - 64.04 mW
   * - Wire length
     - 641,997 um
     - 642,418 um
   * - Mutants caught (all, control)
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The derivative's release-bar run s18 (``--release``) gave ``SIGNOFF PASS``
(29 passed). The changed revision's release-bar run s19 (``--release``)
gave ``SIGNOFF PASS`` with its figures equal to run s17's record:

::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pcu_compact-eco_c: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks
----------

On both revisions, after the derivative's folder was rebuilt to the same DEF:
scan shift over whole chains (8 chains, 3,621 to 4,289 bits compared each),
four-state reset (8 control outputs known on the RTL, the synthesized and the
final netlists; for the changed revision the RTL run is its own and the
synthesized one is the derivative's), SLVT share 10.2%, and the floorplan
check (0 failed) all passed. The spare check on the changed revision (``make
metal-spares``) passed, with the 24 used spares exempt from the tie rule and
counted by cluster (x2y0b 9, x3y1a 11, x2y1 3, x3y0a 1).

Misses and what was not run
---------------------------

* The project's own equivalence proof of the changed revision's final
  netlist (``make metal-equiv``) ended undecided (exit 2): the checker paired
  no register with the five new ones, whose instances keep their spare names,
  and reported 421 registers without a partner. Sign-off's own equivalence
  check proved the same netlist equal. The own proof stays a listed miss.
* Sign-off's draw of mutants put none on the lines that the change's RTL
  patch touches. The bench patch was seen to fail on three hand-made faults
  of those lines (bit 3 not cleared by a write of 1, ``irq`` without bit 3,
  and a clear winning over an event in the same cycle). A draw with another
  seed (``signoff run signoff/pcu_compact_eco_c.toml --only mutants --seed 7``)
  also put none on the new lines, and it caught only 20 of 30 mutants over
  all modules (at least 26 needed) and 19 of 20 in control logic. Its
  survivors lie in the fill, the multiply-add units, the reciprocal unit, the
  node test and the response buffer's skid register, lines that no change
  touched, so the default draw's 28 of 30 overstates the bench's strength
  there. They are listed in the draw's ``mutants.csv`` and have no better
  test yet.
* A checkout of this state passed CI in 2,748 s while two sign-off runs used
  most of the cores; CI now also builds the base to its routed DEF and the
  derivative to placement for the spare check's bad input.
