r28: release run s20, the changed revision's own proof and views
================================================================

Own proof of the changed revision
---------------------------------

The project's own proof of the changed derivative (``make metal-equiv``)
ended undecided in run r27, with 421 registers of the reference left without
a partner. The five new registers keep their spare cells' names in the
layout (``spare_x2y0b_flop_1`` and so on), so the checker found no register
of the netlist for ``events_at_axi[2]``, ``irq_status[3]`` and the other
three, and with those unknown it related none of the rest either.

The layout edit now writes the spare flop that each new register took
(``build/eco/near_irq/layout/registers.tsv``, from the names that the hand
patch gives ``spare_take``), and ``scripts/pair_registers.py`` renames those
instances in the proof's copy of the netlist, in the form that the other
bits of the same register have there (``u_regs/irq_enable[3]`` takes the
form of ``irq_enable[0]``). The layout keeps the spare names, and its DEF is
unchanged (SHA-1 ``53d7759e...``).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - Before (run r27)
     - no answer (exit 2), 421 registers without a partner
     - 780 s, then stopped
   * - ``make metal-equiv``
     - equivalent (exit 0)
     - about 30 s
   * - ``make metal-equiv-bad`` (``irq_status[3]`` and ``irq_enable[3]``
       swapped in the list)
     - no answer (exit 2), which the target counts as the failure it must see
     - about 11 minutes

The swapped list does not give a difference trace, only no answer. Only a
pass counts, so the bad input fails either way, but the check does not show
where the swap is.

Release run s20
---------------

``make signoff SIGNOFF_ARGS=--release THREADS=8`` ran on a clean checkout of
commit 4a8fb30 with an empty HOME, in 13,951 s. It rebuilt the base from the RTL to GDS,
both functional changes on the routed base, the 900 MHz grade and the
derivative with its spares from the patched RTL to GDS, the near-drop change
on the derivative's routed database and the hand-off views of all five
layouts in 27 minutes, and then ran the project's own checks and the whole
sign-off of each configuration with the release bars. The routed DEFs are
byte for byte those signed off:

.. list-table::
   :header-rows: 1

   * - Revision
     - Routed DEF
     - Signed off in
   * - Base
     - SHA-256 ``c5c4af3b``
     - s4, s20
   * - Stack-full fallback
     - SHA-256 ``0744b9fa``
     - s5a, s20
   * - Both changes
     - SHA-256 ``ec68f390``
     - s6b, s20
   * - 900 MHz grade
     - SHA-256 ``4b58363f``
     - s9, s20
   * - Derivative with spares
     - SHA-1 ``73e343e5``
     - s16, s18, s20
   * - Near-drop change in metal
     - SHA-1 ``53d7759e``
     - s17, s19, s20

::

    SIGNOFF PASS pcu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pcu-eco_a: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS pcu-eco_b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS pcu_900: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS pcu_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pcu_compact-eco_c: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    make signoff exit 0 after 13951 s

The checkout lay in ``/var/cache``, where sign-off finds no locked files, so
each configuration's lock check compared nothing and counted as not
applicable. The locked files of
commit 4a8fb30 are those of the working checkout, and ``signoff run
CONFIG --only lock`` passed there on all six configurations. The next
release run should use a checkout beside the working one.

The checks that ``make signoff`` runs ahead of the per-revision parts
passed: the readiness measures, the bad-slot and moved-macro checks failing
as they must, the views check's bad inputs, the loop checks of the grade and
the derivative (40 runs each), the equivalence proofs of the grade's, the
derivative's and the changed revision's final netlists (all equivalent), the
changed revision's proof with the swapped list failing (no answer), the
derivative's bad floorplan and bad pin order failing, and the spare check on
the derivative and on the changed revision with its bad input failing. The
views check passed on all five layouts, 19 of 19 on the changed revision
(pins and outline equal to the derivative's, pin order the base's). On each
configuration the four-state reset, the scan shift through every chain, the
SLVT share and the floorplan check passed.

Figures against the runs that signed each revision off
------------------------------------------------------

Each configuration's record check compared the run with the rows that runs
s4, s6b, s9, s16 and s17 wrote to ``runs/signoff.csv`` and passed. Some of
the figures:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup slack (ps), s20 / recorded
     - Hold slack at FF (ps)
     - Power (mW)
     - Synthesized cells
   * - ``pcu`` (s4)
     - +59.1 / +59.1
     - +9.1 / +9.1
     - 63.48 / 63.48
     - 73,892 / 73,892
   * - ``pcu-eco_a`` (s5a)
     - +59.1 / +59.1
     - +9.1 / +9.1
     - 63.48 / 63.48
     - 72,221 / 72,221
   * - ``pcu-eco_b`` (s6b)
     - +59.1 / +59.1
     - +9.5 / +9.1
     - 63.50 / 63.50
     - 72,593 / 72,593
   * - ``pcu_900`` (s9)
     - +38.7 / +38.7
     - +9.4 / +9.4
     - 70.65 / 70.65
     - 74,004 / 74,004
   * - ``pcu_compact`` (s16)
     - +52.7 / +52.7
     - +8.8 / +8.8
     - 64.04 / 64.04
     - 72,593 / 72,593
   * - ``pcu_compact-eco_c`` (s17)
     - +52.7 / +52.7
     - +8.8 / +8.8
     - 64.04 / 64.04
     - 72,884 / 72,884

The hold figure that ``runs/signoff.csv`` holds for ``pcu-eco_b`` (+9.1 ps)
differs from run s6b's +9.5 ps, which run s20 repeats on the same DEF; the
record check passed within its tolerance.

The base's power by unit and by group, from run s20's power step, is in the
integration notes (section Power by unit).
