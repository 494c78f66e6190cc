Sign-off of release 1.1
=======================

``make signoff`` was run once, from start to end, on a clean clone of b05390d
(``/var/cache/rel2/main``, 8 threads for each ``signoff`` run, 6 for the group's flow and 4
for the top's). ``make handoff`` and ``signoff run --release`` on each level followed in
the same checkout. The flow differs from release 1.0 (26e4ffe, ``runs/signoff_release.rst``)
only in the post-route repair, which now drives the nets whose wire sets their slew or load
from their extracted parasitics (``runs/eco_drive_round.rst``).

How the run went
----------------

The run took 1 hour 31 minutes (02:15 to 03:46): the group from synthesis to its two
repair passes (to 02:55), its views, the top from synthesis through its two repair passes
(02:56 to 03:24) beside the group's sign-off (02:56 to 03:05), the top's sign-off (to
03:39), the project's checks and the simulations. The group's routed ``base`` layout is
the same database as in the release 1.0 run (``5_2_route.odb`` hashes equal). Summary of
``build/signoff_run``::

    PASS  group-build
    PASS  group-final-views
    PASS  group-signoff
    PASS  top-build
    PASS  top-signoff
    FAIL  project-checks
    PASS  project-sims
    SIGNOFF PASS pgc_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pgc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Each level's figures were recorded with ``--record`` in ``runs/signoff.csv``. The
project's checks failed only on the group's utilization after routing (59.8%, target 56%
within 3 points), which stands open in ``signoff/pending``.

Figures
-------

==================================================  ====================  ====================
figure (``signoff``)                                ``pgc_group eco``     ``pgc_top eco``
==================================================  ====================  ====================
die                                                 1,026.24 x 1,099.98   2,880.4 x 2,243.96
                                                    um                    um (1.284:1)
setup at slow, func / shift (ns)                    +0.311 / +20.067      +0.554 / +6.386
hold at fast, func / shift (ns)                     +0.070 / +0.070       +0.067 / +0.067
register clock slew, typical (ps)                   66.6                  84.2
pins over their slew or capacitance limit           0                     0
router markers, DRC markers                         0, 0                  0, 0
LVS                                                 clean                 clean
static IR drop                                      0.045%                0.184%
power at the workload                               9.51 mW               62.42 mW
placed cells                                        20,855                19,930
utilization (signoff's count)                       59.8%                 -
line and branch coverage                            100%, 100%            100%, 99.5%
==================================================  ====================  ====================

Project checks of the same run (``make checks checks-flat``):

* Flat timing across both levels, every copy of the group at its own instance path, every
  loaded net with parasitics: func slow setup +0.391 ns and hold +0.174 ns, func fast
  +2.802 / +0.000 ns, shift slow +6.374 / +0.174 ns, shift fast +7.738 / +0.000 ns. The
  hold figure of +0.000 ns (reported as met) is at ``run_stop`` into
  ``u_run_ctrl/stop_pin_q``, with ``run_resume`` and ``run_start`` at +0.015 and +0.016 ns.
  Their input budgets count from a group register's clock, which flat timing reads from
  the group's own tree, while the top's sign-off reads it from the group's view and gives
  +0.067 ns. The group ports hold with at least +0.168 ns in every copy.
* Top utilization 58.0% of the die less the group outlines (55.8% placed); group 56.2%
  placed and 59.8% routed; channels 11.66 to 20.16 um (at most 25 um); sensor halo clear
  and no routing over the sensor; TopMetal2 spacing met; IR drop at the sensor pins
  0.106% (VDD) and 0.109% (VSS), an estimate with vectorless group power.
* Scan shift through all 20 chains and the reset X check pass on both final netlists.

Antennas beyond ``signoff``
---------------------------

The kit's antenna deck made stricter as ``signoff help closing`` describes (a diode on a
net is not counted) was run on the top's final GDS of this run, which holds the four
groups' layout (8.6 minutes, one thread). It found three gates over the ratio of 200, at
206.3, 206.1 and 205.4, each inside a group copy (at about (1,929, 932), (594, 947) and
(1,929, 1,311) um), and none over 220. The kit's own deck, which ``signoff`` runs on each
level, passes. On the development GDS of release 1.0 the same deck had found 18 places up
to 272.5.

Hand-off
--------

``make handoff`` of b05390d in the same checkout built every view. Its summary::

    PASS  handoff-spef, handoff-group-views, handoff-top-views, handoff-gds, handoff-lef
    FAIL  handoff-lib
    PASS  handoff-sdc, handoff-netlist

The Liberty check failed on the early clock-to-output arcs, as in release 1.0: 5 of 11
group samples and 6 of 12 top samples at every corner were later through the view than on
the layout, by up to 0.030 ns (group) and 0.044 ns (top) at the fast corner and 0.055 and
0.074 ns at the slow one. The late arcs matched. A timing run of the group at the fast
corner with every derate and uncertainty taken away showed the cause: the register's clock
arrives 0.02 ns earlier on the early path than on the late one, and the data path is
shorter too, because the kit's cells give each pin capacitance a range
(``rise_capacitance_range``, 412 of them) whose low end timing takes on early paths. A view
holds one table for each arc, written from the late path.

64a16e5 adds an early view of each level and corner, read with ``read_liberty -min``: the
view with its output pins taken from a second session whose cell Liberty holds every range
at its low end. ``make handoff`` of 64a16e5, run again in the same checkout on the same
layouts, passed every step::

    PASS  handoff-spef, handoff-group-views, handoff-top-views, handoff-gds, handoff-lef
    PASS  handoff-lib, handoff-sdc, handoff-netlist

Every sample arc of both levels at every corner then lies within 0.002 ns of the
layout's. ``make handoff-selftest`` failed each check on its bad input, among them an
early view with one output's clock-to-output tables 0.2 ns later and a missing early view.
The flat netlist shifted all 20 chains (15,315 scan flip-flops, longest 974).

Release bars
------------

``signoff run --release`` on each level, in the same checkout after ``make signoff``::

    SIGNOFF PASS pgc_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pgc_top: 31 passed; not applicable: frozen, rebuilt, faults

The release bars allow nothing open, and both levels meet them. Both runs noted that the
kit's extra rules were not run, since each level has over 10,000 cells, and that density
was not checked.
