Verification
============

The top-level testbench ``pgc_tb`` drives ``pgc_top`` through its ports alone and checks
it against the document "Interface and registers" and the cases of the reference model
(see "Reference model"). It is built with Verilator (``--binary --timing``) and has ten
runs, each chosen by ``+test=NAME``. A run ends with ``BENCH PASS``, or with ``BENCH
FAIL`` lines that name the step, the check, the edge and the values seen and expected,
followed by a non-zero exit. Every step has a watchdog.

Running the bench
-----------------

You run every test with ``tb/run_bench.sh``, or some of them by name
(``tb/run_bench.sh commands reset_min``). The script builds the bench once in
``build/tb/obj`` with four jobs, then prints the last line of each run, its ``FIGURE``
lines and the total run time. Logs are kept in ``build/tb/logs``, or in the folder that
``BENCH_OUT`` names (``BENCH_OUT=build/mine tb/run_bench.sh``). Sign-off runs the same
bench with ``signoff run signoff/pgc_top.toml --only design,bench``, which brings its own
cell models.

For the project's own runs the script compiles the kit's SRAM model with ``FUNCTIONAL``
defined, the sensor model ``tb/thermal_sensor_model.sv`` in place of the synthesis stub,
and ``tb/models/sg13g2_slgcp_1.v`` in place of the kit's clock gate model, which Verilator
does not accept.

.. list-table::
   :header-rows: 1

   * - plusarg
     - meaning
   * - ``+test=NAME``
     - the run, as in the table of runs below
   * - ``+period_ns=X``
     - ``pat_clk`` period, 8.5 when absent
   * - ``+seed=N``
     - seed of the ``fab_clk`` phase and the random choices, a hash of the test name when absent
   * - ``+trace_ahb``
     - prints every AHB transfer with its response and edges

Clocks, resets and sampling
---------------------------

``fab_clk`` runs at 20 ns with a phase offset against ``pat_clk`` of 0 to 20 ns taken from
the seed, so each run meets the crossing at its own alignment. The offset is kept off the
0.25 ns grid of the 8.5 ns ``pat_clk`` edges, so no two edges of the clocks coincide. Both
resets are held low for 120 ns at the start and before every case.

The bench samples the pattern-domain pins at the falling edge of ``pat_clk``, where they
show the value after the rising edge before it, and drives the compare and run-control
pins there for the next rising edge. The AHB-Lite master does the same at the falling edge
of ``fab_clk``. It makes one word transfer at a time, with ``ahb_hready`` taken from the
slave's ``ahb_hreadyout``, checks the two-cycle ERROR response, and fails a transfer that
gets no response within 400 cycles.

Checks made in every case
-------------------------

A case is run from the reset state. The bench applies ``writes.hex``, starts the run by
the pin or by ``CTRL`` as the case's ``meta.hex`` says, and takes ``T0`` as the edge at
which ``sts_busy`` rises. It then checks the following:

* The drive and enable pads of the four groups match ``drive_g<g>.hex`` at every edge
  from ``T0``. Before ``T0`` they keep their values from the start, and after the trace
  they keep its last entry.
* The first vector is issued within 80 cycles of a start from the pin.
* A run without a stop or pause ends at exactly ``T0 + VECTOR_COUNT * P + 16``, where
  ``sts_done`` or ``sts_error`` rises and ``sts_busy`` falls.
* No pad changes from 5 cycles after ``sts_paused`` rises until 4 cycles after it falls.
  The last vector before a pause acts until 4 cycles after its boundary, and the next
  one 5 cycles after the pause ends at the earliest.
* Every read of ``reads.hex``, ``STATUS.state``, ``VECTOR_COUNT`` and the status pins
  have their expected values.

The compare pads get ``compare_g<g>.hex`` entry t at edge ``T0 + t`` (or the case's
constant), 0 before ``T0`` and the last entry after the trace. Entry 0 is not applied,
because the bench sees ``T0`` only after that edge and no sample can be taken before
``T0 + 5``.

Some directed steps drive the compare pads from a script instead, entry k at edge ``T0 + 5 +
k``, where ``T0`` is the ``sts_busy`` rise, and compute the expected signatures and counters
themselves from the MISR polynomial.

Directed runs use programs written by the bench. Channel 31 of every group is an RZ marker
(drive-on 0, data 0, return 2) driven high by every vector, and channels 0 to 15 carry a
pattern that differs from vector to vector. At each rising edge of the marker the bench
checks the pattern of the vector that is due, that the start is exactly P cycles after the
previous one unless a pause or stop came between, that the marker (and RZ data channels)
return to 0 two cycles later, and that all four groups show the same pads.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - run
     - cases and steps
     - what is checked
   * - ``workload``
     - Case ``workload`` at period 4, with nested loops, one-vector loops, repeats,
       deltas, strobes and fails in all groups.
     - The pads in every cycle, the expected reads, one marker pulse per vector and the
       three ``FIGURE`` lines. Its activity gives power.
   * - ``periods``
     - Cases ``period64`` and ``period5``, a directed program at period 4, four directed
       runs at period 8 with every channel of every group in RZ and then in RO, and a
       run at period 5 with legal timing sets at their limits.
     - Edges at offsets 0 and P - 1, and a pair of timing sets that is legal only at
       period 5. The directed program runs RZ sets 0/0/2 at period 4 on 17 channels
       through four loop levels of count 1, a one-vector loop of count 8, nested loops
       that end on one word, a repeat and a delta, with every vector start 4 cycles
       after the one before. In both cases every socket-channel pair of every group is
       masked once by the table alone and once by its static mask, with a compare value
       that differs from the expected one, and is sampled unmasked elsewhere. The table
       entries used lie in both of the table's SRAMs. Group 2 of ``period64`` runs every
       channel in RZ or RO and group 3 every channel in I/O, with offsets whose bits are
       1 in one timing set and 0 in the other. The RZ and RO pads of every channel are
       compared in every cycle with values computed from the drive-channel table, and a
       ``TSET`` read in each group's check state returns the register. After legal sets
       at their limits (data at P - 1 in an odd period, an off channel with data 63, an
       unused strobe of 63) every ``GROUP_STATUS`` reads ready, with a read during the
       check that makes group 0 answer a cycle after the others.
   * - ``faillog``
     - Case ``faillog``, directed runs of exactly 512 and 513 fail records, then three
       runs with no reset between them: two that set each signature to a chosen value
       and its complement, and one of 3,072 vectors whose only fail is in vector 3,071.
     - The log past 512 records, with ``FAIL_TOTAL`` and ``FAIL_COUNT`` held at 65,535.
       At 512 records all are written and ``log_overflow`` stays 0. A 513th record is
       counted and flagged but not written over entry 0. Every ``MISR``, ``FAIL_COUNT``,
       ``FIRST_FAIL`` and ``VECTOR_INDEX`` of every group after each of the three runs,
       where sockets 2i and 2i + 1 hold complementary signatures, so every bit of every
       signature is read at 1 beside a register that holds 0. A first fail at an index
       above 2,047.
   * - ``thermal``
     - Case ``thermal``, with the sensor's code raised and lowered as its ``meta.hex``
       says.
     - ``sts_paused`` rises after the raise and falls after the release, no pad changes
       in the pause, the next vector comes within 4 cycles of its end, and the
       signatures equal those of the run without a pause.
   * - ``errors``
     - Cases ``tset_illegal``, ``unused_strobe`` and the eight ``pattern_error_*``
       cases, eight directed starts with one more illegal channel in each group, by
       the NRZ data rule and the RZ pulse rule in turn, a start with channel 9 illegal in
       every group and a read of group 1 during the check, and pairs that break the rules
       only across the vector boundary at period 5.
     - A run with an illegal timing set never starts and the pads stay. Fields that a
       format does not use are not judged, on off channels either. Each pattern error
       stops the run before the faulty vector, with its cause and word address. Every
       channel of every group is named once in ``GROUP_STATUS`` as the first failing one.
       ``ERROR_INFO`` names all four groups when one of them answers late, and a pair
       that fails only at (0,1) or only at (1,1) is named.
   * - ``config``
     - Register checks while idle, case ``period64`` with writes during its run, a
       directed run at period 64 with accesses during it, a run of 11 vectors that use
       mask entries 0 and 2 to the power b, and format and timing-set writes after a run.
     - Reset values, reserved bits, refused values, read-only and unlisted registers,
       size and alignment errors, unmapped addresses, IDLE and BUSY transfers,
       broadcast writes, half-word writes to the vector memory and the interrupt. Every
       timing set, format and static mask of every group read back at a value and at its
       complement, threshold writes that leave ``THERM_CTRL`` as it was, and a read whose
       address phase is held through the wait states of the write before it. During
       a run, writes to a timing set, format, static mask, mask table, ``PERIOD``,
       ``START_ADDR`` or a group's ``PERIOD`` and memory accesses are answered ERROR
       while the pads go on matching the case. Result, thermal, interrupt and control
       registers are answered OKAY. Each mask-table address line selects its own entry:
       the fail log shows the sockets that each entry leaves unmasked, and the entries
       read back from every group. The pads hold in every cycle while formats and timing
       sets are written after a run.
   * - ``commands``
     - Directed runs at periods 4, 16, 32 and 64, and case ``workload`` with a stop and
       a resume.
     - Start, stop and resume at one edge from the pins and from ``CTRL``, and a held pin
       against a ``CTRL`` write, in the precedence stop, start, resume. A stop one edge
       before a boundary and at a boundary, a stop in check and in stopped, and the resume
       within 4 cycles. A pause and a stop at one boundary, a resume into paused while the
       alarm is active, and an alarm released while stopped. The workload's pads follow
       the trace shifted by the stop, and its end edge and reads are checked. A start
       from the pin or from ``CTRL`` in run, in a thermal pause and in stopping is
       ignored, and ``GROUP_STATUS`` keeps ready and error at 0 after a stop in the check.
   * - ``reset_pat``
     - A pattern reset in a directed run with a read in flight, resets at each of the four
       phases of a period-4 vector, resets that cut a vector memory write, resets
       during sensor conversions, both resets together with ``test_mode`` at 1 after a
       run has ended, and a pattern reset alone in test mode after two register writes.
     - The cut read and every transfer in reset are answered ERROR, a transfer in the
       first ``fab_clk`` cycle after the reset gets ERROR and one 10 cycles later OKAY.
       Pads and status pins are 0, registers return to their reset values, memories keep
       their contents, every vector word but the cut one is intact, and the sensor's next
       result is correct. After a reset at each phase, every group's ``VECTOR_INDEX`` and
       results are at reset and the next run counts its vectors from 0. In test mode the
       pads and status pins are 0 one ``pat_clk`` edge after the pins fall and the slave's
       outputs idle one ``fab_clk`` edge after, where the synchronizers would take two.
       After a pattern reset alone in test mode the registers are at their reset values
       and no command from before it is carried out again.
   * - ``reset_fab``
     - Case ``workload`` with two fabric resets during its run, and fabric resets just
       after the hub takes a ``PERIOD`` write, at two phases of ``fab_clk`` against
       ``pat_clk``.
     - The pads go on matching the trace, the slave's outputs are idle in reset, the
       transfers in the first and tenth cycle after the reset get ERROR and OKAY, a cut
       write is done once or not at all, and a cut read leaves no response behind. After
       a cut ``PERIOD`` write, ``ID`` reads correctly ten cycles later, ``PERIOD`` holds
       the old or the new value and equals a group's copy.
   * - ``reset_min``
     - Each reset at 80 ns, alone and both, from a random state and a random point of a
       run, then a reset of each domain at every cycle of a write and of a read, then
       pattern resets whose pin falls 2.5 to 57.5 ns (in steps of 5 ns) before the
       address phase of a read or a write.
     - After a pattern reset every register is at its reset value. After a fabric reset
       the random contents are kept and the run ends on time. After every cut transfer,
       three registers and the vector words hold distinct values, so a stale response, a
       repeated write or a mixed command shows as a wrong read. A transfer whose address
       phase follows the pattern reset pin is answered ERROR, whether the fabric side
       sees the reset before, in or after the transfer's first data-phase cycle.

Figures
-------

The ``workload`` run prints three figures, measured on the marker channel given in the
case's ``meta.hex``, whose every vector makes an RZ pulse with its data edge at offset 0.

.. list-table::
   :header-rows: 1

   * - line
     - measurement
   * - ``FIGURE vector_gap_cycles N``
     - the longest interval between two successive rising edges of the marker in any group
   * - ``FIGURE drive_latency_cycles N``
     - edges from the ``sts_busy`` rise (the first issue) to the marker's first rising
       edge, the largest over the four groups
   * - ``FIGURE drive_latency_spread_cycles N``
     - the largest minus the smallest of that latency over the groups

Readings of the specification
-----------------------------

The bench relies on these readings where "Interface and registers" is not explicit:

* ``sts_busy`` rises again at the issue edge of the first vector after a resume, which
  is where the bench restarts a stopped trace. The marker confirms that edge.
* The pads and status pins are 0 from the third rising edge of ``pat_clk`` after
  ``pat_rst_n`` falls, since the group takes the synchronized reset as a synchronous
  input.
* A read of the broadcast range is answered ERROR.
* A transfer cut by a pattern reset may end OKAY with correct data or ERROR. When it is
  still ending as the reset ends, the first-cycle transfer cannot be made, so the bench
  requires it after at least one of the resets of each loop.
* A transfer whose address phase comes after the pattern reset pin falls is waiting for
  its response when the pattern domain enters reset, so it is answered ERROR.
* With ``test_mode`` at 1 a reset acts without its synchronizer, so the pads and status
  pins are 0 from the first ``pat_clk`` edge after the pin falls and the slave is in
  reset from the first ``fab_clk`` edge.
* The hub either takes a command or not, so a fabric reset that cuts a write later than
  one that was completed also finds the write completed.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - time (s)
     - result
   * - ``workload``
     - 1.1
     - pass, with ``vector_gap_cycles`` 4, ``drive_latency_cycles`` 5 and
       ``drive_latency_spread_cycles`` 0
   * - ``periods``
     - 2.1
     - pass
   * - ``faillog``
     - 4.4
     - pass
   * - ``thermal``
     - 0.5
     - pass
   * - ``errors``
     - 3.8
     - pass
   * - ``config``
     - 3.5
     - pass
   * - ``commands``
     - 1.6
     - pass
   * - ``reset_pat``
     - 1.1
     - pass
   * - ``reset_fab``
     - 1.2
     - pass
   * - ``reset_min``
     - 2.6
     - pass

The times are those of the sign-off bench check of ``pgc_group`` (``signoff run
signoff/pgc_group.toml --only design,bench,coverage -j 3``) on 1bfa645, with the steps of
release 1.3.1: 21.9 s and 4,703 µs of simulated time for the ten runs together, with two
other checks of the same size beside it. The shipped top's bench took 22.3 s for its
eleven runs in the same way. All ten runs also passed with seeds 11, 22, 33, 44 and 55
on fb17b53. Before that commit the stop and resume of the workload in ``commands`` failed
with seeds 11, 33 and 55: the bench waited for the end of a stopped case only as long as
for a case without a stop, and the new steps before it had moved its random stop and
resume later. The wait now grows by the trace's shift, and the end edge is still checked
exactly. Before release 1.3.1, ``tb/run_bench.sh`` on b5ab288 (the RTL
with ``TIMING_SETS`` = 2) took 23.4 s for the ten runs, with the build of about 140 s not
counted, on a machine shared with other jobs. The steps added for coverage (see "Coverage") lengthen
``reset_pat`` by 18 µs and ``reset_min`` by 20 µs of simulated time, 4,498 µs for the ten
runs against 4,460 µs before them. The sign-off bench check (``signoff run
signoff/NAME.toml --only bench,mutants``) on b5ab288 gave the same results and figures,
with 26.3 s of simulation at the top and 23.6 s at the group under a heavy load, and
19.5 s and 19.3 s in a run of the same tests on a quieter machine. The periods, faillog,
thermal, errors, config, commands and the three reset runs also passed with seeds 11, 22,
33, 44 and 55. Sign-off's gate-level check (``gatesim``) ran the ten runs on the
synthesized and the final netlist of each level, from three random starts and from all ones,
and every run passed, on ``pgc_group eco`` (run on 5604985) and ``pgc_top wide`` (ad8f77e).

Coverage
--------

Sign-off measures the lines and branches of the RTL reached by the ten runs together, and
needs 90% of each at both levels. The group is measured where it stands in the top's
bench, with its four instances counted as one. You run it with ``signoff run
signoff/pgc_top.toml --only coverage`` and the same for ``signoff/pgc_group.toml``, which
write the points not reached to ``coverage/uncovered.txt`` in their output folder.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - before the steps below
   * - ``pgc_top``
     - 1,429 of 1,429 (100%)
     - 569 of 572 (99.5%)
     - 1,430 of 1,433 lines (99.8%), 569 of 576 branches (98.8%)
   * - ``pgc_group``
     - 469 of 469 (100%)
     - 167 of 167 (100%)
     - 469 of 469 lines, 166 of 167 branches (99.4%)

The figures are from ``--only coverage`` on 902812c, the earlier ones from the same check
on ed604d3. Two steps were added for the points that the runs had not reached:

* The resets in test mode (``reset_pat``) take the synchronizers' bypass, which no run
  had selected.
* The pattern resets before a transfer (``reset_min``) let the fabric side see the reset
  in the one cycle that the slave spends in the data phase before it pushes the command,
  so the slave ends the transfer with ERROR from there. The resets of the earlier steps
  all fell after the address phase and reached the fabric side only once the command had
  been pushed.

Both steps were seen to fail once on a bad input: with ``test_mode`` left at 0 the test-mode
step reports the pads of every group as not cleared, and with a slave that ends such a
transfer OKAY (a changed copy of the RTL, outside the repository) the pattern resets with
a lead of 22.5 to 37.5 ns report the OKAY. Only ``reset_min`` failed on that copy.

The top's configuration excludes two points, each with its reason. An exclusion matches by
the text of a source line, so each also leaves out the other arm of its ``if``, which every
transfer reaches.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - point
     - why no input reaches it
   * - ``pgc_ahb_slave``, data phase with the command FIFO full
     - The slave pushes one command per transfer, and the next only after the answer to
       the last. The hub pops a command before it pushes the answer, so the read pointer
       reaches the slave no later than the answer and the two-entry FIFO never shows two
       words. After a reset of either domain, held for its 80 ns minimum, the cleared
       pointers have crossed before the crossing is aligned again.
   * - ``pgc_reg_hub``, answer ready with the response FIFO full
     - The hub answers one command at a time and the slave pops every answer before it
       pushes another command, so the two-entry response FIFO never holds two answers,
       and the same holds after a reset.

Three branches are left uncovered at the top and are not excluded: the configuration
node waiting for the second or third beat of a write (``NODE_BEAT_LOW``,
``NODE_BEAT_HIGH``) and the register hub waiting for the second beat of a read's answer
(``HUB_REPLY_HIGH``). The hub and the node run on one clock and one reset and send their
beats in successive cycles, so neither ever waits for one. Their ``if`` lines have the
same text as the one that takes every command in the idle state, so an exclusion would
leave that out too.

Both checks pass their lines and branches items. ``make ci`` runs them at both levels.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 in control logic at each level, and
needs 26 and 14 of them caught. The group's mutants are tested through the top's bench:
the draw replaces the module ``pgc_group``, so all four copies carry the mutant. A mutant
of the top is in the one instance that its text names. You repeat a draw with
``signoff run signoff/NAME.toml --only mutants --seed N``. The checks that answered the
survivors of earlier releases are these, each written from "Interface and registers":

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - what it covers
   * - configuration read-back (``config``)
     - every bit of every timing set, format and static mask read at 1 and at 0 in every
       group, beside registers that hold the opposite value
   * - threshold writes (``config``)
     - ``THERM_CTRL`` kept by writes to the thresholds and the interval, at every
       setting of its two bits
   * - pipelined transfers (``config``)
     - an address phase held through the wait states of the transfer before it is taken
       once, at the edge that ends that transfer
   * - signatures (``faillog``)
     - every ``MISR`` bit at 1 and at 0 beside a register that holds the opposite, every
       ``FAIL_COUNT``, ``FIRST_FAIL`` and ``VECTOR_INDEX`` after runs with no reset
       between them, and the offset field of the fail log
   * - first fail at vector 3,071 (``faillog``)
     - vector indices above 2,047 in ``FIRST_FAIL``, ``VECTOR_INDEX`` and the fail log
   * - timing-set check of every channel (``errors``)
     - the check visits every channel of every group and names the first failing one and
       its pair, for the NRZ data rule and the RZ pulse rule
   * - case ``unused_strobe`` (``errors``)
     - off channels, among them a compare channel, whose fields break the rules of other
       formats
   * - cases ``period64`` and ``period5`` (``periods``, ``config``)
     - every socket-channel pair masked by the table and by the static mask against a
       differing compare value, entries in both mask SRAMs, and in groups 2 and 3 edge
       offsets whose bits are 1 in one timing set and 0 in the other
   * - pattern reset at each phase (``reset_pat``)
     - results, vector index and pads after a reset in every cycle of a vector period,
       and a full run after it

Draws of release 1.3.1
~~~~~~~~~~~~~~~~~~~~~~

Release 1.3.1 drew the mutants of both levels, ``pgc_group`` and the shipped top
``signoff/pgc_top_thermal_peak.toml``, with the default seed and with seeds 2 to 5, each
draw over all modules and over control logic. The draws were run as ``--only mutants``
runs side by side (3 cores each), first with the testbench of release 1.3 and then with
the new steps (on 1bfa645, and again on fb17b53 with the same verdict for every mutant). A
draw depends only on the RTL's text, so every run of a seed drew the same mutants.

.. list-table::
   :header-rows: 1

   * - draw
     - release 1.3 bench, all / control
     - release 1.3.1 bench, all / control
   * - top, default seed
     - 29 of 30 / 19 of 20
     - 29 of 30 / 20 of 20
   * - top, seed 2
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
   * - top, seed 3
     - 25 of 30 (fail) / 17 of 20
     - 27 of 30 / 20 of 20
   * - top, seed 4
     - 24 of 30 (fail) / 16 of 20
     - 26 of 30 / 19 of 20
   * - top, seed 5
     - 25 of 30 (fail) / 20 of 20
     - 28 of 30 / 20 of 20
   * - group, default seed
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - group, seed 2
     - 28 of 30 / 16 of 20
     - 28 of 30 / 16 of 20
   * - group, seed 3
     - 25 of 30 (fail) / 20 of 20
     - 28 of 30 / 20 of 20
   * - group, seed 4
     - 30 of 30 / 17 of 20
     - 30 of 30 / 18 of 20
   * - group, seed 5
     - 28 of 30 / 16 of 20
     - 30 of 30 / 17 of 20

The ten draws left 50 survivors with the release 1.3 bench. The table gives each one with
its answer: the new step that catches it, or the argument (below the table) why no
sequence that the specification allows shows it at the top's ports. Every new step was
seen to fail with its mutant in place and to pass without it. None of the survivors was
proved equivalent. At the top every proof was cut by its CPU limit (20 s) without a
verdict. At the group the proof found a difference for every survivor but one (group,
seed 4, number 108, which reached its conflict limit), because the group's inputs are
free there, while inside the top they follow the top's protocol.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - draw, number
     - mutant, and where it would show
     - answer
   * - top 1, 27
     - group 1's vector index cleared to 2,048 in place of 0 (``VECTOR_INDEX``, fail log)
     - argument A1
   * - top 1, 99
     - group 2's read clock-gate enable held on (``TSET`` read in the check state)
     - caught, ``periods``, "RZ and RO pads of every channel"
   * - top 2, 1
     - AHB slave: in its ERROR state the next ``hreadyout`` follows the address phase
     - argument A2
   * - top 2, 9
     - fetch's item cause without its reset
     - argument A3
   * - top 3, 0
     - group 3, channel 26, timing set 0 without its reset
     - argument A4
   * - top 3, 1
     - expander's previous vector without its reset
     - argument A5
   * - top 3, 13
     - group 0's second mask SRAM enabled at every access (mask entries)
     - caught, ``config``, "mask-table address lines"
   * - top 3, 18
     - response FIFO: read-pointer synchronizer stage 2, bit 1 stuck at 0
     - argument A6
   * - top 3, 21
     - test-mode bypass of the pattern reset into the fabric domain stuck at 1
     - caught, ``reset_pat``, "pattern reset alone in test mode"
   * - top 3, 92
     - group 1, channel 16: return edge matched at every phase (pads)
     - caught, ``periods``, "RZ and RO pads of every channel"
   * - top 3, 104
     - group 0, channel 19: RO channel never returns (pads)
     - caught, ``periods``, "RZ and RO pads of every channel"
   * - top 3, 106
     - group 3's check sets its error bit at every judged channel (``GROUP_STATUS``)
     - caught, ``commands``, "stop during the timing-set check"
   * - top 4, 3
     - fail log's issue delay without its reset
     - argument A7
   * - top 4, 9
     - group 2's data limit of set 1, bit 2 stuck at 1 (``ERROR_INFO``)
     - caught, ``errors``, "timing-set pairs across the vector boundary"
   * - top 4, 19
     - command FIFO: read-pointer synchronizer stage 2, bit 0 stuck at 1
     - argument A6
   * - top 4, 21
     - group 0's second mask SRAM: ``A_MEN`` stuck at 1 (mask entries)
     - caught, ``config``, "mask-table address lines"
   * - top 4, 23
     - thermal controller's pause register without its reset
     - argument A8
   * - top 4, 29
     - thermal controller's sensor clock-gate enable without its reset
     - argument A9
   * - top 4, 94
     - run control decides the check before every group has answered (``ERROR_INFO``)
     - caught, ``errors``, "timing-set error with group 1 answering late"
   * - top 4, 105
     - group 3's check loads its pair-b register outside judged channels
       (``GROUP_STATUS``)
     - caught, ``periods``, "legal timing sets at the limits"
   * - top 4, 107
     - group 1's error event follows any bad pair in every cycle of a run
     - caught, ``periods``, "legal timing sets at the limits"
   * - top 4, 109
     - group 3's register decode without its reset
     - argument A4
   * - top 5, 10
     - run control takes a start in every state (pads, ``VECTOR_COUNT``)
     - caught, ``commands``, "start during a run"
   * - top 5, 11
     - command FIFO: full compare, bit 0 inverted
     - argument A6
   * - top 5, 16
     - register hub pushes the response of a command cut by a fabric reset
       (``ahb_hrdata``)
     - caught, ``reset_fab``, "fabric reset in a PERIOD write"
   * - top 5, 19
     - command FIFO: read-pointer synchronizer stage 1, bit 0 inverted
     - argument A6
   * - top 5, 25
     - group 2's check: the term of pair (1,1) masked (``ERROR_INFO``)
     - caught, ``errors``, "timing-set pairs across the vector boundary"
   * - group 1, 20
     - ``cfg_rdata`` bit 11 at 1 outside the acknowledge cycle
     - argument A10
   * - group 1, 25
     - check: pair (0,0)'s leaving-edge term judged on off channels
     - argument A11
   * - group 1, 96
     - register block's error flag inverted, toggling while idle
     - argument A10
   * - group 2, 0
     - static mask of socket 2 without its reset
     - argument A4
   * - group 2, 8
     - second mask SRAM clocked on the falling edge
     - argument A12
   * - group 2, 92
     - mask SRAM read on a host write
     - argument A13
   * - group 2, 93
     - ``evt_ready`` also raised by a failing check when channel 31 passes
     - argument A14
   * - group 2, 97
     - check starts on ``ctl_clear`` alone, without a rise of ``ctl_run``
     - argument A15
   * - group 2, 108
     - ``evt_ready`` also raised when channel 31 is the only failure
     - argument A14
   * - group 3, 0
     - request clock-gate enable held on
     - argument A10
   * - group 3, 1
     - mask-table address bit 5 stuck at 0, for vectors and the host (mask entries)
     - caught, ``config``, "mask-table address lines"
   * - group 3, 2
     - channel 23: RO pad returns to 0 (pads)
     - caught, ``periods``, "RZ and RO pads of every channel"
   * - group 3, 5
     - MISR read multiplexer: bit 27 of the default item
     - argument A10
   * - group 3, 29
     - read clock-gate enable held on in reset and after it (``TSET`` read in the check
       state)
     - caught, ``periods``, "RZ and RO pads of every channel", and ``errors``,
       "timing-set error with group 1 answering late"
   * - group 4, 93
     - check sets its ready bit at every judged channel (``GROUP_STATUS``)
     - caught, ``commands``, "stop during the timing-set check"
   * - group 4, 98
     - vector input register's clock gate held on
     - argument A16
   * - group 4, 108
     - vector index pipeline's last stage without its reset
     - argument A4
   * - group 5, 15
     - check: period bit 0 stuck at 0 in set 1's data limit (``ERROR_INFO``)
     - caught, ``periods``, "legal timing sets at the limits"
   * - group 5, 22
     - channels 16 to 23 keep matching edges after a run (pads)
     - caught, ``config``, "pads held through writes while idle"
   * - group 5, 95
     - channel 23: RO channel never returns (pads)
     - caught, ``periods``, "RZ and RO pads of every channel"
   * - group 5, 98
     - vector input register's clock gate held on (by its reset term)
     - argument A16
   * - group 5, 104
     - mask SRAM read on a host write
     - argument A13
   * - group 5, 111
     - register block's result-read gate open without a request
     - argument A10

The arguments below name the sequence that would show each mutant and why the
specification excludes it. Each mutant was also run through every run with a bench copy
(not committed) that folds every output port into a hash at each clock edge, and the
hash was the same as without the mutant. The hash was seen to change with a caught mutant.

A1
   The cleared index is recorded only by a sample taken between the run's clear and its
   first vector. A run starts only from idle, done, error or stopped, entered 16 cycles
   after the last period, and the samples of a vector end with its period, so no sample
   falls there. The first vector sets the index to 0.
A2
   The slave is in its ERROR state only while it drives ``ahb_hreadyout`` at 0, so the
   bus's ``HREADY``, which is the slave's own, is 0 and no address phase is taken. The
   mutant shows only with ``HREADY`` at 1 in the first ERROR cycle, which AHB-Lite
   forbids. A bench copy that forced it showed the difference.
A3
   The cause is loaded with every item, which also sets the item's valid flag, and that
   flag has its reset. The cause is read only with a valid item.
A4
   The register's clock gate is open while reset is low, and its input is cleared by the
   reset, so the first ``pat_clk`` edge in reset loads 0. The mutant shows only after a
   reset with no ``pat_clk`` edge, and "Resets" requires both clocks to run while either
   reset is low, in test mode as well (M3 in :doc:`design_review`). A test-mode reset
   with ``pat_clk`` held low, outside the specification, showed the difference.
A5
   The previous vector is read only by a repeat or delta word. Such a word before the
   run's first vector is pattern error 7 and issues nothing, so the register always holds
   a literal of the same run when it is read.
A6
   Each of these changes only the write side's full flag of a crossing FIFO. The slave
   has one transfer in flight, so each FIFO holds at most one word: a command is pushed
   only after the answer to the one before has arrived, by which time the pop of that
   command has crossed back (3 edges), and the hub pushes an answer only after it has
   taken the command. At every push the synchronized pointer therefore equals the write
   pointer, where neither the design nor the mutant sets the flag. Showing it needs two
   transfers in flight, which the AHB-Lite slave does not accept, or a push while the
   pointers cross after a reset, which the alignment excludes.
A7
   The issue delay is cleared at every run start, before the first vector, together with
   the registers that use it.
A8
   The register loads the alarm and the pause enable at every edge, and the alarm has its
   reset, so it is 0 from the first edge in reset (see A4 for the running clocks).
A9
   The sensor's clock gate closes one edge later, still in reset. The sensor gets one more
   clock with ``EN`` at 0, which ends any conversion, and its result, the alarm and the
   pause are the same. The sensor's clock is not a port.
A10
   These change the group's configuration port only outside the acknowledge cycle, or
   load registers that are read only after a load that the design also makes. The
   configuration node holds a request's address and data until every acknowledge, takes
   ``cfg_rdata`` and ``cfg_error`` only in the acknowledge cycle, and sends no new
   request to a group before its acknowledgement. None of the group's configuration
   ports is a port of the top.
A11
   On an off channel the term compares data with data + P - 2, which fails only for a
   period below 2. ``PERIOD`` takes 4 to 64 and refuses other values, at the top and at
   each group, and resets to 8.
A12
   An SRAM clocked half a cycle early differs only for two reads on successive edges or
   for a reset in the second half of the cycle before a write. The configuration bus has
   one request outstanding, answered 2 to 8 cycles later, the vector period is at least
   4, host mask accesses are refused during a run, and resets act at clock edges except
   in test mode, where the specification allows them only with no access in flight (M2
   in :doc:`design_review`).
A13
   A host write that also reads changes only the SRAM's read data. Every use of an entry
   follows its own read with no write between, because host writes are refused during a
   run and a host read's data is taken before the next request.
A14
   ``evt_error`` rises at the same edge, the top counts a group as answered on either
   level, and an error ends the run in error. ``GROUP_STATUS`` takes its ready bit from a
   register of its own. Only the group's ``evt_ready`` pin differs, which is not a port of
   the top, and the bench does not reach inside the design.
A15
   ``ctl_run`` never rises at a group without ``ctl_clear`` (M8 in :doc:`design_review`):
   the run control loads both at the same edge, and both pass the same two register
   stages to the group.
A16
   Inside the top the group's ``vec_data`` comes from the broadcast register, which
   changes only at the edges after which ``vec_start`` is 1, so the vector input register
   loads the same value in every cycle. The group's own port rule lets ``vec_data``
   change while ``vec_start`` is 0, and a bench of the group alone could show this mutant.
   The group is signed off only inside the top, through the top's bench, so no run makes
   that sequence.

The last rows leave three weaknesses. The crossing FIFOs' full flags are never set in
use, so every mutant in them will survive future draws too. A group that raises both
``evt_ready`` and ``evt_error``, and a group whose vector register loads between
``vec_start`` pulses, would show only at the group's own ports.

Thermal peak run (release 1.3)
------------------------------

Release 1.3 adds the register ``THERM_PEAK`` (offset 0x44) as an ECO. The released
testbench and model stay as they are. ``make eco-peak-sources`` copies them with the RTL
into ``build/eco/thermal_peak`` and applies the patches of ``eco/thermal_peak``, of which
``tb.patch`` adds the run ``thermal_peak`` and ``model.patch`` adds the register to the
reference model and its self-test. The expected values of the run are taken from
"Interface and registers", section "Thermal sensor and pause", and from the sections
"Resets" and "Requests that meet". The patch adds two files and changes two:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - change
   * - ``tb/pgc_tb_peak.svh``
     - the steps of the run
   * - ``tb/thermal_sensor_drive.sv``
     - package ``thermal_sensor_drive``, through which the bench drives one sensor result
   * - ``tb/thermal_sensor_model.sv``
     - shows the bench's result on ``VALID`` and ``CODE``, on top of its own
   * - ``tb/pgc_tb.sv``
     - includes both new files and knows the run

The run takes the steps below in this order. Bit 16 of ``THERM_PEAK`` is written "seen"
in the table.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - step
     - what is checked
   * - peak through a pause
     - Case ``thermal``, whose sensor code is raised above ``THERM_ALARM`` after vector 30
       and lowered later. ``THERM_PEAK`` holds the bench's reset code 300 before the run,
       and the raised code 0x380 in the thermal pause and after the run, while
       ``THERM_CODE`` ends at the lowered 0x080. The model gives the same value for the
       case. The case's own reads are left to run ``thermal``.
   * - single results
     - A first result of 0 gives seen with bits 9:0 at 0. Results of 0x155, 0x0AA,
       0x155, 0x154, 0x156, 0x200, 0x1FF, 0x3FF, 0x3FE and 0x3FF then replace the peak
       when higher and leave it when equal or lower, one bit below and above the peak and
       across the top bit. Writes of 3 and 1 to ``THERM_CTRL`` with enable at 1 keep it.
   * - disable and enable
     - The disable keeps ``THERM_PEAK`` and clears ``THERM_CODE`` bit 16 and the alarm,
       with bits 9:0 kept. The enable clears ``THERM_PEAK`` to 0, seen included, and the
       first result after it replaces the higher peak of the interval before. A
       400-cycle conversion keeps that result away from the reads.
   * - resets
     - A fabric reset alone keeps ``THERM_PEAK``, ``THERM_CTRL`` and ``THERM_CODE``. A
       pattern reset clears them. After each, a read of 0x44 whose address phase is in
       the first ``fab_clk`` cycle after the reset ends is answered ERROR, and one 10
       cycles later returns the expected value.
   * - write to ``THERM_PEAK``
     - Writes of 0x5A5B_0C35 and 0xFFFF_FFFF are answered ERROR. Every top register and
       group 2's ``PERIOD`` read the same before and after them, with the RW registers
       at values other than their reset values, and no run starts.
   * - results every ``THERM_INTERVAL``
     - With ``THERM_INTERVAL`` at 45 and the sensor code set at every edge to the edge's
       number, eight successive results of ``THERM_CODE`` lie a multiple of 45 edges
       apart.
   * - results around the enable edge
     - see below
   * - results around the disable edge
     - see below, then a result 20 edges after the disable changes neither register
   * - reads at the edge that stores a result
     - see below

Exact edges. The steps at the end place a sensor result at one ``pat_clk`` edge against
a transfer. The sensor model gives a result only at the end of a conversion on its gated
clock, so the bench sets ``thermal_sensor_drive::valid`` and ``code`` at the falling edge
before the wanted edge and clears ``valid`` at the falling edge after it. This also
reaches the edge at which the enable takes effect, where the sensor clock is still off.
While these steps run, the sensor is kept in a conversion of 100,000 cycles, so the
bench's result is the only one.

The edge at which the pattern domain makes a transfer depends on where the transfer
meets the crossing. At 8.5 ns, 17 ``fab_clk`` cycles are exactly 40 ``pat_clk`` cycles,
so the bench places each transfer of these steps in a slot: its address phase is at the
``fab_clk`` edge ``B + 17n``, where ``B`` is a reference edge. A write or a read of slot n
is then made at the same edge counted from ``E + 40n``, with ``E`` the last ``pat_clk``
edge before ``B``, which the bench calls slot edge 0. The steps need ``pat_clk`` at 8.5 ns
and fail with any other period.

"Interface and registers" does not give that edge, so the bench finds it from
``THERM_CODE``, whose outcome the same table gives. Each step makes one try for each slot
edge of a sweep (5 to 14 for the enable and the disable, 5 to 11 for the reads), with a
result at that edge. ``THERM_CODE`` must switch from refusing the result to taking it (or
back) exactly once inside the sweep, and ``THERM_PEAK`` must then follow the table at every
edge of it:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - step
     - expected in every try
   * - enable
     - The try starts disabled, after a result of its own, and the enable write is made
       in the slot. Up to the switch (the enable edge and before), ``THERM_PEAK`` is 0
       with seen at 0 and ``THERM_CODE`` keeps the earlier code. After it, both hold the
       new result with seen.
   * - disable
     - The try starts enabled, after a result of its own, and the disable write is made
       in the slot. Up to the switch (the disable edge and before), the result is in
       ``THERM_PEAK`` and in ``THERM_CODE``, whose bit 16 is 0. After it, both keep the
       try's first result.
   * - reads
     - A read of ``THERM_CODE`` or of ``THERM_PEAK`` in the slot returns the value from
       before a result at its edge or later and the new value for a result before it,
       so both registers switch at the same edge. The next read of either returns the
       new value.

Before these steps, a result that the bench drives while the controller is enabled must
reach ``THERM_CODE`` and ``THERM_PEAK``. If it does not, the run fails with "the sensor
model does not take the bench's result" and makes none of the exact-edge steps.

The bench relies on these readings of the specification:

* The edge at which a write to ``THERM_CTRL`` takes effect is the last at which
  ``THERM_CODE`` refuses a result after an enable and the last at which it takes one
  before a disable. In this design the two differ by three edges. A disable made in a
  slot takes its last result at the edge at which a read of the slot is made, and an
  enable made in the same place refuses results up to three edges later (slot edges 8
  and 11 with the sign-off run's seed, 9 and 12 at other phases of ``fab_clk``). The
  results at those three edges are refused by ``THERM_CODE`` and ``THERM_PEAK`` alike.
  The table does not say whether the controller may refuse results in the cycles after
  the enable edge, and the port-level timing of a ``THERM_CTRL`` write is given nowhere,
  so the bench checks only that ``THERM_PEAK`` switches where ``THERM_CODE`` does. The
  sensor model's own results come 16 cycles after a ``START`` at the earliest, so no
  other step meets those edges.
* At the disable edge, a result is taken and ``THERM_CODE`` bit 16 is cleared, since
  "the disable takes effect at the same edge".
* No try gives a result at or above ``THERM_ALARM`` at the disable edge, where the
  specification does not say whether the alarm and its interrupt are set.
* An equal result leaves the value that a replacement would give, so that row of the
  table is checked by the value only.

Reference model
~~~~~~~~~~~~~~~

The patched model and its readings are described in "Reference model", section
"THERM_PEAK in release 1.3". The bench takes its expected values from the specification
and from the case's meta words, not from the model, so a change of ``model.patch`` does
not change the bench.

The model patch of b128841 returned ``THERM_CODE`` = 0 after a disable and took only the
latest run into ``THERM_PEAK``. It now keeps bits 9:0 over a disable, clearing bits 16 and
17, and takes the highest code since the enable. The values below are those of the
self-test, with ``THERM_ALARM`` at 0x300 and ``THERM_RELEASE`` at 0x100:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - sequence after the enable
     - b128841
     - now
   * - run with codes (0x380, 0x080), disable, run, read ``THERM_CODE``
     - 0
     - 0x080
   * - run with (0x380, 0x200), disable, read ``THERM_CODE``
     - 0x3_0200
     - 0x200
   * - run with (0x3F0, 0x080), run with (0x310, 0x080), read ``THERM_PEAK``
     - 0x1_0310
     - 0x1_03F0
   * - run with (0x380, 0x200), run again
     - a value
     - error

The self-test with the patch of b128841 and the new cases gave ``19 passed, 4 failed``,
and with this patch ``23 passed, 0 failed``. The released self-test still gives ``14
passed, 0 failed``. The bench was run again after the change with ``signoff run
signoff/pgc_top_thermal_peak.toml --only bench -j 4`` on e706b6d, whose configuration
names the ECO's sensor model: pass, 15 of 15 items, with ``thermal_peak`` simulating
139 µs in 0.64 s.

Running it
~~~~~~~~~~

You run the ECO's bench with ``make eco-peak-sources`` and ``signoff run
signoff/pgc_top_thermal_peak.toml --only bench``. The configuration names the ECO's sensor
model for the ``thermal_sensor`` macro (``build/eco/thermal_peak/tb/thermal_sensor_drive.sv``
and ``build/eco/thermal_peak/tb/thermal_sensor_model.sv``), which takes the bench's result
at the chosen edge. With the released sensor model alone, ``thermal_peak`` fails at the
step "sensor result driven by the bench", which the rows marked "released model" below
show.

Results
~~~~~~~

The runs below were made on e9ff961 (the RTL patch of 23182f6) with the model and bench
patches of this change, after ``make eco-peak-sources``, each with its own ``--out``
folder. In the configuration column, "released model" is the configuration as it was on
e9ff961, with the released sensor model, and "ECO model" is the configuration with the
ECO's sensor model, as committed from e706b6d on.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - check
     - configuration
     - result
   * - ``--only bench``
     - released model
     - fail, 14 of 15 items: the ten released runs pass with ``vector_gap_cycles`` 4,
       ``drive_latency_cycles`` 5 and ``drive_latency_spread_cycles`` 0, and
       ``thermal_peak`` fails at "sensor result driven by the bench"
   * - ``--only bench``
     - ECO model
     - pass, 15 of 15 items, the same three figures. ``thermal_peak`` simulates 139 µs in
       0.63 s, and the eleven runs together 4,636 µs in 22.4 s. The ten released runs
       simulate 4,497 µs, as with the released model
   * - ``--only coverage``
     - ECO model
     - pass, lines 1,548 of 1,548 (100%), branches 622 of 625 (99.5%). The three branches
       not reached are those of "Coverage", the hub's and the node's waits for a second
       beat
   * - ``--only mutants``
     - ECO model
     - pass, 29 of 30 (1 proved equivalent, 2 set aside) and 19 of 20 (1 set aside). The
       survivors are the vector index of group 1 cleared to 2,048 and the read clock gate
       of group 2 held on, both in the survivor table of "Mutants"
   * - ``--only mutants --seed 2``
     - ECO model
     - pass, 28 of 30 (1 equivalent) and 20 of 20 (2 equivalent, 1 set aside). The
       survivors are the ``hreadyout`` decode of the AHB slave and the fetch's item cause
       without its reset, both described in "Mutants"
   * - ``--only mutants --seed 3``
     - ECO model
     - fail, 25 of 30 (1 equivalent, 1 set aside), where 26 are needed, and 17 of 20 (2
       equivalent). Every survivor lies in release 1.2 logic that the ECO does not change
       (see below)
   * - ``--only coverage``, ``--only mutants``
     - released model
     - fail, since ``thermal_peak`` does not pass without a mutant

Every mutant drawn in the changed modules ``pgc_thermal_ctrl`` and ``pgc_reg_hub`` was
caught or proved equivalent. The THERM_PEAK logic itself gave one in the three draws,
the arrival flag of the peak stuck at 1, which ``thermal_peak`` catches. The others were
the hub's decode of the thermal range (including its ``THERM_PEAK`` bound), its command
take, its group ``PERIOD`` refusal and its answer path, and the controller's alarm,
threshold selects and ``START`` register, and its read data load, which was proved
equivalent. One mutant near the new logic survived the first run of ``--seed 3``: the
sensor's ``START`` pin inverted, which makes the sensor convert again as soon as it is
free. The step "results every ``THERM_INTERVAL``" was added for it and catches it. The
other survivors of that draw are in the groups (a channel's timing-set register without
its reset, the return logic of two channels stuck, a mask SRAM enable stuck at 1 and the
timing-set check's last-channel compare stuck at 1), in the expander (the previous vector
without its reset) and in the crossing (a synchronizer stage stuck at 0 and the test-mode
bypass of a reset synchronizer). That draw was not among those of release 1.2. Release
1.3.1 answers these survivors in "Mutants", where the draw passes (27 of 30 and 20 of 20).

The run also passed with seeds 1 to 5, in a Verilator build of the same sources outside
sign-off with the ECO's sensor model, with the switches at slot edges 11 or 12 (enable), 8
or 9 (disable) and 8 or 9 (reads). Not run: ``gatesim``, which also builds the bench with
the macro's model, and the run at any other ``pat_clk`` period.

Pause and resume run
--------------------

The top's repairs (``eco/top_repairs``) come with the run ``pause_resume``, which
``eco/top_repairs/tb.patch`` adds to the patched bench in ``build/eco/thermal_peak``. Its
steps check only the ports and registers read over AHB, so they run unchanged on both
netlists, and they take their edges from ``pat_clk`` edges that the bench counts and from
what the design shows at its pins, so they serve 8.5 ns and 7.5 ns alike.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - step
     - what is checked
   * - disable writes with ``pause_enable`` across the vector grid
     - At period 4, with the alarm set and ``THERM_CTRL`` = 1, writes of ``THERM_CTRL`` = 2
       at two ``pat_clk`` phases, in groups of six between which a stop and a resume move
       the vector grid, until every offset of the grid has met a write at each phase. Every
       vector start is 4 cycles after the one before, ``sts_paused`` never rises, and a
       sweep that misses an offset fails.
   * - pause end by a disable and by a ``pause_enable`` clear
     - In a pause with ``THERM_CTRL`` = 3, a write of 2 and, in another pause, a write of 1 at
       the same phase end the pause and issue the next vector at the same edge after the
       write, and the issue comes 0 to 4 cycles after the pause ends.
   * - resume into paused
     - With ``THERM_CTRL`` = 3 and the run stopped, ``THERM_ALARM`` is lowered to the
       sensor's code and ``run_resume`` pulsed at edge R. ``sts_busy`` is 1 from R+1 until
       the edge at which ``sts_done`` rises, ``sts_paused`` is 1 at R+1, ``STATUS`` reads
       state 3 with busy and paused set, and after the release the next vector comes within
       4 cycles and the run ends in done with ``VECTOR_COUNT`` = 12.
   * - resume after the last vector
     - A program of one literal, a repeat of 2 and END at period 8, stopped 5 cycles after
       the last period. ``sts_busy`` falls and ``sts_paused`` rises 16 cycles after the last
       period, and after ``run_resume`` at R, ``sts_busy`` is 1 from R+1 until done,
       ``sts_paused`` falls at R+1, ``STATUS`` reads state 2 with busy set, and no vector
       follows.

On the RTL without ``eco/top_repairs/rtl.patch`` the run fails all four steps at 8.5 ns and
at 7.5 ns, with 16 misses, among them::

    BENCH FAIL disable writes with pause_enable across the vector grid: write 1 of the sweep: sts_paused rises at its address edge + 11 (11160.5 ns, pattern edge 1488)
    BENCH FAIL pause end by a disable and by a pause_enable clear: a disable (THERM_CTRL 3 -> 2) ends the pause at its address edge + 12 and issues at + 12, a pause_enable clear (THERM_CTRL 3 -> 1) at + 11 and + 11 (43470.3 ns, pattern edge 5796)
    BENCH FAIL resume into paused: resume with the alarm set: sts_busy is 0 at edge R+1, resume taken at R (sts_paused 1) (63128.0 ns, pattern edge 8417)
    BENCH FAIL resume after the last vector: resume with no vector left: sts_busy is 0 at edge R+1, resume taken at R (sts_paused 0) (76470.5 ns, pattern edge 10196)

With the patch it passes at both periods in under half a second (84 µs simulated at 8.5 ns),
and with seeds 1 to 12 every faulty run still failed all four steps and every repaired run
passed. The run does not check that ``THERM_CODE`` bit 17 and ``STATUS`` bit 6 clear one and
two edges after the disable edge, which no read can reach in time. With it, the release 1.3.2
run's sign-off of the changed top gave 16 of 16 bench items, 24 of 24 gate-level items, line
and branch coverage of 100% and 99.5%, and 29 of 30 mutants (20 of 20 in control logic).

The 133 MHz grade
-----------------

The grade is tested with the same bench, release 1.3's ``tb/`` with the thermal peak ECO's
patch, with ``+period_ns=7.5`` on every run (sign-off adds it from the design description's
period). The group is tested where it stands in the top's bench, so both levels run the same
twelve runs. Eleven of them pass at 7.5 ns, on the RTL and on both levels' synthesized and final
netlists, with the same figures as at 8.5 ns: ``vector_gap_cycles`` 4, ``drive_latency_cycles``
5 and ``drive_latency_spread_cycles`` 0.

The ``thermal_peak`` run fails at 7.5 ns, at its last step. The steps that time a sensor result
and a ``THERM_PEAK`` read against one exact ``pat_clk`` edge place their AHB transfers in slots
of 17 ``fab_clk`` and 40 ``pat_clk`` cycles, which are equal only at 8.5 ns, and the bench
stops with a miss when the period is another:

::

    [    90908.4 ns] step sensor result driven by the bench
    BENCH FAIL sensor result driven by the bench: the exact-edge steps need pat_clk at 8.5 ns, not 7.500 ns (92568.4 ns, pattern edge 12342)

Every earlier step of the run passes at 7.5 ns (the peak through a pause, single results, a
disable and an enable, both resets, the refused write and results every ``THERM_INTERVAL``).
The steps of the enable, disable and read edges do not run. This is a fault of the bench, and
the grade leaves it as it is: slots of 3 ``fab_clk`` and 8 ``pat_clk`` cycles (60 ns) would
serve 7.5 ns. It stands in ``signoff/pending`` under the bench, under ``gatesim`` (the same run
on both netlists) and under ``coverage`` and ``mutants``, which both need every run to pass
and so are not judged at 7.5 ns. At 8.5 ns the same bench passes every run, covers 100% of the
lines and branches of the group and 100% and 99.5% of the top's, and passes every mutant
draw (release 1.3.1). The top's ``levels`` check, which needs the group's own run to pass,
stays open with it.

Netlist simulations
-------------------

Two Icarus runs check the netlists of both levels: a scan shift through every chain, and
a four-state check that the outputs are known after a reset. They use the kit's cell
models with one change, made at build time in ``build/sims/cells``: every flip-flop and
latch output is delayed by 0.1 ns. With zero-delay models, a flip-flop behind clock
buffers can sample the new value of the flip-flop ahead of it. On a copy of the stitched
group netlist with zero to three buffers in front of each clock pin, the kit's models
lost 84 of the 3,050 flip-flops from the chains and the delayed models lost none. The
SRAMs use the kit's functional model and the sensor ``tb/thermal_sensor_model.sv``.

.. list-table::
   :header-rows: 1

   * - target
     - netlist variables
     - default
   * - ``scan-shift-group``
     - ``SCAN_GROUP_NETLIST``
     - the repaired group's ``6_final.v`` (variant ``eco``)
   * - ``scan-shift-top``
     - ``SCAN_TOP_NETLIST``, ``SCAN_GROUP_NETLIST``
     - the ``6_final.v`` of the top's ``TOP_VARIANT``, and the group's
   * - ``xcheck-group``
     - ``XCHECK_GROUP_NETLIST``
     - the group flow's ``1_2_yosys.v`` (variant ``base``)
   * - ``xcheck-top``
     - ``XCHECK_TOP_NETLIST``, ``XCHECK_GROUP_NETLIST``
     - the top flow's ``1_2_yosys.v`` (variant ``base``), and the group's

You can point a variable at any netlist of the level, for example the sign-off run's
``layout/final.v`` or the netlist that ``make handoff`` writes (``make scan-shift-group
SCAN_GROUP_NETLIST=build/handoff/netlist/pgc_group.v``). The top's netlist instantiates
``pgc_group``, so the group's netlist is read with it. Logs and dumps are kept in
``build/sims/<run>``.

Scan shift
~~~~~~~~~~

The bench ``tb/scan/scan_shift_tb.sv`` holds ``test_mode`` and ``scan_en`` at 1 and both
resets high, and shifts at 40 ns. Into every ``scan_in`` it shifts 500 pseudo-random bits
(one generator per chain), 1,500 zeros, 1,500 ones and 1,500 zeros more. At the top the
stream is shifted twice, once with ``pat_clk`` alone and once with ``fab_clk`` alone, so
every chain shows the clock that shifts it. ``tb/scan/run_scan_shift.py`` takes a
chain's length L as the smallest delay, up to 1,500, at which its ``scan_out`` repeats
the stream to the end. No shorter delay can match, because the flip-flops start at X.
The run passes when:

* every chain shifts on one clock, the one it belongs to (chain 19 of the top on
  ``fab_clk``, all others on ``pat_clk``);
* the level has all its chains (4 in the group, 20 at the top), none longer than 1,000;
* the lengths add up to the scan flip-flops of the flattened netlist (at the top, its
  own and four times the group's), and no flip-flop without scan is left.

The script prints one line per chain with its ports, clock and length, and ends with
``SCAN PASS``, or ``SCAN FAIL`` and a non-zero exit.

Reset X check
~~~~~~~~~~~~~

The benches ``tb/xcheck/xcheck_group_tb.sv`` and ``tb/xcheck/xcheck_top_tb.sv`` run in
functional mode (``test_mode`` and ``scan_en`` 0) with every input at a known value and
the AHB-Lite bus idle, ``pat_clk`` at the period of the level's functional SDC (8.5 ns, or
7.5 ns with ``GRADE=133``) and ``fab_clk`` at 20 ns. Flip-flops and SRAM
outputs start at X. The clocks run for a few cycles with the resets high, and the run
fails unless some checked output is X then, since the check would prove nothing. Both
resets are then held low for 80 ns, the minimum of "Interface and registers", section
"Resets", and released. From the third rising edge after the release (of ``fab_clk`` at
the top), every checked output is sampled at each falling edge of each clock, for 100
``fab_clk`` cycles at the top and 200 ``pat_clk`` cycles in the group, and must be 0 or 1.
``tb/xcheck/run_xcheck.sh`` prints each output with its samples and ends with
``XCHECK PASS`` or ``XCHECK FAIL``.

.. list-table::
   :header-rows: 1

   * - level
     - checked
     - not judged, and why
   * - top
     - ``ahb_hreadyout``, ``ahb_hresp``, the six status pins, ``skt<g>_drive`` and
       ``skt<g>_drive_en``
     - ``ahb_hrdata``, defined only in fabric reset and in the data phase of an OKAY read;
       ``scan_out``, which has no functional value and shows the last flip-flop of a chain
   * - group
     - ``cfg_ack``, ``cfg_error``, ``evt_strobe``, ``evt_fail``, ``evt_ready``,
       ``evt_error``, ``skt_drive``, ``skt_drive_en``
     - ``cfg_rdata``, defined only in the acknowledge cycle of a read; ``scan_out``, as at
       the top

Negative runs
~~~~~~~~~~~~~

Two targets run the scripts on copies of the group's netlist (``SCAN_GROUP_NETLIST`` or
``XCHECK_GROUP_NETLIST``) that they break at run time in ``build/sims/broken``, and pass
only when the script fails for the expected reason.

.. list-table::
   :header-rows: 1

   * - target
     - copy
     - expected failure
   * - ``scan-shift-group-broken``
     - one flip-flop left out of its chain (``tb/scan/break_chain.py bypass``)
     - the chains hold one flip-flop fewer than the netlist
   * - ``scan-shift-group-broken``
     - one scan input tied low (``tb/scan/break_chain.py cut``)
     - the chain's output repeats the input on no clock
   * - ``xcheck-group-broken``
     - the flip-flop of ``evt_ready`` fed from its own output and without reset
       (``tb/xcheck/break_reset.py``)
     - ``evt_ready`` X after the reset

Results
~~~~~~~

The runs below were made at commit 0d36c59 on the netlists that the flows had written in
``build/`` at the time. Since neither level had a final netlist then, two of them were
written with OpenROAD's ``write_verilog`` from the flows' databases: the group after its
clock tree (``4_cts.odb``) and the top after placement and stitching (``3_place.odb``).
The times are those of the Icarus compile and simulation, on a machine shared with other
jobs.

.. list-table::
   :header-rows: 1
   :widths: 16 34 36 14

   * - run
     - netlist
     - result
     - time (s)
   * - ``scan-shift-group``
     - group, scan-stitched (``build/handoff/pgc_group_scan.v``)
     - pass, chains of 763, 762, 763 and 762, 3,050 scan flip-flops
     - 1.7 + 11.0
   * - ``scan-shift-group``
     - group after its clock tree
     - pass, the same chains
     - 1.4 + 14.3
   * - ``scan-shift-top``
     - top after placement, group after its clock tree
     - pass, chains 0 to 15 as in the group, 16 to 18 of 974 on ``pat_clk``, 19 of 193 on
       ``fab_clk``, 15,315 scan flip-flops (3,115 of the top's own and 4 x 3,050)
     - 6.6 + 164.3
   * - ``xcheck-group``
     - group, synthesized (``1_2_yosys.v``)
     - pass, 75 of 77 checked bits X before the reset
     - 1.3 + 1.3
   * - ``xcheck-group``
     - group after its clock tree
     - pass
     - 1.7 + 1.9
   * - ``xcheck-top``
     - top and group, synthesized
     - pass, 264 of 264 checked bits X before the reset
     - 5.1 + 6.0
   * - ``xcheck-top``
     - top after placement, group after its clock tree
     - pass
     - 6.1 + 6.9
   * - ``scan-shift-group-broken``
     - group after its clock tree, broken twice
     - both caught: 3,049 flip-flops in the chains against 3,050, and chain 3 cut
     - 29 in all
   * - ``xcheck-group-broken``
     - group synthesized and after its clock tree
     - caught: ``evt_ready`` X in all 200 samples
     - 3

No checked output was X or Z after a reset in any run. The routed levels were shifted
later by ``make handoff`` (``flow/handoff.mk`` of 342c886, run on ad9d63b), on the flat
netlist of ``pgc_top wide`` and ``pgc_group eco``: every chain passed with the lengths
above, 15,315 scan flip-flops in all (:doc:`integration`, "Scan shift"). The X check has not
been run on the final netlists.
