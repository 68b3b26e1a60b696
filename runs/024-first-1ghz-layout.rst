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
sign-off timing at 1 GHz       +24.8 / +9.6 ps    see below          ``vls_lane_1ghz``, ``--only timing``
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

The plan's RTL fix for the handshake inputs was not needed for the grade on this run; it follows in the final
build as the plan's class of its own (design review R27), with its cost measured there.
