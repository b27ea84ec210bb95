r05: first whole sign-off run (s1)
==================================

Run s1 is the first run of every sign-off check on the routed design of r04
(commit fce738d). It took 25 minutes and ended in a failure, with 25 checks
passed and four failed:

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 54 s
   FAIL  ir           0 of 2 items passed, 1098 s
   FAIL  rtl          5 of 6 items passed, 1494 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL pcu (not signed off): 25 passed; failed: rtl, structure, ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

The run's detailed reports are lost. A second start stopped at once, because
two lists of open items existed, but it had already emptied the output
folder. The figures below come from the summary that s1 printed, which was
kept, and from notes taken before the second start.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or note
   * - slack
     - pass, 36 of 36
     - setup +44.1 ps (slow), hold +6.0 ps (fast), 58,118 endpoints
   * - clocks
     - pass, 16 of 16
     -
   * - drc
     - pass, 3 of 3
     - The deck ran on 124 of the 620 windows. 43,595 markers in 14 rules
       that stock blocks also break were not judged.
   * - lvs
     - pass, 7 of 7
     - The kit has no LVS deck, so metal and vias were traced to the cell
       pins and no device was extracted. The macros count as their LEF pins.
   * - crossings
     - pass, 3 of 3
     - Structure only. The shift mode was not searched.
   * - gatesim
     - pass, 16 of 16
     -
   * - power
     - pass, 4 of 4
     - 67.4 mW *(estimate)*, with the macro power from the specification's
       figures and activity from a run without cell delays
   * - bench, coverage, mutants
     - pass
     - 12 of 12 bench items. Four mutants survived in s1.
   * - structure
     - fail, 4 of 6
     - 3 constant outputs and 4 unread inputs not listed
   * - ir
     - fail, 0 of 2
     - VDD 3.69%, VSS 5.43% (limit 3%)
   * - rtl
     - fail, 5 of 6
     - 9 of 13,760 registers differ from the RTL
   * - record
     - error
     - no recorded row for the block

The other checks passed as well: lock, placement (44.2% utilization over the
whole core), size, grid, design, equiv (final against synthesized netlist),
parasitics, electrical, corners, routing, macros, exceptions, constrained, sdc
and goals. The kit has no antenna rules, so antennas were not checked. Paths
that touch the fakeram macros are estimates, since their timing views are
typical only. A later run of coverage and mutants alone, on the testbench that
became commit 3abbec0, gave 98.5% of lines and 97.9% of branches, with 27 of
30 and 20 of 20 mutants killed.

Structure
---------

.. code-block:: text

   fail constant_output: 3 constant outputs not listed under [[allow]] what = "constant_output": s_axi_bresp[0], s_axi_rresp[0], s_axi_rresp[1]
   fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]

Both are as the Cerulean-PCU interface document states under AXI4-Lite slave.
A write answers OKAY or SLVERR, whose low bit is 0 in both, and a read always
answers OKAY. The registers are 32-bit words, so the slave ignores the low two
address bits. These bits are now listed under ``[[allow]]`` with those
reasons, and a run of the structure and routing checks alone then passed:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 42 s
           note: constant outputs that are listed: 3
           note: unread inputs that are listed: 4

Static IR drop
--------------

.. code-block:: text

   fail drop/VDD: 3.6856 % (at most 3), 25.8 mV at u_bank_3_u_bank_u_gauss_hi_u_macro_clock_buffer (191.376, 46.17)
   fail drop/VSS: 5.4324 % (at most 3), 38 mV at u_bank[2].u_bank/u_gauss_hi/u_macro (169.02, 22.944)

The limit is 18.9 mV per rail. The mean drop over the core is 14.9 mV on VDD
and 16.7 mV on VSS, so the grid is short everywhere, not at one spot. Its
pitches were derived as if each M9 strap took its supply along its whole
length. The analysis feeds each rail from the SoC's bumps instead, at 28
points every 43.2 by 48 um. The drop is worst along the south pairs of 256x32
macros, which reach the grid only through their own M5 straps, with the
nearest VSS feed points 17 and 27 um to either side. The grid is being
reworked for point feeds, with M8 and M9 at a closer pitch and more M5 and M6
straps over the south macro pairs. The bump points in the sign-off
configuration must move with the M9 straps. The drop rests on the
specification's macro power figures, so it is an estimate.

RTL register match
------------------

.. code-block:: text

   fail registers: 9 of 13760 registers' next states differ from the RTL: u_proj.u_rcp_sqrt.sign[1], u_proj.u_rcp_sqrt.sign[2], u_proj.u_rcp_sqrt.sign[3], u_proj.u_rcp_sqrt.sign[4], u_proj.u_rcp_sqrt.sign[5] and 4 more
   note: 1 registers of the final netlist have no partner: u_proj.u_rcp_sqrt.sign[9]

All nine are in the sign pipeline of the reciprocal and square-root unit. The
check finds no partner for the RTL's ``result[31]`` or for the netlist's
``sign[9]``, and ``sign[1]`` to ``sign[8]`` differ, so synthesis has merged
the last stages of the sign pipeline with the result register. The final
netlist matches the synthesized one (equiv passed). The unit's registers
(``u_proj.u_rcp_sqrt.*``) are now listed under ``[[retimed]]`` in the sign-off
configuration. That rests on the block's equivalence proof, which compares the
placed netlist with the RTL without pairing registers one to one and found no
difference. The proof was last run on the placement of r03, before the fetch
change of commit 9b8be23, and the reciprocal unit has not changed since. The
rtl check has not been run again with the entry.

Record
------

The record check needs a recorded row of a whole run for the block, which is
made once the layout settles.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Run s1
     - After the fixes
   * - structure
     - fail: 3 constant outputs, 4 unread inputs
     - pass (structure and routing checks alone)
   * - ir
     - fail: VDD 3.69%, VSS 5.43%
     - not run, grid being reworked
   * - rtl
     - fail: 9 registers
     - not run, unit listed as retimed
   * - record
     - error: no row
     - not run

The drop, the register match and the record stay in the list of open items
until a whole run passes them.
