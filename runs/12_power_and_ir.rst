Run 12: sign-off's power and IR checks on the layout of run 10
==============================================================

The corrected limits leave ``macro_mw`` out for both SRAM types, so sign-off counts each SRAM at its Liberty view alone.
Run 12 ran ``signoff run signoff/lehigh_ttd.toml -j 8 --only power,ir`` with its own output folder on a checkout of commit ``f8f754e`` with the corrected limits, over a copy of run 10's synthesis and layout folders.
It took 15 minutes, 7 of them in the power check::

    PASS  power        4 of 4 items passed, 436 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram_256x128, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  ir           2 of 2 items passed, 867 s
            note: static, with ideal supplies: VDD over its 45 pin shapes on M9; VSS over its 46 pin shapes on M9
    figures: power_mw=58.752

The figures of sign-off's reports beside the project's own IR check of run 10 on the same layout (all estimates, since the SRAM power is the kit's abstract view):

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off, run 12
     - own check, run 10
   * - power at SS, workload run
     - 58.75 mW
     - 58.56 mW
   * - of it in the 18 SRAMs
     - 50.93 mW
     - 50.77 mW
   * - worst VSS drop
     - 6.60 mV (1.048%), ``u_lookup.u_tier2.g_table[0].g_slot[1].r_word[18]``
     - 6.58 mV (1.045%), the same flop
   * - worst VDD drop
     - 5.98 mV (0.949%), ``clkbuf_leaf_6_macro_clock_root``
     - 5.98 mV (0.95%), the same buffer
   * - SRAMs, VDD
     - 3.09 to 4.78 mV
     - 3.08 to 4.78 mV

Each SRAM counts 2.69 mW of internal power at 1 GHz, 0.13 mW of leakage and up to 0.05 mW on its output nets, 2.82 to 2.87 mW in all; the 14 macros of 256x128 come to 39.63 mW and the 4 of 256x64 to 11.30 mW.
Sign-off writes the voltage at every instance's supply pin, the SRAMs' included, so the own check (``make ir-drop``) told the team nothing more and was retired with its bad input.
The two ``tool:`` rows for ``power`` and ``ir`` left ``signoff/pending``, since their cause was the limits file.
