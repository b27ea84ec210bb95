r07: sign-off run s3, signed off
================================

Whole sign-off of the base layout with ``make signoff SIGNOFF_ARGS=--record``
on commit 89f1556 (RTL frozen at 310279b, flow at 7ed8067), after the
newer chunk's root was given the next pop and the scan enable tree's slew was
repaired. The flow rebuilt from synthesis, the project's own checks passed on
the final DEF (four-state reset, scan shift through eight chains, SLVT 6.7%,
floorplan check with no failure), and the command ended::

    PASS  ir           2 of 2 items passed, 1152 s
    PASS  rtl          7 of 7 items passed, 1311 s
    PASS  drc          3 of 3 items passed, 1405 s
    PASS  mutants      2 of 2 items passed, 1436 s
    SIGNOFF PASS pcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run s1
     - Run s3
   * - Setup slack, slow corner
     - +44.1 ps
     - +43.9 ps
   * - Hold slack, fast corner
     - +6.0 ps
     - +7.4 ps
   * - Static drop, VDD and VSS
     - 3.69%, 5.43%
     - 1.28%, 1.39%
   * - Cells after synthesis, placed
     - 71,981, 81,870
     - 73,892, 82,865
   * - Clock skew, latency (slow)
     - 38 ps, 275 ps
     - 32 ps, 246 ps
   * - Power (workload)
     - 67.4 mW
     - 67.8 mW
   * - Node and Gaussian interval
     - 3.000 (inside chunks), 11.000
     - 3.000 across two boundaries, 11.000

The run wrote its figures to ``runs/signoff.csv``, so the record check had
nothing to compare this time and was not applicable; later runs are held to
those figures within 2%. The ``rtl`` check rests 569 of 42,671 compare
points on 20,000 random cycles, and DRC ran on 124 of the die's 620 windows.
