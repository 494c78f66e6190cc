Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the
plan, and later a second time by reading the plan against the requirements. Each finding
below has the failing case that was shown, the fix that the design carries, and the test
or run that covers it. Bench runs are named as in :doc:`verification`. The state of each
row is given in the last column; where a run named here has not been made yet, the row
says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 22 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R1
     - At a period of 4, requiring the three edges of a set to be two cycles apart with
       the latest at P-2 leaves no legal set, so no run at periods 4 or 5 can start.
     - high
     - The toggle rule applies to successive toggles of one pad, within a vector and
       across the boundary under any pair of sets. The strobe is exempt and different
       pads may share a cycle, so an RZ set 0/0/2 is legal at period 4.
     - bench ``test=workload`` (RZ 0/0/2 sets at period 4), ``test=periods`` (a pair
       legal only at period 5), ``test=errors`` (an illegal set refuses the start)
     - fixed
   * - R2
     - A pattern reset clears the response write pointer while the fabric side still
       sees the old pointer, so a stale response is returned with OKAY; a fabric reset
       alone repeats an old write.
     - high
     - Either reset clears both sides of both FIFOs, each side synchronously in its own
       domain, and no side pushes or pops until both have seen both releases.
     - bench ``test=reset_pat``, ``test=reset_fab``, ``test=reset_min`` (a reset of each
       domain at every cycle of a transfer); sign-off ``crossings``
     - fixed
   * - R3
     - A timing set that passed the start check is rewritten during the run, and the pad
       toggles in consecutive cycles with no error.
     - high
     - While ``ctl_run`` is 1 the group refuses writes to timing sets, formats, masks and
       its period with ``cfg_error``, decided at the edge that starts the check.
     - bench ``test=config`` (write during a run answers ERROR, pads match the model)
     - fixed
   * - R4
     - The plan put about 260 signals over the north SRAM stack, where TopMetal1 has
       about 170 usable tracks, and the global router would not report it.
     - high
     - Bank-pair read data multiplexed in its channel, the thermal controller beside the
       sensor, a 16-bit configuration bus in beats, test ports on the south edge.
     - the top's floorplan check counts the signals that cross each stack
       (``scripts/top_check_floorplan.tcl``); a top-level detailed route is still to be
       made
     - fixed in the plan; route open
   * - R5
     - A timing-set select or strobe mode that does not exist gives unknown edges at
       every group's pads.
     - medium
     - The expander stops the run with the error status before issuing such a vector.
     - bench ``test=errors`` (cases ``pattern_error_tset`` and ``pattern_error_strobe``)
     - fixed
   * - R6
     - An asynchronous reset assertion inside the sensor's hold window leaves a
       conversion started or not; an SRAM write cut so leaves a corrupt word.
     - medium
     - SRAM control pins and the sensor's ``EN`` and ``START`` come from flip-flops
       cleared by a reset that is synchronized on both edges; the sensor's clock gate
       closes only after ``EN`` low has been sampled.
     - recovery and removal timing of the synchronized reset in both modes; bench
       ``test=reset_pat`` (a reset in mid-write and mid-conversion)
     - fixed
   * - R7
     - Channel 20 in NRZ at period 6 with its strobe field left at 0 is refused, though
       that field drives nothing.
     - medium
     - Only the fields that the channel's format uses are judged; on channels 8 to 31
       the strobe field is only the return edge.
     - bench ``test=errors`` (case ``unused_strobe``)
     - fixed
   * - R8
     - A one-vector loop reissues the same bits, so a level marker changes once and the
       bench reports a 32-cycle gap or misses lost vectors.
     - medium
     - The workload marks every vector with an RZ pulse on a spare channel and counts
       rising edges.
     - bench ``test=workload``, line ``FIGURE vector_gap_cycles``
     - fixed
   * - R9
     - The registers that the plan names already need about 3,030 flip-flops per group,
       so the group was about 500 flip-flops and 3 points of utilization short.
     - medium
     - Estimates raised to 3,600 flip-flops and an outline of about 1,060 x 1,155 um,
       with the outline set from measured areas at RTL freeze.
     - the first synthesis's cell and flip-flop counts in ``runs/`` (3,050 flip-flops at
       two timing sets, outline re-estimated to 1,060.32 x 1,050.84 um)
     - fixed
   * - R10
     - A 40% rule would give the group's compare inputs 3.4 ns outside and 4.85 ns
       inside, where the die allows 4.6 ns outside.
     - medium
     - The group's socket ports take the die's 4.6 ns plus the top's short route; 40% is
       only the start for the spine-side ports.
     - ``constraints/pgc_group_func.sdc``; the group's sign-off timing; flat timing
       across both levels (not made yet)
     - fixed; flat timing open
   * - R11
     - The top's utilization was computed over the spine alone and came out at 53%
       where the die less the group outlines gives about 51.8%.
     - medium
     - The top's utilization is taken over the die less the group outlines, and its
       shortfall against 56% is recorded with its cause, the SRAM width.
     - ``scripts/top_place_report.tcl`` reports the utilization of the die less the group
       outlines at every top placement (55.9% at 124748c, ``runs/README.rst``); the
       final figure is taken at RTL freeze
     - fixed

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 22 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - S1
     - The groups never see the vector period, so during a thermal pause a window strobe
       runs on until the next vector and every MISR takes thousands of extra samples.
       The toggle check also needs the period.
     - high
     - Each group keeps its own copy of ``PERIOD``, written by the same transfer as the
       top's and refused during a run. Windows and edges end when the phase reaches
       P-1, and the check uses the copy.
     - bench ``test=thermal`` (signatures of a paused run equal those of an unpaused
       one), ``test=periods`` (period 5)
     - fixed
   * - S2
     - A fabric reset falling about 100 ps before the edge at which the hub pops a
       command clears the pattern-side read pointer asynchronously, so the hub loads a
       mixed command and executes it.
     - high
     - Each FIFO side is cleared only synchronously in its own domain, by a reset
       synchronized into that domain; a pop at an edge with the clear asserted is
       blocked; pointer synchronizers have three stages against the reset's two.
     - sign-off ``crossings`` (every path into the FIFO sides is a listed synchronizer);
       setup and hold of the clear as an ordinary synchronous path; bench
       ``test=reset_min``
     - fixed
   * - S3
     - A reset synchronizer that passes the assertion through asynchronously changes the
       SRAM and sensor control flip-flops' inputs and clears inside one clock edge, so a
       write enable is captured with part of its address cleared.
     - medium
     - Both edges of each reset pass through two flip-flops, and the synchronized reset
       is the only reset of the pattern domain, so assertion happens at a clock edge
       and is timed by recovery and removal.
     - recovery and removal timing of every reset pin in both modes; bench
       ``test=reset_pat`` (mid-write)
     - fixed
   * - S4
     - Holding only the first body word of each level leaves two cycles of SRAM latency
       when a level's body is three single-pass loop begins and one vector, so one vector
       per five cycles comes out and the FIFO drains.
     - high
     - The fetch holds each level's body words up to and including its first vector
       word (at most four), which covers the four-edge redirect.
     - bench ``test=workload`` (the case is part of the program)
     - fixed

Outline review at RTL freeze
----------------------------

At RTL freeze the outline joined the limits (die area at both levels, and the top's width to
height between 1.20 and 1.30), which the first outline (group 1,060.32 x 1,050.84 um, die
2,945.2 x 2,177.1 um, 1.35:1) did not meet. A narrower and taller group, 1,026.24 x 1,099.98
um in a die of 2,880.4 x 2,243.96 um (1.284:1), was reviewed before it was built by a reader
who had the requirements, the plan and the flow scripts, with the area, the pin counts on
each edge, the SRAM corridor and the crossings at the top. The reader ran no flow and
measured the crossings of the stack's south edge on the routed group of the first outline.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 22 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - O1
     - The count of about 239 usable TopMetal1 tracks over an SRAM assumes a 3.28 um pitch,
       but the flow put the tracks on 2.28 um, so only every other one is usable (about
       171). The placed top has 134 signals over bank 1 and 140 over the fail log stack,
       82% of that, and the first detailed route stopped at 1,673 markers there. The new
       outline changes none of it.
     - high
     - TopMetal1 and TopMetal2 tracks on their width plus spacing (3.28 um and 4 um,
       ``flow/platform/make_tracks.tcl``), so that global routing counts only tracks that
       detailed routing can use side by side.
     - top global route (TopMetal1 use over each SRAM) and detailed route (markers over
       the stacks), top DRC: no overflow, no router marker and no DRC marker in the
       release runs (``runs/pgc_top_legal_tracks.rst``, ``runs/signoff_release.rst``,
       ``runs/signoff_release_1_1.rst``, ``runs/signoff_release_1_2.rst``)
     - fixed
   * - O2
     - West of the stack 191.5 um are left (225.6 um before). The compare region at the old
       rule (100 um south of the core middle) would hold its cells at 63%, over the
       placement density of 0.60, and the 307 nets that cross the stack's south edge west
       of it would use 66% of the tracks there rather than 56%.
     - medium
     - The compare region reaches south from the north edge as far as its cells need
       at 55% density (``flow/pgc_group/macros.tcl``).
     - group placement (the region's fill in the floorplan log) and global route overflow:
       55% fill, no overflow, no router marker (``runs/pgc_group_outline_freeze.rst``)
     - fixed
   * - O3
     - The outline leaves almost no area: 3,156 um2 in the group, less than one row, and
       about 2.2 um of die height. The next step of the group width that keeps the east
       pins' routing cells breaks both area limits.
     - medium
     - The outline holds at the freeze area (322,960 um2 of placed cells in the group).
       Area for later fixes must come from inside it, and a group RTL change is measured
       again before the limit is judged.
     - ``die_area_um2`` at each level's sign-off, utilization in both floorplan checks
     - open, by nature
   * - O4
     - Figures of the proposal were stated loosely: the core is 1,110,598 um2, the west
       strip of the first outline was 225.6 um, the center band must be exactly 830.26 um
       to keep the south band, and the group floorplan check's utilization target
       followed the old core.
     - low
     - The exact figures are in the flow settings and ``doc/plan.rst``, and the check's
       target is 39.7% of the core less the SRAMs.
     - ``make group-check-floorplan``, ``make top-place`` (its floorplan check)
     - fixed
   * - O5
     - Alternative B (group 1,010.4 x 1,118.88 um) leaves about 8 um at the north and south
       edges of the die, which puts the bottom row within the 2 um row cut beside the
       groups and removes the row of the tie cells, as an earlier run showed (PSM-0069).
       A 10 um margin breaks the top's area limit.
     - medium
     - B is not used as written.
     - top floorplan and grid stage
     - not built
   * - O6
     - Alternative C (the mask SRAM stack at the south-east corner beside the spine-side
       pins) changes the architecture: the group floorplan check and the plan assume a
       north-east stack, and its pin plan and channel are not written down.
     - low
     - C is tried only after its own pin plan and review, and after the compare region
       fix on the reviewed outline.
     - group placement and global route
     - not built

Release 1.3, THERM_PEAK
-----------------------

The change (``THERM_PEAK`` at 0x44) and its gate-level plan (:doc:`eco`) were reviewed
before release 1.3 was built by a reader who had no part in them, with the specification,
the plan, the RTL patch and the ECO scripts. The reader simulated the patched RTL, built
the ECO on 2 threads, compared the logic cones of every register input, clock-gate enable
and macro input of the changed layout with the patched synthesis (ABC reported them
equivalent, and reported release 1.2 against the edit as different), and read the clock,
scan and timing effects. The reader ran neither ``signoff`` nor the stricter antenna
deck. The reader also found the checks of the same-cycle cases correct: a result at the
enable edge is not taken, one at the disable edge is, a read returns the value from before
a result at its edge, and the clear and a taken result never meet.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 22 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - P1
     - The ECO's design description runs the bench with ``test=thermal_peak`` and names
       the patched model, but the model and bench patches were not committed, so a clean
       checkout applied the RTL patch alone and the bench failed on an unknown test.
     - high
     - Both patches are committed, and CI applies them before the ECO's bench.
     - CI ``ci-signoff-peak`` (``--only lock,design,bench,coverage,mutants``)
     - fixed
   * - P2
     - After a reset or an enable, a first result of code 0 makes ``THERM_PEAK`` read
       0x0001_0000, but the row "a result equal to the peak" said the register is
       unchanged, which predicts 0x0000_0000.
     - medium
     - The row says that bits 9:0 are unchanged and bit 16 is set.
     - bench ``test=thermal_peak`` (first result of 0)
     - fixed
   * - P3
     - A write to 0x44 at the edge that takes a result is answered ERROR, and the result
       is still taken, against "no register changes".
     - low
     - The row says that the write changes no register and a result at its edge is still
       taken.
     - bench ``test=thermal_peak`` (refused write)
     - fixed
   * - P4
     - After a disable the reference model returned ``THERM_CODE`` bits 9:0 as 0, where
       the specification and the design keep the last code.
     - medium
     - The model keeps the code across a disable and clears bits 16 and 17 only.
     - model self-test of the ECO's model (23 of 23)
     - fixed
   * - P5
     - A second run without a new enable lowered the model's peak (0x3F0 then 0x310 gave
       0x10310), where ``THERM_PEAK`` keeps the highest result since the enable.
     - medium
     - The model keeps the highest known result.
     - model self-test of the ECO's model (23 of 23)
     - fixed
   * - P6
     - "Requests that meet" said every ``THERM_*`` access during a run is OKAY, and the
       new table says a write to ``THERM_PEAK`` is ERROR.
     - low
     - The row excepts writes to the read-only ``THERM_CODE`` and ``THERM_PEAK``, and a
       row points to the ``THERM_PEAK`` table.
     - bench ``test=thermal_peak`` (refused write)
     - fixed
   * - P7
     - The table did not say at which edge a read samples, so a reader taking the hub's
       edge expects the old value for a result stored at that edge, which is returned.
     - low
     - The row names the edge one cycle after the hub takes the command.
     - bench ``test=thermal_peak`` (read at the edge of a result)
     - fixed
   * - P8
     - Bit 16 had the same description in ``THERM_CODE`` and ``THERM_PEAK``, but after a
       disable the first is 0 and the second keeps 1.
     - low
     - The register table says "since the last enable" and "kept while disabled".
     - bench ``test=thermal_peak`` (disable)
     - fixed
   * - P9
     - The ECO's description said every cone gate is copied, that every release 1.2 cell
       is held in the repair, and that diodes go beside gate pins, and the sign-off
       configuration had no cell-count goals. The plan did not list the 11 new
       flip-flops on the free clock.
     - low
     - :doc:`eco` and the plan's clock gating section describe the script as it runs,
       and the configuration holds ``cells_added``, ``cells_removed`` and
       ``cells_moved`` as goals.
     - ``signoff`` goals on ``signoff/pgc_top_thermal_peak.toml``
     - fixed
   * - P10
     - A version of the ECO script without the flow's global-route layers routed the
       five-pin net ``u_thermal_ctrl/_350_`` (140 x 41 um) over 8,303 um, which gave
       5.26 ns of slew and 0.73 pF, and the stage still wrote its database and GDS.
     - low
     - The script reads the flow's global-route settings, and it stops with an error
       when a pin is over its slew, load or fanout limit after the route. The stop was
       seen to fail the final layout with the slew limit set to 0.2 ns.
     - ``make eco-peak``; ``signoff`` electrical
     - fixed

Release 1.3.1, surviving mutants
--------------------------------

Release 1.3.1 strengthens the testbench against the mutants that survived the draws of
release 1.3 (see "Mutants" in :doc:`verification`). Where a survivor showed that
"Interface and registers" left a behaviour open, the rule was written into the
specification first and the new check was written from it. The design did not change.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 22 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - M1
     - A pattern reset given alone in test mode was not specified. A fabric side that
       ignores it keeps its FIFO pointers, so once the crossing is up the hub carries out
       the old commands again and every later read returns the answer before it.
     - medium
     - "Resets", test mode: each pin bypasses its synchronizers in both domains, the
       other side of the crossing is cleared, and the reset table and alignment hold as
       in functional use. Test mode is kept until both pins have been high for three
       ``fab_clk`` cycles.
     - bench ``test=reset_pat``, step "pattern reset alone in test mode"
     - fixed
   * - M2
     - In test mode a reset pin reaches the SRAM control flip-flops without its
       synchronizer and can clear them inside a macro's setup or hold window, while
       "Resets" said that every SRAM write met by a reset is done whole or not at all.
     - low
     - "Resets": the window rule holds only with ``test_mode`` = 0, a memory write met
       by a test-mode reset leaves the memory undefined, and test-mode resets are pulsed
       only with no run active and no access in flight.
     - bench ``test=reset_pat`` (test-mode resets after a run has ended, with the vector
       words kept)
     - fixed
   * - M3
     - A test-mode reset with ``pat_clk`` stopped could be read as legal. A gated
       register whose clock gate opens in reset then keeps its old value (a timing set
       read back 0x0005_0306 after such a reset).
     - low
     - "Resets": both clocks must run while either reset is low, in test mode as well.
     - bench ``test=reset_pat`` and ``reset_min`` (every reset with both clocks running);
       a reset with a stopped clock is outside the specification and is not run
     - fixed
   * - M4
     - Whether a ``FORMAT`` or ``TSET`` write while no run is active may change a pad
       was not stated. A group that keeps matching the last phase after a run drives
       the pads of channels 16 to 23 on such a write.
     - medium
     - "Drive channels": such writes change no pad and act from the first vector of the
       next run.
     - bench ``test=config``, step "pads held through writes while idle"
     - fixed
   * - M5
     - A host read of a group's ``TSET`` or ``FORMAT`` during the check delays that
       group's answer by a cycle. A run control that decides on the first error leaves
       the late group out of ``ERROR_INFO`` (0xD9 in place of 0xF9).
     - low
     - "Timing-set check": the run control decides only after every group has answered
       the check of this run.
     - bench ``test=errors``, step "timing-set error with group 1 answering late"
     - fixed
   * - M6
     - A timing-set read during the check state, where the check reads the same
       registers, had no stated result. A read register loaded a cycle late returned
       another channel's set.
     - low
     - "Requests that meet": such a read is OKAY with the register's value, in the check
       state as well.
     - bench ``test=periods``, step "RZ and RO pads of every channel" (a ``TSET`` read
       in each group's check state)
     - fixed
   * - M7
     - The specification did not say when ``GROUP_STATUS`` shows the check's result, nor
       what a stop in the check state leaves. A group that sets ready or error before the
       last channel is judged showed them after a stop in the check.
     - low
     - "Timing-set check": ready and error stay 0 until the last channel is judged, and
       a stop in the check leaves them at 0 with the first failure found so far.
     - bench ``test=commands``, step "stop during the timing-set check"
     - fixed
   * - M8
     - Whether ``ctl_run`` can rise at a group without ``ctl_clear`` was not stated, so
       the check's own start detection could not be judged at the group's ports.
     - low
     - "Top-to-group timing": ``ctl_clear`` is 1 in the first cycle of every run, and
       ``ctl_run`` never rises without it.
     - argument in :doc:`verification`, "Mutants" (the top never makes such a
       sequence)
     - fixed

133 MHz grade
-------------

The grade's plan ("133 MHz grade" in :doc:`plan`) was reviewed before its constraints were
final by a reader who had no part in it, with the requirements, the plan and the
specification. The reader recomputed the budgets and the SRAM offset by hand and ran no
tool. The rows give what the reader showed and what changed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 22 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - G1
     - The reset's ``-min`` of 0.70 ns was release 1.3's figure, but release 1.3's layouts
       reach the groups' reset loads at 0.546 ns at the fast corner, so every hold slack on
       a ``pat_rst_n`` path was overstated by 0.15 ns.
     - high
     - ``-min`` 0.45 ns, the worst early figure less 0.05 ns, in both SDCs and in
       ``signoff/pgc_group_133.toml``.
     - sign-off timing of the group; ``make checks-flat GRADE=133`` at the fast corner
     - fixed
   * - G2
     - The control, request and scan ``-min`` figures (0.00, 0.05 and 0.10 ns) left only
       0.016, 0.001 and 0.036 ns against the worst early arrivals, not the 0.05 ns guard.
     - medium
     - -0.05, 0.00 and 0.05 ns.
     - as G1
     - fixed
   * - G3
     - The read margin used the 6.42 ns arc, while the macro's arc reaches 6.6 ns at the
       slow corner, and took D against the mean of all registers rather than the read
       registers, so the least offset (0.5 ns) was too small.
     - medium
     - The window is derived from the 6.6 ns arc and the read registers' own arrival,
       for each level: 0.68 to 3.77 ns in the group and 0.76 to 3.67 ns at the top.
     - sign-off timing of both levels; the clock reports of both levels
     - fixed
   * - G4
     - The SRAM input slack left out the late derate on the data path (4.4 ns in place of
       4.28 ns), and the plan used two setup figures for the read register.
     - low
     - Constant and bound corrected, and 0.33 ns used throughout.
     - plan
     - fixed
   * - G5
     - ``A_DOUT``'s hold at the fast corner was left to sign-off, although the group's
       offset doubles.
     - medium
     - Worked out on a trial tree: D is 0.69 ns at the fast corner and the hold slack
       1.48 ns.
     - sign-off timing (``hold/func/fast``) of the group; flat timing at the fast corner
     - fixed
   * - G6
     - The one path that fails on release 1.3's layouts at 7.5 ns (fetch to vector memory,
       -0.019 ns) had no closure step, and an added register there would break the vector
       gap of 4 at period 4.
     - medium
     - The top is synthesized and repaired at 7.5 ns; the RTL is not changed; the run
       inputs' hold is held to 0.05 ns in flat timing.
     - sign-off timing of the top; ``make checks-flat GRADE=133``
     - fixed
   * - G7
     - The toggle rule of two cycles becomes 15 ns at 7.5 ns (17 ns at 8.5 ns), so a drive
       pad toggles at up to 66.7 MHz, a change that the chip's pad ring must take.
     - medium
     - The plan and :doc:`integration` state the spacing in ns for both grades. The pad
       ring's rate is the chip's to confirm; the RTL keeps the two-cycle rule.
     - :doc:`integration`
     - open for the chip
   * - G8
     - "Every path loses exactly 1 ns" was wrong for ``fab_clk``, shift and hold.
     - low
     - Limited to setup on ``pat_clk`` paths and bounds set to the period.
     - plan
     - fixed
   * - G9
     - The top's budgets did not say that they count from the registers' mean arrival, and
       the status row gave no figure.
     - low
     - Reference point stated; the status slack comes from the grade's flat timing.
     - ``make checks-flat GRADE=133``
     - fixed
   * - G10
     - Figures in ns that follow the pattern period (25.5 ns for a fabric reset to reach the
       pattern domain, the reset's pattern edges) were given only at 8.5 ns.
     - low
     - The grade's values are given in the plan.
     - plan
     - fixed
   * - G11
     - A skew figure that counted the SRAM clock pins would read the planned offset as
       skew.
     - low
     - The clock reports give the SRAMs apart, and skew is over registers and gates.
     - ``make checks-clock-group GRADE=133``
     - fixed
   * - G12
     - The sensor runs at 133 MHz, and the data sheet's clock rate and the conversion
       time against ``THERM_INTERVAL`` at 240 ns were not considered.
     - low
     - The data sheet gives no maximum clock rate and the conversion is counted in
       cycles, so the sensor is taken to run at 133 MHz; :doc:`integration` says so.
     - :doc:`integration`
     - open for the chip
   * - G13
     - Spare cells, the antenna diodes at the group's inputs, power and IR drop at 7.5 ns,
       the SRAM's pulse widths, the frozen top ports and the CI time were not yet in the
       plan.
     - medium
     - Added to the plan: spare cells and diodes with their counts and places, power and
       IR scaled from release 1.3 as estimates, the pulse width check, the committed DEF
       of release 1.2's die and ports as the frozen start, and CI's grade steps.
     - ``make signoff``; sign-off checks ``power``, ``ir``, ``frozen``, ``slack``;
       ``make checks-antenna GRADE=133``; CI
     - fixed
   * - G14
     - The power grid section called the SRAM stripes' 2 mV "0.17% of the top's share"; it
       is 0.17% of the supply and about 8% of the top's 24 mV share, and 2.2 mV at 7.5 ns.
     - low
     - Wording and the 7.5 ns figure corrected.
     - plan; sign-off ``ir`` of the top
     - fixed
