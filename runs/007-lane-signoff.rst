007: the whole sign-off of the routed lane
==========================================

We ran the whole sign-off on the lane of run 006 (extracted hold repair included), with a copy of
``signoff/vls_lane.toml`` whose files point into ``build/backend-lane``. It took 29 min 35 s on eight cores and
ended::

    FAIL  mutants      1 of 2 items passed, 1705 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for vls_lane: run once with --record, and commit it
    SIGNOFF FAIL vls_lane (not signed off): 26 passed; failed: mutants, record; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults

Neither failure lies in the layout. Five mutants survive the bench in the collector, ALU, execute stage and reduction
(``mutants/mutants.csv``), and control mutants pass at 90%. No figures have been recorded for the lane yet, and this
layout rests on memories moved by hand (run 005), so we did not record it.

Every layout, timing and logic check passed, among them equiv and rtl with ``scan_en`` held at 0, drc with no
marker outside the rules that stock blocks break (30,127 such markers in 36 of the 96 windows) and lvs with the
memories as black boxes.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup slack (ps)
     - +67.3
     - +129.9
     - +164.3
   * - hold slack (ps)
     - +14.4
     - +11.5
     - +7.8
   * - mean clock arrival at the flops (ps)
     - 185.7
     - 138.9
     - 113.2
   * - port registers off that mean, worst (ps)
     - 19.8
     - 14.0
     - 11.3

Clock skew is 35.1 ps and clock-pin slew 32.2 ps at TT. The lane has 29,052 placed cells (23,815 from synthesis) on
a 58.32 x 157.68 um die, with 4,920 um2 of standard cells and 1,404 um2 of memories (70.5% of the core), 192 mm of
signal wire on M2 to M6 and no router violation. The workload draws 21.29 mW at TT, 14.55 mW of it in the memories,
with 0.23% of static drop.

Not checked here: the abstract's Liberty against the layout (sign-off leaves it to the top), hold inside the lane
under the top's flat timing, and the scan chains beyond the four-chain shift of ``scripts/scan_shift.py``, which
passed on the stitched and the routed netlist.
