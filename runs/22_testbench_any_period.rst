Run 22: the testbench at any clk period, on release 1.3
=======================================================

Release 1.3's testbench, run by sign-off at 0.833 ns on release 1.3's RTL, failed two of its twelve runs, both on its own assumptions of a 1 ns clock.
``commands`` waited 1,100 cycles for at least 1 us without lookups, 916 ns at 0.833 ns ("only 1129 cycles without lookups before the first key").
``core_reset`` pushed a fixed 10 ``pclk`` cycles after a core reset and expected ``apb_slverr``, which assumed that the clear, 256 ``clk`` cycles, still ran then ("push of id 57 accepted, expected apb_slverr", then record mismatches).
The same run predicted the ``clk`` edge at which a ``TYPE_DISABLE`` write completes as twice the ratio of the periods, which is wrong at 0.8 ns and depends on the phase at 0.833 ns.

Commits ``bbfbfd1`` to ``cf8eeed`` correct the testbench, each for one assumption, and ``fbec34c`` makes the bursting throttle of the rate bad input follow the period.
The RTL is release 1.3's (``f6d1698``).

What changed
------------

* ``after_idle`` waits 1,100 ns counted in cycles of the simulated clock, checks the quiet time in ps, counts the ``clk`` edges up to the write's completion from the simulated clocks, and moves a write that would complete exactly on a ``clk`` edge to the next ``pclk`` edge.
* ``core_reset`` makes a push and a ``TYPE_DISABLE`` write between two ``STATUS`` reads at once after the reset, about 130 and 150 ns into the clear, so inside it at 0.8 ns too.
  With ``STATUS[8]`` set in both reads both must end in ``apb_slverr``, and the run fails unless at least one of each did; once ``STATUS`` shows the clear over, the same pair must be accepted and the push's record is checked.
  The reset lasts 240 ns, so that the accesses made while it is seen end inside it.
* The latency is taken from the first decision of each run and every later decision is held to it; a latency under four or over six cycles fails, and every run prints ``FIGURE latency_cycles``.
  Every place that assumed four cycles follows the measured latency.
  Sign-off's goals hold the least and the most over the runs at four, since the testbench alone would pass a uniform delay of five or six.
* The searches for an insertion with a set number of moves try up to three regions, because the random sequence that picks a region depends on the period.
* ``make sim-rates`` takes its rates from the period, and ``make sim-periods`` runs every run and the workload at 595 keys per microsecond at 0.8, 0.833, 1.0 and 1.25 ns.
* What was searched and kept (clock-stated waits, the type-disable window in clock edges, delays in ns that stand for ns) is listed in the message of ``8d81882``.

Runs
----

``make sim-periods`` on commit ``850c873``, every run ending BENCH PASS and printing ``latency_cycles 4``:

.. list-table::
   :header-rows: 1

   * - period (ns)
     - twelve runs
     - a key in every cycle: lookups per us, nothing pending / moves pending
     - 595 keys per us: offered / accepted, nothing pending; with moves pending; permille of cycles
   * - 0.8
     - pass
     - 1250 / 1136
     - 595 / 595; 593 / 593; 468
   * - 0.833
     - pass
     - 1200 / 1091
     - 595 / 595; 597 / 597; 487
   * - 1.0
     - pass
     - 1000 / 908
     - 595 / 595; 595 / 595; 584
   * - 1.25
     - pass
     - 800 / 727
     - 594 / 594; 595 / 595; 729

The windows of the workload keep their lengths in cycles at every period, so at 0.8, 0.833 and 1.25 ns a window's rate can print 593 to 597 for 595.
Release 1.3's testbench failed ``commands`` and ``core_reset`` at 0.8 and 0.833 ns and passed every run at 1.0 and 1.25 ns.
At 1.0 ns every log but ``core_reset``'s is the same as before apart from the new ``latency_cycles`` line, and ``make sim-rates`` prints the same figures at 1, 7, 595, 875, 876, 999 and 1000 keys per microsecond.

The bad inputs, at 1.0 and at 0.833 ns (``make sim-rate-faults``, ``make sim-enable-fault``, ``make sim-faults-1g2``)::

    throttle every: PASS the run failed: keys offered in 1000 of 1000 cycles with nothing pending, 1000 Mkeys/s; the rate gives 595 to 595
    throttle burst: PASS the run failed: keys offered in 3 of the first 3 cycles with nothing pending; evenly spread keys give 1 to 2
    throttle every: PASS the run failed: keys offered in 1000 of 1000 cycles with nothing pending, 1200 Mkeys/s; the rate gives 495 to 496
    throttle burst: PASS the run failed: keys offered in 2 of the first 2 cycles with nothing pending; evenly spread keys give 0 to 1
    idle chip enables: PASS the held enables failed the assertion: Assertion failed in tb_lehigh_ttd.dut.u_lookup.a_idle_chip_enables

Before ``fbec34c`` the bursting throttle failed at 0.833 ns on its mean rate, not on its unevenness, because it offered 595 keys in each 1000 cycles.
The new checks were each seen to fail: the accesses in the clear made 40 ``pclk`` cycles later, RTL copies that accept a push or a ``TYPE_DISABLE`` write while blocked, a decision register made transparent (three cycles), three more register stages (no decision within six cycles), one more stage after 3,000 lookups, and a ``dec_valid`` pulse before any key; one more stage throughout passes and prints ``latency_cycles 5``.
Those copies were local and are not committed.

Sign-off at 1.0 GHz on release 1.3's routed build
-------------------------------------------------

A clone of commit ``c35212a`` inside the project folder, with run 20's synthesis and layout in its build folder, ran ``signoff run signoff/lehigh_ttd.toml -j 8 --only lock,design,bench,gatesim,coverage,mutants,placement,power,goals`` in 5.7 minutes::

    PASS  bench        16 of 16 items passed, 98 s
    PASS  placement    4 of 4 items passed, 99 s
    PASS  coverage     3 of 3 items passed, 115 s
    PASS  gatesim      24 of 24 items passed, 242 s
    PASS  mutants      2 of 2 items passed, 291 s
            note: survivor 20 (all): rtl/ttd_engine.sv:397: u_control.u_engine.reset stuck at 0 ...
            note: survivor 95 (control): rtl/ttd_engine.sv:288: u_control.u_engine.slot_hit[0] stuck at 0 ...
    PASS  power        4 of 4 items passed, 340 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PARTIAL lehigh_ttd (not signed off): 9 passed; not run: size, equiv, ...

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 20)
     - corrected testbench (run 22)
   * - lookups per us, nothing pending / moves pending
     - 1000 / 908
     - 1000 / 908
   * - keys per us at the line rate, offered / accepted
     - 595 / 595
     - 595 / 595
   * - latency, least and most over the runs
     - not measured (checked as four)
     - 4 / 4
   * - coverage, lines / branches
     - 99.8% / 99.5%
     - 99.8% / 99.5%
   * - mutants, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20, the same survivors
   * - power at SS, 595 keys per us (estimate)
     - 37.136 mW
     - 37.136 mW
   * - SRAMs, clock, sequential, combinational, leakage (estimates)
     - 31.49, 1.59, 2.55, 1.51, 2.51 mW
     - 31.49, 1.59, 2.55, 1.51, 2.51 mW
   * - workload length
     - 34,845.5 ns
     - 34,845.5 ns

The workload run's stimulus did not change, so its activity and power are release 1.3's to the last digit.
Release 1.3's figures at 1.0 ns stand.

What failed or went unchecked
-----------------------------

* A decision path delayed by the same number of cycles throughout passes the testbench; sign-off's latency goals catch it in a whole run, and CI, which runs no goals, does not.
* In ``core_reset`` the case in which ``STATUS`` changes between the two reads around the push and the ``TYPE_DISABLE`` write did not occur at any of the four periods, and the exemption for the decision fields one edge after a core reset was not needed by this RTL.
* The make targets put the kit's cell model, which sets ``timescale 1ns/10ps``, ahead of the testbench files; Verilator ran 834 ps at 0.833 ns, but another simulator could round the testbench's delays to 10 ps.
* The four-state runs and the gate-level simulation ran at 1.0 ns only.
* The two surviving mutants are those of every release since 1.0; no new test was written for them.
* Every power figure rests on the abstract, typical-only ``fakeram`` view and is an estimate.
