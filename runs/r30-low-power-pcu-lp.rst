r30: the low-power revision, passes 1 to 5 and sign-off runs s21 and s22
========================================================================

The low-power revision (level ``pcu_lp``) is the copy with both changes plus
the patch ``eco/macro_gates``: one ``ICGx8DC`` gate on each SRAM macro's
clock, enabled by the bank's ``node_ce`` or ``gauss_ce``, with ``scan_en`` on
its test enable. It was synthesized at 1.25 ns with the base's script
(72,763 cells) and laid out in the base's slot with the base's slot scripts
(outline, keep-out, macros, straps, pins from the base's routed DEF), with
``axi_clk`` balanced 60 ps after ``core_clk`` as in the grade and the
derivative, and port buffers put back after global placement. Each pass ran
``make lp-final`` (8 threads) from synthesis, in about 3 minutes. The base's
routed DEF stayed ``c5c4af3b...`` after every change to the tree scripts
that all revisions use. The locked bench, cases and model ran unchanged on the revision's
RTL (16 of 16 items, 27,843 cycles, node interval 3, Gaussian interval 11).

Macro clocks
------------

The tree step takes each gate's clock pin off the clock net with the macro
clock pins and, once the tree is built, hangs the gate beside its macro's
pin where the base puts a ``BUFx12f``. The passes differ only in which net
the gate hangs on. Arrivals are the flow's final clock report (extracted
parasitics), offsets from ``core_clk``'s mean register arrival; hold buffers
are the census of the routed layout (``make hold-census``).

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Pass
     - Macros from the mean, SS
     - Macros from the mean, FF
     - Hold buffers on SRAM inputs
     - All hold buffers
     - Note
   * - Base (run s4's DEF, this rebuild)
     - -24.1 to +45.4 ps
     - -14.3 to +35.3 ps
     - 199
     - 2,110
     - buffers, 1,551 on shadow-to-active paths
   * - 1: two levels above the nearest register's leaf, as the base
     - -23.3 to +42.3 ps
     - -14.1 to +48.2 ps
     - 304
     - 910
     - Gaussian macros of the north row +33 to +42 ps at SS
   * - 2: as 1, a gate over +30 ps in the tree step's estimate one level up
     - -16.6 to +33.3 ps
     - -11.4 to +48.9 ps
     - 336
     - 1,061
     - the level above was a repair buffer worth about 9 ps
   * - 3: as 1, gates over +10 ps moved up in up to three rounds
     - -50.4 to +1.7 ps
     - -17.2 to +16.4 ps
     - 108
     - 1,257
     - gates on the trunk slowed the fill's input leaves: 582 hold buffers on fill ports
   * - 4: the net two levels up whose driver lies nearest the pin
     - -23.7 to +43.4 ps
     - -14.5 to +43.6 ps
     - 292
     - 870
     - signed off
   * - 5: as 4, one gate a net
     - -32.6 to +60.6 ps
     - -20.4 to +64.0 ps
     - 645
     - 1,314
     - the nets left lie farther away

Pass 1 put the four Gaussian macros of the north row 33 to 42 ps after the
mean at SS. The capture path of bank 3's Gaussian macro in pass 4 shows why:
the net that feeds its gate carries three long wires to the north row
(53 fF), and the gate's clock pin sees a slew of 135 ps, so the wire takes
38 ps and the gate 40 ps::

    1392.2 ^ clkbuf_5_9_0_core_clk/A (BUFx12f_ASAP7_75t_L)
    1422.9 ^ clkbuf_5_9_0_core_clk/Y (BUFx12f_ASAP7_75t_L)      53.2 fF
    1460.6 ^ u_bank[3].u_bank/u_gauss_lo_clock_gate/u_cell/CLK   slew 134.8 ps
    1500.3 ^ u_bank[3].u_bank/u_gauss_lo_clock_gate/u_cell/GCLK
    1502.2 ^ u_bank[3].u_bank/u_gauss_lo/u_macro/clk

Moving the far gates up the tree (passes 2 and 3) either gained little,
where the level above was a repair buffer on a long wire, or hung them on
trunk nets, whose extra load delayed the fill's input registers and cost
hundreds of hold buffers on the fill ports. Taking a different net for each
gate (pass 5) sent some gates to nets farther away. Pass 4 keeps the base's
rule and only picks, among the nets two levels above a leaf, the one whose
driver lies nearest the pin. It brought bank 0's Gaussian macro from +33 to
+8 ps and left banks 1 to 3 at +38 to +43 ps, close to the base's +42 to
+45 ps on the same macros. Pass 4 is the signed-off layout (DEF SHA-256
``9a97bcc3...``, commit f172915).

The macros' window of 35 ps before to 30 ps after the mean at SS, which an
early base layout met (run r04), is missed by three macros by up to 13.4 ps,
as the signed-off base misses it by up to 15.4 ps on the same three. The
SRAM inputs carry 292 hold buffers against the base's 199, 101 of them in
front of bank 2's Gaussian macro of the north row. Hold at FF is met in both
modes, and the worst hold path of the block is such an SRAM input
(``u_fill/node_wdata[86]`` to bank 2's node macro, +8.9 ps).

Sign-off runs s21 and s22
-------------------------

Run s21 (``signoff run signoff/pcu_lp.toml``, commit f172915's files) passed
every check but ``record``, which had no rows for the revision yet::

    SIGNOFF FAIL pcu_lp (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Run s22 (``signoff run signoff/pcu_lp.toml --record``) on the same DEF,
rebuilt from the committed files at commit 2d781e7, wrote the revision's rows
to ``runs/signoff.csv``:

::

    SIGNOFF PASS pcu_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    ir drop/VDD | 1.0779 % (at most 3), 6.79 mV
    ir drop/VSS | 1.0914 % (at most 3), 6.88 mV
    PASS  goals        6 of 6 items passed
    slack hold/func/FF | 0.008924 ns, u_fill/node_wdata[86]$_DFF_P_/QN to u_bank[2].u_bank/u_node/u_macro/wd_in[86]
    PASS  mutants      2 of 2 items passed
    figures: ... bench_cycles=27843 ... power_mw=38.102 ... setup_slack_ns=0.041156 hold_slack_ns=0.008924

The project's own checks passed on the final layout: four-state reset (RTL,
synthesized, placed; 8 control outputs known for 33 cycles after both
resets), scan shift through all eight chains (5,397 shift cycles), SLVT
7.4%, the floorplan check against the base's slot (die, every macro, every
pin, the 15 blockages and all 510 M8 and M9 straps as the base has them),
and the equivalence proof of the final netlist against the revision's RTL
(``make lp-equiv-final``, equivalent, with the twelve macros as boxes). The
views check passed 18 of 18 on ``build/handoff/lp``, with pins and outline
equal to the base's abstract.

The default mutant draw caught 28 of 30 (93.3%) over all modules and 20 of
20 in control logic. The two survivors are the known ones (the queue-tag
address bit, proved equivalent in run r15, and the sixth multiply-add unit's
NaN test). The draw put one mutant on a macro gate, the node gate's enable
of bank 3 inverted, and the bench caught it. An enable stuck at one would
change no output: it gives the ungated macro of the revision with both
changes, whose bench passes unchanged (CI runs it). That is an argument, not
a proof, and no such mutant was drawn.

Power
-----

The workload draws 38.10 mW at SS, under the goal of 40 mW and 0.70 mW
under the estimate of 38.8 mW. The table script (``make power-units-lp``)
splits it, and its sums match the power check's groups within 0.01 mW once
the per-macro figures (14.40 mW) join the macros:

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Base (run s23)
     - Revision (run s22)
     - Estimate
   * - Macros: per-macro figures
     - 14.40
     - 14.40
     - 14.40
   * - Macros: models (clock pin, other pins, leakage)
     - 27.44 (25.82, 0.07, 1.55)
     - 2.69 (1.11, 0.03, 1.55)
     - 2.73 (1.11, 0.08, 1.55)
   * - Registers
     - 8.41
     - 8.33
     - 8.41
   * - Clock tree
     - 3.95
     - 3.47
     - 3.95 and 0.01 for the gates
   * - Combinational
     - 9.28
     - 9.22
     - 9.28
   * - Total
     - 63.48
     - 38.10
     - 38.8

The macros land on the estimate: the enables are high in 5.52% (node) and
3.68% (Gaussian) of the workload's cycles, 1,536 and 1,024 edges, and the
gated clock pins draw 1.11 mW. The 0.70 mW below the estimate lies in the
clock tree (0.47 mW) and in registers and combinational logic (0.14 mW).
Read row by row against the base's instance table of release run s23, the
clock tree's share splits into the base's twelve macro clock buffers
(0.146 mW, each toggling on every edge into a macro pin), which the gates
replace at 0.019 mW for all twelve, and a tree of 76 fewer cells (748
against 824: 11 fewer ``core_clk`` buffers, 11 fewer ``axi_clk`` buffers
and 42 fewer below the design's own clock gates, the twelve macro buffers
among them), which the revision's placement gave. The balance buffers of
``axi_clk`` add 0.014 mW.

What was not checked
--------------------

* The macros' arrival window (35 ps before to 30 ps after the mean at SS)
  is missed on three north-row Gaussian macros, as in the base; the SRAM
  inputs carry 292 hold buffers against the base's 199.
* The power and drop figures rest on the fakeram models and the per-macro
  figures of the specification, so they are estimates.
* ``make formal`` was not run on the revision; its traversal is the
  stack-full fallback's, which run r14 proved.
