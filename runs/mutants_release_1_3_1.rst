Surviving mutants of release 1.3
================================

Release 1.3's testbench passed the default mutant draws of both levels, but a draw with
``--seed 3`` at the top failed its bar. Release 1.3.1 drew the mutants of both levels with
the default seed and with seeds 2 to 5, answered every survivor, and drew them again. The
design, its layouts and the draws stayed as they were: only ``tb/``, the bench patch of the
ECO (line offsets) and the specification's text changed.

Draws before
------------

The ten draws ran on 870f04e as ``--only mutants`` runs, five at a time with 3 cores each::

    signoff run signoff/pgc_top_thermal_peak.toml --only mutants -j 3 [--seed N] --out build/draws/top_sN
    signoff run signoff/pgc_group.toml --only mutants -j 3 [--seed N] --out build/draws/grp_sN

Four of them failed the bar of 26 of 30:

.. code-block:: text

    top_s3  fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    top_s4  fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    top_s5  fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    grp_s3  fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

They left 50 survivors: 27 at the top and 23 at the group. By unit, 11 were in the
timing-set check, 14 in the mask table and the group's register block, 7 in the channels,
the compare block and the MISRs, 7 in the crossing and the AHB slave, 7 in the pattern
domain's control, and 4 in the group's vector pipeline. At the top every proof of a
survivor was cut by its CPU limit of 20 s and left no verdict. At the group every proof
but one found a difference, because the group's inputs are free there.

Cause
-----

Most survivors showed steps that the bench never took, rather than wrong expected values:

* No run put most channels in RZ or RO, so a stuck return of channel 16 in group 1 or of
  channel 19 in group 0 was never driven.
* The mask table's entries were written and used in pairs whose addresses differed in
  several bits, so an address line stuck at 0, or a write landing in both SRAMs, read back
  consistently.
* No step read ``GROUP_STATUS`` while the timing-set check was running or after a stop in
  it, and no group answered the check later than the others.
* No step sent a start alone while a run was active, and no step gave a pattern reset
  alone in test mode.
* The fabric-reset steps cut only ``THERM_*`` transfers, which the hub completes before
  the crossing is up again.

Several of these needed the specification to say first what the ports show (rows M1 to M8
of ``doc/design_review.rst``): a reset in test mode, idle configuration writes, the
check's ready and error bits, reads in the check state, and when the run control decides.

Fix
---

Ten new steps, each written from "Interface and registers" and placed in an existing run,
caught 21 of the 50 survivors. Each was seen to fail with its mutant in place and to pass
without it, on a mutant bench rebuilt from the draw's ``mutated.v`` with the new testbench.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - step
     - run
     - survivors caught (draw, number)
   * - RZ and RO pads of every channel
     - ``periods``
     - top 1, 99; top 3, 92 and 104; group 3, 2 and 29; group 5, 95
   * - legal timing sets at the limits
     - ``periods``
     - top 4, 105 and 107; group 5, 15
   * - timing-set pairs across the vector boundary
     - ``errors``
     - top 4, 9; top 5, 25
   * - timing-set error with group 1 answering late
     - ``errors``
     - top 4, 94; group 3, 29
   * - mask-table address lines
     - ``config``
     - top 3, 13; top 4, 21; group 3, 1
   * - pads held through writes while idle
     - ``config``
     - group 5, 22
   * - stop during the timing-set check
     - ``commands``
     - top 3, 106; group 4, 93
   * - start during a run
     - ``commands``
     - top 5, 10
   * - pattern reset alone in test mode
     - ``reset_pat``
     - top 3, 21
   * - fabric reset in a PERIOD write
     - ``reset_fab``
     - top 5, 16

Some fail lines with the mutant in place:

.. code-block:: text

    top_s3 13  BENCH FAIL mask-table address lines: read of fail record 10 bits, vector with mask entry 512 0x20050 gives 0x3c3c3cff, expected 0x3c3c3c3c
    top_s3 92  BENCH FAIL RZ run, group 1: pads {enable, drive} 0x0f0f0f0ffffe6d24 at edge 8 of the run, expected 0x0f0f0f0fffff6d24
    top_s4 94  BENCH FAIL timing-set error with group 1 answering late: read of ERROR_INFO with group 1 answering late 0x0001c gives 0x000000d9, expected 0x000000f9
    top_s5 10  BENCH FAIL start during a run: vector 2 drives 0x1234, expected 0x4ea2
    top_s5 16  BENCH FAIL fabric reset in a PERIOD write: read of ID 10 fab_clk cycles after a fabric reset 60.0 ns into a PERIOD write 0x00000 gives 0x00000000, expected 0x50474301
    grp_s4 93  BENCH FAIL stop during the timing-set check: group 0 GROUP_STATUS 0x00000001 after a stop in the check, every channel legal; expected 0

The other 29 survivors change nothing that the top's ports show in any sequence that the
specification allows. Each has a written argument (A1 to A16 in "Mutants" of
``doc/verification.rst``), and each was run through every run of the bench with a copy of
the bench, not committed, that folds every output port into a hash at each clock edge:
the hash matched the run without the mutant, and it changed with a caught mutant. Four
of them were shown with a sequence outside the specification (a reset with ``pat_clk``
held low, ``HREADY`` forced to 1 in the slave's first ERROR cycle, a test-mode reset in
the second half of a cycle), which confirms where they would show.

A bench fault on the way
------------------------

The new bench passed every run with its default seeds, and also with seeds 11 to 55 except
for ``commands``, which failed with seeds 11, 33 and 55::

    BENCH FAIL stop and resume in the workload: case workload: the run does not reach state 6 within 1596 cycles (191361.0 ns, pattern edge 22513)

The release 1.3 bench passed the same seeds. Its wait for the end of a case counted the
case's limit from ``T0`` also when the case had been stopped and resumed, so a late stop
with a long wait before the resume ran past it. The new steps before this one draw
random numbers too, which moved the stop from ``T0+371`` to ``T0+325`` and the resume
later. The limit now grows by the trace's shift, the run ended at ``T0+1610`` with seed 11,
and the end edge is still checked exactly (resume + remaining vectors x P + 16). All ten
runs then passed with the five seeds.

Draws after
-----------

The same ten draws on 1bfa645 drew the same mutants and passed, and a third run of them on
fb17b53, after the fix above, gave every mutant the same verdict:

.. list-table::
   :header-rows: 1

   * - draw
     - before, all / control
     - after, all / control
     - time before / after / fb17b53 (s)
   * - top, default
     - 29 / 19
     - 29 / 20
     - 570 / 407 / 423
   * - top, seed 2
     - 28 / 20
     - 28 / 20
     - 550 / 412 / 429
   * - top, seed 3
     - 25 / 17 (fail)
     - 27 / 20
     - 810 / 484 / 478
   * - top, seed 4
     - 24 / 16 (fail)
     - 26 / 19
     - 806 / 559 / 552
   * - top, seed 5
     - 25 / 20 (fail)
     - 28 / 20
     - 692 / 435 / 416
   * - group, default
     - 28 / 19
     - 28 / 19
     - 364 / 315 / 308
   * - group, seed 2
     - 28 / 16
     - 28 / 16
     - 370 / 347 / 318
   * - group, seed 3
     - 25 / 20 (fail)
     - 28 / 20
     - 313 / 235 / 252
   * - group, seed 4
     - 30 / 17
     - 30 / 18
     - 302 / 248 / 266
   * - group, seed 5
     - 28 / 16
     - 30 / 17
     - 417 / 340 / 384

The 29 survivors left are exactly those answered by an argument, and no new survivor
appeared. The times depend on the machine's load, which was higher in the first runs.
The bench's ten runs now simulate 4,703 µs against 4,498 µs, and took 21.9 s at the group.

Left open
---------

* The crossing FIFOs' full flags are never set in use (one transfer in flight), so a
  mutant in them survives every draw.
* A group that raises both ``evt_ready`` and ``evt_error``, and a group whose vector
  register loads between ``vec_start`` pulses, show only at the group's own ports. The
  group is signed off through the top's bench, so no run reaches them.
* No reset with a stopped clock is run, since the specification excludes it.
* The port-hash experiments used uncommitted copies of the bench with extra monitors, and
  are not repeated by any make target.
