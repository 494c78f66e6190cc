pgc_group: the outline of RTL freeze and the clock tree's area
===============================================================

The group was taken from 1,060.32 x 1,050.84 um to 1,026.24 x 1,099.98 um, so that the
die meets its 1.20 to 1.30 aspect limit (``doc/plan.rst``, outline), and the 5.3 points of
utilization that the first layout gained after placement were traced. Runs of ``base``
on 2b8854f's settings, 6 threads for the flow, 3 threads for the tree trials.

Placement
---------

The compare region now reaches down from the north edge as far as its cells need at 55%
density, so it kept its fill on the narrower strip west of the SRAM stack::

    Compare region (20.16 355.32) to (193.92 1096.20) holds 3296 cells, 70762 um2, 55% of its area
    PASS  standard-cell utilization: 39.9% of the core outside macros, target 39.7% +- 3.0
    setup WNS (slow)                        1.048 ns
    utilization with macros                  56.2 %

Where the utilization went
--------------------------

Cell area by origin on the first outline's databases (``scripts`` of the flow, instance
names and masters), utilization over its 1,096,195 um2 core with the SRAMs:

==================================  ==========  ==========  ==========
cells                               placed      global rt.  repaired
==================================  ==========  ==========  ==========
logic, port buffers, ties (um2)     322,795     329,896     330,885
clock tree (um2)                    0           45,859      45,859
hold buffers (um2)                  0           1,666       2,841
antenna diodes, other (um2)         165         459         808
utilization                         56.85%      61.86%      62.09%
==================================  ==========  ==========  ==========

The clock tree was 4.2 of the 5.3 points. Left to infer its buffers, the tree builder
used ``sg13g2_buf_16`` (45.4 um2) for all 943 of its buffers, the delay buffers that
balance the branches included (up to 27 in a row ahead of an SRAM clock pin). Resizing
and rebuffering for setup added 0.7 points and hold buffers 0.3.

Clock tree trials
-----------------

The tree was built four ways from the same placement (``4_1_cts``, repair after it at
both corners with 0.05 ns margins; clock slew with placement parasitics at the typical
corner):

=============================================  ========  =======  ======  ========  =============
buffers, channel drivers                       tree um2  hold     hold    setup ns  clock pins
                                                         endpts   bufs              over 120 ps
=============================================  ========  =======  ======  ========  =============
buf_4/8/16, root 16, every mixed channel net   38,828    781      608     +0.09     -
buf_4/8, root 8, every mixed channel net       29,685    790      581     -0.31     0
buf_4/8/16, root 16, none                      40,866    497      338     +0.01     -
buf_4/8, root 8, none                          25,315    451      311     +0.06     3 (159 ps)
buf_4/8, root 8, channel pat_clk sinks only    27,085    653      437     +0.04     0
=============================================  ========  =======  ======  ========  =============

A driver in the SRAM channel behind the read and write data clock gates added latency
there, which cost setup and doubled the hold buffers at the SRAM inputs. Without any
channel driver, three registers in the channel reached 159 ps of clock slew, the case
that the first layout's post-route repair had to mend. The last row was kept: buf_4
leaves, buf_8 above them and for the delay buffers, and a channel driver only for the
27 channel registers on the ungated clock, whose net has 883 sinks elsewhere
(``flow/pgc_group/pre_cts.tcl``). The tree takes 20,000 um2 (1.8 points) less than on
the first outline.

Global route and the channel's Metal3 adjustment
------------------------------------------------

With the SRAM channel's Metal3 region adjustment of 0.25, the router reported 7,266,197
Metal3 resources against 265,893 before adjustment (a reduction of -2,633%), so the
adjustment had wrapped the capacity of some routing cells round, and the zero overflow
that it gave said nothing about Metal3. The same placement routed without the region
adjustment at the flow's 0.5 had 127,335 Metal3 resources and no overflow after its
extra iterations (variant ``grta``, 145 s). The region adjustment was dropped.

Not checked here: the routed figures of the new outline, which the sign-off record
gives.

Routed and repaired
-------------------

The routed ``base`` layout (da5f584's settings but one repair pass) ended its detailed
route with no violation. ``signoff`` on the first repair pass (variant ``eco``) passed 27
checks, among them DRC, LVS, clock slew (57.6 ps at most, so the channel driver did what
the post-route repair had to do before) and timing: setup +0.069 ns (``pat_rst_n`` into
the read clock gate, against the reset's budget of 3.75 ns), hold +0.066 ns. Four pins
kept 1.357 ns of slew at the slow corner::

    slew/func/slow_1p08V_125C fail 4 pins over; worst u_regs/_2055_/B 1.357 ns (at most 1)

They hang on ``u_regs/wire8985``, a ``sg13g2_buf_1`` that the repair put at (360, 507) um
south of the SRAM stack to drive loads in the SRAM channel at y = 782 um and one at
(211, 473) um. The repair estimates a net that it creates as a straight line, and the
route detours round the lower SRAM. A second repair pass on the flow's extraction of the
first (variant ``eco2``) resized the two drivers, and ``signoff --only
electrical,clocks`` on it found no pin over its limit (antenna diodes count as
capacitance and not as fanout). ``make group-eco`` now runs both passes.

=========================================  ==========  ==========
figure (``signoff``)                       first       this
                                           outline     outline
=========================================  ==========  ==========
utilization, cells and SRAMs, final        62.1%       59.8%
clock tree cells                           1,253       see tree table
register clock pins over 150 ps            2           0
pins over the 1 ns slew                    4           4 (one pass), 0 (two)
setup / hold (ns)                          +0.781 / +0.049  +0.069 / +0.066
power at the workload                      13.11 mW    9.68 mW
=========================================  ==========  ==========

Slew after the release run
--------------------------

In the release run of ``make signoff`` (clean checkout, d5c6723) the second pass left
its own wire buffers too weak, and ``signoff`` on the repaired group found::

    fail slew/func/slow_1p08V_125C: 10 pins over; worst u_mask_table/_781_/B 1.409 ns (at most 1)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_mask_table/g_ram[1].u_ram/u_macro/A_DOUT[46] 64.28 fF (at most 64)

The repair reads extracted parasitics for the nets it finds, but a net that it creates
carries none (EST-0027, "no estimated parasitics. Using wire load models"), so it sizes
that net's driver as if it had no wire. Three attempts were made on the slew:

=====================================================  ===========================  ==========
attempt                                                pins over 1 ns (slow)        worst
=====================================================  ===========================  ==========
20% slew margin in every repair of the flow            75 before the repair         1.59 ns
second repair pass on the flow's extraction (eco2)     0                            -
the same two passes in the release run                 10                           1.409 ns
a round on placement estimates after the extracted     4                            1.017 ns
one, run as a third pass on the release layout
=====================================================  ===========================  ==========

The last attempt (``repair_design`` once more after ``estimate_parasitics -placement``,
so that the new nets are seen at their placed length) was run on a copy of the release
layout (variant ``eco3``, ``signoff --only electrical,clocks,slack``: setup +0.317 ns,
hold +0.070 ns) and is not part of the flow, since the release was built without it.
None of the rounds touched the SRAM read pin at 64.28 fF, whose driver is the SRAM. The
slew and capacitance misses stand in ``signoff/pending``.

Utilization: a fourth attempt
-----------------------------

The tree's level buffers were limited to ``sg13g2_buf_4`` (``-buf_list sg13g2_buf_4``,
root still ``sg13g2_buf_8``) and the group was built again from the release run's
placement to its routed ``base`` layout, in a scratch checkout. Only the 88 level buffers
of the main tree became ``sg13g2_buf_4``. The tree builder gives each gated clock net (the
channels' 80 set clocks of 18 sinks, the MISR and mask table gates) a small tree built
from its root buffer, so those 600 or so buffers stayed ``sg13g2_buf_8``. The delay buffers
rose from 146 to 163 and the hold buffers from 588 to 689, and the cells added after
placement went from 37,090 to 37,222 um2 (3.34% to 3.35% of the core). The change was
not kept.
