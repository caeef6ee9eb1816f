Run 31: the insertion queue's full flag masked in reset, on release 1.6's spares
================================================================================

Run 31 makes release 1.7 on a development build: ``flow/queue_full.tcl`` wires the mend on release 1.6's routed database (run 30's layout, rebuilt by ``make eco-layout`` to the byte: release 1.5 ``final.def`` md5 ``39e1a929``, release 1.6 ``de2e28da``), and ``make eco3-signoff-checks`` checks the result under both release 1.7 configurations with every own check, bad input and view check.
The stage, the patches and the rules were written in this run; its layout is that of commit ``59450c5``.
The stage takes 17 s on 8 threads, routing included.

The fault
---------

A push to ``CMD_PUSH`` that waits through a short APB reset, or comes in the first ``pclk`` cycle after one, ended with ``apb_slverr`` whenever 8 to 15 commands (mod 16) had passed the insertion queue since its last flush, although the queue is flushed and ``STATUS`` then reads 0.
The queue's ``write_full`` is ``write_fill[3]``, and the fill is the write pointer less the synchronised copy of the read pointer.
In an APB reset the ``clk`` side clears the read pointer first, and its copy reaches the ``pclk`` side at the same edge as ``core_queue_seen``.
``command_write_reset`` clears the write pointer only at the next edge, so for one cycle the fill reads n - 0.
In a reset short enough that ``stretch_q`` ends it at that next edge, that cycle is the last of the reset, in which ``ttd_apb`` prepares the response of the waiting access (``error = queue_blocked | command_full``).

``eco/release_1.7/rtl.patch`` holds ``write_full`` low while the write side is in reset, in ``ttd_async_fifo``, which both queues use.
In the result queue the engine's ``record_push`` and ``record_done`` already take ``queue_reset`` (``core_queue_reset``, the write side's reset) beside ``record_full``, so that half of the mend changes no register's next state, and the netlist changes only in the insertion queue's error term.

The stage
---------

The error term of release 1.6's netlist is an ``AO331`` (``_22119_``) whose output is high for a ``CMD_PUSH`` write that meets neither a full queue nor blocked accesses; its ``B2`` input is the inverse of the full flag.
The netlist already has the flag (the ``SN`` output of the adder's top bit, ``_10153_``), its inverse (``_10154_``) and the write side out of reset (an ``OR2``, ``_10156_``, of ``apb_queue_reset`` and ``core_queue_seen`` inverted).
The stage checks each against its driver and against the registers behind it, takes the untaken ``NAND2`` nearest the error gate and the two drivers, and moves ``B2`` to its output::

    queue full: spare08_nand_0 taken, 6.7 um from the middle of its pins, 5 nets with changed pins
    [INFO LPN-0001] detailed_route: wall 0.85 s, cpu 4.12 s, peak 1204 MB
    [INFO ANT-0002] Found 0 net violations.

The first version took ``_10154_`` for the flag and ``_10153_`` for its inverse and made the masked flag with a ``NOR2``.
Sign-off's equivalence proof failed on that layout::

    FAIL  equiv        5 of 6 items passed, 115 s
            fail registers: 1 of 5536 registers' next states differ from the synthesised netlist: u_control.u_apb.slverr_q

The polarity follows from the pointer logic: ``write_accept`` is an ``AND4`` (``_18261_``) that takes ``_10154_`` and the write side out of reset, so ``_10154_`` is not full.
With the ``NAND2`` of the flag and the write side out of reset in the inverse's place, ``equiv`` and ``rtl`` pass (6 of 6 and 7 of 7 items).

Five nets were rerouted, all touched by the stage, and no supply shape changed::

    layer     shapes added  shapes removed
    M2                  21              18
    M3                  17              11
    M4                   8               0
    M5                   2               0
    V1                  13              12
    V2                  17              14
    V3                   9               0
    V4                   4               0
    route_changes: PASS 5 nets rerouted, 91 shapes added and 55 removed, supply nets unchanged

With the new net left out of the stage's list, the check fails (``FAIL net queue_full_masked_n was moved but its pins did not change``).
On a copy of release 1.6's database with ``_10154_`` renamed, the stage stopped before wiring (``the layout has no net _10154_``).

The testbench patch
-------------------

``eco/release_1.7/tb.patch`` adds one task, ``push_across_apb_reset``, to the ``apb_reset`` run of release 1.6's patched testbench, in new lines only; it was written from the interface specification without the RTL patch.
After a flush it passes 8 DELETEs of absent tier-1 keys, then starts a push whose setup phase lies inside a 31.7 ns APB reset, then passes commands until 12 have gone since that flush and starts a push in the first ``pclk`` cycle after ``presetn`` rises.
Each push must end OKAY with one bad-command record of its id, and the task fails when its stimulus misses the planned count, reset length or edge.
On the patched RTL every run passes at 0.8, 0.833, 1.0 and 1.25 ns (``make eco3-sim``).
With release 1.6's flag put back (``make eco3-bench-fault``) both pushes end in ``apb_slverr`` at all four periods::

    BENCH FAIL apb_reset: 7388000 ps, clk cycle 7387, pclk cycle 739: CMD_PUSH waiting through a 31.7 ns APB reset after 8 commands ended in apb_slverr
    BENCH FAIL apb_reset: 8948000 ps, clk cycle 8947, pclk cycle 895: CMD_PUSH in the first pclk cycle after a 31.7 ns APB reset, 12 commands after the last flush, ended in apb_slverr

The checks that the stimulus hit its plan each failed once on a scratch copy of the task (7 commands, a setup phase at the reset's first edge, a 41.7 ns reset, a push one cycle late), which is not in the patch.

Sign-off
--------

Both release 1.7 configurations failed only ``record``, which had no row yet; ``rebuilt`` passed with the views of commit ``d069272``::

    SIGNOFF FAIL lehigh_ttd_eco3 (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults
    SIGNOFF FAIL lehigh_ttd_eco3_1g2 (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

Every own check passed at both grades, with every bad input failing, the view checks passed (``handoff checks: PASS, all 10``), and the full-rate run gave 69.05 mW with each SRAM at or above its specified power.
Against release 1.6 (run 30):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - release 1.7
   * - setup at SS, 1.0 / 1.2 GHz
     - +213.1 / +46.1 ps
     - +213.3 / +46.3 ps
   * - hold at FF / SS
     - +8.0 / +25.1 ps
     - +8.0 / +25.0 ps
   * - tier 1 ``R`` to ``D`` at SS, 1.2 GHz
     - +46.4 ps
     - +46.4 ps
   * - power at 595 keys per microsecond, 1.0 / 1.2 GHz (estimates)
     - 37.66 / 38.24 mW
     - 37.66 / 38.24 mW
   * - spares taken
     - 53 (12 flops, 41 gates)
     - 54 (12 flops, 42 gates)
   * - wire length
     - 337,083 um
     - 337,102 um
   * - ``pclk`` minimum period in the SS model
     - 1,157.2 ps
     - 1,242.1 ps

The ``pclk`` period grows on the path from the read pointer's synchroniser through the adder, the new ``NAND2`` and the error gate to ``slverr_q``, against 10 ns.
No port arc of the timing models moves by more than 0.1 ps, and the LEF is byte for byte release 1.6's.

What went unchecked: the run was not recorded, and the first ``make -n`` of the sign-off rule ran both sign-off runs by accident, before the views existed; those runs were discarded.
