r20: why the changes' equivalence references are smaller than the base
======================================================================

Each change is proved equal to a netlist synthesized from its patched copy,
and that netlist is proved equal to the patched RTL. The references had
72,221 and 72,593 cells by sign-off's count against the base's 73,892, from
nearly the same RTL. The references come from the Makefile's own ``synth``
rule run on the patched copy (``mk/eco_layout.mk``), so script, constraints,
libraries, barred cells, register policy and hierarchy are the base's. The
two synthesis logs carry the same notes apart from the figures, and the
registers are the same 13,704 in the base and the fallback.

We synthesized variants of the RTL in build folders of their own with
``make synth BUILD=build/eqref/NAME THREADS=N VERILOG_FILES=...``. The
figures are the synthesis tool's own cell count, which is 12 above
sign-off's.

.. list-table:: Synthesis of the base and of variants (run r20)
   :header-rows: 1

   * - RTL
     - Threads
     - Cells
     - Registers
     - Estimated margin
   * - Base, as frozen
     - 8 and 4
     - 73,904
     - 13,704
     - 10 ps
   * - Base, a signal in the traversal renamed
     - 4
     - 73,904
     - 13,704
     - 10 ps
   * - Stack-full fallback with its flag tied low
     - 4
     - 73,904
     - 13,704
     - 10 ps
   * - Base with the fallback's decision logic in the node test, flag tied low
     - 4
     - 73,904
     - 13,704
     - 10 ps
   * - Stack-full fallback, threshold 30 (the change)
     - 8
     - 72,233
     - 13,704
     - 1 ps
   * - Stack-full fallback, threshold 29
     - 4
     - 72,606
     - 13,704
     - 0 ps
   * - Stack-full fallback, threshold 31
     - 4
     - 72,269
     - 13,704
     - 1 ps
   * - Near-depth cull alone on the base
     - 4
     - 72,313
     - 13,710
     - 4 ps
   * - Both changes (the cull's reference)
     - 8
     - 72,605
     - 13,710
     - 5 ps

Synthesis repeats exactly, at any thread count and from another folder, and
a change that leaves the function as it was leaves the netlist as it was.
Every change of the function that we tried, in the traversal or in the splat
output and register file, lands between 72,233 and 72,606 cells. By module,
the fallback's reference against the base::

    design          73904 -> 72233   -1671
    pcu_rcp_sqrt     7320 ->  6738    -582
    pcu_ntest        7561 ->  7327    -234
    pcu_fma (six)   25387 -> 24760    -627
    pcu_gfetch       3638 ->  3549     -89
    pcu_trav         3441 ->  3373     -68
    pcu_proj         7948 ->  8003     +55

So the cause is not in the patches. The synthesis tool builds for the clock
and spends the whole design's spare time on area, and the point where that
search ends moves with any change of the logic. The base's run ended with
10 ps of its estimate unspent and about 2% more cells, and the others with
0 to 5 ps. The saving lies mostly in modules that neither change touches.

The references are sound for the proofs because sign-off's ``rtl`` check
proves each equal to its patched RTL, and the register policy keeps every
register once, with its name and polarity, so that the proof of the routed
netlist pairs registers by name. Their size does not enter either proof. The
change notes give the settings and this argument.

Nothing in the design, the flow or the layouts was changed in this run.
