Sign-off of release 1.3.1
=========================

Release 1.3.1 is release 1.3's design with the testbench of ``runs/mutants_release_1_3_1.rst``.
``make signoff`` was run once, from start to end, on a clean clone of fb17b53
(``/var/cache/rel7/main``, with the same thread counts as the release 1.3 run). It rebuilt
release 1.2's group and top, built the ECO ``thermal_peak`` on the top, and signed off the
group and the changed top with the new bench. ``signoff run --release`` on both levels,
``make signoff-top-signoff`` on release 1.2's top and ``make handoff`` followed in the same
checkout, beside ``env HOME= bash .ci/run`` on clean clones of e2505cf and be620d6.

How the run went
----------------

A first start on 47b9fe2 was stopped by hand in the group's build, 13 minutes in, when the
bench's runs with seeds 11 to 55 showed the fault in the workload's stop and resume
(``runs/mutants_release_1_3_1.rst``). The run on fb17b53 took 1 hour 41 minutes (18:41
to 20:22): the group to its repair passes (to 19:13), its views, release 1.2's top (19:14
to 19:37) beside the group's sign-off (to 19:24), the ECO (to 19:44), the changed top's
sign-off (to 20:00), the project's checks (to 20:19) and the simulations. Summary of
``build/signoff_run``::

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

The layouts came out as in the release 1.3 run. The final netlists of the group, of
release 1.2's top and of the ECO, and the final DEF of each, have the same SHA-256 sums as
those of the release 1.3 run (for example ``feef0b99...`` for the group's netlist and
``23c18467...`` for the ECO's). The GDS files differ only in their date records. Each
level's figures were recorded with ``--record``, and ``runs/signoff.csv`` came out
unchanged, since every recorded figure equals that of release 1.3.

The bench in sign-off
---------------------

.. list-table::
   :header-rows: 1

   * - check
     - ``pgc_group``
     - ``pgc_top_thermal_peak``
   * - bench on the RTL
     - pass, ten runs, 20.2 s of simulation
     - pass, eleven runs, 23.6 s of simulation
   * - ``gatesim`` (both netlists, three random starts and all ones)
     - pass, 20 of 20
     - pass, 22 of 22
   * - coverage, lines and branches
     - 469 of 469, 167 of 167
     - 1,548 of 1,548, 622 of 625
   * - mutants, default draw, all / control
     - 28 of 30 / 19 of 20
     - 29 of 30 / 20 of 20

``make signoff-top-signoff`` signed off release 1.2's top with the new bench: ``SIGNOFF
PASS pgc_top: 30 passed; not applicable: frozen, rebuilt, faults, record``, with the bench,
``gatesim`` (20 of 20), coverage and mutants passed.

Figures
-------

Every layout figure is that of the release 1.3 run (``runs/signoff_release_1_3.rst``):

==================================================  ====================  ======================
figure (``signoff``)                                ``pgc_group eco``     ``pgc_top thermal_peak``
==================================================  ====================  ======================
setup at slow, func / shift (ns)                    +0.797 / +20.581      +1.155 / +7.016
hold at fast, func / shift (ns)                     +0.070 / +0.070       +0.068 / +0.068
clock latency / skew at slow (ns)                   1.603 / 0.575         2.915 / 0.827
router markers, DRC markers                         0, 0                  0, 0
static IR drop                                      0.030%                0.102%
power at the workload                               6.72 mW               38.25 mW
placed cells                                        19,724                15,769
==================================================  ====================  ======================

Flat timing (``make checks-flat``): func slow setup +0.981 ns, shift slow +7.010 ns, fast
hold +0.050 ns in both modes, every loaded net annotated; the run inputs keep +0.243 ns
(``run_resume``), +0.247 ns (``run_stop``) and +0.271 ns (``run_start``) of hold. The
stricter antenna deck marks no gate. The scan shift and the reset X check pass.

Hand-off and release bars
-------------------------

``make handoff`` wrote the views of the changed top and the group into ``build/handoff``
in about 5 minutes, and every step passed::

    PASS  handoff-spef, 0 s
    PASS  handoff-group-views, 72 s
    PASS  handoff-top-views, 35 s
    PASS  handoff-gds, 5 s
    PASS  handoff-lef, 1 s
    PASS  handoff-lib, 39 s
    PASS  handoff-sdc, 44 s
    PASS  handoff-netlist, 92 s

The flat netlist shifted all 20 chains (15,324 scan flip-flops, longest 984).

``signoff run signoff/pgc_group.toml --release`` ended ``SIGNOFF PASS pgc_group: 30
passed; not applicable: frozen, rebuilt, levels, faults``, and ``signoff run
signoff/pgc_top_thermal_peak.toml --release`` ended ``SIGNOFF PASS pgc_top_thermal_peak:
32 passed; not applicable: rebuilt, faults``. The project row of ``signoff/pending`` held
neither open.

CI: a clean clone of e2505cf passed ``env HOME= bash .ci/run`` in 706 s, and one of
be620d6, which adds coverage and the default mutant draw of the shipped top to CI, in
844 s. Both ran beside this run's later stages on the same machine. A clean clone of
248d284, which changes only documents after be620d6, passed in 666 s with nothing else
running.

What was not run
----------------

``make handoff-selftest`` and ``make checks-antenna-selftest`` were not rerun, since their
scripts did not change after release 1.3.
