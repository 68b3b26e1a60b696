010: the top's second pass, a stronger grid and the whole sign-off
===================================================================

Run 009 failed the static drop on VDD (3.42% against 2.0%). We rebuilt the top from synthesis with a denser grid
above M6 and new bump positions, in ``build/backend-top/pass2`` (``make BACKEND_TOP_DIR=build/backend-top/pass2
finish-top``), on the lane of run 008 (``build/backend-lane``, GDS ``3dda2198``). The RTL is that of d677f32 and the
flow that of bc317b7.

Drop
----

The first pass fed each supply at 28 bumps, one on every second M9 strap of its own, which left the last VDD column
at x = 266 um. The four permute memories draw 3.6 mW each in the sign-off's workload, 70% of the top's own 20.5 mW,
and each reached M8 through a single M7 strap and two M7 to M8 vias. With the lanes' own power added
(``macro_mw.vls_lane = 21.29`` in a scratch copy of the configuration) the drop read 3.71% on VDD and 2.00% on VSS,
so the lanes' current was not the cause::

    fail drop/VDD: 3.7104 % (at most 2), 26 mV at u_permute.u_bank1.u_high (304.268, 171.408)
    fail drop/VSS: 2.0036 % (at most 2), 14 mV at u_permute.u_bank1.u_high (304.268, 171.024)

We halved the pitch of M7 (5.4 um) and of M8 and M9 (10.8 um), keeping the widths that pass the deck, and placed the
bumps as an array of seven columns 44 um apart and eight rows 24 um apart, VDD and VSS in alternate rows. Each bump
feeds every strap of its supply under its 16 um pad at three points 6 um apart. The points are written by
``flow/top_finish.tcl`` to ``power_sources.toml``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009
     - This run
   * - M7, M8 and M9 pitch (um)
     - 10.8, 21.6, 21.6
     - 5.4, 10.8, 10.8
   * - feed points, VDD and VSS
     - 84, 84
     - 120, 84
   * - drop on VDD and VSS, lanes at their own power
     - 3.71%, 2.00%
     - 1.30%, 1.13%
   * - power with the lanes (mW)
     - 105.65
     - 105.35

Scan
----

The top has 8,173 flops of its own besides the 40 head and tail registers, and the lane chains hold 1,729 or 1,730
flops each. Four chains of the top's flops alone would be 2,045 or 2,046 flops long against a mean of 1,794, 14% over.
So ``flow/top_stitch.tcl`` also puts 62 or 63 of the top's flops, those nearest each lane's scan output, between that
output and the tail register's SI. The tail registers keep their functional input, so the lanes' pins see exactly what
the RTL drives. All 20 chains are 1,794 to 1,796 flops long, and every head and tail register stands within 2.0 um of
its pin.

``scripts/scan_shift.py`` now takes the lanes' netlist as ``--block-netlist``, the shift clock and the held inputs.
It carried 129 or more bits through every chain of the stitched and of the routed top, and failed chain 2 on a copy
whose first scan input is tied low (``make test-scan-shift-top``).

The enable is held in both modes at sign-off, and its 640 ps port budget leaves no time at speed for the lanes'
enable pins (setup 240 ps there). A first try that made its setup paths false let repair chain 26 buffers in a row
(2.9 ns). The flow now times it with no delay outside (``budget_enable`` in ``flow/top_corners.tcl``).

Clock tree
----------

The tree builder balanced the lanes' clock pins against their views' clock tree paths: the pins see 182 to 197 ps at
SS against 393 ps at the top's registers, and the lane's own tree adds 179 ps (run 008). The permute memories hang on
copies of the nearest leaf that the clock mux feeds through buffers alone, 49 to 100 um away, because the nearer
leaves are gated. The flat timing's arrivals at every flop of both levels read:

.. list-table::
   :header-rows: 1

   * - Clock pins
     - SS, late (ps)
     - FF, early (ps)
   * - top, 8,213 flops
     - 369.0 to 410.4, mean 381.5
     - 196.7 to 223.5, mean 203.4
   * - each lane, 6,918 flops
     - 334.7 to 378.6, means 345.7 to 363.4
     - 177.0 to 206.9, means 183.5 to 195.7
   * - all 35,885 flops
     - spread 75.7
     - spread 46.4
   * - 20 memories
     - 327.7 to 424.7
     - 178.3 to 234.7

Lane 2 sits 15 to 18 ps earlier than the other lanes, whose pins the tree reached at 196 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Note
   * - placement (ideal clocks)
     - -67.0
     - not timed
     - TNS -1,294 ps, 28,633 cells from synthesis
   * - clock tree, repaired
     - +34.5
     - +10.0
     - 2,127 hold buffers
   * - global route, repaired
     - +48.2
     - +10.8
     - 32,490 tracks over at first, 0 at the end; 2,944 hold buffers
   * - route, extracted and repaired
     - +59.2
     - +11.8
     - no router violation, 485 mm of wire, 145 hold buffers
   * - flat, func
     - +48.6
     - +10.4
     - both levels, each lane's SPEF under its instance
   * - flat, shift
     - +3,949.4
     - +10.4
     -

The stages took 30 s (synthesis), 22 s (floorplan to placement), 5 s (stitch), 31 s (clock tree), 31 s (global
route), 17.5 min (detailed routing and the extracted repair), 8 s a corner (views) and 2 min (GDS) on eight cores. The
flat timing takes 8 min a session on one core. On a period 10% shorter it fails with -69.0 ps at SS and 734 failing
endpoints (``make test-flat-timing-top``).

Sign-off
--------

The whole run on a copy of ``signoff/vls_top.toml`` whose files point into ``build/backend-top/pass2``, with the bumps
of ``power_sources.toml`` under ``[power]``, took 53.5 min on six cores and ended
``SIGNOFF FAIL vls_top (not signed off): 27 passed; failed: structure, ir, record`` (excerpt in
``runs/excerpts/vls_top_signoff.txt``). None of the three lies in the layout:

- structure: the 11 unread ``instr_data`` bits, which the configuration has allowed since ede7365; the copy was made
  before that;
- ir: only the pending row, since the drop passes at 1.30% with each lane counted at the 21.11 mW of its own run
  (``fail pending/drop/VDD: nothing fails under the pending row vls_top:ir:drop/VDD: remove the row``);
- record: ``runs/signoff.csv`` has no row for ``vls_top`` yet.

Levels passed on the lane's own run of build/signoff/vls_lane, whose GDS is the one placed here. Among the figures:
setup +67.3 ps at SS and hold +11.5 ps at FF, clock skew 37.9 ps and port skew 14.4 ps, clock-pin slew 31.8 ps,
41,583 placed cells at 76.0%, no router violation, no DRC marker outside the 14 rules that stock blocks break
(124 of the 620 windows), LVS clean with the memories and the lanes traced to their pins, 105.35 mW and 92.5%
sustained on the workload.

Not checked here: the drop inside each lane under the top's grid (sign-off adds the lane's 0.23% from its own run),
the deck on the other 496 windows, the scan chains under the functional clock (only the shift mode was simulated),
and the lanes' timing views against their layout, which the flat timing covers for the two modes and two corners
above only.
