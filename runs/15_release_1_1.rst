Run 15: releases 1.0 and 1.1 from a fresh clone
================================================

Run 15 was a fresh clone of commit ``ce30e18`` with an empty build folder, on 8 threads.
``make signoff SIGNOFF_FLAGS=--record`` (80.8 minutes) rebuilt release 1.0 and the ECO of release 1.1 and ran, for each, the extraction, the hand-off views, the whole sign-off run, the own checks and the checks of the views.
The figures that it recorded for the ECO configuration were committed as ``6b7a317`` (release 1.0's rows came out unchanged), and the release run of each configuration followed on that commit and ended SIGNOFF PASS.

Release 1.0's layout came out identical to run 13's (the final DEF byte for byte), and the ECO layout identical to run 14's.

Sign-off of release 1.0
-----------------------

::

    PASS  rebuilt      7 of 7 items passed, 4 s
    PASS  slack        36 of 36 items passed, 471 s
    PASS  ir           2 of 2 items passed, 1148 s
    PASS  mutants      2 of 2 items passed, 1346 s
    PASS  drc          3 of 3 items passed, 1428 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lehigh_ttd: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its nine own checks and its four view checks passed, and each view check failed on its bad input.

Sign-off of release 1.1
-----------------------

::

    PASS  rebuilt      7 of 7 items passed, 4 s
    PASS  equiv        6 of 6 items passed, 311 s
    PASS  frozen       7 of 7 items passed, 318 s
            note: clock_tree: frozen.except allows 12 changes
    PASS  coverage     3 of 3 items passed, 434 s
    PASS  bench        16 of 16 items passed, 451 s
    PASS  slack        36 of 36 items passed, 454 s
    PASS  crossings    8 of 8 items passed, 465 s
    PASS  rtl          7 of 7 items passed, 642 s
    PASS  power        4 of 4 items passed, 647 s
    PASS  gatesim      24 of 24 items passed, 916 s
    PASS  ir           2 of 2 items passed, 1120 s
    PASS  mutants      2 of 2 items passed, 1252 s
    PASS  drc          3 of 3 items passed, 1395 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lehigh_ttd_eco1: 30 passed; not applicable: antenna, levels, faults, record

The own checks on the ECO::

    scan_shift: PASS 8 of 8 chains, 5317 flops shifted, longest 671
    reset_x: PASS build/eco/flow/final.v, 80 ns reset, no unknown control output in 596 clk and 57 pclk samples, 219 decisions around an insertion, 28 hits
    reset_x: PASS RTL, 80 ns reset, no unknown control output in 596 clk and 57 pclk samples, 219 decisions around an insertion, 28 hits
    clock_tree SS: PASS clk skew 75.0 ps insertion 280.6 ps, pclk skew 5.1 ps insertion 136.2 ps (...)
    clock_tree FF: PASS clk skew 40.0 ps insertion 165.1 ps, pclk skew 7.9 ps insertion 79.7 ps (...)
    hold_buffers: PASS 5.56% of cell area (185.31 of 3333.41 um2), limit 10.0%; 2776 cells named hold, 338 other HB delay cells
    slvt_share: PASS 0.03% of 19446 cells are SLVT, limit 32.0% (LVT 9089, RVT 10351, SLVT 6)
    m7_reservation: PASS 0 shapes on 1652 reserved tracks of 4956; M7 shapes checked: 4533 wire, 8793 via, 0 pin, 50154 supply; 21275 routed signal nets
    macro_table: PASS 18 SRAMs, worst setup 247.8 ps (tier 1, table 1, slot 4, func SS), worst hold 12.4 ps (tier 1, table 0, slot 2, func FF), ...
    check_floorplan: PASS 31 targets on the ECO layout
    tier_slack: PASS worst tier 121.2 ps at SS, no tier lost over 30 ps
    ECO own checks: PASS, release 1.0's 9 and 2 more

and the checks of the release 1.1 views, each of which also failed on its bad input::

    lef_reservation: PASS 0 faults in lehigh_ttd.lef; 1652 reserved tracks of 4956 on M7, ...
    pin_access: PASS lehigh_ttd.lef in a chip trial, 253 block pins and 64 bus bits on M2-M7: overflow 0, 0 routing violations, 0 markers, 0 open nets, ...
    compare_timing_model: PASS 6 models, 156 rows, no arc kinder than sign-off by more than 2.0 ps
    handoff_sdc_check: PASS 24 figures within 1 ps of sign-off, ...

Release runs
------------

Both release runs, in which nothing may be open, ran on commit ``6b7a317``, one after the other::

    PASS  rebuilt      7 of 7 items passed, 4 s
    PASS  ir           2 of 2 items passed, 1111 s
    PASS  drc          3 of 3 items passed, 1560 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lehigh_ttd: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  rebuilt      7 of 7 items passed, 4 s
    PASS  frozen       7 of 7 items passed, 411 s
    PASS  ir           2 of 2 items passed, 1102 s
    PASS  drc          3 of 3 items passed, 1534 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lehigh_ttd_eco1: 31 passed; not applicable: antenna, levels, faults

They took 26.2 and 25.8 minutes.

Release 1.0 against release 1.1
-------------------------------

Sign-off figures unless the row says otherwise; the clock figures are the own clock-tree check's.
Figures that involve the SRAMs rest on the abstract, typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup slack, SS / FF (func)
     - +93.1 / +317.1 ps
     - +93.0 / +302.1 ps
   * - hold slack, SS / FF (func)
     - +21.1 / +8.3 ps
     - +21.1 / +8.3 ps
   * - ``R`` to ``D`` slack at SS, tier 1 / 2 / 3 (own check)
     - +147.9 / +182.3 / +208.9 ps
     - +121.2 / +153.8 / +183.8 ps
   * - clk skew over flops and SRAM pins, SS / FF
     - 73.2 / 38.9 ps
     - 75.0 / 40.0 ps
   * - clk insertion delay, SS
     - 278.7 ps
     - 280.6 ps
   * - cells (placed, without taps and fillers)
     - 19,377
     - 19,446
   * - cells added / moved / removed / resized
     -
     - 69 / 0 / 0 / 0
   * - nets rerouted
     -
     - 465 (138 on new pins, 327 moved by the router)
   * - utilisation (cells, taps and macros)
     - 53.47%
     - 53.49%
   * - static IR drop, VSS / VDD
     - 1.0481% / 0.949%
     - 1.0484% / 0.949%
   * - power at SS
     - 58.75 mW
     - 58.77 mW
   * - wire length
     - 320,115 um
     - 321,211 um

What failed or went unchecked
-----------------------------

* The router moved pieces of 327 nets that the ECO did not touch, eight clock nets among them, to make way beside the new cells, so sign-off counts 465 nets rerouted where the script routed 138 again.
  A trial that held every other net as fixed shapes left 17 pins of the new cells with no access, because existing wires run over the sites where those cells stand; placing new cells only on sites clear of other nets' M1 and M2 shapes was not tried.
* The scan stitching put ``u_lookup.u_type_sync.sync_q[0]`` in front of ``u_tier1.g_table[0].g_slot[0].r_word[47]``, whose scan input was ``net4013``, the rebuffered output of ``dec_vrf[6]`` that also drives its port buffers.
  The flop's scan input and the rerouted wire slow ``dec_vrf[6]`` by 17.5 ps at SS (slack +191.5 to +174.0 ps against its 500 ps budget); every other decision output moved by under 2 ps.
  The stitching should take only chain positions whose scan net drives no port path; this was found after the fresh run and is not changed in release 1.1.
* The ``clk`` skew rose by 1.8 ps at SS, at a leaf that the ECO did not touch; which moved wire causes it was not traced.
* A three-stage synchroniser would pass the testbench, because the window allows the new bit from c4 on. The ECO builds two stages, which sign-off's ``crossings`` check passed as a synchroniser; no check of ours counts the stages.
* The repair stage found no setup or hold miss on the ECO layout, so its buffer-only repair and the guard against resized cells have not run on a real miss.
* The first ``R`` to ``D`` budget of 25 ps came from an estimate and was missed (run 14); the budget now rests on the kit's Liberty figure for the gate.
