# dachstein-pgc

dachstein-pgc is the pattern expander and response compactor of a burn-in board driver
chip, in IHP SG13G2 at 117.6 MHz (8.5 ns). The host loads compressed stimulus over
AHB-Lite; the top level `pgc_top` expands it into one 54-bit vector per period of 4 to 64
cycles and broadcasts it to four socket-group partitions `pgc_group`, each of which drives
32 channels with cycle-resolution edges and compacts 64 compare inputs into eight MISRs.
The design holds 13 SRAMs (`RM_IHPSG13_1P_512x64_c2_bm_bist`) and a black-box thermal
sensor, in two levels: the group is hardened once and placed four times.

![placed top](doc/images/pgc_top_placed.png)

The picture is the placed top (run `pgc_top` placement on 6783d64, `runs/pgc_top_place_2.rst`): the four groups at
the corners as abstracts, the SRAM stacks and the sensor down the spine.

## State

The design is **not signed off**. It is at the trial-netlist stage: full RTL, the
specification, a reference model, a self-checking testbench that passes, constraints by
mode, and both levels placed at 8.5 ns. Clock trees, routing, GDS and the full `signoff`
run have not been made yet, so no figure below is a sign-off figure.

| target | specification | measured | commit, run |
|---|---|---|---|
| pattern clock | 8.5 ns at slow, hold at fast | group +0.735 ns, top +0.903 ns setup WNS at placement (ideal clocks, estimated parasitics, group views estimated); hold not repaired yet (group -0.188 ns, top -0.793 ns before the tree) | group: `make ci` on 124748c; top: `make top-place` on c4d5e82 |
| vector gap at period 4 | at most 4 cycles | 4 (`FIGURE vector_gap_cycles`) | d547a51, bench `test=workload` |
| drive latency at offset 0 | at most 6 cycles | 5 (`FIGURE drive_latency_cycles`) | d547a51, bench `test=workload` |
| latency spread over groups | 0 | 0 (`FIGURE drive_latency_spread_cycles`) | d547a51, bench `test=workload` |
| compare pin to MISR | at most 4 cycles | 3 (by design, `doc/plan.rst`) | RTL |
| group cells | about 17,000 | 15,763 synthesized (15,202 without buffers), 17,543 placed | `make ci` on 124748c (group RTL as at 616c50b) |
| top's own cells | about 11,000 | 16,326 placed, 3,121 flip-flops | `make top-place` on c4d5e82 |
| total cells | about 79,000 | 86,498 placed (4 x 17,543 + 16,326) | as above |
| utilization | 56% in partitions and top | group 56.0% with its SRAMs; top 55.9% over the die less the group outlines | as above |
| outline | rectangle of about 1.25:1 | die 2,944 x 2,143.5 um (6.31 mm2), 1.37:1; group 1,060.32 x 1,050.84 um | as above |
| SRAM stack crossings | under 160 signals per SRAM (TopMetal1) | 53, 129, 139, 139, 40 over banks 0 and 1, the fail log, banks 2 and 3 | `make top-place` on c4d5e82 |
| static IR drop | 3% per rail, 1% at the sensor | not run | |

## Closed and open

Closed at this stage:

- The specification (`doc/interface.rst`, `doc/plan.rst`), the review table
  (`doc/design_review.rst`) and the reference model (`model/`, `doc/model.rst`).
- The RTL of every unit, at full size, with `TIMING_SETS` = 2 chosen at the first
  synthesis (`runs/pgc_group_timing_sets.rst`).
- The testbench: ten runs, all ending in BENCH PASS on the RTL, about 31 s of run time
  (`doc/verification.rst`). Mutants, in CI: 28 of 30 and 19 of 20 caught at the top, 28 of
  30 and 19 of 20 at the group; the survivors change nothing at the ports that the
  specification defines (listed in `doc/verification.rst`).
- Constraints for `func` and `shift` at both levels; `signoff run --early` passes on the
  placed group and the synthesized top.
- Both levels placed at 8.5 ns with positive slack at the slow corner. At 124748c the
  top's worst path ran from the fetch's replay flag to a south-pair SRAM write enable
  (+0.087 ns); c4d5e82 decodes the write enables from the host address alone, and the
  worst path is now run control's clear into the north pair's address (+0.903 ns).

Open:

- The die is 1.37:1, not about 1.25:1: its width is two group outlines and a spine no
  narrower than an SRAM, and its height is two of the shorter group outlines. A narrower,
  taller group outline would bring it nearer 1.25:1; that is left for the outline at
  RTL freeze.
- The group's trial global route overflows by 425 over the lower mask SRAM.
- Scan stitching, clock trees, timing repair, routing, GDS, extraction, IR drop, the
  sensor's record, flat timing across both levels, coverage and the full `signoff` run.

Open items that sign-off reads stand in `signoff/pending`, one row per check with its reason.

## Test

```
make ci
```

This is what `.ci/run` calls. It runs the model's self-test and regenerates the cases,
checks the sensor views, runs `signoff run --only lock,design,bench` on both levels, takes
the group through placement with its floorplan check and `signoff run --early`, writes the
group's views, and takes the top through placement with its floorplan check and `signoff
run --early` on its synthesized netlist. A clean clone took 14 minutes on this machine (15 cores).

Required tools, as installed on the build machine: `signoff` (the project's sign-off
command), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with
`read_slang`), Verilator 5, KLayout, Python 3.11, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Make targets

| target | what it does |
|---|---|
| `group-synth`, `group-floorplan`, `group-place` | the group through synthesis, floorplan (SRAMs, pins, grid, scan flip-flops) and placement |
| `group-check-floorplan` | the group's floorplan check on its placed database |
| `group-views` | the group's abstract and per-corner Liberty from its placed database (estimates) |
| `top-synth`, `top-floorplan`, `top-place` | the top through placement, with its floorplan check and picture |
| `ci` | the checks above, as CI runs them |

Build products go to `build/`, which is not part of the repository.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog of both levels, one module per file |
| `tb/` | the testbench and the models the project's own runs need |
| `model/`, `tests/cases/` | the reference model and the generated cases with their generator |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | the flow settings and Tcl hooks of both levels, and the project's checks |
| `views/` | the thermal sensor's LEF and Liberty |
| `signoff/`, `designs/` | the sign-off configurations, locked limits and design descriptions |
| `doc/` | specification, plan, review, unit descriptions, verification |
| `runs/` | the table of runs and a record of each run that decided something |
