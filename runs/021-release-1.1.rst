021: release 1.1, the masked reduction into v0 as an ECO
=========================================================

Release 1.0 dropped a masked reduction into v0 with ``STATUS.ILLEGAL``, although section 5.3 of the RISC-V vector
specification lets a masked instruction write v0 with the scalar result of a reduction. Release 1.1 takes it, as the
block's first ECO on release 1.0's outline and pins. This record covers the change, its size, the top's three
layouts and the sign-off of ``make signoff`` on a clean clone of ae1e35e.

Change
------

The plan and the interface came first (b0e8abd): a masked reduction into v0 reads v0 as its mask in the mask layout,
holds its result, copies v0 from the mask layout to SEW (2 SEW for a widening reduction) through the permute buffer,
and then writes element 0, as the widening reduction with an overlap group already did. A fresh reading of the
requirements, the plan and the change worked the cases through the text (SEW 8, 16 and 32 at LMUL 1 to 8, every
element inactive, vl = 0, widening, the next mask and data reads, a credit limit of 1 and unequal limits) and found
two faults in the text, R25 and R26 in ``doc/design_review.rst``; both are fixed in the text (bae3e23).

Only decode changes: ``writes_v0`` no longer fails a reduction, and a masked reduction into v0 gets v0 as its overlap
group, copied from the mask layout. The change is ``eco/v0-reduction.patch``, with the model and twelve ``v0_*``
kernels of the reduce run. ``make eco-source`` applies it to a copy of the tree, from which the top is synthesized,
and the copy's model check and every bench run pass in both simulators (``make eco-check``). Every kernel that
existed keeps its cycle count: the generator's kernel lines of the patched copy differ from those of the tree only
by the added kernels (``runs/excerpts/021_kernel_cycles.txt``). The RTL in ``rtl/`` stays release 1.0's, so that
``make release-1.0`` and the lane rebuild it unchanged.

Size
----

``make eco-size`` sets the top's new synthesis against release 1.0's and tries a patch of release 1.0's routed top,
both by simulation of 16,384 random states, about half of them steered to a masked reduction into v0 at the head of the
instruction queue (``runs/excerpts/021_eco_size.txt``).

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis, 1.0 to 1.1
     - New cells whose values no 1.0 net carries
     - 1.0 cells whose values no new net carries
   * - lane
     - 23,739 to 23,739 (RTL unchanged, the same netlist)
     - none (not simulated)
     - none (not simulated)
   * - top
     - 29,445 to 28,964
     - 1,591
     - 1,858

Synthesized unit by unit (``make size-report`` on the same build), the dispatcher, which holds decode, goes from
12,983 to 12,815 cells and every other unit of both levels keeps its count. The flat synthesis, however, maps the
whole top again for a change in one module, so the two flat netlists share little beyond their registers. The
lane's synthesized and final netlists are byte for byte those of the release 1.0 rebuild.

The trial patch copies the new netlist's logic behind every register input, clock-gate enable and macro input whose
values changed into the routed top, reusing every routed net that carries the same values: 179 of 9,989 points
changed, 624 cells would be added and 380 removed, and the patched netlist still differed from the new one at 4
points when simulated from other values, so simulation had not even found every changed point. That is more than a
few hundred cells, with no proof behind the patch, and no tool here computes a minimal functional patch. The top was
therefore built again from synthesis on release 1.0's floorplan and pin scripts, and ``[frozen]`` in
``signoff/vls_top.toml`` holds its ports, pin shapes, pin order and outline to release 1.0's routed top
(``build/release-1.0/build/backend-top/final.def``, from ``make release-1.0``, run 018). The lane is release 1.0's.

The top's layouts
-----------------

Each layout ran the whole top from synthesis with 8 threads in about 7 minutes; flat timing then took 4 minutes.

.. list-table::
   :header-rows: 1

   * - Top layout
     - Top alone, routed (setup SS, hold FF)
     - Flat timing (func setup SS, func hold FF, shift hold FF)
     - What we read
   * - flow of release 1.0
     - +39.6 ps, +11.2 ps (sign-off)
     - +34.3 ps, +1.9 ps, +3.6 ps
     - 154 endpoints under 10.8 ps of flat hold, all from ``load_data``, ``load_strb`` and one ``instr_data`` input
       into their first registers
   * - every data input repaired for hold 20 ps early
     - +19.0 ps, +11.9 ps
     - +23.7 ps, +10.9 ps
     - a hold buffer on ``result_ready`` into the result count sat on the worst setup path, from the queue's read
       pointer into the same count
   * - the instruction and load data inputs repaired 20 ps early
     - +39.9 ps, +11.8 ps
     - +48.7 ps, +10.9 ps, +10.9 ps
     - adopted (ad38940)

The port budgets refer to the mean clock arrival of the layout (``at_mean_arrival``). Alone, the top sees its own
flops and the lanes' clock pins; flat timing also sees the lanes' 27,804 flops, whose mean arrival at FF lies lower.
The difference was 9.2 ps in run 017 (top flops 211.0 ps, all pins 201.8 ps) and 17.1 ps here, where the new
netlist's tree put the top's flops at a mean of 219.2 ps (``load_data[234]``: 19.0 ps of hold alone, 1.9 ps flat).
The route repair cannot see the lanes' flops, so the global-route repair now takes the data inputs that only load
registers 20 ps early. The valid and ready inputs stay out, because their hold buffers land on setup paths into the
counters that they share with decode.

Sign-off
--------

``make signoff`` ran on a clean clone of ae1e35e with an empty build folder, 8 threads, in 48 minutes: release 1.0
rebuilt in its worktree, the lane, the top from the patched copy, both sign-offs with ``--record``, flat timing in
both modes, the final shift of 4 lane and 20 top chains, the four-state run on the patched RTL and the floorplan and
size checks, all passing::

   SIGNOFF PASS vls_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vls_top: 30 passed; not applicable: antenna, rebuilt, faults, record

The lane is release 1.0's to the last figure. Against run 017:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 017 (release 1.0)
     - Run 021 (release 1.1)
     - Change and cause
   * - top setup at SS (sign-off)
     - +39.6 ps
     - +53.5 ps
     - +13.9 ps, from a new synthesis and placement of the same logic
   * - top hold at FF (sign-off)
     - +10.6 ps
     - +11.9 ps
     - +1.3 ps
   * - flat timing, func setup at SS
     - +28.3 ps
     - +48.7 ps
     - +20.4 ps
   * - flat timing, hold at FF, func and shift
     - +10.8 ps, +10.8 ps
     - +10.9 ps, +10.9 ps
     - held by the port hold repair of the third layout
   * - static drop, lane and top
     - 0.23%, 1.30%
     - 0.23%, 1.30%
     - none
   * - power, lane and whole block (TT, workload)
     - 21.25 mW, 105.65 mW
     - 21.25 mW, 105.84 mW
     - +0.19 mW (+0.18%), the top's 1,125 further hold buffers
   * - placed cells, lane, top and block
     - 27,296, 40,120, 149,304
     - 27,296, 40,988, 150,172
     - +868 at the top (+2.2%, within the 10% of the plan): 481 fewer synthesized cells, 1,125 more hold buffers
       (2,949 to 4,074), of which about 390 come from the port hold repair and the rest from a tree whose top flops
       spread over 31.8 ps at FF against 19.3 ps; ``make check-size`` passes
   * - coverage of the top, lines and branches
     - 99.77%, 99.40%
     - 99.91%, 99.50%
     - the ``v0_*`` kernels reach more of decode
   * - mutants, lane and top
     - 29 of 30 and 19 of 20; 29 of 30 and 18 of 20
     - the same
     - the same survivors (lane 28 and 109, top 31, 99 and 105), so no new survivor needs a test

The frozen check compares the finished top with release 1.0's routed DEF and finds 0 changes in ports, pin shapes,
pin order and outline. Its figures show a top built again: 4,350 cells added, 3,482 removed, 22,357 resized, 36,527
moved and 44,197 nets rerouted. ``equiv`` proves the final netlist equal to the synthesis of the patched RTL (8,312
registers, 357 outputs, 1,148 macro inputs), and ``rtl`` proves it equal to the patched RTL.

``make worst-paths`` (``runs/excerpts/021_worst_paths.txt``) still finds the reduction tree at the head of the top's
setup paths (+48.7 ps alone and flat, from ``u_reduce.pair_high[0]`` into ``u_reduce.total[31]``), and the flat hold
paths are now the lanes' scan links (+10.9 ps), no longer the port paths of the first layout.

Views and hand-off
------------------

On the same clone at bec87ac, ``make handoff`` wrote the hand-off folder and ``make compare-lane-1.0`` found every
lane file equal to the 1.0 manifest, its GDS apart from the write dates (against a copy of the 1.0 hand-off folder
kept on the build machine). The top's LEF is byte for byte release 1.0's. ``make compare-views-1.0`` shows every
arc of the top's views moved, with the largest setup rises on ``instr_data`` (+166.2 ps at SS), whose inputs took the
new hold buffers, and the largest clock-to-output rises on ``instr_ready`` (+84.6 ps at SS); all stay inside the port
budgets that the sign-off checks. ``make clock-insertion`` gives a mean late insertion of ``clk`` at SS of 370.8 ps,
13.4 ps below release 1.0's.

Not run or not checked
----------------------

- The sizing and the trial patch rest on simulation, not on a proof; the trial patch was not applied.
- ``make check-abstract-top`` fails on this build: the views ask less setup than the timing run on ``result_ready``
  (8.67 ps at SS, 4.90 ps at TT, 2.97 ps at FF) and ``instr_valid`` (2.79 ps at FF). The worst ``result_ready`` path
  at SS runs through the full adder ``_49036_`` from its carry output to its sum output (28.42 ps), an arc that sta
  and the sign-off follow and the layout tool's writer does not (run 019). The gate inputs timed alone, which passed
  on release 1.0's build, are the third attempt on record; the check stays open (``runs/excerpts/021_views.txt``).
- ``doc/plan.rst`` "Size" keeps the figures of run 017; ``make check-size`` passes against them.

