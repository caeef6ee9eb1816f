Run 24: the whole sign-off of this tree at 1.0 GHz
==================================================

Run 24 checks that the tree with the corrected testbench and the 1.2 GHz grade's files still builds and signs off release 1.3's design at 1.0 GHz.
A fresh clone of commit ``53be883`` inside the project folder ran ``make signoff`` on 8 threads with an empty build folder, in 38.2 minutes.
The layout, the hand-off views and every figure are release 1.3's: sign-off's ``rebuilt`` check found the committed views equal to the ones just built, setup +126.0 ps and hold +9.0 ps, 37.14 mW at 595 keys per microsecond and 57.31 mW with a key in every cycle.

The run failed one check, ``record``, on one figure::

    FAIL  record       21 of 22 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_latency_cycles
    SIGNOFF FAIL lehigh_ttd (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

The figure is the testbench's new latency.
Commit ``fbec74b`` adds it to ``runs/signoff.csv`` with ``signoff run --only bench --record``, and a whole run of the sign-off command on the same build at ``fbec74b`` (14.7 minutes) passed::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS lehigh_ttd: 30 passed; not applicable: frozen, antenna, levels, faults

In the ``make signoff`` of ``53be883`` every own check passed and failed on its bad input, every check of the views passed and failed on its bad input, the power summary passed, and the full-rate power and IR run passed with every SRAM at 2.74 mW or more, as in run 20.

What failed or went unchecked
-----------------------------

* The whole run at ``fbec74b`` reused the build of ``53be883``; the two commits differ in ``runs/signoff.csv`` alone.
* The 1.2 GHz configuration was not run whole: it has no layout of its own yet.
* Every figure that involves the SRAMs rests on the abstract, typical-only ``fakeram`` view and is an estimate.
