r25: release runs s11 and s14, and the derivative's run s15 with the release bars
=================================================================================

Release run s11
---------------

``make signoff SIGNOFF_ARGS=--release THREADS=8`` ran on a clean checkout of
commit de66fef, with an empty HOME, in 8,738 s. That commit is release 1.1
with the derivative's locked limits and a corrected comment in the grade's
shift constraints, and it rebuilt the base, both functional changes and the
900 MHz grade with their hand-off views, ran the project's own checks and
the whole sign-off of each configuration with the release bars. Its routed
DEFs are byte for byte those of release 1.1 (``c5c4af3b...``,
``0744b9fa...``, ``ec68f390...``, ``4b58363f...``).

::

    SIGNOFF PASS pcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pcu-eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pcu-eco_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pcu_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
    make signoff exit 0 after 8738 s

The derivative's work then changed two scripts that the base and the grade
share, the scan restitch (commit b72bc3a) and the stage inputs of the
``Makefile``, which now also hash an included settings file. With those
changes the base was rebuilt from its clock tree stage on in its own build
folder, and the grade from synthesis in a scratch folder, both at 8 threads,
and their routed DEFs stayed ``c5c4af3b...`` and ``4b58363f...``.

The derivative with the release bars, run s15
---------------------------------------------

``signoff run signoff/pcu_compact.toml --release`` on the derivative's layout
of run s13 (DEF ``bb661e9e...``), with the configuration and records of
commit dbffd1e, ended in ``SIGNOFF PASS`` in 3,510 s, beside release run s14
on the other cores. Its record check compared the run with the rows that run
s13 wrote::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pcu_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release run s14
---------------

``make signoff SIGNOFF_ARGS=--release THREADS=8`` started on a clean
checkout of commit dbffd1e, with an empty HOME. It rebuilt the base from the
RTL to GDS, both functional changes on the routed base, the 900 MHz grade
and the derivative from the patched RTL to GDS, and the hand-off views of
all four layouts, in 36 minutes. The routed DEFs are byte for byte those
signed off:

.. list-table::
   :header-rows: 1

   * - Revision
     - Routed DEF, SHA-256 prefix
     - Signed off in
   * - Base
     - ``c5c4af3b``
     - s4, s11
   * - Stack-full fallback
     - ``0744b9fa``
     - s5a, s11
   * - Both changes
     - ``ec68f390``
     - s6b, s11
   * - 900 MHz grade
     - ``4b58363f``
     - s9, s11
   * - Derivative
     - ``bb661e9e``
     - s13, s15

The checks that ``make signoff`` runs ahead of the per-revision parts passed:
the readiness measures, the moved-macro and bad-slot checks failing as they
must, the bad-input runs of the views check, the loop checks of the grade and
the derivative on their sources (40 runs each), the equivalence proofs of
their final netlists (equivalent) and the derivative's bad floorplan and bad
pin order failing as they must. The per-revision parts then ran in turn. The own checks (four-state reset,
scan shift over whole chains, SLVT share and the floorplan check) passed on
the base, both changes and the grade, and the sign-off of each gave
``SIGNOFF PASS`` with the release bars::

    SIGNOFF PASS pcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pcu-eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pcu-eco_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pcu_900: 30 passed; not applicable: antenna, rebuilt, levels, faults

The derivative's part, its own checks and sign-off in the clean checkout,
was still running when this record was written, and its result is not
recorded here. Run s15 signed off the same derivative DEF with the release
bars, and run s13's own checks passed on it.

CI (``.ci/run``, empty HOME) passed on a clean checkout of dbffd1e in
1,476 s, while runs s14 and s15 used most of the other cores.
