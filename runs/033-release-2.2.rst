033: release 2.2, the first metal-only change of release 2.1's routed top
=========================================================================

Release 2.2 adds ``STATUS.STALLED`` and ``ID.REVISION`` by connecting 9 spare cells of release 2.1's routed top
(``doc/plan.rst``, "Release 2.2"). This run built the change three times in the working build, read each result,
and then ran ``make signoff`` on a clean clone of the last layout's commit.

The change stage
----------------

``make change-top`` copies 2.1's routed top from ``make release-2.1`` (run 032) and applies
``flow/settings/vls_top_changes.txt``: 33 pins, 9 used spares, 9 new nets, 27 nets touched. The log lists what it
lifted and set again (design review R51):

.. code-block:: text

   change: dont_touch lifted from 8 instances and 5 nets: spare_049_inv1 spare_049_inv3 spare_049_oai21
           spare_047_aoi21 spare_053_oai21 spare_053_inv1 spare_050_oai21 spare_050_inv1 spare_049_low_gates
           spare_047_low_gates spare_047_low_flop spare_053_low_gates spare_050_low_gates
   change: dont_touch set on 9 used spares: spare_049_inv1 spare_049_inv3 spare_049_oai21 spare_047_aoi21
           spare_047_flop spare_053_oai21 spare_053_inv1 spare_050_oai21 spare_050_inv1
   change: 33 pins changed, 9 nets made, 27 nets touched
   change: scan_out_inverted_16 is left without pins and removed

The spare flop had no ``dont_touch`` in 2.1, since the tree builder takes it as a leaf.

The proof
~~~~~~~~~

The changed netlist against the patched RTL alone did not finish: the equivalence tool ran out of its budget after
600 s, and again after 1,500 s with the reset named (``rst_n`` low for 8 cycles) and with the synthesis stages as
hints, each time finding no relation between the registers and no difference. The spare flop that holds
``stalled_bit`` shares no name with it, and the reference names that register only by its output net. The stage now
proves the change in two steps, each of which took one to two minutes (``tools/README.rst``; the tool's verdicts
are in ``tools/excerpts/033_change.txt``):

- the synthesis of the patched RTL (``build/backend-top/1_synth.v``, which is also the sign-off's ``files.synth``)
  against that RTL, with its stages as hints, in functional mode, with free registers: equal;
- the changed netlist against that synthesis, register by register, with ``spare_047_flop`` named
  ``u_dispatch.u_config.stalled_bit$_DFF_P_`` in the proof's copy: equal.

``make test-change-top`` applies a copy of the list in which the AOI21 that sets ``STALLED`` reads the write decode
of ``STATUS`` (``_24018_``) in place of the stall, and passes only when the proof finds the netlists different,
which it did.

Three layouts
-------------

Each layout routed the change incrementally on the copy of 2.1's routed top: the touched nets' wires destroyed,
global route from ``-start_incremental`` to ``-end_incremental``, then detailed route, and repair rounds that take
up the wires of every net in a violation.

================================================== =============================== =====================================
Layout                                             Detailed route                  Outcome
================================================== =============================== =====================================
1: all of the register's gates in island 047;      2 shorts at x 263, y 34.4 um    repair round 1 left 2 on other nets
flop after ``credit_limit[11]``                                                    in the same place; stopped in round 2
2: as 1, flop between ``xl_permute`` and           7 shorts and spacing faults at  stopped in repair round 1
``credit_limit[11]`` (link through a buffer)       x 263, y 32 to 35 um
3: write decode's gates in island 049; flop        0 violations, 50 s              no repair round; 0 antenna faults
between ``credit_limit[12]`` and ``record[14]``
================================================== =============================== =====================================

Each net that the change touches is rerouted whole. In layouts 1 and 2 the write data (``_13960_``, 5 loads around
x 287 um) and the write decode (``_24018_``, 6 loads) gained branches 31 to 45 um long to island 047, and the scan
link that the flop took over ran 22 um east (layout 1) or, through ``load_slew8317``, to a gate 15 um north (layout 2); the
router then had more nets than tracks in a channel at x 263 um. In layout 3 the nets of 2.1 gain only branches of 3 to
12 um, and the two long links, the drop from island 049 to the AOI21 and ``STALLED``'s inverse to islands 049 and
053, are new nets. ``doc/images/vls_top_change.png`` shows layout 3: the used spares, the reconnected logic and the
wires of every touched net.

The route stage's own report of layout 3, at the 1 GHz constraints that the layout is built to, reads setup
+16.17 ps at SS and hold +12.77 ps at FF, against +17.64 and +12.77 ps in 2.1's route log; the worst setup endpoint
is the same register (``g_record[0].record[31]``).

Scan
~~~~

``scripts/chain_change.py`` found the flop after ``credit_limit[12]`` on chain 16 and read the polarity of every
register after it from the changed netlist; chain 16 holds 1,806 registers and reaches ``scan_out[16]`` in true
polarity with the inverter ahead of the tail left out. The shift of all 20 top chains through the final netlist,
with the lane's under it, passed (``20 passed, 0 failed``; ``PASS chain 16: 1806 flops, 132 bits carried end to
end``).

Timing
~~~~~~

Flat timing of both final netlists with their parasitics (``make flat-timing-top``, clean clone) and the nets that
the used spares drive (``make timing-room-change-final``, the same layout in the working build), at SS for setup and
FF for hold:

.. code-block:: text

   FLAT func SS setup: WNS 118.1 ps, TNS 0.0 ps, 0 failing endpoints, period scale 1.0: PASS
   FLAT func FF hold: WNS 12.7 ps, TNS 0.0 ps, 0 failing endpoints, period scale 1.0: PASS
   FLAT shift SS setup: WNS 4115.7 ps, TNS 0.0 ps, 0 failing endpoints, period scale 1.0: PASS
   FLAT shift FF hold: WNS 12.7 ps, TNS 0.0 ps, 0 failing endpoints, period scale 1.0: PASS
   FLAT func 1ghz SS setup: WNS 16.4 ps, TNS 0.0 ps, 0 failing endpoints, period scale 1.0: PASS
   FLAT func 1ghz FF hold: WNS 12.7 ps, TNS 0.0 ps, 0 failing endpoints, period scale 1.0: PASS

=========================== ======================= ============ ============== ================================
Net                         Driver                  Slack, 1 GHz Slack, 850 MHz Before the change (2.1's net)
=========================== ======================= ============ ============== ================================
``eco_stalled_next``        ``spare_047_aoi21``     +350.4 ps    +526.4 ps      new register
``eco_stalled_drop``        ``spare_049_oai21``     +350.4 ps    +526.4 ps      new register
``eco_read_term_2``         ``spare_053_inv1``      +194.9 ps    +370.9 ps      ``_23062_``: +270.9, +446.9 ps
``eco_read_term_16``        ``spare_050_inv1``      +68.2 ps     +244.2 ps      ``_23163_``: +116.3, +292.3 ps
``eco_stalled_n``           ``spare_047_flop`` QN   +529.5 ps    +705.5 ps      new register
=========================== ======================= ============ ============== ================================

The new register's path has far more room than the stall net's +100.3 ps at 1 GHz (run 032): that figure belongs
to the net's own paths on into the ``STALLS`` counter, while the register's path ends one gate after the net, at
964 ps against a required time of 1,315 ps. Read data bit 16 pays 48 ps for its OAI21, inverter and their
wires, bit 2 76 ps, since island 053 lies 11 um north of its term.

Sign-off on a clean clone
-------------------------

``make THREADS=8 signoff SIGNOFF_LANE_ARGS=--record SIGNOFF_TOP_ARGS=--record`` ran in one call on a fresh clone of
9e12437 with an empty build folder (``runs/excerpts/033_signoff.txt``). It rebuilt release 2.1 from 8f64910
(run 032), proved the spill register's checks, built the lane from the sources and the top's change on the copy of
2.1's routed top, and ran the four configurations. The first lane run failed on its frozen check alone:
``frozen.start is the final layout itself``, since the lane's final DEF is 2.1's byte for byte and the check
refuses a start equal to the final one. The lane's frozen start became 2.1's netlist (c46f384); the clone was
brought to that commit and ``make signoff-lane-whole`` ran again with ``--record``, while the same ``make signoff``
went on with the top. The first lane runs found no locked limits to compare from the clone's folder (``lock`` not
applicable); the lock was made reachable from it before the second lane runs, and every run after compared it
(``lock``: 3 of 3 items passed). The make run took 205 minutes with 8 threads and
exited 1 with ``make signoff: failed: signoff-lane-whole check-lane-2.1``: the first is the lane's first run
(its 1 GHz run was stopped once the cause was known), and the second a fault of the lane comparison, whose reference
for the lane's GDS was the rebuilt file, which differs from the manifest's in its dates; c4ce4c4 sets that file to
the second that run 032 found, and ``make check-lane-2.1`` then passed on the same build (15 files equal, the GDS
apart from its dates). Every other step passed: release 2.1's rebuild, the spill proof, the change, its failing
case, the finish, the shift of the 4 lane and 20 top chains, flat timing at both grades in both modes, both top
configurations, the scan rule and its failing case, the size check, the spare checks on the changed top and their
failing cases, the four-state run, the floorplan checks of both placed levels, the abstract check and the views
against release 2.1 (``runs/excerpts/033_signoff.txt``).

.. code-block:: text

   SIGNOFF PASS vls_lane: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vls_lane_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vls_top: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS vls_top_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record

Against run 031
~~~~~~~~~~~~~~~

====================================== ================= ================= ===========================
Figure                                 Run 031 (2.1)     Run 033 (2.2)     Why
====================================== ================= ================= ===========================
Setup at SS, lane, 850 MHz and 1 GHz   +46.3, +22.2 ps   +46.3, +22.2 ps   the lane is 2.1's
Setup at SS, top on the lanes' views   +103.4, +22.4 ps  +104.8, +23.7 ps  same worst endpoints (1)
Setup at SS, flat                      +118.9, +16.4 ps  +118.1, +16.4 ps  neighbours' wires moved
Paths through the used spares          none              see above         new
Hold at FF, lane and top               +12.5, +12.5 ps   +12.5, +12.5 ps   unchanged
Hold at FF, flat, functional and shift +12.7, +12.7 ps   +12.7, +12.7 ps   the new scan links hold
Power, 850 MHz and 1 GHz               107.28, 125.86 mW 107.28, 125.86 mW the new gates barely switch
Static drop at the top, 850 MHz, 1 GHz 1.30%, 1.53%      1.30%, 1.53%      unchanged
Logic cells, 4 lanes and the top       154,198           154,207           9 spares now logic
Spare cells used, left                 0, 1,404          9, 1,395          the change
Top's routed wire length               517,007 um        517,234 um        new and rerouted wire
Cells added, removed, resized, moved   none              0, 0, 0, 0        a metal-only change
Nets rerouted (frozen check)           none              617               see below
====================================== ================= ================= ===========================

(1) ``result_ready`` into ``u_result.count`` at 850 MHz, which the project's own timer reads at +101.8 ps on both
layouts (``scripts/worst_paths.tcl``), and ``g_record[0].record[31]`` at 1 GHz, the worst endpoint of both route
stages' reports, the change's 1.5 ps lower. The sign-off's own extraction of the moved wires makes the 1.3 to 1.4 ps.

Power is 107.284 mW at 850 MHz in both runs to the last figure that the report gives: on the workload ``STALLED``
rises a few times and the read terms switch only on configuration reads.

Of the 617 nets that the frozen check counts as rerouted, 9 are the change's new nets, one is the net that it emptied
(``scan_out_inverted_16``), 18 are nets of 2.1 whose pins it changed, and 589 are neighbours whose wires the router
moved while it made room; a comparison of the NETS sections of the two DEFs gives the same 607 changed nets of 2.1.

Release runs and hand-off
-------------------------

On the same build, each configuration ran with ``--release`` into a folder of its own (``build/signoff-release``) as
soon as its record run had written its figures to the clone's ``runs/signoff.csv`` (committed afterwards, unchanged,
as d6d33de), so the lane's and the first top's ran beside the later record runs
(``runs/excerpts/033_release.txt``):

.. code-block:: text

   $ signoff run signoff/vls_lane.toml --release --out build/signoff-release/vls_lane
   SIGNOFF PASS vls_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
   $ signoff run signoff/vls_lane_1ghz.toml --release --out build/signoff-release/vls_lane_1ghz
   SIGNOFF PASS vls_lane_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   $ signoff run build/backend-top/vls_top.toml --release --out build/signoff-release/vls_top
   SIGNOFF PASS vls_top: 31 passed; not applicable: antenna, rebuilt, faults
   $ signoff run build/backend-top/vls_top_1ghz.toml --release --out build/signoff-release/vls_top_1ghz
   SIGNOFF PASS vls_top_1ghz: 31 passed; not applicable: antenna, rebuilt, faults

``make handoff`` at d6d33de wrote the manifest of ``doc/releases.rst`` (SHA-256 1b37f98e...). Against the 2.1
manifest, with release 2.1's three GDS written at the seconds of run 032 as the reference, 23 files match, the
lane's GDS matches apart from its dates, and 14 differ, each for a reason given in ``doc/releases.rst``
(``runs/excerpts/033_handoff.txt``). The top's views are within 2 ps or 2% of 2.1's on every arc
(``runs/excerpts/033_compare_views_2.1.txt``).

Not run, or run elsewhere
-------------------------

- CI does not run the change stage, which needs release 2.1's routed top; ``make ci`` ran on a clean clone of
  a080f18 with an empty home folder and passed in 30 minutes, beside this run's layout work.
- The change's paths through the used spares (``make timing-room-change-final``) and the views against 2.1 were
  first read in the working build, whose top is byte for byte the clean clone's (``cmp`` of ``final.def`` and
  ``final.v``).
- The lane's frozen check holds its netlist, not its base layers (``doc/releases.rst``, open items).
