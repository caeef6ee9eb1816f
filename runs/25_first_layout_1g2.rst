Run 25: release 1.4's first layout at 1.2 GHz
==============================================

Run 25 lays out release 1.4's RTL with release 1.4's flow at the 1.2 GHz grade's constraints and signs the one layout off under both configurations.
The RTL is that of ``0ff7aa7``: the four changes of the plan (Release 1.4) and the victim choice as one table.
The flow is release 1.3's with the plan's changes: regions for ``D``, ``K`` and ``H``, decision port buffers of at least ``BUFx4`` with one wire buffer each, the SRAM tree aimed at the middle of its lead window, and the chain ports' flow budgets at half the clock period.
The build is that of merge commit ``6abb655``, made with ``make layout`` on 8 threads with ``SYNTH_FLOW`` and ``FLOW_SDC`` set to ``constraints/flow_1g2.sdc``, in about one minute.
Commit ``4e2dcc3``, which changes only the copy assertions, came after it and gives the same netlist.

Path families
-------------

``scripts/trial_paths.tcl`` read the families of run 21 on this build after the flow's repair at global route, on global-route parasitics, at SS with the flow's derates.
Families that no longer have an endpoint under +50 ps were read with a margin of 200 ps.

.. list-table::
   :header-rows: 1

   * - family
     - run 21 (ps)
     - run 25 (ps)
     - gain (ps)
   * - tier 1 ``R`` to ``D``
     - +49.8
     - +101.0
     - +51.2
   * - tier 2 ``R`` to ``D``
     - +52.6
     - +83.6
     - +31.0
   * - tier 3 ``R`` to ``D``
     - +36.3
     - +135.9
     - +99.6
   * - ``D`` to ``dec_*``
     - +29.1
     - +45.7
     - +16.6
   * - engine state to the write target (``target_bucket_q``)
     - +23.2
     - +114.6
     - +91.4
   * - engine into ``K``
     - +28.4
     - +70.5
     - +42.1
   * - ``key_valid`` to the engine's state
     - +46.7
     - +54.9
     - +8.2
   * - ``key_valid`` to the ``K`` clock gate
     - +30.8
     - +67.0
     - +36.2
   * - key ports into ``K``
     - +28.3
     - +52.4
     - +24.1
   * - hash ``K`` to ``H``
     - +25.6
     - +46.3
     - +20.7
   * - capture select into the result word
     - +33.2
     - +53.5
     - +20.3
   * - engine tier to a path word's clock gate
     - +37.3
     - +41.4
     - +4.1
   * - victim choice
     - +41.7
     - +56.0
     - +14.3
   * - chain outputs (flow constraints only)
     - +24.4
     - +60.2
     - +35.8

The worst endpoint of ``cursor_q`` now starts at ``key_valid`` (+54.4 ps), and no path from the engine's tier to its cursor is under +200 ps.
With the four planned RTL changes and release 1.3's flow (a layout of ``c172d71`` to global route), the victim choice read +22.3 ps, just above the plan's +20 ps bound for its fallback, and the tier ``R`` to ``D`` families +52.3, +53.1 and +68.8 ps with ``D`` drifting to x = 235 um.
The victim slot as one table (``0ff7aa7``) and the regions account for the rest.

The expected gain for tier 1 was about 90 ps (50 ps from the key copies, 40 ps or more from the selects), and 51.2 ps came at global route.
The key copy's fanout tree was removed as planned, but the compare and select still take 10 to 13 cells.

Sign-off
--------

``signoff run`` on this build, the whole run under each configuration, with the views of ``make handoff-views`` from sign-off's extraction::

    lehigh_ttd_1g2 (clk 0.833 ns)
    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        8 of 8 items passed
    SIGNOFF FAIL lehigh_ttd_1g2 (not signed off): 28 passed; failed: rebuilt, record
    lehigh_ttd (clk 1.0 ns)
    SIGNOFF FAIL lehigh_ttd (not signed off): 28 passed; failed: rebuilt, record

Only ``rebuilt`` (the committed timing models are release 1.3's) and ``record`` (new figures) failed, as they must before the release commits the views and the figures.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 at 1.0 GHz (run 20)
     - run 25 at 1.0 GHz
     - run 25 at 1.2 GHz
   * - setup at SS, ``func`` (ps)
     - +126.0
     - +199.7
     - +69.4
   * - setup at the decision ports, SS (ps)
     - +191.3
     - +249.4
     - +82.4
   * - hold at FF (ps)
     - +9.0
     - +7.8
     - +7.8
   * - power at 595 keys per microsecond (mW)
     - 37.14
     - 37.46
     - 38.00
   * - static drop, VDD / VSS at 595 keys per microsecond
     - 0.82% / 0.82%
     - 1.20% / 0.80%
     - 1.36% / 0.99%
   * - cell area (um2)
     - 3,297.6
     - 3,353.1
     - 3,353.1

The worst setup path at 1.2 GHz runs from the engine's ``tier_q`` to a path word's clock gate enable.
The worst hold at FF is a scan input fed from ``k_ready_copy[3]``.
Power and drop are estimates on the abstract SRAM view.

Clock tree and area
-------------------

On the flow's extraction after finishing: skew over flops and SRAM clock pins 59.0 ps at SS and 36.4 ps at FF, insertion delay 296.1 ps at SS, and each SRAM clock pin 15.9 to 33.8 ps ahead of its launching flops at FF (run 21 stopped at 40.1 ps).
The own clock tree check on the same layout read the same skew and insertion delay.
The floorplan check reads 52.59% placed; hold buffers take 4.64% of cell area and SLVT 0.11% of cells (18,891 cells).
The abstract is byte for byte release 1.3's.

What failed or went unchecked
-----------------------------

* The own checks that read a sign-off run (the SRAM table, the tier slack, the power summary) looked for the run under the 1.0 GHz configuration's name and failed, and the full-rate run used 1000 keys per microsecond; ``make signoff`` runs them for each grade from release 1.4 on.
* The four-state reset check on the RTL failed on the capture-select copy assertion, which compared unknown values; ``4e2dcc3`` compares bit for bit, and the check then passed.
* An own make target run on this build afterwards remade synthesis and placement from ``4e2dcc3``, while the 1.0 GHz run was reading the netlist; the routed layout was not remade.
