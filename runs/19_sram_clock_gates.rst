Run 19: the first layout with the SRAM clock gates
==================================================

Run 19 built release 1.3 in the development build folder, on 8 threads, from the RTL with one clock gate per SRAM (``f6d1698``) and the flow of commit ``1e84c26``.
The layout takes about 2.5 minutes from synthesis to GDS.
The whole sign-off run (18 minutes), the full-rate power and IR run, the hand-off views, the own checks and the view checks were run one by one on that layout, with ``signoff run`` and the make targets that ``make signoff`` calls.

Clock gates and tree
--------------------

The floorplan found all 18 gates from their macros' clock pins and fixed each in the channel that its pin faces, 2.5 um from the pin (``FLOORPLAN`` lines of ``1_floorplan.log``).
The tree stage reported the SRAM clock pins behind the 4 delay buffers::

    CTS SRAM clock lead -42.2 to -28.0 ps at FF before delay buffers
    CTS SRAM clock lead 3.8 to 18.4 ps at FF, last delay buffer BUFx12f_ASAP7_75t_L

Release 1.2 started at -29.1 ps and needed 3 buffers, so the gate's delay is paid once ahead of the register tree.
The spread of the leads fell from 23.5 ps to 14.6 ps, because the tree builder now balances 18 gate inputs of equal cell and load where it balanced the macro pins themselves, and the skew over flops and SRAM clock pins fell with it.

Sign-off
--------

::

    PASS  slack        36 of 36 items passed, 319 s
    PASS  clocks       16 of 16 items passed, 524 s
    PASS  power        4 of 4 items passed, 584 s
    PASS  ir           2 of 2 items passed, 940 s
    PASS  goals        5 of 5 items passed, 0 s
    ERROR rebuilt      0 of 1 items passed, 0 s
            error run: rebuilt.built: there is no file build/handoff/*.lef
    FAIL  record       19 of 22 items passed, 0 s
            fail power_mw: 37.136, recorded as 57.91 (within 1.16)
            fail setup_slack_ns: 0.12603, recorded as 0.051679 (within 0.02)
    SIGNOFF FAIL lehigh_ttd (not signed off): 28 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels, faults

Both failures are those of a development run: the views had not been written yet, and the recorded figures were release 1.2's.
The views written from this run's extraction were committed as release 1.3's (``f2444bc``), and the LEF came out byte for byte release 1.2's.
All 11 own checks passed and each failed on its bad input, with two new bad inputs: a buffer after an SRAM's gate (per-SRAM table) and free-running SRAM clocks in the activity (power summary).
The full-rate run (``make power-full-rate``) passed power and IR, and every SRAM took at least its specified power::

    sram_power_floor: PASS all 18 SRAMs at or above their specified power, least margin +0.74 mW at u_tier1.g_table[0].g_slot[1] 2.74 mW against 2.00 mW

The stand-alone SDC check failed at first::

    handoff_sdc_check: FAIL func SS setup from input ports: 197.48 ps against sign-off's 198.66

Every ``clk`` port path at SS lay 1.18 ps from sign-off's.
The hand-off SDC had taken the register nearest the mean at SS and FF together (``u_control.u_engine.g_path[6].word_q[11]``), whose mean arrival lies on the mean, but whose early and late arrivals split 1.18 ps differently from those of sign-off's own register at SS.
The timer adds the late arrival to a setup budget and the early one to a hold budget, so the mean is the wrong measure.
The hand-off SDC now takes the register whose early and late arrivals lie nearest those of sign-off's register at each corner (``u_lookup.h_key[30]``, 0.67 ps), and the check passed::

    handoff_sdc_check: PASS 24 figures within 1 ps of sign-off, largest +0.68 ps (func FF hold from input ports)

Layout figures
--------------

From sign-off's report and the own checks; every figure that involves the SRAMs is an estimate on the abstract, typical-only SRAM view.

* Setup at SS +126.0 ps (sign-off) on ``u_lookup.m_bucket1[0]`` to ``u_control.u_engine.victim_slot_q[0]``; hold at FF +9.0 ps.
* ``clk`` skew over flops and SRAM clock pins 43.9 ps at SS and 23.4 ps at FF, insertion delay 282.2 ps at SS; SRAM clock pins 10.2 to 20.1 ps ahead of their launching flops at FF.
* Gate enables: worst setup +416.5 ps at SS (tier 3, table 0, slot 0); largest SRAM clock pin slew 39.5 ps at SS.
* 18,984 cells, 3,297.6 um2; hold cells 5.22% of cell area; SLVT 0.06% of cells; 52.48% utilisation placed.
* ``R`` to ``D`` at SS: +174.1, +255.7 and +252.8 ps for tiers 1 to 3.
* Power at SS on the workload at 595 keys per microsecond 37.14 mW; IR drop 0.821%. With a key in every cycle 57.31 mW; IR drop 1.084%.

The release record, run 20, compares these figures with release 1.2.
