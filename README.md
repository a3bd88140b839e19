# Kirkland-SCE

Kirkland-SCE is the minimizer seed-and-chain engine that sits beside one LPDDR5X channel of a
long-read mapping accelerator. Reads arrive as 2-bit bases on a 64-bit AXI4-Stream, window
minimizers are looked up in a reference index in channel memory over a 128-bit AXI4 read port, and
the anchors are sorted, chained with Minimap2's gap cost and skip heuristic and backtracked into
chain records on a second 64-bit AXI4-Stream. It is built in ASAP7 for a 900 MHz core clock as a
top (`sce_top`) with four placements of one hardened partition (`sce_part`).

![Routed top (run T7)](doc/layout.png)

![Routed partition (run P11b)](doc/layout_part.png)

**Status: not signed off.** The figures below come from runs P11b and T7; a clean rebuild of commit `7edc003` (attempt R1) repeated them up to global route. Both levels were rebuilt this pass with a new clock structure and
routed clean: the partition as run P11b and the top on its views as run T7
(`runs/p11_t7_clock_structure.rst`). Neither passes sign-off yet; what is open is listed below and
in `signoff/pending`.

- Inside each level every clock gate is cloned by location and the ungated registers get leaf
  buffers of the same size, so the gate copies, leaf buffers and SRAM branches are the sinks of
  one tree. The partition's tree needs 1,315 hold buffers (P10: 8,173).
- The top's trunk is built by script from the `clk` pin to an H at the channel, with the north
  row flipped (`u_part0` MX, `u_part1` R180), so the four partition clock pins are reached within
  1.7 ps of each other. The top's own sinks hang on return branches from the H centre.
- Timing repair after global route converges in the partition, which reaches global route at
  +8.0 ps (P10: -260.9 ps).

The partition's full sign-off run on P11b passes 24 checks, rtl among them, which now pairs every
register. It ended in SIGNOFF FAIL on ir (0.876% on VDD against 0.75%, now a pending row) and on
the stale pending row of clocks, whose checks now pass (row removed), with slack (setup -15.5 ps
at SS, hold -26.6 ps at FF) and electrical open. The top's run on T7, with every check but drc,
passes 23 and leaves slack, electrical and levels open; its goals check cannot read the die's
aspect, which `make targets-top` checks instead (a `tool:` row). Flat timing across both levels
reads setup -48.6 ps and hold -89.6 ps at FF, insertion 731.6 ps (P9 and T6: 1,041.8 ps) and skew
132.4 ps (425.9 ps), and the partition budgets are met at all four placements. The run record is
`runs/p11_t7_clock_structure.rst`.

The RTL was frozen at commit `9b7d787`. One change followed, with its reason in `doc/spec.rst`
(RTL freeze): the select unit's windows are packed arrays, so that synthesis keeps a register per
bit and the sign-off `rtl` check can pair them. The front sign-off checks pass at both levels on
that RTL.

## Targets

Figures are at the slow corner (SS, LVT first) with 5% derate and 33 ps uncertainty unless a
corner is named; `runs/runs.rst` holds the runs. P11b was synthesized and placed by the flow of
commit `f3389d7` and built from its clock tree on by that of `f1bc388` (global route and later
by `c23e8d3`). T7 was built by the flow of `c23e8d3` and its final database by that of
`c4f2d40`. Both sign-off runs and the flat timing ran at commit `c4f2d40` with the configurations
of that commit.

| target | limit | measured | run |
| --- | --- | --- | --- |
| global route overflow | 0 | 0 at both levels | P11b, T7 |
| detailed route violations | 0 | 0 at both levels (six and seven iterations) | P11b, T7 |
| setup and hold, partition alone, extracted | >= 0 | setup -15.5 ps at SS (29 endpoints); hold -0.2 ps at SS, -16.5 ps at TT, -26.6 ps at FF (595 endpoints) | P11b sign-off |
| setup and hold, top against the partition's views, extracted | >= 0 | setup -48.6 ps at SS (550 endpoints); hold -16.2 ps at SS, -62.3 ps at TT, -89.6 ps at FF | T7 sign-off |
| setup WNS, both levels flat, extracted | >= 0 | -48.6 ps at SS (668 endpoints); P9 + T6: -396.7 ps | P11b + T7, `make flat-timing` |
| hold WNS, both levels flat, extracted | >= 0 | -52.5 ps at SS, -89.6 ps at FF (4,404 endpoints) | P11b + T7, `make flat-timing` |
| clock insertion delay | <= 595 ps | 731.6 ps (P9 + T6: 1,041.8 ps) | P11b + T7, `make flat-timing` |
| clock skew across both levels, one derate | <= 100 ps | 132.4 ps (211.4 ps with early and late); P9 + T6: 425.9 ps | P11b + T7, `make flat-timing` |
| skew inside a partition | <= 40 ps | 61.5 ps (P9: 262.0 ps) | P11b + T7, `make flat-timing` |
| partition clock pins: spread, trunk | <= 15 ps, <= 290 ps | 1.7 ps, 344.7 to 346.4 ps | P11b + T7, `make flat-timing` |
| partition pin to its sinks | <= 290 ps | 314.4 to 316.6 ps | P11b + T7, `make flat-timing` |
| top sinks against the partitions' mean | 0 to 30 ps under | -0.8 to +104.0 ps | P11b + T7, `make flat-timing` |
| SRAM clock pins after their writers' mean | 0 to +30 ps | +0.3 to +33.7 ps | P11b + T7, `make flat-timing` |
| partition budget (461 ps inside) at all four placements | met | met: 392.8 ps worst into a partition, 249.9 ps out | P11b + T7, `make flat-timing` |
| register clock slew at TT, partition | <= 60 ps | met | P11b sign-off (clocks) |
| utilization at RTL freeze | 53%, 52% | 53.1% (P4), 52.2% (T3) | `make targets-part`, `make targets-top` |
| SLVT share per level | <= 28% | 0% of 80,746 (partition) and of 52,576 cells (top), LVT only | P11b, T7, `make targets-part`, `make targets-top` |
| utilization on the final database (figure) | -- | 55.1% (partition), 53.3% (top) | P11b, T7 |
| scan shift through every chain | all pass | 4 of 4 (partition), 21 of 21 (top with four partitions) | P11b; P11b + T7, `make scan-shift-part`, `make scan-shift-top` |
| throughput, scaled to 8 lanes | >= 900 anchors per 1,000 cycles | 958 (479 at 4 lanes); 972 at 1.36 anchors per index access (run `sparse`) | top bench `workload`, `sparse` |
| static IR drop per rail, summed over both levels | <= 3% | 1.836% (0.876% + 0.960%) | P11b + T7 sign-off, `make ir-sum` |
| static IR drop, partition alone | <= 0.75% | 0.876% on VDD (not met; P10: 0.57%) | P11b sign-off |
| die outline | 222.048 x 167.400 and 531.360 x 355.320 um at RTL freeze, area within 1% | 222.480 x 167.940 and 532.224 x 356.400 um; areas 37,363 and 189,685 um2 within the goals; top aspect 1.493 | P11b, T7, `make targets-top` |
| logic cells | 77,000 and 47,000 in the size check | 76,642 and 47,069 at synthesis | P11b and T7 sign-off (size) |
| front sign-off (lock, design, bench, coverage, mutants) | PASS | PASS at both levels; mutants 30/30 and 17/20 (partition), 28/30 and 18/20 (top) | `signoff run --only` on the RTL of `f3389d7` |
| CI (`bash .ci/run`) from a fresh clone | passes | passed (3,114 s) | commit `74de90b` |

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
| `make -j4 signoff` | both levels from a clean checkout to GDS, `signoff run` on each (the partition's beside the top's build), then the own checks, each whatever an earlier one gave; the release run adds `SIGNOFF_FLAGS="--release --record"` |
| `make handoff` | the hand-off views of both levels into `build/handoff/` (`doc/integration.rst`, Hand-off views) |
| `make pin-tables`, `make check-pin-tables` | the pin tables in `doc/` from the final databases, and their check |
| `make eco-part`, `make eco-top` | the ECO stage on the routed database, not in the chain to `final` (see Open) |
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

- Hold at FF is not repaired in the flow. The clock-tree and global-route stages repair with the
  SS Liberty alone, and the ECO stage's repair on the routed database made no move in any of four
  forms, so it is out of the chain to `final`. In a session of its own with only FF loaded, hold
  repair on the partition's clock-tree database converged in 138 s, from -22.2 ps to +0.7 ps, with
  10,603 buffers (`runs/r1_release_attempt.rst`). It is not yet a stage of the flow: setup and
  congestion after it have not been read.
- Setup after detailed route: -15.5 ps in the partition (29 endpoints in the run sorter) and
  -48.6 ps at the top (the index port's registers into the fetch unit), with no repair after
  routing.
- Electrical: 388 pins over the slew limit in the partition and 521 at the top, led by the test
  enable of the clock-gate copies, whose net now reaches 1,552 gates.
- Clock: the trunk reads 345 ps extracted against 287 ps at the tree stage, the partition's
  branch 316 ps, so insertion is 731.6 ps against 595 ps. The top's sinks land up to 104 ps above
  the partitions' mean, since they were balanced against the partition's clock-tree view, and the
  skew inside a partition is 61.5 ps against 40.
- The partition's minimum input delays are still 0 against the partitions' mean clock arrival
  (design review row C4), and the clock-gate enables fan out to every copy of their gate with no
  duplicated last gate (row C5).
- The mutant survivors of the last draws (partition 95, 99, 107; top 13, 15, 95, 105) have
  equivalence arguments or are timing-only, not formal proofs. Mutant 93 is now caught by the
  design's own bench (`basic`), so a release run counts it; the top's mutant check on that bench
  catches 28 of 30 and 18 of 20 (survivors 13, 15, 95, 105). `sparse` and `bank_pairs` stay a second bench, since the design's bench
  holds twelve runs at most (`doc/verification.rst`).
- The floorplan now holds both dies at the outline of RTL freeze (222.048 x 167.400 um and
  531.360 x 355.320 um, `die_size` in each level's settings). Runs P11b and T7 were built on the
  earlier outline sized from the cell area (222.480 x 167.940 um and 532.224 x 356.400 um).
- The partition's IR drop on VDD is 0.876% against 0.75%, at a leaf buffer of the new clock tree.
- Release 1.0 has not been run to its end. Attempt R1, `make -j4 signoff SIGNOFF_FLAGS="--release
  --record"` on a clean clone of commit `7edc003`, reproduced P11b and T7 exactly up to global
  route, but the partition's detailed route was killed out of memory (28.4 GB) beside the top's
  (`runs/r1_release_attempt.rst`). The Makefile now orders the two detailed routes, which makes
  the whole chain about 6 h 15 min, more than a working session with room to land.
- The top's sign-off ran without drc on T7 (drc takes about 80 minutes at the top); T6's drc
  passed on 389 windows.
- The partition's rate drops from 8.0 to about 10 cycles an anchor on reads of mixed size, because
  every contested claim holds backtracking for about 13 cycles.
