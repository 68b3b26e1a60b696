003: depth 24 on the derived outline
====================================

We placed both levels at depth 24 on the outlines of ``flow/settings/outline.tcl`` (lane RTL of 23:09, top RTL of
about 23:50). The lane took 58.32 x 157.68 um and the top 308.45 x 192.24 um. The floorplan check passed at both
levels::

    PASS outline                      58.320 x 157.680 um, derived 58.320 x 157.680 um
    PASS utilization                  53.9% at synthesis (aim 54%), 63.1% placed, of 7300 um2
    PASS lane_channels                channels 9.94 9.94 9.94 um (at most 12)
    PASS aspect                       1.604:1 (aim 1.6 within 0.05)

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (synthesis)
     - WNS (ps), run 002 or 001
     - WNS (ps), this run
     - Worst path
   * - lane
     - 23,711
     - +40.7
     - +21.7
     - ``u_execute.ex_kind[3]`` to ``u_execute.u_reduce.partial_q[5]``
   * - top
     - 27,214
     - +34.4 (depth 16)
     - +13.4
     - ``u_load_shuffle.u_info.head[8]`` to ``u_load_shuffle.lane_data[175]``

The lane's worst paths all run from the execute-stage decode registers into the reduction's partial sums, 32 gates
deep: 935 ps of the 1176 ps period is logic and 45 ps wire, so logic dominates. The wider lane lengthened this path
by about 19 ps against run 002, within the noise of the placement. The top's worst paths run from the load-shuffle
information FIFO's head across the strip into the lane-data registers, 330 um of wire for 182 um of distance: 467 ps
of wire and 163 ps of buffers against 352 ps of logic, so wire dominates. Clocks were ideal, so skew does not show
yet.

Both levels meet the target (no worse than -59 ps), so no RTL change is asked for. The top's load-shuffle path is the
one to watch after clock tree and routing: a copy of the FIFO head per byte group would take most of its wire away.
