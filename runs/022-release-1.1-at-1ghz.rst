022: release 1.1's layout timed at 1 GHz
========================================

Before any change for the 1 GHz grade, we timed the routed layout of run 021 (release 1.1) at 1000 ps with the 1 GHz
constraints (``constraints/vls_*_1ghz.func.sdc``): the sign-off command's timing group with ``vls_lane_1ghz`` and
``vls_top_1ghz``, flat timing of both levels (``GRADE=1ghz`` in ``scripts/flat_timing.tcl``) and the worst-path
tables of ``scripts/worst_paths.tcl`` for the lane (400 paths), the top on the lanes' views (1,000) and the flat
netlist (1,500). The layout, its parasitics and its views are those of run 021, unchanged.

==================================== ========== =========== ===================================================
Timing at 1 GHz                      Setup SS   Failing     Worst path
==================================== ========== =========== ===================================================
lane, sign-off                       -112.3 ps  200 listed  ``ex_kind`` to ``u_reduce.partial_q``
top on the lanes' views, sign-off    -118.2 ps  876         ``u_reduce.pair_high`` to ``u_reduce.total``
flat, own check                      -127.3 ps  1,819       ``u_reduce.pair_high`` to ``u_reduce.total``
==================================== ========== =========== ===================================================

Flat hold at FF is +10.9 ps, as at 850 MHz, since no hold check depends on the period. The top's sign-off also fails
``min_period`` of the lane view by 120 ps, which is the lane's own worst path.

The failing endpoints by class, their depth and causes are in the plan's section "Speed grades", which was written
from these tables. In short: the dispatcher's queue head (about 700 endpoints, to -124 ps, 30 to 34 cells), the top's
reduction tree (-127 ps), the lane's reduction, multiply and execute paths (-119 to -98 ps), the lane queue into
the memories' address (-91 ps), the dispatcher's counters (-117 ps) and the handshake inputs (to -40 ps, on
``load_valid``). Cells take 98 to 99% of each data path inside a level. The top's flops are clocked 32 to 40 ps after
the lanes' at SS.

Excerpts: ``runs/excerpts/022_release_1.1_at_1ghz.txt``. Nothing of this run was routed or changed; it measures only.
