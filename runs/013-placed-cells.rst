013: three attempts at the placed cell count
=============================================

Run 012 placed 154,889 cells (4 x 28,569 + 40,613) against about 121,000, of which synthesis gives 123,317
(4 x 23,815 + 28,465, within 2% of the plan). The backend added 4,754 cells a lane and 12,148 at the top. By the
instance names, the lane's were mostly 2,510 hold buffers and about 1,400 setup-repair buffers (the count on the same
placement in the scratch runs below), the rest port, clock and scan-enable buffers; the top's were 4,752 hold
buffers and, by run 010's netlist, about 4,100 slew buffers (most of them added at global route on nets into and
over the lanes) and 1,500 setup-repair buffers. Port buffers stay (sign-off's ``electrical`` check asks for one at each port that switches), and
``LANE_QUEUE_DEPTH`` stays at 24, so the attempts went at the buffers. Each was run on the lane alone first (the flow's
tree and route scripts on the same stitched placement, in scratch folders), and the adopted one through both
levels.

Where the hold buffers come from
--------------------------------

The lane's tree stage found 1,146 endpoints short of its 10 ps hold margin at FF when it came to hold repair. By pin, 1,962
of the 2,510 hold buffers of run 012 fed SI pins. A histogram of the shift paths' hold slack after the tree (8_stitch
plus the tree, before repair) gave 826 SI pins between 0 and 10 ps and 13 below 0. Of the shift paths with less than
10 ps, all 835 joined flops on two different clock leaves; the 1,865 paths within one leaf all had 10 ps or more.
Turning off threshold swaps in setup repair (``-skip_vt_swap``) changed nothing (1,137 endpoints), since the misses
were there before it.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Attempt
     - Lane (placed cells, hold buffers)
     - Top
     - Outcome
   * - none (run 012)
     - 28,569; 2,510
     - 40,613; 4,752
     - 154,889 (+28.0%)
   * - 1. scan chains taken leaf by leaf after the tree (``flow/scan_reorder.tcl``)
     - 26,777; 719; setup at global route +37.3 ps
     - 38,390; 2,482; setup at global route +45.5 ps
     - adopted: 145,498 (+20.2%); leaf changes along the chains 5,049 to 522 (lane), 4,788 to 591 (top)
   * - 2. the kit's delay cells (HB1xp67 to HB4xp67) freed for hold repair, on top of 1
     - 26,631 against 26,839 on the same base (-208)
     - global route stopped at -165.0 ps setup at SS, 660 endpoints at clock-gate enables
     - rejected: the delay cells that the tree stage put on short enable paths at FF were too slow for those paths
       at SS once the wires came in, and setup repair could not take them out
   * - 3. global placement without keeping its own repair (``-keep_resize_below_overflow 0``), on top of 1
     - 26,409 against 26,839 (-430; 987 repair buffers for 1,406); placement WNS -486 ps unrepaired, setup at
       global route +17.3 ps against +27.0 ps
     - not run
     - rejected: 1.2% fewer cells for 10 ps of the lane's setup margin

Side trial with attempt 1: no hold margin at the tree stage, leaving the padding to global route. It gave 26,839
cells in the lane (62 more than with the 10 ps margin, and setup at global route +27.0 ps) and 39,124 at the top,
so the margin stays.

The first two full runs of attempt 1 failed the project's shift check of the final top (9 and then 4 of 20 chains):
the reorder had bypassed the inverter ahead of an odd stretch's tail, and the top's own chains, which start from the
tail register's functional net, had their start moved to the head register's QN. Both are mended in the script,
and the check passes on all 20 chains.

What is left
------------

The best figure is 145,498 placed cells, 20.2% over the estimate, and the item stays open in ``signoff/pending``.
By name, the lane of attempt 1 holds 23,419 cells from synthesis (23,655 with its rebuilt logic), 1,375 setup-repair
buffers, 719 hold buffers, 411 port buffers, 282 clock and 284 scan-enable buffers. The top holds 28,053 from
synthesis, 4,064 slew buffers, 2,482 hold buffers, 1,536 setup-repair buffers, 775 cells of rebuilt logic, 815 port
buffers, 364 clock and 282 scan-enable buffers. Most of the top's slew buffers come from the router's own repair
of nets into and over the hardened lanes for crosstalk, which no sign-off limit asks for and which we found no
command to turn off.
