Post-route repair: nets driven from their extracted loads
=========================================================

The release run (``runs/signoff_release.rst``) left slew over the SDC's 1 ns on 10 group
pins (1.409 ns) and 2 top pins (1.136 ns), and one group SRAM read pin at 64.28 fF against
its 64 fF limit. Three earlier attempts had not removed them (the flow's 20% slew margin, a
second repair pass, a round on placement estimates).

Cause
-----

The log of each repair pass shows the resizer working without wire::

    repair_design -verbose -cap_margin 20 -slew_margin 20 -match_cell_footprint
    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0034] Found 2 slew violations.

Timing reads the extracted parasitics, so ``repair_design`` finds the nets over its margin,
but it sizes and buffers them as if they had no wire. On the top it found
``u_command_fifo/_0032_`` (an ``sg13g2_o21ai_1`` driving a register 173 um away, 74.3 fF)
in both passes and left it at 1.136 ns. In the group its second pass put an
``sg13g2_buf_1`` (``wire9184``) on a net that detours round the SRAM stack, 226.9 fF, which
reached 1.409 ns. An SRAM read pin is never buffered, since without wire its net is far under
64 fF.

Fix
---

``flow/eco.tcl`` now takes these nets from the extracted parasitics before the repair.
Every signal net with a pin over 0.8 ns at the slow corner (the repair's 20% margin under
the SDC's ``set_max_transition``), and every net on a macro output over 80% of the
Liberty's ``max_capacitance``, is held out of ``repair_design`` and ``repair_timing``.
After them, a buffer that drives such a net is sized up, and any other driver gets a
buffer beside it. The buffer is the smallest of ``sg13g2_buf_2`` to ``sg13g2_buf_16`` whose
rise transition at the slow corner stays under 0.4 ns at the net's extracted load (0.12,
0.24, 0.48 and 0.96 pF from the kit's tables). Buffers that the repair itself adds have no
parasitics yet, so they are sized from their net's span at 0.65 fF/um, which 99% of the
group's extracted nets over 100 um stay under (median 0.20 fF/um).

Trial
-----

The two passes ran on copies of the release run's routed ``base`` layouts of both levels
(d5c6723, the same inputs as release 1.0), with the release group's views and GDS for the
top, 6 threads for the group and 4 for the top. ``signoff run --only
parasitics,timing,electrical`` then read each result.

====================================  ======================  ======================
figure (``signoff``, slow corner)     release run             trial
====================================  ======================  ======================
group pins over 1 ns                  10 (1.409 ns)           0
group pins over their load limit      1 (64.28 fF)            0
group setup / hold (ns)               +0.201 / +0.070         +0.311 / +0.070
top pins over 1 ns                    2 (1.136 ns)            0
top pins over their load limit        0                       0
top setup / hold (ns)                 +0.598 / +0.067         +0.599 / +0.067
====================================  ======================  ======================

Each pass's log names what it drove. The group's first pass took 90 nets (7 of them SRAM
read pins at 54.2 to 64.5 fF, each given an ``sg13g2_buf_2`` beside the SRAM), its second
pass none. The top's first pass took 11 (among them ``u_command_fifo/_0032_``, given an
``sg13g2_buf_2`` beside ``_0789_``, and two input port buffers sized to ``sg13g2_buf_8``),
its second none, and in the second pass one fanout buffer of the repair on a 478 um span
was sized to ``sg13g2_buf_8``.

An earlier form of the round, which let the repair work on the nets first and then sized
the driver it found, left 4 group pins at 1.23 ns in the flow's extraction: the second pass's ``repair_design`` put a
new ``sg13g2_buf_1`` (``wire9236``) behind the sized driver. Holding the nets out of the
repair removed that.

The group's utilization after routing is 59.8% (59.84% against 59.77% in the release
run), so the round costs little area.
