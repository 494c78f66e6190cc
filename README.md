# dachstein-pgc

dachstein-pgc is the pattern expander and response compactor of a burn-in board driver
chip, in IHP SG13G2 at 117.6 MHz (8.5 ns). The host loads compressed stimulus over
AHB-Lite; the top level `pgc_top` expands it into one 54-bit vector per period of 4 to 64
cycles and broadcasts it to four socket-group partitions `pgc_group`, each of which drives
32 channels with cycle-resolution edges and compacts 64 compare inputs into eight MISRs.
The design holds 13 SRAMs (`RM_IHPSG13_1P_512x64_c2_bm_bist`) and a black-box thermal
sensor, in two levels: the group is hardened once and placed four times.

![routed top](doc/images/pgc_top_routed.png)

The picture is the routed and repaired top (`make top-image-routed`, from the GDS of the release 1.1 run, `pgc_top eco`): the
four groups at the corners, the spine between them with the SRAM stacks (banks 0 and 1 in
the north, the fail log and banks 2 and 3 in the south), the sensor at the north edge, and
the TopMetal2 supply stripes running east to west. The routed group alone, from the same run, is in
`doc/images/pgc_group_routed.png`.

## State

Both levels are **signed off**: one `make signoff` on a clean checkout of b05390d ended
`SIGNOFF PASS` on `pgc_group` (29 checks passed) and on `pgc_top` (30 passed). Release
**1.1** is 64a16e5, which builds the same layouts as b05390d and adds early Liberty views
to the hand-off; later commits change only documents. RTL is frozen at ad8f77e. Release
1.0 (26e4ffe) had ended `SIGNOFF OPEN` on slew and capacitance misses left by the
post-route repair. Release 1.1 changes that repair, which now drives nets from their
extracted loads (`runs/eco_drive_round.rst`).
DRC, LVS, routing, antennas, setup and hold pass at every corner in both modes on both
levels, and so does flat timing across the levels. `signoff run --release`, which allows
nothing open, also ends `SIGNOFF PASS` on each level. The project's own checks pass except
the group's utilization after routing (59.8%, open below).

Only `SIGNOFF PASS` from the `signoff` command is signed off. The figures below come from
that run (`runs/signoff_release_1_1.rst`, recorded with `--record` in `runs/signoff.csv`),
and the views from `make handoff` of 64a16e5 in the same checkout, which adds the early
Liberty views and leaves the flow of b05390d as it is.

| target | specification | measured | run |
|---|---|---|---|
| pattern clock, group | 8.5 ns at slow, hold at fast, extracted, 5% OCV | setup +0.311 ns, hold +0.070 ns, in func and shift | `signoff`, `pgc_group eco`, release 1.1 run |
| pattern clock, top | as above | setup +0.554 ns, hold +0.067 ns, in func and shift | `signoff`, `pgc_top eco`, release 1.1 run |
| flat timing, both levels | met at both corners in every mode | setup +0.391 ns (func, slow), hold +0.000 ns (fast, met, at `run_stop`), every loaded net annotated | `make checks-flat`, release 1.1 run |
| vector gap at period 4 | at most 4 cycles | 4 (`FIGURE vector_gap_cycles`) | bench `test=workload`, release 1.1 run |
| drive latency at offset 0 | at most 6 cycles | 5 (`FIGURE drive_latency_cycles`) | bench `test=workload`, release 1.1 run |
| latency spread over groups | 0 | 0 (`FIGURE drive_latency_spread_cycles`) | bench `test=workload`, release 1.1 run |
| compare pin to MISR | at most 4 cycles | 3 (by design, `doc/plan.rst`) | RTL |
| group cells | about 17,000 | 15,763 synthesized, 18,637 placed, 20,855 routed (3,050 flip-flops) | release 1.1 run |
| top's own cells | about 11,000 | 14,111 synthesized, 19,930 routed (3,115 flip-flops) | release 1.1 run |
| total cells | about 79,000 | 103,350 routed (4 x 20,855 + 19,930) | `signoff` counts, release 1.1 run |
| utilization | 56% in partitions and top at RTL freeze | group 56.2% placed, 59.8% routed; top 55.8% placed, 58.0% routed (die less the group outlines) | `make group-check-floorplan`, `make top-place`, `make checks`, release 1.1 run |
| outline | group at most 1,132,000 um2, die at most 6,470,000 um2, 1.20 to 1.30 | group 1,026.24 x 1,099.98 um (1,128,843 um2); die 2,880.4 x 2,243.96 um (6,463,545 um2), 1.284:1 | `signoff` goals, release 1.1 run |
| plain channels | at most 25 um | 11.66 to 20.16 um | `make checks`, release 1.1 run |
| static IR drop | 3% per rail (group 1%, top 2%), sensor 1% | group 0.045%, top 0.184%; sensor pins 0.106% and 0.109% (estimate, vectorless group power) | `signoff`, `make checks`, release 1.1 run |
| DRC, LVS | clean, no waiver | both levels 0 DRC markers and LVS clean | `signoff`, release 1.1 run |
| slew, capacitance | 1 ns in the SDC, Liberty limits | no pin over its limit on either level | `signoff`, release 1.1 run |
| line and branch coverage | 90% | group 100% and 100%, top 100% and 99.5% | `signoff`, release 1.1 run |
| scan | full scan, chains of about 1,000 at most | 20 chains: 16 of 762 or 763 in the groups, 3 of 974 and one of 193 in the top; shift simulation passes | `make scan-shift-group`, `scan-shift-top`, release 1.1 run |

## Closed and open

Closed:

- The specification (`doc/interface.rst`, `doc/plan.rst`), the review table
  (`doc/design_review.rst`, with the review of the outline at RTL freeze) and the
  reference model (`model/`, `doc/model.rst`).
- The RTL of every unit at full size, frozen at ad8f77e.
- The testbench: ten runs ending in BENCH PASS on the RTL and on both levels' netlists
  (`gatesim`), coverage above 90%, mutants at both levels (`doc/verification.rst`).
- Scan: 20 chains stitched by location and checked in CI and on the final layouts, shifted
  on the final netlists; the reset X check finds no unknown control output.
- Both levels on the outline of RTL freeze (`doc/plan.rst`, outline), routed without a
  marker on TopMetal1's legal 3.28 um pitch (`runs/pgc_top_legal_tracks.rst`), repaired
  after routing in two scripted passes (`flow/eco.tcl`, `make group-eco`, `make top-eco`)
  that drive long nets from their extracted loads, and signed off: `SIGNOFF PASS` on both
  levels (DRC, LVS, antennas, IR drop, equivalence, crossings, clocks, slew and
  capacitance, setup and hold in both modes at every corner).
- The group's spine-side ports budgeted from flat timing, one set for all four placements
  (`doc/plan.rst`, port budgets), and flat timing met across both levels.
- Hand-off views built and checked by `make handoff` (`doc/integration.rst`), with an
  early Liberty view of each level and corner for `read_liberty -min`, the sensor record
  (`doc/sensor.rst`) and the integration notes. Every check of the hand-off passes.

Open:

- The group's utilization after routing is 59.8%, over the 56% within 3 points that
  `make checks` allows; the 56% target of RTL freeze is met at placement (56.2%). The
  clock tree, hold buffers and repairs add 3.6 points; four attempts are recorded in
  `runs/pgc_group_outline_freeze.rst`.
- Flat hold at the fast corner has no margin at the top's `run_stop`, `run_resume` and
  `run_start` inputs (+0.000, +0.015 and +0.016 ns, met). Their budgets count from a group
  register's clock, which the top's sign-off reads from the group's view (+0.067 ns) and
  flat timing from the group's own tree.
- The kit's antenna deck made stricter (`signoff help closing`), which `signoff` does not
  run, finds three gates inside the group copies at ratios of 205.4 to 206.3 on the top's
  final GDS (limit 200; up to 220 may stand by that note), `runs/signoff_release_1_1.rst`.
- The SRAM clock pins are not taken ahead of the registers' tree by hand, as the plan
  first said; setup is met at both levels without it.

The project's own open item stands in `signoff/pending` under a key without a colon.
No row of that file names a check of `signoff`, since none is open.

## Test

```
make ci
```

This is what `.ci/run` calls. It runs the model's self-test and regenerates the cases,
checks the sensor views, runs `signoff run --only lock,design,bench,coverage,mutants` on
both levels, takes the group through placement with its floorplan and scan chain checks
and `signoff run --early`, writes the group's views, and takes the top through placement
with its floorplan and scan chain checks and `signoff run --early` on its synthesized
netlist. A clean clone of b4fabf1 passed `bash .ci/run` in 13 minutes on this machine
(15 cores, shared with other runs).

`make signoff` rebuilds both levels from a clean checkout to GDS, with both levels'
post-route repairs, runs `signoff` on each (the group's beside the top's build) and then
the project's layout checks, flat timing and the netlist simulations (`flow/signoff.mk`,
summary in `build/signoff_run`). The release 1.1 run took 1 hour 31 minutes on this machine.
`make handoff` then writes the hand-off views into `build/handoff` and checks each one
(`doc/integration.rst`).

Required tools, as installed on the build machine: `signoff` (the project's sign-off
command), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with
`read_slang`), Verilator 5, Icarus Verilog, KLayout, Python 3.11, and the IHP SG13G2 kit in
`$PDK_ROOT`.

## Make targets

| target | what it does |
|---|---|
| `group-synth`, `group-floorplan`, `group-place` | the group through synthesis, floorplan (SRAMs, pins, grid, scan flip-flops) and placement (scan chains) |
| `group-check-floorplan` | the group's floorplan and scan chain checks on its placed database |
| `group-final`, `group-eco` | the group to GDS, and its post-route repair in two passes (variants `eco_first` and `eco`) |
| `group-views`, `group-final-views` | the group's abstract and per-corner Liberty, from placement (estimates) or from the repaired layout |
| `top-synth`, `top-floorplan`, `top-place`, `top-final`, `top-eco` | the top through placement, with its checks and picture, to GDS, and its post-route repair in two passes |
| `checks`, `checks-flat` | the project's layout checks and flat timing on the final layouts (`doc/checks.rst`) |
| `scan-shift-group`, `scan-shift-top`, `xcheck-group`, `xcheck-top` | the netlist simulations |
| `signoff` | everything above from a clean checkout, then `signoff` on both levels |
| `handoff`, `handoff-selftest` | the hand-off views with their checks, and each check run on a bad input |
| `ci` | the checks that CI runs |

Build products go to `build/`, which is not part of the repository.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog of both levels, one module per file |
| `tb/` | the testbench, the netlist simulations and the models the project's own runs need |
| `model/`, `tests/cases/` | the reference model and the generated cases with their generator |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | the flow settings and Tcl hooks of both levels, the ECO stage, the project's checks and the hand-off scripts |
| `views/` | the thermal sensor's LEF and Liberty |
| `signoff/`, `designs/` | the sign-off configurations, locked limits, open items and design descriptions |
| `doc/` | specification, plan, review, unit descriptions, verification, layout checks, integration notes, sensor record |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv` |
