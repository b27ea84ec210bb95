==========================
Cerulean-PCU design review
==========================

The plan of the PCU was reviewed before any design work, against the
requirements only, by readers who had no part in it. They worked concrete cases
through it by hand (area and pin counts against the floorplan, timing budgets,
clock and power plans, and the design's own hazards) and kept only faults that
they could show with a failing case. Rows R1 to R15 are those findings. Rows S1
to S6 are the cases of a second review of the fixed plan that still held
against it. Every fix below is part of the specification.

Severity is high for a hang, a wrong splat set or a target that the plan misses
by construction, medium for a fault confined to special cases, resets or one
stage of the flow, and low for a fault in how a figure is stated.

The column "Test or run" names the testbench run (by its plusarg) or the flow
run that must show the fault closed. None of these has been run for this
table, so every status reads open until its test or run passes.

.. list-table::
   :header-rows: 1
   :widths: 4 27 7 28 28 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - Several siblings are popped before the first one's children are
       pushed, so the stack grows by up to four entries per level. An
       octree-like chunk fills all 32 entries near level 9, a descend then
       waits on the full stack, the reorder buffer fills behind it and the
       block hangs. A child range pointing backwards loops on one entry.
     - high
     - A pop reserves the entry for its possible push, so pops stall and
       decisions never do. Several nodes are in flight only while more than 16
       entries are free and unreserved, and the depth is limited to 16 levels.
       Every node's ranges are checked, and an illegal node or header aborts
       the chunk with an error bit and the interrupt. The model reports the
       peak stack use.
     - ``+test=trees``: a one-spine chunk, octree-like chunks of depth 9, 10
       and 16, a backward range and a bad header, under a watchdog, each with
       its expected completion or abort
     - open
   * - R2
     - The configuration copy at a chunk start can land inside a 16-word
       matrix rewrite, and the last Gaussians of a chunk read the next chunk's
       matrix. After an AXI reset alone the next chunk copies a zero matrix,
       so w = 0 and every splat is infinite.
     - high
     - A shadow set committed by ``CTRL.COMMIT``, taken by the core only when
       no chunk is live. A core reset invalidates the active copy until the
       next commit, and an AXI reset alone leaves it in use.
     - ``+test=config``: a chunk start between the 8th and 9th ``MATRIX``
       write, a committed camera change between back-to-back chunks.
       ``+test=resets``: an AXI reset alone during streaming
     - open
   * - R3
     - The halves were swapped only after traversal and Gaussian fetch had
       both drained, which loses about 20 cycles of traversal and 40 of
       projection at every chunk boundary. Across boundaries that gives 3.02
       to 3.09 cycles per node and 8.04 to 8.16 per Gaussian, missing both
       targets.
     - medium
     - Every stack, read, reorder-buffer and queue entry carries its chunk
       context. The next chunk's root starts while the current chunk runs and
       takes the pop slots that chunk leaves free. The node and Gaussian parts
       of a half are released separately. Splat order across a boundary is
       free and each splat carries its chunk tag.
     - ``+test=workload``: ``FIGURE node_interval`` at most 3 and
       ``FIGURE gaussian_interval`` at most ``GAUSS_INTERVAL``, over at least
       three back-to-back full chunks
     - open
   * - R4
     - A chunk-done toggle from core to AXI gives a false event after an odd
       number of chunks when either reset alone clears one side. An AXI pulse
       lasts two core cycles, so a core reset that ends between them lets a
       stale command act.
     - medium
     - Each domain sees the other's synchronized reset as a level. The flops
       of every crossing clear under either reset, and a crossing is ignored
       while its sender is in reset. Crossings are levels or two-cycle pulses
       (see S5).
     - ``+test=resets``: each reset alone after an odd number of chunks, and
       the core reset released in each core cycle of an AXI pulse, checking
       ``irq``, ``IRQ_STATUS`` and the counters
     - open
   * - R5
     - ``fill_ready`` and the AXI ready outputs were plain flops behind a
       synchronous reset, so a beat is taken at the edge where the reset takes
       hold and then lost. On AXI, AW and W are accepted and B is never sent.
     - medium
     - Every ready and valid output is gated by its domain's synchronized
       reset and falls in the cycle in which the reset takes hold.
     - ``+test=resets``: each reset at every cycle offset of a fill burst and
       of AXI writes and reads, and an access in the first cycle after each
       reset
     - open
   * - R6
     - An isotropic splat of sigma 200 pixels has a conic a of 2.5e-5, below
       FP16's smallest normal, so it flushes to zero and the binning unit sees
       a flat box at full opacity.
     - medium
     - The conic is sent scaled by 1024, which is exact and keeps it normal up
       to a sigma of 4,096 pixels and below 65,504 for the smallest splat.
     - ``+test=arith``: sigma of 200 pixels, conic exact against the model
     - open
   * - R7
     - A thin Gaussian along (1, 3, 0) with unit variance rounds in FP16 to a
       covariance whose 2D determinant is negative (about -3,100 px^4 at 100
       pixels per unit), giving an indefinite conic.
     - medium
     - A non-positive determinant sends the splat with an empty tile box and a
       zero conic. No Gaussian is dropped, so the splat count equals the
       emitted count.
     - ``+test=arith``: that covariance, exact against the model
     - open
   * - R8
     - With the 256x32 macros in the southwest corner and the north row, only
       4 um of the west edge was free for the 131 fill pins, and the fill
       stage sat 33 to 50 um from them.
     - high
     - The 256x32 macros move to the south edge under the Gaussian macros,
       which frees the west edge below the row for the fill pins and the fill
       stage.
     - Floorplan check: pin sides, macro positions and orientations
     - open
   * - R9
     - The projection's 27,000 cells could not hold eight FP32 fused
       multiply-add units (at least 2,800 cells each, about 4,000 timed at
       800 MHz), their operand muxes, 2,000 result flops and the reciprocal
       unit. The block comes to about 60,000 cells at eight units, and the
       outline was sized on too little cell area.
     - high
     - The budget carries 3,500 cells per unit (about 58,600 in all at eight)
       and expects six or seven units. One unit, the operand muxes and the
       reciprocal unit are synthesized alone first, and the first full
       synthesis sets ``MAC_COUNT`` and the outline.
     - Trial synthesis at 1.25 ns at the slow corner with cells per
       submodule, then the first full synthesis's cell count
     - open
   * - R10
     - With the platform's 2 um row halo, 16 um macro channels held 12 um
       rows, which get no taps, and the strips beside the row were too narrow
       as well.
     - medium
     - 18 um channels with 14 um rows, and hard blockages on strips too narrow
       for tapped rows.
     - Floorplan check for rows without taps after tap insertion, and the
       early sign-off run's tap rule
     - open
   * - R11
     - Every fakeram input needs 50 ps of hold at the fast corner against 33 to
       54 ps of flop clock-to-output, so 1,300 to 2,500 hold buffers go in
       front of the 1,272 SRAM input pins with none in the budget.
     - medium
     - About 1,500 hold buffers are in the cell budget, and the flops that
       drive SRAM inputs sit in the macro channels.
     - Flow run: fast-corner minimum-delay report to the SRAM inputs after the
       clock tree, with the count of hold buffers inserted
     - open
   * - R12
     - The near-depth change's FP32 compare takes 180 to 235 ps at the slow
       corner against 125 ps reserved, and with ``NEAR`` held only in fixed
       point on the core side the change needs 32 more flops and exceeds 150
       cells.
     - medium
     - At least 250 ps of setup slack from the splat's depth field register
       to the splat valid flop, and the active copy keeps ``NEAR`` as FP32.
     - Flow run: a trial of the near-depth change on the routed base, with
       cells added and moved and slow-corner setup on that path
     - open
   * - R13
     - Counting the projection's steps as multiply-adds gives 66, over the 64
       slots of eight units at an 8-cycle interval, so the interval would be
       9.
     - medium
     - The tile edges are formed in fixed point after the pixel conversion,
       and the published operation table holds 63 operations. Elaboration
       fails if the table exceeds ``MAC_COUNT`` x ``GAUSS_INTERVAL`` slots.
     - Elaboration at every count from 6 to 12 in trial synthesis, and
       ``+test=workload`` (``FIGURE gaussian_interval``)
     - open
   * - R14
     - With ``splat_ready`` registered before use, a record taken at an edge
       is sent again in the next cycle, or a refused record is overwritten and
       lost. The same holds for ``s_axi_rready`` and ``s_axi_bready``.
     - medium
     - A ready input drives the load enable of its two-entry skid buffer in
       the cycle it is sampled, and its budget covers that enable's fan-out.
     - ``+test=stalls``: ``splat_ready`` low in the cycle after each valid,
       random ``rready`` and ``bready`` stalls, with assertions for no loss,
       no duplicate and valid held until taken
     - open
   * - R15
     - By the sign-off's whole-core utilization the outline reads about 42%,
       and a core sized to 46% by that figure (about 263 by 165 um) cannot
       hold the macro row west of the keep-out.
     - low
     - The 46% is taken over the core area outside the keep-out, which holds
       no cell, and both figures are recorded.
     - Floorplan check in CI, reporting both utilization figures
     - open
   * - S1
     - A Gaussian behind the camera has w below zero, so the divide mirrors it
       onto the screen and it is sent as a visible splat. A near-depth compare
       on magnitudes would keep it as well.
     - high
     - A w at or below zero gives an empty tile box and a zero conic, and the
       later near-depth change compares w with ``NEAR`` signed.
     - ``+test=arith``: w negative, +0 and -0, exact against the model
     - open
   * - S2
     - Starting the next chunk's root early on a single stack puts its ranges
       on top of the old chunk's remaining ranges, so the old chunk's ranges
       are buried, its half stays held and its completion is delayed behind
       the whole next chunk.
     - high
     - Two stacks share the storage from opposite ends, one per half, and the
       older chunk is popped first.
     - ``+test=trees``: back-to-back chunks whose boundary falls while the old
       chunk's stack is deep, and ``+test=workload``
     - open
   * - S3
     - With several nodes in flight, stack growth depends on bank-conflict
       timing, so a legal chunk can be aborted on a full stack in one run and
       complete in another, and its splat set depends on timing.
     - high
     - The maximum depth is 16 levels. More than one node is in flight only
       while more than 16 entries are free and unreserved. A chunk aborts only
       on an illegal node or a depth error.
     - ``+test=trees``: wide chunks of 16 levels expected to complete exactly, and
       ``+test=conflicts`` and ``+test=random`` with fill traffic
     - open
   * - S4
     - A host that writes the next setting right after ``CTRL.COMMIT`` changes
       the shadow set before the core has copied it, so a chunk runs under a
       mixture of two settings.
     - medium
     - The shadow set is locked while the commit is pending. Writes to it get
       SLVERR and change nothing, ``STATUS.COMMIT_PENDING`` reads 1, and an
       AXI reset cancels the pending commit.
     - ``+test=config``: shadow writes while a commit is pending, and an AXI
       reset with a commit pending
     - open
   * - S5
     - With the commit carried as a toggle, a reset that clears only the
       receiving side leaves sender and receiver out of step, so the next
       change raises a false commit or loses a real one.
     - medium
     - The commit is a level handshake of request and acknowledge. Senders and
       receivers of every crossing clear under either reset, except the
       commit request, which a core reset leaves set so that the core takes
       the locked set after its reset. Events are two-cycle pulses into
       sticky bits.
     - ``+test=resets``: each reset alone with a commit pending and after an
       odd number of commits and chunks
     - open
   * - S6
     - With entries tagged only by half, a third chunk can be filled into a
       half whose earlier chunk still drains Gaussians, so two live chunks
       share one half and mix their tags and completion counts.
     - high
     - Four chunk contexts, with the context id carried by every stack, read,
       reorder-buffer, queue and projection entry.
     - ``+test=stalls``: ``splat_ready`` held low while short chunks queue
       behind, so that three or four chunks are live, and ``+test=random``
     - open
