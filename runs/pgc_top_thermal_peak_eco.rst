ECO thermal_peak on the routed top
==================================

Release 1.3 adds ``THERM_PEAK`` (0x44) to release 1.2's routed and repaired top
(``pgc_top eco`` of b66edaa) as the scripted stage ``make eco-peak``
(``eco/thermal_peak/eco.tcl``, described in ``doc/eco.rst``). The patched RTL was
synthesized with the top's settings in 37 s, and ``eco/thermal_peak/cones.tcl`` took 34
roots, 289 gates and 128 cone inputs from it, all inputs release 1.2 registers except four
outputs of unchanged cells (the two reset synchronizers and the two FIFOs' status gates).
The synthesis also differs from release 1.2's in three untouched units (fetch, fail log,
vector memory), with the same function, so only the cones of the two changed units are
copied.

The runs below were made in ``/work/main`` on release 1.2's databases, 4 threads for the
stage, and judged on the flow's own report at first and then with ``signoff`` on copies of
the layout (variants ``thermal_peak_r1`` and ``thermal_peak_r2``).

What went wrong on the way
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 44

   * - run
     - seen
     - cause and fix
   * - a
     - ``Signal 11`` in ``grt::GlobalRouter::updateDirtyRoutes`` at
       ``global_route -end_incremental``
     - The sweep destroyed the dead nets inside the incremental session. They are
       destroyed after the global route now.
   * - b
     - ``[ERROR RSZ-3006] Failed to insert buffer before loads for net net7844`` (the scan
       enable, whose old loads were held)
     - Every release 1.2 cell was set ``dont_touch`` for the repair. Only unchanged nets
       are held now, so the repair can buffer changed nets next to old cells.
   * - b
     - ``worst slack max -9.44`` before the repair
     - The session holds global routes only for the changed nets, so an estimate from
       global routing gave the others no wire. The repair reads placement estimates
       (``worst slack max 0.90``, ``min 0.05``).
   * - c
     - Routed with 0 markers, setup +1.29 ns and hold +0.06 ns on the flow's
       extraction, 261 copied gates and 100 removed, and
       ``u_reg_hub/place7727/X  8  11  -3 (VIOLATED)`` on fanout
     - The antenna repair put 8 diodes on one long rerouted net. ``signoff`` counts
       diodes as capacitance and not as fanout. Release 1.2 gates that compute a cone
       gate's function from the same signals now stand in for copies: 190 copied, 60 kept,
       88 removed.
   * - d
     - ``[ERROR GRT-0232] Routing congestion too high``
     - New cells placed at the median of their pins' places piled onto one spot. The
       mean is kept.
   * - e
     - ``u_thermal_ctrl/_730_/Y  0.30  0.73  -0.43 (VIOLATED)`` and 5.26 ns of slew on its
       loads; the five-pin net ``u_thermal_ctrl/_350_`` ran around the die (8,303 um)
     - The session lacked the flow's global-route layers and adjustments, so the changed
       nets were routed with full-capacity layers against a routed die. The stage
       sources ``FASTROUTE_TCL`` now (net length 210 um, no violations).
   * - r1
     - ``signoff``: ``frozen`` failed on an ``except`` name that matched nothing
       (``*peak_eco_*``), and ``electrical`` on ``A_ADDR[4]`` of two SRAMs at 0.643 ns
       against 0.5952 at slow
     - Added cells are no change to a kept item, so only removed cells and new clock
       sinks are listed. The net that edit 2 guards at the SRAM pins gets a buffer at
       the pins' centre.
   * - r2
     - ``signoff``: 27 checks passed, and bench, coverage, mutants and gatesim failed at
       the bench's sensor hook
     - The configuration named the released sensor model, which cannot place a result
       at an exact edge. It names the ECO's model now (e706b6d).

The stage also stops now when a pin is over its slew, load or fanout limit after the
route (review row P10). The stop was seen to fail the r2 layout with the slew limit set to
0.2 ns (``[ERROR FLW-0979] ECO: 22825 pins over their slew, load or fanout limit``), and
passes it as it is.

The change, run r2
------------------

``make eco-peak`` printed::

    ECO: 11 new registers
    ECO: edit 1 copied 190 gates, and 60 gates of release 1.2 stand for their copies
    ECO: 31 of 34 roots take a new input
    ECO: 88 gates of release 1.2 removed
    ECO: edit 2 put 7 antenna diodes
    ECO: buffer at (1447.1, 1783.4) for the SRAM pins of u_vector_memory/net7545
    ECO: 11 registers stitched after u_thermal_ctrl/code_capture_q\[5\]$_DFF_PN0_, ahead of u_thermal_ctrl/code_capture_q\[6\]$_DFF_PN0_
    ECO: 473 nets to route
    ECO: 413 nets to route after the repair
    ECO: 1 antenna repair rounds
    ECO: 39 cells from the repairs renamed
    ECO: stage took 344 s

The repair found 2 slew and 19 fanout violations on the copied logic (the synthesis's
buffers are left out), inserted 27 buffers in 20 nets and resized one copied gate; it found no setup or hold
violation. The antenna repair added 12 diodes after the first detailed route, and the
second route ended with 0 violations.

.. list-table::
   :header-rows: 1

   * - cells
     - count
   * - copied gates (``u_thermal_ctrl``, ``u_reg_hub``)
     - 190
   * - new registers (``peak_q[9:0]``, ``peak_arrived_q``)
     - 11
   * - buffers from the repair (26 ``buf_1``, one ``buf_2``)
     - 27
   * - SRAM pin buffer (``buf_4``)
     - 1
   * - antenna diodes, edit 2 and the antenna repair
     - 7 and 12
   * - release 1.2 gates removed
     - 88
   * - release 1.2 cells moved or resized
     - 0

``signoff`` counts 229 added cells (the diodes left out), 88 removed, 0 resized, 0 moved
and 573 rerouted nets. The new registers are on seven free register leaves of band 3, none
above 8 sinks, and chain 17, which passes the thermal controller, grew from 973 to 984
flip-flops. The picture shows the ECO's cells (red) and diodes (blue) among release 1.2's
(grey) around the thermal controller and the register hub, with the sensor above and the
SRAM of bank 0 below (``make eco-peak-image``).

.. image:: ../doc/images/pgc_top_thermal_peak_eco.png

The stage took 344 s, and with the flow's final report and GDS 7.5 minutes, against 24
minutes for release 1.2's top from synthesis through its two repair passes (09:39 to 10:03
in the release 1.2 run).

Antennas
--------

The stricter deck (``make checks-antenna``) marked 7 gates on release 1.2's top, and none
on the group's own GDS, so every mark needs the top's routing:

.. list-table::
   :header-rows: 1

   * - gate
     - ratio
     - charge collected by
     - fix
   * - ``A_ADDR[4]`` of the SRAMs of banks 1 and 0
     - 230.3, 223.5
     - ``u_vector_memory/net7545``: a Metal4 riser between the banks and 248 um of Metal5,
       with the driver joined only on TopMetal1 (the macro's own Metal2 adds about 61)
     - a diode on each pin and a buffer at the pins (edit 2)
   * - the input buffers behind ``cfg_wdata[17]`` of ``u_group2`` and ``u_group1``
     - 225.3, 215.8
     - the group's own Metal3 from its pin (178.0) and the top's Metal3 stub from the pin
       to its first via (36 to 46)
     - a diode at the group pin (edit 2)
   * - the input buffers behind ``cfg_wdata[20]`` of ``u_group1`` and ``u_group2``
     - 207.0, 201.6
     - the group's own Metal3 (193.3) and the top's stub (6 to 12)
     - a diode at the group pin (edit 2)
   * - the hold delay cell behind ``vec_data[25]`` of ``u_group3``
     - 204.3
     - the group's own Metal3 (178.8) and the top's stub (20)
     - a diode at the group pin (edit 2)

The pins' earlier diodes (``group_antenna_*``) joined the nets only on Metal4. The ratio
is the cumulative one that the deck compares with its limit. The record of release 1.2
gave each gate's largest single-layer ratio instead, which put the two SRAM pins at 124.1.
On the r2 layout the deck marks no gate (542 s on one thread). The group's own share stays
in the group's routing, at most 193.3 on ``cfg_wdata[20]``, under the limit of 200 but
with little room for any top wire. It is listed for the group's next build in
``signoff/pending``.

Before and after
----------------

Release 1.2 from its release run; r2 from ``signoff`` on the copy ``thermal_peak_r2``
(``build/signoff/peak_r2``) and ``make checks`` on it:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - ECO r2
   * - setup at slow, func (ns)
     - +1.248
     - +1.155
   * - hold at fast (ns)
     - +0.068
     - +0.068
   * - flat timing, func slow setup / fast hold (ns)
     - +0.981 / +0.050
     - +0.981 / +0.050
   * - power at the workload (mW)
     - 38.17
     - 38.25
   * - clock latency / skew at slow (ns)
     - 2.914 / 0.827
     - 2.915 / 0.827
   * - placed cells
     - 15,609
     - 15,769
   * - router markers, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - pins over a slew or capacitance limit
     - 0
     - 0
   * - chain 17
     - 973
     - 984
   * - gates over 200 / 220, stricter antenna deck
     - 7 / 3
     - 0 / 0

The new worst setup path at slow is unchanged in kind (the vector memory's read enable
from the fetch); the changed registers' data inputs keep at least 2.2 ns of setup and
0.24 ns of hold on the flow's extraction.

Not checked here
----------------

The r2 runs of ``signoff`` read the released sensor model for the bench, so their bench,
coverage, mutants and gatesim results are not those of release 1.3. Those come from the
release 1.3 run of ``make signoff`` (``runs/signoff_release_1_3.rst``).
