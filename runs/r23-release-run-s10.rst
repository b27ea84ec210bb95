r23: release run s10 for release 1.1
====================================

``make signoff SIGNOFF_ARGS=--release THREADS=8`` ran on a clean checkout of
commit db14c86, with an empty HOME and only the machine's installed tools, in
7,676 s (128 minutes). It rebuilt the base from the RTL to GDS, both
functional changes on the routed base, the 900 MHz grade from the patched RTL
to GDS, the hand-off views of the base, of the revision with both changes and
of the grade, and ran the project's own checks and the whole sign-off of each
configuration with the release bars.

The routed DEFs of the base and of both changes are byte for byte those of
release 1.0.1 (SHA-256 ``c5c4af3b...``, ``0744b9fa...``, ``ec68f390...``), and
the grade's is that of run s9 (``4b58363f...``). The ``record`` check passed
on every configuration against ``runs/signoff.csv``.

::

    SIGNOFF PASS pcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pcu-eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pcu-eco_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pcu_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
    make signoff exit 0 after 7676 s

The project's own checks passed on all four revisions: four-state reset
(RTL, synthesized and final netlists), scan shift over whole chains (3,598 to
4,275 bits a chain), SLVT share (7.4% on the 800 MHz revisions, 16.7% on the
grade), the floorplan check (0 failed on each, the grade against the base's
pins, macros, blockages and straps), the readiness measures, the moved-macro
check failing as it must, the bad slot failing the grade's floorplan check,
the grade's loop check on its sources (40 runs passed), the equivalence proof
of the grade's final netlist (equivalent), the views check on the three
hand-off folders (17, 18 and 18 items, the ECO revision and the grade held to
the base's pins and outline) and the two bad-input runs of the views check.

Not run here: ``make formal`` and ``make formal-mutants``, which run outside
``make signoff``, and ``make grade-loop-bad``, which joined CI after this
commit. CI (``.ci/run``, empty HOME) passed on a clean checkout of 1a3f033,
which adds it, in 1,186 s while this run was in its sign-off stage on the
other cores (906 s alone on db14c86).
