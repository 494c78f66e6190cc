Integration notes
=================

``pgc_top`` is a hard block for the chip's floorplan. It holds four copies of the
socket-group partition ``pgc_group`` at its corners (``u_group0`` north-west R0,
``u_group1`` south-west MX, ``u_group2`` north-east MY, ``u_group3`` south-east R180), a
spine between them with five SRAMs, and the thermal sensor ``u_sensor`` at the centre of
the north edge. You place it as one macro from ``build/handoff/lef/pgc_top.lef`` and
``build/handoff/gds/pgc_top.gds``, which already contains the groups and the SRAMs. What
the ports do is specified in :doc:`interface`, and the floorplan is derived in
:doc:`plan`.

Release 1.3
-----------

Release 1.3 is release 1.2's top with one ECO (:doc:`eco`): the read-only register
``THERM_PEAK`` at 0x44 of the top register map, which holds the highest thermal result
since the controller was enabled. Nothing changes at the ports: every port, pin shape, pin
order, the outline and the groups are those of release 1.2, and ``signoff``'s frozen check
holds them. A read of 0x44, which release 1.2 answered ERROR, is answered OKAY with the
peak, and a write to it is answered ERROR as before. Every other address behaves as in
release 1.2. The views below are those of release 1.3.2's top: the ECO with the top's two
repairs (:doc:`eco`), after the scan enable hold stage (variant ``scan_hold``).

Release 1.2's databases, which ``make signoff-release-1.3.2`` builds, are the ECO's starting point
and not a release: release 1.2's top pauses a run for one cycle at a ``THERM_CTRL`` write
that disables the controller with ``pause_enable`` set, and keeps ``sts_busy`` at 0 after a
resume taken in stopped. No target hands off or checks that top as the shipped one. ``make
signoff-top-signoff`` signs off that base with release 1.2's own bench, which has no
``pause_resume`` run. Release 1.2 itself builds at its own commit, b66edaa.

133 MHz grade
-------------

Release 1.4 adds a speed grade: the same block with ``pat_clk`` at 7.5 ns (133.3 MHz). Its
ports, pin shapes, pin order, outline and power pins are release 1.3's, so the chip can take
either grade without a change to its floorplan. ``signoff``'s frozen check holds the grade's
top to release 1.2's die, rows and ports (``flow/pgc_top_133/pgc_top_pins.def``, written from
that top by ``make top-pins-def``), and the hand-off's abstract check holds the grade's LEF
to its layout, so the LEF has release 1.3's footprint and pins. Function, register map and
cycle figures are release 1.3's.

``make handoff`` writes the grade's views into ``build/handoff_133``, and ``make
handoff-release-1.3.2`` writes release 1.3.2's into ``build/handoff``, both as described
below. The grade changes these things for you:

- Its timing views. Arcs and insertion delays are those of the grade's own layouts, and the
  hand-off SDC has ``pat_clk`` at 7.5 ns with every bound that follows the period (the
  reset pins, the crossing's pointers and words) at 7.5 ns. The port budgets in ns are the
  same as at 8.5 ns.
- Its power, which rises with the clock rate (see "Power").
- The toggle rate at the drive pads. Two toggles of one drive or enable pad stay at least two
  cycles apart, which is 15 ns at 7.5 ns against 17 ns at 8.5 ns, so a pad toggles at up to
  66.7 MHz. Your pad ring must take that rate.
- The sensor's clock, which is ``pat_clk`` behind a gate and so runs at 133 MHz. The data
  sheet gives the sensor's output delay and input setup and hold, and no maximum clock rate.
  The smallest ``THERM_INTERVAL`` of 32 cycles is 240 ns.

Each level has spare cells, in clusters of nine (:doc:`plan`, "Spare cells"), for a later
change in metal only, and every input pin of the group has an antenna diode beside it.
Neither changes anything at the ports.

At the workload, at the typical corner, the grade takes 43.07 mW: each group 7.65 mW, of which
its clock tree takes 3.03 mW, and the top's own cells 12.33 mW, of which its clock trees take
6.74 mW (sign-off's power in the release 1.4.2 run). Static IR drop is 0.038% in the group and
0.120% at the top, against shares of 1% and 2%.

The grade is not signed off. Both levels end ``SIGNOFF OPEN`` on the bench's ``thermal_peak``
run, whose last steps cannot run at 7.5 ns (:doc:`verification`, "The 133 MHz grade"), and
the top's ``levels`` check stays open with the group's run. Every other check of both levels
passes, and so do flat timing at both corners in both modes and the stricter antenna deck.
The antenna ECO of each level adds diodes beside the gates of nets that the deck marked after
routing: 2 on two nets inside the group and 2 on one net inside the top, none on a net that
your wires reach (:doc:`plan`, "Antenna ECO on the top").

Views
-----

``make handoff`` writes every view of the 133 MHz grade into ``build/handoff_133``, and
``make handoff-release-1.3.2`` release 1.3.2's into ``build/handoff``, and each checks every
view as it is made. ``make handoff-selftest`` then runs every check on a bad copy of its input and on a
missing input, and fails unless each check fails. The inputs are make variables
(``HANDOFF_GROUP_RESULTS``, ``HANDOFF_TOP_RESULTS``, ``HANDOFF_GROUP_VIEWS``,
``HANDOFF_GROUP_LEF``, ``HANDOFF_GROUP_SPEF``, ``HANDOFF_TOP_SPEF``), whose defaults are
the repaired group (``eco``), the shipped top (``SHIP_TOP_VARIANT``) and sign-off's
extracted parasitics. The group's views come from ``make group-final-views``.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - made from
     - checked against
   * - layout
     - ``gds/pgc_top.gds``, ``gds/pgc_group.gds``
     - the flow's merged ``6_final.gds`` of each level
     - one top cell; the group's and the SRAM's cells shape for shape as in their own GDS;
       each macro at the place and orientation of the DEF; extent equal to the die
   * - abstract
     - ``lef/pgc_top.lef``, ``lef/pgc_group.lef``
     - ``write_abstract_lef`` on the final database
     - size; every port a pin with the database's direction, use and shapes on the edge;
       supply pins on TopMetal2 (top) and TopMetal1 (group); obstructions on every layer
       up to TopMetal2 (top) or TopMetal1 (group); the group's ``SYMMETRY X Y``
   * - timing
     - ``lib/pgc_top_{slow,typ,fast}.lib``, ``lib/pgc_group_{slow,typ,fast}.lib``
     - ``write_timing_model`` in one session per corner, from the final database, sign-off's
       SPEF of that corner and the functional SDC without its driving cells, with clocks
       propagated
     - a timing run of the same database at the same corner: setup and hold of sample
       inputs and late and early clock-to-output of sample outputs of every port class,
       within 0.010 ns, and each clock pin's insertion delay (``min/max_clock_tree_path``)
       against the earliest and latest register clock arrival, within 0.010 ns, a hardened
       block's registers counted through its own clock tree path
   * - early timing
     - ``lib/pgc_top_{slow,typ,fast}_early.lib``, ``lib/pgc_group_{slow,typ,fast}_early.lib``
     - the view of the same corner, with its output pins taken from a second session whose
       cell Liberty holds every pin capacitance range at its low end
       (``scripts/handoff_early_lib.py``); the top's session reads the group's early view
     - read with ``read_liberty -min`` beside the view, in the same check as the view:
       early clock-to-output of the sample outputs within 0.010 ns of the layout's
   * - parasitics
     - ``spef/LEVEL_CORNER.spef``
     - sign-off's extraction at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
       ``fast_1p32V_m40C``
     - the design name and the presence of nets; the Liberty and SDC checks read them
   * - constraints
     - ``sdc/LEVEL_func.sdc``, ``sdc/LEVEL_shift.sdc``
     - ``write_sdc`` from a session in each mode with the project's SDC read as sign-off
       reads it, on the routed database at the slow corner
     - no ``source`` and no path outside the file; the routed database timed with the
       written file gives every port's setup and hold slack, WNS, TNS and endpoint count
       of the project's SDC within 0.001 ns
   * - netlist
     - ``netlist/pgc_top_flat.v``
     - each level's netlist written from its final database, the group's module once for
       its four copies
     - read and linked in OpenSTA with every library, without a warning or a cell
       outside the libraries; the scan shift (``tb/scan/run_scan_shift.py``) through all
       20 chains with the chain lengths below

Read each level's view and early view of a corner together, the view for late paths and
the early view for early ones (``read_liberty -max`` and ``read_liberty -min`` in OpenSTA).
A cell's pin capacitance has a range, and timing takes its low end on early paths. A view
holds one table for each arc, so without the early view the earliest clock-to-output of
some outputs read up to 0.044 ns late at the fast corner and 0.074 ns at the slow one,
which made hold at a receiver optimistic by that much. Inputs keep the view's setup and
hold arcs in the early view, since their hold checks take the clock's late path. The
project's own top sign-off reads the group's view alone, so hold at the top through a
group output is checked through flat timing (``make checks-flat``).

The hand-off SDC counts the port budgets from a register clock pin near the mean clock
arrival (``-reference_pin``), as the project's SDC does. The pin was chosen at the slow
corner. The Liberty views were written without the SDC's driving cells, so their arcs
start at an ideal edge at the pin, and they hold neither the 5% OCV derate nor the clock
uncertainty, which your own constraints add.

The netlists are written from the databases rather than taken from the flow's
``6_final.v``, whose group netlist leaves out the 63 antenna diodes that the extracted
SPEF names.

Sizes
-----

The sizes below are those of release 1.2 (``make signoff`` on a clean checkout, see
``runs/signoff_release_1_2.rst``), which keeps the outlines of release 1.0.

.. list-table::
   :header-rows: 1

   * - item
     - size
     - run
   * - die
     - 2,880.4 x 2,243.96 um (6,463,545 um2, 1.284:1)
     - ``pgc_top eco``, release 1.2 run
   * - group outline
     - 1,026.24 x 1,099.98 um
     - ``pgc_group eco``, release 1.2 run

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - ``func``
     - ``shift``
   * - ``pat_clk``
     - pad ring, north edge of the spine, east of the sensor
     - 8.5 ns (117.6 MHz)
     - 40 ns
   * - ``fab_clk``
     - AHB fabric, north edge of the spine, west of the sensor
     - 20 ns, asynchronous to ``pat_clk``
     - 40 ns, the same waveform as ``pat_clk``

Setup uncertainty is 250 ps and hold uncertainty 50 ps on both clocks in both modes. The
two clocks are crossed only inside the top, through Gray-coded FIFOs, so no path between
them needs a constraint at the chip. Each clock pin carries the block's insertion delay in
its Liberty view, so that the chip's tree can balance against it:

.. list-table::
   :header-rows: 1

   * - pin
     - slow, min to max (ns)
     - typical
     - fast
   * - ``pat_clk``
     - 1.023 to 3.007
     - 0.607 to 1.836
     - 0.381 to 1.203
   * - ``fab_clk``
     - 0.709 to 0.914
     - 0.445 to 0.576
     - 0.293 to 0.385

The earliest ``pat_clk`` sinks are the SRAMs, which the top clocks well ahead of its
registers, and the latest are the top's registers, which its tree balances against the
groups' own trees (plan, "Clock tree"). A group's registers count with the group's own
clock tree path.

Scan shift
----------

In ``shift`` the tester drives ``scan_en`` and ``test_mode`` at 1, holds ``pat_rst_n``
and ``fab_rst_n`` at 1, and runs both clocks at 25 MHz from one scan clock. The scan
enable opens every clock gate, and ``test_mode`` makes the reset synchronizers pass the
reset pins straight through. The tester switches ``scan_en`` between shift and capture
within its 16 ns input budget, and the shift SDC times it from the pin to every scan
flip-flop and clock gate. In functional use, ``scan_en`` and ``test_mode`` must be held
at 0.

There are 20 chains, each between ``scan_in[n]`` and ``scan_out[n]``:

.. list-table::
   :header-rows: 1

   * - chains
     - level
     - clock
     - length
   * - 0 to 15 (``4*g`` to ``4*g+3`` for group g)
     - groups
     - ``pat_clk``
     - 763, 762, 763, 762 in each group
   * - 16, 17, 18
     - top
     - ``pat_clk``
     - 974 each
   * - 19
     - top
     - ``fab_clk``
     - 193

The lengths were measured by shifting the flat hand-off netlist in Icarus
(``tb/scan/run_scan_shift.py``): 15,315 scan flip-flops, every one in a chain.

Resets
------

``pat_rst_n`` and ``fab_rst_n`` are asynchronous, active low, and enter two-flop
synchronizers in both domains. Each must be held low for at least 80 ns (four ``fab_clk``
cycles), with both clocks running. The pins are bounded by one pattern period in the
SDC and carry no hold check. What each reset does alone and together is specified in
:doc:`interface`, "Resets".

Power
-----

The block has one supply, ``VDD`` and ``VSS`` at 1.2 V. Its pins are on TopMetal2 only:
10 um stripes of each net every 50 um run east to west over the whole die, and each stripe
ends in a 10 x 10 um pin at the west and at the east edge (90 pins of each net on the west
edge and 90 on the east edge in the release 1.2 run). You feed the block at these pins, from both
edges, and keep TopMetal2 free over the die. The groups and the SRAMs are joined inside the
block. Lines on TopMetal2 wider than 5 um must keep 5 um from a neighbour that runs beside
them for over 50 um (the kit's TM2.bR), which applies to your feeds as well.

The specification allows 3% of static IR drop per rail, shared as 1.0% in the group and
2.0% in the top, each measured with ideal sources at the feed pins. Measured, the group
drops 0.030% and the top 0.101% (sign-off of ``pgc_group eco`` and ``pgc_top eco`` in the
release 1.2 run), 0.13% together, so 2.87 points of the 3% are unused. If the chip counts
the 3% from its pads, its own grid up to the feed pins can take up to about 2.8 points with
these figures, and the two shares above stay the limits that the levels are signed off
against.

At the workload of the testbench, at the typical corner, the block takes 38.17 mW: each
group 6.72 mW and the top's own cells 11.27 mW (sign-off's power of the release 1.2 run,
from the simulated activity of each level). Most register banks are clock-gated, so the
figure depends on the activity. The clock networks take 2.64 mW of each group's power and
6.22 mW of the top's own.

Pin map
-------

The block's ports are placed by ``flow/pgc_top/pin_place.tcl`` and the groups' by
``flow/pgc_group/floorplan.tcl``. The map is given relative to the outline, so it holds for
the next outline as well.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - position and layer
   * - north, spine
     - ``ts_ana_p``, ``ts_ana_n``
     - straight above the sensor's own ``ANA_P`` and ``ANA_N``, Metal4
   * - north, spine
     - ``fab_clk``, ``fab_rst_n``, ``ahb_*``
     - west of the sensor, spread evenly from 10 um inside the spine's west edge to 25 um
       short of the sensor, in reverse order (``fab_clk`` nearest the sensor), Metal2
   * - north, spine
     - ``pat_clk``, ``pat_rst_n``, ``run_start``, ``run_stop``, ``run_resume``
     - east of the sensor, 5 um apart in that order from 25 um beyond it, Metal2
   * - south, spine
     - ``scan_in[19:0]``, ``test_mode``, ``scan_en``, ``sts_*``, ``scan_out[19:0]``
     - spread evenly in that order between 10 um inside the spine's west and east edges,
       Metal2
   * - west
     - ``skt0_*`` (north half), ``skt1_*`` (south half)
     - each pin level with its group's own pin, Metal3
   * - east
     - ``skt2_*`` (north half), ``skt3_*`` (south half)
     - as on the west edge

Inside a group, in its own R0 frame, the compare pins sit on the outer edge's half away
from the die's middle, bit 0 nearest the middle of the group's edge, and the drive pins in
the half towards the die's middle, channel 0 nearest the middle, each channel's
``skt_drive`` beside its ``skt_drive_en``. Both rows start 10 um from the middle of the edge
and end 10 um from its corner. Because the south groups are mirrored about x, every group's
drive pins face the die's horizontal centre line and its compare pins the north or south
edge. The spine-side pins of every copy are within 150 um of the die's centre.

Thermal sensor pins
-------------------

``ts_ana_p`` and ``ts_ana_n`` connect the sensor's analog pins straight to the north edge,
and you route them straight to the pad ring. They carry no digital timing and are left out
of the SDC. The abstract marks them ``USE SIGNAL``, as the database does, so give them your
own analog routing rule. The sensor's digital pins are internal:

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - timing, from the data sheet (``views/thermal_sensor_*.lib``, every corner alike)
   * - ``CLK``
     - in
     - ``pat_clk`` through a clock gate, slew at most 0.5 ns
   * - ``EN``, ``START``
     - in
     - setup 3.0 ns, hold 0.3 ns to ``CLK``
   * - ``CODE[9:0]``, ``VALID``
     - out
     - valid 3.5 ns after ``CLK``, 0.8 ns at the earliest (assumed, not in the data sheet),
       load at most 0.1 pF

Their slack, the halo and the drop at the sensor's supply pins are recorded in
:doc:`sensor`.

Interface budgets
-----------------

Die ports, from ``constraints/pgc_top_func.sdc`` and ``pgc_top_shift.sdc``. Delays are
outside the block, counted from the block's mean register clock arrival. Every minimum is
0 ns, so hold gets no credit from outside.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func`` input, output (ns)
     - ``shift`` input, output (ns)
     - load
   * - ``skt*_compare``, ``skt*_drive``, ``skt*_drive_en``
     - ``pat_clk``
     - 4.6, 4.6
     - 4.6, 4.6
     - 60 fF
   * - ``ahb_*``
     - ``fab_clk``
     - 9.0, 9.0 of 20
     - 9.0, 9.0
     - 20 fF
   * - ``run_start``, ``run_stop``, ``run_resume``
     - ``pat_clk``
     - 3.4 (inputs)
     - 3.4 (inputs)
     - 20 fF
   * - ``sts_*``
     - ``pat_clk``
     - 3.4 (outputs)
     - 3.4 (outputs)
     - 20 fF
   * - ``scan_in[18:0]``, ``scan_out[18:0]``
     - ``pat_clk``
     - 3.4, 3.4
     - 16.0, 16.0 (scan ports)
     - 20 fF
   * - ``scan_en``
     - ``pat_clk``
     - held at 0
     - 16.0 (input), to every scan flip-flop and clock gate of both clocks
     - 20 fF
   * - ``test_mode``
     - none
     - held at 0
     - held at 1
     - 20 fF
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``fab_clk``
     - 9.0, 9.0
     - 16.0, 16.0
     - 20 fF
   * - ``pat_rst_n``, ``fab_rst_n``
     - none
     - at most 8.5 ns to the first synchronizer stage, no hold
     - held at 1
     - 20 fF

Inputs are driven by ``sg13g2_buf_4`` in the SDC. The group's spine-side ports, from
``constraints/pgc_group_func.sdc`` and ``pgc_group_shift.sdc`` at 1315525, were budgeted by
class from flat timing of the routed top at both corners, with 0.2 ns of setup and 0.05 ns
of hold margin. They count from each copy's own mean clock arrival, and a negative minimum
means that the top holds the data past the group's mean clock edge.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - max (ns)
     - min (ns)
   * - ``vec_start``, ``vec_data``
     - in
     - 1.40
     - -0.05
   * - ``ctl_run``, ``ctl_clear``
     - in
     - 1.45
     - 0.05
   * - ``pat_rst_n``
     - in
     - 3.75
     - 0.70
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 2.55
     - 0.05
   * - ``cfg_ack``, ``cfg_error``, ``cfg_rdata``
     - out
     - 3.05
     - 0.00
   * - ``evt_strobe``, ``evt_fail``, ``evt_ready``, ``evt_error``
     - out
     - 0.95
     - -0.25
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5.20 (17.80 in ``shift``)
     - 0.10
   * - ``scan_en``
     - in
     - held at 0 in ``func``, 27.5 in ``shift``
     - 0.10
   * - ``test_mode``
     - in
     - held at 0 in ``func``, 17.80 in ``shift``
     - 0.10
   * - ``skt_compare``, ``skt_drive``, ``skt_drive_en``
     - in, out
     - 4.9 (the die's 4.6 and 0.3 for the top's route)
     - 0.0

The spine-side figures are the same in both modes.

What was checked
----------------

``make handoff`` ran on 57f920d after the release 1.4.2 run of ``make signoff`` in the same
checkout and passed every step. ``make handoff-release-1.3.2`` ran on 57f920d in the checkout of
the release 1.3.2 run (``make signoff-release-1.3.2`` on a clean checkout of bfda96f, group
signed off again on 174f2f4) and passed every step. Their shift SDCs carry ``scan_en`` at
16.0 ns on the top and 27.5 ns on the group, and the flat netlists shifted all 20 chains
(15,324 scan flip-flops, longest 977 on the grade and 984 at 8.5 ns). The rest of this
section describes the earlier runs, whose checks are the same.

``make handoff`` after the release 1.3 run of ``make signoff`` (clean checkout of 942bca7)
wrote the views of the changed top ``pgc_top thermal_peak`` and passed every check, and
its flat netlist shifted all 20 chains (15,324 scan flip-flops, longest 984,
``runs/signoff_release_1_3.rst``). The other figures of this page come from ``make
handoff`` run after the release 1.2 run of
``make signoff`` in the same clean checkout (b66edaa), on the repaired top ``pgc_top eco``
and group ``pgc_group eco`` with sign-off's parasitics of those layouts, with the hand-off
scripts of c8a6faa, whose Liberty check counts a hardened block's own clock tree path
in the register clock arrivals that it compares with the view's insertion delay. It took
about 7 minutes. Every check passed: through the views and early views, every sample arc
of both levels at every corner lies within 0.003 ns of the layout's, and each clock pin's
insertion delay within 0.010 ns. The flat netlist shifted all 20 chains (15,313 scan
flip-flops, longest 974). ``make handoff-selftest`` showed each check failing on its bad
input and on a missing input, the early view's among them. The SRAM views of the kit exist
at all three corners, so no view rests on a typical-only SRAM model. Note that the kit's
fast SRAM view is at -55 C and the cells' at -40 C.

The following were not checked by the hand-off:

* DRC, LVS and antennas of the merged GDS, which sign-off judges on each level and which
  pass on both.
* The Liberty views in ``shift``: they are written in ``func`` only.
* Power in the views: the Liberty files carry no power, and the drop figures rest on
  vectorless power.
* Antenna areas in the abstracts, which OpenROAD's abstract does not write.
* The sensor's own layout, which is a black box with an empty cell in the GDS.
* Timing across the boundary through the views; flat timing of the netlists with SPEF
  (``make checks-flat``) is the reference for that.

Open items
----------

Both levels are signed off (``SIGNOFF PASS`` on ``pgc_group`` and on the changed top in the
release 1.3 run). These items stand open with their figures (``README.md``), all from that
run:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - clock skew
     - the group's registers spread over 0.57 ns at the slow corner (target 0.30 ns) and the
       top's own over 0.83 ns; flat timing is met with it, and the top's registers average
       within 0.14 ns of the groups' registers
   * - group clock buffers
     - 663 (target 600)
   * - antennas at three group inputs
     - the group's own Metal3 from ``cfg_wdata[17]``, ``cfg_wdata[20]`` and ``vec_data[25]``
       to their first gates reaches 178.0 to 193.3 of the stricter deck's limit of 200, so
       a wire of yours on Metal3 at these pins can push the gates over it. The top guards
       them with diodes at the pins, and the stricter deck marks no gate on the top's GDS
