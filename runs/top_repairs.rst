Top repairs and scan enable timing
==================================

Two faults of the top's RTL were repaired and ``scan_en`` was timed in ``shift``, in both
layouts that are handed off: the 133 MHz grade's top, built again from the patched sources,
and the ECO on release 1.2's top at 8.5 ns, which now copies the repaired cones as well.

RTL repairs
-----------

``eco/top_repairs/rtl.patch`` applies after the thermal peak patches. The pause request is
loaded from ``alarm_q && pause_enable_q && ctrl_enable_q``, since the configuration bank
loads a disable at edge W but the alarm clears from ``!ctrl_enable_q`` only at W+1, so a
write of ``THERM_CTRL`` = 2 over a set alarm paused the run for one cycle when a vector was
due at W+2. ``sts_busy`` also loads at a resume taken in stopped, since it rose only with an
issue and a resume into paused, or after the last vector, issues nothing at once. The bench's
new run ``pause_resume`` fails 16 checks without the patch and passes with it, at 8.5 ns and
7.5 ns (``doc/verification.rst``, "Pause and resume run"). The ten released runs and
``thermal_peak`` pass with the patch: ``signoff run signoff/pgc_top_thermal_peak.toml --only
design,bench`` gave 16 of 16 items.

ECO trials on release 1.2's top
-------------------------------

With ``therm_pause`` and ``sts_busy`` as roots and run control a changed unit, the edit copies
234 gates (190 before), 92 release 1.2 gates stand for their copies and 96 are removed. Each
trial ran ``make eco-peak`` on the same build of release 1.2's top.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - 1
     - roots added
     - stopped (FLW-0979): 22 pins over their limits after the route. The pause request's
       new ``and3`` started 580 um from ``therm_pause``, which release 1.2 placed beside run
       control, and ``release_threshold_q[8]`` (8,291 um of wire for a 160 um net) and
       ``therm_alarm`` (6,244 um) took detours along the die edge, at up to 6.46 ns of slew.
   * - 2
     - a gate that feeds a release 1.2 register's D starts at that register
     - 14 pins over: the ``and3`` now sits beside its register (4 um net), but two new register
       hub gates on opposite sides of an SRAM stack took a 250 um net round it (2.58 ns).
   * - 3
     - up to two rounds after the route: repair the changed nets on extracted parasitics,
       legalize, route them again
     - 14 pins, then 0 after round 1, but the in-session extraction had rewritten every wire
       of the saved database: the routing check marked 9,935 Min_Area shapes on Metal2 to
       Metal4 and the next detailed route stopped on non-orthogonal wires (DRT-1010)
   * - 4
     - the rounds judge on parasitics estimated from global routes
     - the round's repair stopped (RSZ-0074, no tree from the global routes of a net that
       the route had split)
   * - 5
     - the rounds extract in a process of their own, on a copy of the database
     - 14 pins, 0 after round 1; the stage took 473 s

The baseline, the same build with the released ECO scripts, gave 205 um for
``release_threshold_q[8]`` and 1,047 um for ``therm_alarm``, so the detours came from the new
cells' places and not from the build.

Scan enable
-----------

With ``scan_en`` timed in ``shift`` the first build of the grade (``make signoff`` on a clean
clone of 77046ea) passed both levels' sign-off, with shift setup slack of 2.82 ns on the
group and 2.31 ns on the top, but flat timing failed in ``shift``::

    FAIL  setup WNS -7.841 ns (at least 0.0), TNS -7182.893 ns
    FAIL  u_group3 boundary setup slack in -7.841 ns, out 21.786 ns
    FAIL  hold WNS -0.029 ns (at least 0.0), TNS -0.063 ns

Neither flow had timed ``scan_en``. The top's net reached the group pins 24.3 ns after the
copies' mean clock arrival, through a chain of ``sg13g2_buf_1`` branches, and inside the grade
group a chain of 48 buffers took 18.5 ns more. Release 1.2's top reaches its group pins 9.0 to
9.4 ns after the die pin in the same way, and release 1.2's group, whose flow times
``scan_en`` against 3.05 ns, has a tree of 2.1 ns. The hold miss is at five scan flip-flops of
the vector memory on the chain's first branch (0.027 ns on release 1.2's top alone).

The groups now take ``scan_en`` at 27.5 ns in ``shift``, the grade group's flow times it against
3.05 ns as the 8.5 ns group's does (a tree of 1.9 ns in its routed base layout), and ``make
top-scan-hold`` gives each short branch a delay cell (``doc/plan.rst``, "Scan enable"). The
budget was 26.0 ns in the release runs, from the 25.9 ns of release 1.2's top, and the grade's
rebuilt top then brought ``scan_en`` to ``u_group0``'s pin at 26.95 ns, so it was raised and
both groups' sign-off run again.

Release runs
------------

``make signoff-release-1.3.2`` and ``make signoff`` ran side by side on clean clones of
bfda96f, from 18:48 to 20:44 and to 20:52, with CI beside them for 24 minutes. The hold stage
found five endpoints under 0.15 ns on release 1.3.2's top, worst 0.049 ns, on one net, and
ten on the grade's top, worst 0.014 ns, on three nets, and added one and three
``sg13g2_dlygate4sd1_1``. The grade's antenna ECO guarded one net (4 diodes).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3.1
     - release 1.3.2
     - release 1.4
     - release 1.4.1
   * - top setup / hold (ns)
     - +1.155 / +0.068
     - +1.166 / +0.068
     - +0.451 / +0.068
     - +0.477 / +0.072
   * - group setup / hold (ns)
     - +0.797 / +0.070
     - +0.797 / +0.070
     - +0.023 / +0.076
     - +0.101 / +0.043
   * - flat func setup, slow / hold, fast (ns)
     - +0.981 / +0.050
     - +0.980 / +0.050
     - +0.350 / +0.052
     - +0.261 / +0.052
   * - flat shift setup, slow / hold, fast (ns)
     - not timed
     - +2.744 / +0.047
     - not timed
     - +1.115 / +0.052
   * - ``scan_en`` at the group pins, after the copies' mean clock (ns)
     - -
     - 24.9 to 25.9
     - -
     - 25.0 to 27.0
   * - group clock skew, port registers from the mean (ns)
     - 0.57, 0.33
     - 0.57, 0.33
     - 0.61, 0.31
     - 0.82, 0.53 (over 0.5)
   * - power, subsystem / group (mW)
     - 38.25 / 6.72
     - 38.25 / 6.72
     - 42.55 / 7.55
     - 42.77 / 7.56
   * - top cells placed, cell area (um2)
     - 15,769
     - 15,816, 317,540
     - 15,866, 318,217
     - 15,961, 319,964
   * - verdict
     - ``SIGNOFF PASS`` both
     - ``SIGNOFF PASS`` both
     - ``SIGNOFF OPEN`` both (bench fault)
     - group ``SIGNOFF FAIL`` (port skew), top ``SIGNOFF OPEN``

The grade group's rebuild moved its clock tree: ``g_channel[5]``'s format clock gate hangs on
the second level of the tree builder's tree, and its three registers reach their clock at
1.031 ns against the group's mean of 1.566 ns, 0.534 ns off. Setup, hold and recovery are met
there, but ``signoff``'s clocks check allows 0.5 ns at port registers, and the reset pin reaches
every register. It is listed in ``signoff/pending``. A delay on that gate's branch, or a build
that balances it with the other gates, would close it, and neither was tried.

After both groups' sign-off was run again on 174f2f4 with the 27.5 ns budget (release 1.3.2's
group ``SIGNOFF PASS``, 29 passed, shift setup +9.47 ns; the grade's ``SIGNOFF OPEN``, 24
passed, +9.28 ns), ``make handoff`` and ``make handoff-release-1.3.2`` passed all 8 steps in
the same checkouts, and the hand-off SDCs carry ``scan_en`` at 16.0 ns on the top and 27.5 ns
on the group. Coverage and mutants were not judged at 7.5 ns (bench fault).

