027: make signoff of release 2.0 on a clean clone
=================================================

``make signoff`` ran with 6 threads, without ``--record``, on a fresh clone of b215a3b with an empty build folder: it
built release 1.1 from its commit, both levels from synthesis to GDS once, and ran the four configurations and every
project check on them, in one call. The commits after b0a87e2, the configuration of run 026's top sign-off, change
documents and run records only.

.. code-block:: text

   SIGNOFF PASS vls_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vls_lane_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vls_top: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS vls_top_1ghz: 31 passed; not applicable: antenna, rebuilt, faults

Every step of ``make signoff`` passed, and it printed no failed step: flat timing at both grades in both modes, the
shift of the final netlists, the four-state run, ``make check-size`` (placed cells 153,424, +2.8% against the plan)
and the floorplan checks.

The final netlists of both levels are byte for byte those of run 026, built there with 8 threads, and every figure
read here equals run 026's: setup at SS lane +47.7 and +28.3 ps, top +125.9 ps at 850 MHz, hold at FF +9.7 and
+11.1 ps, flat +154.6 and +14.6 ps setup and +9.9 ps hold in both modes, the shift of 4 lane and 20 top chains.
While the release runs of run 026 used the machine, this run's first top sign-off was held stopped for 13 minutes
and then let go on, which changes no result.

Excerpts: ``runs/excerpts/027_clean_signoff.txt``.
