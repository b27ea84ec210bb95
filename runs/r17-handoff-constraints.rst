r17: hand-off constraints that read without the helper
======================================================

Until this run the hand-off folders carried copies of the working
constraints. Those source the sign-off command's SDC helper by its path on
this machine and set their port budgets with ``at_mean_arrival`` once
``::clock_tree_built`` is 1, so a timer without that installation cannot read
them. Read with the helper's folder hidden, the working functional
constraints stop at their third line::

    FAIL  sdc/func/text: 33 unresolved: line 3 sources /opt/signoff/sdc.tcl; line 21 sets the variable sram_cells; ...
    FAIL  sdc/func/read: exit 1; @@ error Error: pcu_func.sdc, 3 couldn't read file "/opt/signoff/sdc.tcl": no such file or directory

The fix
-------

``make handoff`` now writes each mode's constraints on the revision's routed
database, in a session of the views script with both corners' parasitics
loaded (``VIEW_STEP=sdc``). The session reads the working constraints as the
flow does, asks ``at_mean_arrival`` for the reference register of each clock,
and writes the constraints again with ``-clock CLOCK -reference_pin
[get_pins {PIN}]`` in place of each budget's words, every other variable
replaced by its value and the ``source`` line left out. The header gives each
reference pin's latency at SS and FF beside the mean of the clock's
registers. A line that still holds a variable stops the session.

The views check (``scripts/check_views.py``) gained three items:

- ``sdc/MODE/text`` fails on any ``source``, ``set``, helper name or variable
  outside braces.
- ``sdc/MODE/read`` reads the file with the cell and macro Liberty and the
  revision's netlist in plain STA, in a mount namespace where the helper's
  folder is an empty file system, and fails on a non-zero exit or any
  warning or error after ``read_sdc``. A reference pin that does not exist
  fails it (checked once by hand with a misspelled pin: ``Warning 363 ...
  pin 'u_bank[2].u_bank/grd_rdata[960]$_DFF_P_/CLK' not found``).
- ``sdc/port_margins`` compares the worst setup and hold slack of every port
  group, in both modes at both corners, between the working and the hand-off
  constraints, each in its own session, with clock reconvergence pessimism
  removal off, and fails on a gap over 2 ps.

``make handoff-sdc-bad`` runs the check on the working constraints and
requires the failures above. ``make signoff`` now runs it and
``handoff-bad`` with the other own checks.

Results
-------

``make handoff handoff-sdc-bad handoff-bad`` with separate output folders, on
the routed base of run s4 and the ECO revision of run s6b (the layouts in the
build folder, unchanged: DEF SHA-256 ``c5c4af3b...`` for the base), 4
threads:

.. list-table:: Hand-off constraints against the working ones (run r17)
   :header-rows: 1

   * - Revision
     - Text and read, both modes
     - Port margins compared
     - Largest gap without pessimism removal
     - Largest gap with it
   * - Base
     - pass, 75 and 58 lines
     - 76 of 40 groups
     - 1.0 ps (shift, SS, ``irq`` setup)
     - 10.4 ps (shift, SS, splat output setup)
   * - ECO
     - pass, 75 and 58 lines
     - 76 of 40 groups
     - 0.5 ps (shift, SS, AXI input hold)
     - 11.6 ps (shift, SS, ``scan_out`` setup)

With pessimism removal on, the gap comes from the clock path that the port's
register shares with the reference register. For ``fill_ready`` hold at SS
in the base, the working constraints in an SS-only session pick
``u_trav/stack_mem[3][15]`` and credit 9.8 ps; the hand-off file's reference
``u_bank[2].u_bank/grd_rdata[96]`` shares the tree down to its bank's clock
gate with the launching flop and credits 19.3 ps, so the margin reads 179.9
against 169.8 ps. With the credit off both read 160.0 and 160.6 ps. The
reference registers lie within 0.2 ps of the mean latency at both corners.

The routed layouts did not move. The views of both revisions were written
again because the views script changed, and the abstracts, timing models and
parasitics are the same as before apart from their dates.

What is not covered
-------------------

- The hand-off file picks one reference register a clock for both corners,
  as the flow does. Sign-off picks one for each corner in a session of its
  own, so its port margins and the hand-off file's can differ by the
  pessimism credit above, up to 11.6 ps either way in these runs.
- The check reads the files in OpenSTA only. No other timer was tried.
