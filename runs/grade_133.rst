133 MHz grade: from release 1.3's layouts to the grade's sign-off
==================================================================

The grade builds both levels again with ``pat_clk`` at 7.5 ns (``make ... GRADE=133``), from
release 1.3's RTL, on release 1.3's outline and ports. This record follows the runs that
decided its constraints, clock trees and closure, in order.

Release 1.3's layouts at 7.5 ns
-------------------------------

Before any build, release 1.3.1's routed layouts (fb17b53, sign-off parasitics) were timed
flat at 7.5 ns with the grade's SDCs (``scripts/flat_timing.tcl``). Setup on ``pat_clk`` loses
exactly 1 ns everywhere:

::

    FAIL  setup WNS -0.019 ns (at least 0.0), TNS -0.019 ns
    PASS  hold WNS 0.135 ns (at least 0.0), TNS 0.000 ns
        -0.019  u_fetch/replaying_q$_DFFE_PN0P_/Q -> u_vector_memory/bank_read_q[1]$_DFF_PN0_/D
    summary func  fast setup 1.883 ns (TNS 0.000), hold 0.050 ns (TNS 0.000)

The port delays that the same run measures at the four group copies gave the group's spine
budgets at 7.5 ns (``doc/plan.rst``, "133 MHz grade").

First placement at 7.5 ns
-------------------------

The group's first placement at 7.5 ns (98994bf, before the spare cells) missed setup by
1.625 ns at the slow corner with ideal clocks and placement parasitics:

::

    setup WNS (slow)                       -1.625 ns
    setup TNS (slow)                    -1052.134 ns
    -1.625   9      scan_en      g_channel[3].u_channel/g_set[0].set_q[3]$_DFF_PN0_/SCE

Timed again with ``scan_en`` and ``test_mode`` set false, the same placement had no failing
path. The worst paths by class:

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - worst slack (ns)
     - cause
     - fix
   * - ``scan_en`` to every scan flip-flop's ``SCE``
     - 3,050
     - -1.625
     - the flow leaves ``scan_en`` free, and the scan inputs' functional budget of 5.40 ns
       leaves it 1.85 ns to reach every flip-flop, a path that only shift has
     - false path from ``scan_en`` and ``test_mode`` in the flow only; sign-off holds both
       at 0 in ``func`` and times them in ``shift`` against 17.8 ns
   * - SRAM read, ``A_DOUT`` to the read registers
     - 128
     - +0.047
     - the 6.4 to 6.6 ns read arc, with the SRAM and its registers clocked together
       (ideal clocks)
     - the SRAM branch of the group's tree (about 1 ns early), see below
   * - last chain flip-flop to ``scan_out``
     - 3
     - +0.548
     - the scan outputs shared the inputs' 5.40 ns budget
     - own budget of 4.35 ns from flat timing
   * - ``scan_in`` to the first flip-flop's ``SCD``
     - 4
     - +1.109
     - short paths against the 5.40 ns budget
     - none needed
   * - inside ``u_regs``
     - 54
     - +1.163
     - -
     - none needed
   * - registers to ``skt_drive``, ``skt_drive_en``
     - 64
     - +1.243
     - -
     - none needed

The top's first placement at 7.5 ns, with release 1.3's group views, had +0.087 ns of setup
slack at the slow corner with ideal clocks, all of it on SRAM reads (the fail log and the
vector memory banks), and no failing endpoint. The fetch path that failed on release 1.3's
layouts did not appear among the worst; the top's synthesis and repair at 7.5 ns closed it.

Clock trees
-----------

The group's SRAM branch (``flow/pgc_group_133/pre_cts.tcl``) was tried first on release
1.3's placed group: the SRAMs were reached at 1.035 ns and the read registers at 1.98 ns at
the slow corner (placement parasitics), with +1.02 ns of read slack and +1.48 ns of hold on
``A_DOUT`` at the fast corner.

The first full build of the grade's group (5148e41 and after) showed three faults of the
tree, one after another:

- Sign-off's structure check found the clock port's net written under the name of an
  internal net (``undriven: clock_root_buffer.A``, ``drivers: pat_clk``): the first branch
  kept the sinks on the net called ``pat_clk`` and moved the port to a new net. The port now
  keeps its net, and the sinks move to ``pat_clk_tree``.
- One clock gate (``u_mask_table/g_static[0].u_static_gate``) sat south of the lower SRAM
  with all 8 of its registers in the SRAM channel, and drove its one leaf across the SRAM at
  1.07 ns of slew (limit 1 ns). Its registers were clocked 0.76 ns after the group's mean, over
  the 0.5 ns of sign-off's port skew. Such a gate is now moved to its registers before the
  leaves are built.
- The tree builder moved both root buffers from the clock pin to the middle of their sinks,
  which left the port's net 1 mm long. The group's view gave its clock pin 0.381 pF (release
  1.3: 0.149 pF), and the top drove two group pins at 1.12 ns of slew. Both roots are now
  locked beside the pin; a trial tree then put 0.03 ns on the clock input and reached the
  registers at 1.76 ns on average and the SRAMs at 0.84 ns.

The same first build's top missed hold at 12 socket outputs by up to 0.022 ns at the slow
corner (``u_group0/skt_drive_en[22]`` to ``skt0_drive_en[22]``): the top times them against
its own registers' mean arrival, which lay 0.05 ns after the group's data once the late group
pins had pulled the top's band trees later. The group's socket outputs now hold their data
0.1 ns past its mean clock edge (``set_output_delay -min -0.10``).

The first clean-checkout run of the grade (``make signoff`` on 5b431ea) then signed the top off
but for the bench fault (``SIGNOFF OPEN``, 26 checks passed, setup +0.452 ns and hold +0.054 ns),
and the group failed one item of ``clocks``:

::

    fail port_skew/func/slow_1p08V_125C/pat_clk: 0.54596 ns (at most 0.5),
      u_regs/config_word[21]$_DFF_PN0_/CLK at 2.038, mean 1.492; 40 of 3050 port registers over

The registers behind the widest clock gates were the latest: ``u_regs/u_tree_gate`` had more
than 8 leaves, so ``flow/clock_gate_leaves.tcl`` gave each group of 8 a driver at its middle,
one of them 280 um from the gate, and the gate's ``sg13g2_slgcp_1`` drove it at 0.41 ns of
slew. The free registers, below the tree builder's own register tree, came 0.27 ns before the
gated registers' mean. Two changes went in at 405c0f2:

- a ``sg13g2_buf_8`` beside each gate whose nearest load is over 100 um away (14 gates), which
  takes the gate's output (``flow/pgc_group_133/pre_cts.tcl``);
- a chain of ``sg13g2_buf_4`` ahead of the free register tree's root, added a buffer at a time
  until the free registers' mean arrival meets the gated registers' (2 buffers, 1.554 to
  1.824 ns against 1.818 ns, ``flow/pgc_group_133/post_cts.tcl``).

On the same placement (placement parasitics, no derate, an estimate) the registers then spread
from 1.505 to 2.061 ns around a mean of 1.810 ns, against 1.353 to 2.297 ns around 1.757 ns
before, and the repair after the tree ended at +0.43 ns of setup slack.

The same run's project checks passed every check and flat timing (func, slow: setup +0.402 ns,
hold +0.195 ns; func, fast: hold +0.050 ns, the run inputs at least +0.075 ns of hold), except the stricter antenna deck on
the top, which marked two SRAM address gates:

::

    FAIL  gate 1 at (1445.30, 1867.04) u_vector_memory/u_bank0/u_macro/A_ADDR[5]: metal ratio 236.1 over 200
    FAIL  gate 2 at (1445.30, 1698.20) u_vector_memory/u_bank1/u_macro/A_ADDR[5]: metal ratio 235.9 over 200

Both hang on one repair buffer's net (``u_vector_memory/net7660``) that runs 520 um on Metal5
and 230 um on TopMetal1 over the bank pair, with no diode, because the router's antenna repair
counts the driver's diffusion that the stricter deck only credits through a higher metal. The
top's flow adds diodes at the groups' pins only (``flow/pgc_top/pre_grt.tcl``).

A trial outside the release run took that top from its tree again with a diode beside each
SRAM input pin whose net reaches two or more SRAMs (273 diodes, placed ahead of global routing
and legalized), routed it with 0 router markers and ran the stricter deck on its GDS: no gate
was marked. The trial's script is not part of the flow.

Release run
-----------

``make signoff`` on a clean checkout of 405c0f2 (00:27 to 02:23, beside release 1.3.1's own run
and CI) built both levels and ended ``SIGNOFF OPEN`` on both, with every item outside the bench
fault passing:

::

    SIGNOFF OPEN pgc_group_133 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim
    SIGNOFF OPEN pgc_top_133 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim, levels

.. list-table::
   :header-rows: 1

   * - figure
     - first clean run (5b431ea)
     - release run (405c0f2)
   * - group setup / hold (ns, sign-off)
     - +0.304 / +0.004
     - +0.023 / +0.076
   * - group port skew at slow (ns, at most 0.5)
     - 0.546, fails
     - passes
   * - group registers' spread at slow (ns, clock report)
     - -
     - 1.228 to 1.843, 0.615
   * - group latency (ns, sign-off)
     - 1.492
     - 1.526
   * - top setup / hold (ns, sign-off)
     - +0.452 / +0.054
     - +0.452 / +0.068
   * - flat timing, func slow setup / fast hold (ns)
     - +0.402 / +0.050
     - +0.350 / +0.052
   * - power, group / subsystem (mW, typical, workload)
     - 7.555 / 42.88
     - 7.553 / 42.55
   * - gates over 200 on the stricter antenna deck, top / group
     - 2 (236.1, 235.9) / 0
     - 2 (200.9, 200.4) / 0

The balance of the group's tree cost its setup margin: the free registers now arrive with the
gated ones, and the worst group path keeps +0.023 ns. The two new marks of the top lie on
repair-buffer nets in ``u_broadcast`` beside the spine's west edge, 0.9 and 0.4 over the limit;
they stood open in ``signoff/pending`` (``grade_top_antenna``) until the antenna ECO below
cleared them.

Antenna ECO on the routed top
-----------------------------

The release run's two marks lie on nets that the top's post-route repair made, so the fix
belongs after that repair: a scripted stage on the routed and repaired top, variant ``eco``
(``make top-antenna-eco GRADE=133``, ``flow/pgc_top_133/antenna_eco.mk`` and
``antenna_eco.tcl``, :doc:`../doc/plan`). Both trials below ran on a copy of the release
run's build folders of 405c0f2, outside a release run.

.. list-table::
   :header-rows: 1

   * - trial
     - diodes
     - the router's check after the route
     - stricter deck on the top's GDS
   * - a diode at each marked gate
     - 2, on ``u_broadcast/net7360`` and ``net7361``
     - 1 net: ``net7361`` at ``g_copy[0].vec_data_q[51]`` ``D``, cumulative 209.2 on Metal3
     - 1 gate: ``u_broadcast/g_copy[0].vec_data_q[51]`` ``D`` at 212.3
   * - a diode at every input of each marked net (the stage as committed, c7968f1)
     - 4, on the same 2 nets
     - 0
     - 0 gates (block report 0)

The first trial cleared both marked gates, but on the new route of ``net7361`` the same bit's
register in the other broadcast copy collected the charge, and the deck then marked it. The
stage therefore guards every input of a marked net. The diodes were legalized within 13 um
of the marked gates' pins with every other cell locked, the two nets were routed again
with 0 markers and no round of the router's own antenna repair was needed. The stage took
14 minutes, 10 of them in the deck on the source GDS and 3 in the ECO itself; the final report
and GDS took the rest. Timing was not judged on the trial: the release run below signs off the
stage's layout.

Release run with the antenna ECO
--------------------------------

``make signoff`` on a clean checkout of c7968f1 (03:31 to 06:03, beside CI) built both levels
again, with the antenna ECO after the top's post-route repair. The group's final netlist and
views have the same checksums as in the run of 405c0f2, and the stage met the same two marks
on the repaired top, guarded the 4 inputs of their 2 nets and routed them again with 0
markers:

::

    top-antenna-eco: 2 gates marked on the source
    antenna ECO: 2 nets, 4 pins to guard
    SIGNOFF OPEN pgc_group_133 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim
    SIGNOFF OPEN pgc_top_133 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim, levels

Every step of the run passed, ``project-checks`` among them: the stricter deck marks no gate on
the shipped top (variant ``antenna``) or on the group. Only the bench fault keeps both levels
open.

.. list-table::
   :header-rows: 1

   * - figure
     - release run (405c0f2)
     - release run with the antenna ECO (c7968f1)
   * - group setup / hold (ns, sign-off)
     - +0.023 / +0.076
     - +0.023 / +0.076
   * - top setup / hold (ns, sign-off)
     - +0.452 / +0.068
     - +0.451 / +0.068
   * - top cell area (um2) / wire (um)
     - 318,195 / 1,213,640
     - 318,217 / 1,213,760
   * - flat timing, func slow setup / fast hold (ns)
     - +0.350 / +0.052
     - +0.350 / +0.052
   * - run inputs' hold, flat, fast (ns)
     - at least +0.199
     - at least +0.197
   * - power, group / subsystem (mW, typical, workload)
     - 7.553 / 42.55
     - 7.553 / 42.55
   * - gates over 200 on the stricter antenna deck, top / group
     - 2 (200.9, 200.4) / 0
     - 0 / 0
   * - project checks / netlist simulations
     - fail (antenna, top) / pass
     - pass / pass

``make handoff`` in the same checkout then built and checked the grade's views from variant
``antenna``: all 8 steps passed (06:05 to 06:13), the flat netlist shifted all 20 chains
(longest 977), and the top LEF has release 1.3.1's size (2,880.4 x 2,243.96 um) and the same
layers and shapes for all 663 signal pins, by a comparison of the two hand-off LEFs. The layout picture ``doc/images/pgc_top_133_routed.png`` is
``make top-image-routed GRADE=133`` on this run's GDS.

Release 1.3.1 from the same head
--------------------------------

``make signoff-release-1.3.1`` on a clean checkout of 2ea3a03 (06:13 to 08:29, beside CI) ended
with every step passing:

::

    SIGNOFF PASS pgc_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pgc_top_thermal_peak: 31 passed; not applicable: rebuilt, faults, record

Its project checks and netlist simulations passed as well.
