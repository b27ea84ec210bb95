Runs
====

Each row is a run that decided something. The record beside it gives the
paths or report lines, the diagnosis and the change that followed. Slack is
at the slow corner with 5% OCV and 40 ps of setup uncertainty unless the row
says otherwise; hold is at the fast corner. A dash means the stage did not
produce the figure.

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 9 9 9 9 8 14

   * - Run
     - Stage reached
     - Commit
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
   * - `r01 <r01-unit-trials.rst>`_
     - Unit synthesis
     - e2e7ccb
     - +3 to +6 (100 ps held back)
     - 0
     - \-
     - \-
     - \-
     - proj 39,770 cells at 6 units
   * - `r02 <r02-first-synthesis.rst>`_
     - Whole-block synthesis
     - 1ad314d
     - -340 (ideal wires)
     - \-
     - \-
     - \-
     - \-
     - 79,036 cells at 8 units
   * - `r03 <r03-first-placement.rst>`_
     - Detailed placement
     - a5d2d5e
     - +13.1 (ideal clocks)
     - 0
     - \-
     - \-
     - \-
     - 76,385 cells, 11,532 um2
   * - `r04 <r04-back-end.rst>`_
     - Final design, routed and extracted
     - fce738d
     - +33.6
     - 0
     - +6.7
     - 0
     - 0
     - 81,870 cells, 12,158 um2
   * - `r05 <r05-signoff-s1.rst>`_
     - Whole sign-off (s1), failed on IR drop, RTL registers, structure and record
     - fce738d
     - +44.1
     - 0
     - +6.0
     - \-
     - pass on 124 of 620 windows
     - 12,158 um2 of cells in a 56,573 um2 core
   * - `r06 <r06-grid-and-signoff-s2.rst>`_
     - Whole sign-off (s2), failed on the scan enable tree's slew
     - ea7062f
     - +37.4
     - 0
     - +7.4
     - 0
     - pass on 124 of 620 windows
     - 12,114 um2 of cells
   * - `r07 <r07-signoff-s3.rst>`_
     - Whole sign-off (s3), SIGNOFF PASS
     - 89f1556
     - +43.9
     - 0
     - +7.4
     - 0
     - pass on 124 of 620 windows
     - 82,865 cells, 12,264 um2
   * - `r08 <r08-fixed-outline-and-readiness.rst>`_
     - Fixed outline, readiness measures on the routed base of s3
     - dcc39bb
     - +29.9 (flow's final report)
     - 0
     - +10.2
     - 0
     - 0
     - floorplan DEF identical to s3's
   * - `r10 <r10-root-push-and-clear-delay.rst>`_
     - Testbench: root-push sweep, clear delay of sticky bits
     - 05b2470
     - \-
     - \-
     - \-
     - \-
     - \-
     - RTL unchanged
   * - `r09 <r09-hold-buffers.rst>`_
     - Scan chains in clock tree order, to GDS (trial)
     - a298da9
     - +54.6 (sign-off)
     - 0
     - +9.4
     - 0
     - 0
     - 81,713 cells, 2,073 hold buffers
   * - `r11 <r11-netlist-freeze.rst>`_
     - Whole sign-off s4a, failed on equivalence and scan enable slew
     - 68b5341
     - \-
     - \-
     - \-
     - 0
     - pass on 124 of 620 windows
     - \-
   * - `r11 <r11-netlist-freeze.rst>`_
     - Whole sign-off s4 at netlist freeze, SIGNOFF PASS
     - e36c787
     - +59.1
     - 0
     - +9.1
     - 0
     - pass on 124 of 620 windows
     - 81,507 cells, 12,174 um2
   * - `r12 <r12-changes-s5a-s5b.rst>`_
     - Whole sign-off of the stack-full fallback (s5a), SIGNOFF PASS
     - a4b59cf
     - +59.1
     - 0
     - +9.1
     - 0
     - pass on 124 of 620 windows
     - 81,513 cells; 6 added, 0 moved
   * - `r12 <r12-changes-s5a-s5b.rst>`_
     - Whole sign-off of both changes (s5b), SIGNOFF PASS
     - a4b59cf
     - +59.1
     - 0
     - +9.1
     - 0
     - pass on 124 of 620 windows
     - 81,637 cells; 131 added, 11 moved
   * - `r13 <r13-release-run-s6.rst>`_
     - Release run s6 of all three revisions; sign-off passed, own chain-balance check failed on both changes
     - 2c27c84
     - +59.1
     - 0
     - +9.1
     - 0
     - pass on 124 of 620 windows
     - 81,507, 81,513, 81,637 cells
   * - `r13 <r13-release-run-s6.rst>`_
     - Both changes rebuilt with the scan join fixed, release sign-off s6b, SIGNOFF PASS
     - 496687c
     - +59.1
     - 0
     - +9.5
     - 0
     - pass on 124 of 620 windows
     - 81,642 cells; 136 added, 10 moved
   * - `r13 <r13-release-run-s6.rst>`_
     - Release run s7 of all three revisions on a clean checkout, SIGNOFF PASS and own checks passed
     - 79e3016
     - +59.1
     - 0
     - +9.1
     - 0
     - pass on 124 of 620 windows
     - 81,507, 81,513, 81,642 cells
   * - `r14 <r14-stack-bound-proof.rst>`_
     - Stack bound proved by induction on the base and the fallback's copy; input rules in every bench run
     - 7369043
     - \-
     - \-
     - \-
     - \-
     - \-
     - RTL unchanged; both properties proved (704 s, 604 s)
   * - `r15 <r15-mutant-survivors.rst>`_
     - Mutant survivors: two caught by new cases, two shown equivalent
     - b7cea7a, 3eb84a9
     - \-
     - \-
     - \-
     - \-
     - \-
     - mutants 28 of 30 on all three configurations
   * - `r16 <r16-scan-shift-whole-chains.rst>`_
     - Scan shift check over whole chains on all three revisions and the placed layout
     - becdc74
     - \-
     - \-
     - \-
     - \-
     - \-
     - layouts unchanged; 3,598 to 4,275 bits compared a chain
   * - `r17 <r17-handoff-constraints.rst>`_
     - Hand-off constraints resolved on the routed revisions, read without the helper
     - a057227
     - \-
     - \-
     - \-
     - \-
     - \-
     - layouts unchanged; port margins within 1.0 ps of the working constraints
   * - `r18 <r18-worst-paths.rst>`_
     - Worst paths and near-critical endpoints of the base (sign-off slack on the s4 layout) and of s6b
     - f091cb7
     - +59.1
     - 0
     - +9.1
     - \-
     - \-
     - 1,331 and 1,348 setup endpoints under 200 ps
   * - `r19 <r19-build-stages.rst>`_
     - Stage rules: synthesis rerun in two build folders, old and new rules, to GDS
     - 7f6ea83
     - \-
     - \-
     - \-
     - 0
     - \-
     - routed DEF equal to the frozen base's
   * - `r20 <r20-equivalence-reference.rst>`_
     - Synthesis of the base and of eight variants, the cause of the smaller references
     - 7b49576
     - \-
     - \-
     - \-
     - \-
     - \-
     - 72,233 to 73,904 cells
   * - `r21 <r21-release-run-s8.rst>`_
     - Release run s8 of all three revisions on a clean checkout, SIGNOFF PASS and own checks passed
     - 7369043
     - +59.1
     - 0
     - +9.1
     - 0
     - pass on 124 of 620 windows
     - 81,507, 81,513, 81,642 cells; DEFs equal to release 1.0's
   * - `r22 <r22-grade-900.rst>`_
     - 900 MHz grade at 1.111 ns, passes g1 to g4 and its sign-off run s9, SIGNOFF PASS
     - 2b57e76
     - +38.7 (g1 +53.1)
     - 0
     - +9.4 (g1 +3.7)
     - 0
     - pass on 124 of 620 windows
     - 79,445 cells, 553 hold buffers (g1 81,134 and 2,115)
   * - `r23 <r23-release-run-s10.rst>`_
     - Release run s10 of all four configurations on a clean checkout, SIGNOFF PASS with the release bars and own checks passed
     - db14c86
     - +59.1 (grade +38.7)
     - 0
     - +9.1 (grade +9.4)
     - 0
     - pass on 124 of 620 windows
     - DEFs equal to release 1.0.1's and to run s9's
   * - `r24 <r24-derivative-compact.rst>`_
     - Derivative in the smaller slot, passes c1 and c2, sign-off runs s12 (record only failed) and s13, SIGNOFF PASS
     - dbffd1e
     - +35.8 (c1 +40.2)
     - 0
     - +4.2 (c1 +10.1)
     - 0
     - pass on 105 of 522 windows
     - 79,373 cells, 952 hold buffers, 49,735 um2 die (c1 79,035 and 819)
   * - `r25 <r25-release-runs-s11-s14.rst>`_
     - Release run s11 of the four released configurations, the derivative's run s15 with the release bars, and release run s14 of all five on a clean checkout
     - de66fef, dbffd1e
     - +59.1 (grade +38.7, derivative +35.8)
     - 0
     - +9.1 (grade +9.4, derivative +4.2)
     - 0
     - pass
     - DEFs equal to release 1.1's and to run s13's
   * - `r26 <r26-derivative-spares.rst>`_
     - Spare cells in the derivative (35 clusters, 657 cells), sign-off run s16, SIGNOFF PASS
     - 4a018e9
     - +52.7
     - 0
     - +8.8
     - 0
     - pass on 105 of 522 windows
     - 80,044 cells, 12,078 um2 of cells, 887 hold buffers, 49,735 um2 die
   * - `r27 <r27-metal-near-irq.rst>`_
     - Near-drop interrupt in metal alone on the derivative with spares (24 spares, 40 nets), sign-off run s17 SIGNOFF PASS, release-bar runs s18 (derivative) and s19 (changed revision) SIGNOFF PASS
     - cedc57b
     - +52.7
     - 0
     - +8.8
     - 0
     - pass on 105 of 522 windows
     - 0 cells added, removed, moved or resized; 40 nets rerouted; V5 to M9 unchanged
   * - `r28 <r28-release-run-s20.rst>`_
     - Release run s20 of commit 4a8fb30 (release 1.3): all six revisions rebuilt from a clean checkout, SIGNOFF PASS with the release bars on all six; the changed revision's own proof equivalent
     - 4a8fb30
     - +59.1 (base)
     - 0
     - +9.1 (base)
     - 0
     - pass on 124 of 620 windows (base)
     - DEFs equal to release 1.2's and to runs s16 and s17
   * - `r29 <r29-mutant-draws.rst>`_
     - Mutant draws 7, 8 and 9 on the base before and after four more bench runs: 20, 21, 25 of 30 caught over all modules before, 27, 24, 27 after; the default draw 28 of 30 on all six configurations
     - fc29bd6
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `r30 <r30-low-power-pcu-lp.rst>`_
     - Low-power revision ``pcu_lp``, passes 1 to 5 of the macro gates' place in the tree and sign-off runs s21 (record missing) and s22 (SIGNOFF PASS, recorded): 38.1 mW on the workload at SS against the base's 63.5 mW
     - 2d781e7
     - +41.2
     - 0
     - +8.9
     - 0
     - pass on 124 of 620 windows
     - 79,266 cells placed, 11,963 um2; the base's die
   * - `r31 <r31-release-run-s23.rst>`_
     - Release run s23 of commit 406fc85 (release 1.4): seven layouts rebuilt from a clean checkout with the signed-off DEFs; a first try of three sign-off runs at once ran out of memory; the second gave SIGNOFF PASS with the release bars and the lock check applied on all seven
     - 406fc85
     - +59.1 (base)
     - 0
     - +9.1 (base)
     - 0
     - pass on 124 of 620 windows (base)
     - DEFs equal to the signed-off ones
   * - `r32 <r32-node-rate-narrow.rst>`_
     - Node rate on complete trees of 2, 3, 4 and 5 to 8 children per node, four full chunks back to back: 4.457, 3.338, 3.005 and 3.000 cycles per node test; pops held by the stack load bound
     - 8c627c2
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `r33 <r33-near-compare-layout-pass.rst>`_
     - The ordered near-depth compare laid out once more on the five revisions with the cull, the interrupt revision from the RTL, slew repaired to 300 ps after fill on three of them; sign-off runs s26 to s30 with ``--record``, and ``--only rtl`` runs s24 and s25 on the base and the stack-full fallback
     - 607bc11, ff81891
     - +48.7 (both changes)
     - 0
     - +4.9 (both changes)
     - 0
     - pass on 124 of 620 windows (both changes)
     - 81,650 cells placed (both changes)
