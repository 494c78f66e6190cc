Reference model
===============

The reference model, ``model/pgc_model.py``, computes what a run of the pattern engine
shows at the socket pads and in the registers. It implements the document "Interface and
registers" and takes nothing from the RTL except ``TIMING_SETS``, which it reads from
``rtl/pgc_pkg.sv`` (the model stops with an error if it cannot find the value). It needs
Python 3.11 and the standard library only.

You give the model the AHB writes of the setup, in the order in which the host makes them,
and the compare values that the sockets return. It runs from the reset state plus those
writes and gives the vectors, the pad values in every cycle from ``T0`` (the issue edge of
the first vector), and the value of every register that has a defined value after the run.
The model covers a run without a pause or a stop. A thermal pause changes neither the
vectors nor the samples, so a paused run has the same expected reads.

How the model works
-------------------

The run is computed in the order below. Cycle numbers count from ``T0`` = 0.

.. list-table::
   :header-rows: 1

   * - step
     - what the model does
   * - setup
     - ``Chip.write`` decodes each AHB write by the address map and applies the refusal
       rules (period outside 4 to 64, ``THERM_INTERVAL`` below 32, format codes 5 to 7,
       timing sets at or above ``TIMING_SETS``, a host write to a group's ``PERIOD``,
       read-only and unmapped addresses). A refused write changes nothing.
   * - timing-set check
     - Every channel of every group is judged against the toggle rule at the programmed
       period. If any group fails, no vector is issued and the run ends in error with cause
       9.
   * - expansion
     - The memory words are expanded from ``START_ADDR`` with a loop stack of four levels.
       The expansion stops at the end-of-pattern word or at the first faulty word, whose
       vectors are not issued.
   * - pins
     - Vector k is issued at cycle ``k*P``. Each edge at offset e acts at ``k*P + 5 + e``
       on the drive or enable pad that its format names. The trace holds the pads after
       each cycle.
   * - samples
     - For each vector and group the strobe fields of channels 0 to 7 in the selected set
       give the sampled channels at each offset. Each sampled cycle steps the eight MISRs,
       counts fails, and makes one fail record when any socket of any group fails.
   * - end of run
     - The run enters done or error ``16`` cycles after the last vector's period ends
       (cycle ``K*P + 16`` for K vectors), and the status, counters and fail log take
       their final values.

A masked sample is still a sample: it steps the MISR with a 0 bit, it counts in
``STROBE_COUNT`` and it can never fail. All sockets of a group are sampled in the same
cycles, because the strobe timing depends only on the vector and the channel.

The model reports an error instead of a value where the document gives none. For example,
a strobed vector whose mask-table entry was never written, a fetch of a memory word that
was never written, and a read of a fail-log entry at or above ``min(FAIL_TOTAL, 512)`` are
errors. ``THERM_CODE`` and the alarm bit are only known when the run raises and lowers the
sensor's code, so a case that enables the controller must describe that action.

Fetch rate
----------

The model places vector k at ``T0 + k*P`` and does not model the fetch's cycle timing.
This rests on the throughput rule of "Vector memory words", so the model checks how much
the rule asks of a fetch that reads one memory word per cycle. For each vector it counts
the memory words read since the previous vector. The words that a loop restart takes from
the loop buffer (the body's words up to its first vector word) count zero. The fetch lead
is the largest number of words by which such a fetch must run ahead of issue::

    lead(k) = max(0, lead(k-1) + words(k) - P),   fetch lead = max over k of lead(k)

The first vector is not counted, because it is fetched while the groups check their timing
sets. The case generator refuses a case whose fetch lead is above one period (``P`` words).
Entering a level 1 loop whose body opens three more levels costs five words before its first
vector, so the workload case needs a lead of 1 word at period 4.

Cases
-----

Each case is a folder under ``tests/cases/``. You regenerate all of them with::

    python3 tests/cases/gen_cases.py

The generator describes each case in a few lines of Python with a small assembler for the
memory words (``literal``, ``repeat``, ``delta``, ``loop``, ``end`` and ``raw`` for illegal
opcodes, all in the model). It applies its own writes to a fresh model, runs it, writes
the folder, and reads the folder back through the model. Random pins and fail injection use
fixed seeds, so the output is the same on every run. Never edit a case folder by hand.

.. list-table::
   :header-rows: 1

   * - case
     - period
     - what it covers
   * - ``workload``
     - 4
     - nested loops ending on one word, one-vector bodies, a level 1 loop with levels 2 to 4
       of count 1 ending on one vector, repeat and pin-delta words, edge and window strobes,
       fails partly masked by the mask table and the static masks, and the RZ marker on
       channel 31
   * - ``period64``
     - 64
     - edges at offsets 0 and 63, edge strobes at 63 and 0, NRZ, RO and I/O
   * - ``period5``
     - 5
     - a return at 3 followed by data at 0 in the next vector, legal only from period 5
   * - ``faillog``
     - 64
     - more than 512 fail records, ``FAIL_TOTAL`` and ``FAIL_COUNT`` at 65,535, a constant
       compare value and no pin trace
   * - ``thermal``
     - 8
     - thermal pause in mid-run, with the reads of the same run without a pause
   * - ``pattern_error_*``
     - 4 to 8
     - one case per cause: ``tset``, ``strobe``, ``opcode``, ``loop`` (fifth level),
       ``loop_end``, ``zero_count``, ``address`` (fetch beyond word 2,047) and
       ``no_previous``
   * - ``tset_illegal``
     - 4
     - one illegal channel in group 2, so the run does not start
   * - ``unused_strobe``
     - 6
     - an NRZ channel above 7 with a strobe field that would break the rule if it were
       judged

The file formats are those of the testbench's case files. Each folder also holds a
``README`` with its figures. Three points of that format are settled by the generator:

* ``writes.hex`` never holds a ``CTRL`` write. The testbench starts the run itself, by
  the pin or by the register as meta word 2 says.
* When no vector is issued (``tset_illegal`` and ``pattern_error_no_previous``), there is
  no ``T0``. The trace length is 0 and meta word 9 counts from the start command.
* A case with a trace length of 0 still has its eight trace files, and they are empty.

You can check committed folders against the model with::

    python3 model/pgc_model.py tests/cases/*/

It prints one line per case and ends with the number of cases that agree. The self-test
of the model runs with ``python3 model/test_pgc_model.py``. It works through hand-computed
examples (the MISR step, the toggle rule, loop expansion, repeat and delta, pattern errors,
pad traces, the fail log at 512 and 513 records, counter saturation and refused writes) and
ends with a line such as ``14 passed, 0 failed``.

Readings of the specification
-----------------------------

Where "Interface and registers" leaves a choice, the model takes the reading below.

.. list-table::
   :header-rows: 1

   * - topic
     - reading in the model
   * - faulty word
     - None of the faulty word's vectors is issued, as "Vector memory words" states, and
       ``VECTOR_COUNT`` is the number of vectors before the faulty word in program order.
   * - several faults in one word
     - ``ERROR_INFO`` gives the lowest cause number (for a repeat word with count 0 and a
       loop-end count that is too high, cause 5).
   * - fetch beyond word 2,047
     - The word address in ``ERROR_INFO`` is 2,047, the last word of the memory.
   * - ``ERROR_INFO`` fields
     - Bits 7:4 are 0 for a pattern error. Bits 26:16 are 0 for a timing-set error.
   * - check and pattern error
     - A timing-set error is reported even if the first words of the program are faulty,
       because the run ends from the check state.
   * - ``GROUP_STATUS``
     - The ready and error bits, the channel and the pair hold the last check's result
       until the next run starts, so the host can read them after the run has ended.
       A group that passes reads 1.
   * - first failing channel and pair
     - Channels are judged from 0 upwards, and the pairs of a channel in the order
       (0, 0), (0, 1) ... (1, 0) ... A field at or above the period in set t fails every
       pair that contains t.
   * - offsets at or above P
     - An edge offset at or above the period never acts. This matters for fields that a
       format does not use, such as every field of an ``off`` channel and the strobe field
       of an NRZ or I/O channel above 7.
   * - masked samples
     - A masked sample counts as a sample for the MISR step, ``STROBE_COUNT`` and
       ``evt_strobe``.
   * - ``IRQ_STATUS`` events
     - The fail bit is set by the run's first fail record and the thermal alarm bit when
       the alarm is set.
   * - ``PERIOD`` and ``THERM_INTERVAL`` writes
     - The value is judged on the register's own bits (6:0 and 15:0), and other bits are
       ignored as reserved.
   * - read-only and unlisted top registers
     - A write to a read-only register or to an unlisted offset below 0x100 is answered
       ERROR and changes nothing.
   * - throughput
     - "Vector memory words" promises one vector every P cycles only while at most three
       loop-begin words are read from memory between two vector words. The model places
       every vector on that promise and checks each case's fetch lead (see "Fetch rate").

THERM_PEAK in release 1.3
-------------------------

Release 1.3 adds the read-only register ``THERM_PEAK`` (offset 0x44) as an ECO. The
released model stays as it is. ``eco/thermal_peak/model.patch`` adds the register to the
copy that ``make eco-peak-sources`` writes to ``build/eco/thermal_peak/model``, and that
copy also follows the thermal controller over several runs of one ``Chip`` with
``THERM_CTRL`` writes between them. You run its self-test with::

    python3 build/eco/thermal_peak/model/test_pgc_model.py

A run gives the model only the raised and the lowered sensor code, so the copy takes the
readings below.

.. list-table::
   :header-rows: 1

   * - topic
     - reading in the model
   * - codes before the raise
     - The results between the enable (or the previous run) and the raise are not given.
       The model takes them to be below ``THERM_ALARM``, as the bench's reset code of 300
       is in case ``thermal``.
   * - peak after a run
     - The highest of the previous peak, the raised code and the lowered code, with bit
       16 set. It is known only if that code is at or above ``THERM_ALARM``, because a
       code that was not given may be higher otherwise. An unknown peak makes a read of
       0x44 an error until the next enable.
   * - equal result
     - Bits 9:0 are kept and bit 16 is set, so a first result of 0 after the enable
       reads 0x1_0000.
   * - enable
     - A ``THERM_CTRL`` write that sets enable from 0 to 1 clears ``THERM_PEAK`` to 0.
       A write that leaves enable at 1 changes neither ``THERM_PEAK`` nor ``THERM_CODE``.
   * - disable
     - ``THERM_PEAK`` and ``THERM_CODE`` bits 9:0 are kept. ``THERM_CODE`` bits 16 and 17
       and the alarm in ``STATUS`` are cleared. A run while disabled takes no result and
       leaves both registers as they are. If the last code was not given, ``THERM_CODE``
       and ``STATUS`` stay errors after the disable, although the alarm is then known to
       be clear.
   * - alarm at the start of a run
     - A run while enabled is refused with an error when the previous run ended with the
       alarm set or without codes, because the alarm at its raise then depends on results
       that are not given. A disable clears the alarm.
   * - write to 0x44
     - Refused as every read-only register, and no register changes.

The patch adds nine cases to the self-test, which then ends with ``23 passed, 0 failed``.
They cover the peak through a pause, codes of 0 and 0x3FF, an unknown peak, the enable and
the disable, the alarm cleared by a disable, a second run without an enable, equal results,
a run that starts with the alarm set and refused writes to 0x44.
