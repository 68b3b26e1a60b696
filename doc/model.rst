Reference model
===============

The reference model in ``model/`` predicts every transfer at the ports of ``vls_top``, cycle by cycle, and the test
cases in ``tests/cases/`` are generated from it. It follows the cycle rules of ``doc/plan.rst`` and is written in
Python 3.11 with the standard library only. A second, much simpler interpreter checks its data.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Contents
   * - ``isa.py``
     - element-level interpreter: decode, legality, execution at VLEN 4096, configuration registers and STATUS
   * - ``layout.py``
     - placement of a 32-byte chunk in the four lanes for e8, e16, e32 and mask layouts
   * - ``uops.py``
     - micro-op generation per lane with word addresses, ``body``, ``elem`` and row flags, and the 96-bit encoding
   * - ``lane.py``
     - one lane: micro-op queue, collector with current and next rows, in-order issue, four-stage pipeline, load
       and permute input buffers, and the data operations of every micro-op
   * - ``vls_model.py``
     - the top: instruction queue, decode, layout table, lane FIFOs and sequencers, credits, barriers and timer,
       reduction tree, permute buffer and keep sequence, load and store paths, result queue, counters and the reset
       pipeline
   * - ``asm.py``
     - assembler from the usual assembly syntax to instruction words
   * - ``mix.py``
     - random instruction mixes for the random runs
   * - ``gen.py``
     - reads the kernel sources, runs both models, compares them and writes the test cases

We step the model one clock at a time. Every condition reads the state at the start of the cycle, which the top keeps
in a snapshot, and every action lands at its end. The lanes are stepped before the top, which is safe because no
signal crosses between them within a cycle: the top reads lane outputs that were scheduled at issue, five or six
cycles earlier, and a micro-op sent to a lane reaches its queue two cycles later.

A lane computes the data of a micro-op when it issues, on its own copy of the register slice, using only the
micro-op fields and its lane number. This gives the same values as the row buffers of the RTL because the
scoreboard holds every read of a row until older writers of that row have left the queue, and younger writers write
back after the micro-op has issued.

Checks against the interpreter
------------------------------

For every run the generator compares the scalar results and the store beats of the cycle model with those of
``isa.py``, in order, and stops with an error on the first difference. Store data is compared under its strobes.
Configuration reads whose value depends on timing (``CYCLES``, ``UOPS``, ``TIMEOUTS``, ``BARRIERS``, ``STALLS`` and
STATUS bits 7:1) are taken from the cycle model alone.

A reset splits a run into segments. The interpreter marks every register bit as lost at a reset, and a result or
store that depends on a lost bit stops the generator, so no kernel relies on register contents across a reset.
Every bit also starts lost, since the macros power up with unknown contents, so a source writes each register before
a result or a store depends on it.
Results and store beats delivered before a reset must be a prefix of what the interpreter expects for that segment.

The generator also refuses an instruction that reads one register at two EEWs (``vadd.vv v1, v0, v2, v0.t``).
The unit checks such a register only at its first position, so the other position reads it in the wrong layout and
the data would not match the standard. A destination that overlaps a source of another EEW is let through only
where section 5.2 of the standard allows it (a widening reduction's vd may lie anywhere in vs2), or section 5.3 for
a masked reduction into v0, and the keep sequence carries that register, which leaves widening multiply-adds out.
``make test-model-overlaps`` feeds the generator eight overlaps that must be refused, one at a time, and passes only
when each is. A scalar result that finds the result queue full stops the model, and so does a permute buffer write
that the plan gives no room for (a lane's second word to hold while its spill register is full, or a waiting word
that would be written after a newer one).

Readings of the cycle rules
---------------------------

Where ``doc/plan.rst`` and ``doc/interface.rst`` leave a choice, the model takes the readings below. The RTL must
take the same ones or the kernel cycle counts will differ.

Decode and counters:

- A failed ``vmv.x.s``, ``vcpop.m`` or ``vfirst.m`` and a read of an unmapped address return the error result and
  do not set ``STATUS.ILLEGAL``. A failed read still waits for the unit to be idle.
- ``INSTRUCTIONS`` counts packets of kind 0 when they leave the queue, failed ones and vl = 0 included. Packets of
  kind 3, configuration packets and reshuffles are not counted.
- At vl = 0, ``vcpop.m`` and ``vfirst.m`` run like ``vmv.x.s`` (one micro-op per lane with no body bits) and return
  0 and all ones. Every other instruction, reductions included, is popped with no micro-ops and no result.
- A configuration read returns the value at the start of its decode cycle. ``CYCLES`` is 0 in the first cycle after
  the internal reset ends (cycle m+6).
- ``UOPS`` counts ``credit_return`` and ``credit_barrier`` pulses of all lanes.
- ``STATUS.STALLED`` is set in every cycle that ``STALLS`` counts, after the configuration write of that cycle,
  so a write of ``STATUS`` with bit 2 set in a stall cycle leaves it set. A write of ``STALLS`` in a stall cycle
  loads the written value, and the cycle is not counted.
- An entry leaves the load information FIFO at the end of the cycle in which the last beat of its load is shuffled
  (x+1), and the store information FIFO at the end of the cycle in which the last beat of its store enters the pin
  register.
- A masked ``vmerge``, slide, gather or load with vd = v0 is illegal. Only compares and reductions may write v0
  while masked.
- A failed access of a form that the LSU serves, with vl above 0, waits for room in its information FIFO (4
  entries) like a legal one and is then popped. A failed load's discard entry takes its beats from the LSU in
  order and drops them in the shuffle cycle, in which every lane's load count falls again. A failed store's entry,
  once at the head, fills the empty or emptying pin register with a zero beat with every strobe low each cycle, and
  counts as store beats waiting in the top from the cycle after it was pushed. ``isa.lsu_form`` gives the beat
  count, and the interpreter expects the failed store's beats in order with the other stores.

Micro-ops and lanes:

- For narrowing, s in the micro-op table is SEW, so a lane has ceil(n SEW / 4) micro-ops, and the ``sew`` field is
  SEW.
- ``vmerge`` has ``masked`` set (vm is 0). It therefore reads the old destination row (``rd_vd``) on the first
  micro-op of each destination row, as well as v0.
- The ``READ_ELEM`` of vs1 at the start of a reduction uses the vs2 fields, so the first ``REDUCE`` sets
  ``rd_vs2`` only when its row differs from the row of vs1.
- ``rd_vd`` compares the union of the ``body`` bytes of the micro-ops that write a row with the full row. Scalar
  forms carry ``vs1_word`` = 0 and never read vs1. ``vmv.v.*`` does not read vs2.
- An instruction with no micro-op in a lane is done in the cycle after the sequencer takes it, and the sequencer
  takes the next FIFO head at the end of that cycle.
- The collector is strictly in order. It picks the oldest entry with a read left and that entry's next read in the
  order vs2, vs1, vd, mask. If that read must wait, no row is read in the cycle.

Cross-lane operations:

- A ``credit_barrier`` pulse in cycle a counts as held from a+1, and the first phase is pushed in the first cycle
  with all four held. The timer pauses in a cycle that starts with load beats expected, or with a store buffer or
  the store pin register not empty. ``MISSING`` takes the lanes not held at the start of the time-out cycle.
- The phase bit is 0 in the first cycle after the internal reset, so lanes 0 and 1 dispatch first-phase
  ``PERM_OUT`` micro-ops in even cycles of the testbench time base.
- For ``vmv.x.s`` only lane 0 sends a value, and y is the first cycle at whose start that value is held.
- A slide or gather writes ceil(n SEW / 8) words in lane l. The second phase produces words (w, l) in the order w
  then l, skipping lanes that have no word w. For ``vrgather.vv`` an index word is held from the cycle after it is on
  ``perm_out_``, and the destination word is sent in the second cycle after its last element read, because the
  buffer data leaves the macro in the cycle after the read and the lane port is driven from a register.
- A first-phase word on ``perm_out_`` in cycle y asks for its bank in y+1. A word that loses is in its lane's spill
  register from y+2 and asks in every cycle until it is written, and z is the cycle after the last write. The
  generator prints, for every kernel with any, the number of words that went through a spill register, counted for
  the cross-lane operation whose packet was at the head of the queue.
- A word counts against its lane's 8-word permute input buffer from the end of the first cycle of its step (the
  cycle in which a reshuffle reads lanes 0 and 1, a slide or a gather by scalar reads its source words, or
  ``vrgather.vv`` reads its first element) until the end of the cycle in which the lane's ``credit_return`` for its ``PERM_WRITE`` is high. A step
  starts only if its count (every lane's, for a reshuffle) is below 8 at the start of the cycle. Counting from the
  send cycle instead would let a reshuffle put a ninth word into a lane, because its steps are two cycles apart and
  a word is sent three cycles after its step starts.
- A reduction with vl > 0 pushes its ``WRITE_ELEM`` into the FIFO of lane 0 only. vd takes the layout SEW (2 SEW
  for widening) when the instruction is popped.

Keep sequence:

- The overlap group is looked for only in an instruction that passes every legality check, has vl > 0 and has no
  register in the wrong layout, so the reshuffles of mismatched registers come first. Only ``vwadd``, ``vwaddu``,
  ``vwsub``, ``vwsubu``, ``vwmul``, ``vwmulu`` and ``vwmulsu`` count as widening instructions there. A group of
  2^a registers at A lies inside 2^b registers at B when a <= b and A >> b equals B >> b, and at fractional LMUL
  every group is one register.
- The permute unit starts a reshuffle of the k registers in the cycle in which the barrier completes, exactly as for
  one register but with 16 k words a lane.
- The instruction and then the keep write are each pushed in the first later cycle in which every lane FIFO holds
  fewer than two entries. ``INSTRUCTIONS`` counts the pop with the keep write and ``BARRIERS`` the one barrier.
  Should the reshuffle send its last word before the keep write is pushed, the model stops, because the plan gives
  that case no exit. It does not happen: the lanes are idle at the barrier, so the keep write follows two cycles
  after it, long before the reshuffle ends.
- The keep write has ``scalar_op`` set, ``masked`` and the v0 read as the instruction has them, ``vs2_word``,
  ``vs1_word`` and ``scalar`` at 0, and ``rd_vd`` on the first micro-op of each row. Like any ``PERM_WRITE``, it
  has two micro-ops a row. Its body is the byte body of a ``PERM_WRITE`` at the destination width, or in the mask
  layout the number of body bits from bit 64 j.
- A reduction with an overlap group holds its 32-bit result from the end of y+3. From the next cycle, the first
  cycle in which all four lane FIFOs and sequencers are empty pushes ``PERM_OUT`` of vd and starts the reshuffle
  from the group's source layout (SEW, or the mask layout for v0 under a masked reduction) to the result's width,
  and the cycle after pushes its ``PERM_WRITE``. From the cycle after the last ``perm_in`` word, the first cycle in
  which lane 0's FIFO holds fewer than two entries pushes the ``WRITE_ELEM``, pops the instruction and gives vd the
  layout of the result's width.

Memory and reset:

- The testbench drives ``load_strb`` high for the bytes below ceil(vl / 8) of a ``vlm.v``. ``vsm.v`` stores the
  register bits as they are, including bits at or above vl in its last byte.
- ``vlm.v`` and ``vsm.v`` with vm = 0, unit-stride lumop or sumop values other than 00000 and 01011, mew = 1, nf
  other than 0 and mop 01 or 11 are unsupported.
- The top and the lanes keep working in cycles k+1 and k+2 with the ports blocked, and lose their state from the end
  of cycle k+3. Register contents written in those cycles are not predicted.

What the model leaves out
-------------------------

- Scan, clock gating and clock selection, and the SRAM macros themselves. The permute buffer and the slices are
  plain storage, and only the permute buffer's first-phase writes are arbitrated by bank.
- The values on the lane ports. ``python3 model/gen.py --trace DIR`` writes the dispatched micro-ops with their
  96-bit encoding and the issue cycle of each, which helps to compare a lane or the dispatcher against the model,
  but the testbench only sees the top ports.
- The index registers of ``vrgather.vv`` as storage. In the model at most one index word per lane waits at the top,
  because a lane sends its next index only after the ``PERM_WRITE`` before it has issued.

Sustained figure
----------------

The workload kernel (``tests/cases/workload.vk``) loads int16 data, scales it into int32 accumulators with two
``vwmacc.vx``, loads int32 data, runs ``vmacc.vv``, a masked ``vadd.vv``, a store of the fresh result and a
``vredsum.vs``, eight passes at VLMAX with LMUL 4 and 8. The model gives these figures for ``LANE_QUEUE_DEPTH``:

.. list-table::
   :header-rows: 1

   * - Depth
     - 12
     - 16
     - 20
     - 24
   * - ``sustained_pct``
     - 90.3
     - 92.5
     - 92.5
     - 92.5

Above 16 the credit loop no longer limits. We measured the rest by removing one instruction kind at a time at depth
16. The load path costs about 4 points, because a lane's load count holds each of its 8 places for 11 cycles (from
the beat's acceptance to the ``credit_return`` of its ``LOAD``), so a long load moves at most 8 beats in 11 cycles.
The store costs about 1.7 points, because 8 store credits over a 10-cycle loop allow 8 ``STORE`` micro-ops in 10
cycles. The reduction costs about 1.7 points for the barrier drain, the tree and the ``WRITE_ELEM``. At depth 12 the
credit loop adds about 2 points of stalls.
