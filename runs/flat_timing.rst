Flat timing, shift constraints and the group's port budgets
===========================================================

These runs read the routed top (``wide``, RTL of ad8f77e, its layout after the band drivers
were renamed), the repaired group (``eco``, run on 5604985) and the parasitics that
``signoff`` extracted from both, as kept from the last routed databases. Nothing was
rebuilt. The top's sign-off timing was run as::

    signoff run signoff/pgc_top.toml -D variant=wide --only timing \
      -D group_views=... -D group_lef=... -D group_gds=...

once on 394e5f4 and once with the shift SDC of f8f7601, and flat timing as
``make -k checks-flat`` on aa9b076 with ``CHECK_GROUP_ODB``, ``CHECK_TOP_ODB`` and the
``CHECK_*_SPEF_*`` variables pointed at those databases.

Shift hold at the top
---------------------

The shift SDC gave the crossing none of the functional SDC's exceptions, and timed every scan
port against both clocks. The D pins of the synchronizers' first stages keep their hold checks
while shifting, although the scan enable deselects them, so the fabric's flags and pointers
missed hold against the pattern clock by the two trees' latencies apart::

    hold/shift/slow    -2.6155 ns  u_ahb_slave/ready$_DFF_PN0_/Q to
                                   u_reg_hub/u_peer_ready_sync/stage1_q$_DFF_PN0_/D; 76 of 7550 endpoints miss
    output_hold/shift  -1.5281 ns  u_pat_reset_fab_sync/stage2_q$_DFF_P_/Q to scan_out[19]

The shift SDC now bounds the same crossing paths by 8.5 ns with ``-ignore_clock_latency`` and
drops their hold, with the functional SDC's reasons, and times ``scan_in`` and ``scan_out``
bits 0 to 18 against ``pat_clk`` and bit 19 against ``fab_clk`` only. The functional SDC
already split the scan ports that way. Shift setup falls to +6.429 ns because the crossing's
8.5 ns bound now applies in shift too.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup before
     - hold before
     - setup after
     - hold after
   * - ``func``, slow
     - +0.658
     - +0.005
     - +0.658
     - +0.005
   * - ``func``, typical
     - +1.995
     - -0.018
     - +1.995
     - -0.018
   * - ``func``, fast
     - +2.573
     - -0.054
     - +2.573
     - -0.054
   * - ``shift``, slow
     - +19.639
     - -2.615 (ports -1.528)
     - +6.429
     - +0.005 (ports +0.131)
   * - ``shift``, typical
     - +21.203
     - -1.644 (ports -1.008)
     - +7.284
     - -0.018 (ports +0.069)
   * - ``shift``, fast
     - +22.042
     - -1.136 (ports -0.725)
     - +7.758
     - -0.054 (ports +0.037)

What misses now is the same in both modes: hold at the SRAM data and mask inputs of bank 0
(24 endpoints, worst ``u_vector_memory/u_bank0/u_macro/A_DIN[46]`` at -0.054 ns at the fast
corner), which the post-route repair is to take. The checks ``exceptions``, ``constrained``
and ``sdc`` pass in both runs.

Flat timing
-----------

Flat timing read no wire on 39 loads. The flow's ``6_final.v`` of the group leaves out its
63 antenna diodes, which are physical-only cells, while the extracted SPEF routes some nets
through a diode's pin. On 5 of the group's nets the diode sits between the driver and a load,
so in each copy those loads had no path in the RC network, among them the port buffer of
``cfg_wdata[22]``. The check now counts drivers that are only partly annotated as well and
lists every load that has no wire. ``make checks-flat`` writes both netlists from the
databases, diodes included, and every loaded net is then annotated::

    PASS  parasitics on every loaded net (1507 drivers without and 0 partly annotated, 0 of them loaded: )

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup before
     - hold before
     - setup after
     - hold after
   * - ``func``, slow
     - +0.629
     - -0.028
     - +0.629
     - -0.028
   * - ``func``, fast
     - +2.616
     - -0.074
     - +2.616
     - -0.074
   * - ``shift``, slow
     - +18.216
     - -2.655
     - +6.417
     - -0.028
   * - ``shift``, fast
     - +21.478
     - -1.159 (group inputs -0.470)
     - +7.751
     - -0.074

The figures before are from the SDCs of 394e5f4. Its holds equal the ones that
``signoff/pending`` records with 39 loads unannotated, so the annotation changed no worst
slack. The shift setup after is the response words' path under the crossing's 8.5 ns bound. The holds left are the top's bank 0 and
bank 1 SRAM data and mask inputs, which the post-route repair is to take::

    -0.074  u_vector_memory/g_pair[0].wdata_q[14]$_DFFE_PN0P_/Q -> u_vector_memory/u_bank0/u_macro/A_DIN[46]
    -0.074  u_vector_memory/g_pair[0].wdata_q[14]$_DFFE_PN0P_/Q -> u_vector_memory/u_bank1/u_macro/A_DIN[46]

Each group copy's boundary passes at both corners (worst setup 0.629 ns at ``pat_rst_n`` of
``u_group3``, worst hold 0.130 ns on an input of ``u_group1``).

Flat timing was seen to fail on three bad inputs: ``make checks-selftest-flat`` drops the first
net of the top's SPEF, a tied ``cfg_addr[12]`` that crosses into all four groups, and the check
fails with ``FAIL  parasitics on every loaded net (... 1 partly annotated, 1 of them loaded:
u_config_node\/_1848__5/L_LO)``. Read with the flow's group netlist, it fails naming 19 loaded
drivers, those of the 39 loads. The slack-limit and missing-input cases fail as before.

Port budgets of the group
-------------------------

Flat timing now also gives each group port as an input or output delay against the copy's
mean clock arrival at its registers (2.98 to 3.05 ns at slow, 1.31 to 1.35 ns at fast). The
worst of each class over the four copies and both corners, with 0.2 ns setup and 0.05 ns hold
margin, is the group's new budget (1315525), and ``doc/plan.rst`` gives the table. Against it
the repaired group's own sign-off timing (``signoff run signoff/pgc_group.toml --only timing``
on the same database) passes every slack item::

    setup/func/slow        +0.431 ns  pat_rst_n to u_mask_table/u_wdata_gate/u_cell/GATE
    hold/func/fast         +0.043 ns  vec_data[0] to vec_q[0]$_DFF_PN0_/D
    output_hold/func/fast  +0.032 ns  u_check/evt_ready$_DFFE_PN0P_/Q to evt_ready

It had +0.781 ns setup and +0.049 ns hold against the 3.4 ns start.

Not checked
-----------

The typical corner is not timed flat. The group's new budgets are derived from the routed
top and group as they stand, and must be measured again after the group's new outline is
routed. The group's own sign-off was run for timing only, and its slew and clock-slew items
stay open as before.
