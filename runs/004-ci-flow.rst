004: the CI flow on a clean copy
================================

We ran ``make ci-flow`` in a fresh copy of the work tree taken at 00:21 (commit 33af0bd with the derived outlines,
the flow checks, the equivalence check, and the lane queue whose pointers wrap at 24), with no ``build`` folder, so
every step ran from the start with 8 threads. It passed in 9 min 41 s.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - setup, check-withdrawn
     - 4, 5
   * - synth-lane, place-lane
     - 9, 16
   * - equiv-lane
     - 26
   * - lane-abstract, synth-top, place-top
     - 11, 10, 26
   * - early-lane, early-top
     - 160, 199
   * - check-floorplan, test-check-floorplan
     - 11, 6
   * - test-flow-checks, test-equiv
     - 26, 71

The early sign-off of both levels takes 6 of the 10 minutes. ``test-check-floorplan`` has since grown to 13 s with
the faults of the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (synthesis, placed)
     - SLVT placed
     - WNS (ps)
     - TNS (ps)
     - Dominated by
   * - lane
     - 23,819, 25,864
     - 4.5%
     - +38.3
     - 0
     - logic: 974 ps in 35 gates, 44 ps of wire
   * - top
     - 28,438, 32,092
     - 6.0%
     - -6.2
     - -9.0
     - logic (698 ps) with 305 ps of buffers and wire over 281 um

Both meet the target of no worse than -59 ps. The top's worst path runs from ``u_lane0``'s ``credit_barrier``
(114 ps out of the lane view) to bit 31 of the retired-micro-op counter, ``u_dispatch.u_config.g_counter[1]``, whose
increment is the sum of the lanes' credits. The lane's worst paths are still the reduction's partial sums behind
``u_execute.ex_kind[3]``. Clocks are ideal, so skew does not show.

Every check was seen to fail once on a bad input in this run:

.. code-block:: text

    build/flow-checks/misspelled.sdc: 3 warnings, the first: [WARNING STA-0366] port 'scan_enable' not found.
    the constraints leave ports or endpoints untimed
    illegal placement: DPL-0033
    1 supply pins are not on their supply net: u_slice.u_bank0.u_high/VDD
    equiv: vls_lane differs from its RTL
    FAIL orientation u_slice.u_bank0.u_high R0 (want MY), pins on its west edge (want east)

The power-grid check alone passed the memory with its VDD pin disconnected, because its shapes stay connected; the
pin check behind it caught the fault. The floorplan faults of the top (wider die, lane 3 moved 3 um, a memory in the
strip) and the lane's 5% larger area were added after this run and were seen to fail on its layouts.

Not checked here: routing, hold, clock skew and the shift mode, which come with the back end, and the lock item of
the early sign-off, which found no lock file beside the copy and was not applicable.
