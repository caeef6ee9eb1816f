Run 11: trial of more stacks on the channel rails
=================================================

Run 10 left its worst static drops in standard cells of the macro channels: 6.58 mV on VSS at a tier-2 ``R`` flop and 5.98 mV on VDD at an SRAM clock buffer.
The rails of a channel reach M9 only through single-cut stacks under the one VDD and one VSS strap in its middle, so run 11 tried the remedy that had worked on the 256x64 SRAMs.
On a scratch copy of commit ``a9130e0``, the grid stage copied every rail stack inside the nine macro channels two reservation periods to either side under the same strap (4,974 stacks added), and the layout and ``make ir-drop`` were run as in the flow, on 8 and 4 threads.

The layout routed with no overflow and no marker, and every stage check passed, but the placement moved and with it the strong clock buffers::

    ir_drop: PASS 1.155 % (7.28 mV) on VDD at clkbuf_0__07402_ (88.5600, 41.3100), limit 2.0 % of 0.63 V; power at SS 58.44 mW

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
     - run 11
   * - VDD, worst cell
     - 5.98 mV, SRAM clock buffer in a channel
     - 7.28 mV, clock buffer of a gated branch in the south strip
   * - VSS, worst cell
     - 6.58 mV, tier-2 ``R`` flop in a channel
     - 6.42 mV, SRAM clock buffer in a channel
   * - SRAMs, VDD (estimate)
     - 3.08 to 4.78 mV
     - 3.08 to 4.78 mV
   * - setup at SS, flow report
     - +79.6 ps
     - +53.5 ps
   * - SRAM clock lead at FF, flow report
     - 10.6 to 34.4 ps
     - 7.3 to 29.9 ps

The channel stacks took 0.16 mV off the worst VSS drop, while the worst VDD drop rose by 1.3 mV at a clock buffer outside the channels, and setup lost 26 ps.
The worst drops follow the strongest clock buffers wherever the placer puts them, each fed along its rail from single-cut stacks 3.456 um away on either side, so strengthening the channels alone does not lower them.
The change was not kept.
The next attempt is the rail-to-strap connection over the whole core, or a keep-out for the strongest clock buffers beside each strap; both move placement and the SRAM clock lead, and need a whole sign-off run afterwards.
