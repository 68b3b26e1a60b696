018: release 1.0 rebuilt from its commit
========================================

The next release is built as an ECO on the routed top of release 1.0, so 1.0 must stay buildable from its own
commit. ``make release-1.0`` (67772f6) checks out 7054631 as a detached worktree at ``build/release-1.0`` and runs
that commit's own Makefile there, in a build folder of its own, up to the hand-off folder. It waits for the shift
check of both final netlists and for the integration SDC check, as the 1.0 ``make handoff`` does, and for no sign-off
report. The sign-off command was not run.

Run
---

``make THREADS=8 release-1.0 compare-release-1.0`` from an empty build folder, one step at a time with 8 threads a
step, took 542 s from start to the comparison. The times below are read from the files that each step wrote.

.. list-table::
   :header-rows: 1

   * - Level
     - Steps
     - Wall time
   * - lane
     - kit copy, synthesis to placement
     - 22 s
   * -
     - scan, clock tree, route
     - 33 s
   * -
     - views and SPEF at three corners, GDS, netlist with supply pins
     - 44 s
   * - top
     - synthesis to placement
     - 22 s
   * -
     - scan, clock tree, global and detailed route
     - 3 min 27 s
   * -
     - views and SPEF at three corners, both GDS, netlist with supply pins
     - 2 min 37 s
   * - both
     - shift checks (4 and 20 chains passed), integration SDC (both modes equal), hand-off folder
     - 56 s

The lane took 1 min 39 s and the top 6 min 26 s. A second ``make THREADS=8 release-1.0`` did nothing in 3.9 s, and
the hand-off manifest and ``11_route.odb`` kept their times. The rebuilt manifest names 7054631 with no local
change, and says that the build holds no sign-off report and that the abstract check was not run. The build ran with
``flow/release.mk`` as committed but for two later edits that change none of its commands (the text of an error,
and ``.NOTPARALLEL`` in the file read with the 1.0 Makefile). The second call and the comparisons below ran with
the committed files.

For the ECO, the routed top is ``build/release-1.0/build/backend-top/11_route.odb`` and the routed lane with its
views is in ``build/release-1.0/build/backend-lane``. The route stages' reports on the rebuild give lane setup
+54.2 ps at SS and hold +9.5 ps at FF, top setup +28.2 ps and hold +10.8 ps, with no routing violation. On the
rebuilt netlists ``scripts/check_size.py`` counts 27,296 and 40,120 placed cells, the figures of run 017.

Comparison
----------

``scripts/compare_release.py`` reads the listing under "Release 1.0" in ``doc/releases.rst`` and looks for each
file's source in the worktree. The four scan chain files are made from their source, not copied, so they are read
from the rebuilt hand-off folder. A file whose SHA-256 differs is compared with a copy of the 1.0 hand-off folder, with
the write dates blanked, and that copy must itself hash to the listing.

The first comparison, in the command above, had no such copy and found 30 files equal and the three GDS files
different. ``make THREADS=8 compare-release-1.0 RELEASE_1_0_REFERENCE=/var/cache/alderney/rel/handoff`` then used
the hand-off folder that ``make handoff`` wrote for release 1.0, whose manifest hashes to the value recorded in
``doc/releases.rst``. It took 35 s and gives ``COMPARE PASS: 30 match, 3 match apart from dates, 0 differ, 0
missing`` (``runs/excerpts/018_release_compare.txt``, a generated excerpt: lines picked by sed and grep from
``build/release-1.0/compare.txt`` and from the log of the first comparison).

.. list-table::
   :header-rows: 1

   * - Files
     - Count
     - Result
   * - SDC: the six of the commit and the two views SDC that the build writes
     - 8
     - MATCH
   * - netlists with and without supply pins, both levels
     - 4
     - MATCH
   * - SPEF at SS, TT and FF, both levels
     - 6
     - MATCH
   * - Liberty at SS, TT and FF and the LEF, both levels
     - 8
     - MATCH
   * - scan chain and scan order files, both levels
     - 4
     - MATCH
   * - GDS of the lane, of the top and of the top with the lane by reference
     - 3
     - MATCH APART FROM DATES: BGNLIB and BGNSTR time stamps

The GDS writer stamps the time of writing into the library header and into every structure (1.0's lane GDS
10:32:42, the rebuild's 14:50:35). Every other record is equal: 5,157,023 records in 223 structures for the lane,
14,698,696 in 284 for the top and 9,673,009 in 266 for the top with the lane by reference. The SPEF files carry an
empty ``*DATE`` and the Liberty files no date, so they match exactly, and no other field differed.

``make test-compare-release-1.0`` passes. The script passes three 1.0 constraint files as checked out and fails on
each bad input:

.. code-block:: text

   DIFFER constraints/vls_lane.shift.sdc (constraints/vls_lane.shift.sdc): line 3: 1.0 'create_clock -name scan_clk -period 10000 [get_ports clk]' | rebuilt 'create_clock -name sca7_clk -period 10000 [get_ports clk]'
   MISSING constraints/vls_top.func.sdc (constraints/vls_top.func.sdc)
   compare: cannot read the manifest of release 1.0 in build/release-checks/short_hash.rst: line 33 is not 'bytes SHA-256 file source': ...
   DIFFER cases/moved.gds (build/moved.gds): record 10 at byte 118 in structure SQUARE: 1.0 XY 0000000000000000000001e0..., rebuilt XY 0000000000000000000001e1...

The same test gives MATCH APART FROM DATES for a small GDS and a SPEF that differ in their dates alone.

Not run
-------

No sign-off command, release run or abstract check ran on the rebuild. The copy of the 1.0 hand-off folder that the
comparison needs to set dates aside is a cache folder of this machine, not a file of the project; without it the
three GDS files are reported as DIFFER.
