Channel FIFO reset and flush handshake
======================================

The four-state run of the first routed pass (``runs/top_first_route.rst``) left every channel's
``lw_valid`` and ``lw_credit`` unknown after reset. ``hold_vec``, ``wait_vec`` and
``flush_pending`` of ``fbc_ch_fifo`` have no reset, because a reset straight into the hold could
meet an acknowledge left from the last round. The fix took three RTL changes, each tried against
a randomized unit simulation and a bounded proof of the handshake (``make fifo``).

Changes
-------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Outcome
   * - 0cf7989
     - A vector reset that sees ``ack_core`` low enters the hold directly; ``ack_core`` held low
       through the core reset; the write pointer compared only after it was cleared.
     - Four-state run passes. The randomized simulation found a stale acknowledge after a core
       reset of two edges at steps 3 and 4 of a round: old words read after the reset in 2 of 6
       runs, and a deadlock in a directed burst.
   * - 8a49105
     - ``ack_core`` back to following ``hold_vec``. A vector reset parks the vector side in the
       waiting state with its request held, from any state; a pending wait clears the write
       pointer on a high ``ack_core``.
     - Simulation passes 15 runs. The bounded proof with two-edge resets fails at step 77: a
       reset cut a hold short while its acknowledge was still in the synchronizer, and the next
       hold was released on it, with the write pointer cleared under a reading core side.
   * - a81fe2d
     - The park lasts seven ``clk_vec`` edges beyond the reset, longer than the acknowledge round
       trip.
     - Proof and simulation pass; the four-state run passes on the synthesized partition.

Checks
------

- Proof (``fifo-proof``): SBY with abc bmc3 to 100 steps on the RTL at ``FIFO_DEPTH`` 8, real
  two-flop synchronizers, every flop unknown at start, both resets two edges at power-up and
  later resets of two edges and restarts at any step, the core clock 1.0 to 1.5 times the vector
  clock. Assertions: every data word read was written after the last clear of the write pointer,
  and after each clear of the read pointer the marker is read first. 171 s. It is bounded: 100
  steps cover power-up and about one flush round with the park. An unbounded run (abc pdr) did not
  finish in eight minutes. The proof does not see a deadlock.
- Proof negative test (``test-fifo-proof``): a copy whose ``write_clear`` loses its ``ack_core``
  term fails ``read_written_entry``, and a copy that never writes the marker fails
  ``marker_read_first``.
- Simulation (``fifo-sim``): Icarus, ``FIFO_DEPTH`` 32, 15 runs of 240 bursts, each synchronizer
  with a wire delay up to 0.75 ns and a 50 ps late-capture window, half of them with a third stage
  in some runs, credits capped at four, and burst kinds covering every reset alone and together
  at two edges and at 16 ns, ``RESTART``, core resets at step 3 and at the rise of
  ``write_clear``, and random bursts. Checks: words in order, no duplicates or stale words, the
  marker first in each round, nothing lost without a flush, no ready or valid in reset, no unknown
  control after power-up, and the marker read within 40 ns of the last release.
- Simulation negative test (``test-fifo-sim``): four damaged copies, each of which must fail with
  its own kind of error: ``ack_core`` held low in core reset (the first change's fault), no
  pointer clear while waiting (deadlock), no held request while waiting (stale acknowledge), and
  the marker written before ``ack_core`` falls.

Marker read after the last release, final simulation (a81fe2d):

.. list-table::
   :header-rows: 1

   * - Burst
     - Count
     - Mean (ns)
     - Range (ns)
   * - ``vec_rst`` two edges
     - 149
     - 22.5
     - 20.6 to 24.9
   * - ``core_rst`` two edges
     - 133
     - 16.7
     - 14.5 to 19.4
   * - ``RESTART``
     - 136
     - 14.4
     - 12.8 to 16.8
   * - random bursts
     - 1,353
     - 16.9
     - 5.7 to 27.7

The bench's reset runs (``reset_each``, ``reset_min``, ``random``) pass at both levels with the
final RTL, and the four-state gate-level run passes on the synthesized partition inside the routed
top of the first pass (38 controls, none unknown).

What was not done
-----------------

- The proof is bounded and covers safety only. Liveness rests on the simulation.
- The simulation's clocks stay within 1% of their nominal ratio.
