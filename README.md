# Kirkland-SCE

Kirkland-SCE is the minimizer seed-and-chain engine that sits beside one LPDDR5X channel of a
long-read mapping accelerator. Reads arrive as 2-bit bases on a 64-bit AXI4-Stream, window
minimizers are looked up in a reference index in channel memory over a 128-bit AXI4 read port, and
the anchors are sorted, chained with Minimap2's gap cost and skip heuristic and backtracked into
chain records on a second 64-bit AXI4-Stream. It is built in ASAP7 for a 900 MHz core clock as a
top (`sce_top`) with four placements of one hardened partition (`sce_part`).

![Routed top with its four partitions (release run R2)](doc/layout.png)

**Status: not signed off.** Release 1.0 is commit `51928be`. At that commit `make -j4 signoff`
ran once on a clean clone with `build/` empty (run R2, `runs/r2_release.rst`) and built both
levels to GDS in 1 h 55 min. The figures below come from that run unless a row names another.
Neither level passes sign-off: `signoff run --release` ends in `SIGNOFF FAIL` at both, with the
figures matching the run's record. What is open is listed below and in `signoff/pending`.

- The partition's FF hold is now repaired on its clock-tree database in a stage of its own, with
  the FF Liberty alone loaded. Its sign-off hold at FF went from -26.6 ps over 595 endpoints (P11b)
  to -6.3 ps over 20 scan inputs, and its static IR drop now passes (0.704% on VDD).
- The partition's detailed route ended with 2 violations at the east pin band, where hold
  buffers crowd the ports' buffers, so its routing and lvs checks fail on them. Setup is -30.4 ps
  at SS.
- Both dies are held at the outline of RTL freeze.
- The top's sign-off passes 24 checks, and its drc fails only on the partition's M4 short, seen
  through the partition's GDS at three of its four placements. Slack, electrical and levels are
  open, and the goals check cannot read the die's aspect, which `make targets-top` checks instead
  (a `tool:` row).
  Flat timing across both levels reads setup -51.0 ps, hold -89.0 ps at FF, insertion 720.2 ps
  against 595 and skew 127.3 ps against 100.
- The mutant survivors partition 99 and top 13, 95 and 105 are proved equivalent in the
  functional mode (`make formal-mutants`), top 13 under the specification's minimum reset length.
  Partition 95 is not yet proved.

The RTL was frozen at commit `9b7d787`. One change followed, with its reason in `doc/spec.rst`
(RTL freeze): the select unit's windows are packed arrays, so that synthesis keeps a register per
bit and the sign-off `rtl` check can pair them. The front sign-off checks pass at both levels on
that RTL.

## Targets

Figures are at the slow corner (SS, LVT first) with 5% derate and 33 ps uncertainty unless a
corner is named; `runs/runs.rst` holds the runs. R2 is the release run at commit `51928be`: the
flow of that commit built both levels, and the sign-off runs and own checks ran with its
configurations (the pin-table check with the tables of `3f96ad6`, written from R2's databases).

| target | limit | measured | run |
| --- | --- | --- | --- |
| global route overflow | 0 | 0 in the partition, 96 at the top after three rounds (T7: 0) | R2 |
| detailed route violations | 0 | 2 in the partition (31 iterations), 0 at the top (seven) | R2 |
| setup and hold, partition alone, extracted | >= 0 | setup -30.4 ps at SS (48 endpoints); hold met at SS and TT, -6.3 ps at FF (20 endpoints) | R2 sign-off |
| setup and hold, top against the partition's views, extracted | >= 0 | setup -51.0 ps at SS (97 endpoints); hold -33.9 ps at SS, -62.0 ps at TT, -89.0 ps at FF (2,745 endpoints) | R2 sign-off |
| setup WNS, both levels flat, extracted | >= 0 | -51.0 ps at SS (293 endpoints); P11b + T7: -48.6 ps | R2, `make flat-timing` |
| hold WNS, both levels flat, extracted | >= 0 | -51.2 ps at SS, -89.0 ps at FF (3,039 endpoints) | R2, `make flat-timing` |
| clock insertion delay | <= 595 ps | 720.2 ps (P11b + T7: 731.6 ps) | R2, `make flat-timing` |
| clock skew across both levels, one derate | <= 100 ps | 127.3 ps (205.3 ps with early and late); P11b + T7: 132.4 ps | R2, `make flat-timing` |
| skew inside a partition | <= 40 ps | 67.3 ps (P11b: 61.5 ps) | R2, `make flat-timing` |
| partition clock pins: spread, trunk | <= 15 ps, <= 290 ps | 11.2 ps, 338.1 to 349.3 ps | R2, `make flat-timing` |
| partition pin to its sinks | <= 290 ps | 321.7 to 322.1 ps | R2, `make flat-timing` |
| top sinks against the partitions' mean | 0 to 30 ps under | -10.1 to +93.4 ps | R2, `make flat-timing` |
| SRAM clock pins after their registers' mean | 0 to +30 ps | +8.0 to +38.9 ps | R2, `make flat-timing` |
| partition budget (461 ps inside) at all four placements | met | missed at `u_part1` on `seq_data[26]`, 482.1 ps | R2, `make flat-timing` |
| utilization at RTL freeze | 53%, 52% | 53.1% (P4), 52.2% (T3) | `make targets-part`, `make targets-top` |
| SLVT share per level | <= 28% | 0% of 92,220 (partition) and of 53,283 cells (top), LVT only | R2, `make targets-part`, `make targets-top` |
| utilization on the final database (figure) | -- | 57.7% (partition), 53.7% (top) | R2 |
| scan shift through every chain | all pass | 4 of 4 (partition), 21 of 21 (top with four partitions) | R2, `make scan-shift-part`, `make scan-shift-top` |
| throughput, scaled to 8 lanes | >= 900 anchors per 1,000 cycles | 958 (479 at 4 lanes); 972 at 1.36 anchors per index access (run `sparse`) | top bench `workload`, `sparse` |
| static IR drop per rail, summed over both levels | <= 3% | 2.777% on each rail (0.704% + 2.073%); P11b + T7: 1.836% | R2 sign-off, `make ir-sum` |
| static IR drop, partition alone | <= 0.75% | 0.704% on VDD, 0.615% on VSS (P11b: 0.876%) | R2 sign-off |
| die outline | 222.048 x 167.400 and 531.360 x 355.320 um at RTL freeze, area within 1% | as at RTL freeze; areas 37,171 and 188,803 um2; top aspect 1.495 | R2, `make targets-part`, `make targets-top` |
| logic cells | 77,000 and 47,000 in the size check | 77,902 and 47,061 at synthesis | R2 sign-off (size) |
| front sign-off (lock, design, bench, coverage, mutants) | PASS | PASS at both levels; mutants 30/30 and 17/20 (partition), 28/30 and 18/20 (top) | R2 sign-off |
| CI (`bash .ci/run`) from a fresh clone | passes | passed (1,028 s) | commit `bf006fc` |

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
command, which is the project's sign-off. Only `SIGNOFF PASS` counts as signed off.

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
| `make eco-part`, `make eco-top` | the ECO stage on the routed database, not in the chain to `final` (see Open) |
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

- Partition routing: the detailed route of R2 ended with a short of `net6689` to VDD on M4 and a
  spacing fault of `net4831` to VSS on M3 at the east pin band. Both nets are driven by FF hold
  buffers. `flow/scripts/eco_route.tcl`, which routes such nets again on the routed database, is
  a trial and not in the chain: on R2 it kept 2 violations over four iterations, so the corner
  needs room rather than a new route.
- Setup after detailed route: -30.4 ps in the partition (48 endpoints, the run merge) and
  -51.0 ps at the top, with no repair after routing. The partition's FF hold buffers cost setup
  at global route (-294.4 ps before repair, +2.9 ps after).
- Hold at FF at the top: -89.0 ps over 2,745 endpoints. A trial of the partition's FF hold stage
  on the top's clock-tree database stopped at the resizer's buffer limit with scan inputs left,
  which follow the top tree's spread, so the top's hold waits for its clock structure.
- Electrical: 292 pins over the slew limit in the partition and 410 at the top at SS, led by the
  test enable of the clock-gate copies.
- Clock: insertion 720.2 ps against 595, skew 127.3 ps against 100 and 67.3 ps inside a partition
  against 40. The partition's SRAMs are clocked up to 100 ps after its earliest registers, so a
  read from a store macro into the run sorter loses that much setup. The top's sinks land up to
  93 ps above the partitions' mean.
- The partition's minimum input delays are still 0 against the partitions' mean clock arrival
  (design review row C4), and the clock-gate enables fan out to every copy of their gate with no
  duplicated last gate (row C5).
- Mutant survivors: partition 95 has an equivalence argument, and its proof fails on the miter's
  free environment, since the chaining unit's guarantee that it needs is not proved
  (`doc/verification.rst`); partition 107 and top 15 change only the cycle in which an output
  appears. `sparse` and `bank_pairs` stay a second bench, since the
  design's bench holds twelve runs at most.
- The partition's rate drops from 8.0 to about 10 cycles an anchor on reads of mixed size, because
  every contested claim holds backtracking for about 13 cycles.
