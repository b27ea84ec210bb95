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

``make formal-mutants`` proves both steps with SymbiYosys (smtbmc, yices),
from ``formal/mutant_fill.sby`` and ``formal/mutant_queue.sby``. Both read
the RTL where it lies in ``rtl/``, and the copy with both changes is made
under ``build/formal-mutants/both`` by applying the two changes' RTL patches,
as the stack bound proof does. The properties are in the modules
``pcu_fill_write_rules`` and ``pcu_trav_queue_rules``, which are bound into
the two units.

The fill's proof has every input of ``pcu_fill`` free and reset in the first
cycle, and asserts from the first reset on that no bank's ``node_we`` is high
in two consecutive cycles. The library's clock gate is replaced by a formal
model that is always open (``formal/icg_cell_open.sv``). The gated
registers then load in every cycle, so the beat buffer's head, the only
gated value that the fill's control reads, is a fresh free value in every
cycle, which allows every behaviour of the real gate and more. read_slang
rejects the implications in the fill unit's own concurrent checks, so the
fill is read with every assertion ignored, and the proof script adds the
rules module's reset assumption and spacing assertion with ``add -assume``
and ``add -assert``. The fill's own checks are therefore not part of this
proof.

The traversal's proof has every input of ``pcu_trav`` free except the grant,
which is assumed to be ``nrd_req & ~fill_we`` as in the bank. ``fill_we`` is
made a free input by the script, held only to the fill's spacing, and
``queue_valid[b][1]`` must stay low in every bank. The traversal's own checks
are removed by ``chformal`` rather than assumed, since several of them hold
only under the input rules of the stack bound proof. Their queue overflow
check follows from this property.

Each proof is budgeted 300 s in its file, and only a PASS counts as proved.
The bad-input variants must fail: ``back_to_back`` lets the fill write a bank
in consecutive cycles, and ``gap_two`` moves the fill's property to writes
two cycles apart. The reach tasks cover a fill writing two banks in
consecutive cycles, a node read held back by a fill write, and a pop to that
bank in the cycle after the late grant. The run of the working tree gave::

    fill base: proved in 1 s
    fill both: proved in 1 s
    queue base: proved in 1 s
    queue both: proved in 2 s
    fill gap_two: fails as it must in 1 s
    queue back_to_back: fails as it must in 2 s
    fill reach: reached in 1 s
    queue reach: reached in 8 s

The proofs closed by k-induction with depth 10 (fill) and 8 (traversal), and
the whole target took 18 s. With writes in consecutive cycles the
traversal's assertion fails at step 6. The two-cycle property fails at step
7, on a one-node chunk followed by a chunk whose first node goes to the same
bank. The mutants check cannot know this and still lists mutant 18 as a
survivor.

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
reference model. ``tests/unit/fma_nan_unit5.py`` (``make
mutant-nan-model``) writes the model's projection with each multiply-add
named as in the RTL's operation table, and gives unit 5's ten operations a
multiply-add that treats a NaN in a or b as a number with exponent 255.
Without the fault the named projection must match the model's registers in
every sample, or the script stops. The script draws 200,000 settings and
records by default (option ``SAMPLES``). A random 30% of the matrix words
are replaced, and each replaced word and each record field comes one time in
four or five from a list of NaN, infinity, zero and the largest and smallest
numbers, else from random bits or random values of many magnitudes. The
first 5,000 samples also run with the fault on every unit, as a control. The
run took 2 min 52 s and gave::

    valid reference splats 10850
    samples 200000, with a NaN at a unit-5 a or b input 136161, records that differ 0
    control, the fault on every unit: 1420 of 5000 records differ
    fma_nan_unit5: PASS

The script fails when a record differs, when no NaN reaches unit 5, or when
the control changes no record, because the run then could not see such a
fault. A run whose control had no samples was seen to fail that way. The
list of unit 5's operations holds for six units only, so the script also
fails unless ``MAC_COUNT`` is 6 in ``rtl/pcu.sv``. The run stands on a model
of the fault rather than on the RTL, and on the schedule of six units.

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
cannot know an equivalence it has not proved. The fill's proof for mutant 18
leaves out the fill unit's own checks, which read_slang cannot read. The
argument for mutant 23 holds for six multiply-add units only. The 64-cycle
bound on chunk done is the testbench's reading, not a figure of the
Cerulean-PCU interface.

