Lehigh-TTD design review
========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan.
Each finding below was shown with a failing case, and the plan was changed for each.
A second reading of the plan against the requirements added the cases R1 to R4.
Severity is serious (S) or minor (m).
The last column names the test or run that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 6 36 4 30 24

   * - id
     - failing case
     - sev
     - fix
     - covered by
   * - O1
     - The kit's SRAM models OR each write into the old word. An update from VRF 5 to VRF 10 stores 15, a delete leaves the key hitting, a backward move stores the OR of two entries, and a four-state clear stores X.
     - S
     - An overwrite model of each macro with the kit's ports, named to the sign-off configuration and used in every simulation.
     - testbench runs ``commands``, ``moving``, ``fill`` and ``clear`` on that model; ``clear`` fails on the kit's model with stale hits after the clear
   * - O2
     - Read data are X after a cycle with chip enable low. With a tier-wide ``R`` enable, a lookup after an engine write to one macro compares X from the seven idle macros.
     - m
     - Each macro's ``R`` loads only when that macro was enabled two cycles before, and ``D`` loads data fields only for lookups.
     - testbench run ``sparse`` in the four-state simulator, with engine writes next to lookups; the four-state reset check on the RTL and the routed netlist
   * - O3
     - With no register at e2 for key, tag and valid, back-to-back lookups compare one key's read data against the next key and send the wrong tag.
     - m
     - Register ``M`` at e2.
     - back-to-back lookups of different keys in every run, each decision checked against the reference model
   * - O4
     - A walk that reaches a bucket whose slots are all on the path has no victim, and the engine hangs.
     - m
     - The walk ends at once with the outcome full, and nothing has been written.
     - testbench run ``collide`` (five keys on one tier-2 bucket pair); the move protocol model with five keys
   * - E1
     - ``apb_ready`` followed the raw ``presetn``, so a write in the first cycle after the reset completed while the registers were still held.
     - S
     - ``apb_ready`` stays low until the synchronised reset releases.
     - testbench run ``apb_reset``, with a write and read-back in the first cycle after the reset ends
   * - E2
     - An APB reset could not flush the queues cleanly. A stale record was credited to a reused id, and a 3 ns pulse left the pointers 15 apart.
     - S
     - Either reset resets both sides of each queue, neither side leaves reset before the other has been seen in reset, resets last 3 ``pclk`` cycles, and the command in flight finishes its writes and drops its record. From release 1.7 a queue is never full while its write side is in reset.
     - testbench run ``apb_reset`` with an 8-move insertion in flight; from release 1.7 its ``push_across_apb_reset``, a push waiting through a 31.7 ns APB reset with 8 commands passed since the last flush and one in the first cycle after it with 12, each ending OKAY with its record
   * - E3
     - A core reset emptied the table and the queues without telling software, and result reads during the clear returned OKAY.
     - S
     - A sticky status bit with ``irq``, and ``apb_slverr`` on every queue access until the clear is done.
     - testbench run ``core_reset``, with an APB access in the first cycle after the reset ends
   * - E4
     - Asynchronous assertion into synchronous-reset flops left the first reset edge untimed, so ``dec_valid`` could rise with a tag of 0.
     - m
     - Reset assertion also passes the synchronisers, and ``dec_valid`` is low from the third edge.
     - testbench run ``core_reset``; the reset inputs bounded and timed at sign-off (run 06)
   * - E5
     - Holding ``test_mode`` at 1 in the flow stops every edge at the ICGs in the timer, so shift paths get no hold repair; a chain could end on a synchroniser.
     - m
     - The flow's constraints leave ``test_mode`` and ``scan_en`` free, and no chain ends on a synchroniser's first stage.
     - the floorplan and scan check in CI; sign-off crossings and timing in ``shift`` (run 06); the scan shift simulation through every chain
   * - B1
     - At ``TIER1_SLOTS`` = 5 the band needs 331 um and the stacked tier-3 column does not fit the south strip.
     - S
     - At 5, tier 3 stands unstacked as two facing pairs at the west end of the south strip.
     - the floorplan script's branch for five slots; the floorplan check in CI at the chosen value
   * - B2
     - With the macro clocks 80 ps late at FF, 1,584 SRAM inputs need about four hold buffers each, 13% of cell area against the 10% cap.
     - m
     - The macro clock pins arrive 0 to 40 ps ahead of their driving flops at FF, and hold repair may use the HB delay cells.
     - the hold-buffer check (5.6% of cell area), the per-macro slack table and the SRAM clock lead of the flow report (10.6 to 34.4 ps at FF), run 10
   * - B3
     - Read data pins at the north end put tier 3's ``R`` 350 to 380 um from ``D``, 890 ps in RVT.
     - m
     - Macros in R0 and MY with read data at the south end, about 310 um at worst, in LVT.
     - placed timing at SS, read path by path (runs table)
   * - B4
     - In the stacked tier-3 column one macro's clock pin is 42 um from the others, about 20 ps of extra branch.
     - m
     - Those two pins get their own branch of the clock tree.
     - at five tier-1 slots tier 3 stands unstacked in the south strip, so the case does not arise; the clock-tree check over flops and SRAM clock pins (73.2 ps at SS), run 10
   * - B5
     - The IR limit was taken at 0.7 V and TT leakage.
     - m
     - Power and drop are taken at SS, 12.6 mV.
     - sign-off's ``power`` and ``ir`` checks at SS: 1.05% on VSS, run 12
   * - B6
     - One ``pclk`` chain would be twice as long as the others.
     - m
     - Each clock fills whole chains, and one ``pclk`` chain carries the ``clk`` flops left over between two lockup latches; every chain holds 663 or 664 flops.
     - the floorplan and scan check in CI, with its bad inputs; sign-off timing of the lockup paths in ``shift``; the scan shift simulation with both clocks in phase and with either one late, run 10
   * - R1
     - The ``shift`` sign-off constraints held ``test_mode`` at 1, so the gated scan flops had no clock in the timer and no hold check in either mode.
     - S
     - The ``shift`` constraints leave ``test_mode`` free and hold only ``scan_en`` at 1.
     - sign-off timing in ``shift`` (every scan flop clocked and checked for hold)
   * - R2
     - With both queues full, a push that held ``apb_ready`` low until the engine had room would hang the bus, and an engine that dropped records would lose failure reports.
     - S
     - The engine waits for result space and never drops a record; a push to a full queue or a read of an empty one completes at once with ``apb_slverr``.
     - testbench run ``apb_errors`` (18 pushes without a result read)
   * - R3
     - ``key_ready`` cleared one edge after the pipeline entered reset, and the ``pclk`` side accepted pushes for 20 ns after the engine was reset.
     - S
     - ``key_ready`` drops at the third edge and the pipeline resets from the fourth; the engine and the queues' ``clk`` sides reset only after the ``pclk`` side has blocked queue accesses, by an acknowledgement through a synchroniser.
     - testbench run ``core_reset``
   * - R4
     - The random walk was not defined well enough for a model to predict the outcome and move count of an insertion.
     - S
     - The walk starts in the table-0 bucket, victims come from a specified LFSR and pick rule, and the LFSR steps once per victim choice, so results depend only on the commands since core reset.
     - testbench runs ``fill`` and ``moving``, each record checked against the reference model

Change after release 1.0
------------------------

The plan for the type-disable change was reviewed in the same way, by a reviewer who had the requirements, the plan and the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 6 36 4 30 24

   * - id
     - failing case
     - sev
     - fix
     - covered by
   * - T1
     - New flops hung on the nearest leaf of their clock. On the ``R`` tag leaf, gated by lookups and engine reads, a synchroniser ticks only when a lookup passes, so after 1 us of idle a type-0 key taken at e0 sees the old bit at e4 and is decapsulated after software's next access. On a gated queue-word leaf of ``pclk`` the write edge is lost and the APB reset never loads the register.
     - S
     - Ungated leaves only, checked by the ECO script: the synchronisers on a leaf of the ``D`` registers, the register on the leaf of the APB staging registers.
     - testbench run ``commands``: six writes each after more than 1,100 idle cycles, with the first decision placed at c0 to c5 and held to the window; the four-state reset check on the ECO netlist; sign-off's ``crossings`` and ``equiv`` on the ECO configuration
   * - T2
     - With ``TYPE_DISABLE`` = 0x2, type-1 keys every cycle and ``presetn`` low for 30 ns, the register cleared and type-1 keys were decapsulated with ``key_ready`` high, though software never cleared the bit.
     - S
     - The register is reset by the core reset as the ``pclk`` side sees it, not by the APB reset, and a write while queue accesses are blocked ends with ``apb_slverr`` and no effect.
     - testbench runs ``apb_reset`` (a type disabled through a 50 ns APB reset with keys in flight: misses throughout, the register read back after), ``core_reset``, ``clear`` and ``both_resets`` (the register reads 0 after the clear, also after a core reset inside an APB reset; a write during the core reset and during the clear ends with ``apb_slverr``; a write whose access ends at the clearing edge has no effect; accesses to 0x024 in the first cycle after each reset)
   * - T3
     - The tier 3 key copy stands 100 um west of the resolver and also starts tier 3's compare in the ``R`` to ``D`` cycle; an unbuffered branch to the select adds load to that compare.
     - m
     - The type comes from the tier 1 copy, the one nearest ``D``, through its own inverters beside the copy.
     - the ``R`` to ``D`` slack of each tier at SS before and after the ECO (run 15), and from release 1.2 on each layout against release 1.1 (``make tier-slack``)
   * - T4
     - Eight new ``clk`` sinks change their leaf's wire and load; release 1.0 had 6.8 ps of skew headroom at SS.
     - m
     - The synchronisers go on the decision leaf whose latest sink is earliest, each pair beside a sink of mid-range arrival, and no tree buffer changes.
     - the own clock-tree check at SS and FF and the SRAM table on the ECO database; sign-off's ``frozen`` check of the clock trees

From release 1.2 the change is built from the RTL, where the register and the synchronisers are on ungated clocks, so T1 holds by the RTL and is covered by the same testbench runs and sign-off checks.
T3 and T4 are covered on every layout by ``make tier-slack`` and the own clock-tree check.

Releases 1.2 and 1.3
--------------------

The plans for release 1.2 (the type disable in the RTL, and the line-rate workload) and release 1.3 (SRAM clocks gated when idle) were reviewed in the same way.
The cases worked on release 1.2 (the clear after reset, each reset alone, the first cycle after each reset, ``test_mode`` with scan shift, the workload at 1000 and at 595 keys per microsecond, and the type-disable window) showed no fault.
The four findings are in the power plan of release 1.3, and the last column names what covers each on release 1.3 (runs 19 and 20).

.. list-table::
   :header-rows: 1
   :widths: 6 36 4 30 24

   * - id
     - failing case
     - sev
     - fix
     - covered by
   * - P1
     - An ICGx1 beside each macro drives the 25 fF clock pin with 188 ps of delay and 371 ps of slew at SS, beyond the macro's 227 ps slew table and the clock-pin slew limit, and its branch would have to arrive about 190 ps earlier.
     - S
     - The SRAM wrapper takes the gate's size as a parameter and uses ICGx5 or larger (ICGx8DC gives about 46 ps of delay and 32 ps of slew). The enable path's cost is about 110 ps at SS, within its slack.
     - the wrapper refuses a drive below 5 at elaboration; sign-off's ``electrical`` and ``slack`` checks; the own clock-tree check with the SRAM lead window at FF; the per-SRAM table (``make macro-table``), which gives each gate's enable slack and the slew at its SRAM clock pin (39.5 ps at SS at most in run 19) and fails on a missing gate (``make macro-table-gate-fault``)
   * - P2
     - With keys at 595 per microsecond, a key in cycle n and none in n+1: chip enables held behind ``H``'s gate keep the lookup's 1s through idle cycles, so the macros are clocked in about 97% of the cycles (about 55 mW against a goal of about 42 mW), and no output shows it.
     - S
     - The chip enables stay on the ungated clock, loaded in every cycle and 0 in every cycle with nothing issued, and an RTL assertion states it.
     - the assertion ``a_idle_chip_enables`` in every testbench run, which fails on a lookup that holds the enables (``make sim-enable-fault``, in CI); ``make power-summary``, which sets each SRAM clock pin's share of cycles clocked in sign-off's activity against its enable share and fails on one clocked more than a point beyond it (59.4 to 60.3% against 59.4 to 60.3% in run 19), and fails on free-running SRAM clocks (``power-summary-fault``)
   * - P3
     - The plan counted 16 macros in its earlier sections and 18 in the power section; at 16 the logic would take about 13.6 mW rather than about 8.
     - m
     - The plan states the built count (18 at ``TIER1_SLOTS`` = 5), and release 1.3's goal is fixed from release 1.2's own sign-off power at 595, not from the estimate.
     - release 1.2's power at 595 and at full rate in its run record
   * - P4
     - Gated at 595 keys per microsecond, a 256x128 macro enabled in 59.6% of the cycles takes 1.60 mW plus 0.13 mW of leakage, under the 2.0 mW with which the specification states the static drop, so sign-off's IR check at 595 no longer stands for the specified condition.
     - S
     - A second run of sign-off's power and IR checks with a key in every cycle, part of ``make signoff``, and a script that shows every SRAM at or above its specified power in that run.
     - ``make power-full-rate`` (sign-off's ``power`` and ``ir`` with ``-D key_mpps=1000``, then ``scripts/sram_power_floor.py``, which fails on an SRAM lowered below its figure); in run 19 every SRAM took 2.74 mW or more and the drop was 1.084%

Release 1.4: the 1.2 GHz speed grade
------------------------------------

The plan for the 1.2 GHz grade was reviewed with release 1.3's testbench run by sign-off at 0.833 ns on release 1.3's RTL.
The reviewer found no limit kinder than the requirements and checked the throughput floors at 0.833 ns (1200 and 1050 lookups per microsecond), the key rates of 595 and 1200 per microsecond, the power estimate (about 38 mW) and the full-rate IR estimate (about 1.3%).
The last column names what covers each finding now, or the release 1.4 step that will.

.. list-table::
   :header-rows: 1
   :widths: 6 36 4 30 24

   * - id
     - failing case
     - sev
     - fix
     - covered by
   * - S1
     - Release 1.3's testbench fails two of its twelve runs at 0.833 ns, both on its own assumptions of a 1 ns clock: ``commands`` waits 1,100 cycles for at least 1 us without lookups (916 ns), and ``core_reset`` expects ``apb_slverr`` on a push made a fixed number of ``pclk`` cycles after a core reset, when the clear, counted in ``clk`` cycles, has ended.
     - S
     - The testbench is made correct at any ``clk`` period from 0.8 to 1.25 ns before it is locked again, with no check dropped or loosened; the grade names its own design file with ``clk`` at 0.833 ns.
     - the testbench after commits ``bbfbfd1`` to ``cf8eeed``: every run at 0.8, 0.833, 1.0 and 1.25 ns and the workload at 595 keys per microsecond at each (``make sim-periods``), and sign-off's ``bench`` for both configurations (``make ci-function``, ``make ci-function-1g2``), all in CI; ``core_reset`` fails unless a push and a ``TYPE_DISABLE`` write end in ``apb_slverr`` while ``STATUS`` shows queue accesses blocked, seen to fail with the accesses made 40 ``pclk`` cycles later; run 22 (release 1.3's figures at 1.0 ns unchanged)
   * - S2
     - An engine that learns a cycle late that it lost the slot either issues a later operation first or issues one twice; a wait counter on the same late signal lowers ``key_ready`` after 8 keys, and the testbench checks refusals only from below.
     - S
     - The grant and ``key_ready`` decide on ``key_valid`` in its own cycle; any late signal is model-checked first; an RTL assertion holds the arbitration rule in both directions.
     - release 1.4: none of its RTL changes uses a late signal (the engine's next state is chosen by ``eng_grant`` at its flops), so no new model run is due; the assertion ``a_arbitration`` in the lookup holds the rule in both directions in every testbench run on the RTL (sign-off's ``bench`` at both grades), and ``make sim-assertion-faults`` (in CI) builds an 8-in-9 and a 6-in-7 rule, each of which fails it
   * - S3
     - ``after_idle`` predicts the completing ``clk`` edge of a ``TYPE_DISABLE`` write as twice the ratio of the periods, 26 edges at 0.8 ns against the 25 in 20 ns, and 23 or 24 by phase at 0.833 ns, so a locked testbench could pass once and fail after a change of phase.
     - S
     - Predicted edges are counted from the simulated clocks, accesses meant to fall inside the clear are made early enough at 0.8 ns, and the testbench is locked again only once it is correct at every period.
     - ``after_idle`` counts the ``clk`` edges from the simulated clock and moves a write that would complete on a ``clk`` edge to the next ``pclk`` edge; ``make sim-periods`` at the four periods, in CI
   * - S4
     - With ``D`` where it stands, the two cycles from ``R`` to the decision ports leave about +39 ps between them at 0.833 ns, and ``R`` to ``D`` moved 82 to 104 ps between releases 1.2 and 1.3 with the same logic; a testbench that checks a latency of exactly four leaves no fallback.
     - S
     - The trial traces the movement and measures the pair; four cycles stay unless the restructured logic cannot hold about +20 ps on each cycle on two layouts, in which case a reserve cycle gives a latency of five at both grades. The testbench takes the latency from the first decision and fails over six.
     - run 21 (the movement traced to the place of the decision registers; the pair at +36.3 and +29.1 ps after global route, four cycles kept); the ``latency_cycles`` figure of every testbench run, held at four by the configurations' goals and at six or fewer by the locked goal; release 1.4's first layout (run 25) and its release layout (run 26): with ``D`` in its region, ``R`` to ``D`` holds at least the worst setup slack of +69.4 ps and ``D`` to the decision ports +82.4 ps at sign-off at 1.2 GHz, so the reserve cycle's rule is not met and the latency stays four cycles
   * - S5
     - The crossings' maximum delays were argued as one ``clk`` cycle of 1.0 ns; every repair at 1.2 GHz must fit in about 250 um2 since release 1.3 placed at 52.48%; the locked period of 0.833 ns is a ceiling, so an SDC at 0.8333 ns would fail it.
     - m
     - The bounds are restated from what holds them, the trial measures the repairs' area, and the SDC uses 833 ps.
     - the comment on the crossings in ``constraints/common.sdc``; run 21 (31.1 um2 added by the repairs at global route); ``make speed-grade`` and sign-off's ``sdc`` check of the grade (passed in run 21's early check)
   * - S6
     - The copy assertions of release 1.4 compared a copy with its register by ``==``, which is unknown while both hold unknowns; the engine's capture select is unknown until its first read and the per-tier copies load it with every lookup, so a four-state run fails in every cycle.
     - m
     - Copies are compared bit for bit, unknowns included (``===``).
     - the four-state reset check on the RTL (``make reset-x-rtl``), which found it; every testbench run in the four-state simulator at 1.0 and 0.833 ns (``make sim-four-state``); commit ``4e2dcc3``
   * - S7
     - With the four planned RTL changes and release 1.3's flow, the victim choice read +22.3 ps at global route, 2.3 ps above the bound at which the plan falls back to a registered eligible mask and an extra cycle for each move.
     - m
     - The victim slot is one table on the eligible mask and three LFSR bits, and each path entry is compared with its own table's bucket, with the engine's cycles unchanged.
     - commit ``0ff7aa7``, compared with the old count, remainder and ranked search for all 256 inputs in the simulator; every testbench run; run 25 (+56.0 ps at global route, 15 cells)
   * - S8
     - Two own checks were wrong for the 1.2 GHz grade: the power summary took ``clk``'s period from the 1.0 GHz design file for a power-only run (SRAMs clocked in 117.6% of cycles), and the hand-off SDC check's list was expanded before the grades were set, so it ran at neither grade while the view checks passed.
     - S
     - The power summary reads the design file of the run it summarises; the check list is expanded when the checks run, and a 1.0 GHz SDC timed against the 1.2 GHz run is a new bad input.
     - commits ``e2c4851`` and ``07638c4``; ``make signoff`` in run 26 (the SDC check at each grade and the full-rate run's clocked shares)

Release 1.5: spare cells
------------------------

The plan for release 1.5 was reviewed in the same way, with the requirements, the plan, release 1.4's records and the flow scripts.
The reviewer worked release 1.1's type disable and an APB status bit through the planned spares.
The last column names what covers each finding.

.. list-table::
   :header-rows: 1
   :widths: 6 36 4 30 24

   * - id
     - failing case
     - sev
     - fix
     - covered by
   * - M1
     - Too few spares at ``D`` for a change the size of release 1.1's. One cluster makes at most five two-input ANDs and holds two flops, and gates 30 um away add about 60 um of wire (about 10 fF) on ``R`` to ``D``, which holds +96.2 ps at SS at 1.2 GHz (run 26).
     - S
     - Release 1.1's change is the sizing case. At least four clusters (16 gates that can make an AND, 8 ``clk`` flops) stand within about 5 um of D's box, and a table shows each part of the change covered.
     - the sizing table (``make spare-tables``, among ``make signoff``'s own checks), seen to fail on a spare list without D's clusters and the ``pclk`` flops (``make spare-sizing-fault``); the floorplan check's ``spare_decision_region`` rule in CI, which fails on a placed layout with D's clusters taken out (release 1.6's change on the spares is still to come)
   * - M2
     - One or two clusters of ``pclk`` flops give 2 to 4 flops, and a change like the type disable leaves none for a second one (a status bit needs 3 ``pclk`` flops, release 1.1's register needed 4). A ``clk`` spare cannot move to ``pclk`` later.
     - S
     - At least two ``pclk`` clusters (4 flops or more), with further ``clk`` clusters by the APB logic for their gates. We lay four ``pclk`` clusters (8 flops) and three ``clk`` clusters.
     - the floorplan check's ``spare_clocks`` rule, which fails on a spare flop clocked through a clock gate; the clock column of the spare table; the type register part of the sizing table
   * - M3
     - Spare gates placed in the groups of ``D``, ``K`` and ``H`` would leave them, because the flow removes every non-sequential cell from every group before legalisation.
     - m
     - Spares stay in their region's group, and the release of repair cells from the groups leaves them.
     - the region column of the spare table; the floorplan check's ``spare_decision_region`` and ``spare_other_regions`` rules; the flow's region check at every stage
   * - M4
     - A spare flop can end a chain segment (about 11 segment ends among about 5,500 flops), and a later change may make it a synchroniser's first stage.
     - m
     - Stitching treats spare flops as first stages, so none ends a segment or stands just ahead of a lockup latch.
     - the floorplan check's ``spare_chain_ends`` rule, which fails on a layout with a spare flop moved to the end of chain 0; the chain positions in the spare table; the scan shift simulation
   * - M5
     - The budget figures were stale: release 1.2's 3,308 um2 of cells, a cluster area that the planned mix does not give, and utilisation taken over the die.
     - m
     - Budgets from release 1.4 (3,353 um2 of cells, 1.75 um2 a cluster, utilisation over the 48,658 um2 core). Worked through the reach rule, the design then needed 61 clusters rather than the 36 first estimated, and the plan's budget is corrected.
     - the plan's Release 1.5 budgets; the release record (run 28)

Release 1.6
-----------

The plan for release 1.6 was reviewed with the requirements and the plan, release 1.5's interface specification, the RTL of the ``D`` stage and the APB block, the crossing constraints, the spare tables and run 28's figures.
The reviewer worked a miss, a hit, a disabled type, writes around the core reset and the window, and ``R`` to ``D`` at 1.2 GHz through the spares.
No netlist or routed database was read.

.. list-table::
   :header-rows: 1
   :widths: 6 36 4 30 24

   * - id
     - failing case
     - sev
     - fix
     - covered by
   * - E1
     - The own spare checks fail on any layout that uses the spares: a taken spare has an input off its tie net and a connected output, the ``pclk`` rule asks for 8 spare flops where 4 are left, and the sizing table asks for 16 gates at ``D`` where fewer remain. ``make signoff`` runs both on each layout.
     - S
     - The ECO stage writes a table of the spares taken. On the release 1.6 layout untaken spares keep the tie and open-output rules, taken ones are held to their recorded nets, the counts take untaken spares against release 1.5's targets less what was taken, and the sizing table is re-run as a report.
     - the floorplan check and the spare tables on the release 1.6 layout in ``make signoff``, and their bad inputs (a taken spare off its recorded net, an untaken spare wired)
   * - E2
     - With both registers set, every lookup of the type is trapped, known endpoints included, for the length of a rewrite under ``TYPE_DISABLE``, and ``TYPE_DISABLE``'s stated outcome changes.
     - S
     - Only a miss of an enabled type is trapped: bit 1 of ``dec_action`` takes ``dec_enable & trap_sel & ~hit``, and a disabled type gets transit whatever ``MISS_TRAP`` holds.
     - the patched testbench's checks with both registers set (a hit, a miss, a disabled type) on the patched RTL and on both release 1.6 netlists under both configurations
   * - E3
     - Tier 1's ``R`` to ``D`` has +61.4 ps at 1.2 GHz, a spare is an x1 cell that cannot be resized, and a miss term of tied-low cells adds levels, so 20 ps a gate was too kind.
     - m
     - About 30 ps a spare level, and the resolved action passes one spare level: a spare ``NAND2`` takes over the inverter ahead of ``dec_action[1]``. The miss, from ``dec_tier``'s data inputs, arrives about 65 ps earlier and passes three levels, since no net of the netlist holds the miss.
     - the tier slack check before and after at both grades, and sign-off's setup check at both grades, in runs 29 and 30 (run 30 is release 1.6's record)
   * - E4
     - The ``pclk`` spare flops are clocked about 80 ps ahead of ``D``'s at FF, so a ``clk`` edge just before the write can take the new bit, and at 1.2 GHz the 1 ns bound lets the bit miss c2, so a decision at c4 could still see the old value.
     - m
     - The new crossings and the type disable's are bounded at 800 ps from the 0.833 ns period, and the window reads: c1 or earlier old, c2 or c3 either, c4 or later new. Releases 1.1 to 1.5 list the narrower statement as open.
     - sign-off's timing of the bounded crossings at both grades, and the patched testbench's window checks for both registers
