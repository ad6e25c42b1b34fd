.. ============================================================================
.. specification.rst
.. Design specification, floorplan and clocking
.. ============================================================================

=====================================
Mantella-FMU Design Specification
=====================================

1 Design
========

Mantella-FMU is the guided keypoint-descriptor matcher of the surround-camera
localization processor. It is hardened as one flat ASAP7 macro,
``mantella_fmu``, and the chip carries four instances, one per camera, abutted
west to east. In each frame the keypoint detector loads up to 512 keypoints,
each with a position and a 64-byte signed descriptor. The host then sends up
to 256 landmarks down the landmark chain that runs through the four
instances. For each landmark the macro tests the keypoints in the grid cells
under its elliptical gate, forms the exact squared L2 distance from each
survivor's descriptor to the landmark's, keeps the best and second best and
applies the ratio test. A conflict table holds the best landmark of each
keypoint, and a final pass sends only mutual-nearest pairs on the result
stream.

All matching logic runs on the core clock ``clk`` at 1.0667 GHz (0.9375 ns),
or at 1.2 GHz (0.8333 ns) in release 2.0 (Section 17).
The AHB-Lite configuration port runs on the fabric clock ``hclk`` at 400 MHz,
asynchronous to ``clk``. The ports, records, registers, number formats and
matching rules are defined in the Mantella-FMU Interface Specification and
are not repeated here. The reference model and the RTL follow that document
bit for bit.

1.1 Frame sequence
------------------

A frame passes through four phases in the core domain, Load, Match, Final and
Done (Mantella-FMU Interface Specification, Section 4.1). Nothing is taken
from the keypoint stream or the chain until software has written the
configuration and set ``CTRL.ENABLE``, and until then the chain forwards all
beats.

Load
   Keypoint records arrive sorted by grid cell and are numbered in order of
   arrival. The loader writes each kept keypoint's descriptor into its bank
   and its position into ``u_kp_pos``. A keypoint numbered below 512 that is
   dropped keeps its number and is stored with its valid bit clear, so a
   match names the keypoint by its place in the detector's stream. The
   loader also writes all 256 cell-index entries in cell order and clears
   ``u_conflict`` and ``u_lm_result``, so nothing survives from an earlier
   frame or from power-up. Load ends when the end-of-frame record has been
   taken and these writes are complete.

Match
   Own landmark beats leave the forward buffer at its head into three
   landmark slots. Each complete landmark is gated, its survivors' descriptors
   are fetched and compared, and the tracker writes its result word. Match
   ends when the landmark end-of-frame token has passed the pipeline after
   the last landmark's result write.

Final
   The final pass reads the landmark results in landmark order, checks each
   passing landmark against the conflict table and sends a pair record for
   each mutual pair within the distance ceiling. One terminator record ends
   the result stream of each frame, so a frame with no pair still ends.

Done
   The terminator's handshake sets ``STATUS.FRAME_DONE`` and raises ``irq``
   when enabled. Software clears the bit to start the next Load.

An abort drains the pipelines, discards the open input stream through its
end-of-frame record and then enters Load with its clears (Mantella-FMU
Interface Specification, Section 8). Stale stream beats and conflict-table
writes still in flight therefore cannot reach the next frame.

1.2 Lanes
---------

The distance array has L lanes (parameter ``LANES``, read in ``HWCFG``) and
takes one candidate every 64/L cycles. L must divide both the 64-byte
descriptor and the 32-byte bank row, so it is 16 or 32. The RTL default is
32. After the first synthesis, L is set to the value whose placed cell count
comes nearest 48,000, counting placed standard cells without tap, decap and
fill cells. The trial netlist placed 30,292 cells at L = 16 and 32,883 at
L = 32 (run r01), so L is 32.

2 Units
=======

2.1 Functions and rates
-----------------------

The RTL has one module per unit, one module per file. The units are listed in
the following table with their rate at L = 32, the cell count estimated at
L = 32 before scan, clock tree and repair, and the count measured in the
synthesized netlist, which is the same in runs r07 to r09.

.. list-table::
   :header-rows: 1
   :widths: 18 44 14 12 12

   * - Unit
     - Function
     - Rate
     - Estimate
     - Synthesized
   * - ``fmu_chain``
     - West input registers, ten-entry ordered forward buffer that own beats
       also pass, east output registers, credit counter
     - one beat a cycle
     - 3,000
     - 2,843
   * - ``fmu_lm_intake``
     - Three landmark slots filled from the head of the forward buffer,
       headers, query writes into the array, landmark hand-off to the gate
     - one beat a cycle
     - 1,000
     - 716
   * - ``fmu_kp_loader``
     - Cell of each keypoint, order and range checks, writes to the banks,
       ``u_kp_pos`` and ``u_cell_index``, clears of ``u_conflict`` and
       ``u_lm_result``
     - one beat a cycle
     - 1,500
     - 1,763
   * - ``fmu_gate``
     - Cell range of each gate, cell-index prefetch, position reads, two
       Mahalanobis pipelines, survivor FIFO of at least 16 entries
     - two keypoints a cycle
     - 6,000
     - 9,848
   * - ``fmu_fetch``
     - Descriptor row reads from the four banks, bank read multiplexer, row
       register at the array
     - one row a cycle
     - 1,500
     - 1,632
   * - ``fmu_dist_array``
     - L lanes (``fmu_sqdiff_lane``), adder tree, accumulator, query
       registers for three landmarks
     - one candidate every 64/L cycles
     - 18,000
     - 8,312
   * - ``fmu_tracker``
     - Best and second best per landmark, ratio test, result write,
       conflict-table read and write with forwarding
     - one candidate every 64/L cycles
     - 2,500
     - 1,828
   * - ``fmu_final_pass``
     - Mutual-nearest check, distance ceiling compare, pair and terminator
       records, result FIFO
     - one landmark a cycle
     - 1,000
     - 1,124
   * - ``fmu_ctrl``
     - Frame sequencer, register file with ``DIST_MAX`` and its engine copy,
       counters, interrupt source
     -
     - 2,000
     - 1,061
   * - ``fmu_ahb_bridge``
     - AHB-Lite slave on ``hclk``, 22-bit held write word, request and
       acknowledge handshake to the core domain
     -
     - 1,000
     - 268
   * - ``mantella_fmu``
     - SRAM port multiplexers by phase, reset synchronizers
     -
     -
     - 546
   * - Shared
     - Logic that feeds, and is fed by, more than one unit
     -
     -
     - 49
   * - Total
     -
     -
     - 37,500
     - 29,990

The synthesized counts are generated by ``flow/unit_cells.py`` from the
synthesized netlist of runs r07 to r09 (``make unit-cells``) and copied into
the table. The functions are those of release 1.1 and the counts those of
release 1.0, because release 1.1 is made on the 1.0 layout (Section 14).
They count standard cells only. In the flat netlist only the registers and
clock gates keep the prefix of their unit's instance (``u_gate.`` for
``fmu_gate``, and ``u_array.`` for the distance array with its lanes). The
script counts every other cell with the one unit whose registers it feeds,
or else with the one unit that feeds it, and counts the rest as shared.

The distance array came out at less than half of its estimate and the gate
at about 1.6 times its own. L = 32 is the largest lane count (Section 1.2),
and the lane-count study of run r01 kept it because it came nearest the plan,
so the planned 48,000 placed cells cannot be reached without adding logic. The
planned size is therefore corrected to the measured count of run r09, which
is 29,990 synthesized cells and 34,819 placed cells after scan, the clock
tree and repair, counted as in Section 1.2. Nothing is added to approach the
first estimate.

The rates fit together as follows at L = 32. The array takes a candidate
every two cycles, and the fetcher reads the candidate's two 32-byte rows from
its bank on consecutive cycles. The tracker makes one read and one write of
``u_conflict`` per candidate, so this single-port macro is busy in every
cycle of sustained matching (every second cycle at L = 16). The gate reads
one ``u_kp_pos`` word, which holds two keypoints, per cycle. A cell whose
first keypoint has an odd number needs one more read, so at two keypoints per
cell the gate averages 1.5 reads per cell and tests about 1.33 keypoints a
cycle. The gate therefore keeps up with the array when at least
0.5 / 1.33 = 37.5% of the tested keypoints pass (18.75% at L = 16). This is
needed but not enough, because each landmark also holds a slot.

A landmark holds one of the three slots from the first beat of its record to
its result write. With one cell under its gate and one candidate this takes
N = 34 cycles at L = 32, made up as in the following table. At L = 16 it takes
36, because the fetcher and the array take two more parts.

.. list-table::
   :header-rows: 1
   :widths: 84 16

   * - Stage
     - Cycles
   * - Intake takes the five beats, marks the slot ready and hands the
       landmark on
     - 6
   * - Gate box, cell walk, cell-index read, row range, position read, five
       test stages and survivor queue
     - 16
   * - Fetcher item register and the reads of the two rows
     - 3
   * - Array stages and output register
     - 5
   * - Tracker end and result registers, result write, first beat of the
       next record into the freed slot
     - 4
   * - Total
     - 34

The gate reads one cell-index word a cycle, so each further cell under the
gate adds a cycle, and each further position word of the gate's last row adds
another. With g such cycles and k candidates, which pass the array at 64/L
cycles each, a landmark holds its slot for about N + g + (k - 1) x 64/L
cycles. An instance therefore finishes at most one landmark every N/3 = 11.3
cycles at one cell and one candidate (12.0 at L = 16), and more slowly with
larger gates. The array is kept busy only when the landmarks' candidates
cover that time, that is when 3k x 64/L >= N + g + (k - 1) x 64/L, or
k >= 8 + g/4 at L = 32 (k >= 4 + g/8 at L = 16). A gate of 3 x 3 cells with
two keypoints in each has g = 10 and needs about 10.5 candidates. Empty and
one-candidate landmarks, and landmarks with about ten candidates under larger
gates, leave the array idle however many keypoints pass.

2.2 Wrappers
------------

SRAMs, clock gates and synchronizers are instantiated only through the
wrappers in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Wrapper
     - Ports
     - Contents
   * - ``fmu_sram_256x256``
     - ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata``, ``rdata``
     - ``fakeram7_256x256``, instance ``u_macro``
   * - ``fmu_sram_256x64``
     - as above
     - ``fakeram_256x64``, instance ``u_macro``
   * - ``fmu_sram_256x34``
     - as above
     - ``fakeram7_256x34``, instance ``u_macro``
   * - ``fmu_clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gclk``
     - ``ICGx2_ASAP7_75t_L`` (pins ``CLK``, ``ENA``, ``SE``, ``GCLK``)
   * - ``fmu_sync``
     - ``clk``, ``rst_n``, ``d``, ``q``
     - two-stage synchronizer
   * - ``fmu_reset_sync``
     - ``clk``, ``rst_n_async``, ``rst_n``
     - two stages, asynchronous assertion, synchronous release

The top module ``mantella_fmu`` instantiates the units and the eight SRAM
wrappers, multiplexes each SRAM port between the units by phase, and forms
``test_enable`` as ``test_mode`` or ``scan_en``.

3 Memories
==========

3.1 Macros
----------

The eight SRAM macros are the kit's abstract models. They are listed in the
following table. The wrapper instance carries the name given.

.. list-table::
   :header-rows: 1
   :widths: 28 20 16 36

   * - Instance
     - Macro
     - W x H (um)
     - Contents
   * - ``u_desc_bank0`` to ``u_desc_bank3``
     - ``fakeram7_256x256``
     - 33.25 x 84
     - descriptors, keypoint k in bank k mod 4
   * - ``u_kp_pos``
     - ``fakeram_256x64``
     - 16.72 x 42
     - positions, two keypoints per word
   * - ``u_conflict``
     - ``fakeram_256x64``
     - 16.72 x 42
     - conflict table, two keypoints per word
   * - ``u_lm_result``
     - ``fakeram_256x64``
     - 16.72 x 42
     - one result word per landmark
   * - ``u_cell_index``
     - ``fakeram7_256x34``
     - 8.93 x 42
     - first keypoint and count of each grid cell

All eight macros are single-port, with one read or one write per cycle and
no write mask, so a write replaces the whole word. Read data is valid only
in the cycle after the read. A unit therefore issues a read only when it can
take the data in that cycle. Each macro has all its pins on its left edge in
M4 and obstructs M1 to M4, so signal routes may cross it on M5 to M7.

The owner of each macro port in each phase is given in the following table.
The port is idle in Done.

=========  ================================================================
Phase      Accesses
=========  ================================================================
Load       ``fmu_kp_loader`` writes the banks, ``u_kp_pos`` and
           ``u_cell_index`` and clears ``u_conflict`` and ``u_lm_result``
Match      ``fmu_gate`` reads ``u_cell_index`` and ``u_kp_pos``,
           ``fmu_fetch`` reads the banks, ``fmu_tracker`` reads and writes
           ``u_conflict`` and writes ``u_lm_result``
Final      ``fmu_final_pass`` reads ``u_lm_result`` and ``u_conflict``
=========  ================================================================

3.2 Word layouts
----------------

Keypoint k is stored in bank k mod 4. Its descriptor bytes 32h to 32h + 31
lie in row {k[8:2], h} for h = 0 and 1, with byte i of the half at bits
[8i+7:8i], in the order of the ``kp_data`` beats.

The ``u_kp_pos`` word w holds keypoints 2w and 2w + 1 as given in the
following table.

===========  ==========  =============================================
Bits         Field       Content
===========  ==========  =============================================
[14:0]       x0          column of keypoint 2w, unsigned Q11.4
[29:15]      y0          row of keypoint 2w, unsigned Q11.4
[30]         valid0      keypoint 2w is stored and kept
[46:32]      x1          column of keypoint 2w + 1
[61:47]      y1          row of keypoint 2w + 1
[62]         valid1      keypoint 2w + 1 is stored and kept
[31], [63]               zero
===========  ==========  =============================================

The ``u_cell_index`` word c describes grid cell c as given in the following
table. A cell's range runs from its first kept keypoint to its last kept
keypoint, and dropped keypoints inside the range are present with their
valid bit clear.

=========  ==========  =============================================
Bits       Field       Content
=========  ==========  =============================================
[8:0]      first       number of the first kept keypoint of the cell
[18:9]     count       last kept number minus first kept number plus
                       one (0 to 512), 0 for an empty cell
[33:19]                zero
=========  ==========  =============================================

The ``u_conflict`` word w holds the entries of keypoints 2w (bits [30:0]) and
2w + 1 (bits [62:32]), with bits 31 and 63 zero. An entry has the fields in
the following table.

=========  ==========  =============================================
Bits       Field       Content
=========  ==========  =============================================
[21:0]     distance    distance to the landmark
[29:22]    landmark    landmark number
[30]       valid       the entry holds a landmark
=========  ==========  =============================================

The ``u_lm_result`` word l holds the result of landmark l as given in the
following table.

=========  ==========  =============================================
Bits       Field       Content
=========  ==========  =============================================
[0]        valid       the landmark's result has been written
[1]        pass        the landmark passed the ratio test
[10:2]     best        number of the best keypoint
[32:11]    d1          best distance
[54:33]    d2          second-best distance
[63:55]                zero
=========  ==========  =============================================

While a landmark has fewer than two candidates, d2 is all ones (0x3FFFFF),
and d1 is all ones while it has none. No distance reaches that value, because
the largest is 64 x 255^2 = 4,161,600, below 2^22 - 1 = 4,194,303.

4 Internal interfaces
=====================

4.1 Conventions
---------------

Each unit has ``input logic clk`` and ``input logic rst_n``, where ``rst_n``
is the synchronized core reset and is used only synchronously. Only
``fmu_reset_sync`` has an asynchronous reset. Data-path registers that need
no reset get none, and all control outputs of the macro are known after
reset. SRAM ports in a unit are named ``<name>_ce``, ``<name>_we``,
``<name>_addr[7:0]``, ``<name>_wdata`` and ``<name>_rdata``. ``mantella_fmu``,
``fmu_fetch`` and ``fmu_dist_array`` carry the parameter ``LANES``. A unit
that gates its clock uses ``fmu_clock_gate`` with the top's ``test_enable``
passed down as an input.

All hand-offs below are valid and ready unless a strobe or pulse is stated.
``phase[1:0]`` from ``fmu_ctrl`` is 0 Load, 1 Match, 2 Final and 3 Done.

4.2 Landmark hand-off
---------------------

``fmu_lm_intake`` offers landmarks to ``fmu_gate`` in order of arrival, each
once all five beats are in its slot and its query is written. After the last
landmark it offers one frame-end token, and only after the landmark
end-of-frame record has been taken off the chain. The signals are given in
the following table.

=====================  =====  ===================================================
Signal                 Width  Meaning
=====================  =====  ===================================================
``lm_valid``           1      landmark or token offered
``lm_ready``           1      from the gate, taken
``lm_slot``            2      slot of the landmark (0 to 2)
``lm_index``           8      landmark number
``lm_frame_end``       1      frame-end token, which has no slot
``lm_u``, ``lm_v``     17     predicted pixel, signed Q12.4
``lm_hw_x``,           11     gate half-widths, unsigned Q7.4
``lm_hw_y``
``lm_a``, ``lm_b``,    16     information terms, signed Q2.13
``lm_c``
=====================  =====  ===================================================

4.3 Query load and slot release
-------------------------------

``fmu_lm_intake`` writes each descriptor beat into the array's query register
of its slot with the signals in the following table. It writes a slot only
while the slot is free or filling, never while the array may read it.

=====================  =====  ===================================================
Signal                 Width  Meaning
=====================  =====  ===================================================
``q_we``               1      write strobe
``q_slot``             2      slot
``q_beat``             2      descriptor beat b, bytes 16b to 16b + 15
``q_data``             128    descriptor bytes, byte i at bits [8i+7:8i]
``slot_release``       1      pulse from the tracker, the slot is free again
``slot_release_id``    2      slot being released
=====================  =====  ===================================================

The tracker releases a slot when the landmark's result word has been written,
at which point its last item has left the array and no later reader needs its
query.

4.4 Survivor stream
-------------------

``fmu_gate`` passes its survivors to ``fmu_fetch`` with the signals in the
following table. The items travel on to the array and the tracker with the
same tags.

=====================  =====  ===================================================
Signal                 Width  Meaning
=====================  =====  ===================================================
``sv_valid``           1      item offered
``sv_ready``           1      item taken
``sv_kp``              9      keypoint number
``sv_has_kp``          1      the item carries a keypoint
``sv_slot``            2      slot of its landmark
``sv_lm_index``        8      landmark number
``sv_lm_end``          1      last item of its landmark
``sv_frame_end``       1      frame-end token
=====================  =====  ===================================================

The end of a landmark travels on its last survivor. A landmark with no
survivor gives one item with ``sv_has_kp`` = 0 and ``sv_lm_end`` = 1. The
array swaps queries between landmarks with no dead cycle. The tracker's
conflict-table update is one read and one write per candidate, and a read of
a word with a write in flight takes the newest data for that word, compared
on the word address (keypoint number >> 1).

4.5 Control signals
-------------------

The remaining signals between the units are given in the following table.
Single-cycle pulses are marked.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Signal
     - From, to
     - Meaning
   * - ``match_done`` (pulse)
     - tracker, ctrl
     - frame-end token reached the tracker after all earlier result writes
   * - ``final_start`` (pulse)
     - ctrl, final pass
     - Final has been entered
   * - ``lm_total[8:0]``
     - intake, final pass
     - number of landmark numbers given in the frame
   * - ``final_done`` (pulse)
     - final pass, ctrl
     - terminator accepted on ``res_*``
   * - ``gate_idle``, ``fetch_idle``, ``array_idle``, ``tracker_idle``
     - each unit, ctrl
     - the unit holds no landmark, candidate or token (abort drain)
   * - ``kp_dropped_inc`` (pulse)
     - loader, ctrl
     - one keypoint dropped
   * - ``lm_count_inc``, ``lm_dropped_inc`` (pulses)
     - intake, ctrl
     - one landmark record taken, one discarded
   * - ``cand_inc`` (pulse)
     - tracker, ctrl
     - one candidate, a survivor with a keypoint
   * - ``match_inc`` (pulse)
     - final pass, ctrl
     - one pair record sent
   * - ``cfg_sx[2:0]``, ``cfg_sy[2:0]``, ``cfg_gate_thr[15:0]``,
       ``cfg_ratio[7:0]``
     - ctrl, units
     - configuration copied at Load entry
   * - ``cfg_dist_max[21:0]``
     - ctrl, final pass
     - distance ceiling copied at Load entry
   * - ``cfg_enable``, ``cfg_instance[1:0]``
     - ctrl, units
     - live register values

``fmu_final_pass`` drives ``res_data`` and ``res_valid`` and reads
``res_ready`` directly.

5 Landmark chain
================

The chain carries one beat a cycle through three registers in each direction.
A beat passes the input register at the west pins, one middle stage near the
centre (the head of the forward buffer or its bypass) and the output register
at the east pins. A credit passes an input register at the east pins, the
credit counter at the middle and the output register at the west pins. The
pin-to-pin latencies and credit rules seen at the ports are those of the
Mantella-FMU Interface Specification, Sections 2.2 and 4.2.

Own beats enter the forward buffer in arrival order with the forwarded beats
and leave at its head into the three landmark slots. An own beat at the head waits for a free slot, and the beats
behind it wait with it. An entry freed by a beat leaving east or into a slot
returns one credit through the counter and the west output register.

The buffer depth of ten covers the credit round trip. A beat that reaches the
receiver's west pins in cycle t frees its entry when it leaves the middle
stage, and its credit appears on the receiver's west pins about three cycles
after t. The credit passes the sender's east input register and counter and
lets the sender put a new beat on its pins about three cycles after that.
Allowing for a beat that waits a cycle or two at the head, a credit returns
in six to eight cycles, so ten entries sustain one beat a cycle with margin.

6 Clocks, resets and crossings
==============================

6.1 Clocks
----------

The two clocks are given in the following table. In shift mode ``scan_en``
and ``test_mode`` are 1. Release 2.0 runs ``clk`` at 0.8333 ns in the
functional mode.

==========  ==========  ==========  =====================================
Clock       func        shift       Sinks
==========  ==========  ==========  =====================================
``clk``     0.9375 ns   10 ns       core registers, clock gates and the
                                    eight SRAM clock pins
``hclk``    2.5 ns      10 ns       AHB-Lite slave and ``irq``
==========  ==========  ==========  =====================================

6.2 Crossings
-------------

A register access crosses from ``hclk`` to ``clk`` by a four-phase request
and acknowledge handshake. The crossings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - Signal
     - Direction
     - Method
   * - access request
     - hclk to clk
     - ``fmu_sync``
   * - address, write data, write flag
     - hclk to clk
     - held stable from before the request rises until the acknowledge is seen
   * - acknowledge
     - clk to hclk
     - ``fmu_sync``
   * - read data and response
     - clk to hclk
     - held stable from before the acknowledge rises until the request falls
   * - frame-done interrupt level
     - clk to hclk
     - ``fmu_sync``
   * - core reset state
     - clk to hclk
     - ``fmu_reset_sync`` on ``hclk``

All paths between the clocks are held to at most one core period (0.9375 ns,
and 0.8333 ns in release 2.0) by a maximum-delay
constraint in place of a setup check. A held value is sampled no earlier than
two destination clock edges after its qualifying request or acknowledge
arrives, which is later than one core period after launch, so this bound lets
it settle before it is used. The asynchronous reset inputs are bounded the
same way, so that an assertion reaches each synchronizer within one core
period.

6.3 Resets
----------

Each reset is active low, asserted asynchronously and released through a
two-stage ``fmu_reset_sync``. Those synchronizer flip-flops are the only ones
with an asynchronous reset, because no ASAP7 scan flip-flop has one. What a
reset of one domain alone does is given in the following table (Mantella-FMU
Interface Specification, Sections 7 and 9).

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Domain in reset
     - Other domain
   * - ``rst_n``
     - Phase, registers, chain and credits, slots, pipelines and counters
       are reset, and the memories keep their contents. ``kp_ready``,
       ``res_valid``, ``chain_e_valid`` and ``chain_w_credit`` are low.
     - The fabric side keeps running. An access pending or arriving during
       the reset ends with ERROR, and the request in flight is withdrawn.
       ``irq`` falls as ``FRAME_DONE`` is cleared.
   * - ``hresetn``
     - The AHB-Lite slave and ``irq`` are reset, with ``hreadyout`` high,
       ``hresp`` OKAY and ``irq`` low. The address-phase capture is not
       reset.
     - The core keeps running and its registers keep their values. A pending
       access is abandoned, and its write may or may not take effect. After
       the release ``irq`` follows the frame-done interrupt level again.

The fabric side learns of the core reset's release through the two ``hclk``
stages of ``u_core_reset_fabric``, which takes ``rst_n`` from the pin, and
the two of the bridge's ``fmu_sync``, and the bridge answers an access at the
edge after it samples the address phase. Counting the rising edges of
``hclk`` after ``rst_n`` rises by the one at which the address phase is
sampled, an access sampled at the first or second edge receives ERROR, one
sampled at the third or fourth can receive either outcome, and one sampled
at the fifth or later is performed. Either outcome at the third or fourth
edge needs a release that meets an edge, so that the first stage resolves
one edge early or late; otherwise the third gives ERROR and the fourth
performs the access.

The address-phase capture of the AHB-Lite slave lies outside the synchronized
fabric reset. After ``hresetn`` rises, the synchronized reset stays asserted
for up to two more ``hclk`` edges. An access presented in that window is
captured, held with ``hreadyout`` low until the slave is running, and then
performed, unless ``rst_n`` is low or its address phase is sampled at the
first to fourth ``hclk`` edge after ``rst_n`` rises, when the counts of
``rst_n`` give its outcome. Without this, an access acknowledged in the window
would be lost.

The counts of ``rst_n`` hold with ``hresetn`` high from one ``hclk`` period or
more before ``rst_n`` rises. While the fabric reset is asserted, the bridge's
synchronizers of the core reset state and of the acknowledge read high, so an
access captured in the release window of ``hresetn`` waits without a request
or an answer. At the first edge after the fabric reset ends, the core reset
state takes the value that its first stage sampled one edge earlier. With both
releases away from an edge, that value still shows the core in reset, and the
counts hold, when ``hresetn`` rises before the first ``hclk`` edge after
``rst_n`` rises; when ``hresetn`` rises after that edge, it shows the core
running, and every access is performed. So with ``hresetn`` released later
than one ``hclk`` period before ``rst_n``, an access sampled at the first to
fourth edge after ``rst_n`` rises can receive either outcome, and one sampled
at the fifth or later is performed. In either case no request is raised
earlier than Section 6.4 gives.

6.4 Minimum reset length and lowest core clock
----------------------------------------------

Each reset must be held low for at least 10 ns in functional mode, and the
core clock must run between 500 MHz and 1.2 GHz. The synchronizers assert at
once and hold their output for two edges after the release, so each
synchronously reset register sees at least one clock edge in reset whatever
the pulse length. The length and the lowest core clock are set instead by the
access handshake. Its request and acknowledge must both be low before the
side that was reset leaves reset, and the core must have left reset before
the fabric side raises the first request after a core reset.

Under ``rst_n`` the fabric side learns of the core reset through
``u_core_reset_fabric``, which asserts at once, and the bridge's ``fmu_sync``
of the core reset state, which adds two ``hclk`` edges. It answers ERROR and
drops the request at the third ``hclk`` edge, at most 7.5 ns after the
assertion. The core's request synchronizer is held in reset meanwhile and
samples the request again only after the release. The core's acknowledge
falls at its first ``clk`` edge in reset.

After the release of ``rst_n`` the fabric side raises a request no earlier
than the fifth ``hclk`` edge, at least 10 ns after the release, once the
release has passed its two synchronizers (Section 6.3). When the release
meets an edge and resolves early, it can be the fourth edge, still 10 ns
after the edge that the release met. By then the core must
have left reset and sampled the request low. Its request synchronizer reads
high through reset, so a request that is already high when the core leaves
reset is never served and the bus hangs. The core leaves reset at the second
``clk`` edge after the release, or at the third when the release meets an
edge, and the skew of ``rst_n`` between the two synchronizers is held under
one core period (0.8333 ns) by the bound of Section 6.2. This needs
3 x T + 0.8333 ns <= 10 ns for a core period T.

Under ``hresetn`` the steps are sequential. They are given in the following
table with their latest time after the assertion at the lowest core clock
(T = 2 ns).

.. list-table::
   :header-rows: 1
   :widths: 76 24

   * - Step
     - Latest (ns)
   * - Fabric side drops the request at its next ``hclk`` edge
     - 2.5
   * - Core side acknowledges an abandoned request that its first stage
       sampled before the request fell
     - 6.5
   * - Core side sees the request low through two ``fmu_sync`` stages and
       one further ``clk`` cycle for metastability
     - 8.5
   * - Core side drops the acknowledge at its next ``clk`` edge
     - 10.5

The fabric's acknowledge synchronizer reads high through reset. Its output
follows the acknowledge again from the sample taken at the second ``hclk``
edge after ``hresetn`` rises, no earlier than 12.5 ns after the assertion of
a 10 ns reset. The abandoned request's handshake must have ended by then. An
acknowledge of it that rises after that sample is taken for the acknowledge
of the next request, which is then lost while the abandoned write takes
effect after it. This needs 2.5 ns + 4 x T <= 12.5 ns.

The ``hresetn`` condition binds, with T <= 2.5 ns, and the lowest core clock
of 500 MHz (T = 2 ns) leaves 2.0 ns of it for wire delay and the
synchronizers' timing. The ``rst_n`` condition then leaves 3.2 ns. The
minimum of 10 ns, which is four ``hclk`` periods, covers the 7.5 ns that
``rst_n`` needs and the 4 x T = 8 ns that ``hresetn`` needs at 500 MHz, and
less at faster clocks. Within these limits the first access after either
reset starts a clean handshake and the access rules of Section 6.3 hold. The
resets may be asserted alone or together and in any order.

7 Timing budgets
================

7.1 Targets
-----------

The specification's limits are given in the following table. Port budgets
count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Limit
   * - Setup
     - SS, 0.63 V, 100 C, 5% OCV, all modes
   * - Hold
     - SS and FF, 5% OCV, all modes
   * - Setup uncertainty
     - 28 ps ``clk``, 75 ps ``hclk``
   * - Hold uncertainty
     - 10 ps
   * - Chain ports, input and output delay
     - 330 ps (abutting neighbour)
   * - Keypoint input delay
     - 515 ps (detector across the die)
   * - Result output delay
     - 420 ps
   * - AHB-Lite input and output delay
     - 1.25 ns
   * - Clock insertion at SS
     - at most 350 ps
   * - Clock skew at SS
     - at most 80 ps
   * - Threshold voltage
     - SLVT at most 32% of cells, LVT unrestricted
   * - Outline
     - 2:1 (W:H) at 53% utilization, fixed at RTL freeze
   * - Routing
     - signals and clocks on M1 to M7, M8 and M9 for power
   * - Static IR drop
     - at most 3% per rail, bump to cell

7.2 Core stage
--------------

A register-to-register stage on ``clk`` at SS has the budget derived in the
following table. The clock derate counts only the clock paths below the last
common buffer, taken as half of the planned insertion on each side. Cell
figures are the kit's SS Liberty for ``SDFHx1_ASAP7_75t_L`` at a moderate
load and slew.

======================================================  ==========
Item                                                    ps
======================================================  ==========
Period                                                  937.5
Setup uncertainty                                       -28.0
Clock derate, 5% of 150 ps on launch and on capture     -15.0
Remaining after clock terms                             894.5
Data path after 5% derate (894.5 / 1.05)                852
Clock to output of the launching flip-flop              -95
Setup of the capturing flip-flop                        -35
Left for logic and wire                                 722
======================================================  ==========

7.3 Bank read and chain hops
----------------------------

The abstract SRAM model gives 218 ps from clock to read data at every corner,
because it holds typical data only. The budget takes 240 ps at SS, 10% over
the model, and marks the figure as an estimate. A bank read to the row
register then leaves 852 - 240 - 35 = 577 ps for the wire from the bank's pin
edge to the centre and the four-way bank multiplexer. Paths into an SRAM leave
852 - 95 - 50 = 707 ps, with the model's 50 ps input setup.

The chain crosses the full width of about 278 um in two register hops of
about 139 um each, from a pin register to the middle stage and on to the other
pin register. Each hop has the 722 ps of Section 7.2 for the buffered route
and the forward buffer's multiplexer. Pipelining cannot shorten this path,
because the pin-to-pin latency is fixed at three registers. Section 8.3 gives where the
stages stand in the layout and each hop's slack.

The port budgets leave little inside the macro. A chain input has
(894.5 - 330) / 1.05 - 35 = 503 ps from its pin to its input register, and a
keypoint input (894.5 - 515) / 1.05 - 35 = 326 ps, so both input registers
stand beside their pins. Outputs are driven from registers at the pins. The
minimum input and output delays are zero, so the macro's hold checks make
each port path hold-safe without help from the neighbour.

7.4 Trial netlist
-----------------

While the trial netlist is timed, the RTL is changed until placed timing at
SS, with scan flip-flops, clock gates, OCV and uncertainty, is within 47 ps
(5% of the period) of closing. The clock tree and repair stages close the
rest.

8 Floorplan
===========

8.1 Outline
-----------

The outline is a 2:1 rectangle at 53% utilization, with cells, tap cells and
macros counted over the core. The estimate in the following table splits the
first estimate of 48,000 placed cells (Section 2.1) into flip-flops, adder
cells and other cells, with the cell areas of the kit's LVT LEF. The
flip-flop count follows from the registers of Section 2.1, chiefly the
forward buffer (about 1,300), the query registers (1,536) and the gate and
array pipelines.

.. list-table::
   :header-rows: 1
   :widths: 46 14 18 22

   * - Item
     - Count
     - Area each (um2)
     - Area (um2)
   * - Scan flip-flops (``SDFHx1``)
     - 7,000
     - 0.3645
     - 2,551.5
   * - Adder cells (``FAx1``, ``XOR2x1``, ``MAJx2``, mean)
     - 6,000
     - 0.17
     - 1,020.0
   * - Other logic, buffers and clock tree (x1 gates to ``BUFx4``, mean)
     - 35,000
     - 0.09
     - 3,150.0
   * - Tap and end cells (``TAPCELL``)
     - 5,000
     - 0.0292
     - 145.8
   * - ``fakeram7_256x256``
     - 4
     - 2,793.0
     - 11,172.0
   * - ``fakeram_256x64``
     - 3
     - 702.24
     - 2,106.7
   * - ``fakeram7_256x34``
     - 1
     - 375.06
     - 375.1
   * - Total
     -
     -
     - 20,521.1

At 53% the core needs 20,521 / 0.53 = 38,719 um2, so H = (38,719 / 2)^0.5 =
139.1 um and W = 278.3 um. Rounded to whole rows this is 515 rows of 0.27 um,
a core of 278.1 by 139.05 um at 53.1%. The macros take 35% of the core and
the standard cells 18%. The die keeps the 2:1 ratio, with the core inset by
the same margin on all sides.

The routed layout of run r09 holds 34,819 placed cells instead of 48,000 and
88% of the estimated cell area, because it has more flip-flops than
estimated and far fewer other cells. The hold repair of Section 9.1 took
461 um2 of cells out after the freeze (run r08). The outline stays fixed, so
the routed utilization is what the cells give, 51.8% in run r09 against the
53% for which the outline was sized. The estimate and the layouts of runs r07
and r09 are compared in the following table. The routed figures are those
of the flow's cell report (``flow/cell_report.py``) on the final layout.

=========================================  ========  ========  ========  ========  ========  ========
Item                                       Estimate  r07       r09       Estimate  r07       r09
                                           (count)   (count)   (count)   (um2)     (um2)     (um2)
=========================================  ========  ========  ========  ========  ========  ========
Flip-flops                                 7,000     8,405     8,405     2,551.5   3,067.3   3,068.0
Logic, clock gates, buffers, clock tree    41,000    32,036    26,414    4,170.0   3,303.2   2,825.6
Placed cells                               48,000    40,441    34,819    6,721.5   6,370.5   5,893.6
Tap and end cells                          5,000     5,449     5,449     145.8     158.9     158.9
=========================================  ========  ========  ========  ========  ========  ========

At RTL freeze the same arithmetic was done with the routed cell area of run
r05, which is 6,494.5 um2 of standard cells and tap cells and 13,653.8 um2 of
macros, 20,148.3 um2 in all. At 53% the core needs 38,016 um2. A 2:1 die with
the core inset by 1.08 um on every side then gives the fixed outline of the
following table, at 52.9% utilization with the cells of run r05.

=============  ======================  =============
Item           Width x height (um)     Area (um2)
=============  ======================  =============
Die            279.18 x 139.59         38,971
Core           277.02 x 137.43         38,071
=============  ======================  =============

The core holds 509 rows of 0.27 um. The outline stays fixed from RTL freeze
on, and the flow's floorplan check holds the placed and the routed design to
it.

8.2 Macro placement
-------------------

ASAP7 is a FinFET process, so all gates must run in one direction and the
macros are placed only in R0, R180, MX or MY. Upright, a 256x256 bank is 84 um
high, and a north bank above a south bank would need 168 um of a 139 um core.
The banks therefore stand as two facing pairs. In each pair the west bank is
mirrored MY, so its pins face east, and the east bank stands in R0 with its
pins facing west. The channel between them carries both banks' read and write
buses.

* The first pair stands against the north edge, west of the centre.
* The second pair stands against the south edge, east of the centre.
* ``fmu_fetch`` and ``fmu_dist_array`` sit at the centre, between the two
  pairs, with the bank read buses converging on the row register.
* ``u_cell_index`` and ``u_kp_pos`` stand against the south edge west of the
  south pin window, facing each other across an 18.5 um channel, with
  ``fmu_gate`` between them and the centre.
* ``u_conflict`` and ``u_lm_result`` stand against the north edge in the
  north-east corner, facing each other, with ``fmu_tracker`` below them.

The positions set by the floorplan script on the fixed outline are given in
the following table. The pin edge is the side that the macro's pins face
after its orientation.

================  ================  ======  ==================  ========
Instance          Macro             Orient  Lower left (um)     Pins face
================  ================  ======  ==================  ========
``u_desc_bank0``  fakeram7_256x256  MY      24.138, 54.480      east
``u_desc_bank1``  fakeram7_256x256  R0      81.378, 54.480      west
``u_desc_bank2``  fakeram7_256x256  MY      164.538, 1.104      east
``u_desc_bank3``  fakeram7_256x256  R0      221.832, 1.104      west
``u_cell_index``  fakeram7_256x34   MY      60.048, 1.104       east
``u_kp_pos``      fakeram_256x64    R0      87.480, 1.104       west
``u_conflict``    fakeram_256x64    MY      224.640, 96.480     east
``u_lm_result``   fakeram_256x64    R0      261.360, 96.480     west
================  ================  ======  ==================  ========

A channel of 24 um separates the banks of each pair, and the two pairs leave
a gap of 50 um at the centre for the array. Every macro has a halo of 2.16 um
in which no row is cut.

8.3 Logic and pins
------------------

The chain's forward path runs from the west input registers through the
forward buffer and its head register, the middle stage, to the east output
registers. Own beats leave the head register into ``fmu_lm_intake``, next to
the query registers. The loader's input registers stand at the keypoint pins.

The placer puts the forward buffer and the head register in the west half,
beside ``fmu_lm_intake`` and the query registers that most of their loads
feed, and not near the centre as Section 7.3 first budgeted. The east hop then
spans about 150 um instead of 139 um, and it meets its budget with a wide
margin, so no region holds the middle stage. The stages and the setup slack
of each hop at SS in run r09 (``make chain-hops``) are given in the following
table.

=====================================  ===============  ================
Stage or hop                           Centre x (um)    Slack at SS (ps)
=====================================  ===============  ================
West input registers                   42.9
Forward buffer (10 entries)            57.9
Head register (middle stage)           64.7
East output registers                  215.8
``chain_w`` pins to west registers                      +326.8
West registers to head register                         +465.7
Forward buffer to head register                         +608.0
Head register to east registers                         +352.6
East registers to ``chain_e`` pins                      +162.6
=====================================  ===============  ================

The chain pins sit at mid-height on the west and east edges on M4 and M6.
Each west pin has its twin on the east edge (``chain_w_data[i]`` and
``chain_e_data[i]``, ``chain_w_credit`` and ``chain_e_credit``) at the same
offset, on the same layer and with the same width. The keypoint and result
pins use the south edge. The AHB-Lite, clock, reset and test pins use the
north edge, where ``fmu_ahb_bridge`` sits.

9 Clock tree
============

The ``clk`` pin is at the centre of the north edge. A trunk on M7 and M6 with
a non-default rule runs to the centre of the core and splits into an H-tree
to the four quadrants, and the tree builder works below the H-tree's leaf
points. The SRAM clock pins are taken off before the tree is built and hung
on the register tree after it, each behind a BUFx12 of its own beside the
pin, because each loads the tree with 25 fF, about fifty flip-flop clock
pins.

An SRAM's clock should arrive at the early edge of the registers' arrivals,
because the abstract model asks 50 ps of hold at every input and a late SRAM
clock adds to that. The SRAM buffer is therefore a sibling of the clock
buffer nearest its pin two levels above the registers, behind a BUFx4 that
brings it back to the registers' early edge, where such a buffer stands
within 20 um of the pin. Otherwise it is a sibling of the nearest leaf
buffer. In run r09 the SRAMs ``u_cell_index``, ``u_kp_pos``, ``u_desc_bank2``
and ``u_desc_bank3`` take the upper level and arrive at 219 to 232 ps at SS.
No register stands near the north banks, whose nearest leaf buffer is 54 and
78 um away, so they remain the latest pins of the tree at 261 ps.

The plan is an insertion of at most 300 ps at SS, 50 ps inside the limit, and
a skew of at most 60 ps, 20 ps inside the limit. Both are measured by the
project's own script over all register and SRAM clock pins, because the
sign-off figures leave the SRAM clock pins out.

The insertion limit bounds the OCV on chain paths between instances. Two
neighbours share only the top's tree, so the 5% derate applies to each
instance's whole insertion, which at 300 ps costs 15 ps on each side of a
chain path. The skew bound limits the difference between the east output
register of one instance and the west input register of the next, once the
top has balanced the four roots.

``hclk`` has a local tree in the north window. In shift mode both clocks run
at 100 MHz on the same trees.

9.1 Hold repair
---------------

Hold is repaired after the tree and again on the global routes to a margin
of 5 ps at SS and FF together, and by the ECO on the routed layout. Each
repair pads only the ends that miss the margin, with the kit's RVT delay
cells and buffers. After the tree each scan chain is reordered to visit the
flip-flops of one leaf net in a row, because a shift hop between leaves sees
their skew at its scan input and, with the chains stitched by location, those
hops took 4,284 of the 6,919 hold cells of run r07 (run r08).

The ECO pads every end below 7 ps at FF on the flow's own extraction. In run
r07 sign-off read FF hold up to 4.73 ps worse than the flow at the 200 ends
nearest to failing (mean 0.51 ps), measured end by end with
``make hold-offset``. The margin is that difference rounded up to 5 ps, plus
2 ps to be kept at sign-off. In run r08 the largest difference was 4.57 ps
and sign-off read +4.39 ps at FF, and in run r09 4.08 ps and +3.80 ps.

10 Power grid and IR drop
=========================

The standard-cell rails run on M1 and M2. Straps on M5 to M7 carry the via
stacks and form a grid over each macro, which reaches the macro's M4 supply
pins. The main straps run on M8 and M9, and the block's power pins are on M9.

The specification's static IR-drop limit of 3% per rail is the macro's share
of the chip's supply budget. In the chip the drops of the levels add, so
each level is held to its own share. The macro's share covers its own grid,
from the points where the bumps land on its M9 straps down to the cell rails
and the SRAM supply pins. The chip's budget must hold this 3% and, on top of
it, the drop in the top's own grid, the bumps and the package, which the top
keeps as its own share. The top counts the macro at the whole 3% and not at
a measured figure, because the SRAM power behind that figure is assumed.

The chip's bumps are assumed on a 40 um square array centred on each
instance, with VDD and VSS bumps in a checkerboard, 14 of each over the
macro. Each bump has a 16 um pad that joins the nearest M9 strap of its net,
so the analysis feeds each supply as an ideal source at three points 8 um
apart on that strap under each pad, 42 points a rail. The top must place its
bumps over each instance at these positions or at a finer pitch, because a
coarser array lengthens the current paths in the macro's own grid.

The feed points are generated from the routed layout, and the sign-off
configuration includes them. The analysis takes 2.0 mW for each 256x256 macro
and 0.6 mW for each smaller one, 10.4 mW for the eight, because the kit's
SRAM views are placeholder models whose power stands for no real memory. All IR figures of the block are therefore
estimates.

The sign-off runs of r07 to r09 gave the drops of the following table, against 21 mV
for 3% of 0.7 V. On both rails the worst point lies on ``u_lm_result`` in the
north-east corner.

======  ===========  =========
Rail    Drop (mV)    Drop (%)
======  ===========  =========
VDD     15.3         2.19
VSS     16.5         2.36
======  ===========  =========

11 Test
=======

The design has full scan. All flip-flops except those of the reset
synchronizers are scan flip-flops. The chains are stitched by location after
global placement, with one clock domain per chain and at most about 800
flip-flops per chain, and reordered by clock leaf after the clock tree
(Section 9.1). There are 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``),
15 on ``clk`` and one on ``hclk`` (chain 15). In release 1.0 the ``clk``
chains hold 548 to 555 flip-flops and the ``hclk`` chain 81. The RTL ties
``scan_out`` low until stitching.

The 50 registers of release 1.1 are scan flip-flops, stitched after routing
into the chain of their nearest scan flip-flop and clocked from that
flip-flop's leaf (Section 14). The chain lengths of release 1.1 are given in
the following table.

==========  ======  ==========
Chains      Clock   Flip-flops
==========  ======  ==========
0 to 11     clk     555 each
12          clk     561
13          clk     592
14          clk     549
15          hclk    87
==========  ======  ==========

The 64 spare flip-flops of release 1.2 are scan flip-flops on the clock
tree, each spliced into a chain right after a flip-flop of its leaf
(Section 15.2). The chain lengths of release 1.2 are given in the following
table.

==========  ======  ==========
Chain       Clock   Flip-flops
==========  ======  ==========
0           clk     559
1           clk     556
2           clk     563
3           clk     560
4           clk     555
5           clk     556
6           clk     560
7           clk     557
8           clk     557
9           clk     555
10          clk     558
11          clk     561
12          clk     566
13          clk     601
14          clk     560
15          hclk    89
==========  ======  ==========

In shift mode ``scan_en`` and ``test_mode`` are 1, both clocks run at 100 MHz,
and ``rst_n`` and ``hresetn`` are held high. Each clock gate's ``SE`` input is
``test_mode`` or ``scan_en``, so all gates are open in shift and, with
``test_mode``, in capture. The synchronous resets act through the flip-flops'
data inputs, which the scan multiplexer bypasses during shift. The SRAM
macros are outside the chains, and their abstract models offer no memory
test.

12 Throughput
=============

The throughput goal is the testbench figure ``lane_cycles_per_candidate``,
at most 66 against the ideal of 64. The figure is L times the cycles from the
first to the last candidate of the match phase, divided by the number of
candidates less one. The goal is set by the testbench run ``test=workload``,
which also gives the activity for the power analysis. Its frame is made by
``tests/gen_cases.py`` and is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Configuration
     - ``GRID`` 0x66 (16 x 16 cells of 64 pixels), ``GATE_THR`` 0x1000,
       ``RATIO`` 192
   * - Keypoints
     - two in every cell, 512 in all
   * - Landmarks
     - 256, gate half-widths of 64 pixels about a centre inside a cell, so
       each gate covers 3 x 3 cells, with b = 0 and a = c set to give the
       landmark's candidate count
   * - Candidate counts
     - none for every 20th landmark from number 7 and one for every 20th
       from number 13 (13 of each, one landmark in ten), 12 for landmark 0
       and 10 to 18 for the others, 12.88 a landmark on average
   * - Gated keypoints passing
     - 72%
   * - Landmark timing
     - sent on the chain from the start of the frame, alongside the
       keypoints, without waiting for ``LOAD_DONE``

The goal is claimed for the frame of ``tests/gen_cases.py`` alone, which
reads 65.82 at L = 32 (run r24). The table leaves free where the keypoints
and gate centres lie in their cells and in which order the counts fall.
Other frames made to it read about 65.5 to 66.4 at L = 32 and 64.0 to 64.1
at L = 16, because the slot limit of Section 2.1 idles the array after
landmarks with ten or fewer candidates by an amount that depends on the
landmarks beside them. These figures are from 148 frames drawn at random to
the table, which the project's tests do not run. Other workloads with as
many candidates a landmark, or more keypoints passing, can also leave the
array idle.

The testbench sees no candidate directly, so it measures the figure from the
ports. Its match window W runs from the cycle in which the keypoint
end-of-frame record is taken to the first cycle with ``res_valid`` high, and
the candidate count C is read from ``CAND_COUNT``. A calibration frame with
the same keypoints and the first 16 landmarks is run first, so the end of
Load, the pipeline fill and the latency of the first record cancel, and the
figure is L x (W1 - W0) / (C1 - C0) with L read from ``HWCFG``. The bound
L x W1 / (C1 - 1), which keeps those latencies in, is printed beside it as
``lane_cycles_per_candidate_bound``.

The run ``test=typical`` sends a typical frame with the four destinations
interleaved on the chain and reports ``typical_lane_cycles_per_candidate``
without a goal. It shows the gate and chain limits. With four instances fed,
the chain gives each one landmark every 20 cycles at most, which keeps the
array busy only at ten or more candidates per landmark at L = 32, or five at
L = 16.

13 RTL freeze
=============

RTL freeze is declared when the trial netlist meets Section 7.4 and L has
been set by the rule of Section 1.2. At freeze the outline is computed from
the measured cell area as in Section 8.1 and is then fixed.

The RTL is frozen at L = 32 with the files of commit 9df11d3, after the
trial netlist met Section 7.4 in run r03 and the first routed sign-off run
r05. The outline of Section 8.1 is fixed from that run's cell area. A later
change of the RTL needs a reason from a report, a review or a failing test,
and the run record that follows it names that reason.

14 Release 1.1 change
=====================

14.1 Method
-----------

Release 1.1 adds the distance ceiling ``DIST_MAX`` (Mantella-FMU Interface
Specification, Section 5.4). It is made as a functional ECO on the routed
database of release 1.0. The RTL and test changes are patches in ``eco/``,
which make applies to a copy of the frozen sources. The RTL and scripts of
release 1.0 stay as released, so make still rebuilds the 1.0 database.

The patched RTL is synthesized, and the scan chains of 1.0 are written into
its netlist, which is then the target netlist. The routed 1.0 database is
brought to that netlist in the following steps:

* The router's netlist update keeps every cell whose signal is unchanged and
  adds the gates of the change near their pins.
* Each new register becomes a scan flip-flop, clocked from the nearest leaf
  of the clock tree and stitched into the nearest chain (Section 11).
* Every 1.0 cell is locked while the new cells are legalized.
* Only the changed nets are rerouted, incrementally.
* Setup and hold repair leave every unchanged 1.0 cell and net as it is, so
  they act on the changed paths alone, with the ECO hold margin of
  Section 9.1.
* Fill and GDS are redone.

The change has its own sign-off configuration, with the limits of release
1.0 and a frozen table that keeps the ports, pins, pin order, outline and
cell places of 1.0.

14.2 Size of the change
-----------------------

The change adds 50 registers, the six bridge bits ``reg_wdata[21:16]`` and
the 22 bits each of ``dist_max`` and ``cfg_dist_max``. Their next-state logic
takes about 94 cells, six hold multiplexers for the bridge bits and about two
cells a bit for ``dist_max`` and ``cfg_dist_max`` with their enables and
their reset to ones. The 22-bit compare takes about 45 cells and the address
decode about 5. The read path of the 22 low read-data bits takes the new
term, so its 44 or so cells are replaced. About 30 buffers are added for hold
and fan-out. The estimate is therefore about 268 cells added and 46 removed,
which are the replaced read path and about two gates of the ``check_pass``
next state.
The rerouted nets are taken as twice the added cells, 536. The sign-off
bounds are twice the estimate, and no 1.0 cell may move.

The estimate, the bounds and the figures of run r11 are given in the
following table. The 54 cells removed in run r11 are all read-data
multiplexer gates that feed ``u_ctrl.reg_rdata``, as ``flow/eco1/removed.py``
lists them. The ``check_pass`` next-state gate of 1.0 stayed in place, with the
compare's result on two of its inputs. Run r11 changed the pins of 550
nets, and the sign-off command counted 625 nets rerouted.

==================  ========  ==============  ======
Figure              Estimate  Sign-off bound  r11
==================  ========  ==============  ======
Cells added         268       536             303
Cells removed       46        92              54
Nets rerouted       536       1,072           625
Cells of 1.0 moved  0         0               0
==================  ========  ==============  ======

15 Release 1.2 change
=====================

15.1 Method
-----------

Release 1.2 changes only the base layers of the routed release 1.1. It adds
spare cells for later metal-only fixes, decoupling capacitance in the free
sites where the block draws its current, and a leaf buffer for the 1.1
flip-flops. The RTL is that of release 1.1, and the testbench, mutants and
coverage of 1.1 stand as they are. The change is a stage on the routed 1.1
database (``make base2``, ``flow/base2/eco.tcl``) in the following steps:

* The 1.1 flip-flops of an overloaded clock leaf move to a new sibling of
  that leaf's buffer (Section 15.4).
* The spare clusters are placed, their inputs tied, and the spare
  flip-flops hung on the tree and spliced into the chains (Section 15.2).
* Every 1.1 cell is locked while the new cells are legalized, and only the
  changed nets are rerouted.
* Setup and hold repair act on the changed nets alone, with the ECO hold
  margin of Section 9.1.
* Decap goes into the free sites by the rule of Section 15.3, filler into
  the rest, and the GDS is merged again.

The change has its own sign-off configuration. It keeps the limits of
release 1.0, takes the synthesis of the 1.1 RTL as the reference of the
equivalence check, and freezes the ports, pins, pin order, outline, cell
places and logic of 1.1. The spares are left out of the logic comparison by
their prefix, and so are the flip-flops that follow a spare in its chain,
whose scan input changes.

15.2 Spare cells
----------------

The spare mix is chosen for the metal fixes that this design is likely to
need. A changed condition in a state machine or a compare takes a few
NAND, NOR and AOI or OAI gates. A counter, parity or compare bit takes an
XOR or XNOR. A changed select takes a 2:1 select, which the kit has no cell
for, so it is made from AO22x1 with the spare inverter as the select's
complement. A lost register or a pipeline stage takes a scan flip-flop of
the kind that carries 96% of the design's registers, and a stopped register
bank takes a clock gate of the kind that the wrapper instantiates. Buffers
and inverters in two drives mend slow or inverted nets. All spares are LVT,
which the design's logic mostly uses, and none is a cell that the flow bars.
Each cluster holds the cells of the following table.

====================  =====  ===============================================
Cell                  Count  Use
====================  =====  ===============================================
INVx1, INVx4          1, 1   inversion, select complement, drive
BUFx2, BUFx4          1, 1   drive and delay
NAND2x1, NOR2x1       1, 1   conditions
AOI21x1, OAI21x1      1, 1   conditions with an enable
OAI22x1               1      two-term conditions
XOR2x1, XNOR2x1       1, 1   compare, counter and parity bits
AO22x1                1      2:1 select with INVx1
SDFHx1                2      registers, full scan kept
ICGx2                 1      clock gate with test enable
TIELOx1               3      ties for 31 inputs, at most 13 each
====================  =====  ===============================================

All cells carry the ``_ASAP7_75t_L`` suffix. A cluster is named
``spare_C_R_`` after its grid cell, and each spare adds its type and an
index (for example ``spare_5_2_nand2x1_0``). Every input of a spare is held
low by a tie cell of its cluster, and every output is left open. A fix
disconnects the tie from the inputs it uses, so each tie cell drives at most
13 inputs and a fix never reroutes a tie far from its cluster. Two more
spare flip-flops with their tie cell (``spare_hclk_``) serve the ``hclk``
registers of the north window, on an ``hclk`` leaf and in chain 15.

The clusters stand on a grid of 10 by 5 cells over the core, 27.70 by
27.49 um. A grid cell gets a cluster when it holds at least 10 logic gates or
registers, because buffers, inverters and clock cells carry no function that
a fix would change. The cluster is placed at the centre of that logic and
legalized into the nearest free sites. A grid cell with fewer gates, beside
an SRAM's pins or along a long route, is served from its neighbours. The
grid gives 31 clusters. With the ``hclk`` spares there are 561 spare cells,
1.6% of the 35,068 placed cells of release 1.1, with the 94 tie cells
counted. The count follows from the grid rather than from a share. Each
cluster holds one typical fix, a changed condition of a few gates with a
register or a select, and the grid puts one within reach of every part of
the logic, so that two fixes in different units never compete for one
cluster. The share lands inside the 1% to 2% that blocks of this kind
usually carry.

The distance to a spare follows from what a metal fix can route without
breaking timing. A spare gate put into a path adds the way to it and back,
2d of wire. On M3 and M4 (about 30 ohm and 0.17 fF per um in the kit's
values) the smallest spare, INVx1, adds about 5.1 ps per fF at SS, so the
added delay is about 1.73 d + 0.0102 d^2 ps with d in um. At d = 35 um that
is about 73 ps, under 8% of the period, and through INVx4 about 25 ps. Every
logic gate and register of the core must therefore lie within 35 um
(Manhattan, centre to centre) of a spare of each combinational type, of the
clock gate and of a tie cell. A spare flip-flop adds one way to the path
into it and one way to the path out, each in its own cycle, so the same
wire per path allows twice the distance, 70 um.

The spare flip-flops are on the clock tree and in the scan chains, so a fix
that takes one keeps full scan and needs no clock route. Each goes on the
leaf of its clock with the most hold room at its ends, among the leaves of
the flip-flops within 10 um beyond the cluster's nearest flip-flop. It
stands beside the nearest flip-flop of that leaf, so that its clock and scan
wires are as short as any flip-flop's, and is spliced into the chain right
after it, with that flip-flop's scan enable. A leaf that takes a spare is
counted 3 ps poorer for the next choice, the cost measured on the first
trial of the stage, and no leaf takes more pins than the 30 of the largest
leaf of release 1.0. The 64 clock pins load the tree with about 31 fF of pin
capacitance (0.49 fF each) and their wires, and their clock power is given
in the run record. The D input is tied low, so a spare flip-flop loads 0 in
capture and shifts in shift mode. The spare clock gate's clock input is tied low with its enables,
because a gate on a leaf would load it and toggle its latch in every cycle.
A fix that uses it routes a clock from the nearest leaf net, within the
same 35 um.

15.3 Decoupling capacitance
---------------------------

The block draws its current in the standard cells and the SRAMs, and the
free sites of the core, about 48% of it, held only filler in release 1.1.
Decap cells now fill the free sites of the 10 um tiles that draw most of
the charge of a cycle, and filler the rest.

The size follows from the charge and the droop allowed. In the 1.1 workload
at TT the standard cells draw 15.87 mW (run r11), which is 21.3 pC in each
cycle at 0.7 V and 1.0667 GHz. The static drop takes 16.5 mV of the 21 mV
that the 3% budget allows a rail (Section 10), which leaves 4.5 mV for the
droop within a cycle. Holding a whole cycle's charge within 4.5 mV would
take 4.7 nF. The kit's DECAPx10 holds 5.42 fF in 0.32 um2 at TT, 16.9 fF per
um2 (the following table), so all free sites of the core, about 18,000 um2,
would hold about 300 pF. The cells' own capacitance is of the same order,
since an idle INVx1 holds about 10 fF per um2. On-die decap can therefore not hold the droop of a whole
cycle, and the rule gives decap every free site where the charge is drawn,
so that the edge current of the clock tree and the registers comes from
nearby. The top's grid, bumps and package carry the rest.

The tiles are chosen from a charge estimate of each cell, its power at SS
over the supply and the clock rate, at vectorless activity (0.1 per cycle
at the inputs, the clocks at their rates). An SRAM's assumed power of
Section 10 counts in the tiles along its pin edge, where its drivers and
receivers switch. The tiles are taken from the largest charge down until
they hold 95% of the total. The remaining tiles hold stray repeaters, spare
clusters and empty rows beside the macros, where decap would add leakage
and little else. Each gap takes the decap of the threshold flavour of the
cell to its left, largest first, as the filler does.

The capacitance and leakage of the kit's decap cells are not in its
Liberty files. They are measured with the circuit simulator on the kit's
cell netlists and models by ``flow/decap_values.py`` (leakage as the sum of
the gate currents, since the supply current is resolved only to about
10 pA) and are given for the LVT cells in the following table.

===========  ==========  ===========  ===========  ============
Cell         Width (um)  TT (fF)      SS (fF)      TT leak (pW)
===========  ==========  ===========  ===========  ============
DECAPx1      0.216       0.57         0.50         2.2
DECAPx2      0.324       1.15         1.00         4.5
DECAPx4      0.540       2.22         1.93         9.0
DECAPx6      0.756       3.28         2.86         13.5
DECAPx10     1.188       5.42         4.71         22.5
===========  ==========  ===========  ===========  ============

The decap that release 1.2 adds, its capacitance and leakage, and the power
before and after are given in the run record of release 1.2. The sign-off
figures ``placed_cells`` and ``cell_area_um2`` leave decap, filler and taps
out, as the count of Section 1.2 does, and the 96,000-cell ceiling is held
against the 30,531 synthesized logic cells, so decap counts against
neither (run r12).

15.4 Clock leaves
-----------------

Release 1.1 hung each new flip-flop on the leaf of its nearest flip-flop,
which put 20 of its 50 flip-flops on ``clknet_leaf_205_clk_trunk_centre_net``
(19 pins before, 39 after) and 5 on ``clknet_leaf_2_hclk`` (29 before, 34
after). A leaf whose load is now above the largest leaf load of release 1.0,
30 pins, gets a sibling of its buffer, driven from the same net and placed
at the centre of the 1.1 flip-flops that move to it. The old leaf returns to
its 1.0 load, and the moved flip-flops hang on a buffer of the same level
and cell.

The ``clk`` insertion at SS stays at 219.7 to 261.1 ps in the flow. The
``hclk`` sibling drives 5 pins with the BUFx12 of a 29-pin leaf, so those
registers are clocked about 6 ps early, and the ``hclk`` insertion at SS
reads 58.7 to 66.9 ps against 64.8 to 67.0 ps in release 1.1. The spread
of 8.2 ps stays far inside the plan of Section 9, so the sibling keeps the
leaf's cell rather than a weaker one.

15.5 Size of the change
-----------------------

The change adds the 561 spare cells, the two sibling buffers and the
buffers that repair puts on the changed nets, about ten, so the estimate is
575 cells added and none removed. The changed nets are the 94 new tie nets
and, for each of the 64 spare flip-flops, its leaf, its scan enable net, the
chain net it splices into and its new scan output, 256 at most, with the six
nets of the two leaf moves and about ten of repair, 366 in all. Decap and
filler change no signal net. The sign-off bounds are twice the estimate,
rounded up, and no 1.1 cell may move.

The estimate, the bounds and the sign-off figures of run r12 are given in
the following table. The stage changed the pins of 345 nets, and the
sign-off command counted 432 nets rerouted, among them the nets whose wires
the router moved for the new cells. Decap and filler cells are not counted as
added cells.

==================  ========  ==============  ======
Figure              Estimate  Sign-off bound  r12
==================  ========  ==============  ======
Cells added         575       1,150           568
Cells removed       0         0               0
Nets rerouted       366       732             432
Cells of 1.1 moved  0         0               0
==================  ========  ==============  ======

16 Release 1.3 change
=====================

16.1 Method
-----------

Release 1.3 adds ``RATIO.REJECT_SINGLE`` (Mantella-FMU Interface
Specification, Sections 5.2 and 6.1). With the bit set, a landmark with
exactly one candidate fails the ratio test. The RTL, model and testbench
changes are patches in ``eco/metal3``, which make applies after those of
release 1.1 to a copy of the frozen sources.

The change is made with the spare cells of release 1.2 alone, as a
metal-only stage on the routed 1.2 database (``make metal3``, with
``flow/metal3/reroute.tcl``, ``splice.py`` and ``final.tcl``). No cell is added, removed, moved or resized, and
decap and filler stay in place. The stage frees each spare that the fix uses
from its tie net, wires it to the nets of the table in Section 16.3, and
moves the two pins of release 1.2 that the fix takes over. Only the nets
whose pins change lose their wires and are routed again. Every other net
is held by its wiring, so that the router can neither move nor reroute it.

The change has its own sign-off configuration, with the limits of release
1.0 and the synthesis of the 1.3 RTL as the reference of the equivalence
check. Its frozen table keeps the ports, pins, pin order, outline, cell
places and base layers of 1.2, and the metal and via layers that the fix
does not use.

16.2 Logic of the change
------------------------

The change needs two registers and their next state, a term in the read
data and a term in the ratio test. Each is derived from the cone of release
1.1 that it joins, as the netlist of the routed 1.2 database has it. In the
equations below, ``QN`` is the inverted output of a spare flip-flop (the
kit's scan flip-flop has no true output), and the names in brackets are
1.2 nets whose function the cone gives.

``reject_single`` in the control unit follows ``ratio_threshold``. The
existing write enable of ``RATIO`` already includes the core reset:

* ``enable`` = write to ``RATIO`` or reset (``_12114_``), and its
  complement (``_12116_``).
* ``next`` = ``enable`` ? (``reg_wdata[8]`` and not reset) : ``reject_single``.
* In cells: NAND2 (``reg_wdata[8]`` at ``_12152_``, ``rst_n`` at
  ``net2149``) gives the complement of the written value. OAI22 with
  (``_12116_``, that complement) and (``_12114_``, ``QN``) gives ``next``.

``cfg_reject_single`` follows ``cfg_ratio``, whose load enable includes the
reset too:

* ``load`` = Load entry or reset (``net6024``), and its complement
  (``net1381``). ``rst_n`` at the copy registers is ``net2853``.
* ``next`` = ``load`` ? (``reject_single`` and not reset) : ``cfg_reject_single``.
* In cells: INVx4 of the first register's ``QN`` gives ``reject_single``
  for the long way to the copy. NAND2 with ``net2853`` and OAI22 as above
  give ``next``.

The read data of ``RATIO`` gains bit 8. The 1.1 next state of
``reg_rdata[8]`` is an AO32 whose first term takes the read value of bit 8
(``eco_net5916``) with the read enable. The RATIO address decode is a full
10-bit compare (``_11975_``, ``reg_addr`` = 4).

* ``read_value[8]`` = ``eco_net5916`` or (``_11975_`` and ``reject_single``).
* In cells: AO22 with (``_11975_``, ``reject_single``) and (``eco_net5916``,
  ``eco_net5916``), wired to the AO32's A1 in place of ``eco_net5916``.

The ratio test of 1.1 is the AO32 ahead of ``u_tracker.result_pass``, which
gives ``end_valid`` and not ``none`` and (``single`` or the compare), and
holds ``result_pass`` otherwise. Its third input is ``end_valid``
(``net417``). The complement of ``single``, some bit of ``end_second``
below the ``DISTANCE_NONE`` value, is the net ``_33090_``.

* The new value is 0 when ``end_valid``, ``single`` and
  ``cfg_reject_single`` all hold, and that of 1.1 otherwise. Since the AO32
  holds ``result_pass`` only when ``end_valid`` is low, the term is cut at
  its third input: ``A3`` = ``end_valid`` and (not ``single`` or not
  ``cfg_reject_single``).
* In cells: OAI21 with (``_33090_``, ``QN``) and ``net417``, then INV, wired
  to the AO32's A3 in place of ``net417``.

The term goes on the valid input rather than on the compare, because the
compare (a 30-bit product of ``cfg_ratio`` and ``end_second``) is the long
path into ``result_pass``, while ``end_valid`` and the ``end_second`` bits
come straight from registers. A landmark with no candidate has
``DISTANCE_NONE`` in both distances, so it is single, and it still fails
through the AO32's first input. A landmark with two candidates has a
``end_second`` below ``DISTANCE_NONE``, because the largest distance is
0x3F8040, so it is never taken for single.

16.3 Spares of the change
-------------------------

The fix takes ten spares from two clusters. A spare gate must lie within
35 um of the pins it drives (Section 15.2), and after the fix every logic
gate and register must still lie within reach of a free spare of each type,
so that a second fix in the same area finds its cells. The clusters nearest
the cones, 5_4 beside the ``RATIO`` registers and 7_3 beside the copy
registers, fail the second rule. With their gates used, 17 cells of the
control unit lie up to 35.6 um from the next free NAND2 and 6 up to 36.0 um
from the next free INVx4, because the clusters around them are far apart
(Section 16.5). Clusters 6_4 and 8_3 have neighbours that cover their
area, so the fix takes its gates there, and the check of Section 15.2 still
passes with the used spares counted as logic.

The following table gives the spares, their function, their inputs and
the pins that they drive, with the distance from the spare to the farthest
of those pins (Manhattan, centre to centre, in the placed 1.2 database). QN
is the output of the spare flip-flop of the same cluster.

=======================  =======================  =========================================  =================================  ========
Spare                    Function                 Inputs                                     Drives                             Distance
=======================  =======================  =========================================  =================================  ========
``spare_6_4_sdfhx1_1``   ``reject_single``        D from own OAI22                           own OAI22 and INVx4                4 um
``spare_6_4_nand2x1_0``  written bit 8, inverted  ``_12152_``, ``net2149``                   own OAI22                          1 um
``spare_6_4_oai22x1_0``  next state               ``_12116_``, NAND2, ``_12114_``, QN        own flip-flop                      4 um
``spare_6_4_invx4_0``    ``reject_single``        QN                                         own AO22, NAND2 of cluster 8_3     94 um
``spare_6_4_ao22x1_0``   ``read_value[8]``        ``_11975_``, INVx4, ``eco_net5916`` twice  AO32 of ``reg_rdata[8]``           35 um
``spare_8_3_sdfhx1_0``   ``cfg_reject_single``    D from own OAI22                           own OAI22 and OAI21                9 um
``spare_8_3_nand2x1_0``  copied bit, inverted     INVx4 of cluster 6_4, ``net2853``          own OAI22                          2 um
``spare_8_3_oai22x1_0``  next state               ``net1381``, NAND2, ``net6024``, QN        own flip-flop                      9 um
``spare_8_3_oai21x1_0``  valid kept, inverted     ``_33090_``, QN, ``net417``                own INVx1                          3 um
``spare_8_3_invx1_0``    valid kept               OAI21                                      A3 of the AO32 of ``result_pass``  8 um
=======================  =======================  =========================================  =================================  ========

The two flip-flops keep their leaves, scan enables and places in their
chains. ``spare_6_4_sdfhx1_1`` is on ``clknet_leaf_117`` and
``spare_8_3_sdfhx1_0`` on ``clknet_leaf_187``, with 14.7 and 14.8 ps of hold
room at FF in release 1.2. Only the INVx4 of ``reject_single`` drives a long
way, from the control unit to the copy register, once a frame, and both
ends of that path are registers of one clock with a whole cycle. The read
value of bit 8 goes to cluster 6_4 and back, about 70 um, on a path with
about 250 ps of slack at SS.

No cell is added, so no repair buffer can be put in. Setup and hold on the
changed paths are checked at SS and FF against the margins of Section 9.1,
and a miss would be mended only with the spare buffers of the clusters in
reach. The two flip-flops now capture function in place of a tied 0, so
the test patterns must be generated again for release 1.3.

16.4 Size of the change
-----------------------

No cell is added, removed, moved or resized. The changed nets are the eight
new output nets of the spares, the scan outputs of the two flip-flops,
which gain functional loads, the eleven 1.2 nets that gain or lose a pin
(``_12152_``, ``net2149``, ``_12116_``, ``_12114_``, ``_11975_``,
``eco_net5916``, ``net2853``, ``net1381``, ``net6024``, ``_33090_`` and
``net417``) and the tie nets that lose the spare inputs, up to three in each
of the two clusters. The estimate is therefore 27 nets rerouted, and the
sign-off bound twice that, 54.

16.5 Spare plan for the next base
---------------------------------

The spare plan of Section 15.2 puts every cell within reach of one spare of
each type, which serves one fix in an area. The fix of release 1.3 showed
that a second fix in the same area may find its cells out of reach. With
each cluster's spare of one type taken out in turn, the coverage check of
Section 15.2 fails for 16 of the 31 clusters, as the following table gives
for the worst type of each. The figures come from the routed 1.2 database,
as ``make base2-coverage`` reports them.

=======  =====================  ==========  ===============
Cluster  Worst type             Worst (um)  Cells over 35 um
=======  =====================  ==========  ===============
0_2      XNOR2x1                36.9        4
1_1      INVx4                  36.5        12
2_0      XNOR2x1                44.6        205
3_1      INVx1                  36.1        2
4_0      INVx4                  37.3        11
4_2      AO22x1                 38.4        27
4_3      NOR2x1                 36.9        3
4_4      BUFx4                  52.1        39
5_0      OAI21x1                51.2        117
5_1      NOR2x1                 37.7        36
5_2      NAND2x1                36.6        15
5_4      AOI21x1                36.7        13
6_3      OAI21x1                38.7        26
7_0      ICGx2                  42.6        20
7_3      BUFx4                  36.3        21
7_4      AOI21x1                46.4        9
=======  =====================  ==========  ===============

The other 15 clusters, 6_4 and 8_3 among them, leave every cell in reach
when one of their spares is used, and the spare flip-flops stay within
55.4 um of every register with any one of them used. After the fix of
release 1.3, clusters 5_4 and 7_3 are the only cover of their area for the
types that 6_4 and 8_3 gave up, so the next fix there leaves up to 515
cells out of reach (``make metal3-coverage``). For the next base the
coverage rule is therefore held with each spare taken out in turn. The 16
clusters of the table get a second gate of each combinational type and a
second clock gate, with one more tie cell, about 240 cells or 0.7% of the
placed cells, or a cluster is added between those of the table where the
logic leaves no room beside them. The reach of 35 um and the mix of types
stay as they are. On a new base with its own placement and period these figures
do not hold: the grade of Section 17.6 derives the reach again, finds its
own weak clusters and gives a doubled cluster five ties, for 903 spare
cells in all.

17 Release 2.0, the 1.2 GHz grade
==================================

17.1 Design
-----------

Release 2.0 runs the core clock at 1.2 GHz (0.8333 ns, one eighth of the
LPDDR5X-9600 data rate) for arrays that pair with that memory. Its function,
register map and behaviour at every port are those of release 1.3, and it
takes the place of a 1.3 instance in the four-instance array with the same
outline (279.18 by 139.59 um), pins, pin layers, widths, offsets, pin order
and chain twins. The ``hclk`` domain, scan shift, the uncertainties, the port
budgets, the insertion and skew limits and the IR limit are those of Section
7.1. The SRAM power assumed for the IR analysis is scaled with the clock, to
2.25 mW for a descriptor bank and 0.675 mW for each of the other macros.

The grade is a new base. Synthesis runs at 0.8333 ns with the constraints of
``constraints/grade1200``, and the floorplan, placement, spare cells and
decap, clock tree, routing, filler and a routed ECO follow as the flow's own
stages, each with its database, under ``build/grade1200/flow`` (``make
grade1200``). The outline, pins and macro places are those of Section 8.
The flow differs from that of release 1.0 in these points:

- a spare stage between placement and the tree places the spare clusters
  and the decap (Sections 17.6 and 17.7),
- the repair after the tree and after the global route aims at 30 ps of
  setup slack and 8 ps of hold slack, against 5 and 5 (run r16),
- the routed ECO repairs setup on the extracted wires, to 20 ps, before it
  repairs hold, to 9 ps at FF (``flow/grade1200/eco.tcl``), and takes out
  the filler alone, so that the decap stays.

The sign-off configuration is ``signoff/mantella_fmu_1200.toml`` with the
locked limits of the grade, and the released views are those of
``views/2.0``.

17.2 RTL
--------

The grade's RTL is the RTL of release 1.3 with one change, in the keypoint
loader (``eco/grade1200/rtl.patch``, which make applies after the patches of
releases 1.1 and 1.3 to a copy under ``build/grade1200/src``). No register
is added, removed or moved, so every port shows in every cycle what it
shows in 1.3.

The loader holds two beat entries of 257 flip-flops (``front_beat`` and
``back_beat``), each behind a clock gate. In 1.3 a gate opens only for a
beat taken in that cycle, so both enables carry ``kp_valid``, the keypoint
input with the least room inside the macro. In 2.0 a gate opens in every
cycle in which its entry may be written, as the following table gives, and
the valid flags, which are unchanged, record whether a beat was taken. An
entry written without a beat therefore stays invalid, and the gate of a
held entry stays closed. Both gates keep their cells and their test enable.

=========  =================================================  ========================================
Gate       Enable in 1.3                                      Enable in 2.0
=========  =================================================  ========================================
front      ``(back_valid && consume) ||                       ``!front_valid || consume``
           (take && (!front_valid || consume))``
back       ``take && front_valid && !consume``                ``front_valid && !consume && !back_valid``
=========  =================================================  ========================================

The change takes ``kp_valid`` off both gate enables and leaves it only on the
valid flags, the record framing and ``kp_ready``. In the first base of the
grade, built with the 1.3 RTL (run r17), ``kp_valid`` into the front gate's
enable was the worst sign-off path, at +49.3 ps. In the release build (run
r18) the loader's gate enables start at its own registers and keep more
than +120 ps. The cost is that the front gate opens in every cycle in which
the front entry is empty, which includes the idle cycles of the match
phase. Its power is given with the figures of Section 17.10.

The worst path of each pipeline stage and interface at SS, on the extracted
wires of the routed ECO, is given for release 1.3 at 0.9375 ns and for the
grade at 0.8333 ns (run r18) in the following table (``make
grade1200-classes``, and the same report on the routed 1.3 database). The
registers of each stage are the same in both.

========================================  ===============  ===============
Stage or interface (capturing registers)  1.3 at 0.9375    2.0 at 0.8333
========================================  ===============  ===============
Gate, squares (``xx``, ``xy``, ``yy``)    +37.1            +53.5
Gate, partial products (``?_low``)        +33.0            +40.7
Gate, partial products (``?_high``)       +29.5            +46.3
Gate, terms (``?_term``)                  +24.8            +44.8
Gate, test (``pass``)                     +144.9           +71.4
Array, squares (``square``)               +125.4           +88.6
Array, magnitudes (``magnitude``)         +52.2            +73.1
Array, sums of four (``sum3``)            +51.0            +51.4
Array, sums of lanes (``sum4``)           +54.7            +73.1
Array, distances (``dist_value``)         +73.0            +65.0
Tracker, ratio test (``result_pass``)     +57.7            +59.5
Final pass, SRAM read into ``head``       +95.4            +119.1
Fetch, bank read (``row``)                +198.5           +174.3
Keypoint inputs                           +27.5            +44.6
Result ready input                        +104.0           +72.2
Result outputs                            +129.8           +95.1
Chain inputs from the west                +324.0           +214.7
========================================  ===============  ===============

The trial of run r14 proposed four changes. Each was weighed against these
reports and the design review, and none was made, for the reasons in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Proposal of run r14
     - Estimate
     - Finding
   * - Squares of the array added in pairs in their own stage
     - +25 ps
     - The sums of four keep +51.4 ps in run r18, so no report calls for it.
   * - Low and high products added in the term stage
     - +30 ps
     - The add is already in the term stage, and the worst gate stage is the
       partial-product stage (design review, row 51).
   * - Load enable in place of the keypoint front gate
     - +60 ps
     - It puts 257 loads on ``kp_valid``, and the estimate counts only the
       gate's early clock (design review, row 50). The gates stay, with
       ``kp_valid`` taken off their enables.
   * - Copies of the phase decode beside the SRAMs
     - +30 ps
     - The SRAM inputs keep +132.4 ps or more in run r18.

17.3 Keypoint inputs
--------------------

A keypoint input has 290 ps inside the block at SS, after its 515 ps budget
from the mean clock arrival, the uncertainty and the setup time of its
register. At FF the same inputs need hold cells, because they may change at
the mean clock arrival and the loader's beat registers hang on the leaves
of its clock gates, which can arrive after the mean at FF. The kit's hold
cells are about 2.5 times slower at SS than at FF, so the hold delay of the
inputs takes a large part of their setup budget. In run r16 the 31 ends
within 40 ps at SS were all ``kp_data`` into ``u_loader.front_beat``, with
+8.7 ps after routing, and the worst held about 190 ps of hold cells at SS.

Global routes foretold those hold cells about 20 ps faster than extraction
found them, because a hold cell's delay follows its load closely. The
routed ECO therefore repairs setup once more on the extracted wires before
it repairs hold. The class depends on where the tree puts the loader's
leaves, which moves with small changes of the layout: builds that differed
only in the decap reserve gave the keypoint inputs between +7.9 and
+44.6 ps (run r18). Its sign-off timing is therefore judged on each build.

17.4 Threshold voltages
-----------------------

The cells are LVT, with SLVT where the repair needs the speed and RVT for
the hold cells, as in Section 10. The repair's wider setup aim raises the
SLVT share from 6.1% of the cells in release 1.3 to 13.1% in run r18,
against the limit of 32%. The leakage at TT is given with the figures of
Section 17.10.

17.5 Floorplan
--------------

The grade keeps the floorplan of release 1.3 (Section 8): the outline, the
pin places and layers, the macro places and orientations, the channels and
the power grid. Its abstract is written from the final DEF, as that of 1.3
was, so that it lists the supply pins first, and ``tests/lef_compare.py``
holds it to ``views/1.3`` in its pins, layers, shapes, pin order and
outline (``make grade1200-lef-compare``).

17.6 Spare cells
----------------

The spare plan of Section 15.2 is derived again for the grade's period. A
spare gate put into a path adds about 1.73 d + 0.0102 d^2 ps at SS for d um
of reach, and the rule holds that under 8% of the period, 66.7 ps, which
gives 32.3 um for every combinational type, the clock gate and the tie
cells. A spare flip-flop adds one way to the path into it and one to the
path out, each in its own cycle, so its reach is 64.6 um. As Section 16.5
asks, every logic gate and register must stay within reach of a spare of
each type with any one spare taken out.

The stage (``flow/grade1200/spares.tcl``) runs on the grade's own placement
before the tree. It puts a cluster of the mix of Section 15.2 on each grid
cell of a 10 by 5 grid that holds at least 10 logic gates or registers, at
the centre of that logic, legalizes them, and runs the coverage check with
each spare taken out in turn (``tests/spare_coverage.py``). A cluster whose
removal leaves cells out of reach gets a second gate of each combinational
type and a second clock gate, and an area that no cluster reaches gets a
cluster of its own. The check then runs again, and the stage ends when it
passes. Every tie cell drives at most 13 inputs, so a doubled cluster holds
five ties.

The spare flip-flops take the clock net and scan enable of their nearest
flip-flop that no clock gate drives, and are spliced into its chain right
after it, or before the scan-out buffer where that flip-flop ends its chain.
Because the tree is built after them, they are balanced like any other
flip-flop. Two more serve ``hclk`` in chain 15. The clusters of run r18 are
given in the following table.

======================================  =======
Figure                                  Run r18
======================================  =======
Clusters on the grid                    28
Clusters added                          2
Clusters doubled                        24
Gates of each combinational type        54
Clock gates                             54
Spare flip-flops, both clocks           62
Tie cells, at most 13 inputs each       139
Spare cells in all                      903
Worst distance to a gate type (um)      30.6
Worst distance to a spare flop (um)     56.0
======================================  =======

``make grade1200-spare-checks`` runs the coverage check with each spare
taken out and the tie count on the stage's own layout, and runs it once
more on a copy without cluster ``spare_4_2``, which must fail.

17.7 Decoupling capacitance
---------------------------

The decap follows the charge rule of Section 15.3 at 1.2 GHz, with the SRAM
power scaled to the clock. The tiles that hold 95% of the charge of a
cycle, 146 of 219, get decap in their free sites. Because the tree and the
repair still place cells after this stage, each tile keeps free 1.5 times
the area by which the tree and the repair grew its cells in a build of the
1.3 RTL at the grade's period (``flow/grade1200/spare_growth.txt``, written
by ``flow/grade1200/spare_reserve.py`` from the routes of run r16), plus
6 um2, in pieces no narrower than the tree's widest leaf buffer. No decap
stands within 4 um of an SRAM clock pin. The decap cells are fixed, so that
the legalization after the trunk buffers cannot move them across the core.

A reserve of 30% of each gap gave 81.4 pF, and a floor of 3 um2 gave
116.2 pF but took 10 to 20 ps from every class of path, because the repair
found too little room beside the gate and array logic. Run r18 places
29,587 decap cells, 6,475.8 um2 and 105.0 pF at TT, against 117.2 pF in
release 1.3, with 0.44 uW of leakage.

17.8 Clock tree
---------------

The tree is built as in Section 9, with the plan's targets of at most
300 ps of insertion and 60 ps of skew at SS, against the specification's
350 and 80 ps, measured over every register and SRAM clock pin. In run r18
the ``clk`` insertion at SS reads 236.1 to 270.6 ps (34.5 ps of skew), the
latest pins being those of the SRAMs, and the ``hclk`` insertion 67.4 to
69.5 ps.

17.9 Verification
-----------------

The grade is judged by the testbench that judged release 1.3, run at
0.8333 ns by the grade's sign-off configuration on its RTL and netlists.
The other checks of the grade are these:

- a lockstep run (``make grade1200-lockstep``) drives the 1.3 RTL and the
  grade's RTL with the stimuli of every bench run and compares every output
  but the scan outputs at both edges of both clocks, and ``make
  grade1200-lockstep-bad`` shows it failing on a copy with ``res_valid``
  one cycle late and on one with a result stage moved,
- eleven mutants of the changed lines (``make grade1200-mutants``), of which
  nine are caught and two are argued equivalent in ``signoff/pending``,
- the four-state check with ``kp_data`` unknown while ``kp_valid`` is low
  and ``kp_valid`` toggling in every cycle (``make xcheck``),
- the proofs of the placed and of the routed netlist against the grade's
  RTL, and the scan shift simulation through every chain of the routed
  netlist.

17.10 Figures
-------------

The figures of the release build (run r18) are given against the targets in
the following table. Power and drop rest on the abstract SRAM models and
the grade's SRAM power, and are estimates.

=====================================  ===============================  ==============================
Target                                 Limit                            Release 2.0
=====================================  ===============================  ==============================
Setup at SS, 5% OCV, 28 ps             0 ps, both modes                 +48.1 ps func, +215.4 ps shift
Hold at SS and FF                      0 ps, 7 ps at FF in the flow     +21.9 and +6.2 ps (flow +6.4)
Clock insertion and skew at SS         350 ps and 80 ps                 270.6 ps and 34.5 ps
Static drop per rail                   3%                               2.59% (VSS), 2.38% (VDD)
SLVT share of cells                    32%                              13.1%
Placed cells, spares and decap apart   about 48,000 planned             35,141, with 903 spares
Lane-cycles a candidate                66                               65.82
Power at TT, workload                  none                             59.16 mW, 1.13 mW leakage
DRC and LVS                            clean                            clean
=====================================  ===============================  ==============================

One margin is not met. The flow's hold at FF, +6.4 ps, misses the
specification's own ECO margin of 7 ps (Section 9.1) by 0.6 ps, on one array
path, ``u_array.g_lane[22].u_lane.square[1]`` into ``u_array.sum3[5][1]``.
The ECO left that path's cells and wires as they were. Its hold repair times
both corners together, and in that view the path keeps +25.5 ps at FF, so
the repair never took it up, while the flow's report at FF alone reads
+6.4 ps on the same wires (run r18). The sign-off figure of +6.2 ps is on
another path, ``u_loader.front_beat`` into the write data of
``u_desc_bank1``, against a limit of 0 ps. The 2.0 layout stays as
released. The ECO of the next base re-checks hold at FF alone, against the
same margin, after its incremental reroute.

18 Release 3.0, the compact derivative
======================================

18.1 Design
-----------

Release 3.0 serves a lower-cost chip that keeps the four-instance array and
the 1.2 GHz core clock but gives each instance 20% less area. It has the RTL
of release 2.0 unchanged, and so the function, register map and behaviour at
every port of release 1.3, with ``clk`` at 0.8333 ns. The ``hclk`` domain,
scan shift, the uncertainties, the port budgets and the limits of Section 7.1
are those of 2.0, apart from the utilization of Section 18.3.

The outline is new, so the 3.0 LEF is not a drop-in for a 2.0 array. It
keeps every pin's name, layer, width and side and its place in the pin order
of 2.0, and every chained pin still matches its twin on the opposite edge in
offset, layer and width, so four 3.0 instances abut as four 2.0 instances
do. Only the positions of the pins along their edges change. Inside the
outline 3.0 is a new base. The floorplan, pin places, power grid, placement,
spare cells, decap, clock tree and routing are all its own, made by the
flow of release 2.0 (Section 17.1) with the settings of
``flow/compact/compact.mk`` under ``build/compact/flow``. The sign-off
configuration is ``signoff/mantella_fmu_compact.toml``, with the locked
limits of the grade and the outline as a goal on ``die_area_um2`` of 30,900
to 31,177 um2.

The differences from release 2.0 are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 34 38

   * - Item
     - Release 2.0
     - Release 3.0
   * - RTL, function, ports, ``clk``
     - 1.3 with the loader change, 0.8333 ns
     - as 2.0
   * - Die
     - 279.18 x 139.59 um
     - 249.48 x 124.74 um (Section 18.2)
   * - Utilization target
     - 53%
     - 67% (Section 18.3)
   * - Macro places
     - those of 1.3 (Section 8.2)
     - new (Section 18.4)
   * - Pins
     - those of 1.3
     - names, layers, widths, sides and order of 2.0, new places
       (Section 18.5)
   * - Bumps and grid
     - 14 bumps a rail, Section 10
     - 9 bumps a rail, M7 straps doubled, 2 um M8 and M9 straps every
       8 um (Section 18.6)
   * - Spares, decap, tree
     - on the placement of 2.0
     - on the placement of 3.0 (Sections 18.7 and 18.8)

18.2 Outline
------------

The outline is fixed from the measured cells of release 2.0 before the first
placement of 3.0, and stays fixed. Its area is at most 80% of the
38,970.7 um2 of 1.3 and 2.0, which is 31,176.6 um2. The die is a 2:1
rectangle whose core holds whole rows of 0.27 um inside the 1.08 um inset
of 1.3, so a core of n rows gives a die 0.27 n + 2.16 um high and twice as
wide. With 454 rows the die is 249.48 by 124.74 um, 31,120 um2, and 455
rows would give 31,255 um2, over the limit. The core is given with the die
in the following table.

=============  ======================  =============
Item           Width x height (um)     Area (um2)
=============  ======================  =============
Die            249.48 x 124.74         31,120
Core           247.32 x 122.58         30,316
=============  ======================  =============

The core holds 454 rows of 4,580 sites. The eight macros take 13,653.8 um2,
45.0% of this core, against 35.9% of the 38,071 um2 core of 2.0.

The cells that 3.0 must hold are those of 2.0, since its synthesized
netlist is the same (30,446 cells, 4,882.4 um2). In the release build of 2.0
(run r18) the floorplan check of the placement stage counts 5,954 um2 of
cells and tap cells, and the routed layout holds 6,081.7 um2 of standard
cells and 158.9 um2 of tap cells, 6,241 um2 with decap and filler left
out. Its decap is 29,587 cells, 6,475.8 um2 and 105.0 pF at TT. The rows of
3.0 take 4,045 tap and end cells, 118.1 um2, against 5,449 cells and
158.9 um2 in 2.0.

18.3 Utilization target
-----------------------

Release 3.0 is sized by area, so its utilization target is its own. The 53%
of Section 7.1 is the figure of the outline of 1.x and 2.0, which those
releases keep. The target of 3.0 is the figure that its outline gives with
the cells of 2.0, with macros, standard cells and tap cells counted over the
core as in Section 8.1.

The flow's floorplan check fails a utilization more than 1.5 points above
the target at every stage, and a placed utilization more than 3 points below
it. The target must therefore put both the placed and the routed figures of
3.0 inside that band. The figures that 2.0's cells give in the core of 3.0,
with the tap cells of 3.0 in place of those of 2.0, are given in the
following table.

=============================================  ==============  ===========
Layout                                         Cells (um2)     Utilization
=============================================  ==============  ===========
Placed, cells of run r18                       5,913           64.5%
Routed, cells of run r18                       6,200           65.5%
Routed, with the hold cells of a denser core   about 6,840     67.6%
=============================================  ==============  ===========

The placed figure is (13,654 + 5,954 - 159 + 118) / 30,316 = 64.5%, and the
routed one (13,654 + 6,082 + 118) / 30,316 = 65.5%. The denser core brings
more hold cells in its hot spots, and the last row is an estimate of them,
about 640 um2. The target is 67.0%, so the band runs from 64.0 to 68.5% and
holds all three rows. The placed figure stands only 0.5 points above the
lower bound, so a placement with 150 um2 less cell area than that of 2.0
would fail. The floorplan stage, with scan flip-flops and tap cells and
before any repair, reads 63.6% (5,616 um2 of cells), so placement must add
at least 133 um2. In 2.0 it added 297 um2. A placed figure under 64.0%
stays a listed miss with its figure, and neither the target nor the cells
are changed to hide it. At the requirements' 53% the band would end at
54.5%, and every row would fail.

``make compact`` runs the floorplan check on the placed DEF and, at its
routed stage, on the final DEF, where only the upper bound of 68.5%
applies. ``make compact-check-bad`` holds the placed layout, and the routed
one once it exists, to a target of 53%, and must see the check fail on
both.

18.4 Floorplan
--------------

The floorplan is derived from the data flow on the new outline by the plan
script ``flow/compact/floorplan.py``, which computes every place from the
core, the LEF sizes of the macros and the settings of
``flow/compact/compact.mk``. No place is taken from release 2.0. Upright, a
descriptor bank is 33.25 um wide and 84 um high, so in a core 122.58 um high
a pair against the north edge (y 39.648 to 123.648 um) and a pair against
the south edge (y 1.104 to 85.104 um) overlap in height by 45.5 um. The two
pairs therefore take columns of their own, with the fetcher and the distance
array between them. The strips below the north pair and above the south
pair are 38.6 um high, 36.4 um clear of the banks' halos, and hold no 42 um
high small memory. The small memories therefore stand two to a column
against the short edges, which leaves 38.5 um (y 43.104 to 81.648 um) in
the middle of each short edge for the chain pins and the chain's intake and
output registers.

From west to east the columns are the following:

- the gate unit's memories against the west edge, ``u_kp_pos`` in the
  south-west corner and ``u_cell_index`` in the north-west corner at the
  core edge, both MY so that their pins face east,
- the north bank pair, ``u_desc_bank0`` (MY) and ``u_desc_bank1`` (R0),
  whose pins face each other across a 16 um read channel,
- the centre, 35.9 um wide between the two pairs, for the fetcher, the row
  register and the distance array,
- the south bank pair, ``u_desc_bank2`` (MY) and ``u_desc_bank3`` (R0),
  across a 16 um read channel,
- the tracker's memories against the east edge, ``u_lm_result`` in the
  south-east corner and ``u_conflict`` in the north-east corner, both R0 so
  that their pins face west.

The places that the plan script gives on the synthesized netlist of 3.0
(``make compact-trial-floorplan``) are given in the following table.

================  ================  ======  ==================  ==================  =========
Instance          Macro             Orient  Lower left (um)     Upper right (um)    Pins face
================  ================  ======  ==================  ==================  =========
``u_kp_pos``      fakeram_256x64    MY      1.080, 1.104        17.800, 43.104      east
``u_cell_index``  fakeram7_256x34   MY      1.080, 81.648       10.010, 123.648     east
``u_desc_bank0``  fakeram7_256x256  MY      22.140, 39.648      55.390, 123.648     east
``u_desc_bank1``  fakeram7_256x256  R0      71.388, 39.648      104.638, 123.648    west
``u_desc_bank2``  fakeram7_256x256  MY      140.508, 1.104      173.758, 85.104     east
``u_desc_bank3``  fakeram7_256x256  R0      189.756, 1.104      223.006, 85.104     west
``u_lm_result``   fakeram_256x64    R0      231.660, 1.104      248.380, 43.104     west
``u_conflict``    fakeram_256x64    R0      231.660, 81.648     248.380, 123.648    west
================  ================  ======  ==================  ==================  =========

Every macro keeps the 2.16 um halo of Section 8.2. The west column's gap to
the north pair is 4.32 um, two halos, and the narrow index memory at the
core edge leaves another 7.79 um in front of its pins, 12.13 um in all
before the back of ``u_desc_bank0``. The east gap is 8.64 um, because the
pins of ``u_lm_result`` face the back of ``u_desc_bank3`` across it.

The channel and the centre follow from the buses that cross them. Each bank
has 525 pins on M4 along its 84 um pin edge, one every 0.16 um. The macros
block M1 to M4 only, so every bus leaves a channel by via stacks to M5 and
M6 and crosses the banks on M5 to M7. The routing tracks of the kit
(``make_tracks.tcl`` of the platform) and the share that the straps of
Section 18.6 take are given in the following table.

=====  ==========  ==========  ==============  ==============  ===========  ============
Layer  Direction   Pitch (nm)  Straps take     Over a bank's   Across a     Across the
                                               84 um           channel      centre
=====  ==========  ==========  ==============  ==============  ===========  ============
M5     vertical    48          7%                              333          747
M6     horizontal  64          8%              1,312
M7     vertical    64          14%                             250          560
=====  ==========  ==========  ==============  ==============  ===========  ============

The four 256-bit read buses run from the channels across the inner bank of
each pair on M6 to the row register at the centre. The write data of the
loader (256 bits) is shared by all four banks. Over ``u_desc_bank1`` up to
about 790 nets cross east (two read buses, the write data and both banks'
addresses and enables), against about 1,200 free M6 tracks, and the same
holds westward over ``u_desc_bank2``. From the pin edges to the middle of
the centre (x 122.57 um) the buses run 51.2 um from ``u_desc_bank1`` and
``u_desc_bank2`` and 67.2 um from ``u_desc_bank0`` and ``u_desc_bank3``,
against 58.2 and 82.2 um in 2.0, plus up to about 40 um of height. The
overlap band of the two pairs (y 39.648 to 85.104 um) offers about 650 free
M6 tracks on each side, so a row register in that band takes most of each
bus without a turn, and the rest changes height on M5 and M7, over the banks
or in the centre's 690 and 480 free vertical tracks. Section 18.10 gives the
time that a bank read leaves for its wire.

The 512-bit query is broadcast from the query registers of the fetcher at
the centre to the 32 lanes of the distance array, which fills the centre
and the near ends of the strips beside it. The gate unit stands in the
west end of the strip below the north pair, beside the pins of
``u_kp_pos``, and its cell-index reads come down the 12.13 um gap west of
``u_desc_bank0``. The tracker and the final pass stand in the east end of
the strip above the south pair, beside the pins of ``u_conflict``, and the
reads of ``u_lm_result`` come up the east gap. The chain's forward path and
credit run along the core at mid-height, over both bank pairs on M6 and M7,
from the west input registers through the middle stage near the centre to
the east output registers, about 125 um a hop.

The channel width, the side that each pair's pins face and the room kept
for the row register are judged at placement and global route of the trial
build (``make compact-trial``), from the congestion map and the bank-to-row
paths, and its run record gives the outcome. As in 2.0, soft blockages keep
global placement out of the channels (x 57.550 to 69.228 um between the
north banks and 175.918 to 187.596 um between the south banks, inside the
halos). The trial of run r20 kept this floorplan.

The chain's input and output registers stand at their pins. In the first
release build the placer drew the 131 west input registers about 90 um in,
towards their loads in the forward buffer, and the hold repair then left
delay cells driving 100 um port nets, with 465 ps of slew against 320 ps at
SS. Each short edge therefore has a region of its own for its registers, a
strip 3.24 um wide between the halos of the column's two memories (x 1.080
to 4.320 um and 245.160 to 248.400 um, y 45.264 to 79.488 um). The west
strip holds ``west_beat``, ``west_valid`` and the ``chain_w_credit``
register, and the east strip ``east_beat``, ``chain_e_valid`` and
``credit_in``, 133 cells and 48.5 um2 each, which at the placement density
of 0.6 need 2.4 um of the strip's width. Other cells are kept out of the
strips.

18.5 Pins
---------

The pins keep their sides, layers, widths and order from release 2.0, and
only their places along each edge are derived again by the plan script.
The script reads each pin's layer from the released LEF of 2.0, and places
the pins of an edge in the released order, each on a free track of its own
layer. A layer takes a pin at most once a pitch, two consecutive pins stand
at least half a pitch apart, and a track within reach of a power strap of
the layer is skipped. Of the runs that no macro halo splits, the script
takes the one whose middle pin (``clk`` on the north edge) is nearest the
die's centre line, so that the trunk of Section 18.8 starts there
(``clk`` at x 125.436 um on M5). The chain pins stand at mid-height on the
short edges, between the two memories stacked in each edge column. The
pins of 3.0 are given in the following table. Every pin is 0.120 um long,
and its width is the layer's (0.024 um on M4 and M5, 0.032 um on M6 and
M7).

=====  =====  ==================================  ====================  ======  =================
Edge   Pins   Signals                             Window (um)           Layers  Pitch a layer (um)
=====  =====  ==================================  ====================  ======  =================
West   133    ``chain_w_*``                       y 47.292 to 79.164    M4, M6  0.384
East   133    ``chain_e_*``                       y 47.292 to 79.164    M4, M6  0.384
South  325    keypoint and result ports           x 57.900 to 137.868   M5, M7  0.288
North  125    AHB-Lite, clocks, resets and test   x 107.984 to 137.676  M5, M7  0.288
=====  =====  ==================================  ====================  ======  =================

The windows are wider than those of 2.0 (y 56.748 to 83.244 um on the short
edges, x 112.044 to 159.276 um on the south edge and x 129.104 to
147.660 um on the north edge), because the released sequence of layers no
longer falls in step with the straps of 3.0's grid, and a pin whose layer
took the previous pin waits a whole pitch, and a track within reach of a
strap is skipped. The chain window fits the 34.22 um between the halos of
the two memories of each edge column. The
133 chained pairs (``chain_w_data[i]`` and ``chain_e_data[i]``,
``chain_w_valid`` and ``chain_e_valid`` and so on, ``chain_w_credit`` and
``chain_e_credit``) share offset, layer and width, so the twin check finds
the 266 chain pins matched. The abstract of 3.0 is compared with that of
2.0 (``views/2.0``) in every pin's name, direction, layer, width, depth,
side and place in the pin order, leaving out the positions along the edge
and the outline (``tests/lef_compare.py --positions free``).

18.6 Bumps and power grid
-------------------------

The chip's bumps stay at a 40 um pitch with 16 um pads, VDD and VSS in a
checkerboard, centred on each instance, with every pad inside the
instance's outline. Seven columns would span 256 um, wider than the die,
and four rows 136 um, higher than the die. A 3.0 instance therefore carries
6 columns by 3 rows, 9 bumps a rail against 14 in 2.0, at the positions of
the following table (pad centres, VDD at the south-west site).

==============  =======  =======  ========  ========  ========  ========
Row y (um)      24.74    64.74    104.74    144.74    184.74    224.74
==============  =======  =======  ========  ========  ========  ========
102.37          VDD      VSS      VDD       VSS       VDD       VSS
62.37           VSS      VDD      VSS       VDD       VSS       VDD
22.37           VDD      VSS      VDD       VSS       VDD       VSS
==============  =======  =======  ========  ========  ========  ========

The outer pads stand 16.74 um inside the short edges and 14.37 um inside the
long edges, and 49.48 um lies between the nearest bumps of two abutted
instances. With six columns the checkerboard runs on across an abutment.
The top must place its bumps over each instance at this map.

The feed points of the sign-off's IR analysis are written from this map
into ``signoff/mantella_fmu_compact.bumps.toml`` by ``flow/compact/bumps.py``
from the routed DEF. Each pad feeds its net at three points 8 um apart on
every M9 strap of that net under the pad, two straps a pad at the pitch of
this grid. A site whose pad leaves the outline, two sites of abutted
instances closer than 40 um, or a pad over no strap of its net is an error,
and no file is written.

Each rail carries about 84.5 mA (59.2 mW at TT in run r18, 11.7 mW of it
the assumed SRAM power, at 0.7 V), 9.4 mA a bump against 6.0 mA in 2.0. The
grid is therefore planned again. M5 and M6 stay as in 2.0, M7 gets twice
the straps of 2.0, and M8 and M9 carry straps of 2.0 um every 8 um, so that
a 16 um pad covers a strap of each net wherever it stands. The kit's rules
allow at most 2.0 um on M8, and set no width limit on M9, which keeps the
width of M8 so that the vias between the two layers stand on whole
straps. The straps of both grids are given in
the following table (VSS and VDD straps side by side, spacing between them).

=====  ==========  ============  ==========  ===========  ============================
Layer  Width (um)  Spacing (um)  Pitch (um)  Offset (um)  Release 2.0
=====  ==========  ============  ==========  ===========  ============================
M5     0.120       0.072         4.32        1.08         same
M6     0.288       0.096         8.64        1.08         same
M7     0.544       0.128         8.64        2.16         pitch 17.28 um
M8     2.000       1.000         8.00        2.16         1.600 um every 17.28 um
M9     2.000       1.000         8.00        4.32         1.600 um every 17.28 um
=====  ==========  ============  ==========  ===========  ============================

The drop is estimated by hand from that of 2.0, which read 2.59% on VSS and
2.38% on VDD at 14 bumps a rail (run r18). On the grid of 2.0, 9.4 mA a
bump would raise them by 9.4 / 6.0 to about 4.0% and 3.7%. Each net's M8
and M9 straps now cover 25% of the layer against 9.3%, 2.7 times the
conductance, and M7 has twice its conductance, while M5, M6, the vias and
the rails are unchanged. The drop of 3.0 therefore stays under 3% on VSS
only if about half of the drop of 2.0 lies in M7 to M9, at least 41% if
all of that part lies in M8 and M9 and 52% if it lies in M7. A resistor
model of one rail's M5 to M9 straps, fed at the bump points with the
current spread evenly over the core, reads 1.84% on VSS and 1.57% on VDD
for 2.0's own grid and bumps. Carried to 3.0 by the ratio or by the
difference of that model to the sign-off's figures of 2.0, it gives 3.1 to
4.0% for 2.0's grid at the 3.0 map and 1.1 to 1.8% for the grid of the
table. This is an estimate and not a figure of the design, since the model
knows neither the hot spots of the denser placement nor the real SRAM
power. The sign-off's static IR analysis
on the routed layout, fed at this map, decides, against the limit of 3% per
rail.

18.7 Spare cells and decap
--------------------------

The spare plan of Section 17.6 is derived again on the placement of 3.0, at
the same period. The reach is 32.3 um for every combinational type, the
clock gate and the tie cells, and 64.6 um for a spare flip-flop, from the
rule that a spare put into a path adds under 8% of 833.3 ps. The spare
stage places the clusters on 3.0's own placement before the tree, and the
coverage check runs with each spare taken out in turn. Every logic gate and
register must stay in reach of a spare of each type with any one spare of
that type taken out. A cluster whose removal leaves cells out of reach is
doubled, an area that no cluster reaches gets a cluster of its own, and the
check runs again until it passes. Every tie cell drives at most 13 inputs.
The coverage check is run once more on a copy with one cluster removed, and
must fail.

The decap follows the charge rule of Section 15.3, as Section 17.7 applies
it at 1.2 GHz. The placeable core of 3.0, without the macros and their
halos, is 14,372 um2, of which 1,962 um2 lie in the two read channels,
which take only buffers, inverters and taps. Less about 6,700 um2 of cells
that leaves about 7,700 um2 of free sites for spares and decap, 5,700 um2
of them outside the channels, against about 17,700 um2 in 2.0. Each decap tile keeps free 1.5 times
the growth of its cells under the tree and repair, plus 6 um2, with the
growth measured in the trial build of 3.0 (``make compact-trial``, which
runs without spares and decap through the tree and a global route), and
not taken from 2.0. At the share of the free sites that decap took in 2.0,
counted the same way, the decap of 3.0 would be about 53 pF. The figure is reported against the
105.0 pF of 2.0.

18.8 Clock tree
---------------

The tree is built as in Section 9. A trunk runs from the ``clk`` pin at the
north window to the die's centre and splits into an H-tree to the four
quadrants, and the SRAM clock pins hang on the register tree. The die is
30 um narrower and 15 um lower than that of 2.0, so the trunk is about
62 um long against 70 um and the H-tree spans less. The limits are an
insertion of at most 350 ps and a skew of at most 80 ps at SS over every
register and SRAM clock pin, with the plan's targets of 300 and 60 ps of
Section 9. Release 2.0 reads 236.1 to 270.6 ps, 34.5 ps of skew (run r18).
The denser core brings more hold cells, and the tree's leaves have less
room between the macros.

18.9 Threshold voltages
-----------------------

The threshold voltages follow Section 17.4: LVT logic, SLVT where the
repair needs the speed, at most 32% of the cells, and RVT for the hold
cells. Release 2.0 has 13.1% SLVT (run r18).

18.10 Timing budgets
--------------------

A core stage at SS has 833.3 ps. After 28 ps of uncertainty and 5% derate,
about 767 ps remain for clock to output, logic, wire and setup, and a bank
read leaves about 480 ps for its wire and the bank multiplexer. The port
budgets count from the mean clock arrival, as in Section 7.1, and leave the
times of the following table inside the block, before derate and the
capturing register's setup.

=======================  ==============  ==================
Port                     Budget          Left inside (ps)
=======================  ==============  ==================
Keypoint inputs          515 ps          290
Result outputs           420 ps          385
Chain inputs, outputs    330 ps          475
AHB-Lite (``hclk``)      1.25 ns         1,175
=======================  ==============  ==================

The chain keeps three registers each way, at most 3 cycles pin to pin in
each direction, with hops of about 125 um. Each hop between two instances is
timed between two abutted 3.0 models at 0.8333 ns. Hold is checked at SS and
FF, with the 7 ps margin at FF of Section 9.1 in the flow. After the
routed ECO a pass loads the fast corner alone, in each mode, pads every end
under 7 ps, routes the changed nets again and repeats, three rounds at
most, and fails if an end stays under the margin. With both corners loaded
a full adder's arc read 18.9 ps slower at FF than alone, which hid the one
end of 2.0 under the margin (run r18, Section 5). The pass cannot see setup
at SS, so the stage's timing reports, one corner a session, are then held
to setup of at least 0 ps at SS and hold of at least 7 ps at FF in both
modes, and a miss fails ``make compact``. On the routed database of 2.0,
in a scratch folder, the pass found that one end at +6.4 ps and left the
worst at +8.3 ps with one buffer.

18.11 Verification
------------------

Release 3.0 is judged by the locked testbench that judged 1.3 and 2.0, run
by its sign-off configuration at 0.8333 ns on the netlists of 3.0: design,
bench, gate-level simulation, coverage and the mutant draw, with
``bench_lane_cycles_per_candidate`` at most 66. The other checks of 3.0 are
these:

- the proof of every netlist of the 3.0 flow against the grade's RTL,
- the scan shift simulation through every chain of the routed netlist,
- the four-state check on the routed netlist,
- three added bench runs, in the configuration of 2.0 and in that of 3.0,
  that cover rows 50 and 51 of the design review: ``kp_valid`` toggling in
  every cycle, landmarks in slots 0 and 1 back to back with a keypoint near
  the threshold in the first word of the second, and a product whose low
  parts carry out of bit 9,
- the floorplan check against the band of Section 18.3 on the placed and
  the routed layout, the bump map check of Section 18.6 and the spare
  coverage check of Section 18.7, each also seen to fail on its bad input,
- the check that no pin's track comes within its layer's spacing of a
  power strap of that layer, on the floorplan DEF (it found 14 such pins in
  an earlier plan),
- the ECO's timing reports against setup at SS and hold at FF, as in
  Section 18.10.

Figures of 3.0 are given with the run that makes them.

18.12 What does not change
--------------------------

Release 3.0 changes no RTL, register, port behaviour, clock, limit of
Section 7.1 other than the utilization, or the testbench. The pin names,
sides, layers, widths, order and chain twins are those of 2.0. Releases 1.0
to 2.0 keep their RTL, scripts, layouts, views and figures, and stay
buildable with their results unchanged.

18.13 Figures
-------------

The release build of 3.0 is run r21. Its sign-off run passed every check,
also with the release bars, and its figures against the targets of this
section are given in the following table.

==================================  =====================  ==================================
Figure                              Target                 Run r21
==================================  =====================  ==================================
Setup at SS, functional             0 ps or more           +50.6 ps
Hold at FF, sign-off                0 ps or more           +4.8 ps
Hold at FF in the flow              7 ps or more           +7.7 ps
``clk`` insertion and skew at SS    350 ps, 80 ps          224.2 to 259.9 ps, 35.7 ps
Utilization, placed and routed      64.0 to 68.5%          64.5%, 65.8%
Static IR drop, VSS and VDD         3% per rail            1.55%, 1.19% (estimate)
Decap                               charge rule            85.1 pF in 26,219 cells
Spare cells                         reach with one out     873 in 36 clusters, 138 ties
SLVT share                          32%                    12.2%
Lane-cycles a candidate             66                     65.82
==================================  =====================  ==================================

The decap is above the estimate of about 53 pF in Section 18.7, because the
decap took 63.8% of the 8,314 um2 of free sites that the spare stage found,
against the 2.0 share that the estimate assumed. The drop lies inside the
modelled range of 1.1 to 1.8% of Section 18.6. The chain's registers stand in
their strips at the pins (Section 18.4).

19 Release 3.1, the low-power release
=====================================

19.1 Design
-----------

Release 3.1 serves a chip that keeps the four-instance array of 3.0 and the
1.2 GHz core clock but has a smaller power budget. It is release 3.0 with
register clock gates where the workload's duties justify them, and a new
placement, clock tree, spare plan, decap and routing. It is a drop-in for a
3.0 array. The outline, every pin's name, layer, width and place, the pin
order, the chain twins and the 6 x 3 bump map of Section 18.6 stay exactly
as released, and every port behaves cycle for cycle as in 2.0 and 3.0. The
macro places, pin windows, chain register strips and power grid of 3.0 are
kept, since no measurement of 3.1 gave a reason to move them.

The RTL of 3.1 is the RTL of 2.0 with the patch ``eco/lowpower/rtl.patch``
applied by ``make lowpower-sources`` to a copy under ``build/lowpower/src``,
as the 2.0 change was applied to a copy of 1.3. Every released RTL stays as
it is. The testbench, model and cases are those of 1.3, which stay locked.
The build runs under ``build/lowpower/flow`` with the settings of
``flow/lowpower/lowpower.mk``, and the sign-off configuration is
``signoff/mantella_fmu_low_power.toml``, with the locked limits of 3.0, the
outline of 3.0 as a goal on ``die_area_um2`` (31,119.9 to 31,120.3 um2) and a
goal of ``power_mw`` of at most 54.9 mW at TT over the whole workload run
(``test=workload``).

The goal takes 15% of the power that stands for silicon out of the cells.
Of the 59.91 mW of 3.0 (run r21), 11.70 mW is the SRAM power that the
analysis adds for the requirements and 27.23 mW the kit's placeholder SRAM
views, which charge 1.345 pJ on every clock edge of every macro whether it
is enabled or not. The SRAM clocks stay ungated, as in 3.0, so the views'
power is a constant and the whole saving lies in the cells. A compiler
memory already stops its internal clocking when its ``ce`` is low, and a
clock gate as the last driver of a macro's clock pin gives about 100 ps of
slew into its 25 fF against the 60 ps limit. The power figures below rest
on the abstract SRAM views and are estimates where they include them.

19.2 Power of release 3.0
-------------------------

The split is made by ``flow/lowpower/power_split.py`` from the sign-off
power report of 3.0 (run r21, functional mode, TT, the whole workload run).
It reads the instance table, the register and clock groups and the pin
activities of that report, checks that they add up to ``power_mw`` within
1 ppm, and fails on a missing or unparsed section. The power of the
flip-flops' clock pins is not in the report. It is estimated from each
register's clock toggle density and the Liberty internal energy of its
clock pin at 20 ps of slew, and the estimate is held within 5% of the
table on the 525 flip-flops whose clock pin alone toggles. The classes of
3.0 are given in the following table, in mW.

===============================  ======  ========  =========  =======  ======
Class                            Cells   Internal  Switching  Leakage  Total
===============================  ======  ========  =========  =======  ======
Clock tree buffers and wires     490     1.350     2.270      0.002    3.622
Clock gates                      81      0.040     0.014      0.001    0.055
Flip-flop clock pins (estimate)  8,529   6.463     0          0        6.463
Other flip-flop power            8,529   1.788     0.872      0.032    2.691
Combinational cells              28,290  2.253     5.837      0.058    8.147
SRAM views                       8       25.859    0.338      1.031    27.228
Assumed SRAM power               8                                     11.700
Total                                    37.753    9.330      1.124    59.906
===============================  ======  ========  =========  =======  ======

The cells' part, ``power_mw`` less the views and the assumed SRAM power, is
20.98 mW. The tree's switching power includes the input capacitance of
every clock pin. Only 3,903 of the 8,529 flip-flops are clocked on every
edge, and their clock pins take 1.66 uW each. The units without a gate in
3.0 hold most of them, as the following table gives in mW. Combinational
cells lose their unit's name in the flat netlist, so they are given as one
figure, of which 1.65 mW is repair buffers and 0.93 mW hold buffers.

============  ==========  ==========  ==========  ===============  =====
Unit          Flip-flops  Every edge  Clock pins  Other flip-flop  Total
============  ==========  ==========  ==========  ===============  =====
u_gate        1,633       1,633       2.384       0.197            2.582
u_array       2,633       145         1.066       0.955            2.050
u_loader      690         433         0.606       0.520            1.131
u_chain       1,597       156         0.259       0.654            0.928
u_fetch       334         334         0.465       0.244            0.709
u_tracker     393         393         0.547       0.076            0.623
u_final_pass  321         321         0.478       0.004            0.482
u_ctrl        265         265         0.398       0.005            0.403
u_intake      498         58          0.104       0.036            0.147
============  ==========  ==========  ==========  ===============  =====

19.3 Register duties
--------------------

The duties are measured on the workload run of the locked testbench at
0.8333 ns by ``tests/gate_duty.py`` (``make lowpower-duty-2.0``), on the 2.0
RTL, before any gate of 3.1 existed. For every register it gives the share
of clock edges at which the value changes, for every gate the share at
which its enable or test input is high before the edge, and for a listed
expression of 2.0 signals the share at which it is true. The run has
11,230 ``clk`` edges. Matching takes 62.5% of them, loading most of the
rest, and the final pass 2.4%.

Three findings set the plan. The gate unit, the tracker, the final pass and
control load their wide registers in 0.1 to 37% of the cycles and hold them
on every other edge through a multiplexer. The keypoint loader's front
register is open on every edge (100%), since its enable leaves out
``kp_valid``, and takes the toggling keypoint pins in 92% of the cycles,
matching included. The chain's west input register takes the chain pins on
every edge and changes in 99.8% of them, while ``chain_w_valid`` is high in
12.1%.

19.4 Clock gates
----------------

Every new gate is an ``fmu_clock_gate`` (an ICGx2) whose enable is the
OR of every event that writes its group: load, synchronous reset, abort
and frame-start clear. A group behind a gate keeps no hold multiplexer
where the gate's enable is its only load condition. Groups of under 14
flip-flops with their own enable stay on the free clock, since a gate's
clock pin and enable logic cost about as much. The new gates are given in
the following table, with the flip-flops behind each in the synthesized
3.1 netlist, the share of cycles in which its enable was true on the 2.0
RTL, and the expected saving of clock pin power. The saving is the bits
times the closed share times the clock pin power of a flip-flop clocked on
every edge in the same unit of 3.0 (1.39 uW in the fetcher and tracker,
1.46 uW in the gate unit, 1.49 uW in the final pass, 1.50 uW in control,
and the gate unit's figure for the array and the chain).

.. list-table::
   :header-rows: 1
   :widths: 28 22 7 27 8 8

   * - Gate
     - Group
     - Bits
     - Enable
     - Open %
     - Saving (uW)
   * - ``u_gate.g_landmark[s].u_landmark_gate``, s = 0 to 2
     - landmark of slot s (centre, terms, index)
     - 90 each
     - ``accept & ~lm_frame_end & (lm_slot == s)``
     - 0.8 each
     - 391
   * - ``u_gate.u_edge_gate``
     - box edges in pixels
     - 60
     - ``accept``
     - 2.4
     - 85
   * - ``u_gate.u_box_gate``
     - clipped box
     - 20
     - ``edge_take``
     - 2.4
     - 28
   * - ``u_gate.u_walker_gate``
     - cell walker
     - 24
     - ``box_take | walker_issue``
     - 24.0
     - 27
   * - ``u_gate.u_index_data_gate``
     - cell index word and tag
     - 26
     - ``index_read_valid``
     - 21.8
     - 30
   * - ``u_gate.u_run_gate``
     - run of occupied cells
     - 19
     - ``cell_item``
     - 21.8
     - 22
   * - ``u_gate.g_range[e].u_entry_gate``, e = 0 to 3
     - range queue entry e
     - 23 each
     - ``range_push & (range_write == e)``
     - 1.8 each
     - 132
   * - ``u_gate.u_cursor_gate``
     - position cursor
     - 24
     - ``range_pop | cursor_to_end | cursor_issue``
     - 26.4
     - 26
   * - ``u_gate.u_position_gate``
     - position word, centre, tag
     - 108
     - ``read_valid``
     - 24.2
     - 120
   * - ``u_gate.u_terms_gate``
     - terms a, b and c
     - 48
     - ``test_valid[1]``
     - 24.2
     - 53
   * - ``u_gate.u_test_gate``
     - five stage tags, both Mahalanobis tests
     - 642
     - ``position_valid | test_valid[1] | ... | test_valid[4]``
     - 36.6
     - 594
   * - ``u_gate.g_survivor[e].u_entry_gate``, e = 0 to 15
     - survivor queue entry e
     - 14 each
     - ``survivor_push & (survivor_write == e)``
     - 1.1 each
     - 323
   * - ``u_fetch.u_item_gate``
     - survivor item
     - 22
     - ``take``
     - 31.3
     - 21
   * - ``u_fetch.u_pending_gate``
     - read data cycle item
     - 26
     - ``item_valid``
     - 62.5
     - 14
   * - ``u_fetch.u_row_gate``
     - row register
     - 256
     - ``pending_read``
     - 62.4
     - 134
   * - ``u_fetch.u_row_item_gate``
     - row item and part
     - 24
     - ``pending_valid``
     - 62.5
     - 13
   * - ``u_array.u_output_gate``
     - distance and its tag
     - 44
     - ``stage4_valid``
     - 62.5
     - 24
   * - ``u_tracker.u_best_gate``
     - best and second best
     - 53
     - ``~rst_n | landmark_end | candidate``
     - 31.5
     - 50
   * - ``u_tracker.u_end_gate``
     - landmark end
     - 64
     - ``dist_valid``
     - 31.3
     - 61
   * - ``u_tracker.u_result_gate``
     - result and ratio test
     - 65
     - ``end_valid``
     - 2.4
     - 88
   * - ``u_tracker.u_read_gate``
     - conflict read
     - 39
     - ``candidate``
     - 31.2
     - 37
   * - ``u_tracker.u_merge_gate``
     - conflict merge
     - 95
     - ``read_valid``
     - 31.2
     - 91
   * - ``u_tracker.u_write_gate``
     - conflict write word
     - 72
     - ``merge_valid``
     - 31.2
     - 69
   * - ``u_final_pass.u_landmark_gate``
     - landmark counter and lookup
     - 17
     - ``final_start | issue``
     - 2.4
     - 25
   * - ``u_final_pass.u_candidate_gate``
     - landmark result
     - 40
     - ``lookup_valid``
     - 2.4
     - 58
   * - ``u_final_pass.u_check_gate``
     - conflict check
     - 40
     - ``candidate_valid``
     - 2.4
     - 58
   * - ``u_final_pass.u_head_gate``
     - output record
     - 40
     - ``head_load``
     - 1.7
     - 59
   * - ``u_final_pass.g_queue[e].u_entry_gate``, e = 0 to 3
     - record queue entry e
     - 40 each
     - ``queue_push & (queue_write == e)``
     - 0.0 each
     - 238
   * - ``u_ctrl.u_read_data_gate``
     - register read data
     - 32
     - ``access & ~reg_write``
     - 0.1
     - 48
   * - ``u_ctrl.u_settings_gate``
     - grid, threshold, ratio, ceiling, interrupt enable
     - 54
     - ``~rst_n | write_access``
     - 0.3
     - 81
   * - ``u_ctrl.u_engine_settings_gate``
     - engine copies of the settings
     - 53
     - ``~rst_n | enter_load``
     - 0.3
     - 79
   * - ``u_ctrl.g_counter[c].u_count_gate``, c = 0 to 4
     - counter c and its full flag
     - 21 each
     - ``~rst_n | load_start | (count_event[c] & ~count_full[c])``
     - 0.3, 2.7, 0.3, 31.4, 1.9
     - 146
   * - ``u_chain.u_west_gate``
     - west input beat
     - 131
     - ``chain_w_valid``
     - 12.1
     - 168

Four gates (the fetcher's pending, row and row item gates and the array's
output gate) are open in 62.5% of the cycles, above the half that the plan
set as the bound. They follow the matching phase, in which their groups
load in nearly every cycle, and are kept because each still saves 12 to
134 uW against about 1 uW for its own clock pin.

The 30 gates of 2.0 stay, with two changes. The loader's front gate opened
on every edge in which its entry was empty. A beat can reach that entry
only from the back entry or in a cycle after ``kp_ready`` was high, so its
enable gains the term ``kp_ready | back_valid``, both registers, and
``kp_valid`` stays off it. The distance array's four stage tags (96 bits)
advance with the lanes and move onto the array's existing datapath gate.
The open shares of the changed gates are given in the following table.

===========================  ======  ================  ==============
Gate                         Bits    Open in 2.0 (%)   Open in 3.1 (%)
===========================  ======  ================  ==============
``u_loader.u_front_gate``    257     100.0             27.4
``u_array.u_datapath_gate``  1,048   63.2 (952 bits)   63.2
===========================  ======  ================  ==============

Not gated are ``enable``, ``instance_number`` and ``engine_on`` of control
(4 bits, which reset synchronously), the loader's header registers (whose
enable is high in most cycles), the bridge on ``hclk`` and every group
under 14 bits. Gated groups keep their values across cycles in which 2.0
reloaded a value that nothing reads. The lockstep run of Section 19.10
shows that no output depends on them.

The new gates take ``scan_en`` on their test input, and the 30 gates of
2.0 keep ``test_mode | scan_en``. In shift every gate is open and every
flip-flop is clocked, as in 3.0. In capture (``test_mode`` high,
``scan_en`` low) the new gates follow their enables, so that their enable
logic can be tested, and the gates of 2.0 stay open.

19.5 Timing of the enable paths
-------------------------------

A gate's clock pin stands above its registers in the tree, so its enable
must arrive about one leaf buffer earlier than a register's data, and its
setup is the gate's latch setup. Every new enable comes from registers
through at most a few gates, except four. The final pass's head and queue
enables include ``res_ready``, whose port budget leaves 385 ps, and the
mutual check, which reads the conflict table's output. The gate unit's
``accept`` runs through the handshakes of the edge, box and walker stages.
The chain's west gate takes ``chain_w_valid`` straight from its pin, with
475 ps left inside the block after the 330 ps port budget, and stands in
the chain's register strip. Every enable is timed at SS in both modes
with the flow's setup margin, and every gate's hold at FF with the 7 ps
margin. Sign-off times the gates whose test input is held high in shift.

19.6 Utilization band
---------------------

Gating takes out the hold multiplexers, so 3.1 has fewer cells than 3.0 in
the same outline. Its synthesis has 27,974 cells of 4,636.8 um2 against
30,446 of 4,882.4 um2 for 3.0. In 3.0, placement with tap cells, port
buffers and repair took the cells from 4,882 to 5,895 um2, so 3.1 is
expected at about 5,649 um2, or (5,649 + 13,654) / 30,316 = 63.7% with the
macros. The band of 3.0 (64.0 to 68.5%) would fail that placement, and the
outline is fixed. The utilization target of 3.1 lies 2.5 points above the
expected placed figure, as that of 3.0 did (64.5 and 67.0%), at 66.2%. The
flow's floorplan check then holds the placed layout to 63.2 to 67.7% and
every later stage under 67.7%. The upper edge is 0.8 points below that of
3.0, so 3.1 may not be placed more densely than 3.0 was allowed to be, and
the expected routed figure, about 65.0%, lies 2.7 points under it.
``flow/lowpower/check_band.py`` holds both the placed and the routed layout
to 63.2 to 67.7% in ``make lowpower``, and ``make lowpower-band-bad`` must
see it fail the placed layout against the band of 3.0 and the routed layout
against a band above it.

19.7 Clock tree
---------------

The tree is built as in 3.0 (Section 18.8), with a trunk to the die's
centre, an H-tree below it and the SRAM clock pins hung on the register
tree, ungated. Before the tree is built, every clock gate is moved to the
centre of the clock pins that it drives and the placement is legalized.
The gated branch below a gate then stops with it and is short enough for
the tree builder to balance. The buffer list and skew target of 3.0 are
kept, so the tree has no larger buffers than 3.0's, and the limits stay an
insertion of at most 350 ps and a skew of at most 80 ps at SS. The tree's
power in 3.0 is 3.62 mW, and that of 3.1 is given beside it with the
figures of its release build.

19.8 Power budget and recovery
------------------------------

The cells' part must fall from 20.98 to at most 15.97 mW, by 5.01 mW, which
is 15.3% of the 32.68 mW of cells and assumed SRAM power. The expected
savings are these:

- about 3.4 mW of clock pin power behind the 60 new gates, on the 2,989
  flip-flops of the table of Section 19.4,
- 0.26 mW of clock pins behind the loader's front gate, whose enable is
  true in 27.4% of the cycles against 100% before,
- the input capacitance of the gated clock pins and the tree's leaf
  buffers below closed gates, of the order of 0.7 mW,
- the data of the loader's front register and header logic and of the
  chain's west register, which no longer follow the toggling pins between
  beats, about 0.5 mW,
- the hold multiplexers taken out, and power recovery in the flow.

The listed items add up to about 4.9 mW, under the 5.01 mW needed, so the
goal rests on the last item and on the tree, which only a layout measures.
The release build is judged by its sign-off power report, and a miss after
three different, well-founded attempts stays listed with its figure and
cause.

The flow makes cells smaller on paths that keep their setup margin, after
the clock tree's repair and again after the routed repair
(``repair_timing -recover_power`` with no change of threshold voltage), and
then repairs setup again. Raising threshold voltages would save almost
nothing, since the cells' leakage is about 0.1 mW. The sum of these
estimates lies near the target, so the goal may be missed. A miss stays
listed with its figure and its cause.

19.9 Spares and decap
---------------------

The spare plan is derived again on the placement of 3.1 with the rules of
Section 18.7: each spare type in reach of every cell with any one spare of
that type taken out, and ties of at most 13 inputs. The decap follows the
charge rule of Section 15.3 at the current of 3.1, which is lower than that
of 3.0, on the free sites that 3.1 leaves.

19.10 Verification
------------------

Release 3.1 is judged by the locked testbench at 0.8333 ns on its RTL and
its netlists, with the review testbench as an extra bench, by its sign-off
configuration. The other checks of 3.1 are these:

- a lockstep run (``make lowpower-lockstep``) that drives the 3.1 and 2.0
  RTL with the same inputs in every locked test run and every review run,
  resets in mid-traffic included, and compares every output but the scan
  outputs at every edge of ``clk`` and ``hclk``. It must fail on a copy
  whose gate enable misses the synchronous reset
  (``make lowpower-lockstep-bad``),
- the gating check (``make lowpower-gating``), which reads the workload's
  simulation and holds each gate's open share to the figure of Section
  19.4 with 0.5 points of tolerance. It must fail on a copy whose enable is
  wider than its load, which no function test finds
  (``make lowpower-gating-bad``),
- mutants of the changed lines, as for 2.0, and coverage on the 3.1 RTL,
- the proof of the placed and routed netlists against the 3.1 RTL, the
  scan shift simulation through every chain and the four-state check,
- the band check of Section 19.6, the LEF comparison with 3.0 with every
  pin's place fixed (it must fail on a moved pin), the twin check, and the
  feed points written from the routed DEF, which must equal those of 3.0,
- the hold pass at FF alone after the routed ECO, which ends by timing
  setup, slew and capacitance at SS and fails on a violation,
- the split of 3.1's sign-off power report beside that of 3.0, which fails
  if the SRAM views' internal power differs from 3.0's 25.859 mW by more
  than 0.1%, so that the whole saving is shown to lie in the cells,
- the clock check of insertion (at most 350 ps) and skew (at most 80 ps)
  at SS over every register and SRAM clock pin, and sign-off's clock slew
  check, with the SRAM clocks ungated.

The gating check holds the 30 gates of 2.0 as well as the new ones, each
to its open share on 3.1 with 0.5 points of tolerance.

19.11 What does not change
--------------------------

Release 3.1 changes no register, port behaviour, clock, limit or pin of
3.0, and no SRAM clock. Releases 1.0 to 3.0 keep their RTL, layouts, views
and figures, and stay buildable with their results unchanged.

19.12 Figures
-------------

The release build of 3.1 is run r24. Its sign-off run passed every check,
and its figures against the targets of this section are given in the
following table, with those of 3.0 (run r21).

==================================  ==================  ==================  ==================
Figure                              Target              Release 3.0         Release 3.1
==================================  ==================  ==================  ==================
``power_mw`` at TT, workload        54.9 mW             59.91 mW            51.85 mW
The cells' part                     15.97 mW            20.98 mW            12.91 mW
Setup at SS, functional             0 ps                +50.6 ps            +21.2 ps
Hold at FF, sign-off                0 ps                +4.8 ps             +5.9 ps
Hold at FF in the flow              7 ps                +7.7 ps             +8.1 ps
``clk`` insertion and skew at SS    350 ps, 80 ps       224.2-259.9, 35.7   241.1-282.8, 41.7
Clock tree power                    none                3.62 mW             2.57 mW
Utilization, placed and routed      63.2 to 67.7%       64.5%, 65.8%        63.6%, 65.0%
Static IR drop, VSS and VDD         3% per rail         1.55%, 1.19%        1.47%, 1.15%
Decap                               charge rule         85.1 pF             85.6 pF
SLVT share                          32%                 12.2%               16.1%
Lane-cycles a candidate             66                  65.82               65.82
==================================  ==================  ==================  ==================

The enables of the 90 gates keep at least +80.0 ps of setup at SS, on the
final pass's queue gates from ``res_ready``, and +31.7 ps of hold at FF, on
the chain's west gate from ``chain_w_valid`` (functional mode, sign-off of
run r24). The cells' part fell by 8.07 mW, against the 4.9 mW that Section
19.8 listed. The clock pins behind the gates gave 3.64 mW, the tree 1.06 mW and
the combinational cells 2.88 mW, of which 0.65 mW in hold buffers and
0.65 mW in repair buffers. The power recovery by downsizing changed no
cell (run r24, Section 2). The SRAM views' internal power is 25.859 mW in
both releases. The power and the drop rest on the abstract SRAM views and
are estimates.
