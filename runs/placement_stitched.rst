Both levels placed with stitched chains
=======================================

Commit 2c8cdb0. ``make channel`` and then ``make top`` from empty stamps, 8 threads, in 6 min
29 s (partition 170 s, top 218 s). Timing is at the slow corner with the implementation SDC,
OCV derates and uncertainty, ideal clocks and placement-estimated wires.

What changed since the first top placement
------------------------------------------

- Scan chains are stitched by location after global placement at both levels (``flow/scan_stitch.tcl``):
  four chains per level, each domain kept whole in one chain, so each level changes clock
  domain once, behind one lockup latch. ``scripts/check_scan.tcl`` traces every chain from
  ``scan_in`` to ``scan_out`` and passes at both levels; its negative test (a flop dropped, a
  synchronizer's first stage put into a chain, the latch bypassed) fails with each item.
- The partition's core aspect is 2.035 instead of 1.413. It is the least aspect that starts the
  top's own area at 54%; 2.005 gave 53.4%.

A first order of the top's chains put the clk_ctl group ahead of the clk_core group. SDFH keeps
its SI timing arc with ``scan_en`` low, so the hop after the lockup latch is timed between
functional clocks, and OpenSTA reported it at -2,949 ps. With the faster clock's group first
the hop has +29.0 ps at the top and +99.9 ps in the partition.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Quantity
     - ``fbc_channel``
     - ``fbc_top``
   * - Core
     - 59.616 x 121.500 um
     - 270.432 x 171.720 um
   * - Die
     - 61.776 x 123.660 um
     - 272.592 x 173.880 um (1.57:1)
   * - Utilization at the floorplan
     - 52.4% (cells and taps over the core)
     - 54.1% of the top's own area (15,881.7 um2)
   * - Channels between partitions
     -
     - 6.048 um

The top's outline script printed:

.. code-block:: text

   top own area target  (2276.6 + 6320.2) / 0.54 = 15920.0 um2
   partition row        3 x 67.824 + 61.776 + 2 x 2.0 = 269.248 um
   column height        4.050 + 123.660 + 2.000 + 42.000 = 171.710 um
   core                 270.432 x 171.720 um (636 rows, aspect 1.57)
   top own area         15881.7 um2, utilization 54.1%

Scan chains
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops per chain
     - Lockup latches
   * - ``fbc_channel``
     - 0 to 3
     - 1513, 1513, 1513, 1512
     - 1 (86 clk_core flops, then clk_vec)
   * - ``fbc_top``
     - 16 to 19
     - 758 each
     - 1 (clk_core, then 159 clk_ctl flops)

Chains 0 to 15 run from the top's ports through the partitions and back out.

Timing
------

.. list-table:: Placed WNS and TNS (ps), slow corner
   :header-rows: 1

   * - Level
     - Clock
     - WNS
     - TNS
     - Goal
   * - ``fbc_channel``
     - clk_vec
     - +94.3
     - 0
     - -50
   * - ``fbc_channel``
     - clk_core
     - +101.5
     - 0
     - -40
   * - ``fbc_channel``
     - scan_clk
     - +1497.8
     - 0
     -
   * - ``fbc_top``
     - clk_vec0-3
     - +452.2
     - 0
     - -50
   * - ``fbc_top``
     - clk_core
     - -2.4
     - -2.4
     - -40
   * - ``fbc_top``
     - clk_ctl
     - +29.0
     - 0
     -
   * - ``fbc_top``
     - scan_clk
     - +1654.0
     - 0
     -

The partition's worst path runs through the window store's 16-slot read mux and back into the
encoder's quad count (15 levels):

.. code-block:: text

   slack  arrival levels fanout  startpoint                    endpoint
    94.3    846.6     15     16  u_encoder/s1_slot[12]_reg/QN  u_encoder/s2_quad_count[16]_reg/D

The top's worst path is the merge's one-cycle grant from a channel buffer's head to the slot
data register (12 levels, fanout 41). Placement repair brought it from -161 ps after global
placement to -2.4 ps:

.. code-block:: text

   slack  arrival levels fanout  startpoint                  endpoint
    -2.4    749.1     12     41  u_chbuf0/head_valid_reg/QN  u_merge/wr_b_data[27]_reg/D

Cells and threshold voltages after placement
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - LVT
     - RVT
     - SLVT
     - Taps
     - Standard-cell area
   * - ``fbc_channel``
     - 7,085 (32.5%)
     - 14,163 (64.9%)
     - 578 (2.6%)
     - 1,352
     - 3,755 um2 (design area)
   * - ``fbc_top``
     - 4,718 (29.1%)
     - 11,255 (69.4%)
     - 255 (1.6%)
     - 6,887
     - 2,330.97 um2 of own cells, 14 macros

Not run here: clock trees, routing, hold, parasitics, IR drop and every sign-off group but the
ones that CI runs (lock, design, bench, mutants, early). The placed figures use ideal clocks.

.. image:: img/fbc_channel_placed.png
   :width: 30%

.. image:: img/fbc_top_placed.png
   :width: 65%
