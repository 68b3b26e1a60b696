028: the spill register's departures under the lanes' delivery rule
=====================================================================

We ran the property check of ``vls_permute``'s first-phase arbiter at a12e2f5, with the two spill register checks
as its properties and the delivery rule of the plan (D1 to D6) as its assumptions. With gaps of any length (D1 to
D5) the checker finds a trace in which both departures happen in one cycle. With the gaps that fixed credit limits
give (D6) both are proved unreachable by induction. The bench keeps D1 to D6 in every run. The RTL is unchanged.

Model
-----

``formal/vls_permute_spill_proof.sv`` binds into ``vls_permute`` (``doc/verification.rst``, Spill register proof).
The banks' read data are free values, and the second phase, the word assembly, the reshuffle network and the output
registers are cut away, since no property reads them. The clock gates become enables. 126 register bits are left,
the proof's own counters included, and 149 with the credit schedule. ``a_spill_order`` compares the last loads of two spill registers with a relation
of earlier and later, in place of the simulation checker's cycle stamps.

.. list-table::
   :header-rows: 1
   :widths: 24 24 30 22

   * - Target
     - Assumptions
     - Result
     - Time, 3 cores
   * - ``make prove-spill``
     - D1, D3, gaps free
     - trace to both departures at step 23 (p + 21), base case
     - 4.3 s, fails
   * - ``make prove-spill-credits``
     - D1, D3, D6
     - proved, induction of length 8
     - 3.3 s
   * - ``make test-prove-spill``
     - D3, gaps free
     - trace to the overwrite at step 14 (p + 13)
     - 3.4 s

The induction of ``prove-spill-credits`` passes at lengths 6, 8 and 10 and fails at 4. It needs six invariants, all
asserted and proved with the properties: the cycle count after a start stays within 1 to 11, the schedule counter
runs only from p + 10, each lane's word count has the parity that its schedule gives, the numbers of an arrived word
and of a waiting word have the parities that the count gives them, and the age relation never holds both ways.

The trace with the rule
-----------------------

``make prove-spill`` starts a first phase of four source registers in cycle *p*, with the phase bit at 1, so lanes 2
and 3 send word 0 in p + 10. Words arrive in the cycle shown and are written in the next. Bank 0 is written in each
cycle from p + 19 on, and four words for it arrive from p + 17 to p + 19.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Cycle
     - Words arriving (bank)
     - Writes and waiting words
   * - p + 14
     - lane 2 word 1 (1), lane 3 word 2 (1)
     - lane 1's word 1 to bank 0
   * - p + 15
     - lane 0 word 1 (1), lane 1 word 2 (1)
     - lane 2's word 1 to bank 1; lane 3's word 2 waits
   * - p + 16
     - none
     - lane 3's word 2 to bank 1; lane 0's word 1 and lane 1's word 2 wait
   * - p + 17
     - lane 1 word 3 (0)
     - lane 0's word 1 to bank 1
   * - p + 18
     - lane 2 word 2 (0), lane 3 word 3 (0)
     - lane 1's word 2 to bank 1; lane 1's word 3 takes the spill register as it goes
   * - p + 19
     - lane 0 word 2 (0), lane 1 word 4 (1)
     - lane 1's word 3 to bank 0; lane 2's word 2 and lane 3's word 3 wait
   * - p + 20
     - lane 3 word 4 (1)
     - lane 2's word 2 to bank 0, same age as lane 3's; lane 1's word 4 to bank 1; lane 0's word 2 waits
   * - p + 21
     - none
     - bank 0 takes lane 0's word 2, waiting since p + 20, before lane 3's word 3, waiting since p + 19
       (``a_spill_order``), and lane 3's word 4 is loaded over word 3 (``a_spill_overwrite``)

Every word keeps D1 and D3, and lane 1 sends in each cycle of its phase. Lanes 0 and 2 send in every other one, and
lane 3 leaves out only p + 16. No credit limit gives these gaps, since a lane at limit *c* sends in the first *c* of
every five and then waits for its credits. We therefore wrote no kernel: the top's ports cannot drive the trace, and
``make prove-spill-credits`` proves that no set of limits reaches either departure. The ``overwrite`` and ``order``
cases of ``tests/cases/permute_spill_tb.sv`` are traces of the same kind for a phase of one source register, the
first found without ``a_spill_order`` and the second with ``a_spill_overwrite`` taken as an assumption. Both fail in
both simulators as their traces say.

The trace without the phase rule
--------------------------------

``make test-prove-spill`` drops D1 and keeps the word 0 timing of D3. It starts a first phase of eight source
registers with the phase bit at 0. Lanes 0, 1 and 3 send in p + 10, lanes 1, 2 and 3 in p + 11 and lanes 0 and 3 in
p + 12, so lane 3 sends three words in a row, two of them outside its phase. In p + 11 lane 1 takes bank 1 from lane
3's word 0. In p + 12 that word takes bank 1 while lane 3's word 1 takes its spill register, and lane 2's word 0 waits
for bank 0 behind lane 1's word 1. In p + 13 bank 0 takes lane 2's word 0, the waiting word of the same age, so lane
3's word 1 is not written, and lane 3's word 2 is loaded over it. Like the old forced cases, it needs lanes 0, 1 and 3
sending in one cycle.

Checks seen to work
-------------------

Each check below was run on a scratch copy and the copy removed.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Copy
     - Result
   * - ``prove-spill-credits`` with a safety check that no two lanes of a pair hold waiting words
     - fails at step 24
   * - the same with a check that no word waits behind its own lane's waiting word
     - fails at step 25
   * - the same with a check that no word waits after every lane has sent 20 words without a stop
     - fails at step 59
   * - ``vls_permute.sv`` with the bank of word *k* at k mod 2 for every lane, the credits task
     - induction fails (``a_spill_order``), and a 40-step search finds the order departure at step 15
   * - the delivery checker unbound, ``make test-delivery-checks``
     - fails at its first case
   * - word 0 due one cycle later, the ``permute`` bench run
     - fails 148 times
   * - a period of six phase cycles in ``d_gap``, the ``credits`` bench run
     - fails 1,772 times

The first three show that the credits task reaches waiting words of several lanes deep into a phase, so its proof is
not empty. ``make prove-spill`` and ``make test-prove-spill`` fail with the checker's command replaced by
``/bin/false``.

Bench
-----

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Command
     - Result
   * - ``make test-spill-assertions test-delivery-checks`` on 3 cores
     - both pass, 10 s with the build
   * - ``make bench four-state bench-verilator`` on 3 cores
     - all 12 runs ``BENCH PASS`` in each simulator and the reset run passes, no assertion failed, 49 s (the
       Verilator build of these sources was kept from an earlier call, which took 83 s with it)

What was not checked
--------------------

- The lanes' side of the rule is not proved. D1 to D6 at ``vls_permute``'s inputs follow from the sequencer, the lane
  pipeline and the credit loop as the plan gives them, and the delivery checks hold the twelve bench runs to them.
  A stall of ``PERM_OUT`` that no run meets would not be seen.
- The proof's clock gate is a behavioural latch and AND gate in place of the kit's cell.
- ``a_spill_order`` in the proof is our restatement, not the simulation file itself, whose labels in loops the
  frontend refuses.
- The later words of ``vrgather.vv``, which go to the index registers, are outside the rule and the proof.
- An earlier form of the credits task, with the last eight cycles of each lane's words as its state, found no trace in
  64 steps, but its induction did not close and a second engine gave no answer in 10 minutes. The schedule form above
  replaced it.

After this run the targets were renamed, since the plan's rule is D1 to D6: ``make prove-spill`` now runs the task
``credits`` (``prove-spill-credits`` above) and joins ``make ci`` and ``make signoff``, and ``make
prove-spill-free-gaps`` runs the task ``rule`` (``prove-spill`` above), a listed miss outside both.
