030: release 2.1, spare cells at both levels
=============================================

Both levels were built again from synthesis, with release 2.0's synthesis settings, floorplan and pin scripts and
the spare-cell stage ``6_spares`` (``flow/spares.tcl``) between the scan swap and global placement. The build is the
working tree's build folder at commits 5acce5e to 4bf8694 (the flow of 2.1 as it stands at 8f64910), 8 threads,
judged stage by stage; ``make signoff`` of the same commits on a clean clone, recorded, is run 031. Release 2.0 came
from ``make release-2.0`` (run 029) for the frozen start.

Attempts
--------

Each attempt was judged at placement and at global route before the next stage.

1. Spare stage, first run: no island placed. The keep-out band around the lane's pins took the supply ports too,
   whose shapes are the M6 straps over the whole lane. Supply pins are now left out.
2. Islands on a 20 um grid in the lane and 10 um over the dispatcher: 20 islands (260 cells, 0.9% of the lane's
   logic) and 71 at the top (923 cells, 2.4%), both above what the plan aims at (about 0.5% and 1 to 2%). The lane
   went to 25 um (12 islands, 156 cells, 0.54%), the dispatcher's grid to 12 um (60 islands at the top, 780 cells,
   2.0%). Scan stitching then stopped on a spare flop's tied SI (dont_touch net): the stitching scripts now take only
   flops whose output has a load.
3. Lane to GDS and its sign-off: the netlist could not be read, because each tie instance had the name of its net
   (``spare_000_tie_flop``); the nets are now ``spare_NNN_low_gates`` and ``spare_NNN_low_flop``. With that the lane
   and the top went through unchanged to GDS. This is the build below.

Placement and global route at 1 GHz (the flow's own timing, SS, worst setup and hold):

======================= ==================== ==================== ===========================================
Stage                   Lane, 2.1 (2.0)      Top, 2.1 (2.0)       Note
======================= ==================== ==================== ===========================================
placement (setup)       -21.9 (+55.1) ps     +24.0 (-142.7) ps    placement estimates, before the tree
global route            +16.0 / +10.4 ps     +23.5 / +12.2 ps     2.0: lane +19.3 / +10.0, top +16.4 / +10.6 ps;
                                                                  overflow 0 at the end of global route
detailed route          0 violations         0 violations         antenna 0
======================= ==================== ==================== ===========================================

Flat timing was read on the routed layout of this single pass, not at placement: both levels reached detailed
routing on the first layout, with no overflow and the level figures above already met.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS vls_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vls_lane_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL vls_top (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults
   SIGNOFF FAIL vls_top_1ghz (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

The top's runs failed only ``record``: the wire length, 517,010 um, is 2.4% over the 504,760 um recorded for
release 2.0, beyond the 2% that the check allows until the figures are recorded again (run 031 records them). The
frozen check finds 0 changes in ports, pins, pin order and outline against release 2.0's routed DEF at both levels.
Equivalence, the RTL comparison, the bench on both netlists, mutants (lane 29/30 and 19/20, top 29/30 and 18/20,
the same survivors as run 026) and coverage pass with the spares in the netlists.

The project's own checks on this build: flat timing at both grades in both modes, ``make check-abstract-top``
(largest difference 0.89 ps, on ``load_ready``'s clock to output at SS), ``make check-scan-rule`` (lane 6,951 flops
with a load on the chains and 12 without on none, top 8,312 and 60), ``make test-scan-rule``, ``make check-size``,
``make check-floorplan`` and ``make test-check-floorplan`` (each spare case fails on its own line), ``make
test-flow-checks`` and ``make test-equiv``, the early sign-off of both placed levels and the placed lane's
equivalence with its RTL all pass.

Against run 026
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 026 (release 2.0)
     - Run 030 (release 2.1)
     - Change and cause
   * - lane setup at SS, 850 MHz / 1 GHz
     - +47.7 / +28.3 ps
     - +46.3 / +22.2 ps
     - the islands, fixed before placement, move the placement around them; the lane's worst 1 GHz path now runs
       from the multiply-accumulate's first row (``u_mac.row0_q``) into ``wb_data``, the execute and accumulate
       class of run 022
   * - top setup at SS, 850 MHz / 1 GHz
     - +125.9 / +23.1 ps
     - +103.4 / +22.4 ps
     - the layout is built to 1000 ps, so the 850 MHz margin follows whichever path is worst there; at 1 GHz within
       1 ps
   * - flat setup at SS, 850 MHz / 1 GHz
     - +154.6 / +14.6 ps
     - +118.9 / +16.4 ps
     - 1 GHz: the worst flat path is that lane path, in lane 3 (+16.4 ps); the dispatcher's queue-head paths have
       +18.4 ps (records) to +60.2 ps (queue), ``make timing-room``
   * - hold at FF, lane / top / flat func and shift
     - +9.7 / +11.1 / +9.9 ps
     - +12.5 / +12.5 / +12.7 ps
     - the hold repair of the new placement
   * - static drop, lane / top, 850 MHz and 1 GHz
     - 0.23%, 0.27% / 1.30%, 1.53%
     - 0.23%, 0.27% / 1.30%, 1.53%
     - unchanged to the second decimal: the spares draw only leakage
   * - power on the workload, lane / block, 850 MHz and 1 GHz
     - 21.56, 25.29 / 107.09, 125.64 mW
     - 21.61, 25.36 / 107.28, 125.86 mW
     - +0.2%; the lane's clock power rose by 0.02 mW with its 12 spare flops on the tree, the top's fell by 0.11 mW
   * - leakage at TT, lane / top's own
     - 0.543 / 0.565 mW
     - 0.536 / 0.569 mW
     - the lane's logic has fewer SLVT cells, which outweighs its 156 spares; the top has more
   * - placed logic cells, lane / top / block (``make check-size``)
     - 28,577 / 39,116 / 153,424
     - 28,881 / 38,674 / 154,198
     - +304 in the lane (188 more hold cells), -442 at the top (fewer hold, rebuffer and remap cells, more slew
       buffers); block +0.5%, and +3.3% against the plan
   * - spare cells, lane / top / block
     - none
     - 156 / 780 / 1,404 (0.54%, 2.02%, 0.91% of the logic)
     - new
   * - SLVT share of the logic, lane / top
     - 3.5% / 7.0%
     - 2.0% / 7.5%
     - repair at the new placement
   * - routed utilization (sign-off, spares in)
     - 71.3% / 75.8%
     - 71.9% / 75.8%
     - the lane's 156 spares take 0.3 points of its free area, its logic the rest
   * - clock insertion at SS, all 36,116 (2.0) or 36,224 (2.1) clock pins, late
     - 346.4 to 417.7 ps, mean 372.4, spread 71.3
     - 341.3 to 401.8 ps, mean 363.4, spread 60.5
     - new trees; 108 more leaves (the spare flops)
   * - hold cells (``hold*``), lane / top / block
     - 582 / 3,252 / 5,580
     - 770 / 3,085 / 6,165
     - the lane's hold repair on the new placement at FF in both modes

The top's views moved against release 2.0's by up to +108.6 ps (setup of ``instr_data[4]`` at SS), ``make
compare-views-2.0``, ``runs/excerpts/030_compare_views_2.0.txt``; every port budget of both grades still passes at
sign-off.

Timing room
-----------

``make timing-room`` on this build gives the worst setup slack by unit at SS at both grades, flat, and each spare
gate's delay with 30 um of wire (``runs/excerpts/030_timing_room.txt``). The plan's table ("Spare cells", "Timing
room") quotes it.
