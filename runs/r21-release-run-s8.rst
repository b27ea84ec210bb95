r21: release run s8 for release 1.0.1
=====================================

``make signoff SIGNOFF_ARGS=--release THREADS=8`` ran on a clean checkout of
commit 7369043, with an empty HOME and only the machine's installed tools, in
5,844 s (97 minutes). It rebuilt the base from the RTL to GDS, both functional changes on
the routed base, the hand-off views of the base and of the revision with both
changes, and ran the project's own checks and the whole sign-off of each
configuration with the release bars.

The three routed DEFs are byte for byte those of release 1.0 (SHA-256
``c5c4af3b...`` for the base, ``0744b9fa...`` for the stack-full fallback and
``ec68f390...`` for both changes), so no item of this release moved a
layout, and no figure moved: the ``record`` check passed on each
configuration against ``runs/signoff.csv`` without ``--record``.

::

    SIGNOFF PASS pcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pcu-eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pcu-eco_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    make signoff exit 0 after 5844 s

.. list-table:: Release run s8 by configuration
   :header-rows: 1

   * - Figure
     - Base (``pcu``)
     - Stack-full fallback (``pcu-eco_a``)
     - Both changes (``pcu-eco_b``)
   * - Setup, SS
     - +59.1 ps
     - +59.1 ps
     - +59.1 ps
   * - Hold, FF
     - +9.1 ps
     - +9.1 ps
     - +9.5 ps
   * - Mutants caught (all modules)
     - 28 of 30 (survivors 18, 23)
     - 28 of 30 (18, 23)
     - 28 of 30 (18, 23)
   * - Synthesized cells (reference)
     - 73,892
     - 72,221
     - 72,593
   * - Setup endpoints under 200 ps
     - 1,331
     - 1,343
     - 1,348

The project's own checks passed on all three revisions: four-state reset,
scan shift over whole chains (3,598 to 4,275 bits a chain, no mismatch),
SLVT share 7.4%, the floorplan check (0 failed), the readiness measures,
the moved-macro check failing as it must, the hand-off views check on both
revisions (17 and 18 items), and the two bad-input runs of the views check
(a wrong pin edge and slow numbers in the fast view; the working
constraints, which fail to read without the helper).

Not run here: ``make formal`` and ``make formal-mutants``, which run outside
``make signoff`` (runs r14 and r15 give their results), and CI, which ran
separately on a clean checkout of the final commit (see the README).
