# dachstein-pgc

dachstein-pgc is the pattern expander and response compactor of a burn-in board driver
chip, in IHP SG13G2, in two speed grades: 117.6 MHz (8.5 ns, release 1.3.2) and 133.3 MHz
(7.5 ns, the 133 MHz grade, release 1.4.2). The host loads compressed stimulus over
AHB-Lite; the top level `pgc_top` expands it into one 54-bit vector per period of 4 to 64
cycles and broadcasts it to four socket-group partitions `pgc_group`, each of which drives
32 channels with cycle-resolution edges and compacts 64 compare inputs into eight MISRs.
The design holds 13 SRAMs (`RM_IHPSG13_1P_512x64_c2_bm_bist`) and a black-box thermal
sensor, in two levels: the group is hardened once and placed four times.

![routed top of the 133 MHz grade](doc/images/pgc_top_133_routed.png)

The picture is the routed top of the 133 MHz grade (`make top-image-routed GRADE=133`, from
the GDS of the release 1.4.2 run): the four groups at the corners, the spine between them with
the SRAM stacks (banks 0 and 1 in the north, the fail log and banks 2 and 3 in the south), the
sensor at the north edge, and the TopMetal2 supply stripes running east to west. Release
1.3's routed top is in `doc/images/pgc_top_routed.png`, its group in
`doc/images/pgc_group_routed.png`, and the ECO's cells around the thermal controller in
`doc/images/pgc_top_thermal_peak_eco.png`.

## State

Two releases are handed off, and both build from this head: release **1.4.2**, the 133 MHz
grade, and release **1.3.2** at 8.5 ns. They carry two repairs of the top's RTL and time the
scan enable in `shift`:

- A `THERM_CTRL` write that disables the thermal controller and sets `pause_enable` no longer
  pauses the run for one cycle. The pause request is the alarm of an enabled controller, so
  a disable drops it at the next edge with any `pause_enable`.
- A resume taken in stopped raises `sts_busy` at the next edge, also when it enters paused or
  has no vector left to issue.
- `scan_en` is timed from its pin in `shift` at both levels, in flat timing and in the
  hand-off SDC: 16.0 ns at the die pin and 27.5 ns at the group pins. The grade group's flow
  builds its tree, and a scripted stage on both tops (`make top-scan-hold`) gives the branch
  that reaches scan flip-flops too early a delay cell.

The RTL and bench changes are patches in `eco/top_repairs/`, which `make eco-peak-sources`
applies after the thermal peak ECO's (`doc/eco.rst`), so release 1.2's RTL and bench stay as
they are. The bench's new run `pause_resume` fails 16 checks without the RTL patch and passes
with it, at 8.5 ns and at 7.5 ns (`doc/verification.rst`, "Pause and resume run"). The scan
enable's budgets and the hold stage are in `doc/plan.rst` ("Scan enable"), and the runs that
decided them in `runs/top_repairs.rst`.

Release **1.4.2** is 03ba6dc, whose code and configurations the head keeps (later commits
change documents, comments and the antenna ECO's self-test). It is release 1.4.1 with two
changes to the grade group's flow, and its top built again on the new group's views
(`runs/grade_group_tree.rst`):

- After the tree, each clock gate whose registers come early against the gated registers'
  mean is moved behind a shared `sg13g2_buf_1` until it meets that mean (`doc/plan.rst`,
  "Group clock tree balance"). Every port register is now within 0.279 ns of the group's mean
  clock arrival at the slow corner, and the registers' skew is 0.49 ns.
- The group ends with the top's antenna ECO stage (`make group-antenna-eco GRADE=133`), which
  guarded the two gates that the stricter deck marked on the new routes.

The figures come from one checkout: `make signoff` on a clean checkout of 7dac483 up to the
group's post-route repair (00:04 to 00:40), then, at 03ba6dc, the group's antenna stage, its
chain check and `make signoff`'s steps from the group's views on, the top's whole build among
them (01:38 to 03:28; `runs/grade_group_tree.rst`). No clean checkout of 03ba6dc or later has
run `make signoff` from its start. In that run:

- `signoff/pgc_group_133.toml` ended `SIGNOFF OPEN` (25 passed, open only the bench fault's
  items): setup +0.100 ns, hold +0.060 ns; 7.65 mW at the workload.
- `signoff/pgc_top_133.toml` ended `SIGNOFF OPEN` (26 passed, open only the bench fault's
  items and `levels`): setup +0.580 ns, hold +0.068 ns; subsystem 43.07 mW.
- Flat timing across both levels meets at both corners in both modes, with `scan_en` timed;
  every project check passes, the stricter antenna deck among them with no gate marked on
  either level; the netlist simulations pass (20 chains, longest 977).
- `make handoff` in the same checkout, on 57f920d, passed all 8 steps, and its SDCs carry `scan_en`'s shift budgets.

Release **1.3.2** is 174f2f4. It is release 1.2's layouts with the ECO `thermal_peak` on
release 1.2's routed top, which now copies the repaired cones as well, and the scan enable
hold stage after it: 280 cells added, 96 removed, none moved. One `make
signoff-release-1.3.2` on a clean checkout of bfda96f (18:48 to 20:44, beside release
1.4.1's run) ended `SIGNOFF PASS` on `pgc_group` (29 passed) and
`signoff/pgc_top_thermal_peak.toml` (31 passed), with every project check and netlist
simulation passing: flat timing at both corners in both modes, no gate marked by the
stricter antenna deck on either level, and the scan shift through all 20 chains. The
group's sign-off, run again on 174f2f4 in the same checkout with the 27.5 ns `scan_en`
budget, ended `SIGNOFF PASS` again (29 passed, shift setup +9.47 ns). `make
handoff-release-1.3.2` then passed all 8 steps, and its SDC carries `scan_en`'s shift
budgets. Later commits change release 1.3.2's build only in comments and in steps that run with
`GRADE=133`; `make handoff-release-1.3.2` passed all 8 steps again on 57f920d in the same checkout.

The bench fault of the grade stays: the `thermal_peak` run's last steps time a sensor result
and a `THERM_PEAK` read against one exact `pat_clk` edge, in slots of 17 `fab_clk` and 40
`pat_clk` cycles that are equal only at 8.5 ns (`eco/thermal_peak/tb.patch`), and the bench
stops with a miss at 7.5 ns. Its earlier steps and the eleven other runs pass at 7.5 ns. So
`bench`, `gatesim`, `coverage` and `mutants` of both grade levels and the top's `levels` stay in
`signoff/pending` (`doc/verification.rst`, "The 133 MHz grade").

Earlier releases stay buildable at their commits: release 1.4.1 at 174f2f4 (`make signoff`;
its group fails `signoff`'s port skew), release 1.4 at c7968f1, release 1.3.1 at fb17b53
(`make signoff-release-1.3.1` at 2b57650), release 1.3 at 942bca7, release 1.2 at b66edaa and
release 1.1 at 64a16e5.

Release 1.2's databases, which `make signoff-release-1.3.2` builds at this head, are the ECO's
starting point and not a release: release 1.2's top has neither of the top's RTL repairs. No
target hands it off or checks it as the shipped top. `make signoff-top-signoff` runs `signoff`
on it as a check of that base, with release 1.2's bench, which has no `pause_resume` run.

| 133 MHz grade | specification | release 1.4.2 (7.5 ns) | release 1.4.1 |
|---|---|---|---|
| pattern clock, group | 7.5 ns at slow, hold at fast, extracted, 5% OCV | setup +0.100 ns, hold +0.060 ns, in func and shift; shift with `scan_en` timed +9.53 ns | +0.101 ns, +0.043 ns |
| pattern clock, top | as above | setup +0.580 ns, hold +0.068 ns, in func and shift; shift with `scan_en` timed +3.309 ns | +0.477 ns, +0.072 ns |
| flat timing, both levels | met at both corners in every mode, run inputs' hold 0.05 ns or more | func: setup +0.361 ns (slow), hold +0.052 ns (fast); shift: setup +2.678 ns, hold +0.052 ns; run inputs at least +0.130 ns of hold; every loaded net annotated | func +0.261 ns, +0.052 ns; shift +1.115 ns, +0.052 ns |
| `scan_en` in shift | 16.0 ns at the die pin | reaches the group pins 24.9 to 26.0 ns after each copy's mean clock arrival (budget 27.5 ns); the hold stage put 3 delay cells on 3 branches (11 endpoints, worst -0.001 ns before) | 25.0 to 27.0 ns, 3 cells |
| group clock tree at slow | release 1.2's open targets: 600 buffers, skew 0.30 ns, latency 2.3 ns | registers' skew 0.49 ns, port registers up to 0.279 ns from the mean (`signoff`'s 0.5 ns), latency 1.58 ns; 848 tree cells with the gates (42 `sg13g2_buf_1` ahead of 47 gates) | 0.82 ns, 0.534 ns (over 0.5), 1.57 ns; 806 |
| power at the workload, typical | subsystem 52 mW or less, a group 7.9 mW or less | subsystem 43.07 mW, group 7.65 mW (clock tree 3.03 mW) | 42.77 mW, 7.56 mW (2.95 mW) |
| cells | - | group 20,093 placed (15,172 logic), top 15,906 (9,696 logic) | 20,062, 15,961 |
| outline and ports | release 1.3's die, group outline and ports | equal to release 1.2's (`signoff` frozen) | equal |
| static IR drop | group 1%, top 2% | group 0.038%, top 0.120% | 0.042%, 0.112% |
| DRC, LVS, equivalence, crossings | clean | clean on both levels | clean |
| antennas, stricter deck | no gate over 200 on either level | no gate marked on either level; the antenna ECO guarded 2 nets of the group (2 diodes) and 1 net of the top (2 diodes) | none marked; 1 net of the top guarded |
| vector gap, drive latency, spread | at most 4, at most 6, 0 cycles | 4, 5, 0 | 4, 5, 0 |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | not judged at 7.5 ns (bench fault, open) | not judged |

| 8.5 ns | specification | release 1.3.2 | release 1.3.1 |
|---|---|---|---|
| pattern clock, group | 8.5 ns at slow, hold at fast, extracted, 5% OCV | setup +0.797 ns, hold +0.070 ns, in func and shift; shift with `scan_en` timed +9.47 ns | +0.797 ns, +0.070 ns |
| pattern clock, top | as above | setup +1.166 ns, hold +0.068 ns, in func and shift; shift with `scan_en` timed +3.386 ns | +1.155 ns, +0.068 ns |
| flat timing, both levels | met at both corners in every mode, run inputs' hold 0.05 ns or more | func: setup +0.980 ns (slow), hold +0.050 ns (fast); shift: setup +2.744 ns, hold +0.047 ns; run inputs at least +0.240 ns of hold; every loaded net annotated | func +0.981 ns, +0.050 ns; `scan_en` not timed |
| `scan_en` in shift | 16.0 ns at the die pin | reaches the group pins 24.9 to 25.9 ns after each copy's mean clock arrival (budget 27.5 ns); the group's own tree 2.1 ns; the hold stage put 1 delay cell on 1 branch (5 endpoints, worst 0.049 ns before) | not timed |
| power at the workload, typical | subsystem 46 mW or less, a group 7.0 mW or less | subsystem 38.25 mW, group 6.72 mW | 38.25 mW, 6.72 mW |
| ECO cells | - | 280 added (234 copied gates, 11 registers, an SRAM pin buffer, 33 repair buffers and a scan enable delay cell) and 23 antenna diodes, 96 removed, 0 moved, 1 resized | 229 added and 19 diodes, 88 removed |
| top's own cells | - | 15,816 placed (9,696 logic), 317,540 um2 | 15,769 |
| static IR drop | group 1%, top 2% | group 0.030%, top 0.102% | the same |
| DRC, LVS, equivalence, crossings, frozen | clean, release 1.2's layout kept | clean; no release 1.2 cell moved | the same |
| antennas, stricter deck | ratio 200, up to 220 may stand | no gate marked on the top's GDS or the group's | none marked |
| line and branch coverage | 90% | group 100% and 100%, top 100% and 99.5% | the same |
| mutants | 26 of 30, and 14 of 20 in control logic | group 28 and 19, top 29 and 20 (default draw) | the same |
| scan | chains of about 1,000 at most | 20 chains, longest 984, shifted on the final netlists | the same |

Only `SIGNOFF PASS` from the `signoff` command is signed off.

### Release 1.3.1 and earlier

Release 1.3.1 is fb17b53. It is release 1.3's design with a stronger testbench: the
RTL, constraints, views, flow and layouts are those of release 1.3, and only `tb/`, the
ECO's bench patch (line offsets) and the specification's text changed. The mutants of
both levels were drawn with the default seed and with seeds 2 to 5, each draw over all
modules and over control logic. With release 1.3's bench the ten draws left 50 survivors,
and four of them failed their bar. Ten new steps in the existing runs catch 21 of the
survivors, and each of the other 29 has a written argument that no sequence allowed by
the specification shows it at the top's ports. All ten draws now pass their bars
(`doc/verification.rst`, "Mutants"; `runs/mutants_release_1_3_1.rst`). Where a survivor
showed a behaviour that the specification left open, the rule was added to
`doc/interface.rst` first (rows M1 to M8 of `doc/design_review.rst`): resets in test mode,
configuration writes while idle, the check's status bits and host reads during the check,
and when the run control decides.

One `make signoff` on a clean checkout of fb17b53 rebuilt release 1.2's databases, built the
ECO on them and ended `SIGNOFF PASS` on `pgc_group` and on
`signoff/pgc_top_thermal_peak.toml`, with the new bench on the RTL and on both netlists,
coverage and the default mutant draw. `signoff run --release` ends `SIGNOFF PASS` on both,
`make signoff-top-signoff` passes on release 1.2's top with the new bench, and `make
handoff` passes. The layouts' final netlists have the same checksums as in the release 1.3
run, so every layout figure below is release 1.3's. Later commits change only documents
and CI, which now also runs coverage and mutants on the shipped top
(`runs/signoff_release_1_3_1.rst`).

Release 1.3 stays at 942bca7, which still builds with `make signoff` (release 1.3.1 builds
the same layouts). Its ECO `thermal_peak` adds the read-only register
`THERM_PEAK` (0x44, the highest thermal result since the controller was enabled) by a
script on release 1.2's routed and repaired top (`doc/eco.rst`,
`runs/pgc_top_thermal_peak_eco.rst`). The ECO copies the changed registers' logic cones
from the patched RTL's synthesis (190 gates, 60 release 1.2 gates kept in place of copies,
88 removed), adds 11 scan registers on free clock leaves and in the chain that passes the
thermal controller (973 to 984), routes only the changed nets, and guards the 7 gates that
the stricter antenna deck marked on release 1.2's top with diodes at their pins. No release
1.2 cell moved. The groups are those of release 1.2, and nothing changes at the ports.

Release 1.2 stays at b66edaa, and every later commit still builds its databases on the way
to the ECO. Release 1.1 stays at 64a16e5.

The figures below come from the release 1.3 run (recorded with `--record` in `runs/signoff.csv`) and its project
checks, which the release 1.3.1 run repeated with the same values, and the views from
`make handoff` in the same checkout. The group's figures are
those of release 1.2, whose layout it keeps.

| power at the workload, typical corner | release 1.1 | release 1.2 | release 1.3 | target |
|---|---|---|---|---|
| subsystem (`pgc_top`'s `power_mw`, each group from its own run) | 62.42 mW | 38.17 mW | 38.25 mW | 46 mW or less |
| one group | 9.51 mW | 6.72 mW | 6.72 mW | 7.0 mW or less |
| the top's own cells | 24.37 mW | 11.27 mW | 11.35 mW | - |

| clock tree | release 1.1 | release 1.2 | release 1.3 | target |
|---|---|---|---|---|
| group clock buffers | 1,099 | 663 | 663 | 600 or fewer (open) |
| group latency / skew at slow (`signoff`) | 3.08 / 0.53 ns | 1.60 / 0.57 ns | 1.60 / 0.57 ns | 2.3 / 0.30 ns or less (skew open) |
| top latency / skew at slow (`signoff`) | 4.55 / 0.34 ns | 2.91 / 0.83 ns | 2.92 / 0.83 ns | - |
| hold delay cells, group / top | 682 / 587 | 278 / 190 | 278 / 190 | half or fewer |
| group utilization after routing | 59.8% | 57.7% | 57.7% | 56% within 3 points |
| flat hold at the top's run inputs | +0.000 ns | +0.279 ns | +0.243 ns | 0.05 ns or more |

| target | specification | measured | run |
|---|---|---|---|
| pattern clock, group | 8.5 ns at slow, hold at fast, extracted, 5% OCV | setup +0.797 ns, hold +0.070 ns, in func and shift | `signoff`, `pgc_group eco`, release 1.3 run |
| pattern clock, top | as above | setup +1.155 ns, hold +0.068 ns, in func and shift (release 1.2: +1.248, +0.068) | `signoff`, `pgc_top thermal_peak`, release 1.3 run |
| flat timing, both levels | met at both corners in every mode | setup +0.981 ns (func, slow), hold +0.050 ns (fast), run inputs at least +0.243 ns of hold, every loaded net annotated | `make checks-flat`, release 1.3 run |
| vector gap at period 4 | at most 4 cycles | 4 (`FIGURE vector_gap_cycles`) | bench `test=workload`, release 1.3 run |
| drive latency at offset 0 | at most 6 cycles | 5 (`FIGURE drive_latency_cycles`) | bench `test=workload`, release 1.3 run |
| latency spread over groups | 0 | 0 (`FIGURE drive_latency_spread_cycles`) | bench `test=workload`, release 1.3 run |
| compare pin to MISR | at most 4 cycles | 3 (by design, `doc/plan.rst`) | RTL |
| group cells | about 17,000 | 15,763 synthesized, 18,637 placed, 19,724 routed (3,050 flip-flops, 128 clock gates) | release 1.3 run |
| top's own cells | about 11,000 | 10,521 synthesized (patched RTL), 15,769 routed (3,124 flip-flops, 67 clock gates) | release 1.3 run |
| total cells | about 79,000 | 94,665 routed (4 x 19,724 + 15,769) | `signoff` counts, release 1.3 run |
| ECO cells | - | 229 added (190 copied gates, 11 registers, 28 buffers) and 19 antenna diodes, 88 removed, 0 moved or resized, 573 nets rerouted | `signoff` frozen and goals, release 1.3 run |
| utilization | 56% in partitions and top at RTL freeze | group 56.2% placed, 57.7% routed; top 54.3% placed (release 1.2), 55.8% routed (die less the group outlines) | `make group-check-floorplan`, `make top-place`, `make checks`, release 1.3 run |
| outline | group at most 1,132,000 um2, die at most 6,470,000 um2, 1.20 to 1.30 | group 1,026.24 x 1,099.98 um (1,128,843 um2); die 2,880.4 x 2,243.96 um (6,463,545 um2), 1.284:1 | `signoff` goals, release 1.3 run |
| plain channels | at most 25 um | 11.66 to 20.16 um | `make checks`, release 1.3 run |
| static IR drop | 3% per rail (group 1%, top 2%), sensor 1% | group 0.030%, top 0.102%; sensor pins 0.094% and 0.097% (estimate, vectorless group power) | `signoff`, `make checks`, release 1.3 run |
| DRC, LVS | clean, no waiver | both levels 0 DRC markers and LVS clean | `signoff`, release 1.3 run |
| slew, capacitance | 1 ns in the SDC, Liberty limits | no pin over its limit on either level | `signoff`, release 1.3 run |
| antennas, stricter deck | not judged by `signoff`; ratio 200, up to 220 may stand | no gate marked on the top's GDS or the group's (release 1.2: 7 on the top, 3 over 220) | `make checks-antenna`, release 1.3 run |
| line and branch coverage | 90% | group 100% and 100%, top 100% and 99.5% | `signoff`, release 1.3.1 run |
| mutants | 26 of 30, and 14 of 20 in control logic | default draw: group 28 and 19, top 29 and 20; seeds 2 to 5 on both levels pass, 29 survivors answered by argument | `signoff`, release 1.3.1 run; `--only mutants --seed N` on fb17b53 |
| scan | full scan, chains of about 1,000 at most | 20 chains: 16 of 762 or 763 in the groups, 974, 984 and 973 and one of 193 in the top; shift simulation passes | `make scan-shift-group`, `scan-shift-top`, release 1.3 run |

## Closed and open

Closed in release 1.4.2:

- The grade group's port registers within `signoff`'s 0.5 ns of their mean clock arrival
  again (0.279 ns), with `scan_en` timed, and its registers' skew at 0.49 ns against release
  1.4's 0.61 ns: the group's post-CTS hook balances every clock gate against the gated
  registers' mean (`doc/plan.rst`, "Group clock tree balance").
- The stricter antenna deck marks no gate on either grade level: the group ends with the
  antenna ECO stage as the top does.
- Release 1.2's top, which has neither RTL repair, is no longer handed off or checked as the
  shipped top; its databases are the ECO's starting point (`doc/integration.rst`).
- The specification's resume into paused on the thermal pause request and its end of a run
  with no vector left (`doc/interface.rst`, "Run control").

Closed in releases 1.4.1 and 1.3.2:

- The top's two RTL repairs, as patches on the shipped top's sources, with the bench's
  `pause_resume` run, which fails without them at both periods (`doc/eco.rst`,
  `doc/verification.rst`).
- Both handed-off tops laid out with them: the grade's top built again from the patched
  sources, and release 1.2's top edited by the ECO, whose edit now starts a gate that feeds a
  register's data input at that register and repairs the changed nets again after the route
  (`runs/top_repairs.rst`).
- `scan_en` timed in `shift` at both levels of both releases, in flat timing and in the
  hand-off SDC; the groups take it at 27.5 ns, the grade group's flow builds its tree, and
  `make top-scan-hold` repairs its hold on both tops (`doc/plan.rst`, "Scan enable").
- The specification's rules for the end of a run after a stop or a resume, the first
  vector's boundary, and four rules left open (`doc/interface.rst`).

Closed in release 1.4 (the 133 MHz grade):

- The grade's plan (`doc/plan.rst`, "133 MHz grade"): budgets at 7.5 ns from flat timing of
  release 1.3's layouts, the group's spine budgets for all four copies, the SRAM clock
  offset's window for each level, spare cells, input diodes, power and IR estimates; its
  review (rows G1 to G14 of `doc/design_review.rst`).
- Both levels built at 7.5 ns on release 1.3's outline, with the top's ports, pin shapes,
  pin order and outline frozen against release 1.2's (`flow/pgc_top_133/pgc_top_pins.def`);
  the SRAM clocks early by a built offset; the group's clock gates and free registers
  balanced; spare cells in both bases; a diode at every group input.
- The stricter antenna deck marks no gate on either level of the grade: the top's scripted
  antenna ECO (`make top-antenna-eco GRADE=133`) guards every input of each net that the
  deck marks on the repaired top, and its self-test runs in CI.

Closed before:

- The specification (`doc/interface.rst`, `doc/plan.rst`), the review table
  (`doc/design_review.rst`, with the review of the outline at RTL freeze) and the
  reference model (`model/`, `doc/model.rst`).
- The RTL of every unit at full size. The group's RTL is frozen at ad8f77e; the top's was
  changed after that only to gate its register banks (67 clock gates, 2,164 of its 3,107
  synthesized flip-flops behind them, `doc/plan.rst`), with the released testbench
  unchanged.
- The testbench: ten runs ending in BENCH PASS on the RTL and on both levels' netlists
  (`gatesim`), coverage above 90%, mutants at both levels (`doc/verification.rst`). In
  release 1.3.1 the ten draws of both levels (default seed and seeds 2 to 5) pass their
  bars; each of their 50 survivors with release 1.3's bench is caught by a new step (21)
  or answered by a written argument (29), and the specification's rules that the
  survivors showed open are rows M1 to M8 of `doc/design_review.rst`.
- Scan: 20 chains stitched by location and checked in CI and on the final layouts, shifted
  on the final netlists; the reset X check finds no unknown control output.
- Clock trees of both levels built from gated leaves (`flow/clock_gate_leaves.tcl`), the
  top's bands balanced against the groups (`flow/pgc_top/balance_bands.tcl`), and a clock
  report of each level and of the flat design in `make checks` (`doc/checks.rst`).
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
  (`doc/sensor.rst`) and the integration notes.
- Release 1.3's ECO `thermal_peak` (`doc/eco.rst`): `THERM_PEAK` specified
  (`doc/interface.rst`) and reviewed (`doc/design_review.rst`, rows P1 to P10), the RTL,
  model and testbench changes as patches in `eco/thermal_peak/` that `make eco-peak-sources`
  applies to a copy, the bench's `thermal_peak` run (BENCH PASS on the RTL and both
  netlists, every drawn mutant of the changed units caught or proved equivalent), the
  scripted edit of release 1.2's routed top (`make eco-peak`, 7.5 minutes against 24 for
  the top's build), and `SIGNOFF PASS` on `signoff/pgc_top_thermal_peak.toml` with the
  release 1.2 layout frozen (`runs/pgc_top_thermal_peak_eco.rst`).
- The stricter antenna deck in `make checks` on both levels' GDS (`doc/checks.rst`): the 7
  gates that it marked on release 1.2's top lie where the top's routing adds to the
  charge, and release 1.3 guards them with diodes at their pins, so none is marked.

Open:

- The grade is not signed off: both levels end `SIGNOFF OPEN`. The bench's `thermal_peak`
  run fails at 7.5 ns on a fault of the bench (its exact-edge steps assume 8.5 ns), which the
  grade leaves as it is, so `bench`, `gatesim`, `coverage` and `mutants` of both levels and
  the top's `levels` are listed in `signoff/pending`. Slots of 3 `fab_clk` and 8 `pat_clk`
  cycles would serve 7.5 ns.
- The toggle spacing of two cycles is 15 ns at 7.5 ns, so a drive pad toggles at up to
  66.7 MHz; the pad ring's rate is the chip's to confirm. The sensor's data sheet gives no
  maximum clock rate (`doc/integration.rst`).
- Release 1.2's group, which release 1.3.2 keeps, has a clock skew of 0.57 ns at the slow
  corner against the 0.30 ns target, and its tree holds 663 buffers against 600. The grade
  group's registers' skew is 0.49 ns. Free registers hang on the tree builder's leaves and
  gated ones one or two buffers below a gate, and the builder reaches the 128 gates over
  0.44 ns. Two attempts to narrow the skew gained 0.05 ns at best; leaving the gates to
  drive up to three leaves alone took the buffers to 591 after the tree but the skew to
  0.64 ns (`runs/pgc_group_clock_leaves.rst`).
- The top's own register skew is 0.83 ns (release 1.1: 0.34 ns), for the same reason;
  timing is met with it, and the top's registers come within 0.14 ns of the groups' mean
  in flat timing.
- In release 1.2's group, which releases 1.3.1 and 1.3.2 keep, the group's own Metal3 from
  three input pins to their first gates reaches 178.0 to 193.3 of the stricter antenna deck's
  limit of 200 (`cfg_wdata[17]`, `cfg_wdata[20]`, `vec_data[25]`). Its top guards the pins,
  and the grade's group has a diode at every input (`signoff/pending`,
  `runs/pgc_top_thermal_peak_eco.rst`).
- The ECO's and the repairs' RTL, model and bench changes live as patches against release
  1.2, and the hand-off is of the changed tops; the RTL of `rtl/` is still release 1.2's.
- `scan_en` reaches the top's own scan flip-flops and the group pins through the chain of
  `sg13g2_buf_1` branches that fanout repair built on both tops, since the top's flow does
  not time it: up to 9.4 ns to the group pins on release 1.2's top. Shift timing is met with
  it, with 2.7 ns of setup slack in flat timing of release 1.3.2 (`doc/plan.rst`, "Scan
  enable").
- The 29 mutants answered by argument stay in the draws as survivors. The crossing FIFOs'
  full flags are never set in use, so a mutant in them survives any draw. A group that
  raises both `evt_ready` and `evt_error`, or whose vector register loads between
  `vec_start` pulses, shows only at the group's own ports, and the group is tested only
  through the top's bench (`doc/verification.rst`, "Mutants").

`signoff/pending` holds the grade's rows for the bench fault (`bench`, `gatesim`, `coverage`,
`mutants` of both levels and the top's `levels`), one project row, `group_antenna_inputs` (above), and no row of a check of release 1.3.2's
configurations.

## Test

```
make ci
```

This is what `.ci/run` calls. It runs the model's self-test and regenerates the cases,
checks the sensor views, runs `signoff run --only lock,design,bench,coverage,mutants` on
release 1.2's group and top and on the ECO's configuration after applying the patches, runs
`signoff run --only lock,design,bench` on both levels of the 133 MHz grade (which end
`SIGNOFF PARTIAL` with the bench fault open), takes the group through placement with its
floorplan and scan chain checks and `signoff run --early`, writes the group's views, and
takes the top through placement with its floorplan and scan chain checks and `signoff run
--early` on its synthesized netlist, and runs the antenna ECO's self-test. A clean clone of
57f920d, whose code and configurations are those of the head but for the README and
documents, passed `env HOME= bash .ci/run` in 1,406 s (23 minutes) on this machine (15
cores), beside the release 1.4.2 run; one of 0e14edc passed in 917 s.

`make signoff` builds both levels of the 133 MHz grade from a clean checkout to GDS, with both
levels' post-route repairs and antenna ECOs and the top's scan enable hold stage, runs `signoff`
on the group (beside the top's build) and on the top, and then the project's layout checks,
flat timing and the netlist simulations on the grade (`flow/signoff.mk`, summary in
`build/signoff_run`). `make signoff-release-1.3.2` does the same for release 1.3.2 (release
1.2's levels, the ECO and the hold stage on its top and their checks, summary in
`build/signoff_run_1_3_2`). `make handoff` then writes the grade's hand-off views into
`build/handoff_133` and checks each one, and `make handoff-release-1.3.2` release 1.3.2's
into `build/handoff` (`doc/integration.rst`).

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
| `group-antenna-eco`, `top-antenna-eco`, `top-antenna-eco-selftest` | with `GRADE=133`: the stricter antenna deck on the repaired group or top and a diode at every input of each marked net (variant `antenna`), and the stage on bad tables of marks at both levels |
| `top-scan-hold` | a delay cell on each scan enable branch short of hold in `shift`, on the grade's variant `antenna` or the ECO's variant `thermal_peak` (variant `scan_hold`, the shipped top) |
| `checks`, `checks-flat` | the project's layout checks, clock reports and flat timing on the final layouts, the shipped top by default (`doc/checks.rst`) |
| `scan-shift-group`, `scan-shift-top`, `xcheck-group`, `xcheck-top` | the netlist simulations |
| `eco-peak-sources`, `eco-peak-synth`, `eco-peak`, `eco-peak-image` | the patched sources (the ECO's and the repairs'), their synthesis, the edit of release 1.2's routed top to GDS, and the picture of its cells |
| `checks-antenna`, `checks-antenna-selftest` | the stricter antenna deck on both levels' GDS, and its parser on bad reports |
| `GRADE=133` | with any target above: the 133 MHz grade's configurations, constraints, layouts and output folders |
| `signoff` | the 133 MHz grade from a clean checkout, then `signoff` on both levels and the project's checks |
| `signoff-release-1.3.2` | release 1.3.2 from a clean checkout: release 1.2's levels, the ECO and the hold stage, `signoff` on the group and the changed top, and the project's checks |
| `signoff-top-signoff` | `signoff` on release 1.2's top, the ECO's starting point and not a release, after `make signoff-release-1.3.2` (with `GRADE=133`: the grade's top) |
| `top-pins-def` | the grade top's frozen start, release 1.2's die, rows, macros and ports, from release 1.2's routed top |
| `handoff`, `handoff-release-1.3.2`, `handoff-selftest` | the grade's and release 1.3.2's hand-off views with their checks, and each check run on a bad input |
| `ci` | the checks that CI runs |

Build products go to `build/`, which is not part of the repository.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog of both levels, one module per file, as in release 1.2 |
| `eco/` | the thermal peak ECO's patches and scripts, and the top's repairs (`eco/top_repairs`) |
| `tb/` | the testbench, the netlist simulations and the models the project's own runs need |
| `model/`, `tests/cases/` | the reference model and the generated cases with their generator |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | the flow settings and Tcl hooks of both levels, the ECO stage, the project's checks and the hand-off scripts |
| `views/` | the thermal sensor's LEF and Liberty |
| `signoff/`, `designs/` | the sign-off configurations, locked limits, open items and design descriptions |
| `doc/` | specification, plan, review, unit descriptions, verification, layout checks, integration notes, sensor record |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv` |
