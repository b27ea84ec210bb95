r31: release run s23 of commit 406fc85, seven configurations
============================================================

``make signoff SIGNOFF_ARGS=--release`` ran on a clean checkout of commit
406fc85 in ``/work/rel14``, beside the working checkout, so that sign-off
found the locked files and applied its lock check to each configuration.
HOME was an empty folder and the machine ran nothing else.

First try
---------

The first invocation (``THREADS=8 SIGNOFF_JOBS=3 SIGNOFF_THREADS=5``, empty
HOME) rebuilt all seven layouts from the checkout in about 30 minutes, with
routed DEFs equal byte for byte to the signed-off ones, and passed the
project's checks. Its sign-off part started three runs at once, and the
kernel's out-of-memory killer stopped the runs of ``pcu-eco_a`` and
``pcu-eco_b`` (exit 137) with 41 of 47 GB in use: each run takes about
10 GB and 2.4 GB more for each thread. We stopped the invocation.

Second try
----------

``make signoff`` was invoked again in the same checkout, with another empty
HOME and ``SIGNOFF_JOBS=2 SIGNOFF_THREADS=4``. Every stage found its inputs
unchanged and kept the first try's layouts, and the project's checks and all
seven sign-off runs ran again. Peak memory stayed near 24 GB.

Results at this record's commit:

::

    SIGNOFF PASS pcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pcu-eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pcu-eco_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pcu_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pcu_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pcu_compact-eco_c: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each ran in about 52 minutes at four threads. The run of ``pcu_lp`` had not
ended. With the lock check now
applied, each configuration counts one more passed check than in release run
s20.
