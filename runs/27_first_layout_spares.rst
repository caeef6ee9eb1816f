Run 27: the first layout with spare cells
==========================================

Run 27 lays out release 1.4's RTL (frozen at ``4e2dcc3``) with the spare cells of the plan (Release 1.5) and signs the one layout off under both configurations.
The build is the development build, made with ``make layout`` on 8 threads at the 1.2 GHz flow constraints, each layout in about one minute.
Its last layout is that of commit ``a76227f``, and ``make signoff-checks`` ran on it at commit ``a1f99dd`` (views of this layout committed), in 41.4 minutes, with ``.ci/run`` on 4 threads beside it for ten of them.

Laying the spares in
--------------------

The spares stage (``flow/spares.tcl``) first placed the clusters by density and then, for every function cell beyond 27 um of a cluster, one more cluster at that cell.
That took 28 extra clusters, many of them for one or two cells among the SRAMs or at the port edges.
A version that counted cells in bins and tried every free place on a 2.7 um grid, which is the one kept, needs 26 to 28 clusters for reach, since most of the far cells stand alone.
A third version, which split the busiest cluster until none served more than its share of the function cells, was dropped after one run: it asked for 78 clusters, because the cells count at the nearest cluster and the four clusters inside ``D`` leave their neighbours with far more than a share.

The floorplan check's reach rule then failed on the placed layout, with 50 cells beyond 30 um:

* 31 tie copies at the tier 3 SRAM pins, 8 input port buffers, 4 inverters and 3 buffers of the repair and one decision wire buffer, none of which existed when the spares were laid in
* three netlist cells, ``_23494_`` (42.1 um) and ``_23493_``, the buffers of ``scan_out[5]`` and ``scan_out[4]``, which the stitching gave their chains' last flops, and ``_15637_`` (30.4 um) and ``_15618_``, which drive decision ports and move after the port buffer and the wire buffer.

We took the function cells to be the netlist's cells after scan insertion, which the repair's buffers and tie copies are not, and counted the port pins among the points that the stage must reach.
That left three cells beyond 30 um, all on port paths.
A step after legalisation (``flow/spare_reach.tcl``) now draws a cluster placed by density or reach to any function cell beyond 29 um, where every other cell stays covered, and legalises again::

    SPARE spare31 moved by (2.16, -39.96) um toward a function cell at (199.8, 20.7), 42.1 um from the nearest cluster
    SPARE spare28 moved by (4.16, -29.16) um toward a function cell at (171.6, 29.0), 33.4 um from the nearest cluster
    SPARE spare44 moved by (-25.76, -4.59) um toward a function cell at (271.8, 58.2), 30.5 um from the nearest cluster

With four ``pclk`` clusters by the APB logic (two were planned first, and the first sizing table used all four of their flops), the layout has 61 clusters: 13 in the regions and by the APB logic, 20 by density and 28 for reach.

The floorplan check
-------------------

On the placed layout and on the finished one, every spare rule passes::

    INFO spare cells: 61 clusters, 854 cells, 106.7 um2
    PASS spare_mix: 61 clusters of 14 cells, each on its own tie net; 0 faults
    PASS spare_clocks: 114 spare flops on clk, 8 on pclk in 4 clusters (at least 8 in 4), farthest spare07_flop_0 1.2 um from the APB logic (at most 30.0); 0 faults
    PASS spare_decision_region: 4 clusters (at least 4) with their gates in D's box and flops within 5.0 um of it: spare00 spare01 spare02 spare03
    PASS spare_other_regions: whole clusters in the boxes: K 1 (at least 1) spare04, H 1 (at least 1) spare05
    PASS spare_reach: 13129 function cells, 0 beyond 30.0 um of a cluster, farthest _15630_ at 28.0 um
    PASS spare_chain_ends: 0 spare flops end a chain segment, 122 of 122 in the chains
    PASS chain_balance: mean 694.1 flops, worst 0.1% from it, lengths 694/694/694/694/694/694/694/695
    PASS utilisation: 52.81% placed, taps left out, planned 52.0%, band 51.0% to 53.0%

Each of the eleven bad layouts failed its own check and passed every other (``make check-floorplan-fault``), among them the placed layout without the four clusters of ``D``.

Sign-off
--------

Both whole runs passed 29 checks and failed only ``record``, whose figures are release 1.4's: cell area (3,445.5 um2 against 3,353.1), wire length (336,217 um against 327,548) and, at 1.2 GHz, setup slack (+46.1 ps against +69.4 ps, outside the recorded band of 16.7 ps).
The own checks passed, 10 once and 3 at each grade, the spare tables among them.
The full-rate run at 1.2 GHz passed power and IR (69.05 mW, drop 1.72% on VDD and 1.02% on VSS) and every SRAM took its specified power or more (least margin +1.27 mW).
Two bad inputs no longer failed and were mended before the release:

* The timing model with ``key_valid``'s hold arcs 3 ps lower passed ``compare_timing_model``, because on this layout those arcs are 15.2 ps more pessimistic than sign-off (0.0 ps in release 1.4). The bad input now lowers the hold arcs of the input port with the least hold pessimism by that pessimism and 3 ps.
* The sizing table without the four clusters of ``D`` and the ``pclk`` flops failed the select as well as the decision gates and the type register, because the step after legalisation had moved cluster 28, which the select had used, 29 um south. The bad input now must fail the decision gates and the type register and may fail only parts that take spares of ``D``.

Timing against release 1.4, at SS with 5% OCV and hold at FF, from sign-off:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4, 1.0 / 1.2 GHz (run 26)
     - run 27, 1.0 / 1.2 GHz
   * - setup, ``func``, SS
     - +199.7 / +69.4 ps
     - +213.1 / +46.1 ps
   * - setup at the decision ports, SS
     - +249.4 / +82.4 ps
     - +240.1 / +73.1 ps
   * - hold, ``func``, FF
     - +7.8 ps
     - +8.0 ps
   * - ``R`` to ``D``, worst tier at SS (own check)
     - +263.2 / +96.2 ps
     - +228.4 / +61.4 ps

At 1.2 GHz the worst setup path is ``key_valid`` to the clock gate of ``K`` (+46.1 ps), which release 1.4 passed with +73.7 ps at its input ports.
On the flow's report a buffer of the repair drives 30 loads of the key accept with a 100 ps slew on that path.

The worst ``R`` to ``D`` path of tier 1 (``make tier-path-trace``, sign-off's SPEF at SS, 1.2 GHz) now starts at ``u_tier1.key[49]`` and ends at ``dec_action[1]``::

    tier  slack_ps  launch_clock_ps  capture_clock_ps  clock_to_output_ps  logic_cells  cell_delay_ps  net_delay_ps  wire_um
    1     61.4      309.4            256.2             107.1               13           564.0          8.0           51.6     (run 27)
    1     109.6     316.8            271.0             120.5               13           509.0          15.7          83.9     (run 26)

The decision registers' clock comes 14.8 ps earlier than in run 26, while the tree's insertion delay fell from 296.1 to 289.6 ps and its skew from 59.0 to 52.6 ps, and the logic takes 55 ps more on another start register with the same number of cells and less wire.
Neither change is a cell or wire of the spares, and we have not separated the spares' own cost from the change in placement and repair that they bring.

CI
--

``.ci/run`` on a fresh clone of ``8703a5a`` with an empty home folder, on 4 threads beside the sign-off run, passed its 15 steps in 614 s, the floorplan check's eleven bad layouts among them (11 s).
