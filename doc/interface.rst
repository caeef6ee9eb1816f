Lehigh-TTD interface
====================

Lehigh-TTD has four interfaces: the key port from the parser on the west edge, the decision port to the match-action stage on the east edge, an APB3 slave for software on the south edge, and clocks, resets and test pins, also on the south edge.
Function, timing and reset behaviour are in the design plan (Lehigh-TTD design plan, all sections).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, at least 30 ns
   * - ``pclk``
     - in
     - 1
     - 
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low, at least 30 ns
   * - ``key_valid``
     - in
     - 1
     - ``clk``
     - a key is offered
   * - ``key_ready``
     - out
     - 1
     - ``clk``
     - a key is taken at an edge where both are high; from a flop
   * - ``key_dst``
     - in
     - 32
     - ``clk``
     - outer destination address
   * - ``key_src``
     - in
     - 32
     - ``clk``
     - outer source address
   * - ``key_type``
     - in
     - 2
     - ``clk``
     - tunnel type
   * - ``key_vni``
     - in
     - 32
     - ``clk``
     - VNI or GRE key
   * - ``key_tag``
     - in
     - 16
     - ``clk``
     - packet tag, returned with the decision
   * - ``dec_valid``
     - out
     - 1
     - ``clk``
     - one cycle per decision; there is no ready
   * - ``dec_tag``
     - out
     - 16
     - ``clk``
     - the key's tag
   * - ``dec_action``
     - out
     - 2
     - ``clk``
     - 0 transit, 1 decap, 2 trap
   * - ``dec_vrf``
     - out
     - 12
     - ``clk``
     - inner VRF, 0 on a miss
   * - ``dec_tier``
     - out
     - 2
     - ``clk``
     - tier that hit, 0 on a miss
   * - ``apb_sel``
     - in
     - 1
     - ``pclk``
     - APB PSEL
   * - ``apb_enable``
     - in
     - 1
     - ``pclk``
     - APB PENABLE
   * - ``apb_write``
     - in
     - 1
     - ``pclk``
     - APB PWRITE
   * - ``apb_addr``
     - in
     - 12
     - ``pclk``
     - byte address
   * - ``apb_wdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_rdata``
     - out
     - 32
     - ``pclk``
     - read data, valid with ``apb_ready`` in a read's access phase, 0 otherwise
   * - ``apb_ready``
     - out
     - 1
     - ``pclk``
     - PREADY; low while the ``pclk`` logic is in reset
   * - ``apb_slverr``
     - out
     - 1
     - ``pclk``
     - PSLVERR, valid with ``apb_ready``
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - high while any bit of ``IRQ_STATUS`` is set
   * - ``test_mode``
     - in
     - 1
     - static
     - forces every clock gate open; 0 in functional use
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - ``clk``, ``pclk``
     - chain inputs; chains 0 to 5 on ``clk``, 6 and 7 on ``pclk``
   * - ``scan_out``
     - out
     - 8
     - ``clk``, ``pclk``
     - chain outputs, low in the RTL

The key port follows valid/ready rules: a key is transferred at a ``clk`` edge where ``key_valid`` and ``key_ready`` are both high, and the parser may offer a key whatever ``key_ready`` is, and may change or withdraw a key that was not taken.
A decision is presented four cycles after its key's transfer: for a key taken at edge t, ``dec_valid`` and the decision fields are high from edge t+4 to edge t+5.
The decision fields are 0 whenever ``dec_valid`` is low after reset has acted.

APB registers
-------------

Every transfer completes in its first access cycle, with no wait state, once the ``pclk`` side is out of reset.
Registers are 32 bits at word addresses. Unused bits read 0 and are ignored on write.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CMD_DST``
     - RW
     - 0
     - [31:0] key destination
   * - 0x004
     - ``CMD_SRC``
     - RW
     - 0
     - [31:0] key source
   * - 0x008
     - ``CMD_VNI``
     - RW
     - 0
     - [31:0] VNI or GRE key
   * - 0x00C
     - ``CMD_FIELDS``
     - RW
     - 0
     - [1:0] key type, [5:4] tier, [9:8] action, [27:16] VRF
   * - 0x010
     - ``CMD_PUSH``
     - WO, reads 0
     - 
     - write: [0] operation (0 INSERT, 1 DELETE), [15:8] id; pushes the operation and id with the four staging registers
   * - 0x014
     - ``RESULT``
     - RO, a read pops
     - 
     - [7:0] id, [10:8] outcome, [15:12] moves, [31] 1
   * - 0x018
     - ``STATUS``
     - RO
     - 
     - [3:0] insertion queue entries in use, [7:4] result queue entries waiting, [8] queue accesses blocked by a core reset or the clear
   * - 0x01C
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] full: a command ended full, [1] core_reset: a core reset was seen
   * - 0x020
     - ``INFO``
     - RO
     - 
     - [3:0] ``TIER1_SLOTS``, [11:8] queue depth (8)
   * - 0x024
     - ``TYPE_DISABLE``
     - RW, from release 1.1
     - 0, by the core reset
     - [3:0] one bit per key type: a lookup whose ``key_type`` has its bit set gets the decision of a miss
   * - 0x028
     - ``MISS_TRAP``
     - RW, from release 1.6
     - 0, by the core reset
     - [3:0] one bit per key type: a miss of a type whose bit is set gets action 2 (trap)

The queue levels in ``STATUS`` are seen from the ``pclk`` side through synchronisers, so the insertion queue can read fuller, and the result queue emptier, than it is for a few ``pclk`` cycles.
``IRQ_STATUS.full`` is set when a record with the outcome full reaches the ``pclk`` side of the result queue, so it is set before that record can be read.
``IRQ_STATUS.core_reset`` is set in every ``pclk`` cycle in which the ``pclk`` side is out of APB reset and sees the core reset.
At power-up it is therefore set or not depending on which reset is released first, and software clears it.

Type disable
~~~~~~~~~~~~

``TYPE_DISABLE`` exists from release 1.1 on.
In release 1.0, 0x024 is an error address like any other unused one.

A lookup whose key type has its bit set in ``TYPE_DISABLE`` gets the decision of a miss: ``dec_action`` 0 (transit), ``dec_vrf`` 0 and ``dec_tier`` 0, with its own ``dec_tag``, four cycles after its key's transfer as usual.
This holds whatever the tiers hold for that key.
Engine commands, moves and the clear are not affected, and entries of a disabled type stay in the tables, so clearing the bit brings them back into use.
A write sets bits [3:0] and ignores the others, which read 0.

``TYPE_DISABLE`` is reset to 0 by the core reset as the ``pclk`` side sees it: it is cleared at the ``pclk`` edge at which ``STATUS[8]`` is set, at most four ``pclk`` edges after ``rst_n`` falls, and holds 0 while the core reset lasts.
This holds whether or not the ``pclk`` side is in APB reset at the time, as long as ``pclk`` runs, so the register is 0 after power-up.
An APB reset alone leaves it unchanged, so a disabled type stays disabled for lookups that go on through an APB reset.
A write while queue accesses are blocked (``STATUS[8]``, from a core reset until the clear is done) ends with ``apb_slverr`` and no effect, and a read completes normally.

Each bit reaches the ``clk`` side through its own two-flop synchroniser.
Let P be the ``pclk`` rising edge at which a write to ``TYPE_DISABLE`` completes, and c1, c2, c3 and c4 the first four ``clk`` rising edges after P.
From release 1.6, a decision registered at c1 or earlier uses the old value of its type's bit, one registered at c2 or c3 may use either, and every decision registered at c4 or later uses the new value.
Once a decision has used the new value of a bit, every later decision of that type uses it.
The register is clocked up to about 80 ps ahead of the first synchroniser stage at the fast corner, so a ``clk`` edge that comes a few tens of picoseconds before P can already take the new value, and a decision at c2 then uses it.
The crossing is bounded so that the first stage takes the new value by c2 at the latest at either speed grade (Lehigh-TTD design plan, section "Release 1.6: miss trap per key type").
c4 comes at most 4 ns after P.
Software can therefore rely on this: every decision registered after the end of the next APB access that follows the write uses the new setting, because an APB access lasts at least two ``pclk`` cycles (20 ns).
The bits cross independently, so after a write that changes several bits, decisions of different types can change over in different cycles of the window.

Releases 1.1 to 1.5 state the window as old at c2 or earlier and new at c4 or later.
Their layouts give the earlier change described above, and their crossing bound of 1 ns at 1.2 GHz does not ensure the change by c4, so the narrower statement is not met there and stays open for those releases.
The software guarantee holds in every release.

Miss trap
~~~~~~~~~

``MISS_TRAP`` exists from release 1.6 on.
In releases 1.0 to 1.5, 0x028 is an error address like any other unused one.

A lookup of an enabled type that no tier holds gets ``dec_action`` 2 (trap) in place of 0 (transit) when its key type has its bit set in ``MISS_TRAP``, with ``dec_vrf`` 0, ``dec_tier`` 0 and its own ``dec_tag``, four cycles after its key's transfer as usual.
A hit is unchanged whatever ``MISS_TRAP`` holds.
A lookup of a type that is disabled in ``TYPE_DISABLE`` gets transit (the decision of a miss as described above) whatever ``MISS_TRAP`` holds, so the two registers are independent: software can rewrite a type's entries under ``TYPE_DISABLE`` while misses of that type are trapped, and no known endpoint is trapped meanwhile.
The decision fields stay 0 whenever ``dec_valid`` is low and during the core reset.
A write sets bits [3:0] and ignores the others, which read 0.

Resets and errors are those of ``TYPE_DISABLE``.
``MISS_TRAP`` is reset to 0 by the core reset as the ``pclk`` side sees it, at the same edge as ``TYPE_DISABLE``, and an APB reset alone leaves it unchanged.
A write while queue accesses are blocked (``STATUS[8]``) ends with ``apb_slverr`` and no effect, and a read completes normally.

Each bit reaches the ``clk`` side through its own two-flop synchroniser, with the window and the software guarantee stated for ``TYPE_DISABLE`` above: with P the edge at which a write to ``MISS_TRAP`` completes, a decision registered at c1 or earlier uses the old bit, at c2 or c3 either, and at c4 or later the new bit.
The two registers cross independently, so after a write to each, decisions can change over for one register in a different cycle than for the other.

Errors
~~~~~~

An access completes with ``apb_slverr`` high, ``apb_rdata`` 0 and no effect on any register or queue when:

* the address is not one of the above, or is not a multiple of 4 (in release 1.0, 0x024 is one of these, and in releases 1.0 to 1.5, 0x028);
* it is a write to ``RESULT``, ``STATUS`` or ``INFO``;
* it is a write to ``CMD_PUSH`` while the insertion queue is full as ``STATUS[3:0]`` shows it (8);
* it is a read of ``RESULT`` while the result queue is empty;
* it is a write to ``CMD_PUSH`` or a read of ``RESULT`` while queue accesses are blocked (``STATUS[8]``);
* it is a write to ``TYPE_DISABLE`` while queue accesses are blocked (from release 1.1);
* it is a write to ``MISS_TRAP`` while queue accesses are blocked (from release 1.6).

A read of ``CMD_PUSH`` returns 0 with OKAY.

Meeting requests
----------------

Where two requests can meet on one address or resource, the outcome is fixed as below, or the order is stated to be free.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a lookup and an engine write to the same bucket in neighbouring issue slots
     - operations take effect in issue order; which of the two comes first is free, because the arbitration is internal. A key that is moving is found in every lookup, with its data. A lookup of the key being updated gives the old or the new data, of a key being deleted a hit or a miss, and of a key being inserted a miss or the new entry. A key taken after its command's record has been read over APB sees the command's effect.
   * - two commands on the same key
     - taken in push order, each seeing the result of the one before
   * - a push to a full insertion queue
     - ``apb_slverr``, nothing changes, and the bus is never held
   * - a result read from an empty result queue
     - ``apb_slverr``, ``apb_rdata`` 0, nothing changes
   * - a full result queue
     - the engine takes the next command, runs it, and waits with its record until there is space; it never drops a record. With 8 records waiting, one command in the engine and 8 queued, the 18th push fails with ``apb_slverr``
   * - a write of 1 to ``IRQ_STATUS.full`` in the ``pclk`` cycle in which a record with the outcome full reaches the ``pclk`` side
     - the bit stays set
   * - a key offered while the engine has waited 7 cycles
     - ``key_ready`` is low for one cycle and the engine takes the slot
   * - a key offered during a core reset or the clear
     - ``key_ready`` is low; see the design plan for the edges
   * - an APB access during an APB reset
     - ``apb_ready`` is low and the access waits
   * - a queue access during a core reset or the clear
     - ``apb_slverr`` once the ``pclk`` side has seen the reset; an earlier push is accepted and then ended without a record, and ``IRQ_STATUS.core_reset`` says so
   * - any other APB access during a core reset or the clear
     - completes normally
   * - an access in the first cycle after ``presetn`` rises
     - waits with ``apb_ready`` low until the ``pclk`` side leaves reset, then completes normally
   * - a key offered in the first cycle after ``rst_n`` rises
     - not taken: ``key_ready`` stays low until the clear is done
   * - a lookup during an APB reset
     - served normally
   * - a result record of a command in flight at an APB reset
     - dropped; the command's writes complete
   * - a write to ``TYPE_DISABLE`` while lookups are in flight (from release 1.1)
     - decisions registered at c1 or earlier use the old bit, at c4 or later the new bit, and at c2 or c3 either (see "Type disable"; releases 1.1 to 1.5 state c2 and c3, which is open there)
   * - a write to ``TYPE_DISABLE`` that changes several bits (from release 1.1)
     - each bit changes over on its own within the same window, so for one cycle some types can see the new setting and others the old
   * - an APB reset alone (from release 1.1)
     - ``TYPE_DISABLE`` keeps its value, and lookups of a disabled type get miss decisions throughout
   * - a core reset alone (from release 1.1)
     - ``TYPE_DISABLE`` is cleared at the ``pclk`` edge at which ``STATUS[8]`` is set, and reads 0 once the reset and the clear are over
   * - a write to ``TYPE_DISABLE`` during a core reset or the clear (from release 1.1)
     - ``apb_slverr`` and no effect for every write whose setup phase ends at or after the edge at which ``STATUS[8]`` is set; a read completes normally
   * - a write to ``TYPE_DISABLE`` whose access phase ends at the edge at which ``STATUS[8]`` is set (from release 1.1)
     - it ends without ``apb_slverr``, because the error was decided in its setup phase, and has no effect, because the core reset clears the register at that edge; a read whose access phase ends at that edge returns the value held until then
   * - an access to ``TYPE_DISABLE`` in the first cycle after ``presetn`` rises (from release 1.1)
     - waits with ``apb_ready`` low until the ``pclk`` side leaves reset, then completes normally: a write takes effect and a read returns the value held through the reset
   * - an access to ``TYPE_DISABLE`` in the first cycle after ``rst_n`` rises (from release 1.1)
     - queue accesses are still blocked until the clear is done, so a write ends with ``apb_slverr`` and no effect, and a read returns 0
   * - a write to ``MISS_TRAP`` while lookups are in flight (from release 1.6)
     - decisions registered at c1 or earlier use the old bit, at c4 or later the new bit, and at c2 or c3 either (see "Miss trap")
   * - a write to ``MISS_TRAP`` that changes several bits (from release 1.6)
     - each bit changes over on its own within the same window, so for one or two cycles misses of some types can be trapped under the new setting and others under the old
   * - a lookup of a type whose bits are set in both ``TYPE_DISABLE`` and ``MISS_TRAP`` (from release 1.6)
     - transit, whether the tiers hold the key or not
   * - writes to ``TYPE_DISABLE`` and ``MISS_TRAP`` close together (from release 1.6)
     - each register's bits cross on their own, so between the two windows a type can be disabled and not yet trapped, or trapped and not yet disabled; from c4 after the later write every decision uses both new settings
   * - an APB reset alone (from release 1.6)
     - ``MISS_TRAP`` keeps its value, and misses of a trapped type are trapped throughout
   * - a core reset alone (from release 1.6)
     - ``MISS_TRAP`` is cleared at the ``pclk`` edge at which ``STATUS[8]`` is set, together with ``TYPE_DISABLE``, and reads 0 once the reset and the clear are over
   * - a write to ``MISS_TRAP`` during a core reset or the clear (from release 1.6)
     - ``apb_slverr`` and no effect for every write whose setup phase ends at or after the edge at which ``STATUS[8]`` is set; a read completes normally
   * - a write to ``MISS_TRAP`` whose access phase ends at the edge at which ``STATUS[8]`` is set (from release 1.6)
     - it ends without ``apb_slverr``, because the error was decided in its setup phase, and has no effect, because the core reset clears the register at that edge; a read whose access phase ends at that edge returns the value held until then
   * - an access to ``MISS_TRAP`` in the first cycle after ``presetn`` rises (from release 1.6)
     - waits with ``apb_ready`` low until the ``pclk`` side leaves reset, then completes normally: a write takes effect and a read returns the value held through the reset
   * - an access to ``MISS_TRAP`` in the first cycle after ``rst_n`` rises (from release 1.6)
     - queue accesses are still blocked until the clear is done, so a write ends with ``apb_slverr`` and no effect, and a read returns 0
