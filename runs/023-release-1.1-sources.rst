023: release 1.1's sources in the tree, and release 1.1 rebuilt from its commit
===============================================================================

Run 021 built release 1.1's top from a copy of the sources with ``eco/v0-reduction.patch`` applied, while ``rtl/``,
``model/`` and ``tests/`` stayed at release 1.0. In this run the patch went into the tree and the copy was retired.
We then checked that the tree synthesizes both levels as release 1.1 did, and rebuilt release 1.1 from its own
commit with ``make release-1.1``. Every step ran with 6 threads, where run 021 used 8.

Sources
-------

The patch applied to the tree as it stood, and ``python3 model/gen.py`` wrote the cases of the reduce run again.
``rtl/``, ``model/``, ``tests/`` and ``designs/`` are now file for file those of run 021's patched copy
(``build/eco/src``). The top reads its RTL from ``designs/vls_top.json`` in synthesis and in the sign-off. The size
script of run 021 (``scripts/eco_size.py``) was retired with the copy, because its stimulus steers the queue
towards a masked reduction into v0 and so measures only this change.

Synthesis against run 021
-------------------------

The tree's netlists were compared with run 021's build using ``cmp``. To avoid running the lane's backend again,
the two syntheses of the top took run 021's lane views.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Lane view
     - Against run 021
   * - ``build/flow-lane/1_synth.v``
     - none
     - equal
   * - ``build/flow-top/1_synth.v``
     - placed lane, SS (``build/flow-lane/abstract``)
     - equal
   * - ``build/backend-top/1_synth.v``
     - routed lane, SS (``build/backend-lane/abstract``)
     - equal

The netlists hold no source paths. The cell, estimate, path and threshold reports are also equal. What differs is the
run record of each synthesis, which names ``rtl/*.sv`` for the top where run 021 named ``build/eco/src/rtl/*.sv``
(every RTL file with the same SHA-256) and gives other run times, and the results report, which holds the CPU time
and peak memory.

Checks on the tree
------------------

``make model-check test-model-overlaps`` passes, and the generator now also refuses v0 as both the mask and vs2 of a
reduction into v0. ``make bench`` passes all 12 runs in the four-state simulator in 24 s, and
``make bench-verilator`` passes all 12 in Verilator in 31 s including the build. The reduce run has 23 kernels, 12
of them ``v0_*``:

.. code-block:: text

   bench: workload FIGURE sustained_pct 92.5 BENCH PASS
   bench: reduce BENCH tests/cases/reduce: 203 packets, 1083 load beats, 60 results, 480 store beats, 23 kernels, 0 resets BENCH PASS
   bench-verilator: reduce BENCH tests/cases/reduce: 203 packets, 1083 load beats, 60 results, 480 store beats, 23 kernels, 0 resets BENCH PASS
   four-state: reset run passes with no unknown control output

``make THREADS=6 ci`` passes in 703 s, with the sign-off's design, bench, coverage and mutant checks now reading
``designs/vls_top.json``. The surviving mutants at the top are those of run 021 (31, 99 and 105).

Release 1.1 from its commit
---------------------------

``make release-1.1`` checks out bec87ac, the commit that the 1.1 manifest names. Its sources and layout flow are
those of ae1e35e, on which run 021 signed off. Its own Makefile patches a copy of the sources and builds the top
from it. ``make THREADS=6 release-1.1`` took 625 s from an empty build folder, and a second call did nothing. The
route stages give the lane +54.2 ps of setup at SS and +9.5 ps of hold at FF, and the top +48.1 ps and +11.8 ps,
with empty DRC reports of the router. ``scripts/check_size.py`` counts 27,296 and 40,988 placed cells, the figures
of run 021.

``make compare-release-1.1 RELEASE_1_1_REFERENCE=/var/cache/alderney/rel11/build/handoff`` used run 021's hand-off
folder, whose manifest hashes to the value in ``doc/releases.rst`` (``runs/excerpts/023_release_compare.txt``):

.. code-block:: text

   COMPARE PASS: 30 match, 3 match apart from dates, 0 differ, 0 missing

.. list-table::
   :header-rows: 1

   * - Files
     - Count
     - Verdict
   * - SDC, netlists with and without supply pins, SPEF, Liberty, LEF and scan files, both levels
     - 30
     - MATCH
   * - GDS of the lane, of the top and of the top with the lane by reference
     - 3
     - MATCH APART FROM DATES: BGNLIB and BGNSTR time stamps

Release 1.0 still builds through the same recipe. ``make THREADS=6 compare-release-1.0`` with release 1.0's hand-off
folder took 560 s from an empty folder and gave the verdict of run 018 (30 match, 3 match apart from dates).
``make test-compare-release-1.0`` and ``make test-compare-release-1.1`` pass.

Not run
-------

- No layout or sign-off ran on the tree itself. Its top synthesizes exactly as release 1.1's, and the layout from
  that netlist is the one that ``make release-1.1`` rebuilt from the patched copy.
- The copy of the 1.1 hand-off folder that sets dates aside is a cache folder of this machine, not a file of the
  project. Without it the three GDS files are reported as DIFFER.
