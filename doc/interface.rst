Alderney-VLS interface
======================

Alderney-VLS executes RISC-V vector instructions that its core has already decoded and issued. Each instruction
arrives with its scalar operand, vl and vtype in one 128-bit packet. The unit returns scalar results in program order
and moves vector data to and from the load-store unit (LSU) in 256-bit beats. This document fixes what is seen at the
ports of ``vls_top`` and of the lane partition ``vls_lane``, the packet and micro-op formats, the configuration
registers and the outcome wherever two requests meet. Cycle rules inside the unit are in the plan (``doc/plan.rst``).
The semantics follow the RISC-V "V" Vector Extension, version 1.0, where this document says nothing else.

All ports are synchronous to ``clk``. A transfer on a valid/ready pair takes place at a rising edge at which both are
high. Cycle *n* is the clock period that ends at rising edge *n*.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 850 MHz (1176 ps) or 1 GHz (1000 ps) by speed grade
   * - ``scan_clk``
     - in
     - 1
     - scan shift clock, 100 MHz
   * - ``rst_n``
     - in
     - 1
     - reset, active low, synchronous to ``clk``
   * - ``scan_mode``
     - in
     - 1
     - selects ``scan_clk`` for every register
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - scan chains (four in each lane, four in the top)
   * - ``instr_valid``, ``instr_ready``
     - in, out
     - 1, 1
     - instruction packet handshake
   * - ``instr_data``
     - in
     - 128
     - instruction packet
   * - ``result_valid``, ``result_ready``
     - out, in
     - 1, 1
     - scalar result handshake
   * - ``result_data``, ``result_error``
     - out
     - 64, 1
     - scalar result and its error flag
   * - ``load_valid``, ``load_ready``
     - in, out
     - 1, 1
     - load beat handshake
   * - ``load_data``, ``load_strb``
     - in
     - 256, 32
     - load beat and its byte strobes
   * - ``store_valid``, ``store_ready``
     - out, in
     - 1, 1
     - store beat handshake
   * - ``store_data``, ``store_strb``
     - out
     - 256, 32
     - store beat and its byte strobes

Instruction packet
------------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - ``insn``
     - the 32-bit vector instruction; in a configuration packet, bits 7:0 are the register address
   * - 33:32
     - ``kind``
     - 0 vector instruction, 1 configuration write, 2 configuration read, 3 reserved
   * - 35:34
     - reserved
     - ignored
   * - 43:36
     - ``vtype``
     - bits 7:0 of vtype: vlmul (2:0), vsew (5:3), vta (6), vma (7)
   * - 56:44
     - ``vl``
     - vector length in elements, 0 to 4096
   * - 63:57
     - reserved
     - ignored
   * - 127:64
     - ``scalar``
     - the value of rs1, or the data of a configuration write

The core has already executed ``vsetvli`` and sends the resulting vl and vtype with every instruction. A packet of
kind 3 is dropped and sets ``STATUS.ILLEGAL``.

Scalar result
-------------

Every instruction that returns a scalar returns exactly one result, in program order with every other result.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Source
     - ``result_data``
   * - ``vmv.x.s``
     - element 0 of vs2 at SEW, sign-extended to 64 bits, also when vl is 0
   * - ``vcpop.m``
     - number of active mask bits of vs2 below vl
   * - ``vfirst.m``
     - index of the lowest active set mask bit of vs2 below vl, or all ones when there is none
   * - configuration read
     - the register, zero-extended
   * - any of these, failed
     - 0, with ``result_error`` high

An instruction fails when its vtype is not supported (vsew above 2, a reserved vlmul, or SEW above 32 times LMUL),
when vl exceeds VLMAX, when an operand would be wider than 32 bits or span more than 8 registers (a widening or
narrowing instruction at SEW 32 or LMUL 8, a widening reduction at SEW 32, an access whose EEW / SEW x LMUL is above
8), or, for ``vmv.x.s``, when vm is 0. A configuration read fails on an address that is not in the
register map. Any other failed or unsupported instruction returns nothing, changes no vector register and sets
``STATUS.ILLEGAL``. A barrier time-out never adds a result.

Configuration registers
-----------------------

Configuration packets travel in order with the instructions. A write takes effect when it leaves the instruction
queue, without waiting for earlier instructions to finish. A read waits until every earlier instruction has finished:
all its micro-ops have retired in every lane, every load beat it expects has been accepted and every store beat it
produced has left the unit. The read then returns the register's value. So a configuration read also serves as a
fence, and the testbench ends each kernel with one.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00 to 0x03
     - ``CREDIT_LIMIT0`` to ``3``
     - rw
     - ``LANE_QUEUE_DEPTH``
     - most micro-ops outstanding in lane 0 to 3; a written value, taken as an unsigned 64-bit number, is clamped to 1
       to ``LANE_QUEUE_DEPTH`` and reads back clamped
   * - 0x04
     - ``BARRIER_TIMEOUT``
     - rw
     - 1024
     - cycles a barrier may wait before a time-out is recorded (bits 31:0); 0 disables the time-out
   * - 0x05
     - ``STATUS``
     - rw1c
     - 0
     - bit 0 ``ILLEGAL``, bit 1 ``TIMEOUT``, bit 2 ``STALLED``, bits 7:4 ``MISSING``; writing 1 clears a bit
       (see Status bits)
   * - 0x06
     - ``CREDITS``
     - ro
     - 
     - free credits of lane *l* in bits 8l+7:8l (credit limit less outstanding micro-ops)
   * - 0x07
     - ``ID``
     - ro
     - 
     - bits 7:0 ``LANE_QUEUE_DEPTH``, bits 15:8 number of lanes (4), bits 23:16 ``REVISION`` (0 up to release
       2.1, 1 from release 2.2), so release 2.2 reads 0x00010418
   * - 0x08
     - ``CYCLES``
     - rw
     - 0
     - cycles since reset (32 bits, wraps); a write loads the value
   * - 0x09
     - ``UOPS``
     - rw
     - 0
     - micro-ops retired in all lanes, barriers included (32 bits)
   * - 0x0A
     - ``INSTRUCTIONS``
     - rw
     - 0
     - vector instructions taken from the queue, failed ones included (32 bits)
   * - 0x0B
     - ``TIMEOUTS``
     - rw
     - 0
     - barrier time-outs (32 bits)
   * - 0x0C
     - ``BARRIERS``
     - rw
     - 0
     - barriers completed (32 bits)
   * - 0x0D
     - ``STALLS``
     - rw
     - 0
     - cycles in which some lane had a micro-op to dispatch and no credit for it (32 bits)

Counters are 32 bits wide and read zero-extended. A write to ``CREDITS``, ``ID`` or to an address outside the map is
dropped and sets ``STATUS.ILLEGAL``. Lowering a credit limit while more micro-ops are outstanding only delays the next
dispatch to that lane until the count has fallen below the new limit. A time-out sets ``TIMEOUT``, adds the missing
lanes to ``MISSING`` and counts once per barrier, and the barrier keeps waiting.

Status bits
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Bit
     - Name
     - Set at the end of every cycle in which
   * - 0
     - ``ILLEGAL``
     - a packet of kind 3, an instruction that fails without a result or a dropped write leaves the instruction
       queue
   * - 1
     - ``TIMEOUT``
     - a barrier times out
   * - 2
     - ``STALLED``
     - some lane has a micro-op to dispatch and no credit for it, the condition that ``STALLS`` counts
   * - 7:4
     - ``MISSING``
     - a barrier times out, with a 1 for each lane that had not acknowledged it
   * - 3, 31:8
     - reserved
     - never set, read 0

Every bit is 0 after reset and holds its value until a write of ``STATUS`` with a 1 in its position. The write takes
effect at the end of the cycle in which it leaves the instruction queue and leaves the bits written as 0 alone, so a
write of 0x04 clears ``STALLED`` alone and a write of 0xF3 keeps it. When a bit is set and cleared in one cycle, the
set wins and the bit reads 1 afterwards. This holds for ``STALLED`` when a write of ``STATUS`` with bit 2 set leaves
the queue in a cycle in which some lane waits for a credit. A write of ``STALLS`` in such a cycle loads the counter
with the written value, and ``STALLED`` is still set.

``STALLED`` was added in release 2.2 (with ``ID.REVISION``), since one read of ``STATUS`` then tells whether any lane
has waited for a credit since the last clear, which ``STALLS`` cannot tell once it has wrapped.

After scan shift every register, the status bits included, holds whatever was shifted in, so the unit must be reset
before functional use.

Supported instructions
----------------------

VLEN is 4096 and ELEN is 32. SEW is 8, 16 or 32, LMUL is 1, 2, 4, 8, 1/2 (SEW 8 and 16) or 1/4 (SEW 8). The encodings
are those of the RISC-V "V" Vector Extension, version 1.0, sections 7 and 10 to 16.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Class
     - Instructions
   * - integer arithmetic
     - ``vadd``, ``vsub``, ``vrsub``, ``vand``, ``vor``, ``vxor``, ``vsll``, ``vsrl``, ``vsra``, ``vminu``, ``vmin``,
       ``vmaxu``, ``vmax`` (.vv, .vx, .vi where the standard has them)
   * - compares
     - ``vmseq``, ``vmsne``, ``vmsltu``, ``vmslt``, ``vmsleu``, ``vmsle``, ``vmsgtu``, ``vmsgt``
   * - merge and move
     - ``vmerge.vvm/vxm/vim``, ``vmv.v.v/x/i``
   * - multiply
     - ``vmul``, ``vmulh``, ``vmulhu``, ``vmulhsu``, ``vmacc``, ``vnmsac``, ``vmadd``, ``vnmsub`` (.vv, .vx)
   * - widening
     - ``vwaddu``, ``vwadd``, ``vwsubu``, ``vwsub``, ``vwmulu``, ``vwmul``, ``vwmulsu``, ``vwmaccu``, ``vwmacc``,
       ``vwmaccsu`` (.vv, .vx), ``vwmaccus.vx``
   * - narrowing
     - ``vnsrl``, ``vnsra`` (.wv, .wx, .wi)
   * - mask
     - ``vmand``, ``vmnand``, ``vmandn``, ``vmor``, ``vmnor``, ``vmorn``, ``vmxor``, ``vmxnor``, ``vcpop.m``,
       ``vfirst.m``
   * - reductions
     - ``vredsum``, ``vredand``, ``vredor``, ``vredxor``, ``vredminu``, ``vredmin``, ``vredmaxu``, ``vredmax``,
       ``vwredsumu``, ``vwredsum``
   * - permutes
     - ``vslideup``, ``vslidedown`` (.vx, .vi), ``vslide1up``, ``vslide1down`` (.vx), ``vrgather`` (.vv, .vx, .vi),
       ``vmv.x.s``, ``vmv.s.x``
   * - memory
     - unit-stride ``vle8``, ``vle16``, ``vle32``, ``vse8``, ``vse16``, ``vse32``, ``vlm.v``, ``vsm.v``; strided forms
       (mop 2) are taken as unit-stride, since the LSU delivers data in element order

Tail and inactive elements are always left undisturbed, which the standard allows for any vta and vma. Floating point,
fixed point, SEW 64, indexed and segment accesses, whole-register moves and every other encoding change no state and
set ``STATUS.ILLEGAL``. Register groups must be aligned to their EMUL, and a masked instruction may not write v0
unless its destination is a mask or it is a reduction, whose scalar result may go into v0 since release 1.1
(RISC-V vector specification, section 5.3); both faults drop the instruction and set ``STATUS.ILLEGAL``. Other
overlaps that the standard reserves are not detected and leave the destination unspecified.

The standard allows a destination to overlap a source of another EEW in these cases (section 5.2, and section 14 for
reductions): a widening instruction whose narrow source is the highest-numbered part of its destination group, a
narrowing instruction or a compare whose destination is the lowest-numbered part of a source group, and a widening
reduction whose destination is one of its sources. These run as the standard defines them, with every element that
the instruction does not write left undisturbed, at the cost of a barrier and a pass of the overlapping registers
through the permute buffer (``doc/plan.rst``, keep sequence). A masked reduction into v0 reads v0 as its mask and
then passes it through the permute buffer in the same way, so that every bit of v0 other than element 0 keeps its
value and v0 is left at the result's width.

vstart is always 0. With vl = 0 an instruction changes no vector register.

Encodings
~~~~~~~~~

Arithmetic instructions use the OP-V major opcode (1010111) with vd in bits 11:7, funct3 in 14:12, vs1, rs1 or the
immediate in 19:15, vs2 in 24:20, vm in 25 and funct6 in 31:26. The funct3 values are OPIVV 000, OPMVV 010, OPIVI 011,
OPIVX 100 and OPMVX 110. The supported funct6 values, from the standard's tables in section 10:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - funct6
     - OPIVV, OPIVX, OPIVI
     - OPMVV, OPMVX
   * - 000000
     - ``vadd`` (V X I)
     - ``vredsum`` (V)
   * - 000001
     -
     - ``vredand`` (V)
   * - 000010
     - ``vsub`` (V X)
     - ``vredor`` (V)
   * - 000011
     - ``vrsub`` (X I)
     - ``vredxor`` (V)
   * - 000100
     - ``vminu`` (V X)
     - ``vredminu`` (V)
   * - 000101
     - ``vmin`` (V X)
     - ``vredmin`` (V)
   * - 000110
     - ``vmaxu`` (V X)
     - ``vredmaxu`` (V)
   * - 000111
     - ``vmax`` (V X)
     - ``vredmax`` (V)
   * - 001001, 001010, 001011
     - ``vand``, ``vor``, ``vxor`` (V X I)
     -
   * - 001100
     - ``vrgather`` (V X I)
     -
   * - 001110
     - ``vslideup`` (X I)
     - ``vslide1up`` (X)
   * - 001111
     - ``vslidedown`` (X I)
     - ``vslide1down`` (X)
   * - 010000
     -
     - V: ``vmv.x.s`` (vs1 00000), ``vcpop.m`` (10000), ``vfirst.m`` (10001); X: ``vmv.s.x`` (vs2 00000)
   * - 010111
     - ``vmerge`` (vm 0) or ``vmv.v`` (vm 1, vs2 00000) (V X I)
     -
   * - 011000 to 011111
     - ``vmseq``, ``vmsne``, ``vmsltu``, ``vmslt``, ``vmsleu``, ``vmsle`` (V X I as the standard allows),
       ``vmsgtu``, ``vmsgt`` (X I)
     - ``vmandn``, ``vmand``, ``vmor``, ``vmxor``, ``vmorn``, ``vmnand``, ``vmnor``, ``vmxnor`` (V, vm 1)
   * - 100100 to 100111
     -
     - ``vmulhu``, ``vmul``, ``vmulhsu``, ``vmulh`` (V X)
   * - 100101, 101000, 101001
     - ``vsll``, ``vsrl``, ``vsra`` (V X I)
     -
   * - 101001, 101011, 101101, 101111
     -
     - ``vmadd``, ``vnmsub``, ``vmacc``, ``vnmsac`` (V X)
   * - 101100, 101101
     - ``vnsrl``, ``vnsra`` (V X I)
     -
   * - 110000, 110001
     - ``vwredsumu``, ``vwredsum`` (V)
     - ``vwaddu``, ``vwadd`` (V X)
   * - 110010, 110011
     -
     - ``vwsubu``, ``vwsub`` (V X)
   * - 111000, 111010, 111011
     -
     - ``vwmulu``, ``vwmulsu``, ``vwmul`` (V X)
   * - 111100 to 111111
     -
     - ``vwmaccu``, ``vwmacc``, ``vwmaccus`` (X only), ``vwmaccsu`` (V X)

Compares: ``vmsltu`` and ``vmslt`` have V and X forms, ``vmseq``, ``vmsne``, ``vmsleu`` and ``vmsle`` V, X and I,
``vmsgtu`` and ``vmsgt`` X and I. Reductions, mask logic, ``vcpop.m``, ``vfirst.m`` and ``vmv.x.s`` exist only in
OPMVV; ``vmv.s.x``, ``vslide1up`` and ``vslide1down`` only in OPMVX. Mask logic, ``vmv.x.s``, ``vmv.s.x`` and ``vmv.v``
need vm = 1.

Memory instructions use LOAD-FP (0000111) and STORE-FP (0100111) with vd or vs3 in bits 11:7, width in 14:12 (000
EEW 8, 101 EEW 16, 110 EEW 32), rs1 in 19:15, lumop or sumop in 24:20 (00000 plain, 01011 mask with width 000), vm in
25, mop in 27:26 (00 unit-stride, 10 strided), mew in 28 (0) and nf in 31:29 (000). A strided access ignores rs2 in
bits 24:20.

Load and store beats
--------------------

A load or store of vl elements of EEW bytes moves ``ceil(vl * EEW / 32)`` beats; ``vlm.v`` and ``vsm.v`` move
``ceil(ceil(vl / 8) / 32)`` beats. Beat *b* carries bytes 32b to 32b+31 of the access, byte *k* on bits 8k+7:8k. The
LSU must deliver exactly that many beats for each load, in program order, and the unit produces exactly that many for
each store.

The LSU generates the addresses and acts on every memory packet itself, so it cannot know which ones the unit
drops. It serves every packet of kind 0 on LOAD-FP or STORE-FP with mew 0, nf 0 and width 000, 101, 110 or 111
(EEW 8, 16, 32 or 64) that is unit-stride (lumop or sumop 00000), strided (mop 10) or, at width 000, a mask access
(lumop or sumop 01011), whether or not the unit supports it, and moves the beats above for it, with EEW 64 counted
as 8 bytes. It serves no other memory encoding (indexed, segment, whole-register, fault-only-first, mew 1, or a
mask access at another width) and moves no beats for one. When such a served access fails (EEW 64, an unsupported
vtype, vl above VLMAX, an EMUL above 8, a misaligned group, a masked load into v0, ``vlm.v`` or ``vsm.v`` with vm = 0), the unit
changes no register and sets ``STATUS.ILLEGAL`` as for any failed instruction, and still moves its beats in program
order with every other access: it accepts and drops each beat of a failed load, and sends each beat of a failed
store with every strobe low and zero data. A failed access at vl = 0 moves no beat.

- ``load_strb[k]`` must be high for every byte of the access below vl x EEW / 8 and low beyond it. The unit writes a
  byte only if its strobe is high, its element is below vl and the element is active. A low strobe inside the access
  leaves the byte's value unspecified. ``vlm.v`` writes the mask bits below vl and ignores the strobes.
- ``store_strb[k]`` is high for bytes of active elements below vl, and for ``vsm.v`` for bytes below ``ceil(vl/8)``.
- A masked load reads every body element from memory. Masking happens in the unit.
- ``load_ready`` is high only while a load that the unit has taken from its queue still expects beats and every lane
  has room for one more beat. The LSU may hold a beat on ``load_valid`` for as long as it likes.
- ``store_valid`` stays high with the same beat until ``store_ready`` is seen high.

Loads and stores keep program order with each other and with every other instruction at the ports: the store beats of
an instruction carry the register values that all earlier instructions left, and a later instruction reads what the
load wrote. Beats of one load are never mixed with those of another.

Ordering where requests meet
----------------------------

- Results leave in program order. A configuration read queued behind ``vmv.x.s`` returns after it.
- A configuration write and micro-ops in flight: the write takes effect when it leaves the queue. A lowered credit
  limit delays further dispatch, a raised one allows it from the next cycle.
- A configuration read and instructions in flight: the read waits for them (see above).
- A load beat and instructions: a beat is only accepted for a load that has left the instruction queue. Beats offered
  earlier wait on ``load_ready``.
- Two writes to one vector register in program order: the later value remains.
- A read after a write of one register: the read sees the write (chaining waits for the written words).
- A barrier time-out and the result stream: never meet, since a time-out adds no result.
- A configuration write queued behind a cross-lane instruction leaves the queue after that instruction's sequence, so
  a write of ``BARRIER_TIMEOUT`` applies from the next barrier.
- A write of ``STATUS`` and an event that sets a bit it clears, in one cycle: the bit is set (Status bits, above).

Reset
-----

The unit has one clock domain, ``clk``, and one reset, ``rst_n``. ``scan_clk`` only clocks the scan shift. Let edge
*k* be the first edge at which ``rst_n`` is sampled low and edge *m* the first edge after it at which ``rst_n`` is
sampled high.

- From cycle k+1, ``instr_ready``, ``load_ready``, ``result_valid`` and ``store_valid`` are low.
- The internal reset of the top and of all four lanes is active from cycle k+3 up to and including cycle m+5, at least
  four cycles however short the pulse.
- ``instr_ready`` first rises in cycle m+6, so an instruction offered from cycle m onwards is taken at the end of
  cycle m+6. ``load_ready`` stays low until a load has left the instruction queue.
- Reset empties every queue and buffer, drops every instruction, beat and result in flight or not yet delivered, sets
  the configuration registers to their reset values and marks every vector register's layout unknown. The contents of
  the vector registers are kept, but with its layout unknown a register has no single value across EEWs. Until an
  instruction writes it, each instruction reads the slice in the layout of its own EEW. The first one that writes it
  keeps its other bits as its first operand naming that register reads them, with the operands taken in the order
  vs2, vs1, v0, vd. A masked reduction into v0, for example, keeps v0 as read as a mask.
- No transfer is accepted while the logic behind the port is in reset.
- The LSU must drop every access whose packet the unit took before edge *k*: it offers no further beat of such a load
  and expects none of such a store.

Speed grades
------------

From release 2.0 the block ships in two speed grades. Both come from one layout of each level, with the same
outline, pins and pin order as release 1.1, and the same cycle counts, so either grade is a drop-in for release 1.1.
Only the clock and the port budgets differ. The budgets of the 1 GHz grade take the same share of the cycle as those
of the 850 MHz grade, rounded up. Scan shift, uncertainties, derates and corners are those of both grades.

========= ============ ============================= ============================= =====================================
Grade     ``clk``      ``instr_*``, ``result_*``      ``load_*``, ``store_*``       Constraints
                       input / output                 input / output
========= ============ ============================= ============================= =====================================
850 MHz   1176 ps      640 ps / 590 ps               530 ps / 470 ps               ``constraints/vls_top.func.sdc``
1 GHz     1000 ps      545 ps / 502 ps               451 ps / 400 ps               ``constraints/vls_top_1ghz.func.sdc``
========= ============ ============================= ============================= =====================================

Budgets count from the mean clock arrival at the block's registers, as in ``doc/integration.rst``. ``rst_n`` and the
scan pins take the budgets of ``instr_*`` in functional mode, and shift mode (``constraints/vls_top.shift.sdc``) is
the same at both grades. The hand-off carries the SDC of each grade, and one set of Liberty views serves both, since
the views hold the block's arcs and not its budgets. Inside the block the lane keeps the same 296 ps of each boundary
path at both grades (``constraints/vls_lane.func.sdc`` and ``vls_lane_1ghz.func.sdc``).

Lane ports
----------

A lane executes micro-ops for one quarter of every vector register: element *i* of a register group lives in lane
*i* mod 4 at lane element *i* div 4. Every lane input is registered next to its pin, and every lane output comes from
a register. All pins sit on the lane's south edge.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock from the top's clock select, reset from the top's second reset register
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan enable and four chains
   * - ``lane_id``
     - in
     - 2
     - the lane's number, tied at the top
   * - ``uop_valid``, ``uop_data``
     - in
     - 1, 96
     - one micro-op
   * - ``credit_return``
     - out
     - 1
     - one micro-op other than a barrier has retired
   * - ``credit_barrier``
     - out
     - 1
     - a barrier micro-op has retired
   * - ``load_valid``, ``load_data``, ``load_strb``
     - in
     - 1, 64, 8
     - the lane's share of a load beat
   * - ``store_valid``, ``store_data``, ``store_strb``
     - out
     - 1, 64, 8
     - the lane's share of a store beat
   * - ``perm_out_valid``, ``perm_out_data``
     - out
     - 1, 64
     - a register word for the permute unit
   * - ``perm_in_valid``, ``perm_in_data``
     - in
     - 1, 64
     - a word from the permute unit to be written
   * - ``red_valid``, ``red_data``
     - out
     - 1, 32
     - a lane partial or a scalar element for the reduction tree

There is no ready signal on any lane port. The top never sends more micro-ops than the credit limit, more load shares
than the lane's load buffer holds (8), more permute words than its permute input buffer holds (8) or more store
micro-ops than the top's store buffer for that lane holds (8), and the lane accepts everything it is sent.

Micro-op format
---------------

A micro-op is one instruction's work on one 32-bit word of a lane's share of a register group, or, for memory and
permute micro-ops, on one 64-bit word. Word addresses count 32-bit words in the lane's slice: register *r*, word *w*
is address 32r + w, so a register holds words 0 to 31 of the lane's share.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Meaning
   * - 5:0
     - ``op``
     - operation (table below)
   * - 7:6
     - ``sew``
     - element width of the sources: 0 for 8, 1 for 16, 2 for 32 bits; for ``WRITE_ELEM`` and ``PERM_WRITE`` the
       width of the written element, and 3 for a keep write in the mask layout
   * - 8
     - ``masked``
     - 1 when vm is 0: only elements whose bit in v0 is set are active
   * - 9
     - ``scalar_op``
     - 1 when the first operand is ``scalar`` rather than vs1; on a ``PERM_WRITE``, 1 for a keep write
   * - 17:10
     - ``body``
     - byte enables of the destination word (bits 3:0 for a 32-bit word, 7:0 for a 64-bit one); for a mask
       destination, the number of body bits from the micro-op's first bit (up to 64 for a keep write)
   * - 27:18
     - ``vd_word``
     - destination word address (for 64-bit micro-ops the even word)
   * - 37:28
     - ``vs2_word``
     - vs2 word address (store data and permute source too)
   * - 47:38
     - ``vs1_word``
     - vs1 word address
   * - 57:48
     - ``elem``
     - lane element index of the lowest element of the destination word, at the destination's width; for a mask
       destination or mask source, the lane bit index of the first bit
   * - 58
     - ``rd_vs2``
     - read the row of ``vs2_word`` (it differs from the one the previous micro-op used)
   * - 59
     - ``rd_vs1``
     - read the row of ``vs1_word``
   * - 60
     - ``rd_vd``
     - read the old destination row (merge or accumulate)
   * - 61
     - ``rd_mask``
     - read the row of v0 that holds this micro-op's mask bits
   * - 62
     - ``wr_last``
     - last micro-op that writes its destination row: the row is written at its write-back
   * - 63
     - ``last``
     - last micro-op of its instruction in this lane
   * - 95:64
     - ``scalar``
     - rs1 (low 32 bits), the sign-extended immediate, or the element written by ``WRITE_ELEM``

A row is 128 bits, words 4j to 4j+3 of one register, held at one address of both banks of the slice. The row flags are
set by the dispatcher, so the lane needs no knowledge of instruction boundaries beyond ``last``.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Code
     - Operation
     - Result
   * - 0x00
     - ``BARRIER``
     - no data; retires once every older micro-op has retired, with ``credit_barrier``
   * - 0x01 to 0x0F
     - ALU
     - ``ADD``, ``SUB``, ``RSUB``, ``AND``, ``OR``, ``XOR``, ``SLL``, ``SRL``, ``SRA``, ``MINU``, ``MIN``, ``MAXU``,
       ``MAX``, ``MERGE``, ``MOVE`` (in that order)
   * - 0x10 to 0x17
     - compare
     - ``MSEQ``, ``MSNE``, ``MSLTU``, ``MSLT``, ``MSLEU``, ``MSLE``, ``MSGTU``, ``MSGT``: one mask bit per source
       element, written at lane bit ``elem`` onwards of vd
   * - 0x18 to 0x1F
     - multiply
     - ``MUL``, ``MULH``, ``MULHU``, ``MULHSU``, ``MACC``, ``NMSAC``, ``MADD``, ``NMSUB``
   * - 0x20 to 0x2A
     - widening
     - ``WADDU``, ``WADD``, ``WSUBU``, ``WSUB``, ``WMULU``, ``WMUL``, ``WMULSU``, ``WMACCU``, ``WMACC``, ``WMACCSU``,
       ``WMACCUS``
   * - 0x2B, 0x2C
     - narrowing
     - ``NSRL``, ``NSRA``
   * - 0x2D to 0x34
     - mask logic
     - ``MAND``, ``MNAND``, ``MANDN``, ``MOR``, ``MNOR``, ``MORN``, ``MXOR``, ``MXNOR`` on 32 mask bits
   * - 0x35, 0x36
     - mask count
     - ``CPOP``, ``FIRST``: accumulate over the lane's bits; the micro-op with ``last`` sends the count, or the
       element index 4k + ``lane_id`` of the first active set bit at lane bit *k* (all ones if none), on
       ``red_data``
   * - 0x37
     - ``REDUCE``
     - accumulates active body elements of vs2; the reduction is chosen by ``scalar[3:0]`` (sum, and, or, xor, minu,
       min, maxu, max, widening sum unsigned, widening sum signed); the micro-op with ``last`` sends the partial,
       sign- or zero-extended to 32 bits, on ``red_data``
   * - 0x38
     - ``READ_ELEM``
     - sends element 0 of the vs2 word, sign-extended to 32 bits, on ``red_data``
   * - 0x39
     - ``WRITE_ELEM``
     - writes the low SEW bits of ``scalar`` into element 0 of the vd word
   * - 0x3A, 0x3B
     - ``LOAD``, ``LOAD_MASK``
     - writes the next load share into the 64-bit vd word
   * - 0x3C, 0x3D
     - ``STORE``, ``STORE_MASK``
     - sends the 64-bit vs2 word with its strobes on ``store_``
   * - 0x3E
     - ``PERM_OUT``
     - sends the 64-bit vs2 word on ``perm_out_``
   * - 0x3F
     - ``PERM_WRITE``
     - writes the next ``perm_in`` word into the 64-bit vd word. A keep write writes only the bytes (in the mask
       layout, the bits) that are not body or, when masked, not active, with 64 bits of v0 from bit ``elem`` in the
       mask layout

Operands follow the standard's definitions, with op1 the vs1 element, or ``scalar`` truncated to the source width
when ``scalar_op`` is set, and op2 the vs2 element:

- ``SUB`` is op2 - op1 and ``RSUB`` op1 - op2. Shifts move op2 by op1 modulo the element width (twice it for
  narrowing shifts, whose op2 is 2 SEW wide).
- ``MERGE`` writes op1 where the v0 bit is set and op2 elsewhere, for every body element. ``MOVE`` writes op1.
- Compares test op2 against op1 (``MSLT`` is op2 < op1). Masked compares leave inactive bits undisturbed.
- ``MACC`` and ``NMSAC`` are vd + op1 x op2 and vd - op1 x op2, ``MADD`` and ``NMSUB`` op1 x vd + op2 and
  -(op1 x vd) + op2. ``MULHSU`` and ``WMULSU`` take op2 signed and op1 unsigned. ``WMACCSU`` takes op1 signed and op2
  unsigned, and ``WMACCUS`` op1 unsigned and op2 signed.
- Mask logic works on 32 bits at a time: ``MANDN`` is vs2 and not vs1, ``MORN`` vs2 or not vs1.
- Reduction partials are returned sign-extended for signed kinds and zero-extended otherwise. A lane with no active
  element returns the kind's neutral value (0 for sum, or, xor and maxu, all ones for and and minu, the largest
  positive value for min, the most negative for max, each at the source width).
- ``scalar`` holds the immediate sign-extended, except for shifts, slides and ``vrgather.vi``, whose immediate is
  unsigned.

Lane timing seen at its ports
-----------------------------

- A micro-op on ``uop_`` in cycle *t* can start to issue in cycle t+2 at the earliest. Issue and the pipeline are
  described in the plan. A micro-op issued in cycle *s* writes back in cycle s+4.
- ``credit_return`` or ``credit_barrier`` is high for one cycle, cycle s+6, for each micro-op that wrote back in
  cycle s+4. Both can be high together.
- ``store_valid``, ``perm_out_valid`` and ``red_valid`` are high for one cycle, cycle s+5, for a micro-op issued in
  cycle *s* that sends data.
- A ``load_`` or ``perm_in_`` share on the port in cycle *x* can be used by a micro-op issuing in cycle x+2.
- After reset the lane's queues and buffers are empty and it drives no valid.
