Sign-off of release 1.3
=======================

``make signoff`` was run once, from start to end, on a clean clone of 942bca7
(``/var/cache/rel6/main``, 8 threads for each ``signoff`` run, 6 for the group's flow and 4
for the top's and the ECO's). It rebuilt release 1.2's group and top, built the ECO
``thermal_peak`` on release 1.2's routed top (``doc/eco.rst``,
``runs/pgc_top_thermal_peak_eco.rst``), and signed off the group and the changed top.
``make handoff`` and ``signoff run --release`` on each level followed in the same checkout,
beside ``env HOME= bash .ci/run`` on clean clones of e793478 and 45928fb.

How the run went
----------------

The run took 1 hour 46 minutes (14:01 to 15:47): the group to its two repair passes (to
14:36), its views, release 1.2's top through its two repair passes (14:37 to 15:02) beside
the group's sign-off (to 14:48), the ECO (15:02 to 15:09), the changed top's sign-off (to
15:23), the project's checks with the stricter antenna deck (to 15:43) and the simulations.
Summary of ``build/signoff_run``::

    PASS  group-build
    PASS  group-final-views
    PASS  group-signoff
    PASS  top-build
    PASS  peak-build
    PASS  peak-signoff
    PASS  project-checks
    PASS  project-sims
    SIGNOFF PASS pgc_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pgc_top_thermal_peak: 31 passed; not applicable: rebuilt, faults, record

Release 1.2's databases came out as in its own run: the group's and the top's final
netlists have the same checksums as those of the release 1.2 run, and the ECO's final
netlist the same as that of run r2 of the ECO's record. Each level's figures were
recorded with ``--record`` in ``runs/signoff.csv``. Release 1.2's top was built but not
signed off in this run; ``make signoff-top-signoff`` does that.

The changed top's sign-off
--------------------------

``lock``, ``frozen`` (ports, pins, pin order, outline, placement and clock tree, with the
88 removed cells and the 11 new clock sinks listed), ``equiv`` (against the patched RTL's
synthesis, with scan held off), ``rtl`` (against the patched RTL) and ``goals`` (the ECO's
229 added, 88 removed and 0 moved cells among them) passed. So did the bench with its
eleventh run ``thermal_peak`` on the RTL and, in ``gatesim``, on both netlists, coverage
(lines 1,548 of 1,548, branches 622 of 625) and mutants (29 of 30, and 19 of 20 on
control logic; the survivors are those of release 1.2).

Figures
-------

==================================================  ====================  ======================
figure (``signoff``)                                ``pgc_group eco``     ``pgc_top thermal_peak``
==================================================  ====================  ======================
setup at slow, func / shift (ns)                    +0.797 / +20.581      +1.155 / +7.016
hold at fast, func / shift (ns)                     +0.070 / +0.070       +0.068 / +0.068
clock latency / skew at slow (ns)                   1.603 / 0.575         2.915 / 0.827
pins over their slew or capacitance limit           0                     0
router markers, DRC markers                         0, 0                  0, 0
LVS                                                 clean                 clean
static IR drop                                      0.030%                0.102%
power at the workload                               6.72 mW               38.25 mW
placed cells                                        19,724                15,769
line and branch coverage                            100%, 100%            100%, 99.5%
==================================================  ====================  ======================

The top's power counts each group from the group's own run. The top's own cells take
11.35 mW of it (release 1.2: 11.27 mW).

Project checks on the changed top (``make checks checks-flat``, then the simulations):

* flat timing: func slow setup +0.981 ns, shift slow +7.010 ns, func and shift fast hold
  +0.050 ns, every loaded net annotated; the run inputs ``run_resume``, ``run_stop`` and
  ``run_start`` keep +0.243, +0.247 and +0.271 ns of hold;
* the clock reports of each level and the flat design at both corners;
* the sensor's halo, timing and drop (0.094% and 0.097% at its pins, an estimate from
  vectorless group power), regenerated in ``doc/sensor.rst``;
* the stricter antenna deck: no gate marked on the top's GDS (release 1.2: 7) or on the
  group's;
* the top's utilization 55.8% of the die less the group outlines, the group's 57.7%;
* the scan shift through all 20 chains (15,324 scan flip-flops, chain 17 now 984) and the
  reset X check on both netlists.

Hand-off and release bars
-------------------------

``make handoff`` wrote the views of the changed top and the group into ``build/handoff``
in about 6 minutes, and every step passed::

    PASS  handoff-spef, 0 s
    PASS  handoff-group-views, 70 s
    PASS  handoff-top-views, 35 s
    PASS  handoff-gds, 4 s
    PASS  handoff-lef, 1 s
    PASS  handoff-lib, 36 s
    PASS  handoff-sdc, 47 s
    PASS  handoff-netlist, 122 s

The flat netlist shifted all 20 chains (15,324 scan flip-flops, longest 984).

``signoff run signoff/pgc_top_thermal_peak.toml --release``, which allows nothing open and
compares the figures with their rows in ``runs/signoff.csv``, ended ``SIGNOFF PASS
pgc_top_thermal_peak: 32 passed; not applicable: rebuilt, faults``, and on the group
``SIGNOFF PASS pgc_group: 30 passed; not applicable: frozen, rebuilt, levels, faults``. The
project row of ``signoff/pending`` held neither open. A clean clone of 45928fb passed
``env HOME= bash .ci/run`` in 721 s beside the group's release run.

What was not run
----------------

``make handoff-selftest`` was not rerun, since the
hand-off scripts are those of c8a6faa, on which it passed.
