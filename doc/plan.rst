dachstein-pgc implementation plan
=================================

dachstein-pgc is the pattern engine of a burn-in board driver chip: it expands
compressed stimulus from a vector memory into one 54-bit vector per vector period,
drives 32 channels in each of four socket groups with cycle-resolution edges, and
compacts the 64 compare inputs of each group into eight MISRs with fail counters and a
fail log. It is built in IHP SG13G2 for a pattern clock of 117.6 MHz (8.5 ns), met at the
slow corner (1.08 V, 125 C) with hold met at the fast corner. What you see at the ports
and registers is specified in :doc:`interface`. This document gives the structure, the
pipeline, the clocks and resets, the floorplan, the power grid and the main sizes and
margins, with how each was derived.

Levels
------

There are two levels. The top is ``pgc_top``. The socket-group partition ``pgc_group``
is hardened once and placed four times, as ``u_group0`` to ``u_group3``. The group has
no parameter that differs between its copies, so the four copies are one netlist and one
layout. The top holds the AHB-Lite slave, the clock crossing, the register hub, the
vector memory (four SRAMs), the fetch and expander, the broadcast registers, the fail
log (one SRAM), the thermal-sensor controller, run control, and the black-box sensor.

The sizing parameter is ``TIMING_SETS`` in ``pgc_pkg``, the number of timing sets per
drive channel. It may be 2 to 4, and it was chosen at the first synthesis to bring the
group nearest to 17,000 cells: 15,202 cells without buffers at 2, 19,536 at 3
(``runs/pgc_group_timing_sets.rst``). It is 2. The vector's timing-set select is 2 bits
wide for every legal value, so selects 2 and 3 are pattern errors.

Units
-----

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - function
   * - top
     - ``pgc_ahb_slave``
     - AHB-Lite slave in the fabric domain, word transfers, one transfer in flight
   * - top
     - ``pgc_async_fifo``
     - command and response FIFOs across the crossing, Gray-coded pointers
   * - top
     - ``pgc_reg_hub``
     - pattern-domain end of the crossing, decode, the configuration bus to the
       center band and the groups, broadcast writes
   * - top
     - ``pgc_vector_memory``
     - four 512x64 banks, host access while idle, one fetch read per cycle
   * - top
     - ``pgc_fetch``
     - fetch, decode, four-level loop stack with the held body words of each level
   * - top
     - ``pgc_expander``
     - literal, repeat and delta words to vectors, vector FIFO, period timer, issue,
       select and strobe-mode check
   * - top
     - ``pgc_broadcast``
     - one broadcast register for each group
   * - top
     - ``pgc_fail_log``
     - fail-event merge, first 512 records, fail total
   * - top
     - ``pgc_thermal_ctrl``
     - sensor control, alarm and release thresholds, pause request
   * - top
     - ``pgc_run_ctrl``
     - run state, commands, status outputs, top registers, interrupt
   * - group
     - ``pgc_channel``
     - one drive channel: timing sets, format, edge match, pad registers (32 copies)
   * - group
     - ``pgc_mask_table``
     - two 512x64 mask SRAMs and the static per-socket mask
   * - group
     - ``pgc_compare``
     - compare input registers, expect and mask, strobe qualification
   * - group
     - ``pgc_misr``
     - one socket's MISR, fail counter and first-fail index (8 copies)
   * - group
     - ``pgc_group_regs``
     - configuration decode, period copy, pipelined signature read mux
   * - group
     - ``pgc_tset_check``
     - toggle-rule check of every ordered pair of timing sets at run start
   * - both
     - ``pgc_sram_512x64``, ``pgc_clock_gate``, ``pgc_sync2``, ``pgc_reset_sync``
     - wrappers of the SRAM macro, the clock-gate cell and the synchronizers

The units are described in more detail in :doc:`units/pattern_path`,
:doc:`units/north_band` and :doc:`units/group`.

Pipeline and latencies
----------------------

The drive latency is counted from the edge that loads the issue register to the edge
that loads the pad registers, for an edge at offset 0. It is 5 cycles, one below the
specification's limit of 6, and the same in every group because the four copies are one
netlist and the top's broadcast stage is the same for each.

.. list-table::
   :header-rows: 1

   * - edge
     - level
     - register
   * - T
     - top, spine center
     - issue register
   * - T+1
     - top, beside each group's pin cluster
     - broadcast register, one copy per group
   * - T+2
     - group, at its pins
     - vector input register
   * - T+3
     - group
     - timing-set select
   * - T+4
     - group, toward the socket edge
     - edge match against the vector-phase counter
   * - T+5+e
     - group, at the socket edge
     - drive and enable pad registers, for an edge at offset e

On the compare side a socket input is registered at the socket edge at the sample edge
E, compared and masked at E+1, and taken by the MISR, fail counter and first-fail
register at E+2. The compare pin to MISR latency is therefore 3 cycles, within the limit
of 4. The fail events leave the group at E+2 and the top registers them at E+3.

Throughput. The fetch decodes one word per cycle. A loop end redirects the memory to
the body, and the redirected address needs four edges (address register, SRAM, read
register, bank-pair register) before the word can be decoded. The fetch therefore keeps,
for every open loop level, the body's words up to and including its first vector word.
The worst body that a loop end can return to is three loop-begin words and a vector
(levels 2 to 4 nested inside level 1), which is four words: the held copy covers exactly
the four edges of the redirect. Words read from memory cost one cycle each, so the
promise holds for programs with at most three loop-begin words read from memory between
two vectors. Four begins between two vectors are possible only with loops of count 1
that open and close again; the specification states that such a program can leave a gap
at period 4. The vector FIFO between the fetch and the issue absorbs the rest.

Memories
--------

All 13 SRAMs are ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (784.48 x 191.34 um, pins on one
long edge), behind ``pgc_sram_512x64``, which ties the BIST port off and ``A_DLY`` high.
Four hold the vector memory and one the fail log in the top, and two in each group hold
its 1,024-entry mask table.

At the slow corner the macro's clock-to-output is 6.4 to 6.6 ns. Of the 8.5 ns period,
0.25 ns is setup uncertainty and about 0.1 ns the capturing flip-flop's setup, and the
5% late derate adds about 0.33 ns to the macro's delay, which leaves about 0.8 ns for
the wire from the pin. Every read data pin therefore goes straight to a register placed
against the macro's pin edge, with no logic between. The SRAM clock pins are clocked
ahead of the register tree (about 0.5 ns in the group, more at the top, see "Clock
tree"), which gives the read path margin;
the macro's input hold (up to 1.05 ns at the slow corner and 0.41 ns at the fast one)
then needs that margin back on its address and data pins, which come from flip-flops a
short wire away. Every SRAM control, address and data pin is driven straight from a
flip-flop cleared by the synchronized reset, so a reset cannot cut a write.

Clocks, resets and the crossing
-------------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period in ``func``
     - period in ``shift``
   * - ``pat_clk``
     - pad ring, north edge
     - 8.5 ns
     - 40 ns
   * - ``fab_clk``
     - AHB fabric, north edge
     - 20 ns
     - 40 ns

The modes are ``func`` and ``shift``. In ``shift`` the scan enable is 1 and both clocks
run at 25 MHz. Setup uncertainty is 250 ps and hold uncertainty 50 ps on every clock in
both modes. The sensor is clocked from ``pat_clk`` through a clock gate.

Each reset pin is synchronized on both edges by two flip-flops of its own domain, so both
assertion and release happen at a clock edge and are timed by recovery and removal
checks. The synchronized pattern reset also goes to the groups, whose reset port is
therefore a true synchronous input. Each reset is also synchronized into the other
domain, where it clears only that domain's side of the crossing FIFOs, synchronously.
This keeps a clear from switching a FIFO's read mux under a register that is loading a
command. The pointer synchronizers have three stages and the reset synchronizers two,
so a cleared pointer is never seen before the clear. Neither side pushes or pops until
both sides have seen both releases.

The minimum reset length is 80 ns, four ``fab_clk`` cycles. The pattern domain sees a
fabric reset within three ``pat_clk`` edges (25.5 ns) and the fabric domain sees a
pattern reset within three ``fab_clk`` edges (60 ns), so an 80 ns reset is seen by both
synchronizers of both domains with a cycle to spare, and each side's ready flag is low
for at least one sampling edge of the other side.

The synchronizer and Gray-pointer scheme follows A. Trost, "Digitalni elektronski
sistemi" lecture notes, sections "Sinhronizacija z dvema D flip-flopoma" and
"Sinhronizacija večbitnih signalov".

Floorplan
---------

The die is a rectangle of about 1.25:1. The four groups sit at the corners, the east
pair mirrored, with the top's spine running north to south between them. Group 0
(north-west) is placed R0, group 1 (south-west) MX, group 2 (north-east) MY and group 3
(south-east) R180, so every group's spine-side pin cluster sits at the die's center and
the vector bus runs about 400 um from the spine center to each group without crossing an
SRAM.

The first estimates, made before the RTL, were these:

.. list-table::
   :header-rows: 1

   * - item
     - estimate
     - derivation
   * - group flip-flops
     - about 3,600
     - timing sets 32 x 3 x 18 = 1,728, selected set 32 x 19 = 608, MISRs 256, SRAM
       read 128, compare 128, pads 64, static mask 64, vector input 55, counters 128,
       first-fail 200, phase, decode and read pipeline about 200
   * - group standard-cell area
     - 385,000 um2
     - 3,600 scan flip-flops at 63.5 um2 and 13,400 other cells at about 11.7 um2
   * - group macro area
     - 300,200 um2
     - two SRAMs at 150,102 um2
   * - group outline at 56%
     - about 1,060 x 1,155 um
     - 685,200 um2 / 0.56 = 1.224 mm2
   * - top standard-cell area
     - 198,000 um2
     - 1,500 flip-flops and 9,500 other cells
   * - top macro area
     - 769,700 um2
     - five SRAMs and the 120 x 160 um sensor
   * - spine width
     - 795 um
     - the SRAM width and two 5 um gaps
   * - die
     - about 2,915 x 2,335 um, 6.81 mm2
     - two group widths and the spine; two group heights and a 25 um channel
   * - top utilization
     - about 51%
     - 0.968 mm2 over the die less the four group outlines (1.910 mm2)

The spine cannot be narrower than an SRAM, so at 1.25:1 the top lands near 51%, below
the groups' 56%, unless its logic is larger than estimated. The outline is set from the
measured areas at RTL freeze, and the utilization of each level is reported by the
project's own script, the top's over the die less the group outlines.

Sizes at RTL freeze
~~~~~~~~~~~~~~~~~~~

The sizes below were measured on the placed databases with scan flip-flops, the group in
its ``base`` run on 616c50b (group RTL unchanged since) and the top in its ``wide`` run on
ad8f77e. The top's own logic is 1.6 times the estimate, which brings the top to the
groups' 56% without the spine growing.

.. list-table::
   :header-rows: 1

   * - item
     - measured
     - note
   * - group standard cells
     - 18,498 cells, 322,960 um2, 3,050 flip-flops
     - placed, with scan flip-flops and buffers
   * - group outline at exactly 56%
     - 1,112,795 um2 of core
     - (322,960 + 300,205) / 0.56
   * - top standard cells
     - 17,177 cells, 317,954 um2, 3,121 flip-flops
     - placed, with scan flip-flops and buffers
   * - top macros
     - 769,712 um2
     - five SRAMs and the sensor
   * - top area outside the groups at exactly 56%
     - 1,942,261 um2
     - (317,954 + 769,712) / 0.56

Outline
~~~~~~~

The outline at RTL freeze is held to at most 1,132,000 um2 for the group and 6,470,000 um2
for the die, with the die between 1.20:1 and 1.30:1. The die's width is two group
outlines, a spine no narrower than an SRAM (784.48 um and two gaps) and two 14 um edge
strips, and its height two group outlines, a 20 um channel and the north and south
margins. With the first group outline (1,060.32 x 1,050.84 um) the die came to 2,945.2 x
2,177.1 um, 1.35:1, with 27.5 um margins over the 25 um allowed for plain channels. The
group is therefore narrower and taller:

.. list-table::
   :header-rows: 1

   * - item
     - size
     - derivation
   * - group die
     - 1,026.24 x 1,099.98 um (1,128,843 um2)
     - 2,138 sites of 0.48 um and 291 rows of 3.78 um, margins of 4.8 um and 3.78 um
   * - group core and utilization at freeze
     - 1,016.64 x 1,092.42 um (1,110,598 um2), 56.1%
     - (322,960 + 300,205) / 1,110,598
   * - room west of the SRAM stack
     - 191.5 um (225.6 um in the first outline)
     - the stack keeps its 40.64 um east corridor
   * - room below the SRAM stack
     - 574.6 um over the whole width
     - the stack is 515 um tall with its 35-row channel
   * - compare region
     - 173.76 um wide, from the north edge down to 55% density
     - ``flow/pgc_group/macros.tcl`` derives its height from its cells
   * - die
     - 2,880.4 x 2,243.96 um (6,463,545 um2), 1.284:1
     - 2 x 1,026.24 + 799.92 + 2 x 14 across, 2 x 1,099.98 + 20 + 2 x 12 down
   * - spine
     - 799.92 um, 7.72 um beside each SRAM
     - the die width is 7.2k + 14.8 um, so that the east groups' outer pins lie in a
       routing cell mostly in the edge strip, as the west groups' do
   * - north and south margins
     - 12.0 um
     - keeps the bottom row, which holds tie cells, 4.4 um clear of the row cut beside
       the groups
   * - center band
     - 830.26 um
     - the height left between bank 1 and the fail log above a 62.26 um south band
   * - top utilization at freeze
     - 55.8%
     - 1,087,666 um2 over the 1,948,171 um2 outside the group outlines

The outline leaves almost no area: about 3,200 um2 in the group, less than one row, and
about 2 um of die height. Area for later fixes must come from inside it, and a group RTL
change is measured again before the outline is judged. The outline was reviewed before it
was built (:doc:`design_review`, outline review).

Measured at the first placements (estimates until the levels are routed):

.. list-table::
   :header-rows: 1

   * - item
     - measured
     - run
   * - group flip-flops
     - 3,050 (timing sets 32 x 2 x 18 = 1,152)
     - ``pgc_group_outline.rst``
   * - group cells, placed
     - 17,543, 313,957 um2 (298,269 without buffers)
     - ``pgc_group_outline.rst``
   * - group outline at 56% with its SRAMs
     - 1,060.32 x 1,050.84 um
     - ``pgc_group_outline.rst``
   * - top's own cells, placed
     - 17,156, 283,948 um2, 3,348 flip-flops
     - ``pgc_top_place_2.rst``
   * - die
     - 2,944 x 2,143.5 um, 6.31 mm2, 1.37:1
     - ``pgc_top_place_2.rst``
   * - top utilization over the die less the group outlines
     - 56.8%
     - ``pgc_top_place_2.rst``

With the shorter groups the die's height is set by the groups and its width by the
SRAM-wide spine, so the die is 1.37:1 rather than about 1.25:1. Holding 1.25:1 at this
width would leave the top at 42.5%. The narrower and taller group of the outline above
brings the ratio to 1.284:1 without that loss.

The top holds about 1.35 times the planned cells and twice the planned flip-flops,
mostly in the fetch's held loop words and prefetch queue, the vector memory's pin and
tap registers, and the four broadcast copies. The expander's vector FIFO was cut from
8 to 4 entries after a measurement showed no gap above P at either depth.

Inside a group, in its R0 frame, the socket pins run along the west edge, with the
compare pins in the northern half and the drive pins in the southern half. The
spine-side pins are on the east edge within 150 um of the south-east corner. The two mask
SRAMs are stacked at the north-east corner with their pin edges facing each other across
a shared channel. The channel slices lie along the west edge in pin order, each MISR
beside its socket's compare pins, and the configuration decode at the pin cluster.

Two features were added at the first placements. The SRAMs block Metal1 to Metal4 and
the group routes no higher than Metal5, which runs east and west, so no signal can cross
the stack north to south: a 40 um corridor is left east of the stack so that the
channel opens towards the spine-side pins, and the cells on the SRAM pins are packed
into the channel beside their pins. A placement region keeps the compare registers and
MISRs beside the compare pins. Together they cut a trial global route's overflow from
3,071 to 270 (``runs/pgc_group_sram_channel.rst``).

The spine, from north to south:

.. list-table::
   :header-rows: 1

   * - band
     - content
   * - north band, about 230 um
     - the sensor at the edge center with a 20 um cell-free halo and no signal routing
       over it, the thermal controller beside it, the AHB slave, the crossing and the
       register hub west of it, the run-control input registers east of it
   * - vector memory banks 0 and 1
     - pin edges facing each other across a shared channel
   * - center band, about 900 um
     - fetch, expander, issue and broadcast registers, the configuration node, the fail
       merge and the four groups' pin clusters
   * - fail log SRAM
     - pin edge facing the center band
   * - vector memory banks 2 and 3
     - pin edges facing each other across a shared channel
   * - south band
     - status output registers and the test ports

SRAMs block Metal1 to Metal4 and Metal5 runs east and west, so every signal between
bands crosses an SRAM stack on TopMetal1, which runs north and south. TopMetal1 is 1.64
um wide with 1.64 um spacing, so its tracks are 3.28 um apart, about 233 over a 784 um
SRAM less the SRAM's own supply straps at each end. Each stack is held under 160 crossing
signals, counted from the placed netlist by the floorplan check:

* each bank pair's read data is multiplexed in its channel, so one 64-bit bus, the word
  address and the enables leave it (about 78 signals);
* the thermal controller sits beside the sensor, so only the pause request and the alarm
  cross;
* the register hub's configuration bus runs south as a 16-bit bus in each direction that
  carries a transfer in beats (about 35 signals) to a configuration node in the center
  band;
* the test ports are on the south edge, so only the group chains cross the south stack.

That gives about 125 signals over banks 0 and 1 and about 155 over the fail log, with
TopMetal1 over the stacks kept free of power straps. The placed top of the final outline
has 138 over bank 1 and 148 over the fail log and bank 2 (``make top-place``, floorplan
check).

Power grid
----------

The group's grid is Metal1 rails, Metal5 stripes (which also cross the SRAMs' Metal4
supply pins) and TopMetal1 straps that are its supply pins. The top adds Metal5 and
TopMetal1 straps in the spine and TopMetal2 stripes over the whole die, power only,
which join the groups' TopMetal1 pins. The top is fed at the ends of its TopMetal2
stripes on the east and west edges. TopMetal2 lines wider than 5 um keep 5 um from any
neighbour that runs beside them for over 50 um. The sensor's ``VDD`` and ``VSS`` pins
reach the grid through their own short straps. The 3% static IR-drop limit per rail is
shared out as 1.0% in the group and 2.0% in the top, and the sensor's pins are held to
1% by the project's own script.

Each top SRAM is fed by a VDD and a VSS TopMetal1 strap at each end, inside its outline,
and ten 4 um Metal5 stripes of each net cross its Metal4 supply pins. An SRAM takes 80 pJ
an access (Liberty, typical), 7.8 mA at an access every cycle, spread along its 784 um.
Fed from both ends, the stripes drop that current times about 0.25 ohm, 2 mV, which is 0.17%
of the 1.2 V supply and about 8% of the top's 24 mV share (8.9 mA and 2.2 mV at 7.5 ns), and leave 70% of Metal5 over the stack to the signals that drop there
from TopMetal1. The first grid fed each net from one end only through 8 um stripes, which
covered 16 um of every 20 um.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop. Each group has four chains (bits 4g to 4g+3 of
``scan_in`` and ``scan_out`` for group g), and the top has three pattern-clock chains (bits
16 to 18) and one fabric-clock chain (bit 19), 20 in all, each under about 1,000
flip-flops. The first estimate of 1,500 flip-flops in the top gave two pattern-clock chains
and 19 in all. The top holds 3,115 flip-flops at the trial netlist (2,922 on ``pat_clk``),
which two chains would cut into 1,461 each, so a third was added. No chain crosses a clock
domain or ends on a synchronizer's first stage. The chains are stitched by location after
global placement (``scripts/scan_stitch.tcl``): each clock's flip-flops are cut into equal
stripes along x, one stripe a chain, and each stripe is ordered in 30 um bands that
alternate in direction. A synchronizer's first stage is always followed by its own second
stage. In
``shift`` the clock gates are opened by the scan enable, and ``test_mode`` makes the
reset synchronizers pass the reset pins straight through.

A register bank of several flip-flops that loads only under a condition, and so holds its
value in most cycles, runs on its own clock gate, the kit's ``sg13g2_slgcp_1`` behind
``pgc_clock_gate``. The gate is opened by exactly the condition that loads the bank, and
also while the bank's reset is asserted, so that the bank takes its reset values at a clock
edge even when the reset has no falling edge, as at the start of a simulation. Its test enable is ``scan_en``. The group has 128 gates at
``TIMING_SETS`` = 2, among them those of the timing sets, formats and static masks and of
the MISRs outside strobes. In the top they hold the configuration and status registers,
the fetch queue and loop stack, the expander's vector registers, the broadcast copies, the
fail log's counters and the crossing words:

.. list-table::
   :header-rows: 1

   * - unit
     - gates
     - flip-flops behind gates
     - free flip-flops
     - gated banks
   * - ``pgc_fetch``
     - 27
     - 908
     - 33
     - queue slots, replay register, read and head addresses, item fields, and per loop
       level its count, resume address, begin counts and vector word
   * - ``pgc_vector_memory``
     - 6
     - 90
     - 449
     - each pair's host address and the two halves of its write data
   * - ``pgc_expander``
     - 6
     - 332
     - 34
     - previous vector, the four FIFO entries, issue register data
   * - ``pgc_broadcast``
     - 4
     - 216
     - 12
     - each group's vector copy, loaded when ``vec_start`` is high
   * - ``pgc_fail_log``
     - 4
     - 82
     - 192
     - vector index, fail total, log entry, strobe count
   * - ``pgc_run_ctrl``
     - 3
     - 74
     - 72
     - vector count, error information, ``START_ADDR``, ``PERIOD`` and ``IRQ_ENABLE``
   * - ``pgc_config_node``
     - 5
     - 97
     - 22
     - header, write data halves, answer, reply beats
   * - ``pgc_reg_hub``
     - 3
     - 48
     - 13
     - beat register, answer halves
   * - ``pgc_ahb_slave``
     - 1
     - 21
     - 8
     - write flag and address of the address phase
   * - ``pgc_async_fifo`` (two)
     - 6
     - 258
     - 36
     - each storage entry on the write clock, the output register on the read clock
   * - ``pgc_thermal_ctrl``
     - 2
     - 38
     - 64
     - ``THERM_*`` registers, and the sensor clock, which clocks no flip-flop
   * - reset synchronizers
     - 0
     - 0
     - 8
     -
   * - top
     - 67
     - 2,164
     - 943
     -

The counts are those of the top's synthesized netlist (``make top-synth``) on 5bcc10c.
The broadcast copies have no enable of their own in the logic, but the issue register
changes only in a cycle in which ``vec_start`` is high, so a copy loaded in those cycles
alone equals it one cycle later in every cycle. An assertion in ``pgc_broadcast`` checks
this in every bench run. Registers that load every cycle stay on
the free clock: pipeline stages, counters that step every cycle, the SRAM pin and read
data registers (among them the vector memory's 256 read-data and 128 pair-data
flip-flops), the synchronizers and the Gray pointers. The thermal controller's read data
and result registers (42 flip-flops), the expander's repeat counter (16) and the
``IRQ_STATUS`` bits also hold between loads and are still on the free clock.

Release 1.3 adds ``THERM_PEAK``'s 11 flip-flops (``peak_q`` and ``peak_arrived_q``) to the
thermal controller, on the free clock too, which makes its free count 75 and its held
registers on the free clock 53. They load at most once a conversion, but a gate of their
own would need its enable logic and a leaf buffer for 11 clock pins, and the ECO hangs
them on existing register leaves that have a sink to spare (:doc:`eco`).

Scan enable
~~~~~~~~~~~

``scan_en`` drives the scan select of every scan flip-flop and the test enable of every
clock gate, about 15,300 pins in all. It is held at 0 by case analysis in ``func`` and is
timed from its pin in ``shift``, where the tester switches it within 16.0 ns of the 40 ns
period. The top's flow leaves it false, so its net is buffered for fanout and slew alone,
as a chain of ``sg13g2_buf_1`` branches that reaches the group pins 9.0 to 9.4 ns after the
die pin on release 1.2's top. In flat timing it reaches them up to 25.9 ns after each copy's
mean clock arrival on release 1.3.2, and up to 26.0 ns on release 1.4.2 by the top's netlist
with the group's slow view and sign-off's parasitics (each copy's mean taken as its clock
pin's arrival plus the group's latency of 1.576 ns), so the groups take
it at 27.5 ns in ``shift``, apart from the scan inputs' 17.8 ns, and their own trees have the
rest of the period. The 8.5 ns
group's flow times it with the test inputs' 5.2 ns, which gives a tree of 2.1 ns. The grade
group's flow times it against the same 3.05 ns, since without a figure it is buffered as a
chain of 48 buffers, 18.5 ns deep.

Near the die pin the chain's first branches reach a few scan flip-flops of the vector memory
with less hold than the rest: 0.027 ns at the fast corner on release 1.2's top alone, and
-0.029 ns in flat timing of the grade's first build. ``make top-scan-hold``
(``flow/scan_hold.tcl``) reads the shipped top with the shift SDC and sign-off's parasitics,
and moves every endpoint of ``scan_en`` with under 0.15 ns of hold at the top alone onto a
branch behind an ``sg13g2_dlygate4sd1_1``, one for each net that reaches such endpoints. Flat
timing reads these paths about 0.1 ns shorter than the top alone does, so the margin is
0.15 ns: on release 1.3.2 the worst ``scan_en`` hold in flat timing is then +0.047 ns, at a
flip-flop that the top alone gives over 0.15 ns. Only the delay cells are placed and only the
changed nets are routed again, and its variant ``scan_hold`` is the shipped top of both
releases.

Clock tree
----------

The ``pat_clk`` trunk runs south from the north edge to the spine center, where the four
groups' clock pins, the issue and broadcast registers and the configuration node are.
``fab_clk`` has a small tree in the north band only.

Both levels build the level below each clock gate themselves, ahead of the tree builder
(``flow/clock_gate_leaves.tcl``). A gated net's registers are cut by recursive bisection
into clusters of at most 8, because Liberty's fanout limit of 8 holds on clock nets too,
with an ``sg13g2_buf_4`` at the middle of each. Where a gate has more than one leaf, an
``sg13g2_buf_8`` beside the gate drives them (``sg13g2_buf_16`` over 90 fF), and over 8
leaves each group of 8 gets its driver at its middle. The tree builder then builds only
the root nets, whose sinks are the free registers, the clock gates, the SRAMs and, at the
top, the group pins. Left to itself it gave each gated net a tree of its own and padded
every branch to the deepest of them, which set the group's latency at 3.1 ns
(``runs/pgc_group_clock_leaves.rst``).

In the group, the root tree switches every cycle, so it is built from ``sg13g2_buf_8``
levels with a buffer every 300 um and ``sg13g2_buf_2`` leaves of 8 registers within 60 um.
The 16 free registers in the SRAM channel hang on a driver of their own in the channel,
so that their branch does not cross an SRAM. The SRAM clock pins and the gates sit on the
root tree and are clocked about 0.5 ns before the registers, which gives the SRAM read
paths that margin, as planned above.

At the top, the register and clock-gate sinks hang on one driver in each spine band
between the SRAM stacks (``flow/pgc_top/pre_cts.tcl``), and a band of more than 1,000 sinks
is cut by height into parts with a driver each. The tree builder makes one tree below each
driver and one for the group, SRAM and driver pins on the root net, so only the root net
crosses a stack, and the band trees leave TopMetal1 over the SRAMs to the buses. The top's
registers must be clocked with the groups' registers, which sit a whole group tree below
the group pins. The group's Liberty views carry that insertion delay as the clock pin's
late clock tree path, and ``flow/pgc_top/balance_bands.tcl`` puts ``sg13g2_buf_4`` chains
ahead of the band drivers until each band's registers reach the group pins' arrival plus
that delay. Flat timing across both levels confirms the balance. The top's SRAMs stay on
the root net, clocked well before its registers.

Port budgets of the group
-------------------------

The group's socket ports are the die's ports, so they take the die's 4.6 ns of outside
delay plus 0.3 ns for the top's port buffer and its short route from the group edge to the
die edge (4.9 ns in both modes).

The spine-side ports started at 40% of the period (3.4 ns) for the side that launches, and
are now budgeted from flat timing across both levels, as one set of delays for each class of
port that holds for all four copies of the group. Every delay counts from the mean
``pat_clk`` arrival at the group's own registers, as the group's SDC counts it. For an input
the delay is its arrival at the loads inside the copy, less the copy's mean arrival. For an
output it is the required time that the top's registers leave at the group's driver, turned
into an output delay against the same mean, without the clock uncertainty, which the group's
SDC sets again. ``scripts/flat_timing.tcl`` measures these for every pin of every copy
(``build/checks/final/flat/MODE_CORNER_port_delays.tsv``) and prints the worst of each class.

The figures below come from ``make checks-flat`` on the routed top (``wide``, RTL of
ad8f77e), the repaired group (``eco``, run on 5604985) and the signoff parasitics of both,
with the top's SDCs of f8f7601. The copies' mean arrival is 2.98 to 3.05 ns at the slow
corner and 1.31 to 1.35 ns at the fast one. Each budget is the worst figure over the four
copies and both corners, plus 0.2 ns for ``-max`` and less 0.05 ns for ``-min``, rounded
outward to 0.05 ns.

.. list-table::
   :header-rows: 1

   * - class
     - ports
     - worst late, slow / fast (ns)
     - worst early, slow / fast (ns)
     - ``-max`` (ns)
     - ``-min`` (ns)
   * - vector, in
     - ``vec_start``, ``vec_data``
     - 1.167 / 0.454
     - 0.233 / 0.045
     - 1.40
     - -0.05
   * - control, in
     - ``ctl_run``, ``ctl_clear``
     - 1.229 / 0.446
     - 0.388 / 0.106
     - 1.45
     - 0.05
   * - reset, in
     - ``pat_rst_n``
     - 3.538 / 1.278
     - 2.167 / 0.773
     - 3.75
     - 0.70
   * - configuration requests, in
     - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - 2.340 / 0.883
     - 0.432 / 0.121
     - 2.55
     - 0.05
   * - configuration responses, out
     - ``cfg_ack``, ``cfg_error``, ``cfg_rdata``
     - 2.849 / 1.113
     - 0.241 / 0.082
     - 3.05
     - 0.00
   * - events, out
     - ``evt_strobe``, ``evt_fail``, ``evt_ready``, ``evt_error``
     - 0.706 / 0.269
     - -0.193 / -0.106
     - 0.95
     - -0.25
   * - scan, in (``func``)
     - ``scan_in``, with ``scan_en`` and ``test_mode``
     - 4.984 / 3.998
     - 0.509 / 0.183
     - 5.20
     - 0.10
   * - scan, out (``func``)
     - ``scan_out``
     - 5.000 / 3.907
     - 0.411 / 0.181
     - 5.20
     - 0.10
   * - scan, in (``shift``)
     - as above
     - 17.584 / 16.598
     - 0.509 / 0.183
     - 17.80
     - 0.10
   * - scan, out (``shift``)
     - ``scan_out``
     - 17.600 / 16.507
     - 0.411 / 0.181
     - 17.80
     - 0.10

The top's logic does not run slower with the shift clock, so flat timing in ``shift`` gives
the same figures as in ``func`` at every spine-side pin, and the shift SDC keeps the
functional budgets there. ``pat_rst_n`` is held by case analysis at the top in ``shift`` and
keeps its functional budget. The scan ports carry the top's own port budget (3.4 ns in
``func``, 16 ns of the 40 ns shift period) and the route from the south edge, so they take
the most of the period. ``test_mode`` is static in both modes and shares the scan inputs'
budget, and ``scan_en`` takes 27.5 ns in ``shift`` ("Scan enable").

A negative ``-min`` means that the top's registers need the data held past the group's mean
clock edge: the top captures the events later than the group launches them, so the group
must hold them 0.25 ns longer. Against the 3.4 ns start, the group gains about 2 ns on the
vector, control and configuration ports, and gives up 0.35 ns on the reset and 1.8 ns on the
scan ports in ``func``, where the flat slack across those pins was the smallest (0.63 ns at
``pat_rst_n`` of ``u_group3``, 1.41 ns at ``scan_in`` of ``u_group2``).

The same budgets stand as ``[[timing.port]]`` rows in ``signoff/pgc_group.toml``, which
sign-off holds the SDC to. The arrivals at the inside loads include the few picoseconds of
the group's wire from the pin to its input buffer, and the outputs subtract the whole wire
from the driver to the top's loads, so both lean to the safe side for setup.

Against these budgets the repaired group (``eco``, run on 5604985) times at +0.431 ns setup,
at ``pat_rst_n`` into a clock gate, and +0.032 ns hold, at ``evt_ready``, with +0.043 ns hold
at ``vec_data`` (``signoff run signoff/pgc_group.toml --only timing``, every slack item
passes). It met +0.781 ns and +0.049 ns against the 3.4 ns start. The budgets must be
measured again with ``make checks-flat`` whenever either level is routed again.

The group of the final outline was rebuilt against these budgets. In the release 1.2 run
(``runs/signoff_release_1_2.rst``), with both levels' trees rebuilt, it times at +0.797 ns
setup and +0.070 ns hold alone, and flat timing across both levels passes at both corners
in both modes. Across the group ports of all four copies the worst setup slack is +1.636 ns
into a group and +2.372 ns out of one, and the worst hold slack +0.139 ns (into
``u_group1``), so one set of budgets still holds in all four placed contexts.

133 MHz grade
-------------

The 133 MHz grade is the same block with ``pat_clk`` at 7.5 ns (133.3 MHz), met at the slow
corner with hold met at the fast corner, with release 1.3's function, die outline and port
positions, so the chip can take either grade without a change to its floorplan. Both levels
are implemented again from release 1.3's sources: the group from ``rtl/``, the top from
``rtl/`` with the thermal peak ECO's patches (``make eco-peak-sources``). Every limit other
than the pattern period stays as it is at 8.5 ns: the port budgets in ns, the IR limits, the
layers, the cell ceilings and the outline. The scan shift clock stays at 40 ns and
``fab_clk`` at 20 ns. Every bound that is set to the pattern period, on the reset pins and on
the crossing's pointers and FIFO words, takes 7.5 ns. The grade's files carry ``_133`` in
their names, and ``make ... GRADE=133`` runs a level target, a check or the hand-off on them.

The cycle figures do not change: the vector gap is 4 at period 4, the drive latency 5 in every
group, and the compare pin to MISR latency 3. The figures that the specification gives in
cycles become shorter in ns. Two toggles of one drive or enable pad are at least two cycles
apart, which is 15 ns at 7.5 ns (17 ns at 8.5 ns), so a pad toggles at up to 66.7 MHz and the
pad ring must take that rate. A fabric reset reaches the pattern domain within three
``pat_clk`` edges (22.5 ns), and the 80 ns minimum reset, set by four ``fab_clk`` cycles, now
spans 10 or 11 pattern edges. The smallest ``THERM_INTERVAL`` of 32 cycles is 240 ns. The
sensor's data sheet gives its output delay and input setup and hold, and no maximum clock
rate, so the sensor is taken to run at 133 MHz as it does at 117.6 MHz.

Release 1.3's layouts were timed at 7.5 ns first. Flat timing of the routed top and its four
group copies with the grade's SDCs (``scripts/flat_timing.tcl`` on release 1.3.1's layouts of
fb17b53 with their sign-off parasitics) gives -0.019 ns of setup slack at the slow corner, on
the top's fetch-to-vector-memory path (``u_fetch/replaying_q`` to
``u_vector_memory/bank_read_q[1]``), and +0.050 ns of hold at the fast corner. Setup on every
``pat_clk`` path and on every bound set to the pattern period loses 1 ns against release 1.3,
and ``fab_clk``, scan shift and hold figures do not change. Every boundary and port path keeps
at least 0.6 ns. The grade needs no new architecture. The fetch path is closed by the top's
synthesis and repair at 7.5 ns, since a register on it would add an edge to the loop-end
redirect, whose four held words cover exactly four edges, and break the vector gap of 4 at
period 4. Both flows keep their hold margin of 0.05 ns, and flat timing must show the run
inputs' hold at 0.05 ns or more after both trees are rebuilt.

Top port budgets
~~~~~~~~~~~~~~~~

Every budget counts from the mean ``pat_clk`` (or ``fab_clk``) arrival at the level's
registers, as ``at_mean_arrival`` in the SDCs sets it, not from the clock pin.

.. list-table::
   :header-rows: 1

   * - path
     - outside (ns)
     - inside at 7.5 ns (ns)
     - release 1.3 layouts at 7.5 ns, slack (ns)
   * - socket compare in, socket drive out
     - 4.6
     - 7.5 - 4.6 - 0.25 = 2.65
     - 0.718 (``skt2_compare``), 1.539 (out)
   * - run control in (``run_*``)
     - 3.4
     - 7.5 - 3.4 - 0.25 = 3.85
     - 2.047 (``run_start``)
   * - status out (``sts_*``)
     - 3.4
     - 3.85
     - given by ``make checks-flat GRADE=133``
   * - AHB-Lite in and out, on ``fab_clk``
     - 9.0
     - 20 - 9.0 - 0.25 = 10.75
     - 8.99 (``ahb_hready``)

Of the 2.65 ns inside the die on a socket path, the group takes 2.35 ns and the top 0.3 ns
for its port buffer and the route from the group edge to the die edge, so the group's
socket ports keep their 4.9 ns budget. The group's socket outputs hold their data 0.1 ns past
the group's mean clock edge (``-min -0.10``), because the top times them against its own
registers' mean arrival, which can lie after the group's (see ``runs/grade_133.rst``).

The sensor's pins are timed against its data sheet, which gives the same figures at every
corner: outputs valid 3.5 ns after ``CLK`` and inputs with 3.0 ns setup and 0.3 ns hold. From
the sensor, ``CODE`` and ``VALID`` leave 7.5 - 0.25 - 3.5 = 3.75 ns for the route and the
capturing register's setup. Into the sensor, ``EN`` and ``START`` leave 7.5 - 0.25 - 3.0 =
4.25 ns for the launching register and the route. Release 1.3's top had 3.38 to 4.09 ns of
setup slack on these pins at 8.5 ns, and ``make checks-sensor-timing-func-slow GRADE=133`` on
the same layout gives exactly 1 ns less. Hold does not depend on the period.

Group port budgets
~~~~~~~~~~~~~~~~~~

The group's spine-side budgets are measured as before (see "Port budgets of the group"), at
7.5 ns on release 1.3's layouts. They are one set of delays per class that holds for all four
copies. The copies' mean arrival is 2.75 to 2.77 ns at the slow corner and 1.13 ns at the
fast one. Each ``-max`` is the worst late figure over the four copies and both corners plus
0.2 ns, and each ``-min`` the worst early figure less 0.05 ns, both rounded outward to
0.05 ns. The responses and events keep release 1.3's lower ``-min``, which is the safer side.

.. list-table::
   :header-rows: 1

   * - class
     - worst late, slow / fast (ns)
     - worst early, slow / fast (ns)
     - ``-max`` (ns)
     - ``-min`` (ns)
     - group's share of 7.5 ns (ns)
   * - vector, in
     - 1.072 / 0.392
     - 0.178 / 0.044
     - 1.30
     - -0.05
     - 5.95
   * - control, in
     - 0.986 / 0.364
     - 0.076 / 0.016
     - 1.20
     - -0.05
     - 6.05
   * - reset, in
     - 2.796 / 1.040
     - 1.511 / 0.546
     - 3.00
     - 0.45
     - 4.25
   * - configuration requests, in
     - 2.470 / 0.873
     - 0.177 / 0.051
     - 2.70
     - 0.00
     - 4.55
   * - configuration responses, out
     - 2.186 / 0.858
     - 0.580 / 0.255
     - 2.40
     - 0.00
     - 4.85
   * - events, out
     - 0.693 / 0.272
     - 0.202 / 0.092
     - 0.90
     - -0.25
     - 6.35
   * - scan, in (``func``)
     - 5.194 / 4.022
     - 0.457 / 0.136
     - 5.40
     - 0.05
     - 1.85
   * - scan, out (``func``)
     - 4.116 / 3.749
     - 0.353 / 0.208
     - 4.35
     - 0.05
     - 2.90

The group's share is 7.5 ns less the budget and the 0.25 ns setup uncertainty. ``scan_en`` and
``test_mode`` are held at 0 by case analysis in ``func``. The flow makes ``test_mode``'s paths
false and times ``scan_en`` against 3.05 ns, so that its repair builds a tree ("Scan enable").
The shift SDC keeps the functional budgets at the spine-side pins, 17.8 ns at the scan ports
and ``test_mode``, as in release 1.3, and 27.5 ns at ``scan_en``. Flat timing of the grade's
own layouts (``make checks-flat GRADE=133``) confirms the set, and the budgets are measured
again whenever either level is routed again.

SRAM clock offset
~~~~~~~~~~~~~~~~~

An SRAM read is the longest fixed path of the grade. At the slow corner the macro's
``A_CLK`` to ``A_DOUT`` arc is 6.42 to 6.6 ns, with the longest at the largest load. Every
read data pin goes straight to a register (an ``sg13g2_sdfrbpq_1``, about 0.33 ns of setup at
the slow corner with its scan mux). With the 5% late derate on the launch and the data, the
5% early derate on the capture clock and the 250 ps uncertainty, the read slack for the
longest arc is

    slack = 7.5 + 0.95 L_r - 0.25 - 0.33 - 1.05 L_s - 1.05 x 6.6

where ``L_s`` is the clock arrival at the SRAM and ``L_r`` the arrival at the read register
that captures the word, not the mean of all registers. With ``L_s = L_r - D`` this is
-0.01 - 0.10 L_r + 1.05 D, so a read fails outright when the SRAM and its read register are
clocked together, and the SRAM clock must arrive early by D.

The SRAM's inputs take that margin back. Its address, data and control pins need up to
0.97 ns of setup at the slow corner, and they come from registers through at most about
1.9 ns of clock-to-output, wire and buffers. With the late derate on that path their slack is
7.5 - 0.25 - 0.97 - 1.05 x 1.9 - 0.10 L_r - 0.95 D = 4.28 - 0.10 L_r - 0.95 D. The macro's
input hold (up to 1.05 ns at the slow corner and 0.41 ns at the fast one) only gains from an
early SRAM clock.

A margin of 0.5 ns on both sides, left for the routed wire and the step from estimated to
extracted parasitics, gives the window for each level:

.. list-table::
   :header-rows: 1

   * - level
     - read registers' arrival, L_r (ns)
     - least D (ns)
     - largest D (ns)
     - planned D (ns)
   * - group
     - about 2.0
     - (0.5 + 0.01 + 0.20) / 1.05 = 0.68
     - (4.28 - 0.20 - 0.5) / 0.95 = 3.77
     - about 1.0
   * - top
     - about 2.9
     - (0.5 + 0.01 + 0.29) / 1.05 = 0.76
     - (4.28 - 0.29 - 0.5) / 0.95 = 3.67
     - about 1.9

The tree builds both offsets, so no repair is asked to skew a clock:

- In the group (``flow/pgc_group_133/pre_cts.tcl``) the clock pin drives two ``sg13g2_buf_8``
  locked beside it. One is the root of the register tree (``pat_clk_tree``), which the tree
  builder builds as in release 1.3. The other drives the two SRAM clock pins as a root net of
  their own (``sram_clock``), which the tree builder buffers alone and does not balance
  against the registers. A clock gate whose registers all sit in the SRAM channel while the
  gate lies outside it is moved to its registers first, so that its leaf does not cross an
  SRAM. A trial
  tree on release 1.3's placement reached the SRAMs at 1.035 ns and the read registers at
  1.98 ns at the slow corner (placement parasitics, an estimate), which is D = 0.95 ns and
  1.02 ns of read slack, and 1.48 ns of hold slack on ``A_DOUT`` at the fast corner, where D is
  0.69 ns.
- At the top (``flow/pgc_top/pre_cts.tcl``, unchanged) each SRAM has a driver of its own on the
  root net, beside the band drivers, so the SRAMs are reached one buffer after the root and
  the registers one band tree later. Release 1.3's routed top reached the SRAM clock pins at
  1.02 ns and its own registers at 2.91 ns on average at the slow corner, which is
  D = 1.9 ns.

Sign-off's timing judges every read, input setup and ``A_DOUT`` hold path at both corners on
each level, and flat timing judges them across both. The clock reports
(``make checks-clock-group checks-clock-top GRADE=133``) give the SRAMs' arrival apart from the
registers' and gates', so the offset is read off them and is not counted as skew. The group's
skew and clock buffer count are reported over registers and gates against release 1.2's open
targets of 0.30 ns and 600. The SRAM's smallest clock period and pulse widths are held by
sign-off's pulse width check at 3.75 ns high and low.

Group clock tree balance
~~~~~~~~~~~~~~~~~~~~~~~~

``signoff`` holds every register on a port path within 0.5 ns of the group's mean clock
arrival at each corner, and the reset pin reaches every register, so the whole tree must stay
within that band. The tree builder hangs each clock gate's clock pin on the level of its tree
nearest to the gate, and a gate with one leaf has a shorter branch below it than a gate with a
driver and several leaves, so some gates clock their registers early. After the tree, the
grade group's hook (``flow/pgc_group_133/post_cts.tcl``) measures, on placement parasitics,
the mean arrival of each gate's registers:

- Every gate whose registers come more than half a buffer's delay before the mean of all gated
  registers is moved behind an ``sg13g2_buf_1``, one a round, until it is within half its last
  buffer's delay of that mean. In a round, early gates on one net within 50 um of each other
  share their buffer, up to 8. Gates that come late are left as they are. The buffers switch
  every cycle, so they are the smallest that the kit has: one ``sg13g2_buf_4`` for each gate
  cost the group 0.36 mW at the workload, which took it over its 7.9 mW.
- A chain of ``sg13g2_buf_4`` ahead of the root of the largest subtree that holds no gate
  then brings the free registers' mean to the gated registers' mean.

The hook balances by measured arrival, so it covers a gate on any level and any branch below
it. Placement parasitics read the tree about 0.2 ns later than extraction does, and the
spread of that error over the gates, 0.17 ns in the release 1.4.1 build, is what the balance
leaves to the routed tree. In release 1.4.2 the hook put 42 buffers ahead of 47 gates, and
sign-off read every port register within 0.279 ns of the mean and the registers' skew at
0.49 ns (``runs/grade_group_tree.rst``).

Power and IR drop
~~~~~~~~~~~~~~~~~

Switching power scales with the clock rate, so release 1.3's figures at the workload (typical
corner) give 38.25 x 8.5 / 7.5 = 43.4 mW for the subsystem and 6.72 x 8.5 / 7.5 = 7.62 mW for a
group, an estimate against the grade's limits of 52 mW and 7.9 mW. The group's margin is
0.28 mW, which the new root and SRAM clock buffers and the spare cells must stay within. The
clock trees drew 2.64 mW of a group's 6.72 mW and 6.25 mW of the top's own cells at 8.5 ns.
Static IR drop scales the same way: release 1.3's 0.030% in the group and 0.101% at the top
become about 0.034% and 0.114%, against shares of 1% and 2%, and the sensor pins' 0.1% against
their 1%.

Spare cells
~~~~~~~~~~~

Each level's base holds spare cells, so that the next functional change can be made in metal
only. They are placed before the design's cells by ``scripts/spare_cells.tcl``, run ahead of
the first global placement (``flow/pgc_group_133/spares.tcl`` and
``flow/pgc_top_133/spares.tcl``), on a regular grid over the free rows of the level, and are
locked in place. A cluster is one each of ``sg13g2_nand2_1``, ``sg13g2_nor2_1``,
``sg13g2_inv_1``, ``sg13g2_inv_4``, ``sg13g2_mux2_1``, ``sg13g2_a21o_1``, ``sg13g2_buf_4`` and
``sg13g2_sdfrbpq_1`` (a scan flip-flop with reset), side by side in one row (38.88 um), with an
``sg13g2_tielo`` that ties all 18 inputs, the flip-flop's clock, data, scan and reset pins
among them. Outputs are left open. Cells are named ``spare_NN_CELL``.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - cells
     - share of the placed cells
     - places (cluster's left edge, um)
   * - ``pgc_group``
     - 24, 4 columns of 6
     - 216
     - about 1.1%
     - columns at x 112.32, 366.72, 620.64 and 875.04, spread over the rows with room; the
       columns under the SRAM stack hold their clusters below the lower SRAM and in the SRAM
       channel (y 827.82 and 835.38)
   * - ``pgc_top``
     - 20, 4 columns of 5, on the spine
     - 180
     - about 1.2%
     - columns at x 1120.80, 1320.96, 1520.64 (1521.12 in the north band, beside the
       sensor's halo) and 1720.80; rows at y 325.08 (channel between banks 3 and 2), 971.46,
       1217.16 and 1462.86 (centre band) and 2113.02 (north band)

The spare flip-flops stay out of the scan chains: ``scripts/scan_stitch.tcl`` leaves
``spare_*`` out, and ``scripts/check_scan_chains.tcl``, ``tb/scan/run_scan_shift.py`` and the
clock report count them apart. Every cell but the flip-flop is ``dont_touch``, so no repair
removes or resizes it, and the flip-flop is left free because a ``dont_touch`` flip-flop stops
the tree builder.

Antenna diodes at the group's inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's wires reach the group's input pins on Metal3 and add to the group's own metal on
the same net, which the group's antenna repair cannot see. On release 1.3's group, the group's
own Metal3 from ``cfg_wdata[17]``, ``cfg_wdata[20]`` and ``vec_data[25]`` to their first gates
already reached 178 to 193 of the stricter deck's limit of 200. The grade's group therefore has
an ``sg13g2_antennanp`` beside every input pin but ``pat_clk`` (175 diodes), placed ahead of
global routing by ``flow/pgc_group_133/pre_grt.tcl``, so each gate is protected whatever the top
adds. The diodes sit within about 25 um of their pins, on the free sites nearest each. The
stricter deck (``make checks-antenna GRADE=133``) must mark no gate over 200 on either level.

Antenna ECO on the top
~~~~~~~~~~~~~~~~~~~~~~

The router's antenna repair credits a driver's diffusion that the stricter deck counts only
through the lowest metal that joins it, so a long top net can pass the flow and fail the
deck. Both clean builds of release 1.4's top left two such gates on repair-buffer nets: two
SRAM address pins at 236 on the first (5b431ea), two registers of the spine at 200.9 and 200.4
on the release run (405c0f2). The grade's top therefore ends with a scripted ECO on
the routed and repaired layout (``make top-antenna-eco GRADE=133``,
``flow/pgc_top_133/antenna_eco.mk`` and ``flow/antenna_eco.tcl``):

1. the stricter deck reads variant ``eco``'s GDS, and ``scripts/antenna_marks.py`` traces each
   marked gate to its pin and net;
2. every input on each marked net, of a cell, an SRAM or a group copy, gets an
   ``sg13g2_antennanp`` on its pin's shape, which the legalizer moves to the nearest free site
   while every other cell stays locked;
3. only the guarded nets lose their wires and are routed again, with one round of the
   router's own antenna repair after it, and the fill is put back;
4. the flow writes variant ``antenna``'s final report and GDS, which the grade ships and signs
   off. With no gate marked, variant ``antenna`` is a copy of variant ``eco``.

Every input of the net gets a diode, and not only the marked one, because the new route
can move the charge to another gate of the same net: on release 1.4's first release run a
diode at each of the two marked gates cleared them, and the rerouted net then marked the
same bit's register in the other broadcast copy at 212.3. The project's checks run the deck
again on the shipped GDS.

The grade's group ends with the same stage (``make group-antenna-eco GRADE=133``,
``flow/pgc_group_133/antenna_eco.mk``, with the script at ``flow/antenna_eco.tcl``): its
inputs carry diodes from before global routing, but a net inside the group can still pass
the router and fail the deck. The group rebuilt with its clock gates balanced had two: an
SRAM's ``A_BIST_ADDR[6]`` on a tie net at 250.1, and a register bank's ``a21oi`` at 201.0. The
grade's views, its sign-off, the top's build and the hand-off read the group's variant
``antenna``.
