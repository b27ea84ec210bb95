r16: scan shift over whole chains
=================================

The scan shift check traces the eight chains in a netlist written from a
layout, then simulates shift mode and compares ``scan_out`` with the bits
shifted in. Until this run it shifted for the longest chain's length plus 16
cycles, so every core-clock chain returned only 17 or 18 random bits (the
shorter AXI chain 693). We ran it with ``make scan-sim`` on the routed
layouts of the three revisions and on the placed DEF, at commit 7cad281 and
with our own check folders. Every run passed, for example on the base::

    chain 3: 1798 flops, clock core_clk, 34 inverters between flops, scan_out true
    scan_shift: 1814 shift cycles at 10 ns, seed 1, run in 1.5 s, log ...
    chain 3: 17 bits compared after 1798 cycles, 0 mismatches
    scan_shift: PASS: 8 chains shift their pattern back after their length

The old check also missed a fault, once we ran it on faulty copies of the
same netlists. A netlist in which the successor of one flop in chain 3 takes
that flop's own SI net, so that the flop drops out of the chain, passed. The
trace found a chain one flop shorter with the right polarity for its length,
and the count of flops on the chains was printed but not checked::

    13703 of 13704 scan flops on the chains, longest chain 1798
    chain 3: 18 bits compared after 1797 cycles, 0 mismatches
    scan_shift: PASS: 8 chains shift their pattern back after their length

The bad-input rule's stuck fault, as written, tied the flop's SE to an
escaped name that nothing drives instead of the tie-low net it meant, so SE
was left open. It now takes the net from a tie-low cell's connection.

The fix
-------

The check now shifts a flush stream (0011 repeated, the longest chain's
length rounded up to a multiple of four) and then random bits, for twice the
longest chain plus the flush, less one cycle. Every bit that comes out after
the chain's own length is compared, so each chain compares the whole flush
and at least one longest chain length of random bits. Each flop holds every
bit of the flush in turn, so every position passes both a 0 to 1 and a 1 to 0
transition, and every compared bit has passed through every flop of its
chain. The expected output follows from the length and the polarity that the
trace finds, counting the scan flops' QN outputs and the inverters in the
links. The polarity is then held to the specification's rule that
``scan_out`` is inverted exactly when the chain length is odd.

The check fails on any wrong or unknown bit, on a chain that cannot be
traced, on fewer compared bits than the longest chain, on a chain that mixes
clocks, on a scan flop that is on no chain and on a polarity against that
rule. It reports length, inversions, compared bits, wrong and unknown bits
and the first wrong bit for every chain. With this change on top of commit
7cad281 and the same layouts, the base gives::

    chain 3: 1798 flops on core_clk, inversions 1798 at flop outputs and 34 between flops, scan_out true
    scan_shift: 5395 shift cycles at 10 ns (1800 flush bits, then random), seed 1, simulated in 2.5 s, ...
      chain length scan_out compared flush random wrong unknown first wrong
          0   1122     true     4274  1800   2474     0       0           -
          3   1798     true     3598  1800   1798     0       0           -
    scan_shift: PASS: 8 chains return every bit over 5395 shift cycles, 3598 to 4274 bits compared each, in 4.6 s

.. list-table:: Scan shift check by revision, before and after (run r16)
   :header-rows: 1

   * - Layout
     - Chain lengths
     - Polarity
     - Bits compared, before
     - Bits compared, after
     - Wrong bits
     - Simulation, before / after
   * - Base, final
     - 1,122 (AXI), 1,797 (1, 2, 4, 6), 1,798 (3, 5, 7)
     - inverted on 1, 2, 4, 6
     - 693, 17 to 18
     - 4,274, 3,598 to 3,599
     - 0
     - 1.5 / 2.5 s
   * - Stack-full fallback, final
     - as the base
     - as the base
     - 693, 17 to 18
     - 4,274, 3,598 to 3,599
     - 0
     - 1.3 / 2.4 s
   * - Both changes, final
     - 1,123 (AXI), 1,798 (1, 2, 3, 5, 6, 7), 1,799 (4)
     - inverted on 0, 4
     - 693, 17 to 18
     - 4,275, 3,599 to 3,600
     - 0
     - 1.2 / 2.4 s
   * - Base, placed
     - as the base
     - as the base
     - 693, 17 to 18
     - 4,274, 3,598 to 3,599
     - 0
     - 1.2 / 2.3 s

The whole check takes 4.3 to 4.6 s on one revision, of which the trace
takes 1.6 to 1.7 s and the simulation of about 5,400 cycles 2.3 to 2.5 s. The
old check took 2.8 to 3.3 s. Writing the netlist from a DEF adds about 5 s
once, so ``make scan-sim`` takes about 9 s on one revision from scratch.
Repeats while the machine was busy took up to 7.6 s.

Bad inputs
----------

``make scan-sim-bad`` now builds four faulty copies of the netlist, each
with the fault at the middle flop of chain 3, and greps for its own message.
The extra inverter is a new INVx1 between the flop's SI and the net that
drove it. The results on the placed DEF, as CI runs it, and the old check on
the same copies:

.. list-table:: Faulty netlists from the placed DEF (run r16)
   :header-rows: 1

   * - Fault
     - Old check
     - New check
   * - Cut link (SI on the D net)
     - fail, broken at ``u_gfetch/_4358_``
     - fail, broken at ``u_gfetch/_4358_``
   * - SE tied low
     - fail, 17 of 17 bits wrong
     - fail, 2,662 of 3,598 bits wrong (1,674 unknown), the first at bit 0
   * - Extra inverter in one link
     - fail on the polarity rule, 0 of 17 bits wrong
     - fail on the polarity rule, 0 wrong bits
   * - Flop skipped by its successor
     - pass
     - fail, 1 scan flop off the chains

The rule passed on the placed DEF in 25 s, and also on the final DEFs of the
base, of the stack-full fallback and of both changes (about 25 s each), where
the stuck fault gives 1,810 wrong bits of 3,598 or 3,600 with none unknown.
The lines that the rule greps for, from the placed DEF::

    scan_shift: FAIL: chain 3: broken at u_gfetch/_4358_ (AO32x1_ASAP7_75t_R, pin Y) after 899 flops from scan_out
    scan_shift: FAIL: chain 3: 2662 of 3598 bits wrong (1674 unknown), the first at bit 0 (flush)
    scan_shift: FAIL: chain 3: polarity: scan_out inverted with 1798 flops, 1798 inverting flop outputs and 97 inverters, against the specification's rule
    scan_shift: FAIL: 1 scan flops off the chains, the first u_gfetch/slot_center[1][39]$_DFFE_PP_

What the check does not show
----------------------------

- The simulation expects the polarity that the trace finds, so an extra
  inverter that the trace follows passes the simulation with no wrong bit,
  in the old check and the new one alike. Only the polarity rule catches
  it, and an even number of extra inverters in one chain passes both, which
  does no harm to shifting. None of the faults built here passes the old
  17-bit window and fails the longer compare. The longer compare gives a
  stronger test of every flop, not a new class of fault.
- The simulation has no delays and no timing checks, so shift timing between
  chain flops rests on the sign-off's shift-mode timing, not on this check.
- The first cycles of each chain, up to its length, shift out the unknown
  start state and are not compared.
- The off-chain count covers scan flops only. The netlists hold no other
  flop (12,760 SDFHx1, 759 SDFHx2, 91 SDFHx3 and 94 SDFHx4 in the base).
- In shift mode the SRAM models see their chip enable with an unknown
  address (1,390 warnings in the base run). This does not touch the chains
  and was not looked into here.
- ``make signoff`` and the whole CI were not run. Only ``scan-sim`` and
  ``scan-sim-bad`` ran, with their own check folders.
