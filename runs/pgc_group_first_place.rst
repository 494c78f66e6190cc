pgc_group: first placement of the group's RTL
=============================================

Run ``base`` in ``build/pgc_group`` placed the group's RTL at 444bec6 on the
first outline (1,060.32 x 1,156.68 um) with the floorplan of the channel
record, using 6 threads (``NUM_CORES=6``). Flip-flops are scan flip-flops from
the floorplan step on (``scan_replace``), so area and delay include scan.
Parasitics are estimated from placement and clocks are ideal.

Results
-------

==========================================  ==================  ==========
figure                                      value               stage
==========================================  ==================  ==========
cells, all                                  20,285              synthesis
cells without buffers                       19,536              synthesis
area, all                                   330,645 um2         synthesis
area without buffers                        317,137 um2         synthesis
flip-flops                                  3,748               synthesis
cells, scan flip-flops, buffers removed     19,805              floorplan
area                                        373,492 um2         floorplan
cells                                       22,375              placement
buffers                                     2,570               placement
area                                        392,798 um2         placement
area without buffers                        373,507 um2         placement
standard-cell utilization, core less SRAMs  43.3%               placement
utilization with the SRAMs                  57.4%               placement
setup WNS, slow                             +1.054 ns           placement
setup TNS, slow                             0.000 ns            placement
hold WNS, fast, before repair               -0.196 ns           placement
==========================================  ==================  ==========

The 2,570 buffers at placement come from port buffering, timing-driven global
placement and ``repair_design``. The worst hold paths end at the SRAM data
and mask pins, whose hold requirement the implementation plan (Memories)
meets by clocking the SRAMs early. Hold has not been repaired yet.

Worst paths
-----------

The ten worst setup paths are SRAM reads, each from a macro's ``A_DOUT`` pin
straight into its read register in ``u_mask_table`` (depth 0)::

    6.828    6.828 ^ u_mask_table/g_ram[1].u_ram/u_macro/A_DOUT[47] (RM_IHPSG13_1P_512x64_c2_bm_bist)
    0.009    6.837 ^ u_mask_table/rdata_q[111]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
            -0.359    7.891   library setup time
                      1.054   slack (MET)

The worst paths that start elsewhere are the signature read of ``u_regs``
(``u_regs/addr_q[0]`` through the MISR select to ``u_regs/results_q[0]``,
depth 8 to 10, +1.109 ns). It runs from the spine-side pins across the block
to the MISRs beside the compare pins. In the run without routability-driven
placement below it fell to +0.205 ns, with a ``nor4_1`` driving 82 fF at
2.1 ns of slew, so it is the path to watch once the wires are extracted.
Timing met by more than 0.43 ns, so no RTL change is asked for.

Placement settings
------------------

Target density 0.60 against a cell utilization of 43% leaves room for the
tree and repair buffers, which add about 15 to 20% of area on this kit.
Global placement stopped at its overflow target of 0.10.

The routability loop estimated a weighted congestion of 1.23 to 1.24 with
21.7% of its tiles over capacity in every iteration, and inflated 2.2% of the
cell area in total. The congestion that
it sees comes from the derated Metal2 and Metal3 over the whole block, while
the trial global route showed overflow only at the SRAM stack. One run without
it (``no_routability``, the same netlist) was compared:

==================================  ==============  ==============
figure                              routability on  routability off
==================================  ==============  ==============
setup WNS, slow                     +1.054 ns       +0.205 ns
HPWL after detailed placement       1.273 m         1.262 m
global placement time               58.7 s          45.0 s
==================================  ==============  ==============

Routability-driven placement stays on, since it cost 14 s and 0.8% of
wirelength and its placement kept the signature read path 0.85 ns better.
Timing-driven placement stays on as well. Scan chains are not stitched yet,
so it sees no shift path.

Runtime
-------

Tool time per stage, from the stage logs (the machine was shared, and each
stage added 20 to 40 s of flow overhead to the wall time):

=================================  =======
stage                              time
=================================  =======
synthesis (Yosys)                  21.1 s
synthesis database                 1.5 s
floorplan, scan replacement, pins  8.6 s
macro placement                    0.7 s
channel cells and rows             1.0 s
power grid and its check           1.7 s
global placement                   58.7 s
repair_design                      22.1 s
detailed placement                 20.0 s
=================================  =======

Checks
------

``make group-check-floorplan`` passed on this database (19 checks). Run on a
copy with ``skt_compare[5]`` moved to the east edge, it failed with
``FAIL socket pins on the west edge: 1 of 128 elsewhere`` and exit status 1.

``signoff run signoff/pgc_group.toml --early`` on ``3_place.odb`` passed lock,
exceptions and constrained, and passed the sdc items of ``func``. It failed
the sdc items of ``shift``, because every ``[[timing.port]]`` entry of the
configuration is limited to ``func``, so no entry covers the shift ports::

    fail input_delay/shift: cfg_addr[0], ... no [[timing.port]] gives input_ns

Not yet run: clock tree, global and detailed routing, hold repair, scan
stitching, extraction and IR drop.
