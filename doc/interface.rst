=======================
Cerulean-PCU interface
=======================

The PCU has four interfaces: the fill port, which takes chunks from the
streaming engine, the splat port, which sends splat records to the binning
unit, an AXI4-Lite slave with one interrupt for configuration, and the clocks,
resets and scan ports. The fill and splat ports run on ``core_clk`` (800 MHz),
and the AXI4-Lite slave and ``irq`` on ``axi_clk`` (400 MHz), whose rising edges
coincide with every other ``core_clk`` rising edge. Record formats, the
arithmetic, the reset lengths and the timing budgets are defined in the
Cerulean-PCU specification.

Ports
=====

Every valid/ready pair transfers at a rising edge of its clock where both are
high. A sender holds valid and its data stable until the transfer, and the PCU
does the same on its own valid outputs. The PCU's ready outputs may fall in any
cycle. The budget is the external input or output delay, with a minimum of
zero.

The last two columns say what a reset of one domain alone does to the port.
"Ignored" means that no transfer completes and the input has no effect. Outputs
marked "low" fall just after the edge at which the reset takes hold and stay
low until it has been released.

.. list-table::
   :header-rows: 1
   :widths: 17 5 5 7 8 29 29

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Core reset alone
     - AXI reset alone
   * - ``core_clk``
     - in
     - 1
     -
     -
     - Must keep running
     - None
   * - ``axi_clk``
     - in
     - 1
     -
     -
     - None
     - Must keep running
   * - ``core_rst_n``
     - in
     - 1
     - async
     -
     - Active low
     - None
   * - ``axi_rst_n``
     - in
     - 1
     - async
     -
     - None
     - Active low
   * - ``fill_valid``
     - in
     - 1
     - core
     - 680 ps
     - Ignored
     - None
   * - ``fill_ready``
     - out
     - 1
     - core
     - 680 ps
     - Low
     - None
   * - ``fill_data``
     - in
     - 128
     - core
     - 680 ps
     - Ignored
     - None
   * - ``fill_last``
     - in
     - 1
     - core
     - 680 ps
     - Ignored
     - None
   * - ``splat_valid``
     - out
     - 1
     - core
     - 500 ps
     - Low, and the record on offer is lost
     - None
   * - ``splat_ready``
     - in
     - 1
     - core
     - 500 ps
     - Ignored
     - None
   * - ``splat_data``
     - out
     - 192
     - core
     - 500 ps
     - Undefined while ``splat_valid`` is low
     - None
   * - ``s_axi_awvalid``
     - in
     - 1
     - axi
     - 1,250 ps
     - None
     - Ignored
   * - ``s_axi_awready``
     - out
     - 1
     - axi
     - 1,250 ps
     - None
     - Low
   * - ``s_axi_awaddr``
     - in
     - 12
     - axi
     - 1,250 ps
     - None
     - Ignored
   * - ``s_axi_wvalid``
     - in
     - 1
     - axi
     - 1,250 ps
     - None
     - Ignored
   * - ``s_axi_wready``
     - out
     - 1
     - axi
     - 1,250 ps
     - None
     - Low
   * - ``s_axi_wdata``
     - in
     - 32
     - axi
     - 1,250 ps
     - None
     - Ignored
   * - ``s_axi_wstrb``
     - in
     - 4
     - axi
     - 1,250 ps
     - None
     - Ignored
   * - ``s_axi_bvalid``
     - out
     - 1
     - axi
     - 1,250 ps
     - None
     - Low, and the response is dropped
   * - ``s_axi_bready``
     - in
     - 1
     - axi
     - 1,250 ps
     - None
     - Ignored
   * - ``s_axi_bresp``
     - out
     - 2
     - axi
     - 1,250 ps
     - None
     - Undefined while ``s_axi_bvalid`` is low
   * - ``s_axi_arvalid``
     - in
     - 1
     - axi
     - 1,250 ps
     - None
     - Ignored
   * - ``s_axi_arready``
     - out
     - 1
     - axi
     - 1,250 ps
     - None
     - Low
   * - ``s_axi_araddr``
     - in
     - 12
     - axi
     - 1,250 ps
     - None
     - Ignored
   * - ``s_axi_rvalid``
     - out
     - 1
     - axi
     - 1,250 ps
     - None
     - Low, and the response is dropped
   * - ``s_axi_rready``
     - in
     - 1
     - axi
     - 1,250 ps
     - None
     - Ignored
   * - ``s_axi_rdata``
     - out
     - 32
     - axi
     - 1,250 ps
     - Core-side fields read their reset values while the core is in reset
     - Undefined while ``s_axi_rvalid`` is low
   * - ``s_axi_rresp``
     - out
     - 2
     - axi
     - 1,250 ps
     - None
     - Undefined while ``s_axi_rvalid`` is low
   * - ``irq``
     - out
     - 1
     - axi
     - 1,250 ps
     - None, the reset raises no event
     - Low from the first ``axi_clk`` edge after the reset takes hold
   * - ``scan_en``
     - in
     - 1
     - static
     - None, not timed
     - None
     - None
   * - ``scan_in``
     - in
     - 8
     - shift
     - 4.0 ns
     - None
     - None
   * - ``scan_out``
     - out
     - 8
     - shift
     - 4.0 ns
     - None
     - None

``scan_en`` is low in functional operation and high in shift mode, static in
each, so no path from it is timed. The other scan ports are timed only in
shift mode. The chains are stitched in the layout, so in the RTL
``scan_out`` is driven low and ``scan_in`` is unused.

A reset input is held low for at least the minimum length given in the
specification, and the testbench changes it away from clock edges. We call
the first three edges of its clock after the input falls e1, e2 and e3. The
reset takes hold at e2 (the Cerulean-PCU specification, section Resets).
Handshakes at e1 and e2 complete as usual, and from e3 on no handshake
completes on that domain's ports, because every ready and valid output is
gated by the flopped synchronized reset. A port may be offered a transfer in
the first cycle after its reset input rises, and the transfer completes when
the ready output rises, which is no earlier than the second edge of its clock
after the rise.

Fill port
---------

The fill port takes one 128-bit beat per cycle in the chunk format of the
specification. After reset the first beat accepted is a header. Beats pass
through a three-beat buffer, so at a header that waits for a context and node
part, or at a first Gaussian beat that waits for the half's Gaussian part, the
port still takes that beat and the next two before ``fill_ready`` falls. A
framing or header error never stalls the port, because the fill accepts and
drops the chunk's beats up to and including the first beat that carries
``fill_last``, as the specification describes in section Records and the
chunk stream.

Splat port
----------

A splat record, once offered, stays on ``splat_data`` with ``splat_valid`` high
until ``splat_ready`` takes it. ``splat_ready`` acts in the cycle in which it is
sampled, so the record is never sent twice and never lost, whatever the pattern
of ``splat_ready``.

AXI4-Lite slave
---------------

The address is 12 bits and the data 32 bits, with byte strobes and no
protection signals. The low two address bits are ignored. The slave accepts AW
and W together, raising ``s_axi_awready`` and ``s_axi_wready`` in the same
cycle once both valids are high. It has at most two writes and two reads
outstanding, a response counting as outstanding until the edge after its
transfer, and answers each channel in order. A read and a write can be
accepted in the same cycle. A read accepted at ``axi_clk`` edge n returns each
register as it stands just before ``axi_clk`` edge n + 2: core-side fields as
they are after core edge n + 1, and ``SPLATS_SENT`` with the transfers up to
core edge n - 1. ``s_axi_bresp`` is OKAY (0b00) or SLVERR (0b10), and
``s_axi_rresp`` is always OKAY. ``s_axi_bready`` and ``s_axi_rready`` act in
the cycle in which they are sampled. Response latency is not fixed, and the
testbench waits for each handshake.

Registers
=========

All registers reset to zero. Shadow registers are read and written by the host
and copied into the core's active copy at a commit. A read of a shadow register
returns the shadow value, never the active copy.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 56

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``CTRL``
     - write, reads 0
     - [0] COMMIT: write 1 to commit the shadow set
   * - 0x004
     - ``STATUS``
     - read, bit 3 W1C
     - [0] ACTIVE_VALID, [1] COMMIT_PENDING, [2] BUSY, [3] ABORTED, [4]
       near-depth flag (W1C) in the revisions with the near-depth cull,
       otherwise reserved and read as 0 (see Near-drop interrupt)
   * - 0x008
     - ``IRQ_ENABLE``
     - read/write
     - [0] CHUNK_DONE, [1] CHUNK_ERROR, [2] COMMIT_TAKEN, [3] NEAR_DROP in
       ``pcu_compact-eco_c`` only
   * - 0x00C
     - ``IRQ_STATUS``
     - read, W1C
     - [0] CHUNK_DONE, [1] CHUNK_ERROR, [2] COMMIT_TAKEN, [3] NEAR_DROP in
       ``pcu_compact-eco_c`` only, sticky
   * - 0x010
     - ``VIEWPORT``
     - shadow
     - [7:0] last tile column, [15:8] last tile row
   * - 0x014
     - ``NEAR``
     - shadow
     - [31:0] near view distance, FP32
   * - 0x018
     - ``FAR``
     - shadow
     - [31:0] far view distance, FP32
   * - 0x01C
     - ``LOD_SCALE``
     - shadow
     - [23:0] focal length over the error threshold, both in pixels,
       unsigned Q12.12
   * - 0x040 + 4i
     - ``MATRIX0`` to ``MATRIX15``
     - shadow
     - [31:0] FP32, row major, M[r][c] = ``MATRIX`` (4r + c)
   * - 0x080 + 12k
     - ``ROW0_AB`` to ``ROW4_AB``
     - shadow
     - [15:0] a, [31:16] b, signed Q1.14
   * - 0x084 + 12k
     - ``ROW0_C`` to ``ROW4_C``
     - shadow
     - [15:0] c, signed Q1.14
   * - 0x088 + 12k
     - ``ROW0_D`` to ``ROW4_D``
     - shadow
     - [23:0] d, signed Q16.8
   * - 0x100
     - ``NODES_TESTED``
     - read
     - [31:0] nodes tested
   * - 0x104
     - ``NODES_CULLED``
     - read
     - [31:0] nodes culled
   * - 0x108
     - ``NODES_EMITTED``
     - read
     - [31:0] nodes emitted, with or without Gaussians
   * - 0x10C
     - ``SPLATS_SENT``
     - read
     - [31:0] splats accepted at the splat port
   * - 0x110
     - ``CHUNKS_DONE``
     - read
     - [31:0] chunks done, aborted ones included

Rows 0 to 3 are the four side planes of the node test and row 4 is the
view-depth row, so ``ROW4_AB`` is at 0x0B0, ``ROW4_C`` at 0x0B4 and ``ROW4_D``
at 0x0B8. Bits not listed read 0 and ignore writes. Addresses not listed read
0, ignore writes and respond OKAY, and so do writes to read-only registers and
bits.

A write changes only the byte lanes whose strobe is 1, which also holds for
``CTRL``, the W1C bit of ``STATUS`` and ``IRQ_STATUS``. A W1C bit clears when
it is written with 1 and is unchanged when written with 0.

Status bits
-----------

* ACTIVE_VALID is 1 while the core's active copy is valid, from the first
  commit taken after a core reset. It reads 0 for two core cycles while the
  core takes a set, when COMMIT_PENDING still reads 1.
* COMMIT_PENDING is 1 from an accepted write of 1 to ``CTRL.COMMIT`` until the
  handshake has ended.
* BUSY is 1 while any chunk context is in use, from the header's acceptance to
  chunk done.
* ABORTED is set when a chunk aborts, in traversal or at the fill, and stays set
  until it is cleared by a write or a core reset. A header with a count out of
  range, taken while the fill holds no other beat, sets it at the third core
  edge after its fill handshake.

The sticky bits of ``STATUS`` (ABORTED, and the near-depth flag once bit 4
holds it) are cleared by writing 1, through one crossing to the core. We count
``core_clk`` edges from the ``axi_clk`` edge at which the write is accepted
(AW and W are accepted together), which is edge 0:

.. list-table:: Clear of a sticky ``STATUS`` bit
   :header-rows: 1
   :widths: 20 80

   * - Core edge
     - Effect
   * - 0
     - A read accepted at this edge returns the value from before the write.
   * - 2
     - A read accepted at this ``axi_clk`` edge or later returns 0 for the
       cleared bit, until an event sets it again.
   * - 4
     - The core clears the bit. An event that sets the bit at this edge or
       later leaves it set, and one that set it at edge 3 or earlier is
       cleared.

The clear acts at edge 4 and at no other edge. For example, a header with a
count out of range whose fill handshake is at edge 1 sets ABORTED at edge 4
and it stays set, while one at edge 0 sets it at edge 3 and the clear removes
it. A clear that also acted at edge 5, or at edge 5 alone, would remove both.

Counters
--------

The counters are 32 bits wide and wrap. ``NODES_TESTED`` counts every node
tested, but not the nodes of an aborted chunk that are discarded after its
fault. A node that descends is tested and neither culled nor emitted.
``SPLATS_SENT`` counts transfers at the splat port. ``CHUNKS_DONE`` counts a
chunk when its last splat has been accepted, so when it advances, the chunk's
splats and node counts are all in. Once a chunk's traversal has ended and its
last splat has been accepted, ``CHUNKS_DONE`` counts it within 64 core cycles,
even while the splat port holds back the splats of later chunks. For a legal chunk the counts are exact. For
an aborted chunk they are not, and the testbench checks only that they are at
most the counts of the same chunk without the fault. Counters are cleared by a
core reset only.

Interrupt
---------

``IRQ_STATUS`` collects three events as sticky bits, and a fourth in the
revision ``pcu_compact-eco_c``:

* CHUNK_DONE, when a chunk is done,
* CHUNK_ERROR, together with CHUNK_DONE, when the chunk had aborted,
* COMMIT_TAKEN, when the AXI side sees the core's acknowledge of a commit
  (see Commit),
* NEAR_DROP, in ``pcu_compact-eco_c`` only, when a near-depth drop sets
  ``STATUS[4]`` (see Near-drop interrupt).

``irq`` is a registered level, the OR of ``IRQ_STATUS`` AND ``IRQ_ENABLE``, and
follows a change of either register one ``axi_clk`` cycle later.

Commit
======

The host writes the shadow registers and then writes 1 to ``CTRL.COMMIT``.
From then on COMMIT_PENDING reads 1 and the shadow set is locked. A write to
any shadow register while the lock holds gets SLVERR and changes nothing,
whatever its strobes. The core takes the set into its active copy when no
chunk is live, which means no chunk has started and is not yet done. Chunks
that are ready wait for the commit, so every chunk runs under one setting. If
nothing is live, the set is taken within a few cycles. Taking the set sets
``IRQ_STATUS.COMMIT_TAKEN``. COMMIT_PENDING and the lock end three ``axi_clk``
cycles later, when the AXI side sees ``cfg_ack`` low, so a write issued after
COMMIT_TAKEN is read or ``irq`` is seen finds the set writable.

Taking a set also sets ACTIVE_VALID. A chunk starts only when the active copy
is valid and no commit waits to be taken, so after a core reset no chunk
starts until a set has been committed. The fill still takes up to two chunks
and the first three beats of a third in the meantime.

The commit is a level handshake between the domains. A write of 1 to
``CTRL.COMMIT`` raises the request ``cfg_req`` (an AXI flop) and
COMMIT_PENDING. The core copies the shadow set and raises the acknowledge
``cfg_ack``. The AXI side clears ``cfg_req`` and sets COMMIT_TAKEN at the
same ``axi_clk`` edge, the first at which it sees the ``cfg_ack`` level, and
the core drops ``cfg_ack`` once ``cfg_req`` is low. COMMIT_PENDING and the
lock stay until the AXI side sees ``cfg_ack`` low, so that a new commit
starts a clean handshake. Because COMMIT_TAKEN comes from the acknowledge
level, it is recorded for every commit that the AXI side sees taken, also
when the core takes the set right after its own reset. The shadow set stays
static while ``cfg_req`` is high, so the core never copies a set that is
being written.

To change the setting between chunk c and chunk c + 1 with a known result, the
testbench waits until ``CHUNKS_DONE`` counts chunk c, commits, waits for
COMMIT_TAKEN, and only then sends chunk c + 1's header. Chunk c then runs under
the old setting and chunk c + 1 under the new one.

Crossings between the clocks
============================

The two clocks are synchronous, so these are timed paths with no synchronizer.
Every crossing is a level, or a pulse that lasts two core cycles (one AXI
cycle). A crossing is ignored while its sender is in reset, and its flops clear
under either reset, apart from ``cfg_req``, which only an AXI reset clears.

.. list-table::
   :header-rows: 1
   :widths: 22 10 22 23 23

   * - Signal
     - Direction
     - Kind
     - Core reset alone
     - AXI reset alone
   * - ``cfg_req``, commit request
     - AXI to core
     - Level, request of the handshake
     - Stays high, and the core takes the set after the reset
     - Cleared, the commit is cancelled
   * - ``cfg_ack``, commit acknowledge
     - core to AXI
     - Level, acknowledge of the handshake, which also sets COMMIT_TAKEN
     - Cleared, and ignored by the AXI side during the reset
     - Cleared
   * - Shadow set
     - AXI to core
     - Levels, static while ``cfg_req`` is high
     - None
     - Back to reset values, never copied because ``cfg_req`` clears at the
       same edge
   * - Chunk done and chunk error events
     - core to AXI
     - Pulses of two core cycles into the sticky ``IRQ_STATUS`` bits
     - The reset raises no event. An event before the reset takes hold is
       still recorded, at the same edges as a near drop, edge 0 being the
       core edge before ``CHUNKS_DONE`` counts the chunk
     - Recorded only from the edge at which the synchronized AXI reset
       falls, as a near drop
   * - Near-drop event (``pcu_compact-eco_c`` only)
     - core to AXI
     - Pulse of two core cycles into ``IRQ_STATUS[3]``
     - Cleared. A drop that set ``STATUS[4]`` before the reset took hold is
       still recorded (see Near-drop interrupt)
     - Lost while the AXI side is in reset
   * - Clear of the sticky ``STATUS`` bits
     - AXI to core
     - High for one AXI cycle, from core edge 2 after the write is accepted.
       The core acts on it once, at edge 4 (see Status bits)
     - Ignored, ABORTED is cleared by the reset anyway
     - Dropped when the write is accepted at e2 (see Where requests meet)
   * - Counters, ACTIVE_VALID, BUSY, ABORTED
     - core to AXI
     - Levels, read directly
     - Read as reset values
     - None
   * - Synchronized core reset
     - core to AXI
     - Level
     - Asserted
     - None
   * - Synchronized AXI reset
     - AXI to core
     - Level
     - None
     - Asserted

Resets
======

.. list-table:: Registers under one reset
   :header-rows: 1
   :widths: 30 35 35

   * - Register
     - Core reset alone
     - AXI reset alone
   * - Shadow registers
     - Unchanged
     - Reset to zero
   * - Active copy (not readable)
     - Invalid until the next commit
     - Unchanged and in use
   * - ``STATUS`` ACTIVE_VALID, BUSY, ABORTED and the near-depth flag
     - Reset to zero
     - Unchanged
   * - ``STATUS`` COMMIT_PENDING
     - Unchanged
     - Reset to zero
   * - ``IRQ_ENABLE``, ``IRQ_STATUS``, NEAR_DROP included
     - Unchanged
     - Reset to zero
   * - Counters
     - Reset to zero
     - Unchanged, still counting

A core reset alone drops every chunk in the block, including the one being
filled and the splats not yet sent, and raises no event for them. Both halves
and all four contexts are free afterwards. An AXI reset alone leaves traversal,
projection and the fill and splat ports running under the active copy. Events
that occur while the AXI side is in reset are lost from ``IRQ_STATUS``, but
``CHUNKS_DONE`` still counts them. After a core reset with COMMIT_PENDING still
1, the core takes the locked set at once. If COMMIT_PENDING reads 0 after a core
reset, ACTIVE_VALID is 0 and the host must commit again, even when it saw
COMMIT_TAKEN just before the reset.

Near-drop interrupt
===================

The revision ``pcu_compact-eco_c`` raises an interrupt for near-depth drops,
so that the driver no longer has to poll ``STATUS[4]``. NEAR_DROP is bit 3 of
``IRQ_STATUS`` (sticky, W1C) and of ``IRQ_ENABLE`` (read/write), and ``irq``
is the registered OR of the four enabled bits. In every other revision (the
base, ``pcu-eco_a``, ``pcu-eco_b``, ``pcu_900`` and ``pcu_compact``) bit 3 of
both registers reads 0 and ignores writes. ``STATUS[4]`` holds the near-depth
flag in the revisions with the near-depth cull (``pcu-eco_b``, ``pcu_900``,
``pcu_compact`` and ``pcu_compact-eco_c``) and reads 0 in the base and
``pcu-eco_a``. Both new bits reset with the AXI side, like the other bits of
their registers.

A dropped splat reaches the register file as a pulse of one core cycle from
the splat output. The register file sets ``STATUS[4]`` from it and carries it
to the AXI side like chunk done and chunk error. The pulse is held for two
core cycles, the next ``axi_clk`` edge takes it, and ``IRQ_STATUS[3]`` is set
at the ``axi_clk`` edge after that. We count core edges from edge 0, the core
edge at which the drop sets ``STATUS[4]`` (or would set it, when the flag is
already 1). Since ``axi_clk`` rises on every other core edge, edge 0 is either
an ``axi_clk`` edge or falls between two of them, and the table gives both
cases. A read or write "accepted at edge n" has its AR or AW and W handshake
at that ``axi_clk`` edge.

.. list-table:: From a near-depth drop to ``IRQ_STATUS[3]`` and ``irq``
   :header-rows: 1
   :widths: 60 20 20

   * - Event
     - Edge 0 between ``axi_clk`` edges
     - Edge 0 on an ``axi_clk`` edge
   * - The drop sets ``STATUS[4]``, and its held pulse rises.
     - 0
     - 0
   * - First edge at which a read of ``STATUS`` can be accepted and return
       bit 4 set. A read accepted two core edges earlier returns the old
       value.
     - -1
     - 0
   * - The AXI side takes the held pulse. A W1C of ``IRQ_STATUS[3]``
       accepted at this edge or earlier leaves the bit set.
     - 1
     - 2
   * - ``IRQ_STATUS[3]`` is set. A read accepted at this edge or later
       returns bit 3 set, and one accepted two core edges earlier returns
       the old value. A W1C accepted at this edge or later clears the bit.
     - 3
     - 4
   * - ``irq`` rises, when ``IRQ_ENABLE[3]`` holds 1 from the previous
       row's edge on and no other enabled bit was set.
     - 5
     - 6

For example, with ``IRQ_ENABLE[3]`` set and a drop whose edge 0 falls between
``axi_clk`` edges, a read of ``IRQ_STATUS`` accepted at edge 1 returns bit 3
clear, one accepted at edge 3 returns it set, and ``irq`` rises just after
edge 5. ``IRQ_ENABLE[3]`` is 1 in time for the last row when the write that
sets it is accepted at edge 1 (or 2 in the other case) or earlier. A later
write of ``IRQ_ENABLE`` takes effect at the ``axi_clk`` edge after its
acceptance, and ``irq`` follows one ``axi_clk`` cycle after that, as for the
other bits. A W1C of bit 3 accepted at edge w likewise clears the bit at edge
w + 2 and lets ``irq`` fall at edge w + 4, unless another enabled bit is set.

A drop and a W1C clear of bit 3 can meet in one ``axi_clk`` cycle, when the
clear is accepted at the edge at which the AXI side takes the held pulse. The
clear acts at the next ``axi_clk`` edge, where the pulse sets the bit, and the
bit stays set, as for the other bits of ``IRQ_STATUS``. A second drop whose
held pulse reaches the same ``axi_clk`` edge as the first sets the bit once.

Under one reset
---------------

Each reset takes hold and releases as the Cerulean-PCU specification gives in
section Resets. The synchronized reset rises at the second edge of its clock
after the input falls, and the flops of its domain clear one edge of that
clock later. It falls again at the second edge of its clock after the input
rises, which is the edge at which the reset is released.

.. list-table:: The near-drop interrupt under one reset
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Core reset alone
     - AXI reset alone
   * - ``IRQ_STATUS[3]``, ``IRQ_ENABLE[3]``
     - Unchanged
     - Cleared at the first ``axi_clk`` edge after the reset takes hold,
       and held at 0 until it is released
   * - ``irq``
     - Unchanged, still following both registers
     - Low from the first ``axi_clk`` edge after the reset takes hold
   * - ``STATUS[4]``
     - Cleared one core edge after the reset takes hold, and read as 0
       while the core is in reset
     - Unchanged, and still set by drops
   * - A drop before the reset takes hold
     - Recorded in ``IRQ_STATUS[3]`` as in the table above. A drop at the
       edge at which the reset takes hold is recorded only when that edge
       falls between ``axi_clk`` edges
     - Cleared from ``IRQ_STATUS[3]`` with the rest of the register
   * - A drop during the reset
     - None can occur, because the reset clears the splat output and the
       splat is lost with its chunk
     - Lost from ``IRQ_STATUS``, but ``STATUS[4]`` is still set
   * - Access in the first cycle after the reset ends
     - As at any other time. Bit 3 of both registers reads as before the
       reset (``IRQ_STATUS[3]`` also set by a drop recorded across it), and
       ``STATUS[4]`` reads 0
     - ``IRQ_ENABLE[3]`` reads 0. ``IRQ_STATUS[3]`` reads 0 unless a drop
       after the release has already set it. A write takes effect at the
       ``axi_clk`` edge after its acceptance

A core reset alone leaves the AXI side running. Let edge h be the core edge at
which the core reset takes hold. A drop whose edge 0 comes before edge h has
its held pulse carried in full and is recorded in ``IRQ_STATUS[3]`` at edge 3
or 4 as in the table, although the core is already in reset by then. A drop
whose edge 0 is edge h itself sets ``STATUS[4]`` for one core cycle, and its
held pulse is cleared at edge h + 1. It is still recorded when edge h falls
between ``axi_clk`` edges, because the ``axi_clk`` edge h + 1 samples the
pulse as it is cleared, and it is lost when edge h is an ``axi_clk`` edge. While the reset lasts no drop
has its edge 0 after edge h. The AXI side sees the synchronized core reset at
its next edge and ignores the near-drop crossing from the ``axi_clk`` edge
after that until one ``axi_clk`` cycle after it has seen the release. That
ends long before a splat of a new chunk can reach the splat output.

An AXI reset alone leaves the core running, so splats are still dropped and
still set ``STATUS[4]``. A drop is recorded in ``IRQ_STATUS[3]`` only when its
edge 0 is at or after the ``axi_clk`` edge at which the synchronized AXI reset
falls, and it then follows the table. Drops before that edge are lost from
``IRQ_STATUS``. The host must write ``IRQ_ENABLE[3]`` again before ``irq`` can
rise for a drop.

An access may be offered in the first cycle after either reset ends. After an
AXI reset, a read of ``IRQ_ENABLE`` returns 0 in bit 3. A read of
``IRQ_STATUS`` returns bit 3 set only when a drop with its edge 0 at or after
the release has set the bit by the edge at which the read is accepted (edge 3
or 4 of that drop). A write offered in that cycle is accepted as usual and
takes effect at the next ``axi_clk`` edge, so a write of 1 to
``IRQ_ENABLE[3]`` enables the interrupt from then on and a W1C clears
``IRQ_STATUS[3]``. A read accepted at the same edge as that write returns the
value from before it. After a core reset, ``IRQ_STATUS`` and ``IRQ_ENABLE``
are read and written as during and before the reset, and a read of ``STATUS``
returns 0 in bit 4 until the next drop.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - An AXI read and write of one register accepted in the same cycle
     - The read returns the value from before the write.
   * - A write to a shadow register while COMMIT_PENDING is 1
     - SLVERR, nothing changes. The lock is judged in the cycle the write is
       accepted, and OKAY means the write took effect.
   * - A write of 1 to ``CTRL.COMMIT`` while COMMIT_PENDING is 1
     - OKAY and no effect. One commit takes the set once.
   * - A commit while chunks are live
     - The commit waits until the live chunks are done, ready chunks wait for
       it, and the fill goes on. A chunk that started before the core saw the
       request runs under the old setting, and a chunk that starts later runs
       under the new one. When a start and a commit fall close together,
       either order is possible, and the testbench uses the sequence under
       Commit when it needs a known result.
   * - A commit while the core is in reset
     - COMMIT_PENDING stays 1 and the core takes the set after its reset.
   * - A fill write and a node read on one bank in one cycle
     - The fill write wins and the read waits in its bank queue. Records still
       reach the node test in pop order, so only timing changes.
   * - A fill write and a Gaussian read on one bank in one cycle
     - The same on the bank's Gaussian macros. A node write never blocks a
       Gaussian read, and a Gaussian write never blocks a node read.
   * - A fill into a half that is still being read
     - Never happens. ``fill_ready`` falls once the buffer holds the waiting
       beat and two more, and stays low until the half's part is released.
       A chunk without Gaussians passes through a half whose Gaussian part
       another chunk owns, and neither takes nor releases that part.
   * - A header while all four contexts are in use
     - ``fill_ready`` falls once the buffer holds the waiting beat and two
       more, and stays low until a chunk is done.
   * - Splats within a chunk and across chunk boundaries
     - The order is free. The set of splats of each chunk is exact, and each
       carries its chunk tag. Chunks that are live together must have
       different tags, which the PCU does not check.
   * - Two events of one kind in one AXI cycle
     - The sticky bit is set once. ``CHUNKS_DONE`` counts every chunk.
   * - An event and a W1C clear of its ``IRQ_STATUS`` bit in one cycle
     - The bit stays set.
   * - Two near-depth drops in one AXI cycle (``pcu_compact-eco_c``)
     - ``IRQ_STATUS[3]`` is set once, and so is ``STATUS[4]``.
   * - A near-depth drop and a W1C clear of ``IRQ_STATUS[3]`` in one AXI
       cycle (``pcu_compact-eco_c``)
     - The bit stays set. Counted from the drop's edge 0, a clear accepted
       at edge 1 or 2 (the one that is an ``axi_clk`` edge) or earlier
       leaves it set, and one accepted at edge 3 or 4 or later clears it
       (see Near-drop interrupt).
   * - A chunk abort and a W1C clear of ABORTED close together
     - ABORTED stays set when the abort sets it at core edge 4 after the write
       is accepted or later, and is cleared when the abort set it earlier (see
       Status bits). The same holds for the near-depth flag.
   * - A counter read while chunks run
     - Each counter is read at the edge given under AXI4-Lite slave. The
       testbench compares counters only when BUSY reads 0, or when
       ``CHUNKS_DONE`` covers the chunks it checks and no later chunk has
       been sent.
   * - A transfer at e1 or e2 of a reset
     - It completes as usual, because the ready and valid outputs fall only
       after e2. A fill beat or an AXI request taken then is lost with the
       rest of the domain's state, apart from a W1C of a sticky ``STATUS``
       bit taken at e1 of an AXI reset (see An AXI reset during an AXI
       transfer), and a splat or an AXI response taken then has reached its
       receiver.
   * - A core reset during a fill burst
     - The partial chunk is dropped. The first beat accepted after the reset
       is taken as a header.
   * - A core reset while a splat is on offer
     - ``splat_valid`` falls and the record is lost with its chunk.
   * - A core reset during an AXI transfer
     - The transfer completes. Core-side fields read their reset values.
   * - An AXI reset during an AXI transfer
     - The transfer is dropped with no response. Every AXI-side register is
       reset, so apart from a commit already taken (next row), the only write
       whose effect can survive is a W1C of a sticky ``STATUS`` bit accepted
       at e1 or earlier, which still clears the bit at core edge 4.
   * - An AXI reset while a commit is pending
     - The commit is cancelled. If the core took the set before the reset took
       hold, the active copy holds it, otherwise the active copy is unchanged.
       ``IRQ_STATUS``, COMMIT_TAKEN included, reads 0 after the reset in
       either case.
   * - An AXI reset during fill or splat traffic
     - No effect on either port.
   * - Both resets together
     - Each domain resets as above, and the active copy is invalid.
