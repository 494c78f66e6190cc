Layout checks
=============

``pgc_top`` holds the four copies of ``pgc_group`` at the die's corners, the east pair
mirrored, five of the 13 SRAMs down the spine and the thermal sensor ``u_sensor`` at the
centre of the north edge. Sign-off judges each level on its own. The project's own
checks measure the targets that it leaves out: the utilization of each level, the plain
channels between the partitions, the sensor's halo and the routing over it, the kit's
TopMetal2 spacing beside wide lines, the sensor's interface slack, the static IR drop at
the sensor's supply pins, the timing of both levels together, the pattern clock's tree
in each level and in the flat design, and the antennas that a stricter copy of the kit's
antenna deck finds in each level's GDS.

Running the checks
------------------

The checks read the final databases and their extracted parasitics, so both levels must
have been taken through the flow to ``6_final.odb`` (the group through its post-route
repair, ``make group-eco``) and through ``signoff run``, which writes
``build/signoff/NAME/parasitics/CORNER.spef``. You then run:

.. code-block:: sh

   make -k checks checks-flat

``-k`` lets every check run after one has failed. Each check prints what it measured and
one ``PASS`` or ``FAIL`` line per item, and ends with ``CHECK PASS`` or ``CHECK FAIL``
(``FLAT PASS`` or ``FLAT FAIL`` for flat timing). It exits non-zero on a failure, and
also when a file that it needs is missing or the tool stops, so a check that cannot run
fails. Logs are kept in ``build/checks/STAGE/`` (``build/checks/final/`` by default). Each
check runs with four threads, and the checks of one target run one after another.

.. list-table::
   :header-rows: 1

   * - target
     - what it runs
   * - ``checks-group``
     - the group's layout check, its power at the typical corner and its clock report
       (``checks-clock-group``)
   * - ``checks-top``
     - the top's layout check, the sensor's interface timing in ``func`` and ``shift`` at
       the slow and fast corners (``checks-sensor-timing-MODE-CORNER``), the IR drop at
       the sensor and the top's clock report (``checks-clock-top``); it measures the group's
       power first
   * - ``checks-antenna``
     - the strict antenna deck on the group's and the top's final GDS, and the list of the
       gates that it marks (``checks-antenna-group``, ``checks-antenna-top``)
   * - ``checks``
     - all of the above
   * - ``checks-flat``
     - flat timing in ``func`` and ``shift``, at the slow and the fast corner
       (``checks-flat-MODE-CORNER``), and the flat clock report (``checks-clock-flat``),
       after writing both levels' netlists from their databases
   * - ``checks-clock-group``, ``checks-clock-top``, ``checks-clock-flat``
     - the clock report of one level at the slow and the fast corner
       (``checks-clock-LEVEL-CORNER``)
   * - ``checks-placed``
     - every check above on the placed databases, with estimates (see below)
   * - ``checks-selftest``
     - each check on a bad input, which it must fail, the cases of flat timing and of the
       clock report included
   * - ``checks-selftest-flat``, ``checks-selftest-clock``, ``checks-antenna-selftest``
     - the cases of flat timing, of the clock report or of the antenna check alone

The inputs are make variables, so you can point a check at another database:

.. list-table::
   :header-rows: 1

   * - variable
     - default
   * - ``CHECK_GROUP_ODB``, ``CHECK_TOP_ODB``
     - ``6_final.odb`` of the repaired group (variant ``eco``) and of the top's
       ``TOP_VARIANT``
   * - ``CHECK_GROUP_NETLIST``, ``CHECK_TOP_NETLIST``
     - ``build/checks/STAGE/pgc_group.v`` and ``pgc_top.v``, written from the databases
   * - ``CHECK_GROUP_SPEF_slow``, ``_typ``, ``_fast`` and the same for ``TOP``
     - ``build/signoff/pgc_group/parasitics/slow_1p08V_125C.spef`` and so on
   * - ``CHECK_STAGE``
     - ``final``; ``placed`` reads ``3_place.odb`` instead

The scripts are ``scripts/final_checks.tcl`` (layout), ``scripts/sensor_timing.tcl``,
``scripts/sensor_ir.tcl`` (group power and IR drop) in OpenROAD, and
``scripts/flat_timing.tcl`` in OpenSTA. ``scripts/clock_report.tcl`` runs in OpenROAD on a
database and in OpenSTA on the flat design. Their settings are environment variables, which
the targets set.

Limits
------

The limits are the specification's. The implementation plan gives the floorplan that they
apply to in its sections "Floorplan" and "Power grid".

.. list-table::
   :header-rows: 1

   * - item
     - limit
     - setting
   * - utilization of the group: standard cells and SRAMs over the core
     - 56%, within 3 points
     - ``CHECK_UTILIZATION_TARGET``, ``CHECK_UTILIZATION_TOLERANCE``
   * - utilization of the top: its own standard cells, SRAMs and sensor over the die
       less the four group outlines
     - 56%, within 3 points
     - as above
   * - plain channel, group to group or group to die edge
     - at most 25 um
     -
   * - standard cells, fill cells included, within the sensor's halo
     - none within 20 um of its outline
     -
   * - signal wires over the sensor, Metal1 to TopMetal1
     - none
     -
   * - supply wires over the sensor, Metal1 to TopMetal1
     - only on the sensor's own supply pins
     -
   * - TopMetal2 beside a line wider than 5 um, over a parallel run of more than 50 um
       (the kit's TM2.bR)
     - at least 5 um
     -
   * - TopMetal2 in the group
     - none
     -
   * - setup and hold slack at the sensor's ``CLK``, ``EN``, ``START``, ``CODE[9:0]``
       and ``VALID``, ``func`` and ``shift``, slow and fast corners
     - at least 0
     - ``CHECK_SLACK_LIMIT``
   * - static IR drop at the sensor's ``VDD`` and at its ``VSS``, typical corner
     - at most 1% of 1.2 V (12 mV) each
     - ``CHECK_IR_LIMIT_PCT``
   * - flat setup and hold WNS, ``func`` and ``shift``, slow and fast corners
     - at least 0
     - ``FLAT_SLACK_LIMIT``
   * - slack across each group copy's inputs and outputs in flat timing, setup at the slow
       corner and hold at the fast one
     - at least 0
     - ``FLAT_SLACK_LIMIT``
   * - loaded nets without parasitics, in flat timing
     - none
     -

The utilization target holds at RTL freeze and is reported against at every stage. The
1% at the sensor is part of the 3% per rail, of which the top's share is 2.0%.

How each item is measured
-------------------------

Utilization counts every placed instance except fill cells, by its outline.

A plain channel is measured from each side of each group to the nearest group outline
that faces it, or to the die edge. A gap that reaches into the spine, between the west and
east pairs, is not a plain channel and is left out. Each channel is reported once.

The halo check looks for any instance other than a macro whose outline overlaps the
sensor's outline grown by 20 um. A fill cell counts too, because the halo must be free of
cells.

Routing over the sensor is judged from the wires of the routed database, both the routed
and the special wires. A signal wire may enter the sensor's outline only on the layer of
one of the sensor's own pins and within 1.5 um of that pin, which is where the flow's
routing blockage leaves room to reach it from outside. A supply wire may only lie on the
sensor's own ``VDD`` or ``VSS`` strap. The check fails on a database with no signal
routing, which it cannot judge. It also prints how many signal nets cross the sensor or
its halo, which is not judged.

The TopMetal2 check collects every TopMetal2 shape: supply stripes and rings, the feed
pins at the stripe ends and any signal wire. Shapes that touch are one line, and two that
belong to different nets and touch are a short. For every other pair in which one shape
is wider than 5 um, the spacing is measured where the two run side by side for more than
50 um. Vias are left out, because their TopMetal2 lies inside the stripes.

The sensor's interface is timed in one OpenROAD session per mode and corner, on the top's
database with its SPEF and the mode's SDC, the groups by their views and the clocks
propagated. ``EN`` and ``START`` are judged by the paths that end at them, ``CODE[9:0]``
and ``VALID`` by the paths through them to their capturing registers, and ``CLK`` by every
path that the sensor launches. Both setup and hold are judged at both corners in both
modes.

The IR drop is solved by ``analyze_power_grid`` for ``VDD`` and for ``VSS``, fed at the
feed pins on the ends of the TopMetal2 stripes at the east and west edges. The layer and
via resistances are the kit's, read from its technology LEF and put back into the layers
for the solve, because the flow's correlated layer RC stays in the database (Metal1 at
1.37 ohm per square instead of 0.135, and 2 ohm per via cut instead of 20). Power comes from the functional
SDC without activity files (the clocks at their periods and 0.1 on inputs), so the power
and the drop are estimates. The group's views carry no power, so the group's check
measures its power on its own layout at the typical corner and writes it to
``build/checks/STAGE/pgc_group_power.txt``, and each of the four copies draws that power
through its supply pins in the top's solution. The drop at the sensor is read from the
voltage of the sensor's own ``VDD`` and ``VSS`` terminals in the solver's voltage file
(``build/checks/STAGE/ir/``).

Flat timing
-----------

``make checks-flat`` first writes the netlist of each level from its database into
``build/checks/STAGE/`` (``pgc_top.v`` and ``pgc_group.v``). The flow's ``6_final.v`` is not
used, because it leaves out physical-only cells, the antenna diodes among them, while the
extracted SPEF runs some nets through a diode's pin, and the loads beyond it would read no
wire.

``scripts/flat_timing.tcl`` reads the kit's Liberty at one corner per session, the SRAM's
and the sensor's, both netlists, and links ``pgc_top``, whose netlist holds four
instances of the module ``pgc_group``. It reads the top's SPEF and the group's SPEF for
each copy with ``read_spef -path u_groupN``, and the mode's SDC as sign-off reads it, with
``scan_en`` and ``test_mode`` held low in ``func``, and in ``shift`` ``test_mode`` and the resets
held high and ``scan_en`` timed from its pin through both levels. The clocks are propagated.

Note that the SPEF files are read once, after the SDC. A second reading with ``-path``
adds to the first and doubles every group net's load, and a second reading of the top's
SPEF clears the group side of each net that crosses a group boundary.

Every net with a load must carry parasitics. The check fails on a driver that has none and on
one whose SPEF reaches only some of its loads, and lists each such driver with the loads that
read no wire. A pin with nothing on it has no wire and is left out.

The slow corner's session reports setup first and the fast corner's hold first; each judges
both. It prints one summary line for its mode and corner, with the setup and hold WNS and
TNS and the number of loaded nets without parasitics, and then the ten worst paths, one for
each endpoint. Next it gives the worst slack across each group's ports, as a table of the
group's buses. A port's slack is the worst slack of the loads on its far side: inside the
group for an input and outside it for an output, so every path counted crosses the port.

Last, it measures each spine-side port of every copy as the group's SDC budgets it, as an
input or output delay against the copy's own mean ``pat_clk`` arrival at its registers. An
input takes its latest and earliest ``pat_clk`` arrival at the loads inside the copy. An
output takes the required time that the top's loads leave at its driver, without the clock
uncertainty (0.25 ns for setup, 0.05 ns for hold), which the group's SDC sets again. The log
shows the worst delay of each class of port (vector, control, reset, configuration requests
and responses, events, and scan in and out) at each copy, and the check fails unless every
class was measured at every copy. The reset is not required in ``shift``, where case
analysis holds it and no path reaches it. The group's spine-side budgets (:doc:`plan`, "Port budgets of the group") are
taken from these tables at both corners, so they must be measured again whenever either
level is routed again.

.. list-table::
   :header-rows: 1

   * - file in ``build/checks/STAGE/flat/``
     - content
   * - ``MODE_CORNER_paths.rpt``
     - the worst paths of the corner's own check in full, with slew, capacitance and fanout
   * - ``MODE_CORNER_unannotated.txt``
     - the drivers without parasitics and the loads without a wire
   * - ``MODE_CORNER_crossings.tsv``
     - the slack across each port of each copy, one row per port
   * - ``MODE_CORNER_port_delays.tsv``
     - each port's mean clock arrival and its ``-max`` and ``-min`` delay, one row per port
       and copy

Clock report
------------

``scripts/clock_report.tcl`` reports the tree of ``pat_clk`` in one level or in the flat
design at one corner. The group is read from its own database, the top from its database
with the groups as their Liberty views (as the sensor's timing reads them), and the flat
design from the same netlists and SPEF files as flat timing. The functional SDC is read as
sign-off reads it, the clocks are propagated and the SDC's on-chip variation derates are
removed, so that each figure is the tree's own delay at the corner. The slow corner takes
the late arrival and the fast corner the early one.

The report walks the tree from the ``pat_clk`` port through buffers, inverters, delay
cells and clock gates. Every other load is a sink, sorted into these classes:

.. list-table::
   :header-rows: 1

   * - class
     - sink pins
     - in a group
     - at the top
   * - ``registers``
     - clock pins of the kit's flip-flops and latches
     - at least 1
     - at least 1
   * - ``gates``
     - ``CLK`` of the clock gates (``sg13g2_slgcp_1``)
     - at least 1
     - at least 1
   * - ``srams``
     - ``A_CLK`` of ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - exactly 2
     - at least 1
   * - ``groups``
     - ``pat_clk`` of the group views
     - none
     - exactly 4
   * - ``others``
     - any other load, such as the sensor's ``CLK``
     - not judged
     - not judged

Antenna diodes on the tree's nets are counted but are not sinks. In the flat design the
classes are kept apart for the top (scope ``top``), for each copy (``u_group0`` to
``u_group3``), for the four copies together (``groups``) and for the whole design
(``all``), and each copy is held to a group's expectations. The skew between the top's own
registers and those in the groups is that of ``all registers``.

The log gives the number of sinks, the minimum, mean and maximum arrival and the skew
(maximum less minimum) of each class, in ns, and the ten earliest and the ten latest sinks
by name. It then counts the tree's cells by master, with the mean and largest number of
loads on each and the dummy loads (``clkload*``, cells that CTS adds with nothing on their
output to balance a branch), gives the number of sinks that each last-stage cell drives,
and counts the delay cells (``sg13g2_dlygate*``) off the tree, which hold repair placed.

The report fails when the SDC has no ``pat_clk``, when an input file is missing, when the
clock pin of any register, gate, SRAM or group in the design has no clock at all, when a
sink has no ``pat_clk`` arrival, when a class has fewer sinks than expected, and, with
SPEF, when a net of the tree carries no parasitics.

.. list-table::
   :header-rows: 1

   * - file in ``build/checks/STAGE/clock/``
     - content
   * - ``LEVEL_CORNER.tsv``
     - the summary: a ``latency`` row per scope and class (ns), the ``earliest`` and
       ``latest`` sinks, a ``tree_cells`` row per master (loads per cell), ``dummy_cells``,
       ``sinks_per_driver`` and ``hold_cells``
   * - ``LEVEL_CORNER_sinks.tsv``
     - every sink with its class, scope, master and arrival (ns)

``LEVEL`` is ``group``, ``top`` or ``flat``.

Reporting a tree right after CTS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To judge a tree before routing, you can give any database to the make target with
``CHECK_STAGE=placed``, which estimates the parasitics from placement:

.. code-block:: sh

   make checks-clock-group CHECK_STAGE=placed \
     CHECK_GROUP_ODB=build/pgc_group/results/ihp-sg13g2/pgc_group/base/4_cts.odb

or run the script directly, one corner per session:

.. code-block:: sh

   CLOCK_ODB=build/pgc_group/results/ihp-sg13g2/pgc_group/base/4_cts.odb CLOCK_CORNER=slow \
     CLOCK_PARASITICS=placement CLOCK_RC_FILE=build/platform/ihp-sg13g2/setRC.tcl \
     CLOCK_OUT=build/checks/clock_cts openroad -no_init -exit -threads 4 scripts/clock_report.tcl

.. list-table::
   :header-rows: 1

   * - variable
     - meaning
   * - ``CLOCK_ODB``
     - the database of ``pgc_group`` or ``pgc_top``; without it the script reads the flat
       design from ``CLOCK_TOP_NETLIST`` and ``CLOCK_GROUP_NETLIST`` in OpenSTA
   * - ``CLOCK_CORNER``
     - ``slow`` or ``fast``
   * - ``CLOCK_PARASITICS``
     - ``spef`` (the default) reads ``CLOCK_SPEF``, or ``CLOCK_TOP_SPEF`` and
       ``CLOCK_GROUP_SPEF`` for the flat design; ``placement`` sources ``CLOCK_RC_FILE``
       and estimates them
   * - ``CLOCK_GROUP_LIB``
     - the group's Liberty view at the corner, for the top
   * - ``CLOCK_SDC``
     - an SDC read in place of the project's functional one, such as the flow's
       ``4_cts.sdc``
   * - ``CLOCK_OUT``, ``CLOCK_NAME``
     - the folder and the file name stem of the summaries (default ``build/checks/clock``
       and the level)

Strict antenna check
--------------------

The kit's antenna deck, which sign-off runs on each level, takes a net as protected when any
layer of it reaches diffusion, so a gate whose driver joins the net only on a higher metal
passes. ``make checks-antenna`` writes a stricter copy of that deck into
``build/checks/final/antenna/strict_antenna.drc`` from the kit's ``antenna.drc`` at run time.
The copy counts a layer's area only while the net, as far as that layer, reaches no
diffusion larger than 0.16 um2, and it holds every gate to the limit without a diode (Ant.b,
200). The target stops if one of its edits no longer matches the kit's deck.

KLayout runs the copy with one thread on ``ANTENNA_GROUP_GDS`` (cell ``pgc_group``) and on
``ANTENNA_TOP_GDS`` (cell ``pgc_top``), which default to the ``6_final.gds`` of the repaired
group and of the shipped top (``SHIP_TOP_VARIANT``, ``scan_hold``: on the 8.5 ns levels the
ECO ``thermal_peak`` after the scan enable hold stage). A report is made again only when its GDS, or the path given for it, changes.
On the layouts of release 1.2 (b66edaa), run side by side with ``make -j2 checks-antenna``,
the deck took 534 s on the top and 245 s on the group.

``scripts/antenna_marks.py`` then reads each report and lists every marked gate with its
ratio, the layers that it was marked on, the layers that collect its charge (each layer's
own ratio), its place in um, its library cell, the instance and pin of the gate, and its
net. The ratio judged is the one that the deck compares with its limit, the metal area from
Metal1 up to the marked layer over the gate area (``sum_m1_m3`` on ``Ant.b_Metal3``, for
example). Note that a single layer's own ratio can lie well below it. The script finds
the cell that holds the gate in the GDS, a standard cell or an SRAM's own layout, and the
pin that reaches the gate by extracting that cell alone. ``scripts/antenna_nets.tcl`` then
gives the instance and the net from the database (``ANTENNA_TOP_ODB``,
``ANTENNA_GROUP_ODB``) in OpenROAD with one thread. For a gate of the top that lies inside
a group copy, the group's database gives the instance and net, and the top's database the
net on the copy's port. The mark is also looked up in the group's own report at the same
place in the group. Found there, it comes from the group's routing. Otherwise it is marked
only with the top's routing on the copy's port.

.. list-table::
   :header-rows: 1

   * - mark
     - result
   * - a gate at a metal ratio from 200 to 220
     - ``WARN``, listed; a ratio up to 220 may stand
   * - a gate at a metal ratio over 220
     - ``FAIL``
   * - any mark of a via rule (Ant.d, limit 20), of Ant.a, Ant.c or Ant.g to Ant.i, or of a
       rule with a diode (Ant.e, Ant.f), which the strict copy never marks
     - ``FAIL``

The check also fails when a report is missing or empty, is not a complete report
database, lacks a category of the deck, or holds an item or a value that it cannot parse,
and when a gate, its pin, instance or net cannot be found or OpenROAD stops.

On release 1.2's layouts the group's own GDS has no mark, and the top's check fails on
three gates over 220 (230.3, 225.3 and 223.5), with four warnings from 201.6 to 215.8. The
release 1.3 top guards those seven gates with diodes at their pins, and in the release 1.3
run the check marks no gate on either GDS (``runs/pgc_top_thermal_peak_eco.rst``).

.. list-table::
   :header-rows: 1

   * - file in ``build/checks/final/antenna/``
     - content
   * - ``pgc_top.lyrdb``, ``pgc_group.lyrdb``
     - the deck's reports, which KLayout's marker browser reads
   * - ``pgc_top_deck.log``, ``pgc_group_deck.log``
     - the deck's own logs
   * - ``antenna_top.log``, ``antenna_group.log``
     - the list of the marks and the verdicts
   * - ``pgc_top_marks.tsv``, ``pgc_group_marks.tsv``
     - one row per marked gate: place, ratio, layers, collecting layers, cell, instance and
       pin, net, copy and routing

The placed stage
----------------

Before the levels are routed, ``make checks-placed`` runs every check on the placed
databases. It writes each level's netlist and the parasitics estimated from placement into
``build/checks/placed/``, which flat timing reads. The sensor's timing and the IR drop
estimate their parasitics from placement in their own sessions. The clocks stay ideal, since the clock
nets have no tree yet, and one estimated SPEF serves both corners. All figures of this
stage are estimates. The top's check of routing over the sensor fails there, because the
placed database has no signal routing. The clock reports are left out, because there is no
tree yet, and so is the antenna check, which reads the final GDS.

The 133 MHz grade
-----------------

With ``GRADE=133`` every target above, the netlist simulations of :doc:`verification` and
``make handoff`` run on the grade's layouts, parasitics, group views and constraints
(``constraints/pgc_top_133_MODE.sdc`` and ``constraints/pgc_group_133_MODE.sdc``), for
example:

.. code-block:: sh

   make -k GRADE=133 checks checks-flat

The grade writes into folders of its own, so that you can check it and release 1.3.1 in
one checkout:

.. list-table::
   :header-rows: 1

   * - outputs
     - without ``GRADE``
     - with ``GRADE=133``
   * - checks and antenna check
     - ``build/checks``
     - ``build/checks_133``
   * - scan shift and reset X check
     - ``build/sims``
     - ``build/sims_133``
   * - hand-off views
     - ``build/handoff``
     - ``build/handoff_133``

The inputs follow the level variables that ``flow/grade_133.mk`` sets, such as
``GROUP_WORK`` and ``SHIP_TOP_SIGNOFF``. The make files export ``GRADE_SUFFIX`` (``_133``),
from which each script names the SDC of its level and mode, and the reset X check takes
the period of ``pat_clk`` from the level's functional SDC. No check holds a period of its
own, so the grade's 7.5 ns comes from its constraints alone.

The stricter antenna deck holds the grade to a ratio of 200 on both levels, without the
allowance to 220 that release 1.3 has (``ANTENNA_LIMIT``). Each level of the grade is the
antenna ECO's layout (variant ``antenna``, :doc:`plan`), whose stage runs the same deck and
marks' script on the repaired level before it; the check here reads the shipped GDS.

``make top-antenna-eco-selftest``, part of ``make checks-selftest`` and of CI, runs the ECO's
script on seven small tables of marks in ``build/selftest/antenna_eco/``. A table with the
wrong header, a row short of fields, a gate traced to no cell and an empty table must each
stop the stage with its own message (``FLW-0990``, ``FLW-0991``, ``FLW-0992``,
``FLW-0994``), and a good table of a top gate and a gate behind a group pin must be read in
full. At the group level (``ANTENNA_LEVEL=pgc_group``), a row behind a group pin must stop
the stage (``FLW-0992``) and a row of a group gate must be read. None of them reads a
layout, so the stop on a gate that the layout does not hold (``FLW-0993``) has no case of
its own.

Self-test
---------

``make checks-selftest`` runs each check once on a bad input and fails unless the check
exits non-zero with the expected ``FAIL`` line. It runs on the databases of
``CHECK_STAGE``. ``make checks-selftest-flat`` runs flat timing's three cases alone,
``make checks-selftest-clock`` the clock report's five and ``make checks-antenna-selftest``
the antenna check's six. The antenna cases are small reports that
``scripts/antenna_bad_report.py`` writes into ``build/checks/final/antenna/selftest/`` at run
time. Each bad one must fail, and the report within the limit must pass with its warning.
The layout faults are edits made by ``scripts/checks_faults.tcl`` to the database in the
check's own session, and are never written back.

.. list-table::
   :header-rows: 1

   * - case
     - bad input
     - item that fails
   * - ``utilization``
     - target set to 70%
     - utilization of the group
   * - ``group_top_metal2``
     - a TopMetal2 line added to the group
     - no TopMetal2 in the group
   * - ``channel``
     - ``u_group1`` moved 10 um south
     - channel between ``u_group0`` and ``u_group1``
   * - ``halo_cell``
     - a standard cell moved 10 um off the sensor's south-west corner
     - cells in the halo
   * - ``sensor_wire``
     - a Metal3 signal wire across the sensor
     - signal wires over the sensor
   * - ``sensor_strap``
     - a ``VDD`` strap on Metal5 across the sensor
     - supply wires over the sensor
   * - ``top_metal2``
     - a 6 um ``VSS`` line on TopMetal2, 3 um from a ``VDD`` stripe over 100 um
     - TopMetal2 spacing
   * - ``sensor_slack``
     - slack limit raised to 8 ns, ``func`` at the slow corner
     - every sensor pin
   * - ``sensor_ir``
     - IR limit lowered to 0.01%
     - drop at the sensor's ``VDD`` and ``VSS``
   * - ``flat_slack``
     - slack limit raised to 30 ns in ``shift``
     - flat setup WNS
   * - ``flat_inputs``
     - a project root without the SDC and the sensor's Liberty
     - input files readable
   * - ``flat_parasitics``
     - the top's slow SPEF with its first net left out, in ``func``
     - parasitics on every loaded net
   * - ``clock_pin``
     - the clock pin of one flip-flop in the group disconnected
     - clock pins clocked
   * - ``clock_sram``
     - ``A_CLK`` of one SRAM in the group disconnected, fast corner
     - exactly 2 SRAMs on ``pat_clk``
   * - ``clock_inputs``
     - the top's fast SPEF missing
     - input files readable
   * - ``clock_parasitics``
     - the group's slow SPEF without the net of the ``pat_clk`` port
     - parasitics on every net of the tree
   * - ``clock_constraints``
     - an SDC whose only clock is not named ``pat_clk``
     - ``pat_clk`` defined
   * - ``antenna_over``
     - a report with one gate at a metal ratio of 230.0 on Metal3
     - the gate's metal ratio
   * - ``antenna_truncated``
     - a report cut off before its end
     - report readable
   * - ``antenna_unparsed``
     - a report whose ratios are given as text
     - every value parsed
   * - ``antenna_no_categories``
     - a report without the deck's categories
     - categories of the deck
   * - ``antenna_missing``
     - no report
     - report present
   * - ``antenna_within``
     - a report with one gate at 210.0, which must pass
     - a warning for the gate

Hand-off views
--------------

The views that the chip's floorplan reads are written and checked by ``make handoff``, each
against the database that it comes from, and ``make handoff-selftest`` runs each of those
checks on a bad and on a missing input. :doc:`integration` describes both. ``make
handoff-sensor-record``, given the layouts and commit in ``SENSOR_RECORD_RUN``, writes
:doc:`sensor` from the logs of ``make checks-top``.

Not measured here
-----------------

The checks do not judge current density in the grid, the drop inside a group (each copy is
a current drawn at its supply pins), or any corner but the typical one for IR drop.
Activity from the workload is not read, so the power is vectorless. Flat timing and the
sensor's timing are not run at the typical corner.
