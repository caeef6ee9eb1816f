Run 20: release 1.3
===================

Run 20 is release 1.3's record.
A fresh clone of commit ``01073c3`` inside the project folder ran ``make signoff SIGNOFF_FLAGS=--record`` on 8 threads with an empty build folder, in 37.0 minutes: layout, hand-off views, the whole sign-off run, the own checks and their bad inputs, the view checks and their bad inputs, the power summary, and the full-rate power and IR run with its SRAM check.
Commit ``0433bcb`` adds the figures that it recorded, and the release run of the sign-off command on a clone of ``0433bcb`` ended SIGNOFF PASS.
The layout, views and figures are those of run 19 to the byte and to the last digit.

Sign-off
--------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed, 661 s
    PASS  ir           2 of 2 items passed, 852 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lehigh_ttd: 29 passed; not applicable: frozen, antenna, levels, faults, record
    own checks: PASS, all 11
    own check faults: PASS, every check failed on its bad input
    handoff_sdc_check: PASS 24 figures within 1 ps of sign-off, largest +0.68 ps (func FF hold from input ports)
    power_summary: PASS 37.14 mW, 31.49 mW in the 18 SRAMs, none clocked over 1 point beyond its enable (clocked 59.4 to 60.3%, enables 59.4 to 60.3%)
    sram_power_floor: PASS all 18 SRAMs at or above their specified power, least margin +0.74 mW at u_tier1.g_table[0].g_slot[1] 2.74 mW against 2.00 mW

The full-rate run (``signoff run --only power,ir -D key_mpps=1000``) passed power and IR, and its bad input (an SRAM lowered to 1.90 mW) failed the SRAM check.
The release run (``signoff run signoff/lehigh_ttd.toml --release``) on a clone of ``0433bcb`` inside the project folder, with run 20's build, took 16.4 minutes::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS lehigh_ttd: 30 passed; not applicable: frozen, antenna, levels, faults

Power
-----

Sign-off's power at SS on the workload, release 1.2 from run 18 and release 1.3 from run 20, every figure an estimate on the abstract SRAM view:

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - 1.2 at 595
     - 1.3 at 595
     - 1.2, a key every cycle
     - 1.3, a key every cycle
   * - power
     - 57.91
     - 37.14
     - 58.92
     - 57.31
   * - SRAMs
     - 51.83
     - 31.49
     - 50.93
     - 49.62
   * - clock tree
     - 1.76
     - 1.59
     - 2.27
     - 2.15
   * - sequential cells
     - 2.68
     - 2.55
     - 3.68
     - 3.70
   * - combinational cells
     - 1.63
     - 1.51
     - 2.04
     - 1.83
   * - leakage (in the lines above)
     - 2.51
     - 2.51
     - 2.51
     - 2.50

The goal is 42.1 mW at 595 keys per microsecond, and release 1.3 takes 37.14 mW, 1.15 mW under the 38.29 mW that release 1.2's figures predicted without the margin.
The 18 gates, their wires and the enables' extra load are inside that.

Each SRAM's power from sign-off's instance power, its clock pin's share of cycles clocked (the toggle rate of the pin in the workload's activity over two edges a cycle) and its chip enable's share of cycles high, from ``make power-summary``, with its gate's enable setup slack and the slew at its clock pin at SS from the per-SRAM table:

====  =====  ====  =========  =========  =========  =========  =========  =========  =========  =========  =========
tier  table  slot  1.2 mW     1.2 clk    1.3 mW     1.3 clk    1.3 en     1.3 mW     1.3 clk    enable     clk slew
                   at 595     at 595     at 595     at 595     at 595     at 1000    at 1000    slack SS   SS (ps)
====  =====  ====  =========  =========  =========  =========  =========  =========  =========  =========  =========
1     0      0     2.90       100.0%     1.78       59.6%      59.6%      2.80       97.3%      655.4      39.2
1     0      1     2.89       100.0%     1.74       59.5%      59.5%      2.74       97.1%      654.8      39.3
1     0      2     2.86       100.0%     1.74       59.5%      59.5%      2.74       97.1%      656.5      39.2
1     0      3     2.85       100.0%     1.74       59.5%      59.5%      2.74       97.1%      656.6      39.2
1     0      4     2.87       100.0%     1.74       59.5%      59.5%      2.74       97.1%      659.5      39.2
1     1      0     2.86       100.0%     1.74       59.5%      59.5%      2.74       97.1%      658.8      39.3
1     1      1     2.89       100.0%     1.74       59.5%      59.5%      2.74       97.1%      657.4      39.2
1     1      2     2.88       100.0%     1.74       59.5%      59.5%      2.74       97.1%      653.3      39.3
1     1      3     2.93       100.0%     1.74       59.5%      59.5%      2.74       97.1%      633.6      39.2
1     1      4     3.03       100.0%     1.74       59.5%      59.5%      2.74       97.1%      618.4      39.2
2     0      0     2.94       100.0%     1.80       60.3%      60.3%      2.82       98.0%      604.1      39.2
2     0      1     2.86       100.0%     1.77       60.3%      60.3%      2.78       97.9%      632.3      39.5
2     1      0     2.84       100.0%     1.76       60.3%      60.3%      2.77       97.9%      650.1      39.2
2     1      1     2.84       100.0%     1.76       60.2%      60.2%      2.77       97.9%      655.3      39.2
3     0      0     2.86       100.0%     1.76       59.5%      59.5%      2.78       97.2%      416.5      39.2
3     0      1     2.86       100.0%     1.74       59.4%      59.4%      2.74       97.1%      485.2      39.2
3     1      0     2.84       100.0%     1.74       59.4%      59.4%      2.74       97.1%      534.3      39.2
3     1      1     2.84       100.0%     1.74       59.4%      59.4%      2.74       97.1%      618.9      39.2
====  =====  ====  =========  =========  =========  =========  =========  =========  =========  =========  =========

In release 1.2 every SRAM clock pin toggled in every cycle (100.0% in both workloads), whatever its enable.
In release 1.3 each pin is clocked in exactly the share of cycles in which its enable is high, to 0.1%, at both rates, which is what P2 asked the final netlist to show.
A 256x64 SRAM takes the same per-edge energy as a 256x128 one in the kit's view.

IR drop
-------

.. list-table::
   :header-rows: 1

   * - static drop, worst instance
     - release 1.2 (run 18)
     - release 1.3 (run 20)
   * - 595 keys per microsecond, VDD / VSS
     - 1.022% (6.44 mV) / 1.014% (6.39 mV)
     - 0.82% (5.17 mV) / 0.82% (5.17 mV)
   * - a key in every cycle, VDD / VSS
     - not run (the full-rate run was power only)
     - 1.04% (6.55 mV) / 1.08% (6.83 mV)

At a key in every cycle every SRAM takes 2.74 to 2.82 mW, above its specified 2.0 mW (256x128) or 1.2 mW (256x64), so that run's drop is the one that stands for the specified condition.

Timing, clock and layout
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 18)
     - release 1.3 (run 20)
   * - setup slack, SS / FF (sign-off)
     - +51.7 / +316.9 ps
     - +126.0 / +330.5 ps
   * - hold slack, SS / FF (sign-off)
     - +19.6 / +8.1 ps
     - +20.5 / +9.0 ps
   * - SRAM gate enables, worst setup at SS
     - (no gates)
     - +416.5 ps (tier 3, table 0, slot 0)
   * - ``R`` to ``D`` at SS, tier 1 / 2 / 3
     - +87.2 / +174.0 / +148.4 ps
     - +174.1 / +255.7 / +252.8 ps
   * - ``clk`` skew over flops and SRAM pins, SS / FF (estimates)
     - 74.3 / 38.3 ps
     - 43.9 / 23.4 ps
   * - insertion delay, SS (estimate)
     - 286.3 ps
     - 282.2 ps
   * - SRAM clock pins ahead of their launching flops, FF (estimates)
     - 15.8 to 33.1 ps
     - 10.2 to 20.1 ps
   * - largest SRAM clock pin slew, SS
     - not tabled
     - 39.5 ps
   * - cells after synthesis, after layout
     - 13,211, 19,209
     - 13,253, 18,984
   * - cell area
     - 3,308.4 um2
     - 3,297.6 um2
   * - utilisation after scan insertion, placed, finished
     - 52.01%, not tabled, 52.98%
     - 52.04%, 52.48%, 52.96%
   * - wire length
     - 319,350 um
     - 323,012 um
   * - hold cells, SLVT cells
     - 5.21%, 0.04%
     - 5.22%, 0.06%

Synthesis gives 42 more cells: the 18 gates, and 24 from a mapping of the rest that differs from release 1.2's in many small ways (more inverters and XOR gates, fewer XNOR and AO332 gates).
The ``R`` to ``D`` slack of every tier rose by 82 to 104 ps against release 1.2, although the pins and the outline did not move.
We have not traced the cause; the rebuilt tree is one candidate, since the skew over flops and SRAM pins fell by 30.4 ps at SS.

The worst path of release 1.2 read again
----------------------------------------

The worst setup path is still ``u_lookup.m_bucket1[0]`` to the engine's ``victim_slot_q[0]``, now +126.0 ps.
At SS the launching flop is clocked at 301.2 ps (late) and the capturing flop at 254.4 ps (early), with 21.3 ps given back for the common part of the tree, so the clock costs this path 25.5 ps.
On the flow's extraction the mean arrivals of the two flops differ by 4.0 ps (8.9 ps in release 1.2): the rest is the 5% derate on the two branches below the tree's second level, about 140 and 115 ps, which no balance of the tree removes.
Release 1.2's record named 51 ps, but that set the late launch against the early capture without the 14.7 ps of common path that the timer gives back; its real cost was 35.8 ps on the flow's timing.
The ``M`` gate's branch is no longer late, and the path's logic is 75 ps shorter (801 ps at sign-off against 876 ps on release 1.2's flow timing), so we saw no further fix at the cause.

What failed or went unchecked
-----------------------------

* In run 19 the stand-alone SDC check failed at 1.18 ps on the ``clk`` port paths at SS, and the hand-off SDC's choice of reference register was mended before this run (``runs/19_sram_clock_gates.rst``).
* A gate enable stuck at 1 changes no output, so the testbench cannot see it; sign-off's equivalence of the netlists with the RTL covers the gate's connection, and the power summary the clock pins' activity.
* The power summary's check has no lower bound: an SRAM clocked in fewer cycles than its enable is high would pass it, and the testbench catches only the case that loses a read.
* The SRAM power check's bad input runs inside ``make power-full-rate`` rather than with the other bad inputs, because it needs the full-rate run.
* The activity comes from a zero-delay simulation, so glitch power is left out.
* The three-stage synchroniser, the two unreachable mutants (20, 95) and the empty moving window at 1 key per microsecond stay as in release 1.2.
* Every figure that involves the SRAMs rests on the abstract, typical-only ``fakeram`` view and is an estimate.
