pgc_group: outline re-estimated at two timing sets
==================================================

Commit 616c50b set ``TIMING_SETS`` to 2. The next run of ``base`` (the
floorplan of the channel record, 6 threads) resynthesized the group and
placed it on the first outline of 1,060.32 x 1,156.68 um. The floorplan check
then failed::

    FAIL  standard-cell utilization: 34.6% of the core outside macros, target 42.4% +- 3.0

Cause and fix
-------------

The target came from the first estimate of 385,000 um2 of standard cells. At
two timing sets the placed cells take 314,033 um2, so the outline held only
50.9% with the SRAMs, against the 56% that the outline is sized for. The
height was re-estimated from the placed area, (314,033 + 300,205) / 0.56 =
1,096,854 um2 of core, which is 276 rows on the 1,050.72 um core width. The
width stays, since the SRAM stack, the 40 um east corridor and the compare
path west of the stack need it. The outline is now 1,060.32 x 1,050.84 um,
and the check's target is 39.4% (56% with the SRAMs).

The floorplan stage was cleaned and the run restarted from it, because the
stock flow does not track ``config.mk``.

=========================================  ===============  ===============
figure (run ``base``, RTL 616c50b)         first outline    new outline
=========================================  ===============  ===============
outline                                    1,060 x 1,157    1,060 x 1,051
synthesis cells (without buffers)          15,763 (15,202)  same netlist
synthesis area (without buffers), um2      260,744          same netlist
                                           (251,988)
placed cells                               17,520           17,543
buffers                                    2,047            2,070
placed area (without buffers), um2         314,033          313,957
                                           (298,247)        (298,269)
flip-flops                                 3,050            3,050
standard-cell utilization                  34.6%            39.4%
utilization with the SRAMs                 50.9%            56.0%
setup WNS, slow                            +0.856 ns        +0.735 ns
setup TNS, slow                            0.000 ns         0.000 ns
hold WNS, fast, before repair              -0.212 ns        -0.188 ns
trial global route overflow                not run          425
=========================================  ===============  ===============

On the new outline the worst setup paths are recovery checks from the
``pat_rst_n`` port through nine buffers of its tree to reset pins of the
channels (+0.735 ns), then clock-gate enables that take the reset
(+0.748 ns). The SRAM reads come next at about +1.05 ns. The compare region
holds its cells at 55% of its area and the channel cells take 9 of its 19
rows.

The trial global route overflows only over the lower SRAM (396 of the 425),
on about 15 nets, most of them ``mask_rdata`` on their way from the channel
to ``u_regs``, as in the channel record. They are left for global routing.
