r19: a stage that runs again makes every later stage run again
==============================================================

Each stage of the Makefile stores a hash of its inputs beside its result and
is skipped while the hash matches. A later stage counted the earlier stage's
stored hash among its inputs, so it ran again when the earlier stage's
inputs changed, but not when the earlier stage merely ran again on the same
inputs. Synthesis empties the flow's ``results/`` folder, which holds every
later stage's database, netlist and parasitics, so a synthesis that ran
again on unchanged inputs left those stages skipped and their files gone.

We showed it in a build folder of its own (``build/stages-old``), built from
scratch with the rules of commit 7cad281 at 4 threads. With the stage
results in place we removed the synthesized netlist and ran ``make gds``
again::

    build/stages-old/synth/pcu.v: done in 16 s
    build/stages-old/floorplan.def: inputs unchanged
    ...
    build/stages-old/final.gds: inputs unchanged

``results/asap7/pcu/base`` then held only the four synthesis files. The
routed database, ``6_final.v`` and ``6_final.spef`` were gone while every
stage after synthesis counted as done. The views and the hand-off would then
have failed or read stale copies outside ``results/``.

The fix
-------

The stored file now holds the input hash and, on a second line, the time of
the run that wrote it. A stage compares only the first line with its inputs,
but a later stage hashes the whole file, so a stage that runs for any reason
gives every later stage new inputs. No stage's commands changed.

The same sequence in a second folder (``build/stages-new``) with the new rules
reran every stage from synthesis to GDS (synthesis 15 s, floorplan 12 s,
placement 40 s, tree 49 s, global route 27 s, route 29 s, final 34 s, GDS
14 s), and ``results/`` held all 39 files again, ``6_final.spef`` included. A
third ``make gds`` with nothing changed skipped every stage. Both folders'
routed DEF, built at 4 threads, equals the frozen base's (SHA-256
``c5c4af3b...``, which run s4 built at 8 threads), so the layout did not
move. Stored files written before the fix have only the hash line and stay
valid, so existing build folders are not rebuilt by the change.

Not covered: the change stages (``eco-a``, ``eco-b``) and the hand-off use the
same macro, but their first stage reads the previous revision's database
file itself rather than a stored hash, so they were already rebuilt on any
change of it. Only the sequence above was run.
