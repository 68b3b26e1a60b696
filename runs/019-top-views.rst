019: the top's timing views with each gate input timed alone
=============================================================

The finished build of release 1.0 (run 017) was copied into a build folder of its own, with its content hashes,
and only the top's views and the abstract check ran again, with 4 threads a step. No stage of either level was
rebuilt. ``make top-abstract`` wrote the three views in 17 seconds, and the LEF came out byte for byte as in the
release. ``make check-abstract-top`` took 7 minutes, nearly all of it the three timing runs of sta, whose CSV files
equal those of the release build.

On release 1.0 the views asked more than the check's timing run on 5 setup arcs (``store_ready``, up to 9.8 ps at
SS) and 4 hold arcs (``instr_valid`` and ``result_ready`` at SS, up to 8.0 ps). Run 016 had tried the layout
tool's writer and OpenROAD's, and put the difference down to the layout tool's delay calculation on the long nets
of these inputs.

Cause
-----

We timed the worst path of each of the nine arcs twice on the release build: in sta as the check does, and in a
session of the layout tool set up as the one that writes the view (same SDC, RC settings and SPEF). Both sides got
the check's terms, so every input starts at 0 with no slew, with no uncertainty and no port delays. In the layout
tool's session the worst ``store_ready`` rising path then asks 159.92 ps of setup at SS, the view's own figure, so
the view carries what that timer finds on the path.

On that path (36 points, to ``u_store_shuffle.u_info.head[3]``) the inputs of the comparison are equal:

- Parasitics: both read ``final_SS.spef``. Loads agree on every net, among them the 26 loads of ``remap6060``
  (23.853 fF in both), and wire delays agree within 0.001 ps (3.065 and 3.064 ps into ``_47561_/A1``).
- Slews: 0 at the port in both, 0.320 ps at the port buffer, and within 1.1 ps at every later pin.
- Derates: 5% late on cells and nets in both. Uncertainty is left out of the view, as of the run.
- Clock: the capture flop's latency is 321.47 ps in sta and 321.57 ps in the layout tool, and its setup time 30.47
  and 30.52 ps.

Every stage agrees within 0.2 ps except two gates, each of which takes the signal from ``store_ready`` on two pins
of one net. The same holds for the early paths of the hold arcs, on gates that take it on two or four pins:

.. list-table::
   :header-rows: 1

   * - Arc, corner
     - Gate
     - Pins reached from the port
     - sta (ps)
     - Layout tool (ps)
   * - ``store_ready`` rise setup, SS
     - ``_47564_`` (``OA331x1``)
     - A2 and A3, one net
     - 39.22
     - 44.07
   * - ``store_ready`` rise setup, SS
     - ``_47565_`` (``AO332x1``)
     - A1 and B1, one net
     - 40.48
     - 45.11
   * - ``instr_valid`` rise hold, SS
     - ``_49656_`` (``AO33x2``)
     - A2, A3, B2, B3
     - 42.42
     - 34.14
   * - ``result_ready`` fall hold, SS
     - ``_44383_`` (``AO32x1``)
     - A3 and B2
     - 27.74
     - 22.07

.. code-block:: text

   sta, report_checks -rise_from store_ready -path_delay max, SS
                     24.741    0.099  350.272 v _47564_/A2 (OA331x1_ASAP7_75t_SL)
        2    1.179   22.303   39.217  389.489 v _47564_/Y (OA331x1_ASAP7_75t_SL)
                     22.304    0.045  389.534 v _47565_/A1 (AO332x1_ASAP7_75t_SL)
        1    1.397   24.618   40.480  430.014 v _47565_/Y (AO332x1_ASAP7_75t_SL)
                                      441.145   data arrival time

The layout tool times the inputs of a gate that one start point reaches as switching together, which slows a
late edge through the stack and speeds an early one, and sta times each input alone. Its delay calculation report
gives 4.4 ps for ``_47564_`` A2 falling before the derate. The sign-off timer does not count this either. With the
layout tool's setting for it turned off in the same session, the ``store_ready`` setup is 150.15 ps, the run's
figure, and every one of the nine arcs comes within 0.6 ps of the run:

.. list-table::
   :header-rows: 1

   * - Arc
     - Corner
     - Run (ps)
     - View before (ps)
     - Layout tool session, inputs alone (ps)
     - View after (ps)
   * - ``store_ready`` rise setup
     - SS
     - 150.15
     - 159.92
     - 150.15
     - 150.15
   * - ``store_ready`` rise setup
     - TT
     - 99.40
     - 106.01
     - 99.31
     - 99.31
   * - ``store_ready`` fall setup
     - TT
     - 97.15
     - 103.98
     - 97.05
     - 97.05
   * - ``store_ready`` rise setup
     - FF
     - 80.42
     - 82.77
     - 80.30
     - 80.29
   * - ``store_ready`` fall setup
     - FF
     - 77.70
     - 80.23
     - 77.57
     - 77.57
   * - ``instr_valid`` rise hold
     - SS
     - 259.53
     - 267.51
     - 258.99
     - 258.99
   * - ``instr_valid`` fall hold
     - SS
     - 267.50
     - 273.23
     - 266.97
     - 266.97
   * - ``result_ready`` rise hold
     - SS
     - 221.26
     - 226.36
     - 220.75
     - 220.75
   * - ``result_ready`` fall hold
     - SS
     - 201.90
     - 207.19
     - 201.40
     - 201.40

The old view's ``instr_valid`` falling hold (273.23 ps) stood 5.3 ps above the worst path that the layout tool's
session reported with the joint timing on (267.89 ps), so its writer found more there than its path search did.
With the inputs timed alone the two agree.

Fix
---

``flow/top_abstract.tcl`` sources the file that ``VIEW_SETTINGS`` names just before ``write_timing_model``, and
the three view rules of ``flow/handoff.mk`` pass it and depend on its hash. The file is the layout tool's own and
stands in ``tools/`` (``tools/view_settings.tcl``, ``tools/README.rst``). It turns the joint timing of gate inputs
off. Another layout tool that runs the script without the variable writes the views as before. The check's
tolerance of 2 ps or 2% is unchanged.

.. code-block:: text

   PASS timing SS setup: 862 arcs, 0 off by more than 2 ps or 2%; largest difference -0.28 ps (scan_en fall: view 540.64 ps, run 540.92 ps)
   PASS timing SS hold: 862 arcs, 0 off by more than 2 ps or 2%; largest difference -0.61 ps (instr_data[6] fall: view 208.41 ps, run 209.02 ps)
   PASS timing FF setup: 862 arcs, 0 off by more than 2 ps or 2%; largest difference -1.95 ps (instr_valid fall: view -49.22 ps, run -47.27 ps)
   CHECK ABSTRACT PASS

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, arcs off and largest difference, before / after
     - Hold, arcs off and largest difference, before / after
     - Clock to output late, early (unchanged)
   * - SS
     - 1, +9.77 ps / 0, -0.28 ps
     - 4, +7.98 ps / 0, -0.61 ps
     - +1.02 ps, +0.16 ps
   * - TT
     - 2, +6.83 ps / 0, +0.25 ps
     - 0, +3.81 ps / 0, -0.35 ps
     - +0.75 ps, +0.23 ps
   * - FF
     - 2, +2.53 ps / 0, -1.95 ps
     - 0, +2.75 ps / 0, -0.24 ps
     - +0.77 ps, +0.20 ps

At each corner 3 to 5 setup arcs and 7 hold arcs moved by more than 0.05 ps, all of them arcs of ``store_ready``,
``load_valid``, ``instr_valid`` and ``result_ready``.
``make test-check-abstract-top`` (7 seconds) still passes. With the views now in agreement, each bad input is the
only failure of its log: the pin ``instr_data[0]`` moved 48 nm east, and the SS setup of ``scan_en`` rising made
10% longer (``view 645.15 ps, run 586.51 ps``).

Left near the bound
-------------------

The FF setup of ``instr_valid`` falling is 1.95 ps below the run, 0.05 ps inside the bound, and it was 1.62 ps
below before the fix. Its path passes a full adder (``_49650_``, ``FAx1``) from ``CI`` through ``CON`` to ``SN``,
and both timers follow the library's arc from ``CON`` to ``SN`` in their path reports. sta with that arc disabled
gives -49.11 ps against the view's -49.22 ps, and the layout tool writes the same view with the arc disabled, so
its writer appears to leave that arc out. The arc is a negative setup at the fast corner (-47.27 ps in the run),
and we left it as it is.

Not run or not checked
----------------------

- The hand-off folder was not rebuilt, so release 1.0's hand-off still holds the views that fail the check.
- The lane's views are written by the layout tool with the joint timing on (``flow/finish.tcl``). No check compares
  them with sta, and changing them would rebuild the top.
- The joint timing stands for a real effect at a stack of transistors that neither sta, the sign-off nor a chip run
  on these views counts. The hold views now ask up to 8.5 ps less than before (``instr_valid`` rising at SS).
- The views were compared by the check only, not read into a chip-level timing run, and ``make signoff`` was not
  run.
- The path comparisons and the runs with the adder's arc disabled were made by hand in scratch scripts, not by a
  make target.
