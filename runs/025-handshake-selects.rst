025: the handshake inputs as selects, and carry select event counters
=====================================================================

Run 022 timed release 1.1's layout at 1 GHz. Among its failing endpoints were the handshake inputs of the top:
``load_valid`` into ``u_load_shuffle.expected[13]`` (-39.6 ps, 18 cells) and the lane load counts, ``store_ready``
into a store buffer's ring count and a sequencer's store credits, and ``instr_valid`` into an instruction queue
entry's clock gate. Each of these pins reached an adder before its register. The dispatcher's 32-bit event counters
failed too, by up to 80 ps from a lane's ``credit_return``, through a popcount and a 32-bit increment. This record
covers the RTL change for that class (design review R27), its equivalence with the RTL before it, the bench and the
top's synthesis at the 1 GHz constraints. Nothing was laid out.

Change
------

Every register whose next value depends on ``result_ready``, ``instr_valid``, ``load_valid`` or ``store_ready`` now
has that value worked out twice, for the pin low and high, from registers and internal signals, and the pin only picks
one (a18f2df, a2a18a7 and f96b8a9). This covers the counts and pointers of the result and instruction queues, the
expected load beats and the lane load counts, the store buffers' pointers, ring counts and holding bits, and the store
pin register. The store path's ``move`` and ``take`` are selects of the pin between two values from registers. The
sequencers' store credits select by ``take``, and the store information queue's pointers, count and head by its pop
(``move`` and the last beat), so ``store_ready`` reaches them through one select before theirs. The moved-beat count
takes ``move`` as its enable. The clock gates keep their function. The instruction queue entries' gates take
``instr_valid`` in a two-input AND with a select from registers, the store buffers' gates take the pin as a select,
and the store pin register's gate is ``move || rst``. The event counters add the increment to their low four bits and
pick the upper 28 bits or the upper bits plus one by its carry.

Synthesis folded a select back into the sum in the first builds, for example the store buffers' ring counts, which
came out with a sum bit after ``store_ready`` and at -87 ps. The arms of each select are therefore kept nets (the
``keep`` attribute, on 19 declarations), which synthesis may not merge across. No module port changed, the lane is
untouched, and the top's 8,312 registers and 76 clock gates keep their names (the two netlists list the same 8,388
names once the synthesis suffix after ``$`` is dropped).

Verification
------------

- ``make eco-model-check``, ``make eco-bench`` (12 runs in the four-state simulator), ``make eco-bench-verilator``,
  ``make eco-four-state`` and ``make test-spill-assertions`` pass. The logs of all 12 bench runs are identical to
  those of the patched copy of 95ca0f6, with every kernel's cycle count and the workload's 92.5%.
- ``make equiv-handshake`` proves the top's netlist against the patched copy of 95ca0f6 in functional mode
  (``scan_en`` and ``scan_mode`` held at 0, the lanes as their timing view), and each unit that the change touched,
  synthesized alone, with every input free: both queues, both shuffles, the configuration block with its six
  counters and the sequencer at ``LANE`` 0 to 3. All ten end with exit 0, in 88 s with 4 threads. The top's proof
  runs without the control rule and with crossings on best effort, which release 1.1's netlist against its own RTL
  needs as well (``tools/README.rst``). The store shuffle and the top take an x of the reference as any value,
  because of reads past the end of the seven-entry rings.
- ``make test-equiv-handshake`` swaps the arms of the result queue's count select and passes only when the check
  reports a difference, which it does. A one-off run of the whole top with the store buffers' ring count select
  swapped also ends with a difference (exit 1).

Synthesis at 1 GHz
------------------

``make synth-top`` and ``make synth-paths-top`` on the patched copy before (95ca0f6) and after (f96b8a9) the change.
These are the slacks of synthesis with ideal clocks and wires by fan-out, before any buffer goes on a net of many
loads, so they read far below run 022's routed figures for the same paths. Cells are those between the start and the
register, and adder cells are the XOR, XNOR and MAJ cells among them.

.. list-table::
   :header-rows: 1

   * - From
     - Before: worst endpoint
     - Slack, cells (adder cells)
     - After: worst endpoint
     - Slack, cells (adder cells)
   * - ``load_valid``
     - ``u_load_shuffle.expected[13]``
     - -160.3 ps, 18 (4)
     - ``u_load_shuffle.lane_count[12]``
     - +227.4 ps, 2 (0)
   * - ``store_ready``
     - a sequencer's ``store_credits[3]``
     - -98.8 ps, 12 (0)
     - ``u_store_shuffle.u_info.read_pointer[1]``
     - -14.0 ps, 6 (0)
   * - ``instr_valid``
     - ``u_dispatch.u_queue.count[3]``
     - +91.1 ps, 9 (3)
     - ``u_dispatch.u_queue.write_pointer[0]``
     - +254.1 ps, 2 (0)
   * - ``result_ready``
     - ``u_dispatch.u_result.count[2]``
     - +81.9 ps, 7 (4)
     - ``u_dispatch.u_result.read_pointer[0]``
     - +289.7 ps, 2 (0)
   * - the lanes' ``credit_return``
     - ``g_counter[1]`` ``value[31]``
     - -51.6 ps, 21 (4)
     - ``g_counter[1]`` ``value[31]``
     - +158.0 ps, 11 (5)

The adder cells left on the counter's path are the popcount of the eight credit returns and the four-bit sum before
the carry select. From ``store_ready`` the store shuffle's own registers were at -53.7 ps (ring counts) and the
sequencers' store credits at -98.8 ps before the change, and are at +102.7 ps and +70.9 ps after it. The worst path
left is the information queue's pop: the select of ``move``, the last-beat AND and a net of many loads that synthesis
leaves unbuffered, then the queue's own select. The instruction queue's entry gates go from +204.8 ps to +270.2 ps,
and the instruction counter's worst path, -114.2 ps from the queue head before, is +19.2 ps after, from the counter's
own low bits.

The whole top's figures move with small edits. The layout estimate of synthesis misses the clock by 38 ps before and
25 ps after, and the worst slack of the synthesis report goes from -160.3 to -74.7 ps and its total from -57.0 to
-5.0 ns, at 28,195 and 28,857 cells (30,720 and 30,794 um2). The build of a2a18a7, in which the moved-beat count
and the pop had kept pairs of next values as well, read -143.0 ps and -93.5 ns (a layout estimate 31 ps short). The
difference lies mostly in paths from the queue head and in the permute unit, which neither form touches. f96b8a9
keeps the better build, and these figures say as much about the synthesis's sensitivity as about the change.

Not checked
-----------

The changed top was not laid out, so its routed slack and its hold at FF on these short paths are not known. The plan
meets that hold with the clock tree and the input wires. ``instr_data``, which the plan lists in the same class, and
the lanes' ``credit_return`` into the sequencers' outstanding counts are unchanged. The optimistic view of
``result_ready`` (``make check-abstract-top``) was not looked at. The report lines are in
``tools/excerpts/025_handshake_selects.txt``.