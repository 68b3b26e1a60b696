Lane sign-off on the committed flow
===================================

Run 007 rested on a scratch step that moved the memories by hand onto the M4 track grid and opened 96 nm inside each
stack. We moved that into ``flow/macros.tcl`` (each memory's y snapped down to 48 nm, 96 nm between the two of a
stack), took the brackets out of the port buffers' names in ``flow/place.tcl``, and rebuilt the lane from synthesis to
GDS with ``make finish-lane`` at commit 88433ee, which also carries the kernels that answer the lane's surviving
mutants. Then we ran the whole sign-off with ``--record``.

The verdict was ``SIGNOFF PASS vls_lane: 27 passed`` (excerpt in ``runs/excerpts/vls_lane_signoff.txt``), and
``runs/signoff.csv`` holds the recorded figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 007
     - Run 008
   * - setup slack, SS (ps)
     - +67.3
     - +51.7
   * - hold slack, FF (ps)
     - +7.8
     - +10.2
   * - clock skew, latency at SS (ps)
     - 35.1, 185.7
     - 25.1, 179.2
   * - clock-pin slew at TT (ps)
     - 32.2
     - 30.3
   * - placed cells, utilization
     - 29,052, 70.5%
     - 28,569, 69.9%
   * - router and deck DRC
     - 0, 0
     - 0, 0
   * - power at TT, static drop
     - 21.29 mW, 0.23%
     - 21.11 mW, 0.23%
   * - mutants (all, control)
     - 25 of 30, 18 of 20 (fail)
     - 29 of 30, 19 of 20
   * - lines, branches covered
     - 
     - 100.0%, 99.7%

The setup slack fell by 16 ps with the memories 96 nm lower, which moved the placement, and stays well clear of the
period. Nothing was waived. Not judged here: timing across the lane's boundary with the top's own paths (the top's
run and the flat timing script cover that), and the lane's abstract against its layout.
