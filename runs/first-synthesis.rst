First synthesis
===============

Both levels were synthesized at SS with LVT, RVT and SLVT cells (commit 5cd11b6 for the partition at three depths through ``make count-port FIFO_DEPTH=n``, and the top at 7c78a24). Counts are cells before scan, repair and taps, from ``cells.txt`` of each run.

.. list-table::
   :header-rows: 1

   * - level
     - depth 8
     - depth 12
     - depth 15
     - estimate
   * - ``rtr_port``
     - 11,000
     - 13,685
     - 16,959
     - 22,000
   * - ``drammen_rtr`` (own cells)
     - 29,579
     - 29,579
     - 29,579
     - 17,000
   * - total with four partitions
     - 73,579
     - 84,319
     - 97,415
     - 105,000

Each FIFO entry adds about 820 cells to the partition, both crossing FIFOs together. Depth 15 comes nearest the partition estimate, so the RTL was set to 15 (commit 82bc066), and all eight testbench runs pass there with unchanged figures. The partition stays about 5,000 cells short of its estimate at the largest accepted depth, which is the limit named in the plan's sizing rule.

The top is about 12,600 over. Its five input buffers hold 3,539 to 3,745 cells each (slot state, per-VC linked lists and the read pipeline), the crossbar 4,072, the allocator 2,810, the registers 1,828 and the NIC stages 782. Nothing was padded or cut to move either count.

SLVT cells are 7.4% of the partition and 6.4% of the top.
