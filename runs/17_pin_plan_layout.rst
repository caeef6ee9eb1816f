Run 17: the layout from RTL with release 1.0's pins
===================================================

Run 17 built release 1.2 in the development build folder, on 8 threads, with every pin placed from the plan written from release 1.0's abstract (commit ``27e759d`` on).
Its first ``make signoff``, on commit ``39326c9``, was stopped after the whole sign-off run had shown a miss; the second, on commit ``14b9c33``, took 33 minutes and is the one reported here.
The layout takes 1.6 minutes from synthesis to GDS.

The miss of the first pass
--------------------------

Sign-off's ``electrical`` check failed at SS on two pins over the 320 ps slew limit::

    FAIL  electrical   11 of 13 items passed, 304 s
            fail slew/func/SS: 2 pins over; worst hold7402/A 0.3339 ns (at most 0.32), input3911/Y 0.3294 ns (at most 0.32)

The flow's own limits report showed the same two pins after the repair stage on the routed database, and none before it.
That stage's hold repair had found five scan-input hold misses (-8.8 ps at FF) and resized the input buffers of ``scan_in[2]`` and ``key_tag[0]`` into ``HB1xp67`` delay cells, too weak for the wire from the west and south pins.
The stage now holds every cell on a port net while it repairs, and fails on any line of its limits report (``flow/eco.tcl``); on the first pass's report that guard stops with the two pins above, and on the second pass the report is empty.
The second pass put its delay after the port buffers: 19,209 cells, 20 more than the first.

Sign-off
--------

::

    FAIL  rebuilt      1 of 7 items passed, 1 s
            fail views/lehigh_ttd_func_FF.lib: 1 entries differ from build/handoff/lehigh_ttd_func_FF.lib: (its groups)
            (the same for the other five models)
    PASS  electrical   13 of 13 items passed, 327 s
    PASS  slack        36 of 36 items passed, 328 s
    PASS  power        4 of 4 items passed, 719 s
    PASS  ir           2 of 2 items passed, 978 s
    PASS  mutants      2 of 2 items passed, 1077 s
    PASS  drc          3 of 3 items passed, 1117 s
    FAIL  record       14 of 17 items passed, 0 s
            fail listed: 5 figures are not in runs/signoff.csv (--record writes them): bench_key_mpps_accepted, ...
            fail setup_slack_ns: 0.051679, recorded as 0.093052 (within 0.02)
    SIGNOFF FAIL lehigh_ttd (not signed off): 28 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels, faults

Both failures are those of a development run: the committed timing models were still release 1.0's, and the recorded figures release 1.0's.
The six models that this run wrote were committed as release 1.2's views (``4c98be8``); the LEF came out byte for byte release 1.0's.
All 11 own checks passed and each failed on its bad input, and the four view checks passed and each failed on its bad input.
Run 18 repeated the whole run from a fresh clone with ``--record``.

Layout figures
--------------

From the flow's final report and the own checks; figures that involve the SRAMs are estimates.

* Setup at SS +51.7 ps (sign-off), on ``u_lookup.m_bucket1[0]`` to ``u_control.u_engine.victim_slot_q[1]``; hold at FF +8.1 ps.
* ``clk`` skew over flops and SRAM clock pins 74.3 ps at SS and 38.3 ps at FF, insertion delay 286.3 ps at SS; SRAM clock pins 15.8 to 33.1 ps ahead of their launching flops at FF.
* 19,209 cells, 3,308.4 um2; hold cells 5.21% of cell area; SLVT 0.04% of cells; 52.01% utilisation after scan insertion and 52.98% finished.
* Chains of 664 flops and one of 669; 34 port taps.
* ``R`` to ``D`` at SS: +87.2, +174.0 and +148.4 ps for tiers 1 to 3, +490.8 ps from the synchronisers (``doc/plan.rst``, Release 1.2).
* Power at SS on the workload at 595 keys per microsecond 57.91 mW; IR drop 1.022% on VDD, 1.014% on VSS.
