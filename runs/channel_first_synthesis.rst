Partition first synthesis and FIFO depth
========================================

We synthesized ``fbc_channel`` at full size with the default ``FIFO_DEPTH`` of 16, took it
through the floorplan with the scan swap and taps, and counted the cells against the
specification's estimate of 24,000 per partition. ``FIFO_DEPTH`` is the parameter that moves
size most, so we set it from this count.

Settings: hierarchical Yosys synthesis (``flow/synth.tcl``), ABC mapped for delay at SS with
``-D 800``, LVT, RVT and SLVT cells, flops in LVT, ``DFFHQx4`` and the scan and clock-gate cells
left out of mapping. The depth-16 figures come from a build of the same RTL with the default at
16; the depth-32 figures from the RTL as committed.

.. list-table:: Cell counts of ``fbc_channel``
   :header-rows: 1

   * - ``FIFO_DEPTH``
     - Synthesized cells
     - Synthesized area (um2)
     - Scan flops
     - Cell area after scan swap (um2)
     - Cells after floorplan (taps included)
   * - 16
     - 19,759
     - 2,819
     - 4,957
     - 3,180.6
     - 20,787
   * - 32
     - 22,484
     - 3,297
     - 6,049
     - 3,738.6
     - 23,602

The FIFO at depth 16 synthesized to about 2,700 cells, so depth 32 comes nearest to 24,000
cells, and depth 8 would move away from it. We set ``FIFO_DEPTH`` to 32 as the module default.
The partition is then 6% under the estimate in synthesized cells (22,484 against 24,000). We
neither padded it nor cut function to meet the estimate. A deeper FIFO also lets a channel ride
out a longer merge stall before it drops a window.

The top, synthesized with the partition as a black box, is recorded in its own placement run.
