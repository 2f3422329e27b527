Top first placement
===================

The first full-size run of ``fbc_top`` placed the four partitions from the partition's placed
database (``FIFO_DEPTH`` 32, partition core aspect 1.413, footprint 73.872 x 102.600 um) and
the ten SRAMs, and took the top through detailed placement with the implementation SDC at the
slow corner, ideal clocks. It showed two faults that decided the next run.

Outline and utilization
-----------------------

The outline script (``flow/fbc_top_outline.tcl``) sizes the die from the top's cells and SRAMs
at 54% and the partition row:

.. list-table::
   :header-rows: 1

   * - Step
     - Arithmetic
     - Result
   * - Top's own area at 54%
     - (2,275.9 + 6,320.2) / 0.54
     - 15,918.7 um2
   * - Core height
     - 4.05 strip + 102.600 + 2.0 + 42.0, rounded to the M4 track of the SRAM row
     - 152.28 um
   * - Partition row
     - 3 x 79.920 + 73.872 + 2 x 2.0
     - 317.632 um
   * - Core, die
     - the row sets the width
     - 317.952 x 152.280 um core, 320.112 x 154.440 um die (2.09:1)
   * - Top's own area
     - 317.952 x 152.28 - 4 x 7,579.3
     - 18,100.5 um2
   * - Utilization
     - 8,596.1 / 18,100.5
     - 47.5% at the floorplan, 48.8% placed

The partition row, not the area, set the width, and the 44 um SRAM band over the whole width
is most of the top's own area. So the top started 6.5 points under its 54% target, and the
top floorplan check (``scripts/check_floorplan_top.tcl``, band 52% to 60%) failed on it.

A 2:1 die and a 54% top cannot both hold at the measured partition area (3,739 um2 of cells
after the scan swap, against the plan's estimate of 2,900). Only a taller, narrower partition
shortens the row. Worked by the same arithmetic (not run): a partition of 68.9 x 110.0 um
gives about 50% on a 1.87:1 die, and about 61.8 x 122.6 um gives 54% on a 1.57:1 die.

Scan outputs
------------

The partition's chains were not yet stitched, so its timing view had no arc to ``scan_out``,
and at the top ``scan_out[15:0]`` were unconstrained endpoints. The flow stops on any
unconstrained endpoint (``check_setup -unconstrained_endpoints`` must print nothing), so
``make`` stopped in global placement.

The figures below come from copies of the placement scripts outside the repository that let
exactly these 16 endpoints through. They are a record of the design's state, not of a run that
``make`` repeats.

Timing
------

.. list-table:: Slow corner, ideal clocks, ``constraints/fbc_top_impl.sdc``
   :header-rows: 1

   * - Clock
     - After global placement WNS / TNS (ps)
     - Placed WNS / TNS (ps)
   * - clk_core
     - -37.7 / -645.6
     - -0.4 / -0.4
   * - clk_vec0-3
     - +476.8
     - +476.8
   * - clk_ctl
     - +444.3
     - +442.4
   * - scan_clk
     - +1609.9
     - +1621.3

The clk_core limit is the merge's one-cycle grant, about 16 gates from ``u_chbuf0/head_valid_reg``
to ``u_merge/close_pending_reg`` and ``write_ptr``, which is logic depth, not wire.
``repair_timing`` made 17 changes (15 of them Vt swaps) to bring it from -37.7 to -0.4 ps.

Decisions
---------

- The flow stitches the scan chains after global placement at both levels, so the partition's
  view has its ``scan_out`` arcs and the top places under ``make``.
- The partition's core aspect is raised so that the top starts at 54%, with the die as close to
  2:1 as that allows. The next placement record gives the figures.
