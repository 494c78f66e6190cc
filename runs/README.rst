Runs
====

One row per run that decided something. Timing is at the slow corner (setup) and the fast
corner (hold), after placement with estimated parasitics and ideal clocks unless the
stage says otherwise. Areas are standard cells without the SRAMs. A dash is a figure that
the stage does not give. The records beside this file give each run's cause, fix and
figures.

.. list-table::
   :header-rows: 1

   * - run
     - level, RTL
     - stage reached
     - WNS ns
     - TNS ns
     - hold ns
     - overflow
     - DRC
     - area um2
     - record
   * - group first placement
     - pgc_group, 444bec6, 3 sets
     - placement
     - +1.054
     - 0
     - -0.196
     - 2,430 (trial route)
     - -
     - 392,798
     - ``pgc_group_first_place.rst``
   * - group SRAM channel
     - pgc_group, 444bec6
     - trial global route
     - -
     - -
     - -
     - 2,430 to 270
     - -
     - -
     - ``pgc_group_sram_channel.rst``
   * - group timing sets
     - pgc_group, 444bec6, 2 and 3 sets
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 260,736 / 330,645
     - ``pgc_group_timing_sets.rst``
   * - group outline
     - pgc_group, 616c50b, 2 sets
     - placement
     - +0.735
     - 0
     - -0.188
     - 425 (trial route)
     - -
     - 313,957
     - ``pgc_group_outline.rst``
   * - top first placement
     - pgc_top, 984e42e, estimated group views
     - placement
     - +0.702
     - 0
     - -0.79
     - -
     - -
     - 281,096
     - ``pgc_top_place.rst``
   * - top on the shorter groups
     - pgc_top, 6783d64, group views from ``make group-views``
     - placement
     - +1.024
     - 0
     - -0.802
     - -
     - -
     - 283,948
     - ``pgc_top_place_2.rst``
   * - CI on 124748c
     - both levels, 124748c, group views from ``make group-views``
     - placement
     - group +0.735, top +0.087
     - 0
     - group -0.188, top -0.795
     - -
     - -
     - group 313,957, top 266,142
     - ``make ci`` log (not kept); the group's figures equal ``pgc_group_outline.rst``
   * - top, write enables from the host address
     - pgc_top, c4d5e82
     - placement
     - +0.903
     - 0
     - -0.793
     - -
     - -
     - 266,325
     - this table; the path it removed is in the row above
   * - group SRAM channel at 35 rows
     - pgc_group, 616c50b, scan stitched
     - global route
     - +0.67 (after repair)
     - 0
     - +0.02 (after repair)
     - 170 (21 rows, failed) to 0
     - -
     - 322,960 placed
     - ``pgc_group_channel_35_rows.rst``
   * - group routed and repaired
     - pgc_group ``base`` and ``eco``, RTL as 616c50b
     - GDS, ``signoff`` (extracted)
     - -0.171 to +0.781
     - -0.171 to 0
     - -0.051 to +0.049
     - 0
     - 0 to 0
     - 380,393
     - ``pgc_group_eco.rst``; ``signoff`` OPEN on e1c5217
   * - top first clock trees
     - pgc_top, ad8f77e
     - clock tree
     - -15.87 to +0.55 (estimate)
     - -
     - repaired (631 buffers)
     - -
     - -
     - -
     - ``pgc_top_clock_tree.rst``
   * - top global route, die 2,945.2 um wide
     - pgc_top ``base`` and ``wide``, ad8f77e
     - global route
     - +1.115 (placement)
     - 0
     - -
     - 96 (failed) to 0
     - -
     - 317,954 placed
     - ``pgc_top_global_route.rst``
   * - top first routed layout
     - pgc_top ``wide``, ad8f77e
     - GDS, ``signoff`` (extracted)
     - +0.658
     - 0
     - -0.054 (func), -2.62 (shift)
     - 0 (global)
     - 1,727 router markers, 493 DRC
     - 370,647
     - ``pgc_top_detailed_route.rst``; misses in ``signoff/pending``
   * - flat timing, shift constraints and the group's port budgets
     - both levels: pgc_top ``wide`` (ad8f77e), pgc_group ``eco`` (5604985), SDCs of f8f7601
     - GDS, ``signoff`` (extracted) and flat timing
     - +0.629 (flat), +0.658 (``signoff``)
     - 0
     - -0.074 (flat), -0.054 (``signoff``), both modes; shift was -2.62
     - -
     - -
     - -
     - ``flat_timing.rst``
   * - top post-route repair, trial on a copy
     - pgc_top ``wide`` (ad8f77e), ``make top-eco`` of 84f21ef
     - GDS, flow's extraction (estimate)
     - +0.65
     - 0
     - +0.06 (from -0.07 on ``signoff``'s parasitics)
     - -
     - 1,600 router markers
     - 373,044
     - ``pgc_top_eco_trial.rst``
   * - group on the outline of RTL freeze, tree and ECO trials
     - pgc_group ``base``, ``ctsa`` to ``ctse``, ``grta``, ``eco`` and ``eco2``, 2b8854f to da5f584
     - GDS, ``signoff`` (extracted)
     - +1.048 (placement), +0.069 (``signoff``, first repair pass)
     - 0
     - +0.066 (``signoff``)
     - 0
     - 0
     - 323,489 placed, 364,469 repaired
     - ``pgc_group_outline_freeze.rst``
   * - top on legal TopMetal1 tracks, trial
     - pgc_top ``trial`` on the placed group's abstract, 2b8854f to 87c73d6
     - detailed route
     - +0.977 (placement), +0.10 (tree)
     - 0
     - -
     - 72 to 0
     - 0 router markers
     - -
     - ``pgc_top_legal_tracks.rst``
   * - release 1.0
     - both levels, ``make signoff`` on a clean checkout of d5c6723, pending rows of 26e4ffe
     - GDS, ``signoff`` (extracted), flat timing, hand-off
     - +0.201 (group), +0.598 (top), +0.052 (flat)
     - 0
     - +0.070 (group), +0.067 (top), +0.038 (flat)
     - 0
     - 0 router markers, 0 DRC, LVS clean
     - 363,618 (group), 359,371 (top)
     - ``signoff_release.rst``
   * - post-route repair driving nets from their extracted loads, trial on copies
     - both levels' routed ``base`` layouts of the release 1.0 run, ``make group-eco`` and
       ``make top-eco`` of the flow of b05390d
     - GDS, ``signoff`` (extracted), timing and electrical only
     - +0.311 (group), +0.599 (top)
     - 0
     - +0.070 (group), +0.067 (top)
     - -
     - -
     - -
     - ``eco_drive_round.rst``
   * - release 1.1
     - both levels, ``make signoff`` on a clean checkout of b05390d
     - GDS, ``signoff`` (extracted, ``SIGNOFF PASS`` on both), flat timing, hand-off
     - +0.311 (group), +0.554 (top), +0.391 (flat)
     - 0
     - +0.070 (group), +0.067 (top), +0.000 (flat, met)
     - 0
     - 0 router markers, 0 DRC, LVS clean
     - 364,353 (group), 359,431 (top)
     - ``signoff_release_1_1.rst``
   * - group tree from gated leaves
     - pgc_group on the release 1.1 placement, ``4_1_cts`` variants x0 to z10 and p1 to p4,
       37a13a0 and 28d4e5d
     - clock tree and its repair
     - +0.05 (after the repair, z7)
     - 0
     - +0.05
     - -
     - -
     - -
     - ``pgc_group_clock_leaves.rst``
   * - top bands against the groups
     - pgc_top of the gated RTL on its placement of 2b4aae4, ``4_1_cts`` variants t5 to t10,
       f4ce838 and 932fdf0
     - clock tree and its repair
     - +0.16 (after the repair, t10)
     - 0
     - +0.05
     - -
     - -
     - -
     - ``pgc_top_clock_bands.rst``
   * - release 1.2
     - both levels, ``make signoff`` on a clean checkout of b66edaa
     - GDS, ``signoff`` (extracted, ``SIGNOFF PASS`` on both), flat timing, hand-off
     - +0.797 (group), +1.248 (top), +0.981 (flat)
     - 0
     - +0.070 (group), +0.068 (top), +0.050 (flat)
     - 0
     - 0 router markers, 0 DRC, LVS clean
     - 341,016 (group), 315,198 (top)
     - ``signoff_release_1_2.rst``
   * - ECO thermal_peak, runs a to e, r1 and r2
     - pgc_top, release 1.2's routed top (b66edaa) with the patched RTL of 23182f6, 1ef711b
       to 942bca7
     - GDS of the edit, ``signoff`` on copies (r1, r2)
     - +1.155 (r2)
     - 0
     - +0.068 (r2)
     - 0
     - 0 router markers, 0 DRC, LVS clean (r2)
     - 317,061 (top)
     - ``pgc_top_thermal_peak_eco.rst``
   * - release 1.3
     - pgc_group and the ECO's top, ``make signoff`` on a clean checkout of 942bca7
     - GDS, ``signoff`` (extracted, ``SIGNOFF PASS`` on ``pgc_group`` and
       ``pgc_top_thermal_peak``), flat timing, hand-off
     - +0.797 (group), +1.155 (top), +0.981 (flat)
     - 0
     - +0.070 (group), +0.068 (top), +0.050 (flat)
     - 0
     - 0 router markers, 0 DRC, LVS clean
     - 341,016 (group), 317,061 (top)
     - ``signoff_release_1_3.rst``
   * - mutant draws of release 1.3.1
     - both levels, 870f04e and 1bfa645 (release 1.3's RTL)
     - ``--only mutants``, default seed and seeds 2 to 5
     - -
     - -
     - -
     - -
     - -
     - -
     - ``mutants_release_1_3_1.rst``
   * - sign-off of release 1.3.1
     - both levels, fb17b53 (release 1.3's RTL and layouts, new bench)
     - ``make signoff`` (``pgc_group eco``, ``pgc_top eco`` and
       ``pgc_top_thermal_peak``), flat timing, hand-off
     - +0.797 (group), +1.155 (top), +0.981 (flat)
     - 0
     - +0.070 (group), +0.068 (top), +0.050 (flat)
     - 0
     - 0 router markers, 0 DRC, LVS clean
     - 341,016 (group), 317,061 (top)
     - ``signoff_release_1_3_1.rst``
   * - release 1.3.1's layouts at 7.5 ns
     - both levels, fb17b53 (release 1.3.1's layouts)
     - flat timing with the grade's SDCs
     - -0.019 (flat)
     - -0.019
     - +0.050 (flat)
     - -
     - -
     - -
     - ``grade_133.rst``
   * - grade's first group placement
     - pgc_group, 98994bf, 7.5 ns
     - placement
     - -1.625 (``scan_en``), +0.047 with ``scan_en`` false
     - -1052
     - -0.207
     - -
     - -
     - 328,459
     - ``grade_133.rst``
   * - grade's top placement
     - pgc_top, 5324038 with release 1.3's group views, 7.5 ns
     - placement
     - +0.087
     - 0
     - -0.696
     - -
     - -
     - 292,360
     - ``grade_133.rst``
   * - grade's first full build
     - both levels, 37ee72f, 7.5 ns
     - ``signoff`` on both levels
     - +0.257 (group), +0.012 (top)
     - 0
     - +0.069 (group), -0.022 (top)
     - 0
     - 0 router markers, 0 DRC, LVS clean
     - -
     - ``grade_133.rst``
   * - release 1.4 run, the 133 MHz grade
     - both levels, 405c0f2, 7.5 ns
     - ``make signoff`` (``pgc_group_133 eco``, ``pgc_top_133 eco``), flat timing, checks
     - +0.023 (group), +0.452 (top), +0.350 (flat)
     - 0
     - +0.076 (group), +0.068 (top), +0.052 (flat)
     - 0
     - 0 router markers, 0 DRC, LVS clean; 2 gates over 200 on the stricter antenna deck (top)
     - 344,054 (group), 318,195 (top)
     - ``grade_133.rst``
   * - antenna ECO trials on the release run's top
     - pgc_top, 405c0f2's layout, 7.5 ns
     - ``make top-antenna-eco GRADE=133`` and the stricter deck
     - -
     - -
     - -
     - -
     - 0 router markers; 1 gate at 212.3 with a diode at each marked gate, 0 with a diode at every input of the marked nets
     - -
     - ``grade_133.rst``
   * - release 1.4 run with the antenna ECO
     - both levels, c7968f1, 7.5 ns
     - ``make signoff`` (``pgc_group_133 eco``, ``pgc_top_133 antenna``), flat timing, checks
     - +0.023 (group), +0.451 (top), +0.350 (flat)
     - 0
     - +0.076 (group), +0.068 (top), +0.052 (flat)
     - 0
     - 0 router markers, 0 DRC, LVS clean; no gate over 200 on the stricter antenna deck
     - 344,054 (group), 318,217 (top)
     - ``grade_133.rst``
   * - grade build with the top's repairs and ``scan_en`` timed
     - both levels, 77046ea, 7.5 ns
     - ``make signoff``, flat timing, checks
     - +0.023 (group), +0.481 (top), -7.841 (flat, shift)
     - -7183 (flat, shift)
     - +0.076 (group), +0.047 (top), -0.029 (flat, shift)
     - 0
     - ``signoff`` routing, DRC and LVS clean; 2 nets guarded by the antenna ECO
     - 344,054 (group)
     - ``top_repairs.rst``
   * - ECO trials with the repaired roots
     - pgc_top, release 1.2's layout, 8.5 ns
     - ``make eco-peak`` (5 trials)
     - -
     - -
     - -
     - -
     - 22, 14, 14 then 0, stopped, 14 then 0 pins over their limits
     - -
     - ``top_repairs.rst``
   * - release 1.3.2 run
     - both levels, bfda96f, 8.5 ns
     - ``make signoff-release-1.3.2`` (``pgc_group eco``, ``pgc_top scan_hold``), flat timing, checks
     - +0.797 (group), +1.166 (top), +0.980 (flat)
     - 0
     - +0.070 (group), +0.068 (top), +0.047 (flat, shift)
     - 0
     - ``signoff`` routing, DRC and LVS clean; no gate marked on the stricter antenna deck
     - 341,016 (group), 317,540 (top)
     - ``top_repairs.rst``
   * - release 1.4.1 run
     - both levels, bfda96f, 7.5 ns
     - ``make signoff`` (``pgc_group_133 eco``, ``pgc_top_133 scan_hold``), flat timing, checks
     - +0.101 (group), +0.477 (top), +0.261 (flat)
     - 0
     - +0.043 (group), +0.072 (top), +0.052 (flat)
     - 0
     - ``signoff`` routing, DRC and LVS clean; no gate marked on the stricter antenna deck; group port skew 0.534 ns
     - 345,347 (group), 319,964 (top)
     - ``top_repairs.rst``
   * - grade group gate balance, buf_4
     - pgc_group, b4cb88f, 7.5 ns
     - ``make signoff`` (clean checkout), stopped after the group's ``signoff``
     - +0.103 (group)
     - 0
     - +0.057 (group)
     - 0
     - port skew 0.280 ns, registers' skew 0.472 ns; power 7.923 mW, over the 7.9 mW goal
     - 345,875 (group)
     - ``grade_group_tree.rst``
   * - release 1.4.2 run
     - both levels, 7dac483 then 03ba6dc, 7.5 ns
     - ``make signoff`` to the group's repair (clean checkout of 7dac483), then in the same checkout the group's antenna ECO and the steps from the group's views on (``pgc_group_133 antenna``, ``pgc_top_133 scan_hold``), flat timing, checks
     - +0.100 (group), +0.580 (top), +0.361 (flat)
     - 0
     - +0.060 (group), +0.068 (top), +0.052 (flat)
     - 0
     - ``signoff`` routing, DRC and LVS clean; no gate marked on the stricter antenna deck; group port skew 0.279 ns, registers' skew 0.492 ns
     - 345,462 (group), 319,329 (top)
     - ``grade_group_tree.rst``
