pgc_group: routes that cannot leave the SRAM channel
====================================================

The two mask SRAMs are stacked at the north-east corner with their pin edges
facing each other across a shared channel. They block Metal1 to Metal4 and
the group routes no higher than Metal5, which runs east to west, so no signal
crosses a macro north to south. Each stage below was judged by a trial global
route of the placed database (``global_route -allow_congestion`` with the
flow's layer derates, outside the flow, in ``build/groupflow/experiments``).

Symptom
-------

On the scratch design, with a 60 um channel and no guidance to the placer,
the trial route overflowed only over and between the SRAMs::

    Metal2           78233         40661           51.97%             1 /  3 / 948
    Metal3          142871         65160           45.61%             3 /  1 / 1206
    Metal4          189396         32360           17.09%             1 /  2 / 788
    Total           643904        162501           25.24%             9 /  6 / 3071

The congestion report named nets of logic that the placer had put inside the
channel, or directly under the lower SRAM, next to the read registers that it
talked to. Wirelength alone does not see that the detour runs around the
whole stack.

Fixes
-----

The tapcell hook (``flow/pgc_group/channel.tcl``) finds every cell on an
SRAM signal pin (read registers, drivers of the address, data and control
pins, tie cells) and packs it into the channel rows nearest its pin, read
registers first, then fixes it. This keeps every read path free of wire
buffers (the worst read path has no cell between the macro and its register),
and the channel took 9 of its 21 rows on the group's RTL at 444bec6. A 60 um
channel had no room on the scratch design (FLW-0905), so it is 79.38 um (21
rows).

The macro hook (``flow/pgc_group/macros.tcl``) leaves a 40.32 um corridor
east of the stack, so the channel opens towards the spine-side pins as well
as to the west. It also keeps the compare registers and the MISRs in an
inclusive region beside the compare pins, as the implementation plan (Floorplan) places them, so that
they no longer sit under the stack.

========================================  ============================
run (database placed, trial route)        overflow, mostly over the
                                          lower SRAM
========================================  ============================
scratch, 60 um channel, no guidance       3,071
scratch, pin cells packed, 79 um channel  2,488
base (RTL 444bec6), same                  2,430
base, 40 um east corridor                 1,104
base, corridor and compare region         270
========================================  ============================

Setup slack at the slow corner stayed at 1.05 to 1.06 ns through these
changes (the SRAM read paths are the worst).

What failed on the way
----------------------

- An exclusive region for the SRAM pin cells made global placement diverge
  (GPL-0307), with the main region's overflow stuck near 0.94.
- Packing the pin cells in the macro placement hook stopped the stock macro
  placer, which refuses fixed standard cells (MPL-0050). The packing moved to
  the tapcell step.
- A soft blockage over the channel made the placer count its area against the
  compare region wherever that region lay (GPL-0301, 122.9% utilization in a
  region that holds 55%). The soft blockage was dropped.
- The compare region first failed detailed placement, with port buffers of
  the compare pins inside it (DPL-0036) and then with cells across its edges
  (DPL-0008). It now starts 15 um in from the west edge and its edges lie on
  the site and row grid.

Still open
----------

The remaining 270 of overflow are ten nets of the host read data of the mask
table (``mask_rdata``), from the read multiplexer in the channel to inverters
just under the lower SRAM on their way to ``u_regs``. Global routing, which
is the next stage, has to route them through the corridor. Detailed routing
has not been run.
