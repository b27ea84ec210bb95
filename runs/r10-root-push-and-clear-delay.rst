r10: root push on a deep stack, and the clear delay of ABORTED
==============================================================

Bench runs in Verilator on the working tree on top of 9ee7acf, RTL
unchanged. Two review items were closed here, V10 and V7.

Root push and the stack bound
-----------------------------

The specification had a chunk's root push wait, like any push, for more than
16 free and unreserved entries. The traversal starts a chunk without that
test. We added a case that would break it if the bound were tight: a chunk
(tag 23) of four five-wide columns, in which every range's first node
descends, so four nodes per level are in flight until 16 entries are used or
reserved at level 5, and one column then descends alone to level 15. A small
chunk (tag 24) is sent behind it, with its header at each of 41 core-cycle
offsets (150 to 190) after the deep chunk's last beat. Its node writes meet the
deep chunk's reads in each order, and its root is pushed before, during and
after each of the last four serial steps.

A copy of the design that recorded the peak of the stack count (not
committed) gave 27 entries at every offset from 31 to 180 and 26 from 181
on, where the root comes after the deepest point. Earlier offsets give 18 to
26, because the newer root then counts against the 16-entry rule. The
specification now derives the bound for both stacks together,
16 + 14 + 1 = 31 entries, and the traversal is unchanged. The old bound of 31
entries plus one reservation for one chunk counted a serial entry at level 1,
where only the root's child range can be.

The traversal's own assertion (``used_next <= 32``, "stack overflow") is the
check that no push finds the 32 entries full. Verilator evaluates immediate
assertions by default, so it is on in every run. The testbench does not probe
the traversal, since the bench must not reach inside the design and also runs
on netlists. A copy of the design whose pops ignored the 16-entry rule
(``POP_LOAD_LIMIT`` raised to 63) failed it in ``+test=trees``::

    [5364000] %Error: pcu_trav.sv:492: Assertion failed in pcu_tb.dut.u_trav: stack overflow

Clear of ABORTED
----------------

The W1C write is accepted at an ``axi_clk`` edge (core edge 0), the clear
pulse runs from edge 2 to edge 4, the core acts at edge 4 only, and reads
mask the bit while the pulse is high. A header with a node count of 0 sets
ABORTED at the third core edge after its fill handshake. The interface
document now states both, so the first fill handshake whose abort survives
the clear is exactly one core cycle after the write. ``+test=conflicts``
checks that step, and reads ``STATUS`` 0, 2, 4 and 6 core cycles after the
write (1, 0, 0, 0 expected and read).

.. list-table::
   :header-rows: 1

   * - Run
     - Before (9ee7acf)
     - After
   * - ``+test=trees``
     - PASS, 29,415 cycles, 0.5 s
     - PASS, 84,013 cycles, 1.1 s
   * - ``+test=conflicts``
     - PASS, 11,757 cycles, step at 1 not checked
     - PASS, 12,145 cycles, step at 1 checked
   * - Other six runs
     - PASS
     - PASS, cycles unchanged
   * - ``node_interval``, ``gaussian_interval``
     - 3.000, 11.000
     - 3.000, 11.000

The "before" trees run already had the two new chunks in its case files, run
one at a time and back to back, but not the offset sweep. Not run here: the
four-state simulator, starts from random states, the sign-off bench,
coverage and mutant checks, and the unit benches, which the unchanged RTL
does not need.
