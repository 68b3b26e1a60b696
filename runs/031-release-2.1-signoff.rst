031: make signoff of release 2.1 on a clean clone, and its release runs
=======================================================================

``make THREADS=8 signoff SIGNOFF_LANE_ARGS=--record SIGNOFF_TOP_ARGS=--record`` ran in one call on a fresh clone of
8f64910 with an empty build folder (``runs/excerpts/031_signoff.txt``). The commits between run 030's flow and
8f64910 change documents, run records and the release comparison helper, none of them an input of a layout stage.
It built release 2.0 from b215a3b for the frozen start (as in run 029), proved the spill register's two checks
(``make prove-spill``), built both levels of release 2.1 from synthesis to GDS, ran the four configurations with
``--record`` and every project check, and exited 0 with no failed step:

.. code-block:: text

   SIGNOFF PASS vls_lane: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vls_lane_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vls_top: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS vls_top_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record

Flat timing at both grades in both modes, the shift of 4 lane and 20 top chains on the final netlists, the scan rule
on both levels and its failing case, the size check (154,198 logic cells, +3.3% against the plan, and 1,404 spare
cells), the four-state run and the floorplan checks of both placed levels passed. The final netlists and DEFs of both
levels are byte for byte those of run 030, so every figure of run 030 stands for this build: setup at SS lane +46.3
and +22.2 ps, top +103.4 and +22.4 ps, flat +118.9 and +16.4 ps (850 MHz, 1 GHz), hold at FF +12.5 ps at both
levels and +12.7 ps flat in both modes. The recorded figures are committed as 270586f (``runs/signoff.csv``).

Release runs
------------

On the same build, with the figures recorded by this run, each configuration ran with ``--release`` into a folder of
its own (``build/signoff-release``), the top's from the copies that ``make signoff-top`` writes
(``runs/excerpts/031_release.txt``):

.. code-block:: text

   $ signoff run signoff/vls_lane.toml --release --out build/signoff-release/vls_lane
   SIGNOFF PASS vls_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
   $ signoff run signoff/vls_lane_1ghz.toml --release --out build/signoff-release/vls_lane_1ghz
   SIGNOFF PASS vls_lane_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   $ signoff run build/backend-top/vls_top.toml --release --out build/signoff-release/vls_top
   SIGNOFF PASS vls_top: 31 passed; not applicable: antenna, rebuilt, faults
   $ signoff run build/backend-top/vls_top_1ghz.toml --release --out build/signoff-release/vls_top_1ghz
   SIGNOFF PASS vls_top_1ghz: 31 passed; not applicable: antenna, rebuilt, faults

The two lanes' runs (one after the other, beside the top's own sign-off) and the first top run ran at 8f64910 with
the recorded ``runs/signoff.csv`` in the working tree, the second top run at 270586f, which commits that file, beside
the first for part of its time; the flow and configurations are the same at both. ``make check-abstract-top
handoff`` then ran on the same build at 270586f: the abstract check passes at SS, TT and FF (largest difference
0.89 ps), and the hand-off holds 38 files with the manifest that ``doc/releases.rst`` lists under release 2.1
(``python3 scripts/compare_release.py doc/releases.rst --release 2.1 --tree`` on the clone: 38 match).

Releases 1.0 and 1.1
--------------------

``make compare-release-1.0`` and ``make compare-release-1.1`` rebuilt both releases from their commits in the build
folder of run 030: each gives 30 of its 33 files byte for byte, and its three GDS differ in SHA-256 without a copy of
that release's hand-off to tell dates apart (runs 018 and 023 compared them with one).
