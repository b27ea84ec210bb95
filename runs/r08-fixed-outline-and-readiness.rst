r08: fixed outline and readiness for the later changes
======================================================

Working tree on top of 9ee7acf, trial flow in its own build folder, measured
against the signed-off base of run s3.

Fixed outline
-------------

Until now a hook sized the die from the synthesized area on every run, so a
change of synthesis moved the outline that the SoC had been given. The die
and core are now fixed settings of the floorplan (0 0 306.288 192.240 and
2.160 2.160 304.128 190.080 um), the values that the hook gave for the netlist
of run s3. The hook only reports the utilization of the fixed outline::

    Outline: cells 11388.8 um2 (scan flops counted), macros 12640.3 um2
    Outline: fixed core 301.968 x 187.920 um, die 0 0 306.288 192.240
    Outline: utilization 46.2% outside the keep-out (target 46%), 42.3% over the whole core

The floorplan DEF made with the fixed settings is byte for byte the base's,
and so is the placed DEF (SHA-256 f54a1257...e635 and 470be113...d817 for
both). The floorplan check now holds the die, the rows' core, the keep-out
obstructions on M1 to M7 and the pin edges to the fixed settings, on the
floorplan DEF and on the placed or final DEF. ``make check-outline-bad``
moves the die's east edge out by 2.16 um and requires the failure::

    FAIL  placed: die 0.000 0.000 308.448 192.240 um (fixed 0.000 0.000 306.288 192.240)
    1 failed

Settings with the outline of run r04 (die 305.37 um wide) fail the die, the
core, the keep-out, the keep-out's emptiness and 194 east pins off the edge.

Readiness
---------

``make readiness`` measured the base's final database (run s3) at the slow
corner with extracted parasitics. The definitions are in the specification,
section Later functional changes.

.. list-table::
   :header-rows: 1

   * - Measure
     - Limit
     - Base (run s3)
     - Trial, place density 0.55
   * - Time left, depth field to splat valid flop
     - 250 ps
     - 1,023.5 ps
     - 1,045.2 ps
   * - Decide and push
     - 125 ps
     - 276.7 ps
     - 292.3 ps
   * - Density around ``pcu_trav``
     - under 65%
     - 64.7%
     - 59.7%
   * - Density around ``pcu_out``
     - under 65%
     - 62.9%, strip 82.5%
     - 56.5%, no strip
   * - Setup WNS, slow corner (flow's final timing)
     -
     - +29.9 ps
     - +29.5 ps
   * - Hold WNS, fast corner
     -
     - +10.2 ps
     - +10.5 ps
   * - Cells, hold buffers
     -
     - 82,857, 3,326
     - 82,790, 3,236
   * - Routed wire length, DRC, overflow
     -
     - 618,274 um, 0, 0
     - 634,602 um, 0, 0

All three measures pass on the base, but the traversal's densest bin
(32.2, 32.2 um) is 0.3 points under the limit. The units' bins sit about
3 points above the global placement's target density of 0.60 after
placement (62.7% around ``pcu_trav``), and the clock tree and hold buffers add
2 more. The 5.8 um2 strip of rows beside the 256x32 macros at (192.2, 2.2 um)
holds 82.5% and is not held to the limit. A place density of 0.55 in a trial
from the place stage gives 5 points of margin at both units, with slack and
hold unchanged within a few picoseconds and 2.6% more wire. It is proposed for
the base, and it needs a rebuild and a new sign-off, which were not run.

Each measure was seen to fail: limits of 1,250 ps, 1,250 ps and 1% fail all
four lines (``make readiness-bad``), the floorplan database fails all four,
and a pattern that matches no register ends the run with
``FAIL  query for the splat valid flop (^u_out/head_vld\y) found nothing``.

Not checked: the sign-off command on the trial layout, IR drop and DRC
beyond the router's own count for the trial, and the hold corner's readiness
(the measures are setup only).
