# Alderney-VLS

Alderney-VLS is the vector sequencer and register file of a four-lane RISC-V vector unit (RISC-V "V" Vector
Extension, version 1.0, VLEN 4096, ELEN 32). It takes decoded vector instructions from its core, expands them into
micro-ops for four identical lanes, each holding a quarter of every vector register in four `fakeram7_256x32`
macros, and moves 256-bit beats to and from the load-store unit. The block is built for ASAP7 at 850 MHz at the SS
corner: about 121,000 cells and 20 macros, as a top (`vls_top`) with four instances of one hardened lane
(`vls_lane`).

![Placed top: four lanes along the north edge, permute buffer east of lane 3, the strip below](doc/images/vls_top_placed.png)

**The design is not signed off.** The lane signs off (`SIGNOFF PASS vls_lane`, run 008). The top is routed and
meets setup and hold at sign-off and in flat timing across both levels, and its whole sign-off run on the second grid pass
(runs/010) failed only on the packet's unread bits (since allowed with a reason), on the IR pending row that the
1.30% drop made obsolete (since removed) and on the missing record row; it has not been re-run with those fixed or
with `--record`. The block also has more placed cells than planned. The
open items stand in `signoff/pending`.

## Targets and results

The RTL is frozen at commit d677f32. Figures come from the runs named in the last column, all on that RTL; the runs
are described in `runs/`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, SS, with extracted parasitics and 5% OCV | 1176 ps | lane +51.7 ps, top +40.3 ps setup slack | lane sign-off (runs/008), top timing and layout sign-off |
| Flat timing across both levels | setup at SS, hold at FF, both modes | func +36.6 ps setup, +10.4 ps hold; shift +11.3 ps hold | `make flat-timing-top` |
| Hold at FF | 8 ps uncertainty | lane +10.2 ps, top +10.8 ps | as above |
| Clock tree | both levels | insertion 275 to 405 ps at SS, 130 ps spread over all 36,296 clock pins | `make flat-timing-top` |
| Sustained workload | 90% of peak | 92.5% | sign-off bench run `workload` |
| Placed cells | about 121,000 | 155,739 (synthesis 123,714) | `scripts/check_size.py`, open |
| `LANE_QUEUE_DEPTH` | 8 to 24, nearest the size | 24 | doc/plan.rst "Size" |
| SLVT share | at most 35% a level | lane 4.9%, top 4.2% | `scripts/check_size.py` |
| Lane utilization at freeze | 54% | 54.1% at synthesis, 69.9% routed | floorplan check, runs/008 |
| Channels between lanes | at most 12 um | 9.94 um | floorplan check |
| Top aspect | about 1.6:1 | 1.604:1 (308.45 x 192.24 um) | floorplan check |
| Routing layers | lane M1-M6, top M1-M7, M8-M9 power | as required, 0 router violations at both levels | sign-off `routing` |
| DRC and LVS | clean beyond a stock block | lane and top clean (top DRC on 124 of 620 windows, as the command samples) | runs/008, runs/010 |
| Static IR drop | lane 1.0%, top 2.0% | lane 0.23%; top 1.30% VDD, 1.13% VSS (first pass 3.42%) | runs/008, runs/010 |
| Coverage | 90% lines and branches | lane 100.0% and 99.7% | runs/008 |
| Mutants | 26 of 30 and 14 of 20 | lane 29 and 19, top 29 and 18 | doc/verification.rst |
| Scan | full scan, 20 chains within 10% | every flop a scan flop, lane chains 1,729 to 1,730 flops, shift check passes | `make check-scan-final`, `make scan-top` |

## Status

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`) and its review (`doc/design_review.rst`), the
reference model, the RTL at both levels (frozen), the self-checking bench (11 runs, passing in both simulators and
from random start states), constraints for both modes at both levels, the lane from synthesis to GDS and its
sign-off, the top from synthesis to GDS on the routed lane, flat timing and scan shift checks.

Open, and listed in `signoff/pending`: the top's record row (a whole run with `--record` has not been made) and the
placed cell count. The top's whole run must be repeated with the allowed inputs and without the obsolete IR row
before the top can pass. Two lane mutants and three top
mutants survive, each explained in `doc/verification.rst`.

## Using it

Required tools: the sign-off command `signoff` (installed, the project's sign-off), the synthesis, layout,
equivalence and simulation tools listed in `tools/README.rst`, OpenROAD and KLayout, Verilator, and Python 3. The
ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`; `make setup` builds the restricted copy without the
withdrawn `fakeram_256x64` under `build/platform`, and every step reads that copy.

The test command is `make ci`: the model check, the flow of the lane through placement with its equivalence check,
the early sign-off of both levels, the floorplan checks, the sign-off command's bench, mutant and coverage checks,
and a four-state run through reset. Other targets:

| Target | Does |
|---|---|
| `make model` | regenerates `tests/cases` from the kernel sources with the reference model |
| `make bench` | all bench runs in the four-state simulator |
| `make place-lane`, `make place-top` | synthesis to global placement of a level |
| `make check-floorplan` | holds the placed layouts to the floorplan and scan targets |
| `make early` | `signoff run --early` on both placed levels |
| `make finish-lane`, `make finish-top` | each level to GDS, with its views |
| `make signoff` | every level from this checkout to GDS, the sign-off command at each level and the project's own checks |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | the behavioural model of `fakeram7_256x32` used by every simulation |
| `tb/` | the self-checking testbench |
| `model/` | the reference model and the case generator |
| `tests/cases/` | kernel sources and the generated cases |
| `constraints/` | SDC by level and mode |
| `flow/` | one Tcl script per stage, settings by level |
| `scripts/` | the project's own checks and pictures |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `doc/` | plan, interface, model, verification and design review |
| `runs/` | the table of runs and a record of each run that decided something |
