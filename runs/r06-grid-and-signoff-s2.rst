r06: power grid for bump feeds, and sign-off run s2
===================================================

Run s1 failed the static drop with the supplies fed from the SoC's bumps
(28 points per rail on the M9 straps, 43.2 um apart in x and 48 um in y)::

    fail drop/VDD: 3.6856 % (at most 3), 25.8 mV at u_bank_3_u_bank_u_gauss_hi_u_macro_clock_buffer (191.376, 46.17)
    fail drop/VSS: 5.4324 % (at most 3), 38 mV at u_bank[2].u_bank/u_gauss_hi/u_macro (169.02, 22.944)

The grid had been derived as if each M9 strap were fed along its whole
length. Fed at the bumps, the current ran up to 19 um along a 1.6 um M9 strap
to the nearest M8 strap of its rail (same-net M8 pitch 32.4 um), and the row
above each south macro had no M5 strap. M8 now runs at a 6 um pitch with a
strap of each rail beside every bump row, M9 is 2 um wide, M5 and M7 are
wider and denser, and every macro has straps of its own (commit ea7062f).
The derivation sits at the top of the grid script and gives 11.8 mV.

.. list-table::
   :header-rows: 1

   * - Rail
     - Run s1
     - After the new grid
   * - VDD
     - 3.69% (25.8 mV)
     - 1.47% (10.3 mV)
   * - VSS
     - 5.43% (38.0 mV)
     - 1.41% (9.9 mV)

Whole sign-off run s2, from a clean clone of commit ea7062f with
``--record``, passed 26 checks, rtl among them with the reciprocal unit's
sign registers listed as retimed, and failed electrical::

    fail slew/func/SS: 10 pins over; worst u_regs/u_convert_second_icg/rebuffer747/A 0.3409 ns (at most 0.32)

The failing net is in the scan enable tree, not a clock: both modes hold
``scan_en`` constant, so the flow's timer saw no slew on it and timing repair
sized its buffers blind; the denser grid moved placement enough to push one
net over. The tree is now repaired once after the clock tree with the case
analysis lifted and a 35% slew margin, and kept out of later repair (commit
7ed8067). Sign-off's electrical, slack, clocks, corners and parasitics then
passed (worst scan-enable slew 284 ps). The clone has no copy of the
specification's lock, so s2 did not judge the lock.
