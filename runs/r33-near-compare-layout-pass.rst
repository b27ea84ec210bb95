r33: the ordered near-depth compare, one layout pass per revision, and sign-off runs s24 to s30
===============================================================================================

The near-depth cull of every revision that carries it dropped each depth
that was zero or had its sign set, whatever ``NEAR`` held. The RTL patch now
drops exactly when w < ``NEAR`` in an ordered FP32 compare (subnormals read
as zero of their sign, nothing dropped on a NaN), so the five revisions with
the cull were laid out once more. In the same pass the sign-off
configurations list only the sign pipeline of the reciprocal and square-root
unit and its ``result[31]`` as retimed, where they listed the whole unit.

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Revision
     - How it was made
     - Result of the flow
   * - ``pcu-eco_b``
     - the hand-made cone on the routed stack-full fallback, as before
     - 144 cells added (limit 150), setup +32.6 ps and hold +6.3 ps in the
       edit's own timing
   * - ``pcu_900``
     - the grade's flow on the mended copy
     - setup +33.2 ps, hold +8.8 ps in the flow's final timing
   * - ``pcu_compact``
     - the derivative's flow on the mended copy
     - setup +38.8 ps, hold +4.1 ps, worst slew 283 ps
   * - ``pcu_compact-eco_c``
     - the derivative's flow on the copy with the interrupt (new)
     - setup +39.1 ps, hold +9.2 ps, worst slew 280 ps
   * - ``pcu_lp``
     - the revision's flow on the mended copy
     - setup +29.3 ps, hold +10.6 ps, worst slew 211 ps

The base and the stack-full fallback kept their routed DEFs (SHA-256
``c5c4af3b`` and ``0744b9fa``): the base was rebuilt after every change to
the shared hooks and came out the same file.

The cone
--------

The first try of the hand-made cone built the strict and the non-strict
compare side by side and added 167 cells, over the limit of 150. Three
changes brought it to 144. A NaN has the greatest magnitude, so the
magnitude compare alone keeps a positive NaN depth and needs the NaN tests
only in the terms that drop. The lowest block of the carry chain starts
from ``NEAR``'s sign bit, which lies beside the compare, so one chain gives
> where ``NEAR`` is negative and >= otherwise. The depth's NaN and sign tests
sit beside the depth register. On the way, a chain started from the depth's
sign put that test's long wire ahead of the chain (setup +7.2 ps, 148 cells),
the sign test on the true depth bits beside the compare reached exactly 150
cells, and the drop terms left to placement drifted toward the depth
register (setup +17.3 ps, 147 cells), so they sit beside the compare.

The derivative with the near-drop interrupt
-------------------------------------------

The metal-only edit of record r27 stopped on the new derivative: it finds
the strobe of ``IRQ_STATUS`` as a NAND2 in the synthesized netlist, which
is now part of an ``OA332x1``. Since the derivative's base layers are made
again anyway, the revision is laid out from the RTL with all three patches
by the derivative's flow, in the derivative's outline, pins and pin order
(``make irq``). The metal-only stage stays in the tree and runs at release
1.4.

Slew after fill
---------------

The first builds of the derivative, the interrupt revision and the
low-power revision ended with slew over the library's 320 ps in the final
extraction: 327.6 ps, 338.5 ps and 366.8 ps, on the register file's fan-out
trees and, in the low-power revision, on one inverter of the scan enable
tree. The routed repair saw no pin over a limit, also with every net
extracted exactly and with 3% of capacitance counted for fill. These
revisions now repair to 300 ps (``FLOW_MAX_SLEW``), which left the
derivative at 283 ps. The low-power revision then had 465 ps on the scan
enable tree's inverter, which the tree step keeps from later repair; with
70% of the limit kept in hand on that tree (753 to 1,121 buffers and
inverters) its worst slew is 211 ps, and it has 84,660 cells against
79,581 before.

scan_en in the shift mode
-------------------------

A trial with ``scan_en`` timed as a shift-mode input (4.0 ns budget,
minimum 0) in place of the case analysis failed the base's hold by 28.0 ps
at FF and 34.9 ps at SS at ``u_out/splat_data[53]/SE``, which hangs on the
port net ahead of the scan enable tree, and the electrical check found no
buffer on the port. Both need a change of the frozen base's layout, so
``scan_en`` stays static in each mode and untimed, and the README lists it.
The trial run was stopped after its timing checks.

Sign-off runs
-------------

Sign-off ran with ``--record`` on each revision whose layout changed, four
threads each, two or three at a time.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Verdict
     - Setup, SS
     - Hold, FF
     - Cells placed
     - rtl check, points on random cycles
   * - s24
     - ``pcu``, ``--only rtl``
     - rtl passed (partial run)
     - \-
     - \-
     - \-
     - 577 of 42,671
   * - s25
     - ``pcu-eco_a``, ``--only rtl``
     - rtl passed (partial run)
     - \-
     - \-
     - \-
     - 584 of 42,671
   * - s26
     - ``pcu-eco_b``
     - ``SIGNOFF PASS``
     - +48.7 ps
     - +4.9 ps
     - 81,650
     - 585 of 42,677
   * - s27
     - ``pcu_900``
     - ``SIGNOFF PASS``
     - +43.1 ps
     - +8.5 ps
     - 80,812
     - 556 of 42,689
   * - s28
     - ``pcu_compact``
     - ``SIGNOFF PASS``
     - +50.0 ps
     - +4.3 ps
     - 79,784
     - 565 of 42,718
   * - s29
     - ``pcu_compact-eco_c``
     - ``SIGNOFF PASS``
     - +57.5 ps
     - +8.5 ps
     - 81,013
     - 553 of 42,735
   * - s30
     - ``pcu_lp``
     - ``SIGNOFF PASS``
     - +38.2 ps
     - +10.5 ps
     - 84,668
     - 565 of 42,701

The first try of run s29 was stopped by the out-of-memory killer at 47.7
GB, while three sign-off runs, the project's own checks and a rebuild of
the grade ran at once; it was started again alone beside two runs.

Not checked
-----------

The base and the stack-full fallback had no full sign-off run at this
commit (see the README's open items). The hand-off views check ran on all
six view sets of the present layouts and passed.
