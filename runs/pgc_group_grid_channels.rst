pgc_group: rails without via stacks under Metal5 stripes
========================================================

The grid is Metal1 rails, Metal5 stripes and TopMetal1 straps, with via
stacks from the rails straight to TopMetal1. The first grid on the scratch
floorplan (Metal5 stripes 2.2 um wide, 2.0 um apart, every 75.6 um) failed in
``pdngen``::

    [WARNING PDN-0178] Remaining channel (4.8000, 14.9000) - (1055.5200, 34.2400) on Metal1 for nets: VSS, VDD
    ...
    [ERROR PDN-0179] Unable to repair all channels.

Cause
-----

Metal5 runs east to west, parallel to the rails. A rail that lies under a
stripe, or within about 0.8 um of a stripe of the other net, gets no via stack
to TopMetal1, and ``pdngen`` reports every such rail as a channel to repair. A
trial that moved the stripes over rails of their own net still failed, and so
did 1.6 um stripes centred between rails (0.78 um clearance to the stack
pads). Stripes of 1.2 um (0.98 um clearance) passed.

Fix
---

The core grid's Metal5 stripes are 1.2 um wide, centred between two rails,
VDD and VSS one row apart, every 20 rows (75.6 um). The SRAM grid keeps
2.2 um stripes every 25.2 um, because there are no rails over the macros.

===============================================  =====================
Metal5 stripes in the core grid                  result
===============================================  =====================
2.2 um, 2.0 um apart, offset 18.9 um             PDN-0179
2.2 um over rails of their own net               PDN-0179
1.6 um between rails                             PDN-0179
1.2 um between rails                             grid built, both nets
                                                 connected (PSM-0040)
===============================================  =====================

The same error came back once the SRAM stack moved 40 um west of the core's
east edge (run ``base``, see the channel record)::

    [WARNING PDN-0178] Remaining channel (1017.1200, 680.1800) - (1055.5200, 888.5200) on Metal1 for nets: VSS, VDD

The rows in that corridor are cut off from the rest by the SRAMs and no strap
crossed them. ``pdn.tcl`` now finds the stack by query and sets the strap
offset so that one VSS and VDD pair is centred in the corridor.

After this, ``flow/pgc_group/pdn_check.tcl`` found all 400 supply pin shapes
of the two SRAMs (``VDD!``, ``VDDARRAY!``, ``VSS!``) under a via from the
grid. The same check, run on a grid built without the SRAM grid, reported
400 unconnected shapes and stopped with FLW-0903. Static IR drop has not been
analysed yet.
