==================================
p3: cell count against NUM_QUEUES
==================================

The plan sized the block at about 50,000 placed instances with 16 queues, and
accepts 8 to 24 queues. The first syntheses of the full RTL gave:

.. list-table::
   :header-rows: 1

   * - NUM_QUEUES
     - Synthesized cells
     - Flops
     - Placed cells (taps included)
   * - 16
     - 92,837
     - 17,751
     - 97,203 (p1)
   * - 8
     - 68,822
     - 14,236
     - 72,945 (p3)

Each queue adds about 3,000 cells (queue head, ranking, stream table,
reorder pointers and partial word). Even at 8 queues the block is about 46%
over the planned count, so NUM_QUEUES is set to 8, the nearest allowed value.
The excess is in per-section and per-queue state that the specification
needs (the 256-entry block link table, the egress gearbox and output
registers, the per-queue heads), not in padding. A smaller design needs
architecture work, which stays open.
