014: both levels signed off, chains in leaf order
==================================================

``make signoff SIGNOFF_LANE_ARGS=--record SIGNOFF_TOP_ARGS=--record`` at commit d0afeff (RTL of 66ab1eb, the flow
with ``flow/scan_reorder.tcl``), which rebuilt the lane from its tree stage and the top from its floorplan. The whole
chain took 67 minutes on 8 threads a step. The top's final shift check ran after it, by the target that now stands
in ``make signoff`` (``check-scan-final-top``). Excerpts: ``runs/excerpts/014_vls_lane_signoff.txt``,
``014_vls_top_signoff.txt`` and ``014_flat_timing_and_size.txt``.

Verdicts
--------

``SIGNOFF PASS vls_lane: 27 passed`` and ``SIGNOFF PASS vls_top: 29 passed``; ``record`` wrote both levels' figures
to ``runs/signoff.csv`` and was not judged in this run. Of the project's own checks, the shift of the final netlists
(4 lane and 20 top chains), flat timing in both modes, the four-state run and the floorplan checks pass;
``scripts/check_size.py`` fails on the placed cell count, which stays in ``signoff/pending`` (run 013).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - setup slack at SS (sign-off)
     - +44.0 ps
     - +53.5 ps
   * - hold slack at FF (sign-off)
     - +10.3 ps
     - +11.4 ps
   * - clock skew, port skew, clock-pin slew
     - 24.4 ps, 15.3 ps, 30.0 ps
     - 24.8 ps, 13.7 ps, 33.5 ps
   * - power on the workload
     - 21.16 mW (14.55 mW memories)
     - 105.16 mW with the four lanes
   * - static drop
     - 0.23%
     - 1.30% (9.1 mV)
   * - lines, branches
     - 100.0%, 99.72%
     - 99.66%, 99.15%
   * - mutants caught (all, control)
     - 29 of 30, 19 of 20
     - 29 of 30, 18 of 20
   * - placed cells
     - 26,777
     - 38,390
   * - cell area, wire length
     - 4,737.6 um2, 216,728 um
     - 5,942.2 um2, 478,518 um

Flat timing across both levels (``make flat-timing-top``): functional setup +46.2 ps at SS and hold +10.3 ps at FF,
shift hold +10.3 ps at FF. Clock insertion at SS is 345.3 to 383.1 ps over all 35,947 clock pins (37.7 ps spread),
against 275.1 to 405.1 ps (129.9 ps) in run 009.

Against run 012, the lane lost 7.6 ps of setup slack (+51.7 ps in run 008) and gained 12% of wire, mostly the scan
wires that now run leaf by leaf, while its cell area fell by 2.7%. The top's own mutant survivor of run 012 is
gone: the bench now checks a failed store's zero data.
