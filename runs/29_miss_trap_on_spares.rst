Run 29: the miss trap wired on release 1.5's spares
=====================================================

Run 29 makes release 1.6 on the development build: ``flow/miss_trap.tcl`` wires ``MISS_TRAP`` on release 1.5's routed database (the layout of run 28, rebuilt by ``make layout``), and ``make eco-signoff`` signs the result off under both release 1.6 configurations with every own check, bad input and view check.
The stage, its settings and the checks were written in this run, and its last layout is that of commit ``7b65f54``, whose code ``f818dab`` keeps.
The stage takes 25 s on 8 threads, routing included.

The trap term
-------------

``R`` to ``D`` on tier 1 ends at ``dec_action[1]``, which had +61.4 ps at SS at 1.2 GHz in release 1.5.
Its last gate was an inverter (``_18455_``) of an ``OA331`` that resolves the action.
We tried three forms, each timed by the stage on its own extraction at SS with the 1.2 GHz flow constraints:

.. list-table::
   :header-rows: 1

   * - form
     - setup at SS, 1.2 GHz
     - worst path
   * - ``AO22`` after the inverter (action, action, select, miss), the select's ``AO22`` on tier 1's key bits ``key[33:32]`` and their inverters directly
     - -34.9 ps
     - ``key[33]`` through ``rebuffer4758``, whose load grew, into the compare and on to ``dec_action[1]``
   * - the same with each key bit taken through one spare inverter
     - +8.8 ps
     - ``key[49]`` to ``dec_action[1]``: the inverter, now with two loads, 18.6 ps, and the ``AO22`` 35.4 ps
   * - a spare ``NAND2`` beside the register taking over the inverter's input, with the trap term NANDed from the select and the NOR of ``dec_tier``'s data inputs
     - +33.6 ps
     - ``key[49]`` to ``dec_action[1]``: the ``NAND2`` 20.8 ps

The first form showed that tier 1's key copy is itself on ``R`` to ``D``: the type bits of the key feed the compare, so every new load on them slows the compare.
The second showed that a spare level after the old inverter costs about 40 ps, beyond the 30 ps of the plan.
The third is kept: the action passes one spare level in place of the inverter, and the miss passes three spare levels from ``dec_tier``'s data inputs, which arrive about 65 ps before the action.
The old inverter stays on the action's net with its output open.
Sign-off's timing of the kept form gives tier 1's ``R`` to ``D`` +46.4 ps at 1.2 GHz, 15.0 ps less than release 1.5.

The stage
---------

The stage finds its taps, takes 53 spares nearest first and routes the nets whose pins changed::

    miss trap: 53 spares taken, 90 nets with changed pins
    [INFO LPN-0001] detailed_route: wall 1.14 s, cpu 5.50 s, peak 1226 MB
    [INFO ANT-0002] Found 0 net violations.
    REGION 1_miss_trap D: 90 members, 0 outside the box, 0 other cells inside

The register took ``spare07`` and ``spare08``'s ``pclk`` flops, 1 um from the type disable's register, and the synchronisers took the eight flops of ``D``'s clusters ``spare00`` to ``spare03``.
The gates of the trap term are within 1.5 um of ``dec_action[1]``.
The farthest spares from what they drive are the four inverters that carry the register's value to the first stages at ``D``, 86 to 107 um away, as the type disable's inverters are.
The table of spares taken is ``doc/release_1.6/spares_taken.rst``.

The constraints name the first stages by their spare names.
A first version of the stage left ``dec_action[1]``'s old input net out of its list of touched nets, and ``scripts/route_changes.py`` then failed on it (``FAIL net _10357_ was moved but its pins did not change``); the stage now lists it.
With that, 90 nets were rerouted, every one of them touched by the stage, and no supply shape changed::

    layer     shapes added  shapes removed
    M2                 353             273
    M3                 329             178
    M4                 150              37
    M5                  77               6
    M6                  21               0
    M7                  10               0
    V1                 185             147
    V2                 346             193
    V3                 169              42
    V4                  82              11
    V5                  21               0
    V6                  20               0
    route_changes: PASS 90 nets rerouted, 1763 shapes added and 887 removed, supply nets unchanged

On a copy of release 1.5's database with the tapped write-done net renamed, the stage stopped before wiring (``the layout has no net _10143_``).

The testbench patch
-------------------

``eco/tb.patch`` adds the checks of the new rows to the existing runs of the locked bench, since sign-off allows twelve runs and the bench has twelve.
It was written from the interface specification without the RTL patch.

* The reference model keeps a per-type trap setting beside the type disable's, with the window of release 1.6 for both (``OLD_UNTIL`` 1 in place of 2, which lets a decision at c2 take either value).
* The decision check allows action 2 with VRF 0 and tier 0 for a miss of an enabled type whose trap bit is set, transit for a disabled type whatever ``MISS_TRAP`` holds, and a hit unchanged.
* ``commands`` traps each type in turn and checks the window at c1 to c4 both ways, hits of the trapped type, several bits in one write, the first lookup after 1 us idle, both registers set, and writes to both registers one after the other.
* ``core_reset`` checks the clear at the edge at which ``STATUS[8]`` is set, ``apb_slverr`` for writes during the reset and the clear, and 0 afterwards; ``apb_reset`` and ``both_resets`` check that an APB reset alone keeps the register and a core reset inside it clears it.
* ``apb_errors`` no longer expects 0x028 to be an error, reads back bits [3:0] only, and checks 0x029 to 0x02B as misaligned.

An excerpt of the patch, the reference model's window and the bench's expected trap decision::

    -  // the count at P, so c1 is that count plus 1. A decision registered at c2 or earlier
    -  // uses the old bit of its type, at c4 or later the new one, and at c3 either.
    -  localparam int OLD_UNTIL = 2;
    +  // the count at P, so c1 is that count plus 1. A decision registered at c1 or earlier
    +  // uses the old bit of its type, at c4 or later the new one, and at c2 or c3 either.
    +  // Each register keeps its own setting, since the two cross independently.
    +  localparam int OLD_UNTIL = 1;
    ...
    +  localparam decision_t TRAPPED = {2'd2, 12'd0, 2'd0};

On the patched RTL all 12 runs pass at 0.8, 0.833, 1.0 and 1.25 ns (``make eco-sim``, the longest 0.64 s), and the locked bench on the patched RTL fails only ``apb_errors`` (5,609 failures, all at 0x028).
Six broken copies of the patched RTL each fail the run they name (``make eco-bench-fault``): the trap on hits, the trap ignoring ``TYPE_DISABLE``, the bit without its synchroniser, a read bit above [3:0], a write accepted while blocked, and the register kept through a core reset.
Sign-off's mutants of the patched RTL passed with the same two survivors as release 1.3's bench (run 22), both in the engine; draws with four other seeds held three mutants of the new logic, and each was caught.
Coverage of the patched RTL is 100% of 485 lines and 167 branches.

Sign-off
--------

The last layout was rebuilt from the floorplan on a new machine at ``7b65f54`` (the stage's ``final.def`` to the byte that of the first wiring, md5 ``de2e28da``), and ``make eco-synth eco-layout`` and then ``make eco-signoff-checks`` ran on 8 threads.
Both sign-off runs failed only ``record``, whose figures are release 1.5's, as a run without ``--record`` must; the other 30 passed, with ``frozen`` 11 of 11, ``crossings`` 9 of 9, ``equiv`` 6 of 6 and ``goals`` showing no cell added, removed, moved or resized::

    SIGNOFF FAIL lehigh_ttd_eco2 (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults
    SIGNOFF FAIL lehigh_ttd_eco2_1g2 (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 GHz
     - 1.2 GHz
   * - setup slack, ``func``, SS / FF
     - +213.1 / +330.9 ps
     - +46.1 / +169.8 ps
   * - hold slack, ``func``, SS / FF
     - +25.1 / +8.0 ps
     - +25.1 / +8.0 ps
   * - setup slack, ``shift``, SS
     - +323.5 ps
     - +323.5 ps
   * - ``R`` to ``D`` at SS, tiers 1, 2, 3 (own check)
     - +213.4, +231.3, +265.4 ps
     - +46.4, +64.3, +98.4 ps
   * - type select to ``D``; the new second stages to ``D``
     - +496.8; +737.7 ps
     - +329.8; +570.7 ps
   * - power at SS, 595 keys per microsecond (estimate)
     - 37.66 mW, 31.49 mW in the SRAMs
     - 38.24 mW, 31.59 mW in the SRAMs
   * - static IR drop, worst rail, workload at 595 (estimate)
     - 1.19%
     - 1.34%
   * - full rate at 1.2 GHz, a key in every cycle (estimate)
     -
     - 69.05 mW, drop 1.72% (10.8 mV), every SRAM 3.27 mW or more
   * - clk skew SS / FF, insertion SS, SRAM lead at FF (estimates)
     - 52.6 / 29.8 ps, 289.6 ps, 13.8 to 28.9 ps
     - the same tree
   * - cells, wire length, nets rerouted
     - 19,973 (0 added, removed, moved or resized), 337,083 um, 90
     - the same layout

The worst setup path at 1.2 GHz is release 1.5's, ``key_valid`` to the clock gate of ``K``; the change's own paths are tier 1's ``R`` to ``D`` through the trap term's ``NAND2``, 15.0 ps below release 1.5's +61.4 ps at 1.2 GHz.
The own checks passed, 10 once and 3 at each grade (scan shift through all 8 chains, 5,553 flops; four-state reset on the netlist and the RTL; the clock tree at SS and FF; hold buffers 4.98%; SLVT 0.53%; the M7 reservation, 0 shapes on 1,652 tracks; the floorplan check with the table of spares taken; the spare tables; the per-SRAM table, the tier slack and the power summary at each grade).
Every own check failed on its bad input, with the table's two new layouts, the stage on a changed base, the routing check with one touched net left out, and the six broken copies of the patched RTL.
The hand-off checks passed all 10 (the LEF byte for byte release 1.5's, md5 ``b09ffcf8``; every hand-off SDC figure within 0.10 ps of sign-off at both grades; no model arc kinder than sign-off by more than 2.0 ps), and the full-rate run passed with its SRAM power floor and that floor's bad input.
``make eco-signoff-checks`` ended ``FAIL`` because it fails on any sign-off run that is not SIGNOFF PASS, here on ``record`` alone.
Release 1.5's layout was rebuilt by ``make layout`` on that machine but not compared with run 28's ``final.def``, and release 1.5's own sign-off (``make signoff-checks``) was not run again.
The release's own sign-off, ``make signoff`` with ``--record`` from a fresh clone, and the release runs of the four configurations were not made in this run, so release 1.6 is not yet signed off.

What failed or went unchecked
-----------------------------

* RTL simulation shows the change at c3 only: a decision at c2 with the new bit is allowed but never seen, and a synchroniser of one flop would pass the testbench.
* The two registers' windows never overlap in the testbench, since two APB writes complete at least 20 ns apart.
* No ``MISS_TRAP`` access is made in the first ``pclk`` cycle after ``rst_n`` rises.
* The plan's rule of one spare level for the late signals holds for the resolved action; the miss passes three.
* Sign-off's mutants of the patched RTL left the same two survivors as release 1.5 (12 and 95, both in the engine, unreachable as run 10 gives); no mutant of the new logic survived.
* The release 1.6 timing models were checked against the block's flat timing but not yet compared with release 1.5's (``make model-changes``).
* ``make eco-signoff-checks`` reports FAIL whenever a sign-off run ends other than SIGNOFF PASS, so on a development build without ``--record`` it always ends FAIL; the verdict lines and the list of failed checks above are what was read.
