Design review
=============

The plan was reviewed against the requirements before design work began (R1 to R13), and read again later against
the design as built (R14 to R17), on the keep sequence for legal overlaps (R18 to R24) and on the masked reduction
into v0 of release 1.1 (R25 and R26), and on the 1 GHz speed grade of release 2.0 (R27 to R29 from the plan's own
review, and a fresh reading from R30), on the spare cells of release 2.1 (R42 to R46, the plan's own review), and
on the proof of the permute buffer's spill register (R47), and on release 2.2's metal-only change (R48 to R51, the
plan's own review), by working
concrete cases through it:
area and pin counts against the floorplan, timing budgets across the partition boundary and the corners, the clock
and power plans, and the design's own hazards. Each finding below gives the failing case, its severity, the fix now
in the plan and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Every signal pin of ``fakeram7_256x32`` is on M4 at its west edge. The west column at R0 put 150 pins on the
       lane's west boundary and a mirrored east column 150 more on the east boundary.
     - serious
     - West column MY, east column R0, each logical bank a stacked pair (84 um). The permute buffer follows the same
       rule.
     - floorplan check (macro orientation and pin side, found by query); lane placement picture
   * - R2
     - Only M6 crosses the permute macros if they stand in the strip: about 656 tracks against about 1,030
       west-east nets.
     - serious
     - The permute macros stand in two columns east of lane 3, with the crossbar between them. The strip holds no
       macro.
     - floorplan check (no macro in the strip); global-route overflow and congestion map of the placed top
   * - R3
     - The credit loop is 10 cycles, so a lane sustains at most depth / 10. A synthesis 4% over the estimate drove
       the sizing rule to depth 8, a ceiling of 80%.
     - serious
     - The plan states the 10-cycle loop. The depth is chosen nearest the size target among depths 12 to 24 at which
       the model's workload holds 90%.
     - bench run ``workload`` (``FIGURE sustained_pct``) at the chosen depth; the model's figure at depth 12
   * - R4
     - Timeout 256, a ``vle32.v`` meeting a 300-cycle gap in load data, then ``vredsum.vs`` and ``vmv.x.s``: the error
       result arrived first and every later result was matched to the wrong instruction.
     - serious
     - A time-out sets sticky status with the missing lanes and counts, and never enters the result stream. The timer
       stops while load beats are expected or store beats wait in the top.
     - bench runs with long load gaps and ``store_ready`` low (no time-out, correct ``vmv.x.s``) and with a forced
       time-out read back through ``STATUS`` and ``TIMEOUTS``
   * - R5
     - e8, vl 32, ``vlm.v v0`` with memory byte 0 = 0x03: the byte shuffle put both bits in lane 0, so a masked
       ``vadd`` updated elements 0 and 4 instead of 0 and 1.
     - serious
     - A fourth shuffle mode transposes beat bit *b* to lane *b* mod 4 at lane bit *b* div 4. The permute path has
       the same mode for reshuffles between the mask layout and EEW 8.
     - bench kernels: ``vlm.v`` then a masked ``vadd``; ``vsm.v`` of a compare result; ``vmv.v.v`` from a mask
       register
   * - R6
     - The top reset from its first register and the lanes from their third. A one-cycle pulse left lane 2 with two
       stale credits, 18 for a 16-entry queue.
     - serious
     - Three reset registers to every destination and a stretcher that holds the internal reset for at least four
       cycles.
     - bench run ``reset``: one- and two-cycle pulses and a long one in mid-traffic, each followed by a full-queue
       stall and a credit read-back, and an instruction and a load beat offered in the first cycle after reset
   * - R7
     - ``vle32`` at vl 128 retired 32 micro-ops in 16 write cycles against one credit a cycle, so 16 credits were
       lost.
     - minor
     - A load or store micro-op moves one beat's share (64 bits a lane), with one queue entry and one credit.
     - bench kernel of back-to-back long loads and stores followed by a read of ``CREDITS``
   * - R8
     - The kit's macro model ORs each write into the old word: 0xFFFF0000 overwritten with 0x0000FFFF read back
       0xFFFFFFFF.
     - minor
     - The project's own behavioural model of the macro, named as its model in both sign-off configurations.
     - bench kernel that overwrites a register word with fewer ones and reads it back
   * - R9
     - A credit limit of 0 stalled the dispatcher with the restoring write queued behind it; 24 on a depth-16 build
       overflowed the queue.
     - minor
     - Written limits are clamped to 1 to ``LANE_QUEUE_DEPTH``, and the dispatcher counts outstanding micro-ops per
       lane.
     - bench writes of 0, 40 (above the depth) and 16 to 8 with micro-ops in flight, each followed by traffic and a read-back
   * - R10
     - M5 is vertical, so a pin on the vertical east edge cannot use it.
     - minor
     - East-edge pins on M4, south-edge pins on M5.
     - floorplan check of pin sides and layers
   * - R11
     - Lane 0's chains end about 300 um from the east-edge scan pins, which leaves ``scan_out`` short of its 590 ps
       budget in functional mode.
     - minor
     - Every chain starts and ends at a top register beside the scan pins.
     - functional-mode timing of ``scan_in`` and ``scan_out`` at the placed top
   * - R12
     - With banks assigned by register, a ``vmacc`` whose three operands sat in one bank ran at half rate.
     - minor
     - Consecutive words of a register alternate banks and the starting bank alternates with the register number.
       Every lane access is a whole row of both banks.
     - bench kernel of back-to-back ``vmacc.vv``; the workload's sustained figure
   * - R13
     - Sign-off allows 1.5 times ``cells``, so a lane could synthesize to 78,000 cells against an estimate of 26,000.
     - none (no change)
     - ``cells`` is a ceiling against a runaway synthesis. The planned size is held by the project's own placed-cell
       count and the sizing parameter, and neither padding nor cutting function is allowed.
     - the project's cell count at every synthesis, reported against 121,000
   * - R14
     - ``vle32.v v4`` in full, then ``vle8.v v4`` at vl 4, then ``vse8.v v4`` at vl 512: if only the new EEW were
       recorded, byte 8 would come from the old EEW 32 layout. Masked writes, compares and reductions into a
       register of another layout are alike. It holds for the legal overlaps of section 5.2 of the standard
       (a widening instruction's narrow source in its destination group, a narrowing instruction, compare or
       reduction writing one of its own sources), where one register is read in one layout and written in another.
     - serious
     - None for the plain case: decode already checks every written register as a source, so the destination is
       reshuffled to the new layout before the write. The overlaps take the keep sequence of the plan, which
       writes the undisturbed bytes back from the permute buffer in the new layout.
     - permute kernel ``partial_write_new_layout``; permute kernels ``overlap_widen``, ``overlap_narrow``,
       ``overlap_compare`` and ``overlap_wreduce`` and the ten ``overlap_*`` variants after them (masked, vl 2,
       LMUL 1/4 to 8, credit limit 1). The RTL of 342fb30, without the keep sequence, fails the first of them.
   * - R15
     - ``vle64.v`` at vl 4 is dropped (EEW 64 is not supported), but the LSU still delivers its beat, and the next
       ``vle32.v`` took it as its own; a dropped ``vse64.v`` left the LSU waiting for a beat.
     - serious
     - The specification names the forms whose beats the LSU moves. A failed one of these pushes a discard entry:
       the unit drops the load's beats and sends the store's with every strobe low, in program order.
     - memory kernel ``failed_access`` (EEW 64, misaligned group, masked load into v0, masked ``vlm.v``, vl above
       VLMAX, SEW 64, vl 0) and backpressure kernel ``failed_access_throttled``; both failed on the RTL of d677f32
   * - R16
     - The top's drop check knew only the top's own memories (4 x 1.2 mW), while most of the current is drawn inside
       the lanes, so the top could pass 2.0% without it.
     - none (no change)
     - The sign-off's analysis at the top already draws each hardened lane's power from the lane's own run on the
       same workload (21.11 mW, memories included) at its supply pins. The plan now says so.
     - the top's ``ir`` check: run 009's first grid read 3.71% with the lanes' power counted and failed, the
       present grid reads 1.30% (runs 010 and 014)
   * - R17
     - ``vmacc.vv`` at EEW 32: two micro-ops share a 64-bit bank word; with a write per micro-op, five accesses
       would serve two micro-ops, and joining the writes could hang a lane at a credit limit of 1.
     - none (no change)
     - A lane accesses whole 128-bit rows: the row is read once and written once, by the micro-op with
       ``wr_last``, after every micro-op of the row has retired and returned its credit.
     - arith kernels ``macc_single_credit`` (credit limit 1 in every lane, multiply-adds and masked adds at SEW
       32) and ``macc_rate_e32`` (1,024 micro-ops a lane in 1,039 cycles for ``vmacc.vv`` and 1,046 for masked
       ``vadd.vv``)
   * - R18
     - ``vwadd.vv v4, v5, v8`` at SEW 8, LMUL 1: the lane-local bullet of decode and the new keep bullet both
       matched, and following the first pushes the instruction with no keep, which leaves v5's undisturbed bytes
       in the EEW 8 layout.
     - serious
     - The lane-local bullet excludes an instruction with an overlap group, so only the keep sequence applies.
     - permute kernels ``overlap_widen`` and ``overlap_widen_forms`` to ``overlap_widen_lmul``
   * - R19
     - ``vnsrl.wi v4, v4, 3`` at vl 100: ``doc/interface.rst`` described ``PERM_WRITE`` as a plain write of its body
       bytes, with sew 0 to 2 only. Keep write 3 (body 0x01) would then overwrite element 24's result and leave bytes
       1 to 7 in the old layout, and the mask-layout keep write of a compare had no sew code.
     - serious
     - The micro-op format defines the keep write (``scalar_op`` set on a ``PERM_WRITE``, sew 3 for the mask layout,
       the complement of body and mask, 64 mask bits of v0), and the plan gives its elem from the destination
       element bytes and its body as byte enables.
     - permute kernels ``overlap_narrow``, ``overlap_narrow_forms``, ``overlap_compare`` and ``overlap_compare_forms``
   * - R20
     - ``vwredsum.vs v7, v7, v8`` at SEW 8: the micro-op format said ``WRITE_ELEM`` writes SEW bits, with sew the
       source width, so the 16-bit sum would lose its upper byte.
     - minor (text)
     - The RTL already sends the widened width in the sew field. The micro-op format now says that the sew field of
       ``WRITE_ELEM`` and ``PERM_WRITE`` is the width of the written element.
     - reduce run (widening sums) and permute kernels ``overlap_wreduce`` and ``overlap_wreduce_forms``
   * - R21
     - A keep or any permute with lane 0's credit limit at 2 and lane 1's at 24: lane 0's word 2 and lane 1's word
       5 reach the permute buffer in one cycle and both want bank 0.
     - moderate
     - The RTL keeps the losing word in its lane's spill register, which takes the bank before any newer word. The
       plan now states it, with the order in which the banks take waiting and new words. The model follows it.
     - credits kernels ``spill_reshuffle``, ``spill_slide``, ``spill_gather`` and ``spill_keep`` (lane 0 at 2,
       lane 1 at 24), ``spill_four_limits`` and ``spill_limit_change``, 836 words through spill registers, the first
       of them this case. No fault was found. The two cases the RTL does not carry as the plan states are never
       reached, and not proved unreachable. The assertions ``a_spill_overwrite`` and ``a_spill_order``
       (``sim/vls_permute_checks.sv``) fail any run of the project's benches that reaches one, and
       ``make test-spill-assertions`` forces each (``doc/verification.rst``).
   * - R22
     - ``vnsrl.wi v4, v4, 3`` with v4 held at EEW 16: "the destination layout is that of vd" could be read as the
       layout table's entry for v4 (EEW 16), a reshuffle from 16 to 16.
     - minor (text)
     - The destination layout is the one the instruction writes: 2 SEW for widening, SEW for narrowing, the mask
       layout for a compare.
     - permute kernels ``overlap_narrow`` and ``overlap_narrow_lmul``
   * - R23
     - Narrowing at SEW 8: the micro-op table counted ceil(n s / 4) micro-ops with s the source element bytes, which
       for vs2 gives 13 micro-ops with elem 2j against the 7 with elem 4j that the keep complement assumes.
     - minor (text)
     - The narrowing row counts destination (SEW) bytes.
     - arith run (narrowing shifts) and permute kernels ``overlap_narrow_forms`` and ``overlap_fractional``
   * - R24
     - The permute text said that the instruction is popped when the last ``perm_in`` word is sent. Applied to a
       keep, which pops at its step 4, it would drop the next packet (the kernel's closing configuration read).
       Nor was it said that the keep's ``PERM_OUT`` micro-ops follow the phase bit.
     - minor (text)
     - Only slides and gathers pop when the permute unit finishes, and the keep's ``PERM_OUT`` micro-ops are a first
       phase for the phase bit.
     - every ``overlap_*`` kernel ends with a configuration read; ``overlap_single_credit`` runs the keep at a
       credit limit of 1 in every lane
   * - R25
     - ``vredsum.vs v0, v8, v9, v0.t`` at SEW 8, LMUL 1, vl 10: the interface made the instruction legal in one
       sentence and kept it as a known departure, dropped with ``STATUS.ILLEGAL``, in the next, so a testbench
       written from it could expect either outcome.
     - moderate (text)
     - The departure sentence is gone. The instruction writes v0[SEW-1:0] and keeps every other bit of v0.
     - reduce kernels ``v0_e8``, ``v0_e16``, ``v0_e32`` and ``v0_widening``
   * - R26
     - ``vle8.v v0`` with byte 4 = 0x02, a reset, then ``vredsum.vs v0, v8, v9, v0.t`` at SEW 8 and ``vse8.v v0``:
       reset leaves v0's layout unknown but its contents in place, and the plan's reason that no data survives in
       such a register was wrong. The copy from the mask layout moves the bit, and byte 4 is stored as 0x10.
     - minor (text)
     - The plan gives the right reason, and the interface states that a register of unknown layout has no single
       value across EEWs and that a masked reduction into v0 takes v0 at its mask reading. The standard gives no
       reset value, so the design does not change.
     - reduce kernel ``v0_unknown_layout`` (cycle count and status; its never-written data is not compared)
   * - R27
     - ``result_ready`` at 1 GHz: the 545 ps budget takes only 81 ps more of the window than at 850 MHz (536 to
       455 ps), not 176 ps. The pin needs 56.1 ps of setup at SS into the result count, the top's flops are clocked
       371 to 391 ps late, and its hold buffer sat on the count's worst setup path, so the slack could reach -7 to
       -28 ps. Its view was also 8.7 ps optimistic.
     - serious (plan)
     - The handshake inputs into counters (``result_ready``, ``instr_valid``, ``load_valid``, ``store_ready``) are
       a class of their own: the late input only selects between counts computed ahead, with no adder after the pin,
       and hold is met without buffers on the count's setup path. The optimistic view belongs to the same class.
     - the 1 GHz sign-off's port budgets, flat hold at FF and ``make check-abstract-top``
   * - R28
     - SLVT first would break hold: run 021's worst flat hold is +10.9 ps on QN-to-SI links with no cell between.
       ASAP7's SDFHx1 at FF goes from 34.3 ps clock to QN on LVT to 29.6 ps on SLVT, and its SI hold from -3.8 to
       -1.0 ps, so two SLVT flops leave -7.1 ps. The lane input ``uop_data[56]`` (+9.5 ps through one cell) reaches
       -1.7 ps on SLVT.
     - serious (plan)
     - Failing cones go from RVT to LVT first (unrestricted), and SLVT only where LVT is not enough. A flop that
       launches a scan link, or a lane input cell, goes SLVT only with its hold repaired at FF in both modes, and the
       hold cells count against the lane's placed density.
     - flat hold at FF in both modes and the shift simulation of the final netlists
   * - R29
     - After three well-founded attempts that end short of 1 GHz, the grade may stay pending and the release go on,
       yet the release also asked for SIGNOFF PASS of the 1 GHz configurations, so neither the release nor the
       850 MHz grade on the same layout could land.
     - serious (plan)
     - Release 2.0 requires SIGNOFF PASS for ``vls_lane`` and ``vls_top``. The 1 GHz configurations pass, or after
       three attempts stand in ``signoff/pending`` with their best figure and limiting paths, and the README and
       the release notes say that the 1 GHz grade is not signed off.
     - the release runs of all four configurations
   * - R30
     - Into a lane at 1 GHz the top's side has 1000 - 296 - 35 = 669 ps, and run 022's worst flat path into a lane
       had +2 ps, not the margin the plan claimed. A hold cell added at a lane input passes both levels' sign-off yet
       takes the flat path below zero, since the sign-off does not judge whether the levels' budgets match.
     - serious (plan)
     - The plan gives the measured margin. Every boundary path is judged whole by flat timing at both grades, which
       reports the worst paths into and out of the lanes apart.
     - flat timing at 850 MHz and 1 GHz in ``make signoff`` (``flat_func_SS.log``, ``flat_1ghz_func_SS.log``)
   * - R31
     - The lane's ``[[macro]]`` entry sat in the shared top configuration, so ``vls_top_1ghz`` would have counted the
       lanes at their 850 MHz power (85 mW against about 100 mW) and passed on the 850 MHz lane verdict.
     - moderate (configuration)
     - Each top configuration has its own lane entry, whose ``report`` names the lane run of the same grade.
     - ``vls_top_1ghz`` power against ``vls_top`` and its levels check in run 024
   * - R32
     - Counts computed ahead or a one-hot pointer kept as new registers could fall out of step on a configuration
       write, a reset or an increment in the same cycle, and move a cycle count.
     - moderate (plan)
     - No register is added for the grade: values computed ahead are logic on existing registers, the register policy
       keeps every register, and synthesis does no retiming.
     - every kernel's cycle count in the model check and both simulators, the reset run, equivalence of the final
       netlists to the RTL
   * - R33
     - The lane queue's search into the memories' address (-91 ps) has no named fix, and registering the search a
       cycle early would add a cycle to a read and to the credit loop.
     - moderate (plan)
     - That class is met by synthesis at 1 GHz and the threshold voltage alone, without a change of stage; no lane
       RTL changes.
     - lane timing at 1 GHz in run 024, lane cycle counts unchanged
   * - R34
     - The claim that LVT alone gains enough was not measured: a path already partly LVT gains less, and paths into
       the memories end at a typical-only view with 10% derate.
     - moderate (plan)
     - The plan states the gain measured in run 024 at each level and marks memory paths as estimates.
     - run 024 (synthesis, placement, global route and sign-off at 1 GHz)
   * - R35
     - The sign-off holds port registers within 5% of the period or 30 ps of the mean clock arrival, 50 ps at 1 GHz
       against 58.8 ps at 850 MHz, and the plan meets hold at handshake flops partly by their clock arrival.
     - moderate (plan)
     - The plan states the 50 ps window, and no clock arrival is moved at port registers.
     - the clock and port skew items of ``vls_top_1ghz`` and ``vls_lane_1ghz``
   * - R36
     - Delay added on a handshake input's own wire for hold lies on that input's setup path: 420 ps are left after
       uncertainty for ``result_ready`` and ``instr_valid`` at 1 GHz, 514 ps for ``load_valid`` and ``store_ready``.
     - minor (plan)
     - The pin-to-select path is budgeted at SS with any hold delay included, and the late input only selects.
     - setup and hold of the four pins in ``vls_top_1ghz`` and ``make check-abstract-top``
   * - R37
     - The interface, integration notes and plan still describe one grade in places: the plan's opening and lane
       budgets, the integration notes' budgets and clocks.
     - moderate (text)
     - Those sections give both grades, and the lane's 1 GHz budgets (704 ps, ``scan_en`` 500 ps).
     - none beyond the text
   * - R38
     - Release 2.0 changes the RTL after freeze without an entry or a stated build route.
     - moderate (plan)
     - The plan's freeze list gains the entry with run 022 as its reason; both levels are built again from synthesis
       on release 1.1's floorplan and pin scripts, and ``[frozen]`` holds release 1.1's pins, pin order and outline.
     - the frozen check of both levels at sign-off
   * - R39
     - The plan's figures did not all match run 022 (lane -119 against the sign-off's -112.3 ps, 221 against 200
       listed), and about 230 of 1,819 flat failing endpoints were in no class.
     - minor (text)
     - The plan quotes run 022's sign-off and flat figures, and names the remainder as not classified.
     - run 022's excerpts
   * - R40
     - The 1 GHz grade is tighter or equal, not tighter on every path: the lane's side of a boundary path, every hold
       check, shift mode and the skew floor are the same at both grades.
     - minor (text)
     - The text says tighter or equal.
     - both grades' sign-off
   * - R41
     - The power estimate scales dynamic power by the clock alone and leaves out the leakage of cells moved to LVT or
       SLVT and of added hold and repair cells.
     - minor (plan)
     - The plan names leakage; the figure comes from the 1 GHz sign-off's power on the workload.
     - power and drop of ``vls_top_1ghz`` and ``vls_lane_1ghz`` in run 024
   * - R42
     - A spare flop that a metal-only fix wires into the dispatcher passes as a scan flop under the rule "every
       functional flop is a scan flop": the shift simulation and the chain lengths still pass, yet the flop is on no
       chain and full scan is lost; a tie-high on its scan enable would even select SI in functional mode.
     - serious
     - The rule is "every flop whose output has a load is on a scan chain". Spare flops have D, SI and SE tied low.
       A metal-only change that uses one stitches it into the nearest chain of its level and runs the chain-length
       check, the shift simulation and hold at FF in shift mode again.
     - ``make check-scan-rule`` on both final netlists (unused spares on no chain, their D, SI and SE on a tie-low
       cell); ``make test-scan-rule`` fails on a lane whose first spare flop drives an inverter off the chains
   * - R43
     - A one-gate fix on a dispatcher counter path, which the 1 GHz work moved to LVT and SLVT, uses a spare up to
       15 um away (about 30 um more wire, 5 to 6 fF) that cannot be resized, and the fix fails setup at SS at 1 GHz.
     - serious
     - Islands 12 um apart over the dispatcher and its queue-head decode, 20 um over the rest of the top and 25 um in
       the lanes; LVT gates with a stronger inverter, NAND2 and buffer among them. The plan gives per unit the setup
       slack at 1 GHz on 2.1's layout and the delay of each spare with 30 um of wire; a fix that does not fit is a
       base-layer change.
     - the timing-room table in the plan (``make timing-room`` on release 2.1's layout)
   * - R44
     - The fix misses setup and the change upsizes the used spare or swaps it to SLVT. With the used spares listed
       as exceptions to ``base_layers``, the frozen check would pass a change that needs new base masks.
     - serious
     - Spares are in the base layers already, so using one changes no base layer: ``base_layers`` takes no exception,
       the change only connects, disconnects and reroutes, and its script and run record name the spares used.
     - the frozen check of the first metal-only change (a later release)
   * - R45
     - One more condition on a lane's credit is one RTL gate and four netlist gates, but rebuilding the cones of the
       20 credit-counter bits from spares takes a few hundred gates, more than the top holds.
     - moderate (plan)
     - A metal-only change builds from spares only the logic in which release 2.1's netlist and the patched RTL
       differ, and the equivalence tool proves the patched netlist equal to the patched RTL.
     - the equivalence proof of the first metal-only change (a later release)
   * - R46
     - Islands placed after global placement are unseen by CI: a change that puts islands in a lane's pin rows or
       leaves a tie cell unsupplied passes CI's floorplan check, early sign-off and equivalence, and CI's utilization
       differs from the routed figure under the same name.
     - moderate (flow)
     - Islands are fixed instances placed after the taps and before global placement (``flow/spares.tcl``), so
       placement spreads around them and every CI check sees them; the floorplan check holds their contents, ties,
       open outputs, keep-outs and pitch, and each utilization figure says whether spares are in it.
     - the floorplan check in CI; ``make test-check-floorplan`` fails on a lane with an island in the row under a pin
       and on one with a spare gate's input untied
   * - R47
     - The plan ordered waiting words by lane because every lane starts the first phase idle. With the phase rule and
       the idle start alone, a lane may leave out any cycle of its phase, and then both departures of the RTL are
       reached: with lanes 0 and 2 sending in every other cycle of their phase, lane 1 in each and lane 3 leaving out
       one, lane 3's word 3 is overwritten 21 cycles after the start.
     - moderate (plan)
     - No RTL change. The plan states the delivery rule as D1 to D6 and rests the order by lane on D6, the gaps that
       fixed credit limits give, with the reasons the lanes keep it. The delivery checks hold every bench run to it.
     - ``make prove-spill`` (proved under D1 to D6, run 028); ``make prove-spill-free-gaps`` fails under D1 to D5
       (run 028, a listed miss);
       ``sim/vls_permute_delivery_checks.sv`` in every bench run and ``make test-delivery-checks``
   * - R48
     - ``SDFHx1`` has only ``QN``, and the top's stitching puts an inverter ahead of a chain's tail wherever its
       stretch of top flops is odd. One more flop in a chain inverts everything after it, so a pattern reaches
       ``scan_out`` inverted, the shift simulation fails, or with the check relaxed the chip's patterns are wrong.
     - serious (plan)
     - The stitch restores the chain's polarity: the inverter ahead of the tail is left out where the stretch was
       odd, and a spare inverter goes on the new link where it was even. ``scripts/chain_change.py`` writes the chain
       file again with the polarity of every register after the new flop read from the changed netlist, and fails
       unless the chain still reaches its output in true polarity.
     - release 2.2's chain 16 (odd stretch, inverter left out); the shift simulation of the 20 top chains of the
       changed netlist and hold at FF in shift mode (run 033)
   * - R49
     - The model counted a stall before it applied a configuration write, and a write cleared ``STATUS`` last. A
       write of ``STATUS`` with bit 2 set in the last stall cycle kept the bit in the RTL and dropped it in the
       model. A write of ``STALLS`` in a stall cycle is a second case, since the counter then takes the written
       value.
     - serious (model)
     - The bit is set by the stall condition itself, a cycle in which ``STALLS`` is written included, and the model
       applies the set after the write.
     - the configuration kernels ``stalled_set_wins`` and ``stalled_stalls_write`` in every bench run; the probe
       that lets the clear win fails ``stalled_set_wins``
   * - R50
     - The checks that know the spares read the layout from before the change. With the change list applied to
       release 2.1's files every used spare is still on its tie and the checks fail; without it the changed top is
       never checked, and a wrong disconnect that leaves an unused spare's input open passes, since equivalence does
       not see a spare whose output is open.
     - serious (flow)
     - The spare part of the floorplan check, the size check, the scan rule check and the spare lists read the
       changed top's final DEF, netlist and chain file with the change list: a used spare is logic, every unused one
       is held as in 2.1. CI's check of the placed top keeps 2.1's rules.
     - ``make check-spares-top``, ``check-scan-rule`` and ``check-size`` on the changed top, and the hand-off spare
       list; ``make test-spare-checks`` fails each of them on a used spare left on its tie and on an unused spare
       with a load
   * - R51
     - Spare gates, ties and tie nets are ``dont_touch``, so the change stage's first disconnect from a tie stops,
       as run 030's stitching did on a spare flop's tied scan input.
     - moderate (flow)
     - The stage lifts ``dont_touch`` from the cells and tie nets that it edits, makes the connections and sets it
       again on the used cells and the tie nets.
     - the change stage's log (run 033), which lists the instances and nets lifted and set again
