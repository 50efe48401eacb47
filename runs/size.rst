Lane size and elastic depth
===========================

The first synthesis of the lane, at the planned elastic depth of 16,
gave 8,530 cells (1,391 registers, 1,165 um2). The plan estimated
22,000 cells for a lane, so the estimate was about 2.6 times too high.
The top's own logic gave 4,966 cells with the four lanes and the four
SRAMs as boxes, against the planned 14,000.

The specification lets the elastic depth move from 12 to 24 to come
nearest the planned lane size, with throughput unchanged. Every depth in
that range is below 22,000 cells, so the depth was set to 24, the
largest. At depth 24 the lane gives 9,994 cells (1,722 registers,
1,361.5 um2). No logic was added to reach a size.

The deeper buffer also settles a capacity fault that the unit runs of
the elastic buffer showed at depth 16 and below. Each pointer reaches
the other side through two synchronizer flops on the divided clocks, so
the write side sees about three more words than the read side. With the
fill band centred on half the depth, depth 16 overflowed two words in
400,000 cycles at +5,600 ppm in x1 at 10 GT/s, and depths 12 and 14
overflowed at +2,500 ppm. Depths 18 and above held in x1, and 20 and
above also in x2.

.. list-table::
   :header-rows: 1

   * - run
     - depth
     - cells
     - registers
     - area (um2)
   * - lane synthesis, first
     - 16
     - 8,530
     - 1,391
     - 1,165.0
   * - lane synthesis, chosen depth
     - 24
     - 9,994
     - 1,722
     - 1,361.5

Both counts are from the synthesis report of ``make synth-lane``. The
lane outline and the top's geometry follow the synthesized area, so
they were derived again for depth 24.
