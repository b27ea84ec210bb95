r11: netlist freeze, sign-off runs s4a and s4
=============================================

The base was rebuilt from a clean checkout at 8 threads with ``make signoff
SIGNOFF_ARGS=--record``, once the fixed outline (r08), the re-stitched scan
chains (r09) and the power and drop analysis at the slow corner were in. The
first attempt (s4a, commit 68b5341) failed, and the second (s4, commit
e36c787) passed. Commit e36c787 is the netlist freeze: from there on the
base's RTL, constraints and flow stay as they are, and the two functional
changes come as patches and scripts.

The failed attempt
------------------

Run s4a also carried a placement density of 0.55 instead of 0.60, which r08
had proposed to keep the bins around the traversal further from the 65%
that the specification keeps for the later changes. It ended::

    FAIL  equiv        4 of 6 items passed
        fail registers: 3 of 13704 registers' next states differ from the synthesised netlist:
        u_fill.g_fifo[0].entry_data[12], u_fill.g_fifo[1].entry_data[12], u_fill.g_fifo[2].entry_data[12]
    FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 18 pins over; worst u_bank[3].u_bank/u_gauss_data_icg/u_cell/SE 0.3478 ns (at most 0.32)
    SIGNOFF FAIL pcu (not signed off): 21 passed; failed: gatesim, equiv, rtl, power, ir, electrical

Timing repair at global placement had hung ``scan_out[1]`` on the inverter
that also drives the data inputs of the fill FIFO's bit 12, behind the last
flop of chain 1. The re-stitch after the tree took that inverter's input as
the end of the chain and connected it to the new last flop, so the FIFO
loaded the wrong bit. The gate-level runs, power and drop failed on the same
fault, since the workload's splats came out wrong. The re-stitch now cuts a
chain's end at the first cell from which the way to the port carries nothing
else, and stops the flow if no such cell exists. Run r09 had the same fault;
only its timing and electrical groups had been run.

The slew misses are on the scan enable tree, which is repaired once after
the clock tree with 35% of the limit in hand. At the lower density its
routed nets grew past that margin. At 0.60 the readiness densities of r09
(63.9% around the traversal, 62.0% around the output) already meet the
specification, so the density went back to 0.60 rather than the margin up.

The freeze run
--------------

Run s4 rebuilt synthesis through GDS on a clean checkout of e36c787 in 30
minutes, ran the project's own checks on the final DEF (four-state reset,
scan shift through eight chains, SLVT 7.4%, readiness, floorplan check with
no failure) and ended::

    PASS  rtl          7 of 7 items passed, 1442 s
    PASS  drc          3 of 3 items passed, 1559 s
    PASS  mutants      2 of 2 items passed, 1560 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS pcu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock was not applicable there only because the clean checkout had no
locked limits beside it; ``signoff run --only lock`` passes in the project.

The routed DEF of the clean checkout and the one built before it in the
working tree, at the same commit and thread count, are the same file:

.. list-table::
   :header-rows: 1

   * - Build
     - SHA-256 of ``final.def``
   * - Working tree, e36c787, 8 threads
     - c5c4af3bdebac8552ef60d39db447c5bb3e1410dea472e1fead08bbba07100b5
   * - Clean checkout of e36c787, 8 threads (run s4)
     - c5c4af3bdebac8552ef60d39db447c5bb3e1410dea472e1fead08bbba07100b5

.. list-table::
   :header-rows: 1

   * - Figure
     - Run s3
     - Run s4
   * - Setup slack, slow corner
     - +43.9 ps
     - +59.1 ps
   * - Hold slack, fast corner
     - +7.4 ps
     - +9.1 ps
   * - Shift setup slack, slow corner
     - +1,122 ps
     - +1,143 ps
   * - Cells after synthesis, placed
     - 73,892, 82,865
     - 73,892, 81,507
   * - Hold buffers (SRAM, scan, D inputs)
     - 3,326 (159, 1,486, 1,681)
     - 2,110 (199, 49, 1,862)
   * - Static drop, worst rail
     - 9.72 mV, 1.39% of 0.70 V (typical)
     - 9.38 mV, 1.49% of 0.63 V (slow)
   * - Power (workload)
     - 67.8 mW (typical)
     - 63.5 mW (slow)
   * - Clock skew, latency (slow)
     - 32 ps, 246 ps
     - 30 ps, 247 ps
   * - SLVT share
     - 6.7%
     - 7.4%
   * - Depth field to splat valid, decide and push (readiness)
     - 1,023 ps, 277 ps
     - 1,022 ps, 191 ps
   * - Local density around traversal, output
     - 64.7%, 62.9%
     - 64.1%, 61.7%

The shadow to active copy paths of the register file now hold most hold
buffers (1,551 of 2,110). They stay: the hold check on them is real (see
r09). The density around the traversal keeps 0.9 points to the 65% limit.
DRC ran on 124 of the die's 620 windows, as the command samples them, and
the SRAM figures rest on typical-only views *(estimate)*.
