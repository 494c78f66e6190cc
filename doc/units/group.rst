Socket group
============

The socket group ``pgc_group`` turns each broadcast vector into edges on its 32 drive
channels, samples its 64 compare inputs at the strobe edges of channels 0 to 7, masks
them and compacts each socket's samples into a MISR with a fail counter and a first-fail
index. It also holds the group's configuration registers, its copy of ``PERIOD`` and the
timing-set check that runs when ``ctl_run`` rises. The ports and registers are those of
"Group ports" and "Group registers" in :doc:`../interface`. The group has no parameter,
so the four placed copies are one netlist.

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - placed
     - function
   * - ``pgc_group``
     - 1
     - pin cluster
     - run and clear registers, vector input register, vector phase and its copies,
       per-vector controls shared by the channels
   * - ``pgc_channel``
     - ``g_channel[0..31].u_channel``
     - west edge, southern half, in pin order
     - timing sets and format, per-set edge match, pad decision, drive and enable pad
       registers, compare strobe on channels 0 to 7
   * - ``pgc_mask_table``
     - ``u_mask_table``
     - north-east corner
     - two 512x64 SRAMs, their control and read data registers, ``STATIC_MASK``
   * - ``pgc_compare``
     - ``u_compare``
     - west edge, northern half
     - compare input and strobe registers, expected values, mask and compare stage,
       vector index, event registers at the pin cluster
   * - ``pgc_misr``
     - ``g_misr[0..7].u_misr``
     - beside each socket's compare pins
     - ``MISR[s]``, ``FAIL_COUNT[s]``, ``FIRST_FAIL[s]``
   * - ``pgc_group_regs``
     - ``u_regs``
     - pin cluster
     - request register, decode and refusals, ``PERIOD``, channel and MISR read trees,
       read word and response registers
   * - ``pgc_tset_check``
     - ``u_check``
     - pin cluster
     - toggle-rule check at run start, ``GROUP_STATUS``, ``evt_ready`` and ``evt_error``

The scan ports are declared with ``scan_out`` tied low, and the chains are stitched
after placement. ``test_mode`` and ``scan_in`` are not read in the RTL. Every clock gate
takes ``scan_en`` as its test enable.

Vector path
-----------

A vector issued by the top at edge T reaches the group's vector input register at edge
T+2. The edge at offset e of that vector changes the pads at edge T+5+e, so the drive
latency at offset 0 is 5 cycles in every group.

.. list-table::
   :header-rows: 1

   * - edge
     - registers
     - unit
   * - T+2
     - vector input register ``vec_q`` and its valid bit, vector phase set to 0
     - ``pgc_group``
   * - T+3
     - per-vector controls (one-hot set select, I/O enable value, edge and window strobe
       mode), drive bit of each channel, SRAM address and control registers
     - ``pgc_group``, ``pgc_channel``, ``pgc_mask_table``
   * - T+3+e
     - match bits: for every timing set, drive-on, data and strobe field equal to phase e
     - ``pgc_channel``
   * - T+4+e
     - pad decision: load and value of the drive pad and of the enable pad, and the
       compare strobe of channels 0 to 7
     - ``pgc_channel``
   * - T+5+e
     - drive and enable pad registers, compare input and strobe registers, mask register
       at the SRAM (for e = 0)
     - ``pgc_channel``, ``pgc_compare``, ``pgc_mask_table``

The vector phase counts from 0 at T+2 and stops at P-1 on the group's own ``PERIOD``.
Every match bit is gated by the phase being active, so edges and strobe windows end with
the period even when the next vector is late. The counter keeps a private register, and
four kept copies of its next state (``g_phase[0..3]``) each drive the 72 comparators of
eight channels.

Each channel compares all of its timing sets with the phase in every cycle and registers
three match bits per set. The vector's set is selected from those bits at T+4. This
replaces a register of the selected set's 18 edge bits and drive bit at T+3. A channel
then has 52 flip-flops instead of 64 at ``TIMING_SETS`` = 2 (384 fewer in the group), and
73 instead of 82 at ``TIMING_SETS`` = 3. Synthesis of one channel at 3 to the slow-corner library (Yosys and ABC, no placement,
an estimate) gave 5,510 um2 against 5,662 um2 before scan insertion, which widens the
difference by about 130 um2 per channel, and a longest path of 1.07 ns against 1.41 ns.
It costs 9 more cells per channel and comparators that switch in every cycle.

.. list-table::
   :header-rows: 1

   * - format
     - enable pad at the drive-on edge
     - drive pad at the data edge
     - drive pad at the strobe edge
   * - off
     - 0
     - 0
     - kept
   * - NRZ
     - 1
     - drive bit
     - kept
   * - RZ
     - 1
     - drive bit
     - 0
   * - RO
     - 1
     - drive bit
     - 1
   * - I/O
     - 1 when ``strobe_mode`` is 0, else 0
     - drive bit
     - kept

A data edge and a return edge in the same cycle cannot pass the check, and the data edge
wins so that the pad stays defined. A vector whose ``tset`` does not exist selects no set,
so it moves no pad and takes no sample.

Compare path
------------

The compare input register takes ``skt_compare`` at every edge, and the strobe register
takes the strobes of channels 0 to 7 with it, so both hold the sample edge E. In edge
mode the strobe of channel c is 1 for E = T+5+s, and in window mode for every E from
T+5+s to T+5+P-1.

.. list-table::
   :header-rows: 1

   * - edge
     - registers
     - unit
   * - E
     - compare inputs (64) and strobes (8)
     - ``pgc_compare``
   * - E+1
     - masked sample bits of each socket, fail bit of each socket, any-sample bit
     - ``pgc_compare``
   * - E+2
     - ``MISR[s]``, ``FAIL_COUNT[s]``, ``FIRST_FAIL[s]``, ``evt_strobe``, ``evt_fail``
     - ``pgc_misr``, ``pgc_compare``

The compare pin to MISR latency is 2 cycles after the input register, and the top samples
the events at E+3. The expected values are loaded from ``vec_q`` at T+5 and the vector
index at T+6, so each holds its vector's value for exactly the cycles in which that
vector's samples pass the stage that uses it. A masked sample still steps the MISR with a
0 bit and counts in ``evt_strobe``, and it never fails.

Each MISR and its fail counter share one clock gate, enabled by the any-sample bit or the
clear. The first-fail register has its own gate, enabled by the clear or by the first
failing sample of the run. The counter stops at 65,535.

``VECTOR_INDEX`` counts a vector at T+6, when its index is loaded for the MISR stage.
``ctl_clear`` clears it with the MISRs, the counters and the first-fail registers.

Mask timing
-----------

Entry e of the mask table is in SRAM ``g_ram[e / 512]`` at address ``e % 512``. The
address and control pins come straight from registers cleared by ``rst_n``, and the read
data pins go straight into a gated register at the macro, so the SRAM's clock-to-output
of 6.4 to 6.6 ns has no logic after it.

For the vector issued at T the mask is needed and available as follows:

* The SRAM address register loads ``mask_index`` from ``vec_q`` at T+3, and the SRAM
  samples it at T+4.
* The read data register loads the entry at T+5 and holds it until the next vector's
  entry loads at T+5+P.
* The first sample of the vector is at E = T+5 (offset 0), so the first compare stage
  that needs the entry is at T+6.
* The last sample is at E = T+4+P (offset P-1, window mode), so the last compare stage
  that needs it is at T+5+P.

The entry is therefore in the register from the edge before its first use to the edge of
its last use. There is no slack at either end, and none is needed, because the register
is loaded only by the vector reads during a run. The static mask and the 2:1 select
between the two SRAMs lie between the register and the compare stage.

Back-to-back vectors k and k+1 at P = 4 with window strobes at offset 0, with vector k
issued at edge 0:

.. list-table::
   :header-rows: 1

   * - edge
     - vector input register
     - SRAM
     - mask register after the edge
     - sample at this edge
     - compare stage at this edge uses
   * - 2
     - k
     -
     -
     -
     -
   * - 3
     - k
     - address k
     -
     -
     -
   * - 4
     - k
     - reads k
     -
     -
     -
   * - 5
     - k
     -
     - k
     - k, offset 0
     -
   * - 6
     - k+1
     -
     - k
     - k, offset 1
     - mask k (sample of edge 5)
   * - 7
     - k+1
     - address k+1
     - k
     - k, offset 2
     - mask k
   * - 8
     - k+1
     - reads k+1
     - k
     - k, offset 3
     - mask k
   * - 9
     - k+1
     -
     - k+1
     - k+1, offset 0
     - mask k (sample of edge 8)
   * - 10
     - k+2
     -
     - k+1
     - k+1, offset 1
     - mask k+1

The expected values follow the same pattern one register earlier. ``vec_q`` still holds
vector k at edge 5, one edge before vector k+1 replaces it at the shortest period.

Configuration
-------------

Every request takes the same path and is answered exactly 6 cycles after ``cfg_req``.

.. list-table::
   :header-rows: 1

   * - edge
     - action
   * - R
     - request register takes ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``
   * - R+1
     - decode, value checks and refusal, commit pulses, channel tree slot, MISR tree
       select
   * - R+2
     - timing-set, format, static-mask and ``PERIOD`` banks load through their gates,
       SRAM control registers load, channel tree and MISR tree registers load
   * - R+3
     - read word register, SRAM access
   * - R+4
     - SRAM read data register
   * - R+5
     - ``cfg_ack``, ``cfg_error`` and ``cfg_rdata``, which is 0 outside the acknowledgement

The refusal of a guarded access (a timing-set, format, static-mask or ``PERIOD`` write,
or any mask-table access) uses the ``ctl_run`` pin at R+1, the same pin and edge that
load the group's run register. An access decided at an edge where ``ctl_run`` is 0
commits one edge later, no later than the edge at which the run register rises, and the
check reads its first channel two edges after that. So the check always judges the
values that the run will use, and every later write is refused. Addresses that do not
exist, timing sets at or above ``TIMING_SETS``, format codes above 4, ``PERIOD`` values
outside 4 to 64 and writes to read-only registers are refused too. A refused access
changes nothing and reads 0.

The group has 128 clock gates at ``TIMING_SETS`` = 2 (160 at 3), one for each of these
banks:

* every timing set of every channel, and every channel's format
* every socket's static mask, and ``PERIOD``
* the request register, the channel and MISR tree registers and the read word register
* the vector input register
* the SRAM write word, and the read data register of each SRAM
* every socket's MISR with its fail counter, and every socket's first-fail register

Every gate also opens while the reset is asserted, so a gated register takes its reset
value at a clock edge even in a simulation where the reset never falls (a 2-state start
with the reset low).

Reads of the channels go through one AND-OR tree: a channel drives its sets and format
only when its select is 1, and the tree output is registered at R+2 in ``u_regs``. The
timing-set check uses the same tree one channel per cycle. A host read of ``TSET`` or
``FORMAT`` takes the slot and the check waits one cycle. The MISR tree works the same
way, with ``read_item`` choosing ``MISR``, ``FAIL_COUNT`` or ``FIRST_FAIL`` in every
socket. A result register read during a run gives its value at R+2 (``MISR``,
``FAIL_COUNT``, ``FIRST_FAIL``) or at R+3 (``GROUP_STATUS``, ``VECTOR_INDEX``).

Timing-set check
----------------

The check starts at the edge at which the group's run register rises, and again when
``ctl_clear`` arrives while the run register is 1. It requests channels 0 to 31 in turn on
the channel tree and judges one channel per cycle in this pipeline:

.. list-table::
   :header-rows: 1

   * - edge after the start X
     - step
   * - X+2
     - channel 0 granted on the tree
   * - X+3
     - its sets and format in the tree register
   * - X+4
     - failing pairs registered, ``TIMING_SETS`` x ``TIMING_SETS`` bits
   * - X+5
     - first failure recorded
   * - X+36
     - channel 31 recorded, ``evt_ready`` or ``evt_error`` loaded

The result is out 37 cycles after ``ctl_run`` rises at the group's pin. Each host read of
``TSET`` or ``FORMAT`` in that time adds one cycle, and the hub waits for each answer, so
the check ends within 44 cycles.

For a channel with format f, the pair (a, b) fails when any of these holds:

* A field of set a or set b that f uses is at or above P. Every format but off uses
  drive-on and data, and the strobe field is used by RZ and RO and, in every format, on
  channels 0 to 7.
* f is RZ or RO, and ``strobe_a < data_a + 2``.
* f is NRZ or I/O, and ``data_a > data_b + P - 2``.
* f is RZ or RO, and ``strobe_a > data_b + P - 2``.
* f is I/O, and ``on_a > on_b + P - 2``.

The sums ``data_b + P - 2`` and ``on_b + P - 2`` are formed once per set. The first
failing channel is the lowest one, and its first failing pair is the lowest
``a * TIMING_SETS + b``, which is the order (0,0), (0,1), ... (1,0) of the specification.
``GROUP_STATUS`` keeps the result after ``ctl_run`` falls, until the next start, a
``ctl_clear`` or a reset. ``evt_ready`` and ``evt_error`` fall with the run register.
When ``ctl_run`` falls during the check, the check stops and ``GROUP_STATUS`` stays 0.

Internal interfaces
-------------------

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - timing
   * - ``vec_valid_q``, ``vec_q``
     - ``pgc_group``
     - channels, mask table, compare
     - loaded at T+2, held until the next vector
   * - ``channel_phase[g]``, ``channel_phase_active[g]``
     - ``pgc_group``
     - channels 8g to 8g+7
     - phase e in the cycle after T+2+e
   * - ``set_select_q``, ``io_enable_q``, ``edge_strobe_q``, ``window_strobe_q``,
       ``vector_active_q``
     - ``pgc_group``
     - channels
     - loaded at T+3, held for the vector
   * - ``channel_strobe[7:0]``
     - channels 0 to 7
     - compare
     - loaded at T+4+s
   * - ``mask[63:0]``
     - mask table
     - compare
     - entry and static mask of the vector, from T+5 to T+5+P
   * - ``stage4_q``, ``stage5_q``
     - ``pgc_group``
     - compare
     - load the expected values at T+5 and the index at T+6
   * - ``sample``, ``sample_data``, ``sample_fail``, ``vector_index``
     - compare
     - MISRs
     - loaded at E+1
   * - ``clear_q``, ``run_q``
     - ``pgc_group``
     - compare, MISRs, check
     - ``ctl_clear`` and ``ctl_run`` one edge later
   * - ``tset_write``, ``format_write``, ``static_write``, ``write_data``
     - ``u_regs``
     - channels, mask table
     - gate enables at R+1, banks load at R+2
   * - ``mask_access``, ``mask_write``, ``mask_addr``, ``mask_rdata``
     - ``u_regs``, mask table
     - mask table, ``u_regs``
     - access pulse at R+1, read word from R+4
   * - ``config_select``, ``channel_config``
     - ``u_regs``, channels
     - channels, ``u_regs``
     - select in the cycle after the slot edge, tree register one edge later
   * - ``check_request``, ``check_channel``, ``check_grant``, ``config_word``
     - check, ``u_regs``
     - ``u_regs``, check
     - grant in the request cycle, sets and format two edges after the grant edge
   * - ``misr_select``, ``misr_item``, ``misr_word``
     - ``u_regs``, MISRs
     - MISRs, ``u_regs``
     - select from R+1, tree register at R+2
   * - ``group_status``, ``vector_count``, ``period``, ``static_mask``
     - check, compare, ``u_regs``, mask table
     - ``u_regs``, ``pgc_group``, check
     - registers, read at R+3

Long paths
----------

The paths that cross the group run from register to register with little logic between:
the vector input register to the channels at the west edge (T+2 to T+3), the phase copies
to the channel comparators, the channel strobes to the compare registers in the northern
half, the mask register at the north-east corner to the compare stage, the compare stage
to the event registers at the pin cluster, and the read trees from the decision
registers out to the channels and MISRs and back to the tree registers. The reset input
reaches every flip-flop's clear and, through one OR gate, every clock gate's enable.

Size
----

Yosys ``synth -top pgc_group`` (generic cells, after ``read_slang`` of the group's
files) and the same netlist mapped with ABC to the slow-corner library without placement,
buffering or scan, so the mapped figures are estimates. Both counts include the 2 SRAMs
and the clock gates.

.. list-table::
   :header-rows: 1

   * - ``TIMING_SETS``
     - flip-flops
     - clock gates
     - generic cells
     - mapped cells
     - mapped area, um2
   * - 2
     - 3,050
     - 128
     - 14,533
     - 9,888
     - 220,817
   * - 3
     - 3,748
     - 160
     - 18,908
     - 12,579
     - 276,183
   * - 4
     - 4,446
     - 192
     - 23,445
     - 15,163
     - 330,327

Flip-flops by unit at ``TIMING_SETS`` = 3, from the same run with the hierarchy kept
(``read_slang --keep-hierarchy``). These cell counts leave out the clock gates and the
SRAMs, and they add up to 18,731 because the units are optimized separately.

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - flip-flops
     - generic cells
   * - ``pgc_channel``
     - 32
     - 2,352 (73 each, 75 on channels 0 to 7)
     - 10,360
   * - ``pgc_misr``
     - 8
     - 584
     - 3,008
   * - ``pgc_mask_table``
     - 1
     - 242
     - 436
   * - ``pgc_group_regs``
     - 1
     - 233
     - 3,088
   * - ``pgc_compare``
     - 1
     - 187
     - 631
   * - ``pgc_group``
     - 1
     - 102
     - 153
   * - ``pgc_tset_check``
     - 1
     - 48
     - 1,055
