Run 28: release 1.5
===================

Run 28 is release 1.5's record.
A fresh clone of commit ``f499cd5`` inside the project folder ran ``make signoff SIGNOFF_FLAGS=--record`` on 8 threads with an empty build folder, in 42.2 minutes: synthesis and layout at the 1.2 GHz constraints with the spares stage, sign-off's extraction, the hand-off views, the whole sign-off run under ``signoff/lehigh_ttd.toml`` (1.0 GHz) and then under ``signoff/lehigh_ttd_1g2.toml`` (1.2 GHz), the own checks once and at each grade with the spare tables, every own check on its bad input, the view checks with the SDC check at each grade and their bad inputs, and the full-rate power and IR run at 1.2 GHz with its SRAM check.
Commit ``5994973`` adds the figures that it recorded and nothing else.
The release runs of the sign-off command on a clone of ``5994973`` inside the project folder, with run 28's build, ended SIGNOFF PASS under both configurations.
The layout is run 27's to the byte (``md5sum`` of both ``final.def`` files and of both synthesis netlists), and the committed views passed ``rebuilt``.

Sign-off
--------

::

    === sign-off of lehigh_ttd
    PASS  rebuilt      7 of 7 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    8 of 8 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        8 of 8 items passed
    SIGNOFF PASS lehigh_ttd: 29 passed; not applicable: frozen, antenna, levels, faults, record
    === sign-off of lehigh_ttd_1g2
    SIGNOFF PASS lehigh_ttd_1g2: 29 passed; not applicable: frozen, antenna, levels, faults, record
    own checks: PASS, 10 once and 3 at each of 2 grades
    own check faults: PASS, every check failed on its bad input
    handoff checks: PASS, all 10
    sram_power_floor: PASS all 18 SRAMs at or above their specified power, least margin +1.27 mW at u_tier1.g_table[0].g_slot[1] 3.27 mW against 2.00 mW
    signoff-checks: PASS

``structure``, ``equiv``, ``rtl`` and ``crossings`` passed with no entry for the spares, whose inputs are tied and whose outputs are open.

The own checks once::

    scan_shift: PASS 8 of 8 chains, 5553 flops shifted, longest 695
    reset_x: PASS build/flow/final.v, 80 ns reset, no unknown control output in 596 clk and 57 pclk samples, 219 decisions around an insertion, 28 hits
    clock_tree SS: PASS clk skew 52.6 ps insertion 289.6 ps, pclk skew 4.0 ps insertion 154.1 ps
    clock_tree FF: PASS clk skew 29.8 ps insertion 171.8 ps, pclk skew 6.1 ps insertion 89.9 ps, SRAM lead 13.8 to 28.9 ps
    hold_buffers: PASS 4.98% of cell area (171.66 of 3445.46 um2), limit 10.0%; 2594 cells named hold, 314 other HB delay cells
    slvt_share: PASS 0.53% of 19973 cells are SLVT, limit 32.0% (LVT 10551, RVT 9316, SLVT 106)
    m7_reservation: PASS 0 shapes on 1652 reserved tracks of 4956
    check_floorplan: PASS 38 targets on the finished layout
    spare_cells: PASS 854 spare cells in 61 clusters, 122 flops on 114 clk, 8 pclk, all in the 8 chains, latest arrival 282.3 ps SS and 170.8 ps FF
    spare_sizing: PASS every part of the type disable on spares within reach, 58 of 854 spare cells taken

The clock tree check counts the 122 spare flops among the sinks (4,358 ``clk`` and 1,197 ``pclk`` sinks in the hand-off's latency rows).
The ``hold_buffers`` figure counts the 61 spare ``HB1xp67`` (3.6 um2) among the 314 other delay cells.

The release runs (``signoff run CONFIG --release --out build/signoff/release_NAME``), one after the other::

    signoff run signoff/lehigh_ttd.toml --release (9.1 minutes)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  slack        36 of 36 items passed, 174 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS lehigh_ttd: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff run signoff/lehigh_ttd_1g2.toml --release (7.2 minutes)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  slack        36 of 36 items passed, 197 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS lehigh_ttd_1g2: 30 passed; not applicable: frozen, antenna, levels, faults

``.ci/run`` on a fresh clone of ``5994973`` with an empty home folder, on 4 threads beside the release runs, passed its 15 steps in 773 s.

The LEF against release 1.4's::

    $ git show f2b9465:views/lehigh_ttd.lef | cmp - views/lehigh_ttd.lef && echo equal
    equal
    $ git show f2b9465:views/lehigh_ttd.lef | md5sum; md5sum build/handoff/lehigh_ttd.lef views/lehigh_ttd.lef
    b09ffcf8e8d8e1f2296a353d56eeb1a9  -
    b09ffcf8e8d8e1f2296a353d56eeb1a9  build/handoff/lehigh_ttd.lef
    b09ffcf8e8d8e1f2296a353d56eeb1a9  views/lehigh_ttd.lef

The timing models against release 1.4's (``make model-changes`` on run 28's build) are in the integration notes (Release 1.5): the key ports' largest setup requirement grows from 27.5 to 62.8 ps at SS (``key_valid``), and the decision and APB arcs move by 7 ps or less.

Release 1.4 against release 1.5
-------------------------------

Timing from sign-off, at SS with 5% OCV and at FF (estimates where they rest on the SRAM view):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.4, 1.0 GHz
     - 1.5, 1.0 GHz
     - 1.4, 1.2 GHz
     - 1.5, 1.2 GHz
   * - setup, ``func``, SS / FF
     - +199.7 / +319.7 ps
     - +213.1 / +330.8 ps
     - +69.4 / +171.4 ps
     - +46.1 / +170.0 ps
   * - setup, ``shift``, SS / FF
     - +312.2 / +685.9 ps
     - +325.5 / +689.1 ps
     - the same
     - the same
   * - hold, ``func``, SS / FF
     - +22.3 / +7.8 ps
     - +25.0 / +8.0 ps
     - the same
     - the same
   * - hold, ``shift``, SS / FF
     - +22.1 / +7.8 ps
     - +25.0 / +8.0 ps
     - the same
     - the same
   * - setup at the decision ports, SS
     - +249.4 ps
     - +240.1 ps
     - +82.4 ps
     - +73.1 ps
   * - ``R`` to ``D`` at SS, tier 1 / 2 / 3 (own tier slack check)
     - +276.6 / +263.2 / +287.5 ps
     - +228.4 / +246.3 / +265.8 ps
     - +109.6 / +96.2 / +120.5 ps
     - +61.4 / +79.3 / +98.8 ps
   * - type select to ``D`` at SS
     - +535.1 ps
     - +513.3 ps
     - +368.1 ps
     - +346.3 ps
   * - worst setup path
     - a lockup latch into the APB's registers
     - ``key_valid`` to the clock gate of ``K``
     - the engine's ``tier_q`` to a path word's clock gate
     - ``key_valid`` to the clock gate of ``K``
   * - clk skew SS / FF, insertion delay SS (own check)
     - 59.0 / 36.4 ps, 296.1 ps
     - 52.6 / 29.8 ps, 289.6 ps
     - the same tree
     - the same tree
   * - SRAM lead over the launching flops at FF
     - 15.9 to 33.8 ps
     - 13.8 to 28.9 ps
     - the same tree
     - the same tree

The spares cost 23.3 ps of setup and 34.8 ps of ``R`` to ``D`` at 1.2 GHz, and run 27's record reads the two worst paths: neither holds a spare cell or a spare's wire, and the decision registers' clock arrives 14.8 ps earlier than in release 1.4.
We have not separated the spares' own cost from the change in placement, tree and repair that they bring.
At 1.0 GHz the same input path is now the worst (+213.1 ps, against +240.7 ps at the input ports in release 1.4), and release 1.4's worst, a lockup latch into the APB's registers, gained more than 13.4 ps.

Power at SS on sign-off's workload, with its split, and the static drop (estimates on the abstract SRAM view):

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - 1.4, 1.0 GHz, 595
     - 1.5, 1.0 GHz, 595
     - 1.4, 1.2 GHz, 595
     - 1.5, 1.2 GHz, 595
     - 1.4, 1.2 GHz, 1200
     - 1.5, 1.2 GHz, 1200
   * - power
     - 37.46
     - 37.65
     - 38.00
     - 38.24
     - 68.85
     - 69.05
   * - SRAMs
     - 31.48
     - 31.49
     - 31.57
     - 31.59
     - 59.14
     - 59.17
   * - clock tree
     - 1.67
     - 1.72
     - 1.81
     - 1.89
     - 2.68
     - 2.73
   * - sequential cells
     - 2.73
     - 2.83
     - 2.83
     - 2.96
     - 4.77
     - 4.87
   * - combinational cells
     - 1.59
     - 1.61
     - 1.78
     - 1.81
     - 2.26
     - 2.28
   * - leakage (in the lines above)
     - 2.52
     - 2.53
     - 2.52
     - 2.53
     - 2.51
     - 2.53
   * - static drop, VDD / VSS
     - 1.20% / 0.80%
     - 1.19% / 0.76%
     - 1.36% / 0.99%
     - 1.34% / 0.94%
     - 1.72% / 1.08%
     - 1.72% / 1.02%

The spares add 0.19 mW at 1.0 GHz and 0.24 mW at 1.2 GHz at the line rate, most of it in the sequential cells and the clock tree that feeds the spare flops, close to the plan's estimate of 0.25 mW.
The worst point of the drop at full rate is still the SRAM tree's buffer ``clkbuf_3_2__f_macro_clock_root`` on the north edge (10.8 mV).
Every SRAM took 3.27 mW or more in the full-rate run against its specified 2.0 mW (1.2 mW for the tier 3 SRAMs).

Area, cells and spares, from the flow's final report, sign-off and the floorplan check:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (run 26)
     - release 1.5 (run 28)
   * - cells after synthesis
     - 13,417
     - 13,417
   * - cells, cell area
     - 18,891, 3,353.1 um2
     - 19,973, 3,445.5 um2
   * - utilisation placed (floorplan check)
     - 52.59%
     - 52.81%
   * - SLVT share of cells
     - 0.11%
     - 0.53%
   * - hold buffer area
     - 4.64% (155.5 um2)
     - 4.98% (171.7 um2)
   * - wire length
     - 327,548 um
     - 336,217 um
   * - scan flops, chains
     - 5,431 in 8 chains (7 of 678, one of 685)
     - 5,553 in 8 chains (7 of 694, one of 695)
   * - spare clusters, cells, area
     -
     - 61, 854, 106.7 um2 (3.1% of cell area)
   * - spare flops
     -
     - 122 (114 on ``clk``, 8 on ``pclk``)
   * - farthest netlist cell from a cluster
     -
     - 28.0 um placed (limit 30 um)

Of the 1,082 cells more than release 1.4, 854 are spares; the rest are hold buffers (the shares of both grow) and repair.
The SLVT share rose from 0.11% to 0.53% (106 cells), all of them chosen by repair; no spare is SLVT.

What failed or went unchecked
-----------------------------

* Nothing failed in this run.
* Run 27 found two bad inputs that no longer failed on this layout, mended before the release in ``f499cd5`` (``runs/27_first_layout_spares.rst``).
* The sizing table judges distances only; no change was wired or timed on the spares.
* The floorplan check reads DEF, which carries no ``dont_touch``; that the spare gates kept their cells is shown by the mix rule on the placed and on the finished layout, not by reading the flag.
* The timing cost of the spares at 1.2 GHz was not separated from placement and repair noise.
