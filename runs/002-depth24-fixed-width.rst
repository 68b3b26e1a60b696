002: depth 24 on the fixed lane width
=====================================

We synthesized and placed the lane at depth 24 with the settings of run 001 unchanged: a fixed width of 56.16 um and
the height taken from 54% utilization.

.. code-block:: text

    floorplan: die 56.160 x 166.050 um, 609 rows, standard cells 3890.8 um2, macros 1404.5 um2
    worst slack max 40.69

Timing was fine (+40.7 ps, worst path ``u_execute.ex_kind[3]`` to ``u_execute.u_reduce.partial_q[4]``). The outline
was not. The 14% larger lane only grew taller, so a top built from it would be 299.8 um wide (four lanes, three
channels of 9.94 um and 45.36 um of permute columns) and 166.05 + 34.56 = 200.6 um tall, 1.49:1 against the 1.6:1
that the plan asks for.

Fix: the lane's width and height are now derived together in ``flow/settings/outline.tcl``, from the lane's cell area
at depth 24, the utilization and the top's aspect ratio, and the top's width follows from the lane's. The floorplan
check holds the real targets instead of the plan's rough figures. See run 003.

.. list-table::
   :header-rows: 1

   * - Outline
     - Lane (um)
     - Top (um)
     - Top aspect
   * - fixed width (this run)
     - 56.16 x 166.05
     - 299.8 x 200.6 (not placed)
     - 1.49
   * - derived (run 003)
     - 58.32 x 157.68
     - 308.45 x 192.24
     - 1.604
