Alderney-VLS chip integration
=============================

``vls_top`` is delivered as one hard block of 308.448 x 192.240 um (59,296 um2) on ASAP7. The four hardened lanes
stand in a row along its north edge, all at R0, with lane 0 at the west corner. The permute buffer's four memories
stand in two columns east of lane 3, and a strip 34.56 um tall along the south edge holds the rest of the top's
logic and no memory. Every signal pin is on the south or the east edge, and the supplies are M9 straps over the whole
block. It runs from one functional clock, and from release 2.0 one layout ships in two speed grades, 850 MHz and
1 GHz at the SS corner, which differ only in the clock period and the port budgets.

Measured figures come from run 030 (``runs/030-release-2.1.rst``), the build of release 2.1, unless their row or
sentence names another run, such as run 026, the build of release 2.0, or run 021, that of release 1.1. Figures marked "baseline" were measured on
the build of commit 698d211 (the layout of run 014) with the command given beside them.

Changes from release 2.1
------------------------

Release 2.2 adds two register fields and is otherwise release 2.1: the same cells in the same places at both levels,
the lane's files byte for byte, and the top changed in its metal and vias alone. Figures here come from run 033
(``runs/033-release-2.2.rst``).

- ``STATUS`` bit 2 ``STALLED`` is set in every cycle in which some lane has a micro-op to dispatch and no credit for
  it, the condition that ``STALLS`` counts, and is cleared by a write of ``STATUS`` with bit 2 set; a set in the
  cycle of the clear wins. ``ID`` bits 23:16 ``REVISION`` read 1, so ``ID`` reads 0x00010418 (``doc/interface.rst``).
  Software that wrote ``STATUS`` with 0xFF to clear the other bits clears ``STALLED`` as well.
- What the chip sees at the boundary: nothing new. The frozen check compares the finished top with release 2.1's
  routed DEF, rebuilt from its commit by ``make release-2.1``, and finds the same cells in the same places, fill
  included, and 0 changes in the port list, the pin shapes, the pin order and the outline; the lane keeps its
  netlist and base layers as well.
- Spare cells: 9 of the top's 780 are used (``vls_top/vls_top.spares.csv`` marks them and the RTL line that each
  serves), 771 are left at the top and all 156 in each lane.
- Scan: the used spare flop is on top chain 16, which now holds 1,806 registers; the other 19 chains keep their
  lengths. The chain files of the hand-off list the new flop and the polarity of each register after it.
- Timing views: ``make compare-views-2.1`` reads every arc of both releases at zero slew and load, and every arc is
  within 2 ps or 2% of release 2.1's at SS, TT and FF (``runs/excerpts/033_compare_views_2.1.txt``). Only
  clock-to-output arcs moved by more than 0.1 ps: ``result_valid`` late by +6.92 ps at SS (+1.2%), +4.45 ps at TT and
  +3.08 ps at FF, and ``instr_ready`` early by +2.78 ps at FF (+0.9%). The reset net that the change's AOI21 reads
  (``_09280_``) also drives, through a buffer, the gates that hold these two outputs low while the block is in
  reset, and its new 16 um branch slows that path. The views agree with a timing run of the routed top within
  0.90 ps at every corner (``make check-abstract-top``). A chip that timed its side against release 2.1's views needs
  no change.

Changes from release 2.0
------------------------

Release 2.1 adds spare cells to both levels, so that a later fix of a few gates can be made in the metal layers
alone, and is a drop-in for release 2.0 at both grades: the outline, the pins and their order are release 2.0's, and
no instruction changes in function or in cycles. Figures here come from run 030 (``runs/030-release-2.1.rst``).

- What the chip sees at the boundary: nothing new. The sign-off's frozen check compares each finished level with
  release 2.0's routed DEF, rebuilt from its commit by ``make release-2.0``, and finds 0 changes in the port list, the
  pin shapes, the pin order and the outline at the top and at the lane.
- Spare cells. Each lane holds 12 islands and the top 60, each of 13 cells in one row: two tie-low cells, LVT
  inverters (x1, x3), NAND2 (x1, x2), NOR2, AOI21, OAI21, AOI22, XOR2, a ``BUFx6f`` and one RVT scan flop, 1,404
  spare cells in the block (0.91% of its logic cells). Every input is tied low, every output is open, and the flops
  are clock-tree leaves on no scan chain. The hand-off lists them, per level, in ``vls_lane/vls_lane.spares.csv`` and
  ``vls_top/vls_top.spares.csv`` (instance, cell, island, kind, lower-left corner in um, orientation). A metal-only
  change may connect and reroute them but neither resize nor move them (``doc/plan.rst``, "Spare cells").
- Scan: the 20 chains keep their lengths. The rule is now that every flop whose output has a load is on a chain; the
  108 unused spare flops of the block (12 in each lane, 60 at the top) are on none.
- Both levels were laid out again from synthesis with the islands fixed before placement, so nearly every arc of the
  top's views moved. ``make compare-views-2.0`` reads each arc of both releases at zero slew and load; the largest
  moves, in ps, are below (``runs/excerpts/030_compare_views_2.0.txt``). Every port budget of both grades is still
  met at sign-off, and the views agree with a timing run of the routed top within 0.89 ps at every corner (``make
  check-abstract-top``). A chip that timed its side against release 2.0's views times it again.

  ====== =============================== =============================== ===================================
  Corner Setup, largest rise, fall        Hold, largest rise, fall         Clock to output, late and early
  ====== =============================== =============================== ===================================
  SS     +108.6, -42.2                   +57.1, -73.1                     +60.5 / -62.7, +64.6 / -70.6
  TT     +73.6, -18.1                    +35.5, -48.3                     +32.3 / -43.9, +45.5 / -46.1
  FF     +53.8, -8.2                     +26.7, -39.6                     +16.3 / -33.7, +29.3 / -33.7
  ====== =============================== =============================== ===================================

  The largest setup rise is on ``instr_data[4]`` and the largest clock-to-output moves on ``store_data`` bits.
- Power on the workload: 107.28 mW at 850 MHz (107.09 mW in release 2.0) and 125.86 mW at 1 GHz (125.64 mW),
  each lane 21.61 and 25.36 mW (21.56 and 25.29 mW). Leakage at TT is 0.536 mW a lane (0.543 mW) and 0.569 mW in
  the top's own cells (0.565 mW). In the lane the spares leak less than the logic saved with fewer SLVT cells (2.0%
  of its cells against 3.5%); the top, at 7.5% SLVT against 7.0%, leaks 0.004 mW more.
  The static drop reads 1.30% and 1.53% at the top and 0.23% and 0.27% in a lane.
- Clock insertion moved with the new trees, and the flop count rose by the 108 spare flops: see Clocks below.

Changes from release 1.1
------------------------

Release 2.0 ships the block in two speed grades from one layout of each level. Either grade is a drop-in for release
1.1: the outline, the pins and their order are those of release 1.1, and no instruction changes in function or in
cycles. Figures here come from run 026 (``runs/026-release-2.0.rst``).

- Grades and budgets. The 850 MHz grade keeps release 1.1's clock, budgets and SDC. The 1 GHz grade runs ``clk`` at
  1000 ps with the budgets below in Port budgets, from ``constraints/vls_top_1ghz.func.sdc`` and
  ``constraints/vls_top_1ghz.integration.sdc``. One set of Liberty views serves both grades.
- Frozen layout. The sign-off's frozen check compares each finished level with release 1.1's routed DEF, rebuilt from
  its commit by ``make release-1.1``, and finds 0 changes in the port list, the pin shapes, the pin order and the
  outline at the top and at the lane. The top's LEF and the lane's LEF are byte for byte release 1.1's.
- Both levels were laid out again from synthesis, so every arc of the top's views moved. ``make compare-views-1.1``
  reads each arc of both releases at zero slew and load; the largest moves, in ps, are below. The largest falls are on
  ``scan_en``, which case analysis holds at both grades, and on ``load_valid``, whose logic now only selects.

  ====== =============================== =============================== ===================================
  Corner Setup, largest rise, fall        Hold, largest rise, fall         Clock to output, late and early
  ====== =============================== =============================== ===================================
  SS     +38.5, -229.5                   +100.3, -91.8                    +26.2 / -93.9, +79.6 / -75.3
  TT     +27.2, -139.6                   +54.2, -69.1                     +13.6 / -67.1, +47.0 / -49.2
  FF     +21.9, -106.7                   +29.1, -58.9                     +6.6 / -55.0, +27.9 / -34.6
  ====== =============================== =============================== ===================================

- The views now agree with a timing run of the routed top within 2 ps at every corner (``make check-abstract-top``,
  largest difference 1.09 ps). Release 1.1's views asked up to 8.7 ps too little setup on ``result_ready``, and the
  margin that this document told the chip to add is no longer needed.
- Power on the workload: 107.09 mW at 850 MHz (105.84 mW in release 1.1) and 125.64 mW at 1 GHz, each lane 21.56 and
  25.29 mW. The static drop reads 1.30% and 1.53% at the top and 0.23% and 0.27% in a lane.
- Clock insertion moved with the new trees: the mean late insertion of ``clk`` at SS over every clock pin is
  372.4 ps (370.8 ps in release 1.1), from 346.4 to 417.7 ps. The chip's tree must be balanced against the table in
  Clocks below.

Changes from release 1.0
------------------------

Release 1.1 changes one function of the top and keeps release 1.0's outline, pins and lane.

- A masked reduction whose destination is v0, single-width or widening, now writes its result into element 0 of v0
  at its width and keeps every other bit, as section 5.3 of the RISC-V vector specification allows. Release 1.0
  dropped it and set ``STATUS.ILLEGAL``. It runs as a barrier, the reduction, a copy of v0 from the mask layout to
  the result's width through the permute buffer and the element write, so it takes longer than a reduction into
  another register. No other instruction changes in function or in cycles.
- The sign-off's frozen check compares the finished top with release 1.0's routed DEF, rebuilt from its commit by
  ``make release-1.0`` (run 018), and finds 0 changes in the port list, the pin shapes, the pin order and the
  outline. The top's LEF is byte for byte release 1.0's (SHA-256 88ea0f01...).
- The lane is release 1.0's. ``make compare-lane-1.0`` finds each of its hand-off files equal to the 1.0 manifest,
  the GDS apart from its write dates.
- The top was laid out again from synthesis, so every arc of its timing views moved. ``make compare-views-1.0``
  reads each arc of both releases at zero slew and load; the largest moves, in ps, are below. Each stays inside the
  port budgets, which the sign-off holds as before.

  ====== ==================================== ==================================== ============================
  Corner Setup, largest rise and fall          Hold, largest rise and fall          Clock to output, late, early
  ====== ==================================== ==================================== ============================
  SS     +166.2 (``instr_data``), -75.3        +68.0 (``load_data``), -144.0         +83.8 / -26.3, +84.6 / -118.9
         (``load_data``)                       (``instr_data``)
  TT     +97.8 (``instr_data``), -46.7         +41.6 (``load_data``), -85.4          +65.1 / -11.3, +61.0 / -81.7
         (``store_ready``)                     (``instr_data``)
  FF     +62.1 (``instr_data``), -43.7         +36.1 (``instr_data``), -50.8         +55.4 / -2.8, +49.1 / -61.2
         (``store_ready``)                     (``instr_data``)
  ====== ==================================== ==================================== ============================

  The largest setup rises are on ``instr_data``, whose inputs now take hold buffers so that flat timing keeps 10 ps
  of hold on them (run 021); the largest clock-to-output rises are on ``instr_ready``.

- The clock insertion moved with the new tree: the mean late insertion of ``clk`` at SS is 370.8 ps (384.2 ps in
  release 1.0) and that of ``scan_clk`` 611.4 ps (571.7 ps). The chip's tree must be balanced against the table in
  Clocks below.
- The views are now written with the inputs of a gate timed one at a time (run 019). ``make check-abstract-top``
  still fails on release 1.1, and now on the optimistic side: the view of ``result_ready`` asks up to 8.7 ps less
  setup than a timing run of the routed top (4.9 ps at TT, 3.0 ps at FF), and that of ``instr_valid`` 2.8 ps less
  at FF. The paths run through a full adder's arc from its carry output to its sum output, which the sign-off
  times and the writer does not follow (run 019 found that disabling the arc there leaves the view unchanged). The
  chip should read the setup of those two inputs 9 ps longer at SS than the views say.

Outline and orientation
-----------------------

=================== ==================================================================================
Item                Place (um, from the south-west corner)
=================== ==================================================================================
lanes 0 to 3        58.32 x 157.68 each, at x = 0, 68.256, 136.512 and 204.768, y = 34.56
permute memories    two columns of two ``fakeram7_256x32``, x = 273.088 (MY) and 300.088 (R0),
                    stacked from the north edge
strip               y = 0 to 34.56, the full width
=================== ==================================================================================

The layout is drawn at R0, and the chip may place it at R0, MX, MY or R180. A quarter turn would put the south pins
on a vertical edge, where their M5 layer cannot leave them. Pin centres lie on the 48 nm M4 and M5 tracks, 12 nm from
the block's origin, so the chip should place the origin on a multiple of 48 nm.

Pins
----

Each signal pin is a 24 x 84 nm rectangle that touches the die edge. The south edge carries the load-store unit's
bytes in its order, byte 0 at the west corner, and for each byte its eight ``load_data`` bits, its ``load_strb`` bit,
its eight ``store_data`` bits and its ``store_strb`` bit. The handshakes and the instruction and result ports follow
to the east, each bus in bit order. Positions are those of the routed top of run 017
(``build/backend-top/final.def`` and ``pin_order.txt``), equal to those of the baseline build and, by the frozen
check, of release 1.1 (run 021).

=========== ============================================= ===== ========= ====================== =============
Group       Pins                                          Count Edge      Span (um)              Pitch
=========== ============================================= ===== ========= ====================== =============
bytes       ``load_data``, ``load_strb``, ``store_data``, 576   south, M5 x = 1.068 to 58.284    96 nm
            ``store_strb``, byte 0 to 31
handshakes  ``load_valid``, ``load_ready``,               4     south, M5 x = 59.916 to 63.612   about 1.2 um
            ``store_valid``, ``store_ready``
instruction ``instr_data``, ``instr_ready``,              130   south, M5 x = 64.860 to 223.452  about 1.2 um
            ``instr_valid``
result      ``result_data``, ``result_error``,            67    south, M5 x = 224.700 to 305.820 about 1.2 um
            ``result_ready``, ``result_valid``
clocks      ``clk``, ``rst_n``, ``scan_clk``, ``scan_en`` 4     east, M4  y = 2.412 to 4.428     about 0.67 um
scan        ``scan_in``, ``scan_mode``, ``scan_out``      41    east, M4  y = 5.148 to 32.220    about 0.67 um
=========== ============================================= ===== ========= ====================== =============

The 576 byte pins sit together under lane 0. Spread under all four lanes, the load and store paths pulled the top's
logic apart, and global route missed setup by 130 ps on the dispatcher's paths (run 015).

Eleven bits of ``instr_data`` are never read: 34, 35, 42, 43 and 57 to 63 (the reserved packet bits, and vta and vma,
since tail and inactive elements are always left undisturbed).

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers, not from the clock pin. An input budget is the
time that the chip's launching register and wire may take after that arrival, and an output budget the time that the
chip's side needs before the next edge. Every minimum is 0 ps, so the chip must hold each input until that arrival,
and no output changes before it. The budgets assume ``BUFx4_ASAP7_75t_L`` driving each input and 10 fF on each
output. Only the functional budgets differ between the grades.

====== ===================================================== ================= =================
Mode   Ports                                                 850 MHz           1 GHz
                                                             input / output    input / output
====== ===================================================== ================= =================
func   ``instr_*``, ``result_*``                             640 ps / 590 ps   545 ps / 502 ps
func   ``load_*``, ``store_*``                               530 ps / 470 ps   451 ps / 400 ps
func   ``rst_n``, ``scan_clk``, ``scan_mode``, ``scan_en``,  640 ps / 590 ps   545 ps / 502 ps
       ``scan_in``, ``scan_out``
shift  every port                                            5 ns / 5 ns       5 ns / 5 ns
====== ===================================================== ================= =================

Each grade has its own SDC in ``constraints/`` and its own limits in ``signoff/``, and both share the shift
SDC ``constraints/vls_top.shift.sdc``:

======= ========================= ================================ ============================
Grade   Block SDC, func           Integration SDC, func and shift  Sign-off limits
======= ========================= ================================ ============================
850 MHz ``vls_top.func.sdc``      ``vls_top.integration.sdc``      ``vls_top.limits.toml``
1 GHz   ``vls_top_1ghz.func.sdc`` ``vls_top_1ghz.integration.sdc`` ``vls_top_1ghz.limits.toml``
======= ========================= ================================ ============================

The chip reads the integration SDC of its grade once a mode, with ``vls_top_mode`` set to ``func`` or ``shift``. It
holds the block's clock, case analysis, budgets, drivers and loads without the derates, which the chip sets for
itself, and ``make check-integration-sdc`` holds it to the block's SDC of the same grade in each mode.

The block's own timing at each pin and corner is in the top's Liberty views ``build/handoff/vls_top/vls_top_SS.lib``,
``vls_top_TT.lib`` and ``vls_top_FF.lib``, written by ``make handoff`` from the routed top. One set of views serves
both grades, since they hold the block's arcs and not its budgets. Chip timing should read those views and hold its
own side to the budgets of its grade. The views of release 1.0 ask up to 9.8 ps more setup and 8.0 ps more hold than
the routed top on a few valid and ready inputs. Written as the flow now writes them, with each input of a gate timed
alone, they agree with it within 2 ps at every corner (run 019).

``scan_mode`` and ``scan_en`` are held by case analysis in both modes, so no path from these pins is timed at
sign-off. The chip must treat both as static and change them only while ``clk`` and ``scan_clk`` are stopped.

Clocks
------

============ ========== ================== ============================================ ======================
Clock        Grade      Period             Mode                                         Uncertainty
============ ========== ================== ============================================ ======================
``clk``      850 MHz    1176 ps            func (``scan_mode`` = 0, ``scan_en`` = 0)    35 ps setup, 8 ps hold
``clk``      1 GHz      1000 ps            func (``scan_mode`` = 0, ``scan_en`` = 0)    35 ps setup, 8 ps hold
``scan_clk`` both       10 ns (100 MHz)    shift (``scan_mode`` = 1, ``scan_en`` = 1)   35 ps setup, 8 ps hold
============ ========== ================== ============================================ ======================

Both clocks meet in ``vls_clock_mux`` (``rtl/vls_clock_mux.sv``), an AO22 cell with ``scan_mode`` and its inverse as
selects, which drives the top's tree and the four lanes' ``clk`` pins. It is not a glitch-free mux, which is a
further reason to switch ``scan_mode`` only with both clocks stopped. The memories hang on the register tree, so they
are clocked with the flops that feed them.

The chip's clock tree must be balanced against the insertion delay below, from the clock pin to the clock pins of all
36,224 flops of both levels (the 108 spare flops included), because the port budgets count from their mean. Late arrivals are the setup view and
early arrivals the hold view, both with the 5% derates of ``constraints/derates.sdc`` and the SDC's
``BUFx4_ASAP7_75t_L`` on the clock pin. ``make clock-insertion`` gives them, one mode and corner a session
(``scripts/clock_insertion.tcl``), in run 030; insertion does not depend on the grade.

================= ============================ ============================
Clock, corner     Late (ps)                    Early (ps)
================= ============================ ============================
``clk``, SS       341.3 to 401.8, mean 363.4   287.4 to 345.5, mean 308.0
``clk``, TT       259.9 to 302.2, mean 275.5   220.3 to 261.2, mean 234.8
``clk``, FF       214.6 to 246.9, mean 227.1   182.8 to 214.1, mean 194.1
``scan_clk``, SS  459.5 to 520.0, mean 481.5   394.5 to 452.6, mean 415.1
``scan_clk``, TT  333.9 to 376.2, mean 349.6   287.6 to 328.4, mean 302.0
``scan_clk``, FF  264.1 to 296.4, mean 276.6   227.9 to 259.2, mean 239.2
================= ============================ ============================

The 20 memories' clock pins see 336.7 to 406.9 ps late at SS. The top's own flops are clocked 17 to 28 ps later than
the lanes' on average (mean 379.1 ps late at SS against 350.8 to 362.0 ps in the lanes). Both grades' port and clock
checks pass with this spread, and flat timing holds +12.7 ps at FF. Against release 2.0 the mean late insertion of
``clk`` fell by 9.0 ps at SS and that of ``scan_clk`` by 3.2 ps.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``. It passes three registers to every destination, and a stretcher
holds the internal reset for at least four cycles however short the pulse. The timeline is in ``doc/interface.rst``
(Reset). With edge *k* the first at which ``rst_n`` is sampled low and edge *m* the first after it at which it is
sampled high:

- from cycle k+1 the ready and valid outputs are low
- the internal reset of the top and the lanes is active from cycle k+3 to cycle m+5
- cycle m+6 is the first cycle after reset

================ ================================================================================================
Port             In cycle m+6
================ ================================================================================================
``instr_ready``  high, so a packet offered from cycle m on is taken at the end of m+6
``load_ready``   low until a load has left the instruction queue
``result_valid`` low until the first result
``store_valid``  low until the first store beat
data outputs     ``result_data``, ``result_error``, ``store_data`` and ``store_strb`` have no meaning while their
                 valid is low
``scan_out``     no meaning in functional mode
================ ================================================================================================

Reset empties every queue, drops everything in flight and sets the configuration registers to their reset values.
The vector registers keep their contents, with every layout marked unknown.

Test
----

Every flop is a scan flop, and every flop whose output has a load is on a chain; the 108 spare flops of release 2.1
drive nothing and are on none. ``scan_mode`` switches every register to ``scan_clk`` through the clock mux, and
``scan_en`` is the shift enable of every flop and the test enable of every clock gate. Shift runs with both high, at
up to 100 MHz. Chain *c* runs from ``scan_in[c]`` to ``scan_out[c]`` and starts and ends at a register beside its
pins. The lengths below were counted in ``build/backend-top/scan_chains_final.txt`` of runs 017, 021, 026 and 030, which
give the same, as one plus the highest position of each chain. The file also gives each chain's order and the polarity of every stage.

===================== ========================================== ================================================
Chains                Through                                    Flops
===================== ========================================== ================================================
0 to 3                the top's own flops                        1,809 each
4 + 4l to 7 + 4l      a chain of lane l, then the top's flops    1,805 each, 1,737 or 1,738 of them in the lane
                      nearest that lane's output
===================== ========================================== ================================================

Runs 017, 021, 026 and 030 shifted every chain of the final netlists (``make check-scan-final-top``). Only shift and functional
operation are signed off. Capture at ``scan_clk`` (``scan_mode`` = 1, ``scan_en`` = 0) is timed by
``make flat-timing-top`` alone, whose shift mode releases ``scan_en``.

Power
-----

The supply pins are ``VDD`` (28 straps) and ``VSS`` (29 straps) on M9, each 1.6 um wide and 190.6 um long and
10.8 um apart for each net. They are the upper half of a mesh whose M8 straps have the same width and pitch. Below
it lie M7 straps 5.4 um apart, which reach the lanes' M6 supply pins, and the M5 and M6 straps of the strip and the
lanes (``flow/pdn.tcl``, ``flow/settings/vls_top.tcl``).

The drop analysis assumes bumps in seven columns and eight rows, centred at x = 22.0, 66.1, 110.2, 154.2, 198.3,
242.4 and 286.4 um and y = 12.0, 36.0, 60.1, 84.1, 108.1, 132.2, 156.2 and 180.2 um. VDD takes the rows at 12.0,
60.1, 108.1 and 156.2 um and VSS the others, 28 bumps each with 16 um pads. Each bump feeds every M9 strap of its net
under its pad at three points 6 um apart, listed under ``[power]`` in ``signoff/vls_top.toml``. A chip that feeds
the block in another way must repeat the drop analysis.

=============================================== ======= ============================================ =======
Figure                                          Budget  Measured, 850 MHz and 1 GHz                  Run
=============================================== ======= ============================================ =======
power of the whole block on the workload, TT            107.28 mW, 125.86 mW                         030
power of each lane, memories included                   21.61 mW, 25.36 mW                           030
static drop in a lane, from ideal pins          1.0%    0.23%, 0.27%                                 030
static drop at the top, bumps to lanes          2.0%    1.30%, 1.53%                                 030
=============================================== ======= ============================================ =======

The two shares make up the 3% budget, and the two measured drops add up to 1.53% at 850 MHz and 1.80% at 1 GHz. Each
level's analysis adds each of its own memories at full read rate, 1.2 mW at 850 MHz and 1.42 mW at 1 GHz, and the
top's draws each lane's own power of the same grade at the lane's supply pins.

Routing layers
--------------

The lanes route on M1 to M6 and the top on M1 to M7, and M8 and M9 carry only the supply mesh. No routing layer over
the block is left to the chip. The chip connects to the M9 straps from above, through V9 and the kit's pad layer.

Interfaces
----------

The load-store unit's beat rules (beat counts, strobes, failed accesses and the forms that it must serve) are in
``doc/interface.rst``, section Load and store beats. The instruction and configuration packets and the register map
are in its sections Instruction packet and Configuration registers, and the outcome wherever two requests meet is in
Ordering where requests meet.

Known departures
----------------

This section follows ``doc/interface.rst`` and must change with it. The legal overlaps of two EEWs in section 5.2 of
the standard (a widening instruction's narrow source in its destination group, a narrowing instruction or compare
writing the lowest register of a source group, a widening reduction writing one of its sources) run as the standard
defines them, at the cost of a barrier and a pass of the overlapping registers through the permute buffer. So does a
masked reduction that writes its result into v0, which section 5.3 allows and the unit takes since release 1.1.

The subset that ``doc/interface.rst`` states (Supported instructions) matters to the core and the load-store unit:

- strided loads and stores are taken as unit-stride, because the load-store unit delivers data in element order
- floating point, fixed point, SEW 64, indexed and segment accesses and whole-register moves change no state and set
  ``STATUS.ILLEGAL``
- a masked instruction may not write v0 unless its destination is a mask or it is a reduction, and is dropped with
  ``STATUS.ILLEGAL``
- other overlaps that the standard reserves are not detected and leave the destination unspecified
- vstart is always 0

Set-up
------

Every step reads a restricted copy of the ASAP7 platform, made by ``flow/platform.sh`` from
``$FLOW_HOME/platforms/asap7`` without the files that name the withdrawn ``fakeram_256x64``. To build it alone, run
``make setup``, or ``flow/platform.sh DEST`` with ``FLOW_HOME`` set. The script writes a manifest of SHA-256 sums,
checks the copy against it and leaves an up-to-date copy as it is. It fails when the installed platform no longer
names the withdrawn macro. Into an empty build folder it wrote 193 files in 2.6 s and left out the macro's LEF,
Liberty and Verilog model. ``make check-withdrawn`` then shows that a netlist which uses the withdrawn macro fails to
link against the copy.
