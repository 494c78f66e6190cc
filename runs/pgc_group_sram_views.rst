pgc_group: SRAM read pins stop global placement
================================================

The first placement of the scratch group (two mask SRAMs and about 3,500
flip-flops, run ``scratch`` in ``build/pgc_group``) stopped in timing-driven
global placement::

    [ERROR RSZ-0169] Max cap for driver g_mask\[1\].u_macro/A_DOUT[9] of type
    RM_IHPSG13_1P_512x64_c2_bm_bist is unreasonably small 0.000pF.

Cause
-----

The flow's platform copy of the SRAM Liberty gives the ``A_DOUT`` bus
``max_capacitance : "6.4e-14"`` in a library whose load unit is 1 pF, so the
resizer reads a limit of 64 zF. The kit's own Liberty under
``libs.ref/sg13g2_sram/lib`` reads ``0.064``. A diff of the two shows that
this line is the only difference at all three corners, and the LEFs are
identical.

Fix
---

``flow/common.mk`` takes the SRAM LEF, GDS and Liberty from the kit's
``libs.ref`` tree for both levels. The same run then placed without the
error.

=========================  ==========================  ==============
run                        SRAM Liberty                global placement
=========================  ==========================  ==============
scratch, first             platform copy               RSZ-0169
scratch, second            kit, ``libs.ref``           completed
=========================  ==========================  ==============

The fast Liberty of the macro is characterized at -55 C, not at the
standard cells' -40 C. This was left as the kit provides it.
