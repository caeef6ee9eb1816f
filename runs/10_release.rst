Run 10: clean rebuild, sign-off, hand-off views and the release run
====================================================================

Run 10 was a fresh clone of commit ``d34ed6c`` with an empty build folder, on 8 threads, in three steps:
``make signoff SIGNOFF_FLAGS=--record`` (48 minutes: layout, extraction, hand-off views, the whole sign-off run and the own checks),
``make handoff`` (71 seconds), and ``signoff run signoff/lehigh_ttd.toml --release`` (20 minutes).
The layout came out identical to run 09's, figure for figure, and every hand-off view equals the one committed from run 09.

Sign-off
--------

The whole run ended OPEN with 27 checks passing::

    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  slack        36 of 36 items passed, 432 s
    OPEN  power        0 of 1 items passed, 680 s
            error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero
    OPEN  ir           0 of 1 items passed, 680 s
    PASS  mutants      2 of 2 items passed, 1074 s
    PASS  drc          3 of 3 items passed, 1187 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF OPEN lehigh_ttd (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, levels, faults, record

The command refuses the locked SRAM power of 0 mW, so its power and IR checks cannot run.
They stand in ``signoff/pending`` with reasons that start with ``tool:``, and the project's own ``make ir-drop`` stands in for them.
Later finding: the cause lay in the limits, which gave ``macro_mw`` = 0 where the command takes a figure on top of the SRAM Liberty's power or none; the corrected limits leave it out (commit ``55790b2``), and both checks run from then on.
That check reproduced sign-off's power and drop on the layout of run 08 (91.12 against 91.30 mW, 13.57 against 13.58 mV, every pin within 0.1 mV) before it was used here.

The release run, in which nothing may be open, ended FAIL on the same two checks and passed the other 28, the record check among them::

    ERROR power        0 of 1 items passed, 579 s
            error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero
    ERROR ir           0 of 1 items passed, 579 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL lehigh_ttd (not signed off): 28 passed; failed: power, ir; not applicable: frozen, antenna, levels, faults

The figures of ``runs/signoff.csv`` were recorded by this run's ``make signoff``; the power figure of run 08 is no longer among them, since no check measures it now.

Own checks
----------

All ten own checks passed::

    scan_shift: PASS 8 of 8 chains, 5305 flops shifted, longest 664
    reset_x: PASS build/flow/final.v, 80 ns reset, no unknown control output in 596 clk and 57 pclk samples
    clock_tree SS: PASS clk skew 73.2 ps insertion 278.7 ps, pclk skew 5.0 ps insertion 136.1 ps
    clock_tree FF: PASS clk skew 38.9 ps insertion 164.0 ps, pclk skew 7.9 ps insertion 79.7 ps
    hold_buffers: PASS 5.57% of cell area (185.31 of 3324.17 um2), limit 10.0%
    slvt_share: PASS 0.03% of 19377 cells are SLVT, limit 32.0%
    m7_reservation: PASS 0 shapes on 1652 reserved tracks of 4956
    macro_table: PASS 18 SRAMs, worst setup 247.8 ps, worst hold 12.4 ps; 112 SRAM pin slacks agree with sign-off's within 5 ps
    ir_drop: PASS 1.045 % (6.58 mV) on VSS at u_lookup.u_tier2.g_table[0].g_slot[1].r_word[18]$_DFF_P_ (67.6890, 71.8200), limit 2.0 % of 0.63 V; power at SS 58.56 mW, SRAMs 50.77 mW
    lef_reservation: PASS 0 faults in lehigh_ttd.lef; 1652 reserved tracks of 4956 on M7, 1652 obstructions and 0 pin shapes there

``make handoff`` ran the two checks of the views on their bad inputs, and both failed there as they must.
``make own-checks-faults`` on this run's build then saw every own check fail on its bad input but one: the clock-tree bad input stopped in extraction, which refuses the open nets of the delay stages it inserts into a routed database, so the target reported the fault as missed.
The bad input now drops the copy's signal wires so that the check estimates from placement, and on this build the check then failed on it with 828.5 ps of skew at SS (commit ``f73d31a``, after the release commit)::

    fault seen: clock_tree failed on its bad input
    fault seen: ir_drop failed on its bad input
    fault seen: utilisation failed on crowded_core.def

Static IR drop and power
------------------------

The drop and power below are the own check's, fed over all M9 straps at SS on the testbench's workload.
The first column is the layout of run 08 with the corrected SRAM power, the second run 10 with three stack columns on the 256x64 SRAMs.

.. list-table::
   :header-rows: 1

   * - figure
     - run 08 layout
     - run 10
   * - power at SS (estimate)
     - 58.32 mW
     - 58.56 mW
   * - SRAMs (estimate)
     - 50.77 mW
     - 50.77 mW
   * - VDD, 256x64 SRAMs (estimate)
     - 6.65 to 9.52 mV
     - 3.08 to 4.78 mV
   * - VDD, 256x128 SRAMs (estimate)
     - 3.22 to 4.61 mV
     - 3.22 to 4.61 mV
   * - VDD, worst cell
     - 10.89 mV (1.73%), SRAM clock buffer
     - 5.98 mV (0.95%), SRAM clock buffer
   * - VSS, worst cell
     - 9.18 mV (1.46%), SRAM clock buffer
     - 6.58 mV (1.05%), tier-2 ``R`` flop
   * - SRAM clock lead at FF
     - 7.9 to 29.0 ps
     - 10.6 to 34.4 ps

With the old figures of 2.0 and 1.2 mW on top of each SRAM, sign-off had read 2.155% on VDD at a 256x64 SRAM in run 08.
The worst drops now sit in the standard cells of the macro channels, whose rails reach M9 through the straps in their middle only; the plan names them as the next part of the grid to strengthen.

Function
--------

The testbench now checks every SRAM write of a valid slot word against the specification's hash, and a clear run fills and clears every tier-2 bucket.
Mutants 0 and 28 (hash constants) and 109 (a clear-bucket bit) are caught, and 29 of 30 and 19 of 20 mutants of the default draw are killed.
Two survive, and we found no test that can reach them:

* Mutant 20 removes the reset of the engine's clear cursor. The cursor is read only in the write state, which is entered only on the edge that loads it, so its reset value is never seen.
* Mutant 95 sticks one slot's hit low in the engine's hit-slot priority. It matters only when two slots of one table-0 bucket hold the probed key, and the engine never writes a key that is present in its tier, while a moving entry's two copies lie in different tables.

Timing models against sign-off
------------------------------

Each model was compared port group by port group with sign-off's endpoint slacks at its mode and corner (``build/handoff/logs/compare_timing_model.log``).
The models hold no OCV derate, so almost every arc is optimistic, in ps:

.. list-table::
   :header-rows: 1

   * - ports, arc
     - model SS
     - sign-off SS
     - model FF
     - sign-off FF
   * - key inputs, setup
     - 151.3
     - 168.6
     - 62.5
     - 73.2
   * - key inputs, hold
     - 179.4
     - 214.5
     - 117.3
     - 131.5
   * - APB inputs, setup
     - 679.1
     - 686.8
     - 319.7
     - 324.1
   * - APB inputs, hold
     - 85.9
     - 86.2
     - 52.3
     - 51.9
   * - decision outputs, clock to output (max)
     - 536.7
     - 559.1
     - 299.3
     - 309.5
   * - ``key_ready``, clock to output (max)
     - 526.5
     - 548.3
     - 289.9
     - 299.7
   * - core chain inputs in shift, hold
     - 175.2
     - 211.0
     - 114.2
     - 129.7
   * - ``clk`` latency (max)
     - 268.3
     - 280.3
     - 161.3
     - 165.5

A 5% derate at the chip covers the clock-to-output arcs but leaves the input hold arcs up to 27 ps short at SS, so the integration notes ask the chip for that margin or for flat timing with the block's netlist and SPEF.
Which pin sets the models' minimum clock latency (182.3 ps at SS, below every register) was not traced.

Not checked
-----------

The abstract's pins lie inside its whole-layer M4 and M5 obstructions, and it was not tried with a chip router.
The flattened SDCs source the sign-off command's helper for port budgets, so they are of use only where that helper is installed.
No dynamic drop or current density was analysed.
