r12: the two functional changes, sign-off runs s5a and s5b
==========================================================

Both changes were applied as scripted stages on the frozen base of run s4
(``make eco-a`` and ``make eco-b`` at commit a4b59cf, 8 threads), and each
revision went through the whole sign-off with its own configuration, the
same limits, a frozen table against the revision before it and goals on
cells added and moved. The runs were recorded (``--record``) into
``runs/signoff.csv`` at commit 2c27c84.

A first start of both runs stopped at once in ``power`` and ``ir``, because
the configurations named the workload run without the patched copy's case
folder, which every run of a patched copy carries::

    ERROR power        0 of 1 items passed, 212 s
        error run: power.workload is plusargs, or one of the bench's runs: test=workload,case_dir=cases, ...

The workload is now named by its plusargs (commit 8eb178b), and both runs
ended in ``SIGNOFF PASS``::

    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS pcu-eco_a: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS pcu-eco_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - s4 (base)
     - s5a (fallback)
     - s5b (both changes)
   * - Cells added, removed, resized, moved
     - \-
     - 6, 0, 0, 0
     - 131, 7, 31, 11
   * - Nets routed again
     - \-
     - 16
     - 351
   * - Placed cells
     - 81,507
     - 81,513
     - 81,637
   * - Setup slack, func, slow corner
     - +59.1 ps
     - +59.1 ps
     - +59.1 ps
   * - Hold slack, func, fast corner
     - +9.1 ps
     - +9.1 ps
     - +9.1 ps
   * - Setup slack, shift, slow corner
     - +1,143 ps
     - +1,143 ps
     - +1,145 ps
   * - Static drop, worst rail
     - 9.38 mV (1.49%)
     - 9.38 mV (1.49%)
     - 9.38 mV (1.49%)
   * - Power (workload, slow corner)
     - 63.5 mW
     - 63.5 mW
     - 63.5 mW
   * - Register clock skew, port registers from the mean
     - 30.5 ps, 10.0 ps
     - 30.5 ps, 10.0 ps
     - 30.7 ps, 14.7 ps
   * - Mutants caught (all, control)
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
     - 26 of 30, 20 of 20
   * - Node and Gaussian interval (cycles)
     - 3.000, 11.000
     - 3.000, 11.000
     - 3.000, 11.000

The fallback's six gates sit on paths with slack to spare, so no figure of
the base moved. The cull's compare and output logic leave the worst paths
where they were; the splat port's setup margin in the views falls from
304 ps to 225 ps at ``splat_ready`` and from 348 ps to 294 ps at the splat
outputs, inside the budgets. The cull's run lost one mutant to a survivor
in the Gaussian fetch's context-busy compare, which the base's bench
catches; its patched bench drops Gaussians in some runs, and no test was
added for it. The equivalence of each final netlist with its resynthesized
patched RTL is proved (``equiv``), and the ``rtl`` check passes with 561 and
583 points on random cycles. The scan shift simulation passes on both final
DEFs, and the chains with new flops are one (chain 0), two (chain 1) and
three (chain 7) longer. The fallback cannot act on a legal chunk (review row
V11), so its gates are not exercised at the ports.
