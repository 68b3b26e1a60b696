024: both levels laid out to the 1 GHz constraints
==================================================

The first attempt at the 1 GHz grade changes only synthesis and the constraints the flow reads, with release 1.1's
RTL, floorplan and pin scripts (commit e543bba, built in a worktree of its own with 8 threads). It takes three of the
plan's fixes together, since each answers a class of run 022:

- synthesis, placement, repair and the lanes' views read the 1 GHz SDCs, so every stage aims at 1000 ps;
- synthesis leaves the full adder out (``FAx1``, whose carry-to-sum arc the top's views lost) and runs at high effort;
- synthesis counts an SLVT cell as 15% larger than its RVT twin (0.04 before), so LVT comes first.

Each stage was judged before the next was started: the lane at placement, the tree stage and global route, the top
at placement and global route, and detailed routing only once global route met setup and hold.

Results
-------

============================== ================== ================== ==========================================
Stage (SS setup, FF hold)      Lane               Top                Note
============================== ================== ================== ==========================================
synthesis, cells               25,768             28,584             run 021: 23,739 and 28,964
synthesis, LVT / SLVT          11.5% / 2.1%       11.2% / 3.4%       run 021's synthesis: 6.8% / 5.3% (lane)
placement (flow's estimate)    +67.7 ps           -56.0 ps           top: event counters, ``load_valid``
tree stage, before repair      -104.8 ps          ..                 repair swapped 10,561 cells' threshold
global route                   +14.7 / +11.7 ps   +7.5 / +10.1 ps    flow's own timing on the lanes' views
final cells                    28,769             39,239             run 021: 27,296 and 40,988
final RVT / LVT / SLVT         86.9 / 10.2 / 2.9% 75.9 / 12.8 / 11.3%
utilization after routing      71.3%              75.3%
sign-off slack at 1 GHz        +24.8 / +9.6 ps    passes             ``vls_*_1ghz``, ``--only timing``
============================== ================== ================== ==========================================

Flat timing of the routed levels (``scripts/flat_timing.tcl``):

============================ ============ ==========
Flat check                   Slack        Failing
============================ ============ ==========
func, 1 GHz, SS setup        +19.3 ps     0
func, 850 MHz, SS setup      +132.8 ps    0
func, 1 GHz, FF hold         +9.5 ps      0
shift, FF hold               +9.5 ps      0
============================ ============ ==========

At SS the top's flops are now clocked 381.6 ps after the clock pin on the mean and lane 0's 372.0 ps, about 10 ps
apart where run 021 had 32 to 40 ps, and the memories spread over 77.1 ps (103 ps in run 021). The top's cell count
fell although a quarter of its cells moved off RVT, mostly because it needed 2,978 hold cells against 4,074 in run
021 (the lane 613 against 1,005); the smaller offset between the levels' clocks is the likely cause, not shown apart.

Views
-----

``make check-abstract-top`` passes at every corner: no setup, hold or clock-to-output arc of the top's views is off by
more than 2 ps or 2% from a timing run of the routed top, the largest being 0.75 ps. Release 1.1's views were up to
8.7 ps optimistic on ``result_ready`` through the full adder's carry-to-sum arc; with the full adder out of synthesis
that arc is gone.

Slew at the clock mux
---------------------

The top's sign-off failed one item outside timing: the output of ``u_clock_mux.u_invert``, the inverse of
``scan_mode`` that selects the clock, reached 328.1 ps of slew at the buffer it drives, against 320 ps. Case analysis
holds that net constant in functional mode, so the flow's repair never timed it, and setup repair had taken the
inverter from the RTL's INVx2 down to INVx1. A first fix, repair of slew with 10% in hand and with the nets under case
analysis included (75e2f49), routed again from global route, read 357.5 ps: repair still saw no slew on that net.
The second keeps the inverter at its RTL size (``set_dont_touch`` in the tree stage, f51dfa9). Both stay in the flow.

The plan's RTL fix for the handshake inputs was not needed for the grade on this run. It follows in the final build
as the plan's class of its own (design review R27, run 025), and the final build (run 026) carries all of the above.
Excerpts: ``runs/excerpts/024_first_1ghz_layout.txt``.

