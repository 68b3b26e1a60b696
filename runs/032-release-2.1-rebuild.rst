032: release 2.1 rebuilt from its commit, and the timing room of release 2.2's change
=====================================================================================

``make release-2.1`` checks out 8f64910, the commit whose clean clone run 031 signed off, as the detached worktree
``build/release-2.1`` and runs its own ``release-handoff`` there with a build folder of its own, as the earlier
release targets do. The 2.1 manifest names 270586f, where the hand-off was written; the commits between the two
change documents, run records and pictures only. With 8 threads the build took 17 minutes, both levels from
synthesis to the hand-off, on commit 43b74bb's ``flow/release.mk``.

``make compare-release-2.1`` then set each of the 38 files of the hand-off against the 2.1 listing in
``doc/releases.rst``. Without a reference copy 35 matched byte for byte and the three GDS differed in their SHA-256
alone. ``scripts/gds_dates.py`` found the second at which each rebuilt GDS has the manifest's checksum, in the window
of run 031's clean-clone build (the commits from 06:09 to 07:57):

.. code-block:: text

   gds dates: build/release-2.1/build/backend-lane/final.gds equals the manifest's file when written at
              2026-12-21T06:20:35 (244 dated headers, 636 seconds tried)
   gds dates: build/release-2.1/build/backend-top/final.gds ... at 2026-12-21T06:47:19 (285 dated headers,
              2240 seconds tried)
   gds dates: build/release-2.1/build/backend-top/final_lane_ref.gds: no second from 06:10:00 to 08:00:00
              (6601 tried); then at 2026-12-21T08:10:40 (266 dated headers, 641 seconds tried)

The GDS with the lane by reference is written by the hand-off after the sign-off runs, which explains the later
second. Written at their seconds (``--out``), the three files are release 2.1's, and with them as
``RELEASE_2_1_REFERENCE`` the comparison passes (``runs/excerpts/032_compare_release_2.1.txt``):

.. code-block:: text

   MATCH APART FROM DATES vls_lane/vls_lane.gds (build/backend-lane/final.gds): BGNLIB time stamps, BGNSTR time stamps
   MATCH APART FROM DATES vls_top/vls_top.gds (build/backend-top/final.gds): BGNLIB time stamps, BGNSTR time stamps
   MATCH APART FROM DATES vls_top/vls_top_lane_ref.gds (build/backend-top/final_lane_ref.gds): BGNLIB time stamps, BGNSTR time stamps
   COMPARE PASS: 35 match, 3 match apart from dates, 0 differ, 0 missing

The routed DEFs of this build are the ``[frozen]`` start of release 2.2 at both levels, and its routed top
(``build/release-2.1/build/backend-top/11_route.odb``) is the start of 2.2's change. The lane built from this
checkout's sources (``make finish-lane``, commit bd738ec's lane sources are 8f64910's) is 2.1's byte for byte:
``cmp`` finds its ``10_route.odb``, ``final.def``, ``final.v``, ``final_SS.spef``, chain file, LEF and SS and FF views
equal to the release build's.

Timing room of the change
-------------------------

Before the change was specified, ``make timing-room-change`` read the nets that it reads or cuts on this build's
finished top and lane, flat, at SS, for both grades (``runs/excerpts/032_timing_room_change.txt``). Each figure is the
worst setup slack through the net's driver, from pin slacks; a first script that searched paths through each net
with ``-through`` had not finished one grade after 30 minutes, while the pin slacks took under 3 minutes:

=========== ======================== ============ ============== =========================
Net         What it is               Slack, 1 GHz Slack, 850 MHz Arrival at the driver
=========== ======================== ============ ============== =========================
``_14693_`` no stall                 +100.3 ps    +276.3 ps      903.8 ps
``_24018_`` not a write of STATUS    +352.9 ps    +528.9 ps      853.0 ps
``_13960_`` write data bit 2         +95.8 ps     +271.8 ps      739.3 ps
``_14574_`` address not STATUS       +276.4 ps    +452.4 ps      795.8 ps
``_23078_`` address not ID           +327.6 ps    +503.6 ps      792.8 ps
``_14583_`` not a configuration read +124.9 ps    +300.9 ps      899.3 ps
``_23062_`` read term of bit 2       +270.9 ps    +446.9 ps      893.5 ps
``_23163_`` read term of bit 16      +116.3 ps    +292.3 ps      1,099.1 ps
=========== ======================== ============ ============== =========================

Every net has 95 ps or more at 1 GHz, against 25 to 50 ps for a spare gate with its wire (``doc/plan.rst``, "Timing
room"). The stall arrives last, so the register's gates take island 047 beside its driver and the stall passes one
spare gate before the flop; ``STALLED`` is set in the stall's own cycle, and no second flop is needed
(``doc/plan.rst``, "Release 2.2").
