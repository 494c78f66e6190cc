pgc_top through placement
=========================

This run took the top level from synthesis to detailed placement with ``make top-place``
(``build/pgc_top``, variant ``base``, 4 threads). The RTL was that of commit ``984e42e``, with a
one-line edit of ``pgc_reg_hub`` open in the working tree; a rerun from a clean results folder
gave the same figures. The group's own views did not exist yet,
so its abstract and Liberty were written from the group's placed database (``3_place.odb`` of
the group flow, as placed at 10:40 after commit ``f297bd3``) with ``write_abstract_lef -bloat_occupied_layers`` and ``write_timing_model``,
one corner a session, from the group's functional SDC without its driving cells, into
``build/topflow/groupviews``. The abstract was given ``SYMMETRY X Y``, which the written one
lacks and the mirrored groups need, and the run named these views with ``TOP_GROUP_LEF`` and
``TOP_GROUP_LIB_SLOW``, ``_FAST`` and ``_TYP``. They have ideal clocks and placement parasitics,
so every figure below that crosses a group pin is an estimate.

Results
-------

All timing is at slow_1p08V_125C after ``estimate_parasitics -placement``, with ideal clocks.

=============================================  ======================
figure                                         value
=============================================  ======================
top standard cells after synthesis             14,728 (265,215 um2)
of which buffers / inverters                   1,334 / 1,426
flip-flops                                     3,293
standard cells after placement                 17,042 (281,096 um2)
utilization of the die less the group outlines 51.8 %
worst setup slack                              +0.702 ns
total negative setup slack                     0.000 ns
worst hold slack before the clock tree         -0.793 ns
=============================================  ======================

The flip-flops sit mostly in ``u_fetch`` (941), ``u_expander`` (593), ``u_vector_memory`` (494),
``u_fail_log`` (274) and ``u_broadcast`` (228). The top's logic is about 1.35 times the 11,000
cells planned and holds twice the 1,500 planned flip-flops.

The worst paths all start at ``u_fetch/replaying_q`` and end in the vector memory's bank
controls and address registers, 20 to 25 cells deep with buffers::

     0.702     25  u_fetch   u_vector_memory  u_fetch/replaying_q -> u_vector_memory/bank_read_q[1]/D
     1.026     23  u_fetch   u_vector_memory  u_fetch/replaying_q -> u_vector_memory/bank_read_q[3]/D
     1.094     20  u_fetch   u_vector_memory  u_fetch/replaying_q -> u_vector_memory/pair_addr_q[8]/D

Interface paths have room at this stage: SRAM read data to its registers +1.17 ns, the sensor's
code +4.3 ns, socket compare inputs into the groups +2.9 ns, socket drive outputs +3.1 ns, AHB
inputs +8.0 ns (estimates, ideal clocks).

Signals across the SRAM stacks, counted by ``scripts/top_check_floorplan.tcl`` from the placed
netlist as the nets with pins both north and south of the span, within the spine. The whole
stacks are crossed by few nets, but every net between a bank pair's channel and the center band
crosses one SRAM, and the TopMetal1 tracks over that SRAM (about 170 usable) must carry it, so
the check holds each SRAM to the limit of 160 too:

==============  =======  ====================================================
span            signals  drivers
==============  =======  ====================================================
banks 0 and 1   10       buffers 7, thermal controller 2, configuration node 1
bank 0          71       register hub 56, buffers 10, others 5
bank 1          161      vector memory 99, configuration beats 44, others 18
fail log        155      vector memory 107, buffers 30, group scan outputs 16
bank 2          155      the same nets, ending in the bank 2 and 3 channel
banks 2 and 3   39       buffers 23, group scan outputs 16
==============  =======  ====================================================

Bank 1 fails by one. Of the vector memory's 99 nets over it, 64 are the north pair's read data
(``pair_data_q`` sits in the center band, the multiplexer in the channel), about 20 the host
write data and masks and about 15 the word address and bank controls, all registered in the
center band. The
plan's estimate of about 78 had the write data reach the channel over the 16-bit beat bus
instead. An earlier placement on the same RTL, with views from the group's previous placement,
counted 159 over bank 1, so the margin is a few nets either way. The south pair's nets cross the
fail log alike. Part of the register hub was placed south of bank 0, in the channel of banks 0
and 1, which puts the hub's 56 nets over bank 0.

Changes during the run
----------------------

With a stand-in abstract, whose TopMetal1 blockage stopped 0.9 um inside the outline, the grid
was built. The group's own abstract blocks TopMetal1 over the whole outline, and pdngen then
cut the edge-strip strap beside each group, so the port buffers' rails had no VSS or VDD
(PDN-0178, PDN-0179). It also drops a rail's via stack within about 2 um of a port pin. The
edge strips were widened and their straps moved:

==========================  ===============  ===============
                            before           after
==========================  ===============  ===============
edge strip                  12 um            14 um
die                         2940 x 2355 um   2944 x 2355 um
strap to port pins          2.4 um           2.45 um
strap to group outline      2.8 um           3.5 um
check_power_grid            not reached      VDD, VSS pass
==========================  ===============  ===============

Checks
------

``scripts/top_check_floorplan.tcl`` failed on this database on bank 1 alone, and so does
``make top-place``. It passed on the earlier placement (159 over bank 1) and failed, with exit
status 1, on a copy of that placement broken in six ways (group 1 turned to R0, a cell in the sensor halo, a socket port on
the south edge, a status port on TopMetal2, bank 2 unfixed and a TopMetal2 strap 3 um beside a
stripe): every one was reported. ``signoff run signoff/pgc_top.toml --early`` on the placed
database of the stand-in run passed ``lock``, ``exceptions`` and ``constrained``. Its ``sdc``
check failed only where the configuration has no ``[[timing.port]]`` entry: the scan ports in
both modes, the clocks', resets' and test ports' drivers, and every port in shift mode.

Not run or not judged: the clock tree, routing, hold at the fast corner, IR drop, and timing
with the group's final views and clock insertion delay.
