Spare cells for the type disable
================================

Written by ``scripts/spare_sizing.py`` (``make spare-tables``) from the spare cells that ``scripts/spare_cells.tcl`` read from ``build/eco3/flow/final.odb``; do not edit.

Release 1.1 added the type disable (Lehigh-TTD design plan, Type disable) as an ECO with new cells on release 1.0's routed layout.
We size here the same change on this layout's spare cells, as if it were to be made in metal alone.
The change needs four register flops on ``pclk`` in the APB block with a write enable, a clear by the core reset, an index decode and a read mux, eight synchroniser flops on ``clk``, a 4-to-1 select of the synchronised bit by the lookup's type, and one two-input AND ahead of each of the 16 decision data registers.
This copy sizes it on the 800 spare cells that a metal-only change left after it took 54, as its table ``build/eco3/flow/reports/spares_taken.tsv`` records: a report of what a further change of this size would find, which is not a target.

Distances are Manhattan, in um, from the centre of the spare cell to the part's anchor, either region D's box (0 inside it) or the nearest cell of ``u_control.u_apb.*``.
The parts take spares in the order of the first table, and no spare is taken twice.
Within a part each function takes the nearest free spare that serves it, and a single cell comes before a pair at the same distance.
Spare flops count only on the clock that the part names.
The cells left are the free spares of the part's cell types still within its reach once it has taken its own, a measure of its margin.

Parts
-----

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - anchor
     - reach (um)
     - needed
     - found
     - worst (um)
     - cells left
     - result
   * - decision gates
     - 16 x AND
     - region D's box
     - 5.0
     - 16
     - 6
     - 4.56
     - 8
     - short
   * - synchronisers
     - 8 x flop on clk
     - region D's box
     - 30.0
     - 8
     - 8
     - 29.38
     - 0
     - fits
   * - type select
     - 3 x mux AO22; 2 x type bit INV; 1 x enable NOR2
     - region D's box
     - 30.0
     - 6
     - 5
     - 26.41
     - 18
     - short
   * - type register
     - 4 x flop on pclk
     - the nearest cell of ``u_control.u_apb.*``
     - 30.0
     - 4
     - 4
     - 1.19
     - 0
     - fits
   * - write enable and clear
     - 4 x enable AO22; 4 x clear
     - the nearest cell of ``u_control.u_apb.*``
     - 30.0
     - 8
     - 8
     - 11.23
     - 42
     - fits
   * - decode and read mux
     - 2 x decode NAND2; 1 x decode NOR2; 1 x enable INV; 4 x read mux
     - the nearest cell of ``u_control.u_apb.*``
     - 30.0
     - 8
     - 8
     - 0.73
     - 87
     - fits

2 of 6 parts are short of spares within reach: decision gates, type select. The synchronisers and the type register take every spare of their kinds within reach, with no margin.

How the spares serve
--------------------

* AND: an AO22 with its second pair left on the tie net, an OA21 with one OR input left on it, or a NAND2 with an INV of the same cluster.
* Type select: two AO22 pick between bits on the low type bit, and a third picks between them on the high bit. The type's flops have QN alone, so an INV gives each type bit's true form. A NOR2 of the inverted lookup and the selected bit makes the decision enable.
* Write enable and clear: per bit an AO22 chooses between the write data and the held value, and an OA21 (one OR input tied) or a NOR2 clears it while the core reset is seen.
* Decode: two NAND2 and a NOR2 make a four-input AND for the write to the register's index, and an INV gives that write enable in both polarities for the enable AO22s. Four inputs suffice only if the APB logic already offers a partial decode of the index with the write strobe, which was not checked.
* Read mux: one two-input gate (AO22, OA21, NAND2 or NOR2) per bit puts the register onto its read data bit.

The cell counts are a sizing of the change, not a netlist of it.
Routing, timing and the polarity of each net were not checked, and a change made this way would need its own equivalence check and sign-off run.

Spares taken
------------

Distances are in um, one for each cell of a pair.

======================  ==============  =========================  ========
part                    function        spares                     distance
======================  ==============  =========================  ========
decision gates          AND 1           spare00_oa21_0             0.00
decision gates          AND 2           spare01_oa21_0             0.00
decision gates          AND 3           spare02_oa21_0             0.00
decision gates          AND 4           spare03_ao22_0             0.00
decision gates          AND 5           spare03_oa21_0             0.00
decision gates          AND 6           spare30_ao22_0             4.56
decision gates          AND             10 not found within reach

synchronisers           flop on clk 1   spare30_flop_0             4.24
synchronisers           flop on clk 2   spare30_flop_1             5.59
synchronisers           flop on clk 3   spare29_flop_1             9.67
synchronisers           flop on clk 4   spare29_flop_0             11.72
synchronisers           flop on clk 5   spare27_flop_1             24.79
synchronisers           flop on clk 6   spare27_flop_0             26.24
synchronisers           flop on clk 7   spare32_flop_0             29.00
synchronisers           flop on clk 8   spare26_flop_1             29.38

type select             mux AO22 1      spare29_ao22_0             12.15
type select             mux AO22 2      spare27_ao22_0             26.41
type select             type bit INV 1  spare30_inv_0              4.02
type select             type bit INV 2  spare30_inv_1              4.24
type select             enable NOR2 1   spare01_nor_0              0.00
type select             mux AO22        1 not found within reach

type register           flop on pclk 1  spare09_flop_1             0.49
type register           flop on pclk 2  spare06_flop_0             0.92
type register           flop on pclk 3  spare09_flop_0             1.03
type register           flop on pclk 4  spare06_flop_1             1.19

write enable and clear  enable AO22 1   spare09_ao22_0             0.32
write enable and clear  enable AO22 2   spare10_ao22_0             0.70
write enable and clear  enable AO22 3   spare06_ao22_0             0.92
write enable and clear  enable AO22 4   spare14_ao22_0             11.23
write enable and clear  clear 1         spare10_oa21_0             0.49
write enable and clear  clear 2         spare12_nor_1              0.51
write enable and clear  clear 3         spare12_nor_0              0.57
write enable and clear  clear 4         spare09_nor_1              0.68

decode and read mux     decode NAND2 1  spare12_nand_0             0.30
decode and read mux     decode NAND2 2  spare10_nand_1             0.35
decode and read mux     decode NOR2 1   spare10_nor_0              0.68
decode and read mux     enable INV 1    spare10_inv_0              0.27
decode and read mux     read mux 1      spare09_nand_0             0.51
decode and read mux     read mux 2      spare12_nand_1             0.68
decode and read mux     read mux 3      spare09_nand_1             0.68
decode and read mux     read mux 4      spare10_nand_0             0.73
======================  ==============  =========================  ========
