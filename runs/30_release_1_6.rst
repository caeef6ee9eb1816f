Run 30: release 1.6
===================

Run 30 is release 1.6's record.
A fresh clone of commit ``51b5aae`` inside the project folder ran ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` with an empty build folder, in 91.4 minutes: synthesis and layout of release 1.5 at the 1.2 GHz constraints, release 1.5's whole sign-off (``make signoff-checks``) under ``signoff/lehigh_ttd.toml`` and ``signoff/lehigh_ttd_1g2.toml``, then release 1.6 (``make eco-signoff``): the patched copy, its netlist for the equivalence proof, the change wired on release 1.5's routed database by ``flow/miss_trap.tcl``, and ``make eco-signoff-checks`` under ``signoff/lehigh_ttd_eco2.toml`` and ``signoff/lehigh_ttd_eco2_1g2.toml`` with every own check, bad input, view check and the full-rate run.
It ended ``signoff: releases 1.5 and 1.6 PASS``.
Commit ``772ee82`` adds the figures that it recorded and nothing else: the rows of both release 1.6 configurations in ``runs/signoff.csv``; release 1.5's rows came out unchanged.
The release runs of the sign-off command on a clone of ``772ee82`` inside the project folder, with run 30's build, ended SIGNOFF PASS under all four configurations (below).

``51b5aae`` is run 29's code with the reset-edge rows of ``MISS_TRAP`` (next section); the layouts are run 29's to the byte: release 1.5's ``final.def`` md5 ``39e1a929`` as run 29's machine rebuilt it, and release 1.6's ``final.def`` md5 ``de2e28da`` as run 29 wired it.
Every release 1.6 figure below is run 29's to the last digit given there, and every release 1.5 figure run 28's to the last digit of its record; run 28's ``final.def`` itself was not compared with run 30's.

The reset-edge rows of ``MISS_TRAP``
------------------------------------

Before the record run, commit ``51b5aae`` added the three rows that ``TYPE_DISABLE`` has had since release 1.1 to the interface specification for ``MISS_TRAP`` (a write, and a read, whose access phase ends at the edge at which ``STATUS[8]`` is set; an access in the first cycle after ``presetn`` rises; an access in the first cycle after ``rst_n`` rises), and ``eco/tb.patch`` checks each with a write and a read:

* ``core_reset``: ``core_reset_pulse`` takes a ``MISS_TRAP`` read or write in the first ``pclk`` cycle after ``rst_n`` rises, as it takes a ``TYPE_DISABLE`` access; the new step ``trap_reset_rise`` sets traps on types 0, 1 and 3, then 1 and 2, before two core resets, and checks that the read returns 0, that the write ends with ``apb_slverr`` and reads back 0, and that misses stay in transit after the clear. ``trap_reset_edge`` adds a read whose access phase ends at that edge, which must return the value held (0xA).
* ``apb_reset``: the read in the first cycle after ``presetn`` rises must return the value held through the reset (0xB), and the write there must complete without ``apb_slverr`` and read back its value (0x4), with misses of type 2 trapped afterwards.

The patch still changes only the 0x028 expectation of the locked bench among its existing checks.
All 12 runs pass at 0.8, 0.833, 1.0 and 1.25 ns (``make eco-sim``), and sign-off's ``lock``, ``design`` and ``bench`` pass under both release 1.6 configurations (``make eco-bench``).
Five new broken copies of the patched RTL join the six of run 29, and each fails the new check it names (``make eco-bench-fault``)::

    miss trap fault refused: PASS core_reset failed: MISS_TRAP reads 0000000f after a write in the first pclk cycle after rst_n rose, expected 0
    miss trap fault apb_reset: PASS apb_reset failed: MISS_TRAP reads 00000000 in the first pclk cycle after presetn rose, expected 0000000b
    miss trap fault refused_all: PASS apb_reset failed: MISS_TRAP write in the first pclk cycle after presetn rose ended in apb_slverr
    miss trap fault bit2: PASS apb_reset failed: MISS_TRAP reads 00000000 after a write in the first pclk cycle after presetn rose, expected 00000004
    miss trap fault read_mux: PASS core_reset failed: MISS_TRAP reads 00000000 in a read that ended as STATUS[8] was set, expected 0000000a

``refused`` lets a refused write take effect, so the write in the first cycle after ``rst_n`` rises, which ends with ``apb_slverr``, sets the register; ``apb_reset`` clears the register on an APB reset; ``refused_all`` refuses every write; ``bit2`` cannot set bit 2; ``read_mux`` reads ``TYPE_DISABLE``'s value at 0x028.
The run 29 fault ``blocked`` (every write accepted) now fails first on the write in the first cycle after ``rst_n`` rises.
A fault that accepts writes only in that first cycle could not be made by changing one place of the APB block: its error is decided from ``STATUS[8]``, which is already set then, and a fault that accepts writes once the reset is over but before the clear is done (``error = queue_blocked & core_seen``) passed the first-cycle check, because the synchronised core reset is still high in that cycle, and was caught by the clear's check in ``trap_in_reset``.
Not seen to fail on a bad input: the bench's own checks that its stimulus hit the planned edge, and that a miss was trapped before the two core resets of ``trap_reset_rise``.

Sign-off
--------

::

    === sign-off of lehigh_ttd
    SIGNOFF PASS lehigh_ttd: 29 passed; not applicable: frozen, antenna, levels, faults, record
    === sign-off of lehigh_ttd_1g2
    SIGNOFF PASS lehigh_ttd_1g2: 29 passed; not applicable: frozen, antenna, levels, faults, record
    own checks: PASS, 10 once and 3 at each of 2 grades
    own check faults: PASS, every check failed on its bad input
    handoff checks: PASS, all 10
    signoff-checks: PASS
    === sign-off of lehigh_ttd_eco2
    PASS  frozen       11 of 11 items passed, 138 s
    PASS  crossings    9 of 9 items passed, 70 s
    PASS  equiv        6 of 6 items passed, 193 s
    PASS  slack        36 of 36 items passed, 169 s
    PASS  mutants      2 of 2 items passed, 708 s
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF PASS lehigh_ttd_eco2: 30 passed; not applicable: antenna, levels, faults, record
    === sign-off of lehigh_ttd_eco2_1g2
    SIGNOFF PASS lehigh_ttd_eco2_1g2: 30 passed; not applicable: antenna, levels, faults, record
    own checks: PASS, 10 once and 3 at each of 2 grades
    own check faults: PASS, every check failed on its bad input
    route_changes: PASS 90 nets rerouted, 1763 shapes added and 887 removed, supply nets unchanged
    handoff checks: PASS, all 10
    sram_power_floor: PASS all 18 SRAMs at or above their specified power, least margin +1.27 mW at u_tier1.g_table[0].g_slot[1] 3.27 mW against 2.00 mW
    eco-signoff-checks: PASS
    signoff: releases 1.5 and 1.6 PASS

``equiv`` notes, under both release 1.6 configurations, that 39 of 18,737 compare points (the hash buckets) rest on 20,000 random cycles rather than a full proof, as in every release since the hash was built.

The run's times on 8 threads, from the files' times: synthesis and layout of release 1.5 1.2 minutes, extraction and views 2.0, sign-off at 1.0 GHz 15.8, at 1.2 GHz 12.8, the own checks, their bad inputs, the view checks and the full-rate run 10.9; release 1.6's patched copy, synthesis and wiring 0.7, extraction, views and sign-off at 1.0 GHz 17.8, at 1.2 GHz 11.8, and its own checks, bad inputs (eleven broken copies of the RTL among them), routing changes, view checks and full-rate run 18.3.
The layout took 1.2 minutes on this machine against about 8 on run 29's.

The release runs (``signoff run CONFIG --release --out build/signoff/release_NAME``) on a clone of ``772ee82`` with run 30's build, one after the other::

    signoff run signoff/lehigh_ttd.toml --release (6.9 minutes)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  slack        36 of 36 items passed, 202 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS lehigh_ttd: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff run signoff/lehigh_ttd_1g2.toml --release (7.3 minutes)
    SIGNOFF PASS lehigh_ttd_1g2: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff run signoff/lehigh_ttd_eco2.toml --release (8.6 minutes)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  frozen       11 of 11 items passed, 138 s
    PASS  slack        36 of 36 items passed, 193 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS lehigh_ttd_eco2: 31 passed; not applicable: antenna, levels, faults
    signoff run signoff/lehigh_ttd_eco2_1g2.toml --release (8.2 minutes)
    PASS  frozen       11 of 11 items passed, 163 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS lehigh_ttd_eco2_1g2: 31 passed; not applicable: antenna, levels, faults

``.ci/run`` on a fresh clone of ``51b5aae`` with an empty home folder, on 4 threads beside the record run, passed its 16 steps in 778 s.

The release 1.6 LEF against release 1.5's::

    $ md5sum build/eco2/handoff/lehigh_ttd.lef views/release_1.6/lehigh_ttd.lef views/lehigh_ttd.lef
    b09ffcf8e8d8e1f2296a353d56eeb1a9  build/eco2/handoff/lehigh_ttd.lef
    b09ffcf8e8d8e1f2296a353d56eeb1a9  views/release_1.6/lehigh_ttd.lef
    b09ffcf8e8d8e1f2296a353d56eeb1a9  views/lehigh_ttd.lef

The committed release 1.6 views passed sign-off's ``rebuilt`` check in both release 1.6 runs.

Release 1.5 against release 1.6
-------------------------------

Timing from sign-off, at SS with 5% OCV and at FF, and from the own checks (estimates where they rest on the SRAM view):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.5, 1.0 GHz
     - 1.6, 1.0 GHz
     - 1.5, 1.2 GHz
     - 1.6, 1.2 GHz
   * - setup, ``func``, SS / FF
     - +213.1 / +330.8 ps
     - +213.1 / +330.9 ps
     - +46.1 / +170.0 ps
     - +46.1 / +169.8 ps
   * - setup, ``shift``, SS / FF
     - +325.5 / +689.1 ps
     - +323.5 / +688.3 ps
     - the same
     - the same
   * - hold, ``func``, SS / FF
     - +25.0 / +8.0 ps
     - +25.1 / +8.0 ps
     - the same
     - the same
   * - hold, ``shift``, SS / FF
     - +25.0 / +8.0 ps
     - +25.1 / +8.0 ps
     - the same
     - the same
   * - ``R`` to ``D`` at SS, tier 1 / 2 / 3 (own tier slack check)
     - +228.4 / +246.3 / +265.8 ps
     - +213.4 / +231.3 / +265.4 ps
     - +61.4 / +79.3 / +98.8 ps
     - +46.4 / +64.3 / +98.4 ps
   * - type select to ``D`` at SS; the miss trap's second stages to ``D``
     - +513.3 ps
     - +496.8; +737.7 ps
     - +346.3 ps
     - +329.8; +570.7 ps
   * - worst setup path
     - ``key_valid`` to the clock gate of ``K``
     - the same
     - ``key_valid`` to the clock gate of ``K``
     - the same
   * - clk skew SS / FF, insertion delay SS (own check)
     - 52.6 / 29.8 ps, 289.6 ps
     - 52.6 / 29.8 ps, 289.6 ps
     - the same tree
     - the same tree
   * - pclk skew SS / FF, insertion delay SS
     - 4.0 / 6.1 ps, 154.1 ps
     - 4.0 / 6.2 ps, 154.1 ps
     - the same tree
     - the same tree
   * - SRAM lead over the launching flops at FF
     - 13.8 to 28.9 ps
     - 13.8 to 28.9 ps
     - the same tree
     - the same tree

Port margins from the hand-off SDC timed alone, ``func``, within 0.10 ps of each grade's sign-off run:

.. list-table::
   :header-rows: 1

   * - paths
     - 1.5, 1.0 GHz, SS / FF
     - 1.6, 1.0 GHz, SS / FF
     - 1.5, 1.2 GHz, SS / FF
     - 1.6, 1.2 GHz, SS / FF
   * - setup from input ports
     - +213.1 / +373.6 ps
     - +213.1 / +373.6 ps
     - +46.1 / +206.6 ps
     - +46.1 / +206.6 ps
   * - setup to output ports
     - +240.1 / +336.9 ps
     - +240.1 / +336.9 ps
     - +73.1 / +169.9 ps
     - +73.1 / +169.9 ps
   * - hold from input ports
     - +41.2 / +17.1 ps
     - +43.4 / +18.1 ps
     - the same
     - the same
   * - hold to output ports
     - +124.0 / +58.0 ps
     - +124.2 / +58.1 ps
     - the same
     - the same

The change moves no limit: setup in ``func`` is release 1.5's within 0.2 ps at both grades, since its worst path, ``key_valid`` to the clock gate of ``K``, holds no cell or wire of the change.
Tier 1's and tier 2's ``R`` to ``D`` and the type select lose 15.0 to 16.5 ps, because they end at ``dec_action[1]``, which now takes the trap term's ``NAND2`` in place of the old inverter (run 29, The trap term); tier 3 ends at ``dec_vrf[8]`` and moves 0.4 ps.
Setup in ``shift`` at SS loses 2.0 ps on release 1.5's worst path, ``test_mode`` to the clock gate of a tier 1 SRAM: the first two buffers of ``test_mode``'s tree drive 7.24 and 16.64 fF in release 1.6's extraction against 6.91 and 16.61 fF, and we did not read which new wire beside their nets adds it. Hold gains 0.1 ps, and hold from the input ports 2.2 ps at SS and 1.0 ps at FF.

Power at SS on sign-off's workload and at full rate, and the static drop (estimates on the abstract SRAM view):

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - 1.5, 1.0 GHz, 595
     - 1.6, 1.0 GHz, 595
     - 1.5, 1.2 GHz, 595
     - 1.6, 1.2 GHz, 595
     - 1.5, 1.2 GHz, 1200
     - 1.6, 1.2 GHz, 1200
   * - power
     - 37.65
     - 37.66
     - 38.24
     - 38.24
     - 69.05
     - 69.05
   * - SRAMs
     - 31.49
     - 31.49
     - 31.59
     - 31.59
     - 59.17
     - 59.17
   * - clock tree
     - 1.72
     - 1.72
     - 1.89
     - 1.89
     - 2.73
     - 2.73
   * - sequential cells
     - 2.83
     - 2.83
     - 2.96
     - 2.96
     - 4.87
     - 4.87
   * - combinational cells
     - 1.61
     - 1.61
     - 1.81
     - 1.81
     - 2.28
     - 2.28
   * - leakage (in the lines above)
     - 2.53
     - 2.53
     - 2.53
     - 2.53
     - 2.53
     - 2.53
   * - static drop, VDD
     - 1.19% (7.5 mV)
     - 1.19% (7.5 mV)
     - 1.34% (8.4 mV)
     - 1.34% (8.4 mV)
     - 1.72% (10.8 mV)
     - 1.72% (10.8 mV)

The change adds 2.4 uW at 1.0 GHz and 2.7 uW at 1.2 GHz at the line rate, most of it (1.9 and 2.2 uW) in the combinational cells, and 4 uW at full rate; the taken spares were already placed and powered, so leakage and the drop do not move.

Layout, from sign-off, the floorplan check and the routing check:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - cells, cell area
     - 19,973, 3,445.5 um2
     - 19,973, 3,445.5 um2 (no cell added, removed, moved or resized: ``frozen`` and ``goals``)
   * - cells after synthesis of the RTL (equivalence proof only)
     - 13,417
     - 13,441
   * - wire length, vias
     - 336,217 um, 236,176
     - 337,083 um, 236,606
   * - timed endpoints, exceptions
     - 25,993, 22
     - 26,017, 24
   * - nets rerouted
     -
     - 90, every one with changed pins; no supply shape changed
   * - shapes added / removed, M2 / M3 / M4 / M5 / M6 / M7
     -
     - 353/273, 329/178, 150/37, 77/6, 21/0, 10/0
   * - shapes added / removed, V1 / V2 / V3 / V4 / V5 / V6
     -
     - 185/147, 346/193, 169/42, 82/11, 21/0, 20/0
   * - M1, M8, M9, V7, V8 and the base layers
     - 
     - unchanged (``frozen``)
   * - spares taken, left
     -
     - 53 (12 flops, 41 gates) from 12 clusters, 155 pins connected and 102 cut; 801 left (110 flops, 106 on ``clk`` and 4 on ``pclk``)
   * - LEF
     - md5 ``b09ffcf8``
     - byte for byte release 1.5's

The timing models of release 1.6 against release 1.5's (``make model-changes MODELS_BEFORE=5994973 HANDOFF_DIR=build/eco2/handoff`` on run 30's build), each arc at 20 ps slews and 10 fF, old -> new in ps::

    model func_SS
      key setup requirement, largest           62.8 ->     62.8
      key hold requirement, largest           200.4 ->    200.4
      decision clock-to-output, latest        514.0 ->    514.0
      APB setup requirement, largest          795.8 ->    799.7
      APB clock-to-output, latest             451.8 ->    452.9
      clk clock tree arcs                  254.3-288.0 -> 254.3-288.0
      pclk clock tree arcs                 139.2-163.8 -> 139.2-164.1
      clk minimum period                      782.6 ->    786.6
      pclk minimum period                    1151.3 ->   1157.2
      largest change of one port arc          +46.0  apb_write setup_rising pclk
    model_changes: PASS 3 models compared

The key, decision and clock tree arcs are unchanged, which the chip needs on its ``clk`` ports.
Every APB input's setup requirement grows: ``apb_write`` by 46.0 ps at SS (22.7 ps at FF), every address bit by 25.1 ps (12.1 ps at FF), the largest from 795.8 to 799.7 ps.
The hand-off port timing names the read-data register ``rdata_q`` as the end of those paths in both releases: the read value and its error now pass the spare gates that decode 0x028 and select ``MISS_TRAP`` (Spares taken by the miss trap, decode and read mux), which stand beside the APB logic.
Against the 10 ns ``pclk`` the largest is 8% of the cycle, and under the hand-off SDC at SS the APB inputs keep 3,990 ps of slack or more (release 1.5: 3,997 ps), ``apb_addr[2]`` the least in both.
The ``clk`` minimum period grows by 4.0 ps to 786.6 ps at SS, which is each grade's period less tier 1's ``R`` to ``D`` slack (1,000 - 213.4 and 833 - 46.4 ps), so tier 1's ``R`` to ``D`` now sets it; ``pclk``'s grows by 5.9 ps, which we did not trace to its path.

What failed or went unchecked
-----------------------------

* Nothing failed in this run.
* RTL simulation shows the change at c3 only: a decision at c2 with the new bit is allowed but never seen, and a synchroniser of one flop would pass the testbench.
* The two registers' windows never overlap in the testbench, since two APB writes complete at least 20 ns apart.
* The bench's checks that its stimulus hit the planned ``pclk`` edge, and that a miss was trapped before the two core resets of ``trap_reset_rise``, were not seen to fail on a bad input.
* The plan's rule of one spare level for the late signals holds for the resolved action; the miss passes three.
* The old inverter ahead of ``dec_action[1]`` stays on its net with its output open, since no cell may be removed.
* After release 1.6, release 1.1's sizing case on the spares left is short at ``D`` (the decision gates and the type select), since the miss trap took all eight flops of ``D``'s clusters; the sizing table reports it and fails no target.
* Sign-off's mutants of the patched RTL left the same two survivors as release 1.5 (12 and 95, both in the engine, unreachable as run 10 gives).
* The timing models are compared with release 1.5's at SS, TT and FF in ``func`` only; the shift models lack the key and decision arcs that the comparison reads.
* Gate-level simulation ran at each grade's period only; the patched testbench ran in Verilator at four periods on the RTL.
