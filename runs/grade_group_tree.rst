Grade group clock tree: clock gates balanced
===========================================

The 133 MHz grade group built for release 1.4.1, with its flow timing ``scan_en``, ended
``SIGNOFF FAIL`` on ``clocks:port_skew/func/slow_1p08V_125C/pat_clk``: 3 of its 3,050 port
registers, ``g_channel[5].u_channel/format_q[*]``, reached their clock at 1.031 ns against the
group's mean of 1.566 ns, 0.534 ns away where ``signoff`` allows 0.5 ns. The registers' skew was
0.82 ns, against release 1.4's 0.61 ns.

Cause
-----

The tree report of that build (OpenSTA on its ``6_final.odb`` and ``6_final.spef``, slow
corner, one line for each of the 128 clock gates) gave:

- 125 gates hang on a leaf net of the tree builder's register tree, 4 buffers below the clock
  pin. Three hang one level higher, on a net of the tree's second level: ``g_channel[5]``'s
  format gate (``clknet_2_0_0``, registers at 1.048 ns), ``u_regs/u_request_gate`` (1.296 ns)
  and ``u_mask_table/u_wdata_gate``.
- The gates' registers' mean arrivals spread from 1.048 to 1.865 ns. Besides the level, a gate
  with one leaf (the channels' format gates, 3 registers) has a shorter branch below it than a
  gate with a driver beside it and several leaves (``u_mask_table/g_ram[*].u_rdata_gate``, 64
  registers, 0.70 ns from the gate's clock pin to its registers).
- The grade's hook balanced only the free registers against the gated registers' mean. Nothing
  balanced one gate against another, so where the tree builder put a gate high, its registers
  stayed early.

The same report on that build's ``4_cts.odb``, on placement parasitics with the platform's wire
values, read every gate about 0.2 ns later than the extracted layout did; the difference
spread over the gates by 0.17 ns (from -0.30 to -0.13 ns). A balance made after the tree
therefore carries to the routed layout within about that spread.

Change
------

``flow/pgc_group_133/post_cts.tcl`` balances the gates before it balances the free registers
(``doc/plan.rst``, "Group clock tree balance"). Every gate whose registers' mean arrival lies
more than half a buffer's delay before the mean of all gated registers is moved behind a
buffer, a round at a time, until it is within half its last buffer's delay of that mean.
Release 1.2's group flow is unchanged.

.. list-table::
   :header-rows: 1

   * - build
     - balance
     - after the tree (placement parasitics)
     - ``signoff`` on the repaired group, slow corner
   * - release 1.4.1, ``make signoff`` of bfda96f
     - free registers only
     - registers' spread 0.757 ns, largest distance from the mean 0.540 ns
     - port skew 0.534 ns (fail), registers' skew 0.825 ns, latency 1.566 ns; 7.558 mW
       (clock 2.947 mW); setup +0.101 ns, hold +0.043 ns
   * - ``make signoff`` of b4cb88f (22:44 to 00:01 for the group, stopped after it)
     - an ``sg13g2_buf_4`` ahead of each early gate: 64 in 4 rounds
     - 0.420 ns, 0.233 ns
     - port skew 0.280 ns, registers' skew 0.472 ns, latency 1.574 ns; setup +0.103 ns, hold
       +0.057 ns; 7.923 mW (clock 3.310 mW), over the 7.9 mW goal
   * - ``make signoff`` of 7dac483 (release 1.4.2)
     - an ``sg13g2_buf_1``, shared by the early gates on one net within 50 um (up to 8): 42
       in 6 rounds
     - 0.416 ns, 0.233 ns
     - port skew 0.280 ns, registers' skew 0.492 ns, latency 1.576 ns; setup +0.100 ns, hold
       +0.060 ns; 7.645 mW (clock 3.034 mW)

The buffers ahead of the gates switch every cycle, so their number and size go straight into
the clock's power: 64 ``sg13g2_buf_4`` added 0.36 mW. An ``sg13g2_buf_1`` switches about a third
of a ``sg13g2_buf_4``'s internal energy (0.0057 against 0.018 pJ a transition in the typical
Liberty), and sharing cut the count from 64 to 42. The first run was stopped once its group
had failed the power goal, before the top's sign-off.

The routed trial of the second balance (``do-route`` on the same placed database, OpenRCX with
the kit's rules) had the gates' registers' means between 1.475 and 1.832 ns and every register
between 1.332 and 1.833 ns; the earliest registers are free registers outside the balanced
subtree.

Antenna marks in the rebuilt group
----------------------------------

In the run of 7dac483, the top's antenna ECO stopped: the stricter deck marked 4 gates on the
top's GDS, and two of them lay inside the group's cell, where the top's marks' script found no
gate of the top (``FAIL gate shape ... no GatPoly``). ``make checks-antenna-group GRADE=133``
on the group's own GDS (variant ``eco``) marked the same two, which the router's repair had
passed because it credits the driver's diffusion:

- ``u_mask_table/g_ram[0].u_ram/u_macro/A_BIST_ADDR[6]`` on the tie net ``net21``, 250.1
  (Metal3 159.9, Metal2 89.3);
- ``u_regs/_1307_/A2`` on ``u_regs/_0252_``, 201.0.

Release 1.4 and 1.4.1's group builds had none, so the marks came with the new routes. The
grade group now ends with the top's antenna stage (``make group-antenna-eco GRADE=133``,
03ba6dc). On this layout it guarded the 2 nets with 2 diodes (one 48 um from the SRAM pin,
the nearest free site) and routed them again in 122 s, with no round of the router's own
repair needed, and the deck on variant ``antenna``'s GDS marked no gate.

The run then went on in the same checkout from the group's variant ``eco``: the stage, the
chain check, and the steps of ``make signoff`` from the group's views on, with the top built
again from the new views.

Release 1.4.2 run
-----------------

``make signoff`` on a clean checkout of 7dac483 (group 00:04 to 00:40), then in the same
checkout at 03ba6dc the group's antenna stage, its chain check and ``make signoff``'s steps
from the group's views on (01:38 to 03:28); ``make handoff`` on 57f920d after it. Nothing of the
top was kept from the first part: its build folders were removed before the second.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4.1
     - release 1.4.2
   * - group ``signoff``
     - ``SIGNOFF FAIL`` (port skew)
     - ``SIGNOFF OPEN``, 25 passed (open: the bench fault's items)
   * - top ``signoff``
     - ``SIGNOFF OPEN``, 26 passed
     - ``SIGNOFF OPEN``, 26 passed (open: the bench fault's items and ``levels``)
   * - group setup / hold (ns)
     - +0.101 / +0.043
     - +0.100 / +0.060
   * - top setup / hold (ns)
     - +0.477 / +0.072
     - +0.580 / +0.068
   * - flat func setup, slow / hold, fast (ns)
     - +0.261 / +0.052
     - +0.361 / +0.052
   * - flat shift setup, slow / hold, fast (ns)
     - +1.115 / +0.052
     - +2.678 / +0.052
   * - flat hold at the top's run inputs (ns)
     - +0.112
     - +0.130
   * - group port registers from the mean, registers' skew, latency (ns, slow)
     - 0.534, 0.825, 1.566
     - 0.279, 0.492, 1.576
   * - group clock report (``make checks``), registers min / mean / max (ns, slow)
     - 1.040 / 1.586 / 1.879
     - 1.307 / 1.598 / 1.823
   * - group tree cells with the gates
     - 806
     - 848
   * - power, subsystem / group / group clock tree (mW)
     - 42.77 / 7.56 / 2.95
     - 43.07 / 7.65 / 3.03
   * - stricter antenna deck
     - none marked; top ECO 1 net
     - none marked; group ECO 2 nets (2 diodes), top ECO 1 net (2 diodes: ``A_ADDR[5]`` of two
       vector memory banks at 246.8 and 245.9)
   * - scan enable hold stage on the top
     - 3 cells
     - 3 cells, 11 endpoints, worst -0.001 ns before
   * - ``scan_en`` at the group pins after each copy's mean clock (ns)
     - 25.0 to 27.0
     - 24.9 to 26.0 (the top's netlist with the group's slow view)
   * - chains
     - 20, longest 977
     - 20, longest 977

The group's clock report counts 7 antenna diodes on clock nets; release 1.4.1's group had
none there. The antenna ECO's 2 diodes are on signal nets and the input diodes are not on
``pat_clk``, so they come from the flow's own antenna repair in global routing, the one other
stage that places diodes (it inserted 53 and then 7, against 39, 4 and 2 in release 1.4.1's
build). The clocks check passes with them.
