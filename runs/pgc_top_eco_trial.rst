pgc_top: post-route repair trial
================================

``make top-eco`` repairs the routed top without a new full route. It reads
the routed database of ``TOP_VARIANT`` with the parasitics that sign-off
extracted from it (``signoff run ... --only parasitics``, skipped when the
files are already there) and runs ``flow/eco.tcl`` twice. The first pass
(variant ``eco_first``) works on sign-off's slow and fast parasitics. The
second (variant ``eco``) works on the flow's own extraction of the first pass,
one file for both corners. Each pass buffers slew and fanout with the
ECO's 20% margins, repairs setup and hold with the flow's 0.05 ns margins,
puts a diode beside every group pin on a changed net
(``flow/pgc_top/eco_extra.tcl``), routes the changed nets again and runs one
antenna round, then makes the final report and the GDS. The sensor's analog
nets stay dont_touch, and signals route from Metal2 to TopMetal1. Each
detailed route stops at iteration 5 (``TOP_ECO_ROUTE_ITERATIONS``), because
the source route's markers over the SRAM stacks never clear.

The trial ran on copies of the routed top of variant ``wide`` (ad8f77e), its
sign-off parasitics and the group's views and GDS, in a scratch work folder,
with 4 threads and the platform Liberty of 87c73d6 (the kit's 0.1.4). The
first pass ran on 3229971 and the second on 84f21ef::

    make top-eco TOP_WORK=build/topeco_trial TOP_VARIANT=wide TOP_ECO_VARIANT=trial \
      TOP_ECO_SOURCE=build/snap/top_wide TOP_ECO_SPEF=build/snap/top_parasitics \
      TOP_GROUP_LEF=build/snap/group_views/pgc_group.lef \
      TOP_GROUP_LIB_SLOW=build/snap/group_views/pgc_group_slow.lib (and _FAST, _TYP) \
      TOP_GROUP_GDS=build/snap/group_eco/6_final.gds

Before the repair
-----------------

The first pass's report, on sign-off's parasitics::

    worst slack max 0.63
    worst slack min -0.07
    tns min -1.10
    u_reg_hub/place7694/A                   1.00    1.07   -0.07 (VIOLATED)
    u_reg_hub/_553_/Y                       1.00    1.07   -0.07 (VIOLATED)
    u_vector_memory/_0595_/X                  8     10     -2 (VIOLATED)

The hold misses are the SRAM data and mask inputs of banks 0 and 1
(``A_DIN``, ``A_BM``). Sign-off read -0.054 ns on the same layout with the
platform's older Liberty. ``check_antennas`` finds 13 nets over the rule,
since the source route ran no antenna rounds after detailed routing.

Cause and fix
-------------

A single pass was not enough. The resizer gives a net that it creates no wire
(EST-0027), because sign-off's parasitics cover only the old nets. It split
the 10 loads of ``u_vector_memory/_0595_/X``, 7 of them antenna diodes, under
a small fanout buffer (``fanout10453``), whose net then read 1.49 to 1.52 ns
after the route. The antenna round's diodes also took two nets to 1.02 and
1.13 ns. The flow's extraction of the source had no pin over 1 ns. The second
pass repairs those nets on extracted parasitics.

Three faults stopped the second pass before it ran through. Extraction
rewrites every wire in an order that the detailed router cannot read back,
and the route stopped on 83 nets (``DRT-1010 Unsupported non-orthogonal
wire``), so the ECO now writes its database before its extracted report. The
diodes of the second pass took names that the first had given, so their
names now skip those in use, and a net that already has one gets no other.
Once, the script stopped after its last command, ``check_antennas``, with
``Ambiguous command name "s"`` at the line after the end. The cause was not
found. The check now runs after the antenna round, and the trial's standard
input was closed. That first pass had already written ``6_1_fill.odb``, so its
``do-6_report do-gds`` step was run by hand with the same arguments, and
``make top-eco`` then ran only the second pass.

Note that the marker report of a second ``detailed_route`` in one session
also lists the first route's markers. After the antenna round of the first
pass it held 2,972 markers, of which 1,499 are distinct. The counts below are
distinct markers.

Results
-------

Timing and design rules come from each pass's own reports (``6_0_eco.log``).
The source column uses sign-off's parasitics, the others the flow's
extraction, one file for both corners, so they are estimates until sign-off
extracts the layout.

====================================  ============  ============  ============
figure                                ``wide``      first pass    second pass
====================================  ============  ============  ============
setup WNS, slow                       +0.63 ns      +0.65 ns      +0.65 ns
hold WNS, fast                        -0.07 ns      +0.07 ns      +0.06 ns
hold TNS                              -1.10 ns      0             0
pins over 1 ns of slew                2 (1.07 ns)   22 (1.52 ns)  0
pins over a fanout of 8               3             2             0
nets over the antenna rule            13            0             0
router markers, distinct              1,650         1,499         1,600
buffers added (slew, hold)            -             8, 120        5, 2
diodes added (group pins, antennas)   -             12, 25        2, 5
nets routed again                     -             583           29
run time, 4 threads                   -             20 min        20 min
====================================  ============  ============  ============

The source's markers are those of its route report (1,660 listed). The
second pass's route reached 1,507 markers, and the route after its antenna
round (5 diodes on 2 nets) left 1,600, most of them the source's TopMetal1
spacing and shorts over the SRAM stacks. The capacitance check found no pin
over its limit at any point. The standard cells, antenna cells included,
take 373,044 um2 after the second pass (the final report's cell count, without
the macros and fill).

Not checked
-----------

* No sign-off run was made on the repaired layout, so setup, hold, slew,
  DRC, LVS and antennas are not signed off. The flow's extraction differs from
  sign-off's: on the source it read hold -0.05 ns and no slew over 1 ns.
* The diodes at the group pins were not checked with the strict antenna deck.
* The markers of the source route remain, and the route was not run to
  convergence.
* ``make top-eco`` on the live build folders, and its call of
  ``signoff run --only parasitics``, were not run. ``make group-eco`` was not
  run again. Its changes are reports only: total negative slack, figures
  on extracted parasitics after the route, the antenna check moved ahead of
  fill, and ``-droute_end_iter 64``, the flow's default, which its own route
  also passes.
