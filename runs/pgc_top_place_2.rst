pgc_top: die re-estimated on the shorter groups
===============================================

The group's outline was re-estimated from its placed area at two timing sets and is now
1,060.32 x 1,050.84 um, 106 um shorter than the first outline (see the record "pgc_group:
outline re-estimated at two timing sets"). This run sized the top's die again and placed
the top on it with ``make top-place`` (``build/pgc_top``, variant ``base``, 4 threads).
The RTL was that of commit ``6783d64``, read from a copy of that commit because other units
had edits open in the working tree. The group's views were written by ``make group-views``
from the group's placed database. They have ideal clocks and placement parasitics, so
every figure that crosses a group pin is an estimate.

Die
---

The width is set by the SRAM. The spine cannot be narrower than an SRAM and its two 5 um
gaps (795.36 um), and it sits between two group outlines (2 x 1,060.32 um) and two 14 um
edge strips for the socket port buffers, which gives 2,944 um as before.

The height is set by the groups: two outlines (2 x 1,050.84 um), their 20 um channel and
about 11 um at the north and south edges, which gives 2,143.5 um. The edge gap keeps the
bottom row, where the floorplan puts its tie cells, more than 2 um from the groups, so
that ``cut_rows`` leaves it and its rails in place. The exact figure puts the sensor, on
its 3.36 um pin grid, 14.54 um below the north edge.

The spine needs less. Its five SRAMs, two 80 um pin channels and the 5 um gap above the
fail log take 1,121.7 um. The north band needs 194.5 um for the sensor, its halo and the
gap to the edge, the south band needs 54 um for the status and test ports, and the center
band must reach the groups' pin clusters, 160 um either side of the die's center line.
With the center band's cells at 50% density, the spine would be about 1,890 um tall. The
bands therefore share the 1,021.8 um that the groups leave:

=======================  =========  ================  =============  =======
band                     height um  placed cells um2  free area um2  density
=======================  =========  ================  =============  =======
north                    230        42,756            151,800        28%
channel, banks 0 and 1   80         16,090            63,600         25%
center                   730        205,860           580,600        35%
channel, banks 2 and 3   80         15,265            63,600         24%
south                    61.8       261               49,200         under 1%
=======================  =========  ================  =============  =======

The free area of the north band leaves out the sensor and its halo. The top's cells fill
31% of the spine bands, so ``PLACE_DENSITY`` stays at 0.45.

The die is 2,944 x 2,143.5 um (6.31 mm2, was 6.93 mm2). The top takes 56.8% of the die
less the four group outlines, which meets the specification's 56%. The aspect ratio is
1.37:1 against the specification's 1.25:1, and this is the shortfall. The width cannot
shrink because the spine cannot be narrower than an SRAM, so 1.25:1 would need a height
of 2,355 um and would leave the top at 42.5%.

Results
-------

All timing is at slow_1p08V_125C after ``estimate_parasitics -placement``, with ideal
clocks.

========================================  =========================  =========================
figure                                    previous run               this run
========================================  =========================  =========================
RTL                                       984e42e                    6783d64
group outline, um                         1,060.32 x 1,156.68        1,060.32 x 1,050.84
group views                               written outside the flow   ``make group-views``
                                          from the placed group
die, um                                   2,944 x 2,355              2,944 x 2,143.5
center band, um                           900                        730
top cells after synthesis                 14,728 (265,215 um2)       14,994 (270,487 um2)
standard cells after placement            17,042 (281,096 um2)       17,156 (283,948 um2)
flip-flops                                3,299                      3,348
utilization of the die less the groups    51.8%                      56.8%
aspect ratio                              1.25:1                     1.37:1
worst setup slack                         +0.702 ns                  +1.024 ns
total negative setup slack                0.000 ns                   0.000 ns
worst hold slack before the clock tree    -0.793 ns                  -0.802 ns
signals over bank 1                       161                        134
``make top-place``                        fails on bank 1            passes
========================================  =========================  =========================

No endpoint fails setup. The worst paths by unit, from ``build/topflow/place_report.txt``::

     1.024     18  u_fetch     u_vector_memory  u_fetch/replaying_q -> u_vector_memory/g_pair[1].addr_q[5]/D
     1.125      0  u_fail_log  u_fail_log       u_fail_log/u_log_ram/u_macro/A_DOUT[1] -> u_fail_log/ram_data_q[1]/D
     1.143     23  u_fetch     u_fetch          u_fetch/replaying_q -> u_fetch/replay_q[50]/D

The fetch's replay select still starts the worst logic paths, now to the south pair's
address registers. The fail log's read data goes straight to its
registers, so its slack is the macro's clock-to-output against the period.

========================================  =============
interface (worst path)                    setup slack
========================================  =============
SRAM read data to its registers           +1.125 ns
sensor code                               +4.331 ns
socket compare inputs into the groups     +2.864 ns
socket drive outputs                      +2.735 ns
AHB inputs                                +8.478 ns
AHB outputs                               +10.107 ns
status outputs                            +3.039 ns
group events into the top                 +6.682 ns
========================================  =============

Signals across the SRAM stacks
------------------------------

Counted by ``scripts/top_check_floorplan.tcl``, which passes on this run. The middle
column is a run of the RTL of ``911e383`` on the new die, before the vector memory took its
host address and write data from the configuration beats in each bank-pair channel
(``e5c37c4``).

==============  ============  =============  ========  ==================================
span            previous run  new die,       this run  drivers in this run
                              911e383
==============  ============  =============  ========  ==================================
banks 0 and 1   10            19             22
bank 0          71            49             50        register hub 20, configuration
                                                       node 18, buffers 9, thermal 3
bank 1          161           160            134       vector memory 88, configuration
                                                       beats 31, buffers 9, others 6
fail log        155           157            140       vector memory 98, buffers 41,
                                                       run control 1
bank 2          155           157            140       the same nets
banks 2 and 3   39            38             39
bank 3          40            40             40
==============  ============  =============  ========  ==================================

Of the vector memory's 88 nets over bank 1, 64 are the north pair's read data on its way
to ``pair_data_q`` in the center band. The limit is 160, so bank 1 has 26 to spare.

With ``911e383`` the count over bank 1 was 160 on the new die and the check failed there.
Placement regions that kept the crossing, the register hub and the thermal controller in
the north band brought it to 157. That is close to what the netlist allows, since the read
data (64), the host write data (32), the address and bank controls (17) and the beat bus
(35) had to cross in any placement. The regions needed three workarounds: the placement
blockages were turned into cut rows, because global placement counted every blockage as
fixed area of each region and diverged (GPL-0305); the four rows along the north edge were
left to the port buffers (DPL-0036); and the timing-driven reweighting was moved to 40%
and 20% overflow, because with the next vector memory, then open in the working tree, the
resizer stopped on a net in the hub's region (RSZ-2008, "wire step options empty"). Once
``e5c37c4`` landed, the count was 130 with the regions and 136 without them, so the
regions were not kept.

Changes during the run
----------------------

- The stock macro placer, which runs after the project's macro hook, stopped with MPL-0065
  on the shorter die. It counts a placement blockage over a fixed macro twice, and the
  halo blockages covered the SRAMs and the sensor. The halos are now rings round each
  macro.
- ``pdngen`` stopped with PDN-0179 on the two rows above the sensor, where the sensor cuts
  the TopMetal1 straps. On the first die a TopMetal2 stripe lay over those rows; on the
  shorter die none did. The TopMetal2 pattern is now counted from the north edge, with the
  top stripe centred 2.44 um under the top of the core, as on the first die. Each net has
  43 stripes.
- With the groups 8 um from the north and south edges, ``cut_rows`` removed the bottom
  row, the tie cells there had no rails, and the grid check failed (PSM-0069). The edge
  gap went back to about 11 um.

Checks
------

``make top-place`` passed, with the floorplan check, from a clean ``build/pgc_top`` in 3 min
10 s. ``signoff run signoff/pgc_top.toml --early`` on the synthesized netlist passed
``lock``, ``constrained``, ``exceptions`` and ``sdc`` (SIGNOFF PARTIAL, as an early run
gives).

A fresh clone of commit ``1cd207a`` was built in a scratch folder with its own ``build/``.
There ``make group-views`` stopped at once with an error, because the group had not been
placed yet. After ``make group-place`` (6 threads, 9 min 3 s), ``make group-views
top-place`` passed in 4 min 10 s and gave the figures above exactly. The floorplan check failed, with exit status 1, on the run of ``911e383`` without
the regions (160 over bank 1).

Not run or not judged: the clock tree, routing, hold at the fast corner, IR drop, and
timing with the group's final views and clock insertion delay.
