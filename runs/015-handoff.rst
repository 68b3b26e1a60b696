015: hand-off of both levels and the top's own abstract
========================================================

The build of commit 698d211 (both levels routed to GDS, with the lane's views and the parasitics of both levels at
SS, TT and FF) was copied into a build folder of its own, and the new targets were run on it with 4 threads a step.
Nothing of the levels was rebuilt. ``make handoff`` took 1 minute 39 seconds from the finished levels, of which about
17 seconds went to the top's three views, 40 seconds to the check of the integration SDC and 11 seconds to the shift
checks of both final netlists.

The top's abstract
------------------

The LEF is 308.448 x 192.24 um with 822 signal pins (M4 on the east edge, M5 on the south edge). M1 to M7 are closed
over the whole die. The layout tool's abstract closed M8 and M9 too and gave VDD and VSS on M9 only, as the DEF's
pins have them, so ``flow/top_abstract.tcl`` takes those obstructions out and writes the straps of both layers as the
supply pins: 18 on M8 and 28 on M9 for VDD, 18 and 29 for VSS. Each Liberty view is written in a session of its own
corner, from the func SDC without driving cells and with the scan enable free, on the parasitics of that corner.

The views keep the SDC's derates in their setup and hold arcs and leave them out of the clock-to-output arcs, and
they leave out port delays, external loads and uncertainty. The timing run of ``scripts/abstract_timing.tcl`` is set
up to the same terms. On the few ports tried first, a run with derates everywhere put the clock-to-output arcs about
30 ps away from the view, and one with no derates put the setup arcs about 23 ps away. With the terms above both fall
within 2 ps.

Check of the abstract
---------------------

``make check-abstract-top`` took 5 minutes 25 to 35 seconds in two runs, nearly all of it the three timing runs,
and gives:

.. code-block:: text

   PASS pins: 822 signal pins in the DEF, 822 in the LEF; missing 0, extra 0, other layer, place or direction 0
   PASS obstructions: M1, M2, M3, M4, M5, M6, M7 closed over the whole outline
   PASS timing SS setup: 862 arcs, 0 off by more than 2 ps or 2%; largest difference -1.58 ps (instr_valid rise: view 26.11 ps, run 27.69 ps)
   FAIL timing SS hold: 862 arcs, 5 off by more than 2 ps or 2%; largest difference +6.83 ps (store_ready rise: view 232.96 ps, run 226.13 ps)
   CHECK ABSTRACT FAIL

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, largest difference
     - Hold, arcs off and largest difference
     - Clock to output late, early
   * - SS
     - -1.58 ps
     - 5 of 862, +6.83 ps
     - +1.06 ps, +0.57 ps
   * - TT
     - -1.23 ps
     - 2 of 862, +4.81 ps
     - +0.68 ps, +0.40 ps
   * - FF
     - -1.08 ps
     - 1 of 862, +3.74 ps
     - +0.62 ps, +0.41 ps

Every corner has 3,232 arcs in the view and the same 3,232 in the timing run, and the LEF part passes. The arcs that
miss are the hold arcs of the handshake inputs (``store_ready``, ``load_valid``, ``instr_valid``, ``result_ready``),
where the view asks 3.7 to 6.8 ps more hold than the timing run. On ``store_ready`` to ``u_store_shuffle.holding[1]``
at SS, taken stage by stage in both tools, the layout tool gives the long net into an AND-OR gate and the gate itself
6.8 ps less early delay than the timer, and every other stage agrees within 0.3 ps. The view is on the safe side
there, and we left the views and the 2% bound as they are. The check stays failing until the two agree or the bound
takes the side into account.

``make test-check-abstract-top`` (7 seconds) passes: the check fails with the pin ``instr_data[0]`` moved 48 nm east
(``LEF M5 (64.896 0 64.92 0.084), DEF M5 (64.848 0 64.872 0.084)``) and with the SS setup of ``scan_en`` 10% longer
(``view 639.61 ps, run 581.99 ps``).

Integration SDC
---------------

``constraints/vls_top.integration.sdc`` written back by the timer equals ``constraints/vls_top.func.sdc`` and
``vls_top.shift.sdc`` in both modes but for the derates. ``make test-check-integration-sdc`` (20 seconds) passes on a
copy with 600 ps in place of 530 on the load and store inputs.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Top LEF and Liberty
     - none
     - ``build/backend-top/abstract``, three corners in 17 s
   * - Top GDS
     - lanes merged
     - lanes merged, and a second with each lane as a reference to an empty ``vls_lane`` cell
   * - Netlists with supply pins
     - none
     - both levels, from the routed databases
   * - Chains for test
     - the flow's own chain files
     - CSV per level: 4 lane chains of 1,729 and 1,730 registers, 20 top chains of 1,797 to 1,799
   * - Hand-off
     - none
     - ``build/handoff``, 33 files and a manifest, 648 MB

Not run or not checked
----------------------

- ``make signoff`` was not run in this build, so the manifest says that no sign-off report is present.
- The top's views are functional-mode views with ``scan_mode`` held at 0. Shift mode at the chip has no view of
  the top.
- The GDS with the lanes by reference was opened once in KLayout (four references to ``vls_lane``, which holds no
  shape), but no target checks it.
- The abstract check does not compare the clock tree, pulse width or period arcs of the clock pin.
