r13: release run s6
===================

``make signoff SIGNOFF_ARGS=--release`` ran on a clean checkout of commit
2c27c84 at 8 threads, with an empty HOME, in 77 minutes. It rebuilt the
base from synthesis, applied both changes to its routed database, wrote the
views and hand-off views of the base and of the revision with both changes,
ran the project's own checks on each revision and the whole sign-off of
each configuration with the release bars. Each sign-off compared its
figures with ``runs/signoff.csv`` (the record of runs s4, s5a and s5b)::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pcu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pcu-eco_a: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS pcu-eco_b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    signoff: failed: pcu_eco_b:check-floorplan

The lock was not applicable in the clean checkout only, which has no locked
limits beside it. Every report has ``release`` set. The figures equal the
recorded ones: setup +59.1 ps and hold +9.1 ps in all three revisions,
81,507, 81,513 and 81,637 placed cells.

.. list-table:: The project's own checks in run s6
   :header-rows: 1

   * - Check
     - Base
     - Fallback
     - Both changes
   * - Four-state reset
     - pass
     - pass
     - pass
   * - Scan shift, longest chain
     - pass, 1,798
     - pass, 1,798
     - pass, 1,801
   * - SLVT share
     - 7.4%
     - 7.4%
     - 7.4%
   * - Floorplan check
     - pass
     - pass
     - fail: chain balance
   * - Readiness
     - pass (1,027 ps, 191 ps, 64.1%, 61.7%)
     - \-
     - \-
   * - Floorplan check on a moved macro (must fail)
     - fails as it must
     - \-
     - \-

The one miss is the floorplan check's chain balance on the revision with
both changes::

    chains on core_clk differ by 4 flops
    the longest chain has 1801 flops, where 1799 would do
    FAIL  scan chains: count, balance, one clock each, ends

The near-depth cull's layout stage put each of its six new flops into the
scan chain of the nearest register under the same clock gate, and three of
them went into chain 7 and two into chain 1. The base's rule keeps the
chains of one clock within one flop of each other. The stage must take the
shortest chain of the flop's clock port instead.

The fix and run s6b
-------------------

The layout stage now traces the chains and puts each new flop into the
shortest chain of its clock port (commit 496687c). The stack-full fallback,
which adds no flop, came out byte for byte as in run s6. The near-depth
cull's revision was rebuilt at 8 threads (136 cells added, 7 removed, 31
resized, 10 moved), and the project's own checks pass on it: four-state
reset, scan shift through eight chains (core-clock chains of 1,798 and
1,799 flops), SLVT 7.4% and the floorplan check against the base with no
failure. ``signoff run signoff/pcu_eco_b.toml --release`` on it (run s6b)
ended::

    PASS  drc          3 of 3 items passed, 1342 s
    PASS  mutants      2 of 2 items passed, 1403 s
    SIGNOFF PASS pcu-eco_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures matched the record of run s5b (setup +59.1 ps, hold +9.5 ps,
81,642 placed cells), and ``signoff/pending`` is empty again. Run s6b ran on
the working tree at commit 496687c rather than on a clean checkout, and the
base and the fallback were not signed off again after the fix, since their
layouts are unchanged.

Release run s7
--------------

``make signoff SIGNOFF_ARGS=--release`` ran again on a clean checkout of
commit 79e3016, whose build inputs are those of 496687c, at 8 threads with
an empty HOME, in 76 minutes. Every own check passed on all three revisions
(floorplan check ``0 failed`` on each, the moved-macro check failing as it
must), and each configuration ended in ``SIGNOFF PASS`` with the release
bars and the record::

    SIGNOFF PASS pcu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pcu-eco_a: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS pcu-eco_b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    make signoff exit 0 after 4542 s

Setup +59.1 ps in all three, hold +9.1, +9.1 and +9.5 ps, and 81,507,
81,513 and 81,642 placed cells, as in runs s4, s5a and s6b.
