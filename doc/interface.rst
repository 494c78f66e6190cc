Interface and registers
=======================

This document specifies what you see at the ports of ``pgc_top`` and ``pgc_group``
and in the registers behind the AHB-Lite slave. It is written to verify from: every
latency that a testbench can observe is given as an exact cycle count or as a bound,
and wherever two requests can meet on one resource the outcome is stated.

Cycle numbering
---------------

Times are counted in rising edges of ``pat_clk``. "Edge T" is the rising edge at which
a register loads. A value "at edge T" is the value that a register samples at that edge.
A pin that "changes at edge T" is driven by a register loaded at edge T.

Vector issue is the edge that loads the top's issue register with a vector. During a
run without a pause or a stop, vector k of the run is issued at edge ``T0 + k*P``,
where ``T0`` is the issue edge of the first vector and ``P`` is the vector period.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - meaning
   * - ``pat_clk``
     - in
     -
     - pattern clock, 8.5 ns (40 ns in scan shift)
   * - ``pat_rst_n``
     - in
     - async
     - pattern-domain reset, active low
   * - ``fab_clk``
     - in
     -
     - AHB fabric clock, 20 ns (40 ns in scan shift), asynchronous to ``pat_clk``
   * - ``fab_rst_n``
     - in
     - async
     - fabric-domain reset, active low
   * - ``ahb_hsel``, ``ahb_haddr[19:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - fab
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     - fab
     - AHB-Lite slave outputs (``ahb_hresp`` 0 is OKAY, 1 is ERROR)
   * - ``run_start``, ``run_stop``, ``run_resume``
     - in
     - pat
     - run commands from the host block, sampled at every edge
   * - ``sts_busy``, ``sts_done``, ``sts_fail``, ``sts_paused``, ``sts_error``, ``sts_irq``
     - out
     - pat
     - run status, registered
   * - ``skt<g>_drive[31:0]``, ``skt<g>_drive_en[31:0]``
     - out
     - pat
     - drive and enable pads of socket group g (g = 0 to 3), registered
   * - ``skt<g>_compare[63:0]``
     - in
     - pat
     - compare pads of group g, bit ``8*s + c`` is channel c of socket s
   * - ``ts_ana_p``, ``ts_ana_n``
     - inout
     -
     - thermal sensor analog pins, wired straight to the sensor
   * - ``test_mode``, ``scan_en``, ``scan_in[19:0]``
     - in
     -
     - scan test controls; hold ``test_mode`` and ``scan_en`` at 0 in functional use
   * - ``scan_out[19:0]``
     - out
     -
     - scan chain outputs

Scan chains 0 to 15 belong to the groups (chains ``4*g`` to ``4*g+3`` to group g),
chains 16 to 18 to the top's ``pat_clk`` registers and chain 19 to its ``fab_clk``
registers. In the RTL the top's own scan outputs (``scan_out[19:16]``) are tied low; the
chains are stitched after placement.

Group ports
-----------

The group is the socket-group partition, placed four times. The top drives all four
copies with the same vector bus, run control and clock, so their pins are identical in
every cycle unless their configurations or compare inputs differ.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``pat_clk``
     - in
     - pattern clock
   * - ``pat_rst_n``
     - in
     - the top's synchronized pattern reset, active low, a synchronous input
   * - ``vec_start``
     - in
     - 1 for one cycle with each vector, ``vec_data`` valid in that cycle
   * - ``vec_data[53:0]``
     - in
     - the vector, in the format of the vector table below
   * - ``ctl_run``
     - in
     - 1 while a run is active, see "Run control"
   * - ``ctl_clear``
     - in
     - 1 for one cycle at the start of a run, clears the results
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr[12:0]``, ``cfg_wdata[31:0]``
     - in
     - configuration request, one cycle, see "Configuration bus"
   * - ``cfg_ack``, ``cfg_error``, ``cfg_rdata[31:0]``
     - out
     - configuration response, one cycle
   * - ``evt_strobe``
     - out
     - 1 in the cycle that reports a sample taken on any channel of any socket
   * - ``evt_fail[7:0]``
     - out
     - bit s is 1 in the cycle that reports a failing sample of socket s
   * - ``evt_ready``, ``evt_error``
     - out
     - timing-set check passed, or failed; levels, see "Timing-set check"
   * - ``skt_drive[31:0]``, ``skt_drive_en[31:0]``
     - out
     - drive and enable pads, registered at the socket edge
   * - ``skt_compare[63:0]``
     - in
     - compare pads, bit ``8*s + c`` is channel c of socket s
   * - ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in/out
     - scan test; ``scan_out`` is tied low in the RTL

Top-to-group timing. A vector issued at edge T reaches the group with ``vec_start`` = 1
in the cycle after edge ``T+1`` (the top's broadcast register), and the group's vector
input register loads it at edge ``T+2``. ``evt_strobe`` and ``evt_fail`` are registered:
for a sample taken at edge E (see "Compare") they are 1 in the cycle after edge ``E+2``,
so a top register samples them at edge ``E+3``. ``ctl_clear`` and ``ctl_run`` reach the
group through one top register stage like the vector bus. ``ctl_clear`` is 1 in the first
cycle of every run, which is the first cycle in which ``ctl_run`` is 1, except that a new
run started from stopped keeps ``ctl_run`` at 1 and pulses ``ctl_clear`` alone. ``ctl_run``
therefore never rises without ``ctl_clear``.

Vector format
-------------

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``drive``
     - 31:0
     - data for drive channels 0 to 31
   * - ``expect``
     - 39:32
     - expected value of compare channel 0 to 7, the same for every socket
   * - ``tset``
     - 41:40
     - timing set of this vector, 0 to ``TIMING_SETS`` - 1
   * - ``mask_index``
     - 51:42
     - entry of the group's mask table
   * - ``strobe_mode``
     - 53:52
     - 0 none, 1 edge strobe, 2 window strobe, 3 illegal

Vector memory words
-------------------

The vector memory holds 2,048 words of 64 bits (four banks of 512; word address bits
10:9 select the bank). Bits 63:61 hold the opcode. A run fetches words from
``START_ADDR`` upwards, one word per cycle.

.. list-table::
   :header-rows: 1

   * - opcode
     - word
     - bits
     - vectors produced
   * - 0
     - literal
     - 53:0 vector, 58:56 loop-end count
     - one, the literal vector
   * - 1
     - repeat previous
     - 15:0 count N, 58:56 loop-end count
     - N copies of the previous vector
   * - 2
     - pin delta
     - 31:0 toggle mask, 58:56 loop-end count
     - one: the previous vector with ``drive`` XOR the mask, other fields unchanged
   * - 3
     - loop begin
     - 15:0 count N
     - none; opens a loop level whose body, the words that follow, runs N times
   * - 4
     - end of pattern
     -
     - none; the run ends after the vectors before it
   * - 5 to 7
     - illegal
     -
     - pattern error

The previous vector is the last vector produced in program order. Bits not listed are
ignored. Literal, repeat and pin-delta words are vector words.

Loops. Up to four loop levels can be open. A vector word with loop-end count L
(0 to 4) is the last word of the bodies of the innermost L open levels. After its
vectors are produced, the levels are taken from the innermost outwards: a level with
iterations left starts its next iteration at the first word of its body and the
remaining levels of the count are not taken; a level on its last iteration closes and
the next outer level of the count is taken. When all L levels close, fetching goes on
with the word after the vector word. A loop whose count is 1 runs its body once. Loops
end only on vector words, so nested loops can end on the same vector.

Pattern errors. The run ends with the error status, and ``ERROR_INFO`` gives the cause
and the word address, for: an illegal opcode; a vector whose ``tset`` is at or above
``TIMING_SETS`` or whose ``strobe_mode`` is 3; a fifth open loop level; a loop-end
count above the number of open levels or above 4; a loop or repeat count of 0; a repeat
or pin-delta word before any vector of the run; a fetch beyond word 2,047 (reported as
address 2,047). Every vector before the faulty word in program order is issued normally.
None of the faulty word's vectors is issued, and nothing after them, so no unknown edge
reaches a pin. When one word has several faults, the lowest cause number is reported.

Throughput. The fetch reads one word per cycle. For each open level it keeps the
body's words up to and including its first vector word (at most four), so a loop end is
followed by the next vector without waiting for the memory, and words taken from that
copy cost no memory read. Once the first vector is issued, the run issues one vector
every P cycles, with no gap, at every period from 4 to 64, for every program without
pattern errors in which at most three loop-begin words are read from memory between
any two successive vector words. This holds through loop ends at every nesting depth,
through loops whose count is 1, through one-vector loop bodies, and through nested loops
that end on the same vector. The words before the run's first vector are not counted,
since they are fetched while the groups check their timing sets. A program with four
loop-begin words between two vectors (possible only with loops of count 1 that open
and close again) needs five fetch cycles for that vector and can leave a gap at period
4.

Drive channels
--------------

Each group has 32 drive channels. Channel c has a format and ``TIMING_SETS`` timing
sets of three edge offsets: drive-on, data and strobe. Offsets count cycles from the
start of the vector, 0 to P - 1. An edge at offset e of the vector issued at edge T acts
at edge ``T + 5 + e``, so the drive latency at offset 0 is 5 cycles in every group.

.. list-table::
   :header-rows: 1

   * - code
     - format
     - enable pad at the drive-on edge
     - drive pad at the data edge
     - drive pad at the return edge (strobe field)
   * - 0
     - off
     - 0
     - 0
     - no change
   * - 1
     - NRZ
     - 1
     - drive bit
     - no change
   * - 2
     - RZ
     - 1
     - drive bit
     - 0
   * - 3
     - RO (return to one)
     - 1
     - drive bit
     - 1
   * - 4
     - I/O
     - 1 when the vector's ``strobe_mode`` is 0, else 0
     - drive bit
     - no change

Codes 5 to 7 are refused. The strobe field of channel c (c = 0 to 7) also times compare
channel c of all eight sockets, in every format. On channels 8 to 31 the strobe field is
used only as the return edge. Between vectors, after a run and while no run is active,
the pads keep their last values. After reset they are 0. A timing-set or format write
while no run is active changes no pad, and the new values act from the first vector of
the next run.

Toggle rule. Two successive toggles of one drive pad, or of one enable pad, must be at
least two cycles apart, within a vector and across the boundary into the next vector,
under any ordered pair of timing sets (a, b) of the channel, a = b included. A strobe
toggles no pad, and edges on different pads may share a cycle. With P the period, the
rule is:

.. list-table::
   :header-rows: 1

   * - format
     - fields that must be below P
     - conditions for every pair (a, b)
   * - off
     - none
     - none
   * - NRZ
     - drive-on, data
     - ``P - data_a + data_b >= 2``
   * - I/O
     - drive-on, data
     - ``P - data_a + data_b >= 2`` and ``P - on_a + on_b >= 2``
   * - RZ, RO
     - drive-on, data, strobe
     - ``strobe_a - data_a >= 2`` and ``P - strobe_a + data_b >= 2``

For channels 0 to 7 the strobe field must also be below P in every format. Fields that a
format does not use are not judged. At P = 4 an RZ set with drive-on 0, data 0 and
return 2 is legal. A return at 3 followed by data at 0 is illegal at P = 4 and legal at
P = 5.

Timing-set check. When ``ctl_run`` rises, each group checks every channel against the
toggle rule with its own copy of the period. Within 64 cycles it raises ``evt_ready`` if
all channels pass, or ``evt_error`` if any fails, and holds it until ``ctl_run`` falls.
``GROUP_STATUS`` gives the first failing channel and pair, judging channels from 0
upwards and pairs in the order (0,0), (0,1), ... (1,0), ..., and keeps the result after
``ctl_run`` falls. A field at or above the period fails every pair that holds its set.
The run starts issuing only
when all four groups are ready, and ends with the error status if any group reports an
error. The run control decides only after every group has answered the check of this
run, so ``ERROR_INFO`` bits 7:4 name every group that reported an error. The groups need
not answer in the same cycle, because a host read of a group's ``TSET`` or ``FORMAT``
during the check can delay that group's answer.

The check judges at most one channel a cycle, so it ends at least 32 cycles after the
cycle in which ``ctl_clear`` is 1. The ready and error bits of ``GROUP_STATUS`` stay 0
until the last channel has been judged, and are set at the edge that raises ``evt_ready``
or ``evt_error``. A stop in the check state ends the check where it stands. Ready and
error then stay 0, and the channel and pair fields keep the first failure found before the
stop, or 0 if none was found. A stop taken fewer than 32 cycles after the start command
therefore always leaves ready and error at 0.

Compare and signatures
----------------------

For the vector issued at edge T, with strobe field ``s_c`` of channel c in the selected
timing set:

* edge strobe (mode 1): compare channel c of every socket is sampled once, at edge
  ``T + 5 + s_c``;
* window strobe (mode 2): it is sampled at every edge from ``T + 5 + s_c`` to
  ``T + 5 + P - 1``;
* mode 0: no samples.

A sample takes the value of ``skt_compare[8*s + c]`` at that edge. It is masked when bit
``8*s + c`` of mask-table entry ``mask_index`` is 1 or bit c of ``STATIC_MASK[s]`` is 1.
It fails when it is not masked and differs from ``expect[c]``. A masked sample is
still a sample: it steps the MISR with a 0 bit and counts in ``evt_strobe`` and
``STROBE_COUNT``, and it never fails. Samples end with the
vector's period: a pause or the end of a run adds none. The mask-table entry and
expected values are those of the vector being sampled.

Each socket s has a 32-bit MISR. In every cycle in which at least one channel of the
socket is sampled, the MISR takes the input word ``in[7:0]``, where ``in[c]`` is the
sampled value of channel c if it is sampled and not masked, and 0 otherwise::

    misr_next = {misr[30:0], 1'b0} ^ (misr[31] ? 32'h0040_0007 : 32'h0) ^ {24'h0, in}

This is the polynomial x^32 + x^22 + x^2 + x + 1. ``ctl_clear`` sets every MISR to
``32'hFFFF_FFFF``. In each cycle with a failing sample of socket s, ``FAIL_COUNT[s]``
counts one (16 bits, it stays at 65,535), and the first such cycle of the run sets
``FIRST_FAIL[s]`` to the vector index of the failing vector. The vector index counts the
run's vectors from 0 and wraps at 2^24. The MISR, counter and first-fail register of a
sample taken at edge E are updated at edge ``E + 2``.

Fail log
--------

The fail log records the cycles in which any socket of any group fails. One record is
made for each such cycle, and the first 512 records of a run are written to the fail
log SRAM, record n at entry n. ``FAIL_TOTAL`` counts all records of the run (16 bits, it
stays at 65,535). The 513th record and later ones are counted but not written, and
``STATUS.log_overflow`` is set.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - fail bits: bit ``8*g + s`` is socket s of group g
   * - 55:32
     - vector index of the failing vector (24 bits)
   * - 61:56
     - sample offset within the vector, ``E - T - 5``
   * - 63:62
     - 0

The log is not cleared at a run start: only entries below ``min(FAIL_TOTAL, 512)`` are
the current run's.

Run control
-----------

.. list-table::
   :header-rows: 1

   * - state
     - ``STATUS.state``
     - meaning
   * - idle
     - 0
     - no run since reset, or a stopped run was ended
   * - check
     - 1
     - groups check their timing sets, the fetch fills its buffer
   * - run
     - 2
     - vectors are issued
   * - paused
     - 3
     - thermal pause, no vector issued
   * - stopping
     - 4
     - a stop was taken, the current vector and pipelines drain
   * - stopped
     - 5
     - the run can be resumed or ended
   * - done
     - 6
     - the end-of-pattern word was reached and the last vector completed
   * - error
     - 7
     - a pattern error or a timing-set error ended the run

Commands come from the pins ``run_start``, ``run_stop`` and ``run_resume`` and from the
``CTRL`` register bits START, STOP and RESUME. A pin command is taken at each edge at
which the pin is 1. A register command is taken at the edge that performs the write.
Pin and register commands of the same kind at the same edge are one command. When
commands of different kinds are taken at one edge, stop takes precedence over start, and
start over resume: only the command with precedence acts, and the others are dropped.
The run state changes at the edge after the one at which a command is taken. The
command pins are registered beside the north edge and the state and status registers
sit in the center and south bands, so the pins have a full cycle to reach them.

.. list-table::
   :header-rows: 1

   * - state
     - start
     - stop
     - resume
   * - idle, done, error
     - new run
     - nothing
     - nothing
   * - check
     - nothing
     - end the run, to idle
     - nothing
   * - run
     - nothing
     - to stopping
     - nothing
   * - paused
     - nothing
     - to stopping
     - nothing
   * - stopping
     - nothing
     - nothing
     - nothing
   * - stopped
     - new run
     - end the run, to idle
     - to run, or to paused if the thermal pause request is 1

A new run clears the done, fail and error status, ``STATUS.log_overflow``,
``VECTOR_COUNT``, ``STROBE_COUNT``, ``FAIL_TOTAL`` and ``ERROR_INFO``, pulses
``ctl_clear``, raises ``ctl_run``, and starts fetching at ``START_ADDR``. The first
vector is issued within 80 cycles of the command unless a pause request holds it back.
``ctl_run`` is 1 in the states check, run, paused, stopping and stopped. This is the run
being active.

Vector boundaries. A vector boundary is an edge at which the next vector is due,
``P`` cycles after the previous issue. The edge at which a run's first vector is due is
a boundary too. A command taken at an edge acts on the boundaries after that edge. At a
boundary in run, the run issues the next vector unless the thermal pause request is 1,
in which case it enters paused and issues nothing. In stopping, no vector is issued. A
stop and a pause at the same boundary give stopping. When a thermal pause ends or a run
is resumed, the next vector is issued within 4 cycles, and the period counts again from
that issue. A loop end has no effect on these rules.

End of a run. After the last issued vector's period ends (``P`` cycles after its
issue), the run waits 16 more cycles for the group pipelines and the fail log, then
enters done (end of pattern), stopped (from stopping) or error (pattern error), and
``ctl_run`` falls except in stopped. A stop taken in paused, or in run before the first
vector of a program that has one, enters stopped 16 cycles after the edge at which the
state changes to stopping. Where the run enters run with no vector left to issue (a
program whose first word is the end of the pattern or faulty, or a resume after the last
vector), it enters done or error 17 cycles after the edge at which the state changes to
run, or stopped at that edge if the state has changed to stopping before it. A stop taken
one edge before the run would enter done or error enters stopped 17 cycles after the edge
at which the state changes to stopping.
Every signature, counter and fail record is final when the run enters done, stopped or
error. A timing-set error ends the run from the check state directly.

Status pins. Each is a register loaded at the edge at which its condition starts or
ends, that is, at the edge at which the state changes. After a command that ends
stopped, ``sts_paused`` therefore falls one edge after the command is taken.

.. list-table::
   :header-rows: 1

   * - pin
     - 1 when
   * - ``sts_busy``
     - from the edge that issues the run's first vector (and again from the edge at which
       a resume changes the state) until the run leaves run, paused and stopping
   * - ``sts_done``
     - in done
   * - ``sts_fail``
     - the run has made at least one fail record
   * - ``sts_paused``
     - in paused or stopped
   * - ``sts_error``
     - in error
   * - ``sts_irq``
     - any bit of ``IRQ_STATUS`` and ``IRQ_ENABLE`` is 1

``sts_busy`` rises at exactly the issue edge of the first vector, so the drive latency
at offset 0 is seen at the pins as 5 cycles from the ``sts_busy`` rise to the first
change that an edge at offset 0 makes.

Thermal sensor and pause
------------------------

The thermal controller drives the sensor ``thermal_sensor`` (pins ``CLK``, ``EN``,
``START``, ``CODE[9:0]``, ``VALID``). The sensor's clock is ``pat_clk`` through a clock
gate that is open while the controller is enabled. The sensor starts a conversion when
it samples ``EN`` and ``START`` at 1, and gives ``VALID`` = 1 for one cycle with the
result in ``CODE`` when it ends.

While ``THERM_CTRL.enable`` is 1, the controller holds ``EN`` at 1 and pulses ``START``
every ``THERM_INTERVAL`` cycles. A ``THERM_INTERVAL`` write takes effect after the next
``START`` pulse. Each result is stored in ``THERM_CODE``. A result at or above
``THERM_ALARM`` sets the alarm; a result at or below ``THERM_RELEASE`` clears it. With
``THERM_CTRL.pause_enable`` = 1 the alarm is the pause request of "Run control". When
the controller is disabled, ``EN`` falls first, and the clock gate closes only after
the sensor has sampled ``EN`` at 0. The alarm is cleared when the controller is
disabled.

Peak temperature (release 1.3). ``THERM_PEAK`` holds the highest result since the
controller was last enabled, so that a short peak between two host reads of
``THERM_CODE`` is kept. Each result that is stored in ``THERM_CODE`` is also compared
with ``THERM_PEAK`` bits 9:0. A higher result replaces the peak, and an equal or lower one
leaves it. The first result after the enable always sets bit 16 and stores its code, so
bits 9:0 then hold that code even if it is 0. The enable write that sets
``THERM_CTRL.enable`` from 0 to 1 clears ``THERM_PEAK`` to 0, bit 16 included, at the edge
at which that write takes effect. A write that leaves ``enable`` at 1 does not clear it.
While the controller is disabled, ``THERM_PEAK`` keeps its value, so you can disable the
controller and then read the peak of the whole interval. ``THERM_CODE`` bit 16 and the
alarm, in contrast, are cleared by the disable.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a result at the edge at which the write that sets ``enable`` from 0 to 1 takes
       effect
     - not stored. The controller is still disabled at that edge, so ``THERM_PEAK`` is
       0 with bit 16 at 0 after it, as ``THERM_CODE`` bit 16. In normal operation the
       sensor delivers no result then, since its clock has stopped while disabled.
   * - a result at the edge at which the write that sets ``enable`` from 1 to 0 takes
       effect
     - stored in ``THERM_CODE`` and taken into ``THERM_PEAK``, since the controller is
       still enabled at that edge. The disable takes effect at the same edge.
   * - a result while the controller is disabled
     - not stored. ``THERM_PEAK`` and ``THERM_CODE`` bits 9:0 keep their values.
   * - a read of ``THERM_PEAK`` (or ``THERM_CODE``) at the edge that stores a result
     - the read returns the value from before that result. The next read returns the
       new value. A read's edge is the ``pat_clk`` edge one cycle after the edge at
       which the register hub takes the command, so a result stored at the hub's edge
       is returned.
   * - a result equal to the peak
     - bits 9:0 are unchanged, and bit 16 is set if it was not.
   * - a write to ``THERM_PEAK``
     - ERROR. The write changes no register, and a result at the write's edge is still
       taken.

``pat_rst_n`` clears ``THERM_PEAK`` as every pattern-domain register. ``fab_rst_n``
alone leaves it, as it leaves the rest of the thermal controller.

Configuration bus
-----------------

The register hub accesses a group by a request of one cycle: ``cfg_req`` = 1 with
``cfg_write``, ``cfg_addr`` (a word address) and ``cfg_wdata``. The group answers with
``cfg_ack`` = 1 for one cycle, 2 to 8 cycles after the request, with ``cfg_error`` and,
for a read, ``cfg_rdata``. The hub sends no new request to a group before its
acknowledgement. A write answered with ``cfg_error`` changes nothing.

AHB-Lite slave
--------------

The slave takes word transfers only. A transfer starts with an address phase in which
``ahb_hsel`` = 1, ``ahb_hready`` = 1 and ``ahb_htrans`` is NONSEQ or SEQ. IDLE and BUSY
transfers get a zero-wait OKAY. Every accepted transfer crosses into the pattern domain
and back, so its data phase has wait states (``ahb_hreadyout`` = 0) until the pattern
domain's response returns. OKAY ends the data phase with ``ahb_hreadyout`` = 1 and, for
a read, the data on ``ahb_hrdata``. ERROR is the two-cycle AHB-Lite response:
``ahb_hresp`` = 1 with ``ahb_hreadyout`` = 0, then ``ahb_hresp`` = 1 with
``ahb_hreadyout`` = 1. A transfer with ``ahb_hsize`` other than 2 (word) or with
``ahb_haddr[1:0]`` not 0 is answered ERROR without crossing. A transfer answered ERROR
changes nothing, with the one exception given under "Resets".

Address map
-----------

.. list-table::
   :header-rows: 1

   * - byte address
     - resource
     - access
   * - 0x00000 to 0x000FF
     - top registers
     - see below
   * - 0x10000 to 0x13FFF
     - vector memory, word w at ``0x10000 + 8*w`` (bits 31:0) and ``+4`` (bits 63:32)
     - read and write while no run is active
   * - 0x20000 to 0x20FFF
     - fail log, entry n at ``0x20000 + 8*n`` and ``+4``
     - read while no run is active
   * - 0x40000 + 0x8000 * g
     - group g (g = 0 to 3), group word address ``cfg_addr`` at ``+4*cfg_addr``
     - see group registers
   * - 0x60000 to 0x67FFF
     - all four groups, as for group 0
     - write only; the response is ERROR if any group answers ERROR
   * - any other
     - none
     - ERROR

A vector-memory or fail-log access writes or reads one 32-bit half of a 64-bit word.
Writes use the SRAM's bit mask, so the other half is kept.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - bits
   * - 0x00
     - ``ID``
     - RO
     - 0x5047_4301
     - identification
   * - 0x04
     - ``CTRL``
     - WO, reads 0
     - 0
     - 0 START, 1 STOP, 2 RESUME
   * - 0x08
     - ``STATUS``
     - RO
     - 0
     - 0 busy, 1 done, 2 fail, 3 paused, 4 stopped, 5 error, 6 thermal alarm,
       7 log_overflow, 10:8 state
   * - 0x0C
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - 0 done, 1 error, 2 fail, 3 thermal alarm, 4 stopped; each set by the event
       (fail by the run's first fail record, thermal alarm when the alarm sets)
   * - 0x10
     - ``IRQ_ENABLE``
     - RW
     - 0
     - as ``IRQ_STATUS``
   * - 0x14
     - ``START_ADDR``
     - RW, refused during a run
     - 0
     - 10:0 first word of the run
   * - 0x18
     - ``PERIOD``
     - RW, refused during a run
     - 8
     - 6:0 vector period, 4 to 64; other values are refused
   * - 0x1C
     - ``ERROR_INFO``
     - RO
     - 0
     - 3:0 cause, 7:4 failing groups (timing-set error), 26:16 word address
   * - 0x20
     - ``VECTOR_COUNT``
     - RO
     - 0
     - vectors issued in the run, 32 bits, wraps
   * - 0x24
     - ``FAIL_TOTAL``
     - RO
     - 0
     - 15:0 fail records of the run, stays at 65,535
   * - 0x28
     - ``STROBE_COUNT``
     - RO
     - 0
     - cycles with a sample in any group, 32 bits, wraps
   * - 0x30
     - ``THERM_CTRL``
     - RW
     - 0
     - 0 enable, 1 pause_enable
   * - 0x34
     - ``THERM_ALARM``
     - RW
     - 0x3FF
     - 9:0 alarm threshold
   * - 0x38
     - ``THERM_RELEASE``
     - RW
     - 0
     - 9:0 release threshold
   * - 0x3C
     - ``THERM_CODE``
     - RO
     - 0
     - 9:0 last result, 16 a result has arrived since enable, 17 alarm
   * - 0x40
     - ``THERM_INTERVAL``
     - RW
     - 1024
     - 15:0 cycles between conversion starts, 32 or more; smaller values are refused
   * - 0x44
     - ``THERM_PEAK``
     - RO
     - 0
     - 9:0 highest result since the last enable, 16 a result has arrived since the last
       enable; both kept while disabled (added in release 1.3, see "Thermal sensor and
       pause")

Reserved bits read 0 and ignore writes. A write to a read-only or unlisted top
register is answered ERROR. ``PERIOD`` and ``THERM_INTERVAL`` judge only the register's
own bits (6:0 and 15:0). ``PERIOD`` is also written to the ``PERIOD``
register of every group by the same transfer, so the copies are always equal.
``ERROR_INFO`` bits 7:4 are 0 for a pattern error and bits 26:16 are 0 for cause 9.
When the timing-set check fails, cause 9 is reported even if the first words are also
faulty. ``ERROR_INFO`` causes: 1 illegal opcode, 2 timing-set select out of range, 3 illegal
strobe mode, 4 fifth loop level, 5 loop-end count too high, 6 zero count, 7 repeat or
delta with no previous vector, 8 fetch beyond the memory, 9 timing-set check failed.

Group registers
~~~~~~~~~~~~~~~

Addresses are group word addresses (``cfg_addr``).

.. list-table::
   :header-rows: 1

   * - word address
     - name
     - access
     - reset
     - bits
   * - 0x000 to 0x7FF
     - mask table, entry e at ``2*e`` (bits 31:0) and ``2*e+1`` (bits 63:32)
     - RW, refused during a run
     - not reset
     - bit ``8*s + c`` masks channel c of socket s
   * - 0x800 + 4*c + t
     - ``TSET[c][t]``, channel c, set t
     - RW, writes refused during a run
     - 0
     - 5:0 drive-on, 13:8 data, 21:16 strobe; sets at or above ``TIMING_SETS`` are
       refused
   * - 0x880 + c
     - ``FORMAT[c]``
     - RW, writes refused during a run
     - 0
     - 2:0 format; codes 5 to 7 are refused
   * - 0x8A0 + s
     - ``STATIC_MASK[s]``
     - RW, writes refused during a run
     - 0
     - 7:0 masks channel c of socket s
   * - 0x8A8
     - ``PERIOD``
     - RO from the host; written through the top's ``PERIOD``
     - 8
     - 6:0
   * - 0x8B0
     - ``GROUP_STATUS``
     - RO
     - 0
     - 0 ready, 1 error, 12:8 first failing channel, 17:16 set a, 19:18 set b
   * - 0x900 + s
     - ``MISR[s]``
     - RO
     - 0xFFFF_FFFF
     - signature of socket s
   * - 0x908 + s
     - ``FAIL_COUNT[s]``
     - RO
     - 0
     - 15:0
   * - 0x910 + s
     - ``FIRST_FAIL[s]``
     - RO
     - 0
     - 31 valid, 23:0 vector index
   * - 0x918
     - ``VECTOR_INDEX``
     - RO
     - 0
     - 23:0 vectors received in the run
   * - any other
     -
     -
     -
     - ERROR

Result registers can be read during a run and give the value of that moment. A host
write to a group's ``PERIOD`` address is refused by the register hub.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - start, stop and resume at one edge, from pins, ``CTRL`` or both
     - precedence stop, start, resume (see "Run control")
   * - a run command at the edge that a ``CTRL`` write of another command performs
     - the same precedence: they are taken at one edge
   * - thermal pause at a vector boundary together with a loop end
     - the loop end has no effect; the vector is not issued and the run pauses
   * - thermal pause together with a stop
     - stopping; the run then enters stopped, and a later resume with the thermal pause
       request still 1 enters paused
   * - thermal pause request while stopped, then resume
     - paused, until the alarm is released
   * - alarm released while stopped
     - the run stays stopped
   * - vector memory, mask table or fail-log access during a run
     - ERROR
   * - timing set, format, static mask or ``PERIOD`` write during a run
     - ERROR; decided at the edge that raises ``ctl_run`` in the group, so no value that
       the check has judged can change during the run
   * - result register read during a run
     - OKAY, the value of that moment
   * - timing set, format, static mask or ``PERIOD`` read during a run
     - OKAY, the register's value, in the check state as well, while the group's check
       reads the same registers
   * - ``THERM_*``, ``IRQ_*``, ``CTRL`` access during a run
     - OKAY, except writes to the read-only ``THERM_CODE`` and ``THERM_PEAK``, which
       are ERROR at any time
   * - ``THERM_PEAK`` against an enable, a disable, a read or a write
     - see "Thermal sensor and pause"
   * - fail log reaching exactly 512 records
     - all 512 written, ``log_overflow`` 0
   * - 513th record and later
     - not written, counted in ``FAIL_TOTAL``, ``log_overflow`` 1
   * - ``FAIL_TOTAL`` or ``FAIL_COUNT`` at 65,535
     - stays at 65,535; ``FIRST_FAIL`` and the log are unaffected
   * - a start while a ``PERIOD`` write, taken or refused, or a vector-memory access is
       in progress
     - the start is held until the period is copied into every group, the refused write
       is answered, or the memory access has ended (at most 12 cycles), then acts; a stop
       taken meanwhile drops it
   * - accesses while either domain is in reset
     - see "Resets"

Resets
------

``pat_rst_n`` and ``fab_rst_n`` are active low. Each is synchronized into its own domain
on both edges by two flip-flops: the domain is in reset from the second edge of its clock
after the pin falls until the second edge after the pin rises. Each reset is also
synchronized into the other domain, where it clears that domain's side of both crossing
FIFOs. Both clocks must run while either reset is low, in test mode as well. With
``test_mode`` = 1 the resets act directly, see "Test mode" below.

Minimum length. Each reset pin must be held low for at least 80 ns, four cycles of
``fab_clk``, the slower clock. This lets the other domain see the reset through its
synchronizer and the crossing's alignment handshake restart on both sides.

.. list-table::
   :header-rows: 1

   * - reset
     - pattern domain
     - fabric domain
   * - ``pat_rst_n`` alone
     - all registers to their reset values: the run ends (idle), pads and status pins 0,
       sensor ``EN`` and ``START`` 0 and its clock gate closed. SRAM contents are kept,
       and an SRAM write at the edge that the reset takes effect is done whole or not
       at all.
     - every transfer is answered ERROR while the pattern domain is in reset and until
       the crossing is aligned; a transfer waiting for its response is ended with ERROR.
       A write ended so may have been done before the reset.
   * - ``fab_rst_n`` alone
     - the run goes on. A command that the register hub has already taken is completed
       and its response is dropped; a command not yet taken is discarded.
     - the slave is in reset: ``ahb_hreadyout`` 1, ``ahb_hresp`` OKAY, ``ahb_hrdata`` 0,
       no transfer is taken.
   * - both
     - as ``pat_rst_n`` alone
     - as ``fab_rst_n`` alone

Neither side of the crossing pushes or pops until both sides have seen the release of
both resets. When a reset ends, every transfer is answered ERROR until the crossing is
aligned. Alignment completes 2 to 10 ``fab_clk`` cycles after the later of the two
domains leaves reset, so a transfer whose address phase is in the first ``fab_clk``
cycle after a reset ends is answered ERROR, and one that starts 10 cycles or more after
it gets its normal response. In this document a reset "ends" when its domain leaves
reset, two edges after the pin rises.

The SRAM control pins and the sensor's ``EN`` and ``START`` come from flip-flops that
are cleared by the synchronized reset, so a reset takes effect at a clock edge and never
inside an SRAM's or the sensor's setup or hold window.

Test mode. With ``test_mode`` = 1 each reset pin bypasses its synchronizers in both
domains. A domain is in reset while its pin is low and leaves reset when the pin rises,
and the other domain clears its side of both crossing FIFOs at each of its clock edges in
that time. The minimum length, the table above and the alignment apply as in functional
use, so after a pattern reset alone the registers are at their reset values and no
command from before the reset is carried out again. Keep ``test_mode`` at 1 until both
pins have been high for three ``fab_clk`` cycles, because each synchronizer takes over
with the value that it last sampled.

In test mode a reset pin acts at once and can fall at any point of a cycle, so the rule
on setup and hold windows above holds only with ``test_mode`` = 0. A memory write that a
test-mode reset meets (a host write or a fail record of a run) leaves that memory's
contents undefined. Pulse a reset in test mode only while no run is active and no memory
access is in flight.
