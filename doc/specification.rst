==========================
Cerulean-PCU specification
==========================

The PCU is the Gaussian projection and level-of-detail culling unit of a
splatting renderer SoC, which carries four of them, one per render slice. It
takes one chunk of a scene's bounding-sphere hierarchy at a time (up to 512
nodes and 512 Gaussians), walks it depth first with a level-of-detail test, and
turns every Gaussian of each emitted node into a 192-bit splat record for the
binning unit. The streaming engine writes the next chunk into the idle half of
every memory bank while we traverse the other half, so fill and traversal
overlap. The block is one flat level, ``pcu``, in ASAP7 at 800 MHz, with twelve
SRAM macros. It was planned at about 50,000 cells and has 81,507 as routed
(see Size).

The ports, the register map and every outcome at the ports are given in the
Cerulean-PCU interface document. This document covers the function, the sizes, the
floorplan, the clocking and the budgets.

Figures marked *(estimate)* rest on the planned cell counts or on the fakeram
models of the SRAMs, whose views are typical only. The first synthesis,
placement and routing have since been run, and their figures stand next to the
planned ones, each with the run that made it. The runs are recorded in Runs.

Data flow
=========

A chunk enters through the 128-bit fill port and is written into the idle half
of the four banks. When the whole chunk is written, the traversal engine
pushes the root and starts popping nodes. Each pop sends a node read to the
bank that holds the node, the reorder buffer returns the records in pop
order, and the node test decides whether the node is culled, emitted or
descended into. A descend pushes the node's child range onto the stack. An
emitted node's Gaussian range goes into the Gaussian queue, and the Gaussian
fetch reads one Gaussian per interval and hands it to the projection pipeline.
The projection transforms the Gaussian and forms its screen position,
2D covariance, conic and tile box, and the splat output sends the result on a
valid/ready port.

.. list-table:: Units and their cell budgets at eight multiply-add units
   :header-rows: 1
   :widths: 18 52 12

   * - Module
     - Function
     - Cells
   * - ``pcu_fill``
     - Fill port, header and framing checks, Gaussian packing, bank writes,
       halves and chunk contexts
     - 3,500
   * - ``pcu_bank`` (x4)
     - One node macro, one 256x128 and one 256x32 Gaussian macro, write
       arbitration, read data registers
     - in fill and fetch
   * - ``pcu_trav``
     - 32-entry stack, pops, node read queues per bank
     - 3,000
   * - ``pcu_rob``
     - Eight-entry reorder buffer
     - 3,000
   * - ``pcu_ntest``
     - Range checks, frustum and distance test, error test, decision
     - 5,500
   * - ``pcu_gfetch``
     - Eight-entry Gaussian queue, one Gaussian read per interval
     - 1,500
   * - ``pcu_proj``
     - ``MAC_COUNT`` FP32 fused multiply-add units (3,500 cells each), one
       reciprocal and square-root unit used by all of them, operand muxes, result registers
     - 36,000
   * - ``pcu_out``
     - Two-entry skid buffer to the splat port
     - 1,000
   * - ``pcu_regs``
     - AXI4-Lite slave, shadow set, commit handshake, interrupt, active copy,
       counters
     - 5,000
   * - Wrappers
     - ``pcu_sram_256x128``, ``pcu_sram_256x32``, ``pcu_icg``,
       ``pcu_rst_sync``
     - 100

Size
====

The table sums to 58,600 cells at eight units *(estimate)*. The projection
holds 28,000 of them in its eight units, so the block outside the units is
about 30,600 cells and the count before placement is

   cells = 30,600 + 3,500 x MAC_COUNT

Placement adds about 1,500 hold buffers in front of the SRAM inputs (see
Timing), plus clock and repair buffers. Six units give 51,600 cells before
placement and seven give 55,100 *(estimate)*, so the count that comes nearest
50,000 cells as placed is expected to be six or seven.

``MAC_COUNT`` is set by the first full synthesis, within 6 to 12. One
multiply-add unit, the operand muxes and the reciprocal unit are synthesized
alone first, at 1.25 ns at the slow corner, to check the per-unit figure. The
Gaussian interval follows from the count:

   GAUSS_INTERVAL = ceil(64 / MAC_COUNT)

.. list-table:: Gaussian interval by unit count
   :header-rows: 1

   * - ``MAC_COUNT``
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
   * - ``GAUSS_INTERVAL`` (cycles)
     - 11
     - 10
     - 8
     - 8
     - 7
     - 6
     - 6
   * - Slots (units x interval)
     - 66
     - 70
     - 64
     - 72
     - 70
     - 66
     - 72

Every count offers at least the 63 slots that the projection's operation table
needs.

Corrected plan
--------------

The estimate above was 50,000 cells, and the first synthesis showed that it
was low. The whole block gave 79,036 cells at eight units (run r02), so
``MAC_COUNT`` is 6, the smallest count allowed, and ``GAUSS_INTERVAL`` is 11.
At six units the synthesized block has 72,279 cells (run r03), against 51,600
by the formula above. The estimate was wrong in three places. A multiply-add
unit with its operand mux takes about 4,200 cells instead of 3,500 (run r01).
ASAP7's flops have only an inverted output, which adds an inverter to most
registers (about 2,350 in the register file alone, run r02). The control
units (node test, reorder buffer, Gaussian fetch) hold more pipeline and side
registers than their budgets allowed. We keep the first estimate beside the
corrected plan below, so that the error stays visible.

No function was cut to reach a size, and no logic was added to reach one.
The corrected plan is

   cells after synthesis = 47,100 + 4,200 x MAC_COUNT

which gives 72,300 at six units. Placement adds hold buffers, the clock trees
and repair buffers, about 9,000 cells in the routed base (81,507 placed in
the netlist-freeze run s4), so the routed block is planned at about 82,000
cells. The specification's ceiling of 100,000 cells stands.

.. list-table:: Cells by unit at six multiply-add units
   :header-rows: 1

   * - Module
     - First estimate
     - Synthesized (run r03)
     - Corrected plan
   * - ``pcu_proj``
     - 29,000
     - 41,674
     - 41,700
   * - ``pcu_ntest``
     - 5,500
     - 7,351
     - 7,400
   * - ``pcu_regs``
     - 5,000
     - 5,629
     - 5,700
   * - ``pcu_rob``
     - 3,000
     - 4,543
     - 4,600
   * - ``pcu_gfetch``
     - 1,500
     - 3,310
     - 3,300
   * - ``pcu_trav``
     - 3,000
     - 3,307
     - 3,300
   * - ``pcu_fill``
     - 3,500
     - 3,136
     - 3,100
   * - ``pcu_bank`` (x4)
     - in fill and fetch
     - 1,307
     - 1,300
   * - ``pcu_out``
     - 1,000
     - 804
     - 800
   * - Wrappers and top-level logic
     - 100
     - 1,218
     - 1,200
   * - Total after synthesis
     - 51,600
     - 72,279
     - 72,300
   * - Hold, clock and repair buffers
     - 1,500 hold buffers and a few clock buffers
     - \-
     - 9,000
   * - Total as routed
     - about 50,000
     - \-
     - 82,000

Records and the chunk stream
============================

Bit ranges count from bit 0 of the record, and reserved bits are ignored on
input.

.. list-table:: Chunk header, 128 bits
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Format
   * - [9:0]
     - Node count
     - Unsigned, legal 1 to 512
   * - [25:16]
     - Gaussian count
     - Unsigned, legal 0 to 512
   * - [38:32]
     - Chunk tag
     - Carried into every splat of the chunk

.. list-table:: Node record, 128 bits
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Format
   * - [21:0]
     - Center x
     - Signed Q14.8, two's complement
   * - [43:22]
     - Center y
     - Signed Q14.8
   * - [65:44]
     - Center z
     - Signed Q14.8
   * - [81:66]
     - Radius
     - FP16
   * - [97:82]
     - Geometric error
     - FP16
   * - [106:98]
     - First child
     - Node index
   * - [110:107]
     - Child count
     - 0 means a leaf
   * - [119:111]
     - First Gaussian
     - Gaussian index
   * - [126:120]
     - Gaussian count
     - 0 to 127

.. list-table:: Gaussian record, 160 bits, all FP16
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [15:0], [31:16], [47:32]
     - Offset x, y, z from the node center
   * - [63:48], [79:64], [95:80]
     - Covariance xx, xy, xz
   * - [111:96], [127:112], [143:128]
     - Covariance yy, yz, zz
   * - [159:144]
     - Opacity

Bits 127:0 of a Gaussian record go to the bank's 256x128 Gaussian macro and
bits 159:128 to its 256x32 macro.

.. list-table:: Splat record, 192 bits
   :header-rows: 1
   :widths: 15 30 55

   * - Bits
     - Field
     - Format
   * - [8:0]
     - Gaussian index
     - Index within its chunk
   * - [15:9]
     - Chunk tag
     - From the header
   * - [23:16], [31:24]
     - Tile x0, y0
     - 16-pixel tiles, inclusive
   * - [39:32], [47:40]
     - Tile x1, y1
     - Inclusive, and x0 > x1 marks an empty box
   * - [71:48]
     - Pixel x
     - Signed Q16.8
   * - [95:72]
     - Pixel y
     - Signed Q16.8, origin at the top left
   * - [127:96]
     - View depth
     - FP32, the clip-space w
   * - [143:128], [159:144], [175:160]
     - Conic a, b, c
     - FP16, scaled by 1024
   * - [191:176]
     - Opacity
     - FP16, copied from the record

A chunk is sent as its header beat, then one beat per node in index order
(node i is beat 1 + i), then the Gaussian region. The region is the Gaussian
records laid end to end, Gaussian g at region bits 160g to 160g + 159, and
region beat k carries region bits 128k to 128k + 127. The region takes
ceil(160G / 128) beats for G Gaussians, and the padding bits of its last beat
are ignored. ``fill_last`` marks the final beat of the chunk. A full chunk is
1 + 512 + 640 = 1,153 beats. Node 0 is the root.

The fill counts beats from the header. A ``fill_last`` before the counted end,
or a counted end without ``fill_last``, is a framing error. A header with a
count out of range is handled the same way. The chunk is aborted at the fill,
and the fill accepts and drops its beats up to and including the first beat
that carries ``fill_last``, counting the beat on which the error is found:

* An early ``fill_last`` ends the aborted chunk on that beat, and the next beat
  is taken as a header.
* A missing ``fill_last`` drops the beats after the counted end up to and
  including the first one that carries ``fill_last``.
* A header with a count out of range drops the beats after it up to and
  including the first one that carries ``fill_last``, or nothing more when the
  header itself carries it.

For example, a chunk with a node count of 5 that carries ``fill_last`` on node
beat 2 ends there, and the following beat is the next chunk's header. An
aborted chunk never starts traversal and sends no splat, and it counts as done
with an error (see Aborts).

Memories, halves and contexts
=============================

Bank b (0 to 3) holds node i where i mod 4 = b and Gaussian g where g mod 4 = b,
at address {half, index[8:2]}. Each bank has one node macro
(``fakeram_256x128``), a Gaussian low macro (``fakeram_256x128``) and a
Gaussian high macro (``fakeram7_256x32``), each behind its wrapper. The macros
are single-ported. A fill write always wins its macro's cycle, so the streaming
engine never waits on traversal, and a read that loses waits in its bank queue.
Node and Gaussian macros are separate, so a node write never blocks a Gaussian
read and a Gaussian write never blocks a node read. A read granted in cycle t
reaches the macro output in t + 1 and the bank's read data register in t + 2.
The fakeram output is not held while ``ce_in`` is low, so the bank register
holds it until the next grant. This register also splits the 512 node bits and
640 Gaussian bits into one macro-to-flop cycle and one flop-to-consumer cycle.

Chunk k, counting accepted headers from reset with aborted chunks included,
goes into half k mod 2. Each half has a node part and a Gaussian part, held
and released separately:

* The node part is held by the chunk from its header and released when the
  chunk's traversal has finished, which means its stack is empty and none of
  its nodes is in flight.
* The Gaussian part is owned by the context that wrote its first Gaussian beat
  into it. Only that context releases it, when its traversal has finished and
  the Gaussian fetch has issued its last Gaussian read.

A chunk with no Gaussians never owns or releases a Gaussian part, and a chunk
aborted at the fill never starts and releases what it holds when the error is
found. The fill gives a header a context only when a chunk context is free and
the half's node part is free, and writes the chunk's first Gaussian beat only
when the half's Gaussian part has no owner. A beat that waits is held in the
fill's input buffer, and the interface document gives the point at which
``fill_ready`` falls (section Fill port). Both halves are free after reset. A
write therefore never reaches data that is still to be read. For example,
while chunk 0 in half 0 still has Gaussians to read, chunk 2 with no Gaussians
can pass through half 0, but the first Gaussian beat of chunk 4 waits until
chunk 0 has issued its last Gaussian read.

There are four chunk contexts, so the next chunk can be filled while earlier
chunks still drain their Gaussians. A chunk gets a free context with its
header. The context holds the tag, the half, the node and Gaussian counts, the
error flag and the count of Gaussians issued to the projection but not yet
accepted at the splat port. The 2-bit context id travels with every stack
entry, node read, reorder-buffer entry, Gaussian queue entry and projection
slot. A chunk is done when its traversal and fetch have finished and every
Gaussian it issued has been accepted at the splat port. Chunk done frees the
context, counts the chunk in ``CHUNKS_DONE`` and raises the chunk-done event,
with the chunk-error event when the error flag is set.

Traversal
=========

The stack holds 32 entries of {context, first index, count, level}. Two stacks
share the storage: chunks in half 0 grow from the bottom and chunks in half 1
from the top. Each has its own pointer and top-of-stack register, which update
for a push and a pop in one cycle. Because the halves alternate and a half's
node part is released only when its traversal ends, at most two chunks are in
traversal, one per stack.

A chunk can start once all its beats are written, nodes and Gaussians, and
the configuration rule allows it (see Configuration). Chunks start in the
order of their headers. Because a chunk waits for all its beats, a framing
error is always found before the chunk could start, and a Gaussian read never
overtakes its write. Starting means pushing the root range {first 0, count 1,
level 0}. A pop takes the next node of a top range and sends its read. A
node's child range is ready to pop at most 11 cycles after the node was
popped, without bank conflicts. At one node every 3 cycles about four nodes
are in flight, and the reorder buffer holds eight.

Pop rules:

* At most one pop every 3 cycles.
* The older live chunk is popped first. The newer chunk's top range is popped
  only in a slot where the older chunk has no range to pop. The newer chunk's
  root is the exception and takes the first pop that the rules allow after the
  chunk starts, so its children already wait when the older chunk runs dry and
  no slot is lost at the boundary.
* A pop reserves one stack entry for the push its node may need. A pop that
  takes the last node of its range needs no new reservation, because it frees
  that range's entry.
* More than one node may be in flight only while more than 16 entries are free
  and unreserved. Otherwise a pop waits until no node is in flight, and then
  exactly one is in flight until it is decided.
* A chunk start pushes the root range without that test, and it is the only
  push that no reservation covers.
* A pop needs a free reorder-buffer entry and one Gaussian queue credit (free
  queue entries minus nodes in flight must be above zero), so an emit never
  finds the queue full.

The root is level 0 and a child range carries its parent's level plus one. The
maximum depth is 16 levels (0 to 15), and a node at level 15 that would descend
aborts its chunk with a depth error. With these rules the entries used by both
stacks together are bounded by three terms:

* While several nodes are in flight, entries used plus reserved stay at or
  below 16. A pop is made only at 15 or fewer, and a decision only turns its
  reservation into an entry or frees it.
* Beyond that, nodes are popped and decided one at a time. Each push then lands
  on the range that its node came from, one level deeper, so the entries added
  this way have distinct levels. Level 1 holds only the root's child range, so
  they lie between levels 2 and 15, which is at most 14 entries.
* A chunk start adds the newer chunk's root range, which the root's child range
  replaces once the root is decided. The newer chunk pops nothing else while
  the older chunk has a range left, and only one newer chunk can be live, so
  this adds one entry.

The stacks therefore never hold more than 16 + 14 + 1 = 31 of the 32 entries,
and a push never finds them full, although a chunk start does not wait for
free entries. A legal chunk of at most 16 levels never overflows and never
deadlocks, and its splat set does not depend on timing. The deepest chunk of
``+test=trees`` (tag 23) reaches 27 entries: 16 entries while four nodes per
level are in flight down to level 5, one more per level on a serial descent
from level 6 to level 15, and the root range of the chunk behind it (run r10).
The bound of 31 holds for any timing of bank conflicts.

A legal node of a chunk with N nodes and G Gaussians, at index i, has:

* first child > i and first child + child count <= N, when its child count is
  above zero,
* first Gaussian + Gaussian count <= G, when its Gaussian count is above zero.

Every node is checked as it is read, before the test.

These rules let a node be the child of several parents, so the hierarchy of a
legal chunk can be a graph rather than a tree. Such a chunk is tested as often
as its nodes are reached, and a node reached twice is tested twice and can be
emitted twice. A tree tests each node at most once, so the traversal counts
the pops of each chunk at pop time. The pop that would be pop N + 1 of a chunk
with N nodes is not made, and the chunk aborts with a node-visit error
instead. A chunk therefore never takes more than N node tests, whatever its
shape.

Aborts
------

An illegal node, a depth error or a node-visit error aborts its chunk. The
rest of its traversal is dropped: its stack entries are removed and its nodes
in flight are discarded without being counted. Gaussians already queued still
go out. The chunk's error flag and ``STATUS.ABORTED`` are set, and at chunk
done the chunk-error event fires with the chunk-done event. The splat set of
an aborted chunk is a subset of the set that the chunk gives with its faulty
node culled, and its counter values are not exact. Nodes popped before the
faulty one are decided as usual and those popped after it are dropped, and the
pop order depends on timing. An abort at the fill (framing or header) behaves
the same, with an empty splat set.

Node test
=========

The node test is exact integer arithmetic on six fixed-point multiply-add
lanes. The center (cx, cy, cz) is read as signed Q14.8, that is, integers in
units of 2^-8.

* The radius and the geometric error are converted from the FP16 magnitude
  (sign ignored) to unsigned Q14.8 by truncation toward zero. A subnormal gives
  0. Values of 16,384 and above, infinity and NaN saturate to 2^22 - 1.
* Row k (0 to 4) has signed Q1.14 coefficients a, b, c and a signed Q16.8
  offset d. Its distance is
  dist_k = floor((a cx + b cy + c cz) / 2^14) + d, in units of 2^-8. Rows 0 to
  3 are the four side planes and row 4 gives the view depth z = dist_4.
* ``NEAR`` and ``FAR`` are converted to signed integers in units of 2^-8 by
  truncation toward zero, saturated to [-2^31, 2^31 - 1], with NaN giving 0.
  The conversion is done when the active copy is taken.

A node is culled when any side plane has dist_k < -radius, or
z + radius < near, or z - radius > far. Otherwise it is emitted when it is a
leaf or when error x ``LOD_SCALE`` <= z x 2^12, which compares the projected
error with the screen threshold without a divide. Any other node descends. All
compares are exact and wide enough not to overflow. For example, a node with
an error of 0.5 (128 in Q14.8) at a depth of 100 (25,600) under a
``LOD_SCALE`` of 1,000 (4,096,000 in Q12.12) gives 524,288,000 against
104,857,600, so it descends. An emitted node with Gaussians puts {context,
first Gaussian, count, center} into the Gaussian queue. The fetch holds the
range it is reading in a register of its own, so the queue's eight entries
hold only ranges that wait, and the next range moves into service in the
cycle of the last read of the one before.

Projection
==========

The projection follows the vertex path of the Digital ASIC Fabrication design
document, section 4.3.1.2.1 (Vertex Shading). The host composes one
view-projection matrix that already holds the viewport map, with y flipped to a
top-left origin. The mean is the node center plus the record's offset. The
pipeline forms clip = M [mean, 1], takes one reciprocal of w for both x and y,
builds the Jacobian of the pixel map at the mean, then the 2D covariance
J Sigma J^T with 0.3 added on the diagonal as a low-pass term, the conic from a
second reciprocal, and the radius from the larger eigenvalue.

Number formats
--------------

The reference model implements the same operations bit for bit, so the
testbench compares exact records.

* ``fma(a, b, c)`` is FP32 a x b + c, exact, rounded once to nearest even.
  Subnormal inputs read as zero of their sign. The result is rounded with an
  unbounded exponent, then becomes zero of its sign when its magnitude is
  below 2^-126 and infinity of its sign when it is 2^128 or above. An exact
  zero result is -0 only when a x b and c are both zeros with negative signs
  (the sign of a x b is the XOR of the signs of a and b), else +0. A NaN input,
  infinity times zero and infinity minus infinity give the canonical NaN
  0x7FC00000. An infinite a x b plus a finite c gives that infinity.
* ``rcp(x)`` is 1/x rounded to nearest even. A subnormal input reads as zero.
  rcp(+-0) = +-infinity, rcp(+-infinity) = +-0, and NaN gives 0x7FC00000. A
  result below 2^-126 in magnitude becomes zero of its sign.
* ``sqrt(x)`` is rounded to nearest even. +-0 gives +-0, a subnormal input
  reads as zero of its sign, x < 0 and NaN give 0x7FC00000, and +infinity
  gives +infinity.
* FP16 to FP32 is exact. A subnormal FP16 reads as zero of its sign, infinity
  stays infinity and NaN gives 0x7FC00000.
* Q14.8 to FP32 is exact.
* The conic goes to FP16 scaled: v x 1024 is rounded to nearest even to 11
  significant bits with an unbounded exponent, as for fma. A magnitude below
  2^-14 after rounding becomes zero of its sign, a magnitude of 65,520 or more
  before rounding becomes infinity of its sign, and NaN gives 0x7E00.
* Pixel x and y go to Q16.8 as v x 256 truncated toward zero, saturated to
  [-2^23, 2^23 - 1], with NaN giving 0. A value saturates when v x 256
  truncated toward zero falls outside that range, which makes the splat not
  valid (see Splat fields and special cases).
* Negation (-px, -b, -bb below) flips the sign bit.

The scale of 1024 is exact and keeps the conic a normal FP16 number from the
smallest splat (about 3,400 after the low-pass term) up to a sigma of 4,096
pixels. For example, an isotropic splat of sigma 200 pixels has a conic a of
2.5e-5, below FP16's smallest normal, and is sent as 0.0256.

Operation table
---------------

The projection runs 63 fused multiply-adds, two reciprocals and two square
roots per Gaussian. M[i] is ``MATRIX`` i, cx to cz come from the node center,
ox to szz from the record. The constants are exact FP32: 0.3 is 0x3E99999A and
0.1 is 0x3DCCCCCD. In a chain, each step adds to the partial sum of the step
before.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - No.
     - Result
     - Operation
   * - 1
     - mx
     - fma(ox, 1.0, cx)
   * - 2
     - my
     - fma(oy, 1.0, cy)
   * - 3
     - mz
     - fma(oz, 1.0, cz)
   * - 4
     - x0
     - fma(M2, mz, M3)
   * - 5
     - x1
     - fma(M1, my, x0)
   * - 6
     - xc
     - fma(M0, mx, x1)
   * - 7
     - y0
     - fma(M6, mz, M7)
   * - 8
     - y1
     - fma(M5, my, y0)
   * - 9
     - yc
     - fma(M4, mx, y1)
   * - 10
     - w0
     - fma(M14, mz, M15)
   * - 11
     - w1
     - fma(M13, my, w0)
   * - 12
     - w
     - fma(M12, mx, w1)
   * - R1
     - rw
     - rcp(w)
   * - 13
     - px
     - fma(xc, rw, +0)
   * - 14
     - py
     - fma(yc, rw, +0)
   * - 15
     - t00
     - fma(-px, M12, M0)
   * - 16
     - t01
     - fma(-px, M13, M1)
   * - 17
     - t02
     - fma(-px, M14, M2)
   * - 18
     - t10
     - fma(-py, M12, M4)
   * - 19
     - t11
     - fma(-py, M13, M5)
   * - 20
     - t12
     - fma(-py, M14, M6)
   * - 21
     - j00
     - fma(t00, rw, +0)
   * - 22
     - j01
     - fma(t01, rw, +0)
   * - 23
     - j02
     - fma(t02, rw, +0)
   * - 24
     - j10
     - fma(t10, rw, +0)
   * - 25
     - j11
     - fma(t11, rw, +0)
   * - 26
     - j12
     - fma(t12, rw, +0)
   * - 27
     - T00.0
     - fma(j00, sxx, +0)
   * - 28
     - T00.1
     - fma(j01, sxy, T00.0)
   * - 29
     - T00
     - fma(j02, sxz, T00.1)
   * - 30
     - T01.0
     - fma(j00, sxy, +0)
   * - 31
     - T01.1
     - fma(j01, syy, T01.0)
   * - 32
     - T01
     - fma(j02, syz, T01.1)
   * - 33
     - T02.0
     - fma(j00, sxz, +0)
   * - 34
     - T02.1
     - fma(j01, syz, T02.0)
   * - 35
     - T02
     - fma(j02, szz, T02.1)
   * - 36
     - T10.0
     - fma(j10, sxx, +0)
   * - 37
     - T10.1
     - fma(j11, sxy, T10.0)
   * - 38
     - T10
     - fma(j12, sxz, T10.1)
   * - 39
     - T11.0
     - fma(j10, sxy, +0)
   * - 40
     - T11.1
     - fma(j11, syy, T11.0)
   * - 41
     - T11
     - fma(j12, syz, T11.1)
   * - 42
     - T12.0
     - fma(j10, sxz, +0)
   * - 43
     - T12.1
     - fma(j11, syz, T12.0)
   * - 44
     - T12
     - fma(j12, szz, T12.1)
   * - 45
     - a.0
     - fma(T00, j00, 0.3)
   * - 46
     - a.1
     - fma(T01, j01, a.0)
   * - 47
     - a
     - fma(T02, j02, a.1)
   * - 48
     - b.0
     - fma(T00, j10, +0)
   * - 49
     - b.1
     - fma(T01, j11, b.0)
   * - 50
     - b
     - fma(T02, j12, b.1)
   * - 51
     - c.0
     - fma(T10, j10, 0.3)
   * - 52
     - c.1
     - fma(T11, j11, c.0)
   * - 53
     - c
     - fma(T12, j12, c.1)
   * - 54
     - bb
     - fma(b, b, +0)
   * - 55
     - det
     - fma(a, c, -bb)
   * - R2
     - rd
     - rcp(det)
   * - 56
     - ka
     - fma(c, rd, +0)
   * - 57
     - kb
     - fma(-b, rd, +0)
   * - 58
     - kc
     - fma(a, rd, +0)
   * - 59
     - s
     - fma(a, 1.0, c)
   * - 60
     - mid
     - fma(s, 0.5, +0)
   * - 61
     - disc
     - fma(mid, mid, -det)
   * - S1
     - q
     - sqrt(dm), where dm = disc when disc >= 0.1, else 0.1 (also when disc
       is NaN)
   * - 62
     - lam
     - fma(q, 1.0, mid)
   * - S2
     - sl
     - sqrt(lam)
   * - 63
     - rad
     - fma(sl, 3.0, +0)

The tile edges are formed in fixed point after the pixel conversion, which
keeps the list within the 64 slots of eight units at an 8-cycle interval.

Splat fields and special cases
------------------------------

* px_fx and py_fx are px and py converted to Q16.8.
* The radius in whole pixels is rad_i = floor(rad) + 1, saturated to 32,767.
* x_lo = px_fx - 256 rad_i and x_hi = px_fx + 256 rad_i, exact in 26 signed
  bits. The tile edges are tx0 = x_lo >> 12 and tx1 = x_hi >> 12, arithmetic
  shifts, which floor-divide by 16 pixels. The same holds for y with py_fx.
* The splat is valid when all of these hold:

  * w > 0 (neither zero nor NaN),
  * det > 0 and finite,
  * rad finite,
  * px and py finite, and neither saturates in the conversion to Q16.8,
  * the box meets the viewport (tx1 >= 0, ty1 >= 0, tx0 <= ``VIEWPORT[7:0]``
    and ty0 <= ``VIEWPORT[15:8]``),
  * none of the three scaled FP16 conic values is infinite.

* A valid splat has x0 = max(tx0, 0), x1 = min(tx1, ``VIEWPORT[7:0]``), the
  same for y with ``VIEWPORT[15:8]``, and the conic a, b, c from ka, kb, kc.
* A splat that is not valid has x0 = y0 = 0xFF, x1 = y1 = 0x00 and a zero
  conic (0x0000 in all three fields).
* Pixel x and y, the depth (the raw FP32 bits of w) and the opacity are sent
  as computed, valid or not.

This covers the special cases. A Gaussian at or behind the camera plane
(w <= 0) is sent with an empty box and a zero conic, whatever its
pixel position. So is a Gaussian whose determinant comes out zero or negative,
which FP16 rounding of a thin covariance can cause, and one wholly off the
viewport. Infinities and NaNs from the arithmetic end in the same way, because
they fail one of the finite tests. A pixel position that saturates is never
used for a box, so tiles are only formed from exact positions. For example,
px = 40,000 with rad = 30,000 saturates to about 32,768 pixels, and on a
viewport of 256 tile columns its box would cover columns 172 to 255, which the
Gaussian does not touch, so it is sent not valid. The base design never drops
a Gaussian, so the splat count of a chunk equals the Gaussian count of its
emitted nodes.

For example, px = 100.5 and rad = 7.2 give rad_i = 8, x_lo = 23,680 and
x_hi = 27,776, so tx0 = 5 and tx1 = 6.

Schedule
--------

A constant function places every operation on a unit and a slot of the
``GAUSS_INTERVAL``-cycle interval (a static modulo schedule) from
``MAC_COUNT`` and the unit latencies. A new Gaussian enters every interval when
the pipeline is not stalled, and several are in flight. Results live in
pipeline registers named by the schedule, and each unit has its own operand
mux. The reciprocal and square-root unit is pipelined and used four times per
Gaussian. Elaboration fails when the 63 operations do not fit
``MAC_COUNT`` x ``GAUSS_INTERVAL`` slots or cannot be placed. The whole
pipeline stalls together when the splat output cannot take a result, and the
stall is computed from registered state only.

Configuration
=============

The host writes a shadow register set over AXI4-Lite and commits it with
``CTRL.COMMIT``. While a commit is pending the shadow set is locked. The core
takes a committed set into its active copy only when no chunk is live, where a
chunk is live from its start (root push) until it is done. A chunk starts only
when the active copy is valid and no commit waits to be taken. When a commit is
pending, ready chunks wait, the live ones finish, the core takes the set and
the waiting chunks start under it. When nothing is live the core takes the set
within a few cycles. A chunk is therefore tested and projected entirely under
one setting, and chunks under one setting overlap freely. The active copy keeps
``NEAR`` and ``FAR`` as FP32 as well as in fixed point, for the near-depth
change. After a core reset the active copy is invalid until a set is
committed. The register map and the handshake are in the interface document
(section Registers).

Throughput
==========

The sustained targets are one node every 3 cycles and one Gaussian every
``GAUSS_INTERVAL`` cycles, across chunk boundaries. Both need the fill to keep
ahead of traversal. A full chunk fills in 1,153 cycles and takes 1,536 cycles
to traverse when all its 512 nodes are tested, so back-to-back full chunks keep
it ahead. The node rate also holds only while no pop waits for a
Gaussian-queue credit, and a queue that never fills is not enough for that. At
full rate three nodes are in flight at each pop, so a pop waits as soon as
more than four ranges wait behind the one in service. In practice this takes chunks with fewer
than 3 / ``GAUSS_INTERVAL`` Gaussians per tested node and with their Gaussian
leaves spread out rather than in groups of many siblings. The Gaussian rate
needs ``splat_ready`` high and a Gaussian always waiting in the fetch.

The node rate also needs hierarchies wide enough for the pop rules (see
Traversal). More than one node is in flight only while more than 16 stack
entries are free and unreserved. A chunk whose nodes descend with few
children holds a range for each level and a reservation for each node in
flight, so it reaches that bound and its pops then wait for the node in
flight. On four back-to-back full chunks (512 nodes and 80 Gaussians each,
complete trees numbered breadth first) the block tests one node every 4.457
cycles with two children per descending node, 3.338 with three, 3.005 with
four and 3.000 with five to eight (run r32). One node every 3 cycles is
therefore met on hierarchies of five or more children per node, as in the
workload, and missed on narrower ones.

The testbench's workload run (``+test=workload``) streams at least three
back-to-back full chunks under one setting. It measures the node interval as
core cycles per node test over at least 1,000 node tests, in a stretch in
which no pop waits for a Gaussian-queue credit, and the Gaussian interval as
core cycles per accepted splat over at least 1,000 Gaussians with
``splat_ready`` held high. Both stretches cross chunk boundaries. The run
prints:

.. code-block:: text

   FIGURE node_interval <cycles per node>
   FIGURE gaussian_interval <cycles per Gaussian>
   FIGURE mac_units <MAC_COUNT>

The node interval must be at most 3.0 and the Gaussian interval at most
``GAUSS_INTERVAL`` for the printed count.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Clock
     - Period
     - Use
   * - ``core_clk``
     - 1.25 ns
     - Everything except the AXI slave, the shadow set and the interrupt
   * - ``axi_clk``
     - 2.5 ns
     - Divided from the same source outside the block, rising edges on every
       other ``core_clk`` rising edge
   * - both, shift mode
     - 10 ns
     - Driven in phase by the tester

The two functional clocks are timed together as synchronous clocks, with no
synchronizer and no exception between them, and both trees are balanced to
each other. A path between them gets 1.25 ns. An AXI-side pulse lasts two core
cycles, and a one-cycle core pulse can fall between AXI edges, so every signal
that crosses is a level or a pulse stretched to two core cycles. The crossings
are listed in the interface document.

In the routed design (run r04) the mean insertion delay at the slow corner is
288 ps for ``core_clk``, with 43 ps of skew, and 295 ps for ``axi_clk``, with
8 ps of skew. The ``axi_clk`` tree is delayed at its root to match.

Resets
------

``core_rst_n`` and ``axi_rst_n`` are active low, one per domain, and can
change at any time against the clocks. Each goes through a plain two-flop
synchronizer on its own clock (``pcu_rst_sync``), so the synchronized reset
both asserts and releases on the second edge of the clock after the input
changes. Every other flop of the domain takes it as a synchronous reset. No
flop in the block has an asynchronous set or reset, so every flop is a scan
flop, which matters because ASAP7's scan flops have no asynchronous reset.
Flops that hold only data have no reset and are never used before a valid bit
that the reset clears. The clocks run during reset. An input that changes
within the setup window of an edge can be caught one edge later, so the
testbench changes the reset inputs away from clock edges.

Take a reset input that falls in the cycle before edge e1 of its clock. The
synchronizer's first flop takes the low value at e1 and its second flop at e2,
where the reset takes hold. In the two cycles up to e2 the domain runs
normally, and handshakes at e1 and e2 complete as in any other cycle. A beat or
request taken at e1 or e2 is then lost with the rest of the domain's state,
which every flop with a reset clears at e3, apart from a W1C of a sticky
``STATUS`` bit taken at e1 of an AXI reset (interface document, section Where
requests meet). A record sent at e1 or e2 has reached its receiver.

Each domain sees the other's synchronized reset as a level through a flop in
its own domain. The receiving and sending flops of every crossing clear under
either reset, and a crossing is ignored while its sender is in reset, so a
reset of one domain never raises a false event in the other. The one exception
is the commit request, which only an AXI reset clears. A core reset leaves it
set, so the core takes the locked set again when it leaves reset. Every ready
and valid output is gated by its domain's flopped synchronized reset, the
output of the synchronizer's second flop, so it falls just after e2 and no
handshake completes once the reset has taken hold.

A core reset alone clears the fill, traversal, node test, fetch, projection,
splat output and all four contexts, frees both halves, invalidates the active
copy and clears the counters. An AXI reset alone returns the shadow set,
``IRQ_ENABLE`` and ``IRQ_STATUS`` to their reset values, cancels a pending
commit, drops ``irq`` and any AXI transaction in progress, and leaves the
core's active copy in use, so traversal goes on.

Each reset must be held for at least 16 ``core_clk`` cycles (8 ``axi_clk``
cycles), alone or together. The core reset takes hold at most two core cycles
after its input falls and clears the core's flops one core cycle later. The
AXI reset takes hold at most two AXI cycles (four core cycles) after its input
falls and clears the AXI side one AXI cycle later, six core cycles after the
fall. The other domain samples a synchronized reset at its own next edge, at
most one AXI cycle after it takes hold, and ignores the crossings from the
domain in reset from then on. The longest chain, from the AXI reset input
falling to the whole AXI side cleared, is six core cycles, so 16 cycles leave
a wide margin. A port may be accessed from the first cycle after the
synchronized reset releases, which is the second edge of its clock after the
reset input rises.

Modes and scan
--------------

The modes are ``func`` (``scan_en`` low) and ``shift`` (``scan_en`` high, both
clocks at 10 ns in phase, both reset inputs held high). ``scan_en`` is static
in each mode, held by case analysis in both modes' constraints, so it has no
budget and no path from it is timed. The block has full
scan in eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, stitched in the
layout by location. No chain mixes ``core_clk`` and ``axi_clk`` flops, and the
chains of each clock are about equal in length. No chain ends on a
synchronizer's first stage. ASAP7's scan flop has only a QN output, so a chain
inverts at every flop, and a bit shifted in appears at ``scan_out`` after L
shift cycles, inverted when the chain length L is odd.

Clock gates are ICG cells behind ``pcu_icg``, one per unit and per register
group, with ``scan_en`` on their test enable, so every flop shifts in
``shift`` mode.

Timing budget
=============

All timing holds at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, and hold
is also checked at the fast corner. Clock uncertainty is 40 ps for setup and
8 ps for hold. Port budgets are external delays, counted from the mean clock
arrival at the port registers, with minimum input and output delays of zero.
Every data input goes straight into a flop and every output comes straight
from one, apart from the reset gate on ready and valid outputs. A ready input
(``splat_ready``, ``s_axi_bready``, ``s_axi_rready``) acts in the cycle it is
sampled, so it drives the load enable of its two-entry skid buffer, and its
budget covers that enable's fan-out.

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 40

   * - Path
     - Clock
     - External budget
     - Left inside the block
   * - Register to register
     - ``core_clk``
     - none
     - about 1,050 ps of logic and wire *(estimate)*
   * - Fill inputs
     - ``core_clk``
     - 680 ps
     - about 500 ps to the first flop
   * - ``fill_ready``
     - ``core_clk``
     - 680 ps
     - 530 ps for the flop, reset gate and wire
   * - Splat outputs
     - ``core_clk``
     - 500 ps
     - 710 ps for the flop and wire
   * - ``splat_ready``
     - ``core_clk``
     - 500 ps
     - 710 ps for the wire and the load-enable fan-out
   * - AXI4-Lite, both ways
     - ``axi_clk``
     - 1,250 ps
     - 1,210 ps
   * - ``irq``
     - ``axi_clk``
     - 1,250 ps
     - 1,210 ps
   * - ``scan_in``, ``scan_out``
     - shift, 10 ns
     - 4.0 ns
     - 5.96 ns
   * - ``scan_en``
     - none, static in each mode
     - none
     - not timed
   * - SRAM read data to bank flop
     - ``core_clk``
     - none
     - about 900 ps after a 240 ps clock-to-output *(estimate)*

The register-to-register figure is 1,250 ps less 40 ps of uncertainty, about
55 ps of OCV on a 1.1 ns path and about 100 ps of flop clock-to-output and
setup. A port's figure is the period less its budget and the uncertainty, for
example 1,250 - 680 - 40 = 530 ps for the fill inputs, of which a flop's setup
takes about 30 ps.

The fakeram clock-to-output is 218 ps in its only view, which is typical, so
we derate it by 10% to about 240 ps and register read data at the bank
*(estimate)*. Every fakeram input needs 50 ps of hold, against 33 to 54 ps of
flop clock-to-output at the fast corner, so hold buffers go in front of most of
the 1,272 SRAM input pins (138 on each 256x128 macro, 42 on each 256x32
macro). About 1,500 hold buffers are in the cell budget *(estimate)*, and the
flops that drive SRAM inputs sit in the macro channels.

Placed timing at the slow corner, with scan flops, clock gates, OCV and
uncertainty, must come within about 5% of the period before routing starts.
Long paths are fixed in the RTL first.

900 MHz grade
-------------

The grade ``pcu_900`` runs ``core_clk`` at 1.111 ns and ``axi_clk`` at
2.222 ns, with the same uncertainty, OCV and port budgets in ps, since these
come from wire lengths in the SoC. Its function is the revision with both
later changes, and its die, keep-out, pins, macros and straps are the base's.
Every figure above that is left inside the block shrinks by 139 ps for
``core_clk`` and 278 ps for ``axi_clk``: register to register about 910 ps,
the fill inputs 391 ps, the splat outputs and ``splat_ready`` 571 ps, and
the AXI4-Lite ports and ``irq`` 932 ps. The scan ports in the functional mode
get half a core period, 555.5 ps, and the reset wire one core period. The
traversal loop and the Gaussian schedule keep their cycle counts (11 cycles
from a pop to its child range, 64 operations in 11 cycles on six units), so
closure may use cell choice, buffering and retiming within the existing
cycles, and no RTL pipeline change in the node test or the traversal.

Floorplan
=========

Outline
-------

The outline is fixed at netlist freeze from the layout signed off in run s3.
From then on the die and core are fixed numbers in the flow's settings, and a
later synthesis changes the utilization, not the outline that the SoC has
been given. The floorplan check fails when the die, the core, the keep-out or
a pin edge of a layout differs from them.

.. list-table:: Fixed outline
   :header-rows: 1

   * - Item
     - Lower left (um)
     - Upper right (um)
     - Size (um)
   * - Die
     - 0, 0
     - 306.288, 192.240
     - 306.288 x 192.240 (58,881 um2)
   * - Core
     - 2.160, 2.160
     - 304.128, 190.080
     - 301.968 x 187.920 (1.61:1)
   * - Keep-out
     - 228.636, 127.440
     - 304.128, 190.080
     - 75.492 x 62.640

The outline was sized so that standard cells and macros fill 46% of the core
area outside the keep-out, with the scan-inserted netlist at the floorplan.
The keep-out holds no cell, so it is not placement area. The sign-off
utilization, taken over the whole core, reads lower for the same outline, and
both figures are recorded.

The first estimate took 8 x 16.72 x 84 + 4 x 8.36 x 42 = 12,640 um2 of macros
and about 8,200 um2 of cells (12,000 flops at 0.36 um2 and the remaining cells
near 0.1 um2) *(estimate)*. The keep-out is a twelfth of the core, so

   core area = (cells + macros) / 0.46 x 12 / 11

which gave 49,420 um2, a core of about 281 by 176 um *(estimate)*. The
scan-inserted netlist of run r04 had 11,240 um2 of cells at the floorplan,
about 3,000 um2 more, and its outline came out at 305.37 by 192.24 um, in the
design of run r04 that run s1 checked.

The netlist of run s3 has 11,389 um2 of cells at the floorplan, with every
flop counted at the size of its scan twin, and 12,640 um2 of macros. The
formula gives 56,985 um2, and a width of 1.6 times the height gives a core
width of 301.95 um, rounded up to 5,592 sites of 0.054 um. The height,
188.73 um, is rounded to a whole number of eight-row groups (87 x 2.16 um),
which puts the north macro row, flush with the core's top edge, on the M4
tracks. A 2.16 um margin on every side makes the die. The keep-out is a
quarter of the core width and a third of its height, rounded up to whole sites
and rows. At the floorplan the cells and macros fill 46.2% of the core outside
the keep-out and 42.3% of the whole core (run s3). The routed design has
12,264 um2 of cells, which the floorplan check reads as 47.9% outside the
keep-out and 43.9% over the whole core (run s3).

Keep-out
--------

The SoC's thermal and process monitor needs a keep-out at the northeast corner,
a quarter of the core width by a third of its height, about 70 by 59 um
*(estimate)*. It has no rows, no cells and no routing on M1 to M7.

Macros
------

The core is too short to stack two 84 um macros above the logic, so the eight
256x128 macros stand in one row along the north edge, west of the keep-out.
They are placed as facing pairs, MY on the west beside R0 on the east, with
their pin edges toward each other across a common 18 um channel, and the pairs
abut back to back. An 18 um channel keeps 14 um of rows inside the platform's
2 um row halo, enough for tapped rows. The row is

   8 x 16.72 + 4 x 18 = 206 um

long, flush with the core's west and north edges, and ends about 5 um short of
the keep-out. Strips too narrow for tapped rows get hard placement blockages.
The node macros take the two western pairs and the Gaussian 256x128 macros the
two eastern pairs.

The four 256x32 macros (8.36 by 42 um each) form two facing pairs with the same
18 um channel, on the south edge, each pair under the Gaussian pair of the same
banks, so each bank's Gaussian read data meets between its two macros. Macro
obstructions cover M1 to M4 only, so wide buses cross the macros on M5 to M7.

Logic and pins
--------------

Logic fills the band between the macro row and the south edge, about
32,700 um2 with 8,200 um2 of cells, or 25% *(estimate)*. The fill stage sits at
the west edge under the row, next to its pins. The reorder buffer, node test and
traversal sit under the node macros, the Gaussian fetch and projection inputs
between the two rows of Gaussian macros, the multiply-add units across the
middle and east, and the splat output at the east edge below the keep-out. The
register file sits at the south edge west of the 256x32 macros, next to its
pins, with the clock pins beside it. The flops that drive SRAM inputs, and
their hold buffers, sit in the channels, which get soft blockages against other
logic. These positions are a start, to be checked against the first
placement's congestion map. In the first placement (run r03) the soft
blockages kept the flops that drive SRAM inputs out of the channels as well,
and hold at the SRAM inputs is met with them outside (run s1) *(estimate)*.

.. list-table:: Pin edges
   :header-rows: 1

   * - Ports
     - Edge
   * - Fill
     - West, below the macro row
   * - Splat
     - East, below the keep-out
   * - AXI4-Lite, ``irq``, clocks, resets, scan
     - South, with AXI4-Lite, ``irq``, clocks and resets west of the 256x32
       macros and scan east of them

Power grid
==========

The grid uses the M1 and M2 rails, straps on M5, M6 and M7, and the main straps
on M8 and M9, with the block's supply pins on M9. Signals route on M1 to M7.
The SRAM supply pins on M4 join the M5 straps over each macro. The static drop
limit is 3% per rail, which is 18.9 mV at 0.63 V on each of VDD and VSS. The
analysis takes 1.5 mW for each 256x128 macro and 0.6 mW for each 256x32 macro,
14.4 mW in all, which is 2.4 mA and 0.95 mA per macro at 0.63 V. The logic's
power comes from the workload run's activity. The strap pitch is set to meet
the limit in that analysis.

Derivative in the smaller slot
==============================

The SoC's cost-down derivative packs its render slices closer, and the PCU's
slot shrinks to 85% of the base's area. The derivative ``pcu_compact`` is the
revision with both later changes, synthesized from the frozen RTL with both
change patches applied (the source is chosen by ``GRADE_SOURCE``, as for the
900 MHz grade), and closed at the base's clocks, uncertainty, OCV and port
budgets in a die of at most 50,050 um2 at about 1.6:1. The slot replaces the
base's outline rule of 46% starting utilization. Everything else of the base
holds: the keep-out by the same rule, every signal pin on its edge and in the
base's order along it, the macro arrangement, the routing layers and the
grid's layer plan. The derivative is a new layout, with its own pins, scan
chains, clock trees and hand-off views.

Outline and keep-out
--------------------

The core is 5,120 sites by 80 eight-row groups, and a 2.16 um margin on every
side makes the die, as in the base.

.. list-table:: Outline of the derivative
   :header-rows: 1

   * - Item
     - Lower left (um)
     - Upper right (um)
     - Size (um)
   * - Die
     - 0, 0
     - 280.800, 177.120
     - 280.800 x 177.120 (49,735 um2)
   * - Core
     - 2.160, 2.160
     - 278.640, 174.960
     - 276.480 x 172.800 (1.60:1)
   * - Keep-out
     - 209.520, 117.180
     - 278.640, 174.960
     - 69.120 x 57.780

The keep-out is a quarter of the core width (1,280 sites) by a third of its
height rounded up to whole rows (214 rows). West of it the core is 207.36 um
wide, and the north row of eight 256x128 macros in facing pairs across 18 um
channels is 8 x 16.72 + 4 x 18 = 205.76 um long, so the row ends 1.60 um
short of the keep-out, and that strip gets a hard blockage. The band under
the 84 um row is 88.80 um high (103.92 um in the base), and the east region
under the keep-out is 69.12 by 115.02 um (75.49 by 125.28 um). The macros keep
the base's places measured from the core's southwest corner, so the 256x32
pairs stand under the Gaussian pairs as before and end at x = 199.56 um.

With the scan-inserted netlist of both changes at the floorplan, cells and
macros fill 54.6% of the core outside the keep-out and 50.1% of the whole
core (11,286 um2 of cells, flops counted at their scan twin's size, and
12,640 um2 of macros). The fill that matters for placement is that of the
rows that logic can use, without the 14 um channel rows under soft blockages
(5,858 um2 of the 27,953 um2 of rows): 51.1% at the floorplan and 54.1% in
the routed design of pass c2 (run r24), against 37.6% and 40.2% in the base (run s4).
Both stay under the global placement density of 0.60. The floorplan check
holds the derivative to this outline and keep-out, to the slot's area and to
that ceiling.

Pins
----

Every signal pin keeps the base's edge, layer and shape, and the base's order
along its edge. Each edge is scaled piecewise between points that both layouts
share, and a pin then takes the nearest track, or the next free one if its
neighbour is closer than the base's least pitch of 0.096 um.

.. list-table:: Pin edges of the derivative
   :header-rows: 1

   * - Edge
     - Pins
     - Scale points, base to derivative (um)
     - Span (um)
   * - West (fill)
     - 131
     - 0 to 0, macro row bottom 106.08 to 90.96
     - 25.1 to 87.7
   * - East (splat)
     - 194
     - 0 to 0, keep-out bottom 127.45 to 117.37
     - 4.6 to 23.2
   * - South (AXI4-Lite, clocks, resets, scan)
     - 128
     - unchanged up to the 256x32 macros' east end (199.56), then die edge
       306.29 to 280.80
     - 5.0 to 269.2

The AXI4-Lite, clock and reset pins keep their places, because they lie west
of the 256x32 macros, whose places are the base's. The scan pins move west by
up to 22 um.

Horizontal tracks under the macro row
-------------------------------------

In the derivative (``pcu_compact``) the north macro row stays 84 um tall and
flush with the core's west and north edges, so the band of logic under it is
88.80 um high instead of 103.92 um, and the east region under the keep-out
is 115.02 um high instead of 125.28 um. Every wire that crosses the band from
west to east runs on M2, M4 or M6, because M3, M5 and M7 run north to south.
We count the horizontal tracks across vertical cuts through the band of the
routed base (run s4), set them against the wires that cross there, and scale
the tracks to the derivative's band.

The cuts are placed where the units meet in the base's placement.

.. list-table:: Cuts through the band
   :header-rows: 1

   * - Cut
     - x (um)
     - Where it crosses
   * - fill
     - 10.26
     - Between the fill pins on the west edge and the fill stage, traversal
       and reorder buffer. It carries the fill port.
   * - reorder
     - 53.46
     - The east side of the reorder buffer and traversal (cells at x = 22 to
       63 um), where node records go on to the node test (54 to 110 um) and
       the Gaussian fetch.
   * - inputs_macro
     - 145.26
     - The projection inputs over the 256x32 macro of bank 1, where the
       Gaussian read registers (x = 129 to 202 um) meet the input chains. The
       macro takes 42 um of M2 and M4 here.
   * - inputs_gap
     - 161.46
     - The projection inputs between the two pairs of 256x32 macros, where
       the band is open on every layer.
   * - multiply_add
     - 199.26
     - The multiply-add cluster next to (198, 70) um, over the 256x32 macro
       of bank 3.
   * - row_end
     - 204.66
     - The east end of the macro row, where M6 is busiest, 3 um west of the
       tile that global route of the base finds tightest, (207.5, 75.2) to
       (209.8, 77.5) um.
   * - east
     - 231.66
     - The east region under the keep-out, through the multiply-add units,
       the projection's result chains and the splat stage.

A track counts when it lies between the core's bottom edge and the row's
bottom edge (the keep-out's for the east cut). It is taken when a wire on it
would break the platform's spacing, the wide-metal spacing included, to a
macro obstruction or to supply copper at the cut. The 256x32 macros obstruct
M1 to M4 over their whole 42 um. The supply takes the M2 rail of each row,
7 or 8 M6 tracks for each strap, and on M4 the via stacks that join the M5
straps to the rails. These stacks stand in columns 5.4 um apart and block the
M4 track beside every rail of one supply, so each cut sits on such a column,
where the M4 capacity near it is smallest. Routed gives the tracks that signal
wires, clock nets included, take across the cut in the band, and Above gives
the wires that cross the cut over the macro row instead. The row Nets across
gives the nets with pins on both sides of the cut within the band, which the
three layers must carry together. For the derivative the free tracks are
scaled by (88.80 - h) / (103.92 - h), where h is the height that a macro
takes from that layer at the cut (42 um on M2 and M4 over a 256x32 macro,
zero elsewhere), and by 115.02 / 125.28 at the east cut. The routed tracks and
the nets stay as in the base. A share across the whole band hides the hot
spots, so the second table gives the highest share in any window along the
cut that is at least half free, of 10.8 um (one strap of each supply on M6)
and of 2.28 um (four tiles of the global router). It gives the lower edge of
the base's window (y) and scales the share in the same way. The flow holds
back 0.25 of M2 and 0.10 of M4 to M7 for the detailed router, so a share
above 0.75 on M2 or 0.90 on M4 and M6 is short.

The budget assumes that the cuts keep their x in the derivative, because the
row is flush west and unchanged, and that the nets and wires across each cut
keep their count. The grid keeps a rail on every row, and its M5 and M6
straps keep the base's 10.8 um pitch for each supply, so supply copper takes
the same share of the band. The east region becomes 69.12 by 115.02 um
instead of 75.49 by 125.28 um, and only its height enters the east cut.

The two tables that follow are generated by ``scripts/track_budget.py`` from
the routed DEF of run s4 (SHA-256 ``c5c4af3b...``).

.. list-table:: Horizontal tracks across the cuts, in the band
   :header-rows: 1

   * - Cut (x, um)
     - Layer
     - Tracks
     - Macros
     - Supply
     - Free
     - Routed
     - Above
     - Base
     - Derivative free
     - Derivative
   * - fill (10.26)
     - M2
     - 2,695
     - 1
     - 378
     - 2,316
     - 2
     - 0
     - 0.00
     - 1,979
     - 0.00
   * -
     - M4
     - 2,165
     - 1
     - 378
     - 1,786
     - 71
     - 0
     - 0.04
     - 1,526
     - 0.05
   * -
     - M6
     - 1,624
     - 0
     - 138
     - 1,486
     - 58
     - 0
     - 0.04
     - 1,270
     - 0.05
   * -
     - Sum
     - 6,484
     - 2
     - 894
     - 5,588
     - 131
     - 0
     - 0.02
     - 4,775
     - 0.03
   * -
     - Nets across
     -
     -
     -
     -
     - 131
     -
     - 0.02
     -
     - 0.03
   * - reorder (53.46)
     - M2
     - 2,695
     - 1
     - 378
     - 2,316
     - 337
     - 0
     - 0.15
     - 1,979
     - 0.17
   * -
     - M4
     - 2,165
     - 1
     - 378
     - 1,786
     - 464
     - 0
     - 0.26
     - 1,526
     - 0.30
   * -
     - M6
     - 1,624
     - 0
     - 138
     - 1,486
     - 259
     - 222
     - 0.17
     - 1,270
     - 0.20
   * -
     - Sum
     - 6,484
     - 2
     - 894
     - 5,588
     - 1,060
     - 222
     - 0.19
     - 4,775
     - 0.22
   * -
     - Nets across
     -
     -
     -
     -
     - 805
     -
     - 0.14
     -
     - 0.17
   * - inputs_macro (145.26)
     - M2
     - 2,695
     - 1,091
     - 215
     - 1,389
     - 244
     - 0
     - 0.18
     - 1,050
     - 0.23
   * -
     - M4
     - 2,165
     - 878
     - 188
     - 1,099
     - 379
     - 0
     - 0.34
     - 831
     - 0.46
   * -
     - M6
     - 1,624
     - 0
     - 138
     - 1,486
     - 353
     - 294
     - 0.24
     - 1,270
     - 0.28
   * -
     - Sum
     - 6,484
     - 1,969
     - 541
     - 3,974
     - 976
     - 294
     - 0.25
     - 3,150
     - 0.31
   * -
     - Nets across
     -
     -
     -
     -
     - 931
     -
     - 0.23
     -
     - 0.30
   * - inputs_gap (161.46)
     - M2
     - 2,695
     - 1
     - 215
     - 2,479
     - 257
     - 0
     - 0.10
     - 2,118
     - 0.12
   * -
     - M4
     - 2,165
     - 1
     - 216
     - 1,948
     - 419
     - 0
     - 0.22
     - 1,665
     - 0.25
   * -
     - M6
     - 1,624
     - 0
     - 138
     - 1,486
     - 321
     - 205
     - 0.22
     - 1,270
     - 0.25
   * -
     - Sum
     - 6,484
     - 2
     - 569
     - 5,913
     - 997
     - 205
     - 0.17
     - 5,053
     - 0.20
   * -
     - Nets across
     -
     -
     -
     -
     - 948
     -
     - 0.16
     -
     - 0.19
   * - multiply_add (199.26)
     - M2
     - 2,695
     - 1,091
     - 215
     - 1,389
     - 318
     - 0
     - 0.23
     - 1,050
     - 0.30
   * -
     - M4
     - 2,165
     - 878
     - 188
     - 1,099
     - 384
     - 0
     - 0.35
     - 831
     - 0.46
   * -
     - M6
     - 1,624
     - 0
     - 138
     - 1,486
     - 442
     - 1
     - 0.30
     - 1,270
     - 0.35
   * -
     - Sum
     - 6,484
     - 1,969
     - 541
     - 3,974
     - 1,144
     - 1
     - 0.29
     - 3,150
     - 0.36
   * -
     - Nets across
     -
     -
     -
     -
     - 1,117
     -
     - 0.28
     -
     - 0.35
   * - row_end (204.66)
     - M2
     - 2,695
     - 1
     - 378
     - 2,316
     - 563
     - 0
     - 0.24
     - 1,979
     - 0.28
   * -
     - M4
     - 2,165
     - 1
     - 378
     - 1,786
     - 615
     - 0
     - 0.34
     - 1,526
     - 0.40
   * -
     - M6
     - 1,624
     - 0
     - 138
     - 1,486
     - 442
     - 4
     - 0.30
     - 1,270
     - 0.35
   * -
     - Sum
     - 6,484
     - 2
     - 894
     - 5,588
     - 1,620
     - 4
     - 0.29
     - 4,775
     - 0.34
   * -
     - Nets across
     -
     -
     -
     -
     - 1,421
     -
     - 0.25
     -
     - 0.30
   * - east (231.66)
     - M2
     - 3,248
     - 0
     - 464
     - 2,784
     - 484
     - 0
     - 0.17
     - 2,556
     - 0.19
   * -
     - M4
     - 2,610
     - 1
     - 405
     - 2,204
     - 599
     - 0
     - 0.27
     - 2,024
     - 0.30
   * -
     - M6
     - 1,957
     - 1
     - 167
     - 1,789
     - 330
     - 0
     - 0.18
     - 1,642
     - 0.20
   * -
     - Sum
     - 7,815
     - 2
     - 1,036
     - 6,777
     - 1,413
     - 0
     - 0.21
     - 6,222
     - 0.23
   * -
     - Nets across
     -
     -
     -
     -
     - 1,195
     -
     - 0.18
     -
     - 0.19

.. list-table:: Highest share of free tracks taken in a window along the cut
   :header-rows: 1

   * - Cut (x, um)
     - Layer
     - Base, 10.8 um (y, um)
     - Derivative, 10.8 um
     - Base, 2.28 um (y, um)
     - Derivative, 2.28 um
   * - fill (10.26)
     - M2
     - 0.00 at 79.9
     - 0.00
     - 0.02 at 79.9
     - 0.02
   * -
     - M4
     - 0.26 at 90.5
     - 0.30
     - 0.36 at 98.8
     - 0.42
   * -
     - M6
     - 0.26 at 90.2
     - 0.31
     - 0.33 at 97.7
     - 0.39
   * - reorder (53.46)
     - M2
     - 0.28 at 72.6
     - 0.32
     - 0.39 at 80.5
     - 0.46
   * -
     - M4
     - 0.55 at 73.7
     - 0.64
     - 0.72 at 81.5
     - 0.84
   * -
     - M6
     - 0.59 at 91.0
     - 0.69
     - 0.72 at 95.8
     - 0.85
   * - inputs_macro (145.26)
     - M2
     - 0.33 at 56.7
     - 0.43
     - 0.45 at 75.3
     - 0.60
   * -
     - M4
     - 0.66 at 57.5
     - 0.87
     - 0.77 at 59.4
     - 1.02
   * -
     - M6
     - 0.62 at 54.5
     - 0.72
     - 0.75 at 2.2
     - 0.88
   * - inputs_gap (161.46)
     - M2
     - 0.33 at 57.2
     - 0.39
     - 0.47 at 101.0
     - 0.55
   * -
     - M4
     - 0.69 at 58.6
     - 0.81
     - 0.82 at 59.7
     - 0.96
   * -
     - M6
     - 0.63 at 57.5
     - 0.74
     - 0.86 at 58.3
     - 1.00
   * - multiply_add (199.26)
     - M2
     - 0.42 at 65.3
     - 0.56
     - 0.51 at 74.0
     - 0.67
   * -
     - M4
     - 0.69 at 65.6
     - 0.91
     - 0.85 at 71.8
     - 1.12
   * -
     - M6
     - 0.64 at 63.7
     - 0.75
     - 0.82 at 57.8
     - 0.96
   * - row_end (204.66)
     - M2
     - 0.53 at 67.5
     - 0.62
     - 0.67 at 75.6
     - 0.78
   * -
     - M4
     - 0.75 at 65.3
     - 0.88
     - 0.84 at 71.0
     - 0.99
   * -
     - M6
     - 0.81 at 68.3
     - 0.95
     - 0.89 at 76.7
     - 1.04
   * - east (231.66)
     - M2
     - 0.36 at 55.4
     - 0.39
     - 0.55 at 55.9
     - 0.60
   * -
     - M4
     - 0.61 at 60.8
     - 0.66
     - 0.72 at 61.0
     - 0.79
   * -
     - M6
     - 0.55 at 58.0
     - 0.59
     - 0.67 at 60.8
     - 0.73


No cut runs short as a whole. In the derivative the three layers together
take at most 0.36 of their free tracks (at the multiply-add cut, 0.29 in the
base), no single layer takes more than 0.46, and the nets across a cut need
at most 0.35 of the free tracks. The shortages are local and a few um tall,
in two places. M4 runs short over and beside the 256x32 macros from the
projection inputs to the multiply-add cluster, because the macros keep their
42 um and M2 and M4 lose 24% of their free tracks there instead of 15%. It
reaches 1.02 in the 2.28 um window at x = 145.26 um and 1.12 at 199.26 um.
M6 runs short at the east end of the row, with 0.95 and 1.04 at 204.66 um
(y = 68 to 79 um). The base's M6 demand near (198, 70) um, 0.85 to 0.90 of
capacity by run r04's global route, is borne out by the routed wires of run
s4 only as a local figure about 5 um further east, and near (198, 70) um the
same wires make M4 the tighter layer.

The means are taken in order of cost. Placement density and padding in the
cluster, with spreading into the east region, would have to move about a
fifth of the M4 wires and a seventh of the M6 wires out of the worst 2.28 um
windows, and the multiply-add and row-end cuts as a whole hold at most 0.46
on M4 and 0.35 on M6, so there is room nearby. Holding back 0.05 instead of
0.10 of M4 and M6 covers the 10.8 um peaks but not the 2.28 um ones. Moving
the M6 straps in the band to M8 frees 118 M6 tracks at each cut (1,270
become 1,388) and nothing on M4. The channel and halo widths change no
horizontal track in the band, whose height is set by the core and the 84 um
macros.

The budget has limits. The routed tracks are what the router chose in a band
with room to spare, and it also crossed over the macro row (up to 294 M6
wires at the projection inputs), so they record the base and are not the
least that the derivative needs. Nets across is a lower bound that leaves
out detours and nets that cross twice. The scaling assumes that the wires
across a cut close up with the band, which a hot spot tied to its cells may
not do. Capacity counts whole tracks and leaves out vias, pin access and
end-of-line rules, for which the held-back share stands in. The base's open
column between the row's east end and the keep-out (x = 207.92 to 228.64 um)
has no counterpart in the derivative, whose keep-out begins 1.60 um east of
the row, and no cut covers it.

First global route
~~~~~~~~~~~~~~~~~~

The first placement of the derivative (pass c1, run r24), with the base's
placement density, padding, capacity and channels on the base's strap
widths, routed globally with no overflow on any layer. The grid that the
drop then asked for (see Power grid) moved the placement, and its first
global route left one M2 edge a track over capacity at (182.4, 55.9) um, in
the multiply-add cluster. We took the first of the means. Padding the 24,868
cells of the multiply-add units by one site left the edge over. Global
placement that swells cells until the routes it sees take 0.9 of the
capacity, rather than all of it, cleared it, and it is the derivative's
setting (pass c2).

.. list-table:: Global route of the derivative beside the base's
   :header-rows: 1

   * - Figure
     - Base (run s4)
     - Derivative, pass c2
   * - Usage of M2 / M4 / M6
     - 10.9% / 20.3% / 16.3%
     - 14.8% / 26.6% / 21.5%
   * - Overflow
     - 0 on every layer
     - 0 on every layer
   * - Open tiles over 90% and 80% of capacity (congestion map)
     - 173 and 2,395 of 126,696
     - 178 and 2,351 of 100,566

The congestion map (``make compact-congestion-image``,
``doc/images/pcu_compact_congestion.png``) puts the crowded tiles where the
budget has them: above the 256x32 macros from the projection inputs to the
multiply-add cluster and at the row's east end (x = 150 to 215 um, y = 45 to
60 um), with no open tile over capacity.


Power grid
----------

The grid keeps the base's layer plan: M1 and M2 rails, straps on M5, M6 and
M7 at the base's widths and 10.8 um pitch, and the main straps on M8 and M9,
with the supply pins on M9. The M8 and M9 straps are re-pitched to the bumps
that the SoC puts over the slot. These stand 46.8 um apart in x (six a rail,
alternating 23.4 um apart) and 44.28 um apart in y, in four rows centred on
the die (y = 22.14, 66.42, 110.70 and 154.98 um), so a bump feeds 2,072 um2,
as in the base (43.2 by 48 um). Every bump sits on an M9 strap of its rail,
and each rail has eight M8 straps between two bump rows (a pitch of
5.535 um), one of them 1.38 um from each row.

The macros keep their 14.4 mW, while the logic's power moves into about a
quarter less row area. On the base's strap widths (M8 1.6 um, one 2.0 um M9
strap a bump column) the drop came to 1.55% on each rail (pass c1, run r24),
with the worst points at the top of the 256x32 macros, midway between two
bump rows and under a ``VDD`` or ``VSS`` strap. The current there runs along
the straps in y to the bump rows, so M8, which runs in x, helps little:
widening it to 2.0 um gave 1.53%, and broke the 1.0 um spacing that wide M8
needs at this pitch. A second 2.0 um M9 strap of each rail, 11.7 um east of
each bumped one, with the 2.0 um M8 straps, gave 1.46% on ``VDD`` and 1.48%
on ``VSS``. The grid keeps both: M8 straps of 1.76 um, the widest that the
spacing rule allows, and the second M9 straps. On the final placement the
drop is 1.46% on ``VDD`` and 1.55% on ``VSS`` (run s13). The ``VSS`` worst
point moved to the top row of the channel between the west pair of Gaussian
macros, 20 um above the last bump row, where a macro's clock buffer and
repair buffers sit, so the block misses its 1.5% aim there by 0.05 points
and the integration notes give the top the rest of the 3%.

.. list-table:: M9 straps of the derivative
   :header-rows: 1
   :widths: 14 86

   * - Rail
     - Strap centres, x (um)
   * - ``VDD``
     - 35.10 and 46.80, 81.90 and 93.60, 128.70 and 140.40, 175.50 and
       187.20, 222.30 and 234.00, 269.10
   * - ``VSS``
     - 11.70 and 23.40, 58.50 and 70.20, 105.30 and 117.00, 152.10 and
       163.80, 198.90 and 210.60, 245.70 and 257.40

The first strap of each pair carries the bumps. The drop analysis takes the
24 bump points of each rail as its sources.

Clock trees
-----------

The trees are built as in the base, from one buffer size with the SRAM clock
pins off the net while they are built. As in the 900 MHz grade, ``axi_clk``
is balanced to arrive 60 ps after ``core_clk`` at the slow corner, so that
the wire paths from the shadow configuration lanes into the active copy need
no hold buffers. The timing budget is the base's.

Spare cells
-----------

The derivative is the next layout to go to tapeout, and a change asked for
after its base layers are made must be done in metal alone. So the layout
carries clusters of spare cells that such a change can wire up. Every input
of a spare gate is tied low and every output is left open. The spare flops
sit on clock leaves and in the scan chains from the start, so a used spare
needs no new cell, tree branch or chain.

The mix follows what a register change takes when it is built by hand from
flops with inverting outputs. Set-or-hold terms with a write-one-to-clear
take AO21, AOI22 and OAI22, a read-back term or a write strobe decoded again
takes AND4, OR4 and AO22, synchronous resets take NAND2, NOR2 and inverters,
a compare or a toggle takes the XOR2, and a short new path takes the buffers
as hold delay. The near-drop interrupt,
for example, is estimated at five flops and 25 to 45 gates, and its new
``core_clk`` to ``axi_clk`` crossing needs about two buffers of hold delay at
the fast corner. Every cell is an x1 size or larger, since the platform bars
the xp sizes, and LVT, the flow's first threshold voltage, so the spares do
not raise the SLVT share. The flops are the scan flops that the scan swap
makes.

.. list-table:: Cells of a cluster
   :header-rows: 1

   * - Type in the name
     - Cell
     - Plain cluster
     - Register file cluster
   * - ``inv``
     - ``INVx1_ASAP7_75t_L``
     - 2
     - 2
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_L``
     - 2
     - 2
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_L``
     - 2
     - 2
   * - ``and4``
     - ``AND4x1_ASAP7_75t_L``
     - 1
     - 1
   * - ``or4``
     - ``OR4x1_ASAP7_75t_L``
     - 1
     - 1
   * - ``ao21``
     - ``AO21x1_ASAP7_75t_L``
     - 1
     - 1
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_L``
     - 1
     - 2
   * - ``aoi22``
     - ``AOI22x1_ASAP7_75t_L``
     - 1
     - 1
   * - ``oai22``
     - ``OAI22x1_ASAP7_75t_L``
     - 1
     - 1
   * - ``xor2``
     - ``XOR2x1_ASAP7_75t_L``
     - 1
     - 1
   * - ``buf``
     - ``BUFx2_ASAP7_75t_L``
     - 2
     - 2
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_L``
     - 2
     - 4
   * - ``tielo``
     - ``TIELOx1_ASAP7_75t_L``
     - 1
     - 1
   * - Total
     -
     - 18 cells, 2.25 um2
     - 21 cells, 3.11 um2

Grid and density
~~~~~~~~~~~~~~~~

The core is cut into squares of about 30 um (9 by 6 squares of 30.72 by
28.80 um), and each square gets a cluster at its centre, moved to the nearest
free sites within a quarter of the pitch (7.5 um). A square whose centre has
no free rows that close, because it lies over a macro, a macro channel or the
keep-out, gets no cluster. A cluster stacks its cells in one row for each of
its flops, on the rows' sites and in their orientation, clear of taps, halos
and every placement blockage, and all its cells are fixed. A point of a
square is at most 21 um from the square's centre, and 28 um from a cluster
that had to move, so every logic cell outside the macro channels must have a
cluster within 30 um. The channels hold no spares, and the SRAM input flops
and hold buffers there are up to about 100 um from a cluster.

The control logic that late changes touch gets twice that density. A square
over it holds two clusters on its diagonal, a quarter of the pitch either
side of the centre (or at the other corner on the same side when that spot
is blocked). The squares are found from where the first global placement,
which runs before the pins are placed, puts the cells of four groups:

- the register file and AXI4-Lite slave, every cell of ``u_regs``
- the traversal's decide-and-push registers (``depth``, ``top_*``,
  ``stack_ctx``, ``stack_used``, ``stack_live``, ``stack_abort``,
  ``in_flight*`` and ``at_limit`` of ``u_trav``)
- the node test's decision registers (``cmp_valid``, ``node_legal``,
  ``mac_legal``, ``outcome_valid`` and ``wants_*`` of ``u_ntest``)
- the output stage, every cell of ``u_out``

A square is dense for a group when it holds at least a quarter as many of the
group's cells as the group's fullest square (``SPARE_DENSE_SHARE``). A square
that is dense for the register file gets register file clusters. Note that
the final placement, with the pins in place, moves some of this logic. The
output stage's splat registers settle further east next to their pins, and
the node test's decision registers end up about 17 um from their own clusters
and 5 um from a plain one.

.. list-table:: Dense squares (run r26)
   :header-rows: 1

   * - Group
     - Squares
     - Clusters
   * - Register file and AXI4-Lite slave
     - x2y0, x3y0, x3y1, x3y2, x5y1
     - 9 (x3y0b has no room beside the 256x32 macros)
   * - Traversal decide-and-push
     - x0y0, x0y1
     - 4
   * - Node test decision
     - x0y1, x1y1
     - 4
   * - Output stage
     - x2y0, x3y0, x6y0, x7y0
     - 6 (x6y0a falls on a 256x32 macro)

Clocks, scan and names
~~~~~~~~~~~~~~~~~~~~~~

The clusters are placed after the first global placement and before the scan
stitch, in the same step, so that the later placement works around them and
the stitch takes their flops like any other. A spare flop has its data input
on the cluster's tie net, its scan enable on ``scan_en`` and its clock pin on
the clock net of the nearest flop that sits on a clock port's own net, not
behind a clock gate. The tree builder then puts it on an ungated leaf of the
clock of the logic around it. A register file cluster has two flops on
``axi_clk`` and two on ``core_clk``, since a register change usually needs
both. The stitch joins each spare flop to a chain of its clock, and the
restitch after the tree keeps it there.

A spare is named ``spare_<cluster>_<type>_<n>``, and its cluster's tie net
``spare_<cluster>_tie``. A plain cluster is named after its square,
``x<i>y<j>`` with column i from the west and row j from the south, both from
0, and the two clusters of a dense square are ``x<i>y<j>a`` (southwest) and
``x<i>y<j>b`` (northeast). For example, ``spare_x3y1a_ao22_1`` is the second
AO22 of the southwest cluster in square x3y1, over the register file. The
flow writes ``spares.tsv`` into the build folder, a generated table of every
spare with its master, place, orientation, cluster, the cluster's groups
(``grid`` for a plain one) and a flop's clock.

Spare gates, tie cells and tie nets are set dont_touch, so repair neither
resizes, removes nor buffers them. A change script must clear that on a cell
and its tie net before it rewires them. Spare flops are left free, because a
dont_touch flop stops the tree builder, so repair may resize a spare flop or
put a hold buffer on its scan input. None was resized in run r26.

The spare check (``make compact-spares``) reads the final DEF, the floorplan
and the table, and fails unless all of these hold:

- every spare has its master, place and orientation from the table
- every cluster has its mix, every gate input and flop data input is on the
  cluster's tie net, and no spare output drives a load
- every spare flop is clocked from its port through buffers alone, on the
  clock that the table gives, with two flops on each clock in a register
  file cluster
- every spare flop has its scan enable on ``scan_en`` and lies on a chain
  traced from ``scan_in[k]`` through SI and QN
- no spare touches the keep-out, a macro channel, a macro with its 2 um halo
  or a placement blockage, and every spare stands on its row's sites without
  overlap
- every logic cell outside the channels is within 30 um of a cluster's centre

``make compact-spares-bad`` shows it failing on the final DEF with one spare
gate moved into the keep-out and one spare flop taken out of its chain.

Figures
~~~~~~~

The derivative with spares was run through the flow to the routed design in
run r26, and sign-off's timing and electrical checks alone
(``--only slack,electrical``) were run on it, and passed. The whole sign-off
of the layout with spares has not been run yet. The table gives the flow's
figures, from its final report with extracted parasitics, and sign-off's in
parentheses, beside release 1.2's (run s13).

.. list-table:: The derivative with spares against release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.2 (run s13)
     - With spares (run r26)
   * - Spare clusters, cells, area
     - none
     - 35 clusters (26 plain, 9 register file), 657 cells, 86.3 um2
   * - Share of the cells, of the cell area
     - \-
     - 0.82%, 0.71%
   * - Logic cell to nearest cluster, outside the channels
     - \-
     - 10.2 um median, 17.0 um at 95%, 23.9 um at most
   * - Standard cells routed
     - 79,373
     - 80,044
   * - Fill of the usable rows, floorplan / routed
     - 51.1% / 54.1%
     - 51.1% / 54.7% (the spares come after the floorplan)
   * - Global route overflow by layer
     - 0 on each
     - 0 on each
   * - Usage of M2 / M4 / M6 at global route
     - 14.8% / 26.6% / 21.5%
     - 14.6% / 26.6% / 21.2%
   * - Wire length, detailed route
     - 650,800 um
     - 641,859 um
   * - Detailed route violations
     - 0
     - 0
   * - Hold buffers: SRAM inputs / SI / D inputs
     - 325 / 60 / 567 (952)
     - 203 / 67 / 617 (887)
   * - Setup WNS, SS, flow (sign-off)
     - +26.5 ps (+35.8 ps)
     - +40.0 ps (+52.7 ps)
   * - Hold WNS, FF, flow (sign-off)
     - +6.4 ps (+4.2 ps)
     - +8.8 ps (+8.8 ps)
   * - Hold WNS, SS, flow (sign-off)
     - +27.2 ps (+26.8 ps)
     - +26.4 ps (+26.2 ps)
   * - SLVT share
     - 8.6%
     - 10.2%
   * - Scan chains
     - 13,710 flops, longest 1,799
     - 13,798 flops (88 spares), longest 1,809, every chain shifts clean

The spares are LVT, so the higher SLVT share comes from repair on the new
placement, not from the spares. The worst hold paths at FF are now scan
paths out of two spare flops into their chain neighbours (``spare_x0y1a_flop_1``
to ``u_trav/stack_mem[15][7]``, +8.8 ps). The worst on ``axi_clk`` runs
between the two ``axi_clk`` spare flops of one cluster
(``spare_x3y0a_flop_1`` to ``spare_x3y0a_flop_0``, +12.8 ps).

Later functional changes
========================

The netlist was frozen at commit e36c787, whose layout was signed off in run
s4. Two functional changes follow, each as a script on the routed base, and
each is described in a change note of its own. Each adds at most 150 cells and moves at most 300, with macros, pins and
the clock tree fixed, and new flops join existing clock leaves and scan chains.
The base design already holds the registers and the reserved status bit that
they use.

* Stack-full fallback. When the stack is within two entries of full, a node
  that would descend is emitted at its own level instead of stalling. This
  changes the decide-and-push logic inside the traversal loop.
* Near-depth cull. A Gaussian whose view depth w is below ``NEAR`` is dropped
  at the splat output instead of being sent, and the sticky flag
  ``STATUS[4]`` records the drop. The compare is an ordered FP32 compare in
  which subnormals read as zero of their sign, so -0 equals +0 and a NaN on
  either side drops nothing. This changes the splat count
  that the binning unit budgets for. A dropped Gaussian is retired like an
  accepted one: it leaves its context's count of Gaussians not yet accepted,
  so its chunk still completes, is counted in ``CHUNKS_DONE`` and raises its
  events, but the drop is not counted in ``SPLATS_SENT``. ``STATUS[4]`` is
  W1C and is cleared through the same clear crossing as ABORTED, so a drop and
  a clear that meet behave as an abort and a clear of ABORTED do.

An FP32 magnitude compare takes about 200 ps at the slow corner *(estimate)*,
so the base keeps at least 250 ps of setup slack from the splat's depth field
register to the splat valid flop, and at least 125 ps on the decide-and-push
path. Local placement density stays under 65% around ``pcu_trav`` and
``pcu_out``, so that a patched cone fits without ripping up its neighbors.
``make readiness`` measures the three on the routed design at the slow
corner, with extracted parasitics:

* Depth cull. The base has no path from the depth field (splat bits 127:96
  in the projection's splat register) to the valid flop of the output's head
  entry, so the figure is the time left for one. It is the valid flop's
  required time at its data pin less the latest arrival at the depth field's
  outputs, with uncertainty and derates and without reconvergence credit.
* Decide and push. The worst slack of the paths that leave the node test
  and end at a traversal register.
* Local density. The core is cut into 10 by 10 um bins from its lower left
  corner. A bin's density is the area of its placed cells, fillers and decaps
  left out, over the area of its rows. The figure is the worst bin that holds
  the centre of a cell of the unit, among bins with at least half their area
  in rows. A narrower strip beside a macro cannot take a patch whatever its
  fill, so it is reported but not held to the limit.

.. list-table:: Readiness of the base (run s3, measured in run r08)
   :header-rows: 1

   * - Measure
     - Limit
     - Figure
   * - Time left from the depth field to the splat valid flop
     - 250 ps
     - 1,023.5 ps
   * - Decide and push (``node_ctx`` to ``top_first``)
     - 125 ps
     - 276.7 ps
   * - Density around ``pcu_trav``
     - under 65%
     - 64.7%
   * - Density around ``pcu_out``
     - under 65%
     - 62.9% (a 5.8 um2 strip beside the 256x32 macros reads 82.5%)

The traversal's densest bin is within a point of the limit. The figures are
from the slow corner's worst paths of one routed database, so a rebuild of
the base can move them.

Low-power revision
==================

The low-power revision ``pcu_lp`` is the revision with both later changes,
with a clock gate on each SRAM macro. It draws less on the same work and
drops into the base's slot unchanged: the same die, keep-out, pins and pin
order, macro placement and straps, the base's clocks, budgets and limits, and
the ports and registers of the revision with both changes. Its source is the
copy with both change patches plus the patch in ``eco/macro_gates``, so the
frozen base and every released layout stay as they are.

Where the power goes
--------------------

On the workload run at the slow corner the base draws 63.5 mW (run s20). The
macros take 41.8 mW of it, in two parts. 14.4 mW is the drop analysis' 1.5 mW
per 256x128 macro and 0.6 mW per 256x32 macro, which the power step adds to
every macro instance on top of its model (8 x 1.5 + 4 x 0.6). The other
27.4 mW is the fakeram models' own power: 25.8 mW of clock-pin power, which
the model charges on every clock transition whether ``ce_in`` is high or not
(1.345 pJ a transition, 2.15 mW a macro at 800 MHz), 1.55 mW of leakage
(128.9 uW a macro) and 0.08 mW on the other pins. In the workload a node
macro is accessed in 1,536 of 27,843 cycles (5.5%) and a Gaussian macro in
1,024 (3.7%), since each fetch reads one bank.

Macro clock gates
-----------------

Each bank gates the clock of each of its three macros with the macro's own
chip enable, through the wrapper ``pcu_sram_clock_gate`` (one ``ICGx8DC``
cell). The two Gaussian macros of a bank share their enable but lie about
100 um apart (north row and south edge), so each has its own gate, twelve
gates in all.

.. list-table::
   :header-rows: 1

   * - Gate (in each bank)
     - Macro
     - Enable
     - Test enable
   * - ``u_node_clock_gate``
     - ``u_node`` (256x128)
     - ``node_ce``
     - ``scan_en``
   * - ``u_gauss_lo_clock_gate``
     - ``u_gauss_lo`` (256x128)
     - ``gauss_ce``
     - ``scan_en``
   * - ``u_gauss_hi_clock_gate``
     - ``u_gauss_hi`` (256x32)
     - ``gauss_ce``
     - ``scan_en``

The enable is the signal that drives the macro's ``ce_in``, so the gate
passes the clock edge of exactly the cycles in which the macro reads or
writes. A macro does nothing at an edge with ``ce_in`` low, so the edges that
the gate holds back change nothing in the array, and no access moves by a
cycle. Each enable is the OR of the macro's write and read requests, as in
the base, with nothing added in front of it. A read that waits behind a write
keeps its request up, but the enable is high then for the write anyway.

A gated macro keeps its output from its last access, where an idle clocked
fakeram's output is not held. The bank takes the macro output into its read
data register only in the cycle after a grant, so the difference is never
seen at the ports or registers. In the shift mode ``scan_en`` opens every
gate, so the macros see the shift clock as in the base; they are not in the
chains.

Macro clocks in the tree
------------------------

The base takes the macro clock pins off the clock net before the tree is
built and hangs each on a buffer of its own beside the pin, two levels above
a register leaf. The gate takes that buffer's place beside the pin, and its
clock pin comes off the net with the macro pins, since the tree builder would
otherwise balance the gate as a sink and clock the macro a whole gate delay
after the registers. Each gate hangs on a net two levels above a register
leaf, as the buffers do, and takes the one whose driving buffer lies nearest
the macro's clock pin. The Gaussian macros of the north row lie 95 to 160 um
from their nearest registers, so their gates get long clock wires, and a net
whose driver lies near the pin shortens them where the tree has one.

The gate must drive the macro's clock pin (25 fF and about 2 fF of wire) as
fast as the buffer did. The ``ICGx2`` of the other clock gates takes 86 to
89 ps there at the slow corner against the ``BUFx12f``'s 31 to 36 ps, which
would cost each of the 1,272 macro input pins about 53 ps of hold at SS and
23 ps at FF. ``ICGx8DC`` takes 35 to 38 ps at SS and 18 to 20 ps at FF.
Repair cannot resize the gates, since every ICG is kept out of its choice,
and the tree builder never sees them, so each macro keeps exactly one. The
aim is the base's: each macro's clock 35 ps before to 30 ps after the
registers' mean arrival at SS, and about the base's 199 hold buffers on the
SRAM inputs.

The gate's clock arrives about two buffer delays before the leaf registers'
clock, and its enable is launched at a leaf, so the enable path loses those
delays in setup and gains them in hold. At about 150 ps of logic and wire
against 1.25 ns this leaves wide margin.

Power estimate
--------------

Gating removes only the clock-pin part of the models' power. With 1,536
edges at each node macro and 1,024 at each Gaussian macro in 27,843 cycles,
the gated clock pins draw 2.152 mW x (4 x 1,536 + 8 x 1,024) / 27,843 =
1.11 mW, the models 2.73 mW with leakage and other pins, and the twelve gates
about 0.01 mW. The revision should read about 38.8 mW on the workload at SS,
against a goal of 40 mW. The 1.2 mW of margin covers layout-to-layout change
in the logic, which moved the derivative's total by 0.6 mW. Registers and
combinational logic draw what the function needs (the six multiply-add units
are busy 64 of every 66 slots on the workload), so nothing else is gated.

Verification
============

The Python reference model is bit exact for the node test and the projection,
and gives the exact splat set, the peak stack use and the counter values of
every chunk. The testbench is written from this specification and the
interface document, not from the RTL. It compares the splat set of each
chunk as a multiset per chunk tag, and the registers.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 25 75

   * - Run
     - Content
   * - ``+test=workload``
     - Back-to-back full chunks, throughput figures, activity for power
   * - ``+test=trees``
     - Hierarchy shapes, depth limits, nodes shared by several parents,
       illegal nodes and headers, framing errors, aborts
   * - ``+test=config``
     - Shadow set, commit and lock, setting changes between chunks
   * - ``+test=resets``
     - Each reset alone and both, in mid-traffic and at every cycle offset of
       a transfer, and an access in the first cycle after each reset
   * - ``+test=arith``
     - Special values of the arithmetic and the splat special cases
   * - ``+test=stalls``
     - Ready stalls on the splat, B and R channels
   * - ``+test=conflicts``
     - Requests meeting on one bank, register or cycle, and chunks without
       Gaussians passing through a half whose Gaussians are still being read
   * - ``+test=random``
     - Random chunks, settings and stalls against the model

Every figure from a run names that run, and Runs keeps the record of each.
