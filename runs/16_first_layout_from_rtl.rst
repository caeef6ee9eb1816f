Run 16: the first layout of the type disable from RTL
=====================================================

Run 16 built release 1.1's function from the sources of commits ``81827dd`` to ``00ed699`` by the release 1.0 flow, in the development build folder, on 8 threads.
The layout took 2.7 minutes from synthesis to GDS, and ``make signoff`` 42 minutes.
It was a development run: its figures were read to judge the layout, not recorded.

Sign-off
--------

The whole sign-off run ended SIGNOFF FAIL on two items, both expected of a first run:

* ``rebuilt``: the committed hand-off views were still release 1.1's, built on the ECO layout, so the views rebuilt from this layout did not match them.
* ``record``: the figures moved from those recorded for release 1.0.

Every other sign-off check passed: setup +119.5 ps at SS, hold +0.45 ps at FF (the worst path is an input path from ``key_tag[5]``), power 58.48 mW at SS with keys in every cycle (the workload of release 1.1), IR drop 1.02% on VSS.
These figures rest on the abstract SRAM view and are estimates.

The own checks passed except ``scan_shift``: the chain report of the new port taps had an empty clock column, because the tap's lookup overwrote the segment's clock in the stitching script, so the shift simulation could not read it.
Commit ``386779d`` mended the script; the layout it writes is byte-identical.
Every own check's bad input failed as expected, the new scan-input check among them.
The same check, run on release 1.0's finished layout, reports 31 scan inputs on nets that drive output ports, all on ``dec_*`` outputs, and fails.

Pins
----

With no pin plan, the pin placer chose again within each side, and 172 of the 253 pins stood elsewhere than in release 1.0's abstract.
The chip would have had to follow them, so from commit ``27e759d`` the floorplan places every pin from a plan written from release 1.0's abstract (``doc/plan.rst``, Floorplan), and the layout of this run is not the one that is released.

Type-disable logic and the ``R`` to ``D`` paths
-----------------------------------------------

``make type_disable_cells`` placed the register at (132.0, 11.1) um, the synchronisers at (154.0, 31.3) um, the select and decision gates (28 cells) at (166.4, 60.4) um and the decision registers that they feed at (168.2, 60.5) um, centres from the core's south-west corner.
``make tier-slack`` gave +245.3, +291.8 and +254.1 ps at SS for tiers 1 to 3, and +449.4 ps from the synchronisers to ``D``.

Power at the line rate
----------------------

On this layout, ``signoff run --only power,ir`` with the workload at 595 keys per microsecond (its own output folder) gave 58.21 mW at SS: 52.35 mW in the macros, 1.72 mW in the clock tree, 2.68 mW in sequential cells, 1.46 mW in combinational cells, and 2.51 mW of leakage.
The macros' chip enables were high in 59.4 to 60.3% of the workload's cycles (mean 59.6%), against 92.0 to 92.9% with keys in every cycle.
Power barely falls with the rate because the SRAMs' Liberty charges their internal power on every clock edge, enabled or not.
``make power-summary`` estimated 38.60 mW for the same activity with each macro clocked only while its enable is high.
All these figures rest on the abstract SRAM view and are estimates.
