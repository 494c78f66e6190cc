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
