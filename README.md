# Kirkland-SCE

Kirkland-SCE is the minimizer seed-and-chain engine that sits beside one LPDDR5X channel of a
long-read mapping accelerator. Reads arrive as 2-bit bases on a 64-bit AXI4-Stream, window
minimizers are looked up in a reference index in channel memory over a 128-bit AXI4 read port, and
the anchors are sorted, chained with Minimap2's gap cost and skip heuristic and backtracked into
chain records on a second 64-bit AXI4-Stream. It is built in ASAP7 for a 900 MHz core clock as a
top (`sce_top`) with four placements of one hardened partition (`sce_part`).

![Placed top (run T3)](doc/layout.png)

**Status: not signed off.** This is the first pass of both levels past placement. Both levels
have a clock tree and a global route, and the flow has stages through detailed route, final
database, netlist, SPEF, GDS and the partition's routed views (`make signoff` runs them all). The
partition does not meet timing and its global route overflows on M2 and M4; its first detailed
route ran out of memory beside the top's and has not been run again. The top's detailed route was
stopped in its second iteration, since the first pass's ten would not have ended within the
session. Neither level has a GDS or a full sign-off run yet. The top is built against the partition's clock-tree views. The front
sign-off checks pass at both levels, and the RTL is frozen at commit `9b7d787` (`doc/spec.rst`,
RTL freeze). What is open is listed below and, a row each, in `signoff/pending`.

## Targets

Placement and clock-tree figures are at the slow corner (SS, LVT first) with 5% derate and 33 ps
uncertainty; `runs/runs.rst` holds the runs. The figures of runs P6, P7 and T4 come from the flow at
commit `cf8a9f5`, whose stage inputs are unchanged since (P6 from the clock-tree settings of
`bd8dd7b`). Figures from commit `0f00483` or earlier are marked.

| target | limit | measured | run |
| --- | --- | --- | --- |
| setup WNS after the clock tree, partition | >= 0 | -98.4 ps | P7 |
| setup WNS after global route, partition | >= 0 | -252.3 ps, hold -33.9 ps | P7 |
| global route overflow, partition | 0 | 30,234 (M2 17,081, M4 13,070) | P7 |
| setup WNS after the clock tree, top | >= 0 | -5.7 ps, hold +9.9 ps | T4 |
| global route overflow, top | 0 | 0, setup -9.8 ps and hold +13.4 ps after repair | T4 |
| detailed route violations, top | 0 | 22,159 after the first iteration, 16,267 when stopped | T4 |
| utilization at RTL freeze, partition | 53% | 53.1% | P4, `make targets-part` |
| utilization at RTL freeze, top | 52% | 52.2% | T3, `make targets-top` |
| plain channel between partition rows | <= 12 um | 10.008 um | T4, `make targets-top` |
| SLVT share per level | <= 28% | 0% of 83,925 and of 61,411 cells (LVT only) | P7, T4 clock tree, `make targets-part`, `make targets-top` |
| utilization after the clock tree (not a target) | | 55.7% and 55.8%, with 6,177 and 9,985 hold buffers | P7, T4 |
| throughput, scaled to 8 lanes | >= 900 anchors per 1,000 cycles | 958 (479 at 4 lanes) | top bench `workload` |
| clock insertion delay | <= 595 ps | not met: the partitions' registers are clocked at 720 ps on average, the top's at 729 ps; the partition's own tree takes about 360 ps against its 250 ps budget | T4, P6 |
| clock skew across both levels | <= 100 ps | not met: about 110 ps inside a partition | P6 |
| static IR drop per rail | <= 3% | not measured: no sign-off run on a routed database yet | |
| partition budgets at all four placements | hold | not measured: no routed flat timing yet | |
| partition logic cells | 78,000 in the size check | 70,984 | P3, at `0f00483` |
| top logic cells | 42,000 in the size check | 43,028 (missed) | T1, at `0f00483` |
| front sign-off (lock, design, bench, coverage, mutants) | PASS | PASS at both levels, lines 100% and 99.4%, branches 99.8% and 98.7% | `signoff run --only` at `345626e` |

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
the slang front end, KLayout with its Python module, Verilator, Icarus Verilog, Python 3 with pytest,
rumur (for `make model`) and the installed `signoff` command, which is the project's sign-off. Only
`SIGNOFF PASS` counts as signed off.

## Use

| command | what it does |
| --- | --- |
| `python3 -m pytest -q model` | model tests and the check of every generated case |
| `python3 model/gen_cases.py` | writes `tests/cases/` again |
| `make model` | runs both Murphi models (outside CI) |
| `make place-part`, `make place-top` | synthesis, floorplan, power grid, scan and placement of a level |
| `make gds-part`, `make views-part`, `make gds-top` | the rest of the flow: clock tree, routing, final database, netlist, SPEF, GDS and the partition's LEF and Liberty |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, then the own checks |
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

- The partition does not route in M2 to M5 at this size and floorplan. Its global route leaves
  30,234 overflows, all on the horizontal layers, because the SRAMs fill the south band and the pins
  sit in the upper 36 um of the east edge. Spreading the cells (run P7) halved the overflow but cost
  100 ps of setup on the sorter's broadcast of its insert key. Its first detailed route held 26.8 GB
  after 29 minutes and was stopped when the machine ran out of memory. The flow cuts the detailed
  route off after four iterations in the partition and ten at the top for this pass.
  `runs/p7_partition_routing.rst` has the figures.
- The clock trees miss insertion and skew. Most partition flops sit behind one of 137 clock gates,
  and the tree builder puts the gates four levels down and pads the ungated registers to match.
  `runs/p5_partition_clock_tree.rst` has the trials.
- Hold repair inserts about 6,200 buffers in the partition and 10,000 at the top, most of them on
  scan paths between flops of different gated branches.
- The top is built against the partition's clock-tree views, so its hold against the routed
  partition will be judged only by the sign-off run and flat timing, neither of which has run yet.
- None of the own checks (flat timing, insertion and skew, IR sum, scan shift, targets) has run on
  a routed database yet. Each was seen to fail on a bad input (`doc/verification.rst`), and the
  scan shift and target checks ran on placed databases.
- The north band is 8 um high where the plan drew 12.6 um. With the partitions at 222 x 167 um,
  the 15 um band of the first top runs left the top at 47.6% (runs T1 and T2).
- The top has 43,028 logic cells against the 42,000 that its size check allows. The lookup's
  64-entry outstanding-read table, with a rest-of-list address for every ARID, is the largest part.
- The cache banks stand against the partitions' inner edges, where the plan centres them with logic
  on both sides, so the south partitions' pins face a macro.
- Mutants that survive the benches are listed in `doc/verification.rst`; both bars are met.
- The partition's rate drops from 8.0 to about 10 cycles an anchor on reads of mixed size, because
  every contested claim holds backtracking for about 13 cycles.
