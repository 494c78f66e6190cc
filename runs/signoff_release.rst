Sign-off of release 1.0
=======================

``make signoff`` was run on a clean clone of the repository (``/var/cache/rel/main``, 8
threads for each ``signoff`` run, 6 for the group's flow and 4 for the top's), and then
``make handoff`` and ``signoff run --release`` on each level in the same checkout.

How the run went
----------------

* The first start, on da5f584 at 22:10, built the group from synthesis to its routed
  ``base`` layout and stopped in the second pass of the group's post-route repair, which
  tried to give a scan port a buffer under a net name that the first pass had used::

      [ERROR ODB-0440] Attempt to connect iterm hold9142/A to a null net

  d5c6723 fixed the repair, and ``make signoff`` was started again at 22:43 in the same
  checkout. It reused the group's placed and routed ``base`` layout, whose inputs had not
  changed, and ran every later step: the group's two repair passes and chain check
  (22:43 to 23:01), its views, the top from synthesis through its two repair passes and
  chain check (23:02 to 23:32) beside the group's sign-off, the top's sign-off (23:32 to
  23:46), the project's checks and the simulations (to 23:53). A run from synthesis of
  both levels takes about 1 hour 40 minutes.
* ``signoff`` failed on each level on electrical items that ``signoff/pending`` did not
  list. The rows were added (bec9a4e for the group, 26e4ffe for the top), and the
  sign-off of each level was run again in the same checkout on the same layouts, with
  ``--record``: the group at 23:15, then the top at 23:52, since the top's ``levels``
  check reads the group's report.

Summary of ``build/signoff_run``::

    PASS  group-build
    PASS  group-final-views
    FAIL  group-signoff
    PASS  top-build
    FAIL  top-signoff
    FAIL  project-checks
    PASS  project-sims
    SIGNOFF OPEN pgc_group (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN pgc_top (not signed off): 28 passed; open: electrical, levels; not applicable: frozen, rebuilt, faults, record

The project's checks failed only on the group's utilization after routing (59.8%,
target 56% within 3 points).

Figures
-------

==================================================  ====================  ====================
figure (``signoff``)                                ``pgc_group eco``     ``pgc_top eco``
==================================================  ====================  ====================
die                                                 1,026.24 x 1,099.98   2,880.4 x 2,243.96
                                                    um                    um (1.284:1)
setup at slow, func / shift (ns)                    +0.201 / +20.066      +0.598 / +6.266
hold at fast, func / shift (ns)                     +0.070 / +0.070       +0.067 / +0.067
register clock slew, typical (ps)                   66.6                  97.9
pins over the 1 ns slew, slow                       10 (1.409 ns)         2 (1.136 ns)
pins over their capacitance limit, slow             1 (64.28 fF)          0
router markers, DRC markers                         0, 0                  0, 0
LVS                                                 clean                 clean
static IR drop                                      0.045%                0.185%
power at the workload                               9.51 mW               62.44 mW
placed cells                                        20,806                19,912
utilization (signoff's count)                       59.8%                 -
line and branch coverage                            100%, 100%            100%, 99.5%
==================================================  ====================  ====================

Project checks of the same run (``make checks checks-flat``):

* Flat timing across both levels, every copy of the group at its own instance path, every
  loaded net with parasitics: func slow setup +0.052 ns and hold +0.172 ns, func fast
  +2.769 / +0.038 ns, shift slow +6.249 / +0.172 ns, shift fast +7.677 / +0.038 ns.
* Top utilization 58.0% of the die less the group outlines; north, south and group
  channels 11.66 to 20.16 um (at most 25 um); sensor halo clear and no routing over the
  sensor; TopMetal2 spacing met; IR drop at the sensor pins 0.108% (VDD) and 0.112%
  (VSS), an estimate with vectorless group power.
* Scan shift through all 20 chains and the reset X check pass on both final netlists.

Not checked by ``signoff`` or the project's checks
--------------------------------------------------

The kit's antenna deck made stricter as ``signoff help closing`` describes, run on the
top's GDS of the development run of the same flow (b00c8bf), found 18 places over the
ratio of 200, up to 272.5, at the groups' spine-side pins and at the banks' east ends.
``signoff``'s antenna check, which cannot see antenna areas behind the group's abstract,
passes. The stricter deck was not run on the release GDS.

Release bars
------------

``signoff run --release`` on each level, in the same checkout after ``make handoff``
(00:06 to 00:24)::

    SIGNOFF FAIL pgc_group (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL pgc_top (not signed off): 29 passed; failed: electrical, levels; not applicable: frozen, rebuilt, faults

The release bars allow no open item, so the listed misses fail there. Both runs noted that
the kit's extra rules were not run, since each level has over 10,000 cells.

Hand-off
--------

``make handoff`` in the same checkout built every view. Its summary::

    PASS  handoff-spef, handoff-group-views, handoff-top-views, handoff-gds, handoff-lef
    FAIL  handoff-lib
    PASS  handoff-sdc, handoff-netlist

The Liberty check fails on the early clock-to-output arcs of both levels, 0.048 to 0.055
ns later in the group's views than on its layout at the slow corner (5 of 11 samples), and
on 4 of 12 top samples, since a Liberty arc holds one delay table. The flat netlist shifted
all 20 chains (15,315 scan flip-flops, longest 974).

A third attempt on the top's slew
---------------------------------

The placement-estimate round that brought the group's slew from 1.409 to 1.017 ns
(``runs/pgc_group_outline_freeze.rst``) was run once on a copy of the release top as a
third repair pass (variant ``eco3``, 6 threads, a few minutes). ``signoff --only
electrical,slack`` on it still read 1.136 ns at ``u_command_fifo/_0789_/Y`` (setup +0.598
ns, hold +0.067 ns). The ECO's repair reported three slew violations and left this net's driver as
it was. The same round with the repair free to change a cell's footprint
(``MATCH_CELL_FOOTPRINT=0``, variant ``eco4``) gave the same figures on both levels, so the
footprint restriction is not what holds these drivers. The rounds are not part of the
flow.
