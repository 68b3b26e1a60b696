026: release 2.0, both grades signed off on one layout
======================================================

The build of release 2.0 carries run 024's synthesis and constraints, the handshake change of run 025, the lane's pins
put back from release 1.1 (7dd3317), and the clock mux's inverter held at its RTL size with slew repaired with margin
(75e2f49, f51dfa9). ``make signoff`` ran with 8 threads and ``--record`` on a clone at 7dd3317, in which release 1.1
had already been built at 07bf21b (the same commit bec87ac, in its own worktree). An earlier ``make signoff`` there,
at 2d75f30, was stopped when the lane's frozen check found 421 pins moved, and the lane was built again from its pin
stage. The clone was brought forward twice while it ran, each time by commits that only steps still to come read: to
d4b21e1 during the lane's sign-off (the floorplan check's band, read by the last step) and to b0a87e2 during the
top's stages (the 1 GHz configurations' workload, read by the top's sign-off). A second ``make signoff`` on a clean
clone with an empty build folder is run 027.

Verdicts
--------

``make signoff`` ended with ``failed: signoff-lane-whole``: its ``vls_lane_1ghz`` run failed power and drop, because
the bench's workload ran the clock at 1.176 ns against the 1 ns that the grade signs off. With the workload at 1 ns
(b0a87e2) ``vls_lane_1ghz`` ran again on the same build before the top's runs. Every other step passed:

.. code-block:: text

   SIGNOFF PASS vls_lane: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vls_lane_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vls_top: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS vls_top_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen check finds 0 changes in ports, pins, pin order and outline against release 1.1's routed DEF at both
levels. Flat timing, the shift of 4 lane and 20 top chains on the final netlists, the four-state run, the size check
and the floorplan checks pass.

Against run 021
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 021 (release 1.1)
     - Run 026, 850 MHz
     - Run 026, 1 GHz
     - Change and cause
   * - lane setup at SS (sign-off)
     - +54.2 ps
     - +47.7 ps
     - +28.3 ps
     - the 1 GHz grade is met; at 850 MHz a little less margin than before, since the lane was built to 1000 ps
       with 296 ps kept at its boundary, which fixes its slowest paths at both grades
   * - top setup at SS (sign-off)
     - +53.5 ps
     - +125.9 ps
     - +23.1 ps
     - synthesis at 1 GHz, LVT first, no full adder
   * - flat setup at SS
     - +48.7 ps
     - +154.6 ps
     - +14.6 ps
     - the whole block at 1000 ps; the worst flat path runs from an instruction queue entry through the head decode
       to the dispatcher's ``perm_from``
   * - hold at FF (sign-off), lane and top
     - +9.1 and +11.9 ps
     - +9.7 and +11.1 ps
     - same
     - hold does not depend on the period
   * - flat hold at FF, func and shift
     - +10.9, +10.9 ps
     - +9.9, +9.9 ps
     - same
     - the extra LVT and SLVT cells lie on setup paths; no scan link lost its margin
   * - static drop, lane and top
     - 0.23%, 1.30%
     - 0.23%, 1.30%
     - 0.27%, 1.53%
     - power rises with the clock; limits 1.0% and 2.0%
   * - power on the workload, lane and block
     - 21.25, 105.84 mW
     - 21.56, 107.09 mW
     - 25.29, 125.64 mW
     - dynamic power scales with the clock, leakage (0.56 mW at the top) does not; energy of the workload equal
       (1,801 and 1,797 nJ)
   * - placed cells, lane and top
     - 27,296 and 40,988
     - 28,577 and 39,116
     - same
     - lane +4.7% and top -2.5% against the plan's size, block 153,424 (+2.8%); synthesis 25,768 and 28,853
   * - threshold voltage, lane and top (SLVT, LVT)
     - 5.0%, 14.5%; 4.8%, 9.0%
     - 3.5%, 12.3%; 7.0%, 11.6%
     - same
     - LVT first in synthesis, the rest from repair's threshold swaps
   * - utilization after routing, lane and top
     - 68.9%, 75.9%
     - 71.3%, 75.8%
     - same
     - the lane's synthesis is 8.5% larger without the full adder and at 1 GHz
   * - clock insertion at SS, all 36,116 pins
     - 350.0 to 423.0 ps, spread 73.0
     - 346.4 to 417.7 ps, spread 71.3
     - same
     - the top's flops 394.3 ps on the mean, the lanes' 360.4 to 369.7 ps: 25 to 34 ps apart (32 to 40 in run 021)
   * - hold cells, lane and top
     - 1,005 and 4,074
     - 582 and 3,252
     - same
     - fewer hold cells; the levels' clocks lie closer than in run 021

Function and views
------------------

Mutants were drawn again at both levels: the lane catches 29 of 30 and 19 of 20, the top 29 of 30 and 18 of 20, with
the same survivors as release 1.1 (the lane's SEW code 3 element read and write-back gate enable; the top's scan head
bit, gather assembly and lane 2 allocation strobe, now drawn as numbers 31, 98 and 107). Coverage is 100.0% of lines
and 99.72% of branches at the lane, 99.91% and 99.50% at the top.

``make check-abstract-top`` passes at SS, TT and FF on this build: no arc of the top's views is off by more than 2 ps
or 2% from a timing run of the routed top, the largest being 0.48 ps on setup and hold and 1.09 ps on clock to
output. Release 1.1's views were up to 8.7 ps optimistic on ``result_ready`` through the full adder's carry-to-sum
arc, which synthesis no longer uses (run 024).

Release runs
------------

On the same build, with the clone at b215a3b, ``signoff run --release`` gave SIGNOFF PASS for ``vls_lane`` (30
passed), ``vls_lane_1ghz`` (30) and ``vls_top`` (31), and ``vls_top_1ghz`` (31). The first release runs of both top
configurations, started together beside another build, were killed by the kernel for want of memory after eleven
checks; each was then run alone. Every release run's frozen check finds 0 changes at its level.

Excerpts: ``runs/excerpts/026_release_2.0.txt`` and ``runs/excerpts/026_release.txt``.
