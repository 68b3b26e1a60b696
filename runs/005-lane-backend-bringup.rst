005: the lane from placement to GDS, first pass
===============================================

We took the lane's placed database of 23:15 (depth 24 on the old 56.16 x 147.42 um outline, 5,803 flops) through
scan stitching, the clock tree, routing and the finished views in ``build/backend-lane``, and signed off timing and
layout. Five faults came up. Each is fixed in the new stages unless it says otherwise.

Scan enable
-----------

Placement had buffered ``scan_en`` while case analysis held it, into a tree of seven levels with slews up to 240 ps.
Freed for the stitched lane, it missed setup by 379 ps::

    scan_en (input)   u_queue.g_entry[10].stored_uop[44]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R)   -378.70

``flow/scan_stitch.tcl`` now takes that tree out and builds its own in three levels over clusters of 24 loads. Slack
at the end of the stage went from -378.7 ps (TNS -484,416 ps) to +45.5 ps (TNS 0).

Memory clocks
-------------

The memories' clock pins are hung on the register tree after it is built. The first version took the nearest leaf
buffer, which for ``u_slice.u_bank0.u_low`` sat behind the clock gate of ``u_queue.g_entry[3]``, so the memory would
have been clocked only when that queue entry was written. A path report showed it, and only leaves fed from ``clk``
through buffers alone are taken now.

Memory pins off the M4 tracks
-----------------------------

The detailed router found no access point for 300 memory pins (``DRT-0073``). Each pin centre lies 12 nm above a
multiple of 48 nm from the memory's origin (``addr_in[0]`` at 35.388 um), as do the M4 tracks from the die's, so
the memory's y must be a multiple of 0.048 um. On the 147.42 um outline the memories stood at 105.42 and 63.42 um, 12 nm off. The derived outline
(157.68 um, runs 003 and 004) happens to put them on the grid, but nothing holds them there: with these margins the
row count must be 2 modulo 8. For this run we moved the memories and their M4 to M5 supply vias in a scratch copy.
The floorplan should snap them.

Names and spacing at sign-off
-----------------------------

Sign-off failed two checks that the router's own check passed::

    FAIL  parasitics   8 of 25802 loaded nets have no or partial parasitics (unrouted or open?): scan_in[0], ...
    FAIL  routing      rules/Metal_Spacing/M4: _05836_ and inst:u_slice.u_bank1.u_low at 47.812 105.432 um, ...

The port buffers of the scan inputs were named ``input_scan_in[0]413``, which reads back from SPEF as a bus bit, so
neither of their nets was annotated. The stitching stage now renames them. The spacing fault lies where the two
memories of a column abut: ``rd_out[0]`` is 48 nm above the upper memory's bottom edge, and the lower memory's M4
obstruction counts as wide metal, which needs 72 nm. We moved each lower memory 96 nm down in the scratch copy. The
floorplan should leave that gap.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold SS, FF (ps)
     - Note
   * - placement (ideal clocks)
     - +45.7
     - not timed
     -
   * - stitched, enable rebuilt
     - +45.5
     - not timed
     - 4 chains of 1,450 and 1,451
   * - clock tree, repaired
     - +47.5
     - +15.3, +10.0
     - about 1,000 hold buffers
   * - global route
     - +21.4
     - +10.5 (worst of both)
     - no overflow
   * - sign-off (extracted)
     - +37.3
     - +3.3 (worst)
     - 2 M4 spacing faults

The tree at SS had 179.8 to 194.0 ps of insertion delay and 14.2 ps of skew at the flops. Detailed routing ended
with no violations, and the whole routing stage took 25 s. The routed netlist from this placement was not run through a bench, because the lane
RTL changed at 00:04 (the queue pointers now wrap at 24).
