020: the permute buffer's spill register reached
================================================

Design review R21 left the permute buffer's spill register unreached, because the cycle model stopped on two
first-phase words for one bank in a cycle. The plan now gives the order in which a bank takes waiting and new words
(68dd32d), the model follows it (3cd060b), and the new run ``credits`` (847ad9f) reaches the register with every
kind of cross-lane operation. No fault was found in the RTL or the model. The RTL is unchanged.

Plan, RTL and model
-------------------

Where the plan was silent we read ``vls_permute.sv``: a bank takes a waiting word before a new one, the lower lane
first among words of the same kind, and a new word whose lane still has a waiting word does not ask for a bank and
takes the spill register as the waiting word is written. The plan now says so. The RTL departs from the plan's "before
any newer word" in two cases. A lane with a second word to hold overwrites its waiting word, and two waiting words of
different ages for one bank are taken in lane order. The model stops on both. A one-off sweep of the model over
every set of limits from 1, 2, 3, 4, 5 and 24, with the first phase starting in even and odd cycles and a 128-word
slide and a 64-word keep in each (7,776 runs, 475,287 words through spill registers, each checked against the
interpreter), reached neither. Since the lanes start the first phase idle, its timing depends only on the limits,
and limits of 5 and more all run at full rate, so we take both cases as unreachable and leave the frozen RTL as it is.

The model's stops were seen to fire on hand-set states passed to ``buffer_writes``::

   cycle 11: word 5 of lane 3 must wait, but the spill register still holds word 4
   cycle 13: lane 1 would write a newer waiting word before lane 3

The model before the change stops on the new run with ``permute buffer bank conflict at cycle 617``, which is lane
1's word 5 against lane 0's word 2 for bank 0, the case of R21. Every existing kernel keeps its cycle count:
``python3 model/gen.py`` rewrote no existing folder (between c645306 and 847ad9f ``tests/cases`` gains only
``credits.vk`` and ``credits/``, and its README changes), and the ``--check`` output differs only by the new run's
seven kernels (``runs/excerpts/020_kernel_cycles.txt``).

Kernels
-------

Spills are the words that entered a spill register, from ``python3 model/gen.py --check credits``, split by kind and
lane in a one-off instrumented run of the model. A reshuffle counted under a slide, gather or keep brings a source
or destination register to the layout the instruction reads.

.. list-table::
   :header-rows: 1

   * - Kernel
     - Limits (lanes 0 to 3)
     - Spills
     - By kind
     - By lane (0, 1, 2, 3)
   * - ``spill_reshuffle``
     - 2, 24, 24, 24
     - 29
     - reshuffle 29
     - 0, 15, 2, 12
   * - ``spill_slide``
     - 2, 24, 24, 24
     - 141
     - slide 124, reshuffle 17
     - 0, 71, 14, 56
   * - ``spill_gather``
     - 2, 24, 24, 24
     - 135
     - gather 88, reshuffle 47
     - 0, 68, 8, 59
   * - ``spill_keep``
     - 2, 24, 24, 24
     - 68
     - keep 23, widening reduction 5, reshuffle 40
     - 0, 36, 8, 24
   * - ``spill_four_limits``
     - 2, 7, 24, 4
     - 336
     - reshuffle 156, slide 60, gather 60, keep 60
     - 42, 162, 0, 132
   * - ``spill_limit_change``
     - all 24, then lane 2 at 4, then lane 0 at 2
     - 127
     - slide 48, keep 22, reshuffle 57
     - 47, 13, 3, 64

The first slide of ``spill_limit_change``, at full rate in every lane, spills no word. Of the 836 words, 34 waited
behind their own lane's waiting word, and 36 waiting words were held a second cycle by a lower lane's.

Bench
-----

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make model-check``
     - passes
   * - ``make bench`` (the simulator of ``tools/``, on 4 cores)
     - all 12 runs ``BENCH PASS``, 25 s
   * - ``make four-state``
     - passes
   * - ``make bench-verilator THREADS=4`` (Verilator 5.046)
     - all 12 runs ``BENCH PASS``, 36 s with the build
   * - ``credits`` in Verilator with ``--x-initial unique --x-assign unique`` and ``+verilator+rand+reset+2``, seeds
       1 to 3 (built by hand)
     - ``BENCH PASS``

A scratch copy of the RTL whose spill register never fills (``in_stays`` taken out of ``spill_valid``) passes the
eleven other runs in Verilator and fails the new one::

   BENCH FAIL store beat 5 at t=1137: expected strb ffffffff data 6344f7e752c192a0...,
              got strb ffffffff data 6344f7e7a85f92a0...

``make bench-verilator BENCH_RUNS=credits`` failed, as it must, with kernel 1's expected count raised by one in
``meta.hex`` (``BENCH FAIL kernel 1 cycles 2217 expected 2218``, make exit 2), and the file was restored.

Coverage
--------

``make coverage`` (Verilator's line coverage) on the eleven runs before ``credits`` and on all twelve gives
(``runs/excerpts/020_spill_coverage.txt``):

.. list-table::
   :header-rows: 1

   * - ``vls_permute.sv``
     - Eleven runs
     - Twelve runs
   * - lines 152 to 154, the spill register loads
     - 0
     - 836
   * - line 173, ``cond_else``: a waiting word takes its bank
     - 0
     - 836
   * - points covered, all sources
     - 2,240 of 2,434
     - 2,247 of 2,434

Both counts equal the model's 836, and these are the only points that the new run adds. Line 136, which sets and
clears ``spill_valid``, runs every cycle, so its count tells nothing. The sign-off's own coverage and mutant checks
were not run.
