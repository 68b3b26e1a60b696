Alderney-VLS verification
=========================

We verify ``vls_top`` with one self-checking testbench, ``vls_tb`` in ``tb/vls_tb.sv``. The bench knows nothing of
the instruction set. It plays the packets and load beats of a run into the ports, with the ready and valid patterns
that the run asks for, and compares every result and store beat with what the reference model in ``model/`` expects.
The model also gives the expected cycle count of every kernel, so the bench checks timing as exactly as data. Each
run is one folder of hex files in ``tests/cases/``, written by the model, and the bench reads nothing else.

The bench instantiates the design once as ``dut``, with its default parameters, and never looks inside it. It runs in
Verilator (``--binary --timing``), which the sign-off uses, and in the four-state simulator of ``tools/``, which adds
the checks for unknown values. The commands are in ``tools/README.rst`` and the Makefile: ``make bench`` runs every
run in the four-state simulator, ``make bench-verilator`` in Verilator, and ``make coverage`` annotates the sources
with Verilator's line coverage of every run (``build/coverage/annotate``). These targets also bind the spill register
and delivery checks into the design (see below), which the sign-off's run of the bench does without.

Running the bench
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Plusarg
     - Meaning
   * - ``+test=NAME``
     - the run, read from ``tests/cases/NAME``; required
   * - ``+seed=N``
     - selects ``tests/cases/NAME_sN`` instead
   * - ``+period_ns=P``
     - clock period of ``clk`` in ns (default 1.176)
   * - ``+cases=DIR``
     - another root for the case folders, for trying the bench on hand-written cases

``scan_clk`` toggles with a 10 ns period, and ``scan_mode``, ``scan_en`` and ``scan_in`` are held at 0 in every run.

Runs
----

We keep twelve runs, one per kernel source in ``tests/cases/`` (``random.vk`` gives two seeds). The instructions
that each one covers are listed in ``tests/cases/README.rst``. Seen from the ports, they differ as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Plusargs
     - Port patterns
     - Mainly checks
   * - ``+test=workload``
     - none
     - sustained throughput, ``FIGURE sustained_pct`` and its kernel cycles
   * - ``+test=arith``, ``mask``, ``reduce``, ``permute``, ``credits``, ``memory``, ``config``
     - none
     - results, store beats and kernel cycles of each instruction class with the ports never holding back
   * - ``+test=backpressure``
     - result 9/6, store 11/7, load 13/9
     - held results and beats, full queues and barriers that wait on held-back beats
   * - ``+test=random +seed=1``, ``+seed=2``
     - result 7/2, store 5/1, load 6/2
     - random mixes under moderate back-pressure
   * - ``+test=reset``
     - result 5/2, store 6/3, load 4/1
     - four reset pulses (1, 2, 25 and 3 cycles) in mid-traffic and the reset timeline, the last one starting in
       the cycle in which decode takes a packet from the full instruction queue

A pattern *p*/*l* holds the input low in the first *l* cycles of every *p*.

A few kernels aim at control paths that ordinary traffic seldom reaches:

- ``mask_chain`` (``mask``) puts a mask read that must wait for an older writer of v0 still in flight into every
  entry of the lane queue.
- ``mask_chain_far`` (``mask``) does the same with the mask read three micro-ops behind the writer of v0, which
  itself waits for its source.
- ``vs1_chain`` (``arith``) puts a vs1 read right behind its writer into every entry of the lane queue, for v9 and
  for v1.
- ``shift_by_byte`` (``arith``) shifts ones left by 8 at SEW 32 and 16, so every bit above bit 7 crosses a byte.
- ``maxu_lane_partial`` (``reduce``) gives lane 0 a ``vredmaxu.vs`` partial whose largest element is not the first.
- ``minu_quad`` (``reduce``) gives lane 0 a ``vredminu.vs`` at SEW 8 whose two pair minima (0x13 and 0x05) compare
  the wrong way without bit 4.
- ``barrier_timeout_lane0`` (``config``) times a barrier out with lane 0 as the only missing lane.
- ``result_queue_full`` (``backpressure``) makes configuration reads wait for room in the full result queue.
- ``after_pop_pulse`` (``reset``) follows a pulse that starts as decode takes a packet from the full instruction
  queue, so only the reset holds ``instr_ready`` low in cycle k+1.
- ``failed_access`` (``memory``) and ``failed_access_throttled`` (``backpressure``) drop loads and stores of
  every failing kind that the LSU serves, between legal ones, and check that each later access keeps its own data
  and that the failed stores' beats leave with every strobe low. Both failed on the RTL of d677f32.
- ``partial_write_new_layout`` (``permute``) writes part of registers held at EEW 32 at EEW 8 and 16 and in the
  mask layout (a short load, a masked add, compares, a reduction, ``vmv.s.x``) and stores them whole.
- ``macc_single_credit`` (``arith``) runs multiply-adds and masked adds at SEW 32 with a credit limit of 1 in every
  lane, and ``macc_rate_e32`` reads ``CYCLES`` around 1,024 multiply-add and masked-add micro-ops a lane.
- ``overlap_widen``, ``overlap_narrow``, ``overlap_compare`` and ``overlap_wreduce`` (``permute``) run the legal
  overlaps of a destination with a source of another EEW (``vwadd.vv v4, v5, v8`` at e8, ``vnsrl.wi v4, v4, 3``,
  ``vmseq.vv v6, v6, v7``, ``vwredsum.vs v7, v7, v8``), which left the undisturbed bytes in the source layout until
  the keep sequence (design review R14). The ten ``overlap_*`` kernels after them take the same cases masked, at
  vl 2 with idle lanes, at LMUL 1/4 to 8 and with a credit limit of 1. Each case is followed by a store of the
  whole destination group.
- ``spill_reshuffle``, ``spill_slide``, ``spill_gather`` and ``spill_keep`` (``credits``) run reshuffles, every
  slide, every gather and the four keeps with lane 0 at a credit limit of 2 and lane 1 at 24, ``spill_four_limits``
  runs one of each kind with the limits 2, 7, 24 and 4, and ``spill_limit_change`` changes limits between two
  instructions (design review R21). The model puts 836 words of the run through spill registers (29, 141, 135, 68,
  336 and 127 by kernel). 34 of them waited behind their own lane's waiting word, and 36 waiting words were held a
  second cycle by a lower lane's. A scratch copy of the RTL that drops every waiting word passes the eleven other
  runs and fails ``credits`` at store beat 5.
- The twelve ``v0_*`` kernels (``reduce``) run masked reductions into v0, release 1.1's change: single-width ones at
  SEW 8, 16 and 32 and LMUL 1 to 8 below VLMAX, every element inactive, vl = 0, v0 of unknown layout, widening ones,
  the next mask and data reads of the new v0, a credit limit of 1, unequal limits, and lane 0 at 2 with lane 1 at
  24, whose copy of v0 puts 27 words through spill registers (design review R25 and R26). Release 1.0's RTL fails
  them at the first status read, which shows ``ILLEGAL``. With the change, every kernel that release 1.0 had keeps
  its cycle count (``runs/excerpts/021_kernel_cycles.txt``).

A run prints one line per kernel, the figure where the run has one, and ends with ``BENCH PASS`` or
``BENCH FAIL`` and a reason. The reason of a mismatch gives the time *t*, the port, the expected and the received
value, for example::

   KERNEL 0 cycles 20 expected 20
   FIGURE sustained_pct 90.0
   BENCH FAIL result 1 at t=11: expected data 00000000deadbeef error 0, got data 00000000deadbeff error 0

Time base
---------

Cycle *n* ends at rising edge *n*, counted from 1 at time zero. The bench holds ``rst_n`` low in cycles 1 to 8, so the
first edge that samples it high is *m* = 9. Time *t* = 0 is cycle m+6 = 15, the first cycle in which ``instr_ready``
may rise. Every pattern, reset event, kernel count and report in a run counts cycles in *t*, which rises by one every
clock and is negative before cycle 15.

The bench changes its inputs at the falling edge and samples the outputs at the rising edge, so a transfer in cycle
*t* is one at whose closing edge both valid and ready were high.

Case files
----------

Each run folder holds five files, read with ``$readmemh``. Every line holds one item in hex, with no comments or
blank lines. The bench reads a file only when its count in ``meta.hex`` is not zero.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - File
     - Digits
     - Line
   * - ``instr.hex``
     - 32
     - one 128-bit instruction packet, in program order
   * - ``load.hex``
     - 72
     - one load beat ``{strb[31:0], data[255:0]}``, in the order the LSU offers them
   * - ``result.hex``
     - 17
     - one expected result ``{3'b000, error, data[63:0]}``, in order
   * - ``store.hex``
     - 73
     - one expected store beat ``{3'b000, full, strb[31:0], data[255:0]}``, in order; the bench compares the data
       under the strobes, or every bit of it where ``full`` is 1 (a failed store's beat, whose data must be zero)
   * - ``meta.hex``
     - 8
     - one 32-bit word, as listed below

.. list-table:: ``meta.hex``
   :header-rows: 1
   :widths: 16 84

   * - Word
     - Meaning
   * - 0 to 3
     - ``n_instr``, ``n_load``, ``n_result``, ``n_store``: lines in the four other files
   * - 4
     - ``n_kernel``
   * - 5, 6
     - ``result_ready_period``, ``result_ready_low``
   * - 7, 8
     - ``store_ready_period``, ``store_ready_low``
   * - 9, 10
     - ``load_period``, ``load_low``
   * - 11
     - ``n_reset``
   * - 12
     - figure kind: 0 none, 1 sustained workload
   * - 13 to 16
     - for the workload, the result indices of ``UOPS`` at the window start, ``CYCLES`` at the start, ``UOPS`` at the
       end and ``CYCLES`` at the end; otherwise 0
   * - 17
     - ``timeout_cycles``, the watchdog of the run
   * - 18 onwards
     - ``n_reset`` pairs (``t_assert``, ``length``), then ``n_kernel`` triples (``first_instr_index``,
       ``last_result_index``, ``expected_cycles``)

The bench holds up to 8192 packets, 16384 load beats, 8192 results, 16384 store beats, 64 reset events and 256
kernels, and refuses a larger case.

Port models
-----------

The model and the bench both drive the ports exactly as follows.

- ``instr_valid`` is high in every cycle from *m* onwards in which a packet is left to send, and ``instr_data`` holds
  that packet until it is transferred. The bench goes on offering during later resets.
- ``result_ready`` is high in cycle *t* when ``result_ready_period`` is 0 or (*t* mod ``result_ready_period``) >=
  ``result_ready_low``. ``store_ready`` follows the same rule with its own pair.
- ``load_valid`` is high in cycle *t* when a beat is left and ``load_period`` is 0 or (*t* mod ``load_period``) >=
  ``load_low``. ``load_data`` and ``load_strb`` hold the next beat whether or not ``load_valid`` is high.
- ``rst_n`` is low in cycles ``t_assert`` to ``t_assert + length - 1`` of each reset event. After a reset the bench
  continues with the first packet and beat not yet transferred. A packet or beat that the design took and then
  dropped in the reset is not offered again.

Before cycle *m* the ready and valid inputs are low, and for negative *t* the patterns use the non-negative
remainder. Neither can change a transfer, because the design refuses every transfer until *t* = 0.

Kernels and the figure
----------------------

The cycles of a kernel are the cycle of the transfer of result ``last_result_index`` less the cycle of the transfer
of packet ``first_instr_index``, plus one. They must equal ``expected_cycles`` exactly. The bench prints
``KERNEL k cycles M expected E`` for every kernel, numbered from 0, once the run is complete.

The workload run also prints ``FIGURE sustained_pct X``, with X = 100 (``UOPS_end`` - ``UOPS_start``) /
(4 (``CYCLES_end`` - ``CYCLES_start``)) to one decimal, from the results at the four indices of words 13 to 16. The
differences are taken modulo 2^32, as the counters wrap. The sign-off requires at least 90.

What the bench checks
---------------------

A run is complete when every packet has been sent and every expected result and store beat has been received. The
bench then watches the ports for a further 32 cycles plus the longer ready period, to catch late extra output, before
it prints its verdict. It fails at the first of these:

- a result whose data or error flag differs from the next expected one;
- a store beat whose strobes differ, or whose data differ in a byte with its strobe high (bytes with strobe low are
  don't-care);
- a result or store beat beyond the expected count;
- ``result_valid`` or ``store_valid`` falling, or the result or beat changing, while it waits for ready, unless
  ``rst_n`` was low at the edge;
- ``instr_ready``, ``load_ready``, ``result_valid`` or ``store_valid`` not low from cycle k+1 to cycle m+5 of any reset
  (k the first edge sampling ``rst_n`` low, m the first edge after it sampling high), or ``instr_ready`` not high in
  cycle m+6;
- an unknown or floating bit, from cycle m+1 of the first reset onwards, on ``instr_ready``, ``load_ready``,
  ``result_valid``, ``store_valid`` or ``scan_out``, on ``result_data`` or ``result_error`` while ``result_valid`` is
  high, or on ``store_strb``, or on a byte of ``store_data`` whose strobe is high, while ``store_valid`` is high, in
  the four-state simulator;
- a kernel cycle count other than the expected one;
- no verdict by ``timeout_cycles``, or by one million cycles, whichever is less;
- a missing or short case file, or counts beyond the sizes above.

What the bench does not check
-----------------------------

- Load beats left over at the end of a run are not an error, since a reset can drop a load after some of its beats.
- Data outputs while not valid are not checked. They may hold unknown values while idle, because the macro model
  reads a never-written word as unknown. The same holds for bytes of ``store_data`` whose strobe is low.
- Unknown values are invisible in Verilator, which has two states, so only the four-state simulator checks them.
  Verilator with random start values (``--x-initial unique`` and ``+verilator+rand+reset+2``) shows instead whether
  a result depends on state that no reset or write has defined.
- Outputs in cycle 1, before the first reset has been sampled, are not judged.
- Scan shift (``scan_mode`` and ``scan_en`` high) is never exercised, so ``scan_out`` is only checked for unknowns.
- Internal state, the configuration registers and the counters are seen only through configuration reads in the
  cases.
- The bench runs without delays. Timing is left to static timing analysis.
- The 90% bar on the figure is a sign-off goal and is not checked by the bench.
- Two cases of the permute buffer's spill register depart from the plan's order. A lane with a second word to hold
  while its spill register is full would overwrite the waiting word in the RTL, and of two waiting words of different
  ages for one bank the RTL would write the lower lane's first, even if it is the newer. Both are reachable at the
  unit's inputs under the delivery rule with gaps of any length (D1 to D5 of the plan), and both are proved
  unreachable when the gaps are those of fixed credit limits (D6), which the lanes keep in every bench run. See the
  two sections below and run 028.

Spill register checks
---------------------

``sim/vls_permute_checks.sv`` binds a checker into every ``vls_permute``. It holds two assertions on the first-phase
write arbiter, one for each case in which the RTL departs from the plan's rule that a waiting word takes its bank
before any newer word. Both are off while ``rst`` is high.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Assertion
     - Fails in a cycle in which
     - Message, as in the forced case below
   * - ``a_spill_overwrite``
     - a lane's arrived word gets no bank (``in_valid`` without ``grant_fresh``) while the lane's waiting word is not
       written either (``spill_valid`` without ``grant_spill``), so that the spill register is loaded over it
     - ``spill overwrite: lane 3 put word 3 over its waiting word 2``
   * - ``a_spill_order``
     - a bank takes lane l's waiting word while lane m's waiting word wants the same bank and lost its bank in an
       earlier cycle
     - ``spill order: bank 1 took lane 0's word 3, waiting since cycle 27, before lane 3's word 2, waiting since
       cycle 26``

The RTL keeps no age for a waiting word, so the checker counts cycles and records for each lane the cycle in which
its spill register was last loaded, which is the cycle in which the word lost its bank. Words that lost their bank in
the same cycle may be written in lane order, as the plan allows.

``sim/vls_permute_delivery_checks.sv`` binds a second checker into every ``vls_permute``, which holds the lanes to
the delivery rule of the plan. It is off while ``rst`` is high.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Assertion
     - Rule
     - Fails in a cycle in which
   * - ``d_phase``
     - D1
     - a lane's first-phase word arrives while the phase bit is not lane div 2
   * - ``d_first_early``, ``d_first_late``
     - D3
     - word 0 of a lane arrives before cycle p + 10, or a lane in its phase at p + 10 or p + 11 sends no word 0
   * - ``d_idle``
     - D3
     - ``start`` is high while a word waits or arrives, or an arrived word of the last first phase is not written
   * - ``d_order``
     - D2
     - a bank writes a lane's word out of order, at another bank or address, or with other data than arrived
   * - ``d_gap``
     - D6
     - a lane sends or holds back a word against the credit limit that its first five phase cycles after word 0
       showed (``+free_gaps`` turns this one off)
   * - ``d_second``
     - D5
     - the second phase reads the buffer before every first-phase word is written

The messages start with ``delivery phase:``, ``delivery start:``, ``delivery idle:``, ``delivery order:``, ``delivery
gap:`` and ``delivery second phase:``. Both checkers are in the file lists of ``make bench``, ``make four-state``,
``make bench-verilator`` and ``make coverage``, and in no synthesis list, so the netlists are unchanged. Their lines
count in the line coverage of ``make coverage``. The sign-off's bench runs without them. With the first file in the
bench section of ``designs/vls_top.json``, the sign-off's design check failed (``bench/inside``: the bind reaches
inside the design), and without it that check and the bench pass.

``make test-spill-assertions`` and ``make test-delivery-checks`` show that each checker fires. They run
``tests/cases/permute_spill_tb.sv``, a directed bench of ``vls_permute`` alone, in both simulators. The bench starts
a first phase of one source register and then sends the lanes' words, cycle by cycle from p + 10:

.. list-table::
   :header-rows: 1
   :widths: 12 42 46

   * - Case
     - Lanes sending, cycle by cycle
     - What happens
   * - ``overwrite``
     - 2 and 3; 0 and 1; 2; 0; 2 and 3; 0 and 1; none; 1; 2 and 3; 0 and 1; 2 and 3
     - lane 3's word 2 loses bank 1 to lane 1's waiting word, then to lane 2's of the same age, then to lane 0's
       newer one, and lane 3's word 3 arrives (both spill messages, the overwrite first)
   * - ``order``
     - 0 and 1; 2 and 3; 0 and 1; 2; 1; 2 and 3; 0 and 1; none; 1; 2 and 3; 0 and 1
     - lane 3's word 2 loses bank 1 to lane 1's waiting word, then to lane 2's of the same age, and bank 1 then takes
       lane 0's newer waiting word first
   * - ``legal``
     - lanes at credit limits 4, 5, 4 and 5, 16 words each
     - 29 cycles of waiting words, no message
   * - ``phase``
     - 0 and 1; 2 and 3; 0, 1 and 2; 2 and 3
     - ``delivery phase: lane 2 sent word 1 with the phase bit at 0``
   * - ``restart``
     - 0 and 1; 2 and 3; 0 and 1; 2 and 3; start
     - ``delivery idle: a first phase started with lane 2's word 1 not written``

The ``overwrite`` and ``order`` cases keep D1 to D5 but have gaps that no credit limit gives. They are traces of the
property check below, and ``test-spill-assertions`` runs them with ``+free_gaps``. The ``order`` case without it is
the forced case of ``d_gap`` (``delivery gap: lane 3 sent word 1 in cycle 2 of its phase, its first five held 1``).
Each target passes only if each forced case reports its own message first, the legal case ends with no message and
waiting words seen, the ``order`` case gives no other spill message and the spill cases break no other delivery
check. With the delivery checker unbound in a scratch copy, ``test-delivery-checks`` failed at its first case
(``the forced case passed``). In the bench of the top, a scratch copy that expects word 0 one cycle later failed
``permute`` 148 times, and one with a period of six phase cycles failed ``credits`` 1,772 times.

Spill register proof
--------------------

The property checker takes the two spill assertions as properties of ``vls_permute`` under the delivery rule (the
commands are in ``tools/README.rst``). ``formal/vls_permute_spill_proof.sv`` binds into ``vls_permute`` and holds:

- the assumptions: ``rst`` high in the first cycle, ``scan_en`` low, and D1 and D3 as the delivery checker states
  them. D2 and D5 hold by construction of the unit and D4 leaves the gaps free;
- ``a_spill_overwrite`` as in the simulation checker, and ``a_spill_order`` with a relation that tells whether one
  lane's spill register was last loaded in an earlier cycle than another's in place of the checker's cycle stamps,
  which are compared only;
- with ``CREDIT_LIMITED``, D6 as a schedule: counting its phase cycles from word 0, a lane at limit *c* from 1 to 5
  (5 standing for every higher limit) sends in the first *c* of every five, and it may stop for good at any point,
  which covers its last word. Six invariants are asserted and proved with the properties.

The memories and the data path are cut away: both banks' read data are free values, and the second phase, the
word assembly, the reshuffle network and the output registers feed no property and are dropped. The clock gates
become enables on the clock. What is left is the first-phase arbiter with its word counters, the configuration
register of the word count and the phase bit, 126 register bits with the proof's own.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Target
     - Gaps
     - Result (run 028)
   * - ``make prove-spill``
     - fixed credit limits (D1 to D6, the plan's rule)
     - passes: proved by induction of length 8 (6 suffices), in about 4 s
   * - ``make prove-spill-free-gaps``
     - any length (D1 to D5)
     - fails: a trace reaches both departures 21 cycles after the start, in about 5 s; a listed miss
   * - ``make test-prove-spill``
     - any length, without D1
     - passes: a trace reaches the overwrite 13 cycles after the start

The trace of ``prove-spill-free-gaps`` is of the ``overwrite`` pattern's kind. Lanes 0 and 2 send in every other cycle of
their phase, lane 1 in every one, and lane 3 leaves out one. From p + 17 four words for bank 0 arrive in three
cycles. Lane 3's word 3 loses bank 0 to lane 1's waiting word, then to lane 2's of the same age, then to lane 0's
newer one, and its word 4 arrives in that cycle. No credit limit gives those gaps, so no kernel can drive them from
the top's ports. The proof with D6 holds for every set of limits, start phase and word count, so the twelve bench
runs and the model sweep of run 020 are now the expected outcome, not the evidence. Under the plan's rule, D1 to D6,
both departures are proved unreachable. ``make prove-spill-free-gaps`` stays in as a listed miss, outside ``make ci``
and ``make signoff``: the order by lane is safe only while D6 holds, the lanes' side of D6 rests on the reasons in
the plan and on the delivery checks of every bench run, not on a proof from the lane's RTL.

We ran at the commit of run 028, on three cores:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Command
     - Result
   * - ``make test-spill-assertions``, ``make test-delivery-checks``
     - every forced case fails with its own message first in both simulators, the legal case passes
   * - ``make bench``, ``make four-state``
     - all 12 runs ``BENCH PASS`` and the reset run passes, no assertion failed
   * - ``make bench-verilator``
     - all 12 runs ``BENCH PASS``, no assertion failed
   * - ``make prove-spill``, ``make test-prove-spill`` (named ``prove-spill-credits`` and ``test-prove-spill`` in
       run 028)
     - pass
   * - ``make prove-spill-free-gaps`` (named ``prove-spill`` in run 028)
     - fails with the trace above

Spare cells
-----------

The spare cells of release 2.1 (``doc/plan.rst``, "Spare cells") drive nothing, so the RTL, the bench and the mutant
draws are release 2.0's. In run 030 the sign-off's equivalence of each final netlist with its synthesized one and
with the RTL passed with the spares in (the unloaded spare flops are no compare points: both levels report the same
6,951 and 8,312 registers as release 2.0), the bench passed on the synthesized and the final netlists, and the mutant
draws left the same survivors. What the spares themselves must be is held by the project's checks, each seen to fail
once on a bad input:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Holds, and the bad input that it fails on
   * - ``make check-floorplan`` (in CI, on both placed levels)
     - contents and order of each island, fixed placement, every input on its island's tie cell, no output loaded,
       no island in a channel or within 2.7 um of a lane pin, no gap wider than the pitch; ``make
       test-check-floorplan`` fails on an island moved into the row under the lane's first pin and on a gate input
       cut from its tie
   * - ``make check-scan-rule`` (in ``make signoff``)
     - every flop with a load is on a chain, no flop without one is, and every flop without one has D, SI and SE on a
       tie-low cell; ``make test-scan-rule`` fails on a lane whose first spare flop drives an inverter off the chains
   * - ``make check-size``
     - the placed logic against the plan with spares counted apart, and at least one spare cell at each level
   * - the shift simulation of the final netlists
     - the 4 lane and 20 top chains keep their lengths and shift, with the spare flops on none

The ECO flow that the plan describes (connect spares, prove the patched netlist against the patched RTL, stitch a
used flop) has not been run yet. Release 2.2 (below) is the first change for it.

Release 2.2
-----------

Release 2.2 adds ``STATUS.STALLED`` and ``ID.REVISION`` to ``vls_config`` (``doc/interface.rst``, "Status bits"). The
model sets ``STALLED`` after the configuration write of the same cycle, and five kernels at the end of the ``config``
run drive the new function from the ports. Cycles are those of the run's time base, from a probe of the model that
logs stall cycles and the cycle in which each write leaves the queue.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Kernel
     - Drives and reads
   * - ``stalled_status``
     - lane 2 at a credit limit of 1 stalls behind a ``vadd.vv`` at vl 7, after a packet of kind 3 has set
       ``ILLEGAL``. ``STATUS`` reads 0x5, then 0x1 after a write of 4, then 0 after a write of 1.
   * - ``unstalled_status``
     - a ``vadd.vv`` of 256 micro-ops a lane at 16 credits, which never stalls. ``STALLS`` and ``STATUS`` read 0.
   * - ``revision``
     - ``ID`` reads 0x00010418.
   * - ``stalled_set_wins``
     - lane 2 at a credit limit of 1 stalls in cycles 8237 to 8247, and twelve instructions at vl 0 hold the write
       of ``STATUS`` 4 back until cycle 8247. ``STATUS`` reads 4.
   * - ``stalled_stalls_write``
     - lane 2 at a credit limit of 10 stalls in cycle 8275 alone between the clear (8261) and the reads, the cycle
       in which the write of ``STALLS`` 0x100 leaves the queue. ``STATUS`` reads 4 and ``STALLS`` 0x100.

Every kernel that release 2.1 had keeps its cycle count. In the cases of b64a625, 122 reads of ``STATUS`` over the
twelve runs now show ``STALLED`` and the four reads of ``ID`` show the revision. Nothing else changed but the new
kernels' packets, results and meta words.

We ran these on the RTL of 8dd5e10, in the simulator unless Verilator is named:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - ``make model-check``, ``make test-model-overlaps`` (b64a625)
     - pass
   * - ``make bench``
     - 12 of 12 runs ``BENCH PASS``
   * - ``make bench-verilator THREADS=4``
     - 12 of 12 runs ``BENCH PASS``
   * - ``make four-state``
     - passes
   * - ``make coverage THREADS=4``
     - 93.00% of lines (2376 of 2540); the update of ``stalled_bit`` is hit 173,117 times, its reset 211 times
   * - ``signoff run signoff/vls_top.toml --only bench``
     - 16 of 16 items pass, 6.0 s of simulation
   * - Verilator with ``--x-initial unique --x-assign unique`` and ``+verilator+rand+reset+2``, seeds 1 to 5,
       every run, built by hand without the spill checks
     - 60 of 60 ``BENCH PASS``
   * - release 2.1's ``vls_config.sv`` on the new cases
     - ``config`` fails at result 0 (``ID`` 0x418 for 0x10418), ``arith`` at result 0 (``STATUS`` 0 for 4), and
       ``config`` with release 2.1's values put back for its old kernels at result 51 (``STATUS`` 0x1 for 0x5)

With the spill checks bound in, the same random start values pass every run at seeds 1 and 2. At seed 3 every run
stops at 1 ns, before the first reset, in ``a_spill_overwrite``, and it does so with release 2.1's RTL as well, so the
check judges state that no reset has yet defined.

A scratch build with Verilator's expression and toggle coverage over the twelve runs splits the update of
``stalled_bit``: a stall sets it in 41,619 cycles, it holds 1 in 163,936 and 0 in 9,151, and a write clears it
without a stall 5 times. It rises 20 times and falls 8 times. A set in the cycle of a clear is no point of that
coverage, and ``stalled_set_wins`` reaches it.

Two scratch copies of the RTL probe the precedence, each with the twelve runs in the simulator:

- The clear winning (``(stalled_bit || stall) && !(write_status && write_data[2])``) passes eleven runs and fails
  ``config`` at ``BENCH FAIL result 57 at t=8259: expected data 0000000000000004 error 0, got data
  0000000000000000 error 0``, the read of ``stalled_set_wins``.
- No set in a cycle with a write of ``STALLS`` passes eleven runs and fails ``config`` at ``BENCH FAIL result 59 at
  t=8289`` with the same values, the read of ``STATUS`` in ``stalled_stalls_write``.

The same two changes in scratch copies of the model differ from it at those two results alone.

Run 033 then ran ``make signoff`` on a clean clone with the changed top. In the top's sign-off at 850 MHz the bench
passed 16 of 16 items, line coverage is 99.91% (2,204 of 2,206 lines, the two left in ``vls_decode.sv`` as in
release 2.1) and branch coverage 99.50%, the mutants are caught 29 of 30 and 18 of 20 with the same three
survivors as before (numbers 31, 98 and 107), and the gate-level runs pass on the synthesized and the final netlists
from three random starts and from all ones. The 1 GHz configuration gives the same bench, coverage, mutant and gate-level results. The change's own proof, its failing case and the shift
simulation of the 20 chains through the final netlists are in ``runs/033-release-2.2.rst``. Scan shift of the new
bit is carried by the shift check of chain 16, which now holds the spare flop.

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 more in control logic. On its default draw the first
bench caught 26 and 18 of them. We answered each survivor with a kernel (``result_queue_full``,
``barrier_timeout_lane0``, ``maxu_lane_partial``, ``after_pop_pulse`` and ``mask_chain``), and the re-run caught
30 and 19. The scan head and tail registers have since changed the draw, and the bench now catches 29 and 18.

The drain of failed loads and stores (66ab1eb) changed the draw again. Its first run (the top's whole sign-off of
run 012, at 9f7fc6f) left one new survivor: ``head_discard`` stuck at 0 as the select of the store pin's data
(``vls_store_shuffle.sv``), which sends a failed store's beat with the stale data of the buffers' heads instead of
zero. The bench compared store data under the strobes only, and such a beat has every strobe low. ``store.hex`` now
flags a failed store's beats, whose data the bench compares in full; a copy of the module with the multiplexer taken
out fails the ``memory`` run at store beat 1035.

The keep sequence for legal overlaps (cc84414) changed the draw once more. Run 017's whole sign-off left the same
survivors as before at both levels, 29 of 30 and 18 of 20 caught at the top, 29 of 30 and 19 of 20 at the lane, and
the top's lines and branches reached 99.77% and 99.40%.

Release 2.0's handshake selects changed the top's RTL, and the draw with it. Run 026's whole sign-off at both grades
left the same five survivors, the top's now drawn as numbers 31, 98 and 107: 29 of 30 and 18 of 20 caught at the
top, 29 of 30 and 19 of 20 at the lane. Lines and branches reach 99.91% and 99.50% at the top, 100.0% and 99.72% at
the lane. Release 2.1 (run 030) adds only spare cells, which drive nothing: the draws and their five survivors are the
same.

Three survivors of the top's draw remain. The first holds the ``alloc`` term of the chaining scoreboard's allocation
strobe high for one entry of lane 2 (``vls_lane_collector.sv``, ``alloc && alloc_entry == INDEX``), so that the entry
reloads its wait flags whenever the tail points at it. The tail points at a valid entry only when the queue is full,
and then at the head, so the change shows only if the head of a full queue still has a row read left. Holding the
whole strobe high instead fails ``workload`` and most other runs. A lane holds at most 24 micro-ops and a credit comes
back two cycles after write-back, so the queue fills again six cycles after the head's predecessor has left at the
earliest. Nothing older is then in flight to hold up the head, which reads one row a cycle and has at most four. The
kernel ``macc_chain_full`` (``backpressure``) reaches that bound. It chains masked one-word ``vmacc.vv`` that each
read vs2, vs1, vd and v0 behind their predecessor, and brings every entry to the head with its last read two cycles
before the queue fills. A probe in scratch copies of the cycle model and of the RTL showed this for all 24 entries of
each lane. With the mutant put into a scratch copy of the RTL at each of the 24 entries in turn, the ``backpressure``
run still passes in the four-state simulator. The equivalence tool, run from reset with the mutant at entry 7, finds
the lane alone different (exit 1). At the lane's own ports a micro-op may arrive in the cycle of a retirement, and a
scratch bench of one lane that refills its queue that way saw the head of a full queue still reading, and the mutant
stopped the chain after seven credits. With the lane behind a model of the top's credit loop the tool gave no
answer in 17 minutes (exit 2), so the survivor stays listed. The other two also survive the cases from before the
lane kernels below, and no kernel answers them:

- bit 2 of the scan head register stuck at 1 (``vls_scan_ports.sv``), which shows only as a constant 1 on
  ``scan_out[2]``, a pin that the bench checks only for unknown values. The bench cannot expect a value there,
  because in the netlists that the sign-off also simulates, ``scan_out`` carries the last flop of a stitched chain in
  functional mode. The scan shift check of the layout covers these registers instead;
- the ``vrgather.vv`` assembly register in ``vls_permute.sv`` loaded on every fetch (``fetched && gather`` with
  ``gather`` stuck at 1). By reading the RTL we find it only saves power: every operation other than
  ``vrgather.vv`` takes all eight byte positions from the fetched word (``position_bytes`` is all ones without
  ``gather``), so the register is never read there, and ``vrgather.vv`` reads 8 / e elements for every destination
  word, each filling its own e bytes, so each byte of a sent word comes from a read of that word and nothing left
  in the register from before can reach the lane. No formal proof was run.

The lane's own sign-off draws its mutants over the lane's modules and tests them on lane 0 inside the top's bench.
Its default draw left 25 of 30 and 18 of 20 caught. The kernels ``shift_by_byte``, ``vs1_chain``,
``mask_chain_far`` and ``minu_quad`` answer five survivors, and the re-run catches 29 and 19. The two left cannot
be reached from the top's ports, and we list them as known misses.

- The SEW 16 match of the element read (``vls_lane_execute.sv``, ``element0``) with SEW bit 1 stuck at 0 differs
  only for a ``READ_ELEM`` micro-op with SEW code 3. The sequencer adds one to SEW only for the vs1 read of a
  widening reduction, and decode rejects a widening reduction at SEW 32 and any vtype with SEW code 3, so no lane
  ever receives such a micro-op. The keep write of the mask layout carries SEW code 3, but it is a ``PERM_WRITE``,
  whose data never passes the element read. The draw after the keep sequence (run 015) left these same two
  survivors at the lane.
- The clock enable of the write-back row register (``vls_lane_writeback.sv``) stuck at 1 also loads the register in
  cycles without a writing micro-op. The write-back inputs hold the last micro-op then, so the load repeats its merge,
  and the result differs only if that merge started from the old row and the old-row buffer has been refilled since.
  The buffer is three rows deep and a destination read is granted only once the micro-op of the previous one has
  issued, so the slot is refilled only after the next micro-op of the row has written back. A row that starts from the
  register is written whole by its own micro-ops, because the dispatcher sets ``rd_vd`` for every row with a byte left
  out and the load strobes cover every body byte. Micro-ops that write nothing sit between rows, except the
  ``PERM_OUT`` of ``vrgather.vv``, which enables no byte. The enable therefore only saves power. The sign-off cannot
  prove this, because at the lane's own ports any micro-op sequence is allowed.

The ``after_pop_pulse`` reset event is placed by its cycle alone (``after=251``), so it must be recomputed from a
model run without the pulse whenever the traffic ahead of it changes.
