r14: the stack bound as a proof
===============================

Review rows V10 and V11 rested on an argument by hand: a descend decision
sees at most 28 entries in use, or 29 with a newer chunk's root, so the
stack-full fallback (30 or more) never acts. We now prove two properties of
``pcu_trav`` by induction, on the base RTL and on the fallback's patched copy,
with ``make formal``:

* no push (a descend or a chunk start) finds the 32 entries full, and the
  count after a cycle never exceeds 32,
* no descend decision sees 30 or more entries in use. On the patched copy the
  property reads ``stack_near_full`` itself, so the fallback never acts.

Both are proved. There is no counterexample, so no directed test was added,
and no test at the ports can reach the fallback.

What is proved, and on what
---------------------------

The proof runs on ``pcu_trav`` alone, the smallest unit that holds both
stacks, the pop rules and the pushes. Every input is free apart from a reset
in the first cycle and the rules below. Reorder-buffer space, Gaussian-queue
credits, bank grants, the configuration handshake, node counts and the
latency of every decision are free, so the proof covers any bank-conflict
timing and any node-test latency of one cycle or more. The rules are written
once, in ``tb/pcu_tb_stack_rules.sv``. That module is bound into every
``pcu_trav`` in the project's own runs of the top-level bench, and the proof
script reads the same file and turns its assertions into assumptions.

.. list-table:: Input rules (assumptions of the proof, assertions in the bench)
   :header-rows: 1
   :widths: 8 62 30

   * - Rule
     - Statement
     - Specification section
   * - 1
     - A decision comes only for a popped node not yet decided.
     - Data flow
   * - 2
     - Decisions come in pop order and carry their node's context.
     - Data flow; Memories, halves and contexts
   * - 3
     - A descend never comes from a level 15 node.
     - Traversal
   * - 4
     - A descend pushes a range one level below its node.
     - Traversal
   * - 5
     - A descend pushes a range of at least one child (a leaf is emitted).
     - Node test
   * - 6
     - A decision is dropped exactly when its chunk has aborted.
     - Aborts
   * - 7
     - A chunk starts with a context that no chunk in traversal holds.
     - Memories, halves and contexts

None of the rules can block the engine. Each one constrains an input only
while ``dec_valid`` or a chunk start is high, so in every state the inputs
that hold both low keep every rule. The cover task ``reach`` shows that the
rules still allow a serial descend and two chunks in traversal with two nodes
in flight (both reached at step 7).

Strengthening invariants
------------------------

With the two properties alone the induction fails at any depth we tried, as
the solver picks states no reset can reach. The invariants in
``formal/pcu_trav_stack.sv`` follow the design's own rules, and are all
proved in the same run:

* The rules' record of pops agrees with the engine: nodes in flight per stack
  and in total, the record's pointers, at most 15 in flight, the entry count
  equal to the two depths, idle stacks empty, distinct contexts.
* Root phase. Before a chunk's first pop its stack holds only the root range
  {0, 1, 0}. After it, until the second pop, the chunk has only the root in
  flight or the level 1 range. A node in flight is level 0 exactly then.
  ``root_turn`` points at a chunk in this phase.
* Levels. Only the bottom entry of a stack can be level 0 or 1.
* Load. With two or more nodes in flight, used plus in flight is at most 16,
  or 17 while the newer chunk is in its root phase (the root credit). Beyond
  that at most one node is in flight, from the main stack or the newer root.
  The newer chunk holds at most 15 entries and nodes in flight.
* Serial descent. Count the newer chunk's entries first, unless it has the
  root credit. An entry of the older chunk at position p of 16 or more is at
  level p - 13 or deeper (p - 14 when the older chunk's bottom sits at
  position 15), and its one node in flight is deep enough for its child range
  to keep that bound.

The last invariant gives the bound. A descend comes from level 14 or above,
so its range lands at position 28 at most, and the decision sees at most 29
entries, the root credit included. The traversal's own pop count is 10 bits
and wraps if a chunk's node count changes during its traversal, which no rule
forbids here, so the proof keeps its own count of pops since each start,
held at 2.

An earlier form of the last invariant, strictly increasing levels past
position 16, was also inductive in principle, but the induction step stalled
for more than 15 minutes and was stopped. The linear bound closes at
depth 1. A 24-step bounded check of the first draft took 13 minutes, which is
why the proof uses depth 1 and no deep base case.

Results
-------

``make formal`` on the working tree on top of 7cad281, one solver at a time
on a shared machine (engine ``smtbmc`` with yices, k-induction, depth 1,
budget 2,400 s per task)::

    base: proved in 704 s
    fallback: proved in 604 s
    reach: reached in 3 s

.. list-table::
   :header-rows: 1

   * - Task
     - RTL
     - Result
     - Time
   * - base
     - ``rtl/pcu_trav.sv``
     - proved (both properties, every invariant and the traversal's own
       assertions)
     - 704 s
   * - fallback
     - patched copy (``eco/stack_fallback/10-rtl.patch``)
     - proved
     - 604 s
   * - reach
     - ``rtl/pcu_trav.sv``
     - both covers reached at step 7
     - 3 s

The whole target takes about 22 minutes, so it stays outside CI. A
cross-check with ``abc pdr`` on the base ran for 30 minutes beside it and was
stopped with 15 outputs proved and the rest open, so it is undecided and
counts for nothing here. It ran on a copy of the proof file that still held
an unused array of entry counts, which has since been removed.

Bench assertions
----------------

Sign-off's bench cannot carry the rules: with the file in its bench list,
its design check fails with ``bench/inside: ... tb/pcu_tb_stack_rules.sv:107
bind pcu_trav``, since it refuses a bench that reaches into the design. The
rules therefore run in ``make bench-stack-rules``, which CI runs. It builds
the top-level bench in Verilator with assertions on and the rules file added
(``tests/bench/run.sh -x``), and runs the eight runs of the base and the nine
of the stack-full fallback's patched copy, ``+test=fallback`` included. All
17 runs pass, so no run breaks an assumption of the proof (4 min 51 s, most of
it the two builds). The same harness fails the ``trees`` run on a copy of
the rules that forbids descends below level 2 (``Assertion failed in
pcu_tb.dut.u_trav.u_stack_rules: stack rules: descend from level 15``), so a
broken rule is seen. Before that, with the file briefly in sign-off's bench
list, ``signoff run signoff/pcu.toml --only bench`` had also passed all eight
runs (12 of 12 items). The rules are clocked assertions, sampled at the
core clock's edge, and the proof samples its properties that read inputs at
the same edge. A first version checked the rules combinationally, which the
proof reads more directly, but Verilator then evaluated them between the
updates of one edge and reported a legal decision as one with no node
popped.

``make formal-rules-bad`` shows each rule failing once. It drives a lone
``pcu_trav`` (``formal/stack_rules_bad_tb.sv``) with a legal serial descent to
level 15 (case 0) and with one broken rule per case::

    case 0: every rule kept
    case 1: fails with "decision with no node popped"
    case 2: fails with "decision out of pop order or with another context"
    case 3: fails with "descend from level 15"
    case 4: fails with "child range not one level below its node"
    case 5: fails with "descend into an empty child range"
    case 6: fails with "drop does not follow the chunk's abort"
    case 7: fails with "chunk starts with a context in traversal"

Not checked
-----------

* The rules are proved of nothing upstream. They hold in every bench run, but
  no proof shows that the fill, reorder buffer and node test keep them for
  every input.
* The netlist runs of the bench (gate simulation) do not check the rules,
  because a flat netlist has no ``pcu_trav`` for the ``bind`` to reach.
  Verilator ignores a bind without a target, so those runs still build.
* ``formal-rules-bad`` runs in Verilator only, not in the four-state
  simulator.
* The proof starts from a reset in the first cycle and allows a reset at
  any later cycle. It says nothing of a state reached without a reset.
