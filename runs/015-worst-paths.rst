015: worst paths of both levels and of flat timing
==================================================

``make -j3 THREADS=4 worst-paths`` on a build of commit 698d211 through both levels to GDS, followed by
``make test-worst-paths``. The target times the lane alone, the top with the lanes as their timing views and the flat
netlist, in functional mode, one level and corner a session. It reads the same netlists, SPEF and SDC as
``make flat-timing-top``. For comparison we ran the two functional sessions of ``make flat-timing-top`` and
``signoff run ... --only slack`` at both levels on the same build. The summary and the first rows of each table
are in ``runs/excerpts/015_worst_paths.txt``.

Results
-------

Each table holds the ten worst endpoints. Depth counts the cells from the launching register or port to the
capturing pin, leaving out the launch's own clock-to-output arc. Cell and wire are shares of the data arrival, and
the rest of the arrival is the launch (clock insertion, plus the port budget at an input).

.. list-table::
   :header-rows: 1

   * - Table
     - Worst slack
     - Tenth slack
     - Depth
     - Cell, wire (mean)
     - Worst path
   * - lane, setup at SS
     - +43.9 ps
     - +51.3 ps
     - 4
     - 12.9%, 0.0%
     - ``load_strb[3]`` to ``load_q[67]``
   * - lane, hold at FF
     - +10.3 ps
     - +13.5 ps
     - 0
     - 21.6%, 0.1%
     - ``u_execute.ex_op2[15]`` to ``u_execute.ex_op2[18]/SI``
   * - top, setup at SS
     - +46.2 ps
     - +58.8 ps
     - 25 to 36
     - 73.1%, 0.8%
     - ``u_reduce.vs1[0]`` to ``u_reduce.final_value[31]``
   * - top, hold at FF
     - +11.7 ps
     - +14.8 ps
     - 0
     - 15.9%, 0.1%
     - ``u_dispatch.u_queue.read_pointer[0]`` to ``u_dispatch.u_queue.count[2]/SI``
   * - flat, setup at SS
     - +46.2 ps
     - +54.9 ps
     - 25 to 34
     - 73.4%, 0.5%
     - as the top's
   * - flat, hold at FF
     - +10.3 ps
     - +11.5 ps
     - 0
     - 12.2%, 0.0%
     - the lane's, in ``u_lane3`` (all four lanes within 0.1 ps)

Against flat timing and the sign-off
------------------------------------

.. list-table::
   :header-rows: 1

   * - Worst slack
     - ``make worst-paths``
     - ``scripts/flat_timing.tcl``
     - ``signoff run --only slack``
     - Run 014
   * - lane, setup at SS
     - +43.9 ps
     - not run alone
     - +44.0 ps (44.05)
     - +44.0 ps
   * - lane, hold at FF
     - +10.3 ps
     - not run alone
     - +10.3 ps
     - +10.3 ps
   * - top, setup at SS
     - +46.2 ps
     - not run alone
     - +53.5 ps
     - +53.5 ps
   * - top, hold at FF
     - +11.7 ps
     - not run alone
     - +11.4 ps
     - +11.4 ps
   * - flat, setup at SS
     - +46.2 ps
     - +46.2 ps (46.19)
     - no flat check
     - +46.2 ps
   * - flat, hold at FF
     - +10.3 ps
     - +10.3 ps (10.33)
     - no flat check
     - +10.3 ps

Flat timing agrees with ``scripts/flat_timing.tcl`` on the same paths, and the lane alone agrees with the sign-off
within 0.2 ps on the same path. The top alone reads 7.3 ps less setup slack than the sign-off, also on the same path.
The sign-off extracts its own parasitics from the layout. With its ``parasitics/SS.spef`` from the run above put in
place of ``final_SS.spef``, ``scripts/worst_paths.tcl`` gives +53.5 ps, so the whole difference comes from the
extraction: with it the capture clock reaches ``final_value[31]`` 8.7 ps later and the data 1.9 ps later. Flat
timing reads the flow's SPEF and is the more pessimistic of the two. The 0.3 ps at the top's hold was not traced.

Alone, the lane's worst setup paths are its inputs under the 880 ps port budget, four cells deep, mostly the port
buffer and hold buffers. In flat timing the lanes' worst setup path is inside them instead
(``u_execute.u_reduce.partial_q[0]`` to ``acc[31]``, +51.8 ps in every lane), so the lane's own figure is set by
its port budget. Every worst hold path is a scan link from one flop's QN to the next one's SI with no cell
between. The wire share stays under 1.5% because the delay that a wire's load adds to its driver counts as cell
delay, and only the RC delay from the driver to the pin counts as wire.

Run time and checks
-------------------

With three sessions at a time the target took 174 s, most of it in the two flat sessions. Plain
``make THREADS=4 worst-paths`` runs the six sessions one after another and took 491 s with other work on the
machine: 36 s a session for the lane, 45 s for the top and 155 to 175 s for flat timing, of which about 60 s go to
reading the SDC. ``make test-worst-paths`` took 45 s, and every case failed as it must:

::

    Error: cannot read file build/backend-top/worst_paths/bad/empty_lane/final.v.
    worst_paths: lane hold at FF found 14265 paths of 100000
    worst_paths: build/backend-top/worst_paths/bad/missing.txt: cannot read it (No such file or directory)
    worst_paths: build/backend-top/worst_paths/bad/row_cut.txt: has 9 paths of 10
    worst_paths: build/backend-top/worst_paths/bad/bad_slack.txt: cannot parse the row '   1      none ...'

Not covered: shift mode, the TT corner, and the lanes' inner paths in the top's table, which the lane views hide.
