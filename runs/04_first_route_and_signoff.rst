Runs 04 to 06: first route to GDS and sign-off without the function checks
==========================================================================

Run 04 took the placed design of run 03 through the clock tree, repair, global and detailed routing, the ECO stage and finishing to a GDS, in about three minutes on 8 threads.
The SRAM clock pins were taken off ``clk`` before the tree and given a tree of their own, delayed against the register tree until they led their launching flops at FF.

.. list-table::
   :header-rows: 1

   * - figure
     - clock tree
     - global route
     - routed
   * - setup WNS at SS
     - +41.2 ps
     - +113.3 ps
     - +109.5 ps
   * - hold WNS at FF
     - +8.0 ps
     - +6.0 ps
     - +4.6 ps
   * - ``clk`` skew with SRAM pins, SS
     - 48.3 ps
     - 64.3 ps
     - 63.8 ps
   * - ``clk`` insertion delay, SS
     - 272.7 ps
     - 290.7 ps
     - 261.1 ps
   * - SRAM clock lead over launching flops, FF
     - -2.3 to 25.7 ps
     - 5.8 to 30.8 ps
     - 10.4 to 29.0 ps
   * - overflow, router markers
     - 
     - 0
     - 0
   * - hold cells (share of cell area)
     - 2,105 (3.9%)
     - 2,325 (4.2%)
     - 2,325 (4.2%)

The worst setup path after routing runs inside the engine, from a path-store bucket to the victim choice (+109.5 ps).
The worst hold path at FF is a scan shift path into the engine result word (+4.6 ps).
With tier 3 flush against the band, the router had left 3 M4 spacing markers at the band's lowest read-data pins, so tier 3 now stands 2.16 um below the band.
Clock figures that include the SRAM pins rest on the typical-only ``fakeram`` view with zero internal clock delay, and are estimates.

Run 05 ran the sign-off command on that layout with the logic, timing, layout and decks groups (22 minutes on 8 cores).
Thirteen checks passed, among them slack in both modes at SS, TT and FF, clocks, routing, DRC and LVS::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    figures: ... setup_slack_ns=0.12922 hold_slack_ns=0.004001 ...

The rest failed for two causes.

* The clock stage named the SRAM tree's root buffer and its output net both ``macro_clock_root``.
  Sign-off reads the netlist with Yosys, which refuses a cell with a wire's name, so equiv, rtl, structure, crossings, power and ir could not run, and parasitics missed that net::

      ERROR: Cannot add cell `\macro_clock_root' because a signal with the same name was already created

  The buffer is now ``macro_clock_buffer``.
* ``electrical`` found 59 ports that meet logic with no buffer between, most of them APB ports::

      fail port_buffers: 59 ports meet logic with no buffer or pad between: apb_addr[0], ...

  Detailed placement now puts a buffer on every input and output before repair.

Run 06 rebuilt the layout from detailed placement with both fixes (1 minute 41 seconds to GDS) and ran the failed checks again with slack and clocks.
All passed: size, structure, equiv, rtl, electrical, parasitics, slack, crossings and clocks::

    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 39 of 18230 compare points rest on 20000 random cycles
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    figures: synth_cells=13209 period_ns=1 setup_slack_ns=0.10758 hold_slack_ns=0.007846

The port buffers cost 12 ps of setup (+129.2 to +107.6 ps at SS) and raised the hold cells to 6.0% of cell area.
Power, IR drop and the function checks had not run yet, because the testbench was not complete.
