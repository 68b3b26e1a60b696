Alderney-VLS memories
=====================

The architecture was drawn around ``fakeram_256x64``, a single-port macro of 256 words of 64 bits: two for each
lane's register slice and two for the permute buffer, ten in all. The memory release withdraws it. We rebuild every
256 x 64 bank from a pair of ``fakeram7_256x32`` split by width, which gives 20 macros in the block.

========= =============== ============================================ ======
Where     Module          Banks                                        Macros
========= =============== ============================================ ======
each lane ``vls_slice``   ``u_slice.u_bank0``, ``u_slice.u_bank1``     4
top       ``vls_permute`` ``u_permute.u_bank0``, ``u_permute.u_bank1`` 4
block                     four lanes and the top                       20
========= =============== ============================================ ======

``designs/vls_lane.json`` and ``designs/vls_top.json`` both name ``fakeram7_256x32`` as their only memory.

The pair
--------

Each bank is a ``vls_sram_256x64`` (``rtl/vls_sram_256x64.sv``), the only module that names the macro. Its two
macros share the clock, address, chip enable and write enable. ``u_low`` holds bits 31:0 of the word and ``u_high``
bits 63:32. A pair therefore behaves as the old macro did in every cycle, and bank conflicts and every cycle count of
the reference model are unchanged.

The macro is 8.36 x 42.0 um. All 75 signal pins lie on M4 along its west edge, and its supply pins are M4 bars that
the M5 straps reach (``flow/pdn.tcl``). It has no write mask, so every write replaces a whole 32-bit word.

Placement
---------

``flow/macros.tcl`` finds the pairs by query and places each as a stack against the north edge, ``u_high`` above
``u_low``. Bank 0 forms the west column, mirrored (MY), and bank 1 the east column at R0, so that both pin edges face
the logic between them. Each macro's y lies on the 48 nm M4 track grid, or its pins miss the tracks. The two macros
of a stack stand 96 nm apart, because the upper one's lowest pin comes too close to the lower one's M4 obstruction
when they abut. Every macro has a 2.0 um halo. Positions are those of the baseline build's final DEF files.

===== ============================================= ================ ===========================
Level Columns (x, um)                               Rows (y, um)     Between the columns
===== ============================================= ================ ===========================
lane  0 (MY) and 49.960 (R0), flush with the sides  115.680, 73.584  operand logic
top   273.088 (MY) and 300.088 (R0), east of lane 3 150.240, 108.144 crossbar and reduction tree
===== ============================================= ================ ===========================

Read cycle
----------

The register read must stay one cycle from the address registered in the macro to the registered operand. The
lane's operand collector grants one row read a cycle and sends the row address to both banks of the slice, whose
macros register it at the end of that cycle. In the next cycle the data leave the macros 218 ps after the clock (the
typical view, 240 ps with the late derate) and pass the slice's half swap, a 2:1 mux whose select is a flop
(``rtl/vls_slice.sv``). They then enter one of the collector's row buffers, or go straight on to the operand
registers of the execute stage when an issuing micro-op needs the row in that cycle
(``rtl/vls_lane_collector.sv``). The width split adds nothing to this path, because each macro of a pair drives its
own half of the word. A split by depth would put a bank mux after the access, which is why ``fakeram7_128x64`` was
rejected (``doc/plan.rst``, Memories).

The worst slack at the memories' pins was read on the baseline build at commit 698d211, in a timing session
(``sta -threads 4``) that loads both levels in functional mode as ``scripts/flat_timing.tcl`` does and takes
``slack_max`` at SS and ``slack_min`` at FF of every memory pin. The figures rest on the typical view and are
estimates.

=========== ================== ================ ================= ===============
Memory pins Setup at SS, lanes Setup at SS, top Hold at FF, lanes Hold at FF, top
=========== ================== ================ ================= ===============
inputs      +86.5 ps           +102.2 ps        +21.4 ps          +26.6 ps
``rd_out``  +201.2 ps          +241.1 ps        +194.3 ps         +239.3 ps
=========== ================== ================ ================= ===============

Views and sign-off
------------------

The kit's Liberty for ``fakeram7_256x32`` is one typical view (TT, 0.7 V, 25 C). The flow, the flat timing and the
sign-off read it at every corner (``corner_libs`` in ``flow/settings/asap7.tcl`` and the ``[[macro]]`` entries of
``signoff/vls_lane.toml`` and ``vls_top.toml``). ``constraints/derates.sdc`` derates its delays by 0.90 early and
1.10 late, twice the margin of the standard cells. Every figure that rests on the macro's timing or power is
therefore an estimate, at SS and FF above all.

The kit's Verilog model ORs each write into the old word and drives X while idle, so every simulation and both
sign-off configurations use ``sim/fakeram7_256x32.sv`` (plain overwrite, output held while idle, old data on a write
cycle).

====== ================================================ =============================================== ===
Check  What                                             Result                                          Run
====== ================================================ =============================================== ===
macros inside the die, on grid, no overlap, supply pins lane 7 of 7, top 11 of 11 items                 014
       on the grid, LEF, Liberty and model pins agree
sdc    10% derates on instances with a typical view     passed at both levels                           014
       only
slack  setup at SS and hold at FF, all paths            lane +44.0 and +10.3 ps, top +53.5 and +11.4 ps 014
clock  late arrival at the 20 memories at SS            336.2 to 396.5 ps, flops 345.3 to 383.1 ps      014
power  a lane's four memories on the workload at TT     14.55 mW of the lane's 21.16 mW                 014
ir     static drop, 1.2 mW added for each memory        lane 0.23%, top 1.30%                           014
====== ================================================ =============================================== ===

Not checked: the macro's timing at SS or FF, for which the kit has no view, and its layout. The kit has none, so the
GDS holds each macro as a black box, and DRC and LVS stop at its pins.

Shapes not chosen
-----------------

The record gives a reason only for ``fakeram7_128x64``. For the other shapes of the restricted kit, the table states
how each would build one 256 x 64 bank, from its LEF size and ports. None of them was placed or timed. Every shape has
the same single port (``clk``, ``ce_in``, ``we_in``, ``addr_in``, ``wd_in``, ``rd_out``) and none has a write mask.
The release change also asks for shapes of at most half the withdrawn macro's capacity (8 Kbit).

==================== ============== ======================================================================
Shape                Size (um)      For one 256 x 64 bank
==================== ============== ======================================================================
``fakeram7_256x32``  8.36 x 42.0    two side by side, 702 um2, nothing added to the read (chosen)
``fakeram7_128x64``  16.72 x 21.6   two by depth, 722 um2, a bank mux after the 218 ps access (rejected)
``fakeram7_256x34``  8.93 x 42.0    8.5 Kbit, two side by side with two bits of each word unused, 750 um2
``fakeram_512x8``    4.18 x 42.0    eight side by side with half their words unused, 1,404 um2, and 80
                                    macros in the block
64 or 32 words       5.32 x 11.2 to ``fakeram7_64x21``, ``64x25`` and ``64x28``, ``fakeram_64x20``,
                     14.63 x 6.0    ``64x22`` and ``32x46``: four or eight deep, 12 to 16 macros and a 4:1
                                    or 8:1 mux after the access
``fakeram_256x128``  16.72 x 84.0   32 Kbit, which could hold a lane's slice whole, since a lane reads and
                                    writes a 128-bit row at one address of both banks, but not the permute
                                    buffer, whose banks take different addresses
``fakeram7_64x256``  33.25 x 46.8   16 Kbit in 256-bit words, so a 64-bit write needs a read first and a
                                    read needs a 4:1 mux
``fakeram7_256x256`` 33.25 x 84.0   64 Kbit
``fakeram7_2048x39`` 20.33 x 166.6  78 Kbit
==================== ============== ======================================================================
