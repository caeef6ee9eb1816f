Runs 02 and 03: first placement at SS
=====================================

Run 02 took the 5-slot netlist through floorplan, scan swap, power grid, global placement, scan stitching and detailed placement.
It ended at a worst setup slack of -209.5 ps and a total of -106.7 ns at SS, with ideal clocks.

Every failing path started at ``scan_en``::

    500.00  500.00 v input external delay
     13.38  513.38 v scan_en (in)
    ...
    108.03 1110.88 v load_slew5059/Y (BUFx2_ASAP7_75t_R)
      5.45 1116.34 v u_lookup.h_ce1[9]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
                     -209.46   slack (VIOLATED)

The flow's constraints leave ``scan_en`` free so that shift paths are timed and repaired, but they timed it against the 1 GHz core clock with 500 ps outside.
``scan_en`` is held at 0 in the functional mode and changes only in the shift mode, where the clock is 10 ns and the tester takes 5 ns.
We gave ``scan_en`` and ``test_mode`` that budget in the flow constraints (a 5 ns maximum delay).
The sign-off constraints of both modes were not changed.

Run 03, on the same netlist, reached a worst setup slack of +79.8 ps with no failing endpoint.
The worst functional paths were register to register.
Hold at FF before the clock tree is -11.5 ps at the SRAM chip enables, which the clock tree and hold repair will take.

.. list-table::
   :header-rows: 1

   * - figure
     - run 02
     - run 03
   * - setup WNS at SS
     - -209.5 ps
     - +79.8 ps
   * - setup TNS at SS
     - -106.7 ns
     - 0
   * - hold WNS at FF (ideal clocks)
     - -11.5 ps
     - -11.5 ps
   * - core
     - 312.9 x 155.5 um
     - 312.9 x 155.5 um
   * - utilisation after scan insertion
     - 52.0%
     - 52.0%
   * - cell area after placement
     - 2,832 um2
     - 3,026 um2

The floorplan check passed every item but the scan chain balance.
The 1,184 ``pclk`` flops fill two chains of 592 and the 4,121 ``clk`` flops six of 687, against a mean of 663.1.
The ``pclk`` chains are 10.7% short of the mean, and no split of eight single-clock chains comes within 10%.
The item stays open, and the next attempt is a pair of mixed chains with lockup latches.

The placed logic gathers in one block south of the band's west half, and few ``R`` flops sit in their channels.
Timing met at placement regardless, so the clock tree and routing will show whether placement regions are needed.
The early sign-off run on the placed DEF passed lock, placement taps, sdc, constrained and exceptions.
The placed netlist was proved equal to the RTL by the equivalence check.
