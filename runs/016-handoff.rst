016: hand-off of both levels and the top's own abstract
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
there, and we left the 2% bound as it is. OpenROAD's own writer does no better (next section), so the layout tool's
views stay in ``top-abstract`` and the hand-off, and the check stays failing until the two agree.

``make test-check-abstract-top`` (7 seconds) passes: the check fails with the pin ``instr_data[0]`` moved 48 nm east
(``LEF M5 (64.896 0 64.92 0.084), DEF M5 (64.848 0 64.872 0.084)``) and with the SS setup of ``scan_en`` 10% longer
(``view 639.61 ps, run 581.99 ps``).

Views from OpenROAD's writer
----------------------------

We wrote the three views again with OpenROAD's own ``write_timing_model`` (``flow/top_views.tcl``, at commit ac436e8,
withdrawn after this run), from the routed
DEF, the same views SDC with the scan enable free and each corner's SPEF, as the check's timing runs are set up.
``make check-abstract-top-openroad`` took 2 minutes 27 to 38 seconds in two runs, about 50 seconds a corner, and
fails at every corner:

.. code-block:: text

   FAIL timing SS arcs: 2478 in the view, 3232 in the timing run; 0 only in the view, 754 only in the run
   FAIL timing SS setup: 862 arcs, 862 off by more than 2 ps or 2%; largest difference -37.02 ps (load_valid fall: view 134.24 ps, run 171.26 ps)
   FAIL timing SS hold: 862 arcs, 862 off by more than 2 ps or 2%; largest difference -28.82 ps (instr_data[103] fall: view 114.96 ps, run 143.77 ps)
   PASS timing SS clock_to_output_late: 754 arcs, 0 off by more than 2 ps or 2%; largest difference +0.00 ps (store_data[171] rise: view 502.43 ps, run 502.43 ps)
   FAIL timing SS clock_to_output_early: no arc compared

.. list-table::
   :header-rows: 1

   * - Corner
     - Writer
     - Setup, arcs off and largest difference
     - Hold, arcs off and largest difference
     - Early clock to output
   * - SS
     - layout tool / OpenROAD
     - 0, -1.58 ps / 862, -37.02 ps
     - 5, +6.83 ps / 862, -28.82 ps
     - 754 arcs / none
   * - TT
     - layout tool / OpenROAD
     - 0, -1.23 ps / 862, -27.60 ps
     - 2, +4.81 ps / 862, -21.15 ps
     - 754 arcs / none
   * - FF
     - layout tool / OpenROAD
     - 0, -1.08 ps / 862, -22.41 ps
     - 1, +3.74 ps / 862, -16.92 ps
     - 754 arcs / none

The writer sets the SDC's derates aside while it times the model, for the setup and hold arcs too, and it writes one
clock-to-output group for each output with the late delays only. Its setup and hold arcs are therefore 17 to 37 ps
smaller than the check's run, which is on the unsafe side at the chip. To separate this from the delay calculation we
ran a copy of ``scripts/abstract_timing.tcl`` with ``unset_timing_derate`` after the SDC in sta, by hand. Against that
run OpenROAD's setup, hold and late clock-to-output arcs agree within 0.01 ps at all three corners (``store_ready``
rise hold at SS is 202.75 ps in both). OpenROAD thus times the DEF as sta times the netlist, and the 6.8 ps belong to
the layout tool.

``make check-abstract-top`` and ``make test-check-abstract-top`` were run again on the same build after the new
target was added. They took 4 and 6 seconds with the timing runs up to date and gave the figures above.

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
- The run without derates is a copy of the timing script edited by hand, not a make target.
- OpenROAD's views were only compared by the check, never read into a chip-level timing run.
