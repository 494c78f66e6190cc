pgc_group: choice of TIMING_SETS at the first synthesis
=======================================================

The group was synthesized with the project's flow (``make group-synth``, hierarchical
synthesis for 8.5 ns against the slow library, ABC_AREA) at two values of
``TIMING_SETS``. The run at 3 is ``build/pgc_group`` variant ``base`` on the RTL of
444bec6 (its record is ``pgc_group_first_place.rst``); the run at 2 used the same RTL and
flow with only the package changed, in a scratch copy of the checkout, 4 threads. Counts
are Yosys's ``synth_stat.txt`` of ``1_synth``; areas are standard cells only (the two
SRAMs, 300,205 um2, left out).

===================  ==============  ==================  =================
``TIMING_SETS``      cells, all      cells, no buffers   std-cell area
===================  ==============  ==================  =================
2                    15,765          15,204              260,736 um2
3                    20,285          19,536              330,645 um2
===================  ==============  ==================  =================

The specification plans about 17,000 cells per group and accepts 2 to 4 timing sets. At 2
the group is 1,796 cells (10.6%) under the plan without buffers, at 3 it is 2,536 cells
(14.9%) over, and 4 lies further off still (the generic-cell counts in
``doc/units/group.rst`` grow by about 4,500 cells per set). ``TIMING_SETS`` is therefore
set to 2 in ``rtl/pgc_pkg.sv``.

The timing-set registers are the largest part of the group (32 channels x sets x 18
bits), so the flip-flop count falls from 3,748 to about 3,050. The outline is
re-estimated from the measured area of the placed group at 2.

What changed with it: the case generator takes the first ``TIMING_SETS`` sets of each
channel's list and uses the highest legal select where a case wanted "the last set";
``pattern_error_tset`` still uses select 3, which is out of range at 2 and at 3. All 15
cases were regenerated and agree with the model (``python3 model/pgc_model.py
tests/cases/*/``), and the model's self-test passes (14 passed, 0 failed).
