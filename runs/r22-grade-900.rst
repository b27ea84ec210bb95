r22: closure of the 900 MHz grade, passes g1 to g4 and sign-off run s9
======================================================================

The 900 MHz grade (level ``pcu_900``) is the base's RTL with both change
patches applied (``GRADE_SOURCE=both``), closed at a core clock of 1.111 ns
in the base's die, keep-out, pins, macro places and straps. Each pass below
ran the whole flow (``make grade-final``, 8 threads) in ``build/pcu_900`` from
the committed files, and the base's routed DEF stayed ``c5c4af3b...``
throughout. Slack is sign-off's where a sign-off run is named, else the
flow's own on extracted parasitics.

Pass g1: synthesis at the new period
------------------------------------

Commit 46aae69 synthesized the patched RTL at 1.111 ns with the base's script
and settings. Synthesis reported the clock missed by 0 ps by its own layout
estimate (74,016 cells, 13,710 registers), against the base's 73,904 cells
met with 10 ps to spare at 1.25 ns. Its most critical paths run from the
slot-unit selects (``u_proj/slot_unit``, fan-out 9, then 12 and 25 through an
inverter and a buffer) into the first product of a multiply-add unit.

Placed with ideal clocks (``make grade-placed-census``), no endpoint missed.
The placed census by stage, beside the base's placement at 1.25 ns:

.. list-table:: Setup endpoints after placement, slow corner, ideal clocks
   :header-rows: 1

   * - Unit
     - g1: under 0 / 50 / 100 ps
     - base at 1.25 ns: under 0 / 50 / 100 ps
   * - Multiply-add units (product, aligned addend, magnitude, result)
     - 0 / 91 / 330
     - 0 / 39 / 164
   * - Reciprocal unit (remainder stages)
     - 0 / 68 / 234
     - 0 / 6 / 225
   * - Node test (plane sums, error)
     - 0 / 41 / 123
     - 0 / 30 / 97
   * - Traversal
     - 0 / 2 / 6
     - 0 / 0 / 2
   * - All
     - 0 / 202 / 699 (worst +11.9 ps)
     - 0 / 75 / 490

The routed pass needed no further means: sign-off's timing groups
(``--only timing,electrical``) gave setup +53.1 ps and hold +3.7 ps, with no
endpoint under 50 ps and 708 under 100 ps (the base at 1.25 ns had none under
50 ps either, run r18). The SLVT share was 14.3%, which synthesis and repair
chose by slack alone, so cloning of the slot selects, a denser projection and
useful skew were not tried, and no RTL was changed (review rows G2, G4).

The pass failed the floorplan check: the pin placer placed 330 pins
elsewhere than the base, since it follows the placement. The grade now takes
every signal pin from the base's routed DEF (``PIN_PLACEMENT_DEF``). The scan
restitch also stopped, because repair had hung a scan connection ten buffer
levels deep behind a slot select, and now searches 16.

Hold buffers by class
---------------------

``make grade-hold-census`` gave 2,115 hold buffers in g1, 1,503 of them on the
register file's shadow-to-active paths (``u_regs`` to ``u_regs``). These paths
are a wire from an ``axi_clk`` lane to a ``core_clk`` register, the two trees
share no clock path, and the base's tree balance leaves ``axi_clk`` ahead of
``core_clk`` (``CLOCK_BALANCE_LEAD`` = 15 ps). We moved the balance instead of
carrying the buffers, judged each step at the routed flow and the census:

.. list-table:: Tree balance and hold buffers
   :header-rows: 1

   * - Pass
     - axi_clk after core_clk, SS / FF
     - Hold buffers
     - Shadow to active
     - Setup, flow
   * - g1 (lead +15 ps)
     - -6.0 / -4.1 ps
     - 2,115
     - 1,503
     - +38.7 ps
   * - lead -20 ps (trial)
     - +27.6 / +16.3 ps
     - 1,055
     - 410
     - +30.4 ps
   * - g2 (lead -40 ps)
     - +45.2 / +27.1 ps
     - 621
     - 9
     - +34.3 ps
   * - g3 (lead -40 ps, port buffers do-not-touch)
     - +42.4 / +23.4 ps
     - 1,008
     - 321
     - +36.2 ps
   * - g4 (lead -60 ps)
     - +58.5 / +33.0 ps
     - 553
     - 15
     - +32.5 ps

Between -40 ps and -60 ps the shadow-to-active paths sit near the point
where the flow's 10 ps hold margin asks for padding, so g3 lost most of the
gain of g2 on 4 ps of balance. At -60 ps they keep their margin. The
``axi_clk`` registers' own stages keep their setup margin (``make
grade-clock-pairs`` on g4: ``axi_clk`` to ``core_clk`` +201.5 ps, ``core_clk``
to ``axi_clk`` +254.4 ps at SS, hold +34.9 and +32.6 ps at FF). The rest of
g4's hold buffers sit behind the fill inputs (155), at the projection's scan
inputs (125), at SRAM inputs (100) and behind the AXI inputs (69).

Pass g2: first whole sign-off
-----------------------------

The whole sign-off of g2 (commit bf9f1ce) failed on three items, each with a
cause in the grade's own settings:

::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: splat_ready
    FAIL  slack        34 of 36 items passed
            fail hold/shift/FF: -0.005762 ns (at least 0), s_axi_wvalid to u_regs/write_exec$_SDFF_PP0_/D; 52 of 28830 endpoints miss
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for pcu_900: run once with --record, and commit it

Timing-driven placement had folded the input buffer of ``splat_ready`` into
the logic behind it, and repair after global route made the port drive a
logic gate. The router's own setting for keeping port buffers did not keep it
(see ``tools/README.rst``). ``flow/port_buffers.tcl`` now gives every input
port that lost its buffer a new one after global placement (five in g4). In
g3 we also marked the port buffers do-not-touch, which kept repair from
padding hold in them and raised the hold buffers to 1,008, so g4 leaves them
free; every signal port of g4 drives a buffer, a hold buffer or an inverter
alone.

The 52 shift-mode hold misses were the AXI inputs, which the shift
constraints budget against ``core_clk``'s mean arrival while their registers
now clock 27 ps later. The grade's shift constraints budget the AXI ports
and ``irq`` against ``axi_clk``, as the functional ones do.

The scan shift check failed on chain 7: its scan output was true with 1,799
flops, against the specification's rule. The restitch had cut the old tail
behind an inverter that repair shared with functional loads. It now counts
the inverters of each rewired chain and adds one inverter before the cut of a
chain whose count is odd (chain 7 in g3 and g4). The base's chains need none,
and its DEF is unchanged.

Sign-off run s9 of g4
---------------------

``signoff run signoff/pcu_900.toml --record`` on g4 (commit 2b57e76, DEF SHA-256 ``4b58363f...``) ended in ``SIGNOFF PASS`` in 1,539 s,
with the record check not applicable since the run wrote the grade's rows of
``runs/signoff.csv`` (commit db14c86)::

    SIGNOFF PASS pcu_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The census of its reports:

::

    Setup at the slow corner
      core_clk    38.7 ps  u_proj/u_rcp_sqrt/divisor[5][0]$_DFF_P_ -> u_proj/u_rcp_sqrt/remainder[6][21]$_DFF_P_
      axi_clk    240.8 ps  scan_in[0] -> u_axi_rst_sync/meta$_DFF_P_
    Hold at the fast corner
      core_clk     9.4 ps  u_proj/g_value[86].g_result.chain[1][28]$_DFFE_PP_ -> u_proj/g_value[86].g_result.chain[1][27]$_DFFE_PP_
    Setup endpoints at the slow corner: 29073, worst 38.7 ps
      unit                        <0 ps   <50 ps  <100 ps  <150 ps  <200 ps
      u_proj/g_fma.u_fma              0        0      181      614      908
      u_proj/u_rcp_sqrt               0       15      223      238      242
      u_ntest                         0        0       79      136      158

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - g1 (timing groups only)
     - g2 (whole sign-off, failed)
     - g4, run s9
   * - Setup WNS, SS (TNS)
     - +53.1 ps (0)
     - +47.3 ps (0)
     - +38.7 ps (0)
   * - Hold WNS, FF (shift mode)
     - +3.7 ps
     - +9.5 ps (-5.8 ps)
     - +9.4 ps (+9.4 ps)
   * - Endpoints under 0 / 50 ps
     - 0 / 0
     - 0 / 4
     - 0 / 15 (reciprocal unit's remainder stage 6)
   * - SLVT share (own check)
     - 14.3%
     - 16.8%
     - 16.7%
   * - Cells as placed (sign-off), synthesized
     - 81,134 (flow), 74,016
     - 79,760, 74,004
     - 79,445, 74,004
   * - Hold buffers
     - 2,115
     - 621
     - 553
   * - Workload power, SS
     - not run
     - 70.6 mW
     - 70.6 mW
   * - Static drop, worst rail
     - not run
     - 1.74%
     - 1.63% (VDD and VSS, 10.3 mV)

The workload's power by group in s9: macros 45.1 mW, combinational 11.7 mW,
sequential 9.9 mW and clock 4.0 mW, 2.6 mW of the total being leakage,
against the base's 63.5 mW (run s4). The own checks on g4 passed: four-state reset (RTL,
synthesized and final netlists), scan shift over whole chains (3,599 to 4,275
bits a chain), SLVT share 16.7%, the floorplan check against the base (0
failed; the bad slot fails it on its pin, blockage and strap), the traversal
unit bench's loop check on the grade's sources (40 runs passed, longest loop
10 cycles), the equivalence proof of the final netlist against the patched
RTL (``make grade-equiv-final``, equivalent), and the hand-off views with
the base's pins and outline (18 of 18). Sign-off's rtl check rests 549 of
42,689 compare points on 20,000 random cycles, as in the base.

The loop check was shown failing afterwards (``make grade-loop-bad``, now in
CI): a copy of the grade's node test whose decision, emit and count outputs
leave two cycles late fails the 11 strict runs of the traversal unit bench,
each only on the loop check ("child range ready 12 cycles after the pop"),
and passes the 9 others. With one cycle late every run passes, with a longest
loop of 11, so the grade's loop has one spare cycle by the bench's count,
where review row G4 counted none.

What was not run here: ``make formal`` and ``make formal-mutants`` (the
grade's traversal is the fallback's, proved in run r14), and the release bars,
which the release run takes (run r23).
