pgc_top: routing on TopMetal1's legal pitch
===========================================

The first routed top stopped after 12 detailed-route iterations at 1,673 markers over
the SRAM stacks (``pgc_top_detailed_route.rst``). Its TopMetal1 tracks lay on a 2.28 um
pitch, but the layer's minimum width and spacing are both 1.64 um, so two neighbouring
tracks could not both carry a wire. Global routing counted 72,586 TopMetal1 resources,
about 1.4 times what detailed routing could use, and its zero overflow over the stacks
was not real.

Changes
-------

* TopMetal1 tracks on 3.28 um and TopMetal2 on 4 um (``flow/platform/make_tracks.tcl``).
  Metal1 to Metal5 were checked the same way: their pitches of 0.42 and 0.48 um are at
  least their width plus spacing (0.34 and 0.41 um).
* The SRAMs' Metal5 stripes are 4 um wide, fed from a VDD and a VSS TopMetal1 strap at
  each end (8 um stripes fed from one end before), which leaves 70% of Metal5 over the
  stacks free (``doc/plan.rst``, power grid).
* One clock driver per spine band, so that only the clock's root net crosses a stack.
* Global routing counts every TopMetal1 track (layer adjustment 0): with the platform's
  15%, each 7.2 um routing cell over a stack kept one of its two or three tracks.

These runs are trials of the new die (2,880.4 x 2,243.96 um) on the placed group's
abstract and the first outline's group timing views (variant ``trial``, 4 to 5 threads),
made to judge the route before the group was finished.

Global route
------------

==========================================  ===========  ===========  ===========
figure                                      3 bands,     5 bands,     5 bands,
                                            adj. 0.15    adj. 0.15    adj. 0
==========================================  ===========  ===========  ===========
TopMetal1 resources after adjustment        40,036       40,036       71,640
overflow after the first route              -            -            -
extra rip-up iterations                     28           30           5
overflow at the end                         0            72           0
TopMetal1 usage                             30.4%        27.8%        24.0%
==========================================  ===========  ===========  ===========

The overflow of the second run lay in the west edge strip (scan ports routed round the
south-west group) and over bank 1's middle, where a routing cell held one TopMetal1
track. The router also printed four capacity underflows (GRT-0114, "cap 0, reducedCap
65524") whose routing cells were not found; they did not change with the edge strips'
region adjustment kept to the groups' height, which was therefore not kept.

Detailed route
--------------

The third global route's placement was routed in 8 min 38 s (5 threads)::

    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

against 72 minutes and 1,673 markers on the first die with the 2.28 um tracks.
