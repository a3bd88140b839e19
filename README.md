# Kirkland-SCE

Kirkland-SCE is the minimizer seed-and-chain engine that sits beside one LPDDR5X channel of a
long-read mapping accelerator. Reads arrive as 2-bit bases on a 64-bit AXI4-Stream, window
minimizers are looked up in a reference index in channel memory over a 128-bit AXI4 read port, and
the anchors are sorted, chained with Minimap2's gap cost and skip heuristic and backtracked into
chain records on a second 64-bit AXI4-Stream. It is built in ASAP7 for a 900 MHz core clock as a
top (`sce_top`) with four placements of one hardened partition (`sce_part`).

![Routed top with its four partitions (closure run R6)](doc/layout.png)

**Status: not signed off.** Release 1.0 is commit `51928be`, recorded by run R2
(`runs/r2_release.rst`). The figures below come from the later closure run R6 unless a row names
another: `make -k -j4 signoff ROUTES=side-by-side SIGNOFF_FLAGS=--record` on a clean clone of
commit `9f8e3f3` with `build/` empty (`runs/r6_closure.rst`). Its make was stopped once by mistake
and started again in the same folder, where every finished stage read `inputs unchanged`; from
the restart both levels reached GDS in 1 h 54 min and every check ended in 2 h 37 min. The
partition ends in `SIGNOFF FAIL` (24 passed; failed: rtl, a fault of the check's matching listed
as a `tool:` row, and ir, whose stale pending row is removed; open: slack and electrical) and the
top in `SIGNOFF FAIL` (23 passed; failed: ir, whose stale pending row is removed; open: slack,
clocks, electrical, levels and goals). With the pending list of this commit every failing check
of R6 is on that list (`ir` and `rtl` run again on R6's databases). What is open is listed below
and in `signoff/pending`.

- The partition is within one setup endpoint and three slew pins of its limits: setup -2.7 ps at
  SS on one clock-gate enable (R4: -35.7 ps over 39 endpoints), hold met at SS, TT and FF (R4:
  -18.8 ps at FF), and 3 test-enable pins of one clock gate's copies over the slew limit at SS.
  Timing-driven placement took its global route from -104.3 to -36.6 ps before repair and a
  second round of repair there to +36.7 ps.
- IR drop is met at both levels and summed: the partition reads 0.39% (R4: 0.889%, from clock
  leaf buffers on rails fed from one end beside the macros), the top 1.79% (R3: 2.255%, from the
  channel's outer rails), and their sum 2.180% per rail against 3% (R3: 3.143%). Stripe pairs at
  the long rail ends and a smaller grid keep-out round the partitions closed both.
- The top is not closed. Its setup is -100.4 ps (R3: -41.4 ps). The index port's registers on
  the north band's return branch are clocked about 117 ps after the spine's registers that they
  feed, and the global routes' parasitics read the path's long nets short, so repair there left
  it at +3.6 ps. The same branch fails the port-register skew (66.8 ps against 55.6), and the
  index port's read data misses hold at FF by 11.4 ps (R3: 27.5 ps).
- Flat timing repeats the top's setup miss (-100.4 ps), holds at FF to -5.5 ps on two endpoints
  (R3: -20.7 ps over 169), meets the partition budgets at all four placements with at least
  97.7 ps left, and misses the clock insertion (672.3 ps against 595) and skew (132.3 ps against
  100) targets.
- Every mutant survivor of the functional mode that has an equivalence argument is now proved:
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
corner is named; `runs/runs.rst` holds the runs. R6 is the closure run at commit `9f8e3f3`: the
flow of that commit built both levels on a clean clone, and the sign-off runs and own checks ran
with its configurations and pending list. R2 is release 1.0 at commit `51928be`.

| target | limit | measured | run |
| --- | --- | --- | --- |
| global route overflow | 0 | 0 in the partition; 15 at the top's first global route (R3: 0), which the detailed route cleared | R6 |
| detailed route violations | 0 | 0 at both levels, 13 iterations (partition) and 5 (top) | R6 |
| setup and hold, partition alone, extracted | >= 0 | setup -2.7 ps at SS (1 endpoint; R4: -35.7 ps over 39, R3: -45.7 ps); hold met at SS, TT and FF (R4: -18.8 ps at FF) | R6 sign-off |
| setup and hold, top against the partition's views, extracted | >= 0 | setup -100.4 ps at SS (669 endpoints; R3: -41.4 ps over 211); hold met at SS and TT, -11.4 ps at FF (28 endpoints; R3: -27.5 ps over 189) | R6 sign-off |
| setup WNS, both levels flat, extracted | >= 0 | -100.4 ps at SS (673 endpoints; R3: -81.1 ps) | R6, `make flat-timing` |
| hold WNS, both levels flat, extracted | >= 0 | +14.2 ps at SS, -5.5 ps at FF (2 endpoints; R3: -20.7 ps over 169) | R6, `make flat-timing` |
| clock insertion delay | <= 595 ps | 672.3 ps (R3: 686.9 ps) | R6, `make flat-timing` |
| clock skew across both levels, one derate | <= 100 ps | 132.3 ps (204.1 ps with early and late); R3: 130.3 ps | R6, `make flat-timing` |
| skew inside a partition | <= 40 ps | 70.3 ps (R3: 66.1 ps) | R6, `make flat-timing` |
| partition clock pins: spread, trunk | <= 15 ps, <= 290 ps | 13.1 ps, 322.1 to 335.2 ps | R6, `make flat-timing` |
| partition pin to its sinks | <= 290 ps | 337.0 to 337.2 ps | R6, `make flat-timing` |
| top sinks against the partitions' mean | 0 to 30 ps under | -79.4 to +44.3 ps (R3: -72.6 to +57.7 ps) | R6, `make flat-timing` |
| SRAM clock pins after their registers' mean | 0 to +30 ps | +6.8 to +46.4 ps | R6, `make flat-timing` |
| partition budget (461 ps inside) at all four placements | met | met, at least 97.7 ps left (R3: 28.1 ps) | R6, `make flat-timing` |
| port-register skew at the top | <= 55.6 ps (5%) | 66.8 ps at SS (R3: 74.9 ps) | R6 sign-off (clocks) |
| utilization at RTL freeze | 53%, 52% | 53.1% (P4), 52.2% (T3) | `make targets-part`, `make targets-top` |
| SLVT share per level | <= 28% | 0% of 84,481 (partition) and of 64,355 cells (top), LVT only | R6, `make targets-part`, `make targets-top` |
| utilization on the final database (figure) | -- | 55.4% (partition), 56.2% (top) | R6 |
| scan shift through every chain | all pass | 4 of 4 (partition), 21 of 21 (top with four partitions) | R6, `make scan-shift-part`, `make scan-shift-top` |
| throughput, scaled to 8 lanes | >= 900 anchors per 1,000 cycles | 958 (479 at 4 lanes); 972 at 1.36 anchors per index access (run `sparse`) | top bench `workload`, `sparse` |
| static IR drop per rail, summed over both levels | <= 3% | 2.180% (0.393% + 1.787%); R3: 3.143% | R6 sign-off, `make ir-sum` |
| static IR drop, partition alone | <= 0.75% | 0.39% on VDD, 0.33% on VSS (R4: 0.861% and 0.889%) | R6 sign-off |
| static IR drop, top alone | <= 2.25% | 1.72% on VDD, 1.79% on VSS (R3: 2.255% on VDD) | R6 sign-off |
| slew and capacitance | none over | 3 pins over the slew limit at SS (partition), 2 (top); none over capacitance | R6 sign-off |
| die outline | 222.048 x 167.400 and 531.360 x 355.320 um at RTL freeze, area within 1% | as at RTL freeze; areas 37,171 and 188,803 um2; top aspect 1.495 | R6, sign-off goals (partition), `make targets-top` |
| logic cells | 77,000 and 47,000 in the size check | 77,902 and 47,061 at synthesis | R6 sign-off (size) |
| front sign-off (lock, design, bench, coverage, mutants) | PASS | PASS at both levels | R6 sign-off |
| CI (`bash .ci/run`) from a fresh clone | passes | passed (1,045 s, beside the top's sign-off run) | commit `84bd824` |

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
command, which is the project's sign-off. Only `SIGNOFF PASS` counts as signed off. One item is
held to be a fault of the command rather than the design, the partition's `rtl` check on closure
run R6, and stays open in a pending row that starts with `tool:` (see Open).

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

- The top's clock: the north band's return branch clocks the index port's registers about
  117 ps after the spine's registers that they feed. Top setup (-100.4 ps), the port-register
  skew (66.8 ps), the index port's FF hold (-11.4 ps) and the top sinks' spread (-79.4 to
  +44.3 ps) all come from it. A third return branch for the port registers was tried on R5's
  placed top and spread them more (`flow/README.rst`).
- The top loses 98 ps of setup from global route to sign-off (R3: 50 ps). On the worst path the
  global routes' parasitics gave the last net 23.6 fF and 32.6 ps of wire, extraction 33.0 fF
  and 80.8 ps (`runs/r6_closure.rst`).
- Clock insertion (672.3 ps against 595) and skew (132.3 ps against 100, 70.3 ps inside a
  partition against 40) are not met.
- The partition's last setup path (-2.7 ps, `u_anchor.anchor_count[2]` into the enable of
  `u_anchor.u_word_gate.u_icg`) and the 3 slew pins at SS (test enables of the same gate's
  copies) are left for an ECO on the routed database. The ECO stage (`make eco-part`) is not in the
  chain to `final`; its repairs made no move on earlier databases.
- The clock-gate enables fan out to every copy of their gate with no duplicated last gate
  (design review row C5), and the partition's minimum input delays are still 0 against the
  partitions' mean clock arrival (row C4).
- The sign-off `rtl` check reports 18 `u_hash` registers of the partition as differing from the
  RTL on R6's netlist, which `equiv` proves equal to the synthesized netlist whose R4 route passed
  `rtl` (`tool:` row in `signoff/pending`); no own check stands in beyond that argument.
- The die-aspect goal reads figures named `width_um` and `height_um`, which the sign-off command
  writes as `die_width_um` and `die_height_um`, so it stays open; `make targets-top` reads 1.495.
- Slew repair builds chains of buffers along a net's tree; timing-driven placement removed most of
  them in the partition, and the top still has them.
- Mutant survivors partition 107 and top 15 change only the cycle in which an output appears.
  `sparse` and `bank_pairs` stay a second bench, since the design's bench holds twelve runs at
  most.
- The partition's rate drops from 8.0 to about 10 cycles an anchor on reads of mixed size, because
  every contested claim holds backtracking for about 13 cycles.
