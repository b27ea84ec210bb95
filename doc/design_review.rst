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
run that must show the fault closed, and the status names the run that did.
The eight testbench runs pass on the RTL at commit 3abbec0 in Verilator, in
the bench check of the first whole sign-off run (s1) and since, and also in
four-state simulation and from random start states. The flow runs r01 to r04
and the sign-off run s1 are recorded in Runs. A row is closed only where its
run covers the whole failing case, and open with the reason otherwise. The
later functional changes were built after netlist freeze and signed off in
runs s5a and s5b.

.. list-table::
   :header-rows: 1
   :widths: 4 25 7 25 25 14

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
     - closed: run s1, trees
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
     - closed: run s1, config and resets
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
     - closed: run s3, ``+test=workload``: 3.000 cycles per node over 1,456
       tests across two chunk boundaries, once the newer chunk's root takes
       the next pop, and 11.000 cycles per Gaussian over three chunks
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
     - closed: run s1, resets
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
     - closed: run s1, resets
   * - R6
     - An isotropic splat of sigma 200 pixels has a conic a of 2.5e-5, below
       FP16's smallest normal, so it flushes to zero and the binning unit sees
       a flat box at full opacity.
     - medium
     - The conic is sent scaled by 1024, which is exact and keeps it normal up
       to a sigma of 4,096 pixels and below 65,504 for the smallest splat.
     - ``+test=arith``: sigma of 200 pixels, conic exact against the model
     - closed: run s1, arith
   * - R7
     - A thin Gaussian along (1, 3, 0) with unit variance rounds in FP16 to a
       covariance whose 2D determinant is negative (about -3,100 px^4 at 100
       pixels per unit), giving an indefinite conic.
     - medium
     - A non-positive determinant sends the splat with an empty tile box and a
       zero conic. No Gaussian is dropped, so the splat count equals the
       emitted count.
     - ``+test=arith``: that covariance, exact against the model
     - closed: run s1, arith
   * - R8
     - With the 256x32 macros in the southwest corner and the north row, only
       4 um of the west edge was free for the 131 fill pins, and the fill
       stage sat 33 to 50 um from them.
     - high
     - The 256x32 macros move to the south edge under the Gaussian macros,
       which frees the west edge below the row for the fill pins and the fill
       stage.
     - Floorplan check: pin sides, macro positions and orientations
     - closed: floorplan check on the routed design (r04)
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
     - closed: r01 to r03 (``MAC_COUNT`` 6, outline from synthesis). The
       block is well over the plan, with 71,981 cells after synthesis
       (run s1) and 81,870 placed and routed (r04) against 51,600 budgeted
       at six units
   * - R10
     - With the platform's 2 um row halo, 16 um macro channels held 12 um
       rows, which get no taps, and the strips beside the row were too narrow
       as well.
     - medium
     - 18 um channels with 14 um rows, and hard blockages on strips too narrow
       for tapped rows.
     - Floorplan check for rows without taps after tap insertion, and the
       early sign-off run's tap rule
     - closed: run s1, placement and drc (taps)
   * - R11
     - Every fakeram input needs 50 ps of hold at the fast corner against 33 to
       54 ps of flop clock-to-output, so 1,300 to 2,500 hold buffers go in
       front of the 1,272 SRAM input pins with none in the budget.
     - medium
     - About 1,500 hold buffers are in the cell budget, and the flops that
       drive SRAM inputs sit in the macro channels.
     - Flow run: fast-corner minimum-delay report to the SRAM inputs after the
       clock tree, with the count of hold buffers inserted
     - closed: run s1, hold +6.0 ps at the fast corner. The routed design has
       4,265 hold buffers (r04), well above the 1,500 estimate, and the
       flops that drive SRAM inputs are placed outside the channels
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
     - closed: runs s5b and s6b, the change on the routed layout adds 136
       cells and moves 10, the compare keeps ``NEAR`` as FP32 from the active copy, and
       setup slack stays +59.1 ps at the slow corner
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
     - closed: the unit benches elaborate ``MAC_COUNT`` 6 to 12, a too
       small interval stops elaboration (shown once on a scratch copy), and
       run s1 gives ``gaussian_interval`` 11.000 at six units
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
     - closed: run s1, stalls
   * - R15
     - By the sign-off's whole-core utilization the outline reads about 42%,
       and a core sized to 46% by that figure (about 263 by 165 um) cannot
       hold the macro row west of the keep-out.
     - low
     - The 46% is taken over the core area outside the keep-out, which holds
       no cell, and both figures are recorded.
     - Floorplan check in CI, reporting both utilization figures
     - closed: floorplan check (r03, r04), 46.0% outside the keep-out and
       42.2% over the whole core. Sign-off's placement figure is 44.2% over
       the core (run s1)
   * - S1
     - A Gaussian behind the camera has w below zero, so the divide mirrors it
       onto the screen and it is sent as a visible splat. A near-depth compare
       on magnitudes would keep it as well.
     - high
     - A w at or below zero gives an empty tile box and a zero conic, and the
       later near-depth change compares w with ``NEAR`` signed.
     - ``+test=arith``: w negative, +0 and -0, exact against the model
     - closed: run s3, w negative and +0 in ``+test=arith``, w = -0 in a
       chunk of ``+test=trees`` with its own setting (empty box, zero conic)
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
     - closed: run s1, trees and workload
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
     - closed: run s1, trees, conflicts and random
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
     - closed: run s1, config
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
     - closed: run s1, resets and config
   * - S6
     - With entries tagged only by half, a third chunk can be filled into a
       half whose earlier chunk still drains Gaussians, so two live chunks
       share one half and mix their tags and completion counts.
     - high
     - Four chunk contexts, with the context id carried by every stack, read,
       reorder-buffer, queue and projection entry.
     - ``+test=stalls``: ``splat_ready`` held low while short chunks queue
       behind, so that three or four chunks are live, and ``+test=random``
     - closed: run s1, stalls and trees

The specification was reviewed again after these changes by a reader who had
only the requirements and the specification, and the faults found are listed
below as rows V1 to V9. Row V10 was found later by reading the traversal
against the specification, and row V11 while building the stack-full
fallback.

.. list-table::
   :header-rows: 1
   :widths: 4 25 7 25 25 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - V1
     - The legality rules let a node be the child of several parents. A
       226-node chunk in which the 15 nodes of every level all point at the 15
       nodes of the next level, with infinite error and radius, passes every
       check and needs about 4.7e17 node tests. The chunk never completes, its
       half is never released and the fill stops.
     - high
     - The traversal counts the pops of each chunk, and the pop that would
       exceed the header's node count is not made. The chunk aborts with a
       node-visit error instead, since a tree tests each node at most once.
     - ``+test=trees``: the shared-node chunk (tag 21), whose 11 nodes are
       reached by 63 node tests, expected to abort
     - closed: run s1, trees
   * - V2
     - A half's Gaussian part was released by whichever chunk in that half
       issued its last Gaussian read. A chunk with no Gaussians, or one
       aborted at the fill, passes through the half while an older chunk's
       Gaussians are still being read and releases the part, so the next
       chunk's Gaussians overwrite records that the older chunk still sends.
     - high
     - The Gaussian part is owned by the context that wrote its first
       Gaussian beat, and only that context's last Gaussian read releases it.
       A chunk with no Gaussians never owns or releases a Gaussian part.
     - ``+test=conflicts``: chunks without Gaussians (tags 55 and 56) between
       chunks with many, so that they pass through halves whose Gaussians are
       still being read, then a chunk with Gaussians (tag 57)
     - closed: run s1, conflicts
   * - V3
     - Under the near-depth change a dropped Gaussian is never accepted at
       the splat port, so its context's count of Gaussians not yet accepted
       never reaches zero. The chunk is never done, BUSY stays 1, and four such
       chunks hold every context and stop the fill. How ``STATUS[4]`` is
       cleared was not stated.
     - high
     - A dropped Gaussian is retired like an accepted one, without counting
       in ``SPLATS_SENT``, so its chunk completes. ``STATUS[4]`` is W1C
       through the same clear crossing as ABORTED.
     - The near-depth change's own testbench run on its patched RTL: a chunk
       whose only Gaussian is dropped, expected to count in ``CHUNKS_DONE``
       with ``SPLATS_SENT`` unchanged, and a clear of ``STATUS[4]`` meeting a
       drop
     - closed: runs s5b and s6b, ``+test=near`` on the patched copy (a chunk of 18
       dropped Gaussians completes and counts in ``CHUNKS_DONE``, a drop
       swept over 24 cycles against a clear of ``STATUS[4]``)
   * - V4
     - The tile box was formed from the saturated Q16.8 pixel position. With
       px = 40,000, rad = 30,000 and 256 tile columns, px saturates to about
       32,768 pixels and the splat is sent valid over columns 172 to 255 with
       a conic flushed to zero, although the Gaussian lies wholly off screen.
     - medium
     - A splat whose px or py saturates in the conversion to Q16.8 is not
       valid, so tiles are only formed from exact positions.
     - ``+test=arith``: the case "pixel position saturates, off screen",
       expected not valid
     - closed: run s1, arith
   * - V5
     - The node rate was said to hold wherever the Gaussian queue never
       fills. A pop needs a queue credit, and with three nodes in flight at
       full rate it waits once more than four entries are queued. Groups of a
       dozen sibling leaves with one Gaussian each, at fewer than
       3 / ``GAUSS_INTERVAL`` Gaussians per node, take more than 3 cycles per
       node while the queue never fills.
     - medium
     - Full node rate is stated as no pop waiting for a Gaussian-queue
       credit, and the workload run measures the node interval only over a
       stretch in which no pop waits.
     - ``+test=workload``: ``FIGURE node_interval`` at most 3 over a stretch
       in which no pop waits for a credit
     - closed: run s1, workload (``node_interval`` 3.000)
   * - V6
     - COMMIT_TAKEN was described both as set from ``cfg_ack`` and as a
       two-core-cycle pulse from the core. With the pulse, a commit pending
       across a core reset is taken right after the reset while the AXI side
       still ignores the core's crossings, so the event is lost. COMMIT_PENDING
       clears but COMMIT_TAKEN never sets, and a host that waits for it hangs.
     - medium
     - COMMIT_TAKEN is set on the AXI side from the ``cfg_ack`` level, at the
       edge that clears ``cfg_req``, and no pulse carries it.
     - ``+test=config``: COMMIT_TAKEN and ``irq`` after every commit.
       ``+test=resets``: a commit pending across a core reset, with the
       reset released in each phase of ``axi_clk``
     - closed: run s1, config and resets
   * - V7
     - The ABORTED clear reached the core for two core cycles and cleared the
       bit in both. An abort in the first of them set the bit and the second
       cleared it again, so the host could miss an abort that met its clear,
       depending on phase.
     - low
     - The core acts on the clear once, on its rising edge, so an abort and a
       clear in one AXI cycle leave ABORTED set.
     - ``+test=conflicts``: a chunk abort in each core cycle of an ABORTED
       clear, ABORTED expected set
     - closed: run r10. The interface document now gives the clear's core
       edges (reads 0 from edge 2, acts at edge 4 only), and
       ``+test=conflicts`` expects the first kept abort exactly one core
       cycle after the write, which a clear acting twice or one edge late
       moves to two. The same run reads ``STATUS`` 0 to 6 core cycles after
       the write
   * - V8
     - The reset synchronizers asserted at once, so a reset input falling
       just before an edge pulled ``fill_ready`` or ``splat_valid`` down
       within that cycle. The receiver could take a transfer that the PCU
       counts as lost, or go metastable, and the PCU's own flops entered
       reset at different edges. The asynchronous assertion also needed
       flops with an asynchronous clear, which ASAP7's scan flops lack.
     - low
     - Plain two-flop synchronizers with synchronous assertion and no
       asynchronous flops. The reset takes hold at the second edge after the
       input falls, and ready and valid outputs are gated by the flopped
       synchronized reset, so handshakes at the first two edges complete as
       usual and none completes after.
     - ``+test=resets``: each reset input falling at every cycle offset of
       fill, splat and AXI traffic, and an access in the first cycle after
       each reset
     - closed: run s3, ``+test=resets`` also asserts the core reset in each
       of 24 cycles of splat traffic; a copy of the design whose valid gate
       acted one cycle late failed it
   * - V9
     - The framing abort dropped beats up to the next beat with
       ``fill_last``. After an early ``fill_last`` this can be read as
       dropping the following chunk too, which would then be lost without an
       event, and a testbench written from the text could expect either
       outcome.
     - low
     - Beats are dropped up to and including the first beat that carries
       ``fill_last``, counting the beat with the error. An early
       ``fill_last`` ends the aborted chunk on that beat, and a missing one
       drops beats up to and including the first beat carrying ``fill_last``
       after the counted end.
     - ``+test=trees``: ``fill_last`` on the last node beat but one (tag 19),
       followed by a legal chunk (tag 20) that must complete, and a header
       with a count out of range (tag 18). Tags 22 and 103 have no
       ``fill_last`` at their counted end.
     - closed: run s1, trees
   * - V10
     - A chunk start pushes its root without waiting for more than 16 free
       and unreserved entries, which the specification asked of every push.
       By the specification's own bound an older chunk can hold 31 entries
       with one more reserved at level 14, so the newer chunk's root arriving
       then would make 33 of 32.
     - low
     - The specification now bounds both stacks together at
       16 + 14 + 1 = 31 entries: 16 used or reserved while several nodes are
       in flight, at most one entry per level from 2 to 15 on the serial
       descent, and the newer chunk's root. The traversal is unchanged. The
       old bound counted a serial entry at level 1, where only the root's
       child range can be.
     - ``+test=trees``: a chunk that holds 16 entries down to level 5 and
       descends alone to level 15 (tag 23), with a small chunk (tag 24)
       sent at each of 41 cycle offsets around its deepest point. The
       traversal's stack-overflow assertion is on in every run. ``make
       formal`` proves by induction, on ``pcu_trav`` with free inputs under
       input rules that ``make bench-stack-rules`` checks in every run of
       the top-level bench, that no push finds the 32 entries full.
     - closed: run r10, trees (27 entries at the deepest point; a copy whose
       pops ignored the 16-entry rule failed the assertion), and proved in
       run r14
   * - V11
     - The stack-full fallback turns a descend into an emit when 30 or more
       of the 32 entries are in use. By the bound of row V10 a descend
       decision sees at most 28 entries in use, or 29 with the newer
       chunk's root. Run r14 proves that no descend decision sees 30 or
       more, on the base and on the patched copy. The deepest legal chunk
       built reaches 27. The fallback therefore never acts on a legal
       chunk, the base never stalls on a full stack, and no chunk can show
       the change at the ports.
     - medium
     - None in the design. The threshold is the customer's rule, and the
       change is built as specified. Whether it should count from a lower
       threshold, or against the 16-entry pop rule, is left to the
       image-quality approval.
     - The node-test unit bench forces the flag and expects each descend to
       become an emit with its Gaussians. ``+test=fallback`` on the patched
       copy sends bushy chunks near the threshold, whose splat sets equal
       the base's. ``make formal`` proves on the patched ``pcu_trav`` that
       ``stack_near_full`` is never high at a descend decision, so no
       directed test can reach the fallback.
     - open: the change has no effect at the ports, which run r14 proves
       for every input sequence that keeps the traversal's input rules

Sign-off's mutants check left three of its 30 drawn mutants alive in the base
and in the stack-full fallback, and a fourth in the revision with both
changes. Rows M1 to M4 give each one as the fault it stands for, with the test
that now catches it or the reason why no input sequence can show it. The work
and the figures are in run r15. The check cannot tell an equivalent mutant
from a weak test, so it still counts M2 and M3 as survivors.

.. list-table::
   :header-rows: 1
   :widths: 4 25 7 25 25 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - M1
     - The square root drops bit 14 of the operand's mantissa from its start
       value when the operand has an even power of two (an odd biased
       exponent), so q or sl is the root of an operand up to 2^-9 smaller.
       Only the tile box shows it, through rad. The hundred large splats of
       the arithmetic case leave every tile edge clear of an error that
       small, so no splat changed.
     - medium
     - Test only. Five splats whose tile edges move under such an error were
       picked from random large splats with the reference model and added
       to chunk 41 of the arithmetic case.
     - ``+test=arith``
     - closed: run r15, caught in all three revisions
   * - M2
     - When a bank grants its node read queue, entry 0 takes its reorder
       buffer tag from entry 1 of another bank instead of its own.
     - low
     - None. Entry 1 is filled only by a pop to a bank whose entry 0 still
       waits and is not granted in that cycle. Pops are at least three cycles
       apart, and a node read loses its bank only to a fill write. The fill
       writes one bank at most every other cycle, because consecutive node
       beats go to consecutive banks and two writes to one bank need a header
       between them. Entry 0 is therefore granted by the second cycle after
       its pop, entry 1 is never filled, and the wrong tag reaches entry 0
       only while it is empty, where the bank never uses it.
     - ``make formal-mutants``, two proofs by k-induction (run r15): the
       fill writes a bank's node macro at most every other cycle from any
       input, and with that and the bank's arbitration, entry 1 of every
       queue stays empty, for the base's traversal and the changed one.
       Both fail as they must when writes may come in consecutive cycles.
       No testbench run can catch this mutant.
     - closed: equivalent, run r15
   * - M3
     - Multiply-add unit 5 ignores a NaN in a or b. With six units the
       schedule gives it t01, j01, the first and last steps of T01, the
       three steps of c, disc, kc and lam.
     - low
     - None. A NaN reaches a or b of these only from a NaN or infinity in
       px, w, the matrix, the covariance or the Jacobian, or through a, mid
       or rd. Each of these also makes w, px or det NaN or not finite on
       another unit (a on unit 3, bb on units 3 and 4, det on unit 0), so the
       splat is not valid with or without the fault. Such a splat carries
       only the pixel position, depth and opacity, which units 0, 3 and 4
       produce before unit 5 acts. q, which lam reads as a, is never NaN,
       because of the floor of 0.1 under the first root. A change of
       ``MAC_COUNT`` moves the operations and needs the argument again.
     - The argument above, and ``make mutant-nan-model``, a run of the
       reference model with the fault on unit 5's ten operations: of
       200,000 random settings and records heavy in NaN, infinity, zero and
       extreme values, 136,161 put a NaN into a or b there, and no splat
       changed. The same fault on every unit changed 1,420 of 5,000. This
       rests on a model of the fault, not on the RTL.
     - closed: equivalent by argument, run r15
   * - M4
     - In the Gaussian fetch, the busy flag of one context (context 2 in the
       drawn mutant) follows the older read slot when it holds another
       context instead of this one. The context then stays busy while
       another context's Gaussian waits in that slot, so its chunk done and
       the release of its Gaussian part wait for the splat port. It can also
       be released while its own last Gaussian still waits there. In the
       revision with both changes no run met either case.
     - medium
     - Test only. Eight one-leaf chunks of twelve Gaussians go through a
       splat port that takes one splat every 24 cycles, so that later
       Gaussians wait in the fetch. After each take, ``CHUNKS_DONE`` must
       count every chunk whose splats are all in within 64 core cycles. The
       interface document gave no latency for chunk done, and its section
       Counters now fixes that bound. The RTL takes at most 10 cycles.
     - ``+test=trees`` (own chunks, each done while the splat port stalls
       behind it)
     - closed: run r15, caught in the revision with both changes. Copies
       with the fault on each of the four contexts fail the run.

Speed grade at 900 MHz
----------------------

The plan's section on the 900 MHz grade (level ``pcu_900``) was read against
its budgets by a reader who had no part in it, working cases by hand from the
kit's Liberty files without running a flow. Rows G1 to G4 are its findings.
The grade's closure and sign-off are in run r22.

.. list-table::
   :header-rows: 1
   :widths: 4 25 7 25 25 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - G1
     - The grade keeps the base's straps, and a fixed grid's drop grows with
       current: the macros go from 14.4 to 16.2 mW, logic power by 1.125,
       and SLVT cells add leakage. A base near 2.8% would read over 3%.
     - low
     - None in the grid. The base reads 1.49% on VDD (run s4), so the grade
       should read about 1.7%.
     - The grade's IR check at its own workload activity, beside the base's
       figure
     - closed: run r22, 1.63% on VDD and on VSS at 70.6 mW of workload
       power (run s9)
   * - G2
     - Useful skew only moves slack from one stage to the next, and the
       multiply-add and remainder stages are all near-critical. Moving the
       worst capture clock 50 ps later takes it from about -80 to -30 ps and
       leaves the next stage at -39 ps or worse.
     - medium
     - Skew only where the stage that the capture register launches keeps
       its own margin. SLVT and cloning are sized for the whole need.
     - The placed census by stage before and after skew, in the grade's run
       record
     - closed: run r22. Synthesis at 1.111 ns and the flow's own repair
       closed every stage with no useful skew, so the census is given once
       by stage. The only clock offset is ``axi_clk``'s tree balanced 60 ps
       after ``core_clk``'s for hold, and the stages that ``axi_clk``
       registers launch keep at least +200 ps of setup slack.
   * - G3
     - The late-change reserves vanish at 1.111 ns (250 ps on depth to splat
       valid becomes 111 ps, 125 ps on decide-and-push becomes -14 ps), and a
       grade built from the unchanged base behaves unlike the revision with
       both changes. A chunk with 40 of 512 Gaussians nearer than ``NEAR``
       gives 472 splats at 800 MHz and 512 at 900 MHz, with no sticky flag.
     - high
     - The grade is synthesized from the base RTL with both change patches
       applied (``GRADE_SOURCE=both``, the default), so both changes are in
       its netlist from the start. The testbench, its cases and the changes'
       test patches are locked as released.
     - The grade's sign-off bench (the patched bench, ten runs with
       ``+test=fallback`` and ``+test=near``), sign-off's equiv and rtl
       checks against the patched RTL, and ``make grade-equiv-final``
     - closed: run r22
   * - G4
     - The node test's plane sums (about 110 census endpoints) lie inside the
       pop-to-push loop, which the requirements fix at 11 cycles. A pipeline
       stage there makes a node popped in cycle 0 have its child range
       ready in cycle 12.
     - medium
     - In the node test and the traversal only retiming within the existing
       cycles is allowed, unless the specification shows a spare cycle and
       the loop check holds.
     - ``make grade-loop``: the traversal unit bench on the grade's sources,
       whose strict runs assert the 11-cycle loop, and the workload's node
       interval
     - closed: run r22. No RTL was changed, the longest loop in the strict
       runs is 10 cycles and the workload's node interval is 3.000. By the
       bench's count one more stage would give 11 cycles, not 12, so the
       loop has one spare cycle. ``make grade-loop-bad`` delays the node
       test's outputs by two cycles and fails the 11 strict runs on the loop
       check alone.

Derivative in a smaller slot
----------------------------

The plan's section on the derivative in the smaller slot (level
``pcu_compact``) was read against its budgets by a reader who had no part in
it, working cases by hand from the macro views, the platform's track pitches
and the base's run records, without running a flow. Rows D1 to D5 are its
findings. The derivative's floorplan, closure and sign-off are in run r24.

.. list-table::
   :header-rows: 1
   :widths: 4 25 7 25 25 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - D1
     - The row fill counted the 14 um channel rows, which the soft blockages
       keep free of logic. Over the rows that logic can use, an 80% slot's
       cells filled 56 to 61% at the floorplan and 60 to 65% routed, at or
       over the global placement density of 0.60, so padding had no free
       area to work with.
     - medium
     - The fill is stated over the rows that logic can use: about 51% at the
       floorplan and 55% routed in the 85% slot, against the base's 37.6%
       and 40.5%.
     - The floorplan check's usable-row fill beside both utilization
       figures, and the placed density map by unit
     - closed: run r24. The floorplan check reads 51.1% of the usable rows
       at the floorplan and 54.1% routed (pass c2), under the density of
       0.60 that it holds the derivative to. By unit, the cells sit in 10 um
       bins filled 53.6 to 59.0% on average, the multiply-add units 57.3%,
       and no bin holds more than 69% (the base: 38.1 to 58.2%, up to 76%).
   * - D2
     - With channels narrowed to 16.4 um, an 80% slot's band fell to
       82.3 um, and the base's M6 demand of 0.85 to 0.90 of capacity near
       (198, 70) um became 1.07 to 1.14.
     - high
     - The slot is 85% (band 88.8 um). The specification derives a budget of
       horizontal tracks across vertical cuts through the band, checked at
       the first global route, and the means are taken in the plan's order.
     - Global route overflow by layer and its congestion map at the first
       placement, and the routed design with no overflow
     - closed: run r24. The budget finds no cut short as a whole and local
       peaks on M4 over the 256x32 macros and on M6 at the row's end. The
       first placement (pass c1) routed globally with no overflow. On the
       final grid (pass c2) one M2 edge in the multiply-add cluster was a
       track over. Padding the multiply-add cells left it, and a
       routability target of 0.9 in global placement cleared it, with no
       overflow on any layer and no detailed route violation.
   * - D3
     - The second arrangement (six macros in the north row, one Gaussian
       pair with its 256x32 pair stacked on the south edge) is taller than
       the rows under the keep-out and splits the logic rows in two.
     - high
     - Dropped. The base's arrangement carries over.
     - Macro placement and the floorplan check
     - closed: run r24. The base's north row, 205.76 um long, ends 1.60 um
       short of the keep-out, and the floorplan check passes the macro
       positions and orientations.
   * - D4
     - On the base's grid the derivative's drop comes to about 2.0 to 2.2%,
       and with the top's 1.51% from the base's integration notes the pair
       passes 3%.
     - medium
     - The block aims at 1.5% or less, with added copper on M8 and M9 only,
       or else the integration notes state the new split with both figures.
     - The derivative's sign-off drop at its workload activity beside the
       base's
     - closed: run r24, by the second fix. On the base's strap widths the
       drop was 1.55% on each rail (pass c1). A second M9 strap of each rail
       between the bumps and wider M8 straps took a trial to 1.46% and
       1.48%, but the final placement puts a macro's clock buffer and repair
       buffers in the top row of a north channel, 20 um above the last bump
       row, and sign-off run s13 reads 1.46% on VDD and 1.55% on VSS (the
       base: 1.49% and 1.46%). The integration notes state the split: on
       VSS 1.55% for the block and 1.45% for the top, on VDD 1.46% and
       1.54%.
   * - D5
     - The base's outline rule of 46% starting utilization cannot hold in a
       die of 85% of its area, and the floorplan check's target would fail
       the derivative.
     - medium
     - The slot replaces the outline rule. The limits hold the die area
       (48,500 to 50,050 um2), and the floorplan check holds the derivative
       to its own outline, keep-out and pin edges.
     - The derivative's floorplan check, also shown failing on a bad input,
       and sign-off's die area goal
     - closed: run r24. The die is 49,735 um2, which the floorplan check
       and the die area goal pass, and ``make compact-floorplan-bad`` fails
       the check on a die 40 sites wider (50,118 um2) with two pins out of
       order.

Spare cells and a metal-only change
-----------------------------------

The plan's section on spare cells in the derivative and a first metal-only
change on it (level ``pcu_compact-eco_c``, the near-drop interrupt) was read
by a reader who had no part in it, hunting faults in ordinary operation. It
worked the change gate by gate through the spare mix, and the flow's steps
and the change script with spares present, from the register file's RTL, the
near-depth cull's patch, the derivative's flow settings and run record, the
kit's cell views and the sign-off command's notes, without running a flow.
Rows E1 to E4 are its findings, each closed by the run it names.

.. list-table::
   :header-rows: 1
   :widths: 4 25 7 25 25 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - E1
     - The plan mapped the change's synthesized cones onto spares. The
       read-back changes the bit-3 read data, and that register's cone is
       the whole bit-3 read mux (43 terms: 35 shadow words, five counters,
       ``STATUS[3]`` and the two new bits), against about nine AO22 in the
       clusters over the register file. Built by hand from the mix, with
       the flops' inverted outputs, the change needs 24 to 26 gates rather
       than twelve, and more if a write strobe has to be decoded again.
     - high
     - The change is a hand patch on named nets (the write strobes of
       ``IRQ_ENABLE`` and ``IRQ_STATUS``, ``write_data[3]``, the near-drop
       event where it enters the register file, and the bit-3 read data net
       ahead of its register), estimated at five flops and 25 to 45 gates.
       Every cluster gains an AND4, an OR4 and an AO21, and the clusters
       over the register file a second AO22 and four flops. The patched RTL
       is synthesized only as the reference for the proof.
     - The change script's list of spares used by type beside the estimate,
       and sign-off's equivalence of the final netlist with the RTL carrying
       all three patches
     - closed: the change took 15 gates, five flops and four buffers, listed by type beside the estimate in its change note (run r27), and sign-off's equivalence check proved the final netlist equal to the RTL with all three patches (run s17)
   * - E2
     - Spares created after global placement, in the derivative's
       post-placement hook, would come after the scan stitch, which follows
       the first global placement made without the I/O pins. The restitch only reorders flops
       that it traces from a scan input, so the spare flops would keep their
       scan input and enable unconnected and stay out of every chain with
       no error, and a spare that the change uses would be untested.
     - medium
     - The clusters are placed and fixed on their grid points before the
       stitch, which then takes the spare flops into the chains with their
       scan enable on ``scan_en``.
     - The spare check's report of the chain of every spare flop, and the
       scan shift simulation over whole chains on the derivative with spares
       and on the changed revision
     - closed: the spare check found all 88 spare flops on scan chains with their scan enable on ``scan_en`` (run r26), and the scan shift simulation returned every bit through whole chains on the derivative with spares and on the changed revision (run r27)
   * - E3
     - The new ``core_clk`` to ``axi_clk`` crossing, from the stretch flop
       to the event flop in one cluster, launches about 60 ps before it
       captures, because ``axi_clk`` is balanced 60 ps after ``core_clk``.
       At the fast corner the data arrives in about 39 ps against about
       46 ps required, about -7 ps before OCV and 17 ps short of the flow's
       hold margin, while a spare buffer gives 11 to 13 ps and a cluster held
       only one.
     - medium
     - Every cluster carries two buffers. The crossing is budgeted by name
       and may take buffers from a neighbouring cluster.
     - Hold at FF and SS in the changed revision's sign-off, and the
       crossing's path before and after the hold fix in the change note
     - closed: the crossing missed hold at FF by 42.2 ps in the flow before the fix, four spare buffers from two clusters met the 10 ps margin, and the changed revision's sign-off passed hold at FF and SS (run s17); the path before and after is in the change note
   * - E4
     - The near-drop event's net runs from the output stage (x of 209 um
       and more) to the register file (x of 113 um and less) across the
       256x32 macros, where only M6 crosses. Routing it again whole when it
       gains a load removes its V5 and M6 wiring and breaks the held layers,
       and a new link from a spare flop in the output stage would be over
       135 um long, past the flop's slew limit.
     - medium
     - A net that gains a load keeps its wiring, and only the new branch is
       routed, from a point of the net on M1 to M5 inside the register
       file. Before any edit the script lists the layers of every net it
       will touch and stops if a held layer would change.
     - The frozen check of the held layers (V5 to V9 and M6 to M9) in the
       changed revision's sign-off, and the change note's list of layers
       that differ
     - closed: the change script checked every touched net's layers before the edit, the 40 nets with new wiring differ on M2 to M5 and V1 to V4 alone, and sign-off's frozen check held V5 to V9 and M6 to M9 (run s17)

Low-power revision
------------------

The plan's section on the low-power revision (level ``pcu_lp``, a clock gate
on each SRAM macro) was read by a reader who had no part in it, working the
gate's delay into the macro clock pin from the kit's Liberty files, the power
step's instance table of run s20 and the locked limits, without running a
flow. Rows P1 to P3 are its findings. The revision's closure and sign-off are
in run r30.

.. list-table::
   :header-rows: 1
   :widths: 4 25 7 25 25 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - P1
     - The plan put the existing clock gate (``ICGx2``) where each macro's
       clock buffer is. Into a macro clock pin (25 fF and about 2 fF of
       wire) it takes 86 to 89 ps at SS against the ``BUFx12f``'s 31 to
       36 ps, so the macros land 18 to 85 ps after the registers' mean, and
       each of the 1,272 macro input pins loses 53 ps of hold at SS and
       23 ps at FF in both modes. Left on the clock net, the gate would also
       be balanced as a sink and clock the macro a whole gate delay late.
     - high
     - The macro gates are ``ICGx8DC`` (35 to 38 ps at SS, 18 to 20 ps at
       FF) behind a wrapper of their own. Their clock pins come off the
       clock net with the macro pins before the tree is built and hang where
       the buffers were. The macros must arrive 35 ps before to 30 ps after
       the registers' mean at SS, and the hold buffers on SRAM inputs stay
       near the base's 199.
     - The clock report's macro arrivals against the registers' mean at SS
       and FF and the hold buffers on SRAM inputs, in the revision's
       before-and-after table; hold at FF in both modes in sign-off
     - closed: run s22 passed hold at FF in both modes (+8.9 ps). The macros
       arrive 23.7 ps before to 43.4 ps after the registers' mean at SS
       (the base: 24.1 before to 45.4 after), so three north-row Gaussian
       macros miss the 30 ps aim by up to 13.4 ps, as in the base, and the
       SRAM inputs carry 292 hold buffers against 199; run r30 gives the
       passes tried
   * - P2
     - The draft limits named the power run ``test=workload``. The revision
       is built from the patched copy, whose bench runs carry the copy's
       case folder, so no run has that name: the power step stops, the drop
       check has no power, and the 40 mW goal has no figure.
     - high
     - The limits fix the power corner (SS) and mode (func) only. The
       revision's configuration names its workload run on the copy's cases,
       as the grade's does.
     - The revision's sign-off power and drop figures, with their run
     - closed: the configuration names the run ``+test=workload`` on the
       copy's cases, and run s22 gave 38.1 mW and a drop of 1.08% and
       1.09% from it
   * - P3
     - The estimate counted all 27.4 mW of the macro models as clock-pin
       power. 1.55 mW of it is leakage (128.9 uW a macro) and 0.08 mW the
       other pins, which gating does not remove, and a Gaussian fetch reads
       one bank, so the gated macros draw 2.73 mW and the revision about
       38.8 mW, 1.2 mW under the goal rather than about 2 mW.
     - medium
     - The estimate is corrected to 38.8 mW and its margin stated. The goal
       stays at 40 mW.
     - Sign-off power of the revision by group and unit beside the base's,
       with the macro models' share split into clock pin, leakage and other
       pins
     - closed: run s22, 38.10 mW; the macro models draw 2.69 mW (clock
       pins 1.11, other pins 0.03, leakage 1.55), beside the base's 27.44 mW
       in the integration notes (run r30)
