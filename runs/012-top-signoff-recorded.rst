012: both levels through make signoff, with the top recorded
==============================================================

``make signoff SIGNOFF_TOP_ARGS=--record`` at commit 9f7fc6f (RTL of 66ab1eb, which drains failed accesses; flow of
bc317b7), from the lane of run 008, which the committed flow left unchanged, and a top rebuilt from synthesis by
``make finish-top`` (7 min 19 s on 8 threads). The whole chain took 61 minutes.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run`` vls_lane
     - SIGNOFF PASS, 28 checks, figures within the recorded row of run 008
   * - ``signoff run`` vls_top
     - 29 checks pass; ``record`` failed only on the pending row ``vls_top:record``, under which nothing failed any
       more (``fail pending/*: nothing fails under the pending row vls_top:record: remove the row``)
   * - top setup and hold
     - +53.4 ps at SS, +11.0 ps at FF (shift mode), +11.0 ps func at FF
   * - clock
     - skew 29.0 ps, port skew 11.9 ps, clock-pin slew 32.6 ps
   * - coverage and mutants at the top
     - 99.66% of lines, 99.15% of branches; 28 of 30 and 18 of 20 mutants
   * - drop at the top, lanes at their own 21.11 mW
     - 1.30% (9.1 mV)
   * - flat timing across both levels
     - func setup +40.3 ps at SS, func hold +8.7 ps at FF, shift hold +7.9 ps at FF
   * - scan shift of the final netlists
     - lane 4 of 4 chains, top 20 of 20 chains
   * - ``scripts/check_size.py``
     - 154,889 placed cells (4 x 28,569 + 40,613), +28.0% against about 121,000: FAIL, listed
   * - four-state run, floorplan checks
     - pass

The run wrote the top's 13 figures to ``runs/signoff.csv`` and 607e171 removed the pending row, so the next whole
run of this layout passes ``record`` too.

Mutants
-------

One survivor of the top's draw is new: ``head_discard`` stuck at 0 as the select of the store pin's data. The bench
did not check a failed store's zero data; 8dc515c answers it (``doc/verification.rst``). The other three remain from
earlier draws: bit 2 of the scan head register, the ``vrgather.vv`` assembly load and lane 2's allocation strobe.
