Lehigh-TTD design plan
======================

Lehigh-TTD is the tunnel termination lookup of one ingress pipeline of a 12.8 Tb/s switch.
In every cycle it can take one outer IPv4 key from the parser, search three cuckoo-hashed tiers held in 18 SRAMs, and hand one 32-bit decision to the match-action stage four cycles later.
Software adds, updates and deletes entries over APB, and an insertion engine places them while lookups keep flowing.
The block is flat, in ASAP7, at 1.0 GHz in the SS corner.

This document is the specification.
Ports, registers and the outcome of colliding requests are in the interface specification (Lehigh-TTD interface, all sections).
Every number that verification needs is given once, here or there.

Function
--------

A lookup key has four fields: destination address ``dst[31:0]``, source address ``src[31:0]``, tunnel type ``type[1:0]`` and VNI or GRE key ``vni[31:0]`` (98 bits).
A 16-bit tag travels with the key and comes back with its decision.
Three tiers are searched at once, each with its own key.

.. list-table:: Tiers
   :header-rows: 1

   * - tier
     - key
     - key bits
     - slot word bits
     - slots per bucket
     - macros
   * - 1
     - ``{dst, src, type, vni}``
     - 98
     - 113
     - ``TIER1_SLOTS`` (5)
     - 2 x 5 ``fakeram_256x128``
   * - 2
     - ``{dst, type, vni}``
     - 66
     - 81
     - 2
     - 2 x 2 ``fakeram_256x128``
   * - 3
     - ``{dst, type}``
     - 34
     - 49
     - 2
     - 2 x 2 ``fakeram_256x64``

The key of each tier is the concatenation in the order shown, with ``dst[31]`` as its most significant bit.
Tier 1 is the full tuple, tier 2 wildcards the source, and tier 3 matches the destination and type alone.

Each tier is a two-choice cuckoo table.
Table 0 and table 1 have 256 buckets each, and a bucket has one slot in each of the tier's macros of that table, at the bucket's address.
``TIER1_SLOTS`` is a parameter of ``lehigh_ttd`` with the range 3 to 5 and sizes tier 1 alone.
It is 5, chosen after trial synthesis (see Size).

Slot word
~~~~~~~~~

A slot word lies in the low bits of its macro word, with ``KW`` the tier's key width.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``KW-1:0``
     - key
   * - ``KW+11:KW``
     - VRF
   * - ``KW+13:KW+12``
     - action
   * - ``KW+14``
     - valid

The spare bits above the valid bit are written 0 and never read.
A cleared slot is all zeros.

.. list-table:: Actions
   :header-rows: 1

   * - code
     - action
   * - 0
     - transit
   * - 1
     - decap
   * - 2
     - trap
   * - 3
     - reserved; an INSERT with it is a bad command, and a DELETE ignores the action

Hash functions
~~~~~~~~~~~~~~

The bucket index of a key in each (tier, table) is the 8-bit CRC remainder of the tier key, taken most significant bit first, with the polynomial and initial value below.
For each key bit ``b`` in turn, ``f = crc[7] ^ b``, then ``crc = {crc[6:0], 1'b0} ^ (f ? poly : 8'h00)``.
There is no reflection and no final XOR, and the remainder is the bucket index.
Lookups and the engine use the same hash logic.

.. list-table::
   :header-rows: 1

   * - tier
     - table
     - polynomial (x^8 implied)
     - initial value
   * - 1
     - 0
     - 0x07
     - 0x00
   * - 1
     - 1
     - 0x31
     - 0xFF
   * - 2
     - 0
     - 0x1D
     - 0x5A
   * - 2
     - 1
     - 0x9B
     - 0xA5
   * - 3
     - 0
     - 0x2F
     - 0x3C
   * - 3
     - 1
     - 0xD5
     - 0xC3

Check values (hexadecimal, tier/table: bucket):

.. list-table::
   :header-rows: 1

   * - dst, src, type, vni
     - 1/0
     - 1/1
     - 2/0
     - 2/1
     - 3/0
     - 3/1
   * - 00000000, 00000000, 0, 00000000
     - 00
     - E4
     - D6
     - 42
     - AC
     - 99
   * - 0A000001, C0A80001, 1, 00001234
     - 0E
     - 31
     - F6
     - C8
     - E8
     - 6C
   * - FFFFFFFF, FFFFFFFF, 3, FFFFFFFF
     - CA
     - 74
     - 51
     - 93
     - 0A
     - B7

Priority
~~~~~~~~

Within a tier, a slot hits when it is valid and its key equals the tier key of the lookup.
While an entry moves, two slots of one tier can hold the key for a few cycles, always with equal data.
The hit with the lowest index ``table * S + slot`` wins, where ``S`` is the tier's slots per bucket.
Across tiers, tier 1 beats tier 2 and tier 2 beats tier 3.
A miss in all three is action transit, VRF 0 and ``dec_tier`` 0.

Lookup pipeline
---------------

One issue slot per cycle enters the pipeline at the key register ``K``.
It carries a lookup, an engine operation or nothing.
The pipeline never stalls, so the latency is fixed.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - work in the cycle before the edge
   * - e0
     - ``K``: key, tag, operation
     - key port to flop, or the engine's operation when no key is taken
   * - e1
     - ``H``: bucket addresses, chip and write enables, write data, key copy
     - six hashes, per-macro enables
   * - e2
     - SRAM address latch, ``M``: key, tag, operation
     - address delivery across the block
   * - e3
     - ``R``: read data, one register per macro; key copy per tier
     - macro read and a short wire
   * - e4
     - ``D``: decision; engine results
     - slot compare, tier resolution, wire to the east edge

A key accepted at edge e0 has its decision registered at e4, four cycles later.
The requirement allows six, and we keep the two spare cycles as a closure reserve.
Decisions leave in the order in which keys were accepted, one for each key, and ``dec_valid`` is high for exactly one cycle per decision.

A macro's read data are undefined in any cycle after its chip enable was low.
Each macro's ``R`` therefore loads only when that macro was enabled two cycles before.
``D`` loads its data fields only for lookups, and ``D`` is reset, so that no decision output is unknown after reset.

Operations take effect at the SRAMs in issue order.
A lookup sees every engine write issued before it and none issued after it.

Arbitration
~~~~~~~~~~~

Lookups win the issue slot, as snoops win over the core in a cache.
The engine takes any cycle in which no key is accepted.
A wait counter counts the cycles in a row in which the engine asked for the slot and did not get it.
When it reaches 7, ``key_ready`` is low in the next cycle and the engine takes that slot.
``key_ready`` is a flop, decided a cycle ahead.

With keys offered every cycle, keys are accepted in every cycle when no maintenance is pending, and in at least 7 of 8 while it is (875 M lookups/s at 1 GHz).
A 400 Gb/s port needs 595 Mpps at minimum frames.
``key_ready`` is also low during reset and during the clear that follows a core reset.

Insertion engine
----------------

Software stages a command in APB registers and pushes it into the insertion queue, an asynchronous FIFO of 8 entries from ``pclk`` to ``clk``.
A command is INSERT (add, or update an existing key) or DELETE.
It carries a tier, the key, an action, a VRF and an 8-bit id.
Each command returns exactly one record through the result queue, an asynchronous FIFO of 8 entries from ``clk`` back to ``pclk``, unless a reset ends it.

.. list-table:: Outcomes
   :header-rows: 1

   * - code
     - outcome
     - meaning
   * - 0
     - inserted
     - a new entry was placed, after the number of moves given
   * - 1
     - updated
     - the key was present, and its action and VRF were rewritten
   * - 2
     - deleted
     - the key was present, and its slot was cleared
   * - 3
     - not found
     - DELETE of a key that is not present
   * - 4
     - full
     - no place was found within 8 moves, and nothing was written
   * - 5
     - bad command
     - tier outside 1 to 3, or INSERT with action 3; nothing was read or written

A record holds the id, the outcome and the number of entries moved (0 to 8, and 0 for every outcome but inserted).
A full outcome sets a sticky status bit that raises ``irq`` until software clears it.

The engine works one command at a time, in push order, so a command sees the result of every earlier one.
Each step is one issue-slot operation through the pipeline.
Its read results come back from the compare logic that lookups use, four cycles after issue.

1. Probe.
   Read both candidate buckets of the tier key in one issue slot.
   If the key is present, INSERT rewrites that slot and DELETE clears it, with one write.
   If it is absent and INSERT finds a free slot, the entry is written there, table 0 before table 1, lowest slot first.
   DELETE of an absent key ends as not found.
2. Search.
   A read-only walk of at most 8 moves, starting in the new key's table-0 bucket.
   In the current full bucket a victim slot is chosen (below), and the victim's alternate bucket, its candidate in the other table, is read.
   The walk stops at the lowest free slot of that bucket.
   If the bucket is full, it becomes the current bucket and the walk goes on.
   If every slot of the current bucket is already on the path, the walk ends at once with the outcome full.
   The path holds table, bucket, slot and slot word of each victim.
3. Execute, backwards along the path.
   The last victim is written into the free slot, then each earlier victim into the slot that the next one left, and the new entry last, into the first victim's slot.
   Every entry is written at its new place before its old slot is overwritten, so a lookup finds every resident key in every cycle.
4. If the eighth victim's alternate bucket is full, the outcome is full and nothing has been written.

The search is read-only and only the engine writes, so the path cannot go stale.
A command takes at most 18 issue slots: one probe, eight search reads and nine writes.

Victim choice
~~~~~~~~~~~~~

A 16-bit LFSR chooses victims.
It is set to 0xACE1 by a core reset and by nothing else.
A step computes ``n = s[15] ^ s[13] ^ s[12] ^ s[10]`` and then ``s = {s[14:0], n}``, which gives 0xACE1, 0x59C3, 0xB387, 0x670F and so on, with a period of 65,535.

The eligible slots of the current bucket are those not already on the path, in ascending slot order.
With ``m`` eligible slots and ``r = s[2:0]``, the victim is eligible slot number ``r mod m``, counting from 0.
The LFSR steps exactly once for each victim chosen and at no other time.
A bucket with a free slot chooses no victim and does not step it.
Insertion results therefore depend only on the commands since the last core reset, never on timing or lookup traffic.

Ordering rules from model checking
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The move protocol against concurrent lookups is the rule on which the whole table depends, so it was model-checked before the engine's RTL was written (``make model``, the model's notes in ``model/``).
The model holds two tables of two buckets with two slots, five keys with every hash assignment, and a lookup in every issue slot that the engine leaves.
It checks that no resident key is ever missed, that no key is held with two different data, that no stale copy remains after a command, and that the engine can always finish.
Both runs, with move bounds of 8 and 2, found no error.
No counterexample arose, and the rules below were settled while writing it.

* A command's record is produced at the edge that issues its last write, or at the read result that ends it without a write (not found, full).
* A lookup sees the table as it stands when its read reaches the SRAMs.
  For the key of the command in progress it gives the value before the command or the value that the command writes (a miss for a delete).
  For every other key it gives exactly the stored value, and a resident key always hits.
* At the model's size a walk places the new key after 1 or 3 moves, never 2 or 4, and five keys on one bucket pair end full after 4 moves with nothing written.
  The testbench holds a directed case of each (the five colliding keys, and walks of several moves checked against the reference model).

The model leaves out the APB side, the queues, resets, the real hash, the LFSR, the decision stage and two of the three tiers, and its liveness check gives no cycle bound.

Resets and initialisation
-------------------------

Both resets are synchronised into each clock domain on assertion and on release by two-flop synchronisers, and every flop has a synchronous reset.
ASAP7 scan flops have no asynchronous reset, and this keeps both edges of every reset timed.
The clocks run during reset, and each reset must be held for at least 3 ``pclk`` cycles (30 ns) so that both domains see it.
At power-up both resets must be asserted together for at least 8 ``pclk`` cycles (80 ns).
The handshake between the domains takes four ``pclk`` edges to reach a known state from power-up, and a four-state simulation of a 30 ns power-up reset leaves ``key_ready`` unknown for a few cycles after it.
Later resets start from a known state, and 30 ns is enough for them.

The SRAMs are not cleared by reset.
After a core reset the engine clears every bucket of every macro, 256 writes of zero to all macros at once, before ``key_ready`` rises.
``key_ready`` rises within 400 ``clk`` cycles of ``rst_n`` rising, with ``pclk`` at 100 MHz.

Core reset alone
~~~~~~~~~~~~~~~~

Counting ``clk`` edges from the fall of ``rst_n``:

* ``key_ready`` and ``dec_valid`` are low from the third edge.
  No decision is given for a lookup whose ``D`` edge would be the third or later.
* ``K`` and the rest of the lookup pipeline are reset from the fourth edge, so a key accepted at the third edge is taken by a pipeline that is not yet in reset, and is then flushed.
* The ``pclk`` side sees the reset through a synchroniser.
  From then on every queue access over APB (a push or a result read) completes with ``apb_slverr``, until the clear is done.
  The sticky status bit ``core_reset`` is set and raises ``irq`` until software clears it.
* The engine and the ``clk`` side of both queues are reset only once the ``pclk`` side has blocked queue accesses, as an acknowledgement through a synchroniser shows.
  So a push that completed with OKAY was accepted while the logic behind it was out of reset.
  Queued and in-flight commands then end without a record, and the status bit tells software so.
* The engine's reset ends when the acknowledgement falls.
  The clear then runs, and queue accesses are accepted again once the ``pclk`` side has seen the clear busy and then done.

APB registers other than the queues keep their values across a core reset.

APB reset alone
~~~~~~~~~~~~~~~

* ``apb_ready`` is low from the second ``pclk`` edge after ``presetn`` falls until the ``pclk`` side leaves reset, two or three ``pclk`` edges after ``presetn`` rises.
  A transfer is never completed while the ``pclk`` logic is in reset.
* Both queues are flushed.
  The ``pclk`` side stays in reset until the ``clk`` side has been seen in reset through a synchroniser, so a short reset cannot leave the two pointers apart.
* The engine finishes its current command, writes included, so that no half-moved entry is left, and drops that command's record.
* Lookups go on.
  The APB registers return to their reset values.

Both sides of each queue are reset by either reset, and neither side leaves reset before the other side has been seen in reset through a synchroniser.

Clocking, gating and scan
-------------------------

``clk`` (1.0 GHz) drives 4,129 flops and the 18 macro clock pins.
``pclk`` (100 MHz, asynchronous to ``clk``) drives the APB block and the insertion queue's words, 1,188 flops.
Release 1.0 had 4,121 and 1,184, and the type disable added 8 and 4.
The budget is 350 ps of insertion delay and 80 ps of skew over flops and macro clock pins together, counting each macro's internal clock delay.
That delay is zero in the ``fakeram`` Liberty, which is an abstract, typical-only model, so every figure that rests on it is an estimate.

Clock gates are the kit's ICG behind a wrapper, one per register group: ``K``, ``H``, ``M``, each macro's ``R``, the engine's path and the queue words.
From release 1.3 each macro also has its own gate, which drives its clock pin (Release 1.3: SRAM clocks gated while idle).
``test_mode`` forces every gate open.

The SRAM inputs need 50 ps of hold (+10%) at FF, more than a flop's clock-to-Q.
The clock tree therefore brings the macro clock pins 0 to 40 ps ahead of the flops that drive them at FF, inside the 80 ps skew budget, and the address and write paths have about 600 ps of setup slack to pay for it.
The lead is made by delay buffers between the clock root and the register tree, and the last of them is sized among six strengths for a step of a few ps.
Every ps of lead at FF is about 1.7 ps of skew at SS, so the tree stage stops at the least lead that clears 2 ps over every launching flop, and the register tree itself is held to 20 ps of skew.
Run 09 routed with leads of 10.6 to 34.4 ps at FF and 73.2 ps of skew at SS over flops and SRAM clock pins.
Hold repair may use the kit's HB delay cells.

Scan is muxed-D, 8 chains, every flop included.
The chains are split between the clocks in proportion to their flops (6 start and end on ``clk`` and 2 on ``pclk``), each within 10% of the mean length.
Chains of one clock each would leave the ``pclk`` chains 10.7% short of the mean, so one ``pclk`` chain carries the ``clk`` flops left over from the other six, in its middle (145 in release 1.2).
Every chain then holds 664 flops, and the mixed chain 669.
At each clock change a lockup latch (``DLLx1``) takes the clock of the flop before it and is open while that clock is low.
It holds that flop's value through the high half of the cycle, so the next flop's clock may arrive up to half a period late.
ASAP7 scan flops have only QN, so chains invert.
Flops are swapped for scan flops after the floorplan and stitched by location after the first global placement, and no chain ends on a synchroniser's first stage.
A flop whose output also drives an output port, directly or through buffers and inverters, feeds its chain through a ``BUFx2`` tap of its own beside it, so that no scan input adds load or wire to a port path.
Release 1.0 had 31 scan inputs on the nets of decision outputs, and release 1.1's ECO one more on ``dec_vrf[6]``, which cost that output 17.5 ps at SS.
Release 1.2 has 34 taps, on the 33 decision outputs and ``key_ready``, and the floorplan check fails on any scan input on such a net.
``scan_in``, ``scan_en`` and ``scan_out`` stand in the RTL, with ``scan_out`` tied low until the chains are stitched.

In shift the tester drives ``clk`` and ``pclk`` from one tester clock, in phase, at 10 ns, with ``test_mode`` and ``scan_en`` at 1.
The scan inputs change and the scan outputs are sampled half a period from the rising edge.
The ``shift`` constraints time the two clocks together, so the paths into and out of each lockup latch have real setup and hold checks.

The sign-off constraints of the ``shift`` mode hold ``scan_en`` at 1, and those of ``func`` hold ``test_mode`` and ``scan_en`` at 0.
The flow's own constraints leave both free, because the timer passes no edge through an ASAP7 ICG whose test enable is held at 1 and would leave most registers untimed.
Crossings between ``clk`` and ``pclk`` are bounded with ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``, never with clock groups.

Size
----

Trial synthesis gave 11,729 cells at ``TIER1_SLOTS`` = 3, 12,442 at 4 and 13,187 at 5, against an estimate of about 48,000 in the requirements (run record 01).
We chose 5, the nearest, and take about 13,200 cells after synthesis as the planned size.
The design has 5,305 flops in release 1.0 (4,121 on ``clk`` and 1,184 on ``pclk``) and 5,317 from release 1.1, 51 clock gates and 18 macros.
Macros cover 22,472 um2 and cells after scan insertion 2,832 um2.

Floorplan
---------

The outline is fixed at a core of 312.876 x 155.52 um (5,794 sites by 576 rows) inside a die of 317.196 x 159.84 um, twice as wide as tall.
It was sized so that macros and standard cells after scan insertion fill 52% of the core at ``TIER1_SLOTS`` = 5, and it no longer follows the netlist.
Lockup latches, buffers from placement and cells from an ECO move the utilisation, never the outline.

The floorplan check measures the utilisation on the placed design, with taps left out, and holds it between 51% and 53%.
The macros alone fill 46.2% of the core, so one point of utilisation is 487 um2, about a sixth of the standard-cell area.
Placement buffers and lockup latches add about half a point (52.45% placed against 52.00% after scan insertion), and the tree, hold buffers and ECO about one more by the end of the flow.
A netlist that grows or shrinks by a sixth, or a flow that adds that much to close timing, leaves the band, and the outline is then no longer the one the design was sized for.

* The 256x128 macros stand in one band along the north edge, 84 um tall, as 7 facing pairs: a macro mirrored MY, an 8 um channel, a macro in R0.
  Pins face the channel.
  The read data pins fill the south 37 um of each macro, next to the logic strip, because the compare-to-resolver cycle is the tightest.
  The clock, address and enable pins sit at the north end, and the address cycle and the clock tree absorb the extra 84 um.
* The band is 7 x (2 x 16.72 + 8) = 290 um wide, tier 2 at its west end and tier 1 nearest the resolver at the east.
* Tier 3 leaves the band at 5 slots and stands unstacked, as two facing pairs 83 um wide and 42 um tall, at the west end of the south strip against the band.
  ``K``, the hashes and ``H`` go below it, with the key pins on the lower part of the west edge.
  At 3 or 4 slots the script stacks tier 3 two high in the band's west pair instead, and those two lower macros get their own branch of the clock tree.
* Each channel holds its two macros' ``R`` flops, slot compare and hold buffers.
* Keys enter on the west edge and decisions leave on the east.
  APB, scan, reset and clock pins sit on the south edge, the clock in the middle.
  The pin placer chose each pin's place within its side in release 1.0, and from release 1.2 the floorplan puts every pin back there from a plan written from that release's abstract, so the chip sees no pin move.
* The logic of the south strip is placed by the timing-driven placer, with no region or fence.

Placement against the data flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. image:: placement_units.png
   :width: 100%

The picture shows the routed cells of release 1.2 coloured by unit (``make readme_unit_picture`` and ``make unit_table`` on the layout of run 17, which run 18 rebuilt identically).
Cells keep their RTL names only for registers, clock gates and macros, so every other cell is counted with the unit of the registers it connects to, and the borders between units are approximate.

.. list-table::
   :header-rows: 1

   * - unit
     - colour
     - cells
     - area (um2)
     - middle 80% of cells, x and y (um)
   * - ``K``, hashing, ``H`` and ``M``
     - green
     - 2,495
     - 447
     - 111-143, 38-109
   * - tier 1 ``R`` flops, key copy and compare
     - magenta
     - 3,491
     - 735
     - 148-227, 62-87
   * - tier 2 ``R`` flops, key copy and compare
     - dark magenta
     - 1,209
     - 240
     - 48-109, 62-141
   * - tier 3 ``R`` flops, key copy and compare
     - dark green
     - 636
     - 133
     - 55-91, 30-71
   * - ``R`` control, resolver, ``D`` and the type-disable synchronisers
     - red
     - 716
     - 125
     - 132-260, 23-66
   * - engine
     - blue
     - 2,491
     - 564
     - 109-162, 33-58
   * - queues, APB (the type-disable register among it) and reset control
     - cyan
     - 2,660
     - 637
     - 110-143, 6-30
   * - clock tree, hold and repair buffers
     - yellow
     - 5,501
     - 428
     - 94-185, 19-121

Release 1.0's picture (run 09) had the same units within a few percent of these counts, in the same places, with ``K`` and ``H`` held lower (36-73 um in y) and tier 3 further west (29-90 um in x).
The reading below was made on release 1.0's layout and its paths (run 08); the paths of release 1.2 were not read against it point by point, only its worst paths (Release 1.2 below).

The logic gathers in the middle of the south strip, below the tier 2 and tier 1 boundary of the band, and the east half holds little but the decision flops and the foot of tier 1's compare logic.
We read the paths of run 08 and kept this placement.

* ``K`` and ``H`` sit between the engine, which loads ``K`` on its cycles, and the 18 SRAMs that ``H`` addresses, about 100 um east of the key pins.
  The key port paths have 159 ps or more of setup slack, while the hash cycle (``K`` to ``H``, +130 ps) and the engine's path into ``K`` (+159 ps) are tighter, so moving ``K`` to the pins would trade slack the wrong way.
  The key inputs' hold slack at FF is 15 ps over the present 100 um, and would need more hold buffers if ``K`` stood at the pins.
* ``D`` sits beside the compare logic that feeds it, not at the east edge.
  Its inputs are the tightest lookup cycle (tier 1 compare to ``dec_vrf``, +138 ps), and its output paths to the decision pins have +178 ps over 184 um against the 500 ps output budget.
  Moving ``D`` 150 um east would add that wire to the tighter side.
* The engine and the queues stand at the APB pins and the clock pin, and the engine's victim choice is the worst path of the block (+107.6 ps at SS in run 08), a logic-depth path 14 um long.
* The only path that crosses the block and is near the top of the list is ``key_valid`` to the engine's state (+128 ps over 163 um), and it is mostly logic.

Signals route on M1 to M7.
Supplies use M1 and M2 for rails and M8 and M9 for straps, with via stacks between.
The chip reserves one M7 track in three over the whole block for its pipeline-to-traffic-manager buses, so our wires, vias and power via stacks stay off those tracks.
Long buses (addresses, write data, compare keys, hits) run on M5 and M6, over the macros where needed, since the macros block only M1 to M4.

The abstract for the chip obstructs every layer we route on, with an opening on each reserved M7 track and a notch around each signal pin on its own layer.
The openings and the notches leave only the minimum spacing to a minimum-width wire, so the obstructions of M4, M5 and M7 state the layers' minimum width as their rule width, and the abstract writer refuses a layout with wider metal next to them.
The chip lays its buses over the block on the reserved tracks itself, because OpenROAD's global router does not see openings that narrow.

The requirements give 2.0 mW for each 256x128 macro and 1.2 mW for each 256x64.
Sign-off counts each SRAM at the kit's view alone, with nothing added, and that view charges 1.345 pJ on every clock edge whether the macro is accessed or not.
At 1 GHz and SS each macro of either size therefore counts 2.69 mW of internal power, 0.13 mW of leakage and up to 0.05 mW on its output nets, 2.82 to 2.87 mW in all.
That is above the specified figure for both types, by about 0.8 mW for a 256x128 macro and 1.6 mW for a 256x64, so the check is the more pessimistic of the two.
It holds because the SRAM clocks run in every cycle and are never gated. A gated SRAM clock would need the specified figures back in the check.
In run 12 sign-off's power check gave 58.75 mW at SS on the workload run, 50.93 mW of it in the 18 SRAMs (39.63 mW in the 14 of 256x128, 11.30 mW in the 4 of 256x64), all estimates.
The static drop must stay within 2% on each rail at SS, 12.6 mV of 0.63 V, with SS power, whose leakage is about seven times that at TT.

Each macro's M4 supply pins reach the M9 straps through single-cut via stacks under each strap that crosses them in full, one stack per pin and strap.
A 256x64 macro has half the pins of a 256x128 one for about the same current, so its stacks are copied to two more columns under the same strap, two reservation periods (0.384 um) to either side, where they still stand on free M7 tracks.
That gives each 256x128 macro 62 to 93 VDD and 94 to 141 VSS stacks, and each 256x64 macro 90 to 135 VDD and 138 to 207 VSS stacks, so the smaller macros now have more stacks per milliampere than the larger.
With that grid their VDD drop fell from 6.7-9.5 mV (run 08) to 3.1-4.8 mV, level with the 256x128 macros, and sign-off's IR check of run 12 gives 3.09 to 4.78 mV on VDD and 1.98 to 3.13 mV on VSS at the 18 SRAMs.

The worst drops of run 12 are in the standard cells of the macro channels: 6.60 mV (1.05%) on VSS at a tier-2 ``R`` flop at the foot of the band, and 5.98 mV (0.95%) on VDD at an SRAM clock buffer at the north end of a channel.
Sign-off's IR check writes the voltage at every instance's supply pin, the SRAMs' included, so the project keeps no drop analysis of its own.
The rails in a channel reach M9 only through the single-cut stacks under the one VDD and one VSS strap in its middle.
Run 11 tried three stack columns under the channel straps, as on the 256x64 macros, and the worst drop simply moved to a strong clock buffer in the south strip (7.28 mV on VDD), so that change was not kept.
The worst drops follow the strongest clock buffers, fed along their rails from single-cut stacks up to 3.456 um away, and the rail-to-strap connection over the whole core is the next thing to strengthen, because the block's own drop is what the chip must leave room for at the block's pins.
We have not made it yet, since the block meets its limit by almost a full point and every grid change moves placement and the SRAM clock lead, which then need a whole sign-off run.

Timing budgets
--------------

At SS with 5% OCV, 30 ps setup and 8 ps hold uncertainty, and 10% derate on the typical-only macro views:

.. list-table::
   :header-rows: 1

   * - path
     - budget and plan
   * - key port to ``K``
     - 1000 - 400 ps input delay; ``K`` at the west edge
   * - ``K`` to ``H``
     - CRC XOR trees of about 50 inputs, six levels
   * - ``H`` to SRAM address pins
     - up to 290 um of buffered wire plus 50 ps setup
   * - SRAM to ``R``
     - 218 ps macro read (+10%) and a channel wire
   * - ``R`` to ``D``
     - the tightest cycle: a 99-input compare, up to about 310 um to the east edge, slot and tier select; kept in LVT
   * - ``D`` to decision ports
     - 1000 - 500 ps output delay; ``D`` at the east edge
   * - ``key_ready`` flop to port
     - 1000 - 400 ps; the parser abuts in both directions
   * - APB
     - 5 ns each way at 100 MHz

Hold buffers stay under 10% of cell area and SLVT cells under 32% of cells, and LVT is free.

The port budgets count from the mean clock arrival at the registers, which the constraints measure on the layout.
The hand-off SDC writes each budget against one named register, the one nearest that mean at SS and FF together, so that the block can be timed without the sign-off helper (Lehigh-TTD integration notes, Hand-off constraints).

Timing models
~~~~~~~~~~~~~

The hand-off models must be no kinder than the block's flat timing at its pins.
We write each model for one mode and corner from the SDC without driving cells, and then time every port in a second session with the committed SDC, its driving cells and its derates, as sign-off does.
From each port's worst clocked path we take the input's setup or hold requirement against the clock at its pin, or the output's clock-to-output time, so that the chip's own drivers stay with the chip.
Each arc that is kinder than that figure, read at the same slews and load, moves onto it by a constant, rounded to 0.01 ps away from the model.
The least clock tree arc moves to the earliest register, because the SRAM clock pins reach no port.
The models are measured in our own flow, since ``make signoff`` writes them before the whole sign-off run, and a rebuild gives the same bytes.
``make handoff-compare`` reads sign-off's slacks through the same offsets and fails on any arc that is kinder than sign-off by more than 2 ps.

Verification
------------

The testbench is self-checking and written from this specification and the interface specification, against a reference model in SystemVerilog in ``tb/``.
The kit's behavioural SRAM models OR each write into the old word, which breaks updates, deletes, moves and the clear.
We use an overwrite model of each macro, with the kit's ports and otherwise its pin behaviour, in every simulation, and name it to the sign-off configuration.

The workload run measures throughput and gives the activity for power.
It takes the key rate as a plusarg (``+key_mpps=N``, keys per microsecond of ``clk``), and the ``line_rate`` run holds it at 595, the rate of a 400 Gb/s port at minimum frames.
A key is offered in cycle k when floor((k+1)R) > floor(kR), where R is N keys per microsecond taken as keys per cycle, so any L cycles hold floor(LR) or ceil(LR) keys.
A refused key is withdrawn, and the APB commands are those of the full-rate run.
The run counts ``key_valid`` at the port, and fails when the keys offered over the idle window, over the moving window, or over any stretch from the start of either leave that range.
With nothing pending every offered key must be accepted.
With moves pending a key may be refused only after 7 keys accepted in a row, which allows no refusal at 875 keys per microsecond or less.
At a set rate the run prints ``key_mpps_offered`` and ``key_mpps_accepted``, the same pair for the moving window (``_moving``), and ``key_offered_permille`` for the whole run.
It prints ``lookup_mps`` and ``lookup_mps_moving`` only when a key is offered in every cycle.
Without the plusarg a key is offered in every cycle, and the throughput goals are judged on that run (``lookup_mps`` 1000, ``lookup_mps_moving`` 908).
The workload passes at every rate from 1 to 1000 keys per microsecond (``make sim-rates`` runs 1, 7, 595, 875, 876, 999 and 1000).

The testbench holds at any ``clk`` period from 0.8 to 1.25 ns with ``pclk`` at 10 ns.
Waits stated in time are converted with the simulated period, edges are predicted from the simulated clocks rather than from a ratio of periods, and queue accesses around the clear are judged from ``STATUS``, as software would judge them.
It takes the decision latency from the first decision of each run, holds every later decision to exactly that latency, fails a latency under four or over six cycles, and prints ``latency_cycles``; sign-off's goals hold the least and the most over the runs at four.
``make sim-periods`` runs every run and the workload at 595 keys per microsecond at 0.8, 0.833, 1.0 and 1.25 ns, and ``make sim-rates`` takes its rates from the period.

RTL freeze
----------

The RTL of releases 1.0 and 1.1 is frozen at commit ``0605653``, the RTL of the first full pass to GDS and sign-off, which called for no RTL change.
Release 1.1 changed it only through a patch applied to a copy.
From release 1.2 the freeze is at commit ``81827dd``, which takes release 1.1's type disable into ``rtl/`` and ``tb/`` exactly as the patches held it.
Every layout from release 1.2 on starts from RTL, so the sources must hold the function that was released.
The layouts from these sources called for no further RTL change: every path met timing, and the equivalence, structure and crossing checks passed (runs 16 to 18).
From release 1.3 the freeze is at commit ``f6d1698``, which adds the SRAM clock gates and the assertion on the idle chip enables, because release 1.3's power goal cannot be met while the macros are clocked in every cycle.
The testbench is the one of release 1.2 and was not changed with it.
From release 1.4 the freeze is at commit ``4e2dcc3``, which changes only the copy assertions of the commits before it. Run 21 called for four changes at 0.833 ns (section Release 1.4: the 1.2 GHz speed grade): the key copies and balanced selects of the ``R`` to ``D`` cycle, the one-hot engine state with the late grant select, the ``key_ready`` copies beside ``K``, and a capture select for each tier. A layout of those four with release 1.3's flow left the victim choice at +22.3 ps at global route, and the last change makes it one table on the eligible mask and three LFSR bits, with the engine's cycles unchanged.
Each names its path family in its commit message, and none changes the function: the testbench, locked for the release, passes on each.
A later RTL change needs a reason from a report, a review or a failing test, named in its commit message.

Type disable
------------

Release 1.1 added ``TYPE_DISABLE`` (Lehigh-TTD interface, Type disable).

* ``u_control.u_apb`` holds the register, four flops on ``pclk``.
  It is reset by ``core_seen``, the core reset as the ``pclk`` side sees it, and never by the APB reset.
  A write at index 9 loads bits [3:0] unless queue accesses are blocked, in which case the access ends with ``apb_slverr``.
* ``u_lookup.u_type_sync`` is the two-flop synchroniser wrapper, four bits wide, on ``clk``.
  The register and the synchronisers are on ungated clocks, since a gated clock would drop a write or stall a synchroniser until its group is enabled.
* At ``D`` the lookup's type comes from the tier 1 key copy, the ``R`` copy nearest the decision registers.
  A 4-to-1 select picks the synchronised bit, and one AND gate on the D input of each of the 16 decision data flops (``dec_action``, ``dec_vrf``, ``dec_tier``) turns the decision into a miss.
  ``dec_valid`` and ``dec_tag`` are unchanged, so latency and tag are those of any lookup.
* The crossing into each first stage is bounded by the constraint on every synchroniser's first stage (one ``clk`` cycle, no hold check).

Release 1.1 put the change in as an ECO on release 1.0's routed database: 69 cells made, placed and stitched by script, with a sign-off configuration of its own that froze release 1.0's placement and clock trees (runs 14 and 15).
Its patches, ECO stages, configuration and views are at commit ``6b7a317``, where ``make signoff`` rebuilds releases 1.0 and 1.1.

Release 1.2: the type disable built from RTL
--------------------------------------------

Release 1.2 has exactly release 1.1's function, synthesised and placed by the release 1.0 flow with its outline, pins, power grid and clock plan.
The flow changed in three places: the port taps of the scan stitching (Clocking, gating and scan), the pin plan (Floorplan), and the routed-database repair, which now holds the port buffers and fails on any slew, load or fanout limit (Release 1.2 results below).
The first layout from the new sources (run 16) let the pin placer choose again, and it moved 172 of the 253 pins along their sides, so the pins are now placed from release 1.0's abstract.

The placer put the type-disable logic along the path from the APB pins to the decision registers (``make type_disable_cells`` on the routed layout of run 17, which run 18 rebuilt identically; core 312.9 x 155.5 um, origin at the core's south-west corner):

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - centre (um)
     - x and y range (um)
   * - register
     - 4
     - 135.9, 16.5
     - 135.6-136.1, 15.5-17.4
   * - synchronisers
     - 8
     - 146.8, 33.1
     - 144.8-148.6, 28.8-51.4
   * - select and decision gates, the synchronisers' forward cone
     - 32
     - 189.4, 62.6
     - 148.0-202.7, 22.5-69.0
   * - decision registers fed by the gates
     - 16
     - 203.4, 65.0
     - 198.2-212.1, 60.9-68.7

The register stands with the APB block at the south edge, the synchronisers above it in the middle of the strip, a few select cells beside them, and the AND gates beside the decision registers, which sit below the band under tier 1.
In release 1.1 the ECO had put the synchronisers at (131.0, 68.2) um on a leaf of the decision registers, and the gates beside their flops around (182.8, 63.8) um.
On the first layout from RTL (run 16), with pins placed anew, the decision registers stood at (168.2, 60.5) um; with release 1.0's pins they move 35 um east, towards the decision pins on the east edge.

The AND gate sits on the ``R`` to ``D`` path.
``make tier-slack`` gives the worst setup slack at SS from each tier's ``R`` flops and key copy to the decision registers, against release 1.1's:

.. list-table::
   :header-rows: 1

   * - path
     - release 1.1 (run 15)
     - release 1.2, pins placed anew (run 16)
     - release 1.2 (runs 17 and 18)
   * - tier 1 ``R`` to ``D``
     - +121.2 ps
     - +245.3 ps
     - +87.2 ps
   * - tier 2 ``R`` to ``D``
     - +153.8 ps
     - +291.8 ps
     - +174.0 ps
   * - tier 3 ``R`` to ``D``
     - +183.8 ps
     - +254.1 ps
     - +148.4 ps
   * - synchronisers to ``D``
     -
     - +449.4 ps
     - +490.8 ps

Each tier's worst endpoint is ``dec_action[1]``.
Tiers 1 and 3 lose 34.0 and 35.4 ps against release 1.1 and tier 2 gains 20.2 ps: the decision registers now stand 35 um further east than in run 16, near their pins, and the compare results cross that distance inside the cycle.
Run 16 shows what the same logic gains with the decision registers nearer the compare, at the price of 172 pins moved, which the chip would have to follow.
Every tier keeps over 85 ps, and the block's worst path is elsewhere (Release 1.2 results below).

Release 1.2 results
~~~~~~~~~~~~~~~~~~~

The worst setup path at SS is ``u_lookup.m_bucket1[0]`` to the engine's ``victim_slot_q[1]``, +51.7 ps, 22 cells of logic (release 1.1: the same family of paths, +93.0 ps).
The clock costs this path 51 ps: the launching flop sits behind the ``M`` clock gate, whose branch arrives at 300 ps against 249 ps at the capturing engine flop (release 1.1's arrivals on this pair were not read).
The tree is balanced over all flops (skew 74.3 ps at SS, within 80), not towards this pair, and the path still has over 50 ps.
Hold at FF is +8.1 ps.
The routed-database repair stage holds the port buffers while it repairs hold: on the first layout with the pin plan it had turned the buffers of ``scan_in[2]`` and ``key_tag[0]`` into HB1xp67 delay cells, which missed the 320 ps slew limit at SS, and the stage now also fails on any slew, load or fanout limit that its report lists.

Power at the line rate
~~~~~~~~~~~~~~~~~~~~~~

From release 1.2 power is stated at the line rate that the block must carry, 595 M lookups/s.
Sign-off's power and IR checks run the workload with ``+key_mpps=595``, and ``make power-full-rate`` repeats them with keys in every cycle for comparison with releases 1.0 and 1.1.
The workload stood in the ``[power]`` table of the sign-off configuration in release 1.2 and stands in the locked limits from release 1.3.
``make power-summary`` prints sign-off's split of the power, each macro's power, and the share of the workload in which each macro's chip enable is high, read from the activity that sign-off's power check simulated.

On the layout of release 1.2 (runs 17 and 18; every figure rests on the abstract SRAM view and is an estimate):

.. list-table::
   :header-rows: 1

   * - figure at SS
     - 595 keys per microsecond (sign-off)
     - a key in every cycle (``make power-full-rate``)
   * - power
     - 57.91 mW
     - 58.92 mW
   * - macros
     - 51.83 mW
     - 50.93 mW
   * - clock tree
     - 1.76 mW
     - 2.27 mW
   * - sequential cells
     - 2.68 mW
     - 3.68 mW
   * - combinational cells
     - 1.63 mW
     - 2.04 mW
   * - leakage (in the lines above)
     - 2.51 mW
     - 2.51 mW
   * - macro chip enables high, share of the workload's cycles
     - 59.4 to 60.3%, mean 59.6%
     - 97.1 to 98.0%, mean 97.3%

Power hardly falls with the rate because the SRAM Liberty charges its internal power on every clock edge, whether the chip enable is high or not; the logic alone falls from 8.00 to 6.08 mW.
The macros' figure is slightly higher at 595 than at full rate, mostly from the switching of the nets that they drive (0.91 against 0.18 mW in sign-off's instance power), which counts apart from the per-edge internal power (48.60 against 48.43 mW).

Release 1.3's power goal
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 clocks each SRAM only in the cycles in which its chip enable is high.
Its goal is sign-off's power at SS on the same workload at 595 keys per microsecond, fixed from release 1.2's own sign-off figures: the logic power (6.08 mW, all but the macros), plus each macro's power with its internal power scaled by its enable share and its switching and leakage kept (32.22 mW over the 18 macros), plus 10%.
That gives 38.29 mW, and a goal of **42.1 mW** or less, against 57.91 mW in release 1.2.
Release 1.2's power summary (at ``e570134``) computed these figures from that release's report and activity; from release 1.3 it gives each macro's measured power and clock share instead.
The 10% covers the 18 clock gates, their wires and the enables' extra load; static IR drop is expected to fall with the power.

Release 1.3: SRAM clocks gated while idle
------------------------------------------

Each of the 18 macros is clocked through its own gate, ``u_sram.u_clock_gate`` in the SRAM wrapper, so that it is clocked only in the cycles in which its chip enable is high.
The gate is an ICGx8DC.
The wrapper takes the drive as a parameter (``GATE_DRIVE``) and refuses less than 5, because the gate drives the 25 fF clock pin alone and an ICGx1 there would give 371 ps of slew at SS.
The enable is the ``H`` register output that also drives the macro's ``ce_in``, and ``test_mode`` opens the gate.

* The chip enables stay on the free clock and are loaded in every cycle, so they are 0 in every cycle after one in which nothing was issued.
  Held through idle cycles, as behind ``H``'s gate, they would keep the macros clocked in about 97% of the cycles at 595 keys per microsecond with no change at any output.
  The assertion ``a_idle_chip_enables`` in the lookup states the rule in every testbench run, and ``make sim-enable-fault`` builds a lookup that holds the enables and must fail on it.
* Function and latency do not change.
  A macro's read data were already undefined after a cycle with its enable low, and each ``R`` group loads only after an enabled read, so nothing reads what the stopped clock leaves at the macro outputs.
* The floorplan finds each gate from its macro, as the one cell on the macro clock pin's net, and fixes it on the free site nearest the pin in the channel that the pin faces, about 2.5 um from the pin.
  No buffer may be put on the gate's output net.
* The SRAM tree ends at the 18 gates' clock pins.
  Every gate has the same cell and load, so gates balanced at their clock pins balance the macro clock pins after them.
  The lead loop still times the macro pins after their gates, and the gate's delay (about 46 ps at SS) is paid by one more delay buffer ahead of the register tree (4 against 3 in release 1.2).
* The enable meets the gate's setup check at the gate's clock pin, a gate delay earlier than the macro pin, and the longest enable wire runs from ``H`` in the south strip to the north end of the band.
  The per-SRAM table (``make macro-table``) gives each gate's enable slack at SS and the slew at its macro's clock pin.
* Sign-off's power check runs the workload at 595 keys per microsecond, and the goal is 42.1 mW at SS (Release 1.3's power goal).
  ``make power-summary`` sets the share of cycles in which each macro clock pin is clocked, from the workload's activity, against the share in which its chip enable is high, and fails on any macro clocked more than one point beyond its enable.
* The specification states the static IR drop with 2.0 mW in each 256x128 macro and 1.2 mW in each 256x64 macro.
  Gated at 595, a macro takes about 1.75 mW, so the drop at the line rate no longer stands for that condition.
  ``make power-full-rate`` therefore runs sign-off's power and IR checks once more with a key in every cycle, where the enables are high in about 97% of the cycles, and ``scripts/sram_power_floor.py`` shows from that run's instance power that every macro takes at least its specified figure.
  ``make signoff`` runs it and fails on a miss.


Release 1.4: the 1.2 GHz speed grade
-------------------------------------

Release 1.4 is one layout with release 1.3's function, pins, outline and power grid, signed off with ``clk`` at 0.833 ns (``signoff/lehigh_ttd_1g2.toml``) and at 1.0 ns (``signoff/lehigh_ttd.toml``).
Port delays, uncertainty, skew, insertion delay, the SRAM lead window and the cell-type limits keep their absolute values at both grades.
The power goal stays 42.1 mW at SS at 595 keys per microsecond, now with ``clk`` at 1.2 GHz.

The grade's files are written from the 1.0 GHz ones by ``scripts/speed_grade.py`` and compared with them in CI (``make speed-grade``):

* ``design_1g2.json`` differs from ``design.json`` in ``clk``'s period and target alone, because sign-off's testbench runs at the period of the design file's first clock.
* ``constraints/func_1g2.sdc`` and ``constraints/flow_1g2.sdc`` differ from ``func.sdc`` and ``flow.sdc`` in the ``clk`` period alone (833 ps). The shift SDC is shared.
* ``signoff/lehigh_ttd_1g2.toml`` differs from ``signoff/lehigh_ttd.toml`` in its limits, design file and functional SDC alone.

The crossings keep their 1 ns bounds at both grades.
The ``clk`` side of each Gray pointer steps at most once in three cycles (the engine pops a command in ``IDLE`` and pushes a record in ``RECORD``, with ``START`` between them), 2.5 ns at 0.833 ns, and a queue word is read no sooner than two ``clk`` cycles after the first stage can see its pointer, 1.67 ns at 0.833 ns.

Release 1.3 at 1.2 GHz
~~~~~~~~~~~~~~~~~~~~~~~

Run 21 laid out release 1.3's RTL unchanged with release 1.3's flow at 0.833 ns.
After the flow's own repair no setup endpoint fails at the clock tree or at global route (worst +4.0 and +23.2 ps), and detailed routing reached +14.8 ps on the flow's extraction before its SRAM lead check stopped it (40.1 ps over the 40 ps window at FF).
The repairs so far cost 31.1 um2 of cell area against release 1.3 at the same stage.
Many families keep less than +50 ps, and tier 1's ``R`` to ``D`` moved 82 to 104 ps between releases 1.2 and 1.3 with the same logic, because nothing holds the decision registers in place (``runs/21_trial_1g2.rst``).
A release that passes only by the repair's luck on one layout is not closed, so release 1.4 changes the following.

.. list-table::
   :header-rows: 1
   :widths: 14 7 33 28 18

   * - family (run 21, global route)
     - slack
     - change
     - why it works, and the expected gain
     - measured (run 25, global route, after the flow's repair)
   * - tier ``R`` to ``D`` (tier 1 +49.8 ps, +14.8 ps after detailed routing; tier 3 +36.3 ps)
     - marginal
     - One key copy for each table of tier 1, registered beside that table's channel, in place of one copy for both.
       The slot priority built as a two-level tree (first hit within a table, then table 0 over table 1) in place of the ripple through all ten slots, and the data select as a one-hot AND-OR tree.
       The type-disable enable (``r_lookup`` and not ``disabled``, both early) kept as the last two-input gate before ``D``.
     - The trial's tier 1 path spends 168 ps in a three-stage fanout tree after the key flop, which drives the comparators of ten SRAM words; a copy per table halves the fanout and the wire and removes one stage (about 50 ps).
       After the compare, the slot priority, the tier select and the data select take 351 ps over ten gates; built as balanced trees about half of those levels remain (we expect 40 ps or more).
       The copies add 98 scan flops, about 36 um2.
     - tier 1 +101.0 ps (+51.2), tier 2 +83.6 ps (+31.0), tier 3 +135.9 ps (+99.6); the key copies and selects with ``D`` in its region

   * - ``D`` to ``dec_*`` (+29.1 ps, 10 endpoints under +50 ps)
     - marginal
     - The decision registers fixed in a region beside the select (where release 1.3's placement put them, x = 173 to 186 um), the wire to the east edge driven by one buffer sized for it, and the port buffers of ``dec_*`` at least ``BUFx4``.
     - The trial's port buffer is a ``BUFx2`` that takes 102.7 ps into the 10 fF load; a ``BUFx4`` has twice its drive.
       The region stops the drift of ``D`` that moved ``R`` to ``D`` by up to 104 ps between layouts, and keeps the select's gates off long wires, which they drive far worse than a buffer does.
     - +45.7 ps (+16.6), 2 endpoints under +50 ps; at sign-off +82.4 ps at SS (run 25)

   * - engine state to the write target (+23.2 ps), engine tier to its cursor (+32.7 ps), engine into ``K`` (+28.4 ps)
     - marginal
     - The engine's state register made one-hot, with the same states and transitions.
     - Each of these paths starts with a 3-bit state decode: in the trial ``state_q[2]`` passes an inverter, a hold buffer, an ``AND2``, a ``NAND2`` and an ``OR2`` (about 220 ps) before the step's own logic. One-hot state turns the decode into one flop output (about 100 to 150 ps).
       No cycle of the engine changes.
     - write target +114.6 ps (+91.4), ``K`` from the engine +70.5 ps (+42.1); the cursor's worst path now starts at ``key_valid`` (+54.4 ps)

   * - ``key_valid`` to the engine's state (+46.7 ps, 164 um), to the ``K`` clock gate (+30.8 ps) and the key ports into ``K`` (+28.3 ps, 36 endpoints)
     - marginal
     - The ``K`` registers fixed in a region between the west edge and the hash logic, the key ports' input buffers sized for their wire, ``key_accept`` formed beside each group of ``K`` registers from ``key_valid`` and a local copy of the ``key_ready`` flop, and the engine's next state computed for both outcomes of the grant and chosen by ``eng_grant`` at the state flops' inputs.
     - The key ports sit on the west edge and ``K`` 115 um inside it, so 141 to 164 um of wire and the fanout of ``key_accept`` to 196 multiplexers come after the 400 ps outside. A late select leaves ``eng_grant`` two gates from each state flop.
       The grant and ``key_ready`` still decide on ``key_valid`` in its own cycle, so the arbitration rule and the issue order do not change.
     - state +54.9 ps (+8.2), ``K`` clock gate +67.0 ps (+36.2), key ports into ``K`` +52.4 ps (+24.1)

   * - hash ``K`` to ``H`` (+25.6 ps)
     - marginal
     - The ``H`` hash registers fixed beside ``K``, and LVT to SLVT swaps on the XOR trees if still needed.
     - The path fell from +55.5 to +25.6 ps between the clock tree and global route, on wire, not logic (8 cells, 41 um). Fixing ``K`` near the west edge must not stretch it.
     - +46.3 ps (+20.7)

   * - capture select into the result word (+33.2 ps, 133 to 146 um)
     - marginal
     - ``r_cap_table`` and ``r_cap_slot`` registered once for each tier, each copy beside its tier's ``R`` registers.
     - One set of four flops at x = 148 um selects the capture word of all three tiers for the 113 result bits, whose registers sit 40 um west, between the tiers (10 cells and 133 to 146 um of wire on the worst paths). A copy for each tier keeps each select beside the words it chooses from (8 more flops).
     - +53.5 ps (+20.3), now from ``r_tier``

   * - engine's victim choice (+41.7 ps; +38.8 ps after detailed routing)
     - met
     - None, unless release 1.4's first layout puts it under +20 ps. Then the eligible mask and its count are registered in the cycle before the choice, and ``r mod m`` becomes a table on the count and three LFSR bits.
     - The flow's repair holds it at about +40 ps. The registered mask would add one cycle to each move of an insertion, which the engine steps in Insertion engine must then state.
     - +56.0 ps (+14.3), after the victim slot became one table (RTL freeze); +22.3 ps with the four other changes and release 1.3's flow

   * - SRAM clock lead at FF (40.1 ps over the latest launching flop, detailed routing)
     - fails the flow's check
     - The SRAM tree aimed at the middle of the window over each SRAM's launching flops: about 10 ps later than in the trial, where the lead over the earliest launching flop was 12.5 ps and over the latest 40.1 ps.
     - The window is 0 to 40 ps over every launching flop; the trial's flop tree spread those flops over 21 ps at FF.
     - 15.9 to 33.8 ps over the launching flops after detailed routing (flow's extraction)

   * - SRAM gate enables (+289.5 ps) and the address cycle (+138.6 ps)
     - met
     - None.
     -
     - +208.7 and +123.3 ps

The chain ports are timed in the flow constraints at the functional clocks with 500 ps outside, half of the 1.0 ns period, and sign-off times them only as static ports and at 10 ns in shift.
At 0.833 ns those 500 ps leave 333 ps inside, so the flow repairs paths that no check reads (worst +24.4 ps after repair).
Release 1.4 states those budgets in ``flow.sdc`` as half of the ``clk`` period, so that the two flow SDCs still differ in the period alone.

Latency
~~~~~~~

The two cycles from ``R`` to the decision ports hold about +20 ps each after the changes above, so the latency stays four cycles at both grades.
The trial held +36.3 and +29.1 ps at global route after repair without any change, and +14.8 ps on ``R`` to ``D`` after detailed routing.
We expect the changes to add about 90 ps to ``R`` to ``D`` and several tens of ps to ``D`` to the ports, and the region for ``D`` removes the drift between layouts that the trial traced. These gains are estimates from run 21's paths, to be measured on release 1.4's layouts.
If release 1.4's first two layouts still leave either cycle under +20 ps at sign-off, a reserve cycle carries the wire from ``D`` to the east edge and the latency becomes five at both grades, stated here, in the interface and in the integration notes.
The testbench takes the latency from the first decision of each run and holds every decision to it, so it needs no change for either choice, and release 1.4's locked limits bound it as a figure.
On release 1.4's layout (runs 25 and 26) sign-off at 1.2 GHz gives ``R`` to ``D`` at least +96.2 ps on its worst tier and the decision ports +82.4 ps, so the reserve cycle's rule is not met and the latency stays four cycles.

Engine and arbitration
~~~~~~~~~~~~~~~~~~~~~~

No change above lets the engine learn a cycle late that it lost the slot: the grant and ``key_ready`` still decide on ``key_valid`` in its own cycle, and the engine's next state is chosen by the grant at its flops.
Should a later change need a late signal, the move-protocol model must be run again with it and pass before the RTL changes, and no operation may issue before an earlier one or twice.
Release 1.4 adds an RTL assertion that holds the arbitration rule in both directions: with lookups open and no reset, ``key_ready`` is low exactly in the cycle after the wait count reaches 7.
The present assertion ``a_wait_bound`` checks only the low side, and the testbench checks refusals only from below, so an 8-in-9 rule would pass both today.

Power
~~~~~

At 595 keys per microsecond the SRAMs take the same energy per second at both grades, and only the part of the clock tree and of the flops that is clocked in every cycle takes 20% more.
Sign-off's power of release 1.3's layout under the grade's configuration is 37.65 mW at SS, 0.51 mW more than at 1.0 GHz and 4.45 mW under the 42.1 mW goal (run 23, an estimate on the abstract SRAM view); release 1.4's repairs add about 1% of cells to it.
The static drop at the specified SRAM power is judged at 1.2 GHz with ``-D key_mpps=1200``, the worst case of both grades: on release 1.3's layout it is 1.30% on VSS, with every SRAM at 3.27 mW or more (run 23).


Release 1.5: spare cells for metal-only changes
------------------------------------------------

A block in production takes its late changes on metal alone, because a new set of base masks costs far more than new metal and via masks.
Release 1.4 has no spare cell, so any change of function needs new base layers, as release 1.1's ECO did with 69 cells added and placed (run 14).
Release 1.5 is release 1.4 with spare cells laid into the base.
Its RTL (frozen at ``4e2dcc3``), function, pins, LEF, outline, power grid and both speed grades are release 1.4's.

The next change, release 1.6, is to be made on metal alone with these spares.
Its function is not known while the base is laid out, so the spares are placed by rule.
We size them on a change we know (Sizing case) and spread them so that every part of the logic has a cluster within reach (Placement of the spares).

Spare cluster
~~~~~~~~~~~~~

Spares stand in clusters of 14 cells, 1.75 um2 in all.

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - flavour
     - use
   * - ``SDFHx1``
     - 2
     - LVT
     - register bits and synchroniser stages, as the design's own scan flop
   * - ``NAND2x1``
     - 2
     - LVT
     - decode terms, AND with an inverter
   * - ``NOR2x1``
     - 2
     - LVT
     - decode terms, clear, inverter with one input tied
   * - ``INVx1``
     - 2
     - LVT
     - polarity, AND with a ``NAND2``
   * - ``AO22x1``
     - 1
     - LVT
     - two-input select, write enable, AND
   * - ``OA21x2``
     - 1
     - LVT
     - clear, AND with one OR input tied
   * - ``XOR2x1``
     - 1
     - LVT
     - compare bit, controlled inversion
   * - ``BUFx2``
     - 1
     - LVT
     - drive for a longer wire
   * - ``HB1xp67``
     - 1
     - RVT
     - hold fix, the cell that hold repair uses
   * - ``TIELOx1``
     - 1
     - LVT
     - the cluster's own tie

The flops are LVT, as the design's flops are.
The gates are LVT, the fast flavour that repair uses, because a spare cannot be resized later without a base change.
With this mix a change can make, on metal alone, a register bit with write enable and synchronous clear, a two-input select, a few terms of address decode, one more gate ahead of a register's D input, or a hold fix.

* Every input is tied low from the cluster's own tie cell and no output is connected, so no spare output switches in function mode.
* The gates and the tie cell are ``dont_touch``, so that repair and sizing leave them.
* Spare flops are scan flops on ungated leaves, stitched into the chains with D tied low.
  A flop that a later change takes is then already clocked, balanced in the tree and on a chain.
  They are not ``dont_touch``, because the tree builder stops on a ``dont_touch`` sink.
* The clock of each spare flop (``clk`` or ``pclk``) is chosen now, because a metal-only change keeps the clock tree frozen and may not move a sink to another clock.
* No spare flop ends a chain segment or stands just ahead of a lockup latch, because a later change may make it a synchroniser's first stage (Clocking, gating and scan).

Sizing case
~~~~~~~~~~~

The base must take a change the size of release 1.1's type disable (Type disable) once more, on metal alone and at 1.2 GHz:

* 4 register flops on ``pclk`` with a write enable and a clear by the core reset, and their decode and read-mux gates
* 8 synchroniser flops on ``clk``
* a 4-to-1 select
* a two-input gate ahead of each of the 16 decision data registers.

The gates ahead of ``D`` sit on ``R`` to ``D``, which holds +96.2 ps at SS at 1.2 GHz (run 26).
A spare 30 um away adds about 60 um of wire to that path, about 10 fF, which would take most of the margin.
The gates for ``D`` must therefore stand at ``D`` itself.

The spare sizing table (Spare cells for the type disable, ``doc/spare_sizing.rst``, written by ``make spare-tables``) lays this change onto the layout's spares part by part, with the distance of every spare taken, and fails on any part short of spares.

Placement of the spares
~~~~~~~~~~~~~~~~~~~~~~~

``flow/spares.tcl`` lays the clusters in after global placement, ahead of scan stitching and the clock tree, in this order:

1. Four clusters inside the box of region ``D`` and in its group, which give 16 gates that can make a two-input AND and 8 ``clk`` flops.
   The region boxes count their planned spares as members, so D's box grows from release 1.4's 5.0 x 5.1 um to 6.3 x 6.5 um at density 0.5.
2. One cluster inside each of the boxes of ``K`` and ``H``.
3. Seven clusters by the APB logic, whose cells (``u_control.u_apb.*``) are split by bisection into seven groups of equal count.
   The four groups with the most ``pclk`` registers get ``pclk`` clusters, and the other three get ``clk`` clusters for their gates.
   After a change like the type disable (4 ``pclk`` flops), four ``pclk`` clusters (8 flops) rather than two still leave flops for a second change, such as a status bit with a two-flop ``pclk`` synchroniser and a sticky register (3 flops).
4. Clusters by density, 1.9% of the function cells' area at global placement (3,034 um2), which is 33 clusters.
   The 13 above leave 20, placed at the medians of 20 groups of function cells of equal count, cut by recursive bisection across the longer side.
5. Clusters for reach, one at a time, each at the free place on a 2.7 um grid over the core that brings the most function cells and port pins within 26 um, until all are within it.
   That is the 30 um reach less 4 um kept for legalisation, and cells and pins are counted in 1.08 um bins.
   This step adds 28 clusters (run 27).

Free places keep clear of the macros and their halos, of other clusters, and of the region boxes and their channel.
Distances are Manhattan, from a cell to the centre of a cluster.
Function cells are the netlist's cells after scan insertion, and the buffers and tie copies that repair adds are not counted.

Port buffering and legalisation then move a few cells on port paths.
After legalisation ``flow/spare_reach.tcl`` draws, for any function cell beyond 29 um, the nearest cluster placed by density or reach to that cell, provided every other cell stays covered (three clusters moved in run 27).
The flops of a moved cluster keep their places in the chains.

Spares in a region stay in its group, and the release of repair cells from the groups ahead of each legalisation leaves them.
The floorplan check holds the rules on the placed layout:

* every cluster holds the mix above on its own tie net, with no gate output connected (``spare_mix``)
* every spare flop reaches ``clk`` or ``pclk`` through buffers and inverters alone, at least four clusters and 8 flops are on ``pclk``, and every ``pclk`` spare flop is within 30 um of an APB cell (``spare_clocks``)
* at least four clusters have their gates inside D's box and their flops within 5 um of it (``spare_decision_region``), and ``K`` and ``H`` each hold a whole cluster (``spare_other_regions``)
* every function cell is within 30 um of a cluster's centre (``spare_reach``)
* no spare flop ends a chain segment or feeds a lockup latch (``spare_chain_ends``).

The spare table (Spare cells, ``doc/spare_cells.rst``, written by ``make spare-tables``) lists every spare cell with its place, region, clock leaf, clock arrival and chain position.

Budgets
~~~~~~~

We take the budgets from release 1.4's record (run 26), which has 3,353.1 um2 of cells on the 48,658 um2 core and the figures in the table's first column below.
The power goal stays 42.1 mW at SS at 595 keys per microsecond, which release 1.4 meets with 37.46 mW at 1.0 GHz and 38.00 mW at 1.2 GHz.

Our first estimate, from the density rule alone, was about 36 clusters of 500 cells and 63 um2 (1.9% of the cell area), with about 72 new clock sinks.
The reach rule over the whole core then needed 28 clusters beyond density, for the function cells in the macro channels of the band, at the port edges and in the tier 3 strip.
The planned size is corrected to the following.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (run 26)
     - release 1.5, planned
   * - spare clusters, cells
     -
     - 61, 854
   * - spare cell area
     -
     - 106.7 um2, 3.2% of release 1.4's cell area
   * - spare flops (new clock sinks)
     -
     - 122 (114 on ``clk``, 8 on ``pclk``)
   * - placed utilisation over the core
     - 52.59%
     - about 52.8% (band 51 to 53%)
   * - scan flops
     - 5,431 in 8 chains
     - about 5,550 in 8 chains, each within 10% of the mean
   * - hold buffer area, the spare ``HB1xp67`` counted
     - 4.64%
     - about 4.6% (limit 10%)
   * - SLVT share of cells
     - 0.11%
     - set by repair, since spares use none (limit 32%)
   * - power at SS, 595 keys per microsecond, 1.2 GHz
     - 38.00 mW
     - about 38.3 mW, an estimate (goal 42.1 mW), measured in the release record
   * - static drop at full rate, 1.2 GHz
     - 1.72% on VDD
     - measured in the release record

The utilisation leaves about 0.2 points to the top of the band, about 90 um2 of cells.
No spare output switches, so the power that the spares add is the clock of the spare flops, whose clock pins toggle in every cycle.
We estimate it at about 0.25 mW at SS at 1.2 GHz for the 114 ``clk`` flops, from about 0.5 fJ of internal energy per cycle in each flop (the kit's SS library) and about 2.5 fF of clock pin and leaf wire.
The ``pclk`` flops and the spares' leakage add a few microwatts.
The block's power rests on the abstract SRAM view and is an estimate.

Release 1.5 results
~~~~~~~~~~~~~~~~~~~

Run 28 signed release 1.5 off at both grades with the layout of run 27, and its record compares it with release 1.4 (``runs/28_release_1_5.rst``).

* The spares came out as corrected above: 61 clusters, 854 cells, 106.7 um2, 122 spare flops (114 on ``clk``, 8 on ``pclk``), the farthest netlist cell 28.0 um from a cluster, and placed utilisation 52.81%.
* Every part of the sizing case found its spares within reach: the 16 gates and 8 synchroniser flops at ``D`` in its box, the select within 26.4 um of it, and the ``pclk`` register and its gates within 1 um of the APB logic.
* Scan holds 5,553 flops in chains of 694 and 695, with no spare flop at a segment's end.
* Power at 595 keys per microsecond rose by 0.19 and 0.24 mW at 1.0 and 1.2 GHz, to 37.65 and 38.24 mW, and the full-rate drop stayed 1.72%.
* Hold buffers took 4.98% of cell area with the spare ``HB1`` counted, and repair chose 0.53% SLVT cells.
* Setup at 1.2 GHz fell from +69.4 to +46.1 ps and the worst tier's ``R`` to ``D`` from +96.2 to +61.4 ps. The worst paths hold no spare, and we have not separated the spares' cost from the change in placement and repair that they bring. A gate ahead of each decision register as in the sizing case (about 29 ps, run 14) still fits in the ``R`` to ``D`` margin.

Release 1.6: miss trap per key type
-----------------------------------

Software can send the misses of chosen tunnel types to the CPU, so that unknown tunnel endpoints of a type can be learned or policed.
A new register, ``MISS_TRAP`` at 0x028, holds one bit per key type, and a miss of an enabled type whose bit is set gets action 2 (trap) in place of 0 (transit).
The interface specification gives the function, the resets, the errors and the window after a write (Lehigh-TTD interface, sections "Miss trap" and "Type disable").

The chip keeps release 1.5's base masks, so the change is made on metal and via layers alone, on release 1.5's routed database, with its spare cells.
No cell is added, removed, moved or resized.
The RTL freeze (``4e2dcc3``), the testbench, the constraints and the release 1.5 flow stay as they are, and ``make signoff`` still rebuilds and signs release 1.5 off first.
Every change to RTL, testbench, reference model and constraints is a patch in ``eco/`` that make applies to a copy in ``build/eco2/src``, and the patched RTL is synthesised for the equivalence proof alone.

In RTL terms, the change is one register and one ``ttd_sync`` instance beside the type disable's, and bit 1 of ``dec_action`` takes ``dec_enable & trap_sel & ~hit``.
Here ``trap_sel`` is the synchronised bit of the lookup's type and ``hit`` is any tier's hit.
``dec_enable`` already holds ``r_lookup``, the type disable and the core reset, so a disabled type keeps transit and the decision fields stay 0 outside a decision.

Parts of the change
~~~~~~~~~~~~~~~~~~~

``flow/miss_trap.tcl`` wires the change on ``build/flow/final.odb`` as one stage with its checkpoint (``build/eco2/flow/1_miss_trap.odb``).
It finds every net that it taps by query: a register's data input or output by the register's RTL name, an address or data bit after its port buffer, and six terms of the APB decode and the decision enable by name, each checked against the cell that drives it (``flow/eco_settings.tcl``).
It stops with an error when a tap, a spare or a pin is missing or driven by another cell, so that a changed base is never patched silently.
Spares are taken by role, the nearest untaken one first, measured from the cells that the new gate connects to.
The tie connections of the pins that it uses are cut, and the other inputs of a taken spare stay tied.

.. list-table::
   :header-rows: 1

   * - part
     - logic
     - spares
   * - write enable
     - index 10 of ``apb_addr[5:2]`` with ``write_done``, and the load and hold terms with the core reset as the ``pclk`` side sees it
     - 2 ``NAND2``, 3 ``NOR2``, 1 ``INV``
   * - register
     - per bit an ``AO22`` of load and write data with hold and the bit's value, and an inverter on ``QN`` for the value
     - 4 ``pclk`` flops, 4 ``AO22``, 4 ``INV``
   * - error decode
     - 0x028 leaves the address error, and a write there is an error while ``STATUS[8]`` is set; an ``OA21`` ahead of ``slverr_q``
     - 1 ``NOR2``, 2 ``NAND2``, 1 ``INV``, 1 ``OA21``
   * - read data
     - a read of 0x028 in the setup phase ORs each bit into the data input of ``rdata_q[3:0]``
     - 1 ``INV``, 1 ``NAND2``, 1 ``NOR2``, 4 ``AO22``
   * - synchronisers
     - two ``clk`` flops a bit near ``D``, an inverter between them so that each stage holds the bit as the register does
     - 8 ``clk`` flops, 4 ``INV``
   * - select
     - the bit of the lookup's type from tier 1's key copy, the copy that the type disable uses, ANDed with ``dec_enable``
     - 4 ``INV``, 3 ``AO22``, 1 ``NOR2``
   * - trap term
     - the NOR of ``dec_tier``'s data inputs, which are 0 on a miss or without ``dec_enable``, NANDed with the select, and a ``NAND2`` that takes over the inverter ahead of ``dec_action[1]``
     - 1 ``NOR2``, 2 ``NAND2``

The key copy's type bits also feed tier 1's compare, so the select takes them through one spare inverter each and adds one small load to them.
The synchronisers' first stages are ``D``'s ``spare00`` to ``spare03`` ``flop_0``, and the crossing constraints name them.
The table of spares taken (``build/eco2/flow/reports/spares_taken.tsv``, and Spares taken by the miss trap) gives each spare, its place, its distance to what it drives, and the nets made and cut.

Trap term timing
~~~~~~~~~~~~~~~~

``R`` to ``D`` is the tightest cycle: tier 1 had +61.4 ps at SS at 1.2 GHz in release 1.5 (run 28), ending at ``dec_action[1]``.
A spare costs about 30 ps a level with its wire inside ``D``'s box, and it is an x1 cell that no metal change can resize.
The late signals are the resolved action and the miss.

* The last gate ahead of ``dec_action[1]`` was an inverter of the resolved action.
  A spare ``NAND2`` next to the register takes over its input and adds the trap term, so the resolved action passes one spare level where it passed the inverter.
  The inverter stays on its net with its output open, since no cell may be removed.
* The miss is the NOR of ``dec_tier``'s data inputs, which arrive about 65 ps earlier than the action (+128 ps on tier 1 at 1.2 GHz in run 28).
  It passes the ``NOR2``, the ``NAND2`` with the select and the final ``NAND2``, three spare levels.
  A single-level miss needs a net that holds the miss already, and the netlist has none, so we spend the earlier arrival instead.
* The select comes from registered values and settles early.

The stage's own timing of the first wired layout gave +33.6 ps at SS at 1.2 GHz.
An ``AO22`` behind the old inverter, the first form tried, gave +8.8 ps, because the action then passed the inverter and a spare level.
A form that loaded tier 1's key bits directly gave -34.9 ps, since those bits also drive the compare.

Crossing bound
~~~~~~~~~~~~~~

A write completes at ``pclk`` edge P.
Let c1 be the first ``clk`` edge after P and c2 the next.
c1 can follow P by almost nothing, so c2 can come as early as one ``clk`` period after P.
The first synchroniser stage takes the new bit by c2 when the path from the register to the stage, with the stage's setup, takes at most that period, provided that the stage's clock arrives no earlier than the register's.

At 1.2 GHz the period is 833 ps.
We take off the 30 ps of setup uncertainty that every ``clk`` check carries and round down, so the bound is 800 ps, on both grades.
The ``pclk`` spare flops are clocked at 150 to 152 ps at SS and 84 to 90 ps at FF, and ``D``'s spare flops at 273 to 281 ps and 165 to 169 ps (run 28), so the first stage is clocked after the register at both corners.
The same bound replaces 1 ns on the type disable's crossing, which has had the same exposure since release 1.1.

With the bound, the window is: a decision registered at c1 or earlier uses the old bit, at c2 or c3 either, and at c4 or later the new bit.
A ``clk`` edge a few tens of picoseconds before P can already take the new bit, because the register is clocked about 80 ps before the first stage at FF.
The software guarantee of the type disable holds for both registers.
Releases 1.1 to 1.5 state c2 as old and bound the crossing at 1 ns, which at 1.2 GHz does not ensure the change by c4, so their statement is listed as open.

Release 1.6 budgets
~~~~~~~~~~~~~~~~~~~

* Size: 12 spare flops and 41 spare gates of release 1.5's 854 spares, of which 4 of the 8 ``pclk`` flops and all 8 flops in ``D``'s clusters.
* ``R`` to ``D``: the resolved action passes one spare level, about 20 ps at SS for a ``NAND2`` in place of an inverter of about 14 ps.
* Hold at FF on the synchroniser pairs: each pair stands within 6 um on one leaf, with an inverter between the stages, so no spare hold buffer is planned; sign-off's hold check decides.
* Read data and error paths are on ``pclk``, with about 9 ns to spare.
* Clock: no sink is added, so skew, insertion delay and the SRAM lead window move only with the leaf loads of the taken flops.
* Power and static drop move by the switching of the new logic, which is small against the 4 mW margin to the 42.1 mW goal.

Release 1.6 results
~~~~~~~~~~~~~~~~~~~

Run 29 wired the change on release 1.5's routed database and checked the result under both release 1.6 configurations on a development build, where both runs failed only the record, whose figures were release 1.5's (``runs/29_miss_trap_on_spares.rst``).
Run 30 signed release 1.6 off at both grades from a fresh clone with ``--record``, with run 29's layouts to the byte and its figures, which the items below give; its record compares releases 1.5 and 1.6 (``runs/30_release_1_6.rst``).

* Size: 53 spares taken, 12 flops and 41 gates from 12 clusters, as budgeted; 155 spare pins connected and 102 cut from their tie nets; no cell added, removed, moved or resized.
* ``R`` to ``D``: tier 1 fell from +61.4 to +46.4 ps at SS at 1.2 GHz, the ``NAND2`` in place of the inverter costing 15.0 ps against the 30 ps budget; tiers 2 and 3 have +64.3 and +98.4 ps. The type select has +329.8 ps and the new second stages +570.7 ps.
* Sign-off's worst setup stays release 1.5's path at +46.1 and +213.1 ps, and hold at FF +8.0 ps with no spare hold buffer taken.
* Clock: skew, insertion delay and the SRAM lead window read the same to 0.1 ps as release 1.5's (52.6 / 29.8 ps, 289.6 ps, 13.8 to 28.9 ps).
* Power at 595 keys per microsecond is 37.66 and 38.24 mW, the full rate 69.05 mW with a 1.72% drop, release 1.5's within 0.01 mW (estimates).
* Routing: 90 nets rerouted, all touched by the change, on M2 to M7 and V1 to V6; the grid's layers and the reserved M7 tracks unchanged.
* Read data and error paths: every APB input's setup requirement in the timing models grows, by up to 46.0 ps at SS, and the APB inputs keep 3,990 ps of slack or more at SS, within the 9 ns planned.

Release 1.7: insertion queue full in reset
------------------------------------------

Release 1.7 holds each queue's full flag low while the queue's write side is in reset.
The flag is the top bit of the fill, the write pointer less the synchronised copy of the read pointer.
In an APB reset the ``clk`` side clears the read pointer first, and the ``pclk`` side sees that copy at the same edge as ``core_queue_seen``, one edge before ``command_write_reset`` clears the write pointer.
In that cycle the fill reads the number of commands since the last flush, mod 16, and a short reset ends at the next edge, so the response of an access waiting through it is prepared in that cycle.
With the mask, a push that waits through an APB reset, or comes in the first cycle after one, is judged against the flushed queue (Lehigh-TTD interface, "Errors").

Both queues use ``ttd_async_fifo``, and the mask is in the module.
In the result queue the engine's ``record_push`` and ``record_done`` already hold the flag off while ``core_queue_reset`` is high, so that instance's netlist keeps its function, and sign-off's equivalence proof shows it.

The chip keeps release 1.5's base masks, so release 1.7 is wired on release 1.6's routed database with its spare cells, as release 1.6 was on release 1.5's.
The patches in ``eco/release_1.7/`` apply to a copy of release 1.6's patched sources in ``build/eco3/src``: the module's full flag, a directed test in the testbench, and the constraint files pointed at the copy.

Parts of the change
~~~~~~~~~~~~~~~~~~~

The insertion queue's error term is an ``AO331`` whose output is high for a ``CMD_PUSH`` write that meets neither a full queue nor blocked accesses, and it takes the inverse of the flag.
``flow/queue_full.tcl`` taps three nets of release 1.6's netlist: the flag at the adder's sum output, its inverse, and the ``OR2`` that is high while the write side is out of reset.
It checks each against its driver, the adder against the read pointer's top synchroniser flop and the ``OR2`` against ``core_queue_seen``, and stops when one differs.
The nearest untaken ``NAND2`` takes the flag and the ``OR2``, and the error gate takes its output in place of the flag's inverse.
The table of spares taken (``doc/release_1.7/spares_taken.rst``) is release 1.6's with this row added.

Release 1.7 budgets
~~~~~~~~~~~~~~~~~~~

* Size: one spare ``NAND2``, within the 30 um reach of the error gate; no cell added, removed, moved or resized.
* Timing: the path runs on ``pclk`` from the read pointer's synchroniser to ``slverr_q``, with about 9 ns to spare; no ``clk`` path and no port arc passes the new gate.
* Clock, power and static drop: no sink is added and the gate switches only with the queue's fill.

Release 1.7 results
~~~~~~~~~~~~~~~~~~~

Run 31 wired the change on release 1.6's routed database and checked it under both release 1.7 configurations on a development build, where both runs failed only the record (``runs/31_queue_full_on_spares.rst``).
Run 32 signed release 1.7 off at both grades from a fresh clone with ``--record``; its record compares releases 1.6 and 1.7 (``runs/32_release_1_7.rst``).

* Size: ``spare08_nand_0`` of the APB logic's clusters, 7.8 um from the error gate; 54 spares taken since release 1.5.
* Routing: 5 nets rerouted, all touched by the change, on M2 to M5 and V1 to V4.
* Timing: setup at SS +46.3 and +213.3 ps, hold at FF +8.0 ps, tier 1's ``R`` to ``D`` +46.4 ps at 1.2 GHz; the ``pclk`` minimum period of the SS model grows from 1,157.2 to 1,242.1 ps, and no port arc moves by more than 0.1 ps.
* Power at 595 keys per microsecond is 37.66 and 38.24 mW, and the full rate 69.05 mW with a 1.72% drop (estimates), release 1.6's.
