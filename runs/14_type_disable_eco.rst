Run 14: the type-disable ECO on release 1.0's layout
====================================================

Run 14 built the ECO of release 1.1 on run 13's routed database of release 1.0, in the development build folder, on 8 threads.
The ECO stages take about 1.5 minutes in all: the patch with its routing 25 s, the repair stage and finishing the rest.
The sign-off run of the ECO configuration (25.7 minutes) ended FAIL on ``record`` alone, because its figures had not been recorded yet.

Patch
-----

The script made the 69 cells that the plan counts, on 69 new nets, and routed again the 138 nets on their pins::

    ECO synchronisers on clknet_leaf_56_clk
    ECO register on clknet_leaf_9_pclk, 17 staging registers
    ECO 69 cells and 69 nets added
    ECO 335 fillers gave way to new cells
    ECO scan chains: 663 663 671 663 663 663 663 668 flops
    ECO 138 nets routed again

The router ended with 0 markers after five passes.
The four register flops went into chain 7 among the APB staging registers, and the eight synchroniser flops into chain 2.
The first layout placed each synchroniser stage beside its own mid-range sink, which put ``meta_q[3]`` 40 um from its ``sync_q[3]``.
Each pair now shares one sink, so the two stages stand together.

On the layout's own extraction the repair stage found nothing to mend: setup +79.4 ps at SS and hold +8.3 ps at FF, as in release 1.0.
The four hold misses that the patch stage reported (-55 ps into the new ``meta_q`` flops) came from its constraints, which had been read before the flops existed; read again in the next stage, the crossing exceptions on every ``*.meta_q*/D`` cover them.

Sign-off
--------

::

    PASS  rebuilt      7 of 7 items passed, 6 s
    PASS  equiv        6 of 6 items passed, 309 s
    PASS  frozen       7 of 7 items passed, 317 s
    PASS  bench        16 of 16 items passed, 349 s
    PASS  crossings    8 of 8 items passed, 430 s
    PASS  coverage     3 of 3 items passed, 460 s
    PASS  rtl          7 of 7 items passed, 536 s
    PASS  slack        36 of 36 items passed, 662 s
    PASS  power        4 of 4 items passed, 843 s
    PASS  gatesim      24 of 24 items passed, 1057 s
    PASS  ir           2 of 2 items passed, 1171 s
    PASS  mutants      2 of 2 items passed, 1420 s
    PASS  drc          3 of 3 items passed, 1534 s
    PASS  goals        6 of 6 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for lehigh_ttd_eco1: run once with --record, and commit it
    SIGNOFF FAIL lehigh_ttd_eco1 (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

``frozen`` found no change to ports, pins, pin order, outline, placement or the clock trees beyond the 12 listed flops, and counted 69 cells added, 0 removed, 0 resized, 0 moved and 465 nets rerouted.
The script routed 138 nets again; the other 327 are neighbours whose wires the router moved by a track or two beside the new cells' pins, eight clock nets among them.
The router has no setting that holds other wires (``tools/README.rst``, ECO routing), and ``set_dont_touch`` on every other net left the same 465 nets changed.

The testbench here was an earlier state of the release 1.1 patch, which held c2 to either bit.

Own checks
----------

Release 1.0's nine own checks passed on the ECO database, with the ECO's chain report and sign-off run, as did the floorplan and scan targets (31, with utilisation printed, not judged, at 53.03%).
The clock-tree check gave 75.0 ps of skew and 280.6 ps of insertion delay at SS, against 73.2 and 278.7 in release 1.0.
The latest sinks are the four decision flops of ``clknet_leaf_66_clk``, which the ECO did not touch, and they arrive 1.8 ps later.
The router moved pieces of eight clock nets beside the new cells, among them the trunks ``clknet_6_4__f_clk`` and ``clknet_7_4__f_clk``; we have not traced which move makes the difference.

The ``R`` to ``D`` slack of each tier at SS, with each layout's sign-off SPEF::

    path          before ps   after ps   change  worst endpoint after
    tier1             147.9      121.2    -26.7  u_lookup.dec_vrf[6]$_SDFF_PP0_
    tier2             182.3      153.8    -28.5  u_lookup.dec_action[1]$_SDFF_PP0_
    tier3             208.9      183.8    -25.1  u_lookup.dec_action[1]$_SDFF_PP0_
    type_select                  565.7           u_lookup.dec_vrf[7]$_SDFF_PP0_

The check first failed: the plan had allowed a tier 25 ps, from an estimate of 15 ps for the AND gate.
The path report shows the gate at 28.8 ps on the tier 2 path (``eco1_gate_dec_action_1_``, falling), and the kit's Liberty gives an LVT AND2x2 23 to 27.3 ps at SS for these slews and loads, 28.7 ps with the 5% late derate.
The budget became 30 ps from that figure, and the check passes; its bad input (tier 1 moved 50 ps down) fails.
The design's worst setup path is not in this cycle, so sign-off's setup slack stays +93.0 ps.

The views
---------

The abstract of the ECO layout is byte for byte release 1.0's, and the six timing models differ.
All four checks of the views passed on the ECO (LEF reservation; chip trial with 0 overflow, 0 markers and 0 open nets in 143 s; models no kinder than sign-off by over 2 ps; SDC within 1 ps, largest -0.84 ps), and each failed on its bad input.
