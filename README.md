# Kirkland-SCE

Kirkland-SCE is the minimizer seed-and-chain engine that sits beside one LPDDR5X channel of a
long-read mapping accelerator. Reads arrive as 2-bit bases on a 64-bit AXI4-Stream, window
minimizers are looked up in a reference index in channel memory over a 128-bit AXI4 read port, and
the anchors are sorted, chained with Minimap2's gap cost and skip heuristic and backtracked into
chain records on a second 64-bit AXI4-Stream. It is built in ASAP7 for a 900 MHz core clock as a
top (`sce_top`) with four placements of one hardened partition (`sce_part`).

![Routed top with its four partitions (closure runs R7 and R8, which are equal)](doc/layout.png)

**Status: not signed off at this commit.** Release 1.1 is commit `f3f17fe`, recorded by closure
run R8 (`runs/r8_closure.rst`): one clean `make -j4 signoff ROUTES=side-by-side
SIGNOFF_FLAGS=--record`, in which the partition signed off (`SIGNOFF PASS sce_part: 28 passed`,
and 29 under `--release`) and the top did not (open on slack and the die-aspect goal). Release
1.0 is commit `51928be` (run R2).

The RTL at this commit has four changes after closure run R9 (listed below the targets), so no
layout or sign-off figure in this file is of this RTL yet. Closure run R10 (`runs/r10_closure.rst`)
lays out this RTL and signs off both levels with the IR analysis on the specified SRAM powers and
bump feeds. Its partition sign-off gave `SIGNOFF FAIL sce_part: 26 passed; failed: electrical;
open: slack`: no pin is over a slew limit any more, and electrical failed only because the pending
list still held R9's slew row, which is now removed, so the partition is open on setup alone
(-3.4 ps at SS on 2 endpoints, `u_merge.state[1]` to `u_merge.pair[0][103]`, missed before its ECO
too). Its IR drop on the specified SRAM powers is 0.474% (power 45.3 mW). Flat timing of R10
fails: setup -3.4 ps (that path in each copy), FF hold -5.6 ps (9 endpoints), insertion 614.6 ps
against 595 and skew across both levels 118.6 ps against 100, with the top's cache SRAM clocked
last. The top's sign-off (still running when this file was written) fails three checks:
`ir` at 3.395% (VDD) and 3.709% (VSS) against 2.25%, fed at the bumps with the specified SRAM
powers, worst over `u_part3`; `slack` in the shift mode only, on the new combinational path from
`rst_n` to `m_chain_tvalid` and `m_idx_arvalid` (-1.362 ns at SS), while `func` passes at every
corner (setup +138.1 ps at SS, hold +3.7 ps at FF); and `electrical` only on R9's stale pending
row, since no pin is over a slew limit. The summed IR drop is therefore over 3%. Each miss is a
row in `signoff/pending` with its cause.

The figures below come from closure run R9 at commit `5760775` (`runs/r9_closure.rst`), on the RTL
before those changes, unless a row names another run. R9 built both levels from an empty `build/`
in three makes, each at a later commit that changed only the stages still to run. Its IR figures
rest on the SRAMs' Liberty power alone (about 2.55 mW each, against the specified 1.5 to 7 mW) and
on a top grid fed along the whole of its M9 straps, not on the specified loads and bumps, which the
sign-off configurations now set (`[power]` in `signoff/sce_part.toml` and `signoff/sce_top.toml`).

R9 gives every clock buffer, trunk buffer, leaf buffer and clock-gate copy of both levels an SLVT
master, and runs both ECO stages in the chain:

- **Clock insertion and skew across both levels are met in flat timing for the first time**:
  insertion 576.3 ps against 595 (R8: 699.7), skew across both levels 87.2 ps against 100 (R8:
  113.0), trunk 275.5 to 287.8 ps and partition branches 276.2 to 276.4 ps against 290 each,
  partition clock pins within 12.3 ps against 15. Still over: skew inside a partition (58.5 ps
  against 40), the top's sinks against the partitions' mean (-30.4 to +56.8 ps against 0 to 30 ps
  under) and the SRAM clock pins (up to +35.9 ps against +30).
- **The partition is not signed off in R9**: `SIGNOFF FAIL sce_part: 26 passed; failed: slack, electrical`. It misses setup by 6.8 ps at SS on
  3 endpoints, because its ECO split a test-enable net that also carries that path and added
  51.8 ps to it (-3.4 ps before the ECO), and two pins of one net (`net7575`, behind a BUFx2 from
  placement repair) are over the slew limit at 0.394 ns. R8, with LVT clock trees, met both.
- **The top in R9 is not signed off**: `SIGNOFF FAIL sce_top: 26 passed; failed: electrical,
  levels; open: goals` (`levels` fails because the partition's run fails). Its slack check passes at every corner for the first time in a
  make: setup +8.6, +170.6 and +226.3 ps and hold +31.7, +20.8 and +7.0 ps at SS, TT and FF (R8:
  -12.1 ps setup, -2.9 ps FF hold). One pin is over the slew limit at SS
  (`u_lookup.u_index.beat_data[33]`, 0.356 ns), on the routed database before the ECO as well, and
  the die-aspect goal is on its pending row (its locked formula names figures that the command
  does not write).
- **Flat timing fails** on setup (-6.8 ps, the partition's path above in each copy), FF hold
  (-2.0 ps on one endpoint, `u_part1/sts_idle` into the top) and the clock rows above. The top's
  input ports, padded by the top's ECO to a 17 ps hold target, no longer miss (R8 with the top ECO:
  -4.7 ps on 14 of them). The partition budgets hold at all four placements.
- IR drop, on the SRAMs' Liberty power and strap feeds, is met at both levels and summed: 0.474% + 1.772% = 2.247% against 3% (R8: 2.115%);
  the SLVT clock cells add to it.
- Every mutant survivor of the functional mode that has an equivalence argument is proved:
  partition 95 and 99 and top 13, 95 and 105 (`make formal-mutants`), top 13 under the
  specification's minimum reset length and partition 95 under the interface rule that `lkr_`
  beats come only for open lookups. Partition 107 and top 15 change only the cycle in which an
  output appears and stay listed.

The RTL was frozen at commit `9b7d787`. Five changes followed, each with its reason in
`doc/spec.rst` (RTL freeze):

- the select unit's windows are packed arrays, so that synthesis keeps a register per bit and the
  sign-off `rtl` check can pair them;
- each entry of the top's read intake queue takes the per-read configuration when its beat is
  accepted, so a header held while the staging table is full keeps the configuration in force at
  its acceptance (bench run `held_header`);
- a rest list that crosses a 4 KB boundary is read in two bursts (AXI A3.4.1), and every AR of
  every bench run is checked against the boundary (run `rest_pages`);
- `m_idx_arvalid` and `m_chain_tvalid` are gated by `rst_n` itself, so both are 0 while ARESETn
  is low (run `reset_valid`);
- at 8 lanes the partition's run merge gives one anchor every 4 cycles (run `anchor_rate`,
  `make bench-part-8-lanes`: 4.00 cycles an anchor inside a read, 7.98 before). At 4 lanes,
  as built, the partition's synthesized netlist is the same file as before the change.

Each new run fails on the RTL before its change and passes after it. The front sign-off checks
(lock, design, bench, coverage, mutants) pass at both levels on this RTL. The design's bench of
each level holds its limit of twelve runs, so the new runs are in each level's second bench, which
the coverage and mutant checks run and the bench check and a release run do not.

## Targets

Figures are at the slow corner (SS) with 5% derate and 33 ps uncertainty unless a corner is
named; `runs/runs.rst` holds the runs. R9 is closure run R9 at commit `5760775`
(`runs/r9_closure.rst`), built in three makes from an empty `build/`; "R9 sign-off" is its
sign-off run of a level. R8 is release 1.1, one clean `make signoff` of commit `f3f17fe`
(`runs/r8_closure.rst`), with LVT clock trees.

| target | limit | measured | run |
| --- | --- | --- | --- |
| global route overflow | 0 | 0 in the partition; 17 at the top's first global route (R8: 165), which the detailed route cleared | R9 |
| detailed route violations | 0 | 0 at both levels, and 0 after each level's ECO stage | R9 |
| setup and hold, partition alone, extracted | >= 0 | R9: setup -6.8 ps at SS (3 endpoints; the ECO's split of a test-enable net that carries the path); hold +22.9, +11.8 and +2.4 ps at SS, TT and FF (R8: +0.1 ps at FF). R8: setup +2.5 ps, hold +10.4, +5.1 and +0.1 ps at SS, TT and FF | R9 sign-off; R8 sign-off (PASS) |
| setup and hold, top against the partition's views, extracted | >= 0 | setup +8.6, +170.6 and +226.3 ps, hold +31.7, +20.8 and +7.0 ps at SS, TT and FF (R8: setup -12.1 ps, FF hold -2.9 ps) | R9 sign-off |
| setup WNS, both levels flat, extracted | >= 0 | -6.8 ps at SS (12 endpoints, the partition's path in each copy); R8 with the top's ECO: +2.5 ps | R9, `make flat-timing` |
| hold WNS, both levels flat, extracted | >= 0 | +22.9 ps at SS, -2.0 ps at FF (1 endpoint, `u_part1/sts_idle` into the top); R8 with the top's ECO: -4.7 ps at FF (14, top input ports) | R9, `make flat-timing` |
| clock insertion delay | <= 595 ps | 576.3 ps (R8: 699.7 ps) | R9, `make flat-timing` |
| clock skew across both levels, one derate | <= 100 ps | 87.2 ps (147.6 ps with early and late); R8: 113.0 ps | R9, `make flat-timing` |
| skew inside a partition | <= 40 ps | 58.5 ps (R8: 70.3 ps) | R9, `make flat-timing` |
| partition clock pins: spread, trunk | <= 15 ps, <= 290 ps | 12.3 ps, 275.5 to 287.8 ps (R8: 15.6 ps, 336.7 to 352.3 ps) | R9, `make flat-timing` |
| partition pin to its sinks | <= 290 ps | 276.2 to 276.4 ps (R8: 337.1 to 337.7 ps) | R9, `make flat-timing` |
| top sinks against the partitions' mean | 0 to 30 ps under | -30.4 to +56.8 ps (R8: -48.3 to +64.7 ps) | R9, `make flat-timing` |
| SRAM clock pins after their registers' mean | 0 to +30 ps | +7.2 to +35.9 ps (R8: +6.8 to +46.4 ps) | R9, `make flat-timing` |
| partition budget (461 ps inside) at all four placements | met | met, at least 71.7 ps left (R8: 50.4 ps) | R9, `make flat-timing` |
| port-register skew at the top | <= 55.6 ps (5%) | 40.4 ps at SS (R8: 55.1 ps) | R9 sign-off (clocks) |
| utilization at RTL freeze | 53%, 52% | 53.1% (P4), 52.2% (T3) | `make targets-part`, `make targets-top` |
| SLVT share per level | <= 28% | 2.3% of 83,795 cells (partition), 2.2% of 63,893 (top): the clock trees | R9, `make targets-part`, `make targets-top` |
| utilization on the final database (figure) | -- | 55.3% (partition), 56.0% (top) | R9 |
| scan shift through every chain | all pass | 4 of 4 (partition), 21 of 21 (top with four partitions) | R9, `make scan-shift-part`, `make scan-shift-top` |
| throughput, scaled to 8 lanes | >= 900 anchors per 1,000 cycles | 958 (479 at 4 lanes); 972 at 1.36 anchors per index access (run `sparse`). The scaling rests on the 8-lane partition scoring one anchor every 4 cycles inside a read, which `make bench-part-8-lanes` shows (4.00) | top bench `workload`, `sparse` |
| static IR drop per rail, summed over both levels | <= 3% | 2.247% (0.474% + 1.772%); R8: 2.115%. Not on the specified SRAM powers and bumps | R9 sign-off, `make ir-sum` |
| static IR drop, partition alone | <= 0.75% | 0.474% (R8: 0.393%), on the SRAMs' Liberty power | R9 sign-off |
| static IR drop, top alone | <= 2.25% | 1.772% (R8: 1.722%), on the SRAMs' Liberty power, fed along the whole M9 straps | R9 sign-off |
| slew and capacitance | none over | partition: 2 pins over the slew limit at every corner (0.394 ns at SS, one net behind a BUFx2); top: 1 pin over at SS (0.356 ns, a data net on the routed database) | R9 sign-off |
| die outline | 222.048 x 167.400 and 531.360 x 355.320 um at RTL freeze, area within 1% | as at RTL freeze; areas 37,171 and 188,803 um2; top aspect 1.495 | R9, sign-off goals (partition), `make targets-top` |
| logic cells | 77,000 and 47,000 in the size check | 77,902 and 47,061 at synthesis | R9 sign-off (size) |
| front sign-off (lock, design, bench, coverage, mutants) | PASS | PASS at both levels | R9 sign-off |
| CI (`bash .ci/run`) from a fresh clone | passes | passed in 2,448 s with an empty HOME, beside R9's ECO stages and at the lowest priority | commit `5760775` |

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog: `common/` wrappers, `part/` the partition, `top/` the top, `macros/` SRAM models |
| `tb/` | the partition and top testbenches, and the four-state reset check in `reset_x/` |
| `model/` | the Python reference model, its tests and the case generator |
| `tests/cases/` | generated stimulus and expected records |
| `protocol/` | Murphi models of the lookup protocol |
| `constraints/` | SDC by level, mode, clock and interface |
| `flow/` | ORFS synthesis settings and the own OpenROAD stages, synthesis to final views; the trials `flow/scripts/eco.tcl` and `eco_route.tcl` are outside the build and CI and run at commits `c4f2d40` and `bf006fc` |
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
| `make bench-part-8-lanes` | the partition bench built at 8 lanes with Verilator, run `anchor_rate` |
| `make bump-sources` | the bump feed points of the top's IR analysis, written into `signoff/sce_top.toml` from the top's grid |
| `signoff run signoff/sce_part.toml --only lock,design,bench` | the front sign-off checks of a level |
| `bash .ci/run` | the CI script: the test command of this project |

Stages restart from the first one whose inputs changed in content. `build/` may be a link to a
cache folder; everything in it is rebuilt from committed files.

## Open

The open items, each with its figure, are in `signoff/pending`. The main ones:

- No layout of the RTL at this commit has been signed off (closure run R10, above). With the
  specified SRAM powers and bump feeds the top's IR drop is 3.395% (VDD) and 3.709% (VSS) against
  2.25%, so the summed figure is over 3% too; the grid has not been strengthened yet. The
  partition's is 0.474%.
- The AND of `rst_n` into `m_idx_arvalid` and `m_chain_tvalid` fails the top's shift-mode port
  timing (-1.362 ns at SS); the constraints need an exception for that path, with its reason.
- The partition lost its sign-off in R9 through its ECO stage and one unrepaired net: the ECO
  split a test-enable net that also carries the path `u_merge.state[1]` to `u_merge.pair[0][103]`
  (setup -6.8 ps at SS), and `net7575` behind a BUFx2 reaches 0.394 ns of slew at two pins. The
  ECO plan now keeps a far load under 60 ps of setup slack on its driver and splits every data net
  with a load over the 0.28 ns slew target (`flow/scripts/eco_buffer.tcl`), which R10 is the first
  run to use. R8 (release 1.1, LVT clock trees) met both.
- R9 and R10 are not one clean make each: each ran as several makes at several commits, each going
  on from the stages the one before had finished. No `signoff run --release` was run on either.
- The mutant proof of partition 95 (`make formal-mutants`) was undecided at its 1,200 s limit
  while two detailed routes shared the machine; the other four survivors' proofs passed on this
  RTL.
- A configuration write whose acknowledge reaches the register block in the same `pclk` cycle
  as a core reset completes with PSLVERR and still takes effect (found by a simulation sweep of the
  reset's offset, 38 and 39 ns into a `SEED` write). The interface states it. AMBA APB allows a
  write with PSLVERR to have changed the register, and the RTL is unchanged.
- The new bench runs of each level (`held_header`, `rest_pages`, `reset_valid`, `anchor_rate`)
  are in the second bench, since each design's bench is at the command's limit of twelve runs, so
  a release run does not count them.
- Flat timing misses setup by the partition's path above and FF hold by 2.0 ps on one path
  (`u_part1/sts_idle` into the top). Skew inside a partition (58.5 ps against 40), the top's sinks
  against the partitions' mean (-30.4 to +56.8 ps against a window 0 to 30 ps under it) and the
  SRAM clock offsets (up to +35.9 ps against +30) are not met; insertion and skew across both
  levels are.
- The clock-gate enables fan out to every copy of their gate with no duplicated last gate
  (design review row C5), and the partition's minimum input delays are still 0 against the
  partitions' mean clock arrival (row C4).
- The die-aspect goal reads figures named `width_um` and `height_um`, which the sign-off command
  writes as `die_width_um` and `die_height_um`, so it stays open; `make targets-top` reads 1.495.
- Slew repair builds chains of buffers along a net's tree; timing-driven placement removed most of
  them in the partition, and the top still has them.
- Mutant survivors partition 107 and top 15 change only the cycle in which an output appears.
  `sparse`, `bank_pairs` and the new runs stay a second bench, since the design's bench holds
  twelve runs at most.
- The partition's rate drops from 8.0 to about 10 cycles an anchor on reads of mixed size, because
  every contested claim holds backtracking for about 13 cycles.
