# Kirkland-SCE

Kirkland-SCE is the minimizer seed-and-chain engine that sits beside one LPDDR5X channel of a
long-read mapping accelerator. Reads arrive as 2-bit bases on a 64-bit AXI4-Stream, window
minimizers are looked up in a reference index in channel memory over a 128-bit AXI4 read port, and
the anchors are sorted, chained with Minimap2's gap cost and skip heuristic and backtracked into
chain records on a second 64-bit AXI4-Stream. It is built in ASAP7 for a 900 MHz core clock as a
top (`sce_top`) with four placements of one hardened partition (`sce_part`).

![Routed top with its four partitions (closure run R3)](doc/layout.png)

**Status: not signed off.** Release 1.0 is commit `51928be`, recorded by run R2
(`runs/r2_release.rst`). The figures below come from the later closure run R3 unless a row names
another: `make -k -j4 signoff ROUTES=side-by-side` on a clean clone of commit `50493a0` with
`build/` empty (`runs/r3_closure.rst`), which built both levels to GDS in 1 h 45 min and ran every
check to the end in 2 h 50 min. Both levels end in `SIGNOFF FAIL`. What is open is listed below and
in `signoff/pending`.

- Closed by R3: the partition's detailed route converged to 0 violations, so its routing and lvs
  checks pass and the top's drc passes. A placement blockage keeps cells out of the pin band east
  of the last M5 stripe pair, where R2's route left a short to VDD.
- Improved in R3: the partition's clock-tree views and both hold stages now estimate the tree's
  wires on the clock layer (R2's views read clock-to-output 56 ps late). Hold at FF is -27.5 ps
  over 189 endpoints at the top (R2: -89.0 ps over 2,745) and -6.7 ps on one endpoint in the
  partition. Slew misses at SS fell from 292 to 14 (partition) and 410 to 15 (top). Flat timing
  meets the partition budgets at all four placements.
- Worse in R3: the partition's hold stage, with a 22 ps margin, added 17,049 buffers, and
  partition setup fell to -45.7 ps. The partition's IR drop rose to 0.887%, over 0.75%, and the
  summed drop to 3.143%, over 3%. The top's port-register skew (74.9 ps against 55.6) and IR
  drop (2.255% against 2.25%) now miss by small amounts.
- Partition run R4 (`runs/r4_partition.rst`) built the partition again from R3's placement with
  a 10 ps hold margin: 5,649 hold buffers, setup -35.7 ps, hold -18.8 ps at FF on 17 SRAM
  write-data pins, and `SIGNOFF OPEN` (every failure on the pending list: ir, slack,
  electrical). Its IR drop is R3's (0.889%), so the hold buffers do not explain the rise. The top
  was not built again on it.
- The mutant survivors partition 99 and top 13, 95 and 105 are proved equivalent in the
  functional mode (`make formal-mutants`), top 13 under the specification's minimum reset length.
  Partition 95 is not yet proved.

The RTL was frozen at commit `9b7d787`. One change followed, with its reason in `doc/spec.rst`
(RTL freeze): the select unit's windows are packed arrays, so that synthesis keeps a register per
bit and the sign-off `rtl` check can pair them. The front sign-off checks pass at both levels on
that RTL.

## Targets

Figures are at the slow corner (SS, LVT first) with 5% derate and 33 ps uncertainty unless a
corner is named; `runs/runs.rst` holds the runs. R3 is the closure run at commit `50493a0`: the
flow of that commit built both levels on a clean clone, and the sign-off runs and own checks ran
with its configurations and pending list (the pin-table check with the tables of `51928be`, since
written again from R3's databases). R2 is release 1.0 at commit `51928be`.

| target | limit | measured | run |
| --- | --- | --- | --- |
| global route overflow | 0 | 0 at both levels (R2: 96 at the top) | R3 |
| detailed route violations | 0 | 0 at both levels, 15 iterations (partition) and 8 (top); R2: 2 in the partition | R3 |
| setup and hold, partition alone, extracted | >= 0 | setup -45.7 ps at SS (82 endpoints; R2: -30.4 ps); hold met at SS and TT, -6.7 ps at FF (1 endpoint; R2: 20) | R3 sign-off |
| setup and hold, partition alone, hold margin 10 ps | >= 0 | setup -35.7 ps at SS (39 endpoints); hold -1.1 ps at SS, -5.2 ps at TT, -18.8 ps at FF (17 endpoints) | R4 sign-off (commit `a507223`) |
| setup and hold, top against the partition's views, extracted | >= 0 | setup -41.4 ps at SS (211 endpoints); hold -1.4 ps at SS, -14.8 ps at TT, -27.5 ps at FF (189 endpoints; R2: -89.0 ps over 2,745) | R3 sign-off |
| setup WNS, both levels flat, extracted | >= 0 | -81.1 ps at SS (541 endpoints; R2: -51.0 ps) | R3, `make flat-timing` |
| hold WNS, both levels flat, extracted | >= 0 | +13.3 ps at SS, -20.7 ps at FF (169 endpoints; R2: -89.0 ps over 3,039) | R3, `make flat-timing` |
| clock insertion delay | <= 595 ps | 686.9 ps (R2: 720.2 ps) | R3, `make flat-timing` |
| clock skew across both levels, one derate | <= 100 ps | 130.3 ps (203.8 ps with early and late); R2: 127.3 ps | R3, `make flat-timing` |
| skew inside a partition | <= 40 ps | 66.1 ps (R2: 67.3 ps) | R3, `make flat-timing` |
| partition clock pins: spread, trunk | <= 15 ps, <= 290 ps | 14.2 ps, 337.0 to 351.2 ps | R3, `make flat-timing` |
| partition pin to its sinks | <= 290 ps | 325.4 to 326.1 ps | R3, `make flat-timing` |
| top sinks against the partitions' mean | 0 to 30 ps under | -72.6 to +57.7 ps (R2: -10.1 to +93.4 ps) | R3, `make flat-timing` |
| SRAM clock pins after their registers' mean | 0 to +30 ps | +5.9 to +40.5 ps | R3, `make flat-timing` |
| partition budget (461 ps inside) at all four placements | met | met, at least 28.1 ps left (R2: missed at `u_part1`) | R3, `make flat-timing` |
| port-register skew at the top | <= 55.6 ps (5%) | 74.9 ps at SS (R2: passed) | R3 sign-off (clocks) |
| utilization at RTL freeze | 53%, 52% | 53.1% (P4), 52.2% (T3) | `make targets-part`, `make targets-top` |
| SLVT share per level | <= 28% | 0% of 101,091 (partition) and of 62,782 cells (top), LVT only | R3, `make targets-part`, `make targets-top` |
| utilization on the final database (figure) | -- | 59.9% (partition), 55.8% (top) | R3 |
| scan shift through every chain | all pass | 4 of 4 (partition), 21 of 21 (top with four partitions) | R3, `make scan-shift-part`, `make scan-shift-top` |
| throughput, scaled to 8 lanes | >= 900 anchors per 1,000 cycles | 958 (479 at 4 lanes); 972 at 1.36 anchors per index access (run `sparse`) | top bench `workload`, `sparse` |
| static IR drop per rail, summed over both levels | <= 3% | 3.143% (0.887% + 2.255%); R2: 2.777% | R3 sign-off, `make ir-sum` |
| static IR drop, partition alone | <= 0.75% | 0.887% on VDD, 0.848% on VSS (R4: 0.861% and 0.889%; R2: 0.704%) | R3 sign-off |
| static IR drop, top alone | <= 2.25% | 2.255% on VDD (R2: 2.073%) | R3 sign-off |
| slew and capacitance | none over | 14 pins over the slew limit at SS (partition), 15 (top); none over capacitance (R2: 292 and 410) | R3 sign-off |
| die outline | 222.048 x 167.400 and 531.360 x 355.320 um at RTL freeze, area within 1% | as at RTL freeze; areas 37,171 and 188,803 um2; top aspect 1.495 | R3, sign-off goals (partition), `make targets-top` |
| logic cells | 77,000 and 47,000 in the size check | 77,902 and 47,061 at synthesis | R3 sign-off (size) |
| front sign-off (lock, design, bench, coverage, mutants) | PASS | PASS at both levels; mutants 30/30 and 17/20 (partition), 28/30 and 18/20 (top) | R3 sign-off |
| CI (`bash .ci/run`) from a fresh clone | passes | passed (888 s) | commit `a533608` |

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

- Setup after detailed route: -45.7 ps in the partition and -41.4 ps at the top, with no repair
  after routing. In the partition the worst paths run into the store macros' address and data
  pins, through FF hold buffers placed for the SRAMs' 50 ps hold and through chains of single
  slew buffers on high-fanout selects (`u_anchor.write_valid`). Global route read -30.1 ps after
  repair there, against +40.9 ps with placement parasitics on the same database.
- The partition's hold margin of 22 ps, set in R3 against R2's pessimistic estimate, put 17,049
  hold buffers in with the corrected one and cost setup. R4 took the margin to 10 ps: setup
  -35.7 ps, led by a clock-gate enable that fans out to every copy of its gate (row C5), and 17
  SRAM write-data pins miss hold at FF by up to 18.8 ps.
- IR drop: the partition reads 0.86 to 0.89% in R3 and R4 against 0.75% (R2: 0.704% at the same
  power), at a clock leaf buffer near (99.2, 75.6) um, and the cause is not yet found. The summed
  drop is 3.143% against 3%, and the top's 2.255% against 2.25%.
- The partition's clock-tree views, which the top is built against, are written before the
  partition's hold stage, so the top does not see the hold buffers behind the partition's scan
  inputs. Flat setup is -81.1 ps on `scan_in[10]` into `u_part2` for that reason.
- Hold at FF at the top: -27.5 ps over 189 endpoints, led by the index port's read data into
  registers on the north band's late branch, which also fails the port-register skew (74.9 ps).
- Electrical: 14 pins over the slew limit in the partition and 15 at the top at SS.
- Clock: insertion 686.9 ps against 595, skew 130.3 ps against 100 and 66.1 ps inside a partition
  against 40. The top's sinks spread from 72.6 ps under the partitions' mean (cache banks) to
  57.7 ps over it (index port).
- The die-aspect goal reads figures named `width_um` and `height_um`, which the sign-off command
  writes as `die_width_um` and `die_height_um`, so it stays open; `make targets-top` reads 1.495.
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
