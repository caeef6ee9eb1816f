Run 23: release 1.3's layout clocked at 1.2 GHz, power and IR
==============================================================

The 1.2 GHz trial (run 21) was not routed to the end, and the flow gives no workload power of its own, so run 23 takes sign-off's power at 1.2 GHz from the nearest routed design there is: release 1.3's layout, run 20's build, timed and simulated under the grade's configuration.
The workload runs with ``clk`` at 0.833 ns, so the activity is the grade's; the netlist and parasitics are release 1.3's, which release 1.4's repairs will add to (31.1 um2 of cells at global route in run 21, about 1%).

A clone of commit ``c35212a`` inside the project folder, with run 20's synthesis and layout in its build folder, ran:

* ``signoff run signoff/lehigh_ttd_1g2.toml -j 8 --only power --out build/signoff/run23_595`` (4.7 minutes), the workload at 595 keys per microsecond;
* ``signoff run signoff/lehigh_ttd_1g2.toml -j 8 --only power,ir -D key_mpps=1200 --out build/signoff/run23_1200`` (10.3 minutes), a key in all but one cycle in 2,500, and ``scripts/sram_power_floor.py`` on that run.

::

    PASS  power        4 of 4 items passed, 279 s
    figures: power_mw=37.645
    PASS  power        4 of 4 items passed, 289 s
    PASS  ir           2 of 2 items passed, 615 s
    figures: power_mw=68.354
    sram_power_floor: PASS all 18 SRAMs at or above their specified power, least margin +1.27 mW at u_tier1.g_table[0].g_slot[1] 3.27 mW against 2.00 mW

Sign-off's power at SS, every figure an estimate on the abstract SRAM view:

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - 1.0 GHz, 595 keys per us (run 22)
     - 1.2 GHz, 595 keys per us
     - 1.2 GHz, 1200 keys per us
   * - power
     - 37.14
     - 37.65
     - 68.35
   * - SRAMs
     - 31.49
     - 31.59
     - 59.17
   * - clock tree
     - 1.59
     - 1.73
     - 2.57
   * - sequential cells
     - 2.55
     - 2.65
     - 4.42
   * - combinational cells
     - 1.51
     - 1.68
     - 2.19
   * - leakage (in the lines above)
     - 2.51
     - 2.51
     - 2.50

At 595 keys per microsecond the block takes 37.65 mW at 1.2 GHz, 0.51 mW more than at 1.0 GHz and 4.45 mW under the 42.1 mW goal.
The plan had expected about 0.8 mW more, with the clock tree and the flops' clock pins 20% higher; the clock tree rose 8.4% only, which we read as most of its power lying behind the register clock gates, which open per operation at a rate that does not change with the clock.
The SRAMs take the same energy per second, as planned.

Static IR drop with a key in all but one cycle in 2,500 at 1.2 GHz, where every SRAM takes 3.27 mW or more, above its specified 2.0 mW (256x128) or 1.2 mW (256x64): VDD 1.25% (7.86 mV), VSS 1.30% (8.20 mV), against 2% and the review's estimate of about 1.3%.
Release 1.3 at 1.0 GHz with a key in every cycle had 1.04% and 1.08% (run 20).

What failed or went unchecked
-----------------------------

* The figures are release 1.3's layout at 1.2 GHz, not the trial's or release 1.4's; the grade's own layout must be judged again.
* The activity comes from a zero-delay simulation, so glitch power is left out.
* Every figure rests on the abstract, typical-only ``fakeram`` view and is an estimate.
