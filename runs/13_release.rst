Run 13: release 1.0 from a fresh clone
======================================

Run 13 was a fresh clone of commit ``ed6d940`` with an empty build folder, on 8 threads, in three steps:
``make signoff SIGNOFF_FLAGS=--record`` (48.8 minutes: layout, extraction, hand-off views, the whole sign-off run, the own checks and the checks of the views),
then, after the recorded figures were committed as ``b6120f0``, ``signoff run signoff/lehigh_ttd.toml --release`` (28.5 minutes) and ``make handoff`` (14.9 minutes) side by side.
The layout came out identical to run 10's, figure for figure: setup +93.1 ps, hold +8.3 ps, 19,377 cells of 3,324.2 um2, and the same clock trees.

What changed since run 10
-------------------------

* The locked limits leave the SRAMs' ``macro_mw`` out, so sign-off's power and IR checks run, and the two ``tool:`` rows left ``signoff/pending`` (run 12).
  The own IR check was retired, since sign-off's writes every supply pin's voltage.
* The abstract has pin notches and states the minimum rule width on its M4, M5 and M7 obstructions, and a chip-level routing trial checks it.
* The hand-off SDC is written as plain SDC by the timer, and a check times each mode with it alone.
* The timing models are held to the block's flat timing at every port, and their least ``clk`` tree arc is the earliest register.

Sign-off
--------

The whole run ended PASS with 29 checks passing::

    PASS  rebuilt      7 of 7 items passed, 4 s
    PASS  slack        36 of 36 items passed, 578 s
    PASS  power        4 of 4 items passed, 776 s
    PASS  ir           2 of 2 items passed, 1226 s
    PASS  mutants      2 of 2 items passed, 1476 s
    PASS  drc          3 of 3 items passed, 1591 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=3324.2 wire_length_um=3.2012e+05 power_mw=58.752 period_ns=1 setup_slack_ns=0.093052 hold_slack_ns=0.008285 ...
    SIGNOFF PASS lehigh_ttd: 29 passed; not applicable: frozen, antenna, levels, faults, record

Power at SS on the workload run was 58.75 mW, 50.93 mW of it in the 18 SRAMs and 2.51 mW of leakage, and the worst static drop 6.60 mV (1.05%) on VSS at ``u_lookup.u_tier2.g_table[0].g_slot[1].r_word[18]`` and 5.98 mV (0.95%) on VDD at ``clkbuf_leaf_6_macro_clock_root``, all estimates since the SRAM power is the kit's abstract view.
These equal run 12's figures on run 10's layout.

The release run, in which nothing may be open, ended PASS::

    PASS  rebuilt      7 of 7 items passed, 5 s
    PASS  power        4 of 4 items passed, 866 s
    PASS  ir           2 of 2 items passed, 1174 s
    PASS  drc          3 of 3 items passed, 1698 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lehigh_ttd: 30 passed; not applicable: frozen, antenna, levels, faults

Own checks and the checks of the views
--------------------------------------

All 9 own checks passed with run 10's figures (scan shift through 8 chains, four-state reset on RTL and netlist, clock tree at SS and FF with 73.2 and 38.9 ps of skew, hold buffers 5.57%, SLVT 0.03%, M7 reservation, per-SRAM table).
The checks of the views, in ``make signoff`` and again in ``make handoff``::

    lef_reservation: PASS 0 faults in lehigh_ttd.lef; 1652 reserved tracks of 4956 on M7, 1652 obstructions and 0 pin shapes there; layers below checked: M1, M2, M3, M4, M5, M6
    pin_access: PASS lehigh_ttd.lef in a chip trial, 253 block pins and 64 bus bits on M2-M7: overflow 0, 0 routing violations, 0 markers, 0 open nets, 0 open terminals, 64 bits over reserved M7 tracks; 197 s
    compare_timing_model: PASS 6 models, 156 rows, no arc kinder than sign-off by more than 2.0 ps
    handoff_sdc_check: PASS 24 figures within 1 ps of sign-off, largest +0.56 ps (func FF setup all paths)

Each failed on its bad input, as it must (``fault seen`` for lef_reservation, pin_access, both compare_timing_model inputs, handoff_sdc_check and plain_sdc).

The same checks on the views as they stood in run 10:

.. list-table::
   :header-rows: 1

   * - view
     - run 10's view
     - this run's view
   * - abstract, chip trial
     - FAIL, 128 M7 spacing markers, two on each bus bit, where the router took each obstruction stripe as wide metal; every pin was reached
     - PASS, no overflow, no marker, no open net, 197 s
   * - SDC, plain reading
     - FAIL at line 22, a pattern (``*/fakeram*``), and it sources the sign-off helper
     - PASS, 793 commands (``func``), 526 (``shift``), 2 reference pins each
   * - timing models against sign-off
     - FAIL, 672 arcs kinder by more than 2 ps, the worst ``dec_vrf[7]`` clock-to-output max at SS, 27.44 ps
     - PASS, the worst arc 0.1 ps kind

The run 10 column comes from the chip trial on a copy of run 10's abstract, and from the new comparison and the plain reading run on run 10's models and flattened SDC, over the sign-off output of a rebuild of the same layout from commit ``9b1fd52``.

Views
-----

``make handoff`` rebuilt every view in 14.9 minutes and every check of the views passed again, each failing on its bad input.
The LEF and the six models equal those committed in ``views/``, byte for byte, and sign-off's ``rebuilt`` check passed on them in both runs.
The abstract grew from 0.82 to 0.84 MB with its notches and rule widths, and the plain SDC files are 0.30 MB (``func``) and 0.27 MB (``shift``), since the timer writes every object by name.

Not run or not checked
----------------------

* The abstract was routed by OpenROAD only, in R0 at one origin.
* The SDC check covers SS and FF, not TT.
* The models were compared with sign-off at the loads of the port budgets and the slews of ``BUFx4_ASAP7_75t_L`` only.
