Runs
====

Placement runs at SS, with ideal clocks and placement parasitics. Overflow is the density overflow at the end of
global placement; no global route has been run yet, so routing overflow and DRC are not measured, and hold is not
timed before the clock tree. Area is the placed standard-cell and macro area with its utilization of the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - State
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - 001
     - lane
     - 33af0bd, depth 16, RTL of 23:12
     - placement
     - +45.7
     - 0
     - not timed
     - not kept
     - not routed
     - 5,355 (66%)
   * - 001
     - top
     - 33af0bd, depth 16, RTL of 23:12
     - placement
     - +34.4
     - 0
     - not timed
     - 0.099
     - not routed
     - 39,689 (74%)
   * - 002
     - lane
     - 33af0bd, depth 24, fixed width
     - placement
     - +40.7
     - 0
     - not timed
     - 0.099
     - not routed
     - 6,014 (66%)
   * - 003
     - lane
     - 33af0bd and derived outline, lane RTL of 23:09
     - placement
     - +21.7
     - 0
     - not timed
     - not kept
     - not routed
     - 6,011 (67%)
   * - 003
     - top
     - 33af0bd and derived outline, top RTL of 23:50
     - placement
     - +13.4
     - 0
     - not timed
     - 0.100
     - not routed
     - 43,482 (74%)
   * - 004
     - lane
     - copy of the work tree at 00:21, queue pointers wrap at 24
     - placement, equivalence
     - +38.3
     - 0
     - not timed
     - 0.099
     - not routed
     - 6,020 (67%)
   * - 004
     - top
     - copy of the work tree at 00:21
     - placement
     - -6.2
     - -9.0
     - not timed
     - 0.099
     - not routed
     - 43,609 (74%)
   * - 005
     - lane
     - placement of 23:15 on the old outline, memories moved by hand
     - routing, sign-off of timing and layout
     - +37.3
     - 0
     - +3.3 ps
     - 0 (global route)
     - 2 at sign-off (M4 spacing)
     - 5,574 (69%)
   * - 006
     - lane
     - placement of 00:20, queue pointers wrap at 24, memories moved by hand
     - routing, sign-off of timing, layout and gate simulation
     - +84.2
     - 0
     - -0.1 ps (FF)
     - 0 (global route)
     - 0
     - 6,286 (70%)
   * - 007
     - lane
     - as 006, with hold repaired on the extracted routes
     - GDS, whole sign-off
     - +67.3
     - 0
     - +7.8 ps (FF)
     - 0 (global route)
     - 0
     - 6,325 (71%)

   * - 008
     - lane
     - commit 88433ee, the committed flow with no hand fix, memories on the M4 track grid
     - GDS, whole sign-off: SIGNOFF PASS
     - +51.7
     - 0
     - +10.2 ps (FF)
     - 0 (global route)
     - 0
     - 6,271 (70%)

   * - 009
     - top
     - commit d677f32 RTL, routed lane of run 008, first pass of the top's backend
     - GDS, sign-off of timing and layout
     - +40.3
     - 0
     - +10.8 ps (FF)
     - 0 (global route)
     - 0 (router)
     - 41,463 cells (75.9%)

   * - 010
     - top
     - d677f32 RTL, lane of run 008, M7 at 5.4 um and M8/M9 at 10.8 um, bump array over the permute region
     - GDS, whole sign-off
     - +67.3
     - 0
     - +11.5 ps (FF)
     - 0 (global route)
     - 0 (router and deck)
     - 41,583 cells (76.0%)

   * - 012
     - both
     - 9f7fc6f: RTL 66ab1eb (failed accesses drained), top rebuilt from synthesis on the lane of run 008
     - GDS, ``make signoff`` with the top recorded
     - +53.4 (top)
     - 0
     - +11.0 ps (FF)
     - 0 (global route)
     - 0 (router and deck)
     - 40,613 cells
   * - 013
     - lane (scratch), then both
     - attempts at the placed cell count: scan order by clock leaf, delay cells for hold, placement without kept
       repairs
     - route (lane), GDS (both, for the first)
     - lane +37.3, top +45.5 (global route)
     - 0
     - +10.3 ps, +11.3 ps (global route, FF)
     - 0
     - not run
     - 145,498 cells in all (+20.2%)
   * - 014
     - both
     - d0afeff: scan chains taken leaf by leaf after the tree
     - GDS, ``make signoff`` with both levels recorded
     - lane +44.0, top +53.5
     - 0
     - lane +10.3, top +11.4 ps (FF)
     - 0 (global route)
     - 0 (router and deck)
     - 26,777 and 38,390 cells
   * - 018
     - both
     - release 1.0 (7054631) rebuilt in its own worktree and build folder
     - GDS and hand-off folder, no sign-off; 30 files equal to 1.0, the 3 GDS equal but for their dates
     - lane +54.2, top +28.2 (route stage)
     - 0
     - lane +9.5, top +10.8 ps (route stage, FF)
     - not read
     - 0 (router)
     - 27,296 and 40,120 cells
   * - 021
     - both
     - release 1.1 (ae1e35e), the top from the patched copy's synthesis, on a clean clone
     - ``make signoff``, SIGNOFF PASS at both levels, recorded; release runs and hand-off at bec87ac
     - lane +54.2, top +53.5 (sign-off, SS); flat +48.7
     - 0
     - lane +9.1, top +11.9 ps (sign-off, FF); flat +10.9
     - 0 (global route)
     - 0 (router and deck)
     - 27,296 and 40,988 cells
   * - 022
     - both
     - release 1.1's routed layout (run 021) timed at 1 GHz
     - timing only, no layout change
     - lane -112.3, top -118.2 (sign-off, SS); flat -127.3
     - flat -100,841
     - flat +10.9 (FF)
     - as run 021
     - as run 021
     - as run 021
   * - 023
     - both
     - release 1.1 (bec87ac) rebuilt in its own worktree and build folder; the tree with release 1.1's sources
       synthesized, each netlist equal to run 021's
     - GDS and hand-off folder, no sign-off; 30 files equal to 1.1, the 3 GDS equal but for their dates
     - lane +54.2, top +48.1 (route stage)
     - 0
     - lane +9.5, top +11.8 ps (route stage, FF)
     - not read
     - 0 (router)
     - 27,296 and 40,988 cells
   * - 024
     - both
     - e543bba, release 1.1's RTL laid out to the 1 GHz constraints: synthesis without the full adder, LVT first
     - GDS at both levels; lane sign-off timing at 1 GHz; flat timing at both grades
     - lane +24.8 (sign-off, 1 GHz); flat +19.3 at 1 GHz, +132.8 at 850 MHz
     - 0
     - lane +9.6 (sign-off, FF); flat +9.5, func and shift
     - 0 (global route)
     - top: one slew over its limit at sign-off
     - 28,769 and 39,239 cells
   * - 025
     - top
     - f96b8a9, the handshake inputs as selects and carry select event counters, from the patched copy
     - synthesis at 1 GHz and equivalence only, not laid out
     - synthesis -74.7 (ideal clocks), 25 ps short by its layout estimate
     - synthesis -5,022
     - not timed
     - not placed
     - not routed
     - 28,857 cells at synthesis
   * - 026
     - both
     - release 2.0 (7dd3317 to b0a87e2): 1 GHz constraints, handshake selects, lane pins of release 1.1
     - ``make signoff``, SIGNOFF PASS for all four configurations, recorded (``vls_lane_1ghz`` on its second run)
     - lane +47.7 / +28.3, top +125.9 / +23.1 (sign-off, 850 MHz / 1 GHz); flat +154.6 / +14.6
     - 0
     - lane +9.7, top +11.1 ps (sign-off, FF); flat +9.9
     - 0 (global route)
     - 0 (router and deck)
     - 28,577 and 39,116 cells
   * - 027
     - both
     - b215a3b on a clean clone with an empty build folder, 6 threads
     - ``make signoff`` in one call, all four configurations
     - as run 026
     - 0
     - as run 026
     - 0 (global route)
     - 0 (router and deck)
     - 28,577 and 39,116 cells, netlists equal to run 026's

   * - 029
     - both
     - release 2.0 from b215a3b in ``build/release-2.0``
     - ``make release-2.0``, ``make compare-release-2.0``: 33 of 36 files equal, 3 GDS equal apart from dates
     - as run 026
     - 0
     - as run 026
     - 0 (global route)
     - 0 (router and deck)
     - as run 026

   * - 030
     - both
     - release 2.1 (5acce5e to 4bf8694): spare-cell islands at both levels, on release 2.0's synthesis settings,
       floorplan and pins
     - GDS, sign-off of all four configurations: lane PASS at both grades, top 30 passed and ``record`` failed
       (wire length 2.4% over release 2.0's record)
     - lane +46.3 / +22.2, top +103.4 / +22.4 (sign-off, 850 MHz / 1 GHz); flat +118.9 / +16.4
     - 0
     - lane +12.5, top +12.5 ps (sign-off, FF); flat +12.7
     - 0 (global route)
     - 0 (router and deck)
     - 28,881 and 38,674 logic cells, 156 and 780 spare cells

   * - 031
     - both
     - 8f64910 on a clean clone with an empty build folder, 8 threads; release runs with the records of 270586f
     - ``make signoff`` in one call, all four configurations recorded; ``--release`` SIGNOFF PASS for all four;
       ``make handoff`` (38 files)
     - as run 030
     - 0
     - as run 030
     - 0 (global route)
     - 0 (router and deck)
     - as run 030, netlists and DEFs equal to run 030's

Records:

* ``001-first-placement.rst``: the first placement of both levels at depth 16.
* ``002-depth24-fixed-width.rst``: depth 24 on the old outline, which left the top at 1.49:1.
* ``003-derived-outline.rst``: both levels on the derived outlines.
* ``004-ci-flow.rst``: the CI flow from a clean copy, with step times and the checks seen to fail.
* ``005-lane-backend-bringup.rst``: the lane's first pass from placement to GDS, and the five faults it found.
* ``006-lane-extracted-hold.rst``: hold on the input ports after routing, repaired on extracted parasitics.
* ``007-lane-signoff.rst``: the whole sign-off of the routed lane.
* ``008-lane-signoff-pass.rst``: the lane rebuilt by the committed flow, and its passing sign-off.
* ``009-top-first-route.rst``: the top routed on the signed-off lane, its timing and layout sign-off and flat timing.
* ``010-top-grid-and-signoff.rst``: the top on a denser grid above M6, its scan, clock and flat timing, and its whole sign-off.
* ``011-review-cases.rst``: the four cases of the second review, as kernels on the RTL of d677f32 and after the fix.
* ``012-top-signoff-recorded.rst``: both levels through ``make signoff`` on the drained RTL, with the top recorded.
* ``013-placed-cells.rst``: three attempts at the placed cell count, and what is left.
* ``014-final-signoff.rst``: both levels through ``make signoff`` with the chains in leaf order, both recorded.
* ``015-worst-paths.rst``: the ten worst setup and hold paths of each level and of flat timing, against flat
  timing and the sign-off.
* ``016-handoff.rst``: the hand-off folder of both levels, the top's own abstract and its check, and the same views
  from OpenROAD's writer, on the build of 698d211.
* ``017-keep-closure.rst``: the keep sequence for legal overlaps, the top's five layouts, and both levels through
  ``make signoff`` on a clean clone, both recorded, with the worst paths.
* ``018-release-1.0-rebuild.rst``: release 1.0 rebuilt from its commit in a worktree of its own, and its hand-off
  files compared with the 1.0 manifest.
* ``019-top-views.rst``: the top's timing views on the release 1.0 build with each gate input timed alone, and the
  abstract check passing at all three corners.
* ``020-spill-register.rst``: the permute buffer's spill register under unequal credit limits, reached by the
  ``credits`` run in both simulators, with its line coverage.
* ``021-release-1.1.rst``: the masked reduction into v0 as an ECO, its size, the top's three layouts from synthesis
  and ``make signoff`` of release 1.1 on a clean clone, recorded, with its release runs and hand-off.
* ``022-release-1.1-at-1ghz.rst``: release 1.1's layout timed at 1 GHz, the failing endpoints by class, before any
  change for the grade.
* ``023-release-1.1-sources.rst``: release 1.1's change in the sources, both levels synthesized from them as in
  run 021, and release 1.1 rebuilt from its commit and compared with its manifest.
* ``024-first-1ghz-layout.rst``: both levels laid out to the 1 GHz constraints, the views within 2 ps, and the clock
  mux's slew.
* ``025-handshake-selects.rst``: the handshake inputs only select between counts worked out ahead, the event
  counters as carry select, their equivalence with the RTL before them and the top's synthesis at 1 GHz.
* ``026-release-2.0.rst``: release 2.0, both grades signed off on one layout by ``make signoff``, against run 021.
* ``027-clean-signoff.rst``: ``make signoff`` of release 2.0 in one call on a clean clone.
* ``028-spill-proof.rst``: the spill register's two departures under the lanes' delivery rule, a trace with free
  gaps and a proof with the gaps of fixed credit limits, and the delivery checks in every bench run.
* ``029-release-2.0-rebuild.rst``: release 2.0 rebuilt from its commit, its hand-off equal to the 2.0 manifest, the
  three GDS once set to their write dates.
* ``030-release-2.1.rst``: release 2.1's layout with spare cells at both levels, its attempts, its sign-off against
  run 026, the timing room and the views against release 2.0.
* ``031-release-2.1-signoff.rst``: ``make signoff`` of release 2.1 in one call on a clean clone, recorded, its
  release runs and hand-off, and releases 1.0 and 1.1 rebuilt again.
* ``032-release-2.1-rebuild.rst``: release 2.1 rebuilt from its commit, its hand-off equal to the 2.1 manifest with the
  three GDS set to their write dates, and the timing room of the nets that release 2.2's change reads.
* ``033-release-2.2.rst``: release 2.2's metal-only change of release 2.1's routed top, its proof, three layouts,
  ``make signoff`` on a clean clone, recorded, its release runs and hand-off, against run 031.
* ``034-clean-signoff.rst``: ``make signoff`` of release 2.2 in one call on a clean clone of cc2f324, recorded, its
  release runs and its hand-off against the 2.2 manifest.
