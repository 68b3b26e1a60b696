034: make signoff of release 2.2 in one call on a clean clone
=============================================================

``make THREADS=8 signoff SIGNOFF_LANE_ARGS=--record SIGNOFF_TOP_ARGS=--record`` ran once, on a fresh clone of
cc2f324 with an empty build folder and the locked limits reachable from the clone (``lock``: 3 of 3 items passed in
each configuration). The one commit after 7076b44, the last of run 033, changes only the interface and plan
documents. The call rebuilt release 2.1 from its commit, proved the spill register's checks, built the
lane from synthesis to GDS and the top as release 2.2's change on the copy of 2.1's routed top, ran the four
configurations with ``--record`` and every other step of ``make signoff``, and exited 0 after 1 h 15 min (wall
clock by ``/usr/bin/time``; peak resident 9.9 GB). It printed no failed step.

.. code-block:: text

   SIGNOFF PASS vls_lane: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vls_lane_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vls_top: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS vls_top_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record

``record`` is not applicable since the command writes the figures to ``runs/signoff.csv`` and compares none; the
clone's file after the run was byte for byte the committed one (recorded by run 033 at d6d33de), so no commit of
figures follows this run.

Every project step passed: the shift of 4 lane and 20 top chains through the final netlists, the change's proof in
its two steps and its failing case, flat timing at both grades in both modes, the scan rule and its failing case, the
size check, the spare checks on the changed top and their failing cases, the four-state run, the floorplan checks of
both placed levels, the top's abstract check, the views against release 2.1 and the lane against the 2.1 manifest
(``runs/excerpts/034_signoff.txt``).

Figures
-------

Each is the sign-off's or the project check's of this run, and each equals run 033's.

====================================== ======================================
Figure                                 Run 034
====================================== ======================================
Setup at SS, lane, 850 MHz and 1 GHz   +46.3, +22.2 ps
Setup at SS, top, 850 MHz and 1 GHz    +104.8, +23.7 ps
Setup at SS, flat, 850 MHz and 1 GHz   +118.1, +16.4 ps
Hold at FF, lane and top               +12.5, +12.5 ps
Hold at FF, flat, functional and shift +12.7, +12.7 ps
Power, lane and block, 850 MHz         21.61, 107.28 mW
Power, lane and block, 1 GHz           25.36, 125.86 mW
Logic cells, 4 lanes and the top       154,207 (4 x 28,881 + 38,683, +3.3% against the plan)
Spare cells used, left at the top      9, 771
Top's routed wire length               517,234 um
Views against the routed top           every arc within 0.90 ps
Views against release 2.1              largest +6.92 ps (``result_valid`` fall, SS clock-to-output)
Lane against the 2.1 manifest          15 files equal, the GDS apart from its dates
====================================== ======================================

Release runs
------------

On the same build, each configuration then ran with ``--release`` into a folder of its own
(``build/signoff-release/NAME``), the lanes' two in turn beside the top's two (``runs/excerpts/034_release.txt``):

.. code-block:: text

   $ signoff run signoff/vls_lane.toml --release --out build/signoff-release/vls_lane
   SIGNOFF PASS vls_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
   $ signoff run signoff/vls_lane_1ghz.toml --release --out build/signoff-release/vls_lane_1ghz
   SIGNOFF PASS vls_lane_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   $ signoff run build/backend-top/vls_top.toml --release --out build/signoff-release/vls_top
   SIGNOFF PASS vls_top: 31 passed; not applicable: antenna, rebuilt, faults
   $ signoff run build/backend-top/vls_top_1ghz.toml --release --out build/signoff-release/vls_top_1ghz
   SIGNOFF PASS vls_top_1ghz: 31 passed; not applicable: antenna, rebuilt, faults

Hand-off against the 2.2 manifest
---------------------------------

``scripts/compare_release.py doc/releases.rst --release 2.2 --tree .`` in the clone compared the build's hand-off with
release 2.2's manifest (``runs/excerpts/034_handoff.txt``): 35 of its 38 files are equal, every SDC, LEF, netlist,
SPEF, Liberty view, scan and spare list at both levels. The three GDS differ in their checksums; no copy of 2.2's
GDS was at hand to diff against, and the dates were not searched for, so this run does not show them equal apart
from their dates. The lane's GDS is 2.1's apart from its dates (``make check-lane-2.1`` above).

CI
--

``.ci/run`` ran on another clean clone of cc2f324 with an empty home folder, beside this run's first ten minutes, and
passed (``CI_RC=0``). It does not run the change stage (README, "Open").
