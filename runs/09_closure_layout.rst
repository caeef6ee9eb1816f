Run 09: supply stacks, SRAM clock lead and balanced chains
===========================================================

Run 09 was ``make signoff`` on commit ``f8ca255`` in a separate checkout with an empty build folder, on 8 threads.
It took 30 minutes, of which the layout from the RTL to the GDS took 3.
It carries four changes against run 08: the fixed outline, three via-stack columns on the 256x64 SRAMs, a new rule for the SRAM clock lead, and scan chains that change clock through lockup latches.

The whole run ended FAIL with 26 checks passing::

    OPEN  power        0 of 1 items passed, 749 s
            error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero
    OPEN  ir           0 of 1 items passed, 749 s
    FAIL  record       15 of 16 items passed, 0 s
            fail measured: 1 recorded figures were not measured: power_mw
    SIGNOFF FAIL lehigh_ttd (not signed off): 26 passed; failed: record; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults

The locked limits now add 0 mW to each SRAM, and the command refuses that value, so neither power nor ir can run.
Both stand in ``signoff/pending`` with a reason that starts with ``tool:``, and the project's own check ``make ir-drop`` stands in for them.
The record check failed only because ``runs/signoff.csv`` of run 08 holds a power figure that no check can now measure; the next recorded run drops it.

Supply stacks
-------------

Each stack on a 256x64 SRAM is copied two reservation periods (0.384 um) to either side under the same M9 strap, so the copies stand on free M7 tracks as the original does.
The grid stage counted per SRAM:

.. list-table::
   :header-rows: 1

   * - SRAM
     - VDD stacks, run 08
     - VDD stacks, run 09
     - VSS stacks, run 09
   * - 256x128 (14)
     - 62 to 93
     - 62 to 93
     - 94 to 141
   * - 256x64 (4)
     - 30 to 45
     - 90 to 135
     - 138 to 207

SRAM clock lead
---------------

The first layout with the new grid failed the global-route stage with 89.7 ps of skew at SS over flops and SRAM clock pins, against 80 ps.
The register tree had 24.5 ps of skew at FF, so the leads of the 18 SRAMs over each of their launching flops spanned 38 ps, and the tree stage had placed them 3.6 to 41.7 ps.
Each ps of lead at FF adds about 1.7 ps of skew at SS, so the lead must be the least that holds, not the middle of the window.

The tree stage now adds delay buffers until the least lead clears 2 ps, then tries the last buffer in six strengths and keeps the least lead above that floor.
The register tree is bounded at 20 ps (it was 40), which left 14.2 ps of skew at SS after the tree.
The second layout then read 80.2 ps at global route, and 68.7 ps once routed and extracted, while run 08 had read 77.0 and 57.8.
Global-route estimates overstate the skew by 11 to 19 ps, so that stage now reports the clock figures and the routed stages judge them.

.. list-table::
   :header-rows: 1

   * - figure
     - run 08
     - run 09
   * - SRAM lead over each launching flop, FF (flow report)
     - 7.9 to 29.0 ps
     - 10.6 to 34.4 ps
   * - skew over flops and SRAM pins, SS / FF
     - 57.8 / 31.9 ps
     - 73.2 / 38.9 ps
   * - insertion delay, SS
     - 260.1 ps
     - 278.7 ps
   * - worst setup, sign-off (func SS)
     - +107.6 ps
     - +93.1 ps
   * - worst hold, sign-off (func FF)
     - +7.8 ps
     - +8.3 ps
   * - hold buffers
     - 6.0% of cell area
     - 5.6%
   * - cells, cell area
     - 19,433, 3,309 um2
     - 19,377, 3,324 um2
   * - utilisation, sign-off
     - 53.4%
     - 53.5%

Scan chains
-----------

Each clock fills whole chains, and the 143 ``clk`` flops left over run through the middle of the easternmost ``pclk`` chain, between two ``DLLx1`` lockup latches, each clocked by the flop before it and open while that clock is low.
All eight chains hold 663 or 664 flops (0.1% from the mean), where run 08 had two ``pclk`` chains 10.7% short.
In shift the tester drives both clocks in phase from one source, so the shift constraints time the lockup paths with no exception; the worst of them has 24.7 ps of hold at FF.
Sign-off's crossings, structure (two listed latches), slack and equivalence checks pass, and the scan shift simulation shifts every chain with both clocks in phase and with either clock 2.5 ns late.

Own checks
----------

All nine own checks of this run passed::

    scan_shift: PASS 8 of 8 chains, 5305 flops shifted, longest 664
    clock_tree SS: PASS clk skew 73.2 ps insertion 278.7 ps, pclk skew 5.0 ps insertion 136.1 ps
    hold_buffers: PASS 5.57% of cell area (185.31 of 3324.17 um2), limit 10.0%
    m7_reservation: PASS 0 shapes on 1652 reserved tracks of 4956
    macro_table: PASS 18 SRAMs, worst setup 247.8 ps, worst hold 12.4 ps; 112 SRAM pin slacks agree with sign-off's within 5 ps

The hand-off LEF passed its reserved-track check, and the timing models written from this run were committed to ``views/``.
The IR check did not exist yet in this run, and the testbench did not yet check SRAM write addresses, so mutants 0 and 28 still survived here.
