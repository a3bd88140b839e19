# Kirkland-SCE

Kirkland-SCE is the minimizer seed-and-chain engine that sits beside one LPDDR5X channel of a
long-read mapping accelerator. Reads arrive as 2-bit bases on a 64-bit AXI4-Stream, window
minimizers are looked up in a reference index in channel memory over a 128-bit AXI4 read port, and
the anchors are sorted, chained with Minimap2's gap cost and skip heuristic and backtracked into
chain records on a second 64-bit AXI4-Stream. It is built in ASAP7 for a 900 MHz core clock as a
top (`sce_top`) with four placements of one hardened partition (`sce_part`).

![Routed top with its four partitions (closure run R12)](doc/layout.png)

**Status: both levels sign off in closure run R12 (`SIGNOFF PASS`), and flat timing meets the
insertion (583.7 ps against 595) and skew (84.0 ps against 100) targets again, but `make
flat-timing` fails on three of its own clock figures, so `make signoff` ends with exit 1. R12 is
not one clean `make signoff`: it continues R11's build (below). The requirements' sign-off, one
`make signoff` from a clean checkout with `SIGNOFF PASS` at every level and every own check
passing, therefore does not hold: it has not been run, flat timing would fail it, and no `signoff
run --release` was made.** Release
1.1 is commit `f3f17fe`, recorded by closure run R8 (`runs/r8_closure.rst`), with the partition
signed off and the top open; release 1.0 is commit `51928be` (run R2). The RTL has five changes
after release 1.1 (listed below the status), so neither release is of this RTL.

The figures in this file come from closure run R12 (`runs/r12_closure.rst`) unless a row names
another run. R12 goes on from closure run R11's build (`runs/r11_closure.rst`, four makes at
`1557714`, `6c4b289`, `0281aa8` and `eb53de3`): its partition and the top up to the detailed route
are R11's databases, which `scripts/stage.sh` read as unchanged at `eed95ff`. R12 adds the top's
clock ECO stage, `make clock-top` (`flow/scripts/clock_eco.tcl`, settings in
`flow/sce_top/clock_eco.tcl`), on R11's routed top:

- each SRAM branch buffer hangs on the input net of the leaf buffer that the leaf builder had put
  above it (the cache SRAM `g_bank[1]` had a leaf buffer of its own, 21 ps);
- `clkbuf_4_6_0_clk_spine`, which drove five leaf buffers 40 to 90 um away at up to 158 ps of
  input slew, stands nearer them;
- the east H leg is a BUFx10, so that the east partitions' clock pins come 8 ps before the west
  ones instead of 15 ps;
- the four trunk nets are routed again on M6 and M7.

The top's ECO stage then starts from that database, and now also sizes the cells of its worst
setup path at SS while it misses 10 ps, as the partition's does. R11's layout otherwise stands:
the top's mesh laid from the bump grid, the partition ECO's setup sizing, the reset ports bounded
by the mode's core period and hold pads on the top's paths from the partitions' outputs to 15 ps.

**The partition is signed off in R12**: `SIGNOFF PASS sce_part: 28 passed` (not applicable:
frozen, antenna, rebuilt, levels, faults, record), on R11's databases, with R11's figures: setup
+14.4 ps at SS, hold +2.4 ps at FF, no pin over a slew or capacitance limit, static IR drop 0.474%
with the specified SRAM powers, power 45.3 mW. **The top is signed off in R12**: `SIGNOFF PASS
sce_top: 29 passed` (not applicable: frozen, antenna, rebuilt, faults, record), with `levels` and
the goals, the die aspect among them (1.495), passing. Its timing reports read `func` setup +19.2, +173.9 and +235.6 ps
and hold +21.3, +12.2 and +4.3 ps at SS, TT and FF, and `shift` setup +512.3 ps at SS (R11's top:
setup +1.0 ps at SS; the README of R11 gave the port item's +138.1 ps as that figure). No pin
is over a slew limit, port-register skew is 42.5 ps against 55.6, and the static IR drop, fed at
the bumps with the specified SRAM powers, is 1.049% (VDD) and 1.227% (VSS) against 2.25%, worst
over `u_part3`, as in R11. Summed over both levels the drop is 1.701% per rail (0.474% + 1.227%)
against 3% (`make ir-sum`). The targets of both levels, the pin tables, scan shift at both levels
and the four-state reset check pass; `runs/signoff.csv` is written by both runs' `--record`.

Flat timing of R12 (`make flat-timing`) reads insertion 583.7 ps against 595 (R11: 613.3) and
skew across both levels 84.0 ps against 100 (R11: 118.1), from `u_part1`'s earliest register
(499.7 ps) to the top's `u_lookup.u_result.positions[31]` (583.7 ps); the SRAMs are no longer
the latest sinks. The partition clock pins' spread is 9.7 ps against 15 (R11: 15.5). Setup is
+14.4 ps at SS and hold +21.3 ps at SS and +2.4 ps at FF, and every partition budget holds. It
fails on three figures of its own: the trunk to `u_part0` and `u_part2` at 291.0 and 290.9 ps
against 290 (R11: 293.1), skew inside a partition 58.5 ps against 40 (the partition's own tree,
unchanged since R9), and the top's sinks up to +59.4 ps above the partitions' mean against a
window from 30 ps under it to the mean (R11: +90.3). The SRAMs stand +7.2 to +35.9 ps after their
partition's register mean, against +30, as in R11; the check prints that figure and does not fail
on it.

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
named; `runs/runs.rst` holds the runs. R12 is closure run R12 (`runs/r12_closure.rst`) and R11
closure run R11 (`runs/r11_closure.rst`), whose routed databases R12 goes on from; "R12 sign-off"
is R12's sign-off run of a level. R9 is closure run R9 at commit `5760775`, on the RTL
before the changes above. R8 is release 1.1 (`runs/r8_closure.rst`).

| target | limit | measured | run |
| --- | --- | --- | --- |
| global route overflow | 0 | 0 at both levels | R11 |
| detailed route violations | 0 | 0 at both levels (R11), and 0 after the top's clock ECO and ECO stages | R12 |
| setup and hold, partition alone, extracted | >= 0 | setup +14.4, +187.6 and +221.7 ps, hold +22.9, +11.8 and +2.4 ps at SS, TT and FF | R12 sign-off |
| setup and hold, top against the partition's views, extracted | >= 0 | `func`: setup +19.2, +173.9 and +235.6 ps, hold +21.3, +12.2 and +4.3 ps at SS, TT and FF; `shift`: setup +512.3 ps at SS (R11: `func` setup +1.0 ps at SS) | R12 sign-off (slack) |
| setup WNS, both levels flat, extracted | >= 0 | +14.4 ps at SS (R11: +1.0 ps) | R12, `make flat-timing` |
| hold WNS, both levels flat, extracted | >= 0 | +21.3 ps at SS, +2.4 ps at FF | R12, `make flat-timing` |
| clock insertion delay | <= 595 ps | 583.7 ps, `u_lookup.u_result.positions[31]` last (R11: 613.3 ps, the top's cache SRAM last) | R12, `make flat-timing` |
| clock skew across both levels, one derate | <= 100 ps | 84.0 ps (149.0 ps with early and late); R11: 118.1 ps | R12, `make flat-timing` |
| skew inside a partition | <= 40 ps | 58.5 ps (not met) | R12, `make flat-timing` |
| partition clock pins: spread, trunk | <= 15 ps, <= 290 ps | 9.7 ps, 281.3 to 291.0 ps (trunk not met at `u_part0` and `u_part2`); R11: 15.5 ps, 277.6 to 293.1 ps | R12, `make flat-timing` |
| partition pin to its sinks | <= 290 ps | 276.3 to 276.9 ps | R12, `make flat-timing` |
| top sinks against the partitions' mean | 0 to 30 ps under | -24.2 to +59.4 ps (not met); R11: -22.8 to +90.3 ps | R12, `make flat-timing` |
| SRAM clock pins after their registers' mean | 0 to +30 ps | +7.2 to +35.9 ps (not met; printed, not judged by the check) | R12, `make flat-timing` |
| partition budget (461 ps inside) at all four placements | met | met | R12, `make flat-timing` |
| port-register skew at the top | <= 55.6 ps (5%) | 42.5 ps at SS (R11: 43.6 ps) | R12 sign-off (clocks) |
| utilization at RTL freeze | 53%, 52% | 53.1% (P4), 52.2% (T3) | `make targets-part`, `make targets-top` |
| SLVT share per level | <= 28% | 2.3% of 83,802 cells (partition), 2.7% of 64,757 (top): the clock trees | R12, `make targets-part`, `make targets-top` |
| utilization on the final database (figure) | -- | 55.3% (partition), 56.5% (top) | R12, `make targets-part`, `make targets-top` |
| scan shift through every chain | all pass | 4 of 4 (partition), 21 of 21 (top with four partitions) | R12, `make scan-shift-part`, `make scan-shift-top` |
| throughput, scaled to 8 lanes | >= 900 anchors per 1,000 cycles | 958 (479 at 4 lanes); 972 at 1.36 anchors per index access (run `sparse`). The scaling rests on the 8-lane partition scoring one anchor every 4 cycles inside a read, which `make bench-part-8-lanes` shows (4.00) | top bench `workload`, `sparse` |
| static IR drop per rail, summed over both levels | <= 3% | 1.701% per rail (0.474% + 1.227%) | R12 sign-off, `make ir-sum` |
| static IR drop, partition alone | <= 0.75% | 0.474%, with the specified SRAM powers (power 45.3 mW, SRAMs 26.2 mW) | R12 sign-off |
| static IR drop, top alone | <= 2.25% | 1.049% (VDD), 1.227% (VSS), fed at the bumps with the specified SRAM powers (power 219.1 mW) | R12 sign-off |
| slew and capacitance | none over | none over at any corner at either level | R12 sign-off |
| die outline | 222.048 x 167.400 and 531.360 x 355.320 um at RTL freeze, area within 1% | as at RTL freeze; areas 37,171 and 188,803 um2; top aspect 1.495 | R12 sign-off goals, `make targets-top` |
| logic cells | 77,000 and 47,000 in the size check | 77,902 and 47,889 at synthesis (`synth_cells` in `runs/signoff.csv`) | R12 sign-off (size) |
| front sign-off (lock, design, bench, coverage, mutants) | PASS | PASS at both levels | R12 sign-off |
| CI (`bash .ci/run`) from a fresh clone | passes | passed in 2,112 s at the landing of commit `ac5b463`; not run since | CI |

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
| `make eco-part`, `make clock-top`, `make eco-top` | the ECO stages on the routed database, in the chain to `final`: the top's clock ECO, then each level's ECO |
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

- `make flat-timing` still fails, on three of its own clock figures (above): the trunk to the west
  partitions' clock pins 291.0 ps against 290 (the H centre stands at the spine's east strip, so
  the west leg's input crosses the spine), skew inside a partition 58.5 ps against 40 (the
  partition's own tree, not worked on since R9), and the top's registers up to +59.4 ps above the
  partitions' mean against a 30 ps window under it (the top's own sinks alone span 500.1 to
  583.7 ps, wider than the window). Insertion and skew across both levels, the targets of the
  requirements, are met.
- The tree stage still hangs each SRAM branch buffer below a leaf buffer, and still leaves
  `clkbuf_4_6_0_clk_spine` far from its leaves; the clock ECO stage mends both on the routed
  database by name (`flow/sce_top/clock_eco.tcl`). A new top layout whose tree names differ needs
  its settings read again from a trace of its clock paths.
- R12 is not one clean make: it goes on from R11's databases (built by four makes at four commits)
  with the clock ECO and the top's later stages. The partition ECO stage's stamp was recorded
  again by hand after two changes of `flow/scripts/eco_buffer.tcl` that do not change the
  partition's stage (`runs/r12_closure.rst`). No `signoff run --release` was run.
- The top's ECO padded 357 data pins for hold, one of them a cache SRAM address pin; most are on
  paths from the partitions' outputs to the 15 ps target. The target is a margin for the
  difference between the partition's FF view and flat timing, not a derived figure.
- `flow/scripts/clock_eco.tcl` repeats the ECO stage's route-again block of
  `flow/scripts/eco_buffer.tcl` (DRT-1231 retry, antenna rounds, fill), as `duplicates` lists;
  both files ran in R12 as they are.
- A configuration write whose acknowledge reaches the register block in the same `pclk` cycle
  as a core reset completes with PSLVERR and still takes effect (found by a simulation sweep of the
  reset's offset, 38 and 39 ns into a `SEED` write). The interface states it. AMBA APB allows a
  write with PSLVERR to have changed the register, and the RTL is unchanged.
- The new bench runs of each level (`held_header`, `rest_pages`, `reset_valid`, `anchor_rate`)
  are in the second bench, since each design's bench is at the command's limit of twelve runs, so
  a release run does not count them.
- The clock-gate enables fan out to every copy of their gate with no duplicated last gate
  (design review row C5), and the partition's minimum input delays are still 0 against the
  partitions' mean clock arrival (row C4).
- Slew repair builds chains of buffers along a net's tree; timing-driven placement removed most of
  them in the partition, and the top still has them.
- Mutant survivors partition 107 and top 15 change only the cycle in which an output appears.
  `sparse`, `bank_pairs` and the new runs stay a second bench, since the design's bench holds
  twelve runs at most. Every other survivor with an equivalence argument is proved
  (`make formal-mutants`); partition 95, undecided at 1,200 s in R10's session, proved in 656 s
  and 826 s on this RTL with the machine otherwise running two flows.
- The partition's rate drops from 8.0 to about 10 cycles an anchor on reads of mixed size, because
  every contested claim holds backtracking for about 13 cycles.
- The grid trial (`runs/r11_closure.rst`) ranks grids by OpenROAD's own drop analysis, whose
  figures are about nine times sign-off's on R10's grid and whose worst node lies at a top SRAM,
  not over a partition; only sign-off's `ir` judges the grid.
