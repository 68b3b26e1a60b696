# Alderney-VLS

Alderney-VLS is the vector sequencer and register file of a four-lane RISC-V vector unit (RISC-V "V" Vector
Extension, version 1.0, VLEN 4096, ELEN 32). It takes decoded vector instructions from its core, expands them into
micro-ops for four identical lanes, each holding a quarter of every vector register in four `fakeram7_256x32`
macros, and moves 256-bit beats to and from the load-store unit. The block is built for ASAP7 at the SS corner,
with 20 macros, as a top (`vls_top`) with four instances of one hardened lane (`vls_lane`), and from release 2.0 one
layout ships in two speed grades: 850 MHz and 1 GHz. From release 2.1 both levels carry spare cells for metal-only
changes, and release 2.2 is the first such change: `STATUS.STALLED` and `ID.REVISION`, made from nine spare cells
of release 2.1's routed top.

![Routed top: four lanes drawn as frames along the north edge with the M7 straps over them, the permute buffer east of lane 3, the strip below](doc/images/vls_top_routed.png)

Both levels are signed off at both grades. Run 034, one `make signoff` call on a clean clone of commit cc2f324 with
an empty build folder and `--record`, gives SIGNOFF PASS for `vls_lane`, `vls_lane_1ghz`, `vls_top` and
`vls_top_1ghz` on one build of each level, every other step of `make signoff` passes, and the call exits 0. Release 2.2, recorded in `doc/releases.rst` with the hand-off
that `make handoff` builds, changes only the top's metal and vias: the sign-off holds the top to release 2.1's routed
layout with the same cells in the same places, ports, pins, pin order and outline, and the lane to 2.1's netlist,
while `make check-lane-2.1` finds the lane's files equal to 2.1's. `make release-2.1` rebuilds release 2.1 from its
commit, and `make signoff` builds 2.2 from it as the change stage on a copy of 2.1's routed top
(`doc/images/vls_top_change.png` shows the used spares and the rerouted nets).

## Targets and results

The RTL in `rtl/` is release 2.2's. It was frozen at commit d677f32 and has had four changes since. Two followed
from failing cases: the drain of failed loads and stores (66ab1eb, review case R15) and the keep sequence for legal
overlaps of two EEWs (cc84414 and 502602e, review case R14). The third is release 1.1's masked reduction into v0 in
decode (review cases R25 and R26), whose top was built from a patched copy of the sources. The sources now hold the
change, and both levels synthesize from them byte for byte as in run 021 (run 023). For the 1 GHz grade the top's
handshake inputs only select between counts worked out ahead, and its event counters are carry select (a18f2df,
a2a18a7 and f96b8a9, review case R27, run 025); registers and cycle counts are unchanged and the lane is not touched.
Release 2.1 changes no RTL. The fourth change is release 2.2's `STATUS.STALLED` and `ID.REVISION` in
`rtl/vls_config.sv` (8dd5e10), whose top is release 2.1's routed top with the change made from spare cells; release
2.1 is built from its own commit. Figures come from run 034, `make signoff` on a clean clone of commit cc2f324, unless the last column
names another run. The runs are described in `runs/`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, SS, with extracted parasitics and 5% OCV, 850 MHz grade | 1176 ps | lane +46.3 ps, top +104.8 ps setup slack | runs/034 |
| Core clock, SS, 1 GHz grade, same layout | 1000 ps | lane +22.2 ps, top +23.7 ps setup slack | runs/034 |
| Flat timing across both levels | setup at SS, hold at FF, both modes, both grades | func +118.1 ps (850 MHz) and +16.4 ps (1 GHz) setup, +12.7 ps hold; shift +12.7 ps hold | runs/034, `make flat-timing-top` |
| Hold at FF | 8 ps uncertainty | lane +12.5 ps, top +12.5 ps | runs/034 |
| Clock tree | both levels | insertion 341.3 to 401.8 ps at SS over all 36,224 clock pins (60.5 ps spread), as in release 2.1 | runs/034, `make flat-timing-top` |
| Sustained workload | 90% of peak | 92.5% | sign-off bench run `workload` |
| Placed cells | about 121,000 estimated; planned from what was built (doc/plan.rst "Size"), each level within 10% | logic 154,207 (4 x 28,881 + 38,683, +3.3%), release 2.1's with 9 spares now logic; synthesis 4 x 25,768 + 29,916 (the top's from release 2.2's RTL, the sign-off's reference for the changed top) | runs/034, `make check-size` |
| Spare cells | islands on a grid, about 0.5% of a lane and 1 to 2% of the top | 1,404 (4 x 156 + 780), of which 9 at the top are used by release 2.2 and 1,395 left: 0.54% of the lane's logic, 1.99% of the top's; 12 islands a lane on a 25 um grid, 60 at the top on 20 um and 12 um over the dispatcher | runs/034, `make check-size`, doc/plan.rst "Spare cells" |
| `LANE_QUEUE_DEPTH` | 8 to 24, nearest the size | 24 | doc/plan.rst "Size" |
| SLVT share | at most 35% a level | lane 2.0%, top 7.5% of the logic | runs/034, `scripts/check_size.py` |
| Outline | lane at most 9,200 um2, top at most 59,300 um2 | lane 9,195.9 um2 (58.32 x 157.68 um), top 59,296 um2 (308.45 x 192.24 um); the top's cells, places, ports, pins, pin order and outline equal to release 2.1's, the lane's netlist and hand-off files too | runs/034 |
| Lane utilization | 54% at freeze; the outline kept since | 57.5% at synthesis at 1 GHz without spares, 71.9% routed with them | floorplan check, runs/034 |
| Channels between lanes | at most 12 um | 9.94 um | floorplan check |
| Top aspect | about 1.6:1 | 1.604:1 | floorplan check |
| Routing layers | lane M1-M6, top M1-M7, M8-M9 power | as required, 0 router violations at both levels; the change rerouted 617 nets of the top | sign-off `routing`, runs/034 |
| DRC and LVS | clean beyond a stock block | lane and top clean (the deck on the windows that the command samples) | runs/034 |
| Static IR drop | lane 1.0%, top 2.0% | lane 0.23% (850 MHz), 0.27% (1 GHz); top 1.30%, 1.53%, with each lane drawing its own power | runs/034 |
| Power on the workload | reported | lane 21.61 mW, block 107.28 mW at 850 MHz; 25.36 and 125.86 mW at 1 GHz | runs/034 |
| Timing views | within 2 ps or 2% of the routed top; release 2.2 within 2 ps or 2% of release 2.1 | every setup, hold and clock-to-output arc at SS, TT and FF within 0.90 ps of the routed top; every arc within 2 ps or 2% of release 2.1's (largest +6.92 ps, 1.2%, on `result_valid`) | runs/034, `make check-abstract-top`, `make compare-views-2.1` |
| Coverage | 90% lines and branches | lane 100.0% and 99.72%, top 99.91% and 99.50% | runs/034 |
| Mutants | 26 of 30 and 14 of 20 | lane 29 and 19, top 29 and 18 | runs/034, doc/verification.rst |
| Scan | full scan, 20 chains within 10% | every flop a scan flop and every flop with a load on a chain (unused spare flops on none, the used one on chain 16, `make check-scan-rule`), chains in clock-leaf order, shift check passes on 4 lane and 20 top chains of the final netlists (chain 16: 1,806 registers) | runs/034 |

## Status

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`) and its reviews (`doc/design_review.rst`, R1 to
R51), the reference model, the RTL at both levels with the changes of releases 1.1, 2.0 and 2.2, the self-checking
bench (12 runs, passing in both simulators and from random start states), constraints for both modes at both levels
and both grades, the lane from synthesis to GDS and the top as release 2.1's routed top with release 2.2's metal-only
change by `make signoff`, their whole sign-off at both grades, flat timing, scan shift and scan rule checks, the
spill register proof under the plan's delivery rule, the hand-off (`make handoff`) with views that agree with the
routed top and the spare-cell lists, and releases 1.0, 1.1, 2.0 and 2.1 rebuilt from their commits (`make
release-1.0` and so on), each equal to its manifest but for GDS write dates (runs/018, 023, 029 and 032).

Open, each with its reason in the document named:

- CI cannot run release 2.2's change stage: it needs release 2.1's routed top, which `make release-2.1` builds from
  its commit in about 17 minutes, and the change's proof and route take 10 more, beyond CI's time. `make ci` keeps to
  the placed levels, whose floorplan check holds the spare islands to release 2.1's rules; the change stage, its
  failing case and the checks that read the changed top run in `make signoff`.
- The lane's frozen check in the sign-off holds its netlist to release 2.1's, not its base layers: the check refuses a
  start DEF equal to the final one, and the lane's layout is 2.1's byte for byte. `make check-lane-2.1` stands in,
  with the lane's GDS, netlists, parasitics and views equal to 2.1's manifest (the GDS apart from its write dates).
- At 1 GHz the dispatcher's records (+18.4 ps) and the lanes' execute stage (+16.4 ps) have too little setup slack on
  their worst paths for a spare gate added with 30 um of wire (25 to 50 ps); a fix there fits only in place of a
  gate with a stronger drive, or is a base-layer change (doc/plan.rst, "Timing room", runs/030).
- Surviving mutants, each explained in `doc/verification.rst`: two at the lane, three at the top.
- The permute buffer's spill register: under the plan's delivery rule D1 to D6 (`doc/plan.rst`) both cases in which
  the RTL departs from the plan's order are proved unreachable by induction (`make prove-spill`, runs/028, design
  review R47). The proof rests on D6, the gap shape of fixed credit limits, which the lanes keep for the reasons in
  the plan and every bench run checks (`sim/vls_permute_delivery_checks.sv`); it is not proved from the lane's RTL.
  With a lane's gaps free (D1 to D5), `make prove-spill-free-gaps` fails, a listed miss: lanes 0 and 2 sending in
  every other cycle of their phase, lane 1 in each and lane 3 leaving out one overwrite lane 3's word 3 21 cycles
  after the start (runs/028). No credit limit gives those gaps, so no kernel drives them from the top's ports.
- Release 1.1's change went in by synthesis and layout of the whole top rather than as a patch of the routed top
  (runs/021), and release 2.0 rebuilt both levels from synthesis on release 1.1's floorplan and pin scripts.
- The bench's spill check `a_spill_overwrite` fires before reset from some random start states (seed 3), on
  release 2.1's RTL as on 2.2's: it judges the spill register before reset has acted (`doc/verification.rst`).

## Using it

Required tools: the sign-off command `signoff` (installed, the project's sign-off), the synthesis, layout,
equivalence, simulation and property-checking tools listed in `tools/README.rst`, OpenROAD and KLayout, Verilator, and Python 3. The
ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`; `make setup` builds the restricted copy without the
withdrawn `fakeram_256x64` under `build/platform`, and every step reads that copy.

The test command is `make ci`: the model check and the test of the generator's overlap refusals, the flow of the
lane through placement with its equivalence check, the early sign-off of both levels, the floorplan checks (spare
islands included) and their failing cases, the sign-off command's bench, mutant and coverage checks, a four-state run
through reset, the forced cases of the spill register and delivery checks, the spill register proof under the
plan's delivery rule and the check failing without the phase rule. Other targets:

| Target | Does |
|---|---|
| `make model` | regenerates `tests/cases` from the kernel sources with the reference model |
| `make model-check` | checks the model against the interpreter on every run |
| `make test-model-overlaps` | feeds the generator overlaps of two EEWs that the standard reserves, and passes only when each is refused |
| `make bench` | all bench runs in the four-state simulator |
| `make bench-verilator`, `make coverage` | all bench runs in Verilator, and the sources annotated with their line coverage |
| `make test-spill-assertions` | forces each spill register case that the bench's assertions forbid, and passes only when each is reported |
| `make test-delivery-checks` | forces a word out of its phase, a start with a word waiting and a gap no credit limit gives, and passes only when each is reported |
| `make prove-spill`, `make prove-spill-free-gaps` | prove both spill register checks on `vls_permute` from the delivery rule, with the gaps of fixed credit limits (the plan's rule) and with free gaps (a listed miss that fails); each passes only on an unbounded proof |
| `make test-prove-spill` | the same check without the phase rule, which passes only when it finds a trace that fails a spill check |
| `make place-lane`, `make place-top` | synthesis to global placement of a level |
| `make check-floorplan` | holds the placed layouts to the floorplan and scan targets, and the spare islands to their contents, ties, keep-outs and pitch |
| `make early` | `signoff run --early` on both placed levels |
| `make finish-lane`, `make finish-top` | each level to GDS, with its views |
| `make signoff` | release 2.1 rebuilt from its commit, the spill register proof, the lane from this checkout and the top as 2.1's routed top with the change, to GDS once, the sign-off command at each level for both speed grades (`vls_lane`, `vls_lane_1ghz`, `vls_top`, `vls_top_1ghz`), flat timing of both grades and the project's own checks (the change's failing case, scan shift and scan rule, size, spares, four-state run, floorplan, views against release 2.1, the lane against 2.1's files) |
| `make routed-pictures` | the pictures of the finished lane and top in `doc/images` from their GDS |
| `make handoff` | the hand-off folder `build/handoff`: GDS, LEF, Liberty, netlists, SPEF, SDC of both speed grades and scan chains of both levels, with a manifest |
| `make compare-views-1.0`, `-1.1`, `-2.0`, `-2.1`, `make compare-lane-1.0`, `-1.1`, `-2.0`, `-2.1` | the top's timing views against those of release 1.0, 1.1 or 2.0, corner by corner, and the lane's hand-off files against that release's manifest |
| `make synth-paths-top` | the top's worst paths after synthesis from the four handshake inputs and through the lanes' credit returns |
| `make equiv-handshake`, `make test-equiv-handshake` | the top's synthesis and each unit of the handshake change proved against the RTL before it, and the check failing on a swapped select |
| `make release-1.0` | both levels of release 1.0 from commit 7054631, in the worktree `build/release-1.0` with its own build folder; the next release starts from its routed top |
| `make lane-pin-script`, `make test-lane-pin-script` | `flow/settings/vls_lane_pins.tcl` written again from release 1.1's routed lane, whose pins every later lane keeps, and the generator failing on a cut or doubled pin |
| `make release-1.1` | both levels of release 1.1 from commit bec87ac, which its manifest names, in the worktree `build/release-1.1` with its own build folder; that commit's Makefile builds the top from its own patched copy |
| `make release-2.0` | both levels of release 2.0 from commit b215a3b, which its manifest names, in the worktree `build/release-2.0` with its own build folder; its routed DEFs are the frozen start of release 2.1 |
| `make release-2.1` | both levels of release 2.1 from commit 8f64910, which run 031 signed off, in the worktree `build/release-2.1`; its routed DEFs are the frozen start of release 2.2 and its routed top the start of the change |
| `make compare-release-1.0`, `make compare-release-1.1`, `make compare-release-2.0`, `make compare-release-2.1` | the rebuilt hand-off files against the release's manifest in `doc/releases.rst`, per file; `RELEASE_1_0_REFERENCE` and the like name a copy of that release's hand-off folder to diff against |
| `make change-top`, `make test-change-top` | release 2.2's change list (`flow/settings/vls_top_changes.txt`) on a copy of release 2.1's routed top, proved against the RTL through its synthesis, and the stage failing on a list with one input on the wrong net |
| `make route-change-top` | the touched nets of the change routed again, incrementally, on the copy of 2.1's routed top |
| `make timing-room-change`, `make timing-room-change-final` | setup slack at SS at both grades of the nets that the change reads, on release 2.1's top, and of the nets that the used spares drive, on this build's |
| `make check-lane-2.1`, `make compare-views-2.1` | the lane's hand-off files against release 2.1's, and the top's views within 2 ps or 2% of 2.1's on every arc |
| `make top-abstract`, `make check-abstract-top` | the top's LEF and Liberty views, and their check against the routed top |
| `make check-integration-sdc` | holds the top's integration SDC of each speed grade to that grade's own SDC in each mode |
| `make worst-paths` | the ten worst setup and hold paths of each level and of flat timing |
| `make clock-insertion` | insertion delay at every clock pin of both levels, a mode and corner a session |
| `make size-report`, `make check-size` | cells by unit and by buffer class, and the placed counts against the plan, spare cells counted apart |
| `make check-scan-rule`, `make test-scan-rule` | every flop with a load on a chain and unused spare flops on none, in both final netlists, and the check failing on a used spare flop left off the chains |
| `make timing-room` | worst setup slack by unit at SS at both grades, flat, and the delay of each spare gate with 30 um of wire |
| `make check-spares-top`, `make test-spare-checks` | the routed top's spare islands against the change list `CHANGE_LIST` (a used spare connected as logic, every other one held as placed), and the four checks that know the spares passing a test change on release 2.1's top (`SPARE_TEST_BUILD`, by default `build/release-2.1/build`) and failing on a used spare still held and on an unused spare with a load |

Notes for chip integration:

- `doc/integration.rst`: outline, pins, port budgets, clocks, reset, test and power of the block as the chip sees it
- `doc/memories.rst`: the pairs of `fakeram7_256x32` that replace the withdrawn macro, their placement and views
- `doc/releases.rst`: the releases, with their commit, run, verdicts and the hand-off manifest's checksums

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | the behavioural model of `fakeram7_256x32` used by every simulation, and the spill register checks bound into the project's benches |
| `tb/` | the self-checking testbench |
| `model/` | the reference model and the case generator |
| `tests/cases/` | kernel sources and the generated cases |
| `constraints/` | SDC by level, mode and speed grade |
| `flow/` | one Tcl script per stage, settings by level |
| `scripts/` | the project's own checks and pictures |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `doc/` | plan, interface, model, verification, design review, integration and memories |
| `runs/` | the table of runs and a record of each run that decided something |
