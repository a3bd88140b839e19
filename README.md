# Kirkland-SCE

Kirkland-SCE is the minimizer seed-and-chain engine that sits beside one LPDDR5X channel of a
long-read mapping accelerator. Reads arrive as 2-bit bases on a 64-bit AXI4-Stream, window
minimizers are looked up in a reference index in channel memory over a 128-bit AXI4 read port, and
the anchors are sorted, chained with Minimap2's gap cost and skip heuristic and backtracked into
chain records on a second 64-bit AXI4-Stream. It is built in ASAP7 for a 900 MHz core clock as a
top (`sce_top`) with four placements of one hardened partition (`sce_part`).

![Routed top with its four partitions (closure runs R7 and R8, which are equal)](doc/layout.png)

**Status: the partition is signed off; the top and flat timing are not.** Release 1.1 is commit
`f3f17fe`, recorded by closure run R8 (`runs/r8_closure.rst`): one `make -j4 signoff
ROUTES=side-by-side SIGNOFF_FLAGS=--record` on a clean clone with `build/` empty, in 3 h 53 min
from synthesis to both sign-off runs and the own checks, then `signoff run --release` on each
level. Release 1.0 is commit `51928be` (run R2). The figures below come from R8 unless a row
names another. R8 repeats every figure of closure run R7, which reached them in two makes.

- **The partition is signed off in a clean make**: `SIGNOFF PASS sce_part: 28 passed` in R8's
  own sign-off run. Setup +2.5 ps at SS, hold +0.1 ps at FF, no pin over a slew limit, IR drop
  0.393%. `signoff run --release` on R8's partition: `SIGNOFF PASS sce_part: 29 passed`.
- **The top is not signed off in R8**: `SIGNOFF OPEN sce_top: 27 passed; open: slack, goals`.
  Setup misses by 12.1 ps at SS on one endpoint (`u_lookup.u_index.beat_id[0]` into
  `u_lookup.u_fetch.fill_bucket[19]` through eight BUFx2 and BUFx3 from synthesis) and FF hold
  by 2.9 ps on 4 endpoints. `goals` is open on the die-aspect goal, whose locked formula names
  figures that the command does not write (`signoff/pending`).
  `signoff run --release` on R8's top, where nothing may be open: `SIGNOFF FAIL sce_top: 28
  passed; failed: slack, goals`.
- **The top's ECO stage closes its slack on R8's routed database, outside a clean make.** Since
  commit `d8c591b` the chain runs route, eco, final at the top too: it sizes the small synthesis
  buffers of failing setup paths and pads the FF hold misses. Run on a copy of R8's build with
  `make eco-top final-top`, it put in 20 cells in 29 min, and the top's sign-off on the result
  (own `--out`) passes its `slack` check at every corner (setup +3.3 ps at SS, hold met at FF).
  That run read `SIGNOFF FAIL sce_top: 27 passed; failed: slack, record; open: goals`: `slack`
  failed only on its pending row, which it named as stale, and `record` because that folder's
  clone held the record of R2 (setup -51.0 ps), not R8's. No clean make at that commit has been
  run, so the row for the top's slack was taken off the pending list on the strength of that run
  alone.
- **Flat timing fails.** With the top's ECO: setup +2.5 ps at SS, hold -4.7 ps at FF on 14
  endpoints from the top's input ports, whose minimum input delay flat timing takes from a
  partition register at the clock's mean arrival (R8 without the ECO: -12.1 and -3.9 ps). The
  clock insertion (699.7 ps against 595) and skew (113.0 ps against 100) targets are missed, as
  in R6 and R7; their causes and attempts are in `signoff/pending`. The partition budgets hold at
  all four placements.
- IR drop is met at both levels and summed: 0.393% + 1.722% = 2.115% against 3%.
- Every mutant survivor of the functional mode that has an equivalence argument is proved:
  partition 95 and 99 and top 13, 95 and 105 (`make formal-mutants`), top 13 under the
  specification's minimum reset length and partition 95 under the interface rule that `lkr_`
  beats come only for open lookups. Partition 107 and top 15 change only the cycle in which an
  output appears and stay listed.

The RTL was frozen at commit `9b7d787`. One change followed, with its reason in `doc/spec.rst`
(RTL freeze): the select unit's windows are packed arrays, so that synthesis keeps a register per
bit and the sign-off `rtl` check can pair them. The front sign-off checks pass at both levels on
that RTL.

## Targets

Figures are at the slow corner (SS, LVT first) with 5% derate and 33 ps uncertainty unless a
corner is named; `runs/runs.rst` holds the runs. R8 is release 1.1, one clean `make signoff` of
commit `f3f17fe` (`runs/r8_closure.rst`); "R8 sign-off" is that make's sign-off run of a level.
"R8 + top ECO" is the top's ECO stage of commit `d8c591b` run on a copy of R8's build, with the
top's sign-off (own `--out`) and `make flat-timing` on its result. R7 gave the same figures as R8
wherever both were measured.

| target | limit | measured | run |
| --- | --- | --- | --- |
| global route overflow | 0 | 0 in the partition; 165 on M6 at the top's first global route (R6: 15), which the detailed route cleared | R8 |
| detailed route violations | 0 | 0 at both levels, and 0 after each level's ECO stage | R8; R8 + top ECO |
| setup and hold, partition alone, extracted | >= 0 | setup +2.5 ps at SS (R6: -2.7 ps); hold +10.4, +5.1 and +0.1 ps at SS, TT and FF | R8 sign-off (PASS) |
| setup and hold, top against the partition's views, extracted | >= 0 | R8: setup -12.1 ps at SS (1 endpoint; R6: -100.4 ps over 669), hold met at SS and TT, -2.9 ps at FF (4 endpoints). With the top's ECO: setup +3.3 ps at SS, hold +18.0, +11.9 and +3.5 ps at SS, TT and FF, port-register skew 55.1 ps | R8 sign-off; R8 + top ECO |
| setup WNS, both levels flat, extracted | >= 0 | +2.5 ps at SS with the top's ECO; -12.1 ps (1 endpoint) in R8 | R8 + top ECO, R8, `make flat-timing` |
| hold WNS, both levels flat, extracted | >= 0 | +10.6 ps at SS, -4.7 ps at FF (14 endpoints, all from the top's input ports) with the top's ECO; R8: +9.5 ps and -3.9 ps (15) | R8 + top ECO, R8, `make flat-timing` |
| clock insertion delay | <= 595 ps | 699.7 ps (R6: 672.3 ps) | R8, `make flat-timing` |
| clock skew across both levels, one derate | <= 100 ps | 113.0 ps (185.9 ps with early and late); R6: 132.3 ps | R8, `make flat-timing` |
| skew inside a partition | <= 40 ps | 70.3 ps (R6: 70.3 ps) | R8, `make flat-timing` |
| partition clock pins: spread, trunk | <= 15 ps, <= 290 ps | 15.6 ps, 336.7 to 352.3 ps | R8, `make flat-timing` |
| partition pin to its sinks | <= 290 ps | 337.1 to 337.7 ps | R8, `make flat-timing` |
| top sinks against the partitions' mean | 0 to 30 ps under | -48.3 to +64.7 ps (R6: -79.4 to +44.3 ps) | R8, `make flat-timing` |
| SRAM clock pins after their registers' mean | 0 to +30 ps | +6.8 to +46.4 ps | R8, `make flat-timing` |
| partition budget (461 ps inside) at all four placements | met | met, at least 50.4 ps left (R6: 97.7 ps) | R8, `make flat-timing` |
| port-register skew at the top | <= 55.6 ps (5%) | 55.1 ps at SS (R6: 66.8 ps) | R8 sign-off (clocks) |
| utilization at RTL freeze | 53%, 52% | 53.1% (P4), 52.2% (T3) | `make targets-part`, `make targets-top` |
| SLVT share per level | <= 28% | 0% of 84,486 (partition) and of 64,315 cells (top), LVT only | R8, `make targets-part`, `make targets-top` |
| utilization on the final database (figure) | -- | 55.4% (partition), 56.1% (top) | R8 |
| scan shift through every chain | all pass | 4 of 4 (partition), 21 of 21 (top with four partitions) | R8, `make scan-shift-part`, `make scan-shift-top` |
| throughput, scaled to 8 lanes | >= 900 anchors per 1,000 cycles | 958 (479 at 4 lanes); 972 at 1.36 anchors per index access (run `sparse`) | top bench `workload`, `sparse` |
| static IR drop per rail, summed over both levels | <= 3% | 2.115% (0.393% + 1.722%); R6: 2.180% | R8 sign-off, `make ir-sum` |
| static IR drop, partition alone | <= 0.75% | 0.393% | R8 sign-off |
| static IR drop, top alone | <= 2.25% | 1.722% | R8 sign-off |
| slew and capacitance | none over | none over at either level (R6: 3 slew pins in the partition, 2 at the top) | R8 sign-off; R8 + top ECO |
| die outline | 222.048 x 167.400 and 531.360 x 355.320 um at RTL freeze, area within 1% | as at RTL freeze; areas 37,171 and 188,803 um2; top aspect 1.495 | R8, sign-off goals (partition), `make targets-top` |
| logic cells | 77,000 and 47,000 in the size check | 77,902 and 47,061 at synthesis | R8 sign-off (size) |
| front sign-off (lock, design, bench, coverage, mutants) | PASS | PASS at both levels | R8 sign-off |
| CI (`bash .ci/run`) from a fresh clone | passes | passed in 849 s (about 14 min) with an empty HOME | commit `d1d00fa` |

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog: `common/` wrappers, `part/` the partition, `top/` the top, `macros/` SRAM models |
| `tb/` | the partition and top testbenches, and the four-state reset check in `reset_x/` |
| `model/` | the Python reference model, its tests and the case generator |
| `tests/cases/` | generated stimulus and expected records |
| `protocol/` | Murphi models of the lookup protocol |
| `constraints/` | SDC by level, mode, clock and interface |
| `flow/` | ORFS synthesis settings and the own OpenROAD stages, synthesis to final views |
| `scripts/` | stage bookkeeping, GDS streaming and the own checks: `flat/`, `targets/`, `scan_shift/` |
| `mk/` | make targets of the own checks, included by the Makefile |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the run table and run records |

## Tools

The project needs OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD and OpenSTA, Yosys with
the slang front end, KLayout with its Python module, Verilator, Icarus Verilog, ImageMagick (for
`make picture-part`), Python 3 with pytest, rumur (for `make model`) and the installed `signoff`
command, which is the project's sign-off. Only `SIGNOFF PASS` counts as signed off. No item is
held to be a fault of the command at present.

## Use

| command | what it does |
| --- | --- |
| `python3 -m pytest -q model` | model tests and the check of every generated case |
| `python3 model/gen_cases.py` | writes `tests/cases/` again |
| `make model` | runs both Murphi models (outside CI) |
| `make place-part`, `make place-top` | synthesis, floorplan, power grid, scan and placement of a level |
| `make gds-part`, `make views-part`, `make gds-top` | the rest of the flow: clock tree, routing, final database, netlist, SPEF, GDS and the partition's LEF and Liberty |
| `make -j4 signoff ROUTES=side-by-side` | both levels from a clean checkout to GDS, `signoff run` on each (the partition's beside the top's build), then the own checks, each whatever an earlier one gave; the release run adds `SIGNOFF_FLAGS=--record` and is followed by `signoff run signoff/NAME.toml --release --out build/signoff/release_NAME` on each level. `ROUTES=side-by-side` runs the two detailed routes together, which needs about 51 GB with swap |
| `make handoff` | the hand-off views of both levels into `build/handoff/` (`doc/integration.rst`, Hand-off views); on R2's databases all 18 in 153 s |
| `make pin-tables`, `make check-pin-tables` | the pin tables in `doc/` from the final databases, and their check |
| `make eco-part`, `make eco-top` | the ECO stage on the routed database, in the chain to `final` at both levels |
| `make formal-mutants` | the equivalence proofs of the mutant survivors (`tb/formal/`) |
| `make picture-top`, `make picture-part` | the layout pictures in `doc/` |
| `make flat-timing` | flat timing of both levels with extracted parasitics, insertion, skew and partition budgets |
| `make targets-part`, `make targets-top`, `make ir-sum` | utilization, channel, SLVT share, and the summed IR drop |
| `make scan-shift-part`, `make scan-shift-top`, `make reset-x-part`, `make reset-x-top` | scan shift through every chain, and the four-state reset check |
| `make ci-flow` | the partition through global placement, as CI runs it |
| `signoff run signoff/sce_part.toml --only lock,design,bench` | the front sign-off checks of a level |
| `bash .ci/run` | the CI script: the test command of this project |

Stages restart from the first one whose inputs changed in content. `build/` may be a link to a
cache folder; everything in it is rebuilt from committed files.

## Open

The open items, each with its figure, are in `signoff/pending`. The main ones:

- The top's ECO stage is in the chain since commit `d8c591b`, but its results come from one run
  on a copy of R8's build, not from a clean make: R8 itself reads top setup -12.1 ps and FF hold
  -2.9 ps. A clean `make signoff` at a commit with the stage (about 4 h 30 min with both ECO
  stages) is the next run.
- Flat timing misses FF hold by 4.7 ps on 14 paths from the top's input ports. Their minimum
  input delay is 0 from a partition register at the clock's mean arrival, which flat timing takes
  among the partitions' sinks with their early arrival at FF, while the top's ECO times the top
  alone, where these paths read over its 5 ps target.
- Clock insertion (699.7 ps against 595) and skew (113.0 ps against 100, 70.3 ps inside a
  partition against 40) are not met. The band's feed and head still read later extracted than
  estimated, and the spine's sinks now sit above the partitions' mean.
- The clock-gate enables fan out to every copy of their gate with no duplicated last gate
  (design review row C5), and the partition's minimum input delays are still 0 against the
  partitions' mean clock arrival (row C4).
- The die-aspect goal reads figures named `width_um` and `height_um`, which the sign-off command
  writes as `die_width_um` and `die_height_um`, so it stays open; `make targets-top` reads 1.495.
- Slew repair builds chains of buffers along a net's tree; timing-driven placement removed most of
  them in the partition, and the top still has them.
- Mutant survivors partition 107 and top 15 change only the cycle in which an output appears.
  `sparse` and `bank_pairs` stay a second bench, since the design's bench holds twelve runs at
  most.
- The partition's rate drops from 8.0 to about 10 cycles an anchor on reads of mixed size, because
  every contested claim holds backtracking for about 13 cycles.
