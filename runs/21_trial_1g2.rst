Run 21: release 1.3 at 1.2 GHz, a trial
=======================================

Run 21 lays out release 1.3's RTL (frozen at ``f6d1698``) with release 1.3's flow and floorplan, unchanged, at the 1.2 GHz grade's clock, and reads every path family that fails or keeps less than +50 ps.
It is a trial for release 1.4 and builds no release.

``make trial-1g2`` at commit ``8d104d8`` synthesized with ``constraints/flow_1g2.sdc`` (``clk`` at 833 ps, otherwise ``constraints/flow.sdc``) and ran the flow to global route in ``build/trial_1g2`` on 8 threads, in under a minute.
``make trial-1g2-paths`` read the path families after the flow's own repair at the clock tree and at global route, each on that stage's parasitics (placement estimates after the tree, global-route estimates after global route).
Timing is at SS with 5% OCV on cells and wires and 30 ps of setup uncertainty, and hold at FF, as the flow constraints state.
``make trial-1g2-early`` ran sign-off's early check of the grade on the placed DEF, and ``make trial-1g2-routed`` carried the trial on through detailed routing, where the flow stopped (below).
``make tier-path-trace`` traced the worst ``R`` to ``D`` paths of releases 1.2 and 1.3 on their release builds (runs 18 and 20) with sign-off's extraction.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage, flow's figures
     - setup WNS / TNS at SS (ps)
     - hold WNS at FF (ps)
     - cells
     - cell area (um2)
     - release 1.3 at 1.0 GHz, setup / hold / cell area (run 20)
   * - synthesis estimate
     - -4 (misses 833 ps)
     -
     - 13,292
     -
     - +3, 13,271 cells
   * - detailed placement, ideal clocks
     - -85.0 / -158.8
     -
     -
     -
     - 0.0 (met)
   * - clock tree, before repair
     - -121.7 / -389.7
     -
     - 16,690
     - 3,162.9
     -
   * - clock tree, after repair
     - +4.0 / 0
     - +6.5
     - 18,481
     - 3,270.5
     - +123.4 / +8.0 / 3,258.6
   * - global route, before repair
     - -56.7 / -175.8
     - -13.0
     - 18,481
     - 3,270.5
     - +104.8 / -1.0 / 3,258.6
   * - global route, after repair
     - +23.2 / 0
     - -0.0 (1 end)
     - 18,620
     - 3,291.0
     - +104.8 / +0.6 / 3,259.9
   * - detailed route, flow's extraction, before the ECO
     - +14.8 / 0
     - -7.5 (4 ends)
     - 18,620
     - 3,291.0
     - +115.4 / -6.5 / 3,259.9

Before repair the failing paths were the scan chain ports (at placement and the clock tree, -85.0 and -121.7 ps), the ``H`` address register into tier 1's SRAMs at the tree (-20.6 ps) and tier 1's ``R`` to ``D`` at global route (-56.7 ps, 9 endpoints).
The flow's repair closed each of them at its stage.
After global route no setup endpoint fails, so every family below has no failing endpoint and no total negative slack, and 89 endpoints keep less than +50 ps.

Detailed routing (``make trial-1g2-routed``) reached +14.8 ps of setup at SS on the flow's own extraction, worst on tier 1's ``R`` to ``D`` (``u_tier1.key[4]`` to ``dec_vrf[3]``), and -7.5 ps of hold at FF on 4 endpoints, which the ECO stage repairs in every release.
The stage then stopped on its own clock check: the largest lead of an SRAM clock pin over its latest launching flop at FF was 40.1 ps, over the 40 ps window.
The ECO, finishing and sign-off were therefore not run, and every figure here is the flow's.

Sign-off's early check of the grade on the placed DEF::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 7 s
    PASS  constrained  19 of 19 items passed, 79 s
    PASS  exceptions   3 of 3 items passed, 79 s
    PASS  sdc          21 of 21 items passed, 79 s
    SIGNOFF PARTIAL lehigh_ttd_1g2 (not signed off): 5 passed; not run: design, bench, ...

Path families
-------------

The named families, each with its worst slack at SS after the flow's repair at the clock tree and at global route, the number of its endpoints under +50 ps at global route, and its worst path at global route: logic cells between the two registers, wire along the path (the Manhattan distance from each driving cell to the cell it drives, summed) and where it starts and ends.
The die's origin is the south-west corner; the SRAM band lies along the north edge above y = 75 um, the key ports on the west edge and the decision ports on the east edge at x = 317.2 um.

.. list-table::
   :header-rows: 1

   * - family
     - tree (ps)
     - global route (ps)
     - ends under +50 ps
     - worst path at global route
     - logic cells
     - wire (um)
     - from (x, y) to (x, y) in um
   * - engine's victim choice
     - +32.1
     - +41.7
     - 3
     - ``m_bucket0`` to ``victim_slot_q``
     - 18
     - 22
     - (135, 59) to (149, 57)
   * - tier 1 ``R`` to ``D``
     - +9.0
     - +49.8
     - 1
     - ``u_tier1.key`` to ``dec_vrf``
     - 16
     - 78
     - (151, 67) to (213, 65)
   * - tier 2 ``R`` to ``D``
     - +45.2
     - +52.6
     - 0
     - ``u_tier2`` ``r_word`` to ``dec_vrf``
     - 12
     - 197
     - (67, 71) to (227, 52)
   * - tier 3 ``R`` to ``D``
     - +4.0
     - +36.3
     - 2
     - ``u_tier3.key`` to ``dec_vrf``
     - 15
     - 242
     - (89, 51) to (221, 64)
   * - ``D`` to ``dec_*`` (500 ps outside)
     - +33.2
     - +29.1
     - 10
     - ``dec_vrf[5]`` to its port
     - 2
     - 124
     - (201, 65) to (317, 58)
   * - hash, ``K`` to ``H``
     - +55.5
     - +25.6
     - 4
     - ``k_key`` to ``h_bucket``
     - 8
     - 41
     - (124, 43) to (125, 62)
   * - engine into ``K``
     - +73.5
     - +28.4
     - 7
     - ``u_engine.state_q`` to ``k_key``
     - 13
     - 93
     - (139, 42) to (116, 42)
   * - ``key_valid`` to the engine's state
     - +38.0
     - +46.7
     - 6
     - ``key_valid`` to ``u_engine.clear_bucket_q``
     - 9
     - 164
     - (0, 19) to (139, 43)
   * - key ports into ``K`` (400 ps outside)
     - +36.3
     - +28.3
     - 36
     - ``key_type[1]`` to ``k_key``
     - 4
     - 141
     - (0, 19) to (115, 45)
   * - SRAM gate enables
     - +256.6
     - +289.5
     - 0
     - ``h_ce3`` to a tier 3 gate
     - 2
     - 102
     - (86, 151) to (65, 71)
   * - address cycle, ``H`` into the SRAMs
     - +107.2
     - +138.6
     - 0
     - ``h_word`` to a tier 1 SRAM
     - 4
     - 201
     - (128, 132) to (307, 116)

Other families under +50 ps at global route, found by grouping every endpoint under the margin by its start and end registers:

.. list-table::
   :header-rows: 1

   * - family
     - global route (ps)
     - ends under +50 ps
     - logic cells
     - wire (um)
   * - engine state to the write target (``state_q`` to ``target_bucket_q``)
     - +23.2
     - 8
     - 16
     - 23
   * - chain outputs, from ``R`` and ``H`` registers (flow constraints only)
     - +24.4
     - 5
     - 2 to 3
     - 70 to 219
   * - ``key_valid`` to the ``K`` clock gate's enable
     - +30.8
     - 1
     - 6
     - 149
   * - engine tier to its cursor (``tier_q`` to ``cursor_q``)
     - +32.7
     - 4
     - 13
     - 41
   * - capture select into the result word (``r_cap_*`` to ``res_word``)
     - +33.2
     - 7
     - 10
     - 133 to 146
   * - engine tier to a path word's clock gate
     - +37.3
     - 2
     - 8
     - 39
   * - engine move count to the capture slot (``moves_q`` to ``r_cap_slot``)
     - +42.0
     - 1
     - 19
     - 26

The chain output paths exist only in the flow's constraints, which time the chains at the functional clocks with 500 ps outside, half of the 1.0 GHz period; sign-off bounds the chain ports as static in the functional mode and times them at 10 ns in shift.
At 0.833 ns those 500 ps are 60% of the period, so the flow repairs paths that sign-off never times.
Hold at FF after global route is no worse than -0.0 ps on one endpoint (``h_we1`` into a tier 1 read flag), and every other hold endpoint keeps more than +0.1 ps.

``R`` to ``D`` between releases 1.2 and 1.3
--------------------------------------------

Each tier's worst ``R`` to ``D`` path on the release builds, at 1.0 GHz with sign-off's extraction at SS, from ``make tier-path-trace``:

.. list-table::
   :header-rows: 1

   * - release, tier
     - slack (ps)
     - launch / capture clock (ps)
     - clock to output (ps)
     - logic cells
     - cell / net delay (ps)
     - wire (um)
   * - 1.2, tier 1
     - +87.2
     - 305.2 / 256.5
     - 137.5
     - 15
     - 663.4 / 28.5
     - 158
   * - 1.3, tier 1
     - +174.1
     - 304.3 / 255.9
     - 144.6
     - 13
     - 588.4 / 13.0
     - 66
   * - 1.2, tier 2
     - +174.0
     - 297.9 / 256.5
     - 100.3
     - 13
     - 611.9 / 37.7
     - 205
   * - 1.3, tier 2
     - +255.7
     - 299.1 / 259.2
     - 71.3
     - 14
     - 569.6 / 25.2
     - 104
   * - 1.2, tier 3
     - +148.4
     - 302.0 / 256.5
     - 130.5
     - 12
     - 608.2 / 32.7
     - 182
   * - 1.3, tier 3
     - +252.8
     - 296.2 / 259.2
     - 111.0
     - 12
     - 529.8 / 38.1
     - 117

The clock is not the cause: each tier's launch and capture arrivals differ by at most 5.8 ps between the releases.
On tier 1 the data path from the key copy's output to ``D`` took 829.4 ps in release 1.2 (137.5 ps clock to output, 663.4 ps in 15 cells, 28.5 ps of nets) and 746.0 ps in release 1.3 (144.6, 588.4 in 13 cells, 13.0), 83.4 ps less.
Each cell on the two paths, with its delay at SS and its place (x, y in um)::

    release 1.2: key[19] (142, 71)                  release 1.3: key[78] (153, 69)
      INVx2    62.7  (177, 72)                        INVx1 R 128.3  (158, 71)
      INVx1    33.5  (181, 72)                        AO221   48.0  (177, 71)
      XOR2x2   36.1  (181, 72)                        OR5     56.0  (176, 71)
      AO221    37.2  (182, 72)                        OR4     48.6  (173, 71)
      OR5      53.5  (183, 71)                        OR5     58.3  (172, 66)
      OR4      44.5  (184, 66)                        INVx3   29.9  (172, 66)
      OR4      41.5  (187, 66)                        OR4     30.2  (173, 66)
      INVx1    11.8  (186, 66)                        OR3x2   29.6  (174, 66)
      AND5     51.5  (186, 67)                        OR2x2   35.7  (176, 66)
      OR3x4    38.9  (187, 67)                        BUFx6f  29.8  (176, 67)
      OR4x2    54.1  (198, 66)                        OA222x2 46.5  (175, 67)
      OA332x2 100.8  (156, 68)                        OA21x2  35.8  (163, 68)
      OA331    49.6  (199, 69)                        AOI21   11.6  (174, 68)
      AND4     35.3  (199, 69)                      dec_vrf[8] (175, 68)
      NOR2     12.4  (199, 69)
    dec_action[1] (199, 69)

Most of the 83.4 ps is where the placer put the decision registers.
The 16 registers of ``dec_action``, ``dec_vrf`` and ``dec_tier`` lay between x = 197.5 and 211.5 um in release 1.2 (mean 202.7) and between 173.3 and 185.4 um in release 1.3 (mean 176.8), 26 um further west, nearer the tier 1 key copy at x = 153 to 157 um.
On release 1.2's tier 1 path the last part of the slot and tier select sat beside ``D`` at x = 186 to 199 um, and one gate of it (``OA332x2``) was pulled 43 um west, to x = 155.5 um, by its other inputs: it drove 10.95 fF back east in 100.8 ps, and the wire along the path came to 158 um.
In release 1.3 the whole path lies between x = 153 and 177 um, no cell after the first takes more than 58 ps, and the wire is 66 um.
The one gate pulled west (about 50 ps more than a select gate takes on a short wire) and the 15.5 ps of extra net delay account for about 65 ps; the rest is a mapping and sizing that differ in detail (15 cells against 13, and release 1.3's first inverter, an RVT ``INVx1`` with 128.3 ps, is the slowest cell of either path).
Nothing in the floorplan or the constraints holds ``D`` where it is: the flow places it by wire length and timing, and any change of the netlist (release 1.3 added the 18 SRAM gates and their buffers) may move it by tens of microns.
The same 26 um were not paid back on the outputs: ``D`` to ``dec_*`` had +139.3 ps in release 1.2 and +172.0 ps in release 1.3, because in release 1.3 repair put a ``BUFx2`` beside the register to drive the wire in its place (clock to output 72.3 ps into 2.0 fF, against 125.1 ps into 12.1 fF in release 1.2).

The two cycles from ``R`` to the decision ports
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - layout
     - worst ``R`` to ``D`` (ps)
     - ``D`` to ``dec_*`` (ps)
     - ``D`` registers, x (um)
   * - release 1.2 at 1.0 GHz, sign-off (run 18)
     - +87.2
     - +139.3
     - 197.5 to 211.5
   * - release 1.3 at 1.0 GHz, sign-off (run 20)
     - +174.1
     - +172.0
     - 173.3 to 185.4
   * - release 1.3 at 1.0 GHz, less 167 ps each (0.833 ns, no repair)
     - +7.1
     - +5.0
     -
   * - trial at 0.833 ns, clock tree, after repair
     - +4.0
     - +33.2
     - 177.4 to 256.7 (placed)
   * - trial at 0.833 ns, global route, after repair
     - +36.3
     - +29.1
     - 177.4 to 256.7 (placed)
   * - trial at 0.833 ns, detailed route, flow's extraction
     - +14.8
     - more than +45.3 (not among the 10 worst)
     -

The trial placed the decision-field registers over 79 um (x = 177.4 to 256.7 um), so each bit trades its two cycles differently.
Moving ``D`` east shortens the output wire and lengthens the select's last wire by the same amount, and which cycle gains more depends on what drives each wire.
A select gate pays dearly for wire (release 1.2's ``OA332x2`` took 100.8 ps into the 10.95 fF of its 43 um, where the path's other cells take 12 to 63 ps), while a buffer sized for it pays less (the trial's ``INVx3`` took 54.7 ps into the 18.7 fF of about 117 um of output wire).
``D`` is therefore best kept beside the select, with the long wire to the east edge driven by strong buffers.
The output path has more to gain from its cells than from placement: its port buffer is a ``BUFx2`` that takes 102.7 ps into the 10 fF load, and its wire driver an ``INVx3`` at 54.7 ps into 18.7 fF.
The plan for release 1.4 (``doc/plan.rst``, Release 1.4) shortens the select, fixes ``D`` in a region that balances the two cycles, and strengthens the port buffers; with those we expect each cycle to keep about +20 ps or more at sign-off, so four cycles stay.

Area and utilisation
--------------------

The floorplan check gives the trial 52.48% placed, taps left out, as release 1.3 (``make check_floorplan FLOW_DIR=build/trial_1g2/flow``); repair at placement added 17 um2 of design area (25,771 against 25,754 um2 with the SRAMs).
After global route the trial has 18,620 cells and 3,291.0 um2 of cell area, 283 cells and 31.1 um2 (1.0%) more than release 1.3 at the same stage, and 53.4% of the core in cells, taps and macros by the flow's measure (release 1.3: 53.3% at global route).
Release 1.3's ECO then added 37.7 um2 of hold cells to reach 3,297.6 um2 and 52.48% placed by sign-off's measure, so the repairs at 0.833 ns have so far used about 31 of the roughly 250 um2 that the fixed outline leaves.
SLVT cells are 0.21% (release 1.3: 0.06%) and hold cells 3.90% of the cell area.

Power
-----

We have no power figure for the trial's own database.
The flow's own power report needs an activity for every net, and the trial's netlist carries no RTL names on its nets, so a simulation of the RTL cannot be read onto it; the flow has no gate-level simulation of its own, and sign-off's power check needs the routed design, which the trial did not reach.
Run 23 therefore took sign-off's power of release 1.3's routed layout under the grade's configuration, with the workload at 0.833 ns: 37.65 mW at SS at 595 keys per microsecond against the 42.1 mW goal, 0.51 mW more than at 1.0 GHz, an estimate on the abstract SRAM view (``runs/23_power_at_1g2.rst``).

What failed or went unchecked
-----------------------------

* The trial's figures are the flow's, on estimated parasitics up to global route and on the flow's extraction at detailed route; none is sign-off's.
* The detailed routing stage stopped on the SRAM clock lead at FF (40.1 ps over a 40 ps window), so there is no routed, finished trial and no sign-off timing at 1.2 GHz.
* The hold at FF before the ECO (-7.5 ps on 4 endpoints) was not repaired, since the ECO was not run.
* The families' worst paths are the timer's worst per family; a family's other endpoints were counted, not traced.
* The ``R`` to ``D`` trace explains the 82 to 104 ps by the decision registers' place on the two release layouts; the placer's reason for moving them was not traced further than the changed netlist.
* No power figure on the trial's own database (above); run 23 gives release 1.3's layout at 1.2 GHz.
* Every figure that involves the SRAMs rests on the abstract, typical-only ``fakeram`` view and is an estimate.
