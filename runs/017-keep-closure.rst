017: the keep sequence, both levels closed again
================================================

Four legal programs of section 5.2 of the RISC-V vector specification failed on the RTL of run 014 (design review
R14): a register that one instruction reads at one EEW and writes at another kept its undisturbed bytes in the source
layout. This run takes the fix from the plan to both levels' sign-off.

Change
------

The plan and the interface came first (342fb30): the dispatcher copies the overlap group into the permute buffer
behind a barrier, runs the instruction, and then writes back only the elements that the instruction left undisturbed,
in the new layout, by keep writes. A widening reduction reshuffles vd after its result and then writes element 0. A
fresh reading of the requirements, the plan and the change, which worked the four cases and their masked, short-vl,
LMUL 2 and 4 and credit-limit-1 variants through the text, found seven faults in the text (R18 to R24 in
``doc/design_review.rst``). All but R21 are fixed in the plan and interface and covered by kernels; R21, the permute
buffer's spill register under unequal credit limits, is not reached by any generated case and is listed.

The RTL changes are in decode (the overlap group), the dispatcher (three states and a held reduction result), the
sequencers (the keep write's word range) and the lane (a keep write enables the complement of body and mask, with 64
mask bits in the mask layout): cc84414, and 502602e, which took out room checks that the first coverage run showed
can never wait. The model follows the plan (0280745). The four cases moved from ``tests/cases/misses`` into the
permute run with ten variants, and the backpressure run gained ``macc_chain_full``. Every kernel that existed in run
014 keeps its cycle count (``runs/excerpts/017_kernel_cycles.txt``: only added kernels appear), and every bench run
passes in both simulators.

Closing the top
---------------

The lane closed at its first try on the new RTL. The top took five layouts, each judged at global route:

.. list-table::
   :header-rows: 1

   * - Top layout
     - Global route (setup, hold)
     - What we read
   * - first, repairs as in run 014
     - +3.8 ps, +10.8 ps; routed +10.7 ps at SS
     - setup repair taken back once because it cost hold slack (RSZ-9930); five hold buffers on ``result_ready``
       into the result count
   * - setup margins of 30 ps, byte pins spread under all lanes
     - -97.7 ps
     - two changes at once; setup repair taken back again and 1,968 hold buffers after it. Stopped
   * - byte pins spread, margins as before
     - -130.2 ps
     - the spread pins pull the top's logic apart; the byte pins stay packed under lane 0, now on purpose
   * - RTL without the dead room checks
     - -174.6 ps
     - setup repair taken back (WNS +45.9 ps), then 279 hold buffers
   * - setup and hold repaired in one call
     - +44.5 ps, +11.2 ps; routed +47.9 ps
     - adopted (97e2565)

The clean clone then failed the top's electrical check once: setup repair at the tree stage had rebuilt the buffer
behind ``store_ready`` into a NAND2. The buffers next to the ports are now held fixed before the tree stage's repairs
(283078d), which cost the top 16 ps at global route (+28.0 ps) and passes the check.

Sign-off
--------

``make signoff SIGNOFF_LANE_ARGS=--record SIGNOFF_TOP_ARGS=--record`` on a clean clone of commit 283078d with an
empty build folder, 8 threads a step: ``SIGNOFF PASS vls_lane: 28 passed`` and ``SIGNOFF PASS vls_top: 29
passed``, with the outline goals of the new locked limits. Of the project's own checks, the shift of the final
netlists (4 lane and 20 top chains), flat timing in both modes, the four-state run, the floorplan checks and the
size check pass. Excerpts: ``runs/excerpts/017_signoff.txt`` and ``017_worst_paths.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 014
     - Run 017
     - Change and cause
   * - lane setup at SS
     - +44.0 ps
     - +54.2 ps
     - gain; the lane's input ports from ``uop_data`` limit it
   * - lane hold at FF
     - +10.3 ps
     - +9.1 ps
     - -1.2 ps on the ``uop_data`` input ports, one buffer each
   * - top setup at SS
     - +53.5 ps
     - +39.6 ps
     - -13.9 ps. Holding the port buffers fixed took the top from +44.5 to +28.0 ps at global route, the flow and
       RTL being otherwise the same, and the worst path is now the reduction tree, whose RTL did not change
   * - top hold at FF
     - +11.4 ps
     - +10.6 ps
     - -0.8 ps, a scan link in the sequencers
   * - flat setup at SS, func
     - +46.2 ps
     - +28.3 ps
     - -17.9 ps on the same reduction tree. Flat timing uses the flow's parasitics, 7 to 11 ps more pessimistic at
       the top than the sign-off's own extraction
   * - flat hold at FF, func and shift
     - +10.3 ps
     - +10.8 ps
     - gain
   * - clock insertion at SS, all 36,116 pins
     - 345.3 to 383.1 ps
     - 364.6 to 437.5 ps
     - the top's own flops (mean 404.0 ps) now sit 20 to 31 ps behind each lane's (means 373.3 to 383.9 ps); in run
       014 the whole spread was 37.7 ps. Not traced further
   * - static drop, lane and top
     - 0.23%, 1.30%
     - 0.23%, 1.30%
     -
   * - power on the workload, lane and block
     - 21.16 mW, 105.16 mW
     - 21.25 mW, 105.65 mW
     - +0.5%, the keep logic and the added buffers
   * - placed cells, lane and top
     - 26,777, 38,390
     - 27,296, 40,120
     - lane +519 (286 more hold and 294 more clock-tree cells, 184 more from synthesis, 161 fewer scan-enable
       buffers), top +1,730 (1,026 more from synthesis, the keep logic of decode and dispatcher, 467 hold and 337
       setup repair cells, 184 fewer slew buffers)
   * - lines and branches, top
     - 99.66%, 99.15%
     - 99.77%, 99.40%
     -
   * - mutants, lane and top (all, control)
     - 29/30, 19/20; 29/30, 18/20
     - 29/30, 19/20; 29/30, 18/20
     - the same survivors as before (``doc/verification.rst``)

The planned size in ``doc/plan.rst`` is now this run's placed count, and ``scripts/check_size.py`` takes it as its
default after the run (1f3ac4b); in the run itself the check held the counts to run 014's figures, +2.6%.

Worst paths
-----------

``make worst-paths`` on this build (``runs/excerpts/017_worst_paths.txt``). Every setup path is logic-bound: wire
is under 2% of the arrival everywhere, since a wire's load counts into its driver's delay.

- Lane setup: the input ports ``uop_data`` and ``perm_in_data`` (one to four cells after a launch at 1,085 ps, the
  top's side of the 880 ps budget), then the reduction partial from ``ex_kind`` (33 cells).
- Top and flat setup: the reduction tree (``u_reduce``, 29 to 33 cells), the event counters' increment from the
  dispatcher's state (26 cells) and the decode of the queue head into the lane FIFO records (31 to 32 cells, the
  layout search and the overlap group).
- Hold everywhere: scan links from one flop's QN to the next one's SI with no cell between, and the lane's
  ``uop_data`` ports.

For a faster grade we would try first the SLVT share (5% a level, against 35% allowed) on the reduction tree and
the decode, then a register between the two halves of the reduction tree (one more cycle in the reduction
sequence, a change to the plan and the model), and decode of the queue head one cycle early into the instruction
queue's entries.

Not run
-------

The shift-mode worst paths and TT were not tabled. The allocation-strobe survivor was neither reached nor proved
(``doc/verification.rst``). On this build the top's Liberty views fail the project's abstract check on 5 setup arcs
(up to 9.8 ps, ``store_ready`` at SS) and 4 hold arcs (up to 8.0 ps, ``instr_valid`` at SS), all asking more than the
timing run; the LEF part of the check passes (``make check-abstract-top``, run 016 for the method).
