Run 07: power and static IR drop
================================

Run 07 ran the sign-off power and IR checks on the routed design of run 06, with the testbench's workload run as the activity (34.9 us of simulated time).
Power at SS came to 91.3 mW, of which 83.7 mW is in the 18 SRAMs, and the static drop on VDD to 2.155%, over the 2% limit::

    PASS  power        4 of 4 items passed
    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 2.1551 % (at most 2), 13.6 mV at u_lookup.u_tier3.g_table[0].g_slot[1].u_sram.g_macro.u_ram (37.108, 50.688)

The four 256x64 SRAMs of tier 3 drop 9.5 to 13.6 mV and the fourteen 256x128 SRAMs 5.5 to 7.9 mV.
A 256x64 SRAM has half the height, so half the supply stripes and half the via stacks under each M9 strap, for a similar current.
The worst standard cell drops 10.9 mV.

The SRAM power is the larger part of the cause.
The check counts each SRAM at the access power of its Liberty view, from the workload's activity, and adds the locked figure of 2.0 or 1.2 mW on top.
That comes to about 4.6 mW for each SRAM, where the requirements give 2.0 and 1.2 mW.
The ``fakeram`` view is abstract, so both figures are estimates.

We tried three-column via stacks on the 256x64 SRAMs, split on M7 so that each column keeps to a free track.
The grid built cleanly, but the layout changed enough that the SRAM clock lead at FF left its window.
After the tree, the least lead over the mean launching flop was -0.6 ps with two delay buffers, and 42.1 ps over the earliest flop with three.
The delay step of one buffer, about 10 ps, is coarse against a 40 ps window that must hold a spread of about 30 ps of launching flops.
The grid change was not kept, and the item stays open.
The next step is a finer delay step for the SRAM clocks, then the wider stacks again.

.. list-table::
   :header-rows: 1

   * - figure
     - run 07
   * - power at SS
     - 91.3 mW (estimate)
   * - SRAM power
     - 83.7 mW (estimate)
   * - leakage
     - 2.5 mW
   * - static drop, VDD
     - 2.155%, 13.6 mV (estimate)
