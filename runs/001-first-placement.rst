001: first placement at depth 16
================================

We placed both levels for the first time on the RTL of 23:12, at ``LANE_QUEUE_DEPTH`` 16, with the outline of the
plan: a lane 56.16 um wide whose height follows from 54% utilization, and a top 300 um wide. The stages ran to
legalized global placement, timed at SS with ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Die (um)
     - WNS (ps)
     - TNS (ps)
     - Worst path
   * - lane
     - 20,867
     - 56.16 x 147.42
     - +45.7
     - 0
     - ``u_execute.ex_widening`` to ``u_execute.u_reduce.partial_q[7]``
   * - top
     - 26,458
     - 299.81 x 181.98
     - +34.4
     - 0
     - ``u_dispatch.u_queue.read_pointer[1]`` to ``u_dispatch.perm_from[0]``

From the top's report::

    u_dispatch.u_queue.read_pointer[1]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R) u_dispatch.perm_from[0]$_DFF_P_/D   34.39
    u_dispatch.g_lane[0].u_sequencer.outstanding_q[4]$_DFF_P_/QN ... u_config.g_counter[5].u_counter.value[31]$_DFF_P_/D   47.29

Both levels met the placement target, a worst setup slack after placement no worse than -59 ps (5% of the
period). The floorplan check failed only on the outline heights against the plan's rough 154 um and 188 um.

Since then the depth has gone to 24 (19,718 / 20,867 / 23,711 lane cells at depths 12 / 16 / 24), which made this
outline obsolete; see run 002.
