Run 26: release 1.4
===================

Run 26 is release 1.4's record.
A fresh clone of commit ``903353c`` inside the project folder ran ``make signoff SIGNOFF_FLAGS=--record`` on 8 threads with an empty build folder, in 38.5 minutes: synthesis and layout at the 1.2 GHz constraints, sign-off's extraction, the hand-off views, the whole sign-off run under ``signoff/lehigh_ttd.toml`` (1.0 GHz) and then under ``signoff/lehigh_ttd_1g2.toml`` (1.2 GHz), the own checks once and at each grade, every own check on its bad input, the view checks with the SDC check at each grade and their bad inputs, and the full-rate power and IR run at 1.2 GHz with its SRAM check.
Commit ``f2b9465`` adds the figures that it recorded; between the two, only a comment in the Makefile changed (``834bdd7``).
The release runs of the sign-off command on a clone of ``f2b9465`` inside the project folder, with run 26's build, ended SIGNOFF PASS under both configurations.
The layout, netlist and views are those of run 25 to the byte (the DEF and the synthesis netlist compared equal, and the committed views passed ``rebuilt``).

Sign-off
--------

::

    === sign-off of lehigh_ttd
    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lehigh_ttd: 29 passed; not applicable: frozen, antenna, levels, faults, record
    === sign-off of lehigh_ttd_1g2
    SIGNOFF PASS lehigh_ttd_1g2: 29 passed; not applicable: frozen, antenna, levels, faults, record
    own checks: PASS, 9 once and 3 at each of 2 grades
    own check faults: PASS, every check failed on its bad input
    handoff checks: PASS, all 10
    sram_power_floor: PASS all 18 SRAMs at or above their specified power, least margin +1.27 mW at u_tier1.g_table[0].g_slot[1] 3.27 mW against 2.00 mW

The own checks at each grade::

    macro_table: PASS 18 SRAMs, worst setup 340.0 ps (tier 1, table 1, slot 4, func SS), ... 128 SRAM pin slacks agree with sign-off's within 5 ps   (1.0 GHz)
    tier_slack: PASS worst tier 263.2 ps at SS, type select 535.1 ps
    power_summary: PASS 37.46 mW within the 42.1 mW goal, 31.48 mW in the 18 SRAMs, none clocked over 1 point beyond its enable
    macro_table: PASS 18 SRAMs, worst setup 173.0 ps (tier 1, table 1, slot 4, func SS), ... 128 SRAM pin slacks agree with sign-off's within 5 ps   (1.2 GHz)
    tier_slack: PASS worst tier 96.2 ps at SS, type select 368.1 ps
    power_summary: PASS 38.00 mW within the 42.1 mW goal, 31.57 mW in the 18 SRAMs, none clocked over 1 point beyond its enable
    clock_tree FF: PASS clk skew 36.4 ps insertion 178.5 ps, pclk skew 6.7 ps insertion 85.6 ps, SRAM lead 15.9 to 33.8 ps
    handoff_sdc_check: PASS 24 figures within 1 ps of sign-off, largest +0.26 ps (func FF setup from input ports)   (1.0 GHz)
    handoff_sdc_check: PASS 24 figures within 1 ps of sign-off, largest -0.26 ps (func FF setup all paths)   (1.2 GHz)

The release runs (``signoff run CONFIG --release --out build/signoff/release_NAME``), one after the other::

    signoff run signoff/lehigh_ttd.toml --release (10.5 minutes)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  slack        36 of 36 items passed, 182 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS lehigh_ttd: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff run signoff/lehigh_ttd_1g2.toml --release (10.6 minutes)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  slack        36 of 36 items passed, 261 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS lehigh_ttd_1g2: 30 passed; not applicable: frozen, antenna, levels, faults

``.ci/run`` on a fresh clone of ``f2b9465`` with an empty home folder, on 4 threads beside the second release run, passed its 14 steps in 604 s.

Release 1.3 against release 1.4
-------------------------------

Timing at SS with 5% OCV, hold at FF, from sign-off (estimates where they rest on the SRAM view):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 at 1.0 GHz (run 20)
     - release 1.4 at 1.0 GHz
     - release 1.4 at 1.2 GHz
   * - setup, ``func``, SS / FF
     - +126.0 / +330.5 ps
     - +199.7 / +319.7 ps
     - +69.4 / +171.4 ps
   * - setup at the decision ports, SS
     - +191.3 ps
     - +249.4 ps
     - +82.4 ps
   * - setup, ``shift``, SS / FF
     - +307.4 / +672.8 ps
     - +312.1 / +685.9 ps
     - +312.1 / +685.9 ps
   * - hold, ``func``, SS / FF
     - +20.5 / +9.0 ps
     - +22.3 / +7.8 ps
     - +22.3 / +7.8 ps
   * - hold, ``shift``, SS / FF
     - +20.5 / +9.0 ps
     - +22.1 / +7.8 ps
     - +22.1 / +7.8 ps
   * - ``R`` to ``D``, worst tier at SS (own tier slack check)
     - +174.1 ps
     - +263.2 ps
     - +96.2 ps
   * - worst setup path
     - ``m_bucket1`` to the victim slot
     - a lockup latch into the APB's registers
     - the engine's ``tier_q`` to a path word's clock gate
   * - clk skew at SS / FF, insertion delay at SS (own check)
     - 43.9 / 23.4 ps, 282.2 ps
     - 59.0 / 36.4 ps, 296.1 ps
     - the same tree
   * - SRAM lead over the launching flops at FF
     - 10.2 to 20.1 ps
     - 15.9 to 33.8 ps
     - the same tree

Power at SS on sign-off's workload, with its split, and the static drop (estimates on the abstract SRAM view):

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - 1.3, 1.0 GHz, 595
     - 1.4, 1.0 GHz, 595
     - 1.4, 1.2 GHz, 595
     - 1.4, 1.0 GHz, 1000
     - 1.4, 1.2 GHz, 1200
   * - power
     - 37.14
     - 37.46
     - 38.00
     - 57.72
     - 68.85
   * - SRAMs
     - 31.49
     - 31.48
     - 31.57
     - 49.60
     - 59.14
   * - clock tree
     - 1.59
     - 1.67
     - 1.81
     - 2.24
     - 2.68
   * - sequential cells
     - 2.55
     - 2.73
     - 2.83
     - 3.99
     - 4.77
   * - combinational cells
     - 1.51
     - 1.59
     - 1.78
     - 1.89
     - 2.26
   * - leakage (in the lines above)
     - 2.51
     - 2.52
     - 2.52
     - 2.51
     - 2.51
   * - static drop, VDD / VSS
     - 0.82% / 0.82%
     - 1.20% / 0.80%
     - 1.36% / 0.99%
     - 1.43% / 0.90%
     - 1.72% / 1.08%

The 1.2 GHz full-rate run is ``make power-full-rate`` (``-D key_mpps=1200``), in which every SRAM takes 3.27 mW or more against its specified 2.0 mW.
The 1.0 GHz full-rate column is a power and IR run of the 1.0 GHz configuration with 1000 keys per microsecond on run 25's build, which is the same layout; ``make signoff`` judges the drop at 1.2 GHz alone, the worst case.
The worst point of the drop at full rate is a buffer of the SRAM clock tree at the north edge (``clkbuf_3_2__f_macro_clock_root``, 10.8 mV).

Area and cells, from the flow's final report and sign-off:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 20)
     - release 1.4 (run 26)
   * - cells after synthesis
     - 13,253
     - 13,417
   * - cells, cell area
     - 18,984, 3,297.6 um2
     - 18,891, 3,353.1 um2
   * - utilisation placed (floorplan check)
     - 52.48%
     - 52.59%
   * - SLVT share of cells
     - 0.06%
     - 0.11%
   * - hold buffer area
     - 5.22%
     - 4.64% (155.5 um2)
   * - wire length
     - 323,012 um
     - 327,548 um
   * - scan flops, chains
     - 5,317 in 8 chains
     - 5,431 in 8 chains (7 of 678, one of 685)

Path families
-------------

The families of run 21, their worst slack at global route after the flow's repair, run 21 against run 25's build (the same layout), with the gain that the plan expected; ``doc/plan.rst`` (Release 1.4) carries the measured column.

.. list-table::
   :header-rows: 1

   * - family
     - run 21 (ps)
     - release 1.4 (ps)
     - gain measured / expected
   * - tier 1 ``R`` to ``D``
     - +49.8
     - +101.0
     - +51.2 / about +90
   * - tier 2 ``R`` to ``D``
     - +52.6
     - +83.6
     - +31.0 / the same select restructure
   * - tier 3 ``R`` to ``D``
     - +36.3
     - +135.9
     - +99.6 / the same select restructure
   * - ``D`` to ``dec_*``
     - +29.1
     - +45.7
     - +16.6 / several tens of ps
   * - engine state to the write target
     - +23.2
     - +114.6
     - +91.4 / 70 to 120 (state decode of about 220 ps to one flop output)
   * - engine into ``K``
     - +28.4
     - +70.5
     - +42.1 / as above
   * - ``key_valid`` to the engine's state
     - +46.7
     - +54.9
     - +8.2 / eng_grant two gates from each state flop
   * - key ports into ``K``
     - +28.3
     - +52.4
     - +24.1 / not stated
   * - hash ``K`` to ``H``
     - +25.6
     - +46.3
     - +20.7 / hold the path as it was at the tree (+55.5)
   * - capture select into the result word
     - +33.2
     - +53.5
     - +20.3 / not stated
   * - victim choice
     - +41.7
     - +56.0
     - +14.3 / none planned (RTL change after run 25's trial of the four changes)

LEF
---

The abstract that run 26 wrote (``build/handoff/lehigh_ttd.lef``) against release 1.3's committed one (``views/lehigh_ttd.lef`` at ``0433bcb``)::

    $ git show 0433bcb:views/lehigh_ttd.lef > lef13.lef
    $ cmp lef13.lef build/handoff/lehigh_ttd.lef; echo "cmp exit $?"
    cmp exit 0
    $ md5sum lef13.lef build/handoff/lehigh_ttd.lef
    b09ffcf8e8d8e1f2296a353d56eeb1a9  lef13.lef
    b09ffcf8e8d8e1f2296a353d56eeb1a9  build/handoff/lehigh_ttd.lef

The files are equal, so the 255 pins (253 signal and two supply), the 317.196 x 159.84 um outline and the M7 openings are release 1.3's.

What failed or went unchecked
-----------------------------

* The 1.0 GHz full-rate drop was not part of ``make signoff``; it was read once, on run 25's build.
* The timing models are compared with the 1.0 GHz sign-off run only; the 1.2 GHz hand-off SDC is checked against the 1.2 GHz run.
* The SRAM clock figures take each macro's internal clock delay as 0; the kit's view has none.
* Hold at FF is +7.8 ps, 1.2 ps less than release 1.3's, on a scan input fed from a ``key_ready`` copy.
* The gain on tier 1's ``R`` to ``D`` fell short of the plan's estimate by about 40 ps; the cycle still holds +96.2 ps at sign-off at 1.2 GHz.
* Mutants 12 and 95 survive (the write cursor's reset, and two hits in one bucket at the probe); both are unreachable from the ports.
* The flow's fallback that delays the SRAM tree by a buffer at its root did not act on this layout, whose leads were already near the aim; it ran only on the trial's placement of release 1.3's RTL, where it moved the leads from 9.1 to 36.1 ps to 2.7 to 29.8 ps.
* The per-SRAM tables in ``doc/`` do not name their grade inside the file; the file name does.
