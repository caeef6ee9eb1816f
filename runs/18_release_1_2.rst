Run 18: release 1.2 from a fresh clone
======================================

Run 18 was a fresh clone of commit ``225df6b`` with an empty build folder, on 8 threads.
``make signoff SIGNOFF_FLAGS=--record`` (30.7 minutes) built the layout from RTL, ran the extraction, wrote the hand-off views, and ran the whole sign-off run, the own checks with their bad inputs, the checks of the views and the power summary.
The figures that it recorded were committed as ``e570134``, and the release run of the sign-off command followed on a clone of that commit, reading the same build.

The layout came out identical to run 17's (the final DEF byte for byte), and the views identical to those committed in ``views/`` from run 17, so sign-off's ``rebuilt`` check passed.
The clone of the first run sat outside the project's folder, where sign-off finds no locked limits, so its ``lock`` check was not applicable; the release run's clone sat in the project's folder and compared them.

Sign-off
--------

::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  equiv        6 of 6 items passed, 186 s
    PASS  electrical   13 of 13 items passed, 443 s
    PASS  slack        36 of 36 items passed, 444 s
    PASS  bench        16 of 16 items passed, 481 s
    PASS  crossings    8 of 8 items passed, 590 s
    PASS  coverage     3 of 3 items passed, 641 s
    PASS  power        4 of 4 items passed, 855 s
    PASS  mutants      2 of 2 items passed, 1050 s
    PASS  drc          3 of 3 items passed, 1055 s
    PASS  ir           2 of 2 items passed, 1076 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=3308.4 wire_length_um=3.1935e+05 power_mw=57.91 period_ns=1 setup_slack_ns=0.051679 hold_slack_ns=0.008133 ...
    SIGNOFF PASS lehigh_ttd: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The own checks::

    scan_shift: PASS 8 of 8 chains, 5317 flops shifted, longest 669
    reset_x: PASS build/flow/final.v, 80 ns reset, no unknown control output in 596 clk and 57 pclk samples, 219 decisions around an insertion, 28 hits
    reset_x: PASS RTL, 80 ns reset, no unknown control output in 596 clk and 57 pclk samples, 219 decisions around an insertion, 28 hits
    clock_tree SS: PASS clk skew 74.3 ps insertion 286.3 ps, pclk skew 4.5 ps insertion 148.7 ps (...)
    clock_tree FF: PASS clk skew 38.3 ps insertion 169.6 ps, pclk skew 6.3 ps insertion 87.2 ps (...)
    hold_buffers: PASS 5.21% of cell area (172.53 of 3308.38 um2), limit 10.0%; 2727 cells named hold, 202 other HB delay cells
    slvt_share: PASS 0.04% of 19209 cells are SLVT, limit 32.0% (LVT 9028, RVT 10174, SLVT 7)
    m7_reservation: PASS 0 shapes on 1652 reserved tracks of 4956; M7 shapes checked: 4277 wire, 8366 via, 0 pin, 50154 supply; 21039 routed signal nets
    macro_table: PASS 18 SRAMs, worst setup 265.9 ps (tier 1, table 1, slot 4, func SS), worst hold 16.9 ps (tier 2, table 1, slot 1, func FF), ...
    tier_slack: PASS worst tier 87.2 ps at SS, type select 490.8 ps
    check_floorplan: PASS 32 targets on the finished layout
    own checks: PASS, all 11
    own check faults: PASS, every check failed on its bad input

and the checks of the views, each of which also failed on its bad input::

    lef_reservation: PASS 0 faults in lehigh_ttd.lef; 1652 reserved tracks of 4956 on M7, 1652 obstructions and 0 pin shapes there; ...
    pin_access: PASS lehigh_ttd.lef in a chip trial, 253 block pins and 64 bus bits on M2-M7: overflow 0, 0 routing violations, 0 markers, 0 open nets, 0 open terminals, 64 bits over reserved M7 tracks; 65 s
    compare_timing_model: PASS 6 models, 156 rows, no arc kinder than sign-off by more than 2.0 ps
    handoff_sdc_check: PASS 24 figures within 1 ps of sign-off, largest -0.83 ps (func SS setup from input ports)

The floorplan check on the finished layout includes the new target that no scan input hangs on a net that drives an output port; its bad input, a placed copy with one scan input moved back onto ``key_ready``'s net, failed::

    FAIL scan_port_nets: 1 scan inputs on nets that drive output ports; {u_control.u_engine.g_path\[3\].word_q\[42\]$_DFF_P_ on _05260_ to key_ready}

Release run
-----------

The release run, in which nothing may be open, ran on a clone of commit ``e570134`` in the project's folder, reading run 18's build, and ended PASS in 16.5 minutes (``signoff run signoff/lehigh_ttd.toml -j 8 --release``, its own output folder)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  slack        36 of 36 items passed, 292 s
    PASS  power        4 of 4 items passed, 554 s
    PASS  ir           2 of 2 items passed, 878 s
    PASS  mutants      2 of 2 items passed, 945 s
    PASS  drc          3 of 3 items passed, 984 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS lehigh_ttd: 30 passed; not applicable: frozen, antenna, levels, faults

Power
-----

Sign-off's power and IR checks ran the workload at 595 keys per microsecond (the ``[power]`` table).
The full-rate figure is one more sign-off power run on the same layout and extraction, ``make power-full-rate``, which runs ``signoff run --only power -D key_mpps=1000`` into its own folder; at 1000 keys per microsecond the bench offers a key in every cycle, as without the plusarg.
It ran on run 17's build, which is identical to this run's.
``make power-summary`` read each run's report and activity::

    595 keys per microsecond (sign-off)          a key in every cycle (make power-full-rate)
    power_mw                      57.91 mW       power_mw                      58.92 mW
    macro_power_mw                51.83 mW       macro_power_mw                50.93 mW
    clock_power_mw                 1.76 mW       clock_power_mw                 2.27 mW
    sequential_power_mw            2.68 mW       sequential_power_mw            3.68 mW
    combinational_power_mw         1.63 mW       combinational_power_mw         2.04 mW
    leakage_power_mw               2.51 mW       leakage_power_mw               2.51 mW
    chip enables high in 59.4 to 60.3%, mean 59.6%   chip enables high in 97.1 to 98.0%, mean 97.3%
    logic, all but the macros      6.08 mW       logic, all but the macros      8.00 mW
    macros clocked only while enabled 32.22 mW
    block with the SRAM clocks gated  38.29 mW, with 10% 42.12 mW

Tier 1's macros are enabled in 59.5 to 59.6% of the cycles, tier 2's in 60.2 to 60.3% and tier 3's in 59.4 to 59.5%, against the 58.4% of the run's cycles that carry a key (``key_offered_permille`` 584); the rest is taken to be the engine's reads and writes, which was not traced.
Release 1.3's goal follows from the figures at 595: 42.1 mW at SS (``doc/plan.rst``, Release 1.3's power goal).
All power and IR figures rest on the abstract SRAM view and are estimates.

Release 1.1 against release 1.2
-------------------------------

Sign-off figures unless the row says otherwise; the clock figures are the own clock-tree check's, the ``R`` to ``D`` figures ``make tier-slack``'s.
Figures that involve the SRAMs rest on the abstract, typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 15)
     - release 1.2 (run 18)
   * - setup slack, SS / FF (func)
     - +93.0 / +302.1 ps
     - +51.7 / +316.9 ps
   * - hold slack, SS / FF (func)
     - +21.1 / +8.3 ps
     - +19.6 / +8.1 ps
   * - ``R`` to ``D`` slack at SS, tier 1 / 2 / 3
     - +121.2 / +153.8 / +183.8 ps
     - +87.2 / +174.0 / +148.4 ps
   * - clk skew over flops and SRAM pins, SS / FF
     - 75.0 / 40.0 ps
     - 74.3 / 38.3 ps
   * - clk insertion delay, SS
     - 280.6 ps
     - 286.3 ps
   * - cells (placed, without taps and fillers), cell area
     - 19,446, 3,333.4 um2
     - 19,209, 3,308.4 um2
   * - utilisation
     - 53.49% (cells, taps and macros)
     - 53.4% (cells, taps and macros); 52.98% finished without taps and fillers
   * - wire length
     - 321,211 um
     - 319,350 um
   * - static IR drop, worst rail
     - 1.048% on VSS (a key in every cycle)
     - 1.022% on VDD, 1.014% on VSS (595)
   * - power at SS, a key in every cycle
     - 58.77 mW
     - 58.92 mW
   * - power at SS, 595 keys per microsecond
     - not run
     - 57.91 mW
   * - macro chip enables high
     - 92.1 to 93.0% (a key in every cycle, that release's workload)
     - 97.1 to 98.0% (a key in every cycle), 59.4 to 60.3% (595)

The worst setup path moved from the engine's victim choice at +93.0 ps to the same endpoint from ``u_lookup.m_bucket1[0]`` at +51.7 ps, with 51 ps of it clock: the launching flop sits behind the ``M`` clock gate, whose branch arrives at 300 ps, against 249 ps at the engine flop.
Tiers 1 and 3 lose 34.0 and 35.4 ps of ``R`` to ``D`` slack because the decision registers stand near their east-edge pins, 35 um east of where run 16's free pins had let them stand.
The full-rate enable share is 97% against run 15's 92%; the cause was not traced (the workload's commands are release 1.1's, and the two runs' activity was not compared cycle by cycle).

What failed or went unchecked
-----------------------------

* The record run's ``lock`` check was not applicable, because its clone stood outside the project's folder; the release run compared the locked limits.
* Hold at FF has +8.1 ps, on scan inputs fed straight from the neighbouring flop in the result queue (``g_word[3].word_q[12]`` to ``g_word[0].word_q[12]``/SI), the margin that the repair keeps; flat chip timing may read hold inside a block a few ps worse than the block alone.
* A three-stage synchroniser would pass the testbench, whose window allows the new bit from c4 on, and a zero-delay simulation cannot show a late capture; sign-off's ``crossings`` check passes the two stages that the RTL builds, and no check of ours counts them.
* Mutants 20 and 95 survive, as in releases 1.0 and 1.1: the reset value of the engine's clear cursor is never read before it is loaded, and two hits in one bucket at the engine's probe cannot occur (``runs/10_release.rst``).
* At 876 to 999 keys per microsecond with moves pending, fewer keys are accepted than offered (870 of 875 per microsecond at 876), as the arbitration rule allows; the run checks the refusals against that rule.
* At 1 key per microsecond the moving window is shorter than a microsecond and holds no key, so the acceptance check with moves pending is empty at that rate.
* The full-rate power run used run 17's build, not this clone's; the two builds are identical file for file in the final DEF and the views.
