011: cases from the second reading of the plan
==============================================

Four cases (design review R14 to R17) were worked as directed kernels against the model and the interpreter
(``python3 model/gen.py --check``) and in the bench (the simulator of ``tools/``, all 11 runs), first on the RTL of
d677f32 and then on the fix. Figures below are from those runs.

Failed loads and stores (R15)
-----------------------------

The new kernels ``failed_access`` (``memory``) and ``failed_access_throttled`` (``backpressure``) drop loads and
stores of every failing kind that the load-store unit serves, between legal ones. The cases were generated with the
new contract (the LSU delivers the failed load's beats, and expects the failed store's), and the bench run on the RTL
of d677f32 with ``+cases`` pointing at them::

    memory: BENCH FAIL store beat 1034 at t=6274: expected strb 0000ffff data ...0f0e0d0c0b0a09080706050403020100,
            got strb 0000ffff data ...efac1b039f4587a135559e16748ae925
    config: BENCH FAIL kernel 2 cycles 560 expected 815
    backpressure: BENCH FAIL store beat 768 at t=13713: expected strb ffffffff data fb949423..., got ... bdd05e1d...

Store beat 1034 is the ``vse32.v`` after ``vle64.v`` and ``vle32.v``: the ``vle32.v`` took the dropped load's beat as
its own. ``config`` already held a raw ``vle64.v`` and a masked ``vlm.v``, which now move beats too.

Fix (66ab1eb, the top only): decode gives the beat count of every served form from vl and the width, EEW 64
included; a failed one pushes a discard entry into the load or store information FIFO. The load path takes and drops
its beats, each holding a place in every lane until its shuffle cycle; the store path sends its beats with every
strobe low and zero data. The model follows. After the fix all 11 bench runs pass, and so does the top's sign-off
bench (run 012).

Partial writes at a new layout (R14)
------------------------------------

``partial_write_new_layout`` (``permute``) is the reviewer's sequence (``vle32.v v4`` in full, ``vle8.v v4`` at vl 4,
``vse8.v v4`` at vl 512) plus a masked add, two compares, a reduction and ``vmv.s.x`` into registers held at EEW 32.
It passes the interpreter check and the bench without a change, since decode checks every written register as a
source and reshuffles it first.

The legal overlaps that name one register at two EEWs fail. The four sources in ``tests/cases/misses`` give, from
``python3 model/gen.py --misses``::

    MISS overlap_compare: store beat 0 of segment 0 differs: model .../000ffcaf000ffca0..., interpreter .../1f1e1d1c...
    MISS overlap_narrow: store beat 3 of segment 0 differs
    MISS overlap_widen: store beat 16 of segment 0 differs
    MISS overlap_wreduce: store beat 0 of segment 0 differs

They stay open: a fix needs the permute path to restore the bytes that the instruction leaves undisturbed, inactive
elements included, which the lanes' ``PERM_WRITE`` cannot select, so it would change the signed-off lane.

Multiply-adds at SEW 32 (R17)
-----------------------------

``macc_single_credit`` (``arith``) runs ``vmacc.vv``, ``vmacc.vx``, a masked ``vadd.vv`` and a masked ``vnmsac.vv`` at
SEW 32 with every credit limit at 1: it passes, with no hang. ``macc_rate_e32`` reads ``CYCLES`` around four
``vmacc.vv`` and four masked ``vadd.vv`` at e32 m8 (1,024 micro-ops a lane each): 1,039 and 1,046 cycles in the model,
which the bench matches exactly. No change.

Lane current at the top (R16)
-----------------------------

No new run for the finding itself: the top's ``ir`` check already draws each lane instance at the lane's own
sign-off power (21.11 mW in run 008, 14.55 mW of it the memories'). On run 009's grid the drop failed at 3.71% on
VDD with the lanes counted, and run 010's grid passed at 1.30% with them; the top's sign-off of run 012 repeats the
check.
