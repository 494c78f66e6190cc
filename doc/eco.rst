ECO on release 1.2's top
========================

The 8.5 ns release is built as an ECO named ``thermal_peak`` on release 1.2's routed and
repaired top. It adds the read-only top register ``THERM_PEAK`` (0x44), which holds the
highest sensor result since the thermal controller was enabled (see "Thermal sensor and
pause" in :doc:`interface`), and two repairs of the top's RTL: the thermal controller's
pause request comes only from an enabled controller, and ``sts_busy`` rises at a resume
taken in stopped. The groups, the ports and every other register are unchanged.

Sources
-------

The release 1.2 RTL and model stay as they are, so that ``make`` still builds release 1.2's
databases. The testbench is the project's own, with the checks of release 1.3.1. The ECO's
changes are patches that ``make eco-peak-sources`` applies to a copy under
``build/eco/thermal_peak``:

.. list-table::
   :header-rows: 1

   * - patch
     - changes
   * - ``eco/thermal_peak/rtl.patch``
     - ``pgc_pkg`` gets ``REG_THERM_PEAK``. The register hub sends offsets 0x30 to 0x44
       to the thermal controller (0x40 before). The controller decodes 0x44, refuses a
       write to it, returns ``{peak_arrived_q, peak_q}`` on a read, and holds
       ``peak_q[9:0]`` and ``peak_arrived_q``.
   * - ``eco/thermal_peak/model.patch``
     - the reference model's ``THERM_PEAK``
   * - ``eco/thermal_peak/tb.patch``
     - the testbench's ``thermal_peak`` test
   * - ``eco/top_repairs/rtl.patch``
     - ``pgc_thermal_ctrl`` loads the pause request from ``alarm_q && pause_enable_q &&
       ctrl_enable_q``, so a ``THERM_CTRL`` write that disables the controller drops the
       request at the next edge with any ``pause_enable``. ``pgc_run_ctrl`` raises
       ``sts_busy`` at a resume taken in stopped, which enters run or paused whether or not
       it issues a vector.
   * - ``eco/top_repairs/tb.patch``
     - the testbench's ``pause_resume`` test

The repairs' patches apply after the peak's. The design description
``designs/pgc_top_thermal_peak.json`` lists the four patched RTL files from the copy and the
others from ``rtl/``. The 133 MHz grade's levels read the same copy.

Register logic
--------------

The peak registers are cleared by the write that sets ``THERM_CTRL.enable`` from 0 to 1,
in the cycle in which that write reaches the controller's configuration bank, so they
read 0 from the edge at which ``ctrl_enable_q`` rises. A result is taken into the peak in
exactly the cycles in which it is taken into ``THERM_CODE`` (``ctrl_enable_q``,
``valid_capture_q`` and ``sensor_live_q`` at 1). It replaces the peak when it is at least
``peak_q``, which, since a cleared peak is 0, also stores the first result after the
enable. ``peak_arrived_q`` is set by every result taken. Clearing and taking never meet,
because the clear needs ``ctrl_enable_q`` at 0 and taking needs it at 1.

Both registers are on the free pattern clock. They load at most once a conversion (every
``THERM_INTERVAL`` cycles, 32 at least), and their 11 clock pins are too few to pay for a
clock gate, its enable logic and a leaf of its own.

Gate-level change
-----------------

The patched RTL is synthesized with the top's own settings (``make eco-peak-synth``), and
its netlist is ``files.synth`` of the ECO's sign-off. ``eco/thermal_peak/cones.tcl`` reads
it and lists, for each register and clock-gate enable that the change reaches, the gates
between that pin and the registers, ports and unchanged cells that feed it. The roots are
named in the script:

.. list-table::
   :header-rows: 1

   * - unit
     - roots
     - why
   * - thermal controller
     - ``therm_rdata[9:0]``, ``therm_rdata[16]``
     - the read data of 0x44 (these bits read 0 or ``THERM_CTRL`` before)
   * - thermal controller
     - ``therm_error``, the configuration clock gate's enable
     - a write to 0x44 is refused and no longer writes ``THERM_CTRL``
   * - thermal controller
     - ``peak_q[9:0]``, ``peak_arrived_q``
     - new registers
   * - register hub
     - ``state_q[6:0]``, ``therm_req``, ``node_down_valid``, the down clock gate's enable
     - 0x44 goes to the thermal controller and no longer to the configuration node
   * - thermal controller
     - ``pause_q`` (``therm_pause`` in the synthesis)
     - the pause request needs the controller enabled
   * - run control
     - ``sts_busy_q`` (``sts_busy``)
     - busy rises at a resume taken in stopped

``eco/thermal_peak/eco.tcl`` then edits the routed top in the flow's environment, with the
flow's global-routing layers and adjustments:

1. Edit 1 creates the new registers as ``sg13g2_sdfrbpq_1`` with the synthesis's
   instance names and copies the cones' gates in order from their inputs, leaving out the
   synthesis's buffers. A cone input that is a register, a port or a cell outside the two
   units is taken from the layout's own net, and where repair has buffered that signal,
   from the copy whose driver is nearest. Where a release 1.2 gate of the same function
   already reads the same signals on the same pins (a symmetric gate's inputs in any
   order), it stands in for the copy. Each root pin is then connected to its cone, and a
   root whose cone came out as release 1.2's own gates keeps its input. Release 1.2 gates
   whose outputs then drive nothing are removed, back along their inputs. Registers,
   clock cells and macros are never removed.
2. Edit 2 puts an ``sg13g2_antennanp`` on each macro pin that ``PEAK_ANTENNA_GUARDS``
   (``flow/thermal_peak.mk``) names: the pins of the gates that the stricter antenna deck
   marks in the top's own routing. A guarded net that reaches SRAM pins also gets a
   ``sg13g2_buf_4`` at their centre, which drives the pins and their diodes, since an
   SRAM input allows only 0.595 ns of slew.
3. A new gate that feeds a release 1.2 register's data input starts at that register.
   The other new cells start at the centre of the cells that share their nets. All are
   legalized with every release 1.2 cell locked, so none of those moves.
4. Each new register is put on the nearest leaf of the register tree that is not behind a
   clock gate, feeds registers only and has a sink to spare under the fanout limit of 8.
   Its reset is the nearest copy of the pattern-domain reset.
5. The new registers are stitched into the scan chain that passes the thermal controller,
   after the controller's register nearest to them, in order of place.
6. Only nets whose pins changed are routed again (incremental global route, their wires
   destroyed, then detailed route). Slew, load and hold are repaired with every unchanged
   net held, so the repair can only buffer the new and changed nets and size their cells.
   Antennas follow. A new gate that the legalizer puts on the far side of an SRAM from
   its loads gets a detour that the placement estimate does not see, so up to two rounds
   then repair the changed nets on parasitics estimated from their global routes and route
   them again. Fill and the GDS follow, and the stage stops with an error if any pin is
   then over its slew, load or fanout limit on the flow's extraction.

``make top-scan-hold`` then gives the scan enable branches that are short of hold in
``shift`` a delay cell each (``flow/scan_hold.tcl``, variant ``scan_hold``), which is the
shipped layout (:doc:`plan`, "Scan enable").

Sign-off
--------

``signoff/pgc_top_thermal_peak.toml`` includes the specification's limits for the changed
top (``signoff/pgc_top_thermal_peak.limits.toml``, which includes the top's), reads the
layout of variant ``scan_hold``, and holds the release 1.2 layout as ``[frozen]``. It keeps
ports, pins, pin order, outline, placement and clock tree. The removed cells and the new
registers, which are new clock sinks, are listed under ``except``. Added cells count against
no kept item, and their names all carry ``peak_eco``, ``scan_hold`` or the new registers'
names. The goals hold ``cells_added``,
``cells_removed`` and ``cells_moved`` at the counts that the script gives. ``equiv`` proves the changed layout
against the patched RTL's synthesis, and ``rtl`` against the patched RTL.
