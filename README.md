# Kirkland-SCE

Kirkland-SCE is the minimizer seed-and-chain engine that sits beside one LPDDR5X channel of a
long-read mapping accelerator. Reads arrive as 2-bit bases on a 64-bit AXI4-Stream, window
minimizers are looked up in a reference index in channel memory over a 128-bit AXI4 read port, and
the anchors are sorted, chained with Minimap2's gap cost and skip heuristic and backtracked into
chain records on a second 64-bit AXI4-Stream. It is built in ASAP7 for a 900 MHz core clock as a
top (`sce_top`) with four placements of one hardened partition (`sce_part`).

![Placed top (run T3)](doc/layout.png)

**Status: not signed off.** Both levels are synthesized and placed at 1.111 ns, and the front
sign-off checks pass at both levels. The clock tree, routing, GDS, the full sign-off runs and the
own scripts for flat timing, insertion delay, IR drop, scan shift and reset X checks are open, and so
is every target that needs them. The top misses its cell ceiling.

## Targets

Measured at commit `0f00483` unless the row says otherwise. Placement figures are at the slow corner
(SS, LVT first) with 5% derate and 33 ps uncertainty, before the clock tree; `runs/runs.rst` holds
the runs.

| target | limit | measured | run |
| --- | --- | --- | --- |
| placed setup WNS, partition | >= -55 ps | +8.7 ps | P4 |
| placed setup WNS, top | >= -55 ps | +27.5 ps | T3 |
| utilization, partition | 53% | 53.1% | P4 |
| utilization, top | 52% | 52.2% | T3 |
| plain channel between partition rows | <= 12 um | 10 um as drawn | T3 |
| throughput, scaled to 8 lanes | >= 900 anchors per 1,000 cycles | 958 (479 at 4 lanes) | top bench `workload` |
| clock insertion delay | <= 595 ps | not measured, no clock tree yet | |
| clock skew across both levels | <= 100 ps | not measured, no clock tree yet | |
| SLVT share per level | <= 28% | 0% (LVT libraries only) | synthesis |
| static IR drop per rail | <= 3% | not measured, no routed database | |
| partition budgets at all four placements | hold | not measured, no flat timing yet | |
| partition logic cells | 78,000 in the size check | 70,984 | P3 |
| top logic cells | 42,000 in the size check | 43,028 (missed) | T1 |
| front sign-off (lock, design, bench, coverage, mutants) | PASS | PASS at both levels | `signoff run --only` at `345626e` |

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog: `common/` wrappers, `part/` the partition, `top/` the top, `macros/` SRAM models |
| `tb/` | the partition and top testbenches |
| `model/` | the Python reference model, its tests and the case generator |
| `tests/cases/` | generated stimulus and expected records |
| `protocol/` | Murphi models of the lookup protocol |
| `constraints/` | SDC by level, mode, clock and interface |
| `flow/` | ORFS synthesis settings and the own OpenROAD stages |
| `scripts/` | stage bookkeeping and the floorplan and scan check |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the run table and run records |

## Tools

The project needs OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys with the slang
front end, Verilator, Python 3 with pytest, rumur (for `make model`) and the installed `signoff`
command, which is the project's sign-off. Only `SIGNOFF PASS` counts as signed off.

## Use

| command | what it does |
| --- | --- |
| `python3 -m pytest -q model` | model tests and the check of every generated case |
| `python3 model/gen_cases.py` | writes `tests/cases/` again |
| `make model` | runs both Murphi models (outside CI) |
| `make place-part`, `make place-top` | synthesis, floorplan, power grid, scan and placement of a level |
| `make ci-flow` | the partition through global placement, as CI runs it |
| `signoff run signoff/sce_part.toml --only lock,design,bench` | the front sign-off checks of a level |
| `bash .ci/run` | the CI script: the test command of this project |

Stages restart from the first one whose inputs changed in content. `build/` may be a link to a
cache folder; everything in it is rebuilt from committed files.

## Open

The open items, each with its figure, are in `signoff/pending`. Beyond the stages not yet reached:

- The north band is 8 um high where the plan drew 12.6 um. With the partitions at 222 x 167 um,
  the 15 um band of the first top runs left the top at 47.6% (runs T1 and T2).
- The top has 43,028 logic cells against the 42,000 that its size check allows. The lookup's
  64-entry outstanding-read table, with a rest-of-list address for every ARID, is the largest part.
- The cache banks stand against the partitions' inner edges, where the plan centres them with logic
  on both sides, so the south partitions' pins face a macro. Routing will show whether the top's
  M5 to M7 over the banks serve.
- Mutants that survive the benches are listed in `doc/verification.rst`; both bars are met.
- The partition's rate drops from 8.0 to about 10 cycles an anchor on reads of mixed size, because
  every contested claim holds backtracking for about 13 cycles.
