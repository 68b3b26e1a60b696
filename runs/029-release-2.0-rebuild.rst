029: release 2.0 rebuilt from its commit
========================================

``make release-2.0`` checks out b215a3b, the commit that the 2.0 manifest names, as the detached worktree
``build/release-2.0`` and runs its own ``release-handoff`` there with a build folder of its own, as ``make
release-1.1`` does for its release. It ran on commit fb31dac's ``flow/release.mk`` in the build folder of run 030,
with 6 threads, and built release 1.1 for nothing: b215a3b's hand-off does not wait for release 1.1.

``make compare-release-2.0`` then set each of the 36 files of the hand-off against the listing in
``doc/releases.rst``. Without a reference copy, 33 matched byte for byte and the three GDS differed in their
SHA-256 alone, as in runs 018 and 023: a GDS carries the date it was written in its library header and in each
structure header. No copy of release 2.0's hand-off folder was kept, so the reference was made from the rebuilt
files: ``scripts/gds_dates.py`` sets every date of a rebuilt GDS to each second of a window in turn and reports the
second whose file has the manifest's SHA-256.

The windows were searched with a first draft of the same loop, which found 22:01:45 for the lane's GDS, 22:29:23
for the top's and 23:33:18 for the top's GDS with the lane by reference. The committed script then wrote each file
at its second:

.. code-block:: text

   $ python3 scripts/gds_dates.py build/release-2.0/build/backend-lane/final.gds --sha256 2cd6899a... \
         --start 2026-12-20T22:01:45 --end 2026-12-20T22:01:45 --out REF/vls_lane/vls_lane.gds
   gds dates: ... equals the manifest's file when written at 2026-12-20T22:01:45 (227 dated headers, 1 seconds tried)
   gds dates: .../backend-top/final.gds ... at 2026-12-20T22:29:23 (279 dated headers, 1 seconds tried)
   gds dates: .../backend-top/final_lane_ref.gds ... at 2026-12-20T23:33:18 (267 dated headers, 1 seconds tried)

A first search of the hours from 18:00 to 23:00 was stopped unfinished, and the lane reference GDS was not in
22:15 to 23:20; the windows that found them follow the commit times of run 026 (the layout at 7dd3317 from 22:00, the
hand-off at b215a3b from 23:16). The script also reports a window that holds no such second (22:01:00 to 22:01:30,
exit 1). Each file written with its second (``--out``) has the manifest's SHA-256, so it is release 2.0's file,
and with the three as ``RELEASE_2_0_REFERENCE`` the comparison passes (``runs/excerpts/029_compare_release_2.0.txt``):

.. code-block:: text

   MATCH APART FROM DATES vls_lane/vls_lane.gds (build/backend-lane/final.gds): BGNLIB time stamps, BGNSTR time stamps
   MATCH APART FROM DATES vls_top/vls_top.gds (build/backend-top/final.gds): BGNLIB time stamps, BGNSTR time stamps
   MATCH APART FROM DATES vls_top/vls_top_lane_ref.gds (build/backend-top/final_lane_ref.gds): BGNLIB time stamps, BGNSTR time stamps
   COMPARE PASS: 33 match, 3 match apart from dates, 0 differ, 0 missing

The routed DEFs of this build, ``build/release-2.0/build/backend-lane/final.def`` and
``build/release-2.0/build/backend-top/final.def``, are the ``[frozen]`` start of release 2.1 at both levels, and
``make signoff`` now builds release 2.0 first in place of release 1.1.
