r15: surviving mutants
======================

Sign-off's mutants check draws 30 mutants over all modules and 20 more in
control logic. In the release runs it passed on all three revisions, but
three of the 30 survived in the base and in the stack-full fallback, and a
fourth in the revision with both changes. We took each survivor in turn,
read its RTL line and either wrote a test that catches it or showed that no
input sequence can tell it from the design. The draw, the RTL and the change
patches are unchanged. The rows are M1 to M4 of the design review.

Before the work, ``signoff run CONFIG --only mutants -j 4`` gave, on the
base::

    PASS  mutants      2 of 2 items passed, 250 s
            note: survivor 11 (all): rtl/pcu_rcp_sqrt.sv:84: u_proj.u_rcp_sqrt.divisor[230] stuck at 0 in 'x_exp[0] ? {3'b000, 1'b1, x[22:0], 1'b0} : {2'b00, 1'b1, x[22:0], 2'b00}', in the logic of u_proj.u_rcp_sqrt.remainder (Yosys's $mux, pin B, bit 14 of 25)
            note: survivor 18 (all): rtl/pcu_trav.sv:474: bit 1 of a constant inverted in 'queue_tag[b]', in the logic of u_trav.queue_tag (Yosys's $memrd_v2, pin ADDR, bit 1 of 2)
            note: survivor 23 (all): rtl/pcu_fma.sv:66: 'a_nan || b_nan' stuck at 0 in 'a_nan || b_nan || c_nan', in the logic of u_proj.g_fma[5].u_fma.special_nan

and on the revision with both changes, beside the same three::

            note: survivor 6 (all): ../../var/cache/pcu-build/eco/near_cull/src/rtl/pcu_gfetch.sv:272: 'slot_ctx[0] == c[1:0]' inverted in 'slot_valid[0] & (slot_ctx[0] == c[1:0])', in the logic of u_fill.gq_ctx_busy

Mutant 6 is drawn in every revision. The base and the fallback catch it in
``+test=trees``, where a one-Gaussian chunk is counted done before its
splat. The near-depth cull changes that timing, and no run of its revision
met the case.

Square root start value (M1, mutant 11)
---------------------------------------

The fault clears bit 14 of the operand's mantissa in the root's start value
when the biased exponent is odd. Either root (q or sl) is then the root of an
operand up to 2^-9 smaller, and only rad, and through it the tile box, can
show it. We searched random large splats under the arithmetic case's camera
with the reference model, once as it is and once with this fault in its
square root. About one splat in 70 changed its box. The hundred large splats
that the arithmetic case already had were all clear, which is why the mutant
survived. Five of the splats found were added to chunk 41 of the case in
``model/gen_cases.py``, with their fields typed in, and ``tests/cases`` was
written again (only the arith files changed). The check now reports it
caught by ``test=arith`` in all three revisions.

Node read queue tag (M2, mutant 18)
-----------------------------------

The fault makes entry 0 of a bank's node read queue take its tag from entry
1 of another bank when the bank grants. Entry 1 is filled only by a pop to a
bank whose entry 0 still waits and is not granted. Pops are at least three
cycles apart and a read loses its bank only to a fill write, so entry 1 can
fill only if one bank is written in two consecutive cycles. The fill never
does that, since consecutive node beats go to consecutive banks and two
writes to one bank have a header between them. With entry 1 always empty the
copied tag lands only in an empty entry 0, which the bank ignores, so the
mutant is equivalent.

We proved both steps with SymbiYosys (smtbmc, yices) on copies of the RTL
whose own assertions were cut off, in ``build/mutants-work/proof``. The
files are not part of the project, so their properties are given here. The
fill's property, on ``pcu_fill`` with every input free and a clock gate that
always opens (the gated registers hold only data from free inputs, so this
allows every behaviour of the real gate and more)::

    always_comb begin
        if (formal_first)
            assume (rst);
        if (formal_reset_seen)
            assert ((node_we & formal_previous_we) == 4'd0);
    end

The traversal's property, on ``pcu_trav`` with every input free except the
grant, which is ``nrd_req & ~node_we`` as in the bank, and the fill's
property as an assumption::

    assume ((node_we & previous_we) == 4'd0);
    if (first)
        assume (rst);
    ...
    for (int b = 0; b < 4; b++)
        assert (!queue_valid[b][1]);

Both passed by k-induction at depth 8 and 10 in under a second, the
traversal's both on the base and on the copy with both changes (the fill is
the same in all three). Each was seen to fail on a bad input: with node
writes allowed in consecutive cycles the traversal's assertion fails at step
6, and the fill's property moved to writes two cycles apart fails at step 7,
which a one-node chunk followed by another does. The mutants check cannot
know this and still lists mutant 18 as a survivor.

Multiply-add unit 5 NaN test (M3, mutant 23)
--------------------------------------------

The fault drops the NaN test of a and b in unit 5, whose operations at six
units are t01, j01, T01.0, T01, c.0, c.1, c, disc, kc and lam (from the
schedule's constant function). A NaN reaches a or b there only from a NaN or
infinity in px, w, the matrix, the covariance or the Jacobian, or through a,
mid or rd, and each of these also makes w, px or det NaN or not finite on
units 0, 3 and 4. The splat is then not valid with or without the fault, and
its pixel position, depth and opacity come from those units before unit 5
acts. q is never NaN, because the first root's operand is floored at 0.1.
The full case analysis is in row M3.

There is no proof at this width, so we backed the argument with the
reference model. A copy of the projection used a multiply-add that treats a
NaN in a or b as a number with exponent 255 on unit 5's ten operations only.
It matched the model exactly without the fault. The run drew 200,000
settings and records: a random 30% of the matrix words were replaced, and
each replaced word and each record field came one time in four or five from
a list of NaN, infinity, zero and the largest and smallest numbers, else from
random bits or random values of many magnitudes::

    valid reference splats 10850
    samples 200000, with a NaN at a unit-5 a or b input 136161, records that differ 0

The same fault on every unit changed 1,420 of 5,000 records, so the run can
see such a fault. It stands on a model of the fault rather than on the RTL,
and on the schedule of six units.

Gaussian fetch context busy (M4, mutant 6)
------------------------------------------

The fault inverts the compare of the older read slot's context in the busy
flag of context 2. Context 2 then stays busy while another context's
Gaussian waits in that slot, so its chunk done and the release of its
Gaussian part wait for the splat port. It can also be released while its own
last Gaussian waits there. We added ``own_done_under_stall`` to the
testbench's own chunks in ``+test=trees``: eight one-leaf chunks of twelve
Gaussians behind a splat port that takes one splat every 24 core cycles.
Between takes the projection stands still with later Gaussians waiting in
the fetch. After each take, every chunk whose splats are all in must be
counted by ``CHUNKS_DONE`` within 64 core cycles. The Cerulean-PCU
interface (section Counters) said that a chunk counts when its last splat has
been taken but gave no latency, so the section now fixes 64 core cycles once
the chunk's traversal has ended, a bound that the RTL met with room. The RTL
took at most 10::

    own chunks, each done while the splat port stalls behind it: CHUNKS_DONE counted each chunk at most 10 core cycles after its last splat

The chunks run under the own setting in which px saturates and w is 1.0, so
that the near-depth cull keeps them. A first version under w = 0 sent no
splat at all in the revision with both changes, and now each chunk checks
that it expects its twelve splats. Copies of the patched sources with the
fault on each context in turn, built without assertions as the mutants check
builds them, all fail ``+test=trees``::

    BENCH FAIL ... own chunks, each done while the splat port stalls behind it: CHUNKS_DONE reads 137, 64 core cycles after the last splat of chunk 3 of 8 was taken

Results
-------

.. list-table:: Mutants check, caught of the 30 drawn over all modules (control logic: 20 of 20 caught before and after in every revision)
   :header-rows: 1

   * - Revision
     - Before
     - After
     - Survivors after
   * - Base
     - 27 of 30 (90%)
     - 28 of 30 (93.3%)
     - 18, 23 (equivalent)
   * - Stack-full fallback
     - 27 of 30 (90%)
     - 28 of 30 (93.3%)
     - 18, 23 (equivalent)
   * - Both changes
     - 26 of 30 (86.7%)
     - 28 of 30 (93.3%)
     - 18, 23 (equivalent)

Each count leaves out one mutant of each draw that the check proved
equivalent and replaced. The bars are 26 of 30 and 14 of 20. The runs were
``signoff run CONFIG --only mutants -j 4`` on the working tree, before and
after the change, with the changes' sources from ``make eco-source``.

The kills were read in the run logs: mutant 11 fails ``+test=arith`` on
the new splats 100 and 101 of chunk 41, and mutant 6 fails ``+test=trees``
on the new check in the revision with both changes (in the other two on the
one-Gaussian chunk, as before)::

    BENCH FAIL 2599000 ps cycle 2079: unexpected splat: tag 41 gaussian 100 box x 0..97 y 0..67 ...

The patches of both changes still apply without fuzz (``make eco-source``,
their context unchanged), and the benches pass on all three revisions with
``--only lock,design,bench``, and on the base with coverage as well::

    PASS  bench        12 of 12 items passed, 109 s
    PASS  coverage     3 of 3 items passed, 115 s

Lines are covered at 98.5% and branches at 97.9%. The eight runs of the base
take 3.7 s of simulation together (``+test=trees`` 1.6 s, against 0.9 s in
the release run) and the ten of the revision with both changes 4.9 s, well
inside the 40 s of the bench's budget.

The design check failed in these runs, on a file that is not part of this
work. ``tb/pcu_tb_stack_rules.sv`` joined the bench's files in the working
tree while the runs went on, and it binds into ``pcu_trav``::

    FAIL  design       13 of 14 items passed, 35 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/pcu_tb_stack_rules.sv:107 bind pcu_trav

The after runs of the mutants check included that file too. Its checks
caught none of the four mutants above, whose runs fail on this work's
messages only.

Not done
--------

Mutants 18 and 23 stay survivors in the check's report, because the check
cannot know an equivalence it has not proved. The proofs for mutant 18 and
the model run for mutant 23 live only in the build folder and are described
above, not committed. The argument for mutant 23 holds for six multiply-add
units only. The 64-cycle bound on chunk done is the testbench's reading, not
a figure of the Cerulean-PCU interface.

