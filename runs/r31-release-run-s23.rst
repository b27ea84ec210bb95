r31: release run s23 of commit 406fc85, seven configurations
============================================================

``make signoff SIGNOFF_ARGS=--release`` ran on a clean checkout of commit
406fc85 in ``/work/rel14``, beside the working checkout, so that sign-off
found the locked files and applied its lock check to each configuration.
HOME was an empty folder and the machine ran nothing else.

First try
---------

The first invocation (``THREADS=8 SIGNOFF_JOBS=3 SIGNOFF_THREADS=5``, empty
HOME) rebuilt all seven layouts from the checkout in about 30 minutes, with
routed DEFs equal byte for byte to the signed-off ones, and passed the
project's checks. Its sign-off part started three runs at once, and the
kernel's out-of-memory killer stopped the runs of ``pcu-eco_a`` and
``pcu-eco_b`` (exit 137) with 41 of 47 GB in use: each run takes about
10 GB and 2.4 GB more for each thread. We stopped the invocation.

Second try
----------

``make signoff`` was invoked again in the same checkout, with another empty
HOME and ``SIGNOFF_JOBS=2 SIGNOFF_THREADS=4``. Every stage found its inputs
unchanged and kept the first try's layouts, and the project's checks and all
seven sign-off runs ran again. Peak memory stayed near 24 GB.

The second invocation ended with ``make signoff exit 0 after 11803 s``.
All seven configurations gave ``SIGNOFF PASS`` with the release bars, each
with its lock check applied and passed, and each record check passed
against ``runs/signoff.csv``:

::

    SIGNOFF PASS pcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pcu-eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pcu-eco_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pcu_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pcu_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pcu_compact-eco_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pcu_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each run took about 50 minutes at four threads. The routed DEFs are those
signed off:

.. list-table::
   :header-rows: 1

   * - Revision
     - Routed DEF
     - Setup / hold (FF), ps
     - Power, mW
   * - Base
     - SHA-256 ``c5c4af3b``
     - +59.1 / +9.1
     - 63.48
   * - Stack-full fallback
     - SHA-256 ``0744b9fa``
     - +59.1 / +9.1
     - 63.48
   * - Both changes
     - SHA-256 ``ec68f390``
     - +59.1 / +9.5
     - 63.51
   * - 900 MHz grade
     - SHA-256 ``4b58363f``
     - +38.7 / +9.4
     - 70.65
   * - Derivative with spares
     - SHA-1 ``73e343e5``
     - +52.7 / +8.8
     - 64.04
   * - Near-drop change in metal
     - SHA-1 ``53d7759e``
     - +52.7 / +8.8
     - 64.04
   * - Low-power revision
     - SHA-256 ``9a97bcc3``
     - +41.2 / +8.9
     - 38.10

The project's own checks passed in both invocations: the readiness
measures, the bad-slot and moved-macro checks failing as they must, the
views check on all seven layouts and its bad inputs, the loop checks of the
grade and the derivative, the equivalence proofs of the grade's, the
derivative's, the changed derivative's and the low-power revision's final
netlists (all equivalent), the changed revision's proof with the swapped
list failing, the derivative's bad floorplan, bad pin order and spare
checks, the top-level bench with the stack rules on the base and the
fallback, and on each configuration the four-state reset, the scan shift
through every chain, the SLVT share and the floorplan check. The low-power
power table's bad input failed as it must. The base's power table in the
integration notes now comes from this run's power step (``make power-units
POWER_RUN=s23``).

What was not checked: the second invocation reused the first one's layouts,
which it found with unchanged inputs, so the layouts were built once, in the
first invocation, from the clean checkout.
