r26: spare cells in the derivative, sign-off run s16
=====================================================

The derivative gets 35 clusters of spare cells (657 cells, 86.3 um2), fixed
on a 30 um grid after the first global placement and before the scan stitch,
twice as dense over the register file, the traversal's decide-and-push
registers, the node test's decision registers and the output stage (see the
specification, Spare cells). The flow ran from synthesis to GDS with ``make
compact-gds`` at commit 4a018e9's settings, once at 4 threads in a trial
folder and once at 8 threads in ``build/pcu_compact``, and both gave the same
routed DEF (SHA-1 ``73e343e5...``). Stage times at 8 threads: synthesis 11 s,
floorplan 6 s, placement 26 s (the spare step about 0.4 s), tree 24 s,
global route 11 s, detailed route 17 s, final 23 s, GDS 13 s.

The base, both changes and the grade were built again from the same checkout
in other folders, and their routed DEFs are byte for byte release 1.2's
(SHA-256 ``c5c4af3b``, ``0744b9fa``, ``ec68f390``, ``4b58363f``).

Sign-off run s16 (``signoff run signoff/pcu_compact.toml --record``) passed
every check and recorded the derivative's figures again:

::

    PASS  equiv        6 of 6 items passed, 157 s
    PASS  ir           2 of 2 items passed, 1838 s
    PASS  drc          3 of 3 items passed, 2134 s
            note: the deck ran on 105 of the die's 522 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2172 s
    SIGNOFF PASS pcu_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The structure check took the spares' open outputs and tied inputs without an
entry, and the equivalence check paired the registers with the spare flops
left over.

.. list-table:: The derivative before and after the spares
   :header-rows: 1

   * - Figure
     - Release 1.2 (run s13)
     - With spares (run s16)
   * - Setup WNS, SS
     - +35.8 ps
     - +52.7 ps
   * - Hold WNS, FF (SS)
     - +4.2 ps (+26.8 ps)
     - +8.8 ps (+26.2 ps)
   * - Worst hold path at FF
     - fill to node macro write data
     - ``spare_x0y1a_flop_1/QN`` to a stack register's SI (scan)
   * - Global route overflow by layer
     - 0 on each
     - 0 on each
   * - Fill of the usable rows, floorplan / routed
     - 51.1% / 54.1%
     - 51.1% / 54.7%
   * - Static drop VDD / VSS
     - 1.46% / 1.55%
     - 1.46% / 1.53%
   * - Power at SS, workload
     - 63.5 mW
     - 64.0 mW
   * - Cells routed, synthesized
     - 79,373, 72,593
     - 80,044, 72,593
   * - Cell area
     - 11,959 um2
     - 12,078 um2
   * - Hold buffers (SRAM / SI / D)
     - 325 / 60 / 567
     - 203 / 67 / 617
   * - SLVT share
     - 8.6%
     - 10.2%
   * - Wire length
     - 650,800 um
     - 642,000 um

The FF hold margin that release 1.2 watched (+4.2 ps on fill-to-node-macro
write data) is +8.8 ps now, and the worst path is a scan path out of a spare
flop. The placement moved with the spares, so the hold buffers and the SLVT
share moved with it. The VSS drop is 0.03 points over the 1.5% aim, at the
clock buffer of a 256x32 macro at the top of a north channel, as before.

The spare check (``make compact-spares``) passed on the routed DEF: every
spare kept its master and place, every cluster its mix, all 88 spare flops are
on ungated leaves (18 on ``axi_clk``, 70 on ``core_clk``) and on scan chains,
none lies in the keep-out, a channel, a halo or a blockage, and every logic
cell outside the channels is within 23.9 um of a cluster (30 um allowed).
``make compact-spares-bad`` saw it fail on a spare moved into the keep-out and
a spare flop taken out of its chain. The picture
``doc/images/pcu_compact_spares.png`` (``make compact-spares-image``) shows
the clusters.

Not run here: the release-bar sign-off of this layout is run s18 (record r27),
and the project's scan, reset and SLVT checks on it are listed there.
