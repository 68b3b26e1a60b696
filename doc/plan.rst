Alderney-VLS plan
=================

Alderney-VLS is the sequencer and register file of a four-lane RISC-V vector unit. It takes decoded vector
instructions from its core, expands each into micro-ops for four identical lanes and moves vector data to and from the
load-store unit. Each lane holds a quarter of every vector register and executes on its own, so a lane can run ahead
of the others until a cross-lane instruction needs them together. The block is closed on ASAP7 at 850 MHz (1176 ps) at
the SS corner, and from release 2.0 the same layout is also judged at 1 GHz (1000 ps), with the register slices and the permute buffer built from ``fakeram7_256x32``.

The ports, packets, micro-ops and configuration registers are in ``doc/interface.rst``. This plan fixes the cycle
rules behind them, which the reference model in ``model/`` follows exactly, and then the memories, clocking,
floorplan, power grid and budgets.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
   * - top
     - ``vls_top``
     - 1
   * - lane
     - ``vls_lane``
     - 4 (``u_lane0`` to ``u_lane3``), hardened once, same outline and pins

The clocks are ``clk`` and ``scan_clk``, and the modes ``func`` (``scan_mode`` = 0, ``scan_en`` = 0) and ``shift``
(both 1). The sizing parameter is ``LANE_QUEUE_DEPTH``. The sustained workload prints ``FIGURE sustained_pct N``,
retired micro-ops over four times the cycles of its measured window, in percent, and must reach 90.

Data layout
-----------

Element *i* of a register group lives in lane *i* mod 4 at lane element *i* div 4, packed from bit 0 of the lane's
share. A lane holds 1024 bits of each of the 32 registers, 32 words of 32 bits, so its slice is 32 Kbit. Mask
registers use their own layout: the bit of element *i* sits in lane *i* mod 4 at lane bit *i* div 4. Memory holds a
mask with the bit of element *i* at bit *i*.

The slice has two logical banks of 256 x 64 bits. Word pair *p* (words 2p and 2p+1) of register *r* lies in bank
(p + r) mod 2 at address 8r + p div 2. So a row, the four words 4j to 4j+3 of a register, is one address in both banks
and is read or written in one cycle. Consecutive words of a register alternate banks and the starting bank alternates
with the register number, which spreads single-bank accesses. Every lane access described below is a whole row.

For every EEW, word *k* (64 bits) of the four lanes together holds memory bytes 32k to 32k+31 of a register. A load
or store beat therefore maps onto one 64-bit word in every lane, and a change of layout between EEWs (a reshuffle)
only mixes the four lanes' words of the same index.

Widening and narrowing keep an element in its lane. A register written at one EEW and read at another holds its bytes
in the wrong lanes, so the dispatcher keeps the layout of each register (unknown, 8, 16, 32 or mask) and reshuffles a
register through the permute path before such a read.

The standard lets a destination overlap a source of another EEW in a few places (section 5.2 of the RISC-V vector
specification, and section 14 for reductions), and lets a masked reduction write its scalar result into v0, its own
mask (section 5.3). Such a register is read in the source layout and written in the destination layout by the same
instruction, and the elements that the instruction leaves undisturbed must end up in the destination layout as well.
The dispatcher copies the register into the permute buffer before the instruction, and after it writes back from the
buffer, in the new layout, exactly the elements that the instruction did not write (the keep sequence below). A
reduction writes only element 0, so its register is reshuffled whole after the reduction and element 0 is written
last.

Top
---

Instruction queue and decode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The instruction queue holds 8 packets. ``instr_ready`` is high in a cycle when the queue holds fewer than 8 packets at
its start and the unit is out of reset. A packet taken at the end of cycle *e* can be decoded in cycle e+1.

Decode looks at the head of the queue once per cycle. Conditions are taken at the start of the cycle and actions take
effect at its end.

- Configuration write: applied and popped.
- Configuration read: waits until the unit is idle (every lane instruction FIFO and sequencer empty, no micro-op
  outstanding, no load beat expected, store buffers and the store pin register empty) and the result queue has room,
  then pushes the value and pops.
- Kind 3, a failed or unsupported instruction: popped, with ``STATUS.ILLEGAL`` set. ``vmv.x.s``, ``vcpop.m`` and
  ``vfirst.m`` that fail push an error result instead and wait for room in the result queue to do so. A failed
  access of a form that the LSU serves (``doc/interface.rst``, load and store beats) with vl above 0 also pushes a
  discard entry with its beat count into the load or store information FIFO, and waits for room there; a failed
  load adds its beats to the expected beats.
- vl = 0: popped with no micro-ops, except ``vmv.x.s``, which runs.
- A lane-local instruction (arithmetic, compares, mask logic, loads, stores, ``vmv.s.x``) whose registers all hold the
  layout it reads and that has no overlap group: pushed into all four lane instruction FIFOs when each has fewer than two entries, and popped. A load
  also needs room in the load information FIFO (4 entries) and adds its beats to the expected beats; a store needs room
  in the store information FIFO (4 entries). The destination registers take the new layout.
- A register in the wrong layout: the first such register (vs2 group, vs1 group, v0 when masked, vd or vs3 group,
  each in ascending order) is reshuffled as a cross-lane operation. The instruction stays at the head. A register
  named in two operand positions at different layouts is checked only in the first, so that no instruction
  reshuffles the same register back and forth.
- An instruction with an overlap group (below) whose registers all hold the layout they are read in: the keep
  sequence below. A reduction with an overlap group runs as a cross-lane instruction and keeps the group at its
  end.
- A cross-lane instruction (reductions, ``vmv.x.s``, ``vcpop.m``, ``vfirst.m``, slides, gathers) and a reshuffle run
  the sequence below. Decode does nothing else meanwhile. One that returns a result starts only when the result queue
  has room, so the result can always enter it at the end of the sequence.

Every vector register that an instruction writes is also checked as a source, because undisturbed elements keep the
old value. The layout read for each operand is: SEW for vs1 and vs2, 2 SEW for the vs2 of narrowing shifts, the vd
of widening instructions and the vs1 and vd of widening reductions, EEW for loads and stores, and mask for v0 when vm
is 0, for compare destinations, for mask logic, ``vcpop.m``, ``vfirst.m``, ``vlm.v`` and ``vsm.v``. An unknown
layout matches everything. A masked reduction into v0 names v0 as its mask and as vd. The mask comes first, so v0 is
checked, and reshuffled if need be, in the mask layout only.

The overlap group is found from the register numbers alone, whatever the layout table holds. Groups are aligned, so
two groups that share a register lie one inside the other.

- A widening instruction other than a widening multiply-add whose vs2 group, or for the .vv form whose vs1 group,
  lies inside its vd group: that source group. The vs2 group is tried first.
- A narrowing instruction whose vd group lies inside its vs2 group: the vd group.
- A compare whose vd lies inside its vs2 group or, for the .vv form, its vs1 group: vd.
- A widening reduction whose vd lies inside its vs2 group: vd.
- A masked reduction whose vd is v0 and whose vs2 group does not hold v0: v0.

A masked reduction whose vs2 group holds v0 reads v0 at two EEWs, which the standard reserves (section 5.2). Decode
then checks v0 at SEW, since vs2 comes first, and only the widening form has a group, by the vs2 rule.

The group has k = 1, 2 or 4 registers and starts p registers above vd. Its source layout is SEW (2 SEW for a narrowing
instruction, the mask layout for v0 under a masked reduction). Its destination layout is the one the instruction
writes: 2 SEW for a widening instruction or reduction, SEW for a narrowing instruction or a single-width reduction
and the mask layout for a compare. Overlaps that the standard reserves, such as a widening
multiply-add whose narrow source lies in vd, are not singled out. Some of them are also found this way, which costs
cycles and leaves the destination as unspecified as before.

Lane sequencers and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has an instruction FIFO of two entries and a sequencer. At the end of every cycle in which the sequencer is
empty, or issues the last micro-op of its current instruction, it takes the FIFO's head as its current instruction. An
instruction with no micro-op for the lane occupies the sequencer for one cycle. In each cycle the sequencer issues the
next micro-op of its current instruction into the dispatch register when

- the lane's outstanding count is below its credit limit,
- for ``STORE`` and ``STORE_MASK``, the lane has a store credit (8 after reset, one taken at dispatch, one returned
  when the lane's entry leaves the top's store buffer), and
- for ``PERM_OUT`` in the first phase of a permute, the top's phase bit equals lane div 2 (the bit toggles every cycle
  from reset), so that lanes 0 and 1 deliver in one cycle and lanes 2 and 3 in the next.

The outstanding count rises at the end of the dispatch cycle and falls by one at the end of each cycle for each of
the lane's ``credit_return`` and ``credit_barrier`` that is high. ``STALLS`` counts cycles in which some lane has a
micro-op to dispatch and lacks a lane credit or a store credit (a wait for the phase bit is not a stall). A write to
a counter takes effect over the increments of the same cycle. A credit limit is clamped from the whole 64-bit write
data, and the other registers take bits 31:0. The uop port carries the micro-op in the cycle after dispatch.

The credit loop is 10 cycles: dispatch register (cycle t), lane input register (t+1), queue (t+2), issue (t+3), read
(t+4), execute (t+5), execute 2 (t+6), write-back (t+7), credit register (t+8), dispatcher counter (t+9); the credit
can be used by a dispatch in t+10. These are the 10 cycles of a micro-op that makes at most one row read and makes
it without waiting. Each further row read, and each cycle in which a read waits for the slice or for an older writer,
adds a cycle. A lane therefore sustains at most depth / 10 micro-ops a cycle, and ``LANE_QUEUE_DEPTH`` must be 12 or
more to leave room for stalls.

Micro-op generation
~~~~~~~~~~~~~~~~~~~

For lane *l*, the number of body elements is n = max(0, (vl - l + 3) div 4). With source element bytes *s* and
destination element bytes *d*, and ``ceil`` rounding up:

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Instruction
     - Micro-ops in the lane
     - Micro-op *j*
   * - single width
     - ceil(n s / 4)
     - words j of vd, vs2, vs1; elem = j (4 / s)
   * - compare
     - ceil(n s / 4)
     - source word j; mask bits elem = j (4 / s) onwards, in vd word elem div 32; body = min(4 / s, n - elem)
   * - widening
     - ceil(n d / 4)
     - vd word j; source word j div 2, half j mod 2; elem = j (4 / d)
   * - narrowing
     - ceil(n d / 4)
     - vd and vs1 word j; vs2 words 2j and 2j+1; elem = j (4 / d)
   * - mask logic
     - ceil(n / 32)
     - words j; elem = 32 j; body = min(32, n - 32 j)
   * - ``vcpop.m``, ``vfirst.m``
     - max(1, ceil(n / 32))
     - vs2 word j; body = max(0, min(32, n - 32 j))
   * - reduction
     - max(1, ceil(n s / 4)), plus one ``READ_ELEM`` of vs1 first in lane 0
     - vs2 word j; body from n
   * - ``vmv.x.s``
     - lane 0 only: one ``READ_ELEM``
     - vs2 word 0
   * - ``vmv.s.x``, reduction result
     - lane 0 only, vl > 0: one ``WRITE_ELEM``
     - vd word 0, body the bytes of element 0
   * - load, store
     - B = ceil(vl e / 32) for EEW bytes e
     - 64-bit word 2j of vd (or vs3); elem = j (8 / e)
   * - ``vlm.v``, ``vsm.v``
     - B = ceil(ceil(vl / 8) / 32)
     - 64-bit word 2j; elem = 64 j; body = min(64, n - 64 j) bits
   * - permute, first phase
     - 16 per source register
     - 64-bit word 2j of the source group
   * - permute, second phase
     - ceil(n e / 8) (16 per register for a reshuffle)
     - 64-bit word 2j of vd; for ``vrgather.vv`` each ``PERM_WRITE`` follows a ``PERM_OUT`` of vs1 word 2j
   * - keep write
     - 16 k, also in a lane with n = 0
     - 64-bit word 2j of the vd group for j from 16 p to 16 (p + k) - 1; elem = j (8 / d), or 64 j in the mask layout

Body bytes are those whose lane element is below n; for ``vslideup`` also those whose element index is below the
offset are left out, and for ``vslide1up`` element 0 is written from the scalar. A reshuffle writes every byte.

A keep write is a ``PERM_WRITE`` with ``scalar_op`` set. Its sew field carries the destination layout (code 3 for the
mask layout). Its body holds the byte enables of the instruction's body elements in the 64-bit word, as for a
``PERM_WRITE`` at the destination width, or in the mask layout the number of body bits from bit 0 of the word, and it
is masked when the instruction is. The lane writes the complement of the
instruction's writes: the bytes (or bits) that are not body or, when masked, not active. ``rd_vd`` is set on the
first micro-op of each of its rows.

The row flags follow from these addresses. ``rd_vs2`` and ``rd_vs1`` are set on the first micro-op of the instruction
that reads the operand and on each later one whose source row differs from the row that the last reading micro-op of
the instruction used. ``rd_mask`` is set likewise for the
row of v0 that holds bits elem onwards, when the instruction is masked or is a merge. ``rd_vd`` is set on the first
micro-op of each destination row when the instruction reads vd as an operand (multiply-add, widening multiply-add),
when it is masked, when its destination is a mask, or when its micro-ops do not write every byte of that row.
``wr_last`` is set on the last micro-op that writes each destination row, and ``last`` on the last micro-op of the
instruction in the lane.

Cross-lane sequence
~~~~~~~~~~~~~~~~~~~

1. Decode waits until all four lane FIFOs and sequencers are empty, then pushes a ``BARRIER`` into each FIFO.
2. It waits for all four ``credit_barrier`` acknowledgements. The barrier timer starts at 0 with the push and counts
   every cycle of the wait, except cycles in which load beats are still expected or store beats wait in the top's
   store path, so it reads 0 in the first cycle after the push. In a cycle in which the timer equals
   ``BARRIER_TIMEOUT`` (when that is not 0) and not all four acknowledgements are held, the time-out is recorded,
   once per barrier. In the first cycle with all four acknowledgements held, decode counts the barrier and
   pushes the first phase into the FIFOs.
3. The operation runs:

   - ``vmv.x.s``, ``vcpop.m``, ``vfirst.m`` and reductions send their values on the lanes' ``red_`` ports. The top
     holds each value in a register per lane (and the vs1 element from lane 0's first transfer). Let *y* be the first
     cycle at whose start all are held. The tree registers its first level at the end of *y*, its second at the end
     of y+1 and the combination with the vs1 element at the end of y+2. At the end of y+3 the result enters the result
     queue, or, for a reduction with vl > 0, a ``WRITE_ELEM`` enters lane 0's FIFO, and the instruction is popped. A
     reduction with an overlap group holds its result instead (keep sequence below).
   - Slides, gathers and reshuffles go through the permute buffer in two phases. The first phase pushes into each
     lane ``PERM_OUT`` of the source group, and the second phase is pushed in the next cycle. Each word that arrives
     on ``perm_out_`` in cycle *y* is written into the buffer in cycle y+1, word *k* of lane *l* at bank (k + l) mod 2,
     address 64 l + k div 2. Lanes that run out of step (unequal credit limits) can deliver two words for one bank in a
     cycle. The word that loses waits in its lane's spill register and takes the bank before any newer word. Each bank
     takes one word a cycle, a waiting word before one that has just arrived, and the lower lane's first among words
     of the same kind. A word that arrives while its lane's spill register is full does not ask for a bank, and takes
     the register in the cycle in which the waiting word is written. The register holds one word and orders waiting
     words by lane, not by age. That suffices only for the gaps that fixed credit limits give (D6 of the delivery rule
     below), under which no lane ever has a second word to hold and two waiting words that want one bank always lost
     it in the same cycle. The second phase starts in cycle *z*, the first at whose start every word of the first
     phase is written, and produces destination words in the order lane 0 to 3 for word 0, then for word 1 and so on:

     - a reshuffle reads word *k* of lanes 0 and 1 in cycle z + 2k and of lanes 2 and 3 in z + 2k + 1, and sends word
       *k* to all four lanes in cycle z + 2k + 3;
     - a slide or a gather by scalar reads the two buffer words that hold a destination word in one cycle and sends it
       two cycles later, one destination word per cycle;
     - ``vrgather.vv`` waits until the lane's index word is held, then reads one source element per cycle (8 / e
       cycles) and sends the word in the second cycle after the last read. The next destination word starts in the
       cycle after that last read.

     A lane's permute input buffer holds 8 words. The dispatcher's record per outstanding micro-op also tells a
     retiring ``PERM_WRITE``, and the permute unit counts for each lane the words it has sent whose ``PERM_WRITE`` has
     not yet retired. A step whose lane (every lane, for a reshuffle) already has 8 such words waits, and later steps
     wait behind it. A slide or gather is popped in the cycle in which the last ``perm_in`` word is sent.

Delivery rule of the first phase
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first-phase arbiter of ``vls_permute`` keeps the order of the plan only for the word patterns that the lanes can
deliver. We state them here as properties at the unit's inputs, for a first phase whose ``start`` is high in cycle
*p*. A first-phase word is one that arrives while its lane has delivered fewer than the phase's 16 words per source
register. Later words of ``vrgather.vv`` go to the index registers and are not covered.

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - ID
     - Property
   * - D1
     - Phase. Lane *l* delivers a first-phase word only in a cycle in which the phase bit equals l div 2.
   * - D2
     - Order. A lane delivers its words 0, 1, 2 and so on, each once. The unit numbers them by arrival, so word *k*
       is written to bank (k + l) mod 2 at address 64 l + k div 2, in order and with the data that arrived.
   * - D3
     - Idle start. In cycle *p* no word waits in the unit and none arrives. Word 0 of every lane arrives in the
       first cycle of its phase from p + 10 on, so lanes 0 and 1 deliver it together and lanes 2 and 3 one cycle
       before or after them.
   * - D4
     - Gaps. After word 0 a lane may leave out any number of the cycles of its phase.
   * - D5
     - Second phase. The second phase starts only once every first-phase word is written. The unit holds it back
       itself (``written_all``), and no first-phase word can arrive after it.
   * - D6
     - Gap shape. Counting the cycles of its phase from word 0, a lane at credit limit *c* below 5 delivers in the
       first *c* of every five, and a lane at 5 or more in all of them, until its last word.

The lanes keep the rule for the following reasons:

- The sequencer dispatches a first-phase ``PERM_OUT`` only when the phase bit equals lane div 2. A lane starts the
  first phase idle, since every older micro-op has retired and returned its credit (behind a barrier, or for a
  reduction's keep behind the reduction's result), and the micro-ops behind the ``PERM_OUT`` records (the second
  phase, or the keep's instruction and keep writes) dispatch only after the last of them. The sequencer takes the
  record at the end of p + 1 and dispatches word 0 in the first cycle *d* of its phase from p + 2 on.
- From a dispatch in cycle *d* to its word on ``perm_out_`` is 8 cycles in an idle lane: the micro-op is on the
  ``uop_`` port in d + 1, in the queue from d + 3, reads its row and issues in d + 3, writes back in d + 7 and is on
  the port in d + 8. Nothing older takes the slice or the issue slot, and nothing stalls after issue. The latency is
  even, so a word arrives in the phase of its dispatch (D1), word 0 in p + 10 or p + 11 (D3), and words leave in
  dispatch order (D2).
- A lane leaves out a cycle of its phase only for want of a credit. A credit taken by a dispatch in cycle *t* can be
  used again in t + 10, five cycles of the phase later, and decode takes a configuration write only between
  cross-lane instructions, so the limit holds through the phase (D4, D6).

The rule would change with an odd change to the latency from dispatch to ``perm_out_`` (a stage added to or removed
from the lane pipeline or the dispatch path), with a first phase that starts while a lane still holds older work,
with any new reason to hold a ``PERM_OUT`` (a stall before issue, a credit limit that changes within the phase), or
with a credit loop of another length. The delivery checks of the bench fail a run that departs from D1, D2, D3, D5 or
D6 (``doc/verification.rst``). The property check of run 028 finds both departures of the spill register from the
plan's order under D1 to D5, where the gaps are free, and proves both unreachable once D6 is added.

Keep sequence
~~~~~~~~~~~~~

An instruction with an overlap group of k registers runs as follows.

1. The barrier of steps 1 and 2 above, with its timer and count.
2. In the first cycle with all four acknowledgements held, decode pushes into each FIFO ``PERM_OUT`` of the k
   registers of the group (16 a register, 64-bit word 2j from the group's first register), a first phase for the
   phase bit, and starts the permute unit on a reshuffle of k registers from the source layout to the destination layout (16 k words a lane).
3. In the next cycle decode pushes the instruction into all four FIFOs as a lane-local instruction.
4. In the cycle after, decode pushes the keep write into all four FIFOs, pops the instruction and gives the vd group
   its new layout. The FIFOs have room for both, because every sequencer was idle when the barrier completed and
   takes the ``PERM_OUT`` record in the cycle after its push.
5. Decode waits for the cycle in which the permute unit sends its last ``perm_in`` word, and takes the next packet in
   the cycle after.

The reshuffle runs exactly as for a layout change. Its words reach the lanes while the instruction's micro-ops are
still in the lane queues, wait in the permute input buffers, and in-order issue puts every keep write after every
micro-op of the instruction. The group's rows are read by ``PERM_OUT`` before the instruction writes them and written
by the keep writes after it, and the chaining scoreboard orders each keep write's read of its row after the
instruction's write.

A reduction with an overlap group runs the reduction sequence, but at the end of y+3 its result goes into a holding
register and the instruction stays at the head. In the next cycle in which all four lane FIFOs and sequencers are
empty, decode pushes ``PERM_OUT`` of vd and starts a reshuffle of vd from the group's source layout to the layout of
the result's width (SEW, or 2 SEW for a widening reduction), and pushes its ``PERM_WRITE`` in the cycle after, as for
a layout change. In the cycle after the one in which the permute unit sends its last word, the ``WRITE_ELEM`` of the
held result enters lane 0's FIFO, which is empty then, vd takes the layout of the result's width and the instruction
is popped. The reshuffle leaves every element of vd in the new layout, and the ``WRITE_ELEM`` then replaces element
0.

For a masked reduction into v0 the group is v0, read in the mask layout. The source layout is the mask layout also
when the table holds v0 as unknown, which only a reset leaves. The slice then has no single value across EEWs
(``doc/interface.rst``, Reset), and the copy takes v0 as the reduction reads its mask, so the bits kept are those of
v0 read as a mask. Each lane takes its micro-ops in this order:

- the barrier
- in lane 0, the ``READ_ELEM`` of vs1
- the ``REDUCE`` micro-ops, which read v0 as the mask
- 16 ``PERM_OUT`` of v0, then 16 ``PERM_WRITE`` of v0 in the layout of the result's width
- in lane 0, the ``WRITE_ELEM`` of element 0 at the result's width

In-order issue puts the copy of v0 after the mask reads, and the chaining scoreboard holds the ``WRITE_ELEM``'s read
of its row until lane 0's ``PERM_WRITE`` of that row has written it. So v0 ends in the layout of the result's width
with element 0 replaced and every other bit unchanged. With no active element the lanes return neutral partials and
element 0 takes element 0 of vs1. At vl = 0 the instruction is popped before any layout check, so v0 keeps its bits
and its layout.

A later instruction that uses v0 waits for these writes as any reader does:

- One that reads v0 as a mask finds it in the wrong layout, so decode first reshuffles it to the mask layout. That
  reshuffle waits for empty lane FIFOs and sequencers, and its barrier retires only after every older micro-op,
  the ``WRITE_ELEM`` included, so its ``PERM_OUT`` reads the final v0.
- A lane-local one that reads v0 as data at the result's width is pushed behind the ``PERM_WRITE`` micro-ops and,
  in lane 0, the ``WRITE_ELEM``. In-order issue and the chaining scoreboard hold each of its reads of a v0 row until
  the older writers of that row have left the lane queue.
- A cross-lane one (``vmv.x.s``, or a reduction that reads v0 as vs1) and one that reads v0 at another width both
  start with a barrier, which waits for the same writes.

Load and store paths
~~~~~~~~~~~~~~~~~~~~

``load_ready`` is high when load beats are expected and every lane's load count is below 8. A lane's load count rises
when a beat is taken and falls when that lane retires a ``LOAD`` or ``LOAD_MASK`` micro-op; the dispatcher keeps a
one-bit record per outstanding micro-op to tell those apart. A beat taken at the end of cycle *x* is shuffled by the
load information FIFO's head (EEW or mask bit transpose) into a register per lane at the end of x+1 and is on the
lanes' ``load_`` ports in cycle x+2. When the head is a discard entry, the beat goes to no lane, and every lane's
load count falls again at the end of x+1.

Store shares that arrive on a lane's ``store_`` port in cycle *y* enter that lane's store buffer (8 entries) at the
end of *y*. In a cycle in which every store buffer holds an entry and the store pin register is empty or being
emptied, the four heads are unshuffled by the store information FIFO's head into the pin register at the end of the
cycle, and ``store_valid`` rises in the next.

When the store information FIFO's head is a discard entry, the pin register takes a beat of zero data with every
strobe low in each cycle in which it is empty or being emptied, without taking the buffers' heads or returning
store credits, until the entry's beats are sent. Such an entry counts as store beats waiting in the top, for the
configuration read and for the barrier timer.

Result queue
~~~~~~~~~~~~

The result queue holds 4 results. ``result_valid`` is high when it holds a result at the start of the cycle.

Reset pipeline
~~~~~~~~~~~~~~

``rst_n`` passes three registers to every destination: two at the top and one in each lane for the lanes, three at
the top for the top's own logic. A stretcher between the first and second register holds the internal reset for at
least four cycles: a counter loads 3 while the first register is low and counts down to 0, and the second register
takes the first register's value only when the counter is 0. The outputs ``instr_ready``, ``load_ready``,
``result_valid`` and ``store_valid`` are also held low while the first or the second register is low, which with the
internal reset covers cycles k+1 to m+5 of the timeline in ``doc/interface.rst``.

Lane
----

Each lane holds the micro-op queue (``LANE_QUEUE_DEPTH`` entries), the chaining scoreboard, the register slice, the
operand collector with its row buffers, the ALU, the two-stage multiply-accumulate, the mask logic and the load, store,
permute and reduction port buffers. Conditions are taken at the start of a cycle and actions take effect at its end.

- A micro-op on ``uop_`` in cycle *t* is registered at the end of *t* and written into the queue at the end of t+1.
  An entry leaves the queue at the end of its write-back.
- The slice serves one row access per cycle. A write-back of a micro-op with ``wr_last`` writes its row and takes
  the slice in that cycle.
- The collector serves, in each cycle in which the slice is free, one row read for the oldest entry that still has a
  read to do, in the order vs2, vs1, vd, mask. The read waits while the row buffer for that operand already holds a row
  not yet taken by an issue, and while any older entry still in the queue writes that row (the chaining scoreboard).
  A row read in cycle *c* is on the macro outputs in c+1.
- Each operand has a current row and a next row. A read fills the next row. An entry that issues with the read flag
  of an operand moves that operand's next row to its current row; other entries use the current row.
- Issue takes one entry a cycle in queue order. An entry issues in cycle *s* when all its reads have been made in *s*
  or earlier, a ``LOAD`` or ``LOAD_MASK`` has a share in the load buffer, a ``PERM_WRITE`` has a word in the permute
  input buffer, and a ``BARRIER`` has no older entry in the queue. A load or permute share on the port in cycle *x* is
  in its buffer from the start of x+2.
- After issue in cycle *s*: read (s+1), execute (s+2), execute 2 (s+3), write-back (s+4). Nothing stalls after issue.
- Write-back merges the results of the row's micro-ops with the old row in the bytes (or mask bits) that are not body
  or not active. A keep write does the opposite, and takes 64 mask bits of v0 in the mask layout. A store, permute output or reduction value is registered at the end of write-back and is on the port
  in s+5. The credit register is set one cycle later, so ``credit_return`` or ``credit_barrier`` is high in s+6.

With one row access per cycle, a multiply-add of three vector operands uses three reads and one write for every four
micro-ops, which the collector can keep up with at one micro-op a cycle as long as it runs a row ahead. Loads and
stores use one access for every two micro-ops and vector-scalar arithmetic three for four.

Memories
--------

The architecture assumed ``fakeram_256x64`` (256 words of 64 bits), two per lane and two for the permute buffer. The
new memory release withdraws it, and we rebank on ``fakeram7_256x32``, split by width. Each old macro becomes a pair
side by side in function, with one address, one chip enable and one write enable, holding the low and high 32 bits of
the 64-bit word. A pair behaves exactly as the old macro did in every cycle, so bank conflicts and every cycle count
of the reference model stay as they were, and no bank mux enters the read cycle. ``fakeram7_128x64`` was rejected
because a depth split puts a bank mux after the macro's 218 ps access in the read cycle.

.. list-table::
   :header-rows: 1

   * - Where
     - Logical banks
     - Macros
     - Capacity
   * - each lane
     - 2 x 256 x 64
     - 4 x ``fakeram7_256x32``
     - 32 Kbit
   * - top permute buffer
     - 2 x 256 x 64
     - 4 x ``fakeram7_256x32``
     - 32 Kbit
   * - block
     -
     - 20
     - 160 Kbit

Each pair sits behind ``vls_sram_256x64``, the only module that names the macro. The kit's Verilog model of this
macro ORs each write into the old word and drives X while idle, so ``sim/fakeram7_256x32.sv`` is the project's own
behavioural model (plain overwrite, output held while idle, old data on a write cycle), named as the macro's model in
both sign-off configurations. The macro's Liberty is typical-only, so timing through it takes a 10% derate and the
figures that rest on it are estimates.

Clocks, reset and scan
----------------------

``clk`` feeds every register through ``vls_clock_mux`` at the top, an AO22 cell with ``scan_mode`` and its
complement as selects and ``scan_clk`` as the other input. The selected clock drives the top's tree and each lane's
``clk`` port. Clock gates are the kit's ICG cells behind ``vls_clock_gate``, with the test enable tied to
``scan_en``. Queue entries, operand rows, the multiply-accumulate pipeline, the permute buffer control and the
counters are gated. All registers use synchronous reset, because ASAP7's scan flops have no asynchronous reset.

Every flop becomes a scan flop, and every flop whose output has a load is on a scan chain; the unused spare flops of
release 2.1 (section "Spare cells") are on none. Each lane has four chains and the top four, 20 at the top's ports, each within 10% of
the mean length, and every chain starts and ends at a top register beside the east-edge scan pins.

The chains are stitched by location after the first global placement, before the clock tree exists, and taken
again leaf by leaf once the tree stands (``flow/scan_reorder.tcl``): within each run of a level's own flops, the
flops of one clock leaf follow each other, the leaves in the order that the stitching visited them. The skew
between two leaves is what eats the hold slack of a shift path from one flop's QN to the next one's SI. On the
lane's first tree every shift path with less than 10 ps of hold slack at FF joined two leaves (835 of them) and
none of the 1,865 paths within one leaf did. The first and last flop of each run keep their places, so every chain
keeps its ends, its length and its inversions, and the order after the tree stage (``scan_chains_final.txt``) is
the one handed off and checked by the shift simulation of the final netlists.

The clock tree of a lane runs from its ``clk`` pin to its registers, clock gates and the four macros' clock pins,
which hang on the register tree rather than on a tree of their own, so that the macros are not clocked ahead of the
flops that feed them. The top's tree drives its own registers, the permute macros and the four lanes' ``clk`` pins,
and is balanced against the lanes' insertion delay as their timing views give it. Each lane view is written in a
session with one corner loaded, from an SDC without ``set_driving_cell``, because with several corners loaded the fast
view takes the slow clock-to-output and hides hold misses at the top.

Size
----

The requirements estimate about 121,000 placed cells for the block. At the first synthesis we set
``LANE_QUEUE_DEPTH`` nearest to that figure among the depths from 12 to 24 at which the model's workload holds 90%.

.. list-table::
   :header-rows: 1

   * - Depth
     - Lane cells
     - Block (4 lanes + top of 26,458)
     - Workload (model)
   * - 12
     - 19,718
     - 105,330
     - 90.3%
   * - 16
     - 20,867
     - 109,926
     - 92.5%
   * - 24
     - 23,711
     - 121,302
     - 92.5%

A queue entry costs about 350 cells at this size. Depth 24 comes nearest and was chosen. The top is larger than its
estimate (about 27,000 against 17,000), mostly because the four sequencers, the layout table and the store buffers
of 8 beats a lane cost more than planned. Neither count is padded or cut.

The first synthesis met the estimate, but the finished block also holds the cells that layout adds for timing, the
clock tree, the ports and scan, 20.0% more than synthesis gives in run 017. We therefore plan the size as the placed count of
each finished level, and ``LANE_QUEUE_DEPTH`` stays at 24.

.. list-table:: Planned size
   :header-rows: 1

   * - Level
     - Placed cells
   * - ``vls_lane``
     - 27,296
   * - ``vls_top``
     - 40,120
   * - block (4 lanes and top)
     - 149,304

Each lane, the top and the block must stay within 10% of these figures. Placed cells are the standard cells of the
final netlist without fill, decap and tap cells. ``make check-size`` holds the final netlists to the table, whose
figures are the defaults of ``scripts/check_size.py``.

The figures below come from the levels of run 017 (commit 283078d), with the keep sequence in the RTL, and from
``make size-report``, which writes them to ``build/size/report.txt`` as the tables that follow.

Synthesized cells by unit
~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels are synthesized flat, so the report synthesizes each unit alone with the level's settings and a 1176 ps
clock, and the level itself with every unit as a black box. Named cells are the registers and the cells that the RTL
instantiates, which keep their names. A unit alone holds as many as in the flat netlist, or more where the flat build
drops a register that nothing reads, and the report fails if the flat netlist holds more.

.. list-table:: Synthesized cells of ``vls_lane`` by unit
   :header-rows: 1

   * - Unit
     - Module
     - Cells alone
     - Named cells alone / flat
   * - ``u_collector``
     - ``vls_lane_collector``
     - 6,916
     - 1,777 / 1,777
   * - ``u_execute``
     - ``vls_lane_execute``
     - 9,866
     - 888 / 888
   * - ``u_load_buffer``
     - ``vls_lane_buffer``
     - 935
     - 594 / 594
   * - ``u_outputs``
     - ``vls_lane_outputs``
     - 364
     - 178 / 178
   * - ``u_perm_buffer``
     - ``vls_lane_buffer``
     - 841
     - 530 / 530
   * - ``u_queue``
     - ``vls_lane_queue``
     - 6,815
     - 2,610 / 2,610
   * - ``u_read_gate``
     - ``vls_clock_gate``
     - 1
     - 1 / 1
   * - ``u_slice``
     - ``vls_slice``
     - 270
     - 1 / 1
   * - ``u_writeback``
     - ``vls_lane_writeback``
     - 724
     - 129 / 129
   * - ``vls_lane`` itself
     -
     - 707
     - 346 / 327
   * - sum of the above
     -
     - 27,439
     -
   * - synthesized flat
     -
     - 23,739
     - 7,035
   * - flat less the sum
     -
     - -3,700 (-13.5%)
     -

The flat lane is 3,700 cells (13.5%) smaller than the sum of its parts. We take this to be cross-boundary
optimization. Alone, a unit must build every output and serve any input, while the flat build drops the logic behind
outputs that the lane never reads and behind inputs that it holds constant. The 19 registers of ``read_uop`` that
drive nothing in the flat lane are one trace of it. The port budget of a unit alone (a fifth of the period at each
port) counts for less. Synthesized for area without a clock, in one-off runs with the same settings on the RTL
before the keep sequence, ``u_execute`` came to 9,082 cells (4% fewer), ``u_queue`` to 6,856 and ``u_collector`` to
6,718.

.. list-table:: Synthesized cells of ``vls_top`` by unit
   :header-rows: 1

   * - Unit
     - Module
     - Cells alone
     - Named cells alone / flat
   * - ``u_clock_mux``
     - ``vls_clock_mux``
     - 2
     - 2 / 2
   * - ``u_dispatch``
     - ``vls_dispatch``
     - 12,983
     - 2,949 / 2,947
   * - ``u_load_shuffle``
     - ``vls_load_shuffle``
     - 2,094
     - 705 / 705
   * - ``u_permute``
     - ``vls_permute``
     - 5,880
     - 1,562 / 1,562
   * - ``u_reduce``
     - ``vls_reduce``
     - 1,985
     - 304 / 304
   * - ``u_reset``
     - ``vls_reset``
     - 12
     - 5 / 5
   * - ``u_scan_ports``
     - ``vls_scan_ports``
     - 80
     - 40 / 40
   * - ``u_store_shuffle``
     - ``vls_store_shuffle``
     - 5,983
     - 2,825 / 2,825
   * - ``vls_top`` itself
     -
     - 2
     - 0 / 0
   * - sum of the above
     -
     - 29,021
     -
   * - synthesized flat
     -
     - 29,445
     - 8,390
   * - flat less the sum
     -
     - +424 (+1.5%)
     -

The top's units share little, and its flat build is within 1.5% of the sum.

Placed cells by class
~~~~~~~~~~~~~~~~~~~~~

The report counts the cells that layout adds by the prefix of their instance names, and every other placed cell keeps
the name that synthesis gave it. We traced each prefix to the step that makes it in netlists written from the
baseline's stage databases and in its stage logs (one-off, not a make target):

- Setup repair. ``rebuffer`` cells come first from the timing-driven repair of global placement, which keeps its
  buffers (1,780 in the placed lane, 2,819 at the top), and setup repair after the clock tree removes some and adds
  others. ``remap`` cells first appear after the tree stage, whose setup repair rebuilds 203 cones of logic in the lane
  and 517 at the top in place of synthesized cells. ``split`` is counted here too, but none is made now.
- Hold repair (``hold``), at the tree stage and in both routing passes.
- Slew, capacitance and wire-length repair (``load_slew``, ``max_length``), from the scan stitch on. At the top most
  of them were added at global route, on nets into and over the hardened lanes.
- Tie cells. The same repair at the top's scan stitch gives 16 tied pins a tie cell each, the lanes' ``lane_id`` pins
  among them.
- Clock tree (``clkbuf``, and ``clk_memory`` for the memories' copies of leaf buffers).
- Port buffers (``input``, ``output``), from placement.
- The scan-enable tree and the inverters at the chain ends, from the scan stitch.

A cell whose name fits no class is listed in the report, and the report fails when more than 40 do. In the baseline
none does.

.. list-table:: Placed cells by class
   :header-rows: 1

   * - Cells
     - Instance names
     - ``vls_lane``
     - ``vls_top``
     - Block (4 lanes and top)
   * - synthesized logic and registers
     -
     - 23,603
     - 29,063
     - 123,475
   * - setup repair
     - ``rebuffer*``, ``remap*``
     - 1,494
     - 2,648
     - 8,624
   * - hold repair
     - ``hold*``
     - 1,005
     - 2,949
     - 6,969
   * - slew, capacitance and wire-length repair
     - ``load_slew*``, ``max_length*``
     - 73
     - 3,881
     - 4,173
   * - tie cells added by repair
     -
     - 0
     - 16
     - 16
   * - clock tree
     - ``clk_memory*``, ``clkbuf*``
     - 580
     - 421
     - 2,741
   * - port buffers
     - ``input*``, ``output*``
     - 416
     - 820
     - 2,484
   * - scan-enable tree and chain-end inverters
     - ``scan_en_branch*``, ``scan_en_leaf*``, ``scan_en_root*``, ``scan_out_invert*``
     - 125
     - 322
     - 822
   * - placed in all
     -
     - 27,296
     - 40,120
     - 149,304

Of the 23,739 cells that synthesis gives a lane, 23,603 keep their names to the end, and the repairs of placement and
the tree stage removed or rebuilt the rest. At the top 29,063 of 29,445 stay. Layout thus brings the lane from 23,739
to 27,296 cells (+15.0%), the top from 29,445 to 40,120 (+36.3%) and the block from 124,401 to 149,304 (+20.0%). The
top's largest share is its 3,881 slew buffers, most of them from the repair at global route of nets into and over
the lanes, which no sign-off limit asks for (runs/013).

Floorplan
---------

The lane and the top are sized together, because the top is four lanes wide. The lane holds its cells at 54%
utilization (standard-cell area with taps, without fill or decap, over the core less the memories and their halos),
and the top, four lanes and three channels wide and a lane and the strip tall, stays near 1.6:1. Both conditions are
arithmetic in ``flow/settings/outline.tcl``.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - lane standard-cell area at the floorplan, depth 24
     - 3,890.8 um2
   * - taps, three 0.108 x 0.27 um cells a row
     - 0.324 um2 per um of core height
   * - lane core margins (bottom, top, sides)
     - 1.08, 0.54, 0.216 um
   * - memory, halo
     - 8.36 x 42.0 um, 2.0 um
   * - channel between lanes (23 steps of the 0.432 um grid)
     - 9.936 um
   * - permute region: channel, two memory columns, crossbar
     - 10.0 + 2 x 8.36 + 18.64 = 45.36 um
   * - strip below the lanes
     - 34.56 um

Each stacked pair stands against a side and the north edge, so each column blocks (8.36 + 2.0 - 0.216) x
(84.0 + 2.0 - 0.54) = 866.9 um2 of the core, 1,733.8 um2 for both. For a lane core of x by y um:

- utilization: x y = 1733.8 + (3890.8 + 0.324 y) / 0.54, so y (x - 0.6) = 8939.0;
- aspect: 4 (x + 0.432) + 3 x 9.936 + 45.36 = 1.6 (y + 1.62 + 34.56), so y = 2.5 x + 11.88.

Together they give x = 57.78 um. We round the lane width to the grid, 58.32 um, and take the height from utilization
alone, 578 rows, so the lane is 58.32 x 157.68 um (9,196 um2) and the top 308.45 x 192.24 um (59,296 um2), 1.604:1.
The plan's first sizes (56 x 154 and 300 x 188 um) assumed a smaller lane.

- Lane: the two memory columns stand flush with the west and east edges in the northern part, the west column
  mirrored (MY) and the east column at R0, so that every macro's pin edge faces the operand logic between them. The
  queue, port registers and the multiply-accumulate fill the southern part near the pins. All lane pins are on the
  south edge on M5 (M3 too), in groups that face the top's units that drive or read them.
- Top: the four lanes stand in a row along the north edge, all at R0 and 9.9 um apart. East of lane 3 stand the
  permute macros in two columns under the same orientation rule, with the crossbar and reduction tree between them.
  The strip below the lanes holds the rest of the top's logic and no macro, so its west-east buses can use M2, M4 and
  M6 over their full length. Every wide interface sits on the south edge on M5 in the load-store unit's order (for
  each byte: load data, load strobe, store data, store strobe), then the load and store handshakes, then the
  instruction and result pins at the east end. Clock, reset and test pins are on the east edge on M4.
- Routing layers: lanes M1 to M6, the top M1 to M7, and M8 and M9 carry only power.

Lane port budgets
-----------------

Every lane input is registered next to its pin and every lane output leaves straight from a register. The top
registers its own side of each signal too, so a boundary path is the top's flop, the top's logic, the wire to the lane
and then only a buffer inside the lane. We give the lane a quarter of the 850 MHz period, 296 ps, of which the setup
uncertainty takes 35 ps: the port buffer, a short wire and the flop's setup on an input, and clock-to-output, the
inverter behind ASAP7's QN-only scan flop and the port buffer on an output. The top's side is the rest, so the lane's
SDC has input and output delays of 880 ps (0 ps minimum), counted from the mean clock arrival at the lane's registers.
``scan_en`` is not registered, since it reaches every flop and clock gate through a buffer tree, and keeps half of
the period (input delay 590 ps). The lane keeps the same 296 ps at 1 GHz, where its SDC has input and output delays of 704 ps and ``scan_en`` 500 ps.
In shift mode every lane port gets 5 ns on each side. On the first placement the
lane used 115 ps on its worst input and 149 ps on its worst output.

Speed grades
------------

From release 2.0 one layout of each level serves two grades: 850 MHz (1176 ps) and 1 GHz (1000 ps) at SS, with the
port budgets of ``doc/interface.rst``. Every cycle count of the reference model stays as it is, so the faster grade
has to come from shorter logic, a faster threshold voltage and the clock tree, never from another pipeline stage.
The layout is built to the 1 GHz constraints, which are tighter than or equal to the 850 MHz ones on every path, and
is signed off against both. No register is added for the grade: values computed ahead are logic on existing
registers, synthesis keeps every register and does no retiming, and reset and configuration writes act on the
same registers in the same cycles as before.

Release 1.1 at 1 GHz
~~~~~~~~~~~~~~~~~~~~

We timed the routed layout of run 021 at 1000 ps with the 1 GHz constraints (run 022). The block misses by 127 ps:

============================== ========== ============= ========= ===========================================
Timing at 1 GHz, run 021        Setup SS   Failing       Hold FF   Note
============================== ========== ============= ========= ===========================================
lane, sign-off                  -112.3 ps  200 listed    as 850    own worst-path table: -119.2 ps, 221 ends
top on the lanes' views         -118.2 ps  876           as 850    ``min_period`` of the lane view fails
flat across both levels         -127.3 ps  1,819         +10.9 ps  TNS -100.8 ns, func mode
============================== ========== ============= ========= ===========================================

The failing endpoints fall into a few classes. Depth is the median count of cells on a class's paths. Cells take
98 to 99% of the data path's delay in every class inside a level, and about 93% on the paths across the boundary.
The classes cover the worst 1,500 flat endpoints; the remaining 319, each within 26 ps of passing, were not classified.

.. list-table::
   :header-rows: 1
   :widths: 38 10 9 7 36

   * - Class (flat, run 021 layout at 1 GHz)
     - Ends
     - Worst
     - Depth
     - Cause
   * - dispatcher: queue head to counters, records, sequencers and the load and store information queues
     - about 700
     - -124 ps
     - 30-34
     - the 8-to-1 head multiplexer after ``read_pointer``, then decode
   * - top reduction tree (``u_reduce``, pairs to ``total``)
     - 72
     - -127 ps
     - 23
     - a 32-bit sum after the pair registers, built of full adders
   * - lane reduction (``ex_kind`` to ``u_reduce.partial_q``)
     - 35 a lane
     - -119 ps
     - 33
     - operation select, then the partial sum in one stage
   * - lane multiply (``ex_op2`` to ``u_mac.row0_q``)
     - 75 a lane
     - -105 ps
     - 14
     - the first partial-product rows, mostly RVT
   * - lane execute and accumulate (``ex_op`` to ``ex2_data``, ``u_mac.row1_q`` to ``wb_data``)
     - 51 a lane
     - -101 ps
     - 24-25
     - operation select into the result multiplexer
   * - lane queue to the slice memories' address
     - 10 a bank
     - -91 ps
     - 24
     - the pending-entry search feeds the address directly
   * - dispatcher configuration and event counters (from ``state``, ``credit_limit`` and a lane's ``credit_return``)
     - about 50
     - -117 ps
     - 14-25
     - a 32-bit increment after a late enable
   * - handshake inputs (``load_valid``, ``store_ready``, ``instr_valid``, ``instr_data``)
     - about 40
     - -40 ps
     - 7-18
     - an adder or a clock gate behind the pin, and hold buffers on the path

``result_ready`` was not among the top's 960 failing endpoints (at least +2 ps), but it sits in the same class as the
other handshake inputs and its view was 8.7 ps optimistic. The worst path into a lane had only +2 ps (``u_permute``'s
``sent_data`` to ``perm_in_q``), with the top's side at about 669 ps, and the worst out of a lane -80 ps (a lane's ``credit_return`` into a 32-bit event
counter of the dispatcher).

At SS the top's flops are clocked 398.5 ps after the clock pin on the mean, the lanes' flops 358.7 to 366.5 ps, so the
top is 32 to 40 ps late against the lanes, and the 20 memories spread over 103 ps (340.9 to 443.8 ps). Run 021 has
80.5% RVT, 14.5% LVT and 5.0% SLVT in the lane and 86.2%, 9.0% and 4.8% in the top.

Fixes
~~~~~

- Logic depth. Synthesis is given the 1 GHz constraints and keeps the full adder out (its carry-to-sum arc is also the
  one the top's views lose). Synthesis then picks the adder structures of the reduction trees and the dispatcher's
  counters for the shorter period, inside their present stages. Where a class still fails after that, its logic is restructured in the RTL within the
  same stage: the queue head is read through a one-hot pointer kept beside the binary one, and a counter's next value
  is computed ahead of its late enable.
- Handshake inputs into counters (``result_ready``, ``instr_valid``, ``load_valid``, ``store_ready``). The late input
  only selects between counts computed ahead from registers, with no adder after the pin. Any hold delay on the
  input's own wire lies on its setup path too, so the pin-to-select path is budgeted at SS with it included: after
  uncertainty 420 ps remain for ``result_ready`` and ``instr_valid`` and 514 ps for ``load_valid`` and
  ``store_ready``. No buffer goes on the count's own setup path.
- Partition budgets. The lane keeps 296 ps of each boundary path at both grades, so the 1 GHz SDC of the lane has 704 ps
  of input and output delay and the 850 MHz grade is not made tighter. With the top's flops about 35 ps late, a path
  from a top register into a lane has about 669 ps on the top's side and a path out of a lane about 739 ps.
- Threshold voltage. Failing cones go from RVT to LVT first, which gains about 19% a gate at SS against the 15% needed
  on an all-RVT path; a path that is already partly LVT gains less, and paths that end at a memory are estimates,
  since its view is typical only. Synthesis counts an SLVT cell as 15% larger than its RVT twin, so SLVT comes only
  where LVT is not enough, and no level may pass 35% SLVT. The lane queue's search into the memories' address is
  left to synthesis and the threshold voltage, since registering it a cycle early would add a cycle to every read.
- Hold. Flat hold at FF is +10.9 ps in both modes today, on QN-to-SI scan links with no cell between. An SLVT flop
  launching such a link, or an SLVT lane input cell, can lose that margin (design review R28), so the flow repairs
  hold at FF with the scan enable free, which times the shift paths too, and flat hold is checked in both modes at
  sign-off. Hold cells count against the lane's placed density.
- Clock tree. The top's tree is balanced against the lanes' views as now. The 35 ps offset helps paths out of the
  lanes and costs paths into them, which have only the +2 ps above. The sign-off does not judge whether the two
  levels' budgets match, so every boundary path is judged whole by flat timing at both grades. No clock arrival is
  moved at a port register, since the sign-off holds those within 50 ps of the mean at 1 GHz (58.8 ps at 850 MHz).
- Floorplan. No unit's paths are bound by wire, so the floorplan
  and pin scripts of release 1.1 stay, which also keeps the outline, pins and pin order.

At 1 GHz the dynamic power rises by the clock ratio, 1.18 times, the macros draw 1.42 mW each at full read rate, and
cells moved to LVT or SLVT and added hold cells leak more; the sign-off's power on the workload at each clock gives
the figure.
From run 021's 105.84 mW the top's static drop of 1.30% would reach about 1.5%, inside its 2.0%, and the lane's 0.23%
about 0.27%, inside its 1.0%.

Spare cells
-----------

From release 2.1 both levels carry spare cells, so that a fix of a few gates after tape-out can be made in the metal
layers alone, on the routed database of the release, with the base masks unchanged. Release 2.1 is a drop-in for
release 2.0 at both grades: outline, pins, pin order, function and every cycle count stay.

Island
~~~~~~

Spares come in islands of 13 cells in one row, 5.83 um long (1.57 um2), in this order. The gates are the ones that
the control logic of release 2.0's netlists is built from or can be built with (inverters, NAND2, NOR2, AOI21 and
OAI21, XOR2), in LVT, so that a fix is not much slower than the RVT logic around most of it, with a stronger drive
of the inverter, the NAND2 and a buffer that can drive a net across a lane boundary. The flop is the logic's own scan
flop.

========== ======================= ===== ====== ================================================================
Kind       Cell                    Vt    Width  Inputs
========== ======================= ===== ====== ================================================================
tie_gates  ``TIELOx1``             LVT   0.162  drives the 21 gate inputs of the island
tie_flop   ``TIELOx1``             LVT   0.162  drives the flop's D, SI and SE
inv1       ``INVx1``               LVT   0.162  1
inv3       ``INVx3``               LVT   0.270  1
nand2      ``NAND2x1``             LVT   0.324  2
nand2x2    ``NAND2x2``             LVT   0.540  2
nor2       ``NOR2x1``              LVT   0.324  2
aoi21      ``AOI21x1``             LVT   0.432  3
oai21      ``OAI21x1``             LVT   0.432  3
aoi22      ``AOI22x1``             LVT   0.540  4
xor2       ``XOR2x2``              LVT   0.594  2
buf6       ``BUFx6f``              LVT   0.540  1
flop       ``SDFHx1``              RVT   1.350  clock from the ungated tree; D, SI, SE on tie_flop
========== ======================= ===== ====== ================================================================

Every input is tied low through the island's own tie cells, so that a change that takes a gate disconnects it from
a net of its own island and nothing else; the gate tie drives 21 inputs within 6 um, the flop tie three. Outputs are
left open. Gates, ties and the two tie nets are ``dont_touch``, so no repair resizes, buffers or removes them. The
flop is not ``dont_touch``: the tree builder takes it as a leaf of the ungated tree (the lane's ``clk`` port, the
top's clock mux), so that a fix that uses it starts from a balanced clock. Its D, SI and SE are tied low, so that in
either mode it loads a constant, and its output is open.

Grid and share
~~~~~~~~~~~~~~

``flow/spares.tcl`` places the islands as fixed instances after the taps and before global placement at both levels
(stage ``6_spares``), so that placement spreads the logic around them and every later step and check, CI's
included, sees them. It finds rows, taps, macros, halos, the lanes and their pins by query. Each point of a square
grid over the core gets the legal spot nearest to it within a quarter of the pitch; a point with none, under a lane or
a memory or in a keep-out, gets no island. Keep-outs:

- the macros' halos (2 um) and the channels between lanes;
- a band of 2.7 um (ten rows) around each lane pin: in the lane around its own ports, at the top around the lanes'
  pins along their south edges, where the port buffers and the wires across the boundary sit.

Pitches follow from the fixes that the spares serve. The dispatcher and its queue-head decode carry the 1 GHz grade's
tightest paths (section "Release 1.1 at 1 GHz"), so they get a 12 um grid: a spare there is at most 12 um away in x
plus y, about 24 um of extra wire at most. In release 2.0's placement the dispatcher's queue, head decode,
configuration, event counters and records lay in x 225 to 308.5 um and y 0 to 66 um, and the dense grid covers that
rectangle. The rest of the top, the strip and the permute column beside the permute buffer, gets 20 um, and the
lanes 25 um, since the lane's paths have more room at both grades and the four copies multiply its spares.

==================== ========== ======================================= ======== ============ ===================
Level                Pitch      Standard-cell area                      Islands  Spare cells  Share of the logic
==================== ========== ======================================= ======== ============ ===================
lane                 25 um      7,298 um2 (core less memories, halos)   12       156          0.54% of 28,881
top, strip, permute  20 um      rest of the top                         31       403
top, dispatcher      12 um      x 225 to 308.5, y 0 to 66 um            29       377
top                                                                     60       780          2.0% of 38,674
block                                                                   108      1,404        0.91% of 154,198
==================== ========== ======================================= ======== ============ ===================

Logic cells are those of run 030's final netlists (``make check-size``). The lane's 12 islands are its 7,298 um2
over 25 um squared (11.7), the top's 31 regular islands its strip and permute column over 20 um squared less the
points that fall under the lanes, and the 29 dense ones the dispatcher rectangle over 12 um squared less the points
in lane 3's halo and pin band. The islands take 0.3% of the lane's free area (19 of 7,298 um2) and about 0.6% of the
top's (95 um2).

The floorplan check (``scripts/check_floorplan.tcl``, in CI on both placed levels) holds the islands: their
contents and order, fixed placement, every input on its island's tie, no output loaded, no island in a keep-out, and
no point of any tenth row farther than one pitch in x or y from an island centre (in run 030 at most 0.78
pitches in the lane and 0.80 at the top). ``make test-check-floorplan`` sees
it fail on a lane with an island in the row under a pin and on one with a gate input untied. The size check counts
spares apart from the logic, and each utilization figure says whether they are in it.

Scan
~~~~

The scan rule is "every flop whose output has a load is on a scan chain". An unused spare flop drives nothing, so it
tests nothing and is on no chain; a spare flop that a fix uses has a load and must be stitched into a chain. The
stitching scripts take only flops with a load, and ``make check-scan-rule`` reads both final netlists against their
chain orders: every flop with a load is on a chain, no flop without one is, and every flop without one has D, SI and
SE on a tie-low cell. ``make test-scan-rule`` sees it fail on a lane whose first spare flop drives an inverter and
stays off the chains, the case of design review R42.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change after release 2.1 is a scripted ECO on the release's routed database. It may:

- connect a spare's inputs and output, and disconnect them from their tie;
- disconnect and reconnect pins of the logic, and reroute the nets that it touches;
- stitch a spare flop that it uses into the nearest chain of its level, and then run the chain-length check, the
  shift simulation and hold at FF in shift mode again.

It may not resize or swap a cell (a spare included), add a buffer, place or move a cell, or change a base layer. It
builds from spares only the logic in which 2.1's netlist and the patched RTL differ, never whole fan-in cones, and
the equivalence tool proves the patched netlist equal to the patched RTL. Its sign-off keeps ``base_layers`` in
``[frozen]`` with no exception, since the spares are already in the base, and its script and run record name the
spares used. A fix that does not fit the timing room below is a base-layer change.

Timing room
~~~~~~~~~~~

``make timing-room`` reads both final netlists with their parasitics, flat, at SS, and gives for each unit the worst
setup slack of the paths that end at its registers, at both grades, and the delay of each spare gate at SS. The
figures below are run 030's, on release 2.1's layout (lane units over all four lanes).

========================================= ========== =================== ===================
Unit (registers)                          Registers  Worst slack, 1 GHz  Worst slack, 850 MHz
========================================= ========== =================== ===================
dispatcher: queue and head decode         698        +60.2 ps            +141.2 ps
dispatcher: configuration, event counters 250        +40.3 ps            +216.3 ps
dispatcher: lane sequencers               1,332      +35.1 ps            +194.5 ps
dispatcher: records                       186        +18.4 ps            +194.4 ps
dispatcher: other                         451        +33.4 ps            +118.9 ps
store shuffle                             2,792      +55.1 ps            +199.3 ps
load shuffle                              705        +43.9 ps            +219.9 ps
permute                                   1,549      +56.8 ps            +232.8 ps
reduction tree                            304        +36.7 ps            +212.7 ps
scan ports                                40         +135.5 ps           +216.5 ps
lane queue                                10,344     +71.7 ps            +247.7 ps
lane collector                            6,976      +46.8 ps            +222.8 ps
lane execute                              3,528      +16.4 ps            +192.4 ps
lane load buffer                          2,344      +44.8 ps            +220.8 ps
lane permute buffer                       2,088      +34.5 ps            +210.5 ps
lane outputs                              700        +389.3 ps           +565.3 ps
lane writeback                            512        +293.1 ps           +469.1 ps
========================================= ========== =================== ===================

Each spare against the same cell in RVT beside its load, at SS, driven with a 30 ps slew, into one RVT inverter
input; the spare with 30 um of wire (5.2 fF and its Elmore delay on the platform's signal RC), the RVT cell with 2 um:

=========== ================== ===================== ============
Cell        Spare, LVT, 30 um  In place, RVT, 2 um   Difference
=========== ================== ===================== ============
INVx1       44.6 ps            19.4 ps               +25.2 ps
INVx3       24.3 ps            13.1 ps               +11.2 ps
NAND2x1     49.0 ps            25.2 ps               +23.8 ps
NAND2x2     34.3 ps            21.7 ps               +12.6 ps
NOR2x1      43.9 ps            21.9 ps               +22.0 ps
AOI21x1     43.9 ps            21.4 ps               +22.5 ps
OAI21x1     46.3 ps            23.7 ps               +22.6 ps
AOI22x1     38.5 ps            20.9 ps               +17.6 ps
XOR2x2      50.6 ps            45.3 ps               +5.3 ps
BUFx6f      30.8 ps            30.0 ps               +0.8 ps
=========== ================== ===================== ============

So a gate added from spares costs 25 to 50 ps on the path that it joins, and one that takes over the function of a
gate in place 5 to 25 ps more than that gate, less with the stronger drives. At 850 MHz every unit's worst path has
at least 118.9 ps, room for two or three spare gates. At 1 GHz a one-gate fix fits on the worst paths of the
dispatcher's queue and head decode, the shuffles, the permute unit and the lane queue (44 to 72 ps); the dispatcher's
records and the lane's execute stage (16 to 18 ps) take a spare only in place of a gate and with a stronger drive, or
on a path with more room than the unit's worst. A fix that does not fit at 1 GHz is a base-layer change, or ships at
850 MHz only. These are worst paths; the room of the path that a fix touches is read from the fix's own timing.

Release 2.2
-----------

Release 2.2 adds ``STATUS.STALLED`` and ``ID.REVISION`` (``doc/interface.rst``) as a metal-only change of release
2.1's routed top. The lane is release 2.1's lane, and the top keeps every cell of 2.1 in its place: the change
connects spare cells and reroutes the nets that it touches.

Logic that differs
~~~~~~~~~~~~~~~~~~

Release 2.1's netlist and the patched RTL differ in three places of ``rtl/vls_config.sv``:

- the new register (lines 81, 88 and 93), ``next = !rst & (stall | (stalled & !(write_status & write_data[2])))``;
- read data bit 2 in a read of ``STATUS`` (line 140);
- read data bit 16 in a read of ``ID``, the low bit of ``REVISION`` (lines 34 and 146).

Every other register and term is 2.1's, so the change builds these from nets that 2.1's top already has. Read data
is a product of sums there: the term of the configuration registers for a bit (``_23062_`` for bit 2, ``_23163_``
for bit 16) is low where a register reads 1. Each term is therefore held low by one spare OAI21 and an inverter,
gated by the read select. ``SDFHx1`` has only ``QN``, so the spare flop holds ``STALLED`` and its ``QN`` is the
inverse that the read term and the register's own hold path need.

=================== ========================================================================== =================================
Spare               Inputs                                                                     Function
=================== ========================================================================== =================================
``spare_049_inv1``  flop ``QN``                                                                ``STALLED``
``spare_049_inv3``  ``_13960_`` (write data bit 2)                                             inverse of the write data bit
``spare_049_oai21`` ``_24018_`` (no write of ``STATUS``), data bit inverse, ``STALLED``        drop: the bit is clear or cleared
``spare_047_aoi21`` ``_14693_`` (no stall), the drop, ``_09280_`` (reset)                      next state
``spare_047_flop``  next state; scan input from ``credit_limit[12]``                           ``STALLED``, inverse at ``QN``
``spare_053_oai21`` ``_14574_`` (not ``STATUS``), flop ``QN``, ``_23062_``                     inverse of the new term of bit 2
``spare_053_inv1``  the OAI21                                                                  term of bit 2, into ``_43250_``
``spare_050_oai21`` ``_14583_`` (no configuration read), ``_23078_`` (not ``ID``), ``_23163_`` inverse of the new term of bit 16
``spare_050_inv1``  the OAI21                                                                  term of bit 16, into ``_43347_``
=================== ========================================================================== =================================

The change list (``flow/settings/vls_top_changes.txt``) gives each of the 33 pins that it connects or disconnects,
with the RTL line or scan link that it serves.

Spares chosen
~~~~~~~~~~~~~

The nets that the change reads were read for setup slack at SS on 2.1's finished top and lane, flat, before the
specification was final (``make timing-room-change``, run 032). The slack is the worst through the net's driver:

=========== ================ ============ ============== =====================
Net         What it is       Slack, 1 GHz Slack, 850 MHz Arrival at the driver
=========== ================ ============ ============== =====================
``_14693_`` no stall         +100.3 ps    +276.3 ps      903.8 ps
``_24018_`` no write status  +352.9 ps    +528.9 ps      853.0 ps
``_13960_`` write data 2     +95.8 ps     +271.8 ps      739.3 ps
``_14574_`` status not read  +276.4 ps    +452.4 ps      795.8 ps
``_23078_`` id not read      +327.6 ps    +503.6 ps      792.8 ps
``_14583_`` upper not config +124.9 ps    +300.9 ps      899.3 ps
``_23062_`` read term 2      +270.9 ps    +446.9 ps      893.5 ps
``_23163_`` read term 16     +116.3 ps    +292.3 ps      1,099.1 ps
=========== ================ ============ ============== =====================

The stall arrives last, at 904 ps, so the flop and the AOI21 that takes the stall sit in island 047, 1.6 um from
the stall's driver, and the stall passes one spare gate before the flop. The gates that take the write decode and
the write data sit in island 049, 3 and 11 um from their drivers, and the OAI21's output crosses the 22 um to the
AOI21: the write decode, which arrives 51 ps before the stall, passes two gates and that wire. The stall net can
take the one gate at 1 GHz, so ``STALLED`` is set in the stall's own cycle and no second flop is needed.

Each net of 2.1 that the change touches is rerouted whole, so the existing nets get only short new branches and the
long links are new nets. Two first layouts with all of the register's gates in island 047 took the write data and
the write decode 31 to 45 um west across the dispatcher, and their detailed routes each left two to seven shorts
in a crowded channel at x 263 um, y 32 to 35 um, as did the first repair round of each (run 033). The read terms take the islands nearest to
their loads that have an OAI21 left: 053 for bit 2 (11 to 12 um north of the select, the term and ``_43250_``) and
050 for bit 16 (7 to 12 um). Both terms have 116 ps or more at 1 GHz, room for an OAI21 and an inverter.

Scan
~~~~

The top chain registers nearest to the spare flop are on chain 16: ``credit_limit[11]`` (1.8 um),
``credit_limit[12]`` (3.2 um) and ``g_record[1].record[14]`` (3.7 um). The flop goes in between the last two, whose
link (``_04698_``) stays within 6 um, with their scan enable net (``scan_en_leaf_217_net``, whose buffer stands 5 um
away). Inserting it after ``credit_limit[11]`` instead would have rerouted a link that reaches 22 um east, or a
buffered one that runs on 14 um north. Chain 16's stretch of top flops after the lane was 65, an odd number, so the
stitching had put an inverter (``scan_out_invert_16``) ahead of the tail register. With 66 flops the stretch is even:
the tail register's scan input now takes the net ahead of that inverter, whose output is left open, and every
register after the new flop holds the opposite polarity. ``scripts/chain_change.py`` writes the chain file again,
reading the polarity of each register after the flop from the changed netlist, and fails unless chain 16 reaches
``scan_out[16]`` in true polarity.

Power grid and IR drop
----------------------

Each lane has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6, and the macros reach the grid through
the straps that cross them. The top adds M7 straps that reach the lanes' M6 pins and a mesh on M8 and M9, fed at the
bump positions given as ``[power] sources`` in the top's sign-off configuration. The 3% static drop is shared out as
1.0% inside a lane and 2.0% from the bumps to the lane pins and the strip, with 1.2 mW added for each macro at full
read rate.

At the top each lane is a hardened block, and the sign-off's drop analysis draws each ``vls_lane`` instance's power
at its supply pins. That power is the lane's own sign-off figure on the same workload, which already holds its four
memories: 21.25 mW a lane in run 017, of which 14.55 mW are the memories' (their power from the workload, above the
4 x 1.2 mW floor). The top's analysis therefore carries about 85 mW of lane current besides its own 20 mW (105.65 mW
in all, run 017, where the drop reads 1.30%), and its 2.0% share covers the path from the bumps to the lane pins
under that load. A lane's own 1.0% is judged from ideal pins in its own run, and the two shares add up to the 3%
budget.

Between M6 and M7 and between M8 and M9 the via arrays use a wider cut pitch than the grid generator's
default, because the default breaks the kit's via spacing rules.

RTL freeze
----------

The RTL was frozen at commit d677f32. The routed lane signed off on it
(``runs/008-lane-signoff-pass.rst``), and the routed top met setup and hold at sign-off and in our flat timing across
both levels, so none of those runs called for another RTL change. From here on an RTL change needs a reason from a
report, a review or a failing test.

Changes after freeze:

- 66ab1eb, the top only: a failed load or store of a form that the LSU serves moves its beats (drops the load's,
  sends the store's with every strobe low). Reason: the memory kernel ``failed_access`` and the backpressure kernel
  ``failed_access_throttled`` failed on the RTL of d677f32, since the next load took a failed load's beat as its own
  (design review R15). The lane is unchanged.
- cc84414 and 502602e, the top and the lane: the keep sequence for legal overlaps of two EEWs. Reason: four legal
  programs of section 5.2 of the standard (``overlap_widen``, ``overlap_narrow``, ``overlap_compare`` and
  ``overlap_wreduce``) failed in the model check on the RTL of run 014, which left the undisturbed bytes in the
  source layout (design review R14). 502602e takes out room checks that the first coverage run of the change showed
  can never wait, and size comparisons that each class already implies. Both levels were closed again in run 017.
- Release 1.1, the top only, as an ECO: decode takes a masked reduction into v0 and keeps v0 through the
  held-result path of the widening reduction. Reason: the standard allows it (section 5.3), and release 1.0 dropped
  it as a known departure. The ``v0_*`` kernels of the reduce run pass in both simulators and every other kernel
  keeps its cycle count. Release 1.1 built the top from a patched copy of the sources (run 021), and ``rtl/`` has
  held the change since run 023.
- a18f2df, a2a18a7 and f96b8a9, the top only: the four handshake inputs (``result_ready``, ``instr_valid``,
  ``load_valid`` and ``store_ready``) only select between next values that registers give ahead of them, with no adder
  between the pin and a register, and the dispatcher's event counters add a late increment to their low four bits and
  pick the upper bits by its carry. Registers, their names and every cycle count stay as they were, and the
  synthesized top and each changed unit are proved equal to the RTL before the change (``make equiv-handshake``, run
  025). Reason: the handshake class of the 1 GHz grade (design review R27). On release 1.1's layout at 1 GHz (run 022)
  ``load_valid`` missed ``u_load_shuffle.expected[13]`` by 39.6 ps through 18 cells and also missed the lane load
  counts, ``store_ready`` missed a store buffer's ``ring_count[2]`` by 11 ps and a sequencer's ``store_credits[3]`` by
  6.5 ps, ``instr_valid`` missed the clock gate of an instruction queue entry by 10.9 ps, and a lane's
  ``credit_return`` missed a 32-bit event counter by 80 ps.

At freeze the lane's utilization is 54.1% at synthesis (standard-cell area with taps over the core less the memories
and their halos, from the floorplan check of the placed lane) and 69.9% after routing (run 008). Release 2.0 keeps
the outline for the chip and synthesizes for 1 GHz, which fills the lane to 57.5% at synthesis (run 024), so the
floorplan check allows 53 to 60% at synthesis and under 75% placed. The outlines are:

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Area
     - Run
   * - lane
     - 58.32 x 157.68 um
     - 9,195.9 um2
     - ``runs/008-lane-signoff-pass.rst``
   * - top
     - 308.45 x 192.24 um (1.604:1)
     - 59,296.0 um2
     - the timing and layout sign-off of the routed top in ``runs/``
