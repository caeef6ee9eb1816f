Run 32: release 1.7
===================

Run 32 is release 1.7's record.
A fresh clone of commit ``59450c5`` inside the project folder ran ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` with an empty build folder, in 48.2 minutes: synthesis and layout of release 1.5 at the 1.2 GHz constraints, release 1.6 wired on it by ``flow/miss_trap.tcl``, release 1.7's patched copy and its netlist for the equivalence proof, release 1.7 wired on release 1.6 by ``flow/queue_full.tcl``, and ``make eco3-signoff-checks`` under ``signoff/lehigh_ttd_eco3.toml`` and ``signoff/lehigh_ttd_eco3_1g2.toml`` with every own check, bad input, view check and the full-rate run.
It ended ``signoff: release 1.7 PASS``.
Commit ``7a049bc`` adds the figures that it recorded and nothing else: the rows of both release 1.7 configurations in ``runs/signoff.csv``; the rows of releases 1.5 and 1.6 came out unchanged.
The release runs of the sign-off command on a clone of ``7a049bc`` with run 32's build ended SIGNOFF PASS under both configurations (below).

The layouts are run 31's and run 30's to the byte: release 1.5's ``final.def`` md5 ``39e1a929`` and release 1.6's ``de2e28da``, as in run 30, and release 1.7's ``5982ab5c``, as in run 31.
Releases 1.5 and 1.6 were built as the base and not signed off again in this run; run 30 signed them off on the same layouts.

Sign-off
--------

::

    === sign-off of lehigh_ttd_eco3
    SIGNOFF PASS lehigh_ttd_eco3: 30 passed; not applicable: antenna, levels, faults, record
    === sign-off of lehigh_ttd_eco3_1g2
    SIGNOFF PASS lehigh_ttd_eco3_1g2: 30 passed; not applicable: antenna, levels, faults, record
    own check faults: PASS, every check failed on its bad input
    queue_full: fault seen, the stage stopped on the changed base: the layout has no net _10154_
    queue full fault unmended: PASS apb_reset failed: CMD_PUSH waiting through a 31.7 ns APB reset after 8 commands ended in apb_slverr
    route_changes: PASS 5 nets rerouted, 91 shapes added and 55 removed, supply nets unchanged
    handoff checks: PASS, all 10
    sram_power_floor: PASS all 18 SRAMs at or above their specified power, least margin +1.27 mW at u_tier1.g_table[0].g_slot[1] 3.27 mW against 2.00 mW
    eco3-signoff-checks: PASS
    signoff: release 1.7 PASS

``equiv`` and ``rtl`` prove the layout equal to the patched RTL, with the 39 hash bucket points on 20,000 random cycles as in every release since the hash was built.
``mutants`` keeps release 1.6's two survivors, the engine's cursor reset and the two hits in one bucket, the second now numbered 96 in the control set, since the mask adds a point ahead of the engine.

The run's times on 8 threads, from the files' times: synthesis and layout of release 1.5 1.3 minutes, the wiring of releases 1.6 and 1.7 and the patched netlist 0.6, extraction 1.8, views 3.6, sign-off at 1.0 GHz 11.7, at 1.2 GHz 13.4, the own checks, their bad inputs and the routing changes 3.5, and the view checks and full-rate run 12.4.

The release runs (``signoff run CONFIG --release --out build/signoff/release_NAME``) on a clone of ``7a049bc`` with run 32's build, one after the other::

    signoff run signoff/lehigh_ttd_eco3.toml --release (14.3 minutes)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  frozen       11 of 11 items passed, 180 s
    PASS  slack        36 of 36 items passed, 211 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS lehigh_ttd_eco3: 31 passed; not applicable: antenna, levels, faults
    signoff run signoff/lehigh_ttd_eco3_1g2.toml --release (16.4 minutes)
    PASS  frozen       11 of 11 items passed, 170 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS lehigh_ttd_eco3_1g2: 31 passed; not applicable: antenna, levels, faults

``.ci/run`` on a fresh clone of ``59450c5`` with an empty home folder, on 4 threads beside the record run, passed its 17 steps in 777 s, the release 1.7 testbench under both configurations taking 84 s and its broken copy 44 s.

The release 1.7 LEF against release 1.6's::

    $ md5sum build/eco3/handoff/lehigh_ttd.lef views/release_1.7/lehigh_ttd.lef views/release_1.6/lehigh_ttd.lef
    b09ffcf8e8d8e1f2296a353d56eeb1a9  build/eco3/handoff/lehigh_ttd.lef
    b09ffcf8e8d8e1f2296a353d56eeb1a9  views/release_1.7/lehigh_ttd.lef
    b09ffcf8e8d8e1f2296a353d56eeb1a9  views/release_1.6/lehigh_ttd.lef

Release 1.6 against release 1.7
-------------------------------

Release 1.6's figures are run 30's; release 1.7's are run 32's, from sign-off at SS with 5% OCV and at FF and from the own checks (estimates where they rest on the SRAM view):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.6, 1.0 GHz
     - 1.7, 1.0 GHz
     - 1.6, 1.2 GHz
     - 1.7, 1.2 GHz
   * - setup, ``func``, SS / FF
     - +213.1 / +330.9 ps
     - +213.3 / +330.9 ps
     - +46.1 / +169.8 ps
     - +46.3 / +169.8 ps
   * - setup, ``shift``, SS / FF
     - +323.5 / +688.3 ps
     - +323.4 / +688.3 ps
     - the same
     - the same
   * - hold, ``func`` and ``shift``, SS / FF
     - +25.1 / +8.0 ps
     - +25.0 / +8.0 ps
     - the same
     - the same
   * - ``R`` to ``D`` at SS, tier 1 / 2 / 3; type select
     - +213.4 / +231.3 / +265.4; +496.8 ps
     - the same
     - +46.4 / +64.3 / +98.4; +329.8 ps
     - the same
   * - power at 595 keys per microsecond; IR drop
     - 37.66 mW; 1.19%
     - 37.66 mW; 1.19%
     - 38.24 mW; 1.34%
     - 38.24 mW; 1.34%
   * - full rate at 1.2 GHz: power, IR drop
     - 
     - 
     - 69.05 mW, 1.72%
     - 69.05 mW, 1.72%
   * - clk skew SS / FF, insertion SS, SRAM lead FF
     - 52.6 / 29.8 ps, 289.6 ps, 13.8 to 28.9 ps
     - the same
     - the same
     - the same
   * - cells; spares taken since release 1.5
     - 19,973; 53
     - 19,973; 54
     - the same
     - the same
   * - wire length
     - 337,083 um
     - 337,102 um
     - the same
     - the same
   * - ``pclk`` minimum period in the SS model
     - 1,157.2 ps
     - 1,242.1 ps
     - the same
     - the same

The setup gain of 0.2 ps at SS was not traced to a net; the ``pclk`` period grows on the path through the new ``NAND2`` to ``slverr_q``.
The hand-off SDC times the ports within 0.2 ps of sign-off at every mode and corner of both grades, and no port arc of the timing models moves by more than 0.1 ps against release 1.6's (``make model-changes MODELS_BEFORE=772ee82 MODELS_BEFORE_PATH=views/release_1.6 HANDOFF_DIR=build/eco3/handoff``).

What went unchecked
-------------------

* Releases 1.5 and 1.6 were not signed off again; their layouts are run 30's to the byte.
* The directed test takes one reset length and one ``clk`` to ``pclk`` phase, counts of 8 and 12, and sets its post-rise push up in the cycle in which ``presetn`` rises; ``make eco3-bench-fault`` has one broken copy.
* That a synchroniser resolving the cleared read pointer a cycle late exposes no cycle beyond the one the mask covers was read from the RTL, not simulated.
