r29: mutant draws 7, 8 and 9 on the base, before and after the more case sets
=============================================================================

Sign-off's default draw catches 28 of 30 mutants over all modules and 20 of
20 in control logic on every configuration. Three more draws on the base
(``signoff run signoff/pcu.toml --only mutants --seed N``, N = 7, 8 and 9, at
commit 4a8fb30 with the bench of release 1.2) showed that the top-level bench
met the bar over all modules only by the luck of the default draw:

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules, before
     - All modules, after
     - Control logic, before
     - Control logic, after
   * - seed 7
     - 20 of 30 (fail)
     - 27 of 30
     - 19 of 20
     - 19 of 20
   * - seed 8
     - 21 of 30 (fail)
     - 24 of 30 (fail)
     - 18 of 20
     - 18 of 20
   * - seed 9
     - 25 of 30 (fail)
     - 27 of 30
     - 17 of 20
     - 17 of 20
   * - default, each of the six configurations
     - 28 of 30
     - 28 of 30
     - 20 of 20
     - 20 of 20

The bars are 26 of 30 and 14 of 20. "After" is the same three draws at
commit fc29bd6, with the four new bench runs below; the mutants drawn are the
same, since the draw follows the RTL's text. The default draws after are
``--only mutants`` runs of all six configurations at commit 5f83b61.

What the survivors needed
-------------------------

Most survivors before were in the multiply-add units (9 of 24 over all
modules). The first case sets reach each unit's alignment and normalization
logic only with the operand mix of ordinary scenes, and an error in a
rounding tie, a sticky bit or one node of the leading-zero tree is either not
reached or rounded away in the fp16 fields of the splat. The new sets steer
exact operands into one unit: a power-of-two ``w`` and zeroed matrix words
make ``px``, ``py`` and the Jacobian's terms exact functions of the matrix and
the mean, and the schedule of six units puts each term on a known unit (X0 on
unit 1, the y sums on unit 2, ``px`` and T00 on unit 3, ``py`` and T10 on
unit 4, T01 on unit 5). The builders search the inputs with the reference
model only; expected outputs always come from the model.

The others were a fill context reused while an older chunk's Gaussians still
drain, followed by an abort in that context (which no first set does), one
Gaussian range that several leaves share (each record is read once a leaf
from the same macro word), the near plane's low fraction bits (a node exactly
on the plane with ``NEAR`` = 4096) and a reciprocal input of 1.5 x 2^120.

Sign-off takes at most twelve bench runs a configuration, and the base had
eight, so the sets are joined into four cases of at most two settings
each (``model/gen_more_cases.py``; building blocks in
``model/more_cases_arith.py`` and ``model/more_cases_flow.py``). Each
change's copy makes them again from its own model and keeps as many of the
four runs as its own runs leave room for (three on the stack-full fallback,
two on both changes, the grade and the derivative, one on the changed
derivative). A first try with ten separate runs failed sign-off's design
check (``fail bench/runs: 18 runs (at most 12)``).

.. list-table::
   :header-rows: 1

   * - Run
     - Catches (draw and mutant)
   * - ``+test=arith +case=more_flow``
     - 7: 0, 20; 8: 17, 20
   * - ``+test=random +seed=1 +case=more_round_sticky``
     - 7: 19, 26, 28; 9: 29
   * - ``+test=random +seed=1 +case=more_cancel_rcp``
     - 7: 14, 22
   * - ``+test=random +seed=1 +case=more_inf_near``
     - 8: 7; 9: 28

Each catch was first seen on the draw's own mutated bench with the mutant
selected, and every run passes with no mutant on in all three, then in the
draws above. The four runs together take under a second of simulation.

Survivors left
--------------

Over all modules (the part that seed 8 still fails):

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Draw, mutant
     - Line
     - Why no test reaches it, and what would
   * - 7: 10, 9: 6
     - ``pcu_axi_skid.sv:52``, the read response buffer's spare entry loading
     - The spare entry fills only when a second read arrives while the first
       response waits on ``rready``. The bench's AXI driver issues one read at
       a time and waits for R, so the entry never fills. A driver that sends
       the next AR with ``rready`` held low would catch both.
   * - 9: 22
     - ``pcu_regs.sv:209``, ``!b_full`` in the write ready
     - The same for the write response buffer: the bench waits for B before
       the next write. A second write with ``bready`` held low would catch it.
   * - 7: 25
     - ``pcu_ntest.sv:338``, ``wants_abort & ~drop``
     - Changes no output: both readers of the decision (the push and the
       abort of a stack) are gated by the drop flag. The argument was made
       by reading the RTL, not by a proof.
   * - 7: 30
     - ``pcu_fma.sv:83``, ``shift_signed < 0`` made ``< 1``
     - Changes no output: at a shift of zero the product lies below half an
       ulp of ``c``, so the rounded result is ``c``, as the mutant gives. A
       bit-exact copy of the unit agreed with the mutant on 221,400 random
       operand sets at shifts -1, 0 and +1; there is no proof.
   * - 8: 13
     - ``pcu_regs_depth_fixed.sv:33``, ``FAR`` saturation from exponent 148
     - Changes no output: the fixed ``FAR`` is only compared with depth minus
       radius, which stays under 2^26 in magnitude, and the mutant changes
       only values of 2^29 and more. Argued, not proved.
   * - 8: 10
     - ``pcu_trav.sv:459``, bank 1's queue reads bank 0's valid bit
     - Changes no output if every node read queue is empty at each pop,
       which the existing proof for mutant 18 of the default draw shows for
       entry 1 only. A proof that the queues are empty at a pop would settle
       it.
   * - 8: 19
     - ``pcu_fill.sv:555``, the claim of context 0 on an abort
     - Changes no output: the claim is released in the next cycle, with the
       context, and nothing reads it in that cycle. Argued, not proved.
   * - 9: 12
     - ``pcu_bank.sv:86``, bank 1's ``gauss_read`` kept through reset
     - Changes no output: it can be set only in the first reset cycle, and
       its data are overwritten by the next grant before use. Argued, not
       proved.
   * - 8: 0, 8: 31
     - ``pcu_gfetch.sv:89`` and ``:192``, the fetch's pacing and arrival
     - Only make splats come earlier, with the same data and order. The bench
       checks upper bounds on time, not exact timing. A unit bench of the
       Gaussian fetch that checks the spacing of its requests, or a
       cycle-exact splat check, would catch them.
   * - 8: 21
     - ``pcu_fma.sv:241``, unit 2's leading-zero tree
     - Caught by ``more_y_leading`` (in ``model/more_cases_arith.py``) on the
       draw's mutated bench, but that set needs a setting of its own and the
       twelve runs are taken. It would need a thirteenth run or a set that
       shares a setting with another.

In control logic (each draw meets its bar):

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Draw, mutant
     - Line
     - Why no test reaches it, and what would
   * - 7: 98
     - ``pcu_ntest.sv:253``, the radius register's load inverted
     - Changes no output, proved: ``make formal-mutants`` now shows that the
       register holds the same value in every compare cycle, on the base and
       on the copy with both changes, and the proof fails on a copy that
       loads while idle.
   * - 8: 92, 9: 98, 9: 111
     - ``pcu_ntest.sv:223`` (error low byte), ``pcu_fill.sv:255`` (body
       beats in the header state), ``pcu_trav.sv:225`` (pop bound of half 0)
     - A trial case caught all three on the draws' mutated benches under
       ``+test=arith``: a root exactly on the level-of-detail boundary, a
       chunk that ends one Gaussian beat early, and a node-sharing chunk in
       half 0 that must abort after its node count of pops. It is not in the
       bench, because the twelve runs are taken, and not in the repository.
   * - 8: 93
     - ``pcu_proj.sv:553``, ``g_ready`` ignoring ``out_stall``
     - Changes no output as argued (a stall holds the slot counter away from
       slot 0). A trial proof passed, but its bad-input and reach tasks did
       not end in 10 minutes, so it is not taken as a proof.
   * - 9: 92
     - ``pcu_trav.sv:121``, entry 1 of half 1's stack read
     - Shows only with 31 or 32 entries in half 1, and the stack bound of run
       r14 allows 29. A trial proof from that bound's invariants passed, but
       the bound itself (``make formal``) was not run to its end here.

Also seen
---------

The stalls test cannot run the context set: with ``splat_ready`` held low it
waits for the fill to stall, and the set's two chunks without Gaussians
finish while the fill takes the whole stream, so the test's own wait times
out (``CHUNKS_DONE reads 2 of 4 after 60000 cycles``). The sets run under the
arith and random tests only. With two settings, a set also fails the stalls
test's own check of ``LOD_SCALE``, whose shadow writes that test expects no
commit to take.
