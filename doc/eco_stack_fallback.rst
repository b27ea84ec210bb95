================================
Change note: stack-full fallback
================================

The stack-full fallback is the first functional change after netlist freeze
(commit e36c787). It turns a node that would descend into an emit at its own
level when the traversal stack is nearly full, instead of letting it stall.
It is applied as a script on the routed base, and its sign-off configuration
is ``signoff/pcu_eco_a.toml`` (name ``pcu-eco_a``).

The rule
========

The traversal counts the stack entries in use over both stacks, each
top-of-stack register included, 32 at most. When that count, as registered at
the start of a node's decision cycle, is 30 or more, a node that would descend
is emitted at its own level instead. Its Gaussian range goes into the Gaussian
queue, it counts in ``NODES_EMITTED``, and its child range is not pushed, so
its children are not tested. Reserved entries are not counted, because the
deciding node's own reservation is the entry that its push would use, and
because adding the count in flight would put an adder into the
decide-and-push loop. Culls, emits, the drops of an aborted chunk and the
depth error of a node at level 15 are unchanged.

Note that the fallback cannot act on a legal chunk (review row V11). While
several nodes are in flight the pop rules keep entries used plus in flight at
or below 16, and with one node in flight each push adds one entry and one
level, so a descend decision sees at most 28 entries in use, or 29 with a
newer chunk's root. ``make formal`` proves this by induction on the patched
``pcu_trav`` with its inputs free under the traversal's input rules, which
every run of the top-level bench checks: ``stack_near_full`` is never high at
a descend decision (run r14). The deepest chunk that we could build reaches
27 (run r10). The base therefore never
stalls on a full stack either, and no chunk shows the change at the ports.

RTL change
==========

``eco/stack_fallback/10-rtl.patch`` adds one output to ``pcu_trav``
(``stack_near_full = stack_used >= 30``, from the registered count) and one
input to ``pcu_ntest``, where the decision becomes

.. code-block:: systemverilog

   assign fallback = wants_descend & stack_near_full;
   assign emit     = (wants_emit | fallback) & ~drop;
   assign descend  = wants_descend & ~stack_near_full & ~drop;

No register and no pipeline stage is added. The model needs no change, since
the flag never rises on a legal chunk, and ``20-model.patch`` only adds the
``fallback`` case set to the case generator.

The cone
========

``eco/stack_fallback/netlist.tcl`` finds the five upper ``stack_used``
registers and the ``wants_descend`` and ``wants_emit`` registers by name,
forms "30 or more" from the registers' inverted outputs (an OR4 and a NAND2,
with an AND2 for the complement), and moves the readers of the two outcome
registers, other than their own hold paths and the scan chain, onto four new
gates. The edit adds no flop, so no clock leaf or scan chain changes.

Results
=======

The layout stage reports its edit, and the sign-off run s5a (commit 2c27c84
for the record, layout from a4b59cf) judged the result against the base of
run s4 with the same limits. It ended in ``SIGNOFF PASS`` (29 checks passed).

.. list-table:: Cells, from sign-off's frozen check
   :header-rows: 1

   * - Added
     - Removed
     - Resized
     - Moved
     - Nets routed again
   * - 6
     - 0
     - 0
     - 0
     - 16

The ports, pins, pin order, outline and clock tree are unchanged. The limits
are 150 cells added and 300 moved.

.. list-table:: Worst slack in ps, from the sign-off command
   :header-rows: 1

   * - Check
     - Before (run s4)
     - After (run s5a)
   * - Setup, func, slow corner
     - +59.1
     - +59.1
   * - Setup, func, fast corner
     - +396.8
     - +396.8
   * - Hold, func, slow corner
     - +21.7
     - +21.7
   * - Hold, func, fast corner
     - +9.1
     - +9.1
   * - Setup, shift, slow corner
     - +1143.5
     - +1143.5
   * - Setup, shift, fast corner
     - +1189.5
     - +1189.5
   * - Hold, shift, slow corner
     - +21.7
     - +21.7
   * - Hold, shift, fast corner
     - +9.1
     - +9.1

Timing did not move, because the new gates sit on paths with slack to spare.
In the router's own extraction on the earlier base the decide-and-push path
went from +332 ps to +286 ps with the change, against the 125 ps that the
specification keeps for it. Equivalence of the final netlist with the
resynthesized patched RTL is proved for all 13,704 registers, 236 outputs and
1,284 macro inputs (sign-off ``equiv``), and the ``rtl`` check against the
patched RTL passes, with 561 of 42,671 points resting on 20,000 random
cycles, as in the base. Static drop (9.38 mV, 1.49% of 0.63 V), power
(63.5 mW), coverage (98.5% of lines) and mutants (27 of 30) are those of the
base.

Equivalence reference
=====================

The proof compares the routed netlist with a netlist synthesized from the
patched copy (sign-off's ``synth`` file of this configuration), and
sign-off's ``rtl`` check proves that netlist equal to the patched RTL. The
reference is made by the Makefile's own synthesis rule, run on the patched
copy, so it has the base's synthesis script, constraints, slow-corner
libraries, barred cells and kept hierarchy. Every RTL register is kept once
and with its polarity, so the reference and the layout pair their 13,704
registers by name, and only the RTL differs from the base's synthesis.

The reference has 72,233 cells (sign-off counts 72,221) against 73,904 for
the base (73,892), with the same registers. Synthesis is deterministic: the
base RTL gives 73,904 again at 4 and at 8 threads and in another folder, and
so does the patched copy with the new flag tied low (run r20). Every live
change that we synthesized lands near 72,300 instead: this change at its
threshold of 30 (72,233), at 29 and 31 (72,606 and 72,269), and the
near-depth cull alone on the base (72,313). Synthesis spends the spare time
of the whole design on area, and where its search ends moves with any change
of the logic. The base's run ended with 10 ps of its estimate unspent, the
others with 0 to 4 ps, and the cells that they save lie in modules that the
change does not touch (582 in the reciprocal and square-root unit, 627 in
the six multiply-add units, 234 in the node test). The base's netlist is the
larger outcome of the same settings, not a sign of lost logic. The proof
only needs a reference that is equal to the patched RTL and pairs its
registers with the layout's, which the ``rtl`` check and the register policy
give. Its size and structure do not enter it.

Tests
=====

* ``+test=fallback`` (patched copy): three bushy chunks whose inner nodes
  carry a Gaussian each, which only the fallback would send, alone and back
  to back at fill gaps of 0, 30 and 70% with splat stalls, for different
  orders of bank conflicts. The splat sets equal the base's, as the rule
  above predicts.
* The node-test unit bench drives the flag on every other vector and expects
  each descend to become an emit with its Gaussians and emitted count. On the
  base RTL it fails with 62 errors, on the patched RTL it passes.
* The traversal unit bench fails if the flag is ever raised, since its
  reference has no fallback, and passes on every unit case (peak stack use 24
  to 25).
* Every bench run of the base passes on the patched copy, and the workload run
  still measures one node every 3 cycles and one Gaussian every 11.

Not checked
===========

The change's test asked for chunks that bring the stack within two entries of
full, where the base stalls and the changed design emits. No legal chunk does
that, so that test does not exist, and the gates of the fallback are not
exercised at the block's ports. Mutants drawn in them would survive. The
threshold is the customer's, and it stays as specified until the
image-quality approval decides otherwise.
