=============================
Change note: near-depth cull
=============================

The near-depth cull is the second functional change after netlist freeze
(commit e36c787), applied as a script on the routed stack-full fallback. A
Gaussian whose view depth is below ``NEAR`` is dropped at the splat output
instead of being sent, and the sticky flag ``STATUS[4]`` records the drop.
Its sign-off configuration is ``signoff/pcu_eco_b.toml`` (name
``pcu-eco_b``), and this revision carries both changes.

The rule
========

A Gaussian is dropped at the splat output when its view depth w (the FP32
depth field of the splat) is below ``NEAR`` in an ordered FP32 compare.
Subnormal values of w and ``NEAR`` read as zero of their sign, so -0 equals
+0, and nothing is dropped when w or ``NEAR`` is a NaN. A Gaussian that is not
below ``NEAR`` is sent as in the base design, so with ``NEAR`` = +0 a w of +0
or -0 gives a splat that is not valid (the empty box and zero conic), while
w = -0.5 is dropped. With ``NEAR`` = -100.0, w = -37.25 is sent and
w = -infinity is dropped, and w = +infinity is never dropped.

A dropped Gaussian is retired like an accepted one, at most two cycles after
it reaches the output buffer: it leaves its context's count of Gaussians not
yet accepted, so its chunk still completes, counts in ``CHUNKS_DONE`` and
raises its events, but it is not counted in ``SPLATS_SENT``. The drop sets
``STATUS[4]`` in the same cycle as its retire. ``STATUS[4]`` is W1C and goes
through the same clear crossing as ``STATUS.ABORTED``, with the clear delay
that the interface document gives for every sticky bit.

RTL change
==========

``eco/near_cull/10-rtl.patch`` changes three files.

* ``pcu_out`` takes ``cfg_near`` and compares it with the depth field of the
  incoming record (``p_splat[127:96]``). A record that is below ``NEAR`` never
  becomes valid in the buffer. The data entries still load on ``p_valid``,
  which keeps the compare off the clock gate enables. ``sent`` pulses for a
  transfer or a drop, and a drop that meets a transfer waits one cycle in
  ``drop_wait``. ``near_drop`` marks the retire of a drop, which is not counted
  as a splat.
* ``pcu_regs`` has two sticky flags instead of one, and ``STATUS[4]`` is set
  by ``near_drop``.
* ``pcu`` connects them.

The change adds six flops: ``drop_wait`` and ``near_drop`` in the output
buffer, and one more bit each of ``sticky``, ``sticky_clear_at_core`` and
``sticky_clear_prev`` (core clock) and ``sticky_clear_pulse`` (AXI clock). The
model (``20-model.patch``) drops the same Gaussians and keeps the counters as
above.

The cone
========

``eco/near_cull/netlist.tcl`` builds the compare by hand from the depth
field and ``cfg_near`` registers: a chain of majority gates over the
magnitudes (bits 30 to 0) in five blocks, each upper block built for both
values of its incoming carry and joined in a tree. The lowest block starts
from the sign bit of ``NEAR``, so the one chain gives depth > ``NEAR`` where
``NEAR`` is negative and depth >= ``NEAR`` otherwise, which is what each sign
case needs:

* a negative depth is dropped when ``NEAR`` is positive or zero, or when
  ``NEAR`` is negative and the depth's magnitude is the greater
* a depth that is not negative is dropped when ``NEAR`` is positive and the
  depth's magnitude is the smaller
* a depth or ``NEAR`` with a zero exponent counts as zero, and a NaN on
  either side drops nothing. A NaN has the greatest magnitude, so the
  compare alone keeps a positive NaN depth.

The compare needs only the inverted ``NEAR`` bits, which the registers give,
so it adds no inverters, and it sits beside the ``NEAR`` registers with the
``NEAR`` tests. The depth bits come over the long wires from inverters that
repair can size, and the depth's NaN and sign tests sit beside the depth
register, so that only their results cross. ``drop`` is one gate behind the
compare and ``keep`` two. The output buffer's next-state logic (head
and skid valid, ``sent``, ``drop_wait``, ``near_drop`` and ``sent_ctx``) is
written out gate by gate in the script. The splat counter's enable and the
new sticky registers take their logic from the synthesized netlist of the
changed RTL, and ``STATUS[4]`` joins the read data at the response buffer's
bit 4. Each new flop hangs on the nearest clock leaf of its domain and goes
into the shortest scan chain of its clock, ahead of the nearest register of
that chain, so that the chains of one clock stay within one flop of each
other. The first build put each flop into the chain of the nearest register
under its own clock gate, which left the core-clock chains 4 flops apart,
and the release run s6 failed the floorplan check on it.

Results
=======

The layout stage reports its edit, and the sign-off run s26 judged the
result against the stack-full fallback with the same limits. It ended in
``SIGNOFF PASS`` (29 checks passed, the record written).

.. list-table:: Cells, from sign-off's frozen check (run s26)
   :header-rows: 1

   * - Added
     - Removed
     - Resized
     - Moved
     - Nets routed again
   * - 144
     - 7
     - 31
     - 10
     - 350

The ports, pins, pin order and outline are unchanged, and the clock tree
differs only by the six new sinks, which ``frozen.except`` lists. The limits
are 150 cells added and 300 moved. Counted by name in the final DEF, 93 of
the added cells form the compare with its NaN, sign and zero tests and the
keep and drop terms, 17 the output buffer's new next-state logic with its two
flops, 24 the register file's counter enable, sticky flag and read data with
their four flops, and 10 sit at the top level: three gates taken from the
synthesized netlist and seven buffers that repair added for slew. The seven
removed cells are inverters and gates of the output buffer's old next-state
logic that the new logic replaces.

.. list-table:: Worst slack in ps, from the sign-off command
   :header-rows: 1

   * - Check
     - Before (run s5a)
     - After (run s26)
   * - Setup, func, slow corner
     - +59.1
     - +48.7
   * - Hold, func, slow corner
     - +21.7
     - +21.7
   * - Hold, func, fast corner
     - +9.1
     - +4.9
   * - Setup, shift, slow corner
     - +1143.5
     - +1144.7
   * - Hold, shift, fast corner
     - +9.1
     - +4.9

The worst setup path runs from the depth field through the compare to
``sent``. The worst hold path at FF is the new scan link into
``u_out/near_drop`` (from ``u_regs/cfg_row_c[13]``). Equivalence of the
final netlist with the resynthesized RTL of both patches is proved for all
13,710 registers, 236 outputs and 1,284 macro inputs (sign-off ``equiv``),
and the ``rtl`` check proves 13,178 of 13,763 registers, with 585 of 42,677
points resting on random cycles. Static drop is 9.38 mV (1.49% of 0.63 V),
power 63.5 mW, coverage 98.5% of lines and 97.9% of branches, and mutants
28 of 30 (20 of 20 in control logic); the two survivors are the base's.

Equivalence reference
=====================

As for the stack-full fallback, the reference is the Makefile's own
synthesis of the copy with both patches, with the base's script, constraints,
libraries, barred cells, kept hierarchy and register policy, so that its
13,710 registers pair with the layout's by name and polarity. Sign-off
counts 72,463 cells in it (run s26) against the base's 73,892. The cause is
the one given in the stack-full fallback's note: any live change of the
logic moves where synthesis ends its trade of spare time for area, and the
base's run ended with more cells and 10 ps of its estimate unspent (run
r20). Only equality with the patched RTL, which the ``rtl``
check proves, enters the proof.

Tests
=====

* ``+test=near`` (patched copy): a chunk of every kind of depth around
  ``NEAR`` = 4.0 (below, equal, just above, +0, -0, -4, the infinities, NaN
  and small positives), a chunk of four nodes whose 18 Gaussians are all
  dropped, which must complete, count in ``CHUNKS_DONE`` and raise its
  events, and a chunk of alternately kept and dropped Gaussians sent back to
  back under 40% ``splat_ready``; then one chunk under each of ``NEAR`` = +0,
  -0, -1.0, NaN, -NaN and the smallest subnormal (``near_zero``,
  ``near_minus_zero``, ``near_negative``, ``near_nan``, ``near_minus_nan``,
  ``near_subnormal``). Every chunk's splat set, the growth of ``SPLATS_SENT``
  and ``STATUS[4]`` are checked.
* A drop moved one core cycle at a time over 24 rounds against a W1C clear of
  ``STATUS[4]`` gives one clean step, as for ABORTED, and 16 rounds make a
  drop meet a transfer at the port.
* The unit benches of the output buffer (random depths and ``NEAR`` values,
  NaNs, zeros and subnormals of both signs included) and of the register
  file (a clear race of ``STATUS[4]``) pass.
* With the compare of the earlier rule, which dropped every depth that was
  zero or had its sign set, ``+test=near`` fails in all six ``NEAR``
  variants, ``+test=trees`` fails on its chunks at the near plane, and the
  output buffer's unit bench fails. With the ordered compare every bench run
  of the patched copy passes, in Verilator and in the simulator, and the
  workload run still measures one Gaussian every 11 cycles and one node
  every 3.

Not checked
===========

``NEAR`` = +infinity, or any value above about 2^24, culls every node in the
node test first, so only the output buffer's unit bench reaches it. The
four-state runs and random seeds other than 1 were not run on the patched
testbench outside the sign-off command.
