r32: node rate on narrow hierarchies
====================================

The workload run measures one node every 3.000 cycles, but its chunks are a
root with eight children, 64 nodes with eight children and about 440 leaves.
We measured the node rate on narrower chunks to see whether the target of
one node every 3 cycles holds there too.

Four full chunks were sent back to back (512 nodes and 80 Gaussians each,
``fill_valid`` high from the first header to the last beat, ``splat_ready``
held high), under a setting in which every node with children descends and
every leaf is emitted. Nodes are numbered breadth first, so node i's children
take the next free indices, and each chunk is a complete tree with a fixed
number of children per descending node. One leaf in three to six carries a
Gaussian, spread evenly, so no pop waits for a Gaussian-queue credit. The figure is core
cycles per node test from the 300th test to the 300th before the end (1,448
tests across three chunk boundaries), on the base RTL of commit 8c627c2.

.. list-table::
   :header-rows: 1

   * - Children per descending node
     - Levels
     - Cycles per node test
   * - 2
     - 10 (the last holds one node)
     - 4.457
   * - 3
     - 7
     - 3.338
   * - 4
     - 6
     - 3.005
   * - 5 to 8, drawn per node
     - 5
     - 3.000

The simulator and Verilator gave the same counts. In the first 10,000 core
cycles of the two-children stream, a pop was ready and held only by the
traversal's load bound in 3,366 cycles, against 1,877 pops. Bank grants, the
reorder buffer and credits held none.

Cause
-----

More than one node may be in flight only while more than 16 stack entries
are free and unreserved (specification, Traversal). At the held pops the
stack being popped held 14.7 entries on average and the other stack 0.6, so
it is the popping chunk's own ranges and reservations, one range for each
level and one reservation for each node in flight, that reach the bound. A
rule that counted only the popping stack would have let 1,267 of the 3,366
held pops through.

The bound is what the stack proof of run r14 rests on (entries used plus
reserved stay at or below 16 while several nodes are in flight), so the RTL
was left as it is and the miss is listed in the README and stated in the
specification's Throughput section: one node every 3 cycles holds for
hierarchies of five or more children per descending node.

Not rebuilt by make
-------------------

The cases came from a generator outside the repository, which builds its
chunks with the reference model's own writers and checks that every chunk
tests 512 nodes and sends 80 splats that match the model. The testbench's
node-interval window starts at its sixteenth node test, so the runs used a
copy of the bench with a plusarg that moves the window start. Neither is
committed, and no sign-off check covers these streams.
