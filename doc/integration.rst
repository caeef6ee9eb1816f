Lehigh-TTD integration notes
============================

Lehigh-TTD is the tunnel termination lookup of one ingress pipeline, a flat ASAP7 block that closes at 1.0 GHz in the SS corner.
Keys come from the parser on the west edge, decisions go to the match-action stage on the east edge, and software reaches the block over APB on the south edge.
Function, ports and registers are given in the Lehigh-TTD design plan and the Lehigh-TTD interface specification.

The figures below come from run 09, the layout of commit ``f8ca255`` rebuilt by ``make signoff``, unless another source is named.
Runs 10 and 13 rebuilt the same layout with the same figures.
Run 13 made release 1.0, commit ``b6120f0``, whose committed views in ``views/`` equal those it rebuilt.

Outline and pins
----------------

The die is 317.196 x 159.84 um (50,701 um2) with its origin at the lower left corner, and the LEF macro has exactly that size, with ``FOREIGN lehigh_ttd 0 0`` and ``CLASS BLOCK``.
The core is 312.876 x 155.52 um (5,794 sites by 576 rows) and starts at (2.16, 2.16), and the outline is fixed (Lehigh-TTD design plan, Floorplan).

.. table:: Signal pins in the LEF of run 09, centres in um from the block origin

   ===============================  ====  =====  =====  ======================  ===========
   ports                            pins  side   layer  position                least pitch
   ===============================  ====  =====  =====  ======================  ===========
   ``key_*``, ``key_ready``         116   west   M4     y 15.420 to 26.460      0.096
   ``dec_*``                        33    east   M4     y 22.236 to 67.356      0.096
   ``apb_*``, ``irq``               82    south  M5     x 109.500 to 135.420    0.096
   ``pclk``                         1     south  M5     x 122.268
   ``presetn``                      1     south  M5     x 131.484
   ``rst_n``                        1     south  M5     x 134.268
   ``test_mode``                    1     south  M5     x 136.188
   ``clk``                          1     south  M5     x 158.604
   ``scan_out[7:0]``                8     south  M5     x 155.772 to 161.340    0.096
   ``scan_en``, ``scan_in[5:0]``    7     south  M5     x 3.036 to 3.612        0.096
   ``scan_in[7:6]``                 2     south  M5     x 313.980 and 314.076   0.096
   ===============================  ====  =====  =====  ======================  ===========

Each pin is a 24 by 84 nm rectangle at the die edge, centred on a track of the block's M4 or M5 grid (offset 0.012 um, step 0.048 um).
The pin placer put each pin next to its logic, so the bits of a bus are not in order and the chip connects them by name.
The key pins fill 11.04 um without a gap, the other groups lie in clusters, and the clock pin is at the middle of the south edge.

The block's M4 and M5 tracks have an offset of 0.012 um and a step of 0.048 um, and its M7 tracks an offset of 0.016 um and a step of 0.064 um, the same as the ASAP7 platform's track setup.
On a chip with those tracks from its own origin, and rows of ``asap7sc7p5t`` on a 0.54 um grid in y, the block placed in R0 puts every pin on a chip track, every reserved M7 track on a chip track of the same phase and every row on a chip row of the same orientation when its origin is a multiple of 1.728 um in x and 2.16 um in y.
The 1.728 um is the least common multiple of the site width (0.054 um) and the reservation period (0.192 um), and the 2.16 um that of two rows (0.54 um) and the M4 pitch.
The chip trial below places the block at (8.64, 8.64) and checks all three.
A mirrored placement moves the grids and must be checked again.

Clocks
------

``clk`` runs at 1.0 GHz and ``pclk`` at 100 MHz, asynchronous to each other.
The specification's budget is 350 ps of insertion delay and 80 ps of skew, over flops and SRAM clock pins together.

.. table:: Clock trees of run 09 from the flow's final report, in ps

   ===============================  =======================  =======================
   figure                           SS                       FF
   ===============================  =======================  =======================
   ``clk`` flops, min, mean, max    255.2, 267.4, 278.8      149.4, 156.1, 164.0
   ``clk`` flop skew                23.5                     14.6
   SRAM clock pins (estimate)       205.5, 211.6, 222.1      125.1, 131.7, 141.9
   skew with SRAMs (estimate)       73.2                     38.9
   ``pclk`` flops, min, mean, max   131.1, 134.2, 136.1      71.8, 75.5, 79.7
   ``pclk`` skew                    5.0                      7.9
   ===============================  =======================  =======================

The flow reports no TT tree, and sign-off's timing of run 09 puts the ``clk`` registers between 189.3 and 206.5 ps at TT and the ``pclk`` registers between 92.9 and 99.3 ps, with its derate included.
The SRAM clock pins arrive 10.6 to 34.4 ps ahead of their launching flops at FF, inside the plan's window of 0 to 40 ps, so that the SRAM inputs get their 50 ps of hold.

Every port budget counts from the mean clock arrival at the block's registers, not from the clock pin.
In the hand-off SDC each budget names the register that it counts from (see Hand-off constraints).
The chip's tree therefore balances the block's registers, not its pins, against the parser, the match-action stage and the APB master.
In practice ``clk`` is a sink with an insertion delay of 267.4 ps at SS and 156.1 ps at FF, and ``pclk`` one of 134.2 and 75.5 ps.
The models give ``clk`` 8.64 fF and ``pclk`` 4.40 fF of pin capacitance at SS, and the block was closed with a ``BUFx4_ASAP7_75t_L`` driving every input, the clock pins included.

Timing models
~~~~~~~~~~~~~

Each model carries the tree as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs at ``clk`` and ``pclk``, the same in ``func`` and ``shift``.
The arcs hold no derate, and the min arc is the earliest register and the max arc the latest, early and late edge respectively.

.. table:: Clock tree arcs of the run 10 models at zero input slew, in ps

   ==========  ================  ================  ================
   clock       SS                TT                FF
   ==========  ================  ================  ================
   ``clk``     230.6 to 268.3    172.9 to 200.1    139.0 to 161.3
   ``pclk``    111.0 to 129.5    80.6 to 94.4      63.4 to 76.0
   ==========  ================  ================  ================

The model writer set the ``clk`` min arc from the clock pin of the SRAM ``u_lookup.u_tier2.g_table[1].g_slot[0]`` (182.3 ps at SS), since it counts the SRAM clock pins as sinks.
The SRAMs sit on their own earlier tree and no port path starts or ends at one.
The chip's tree builder takes a block's insertion delay from these arcs, and its latency and skew reports add them at the block's clock pin, so an SRAM there would show 48 ps of skew that no port sees.
The model step therefore moves the min arc to the earliest register, ``u_lookup.u_tier2.g_table[0].g_slot[0].r_word[73]`` at SS.

Every data arc carries the block's own derates (5% on cells and nets, 10% on the SRAM views), and is at least as pessimistic as the block's flat timing of the same port at the same corner.
The models are checked against sign-off's SS, TT and FF timing, since sign-off times all three.
The figures count from the clock and the data at the block's pins, after a ``BUFx4_ASAP7_75t_L`` on every input, the clock pins included, and into the loads of the port budgets.
The model writer put the derates into the setup and hold arcs but not into the clock-to-output arcs, so the model step moved those by about 5% of the arc, and the input checks by at most 2 ps.

.. table:: Moves of the run 10 model arcs onto the flat timing, in ps, toward the safe side

   ===========================  =================  ============  ============  ============
   ports                        arc                SS            TT            FF
   ===========================  =================  ============  ============  ============
   ``key_*`` inputs             setup              0             0             0
   ``key_*`` inputs             hold               0.4 to 1.3    0.3 to 1.1    0.5 to 0.9
   ``apb_*`` inputs             setup              0 to 2.0      0 to 0.9      0 to 0.1
   ``apb_*`` inputs             hold               0 to 1.6      0 to 0.9      0 to 0.3
   ``dec_*``                    clock-to-output    19.9 to 27.4  14.4 to 19.4  11.0 to 15.1
   ``key_ready``                clock-to-output    24.5, 26.9    17.7, 18.9    13.4, 14.7
   ``apb_*``, ``irq``           clock-to-output    12.9 to 25.2  9.0 to 17.4   6.7 to 13.1
   ``scan_in[5:0]`` (shift)     hold               0.6 to 0.9    0.5 to 0.8    0.6 to 0.7
   ``scan_out[5:0]`` (shift)    clock-to-output    22.6 to 27.0  16.0 to 18.9  11.9 to 14.7
   ``scan_out[7:6]`` (shift)    clock-to-output    15.9 to 17.5  10.9 to 12.2  8.3 to 9.0
   ===========================  =================  ============  ============  ============

A clock-to-output arc moves up for max and down for min, so the early decision arcs at FF are up to 14.1 ps earlier than the model writer had them.
After the step ``compare_timing_model.log`` puts no arc of the six models more than 0.1 ps on the kind side of sign-off, against a limit of 2 ps.

The chip adds no derate of its own to the block's arcs, and should exempt the block's cell from its cell derates.
Derated again, the decision outputs would come out about 28 ps later at SS (5% of 570.8 ps).
The chip still adds its own clock uncertainty and the variation of its own tree up to the block's clock pins.

The method has these limits:

* Each move is one constant, measured at the slews of ``BUFx4_ASAP7_75t_L`` and at the loads of the port budgets (10 fF on ``dec_*``, ``apb_*``, ``irq`` and ``scan_out``, 4 fF on ``key_ready``).
  Elsewhere the tables keep the model writer's slopes, which have no derate on the clock-to-output arcs.
  A heavier load adds 5% of its extra delay on top, for example about 6 ps on ``dec_valid`` at SS with 46 fF instead of 10 fF.
* The boundary between a driving cell and the block is drawn by the flow's timer, which puts the late ``clk`` edge 11.7 ps after the driving cell at SS, where sign-off's timer puts it at 19.3 ps with the same arrival at the first clock buffer's output.
  A chip timer that splits its driver's net differently sees the block's arcs shifted by that difference.
* Each arc moves to the worst path of its port, so one figure stands for every register that the port reaches.
* Ports that only bounded paths reach (the resets, and in each mode the static inputs and outputs) keep the writer's arcs, and the chip times them under the bounds of the hand-off SDC.
* Sign-off lists one path for each endpoint, so the check covers only the ports whose worst path to some endpoint is sign-off's worst there (17 of 115 ``key_*`` inputs for setup in ``func``), while the model step covers every port with a clocked path.
* No port figure rests on the typical-only SRAM view, since every port's worst path starts or ends at a flop or a clock gate.

Port budgets
------------

Budgets are in ps from the mean register clock arrival, with 0 as every minimum delay.
Both clocks carry 30 ps of setup and 8 ps of hold uncertainty, and every input is driven by a ``BUFx4_ASAP7_75t_L``.

.. table:: Port budgets (the specification's limits, and the block's constraints)

   ==============================  ===========  ============  =====  ============
   ports                           input delay  output delay  load   modes
   ==============================  ===========  ============  =====  ============
   ``key_*`` inputs                400                               func
   ``key_ready``                                400           4 fF   func
   ``dec_*``                                    500           10 fF  func
   ``apb_*``, ``irq``              5,000        5,000         10 fF  func, shift
   ``scan_in``, ``scan_out``       5,000        5,000         10 fF  shift
   ==============================  ===========  ============  =====  ============

In ``shift`` the key and decision ports are static, bounded at 1 ns with no hold check.
In ``func`` the chain inputs are static in the same way and nothing samples the chain outputs.
Each reset is bounded at 1 ns from its pin to the first stages of its synchronisers, with no hold check.

The parser abuts the west edge in both directions.
The block expects the key inputs to settle 400 ps after the clock edge at its registers, launched from a flop behind a driver like ``BUFx4``.
It drives ``key_ready`` from a flop into about 4 fF, and the parser captures it within the 400 ps left.
A key is taken at an edge where ``key_valid`` and ``key_ready`` are both high, and the parser may offer a key whatever ``key_ready`` is.
``key_ready`` is decided a cycle ahead and is low during a core reset and the clear that follows it, and for one cycle whenever the insertion engine has waited 7 cycles, so keys are taken in at least 7 cycles of 8 while maintenance is pending.

The match-action stage is one block away, with about 10 fF on each decision port and 500 ps of the cycle for the wire and its setup.
A decision appears 4 cycles after its key was taken, with ``dec_valid`` high for one cycle.
There is no ready, so the stage must accept a decision in every cycle.

Sign-off timing
~~~~~~~~~~~~~~~

Every timing item of the run 09 sign-off passed, with the worst slacks below, port paths included.

.. table:: Worst setup and hold slack of the run 09 sign-off, in ps

   =====  ==============  ==============  ==============
   mode   SS              TT              FF
   =====  ==============  ==============  ==============
   func   +93.1, +21.1    +266.8, +13.0   +317.1, +8.3
   shift  +425.7, +21.1   +625.6, +13.0   +736.1, +8.3
   =====  ==============  ==============  ==============

The worst setup path at SS ends in the engine's victim choice, and the worst output path at SS (``dec_vrf[7]``) has +178.4 ps within its 500 ps budget.
In run 13 the whole run and the release run ended SIGNOFF PASS, power and IR included (see Supply).

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The hand-off SDC of each mode is plain SDC.
Every value in it is a number or an object name, and it sources no file and holds no variable, procedure or condition.
OpenROAD writes it from the project's constraints on the routed layout with sign-off's SPEF.
Times are in ps and loads in fF, and the file's ``set_units`` line makes OpenSTA warn when its libraries use other units.

Each port delay counts from the clock arrival at one named register, given as ``-reference_pin`` on that register's clock pin, and not from the block's clock pin.
Sign-off, one corner at a time, counts from the register nearest the mean arrival over the block's registers at that corner.
A timer adds the late arrival of the reference to a setup budget and the early one to a hold budget, and two registers of the same mean can split early and late differently by more than 1 ps.
From release 1.3 the hand-off register is therefore the one whose early and late arrivals lie nearest those of sign-off's register at SS and FF together, among the registers within 2 ps of the mean (0.67 ps for ``clk`` and 0.19 ps for ``pclk`` on the run 19 layout).
Releases 1.0 to 1.2 took the register nearest the mean at both corners, which on the release 1.3 layout put the ``clk`` port budgets 1.18 ps from sign-off's at SS.
A timer adds that register's arrival to the port delay, the late arrival for setup and the early one for hold, so the chip balances its tree against these two registers.
The resets count from the clock edge at the pin, with no reference register.

.. table:: Reference registers of the hand-off SDC on the run 10 layout, clock arrival at the pin ``CLK`` in ps

   =====  ==========================================================  ==============  ==============  ==========================================================
   clock  register                                                    SS early, late  FF early, late  ports counted from it
   =====  ==========================================================  ==============  ==============  ==========================================================
   clk    ``u_lookup.res_word[30]$_DFF_P_``                           244.24, 290.94  144.18, 168.80  key and decision ports in ``func``, core chain ports in ``shift``
   pclk   ``u_control.u_command_queue.g_word[3].word_q[54]$_DFF_P_``  119.43, 147.00  68.25, 81.98    APB ports and ``irq``, and APB chain ports in ``shift``
   =====  ==========================================================  ==============  ==============  ==========================================================

Both modes name the same two registers.
Their mean arrivals (267.59 ps at SS and 156.49 ps at FF for ``clk``, 133.21 and 75.12 ps for ``pclk``) lie within 0.1 ps of the mean over the registers at each corner.

We chose one file for both corners because a register picked at one corner can lie far from the mean at another.
Sign-off's ``clk`` register at SS lies 1.10 ps early at FF by mean arrival, and its register at TT lies 2.91 ps early at SS.

The own check ``make handoff-sdc-check`` times each mode at SS and FF as the chip would, in OpenSTA, with nothing from the layout.
It reads the kit's Liberty for the files that sign-off's list names, the hand-off netlist, the corner's SPEF and the hand-off SDC.
The worst setup and hold slack over all paths, over the endpoints reached from input ports and over the output ports must each lie within 1 ps of sign-off's figure.
The check fails on an SDC that is not plain, on any message while the SDC is read, on a name that matches nothing, on a figure it cannot read and on any larger difference.
Its bad input is the functional SDC with one reference pin renamed, where the reading stops at that line.

.. table:: Worst slack timed with the hand-off SDC on the run 10 layout, in ps, with the difference from sign-off

   =====  ======  ===============  ===============  ===============  =============  ==============  ===============
   mode   corner  setup, all       setup, inputs    setup, outputs   hold, all      hold, inputs    hold, outputs
   =====  ======  ===============  ===============  ===============  =============  ==============  ===============
   func   SS      93.05 (+0.00)    133.99 (+0.06)   178.35 (-0.06)   21.08 (0.00)   38.88 (-0.16)   119.06 (+0.16)
   func   FF      317.66 (+0.56)   339.70 (-0.56)   317.66 (+0.56)   8.29 (0.00)    15.38 (+0.14)   55.89 (-0.14)
   shift  SS      425.73 (0.00)    425.73 (0.00)    712.20 (0.00)    21.08 (0.00)   38.88 (-0.16)   119.06 (+0.16)
   shift  FF      736.10 (0.00)    736.10 (0.00)    855.56 (0.00)    8.29 (0.00)    15.38 (+0.14)   55.89 (-0.14)
   =====  ======  ===============  ===============  ===============  =============  ==============  ===============

The paths inside the block agree exactly, and every difference comes from a port path through a reference register.
At FF the worst functional setup path is itself an output path (``dec_tier[0]``).
Sign-off's own registers (``u_control.u_engine.g_path[6].word_q[61]`` and ``u_control.u_command_queue.g_word[3].word_q[0]`` at SS, ``u_lookup.h_key[14]`` and ``u_control.u_command_queue.g_word[4].word_q[108]`` at FF) have about the same mean arrival as ours, but in a study run their early and late arrivals differed from ours by up to 0.72 ps.
The largest difference in the table is the late ``clk`` arrival at FF, 0.56 ps.
A study run on the same files compared every endpoint slack with sign-off's, 25,100 endpoints in ``func`` and 25,117 in ``shift`` at each corner.
The largest difference was 0.72 ps, the hold of the key port's registers in ``func`` and of the core chain ports in ``shift``, both at FF, where our ``clk`` register arrives 0.72 ps early.
In ``func``, study runs with an SDC written at one corner alone matched sign-off's figures at SS, FF and TT exactly.

Sign-off times with run-time copies of the kit's SEQ libraries, whose clock gate arcs have no conditions.
The check reads the kit's own files, and a study run with sign-off's copies in their place gave the same slack at every endpoint of both modes at SS and FF, to 0.0001 ps.

The check covers SS and FF only.
At TT, in a study run, the same SDC gave the ``func`` port paths 2.05 ps more setup slack than sign-off (268.87 against 266.82 ps at the outputs).
Sign-off takes ``u_control.u_reset_ctrl.closed_q$_DFF_P_`` for ``clk`` at TT, whose mean arrival lies 0.1 ps from ours, but whose late arrival is 2.05 ps earlier and early arrival 2.25 ps later (210.14 and 182.15 ps against 212.19 and 179.91 ps).
The worst hold paths from inputs and to outputs at TT are APB paths (from ``apb_wdata[0]``, to ``apb_rdata[11]``) and lay within 0.05 ps, but the hold of a ``clk`` port can differ by up to 2.25 ps.
A chip that times the block at TT from the netlist should allow 2.3 ps on the ``clk`` ports, or take an SDC written with TT alone, which matched sign-off's TT figures exactly in a study run.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB side, both active low and asynchronous.
Each is synchronised into both clock domains on assertion and on release, and every flop has a synchronous reset, so the clocks must run during reset.
Either reset can be asserted alone, and each must be held for at least 3 ``pclk`` cycles (30 ns).

* A core reset alone stops lookups, flushes the queues and sets ``IRQ_STATUS.core_reset``.
  The engine then clears all 256 buckets of every SRAM, and ``key_ready`` rises within 400 ``clk`` cycles of ``rst_n`` rising, with ``pclk`` at 100 MHz.
  The APB registers other than the queues keep their values.
* An APB reset alone holds ``apb_ready`` low, flushes both queues and returns the APB registers to their reset values, while lookups go on.

At power-up the chip follows this order:

#. Start ``clk`` and ``pclk``.
#. Assert ``rst_n`` and ``presetn`` together and hold both for at least 8 ``pclk`` cycles (80 ns).
   The two domains need that long to reach a known state from power-up, and a shorter first reset leaves ``key_ready`` unknown for a few cycles in a four-state simulation.
#. Release both, in either order.
#. Wait for ``key_ready``, then clear ``IRQ_STATUS.core_reset``, which is set or not depending on which reset was released first.

The own reset check of run 09 simulated the routed netlist with an 80 ns reset and saw no unknown control output.
The edge-by-edge behaviour of each reset is in the design plan (Lehigh-TTD design plan, Resets and initialisation).

Scan and shift mode
-------------------

Scan is muxed-D with every flop on one of 8 chains.
Chains 0 to 5 start and end on ``clk`` flops and chains 6 and 7 on ``pclk`` flops, with 663 flops on each chain but chain 7, which has 664 (run 09, 5,305 flops).
Chain 7 carries ``clk`` flops in its middle between two ``DLLx1`` lockup latches, each open while the clock of the flop before it is low.
ASAP7 scan flops have only an inverted output, so the chains invert and the pattern generator takes the polarity from the netlist.

In shift the tester drives ``clk`` and ``pclk`` from one tester clock, in phase, with a 10 ns period, and holds ``test_mode`` and ``scan_en`` at 1.
The scan inputs change, and the scan outputs are sampled, half a period after the rising edge.
The ``shift`` constraints time both clocks together at 10 ns, so the paths through the lockup latches have real setup and hold checks.
Run 09 timed shift with both clocks in phase at the pins.
A lockup latch lets the next flop's clock arrive up to half a period late, so a difference between the chip's two clock paths well inside that keeps the chains working, though it was not timed.

``test_mode`` forces every clock gate open and is 0 in functional use, as is ``scan_en``.
Sign-off holds ``scan_en`` constant in each mode, and the layout sized the ``test_mode`` and ``scan_en`` trees for 5 ns from their pins.
The tester therefore changes ``scan_en`` at least 5 ns, plus the chip's own delay to the pin, before the next edge of either clock.

Supply
------

``VDD`` and ``VSS`` are LEF pins on M9 straps, 1.6 um wide at a pitch of 6.912 um for each rail (36 periods of the M7 reservation), the rails alternating 3.456 um apart.
There are 45 ``VDD`` and 46 ``VSS`` straps, running north to south from y = 2.14 to 157.70 um.
Over the SRAMs the block adds M8 straps, 1.6 um wide at 10.752 um, which the LEF shows as pin shapes too, with the M8 pads of the via stacks under the M9 straps.
M8 and M9 carry nothing but the supply, and the chip feeds the block through the M9 straps, as sign-off's drop analysis of the block does.

In runs 12 and 13 sign-off's power check gives 58.75 mW at SS on the testbench's workload, 50.93 mW of it in the 18 SRAMs and 2.51 mW of leakage (estimates, since the SRAM power is the kit's abstract view).
Fed over all its M9 straps, the block's own static drop in sign-off's IR check is 5.98 mV (0.95%) on VDD and 6.60 mV (1.05%) on VSS, both in standard cells of the macro channels.
The SRAMs drop 3.1 to 4.8 mV on VDD.

The specification allows a static drop of 2% per rail at SS, 12.6 mV of 0.63 V, for the block and the chip together.
The chip's grid drop and the block's own drop add, so on each rail the chip's drop at the block's supply pins must satisfy ``V_chip <= 12.6 mV - V_block``, with ``V_block`` the block's own figure above.
That leaves the chip 6.6 mV on VDD and 6.0 mV on VSS at the block's straps, about half of the budget.
The worst drops sit at the block's strongest clock buffers, and a stronger rail-to-strap connection over the core is the plan's next step if the chip needs a larger share.

M7 reservation
--------------

The chip owns one M7 track in three over the whole block for its pipeline-to-traffic-manager buses.
M7 is vertical with a pitch of 0.064 um and an offset of 0.016 um, and the reserved tracks are those with k mod 3 = 0.
Over the block these are the 1,652 tracks at x = 0.016 + 0.192 j um for j = 0 to 1651, from x = 0.016 to 317.008 um, of 4,956 M7 tracks.

The LEF obstructs M1 to M7 and the threshold-voltage layers over the whole die, except for the pin notches on M4 and M5 (see Pin access).
On M7 the obstruction is 1,652 stripes that leave a 96 nm opening centred on each reserved track, its half width of 16 nm plus the layer spacing of 32 nm on either side.
The opening of track 0 is cut to 64 nm by the west die edge.
The M7 obstruction carries ``DESIGNRULEWIDTH 0.032``, so that a router keeps the minimum spacing of 32 nm from it.
Without that statement the detailed router takes each 96 nm stripe as wide metal, which needs 72 nm, and a wire on a reserved track breaks spacing on both sides (see Pin access).
No block wire, via, pin or power via stack stands on a reserved track or within spacing of it.
Two own checks hold this, and both passed in run 09, where ``m7-reservation`` found no shape on the 1,652 reserved tracks of the routed layout, among 4,484 wires, 8,698 vias and 50,154 supply shapes on M7.
``lef-reservation`` found no obstruction or pin of the LEF in an opening, and found M1 to M6 obstructed everywhere but within one pitch of a pin on the same layer.
Each check fails on its bad input in ``tests/cases/``.

Pin access
----------

A chip router reaches each signal pin on the pin's own layer, straight in from the block edge: M4 from the west and east, M5 from the south.
Each pin has a notch in the obstruction of its layer, and no other layer is cut, so a via cannot land in a notch.

.. table:: Pin notches of the abstract, in nm

   ==========  =====  ============  ===========  ============================
   pins        layer  pin           notch        notch depth from the edge
   ==========  =====  ============  ===========  ============================
   west, east  M4     84 x 24       132 x 72     132 (the pin and one pitch)
   south       M5     24 x 84       72 x 132     132 (the pin and one pitch)
   ==========  =====  ============  ===========  ============================

A notch is the pin widened by the layer's spacing of 24 nm on either side.
Where pins stand at the least pitch of 96 nm, a 24 nm strip of obstruction is left between two notches, which stands for the block's wire on the track between them.
The chip routes into a notch at the minimum width of 24 nm, on the pin's track.

The obstructions of M4, M5 and M7 state ``DESIGNRULEWIDTH`` at the layer's minimum width (24, 24 and 32 nm).
Without it the detailed router takes every obstruction as wide metal and keeps the 72 nm of ASAP7's wide-metal spacing from it, which neither the notches nor the M7 openings leave.
That statement is true only while the block's own metal near them is of minimum width, so the abstract writer checks the routed layout and stops if a wider shape stands within 72 nm of a notch, a reserved opening or the block edge on those layers, or if a notch holds any shape of another net, a supply shape or a cell.
On the run 10 layout it found none.

Chip trial
~~~~~~~~~~

``make pin-access`` routes the abstract in a small chip in OpenROAD, with the ASAP7 platform's technology and cell LEFs and its track setup.
The die is 8.64 um larger than the block on every side (334.476 x 177.12 um), and the block stands at (8.64, 8.64) in R0.
Each of the 253 signal pins is tied to a port on the die edge it faces, on the pin's layer and 1.2 um along the edge from it, so every route turns before it enters the notch.
A 64-bit bus runs from the south edge to the north edge on 64 neighbouring reserved M7 tracks in the middle of the block.
Signals route on M2 to M7 only, and the detailed router stops after 4 iterations.
The check fails when a block row, pin or reserved track misses the trial's rows, tracks or reservation phase, and on any global routing overflow, any detailed routing violation or marker, any net without wires or with a terminal that its wires do not reach, any wire above M7, and any bus bit that does not cross the block on its own reserved track.
A figure that cannot be read fails the check too.

OpenROAD's global router does not see the reserved openings.
It grows every obstruction of a ``CLASS BLOCK`` macro by the layer's widest spacing, 72 nm on M7, which closes the 96 nm openings, and in an early form of the trial it sent all 64 bus bits around the block.
The chip therefore lays its buses over the block itself, and the trial does the same: each bit is routed on its reserved track from port to port before the routers run, and the detailed router holds these wires against the abstract together with its own.

.. table:: Chip trial of the abstract written from the run 10 layout

   ======================================  ========  ===========  ===========  ===========  ========  ======
   abstract                                overflow  violations   open nets    bus bits     time (s)  result
   ======================================  ========  ===========  ===========  ===========  ========  ======
   before the notches and the rule width   0         128          0            64           316       FAIL
   with notches and rule width             0         0            0            64           199       PASS
   rule width taken off (the bad input)    0         not reached  not reached  not reached  5         FAIL
   ======================================  ========  ===========  ===========  ===========  ========  ======

On the earlier abstract, the 128 violations were M7 metal spacing, two for each bus bit, between the wire on the reserved track and the stripes on either side.
Every pin of it was reached, because the detailed router lets a net's wire overlap obstruction where the obstruction covers that net's own pin, and then checks no spacing around the pin.
A hand-edited copy with the pins under full obstruction and only the M7 rule width added also passed (182 s), so the trial cannot tell the notches from full obstruction over the pins.
We keep the notches because they turn the clearance between the chip's wire and the block's metal beside each pin into a spacing check against a real edge, and do not rest on that allowance of one router.

On the abstract without its rule width the detailed router found no access point for ``apb_addr[11]`` (DRT-0073) and stopped, since every notch wall then stands closer than 72 nm to the pin.
``make pin-access-fault`` runs the trial on that input, made from the good abstract by ``tests/cases/drop_rule_width.py``, and passes only when the trial fails.

SRAMs
-----

The block holds 18 SRAMs, 14 ``fakeram_256x128`` in the band along the north edge and 4 ``fakeram_256x64`` at the west end of the south strip.
The generated table *SRAM clock arrival and slack* gives, for each SRAM and mode, the clock arrival at SS and FF and the worst setup and hold slack over its data pins at SS and FF, from sign-off's SPEF.
The own check ``macro-table`` writes it with ``scripts/macro_table.py``. The committed tables are from run 26, one for each grade (``doc/macro_table.rst`` at 1.0 GHz, ``doc/macro_table_1g2.rst`` at 1.2 GHz), and each agreed with its grade's sign-off endpoint slacks on 128 SRAM pins within 5 ps.
The worst SRAM setup slack is 340.0 ps at 1.0 GHz and 173.0 ps at 1.2 GHz (tier 1, table 1, slot 4, ``func`` SS) and the worst hold slack 13.6 ps (tier 3, table 0, slot 1, ``func`` FF), all estimates (run 26; run 10 gave 247.8 and 12.4 ps at 1.0 GHz).

Estimates
---------

The SRAM views in the kit are abstract and typical only, so every figure that rests on them is an estimate.

* The views have no internal clock delay, so the SRAM clock arrival, the skew with the SRAMs and the SRAM clock lead above leave that delay out.
* One typical view serves every corner, and sign-off and the flow apply a 10% derate to it (0.90 early, 1.10 late) in place of corners, twice the cells' 5%.
  Every path into or out of an SRAM and every SRAM pin slack rests on that derate.
* The views give each SRAM 1.345 pJ on every clock edge, 2.69 mW at 1 GHz before any access, where the specification gives 2.0 mW for a ``fakeram_256x128`` and 1.2 mW for a ``fakeram_256x64``.
  The power at SS above rests on that figure.

Hand-off files
--------------

``make signoff`` writes the views from sign-off's extraction before the whole sign-off run and checks them after it, and ``make handoff`` writes them again from the whole run and runs the same checks.
Every file is in ``build/handoff/``, and the LEF and the timing models are also committed in ``views/``.

.. table:: Hand-off files

   ==========================================  =====================================================  ===================
   file                                        contents                                               make target
   ==========================================  =====================================================  ===================
   ``lehigh_ttd.lef``                          pins, supply straps, obstructions and M7 openings      ``handoff-lef``
   ``lehigh_ttd_{func,shift}_{SS,TT,FF}.lib``  timing model of each mode and corner                   ``handoff-liberty``
   ``lehigh_ttd_{func,shift}.sdc``             constraints of each mode, plain SDC                    ``handoff-sdc``
   ``lehigh_ttd_func_1g2.sdc``                 functional constraints of the 1.2 GHz grade            ``handoff-sdc``
   ``lehigh_ttd.v``                            netlist without taps and fillers                       ``handoff-netlists``
   ``lehigh_ttd_physical.v``                   netlist with every physical cell                       ``handoff-netlists``
   ``lehigh_ttd.def``                          routed layout                                          ``handoff-copies``
   ``lehigh_ttd.gds``                          layout with the kit's cells, SRAMs as empty cells      ``handoff-copies``
   ``lehigh_ttd_{SS,TT,FF}.spef``              sign-off's extraction of each corner                   ``handoff-copies``
   ``logs/compare_timing_model.log``           model arcs against sign-off per port, 2 ps at most     ``handoff-compare``
   ``logs/port_timing_{mode}_{corner}.tsv``    flat figure and slack of every port                    ``handoff-liberty``
   ``logs/model_margins_{mode}_{corner}.tsv``  each arc's move onto the flat figure                   ``handoff-liberty``
   ``logs/{grade}/sdc_check.log``              hand-off SDC timed alone against the grade's sign-off  ``handoff-sdc-check``
   ``logs/lef_reservation.log``                M7 openings and pin notches of the abstract             ``lef-reservation``
   ``logs/pin_access.log``                     chip trial of the abstract                              ``pin-access``
   ==========================================  =====================================================  ===================

The three SPEF files are identical, because sign-off uses one set of RC rules for every corner.
The SDC files are plain and serve to time the block on its own netlist and SPEF (see Hand-off constraints), and the chip times the block through the models.

Release 1.1
-----------

Release 1.1 adds ``TYPE_DISABLE`` at APB address 0x024 (Lehigh-TTD interface, Type disable) as an ECO on release 1.0's routed layout.
For the chip:

* Register map: 0x024 is a read/write register, where release 1.0 answered with ``apb_slverr``. Every other address behaves as before.
* Ports, pins, outline and the abstract are unchanged: the release 1.1 LEF is byte for byte release 1.0's, since no pin moved and every rerouted wire stays under the obstructions that the abstract already draws.
* Timing models: the APB arcs change, because the new decode reads ``apb_addr``, ``apb_sel``, ``apb_enable``, ``apb_write`` and ``apb_wdata[3:0]`` and the new gates load the flops behind ``apb_ready`` and ``apb_slverr``. In run 15 the ports' flat slacks moved by up to 85 ps at SS on ``apb_addr`` hold (still 23 ps or more) and by up to 12 ps on ``apb_ready`` and ``apb_slverr``, all far inside the 5 ns APB budgets.
* Decision port: every decision output but one moved by under 2 ps. ``dec_vrf[6]`` is 17.5 ps slower at SS (slack +174 ps against its 500 ps budget), because the ECO hung a synchroniser flop's scan input on the net that also drives that output's buffers, which added wire and load to it. The release 1.1 models carry these figures and must be used with a release 1.1 block.
* The hand-off SDC of each mode has the same structure as release 1.0's, with reference registers chosen again on the ECO layout.

The views of release 1.1 are built by ``make signoff`` at commit ``6b7a317``, where they are committed in ``views/release_1.1/``.

Release 1.2
-----------

Release 1.2 has release 1.1's function, built from RTL by the release 1.0 flow, and replaces release 1.1 on the chip.
For the chip:

* Register map, ports and reset behaviour are release 1.1's.
* Pins and abstract: unchanged. The floorplan puts every pin where release 1.0 put it, and the release 1.2 LEF is byte for byte that of releases 1.0 and 1.1, obstructions included, since every routed wire stays under the obstructions that the abstract draws over the whole block.
* Timing models: the arcs change, because the logic is placed and the clock tree built anew, and the release 1.2 models must be used with a release 1.2 block.
  ``make model-changes`` reads every arc of the ``func`` models at 20 ps slews and a 10 fF load against release 1.1's, old to new:

  .. list-table::
     :header-rows: 1

     * - arc
       - SS (ps)
       - FF (ps)
     * - ``key_*`` setup requirement, largest
       - 154.4 to 144.4
       - 66.7 to 61.9
     * - ``key_*`` hold requirement, largest
       - 178.3 to 184.7
       - 114.6 to 116.1
     * - ``dec_*`` clock-to-output, latest
       - 564.8 to 575.9
       - 329.0 to 318.6
     * - APB setup requirement, largest
       - 700.1 to 728.9
       - 326.8 to 338.1
     * - APB clock-to-output, latest
       - 554.7 to 542.0
       - 285.5 to 278.5
     * - ``clk`` clock tree arcs
       - 239.6-288.5 to 249.5-285.9
       - 145.1-172.4 to 150.0-175.4
     * - ``pclk`` clock tree arcs
       - 116.7-142.7 to 130.7-156.3
       - 67.5-82.5 to 76.4-89.7
     * - ``clk`` minimum period
       - 908.7 to 952.9
       - 491.7 to 507.1

  The largest change of a single port arc is ``key_dst[20]``'s setup requirement, 113.9 ps lower at SS.
  The ``key_*`` hold requirement rose by 6.4 ps at SS and 1.5 ps at FF, which the chip's hold budget on the key bus must allow.
  The models are held to the block's flat timing by the same check as before, and sign-off's port budgets hold.
* ``dec_vrf[6]`` no longer carries the 17.5 ps of release 1.1: no scan input hangs on a net that drives an output port.
* The hand-off SDC of each mode has the same structure, with reference registers chosen again on the new layout.

``make signoff`` writes every view into ``build/handoff/`` and runs their checks, as for release 1.0.
The LEF and the six timing models of release 1.2 are committed in ``views/``.
The figures above compare the committed models of release 1.1 (at ``6b7a317``) with those of release 1.2 in ``views/``, which ``make signoff`` built in run 17 and run 18 rebuilt identically.

Release 1.3
-----------

Release 1.3 has release 1.2's function and clocks each SRAM only in the cycles in which its chip enable is high, through a clock gate beside the SRAM's clock pin (``doc/plan.rst``, Release 1.3).
It replaces release 1.2 on the chip.
For the chip:

* Register map, ports, latency and reset behaviour are release 1.2's.
* Pins and abstract: unchanged. The release 1.3 LEF is byte for byte that of releases 1.0 to 1.2.
* Timing models: the arcs change, because the block is placed and its clock tree built anew, and the release 1.3 models must be used with a release 1.3 block.
  ``make model-changes`` reads every arc of the ``func`` models at 20 ps slews and a 10 fF load against release 1.2's, old to new:

  .. list-table::
     :header-rows: 1

     * - arc
       - SS (ps)
       - FF (ps)
     * - ``key_*`` setup requirement, largest
       - 144.4 to 75.1
       - 61.9 to 29.7
     * - ``key_*`` hold requirement, largest
       - 184.7 to 197.7
       - 116.1 to 119.9
     * - ``dec_*`` clock-to-output, latest
       - 575.9 to 554.5
       - 318.6 to 306.1
     * - APB setup requirement, largest
       - 728.9 to 721.1
       - 338.1 to 329.9
     * - APB clock-to-output, latest
       - 542.0 to 457.3
       - 278.5 to 239.8
     * - ``clk`` clock tree arcs
       - 249.5-285.9 to 253.5-286.5
       - 150.0-175.4 to 148.7-172.3
     * - ``pclk`` clock tree arcs
       - 130.7-156.3 to 139.5-160.7
       - 76.4-89.7 to 79.9-94.4
     * - ``clk`` minimum period
       - 952.9 to 874.1
       - 507.1 to 468.6

  The largest change of a single port arc is ``apb_addr[5]``'s setup requirement, 157.2 ps lower at SS.
  The ``key_*`` hold requirement rose by 13.0 ps at SS and 3.8 ps at FF, which the chip's hold budget on the key bus must allow.
* The hand-off SDC names new reference registers (``u_lookup.h_key[30]`` for ``clk`` and ``u_control.u_command_queue.g_word[1].word_q[34]`` for ``pclk`` on the run 19 layout), chosen by early and late arrival against sign-off's own registers (Hand-off constraints).
* Power for the chip's budget, at SS, from sign-off's power check on the workload (estimates, since the SRAM view is abstract):

  .. list-table::
     :header-rows: 1

     * - workload
       - release 1.2
       - release 1.3
       - SRAMs in release 1.3
     * - 595 keys per microsecond, the line rate
       - 57.91 mW
       - 37.14 mW
       - 31.49 mW
     * - a key in every cycle
       - 58.92 mW
       - 57.31 mW
       - 49.62 mW

  The block's current now follows the key rate: 20.2 mW more with a key in every cycle than at the line rate, and less than at the line rate when keys are fewer (not measured).
  The block's own static drop is 0.82% at the line rate and 1.08% with a key in every cycle.

``make signoff`` writes every view into ``build/handoff/`` and runs their checks, as before.
The LEF and the six timing models of release 1.3 are committed in ``views/``, which ``make signoff`` built in run 19 and run 20 rebuilt identically.
The model figures above compare the committed models of release 1.2 (at ``e570134``) with those in ``views/``.

Release 1.4
-----------

Release 1.4 has release 1.3's function, pins, abstract and power grid, and one layout that is signed off with ``clk`` at 1.0 GHz and at 1.2 GHz (``doc/plan.rst``, Release 1.4).
A block that passes at 1.2 GHz serves either grade, so the chip orders one block and picks the grade in its constraints.
It replaces release 1.3 on the chip.
The figures below come from run 26, the release build, and are estimates wherever they rest on the abstract SRAM view.

For the chip:

* Register map, ports, latency (four cycles) and reset behaviour are release 1.3's.
* Pins and abstract: unchanged. The release 1.4 LEF is byte for byte that of releases 1.0 to 1.3.
* One set of timing models serves both grades, because no arc depends on the clock period.
  The arcs change with the new layout, and the release 1.4 models must be used with a release 1.4 block.
* To use the faster grade the chip changes its constraints alone: ``lehigh_ttd_func_1g2.sdc`` differs from ``lehigh_ttd_func.sdc`` only in the ``clk`` period (833 ps against 1,000 ps).
  Port budgets, uncertainty and the reference registers (``u_lookup.res_bucket0[3]`` for ``clk`` and ``u_control.u_command_queue.g_word[5].word_q[79]`` for ``pclk``) are the same at both grades.

The port margins, from the hand-off SDC timed alone against each grade's sign-off run (within 0.26 ps of sign-off at both grades), in ps:

.. list-table::
   :header-rows: 1

   * - paths, ``func``
     - 1.0 GHz, SS
     - 1.0 GHz, FF
     - 1.2 GHz, SS
     - 1.2 GHz, FF
   * - setup from input ports
     - +240.7
     - +392.7
     - +73.7
     - +225.7
   * - setup to output ports
     - +249.4
     - +338.4
     - +82.4
     - +171.4
   * - hold from input ports
     - +39.8
     - +16.8
     - +39.8
     - +16.8
   * - hold to output ports
     - +121.6
     - +56.8
     - +121.6
     - +56.8
   * - worst setup, all paths
     - +199.7
     - +319.7
     - +69.4
     - +171.4
   * - worst hold, all paths
     - +22.3
     - +7.8
     - +22.3
     - +7.8

``make model-changes`` reads every arc of the ``func`` models at 20 ps slews and a 10 fF load against release 1.3's, old to new:

.. list-table::
   :header-rows: 1

   * - arc
     - SS (ps)
     - FF (ps)
   * - ``key_*`` setup requirement, largest
     - 75.1 to 27.5
     - 29.7 to -0.9
   * - ``key_*`` hold requirement, largest
     - 197.7 to 206.9
     - 119.9 to 129.0
   * - ``dec_*`` clock-to-output, latest
     - 554.5 to 514.1
     - 306.1 to 308.2
   * - APB setup requirement, largest
     - 721.1 to 798.5
     - 329.9 to 377.9
   * - ``clk`` clock tree arcs
     - 253.5-286.5 to 269.0-306.1
     - 148.7-172.3 to 158.8-185.5
   * - ``clk`` minimum period
     - 874.1 to 767.3
     - 468.6 to 412.2

The ``key_*`` hold requirement rose by 9.2 ps at SS and 9.1 ps at FF, which the chip's hold budget on the key bus must allow.
The largest change of a single port arc is ``apb_addr[4]``'s setup requirement, 173.0 ps higher at SS, inside the 5,000 ps that the APB budget leaves.

Power for the chip's budget, at SS, from sign-off's power check (estimates):

.. list-table::
   :header-rows: 1

   * - workload
     - 1.0 GHz
     - 1.2 GHz
   * - 595 keys per microsecond, the line rate
     - 37.46 mW
     - 38.00 mW
   * - a key in every cycle (1000 and 1200 per microsecond)
     - 57.72 mW
     - 68.85 mW

At the line rate the SRAMs take the same energy per second at both grades, and only the clock tree and the flops clocked in every cycle take more at 1.2 GHz.
With a key in every cycle the block's own static drop is 1.72% on VDD and 1.08% on VSS at 1.2 GHz, the worst case of both grades, with every SRAM at 3.27 mW or more against its specified 2.0 mW, and 1.43% and 0.90% at 1.0 GHz (a power and IR run of the 1.0 GHz configuration with 1000 keys per microsecond on the same build).
The worst point is a buffer of the SRAM clock tree on the north edge. Release 1.3 dropped 1.08% with a key in every cycle at 1.0 GHz, so at 1.2 GHz the block leaves the chip 0.64 points less of a 2% budget at its pins.

Release 1.5
-----------

Release 1.5 is release 1.4 with spare cells laid into the base layers, so that later changes can be made on metal alone (``doc/plan.rst``, Release 1.5).
It replaces release 1.4 on the chip.

For the chip:

* Register map, ports, latency (four cycles) and reset behaviour are release 1.4's.
* Pins and abstract: unchanged. The release 1.5 LEF is byte for byte that of releases 1.0 to 1.4.
* The GDS and the timing models are new, because the block is placed and its clock tree built anew with the spares.
  The release 1.5 models must be used with a release 1.5 block, and one set serves both grades, as in release 1.4.
* The SDC files of both modes and grades are release 1.4's in content, except for what the hand-off writes from the layout, such as the reference registers.
* Power at the line rate rises by 0.19 and 0.24 mW at 1.0 and 1.2 GHz (37.65 and 38.24 mW at SS at 595 keys per microsecond, run 28), mostly the clock of the 122 spare flops; with a key in every cycle at 1.2 GHz it is 69.05 mW and the drop stays 1.72% on VDD. These rest on the abstract SRAM view and are estimates.

The port margins, from the hand-off SDC timed alone against each grade's sign-off run (within 0.05 ps of sign-off at both grades, run 28), in ps:

.. list-table::
   :header-rows: 1

   * - paths, ``func``
     - 1.0 GHz, SS
     - 1.0 GHz, FF
     - 1.2 GHz, SS
     - 1.2 GHz, FF
   * - setup from input ports
     - +213.1
     - +373.6
     - +46.1
     - +206.6
   * - setup to output ports
     - +240.1
     - +337.0
     - +73.1
     - +170.0
   * - hold from input ports
     - +41.2
     - +17.1
     - +41.2
     - +17.1
   * - hold to output ports
     - +124.0
     - +58.0
     - +124.0
     - +58.0
   * - worst setup, all paths
     - +213.1
     - +330.8
     - +46.1
     - +170.0
   * - worst hold, all paths
     - +25.0
     - +8.0
     - +25.0
     - +8.0

The input margin at 1.2 GHz is the path from ``key_valid`` to the clock gate of the key registers, 27.6 ps less than in release 1.4.
``make model-changes`` reads every arc of the ``func`` models at 20 ps slews and a 10 fF load against release 1.4's, old to new:

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - SS
     - TT
     - FF
   * - key setup requirement, largest
     - 27.5 to 62.8
     - 5.4 to 36.0
     - -0.9 to 23.8
   * - key hold requirement, largest
     - 206.9 to 200.4
     - 155.6 to 148.2
     - 129.0 to 120.9
   * - decision clock-to-output, latest
     - 514.1 to 514.0
     - 383.1 to 379.9
     - 308.2 to 303.5
   * - APB setup requirement, largest
     - 798.5 to 795.8
     - 526.2 to 524.1
     - 377.9 to 375.8
   * - APB clock-to-output, latest
     - 458.6 to 451.8
     - 318.1 to 313.2
     - 238.9 to 236.9
   * - ``clk`` clock tree arcs
     - 269.0-306.1 to 254.3-288.0
     - 198.1-228.3 to 190.8-217.7
     - 158.8-185.5 to 154.3-179.1
   * - ``clk`` minimum period
     - 767.3 to 782.6
     - 537.4 to 549.0
     - 412.2 to 423.5

The key ports' largest setup requirement grows by 35 ps at SS (``key_valid``), and the largest change of one arc is ``key_src[15]``'s setup, +91.4 ps, whose requirement moves from -106.7 to -14.4 ps and stays well below ``key_valid``'s.
A chip that met release 1.4's key timing with less than 35 ps of margin must time the key ports again with the release 1.5 models.

A later change on metal alone takes its cells from two generated tables.
Spare cells (``doc/spare_cells.rst``) lists every spare cell with its place, region, clock leaf, clock arrival and scan chain position.
Spare cells for the type disable (``doc/spare_sizing.rst``) lays a change the size of release 1.1's onto them and gives the distance of every spare taken.

* The change reconnects spare inputs from their cluster's tie net and spare outputs in metal and via layers alone.
* It keeps the base layers, the ports, pins and pin order, the outline and the clock tree.
* The spare flops are already on ungated leaves of ``clk`` or ``pclk`` and in the scan chains, so the change needs no new clock tree cell and no restitching, and the chains keep their lengths and order.

A sign-off configuration that freezes release 1.5's placement and clock trees, as release 1.1's did for release 1.0, shows with sign-off's frozen checks that a change kept the base.

Release 1.6
-----------

Release 1.6 is release 1.5 with a new register, ``MISS_TRAP`` at 0x028, made on metal and via layers alone on release 1.5's routed database with its spare cells (``doc/plan.rst``, Release 1.6).
It replaces release 1.5 on the chip, and the chip keeps release 1.5's base masks.

For software:

* A miss of an enabled key type whose bit is set in ``MISS_TRAP`` bits [3:0] gets ``dec_action`` 2 (trap) with ``dec_vrf`` 0, ``dec_tier`` 0 and its own ``dec_tag``, at the usual four cycles; a hit is unchanged, and a lookup of a type disabled in ``TYPE_DISABLE`` gets transit whatever ``MISS_TRAP`` holds (Lehigh-TTD interface, "Miss trap").
* ``MISS_TRAP`` is cleared by the core reset with ``TYPE_DISABLE`` and kept through an APB reset alone; a write while ``STATUS[8]`` is set ends with ``apb_slverr``; bits [31:4] read 0. 0x028 is no longer an error address.
* After a write that completes at ``pclk`` edge P, decisions registered at the first ``clk`` edge after P (c1) or earlier use the old value, at c2 or c3 either, and at c4 or later the new value. This holds for ``TYPE_DISABLE`` too from release 1.6, whose crossing is now bounded for 1.2 GHz; software that waits the type disable's guarantee before relying on a change needs nothing new.
* Software written for release 1.5 that never writes 0x028 sees release 1.5's function, since the register resets to 0; software that wrote 0x028 and expected ``apb_slverr`` must not run on release 1.6.

For the chip:

* Ports, pins, pin order, outline, power grid, clock trees, scan chains and latency are release 1.5's. The release 1.6 LEF is byte for byte release 1.5's (and so that of releases 1.0 to 1.4).
* Masks: release 1.5's base layers and the power grid's layers (M8, M9, V7, V8) are unchanged; the change adds and removes shapes on M2 to M7 and V1 to V6 only, and no shape falls on a reserved M7 track.
* The GDS, netlists, SPEF and timing models are new, and the release 1.6 models go with a release 1.6 block. The hand-off SDC of each mode and grade names the spare flops that now carry the synchronisers' first stages in its crossing bounds.
* The chip must re-run its own DRC and LVS on the new GDS, its extraction and timing of the block's ports with the release 1.6 models, its power and IR with the new figures, and its software tests of the register map; the floorplan, the pin access and the abstract routing need no re-run.
* Power at the line rate is release 1.5's within 0.01 mW (37.66 and 38.24 mW at SS at 595 keys per microsecond), and with a key in every cycle at 1.2 GHz 69.05 mW with a drop of 1.72% on VDD (run 30, release 1.6's record, as run 29). These rest on the abstract SRAM view and are estimates.

The port margins, from the hand-off SDC timed alone, against each grade's sign-off run of release 1.6 (within 0.10 ps of it, run 30), in ps:

.. list-table::
   :header-rows: 1

   * - paths, ``func``
     - 1.0 GHz, SS
     - 1.0 GHz, FF
     - 1.2 GHz, SS
     - 1.2 GHz, FF
   * - setup from input ports
     - +213.1
     - +373.6
     - +46.1
     - +206.6
   * - setup to output ports
     - +240.1
     - +336.9
     - +73.1
     - +169.9
   * - hold from input ports
     - +43.4
     - +18.1
     - +43.4
     - +18.1
   * - hold to output ports
     - +124.2
     - +58.1
     - +124.2
     - +58.1
   * - worst setup, all paths
     - +213.1
     - +330.9
     - +46.1
     - +169.9
   * - worst hold, all paths
     - +25.1
     - +8.0
     - +25.1
     - +8.0

Every margin is release 1.5's within 2.3 ps; the hold margin from the input ports rises by 2.2 ps at SS and 1.0 ps at FF.
The release 1.6 timing models were checked against the block's flat timing (no arc kinder by more than 2.0 ps), and ``make model-changes MODELS_BEFORE=5994973 HANDOFF_DIR=build/eco2/handoff`` compares them with release 1.5's (run 30), each arc at 20 ps slews and 10 fF, in ps:

.. list-table::
   :header-rows: 1

   * - arc, ``func``
     - SS, 1.5 -> 1.6
     - TT, 1.5 -> 1.6
     - FF, 1.5 -> 1.6
   * - key setup requirement, largest
     - 62.8 -> 62.8
     - 36.0 -> 36.0
     - 23.8 -> 23.8
   * - key hold requirement, largest
     - 200.4 -> 200.4
     - 148.2 -> 148.2
     - 120.9 -> 120.9
   * - decision clock-to-output, latest
     - 514.0 -> 514.0
     - 379.9 -> 379.9
     - 303.5 -> 303.5
   * - APB setup requirement, largest
     - 795.8 -> 799.7
     - 524.1 -> 526.5
     - 375.8 -> 377.3
   * - APB clock-to-output, latest
     - 451.8 -> 452.9
     - 313.2 -> 314.1
     - 236.9 -> 237.5
   * - ``clk`` clock tree arcs
     - 254.3-288.0 -> 254.3-288.0
     - 190.8-217.7 -> 190.8-217.8
     - 154.3-179.1 -> 154.3-179.1
   * - ``pclk`` clock tree arcs
     - 139.2-163.8 -> 139.2-164.1
     - 101.2-117.4 -> 101.2-117.5
     - 79.6-91.9 -> 79.6-92.0
   * - ``clk`` minimum period
     - 782.6 -> 786.6
     - 549.0 -> 555.6
     - 423.5 -> 426.8
   * - ``pclk`` minimum period
     - 1151.3 -> 1157.2
     - 779.4 -> 783.0
     - 583.5 -> 585.9
   * - largest change of one port arc
     - +46.0, ``apb_write`` setup
     - +32.0, ``apb_write`` setup
     - +22.7, ``apb_write`` setup

The key and decision arcs and the ``clk`` tree arcs are release 1.5's, so the chip's ``clk`` port budgets need nothing new.
Every APB input's setup requirement grows, ``apb_write``'s by 46.0 ps and each address bit's by 25.1 ps at SS, because the read value and its error now pass the spare gates that decode 0x028 and select ``MISS_TRAP``; the hand-off port timing ends those paths at the read-data register in both releases.
Against the 10 ns ``pclk`` the largest requirement is 8% of the cycle, and under the hand-off SDC at SS the APB inputs keep 3,990 ps of slack or more (release 1.5: 3,997 ps).
The ``clk`` minimum period grows by 4.0 ps to 786.6 ps at SS, each grade's period less tier 1's ``R`` to ``D`` slack, which now sets it (833 ps at 1.2 GHz).
The chip should re-time its APB ports with the release 1.6 models; its ``clk`` port arcs are unchanged.

The spares that the change took are listed with their nets in Spares taken by the miss trap (``doc/release_1.6/spares_taken.rst``), and the spares left in ``doc/release_1.6/spare_cells.rst``, where the taken ones are marked.
Release 1.1's sizing case on the spares left (``doc/release_1.6/spare_sizing.rst``) finds two parts short within reach, the gates at ``D`` and the type select, since the miss trap took all eight flops and several gates of ``D``'s clusters; a further change of that size at ``D`` would need cells from farther clusters or new base layers.

Release 1.7
-----------

Release 1.7 is release 1.6 with the insertion queue's full flag held low while its write side is in reset, made on metal and via layers alone on release 1.6's routed database with one spare cell (``doc/plan.rst``, Release 1.7).
It replaces release 1.6 on the chip, and the chip keeps release 1.5's base masks.

For software:

* A push to ``CMD_PUSH`` that waits through an APB reset, or comes in the first ``pclk`` cycle after one, completes with OKAY and is queued. Release 1.6 ended such a push with ``apb_slverr`` when 8 to 15 commands (mod 16) had passed the queue since its last flush and the reset was short.
* Every other response, register and decision is release 1.6's.

For the chip:

* Ports, pins, pin order, outline, power grid, clock trees, scan chains and latency are release 1.6's, and the release 1.7 LEF is byte for byte release 1.6's.
* Masks: the base layers and the power grid's layers are unchanged; the change adds and removes shapes on M2 to M5 and V1 to V4 only.
* The GDS, netlists, SPEF and timing models are new, and the release 1.7 models go with a release 1.7 block. The hand-off SDC carries release 1.6's constraints, since the change adds none.
* The chip must re-run its DRC and LVS on the new GDS; its port timing, power and IR figures are release 1.6's (below), and the floorplan, pin access and abstract routing need no re-run.

The port margins from the hand-off SDC timed alone are release 1.6's within 0.2 ps at every mode, corner and grade (run 32), and the models were checked against the block's flat timing (no arc kinder by more than 2.0 ps).
``make model-changes MODELS_BEFORE=772ee82 MODELS_BEFORE_PATH=views/release_1.6 HANDOFF_DIR=build/eco3/handoff`` compares them with release 1.6's: no port arc moves by more than 0.1 ps at SS, TT or FF, and the ``pclk`` minimum period grows from 1,157.2 to 1,242.1 ps at SS (783.0 to 837.2 ps at TT, 585.9 to 623.8 ps at FF), on the path through the new gate to ``slverr_q``, against the 10 ns ``pclk``.
