.. ============================================================================
.. design_review.rst
.. Review findings, fixes and covering tests
.. ============================================================================

===============================
Mantella-FMU Design Review
===============================

1 Findings
==========

The plan was reviewed against the requirements before design work, by
working concrete cases through it and recomputing its budgets. Rows 1 to 17
are the findings of that review. Rows 18 to 22 were found later by reading
the plan, and their fixes are part of the design. Each finding is listed in
the following table with its failing case, severity, fix or the reason for
none, and the testbench run or flow run that covers it. Testbench runs are
named by their ``test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Banks chosen by cell parity held 128 keypoints each, so a uniform
       512-keypoint frame lost about 16 keypoints and a 1920 by 1080 frame
       with 128-pixel cells about 23.
     - high
     - Keypoint k is stored in bank k mod 4, so 512 keypoints always fit.
     - bench test=frames
   * - 2
     - A cell filled in one frame and empty in the next kept its old index
       entry, so the second frame matched keypoints that did not exist. After
       reset the index held random data.
     - high
     - All 256 index entries are written every frame in cell order, and Load
       ends only after they and the table clears are written.
     - bench test=frames
   * - 3
     - Three cycles from the input registers to the output registers, as
       first worded, put a beat on the east pins in the fourth cycle, over
       the limit of three.
     - high
     - Three registers in each direction, west input, one middle stage and
       east output, and the same for the credit.
     - bench test=chain, placement run
   * - 4
     - A landmark for an instance still loading, or busy with a large gate,
       held the shared forward buffer and stopped the other three instances
       for up to a whole load.
     - high
     - Three landmark slots take own beats at the head of the buffer. The
       host sends an instance's landmarks only after its load-done bit and
       interleaves destinations, and an abort recovers a stuck load.
     - bench test=typical, bench test=abort
   * - 5
     - One chain of five-beat landmarks gives each of four busy instances one
       landmark every 20 cycles, so at six candidates per landmark an
       instance reaches only about 107 lane-cycles per candidate.
     - high, chip level
     - None in the macro, because the requirements fix the chain's width.
       The bound is stated in the specification and the integration notes.
     - bench test=typical
   * - 6
     - With two query buffers, landmarks with no or one candidate exposed
       the descriptor load and the gate latency, and a 6, 6, 1, 0, 6
       sequence gave about 80 against the goal of 66.
     - high
     - Three landmark slots, the end of a landmark carried on its last
       survivor, and query swaps with no dead cycle.
     - bench test=workload
   * - 7
     - The gate tests about 1.33 keypoints a cycle, so at L = 32 a pass rate
       below 37.5% starves the array (77 to 81 lane-cycles per candidate in
       a cycle model).
     - high
     - Cell-index prefetch, and a sustained workload defined with at least
       ten candidates per landmark and half of the gated keypoints passing.
     - bench test=workload, bench test=typical
   * - 8
     - Keypoints 40 and 41 share conflict word 20. A read of word 20 issued
       before keypoint 40's write landed, followed by keypoint 41's
       write-back, restored the old half and lost a mutual pair.
     - medium
     - Forwarding from writes in flight, compared on the word address,
       newest data first.
     - bench test=conflict
   * - 9
     - The Mahalanobis expression had readings that gave 186.0625, 186.0 and
       185.625 for one case, and the sign of the difference changed the
       saturated value.
     - medium
     - One exact expression with its truncations, sign, widths and a closed
       gate box, stated in the interface specification.
     - bench test=gate_corners
   * - 10
     - A keypoint 179 pixels away in an overlapped 128-pixel cell saturated
       to 127.9375 and passed at m = 255.75 against a threshold of 256,
       with a true m of 500.
     - medium
     - A keypoint whose difference saturates fails the gate.
     - bench test=gate_corners
   * - 11
     - With ``kp_last`` only at the end of the frame, a core reset two beats
       into a keypoint left the loader reading descriptor beats as headers
       for the rest of the frame.
     - medium
     - ``kp_last`` ends every keypoint record, a one-beat record ends the
       frame, ``kp_ready`` is low in reset, and the detector's stream takes
       the core reset.
     - bench test=core_reset
   * - 12
     - The host's sender kept its stale credits through an instance's
       reset, the instance granted its full depth again, and more beats could
       be sent than its forward buffer holds.
     - medium
     - The host's chain sender takes the same core reset as the instances.
     - bench test=core_reset
   * - 13
     - After reset all instances held the same number and the reset cell
       size, and took beats at once.
     - medium
     - An enable bit. Until it is set the chain forwards all beats and
       ``kp_ready`` is low.
     - bench test=chain, bench test=registers, bench test=core_reset,
       bench test=fabric_reset
   * - 14
     - L = 24 gives 72 lane-cycles per candidate and does not divide a
       32-byte row.
     - medium
     - L is 16 or 32.
     - synthesis run, bench test=workload
   * - 15
     - The locked cell setting is twice the estimate, so a netlist of
       twice the planned size would pass the size check.
     - medium
     - None, because synthesis settings alone move the count by half, so the
       setting is a ceiling. The planned 48,000 placed cells is held by the
       project's own target, and L is set to come nearest it.
     - placement run
   * - 16
     - Insertion and skew were not in the locked limits, and ``h*`` matched
       the clock and reset ports as well as the AHB-Lite ports.
     - medium
     - None for insertion and skew, because the sign-off figures leave out
       the SRAM clock pins. The project's own script measures both at SS over
       all register and SRAM clock pins. The AHB-Lite ports are listed by
       name in the limits.
     - own script, clock tree run
   * - 17
     - A landmark predicted just outside the image could not be expressed.
       SRAM read data lasts one cycle, so a reader without room lost it. The
       result stream had no frame boundary.
     - low
     - The predicted pixel is signed Q12.4. Each reader issues a read only
       when it has room. The stream ends with a terminator (row 20).
     - bench test=frames, bench test=backpressure
   * - 18
     - The banks had to be rotated by 90 degrees to face the middle band,
       which the FinFET process forbids, and upright a north bank above a
       south bank needs 168 um of a core about 139 um high.
     - high
     - Macros in R0, R180, MX or MY only. The banks stand as two facing
       pairs, one against the north edge west of the centre and one against
       the south edge east of it, with the array between them.
     - placement run, own script (floorplan check)
   * - 19
     - An abort left stale stream beats and conflict-table writes in flight,
       which corrupted the next frame.
     - high
     - The abort drains the pipelines and discards the open input stream
       through its end-of-frame record before Load.
     - bench test=abort
   * - 20
     - A frame with no mutual pair sent no record, so its result stream had
       no end.
     - medium
     - Each frame's result stream ends with one terminator record, and Done
       follows its handshake.
     - bench test=frames
   * - 21
     - The first AHB-Lite write after the fabric reset was acknowledged in
       the synchronizer's release window and lost.
     - medium
     - The address-phase capture lies outside the synchronized reset. An
       access captured while the slave leaves reset is held with
       ``hreadyout`` low and then performed.
     - bench test=fabric_reset
   * - 22
     - Numbering keypoints by those kept shifted the number of every match
       after one dropped keypoint.
     - high
     - Keypoints are numbered by arrival, and a dropped keypoint below 512
       keeps its number and is stored invalid.
     - bench test=frames

2 Release 1.1 change
====================

The release 1.1 change, the distance ceiling ``DIST_MAX``, was reviewed
against the 1.0 design before any ECO script was written, by working the
listed cases through its RTL change, the testbench, scan, the sign-off
configuration and the hand-off views. Its findings continue the numbering of
Section 1 and are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 23
     - The register test wrote 0x034 as an unmapped address and expected
       zero, and 1.1 reads 0x003FFFFF. The reference model had no ceiling
       and the 16-word frame row of the cases had no free word, so no run
       set ``DIST_MAX`` below a landmark's d1 and the compare's mutants
       survived.
     - high
     - The model, the cases and the testbench are patched with the RTL. The
       model's final pass applies the ceiling, the frame row carries
       ``DIST_MAX``, and the register test checks its reset value, width,
       reserved bits and a 22-bit pattern and takes 0x03C as unmapped.
     - bench test=registers, bench test=frames (ceiling cases),
       bench test=core_reset, bench test=fabric_reset
   * - 24
     - The 50 new registers put in as plain flip-flops left every chain at
       its 1.0 length, so the scan shift simulation and the equivalence
       check in functional mode still passed without full scan.
     - medium
     - Each new register is a scan flip-flop stitched into the chain of its
       nearest scan flip-flop on its own clock, the six bridge bits into
       chain 15 (Mantella-FMU Design Specification, Section 11).
     - the routed floorplan check's count of plain flip-flops, the chain
       table of ``make scan-shift`` on the ECO netlist, which fails on a
       flip-flop left out of scan and on a scan flip-flop on no chain, and
       the shift simulation of every chain (run r11)
   * - 25
     - Bridge flip-flops added under names of the ECO's own were outside
       the qualified crossing entry of ``u_bridge.reg_wdata``, so six
       ``hclk`` to ``clk`` paths into ``dist_max[21:16]`` were unlisted.
     - medium
     - The added flip-flops take the names that synthesis of the patched RTL
       gives them, and ``dist_max`` stands near the other ``u_ctrl``
       registers so that the new crossing paths meet the 937.5 ps maximum
       delay.
     - sign-off crossings of the ECO configuration
   * - 26
     - With ``DIST_MAX`` = 1000 and one landmark whose only candidate lies
       at d1 = 5000, the 1.0 text of the Mantella-FMU Interface
       Specification, Sections 3.3, 4.1 and 5.3, predicted a pair record
       that 1.1 does not send. ``DIST_MAX`` was missing from the registers
       copied at Load entry, and 0x034 read as unmapped.
     - medium
     - The ceiling is stated once in Section 5.4 of that document and
       referred to from Sections 3.3 and 4.1, with ``DIST_MAX`` added to
       Sections 4.1, 6.1, 6.2 and 7. The Mantella-FMU Design Specification
       adds it to Sections 2.1, 4.5 and 11.
     - bench test=frames (ceiling cases, generated from the model)
   * - 27
     - A copy of the 1.0 sign-off configuration allowed ``hwdata[16]`` to
       ``hwdata[31]`` as unread, so a patch that left the bridge at 16 bits
       still passed the structure check. A frozen table that keeps the
       logic, netlist or clock tree fails by construction, because 50
       registers are added.
     - low
     - The ECO configuration keeps the 1.0 limits and allows only
       ``htrans[0]`` and ``hwdata[31:22]`` as unread. Its frozen table keeps
       the ports, pins, pin order, outline and cell places of 1.0.
     - sign-off structure of the ECO configuration, bench test=registers
   * - 28
     - A ``DIST_MAX`` write during an abort whose access lands in the cycle
       of the Load entry that ends the drain misses the copy, so the
       restarted frame runs with the old ceiling. ``GRID``, ``GATE_THR`` and
       ``RATIO`` behave the same in 1.0.
     - low
     - None in the RTL, because the clock crossing decides the cycle. The
       Mantella-FMU Interface Specification, Section 7, gives both outcomes
       and asks for a value meant for the restarted frame to be written
       before the abort.
     - bench test=abort of release 1.3 (row 36), which places a
       ``DIST_MAX`` and a ``RATIO`` write in that cycle. Release 1.1 has no
       such test.
   * - 29
     - In 1.0 ``hwdata[21:16]`` drive no cell and the Liberty models carry
       no arcs for them, so a top using the 1.0 models would never time
       them against the 1.25 ns AHB-Lite budget.
     - low
     - The views and the Liberty models are built from the ECO database and
       checked against the routed macro's own timing.
     - ``make model-check`` on the ECO views

The cases worked with no fault were the crossing of the 22-bit write word,
the read path, the netlist terms of the read data and of ``check_pass``, the
timing of the compare in the final pass pipeline, the balance of records and
counters, landmarks above the ceiling and those sharing their keypoint,
landmarks with one or no candidate, ``DIST_MAX`` at 0 and at 0x3FFFFF,
aborts in Load and Match, writes in Match, Final and Done and before the
enable, both resets and the four-state check.

3 Release 1.2 change
====================

The release 1.2 change, spares, decap and the clock leaf, was reviewed
against the specification, Section 15, and the first ECO database that its
script built, before its sign-off configuration was settled. The cases
worked were a spare flip-flop and the spare clock gate against the scan,
clock and hold checks, spares against the equivalence, structure and frozen
checks, a cluster beside an SRAM and in the channel between banks, decap
beside the clock trunk and the straps, and the leaf move with hold at FF.
The findings continue the numbering of Section 2 and are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 30
     - The script tied only inputs of signal type, and the clock pin of
       ICGx2 is of clock type, so the clock input of every spare clock gate
       was left open. The structure check of the first sign-off run failed
       on 31 undriven pins ``spare_C_R_icgx2_0.CLK``.
     - high
     - Every input of a spare but a spare flip-flop's clock, scan input and
       scan enable is tied, whatever its type, and the stage stops when an
       input of a spare is left open.
     - sign-off structure of the 1.2 configuration
   * - 31
     - The frozen logic comparison takes each flip-flop with its scan input.
       Each 1.1 flip-flop that follows a spare in its chain takes its scan
       input from that spare, so the first sign-off run failed on 53 such
       flip-flops, for example ``u_chain.head_beat[113]``, which
       ``except = ["spare_*"]`` does not cover.
     - high
     - The stage writes the flip-flops that follow a spare, and the
       configuration lists them under ``except`` with that reason. Their
       function in functional mode is proved by the equivalence check,
       which holds ``scan_en`` at 0.
     - sign-off frozen and equiv of the 1.2 configuration
   * - 32
     - Every spare flip-flop was on ``clk``. A fix like the six bridge
       registers of release 1.1, which are on ``hclk``, would have had to
       route a new clock to a ``clk`` spare and put it in a ``clk`` chain,
       which the floorplan check fails as a chain that mixes clocks.
     - medium
     - Two spare flip-flops go on an ``hclk`` leaf beside the bridge
       registers and into the ``hclk`` chain 15.
     - routed floorplan check, shift simulation, spare list
   * - 33
     - Section 15.4 said that the moved flip-flops see their clock as from
       any other leaf. The ``hclk`` sibling drives 5 pins with the BUFx12 of
       a 29-pin leaf, so those registers are clocked early, and the
       ``hclk`` spread at SS rose from 2.2 to 7.8 ps.
     - medium
     - None in the layout, because the spread stays far inside the skew
       plan of Section 9. Section 15.4 gives the measured arrivals of both
       siblings.
     - flow timing summary, ``check_clocks.py``
   * - 34
     - The leaf choice took 2 ps of hold room off a leaf for each spare
       flip-flop, and leaf 104 lost 6.3 ps for two spares (3.1 ps each).
     - low
     - The cost is taken as 3 ps. No leaf that took a spare is under 10 ps
       of hold room after the change.
     - ``hold_after.log`` of the stage, leaf room before and after
   * - 35
     - The decap rule spread each SRAM's power over one tile fewer than its
       loop visited, so the eight macros counted as 12.0 mW against the
       10.4 mW of the specification, Section 10.
     - low
     - The power is divided by the tiles visited.
     - decap line of the stage log

The cases worked with no fault were the chain tracing of both scan scripts
with the spares in the chains, the leaf loads against the 30-pin bound, the
clock insertion and spread of ``clk``, hold at FF of every flop end and of
the scan hops into and out of the spares, the sibling buffers' parent nets
and cells, the legalization and routing of the clusters beside the SRAMs,
the coverage distances and the size figures against the ECO log, and the
decap cells' metal against neighbouring pins and the cell figures.

4 Release 1.3 change
====================

The release 1.3 plan, ``RATIO.REJECT_SINGLE`` made with the spares of
release 1.2 (specification, Section 16), was reviewed before its stage was
written, against the interface specification and the netlist of the routed
1.2 database. Each 1.2 net that the plan names was evaluated over its whole
input space from its cone in that netlist, except ``net6024``, whose 88
inputs were sampled with 200,000 random vectors. The cases worked were a
``RATIO`` write in the cycle of the Load entry that ends an abort, a core
reset in mid-frame, a single-candidate landmark that is also the best
landmark of its keypoint, landmarks with no and with two candidates, the
used spare flip-flops' leaves, hold and chain places, the read path's
crossing to ``hclk``, and the equivalence check's matching of a spare
flip-flop to its RTL register. Later rows were found while the stage was
built. The findings continue the numbering of Section 3 and are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 36
     - A ``RATIO`` or ``DIST_MAX`` write whose access lands in the cycle of
       the Load entry that ends an abort (row 28). The copy registers take
       the old value in that cycle, as ``cfg_ratio`` does, so the restarted
       frame runs with the old nine bits of ``RATIO`` and the frame after it
       with the new ones.
     - low
     - None in the RTL. The Mantella-FMU Interface Specification, Section 7,
       now states which writes reach the restarted frame and which miss it,
       bounded by events at the ports, and leaves the outcome free only
       between those bounds.
     - bench test=abort, a sweep of the write over the Load entry for
       both registers, with the frame after each point checked
   * - 37
     - A core reset in mid-frame with ``REJECT_SINGLE`` set. No failure: the
       1.1 enables that the new registers take (``_12114_``, ``net6024``)
       are high in reset and both NAND2 take ``rst_n``, so both registers
       clear and a read of ``RATIO`` returns bit 8 as 0.
     - none
     - None needed.
     - bench test=core_reset
   * - 38
     - A single-candidate landmark that is the best landmark of its
       keypoint, with ``REJECT_SINGLE`` set. No failure: ``result_pass`` is
       0 and feeds only the result word, so the conflict table still names
       the landmark and another landmark with the same best keypoint is not
       mutual and sends nothing (interface specification, Section 5.3).
     - none
     - The interface specification says that the rejected landmark keeps
       its table entry.
     - bench test=conflict, reject frames; model tests
   * - 39
     - A landmark with no candidate, with two candidates, or at the largest
       distance 0x3F8040. No failure: with no candidate the AO32's first
       input is low, and with two the second distance is below
       ``DISTANCE_NONE`` (0x3FFFFF), so only a single candidate is taken
       for single.
     - none
     - None needed.
     - bench test=conflict, reject frames
   * - 40
     - The used spare flip-flops in shift and at FF. Their chain places,
       leaves and scan enables stay, and no cell enters a chain, so the
       chain order and its inversions are unchanged. Their scan outputs
       gain two functional loads each, which slows the hops into their
       chain successors. They now capture function in place of a tied 0, so
       test patterns of 1.2 no longer hold.
     - low
     - The specification, Section 16.3, and the integration notes say that
       the patterns must be generated again. The hops are timed with every
       other path.
     - scan shift simulation through every chain of the 1.3 netlist;
       sign-off slack in shift mode
   * - 41
     - The read data's crossing to ``hclk``. No failure: the new AO22 lies
       ahead of ``reg_rdata[8]``, which stays a ``clk`` register loaded on a
       read access and held until the next, and ``reject_single`` changes
       only on a write or in reset.
     - none
     - None needed.
     - sign-off crossings; bench test=registers
   * - 42
     - Equivalence of the layout with the 1.3 RTL. The used spare
       flip-flops keep their names, which the RTL registers do not have, and
       a one-step proof of the layout against the 1.3 RTL ended without an
       answer, also with the two names given, because the stages of the
       1.3 synthesis give the checker no hints for logic that comes from the
       synthesis of 1.1.
     - medium
     - The check's copy of the netlist gives the two flip-flops their RTL
       names, and the proof takes two steps: the 1.3 synthesis against the
       1.3 RTL, then the layout against the 1.3 synthesis. A copy with the
       write enable and its complement swapped at the new OAI22 must fail.
     - make metal3-equivalence and metal3-equivalence-fault; sign-off
       equiv
   * - 43
     - The interface specification had no ``REJECT_SINGLE`` when the plan
       was reviewed (Sections 5.2 and 6.1), and the model and bench patches
       were not yet written.
     - medium
     - Sections 5.2, 6.1, 6.2 and 7 of the interface specification give the
       field, and the patches are in ``eco/metal3``.
     - bench test=registers, conflict, core_reset and abort
   * - 44
     - ``net417`` (14 loads), ``net2149`` (26) and ``net2853`` (17) gain a
       pin, and the router routes a changed net whole, so the wire at every
       one of their loads changes, not only at the new pin.
     - low
     - None in the stage. Every load is timed at SS and FF with the
       extracted wires of the changed layout.
     - sign-off slack; stage report of the changed ends
   * - 45
     - The plan named no metal or via layer for the frozen table. The
       rerouted nets run on M2 to M7, and their vias put shapes on M1.
     - low
     - The frozen table keeps V7, M8, V8 and M9, which hold only the power
       grid. A trial with every layer listed showed changes on M1 to M7 and
       none above.
     - sign-off frozen
   * - 46
     - The nearest clusters, 5_4 and 7_3, were first chosen. With their
       gates used, 17 cells of the control unit lay up to 35.6 um from the
       next free NAND2, 6 up to 36.0 um from the next INVx4, and 2 over
       35 um from the next OAI22 and AO22, so a second fix there would not
       find its cells in reach.
     - medium
     - The fix takes its gates from clusters 6_4 and 8_3, whose area other
       clusters cover, and the coverage check counts the used spares as
       logic. The spare plan for the next base is corrected in the
       specification, Section 16.5.
     - make metal3-coverage
   * - 47
     - The sign-off command's mutant draw put one of its 50 mutants on the
       changed lines, so most changes of the 1.3 RTL were never mutated by
       it.
     - medium
     - ``make metal3-mutants`` puts 18 mutants on the changed lines, every
       changed bit inverted or stuck, each write and copy lost, both resets
       lost and the copy flipped by a write in the cycle of the Load entry,
       and runs every bench run against each. 17 are caught.
       The lost reset of ``cfg_reject_single`` survives and is equivalent,
       because the copy is loaded at every Load entry, also at the one that
       the enable bit starts after a reset, and is read only for results of
       Match.
     - make metal3-mutants
   * - 48
     - The entry sweep of the abort run sent the end record at fixed offsets
       (15 to 18 and 34 to 37 ``clk`` cycles after its anchor), set for
       0.9375 ns, and took anchors from a fixed band of ``clk`` phase. With
       the 1.3 sources at 0.8333 ns the writes cross more ``clk`` cycles
       after the anchor, so RATIO was old at all four points of its window
       and DIST_MAX at all four of its, and the run failed. The design met
       the interface specification there. The sweep was tied to one period
       and to one latency of the design.
     - medium
     - Every figure of the sweep comes from the clocks or from port events
       of the same run. A first point, with the end record after both
       writes, times the writes, the step of the end record and the latency
       to ``kp_ready``. The writes then start late enough, and the sweep
       takes every offset from two points before the last that the
       interface rules give as old to two after the first that they give as
       new. Every anchor keeps the ``clk`` edge counts of a reference over
       the writes. Each register must change once, with at least two
       certain points on each side. Mutant 18 of ``make metal3-mutants``
       flips the engine copy only when a RATIO write meets the Load entry in
       the same cycle, and only this sweep catches it.
     - bench test=abort of 1.3 at 0.9375, 0.8333 and 1.25 ns (make
       signoff-all, and CI at 0.8333 ns); make metal3-mutants
   * - 49
     - The testbench let a write pending when ``rst_n`` asserts complete
       with OKAY up to three ``hclk`` periods after the assertion, and asked
       for ERROR only five ``hclk`` cycles after it. The interface
       specification said only that such an access completes with ERROR,
       so the bench relied on a latency of the design that no document
       stated.
     - low
     - The interface specification states the bound in Sections 7 and 9.1.
       It is counted in ``hclk`` periods, because the core reset reaches the
       fabric side through an ``hclk`` synchronizer, so it holds at any
       core clock period.
     - bench test=reset_sweep and core_reset at 0.9375, 0.8333 and 1.25 ns

5 Review of the 1.2 GHz grade plan
==================================

Release 2.0 is the 1.2 GHz grade of release 1.3. It runs the core clock at
0.8333 ns and keeps the function, ports, pins and outline of 1.3. Its plan
was reviewed before any change to the design, against the requirements, the
specification and the trial of the 1.3 RTL at 0.8333 ns (run r14), by
working cases through the trial's proposed fixes, the spare plan for a new
base, the budgets at 833.3 ps and the hazards of a moved stage boundary.
Three faults were found, all in the trial's proposed fixes and the spare
plan (rows 50 to 52).

A route of the 1.3 RTL at 0.8333 ns by the flow's own route stage, through
detailed routing and extraction and before any spares were placed (run
r16), kept every class of path inside the core at 40 ps or more of setup
slack at SS. The only ends within 40 ps were 31 keypoint input ends,
``kp_data`` to ``u_loader.front_beat``, with the worst at +8.7 ps. Their
margin goes to the hold cells that the keypoint inputs need at FF, because
the gated loader flip-flops are clocked about 20 ps after the mean clock
arrival at FF and the hold cells are about 2.5 times slower at SS than at
FF. No report therefore calls for a moved stage boundary, a load enable in
the loader or carry-save products in the gate. The one RTL change of the
grade takes ``kp_valid`` off the loader's two clock gate enables (row 50),
and the gate keeps its stages, as released.

The spare plan is derived again for the grade (row 52). Rows 53 to 60 give
the outcome of the other cases worked. A
bench run named in this section is a run of the 1.3 testbench, unchanged,
at 0.8333 ns, but for the three runs of the review testbench
(``tests/mantella_fmu_review_tb.sv``) that rows 50 and 51 name. Every such run passed on the 1.3 RTL in run r15, and the
grade's sign-off runs them on its netlists. The grade's own figures are
recorded in runs r17 and r18. The findings continue the numbering of Section 4 and
are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 50
     - The trial proposed a load enable on ``front_beat`` in place of the
       loader's front clock gate, for about +60 ps (run r14). The gate's
       enable, ``(back_valid && consume) || (take && (!front_valid ||
       consume))`` with ``take = kp_valid && kp_ready``, would become the
       select of every ``front_beat`` flip-flop, so ``kp_valid``, which
       reaches one gate pin in 101 ps of the 290 ps it has inside the macro,
       would drive 257 multiplexers. The +60 ps counts only the gate's early
       clock. Moving the ``kp_data`` hold buffer to the back beat's branch
       leaves ``kp_data`` to ``back_beat`` near +45 ps, so the data bits
       gain nothing either.
     - high
     - Not adopted. The loader keeps both clock gates, and ``kp_valid`` is
       taken off their enables instead: the front gate opens on
       ``!front_valid || consume`` and the back gate on ``front_valid &&
       !consume && !back_valid``. The valid flags still record whether a
       beat was taken, so an entry written without a beat stays invalid,
       and a held entry's gate stays closed. Both gates stay at the leaves
       of the tree, where the tree stage puts clock gates.
     - bench test=frames and test=backpressure of the 1.3 testbench at
       0.8333 ns on the grade's RTL and netlists, in which the detector
       draws a gap before a beat with a chance of 20% in every fourth
       frame of the frames run, and of 50%, 80% and 30% in the three
       frames of the backpressure run. Run test=kp_toggle of the review
       testbench (``mantella_fmu_review_tb``, an extra bench of the
       sign-off configurations of 2.0 and 3.0) sends two frames, one with
       dropped and malformed keypoint records and one with keypoints
       bunched in cells far apart, with ``kp_valid`` low and random data on
       ``kp_data`` and ``kp_last`` in the cycle before every beat, and
       compares every result record and counter with the model's. It fails
       on a copy of the RTL in which the back entry is marked valid
       whenever its gate opens. The four-state check (``make
       xcheck``) sends a frame of eight keypoint records with ``kp_valid``
       high in every other cycle and ``kp_data`` unknown in every cycle
       that ``kp_valid`` is low, on the grade's RTL and routed netlist.
       The lockstep run against the 1.3 RTL for the stimuli of every bench
       run (``make grade1200-lockstep``). The mutants of the changed lines
       (``make grade1200-mutants``). The grade's timing of ``kp_data`` to
       ``front_beat`` and ``back_beat`` at SS and FF (run r18).
   * - 51
     - The trial proposed moving part of each square into the difference
       stage and the add of the low and high products into the term stage,
       for about +30 ps (run r14). The worst gate class (77 of the 116 ends
       within 50 ps) ends at ``a_low``, the partial-product stage, and the
       add is already in the term stage (``a_sum = a_high + (a_low >>>
       10)``), so the +30 ps does not exist. Product work moved into the
       squares stage needs ``a``, ``b`` and ``c`` a stage earlier, but
       ``test_a`` is loaded beside the second stage, so the first word of a
       landmark in slot 1 that follows one in slot 0 with no dead cycle
       would be gated with the terms of slot 0. Products kept in carry-save
       form and floored before they are completed lose the carry out of
       bit 9 (low parts 0x200 and 0x200), so m reads one LSB low and a
       keypoint at the threshold plus 1/16 passes.
     - high
     - Not adopted. No product work moves, and the gate keeps its five
       stages with the terms loaded beside the second stage, as released,
       because every gate class kept 40 ps or more in run r16. Neither
       hazard can then arise.
     - bench test=gate_corners of the unchanged 1.3 testbench at
       0.8333 ns. Its threshold frame has 200 one-keypoint landmarks with
       random ``a``, ``b``, ``c``, dx and dy, of which 80 put m exactly at
       the threshold of 200.0 and 80 one LSB (1/16) above it, and its box
       edge frame puts m at 0x8400 and one LSB either side. It aims at no
       carry inside the products. Run test=back_to_back of the review
       testbench sends 20 landmarks at full rate after ``LOAD_DONE``, so
       that landmark 1 in slot 1 follows landmark 0 in slot 0 into the test
       pipeline with no dead cycle. The first position word of every
       landmark holds a keypoint at m equal to the threshold and one at the
       threshold plus 1/16 under its own terms, and the terms of the
       landmark before it give that word another outcome. Run
       test=gate_carry has 96 one-keypoint landmarks with m at the
       threshold of 200.0 or one LSB above it. In each, the product of one
       term (a, 2b or c) with its square is exact at the term's LSB, and
       its low product (the term times bits [9:0] of the square) ends in
       ten zero bits though those bits of the square do not, so any
       carry-save form of the low product whose parts do not both end in
       zeros, such as 0x200 and 0x200, carries out of bit 9. Both runs
       compare every result record and counter with the model's. The first
       fails at landmark 1 on a copy of the RTL whose products take the
       terms of the item just ahead when it follows with no dead cycle, and
       the second at its first vector above the threshold on a copy that
       floors the sum and carry vectors of Booth-coded low products apart.
       The grade's timing of the partial-product and term stages (run
       r18).
   * - 52
     - The spare plan for the next base (specification, Section 16.5)
       doubled 16 clusters with one more tie each. A cluster's three ties
       serve its 31 inputs at most 13 each, and a doubled cluster adds 12
       gates and a clock gate with 29 inputs, 60 in all, which four ties
       cannot serve at 13 each. The 16 clusters were found on the routed
       1.2 database, but the grade has its own synthesis and placement, so
       its weak clusters differ. The reach of 35 um was derived as 73 ps,
       under 8% of 937.5 ps, and the same rule gives about 32 um at
       833.3 ps (65 um for spare flip-flops). The trial holds no spares, so
       the grade adds the 561 spares of the base plan and the doubling,
       about 800 cells, not the 240 of run r14.
     - high
     - The plan is derived again for 833.3 ps, with a reach of 32.3 um for
       the gates, the clock gate and the ties and 64.6 um for the spare
       flip-flops, and placed on the grade's own placement before the clock
       tree. It is checked with each spare taken out in turn, and clusters
       are doubled or added wherever the check fails. A doubled cluster has
       five ties, so no tie drives more than 13 inputs.
     - ``make grade1200-spare-checks`` on the grade's placement: coverage
       with each spare taken out in turn, the input count of every tie (at
       most 13), and the same check seen to fail on a copy without one
       cluster. The structure and placement checks of the grade's sign-off
       configuration (run r18).
   * - 53
     - A stage boundary moved in the tracker would shift the conflict
       table's read or write against the forwarding compare on the word
       address, so a read of a word with a write in flight could miss the
       newest data. No failure: no boundary moves, and the read, the write
       and the forwarding keep the cycles of release 1.3.
     - none
     - None needed.
     - bench test=conflict of the unchanged 1.3 testbench at 0.8333 ns
   * - 54
     - The ratio test at 833.3 ps with ``REJECT_SINGLE`` and ``DIST_MAX``
       at their boundaries: 256 d1 equal to r d2 and one above it, r at 0
       and 255, single candidates with the flag set, and d1 equal to
       ``DIST_MAX`` and one above it. No failure: the product, the compare
       and the ceiling keep their stage, and the tracker's paths kept 40 ps
       or more in run r16.
     - none
     - None needed.
     - bench test=conflict (reject frames) and test=frames (ceiling frames)
       of the unchanged 1.3 testbench at 0.8333 ns. The tracker's timing
       at SS (run r18).
   * - 55
     - An abort, a core reset or a fabric reset in the cycle that a moved
       register loads could leave that register in another frame than its
       neighbours. No failure: no register moves, so every register loads
       in the cycle of release 1.3, and the outcomes that the interface
       specification gives stand.
     - none
     - None needed.
     - bench test=abort (with its entry sweep), test=core_reset,
       test=fabric_reset and test=reset_sweep of the unchanged 1.3
       testbench at 0.8333 ns
   * - 56
     - The chain's bound of three cycles pin to pin in each direction, and
       its credits, at 833.3 ps. No failure: the chain keeps its three
       registers in each direction and its ten-entry forward buffer. Its
       port paths kept +147 ps or more on the trial's global route
       (run r14), and its hops 40 ps or more in run r16.
     - none
     - None needed.
     - bench test=chain of the unchanged 1.3 testbench at 0.8333 ns, which
       measures the latency in both directions and the credits at full
       rate. ``make grade1200-chain-hops`` and ``make grade1200-chain-check``
       on the grade's routed build (run r18).
   * - 57
     - The port budgets count from the mean clock arrival, so a port
       register clocked away from the mean moves its port path by the
       difference. In run r16 the gated loader flip-flops behind the
       keypoint inputs are clocked about 20 ps after the mean at FF, so
       those inputs need hold cells, which take their setup margin at SS
       (31 ends within 40 ps, the worst at +8.7 ps).
     - low
     - None in the RTL. The keypoint inputs keep positive setup slack with
       their hold cells, and the loader keeps its clock gates.
     - ``make grade1200-hold-offset`` and the port figures of the grade's
       sign-off at SS and FF (run r18)
   * - 58
     - Scan through every changed register and clock gate. No failure: no
       register changes, and the loader's two clock gates keep their cells
       and their test enable, only their functional enables change. The
       spare flip-flops are
       new, hang on the clock tree and are spliced into the chains before
       the tree is built, and the spare clock gates are tied low and on no
       chain.
     - none
     - None needed.
     - scan shift simulation through every chain of the grade's netlist,
       and the chain items of the grade's floorplan check (run r18)
   * - 59
     - The grade meets setup with more SLVT cells than a build at
       0.9375 ns (11.5% of the cells in run r17 against 6.1% in release
       1.3). They are faster at FF, so hold needs more repair there, and
       the hold cells cost setup margin at SS. In run r16 that cost shows
       only at the keypoint inputs (row 57).
     - none
     - None in the RTL. Hold at FF is repaired by the flow's route stage.
     - hold at FF in both modes in the grade's sign-off (run r18)
   * - 60
     - The static drop at 1.2 GHz, with the SRAM power scaled to 2.25 and
       0.675 mW a macro, is estimated at 2.71% against the limit of 3%
       (run r14), 0.29 points of margin against 0.64 for release 1.3. The
       estimate is scaled from the 1.3 sign-off run and rests on the
       abstract SRAM models.
     - none
     - None in the RTL. The grade's decap is placed by the charge rule at
       its own clock, before the clock tree.
     - IR drop check of the grade's sign-off (run r18)

The other cases worked showed no fault: the array's squares added in pairs,
``res_ready`` selecting between result FIFO heads formed ahead, SLVT cells on
the tracker's ratio path, the crossings at 833.3 ps, clock insertion and
area. None of their RTL changes is made, since no report calls for them.

6 Review of the grade's specification
=====================================

Section 17 of the design specification was read once against the
interface specification, the trial of run r14, the grade's limits,
constraints and scripts, and the data of the first base (run r17), before
the release build. The reading found four faults, and the release build
found one more. They are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 61
     - The routed ECO began with ``remove_fillers``, which also removes the
       kit's decap cells, since they are spacers like its filler. The spare
       stage's 23,925 decap cells were in the tree, route and finish
       layouts and absent from the final layout of run r17.
     - high
     - The ECO takes out only the cells of ``FILL_CELLS``, by name. The
       decap reserve of the spare stage follows each tile's measured
       growth rather than a flat 30%, so that more of the charge tiles'
       free sites hold decap.
     - decap count and capacitance of the final layout against the spare
       stage (run r18)
   * - 62
     - The section claimed a lockstep run, a proof of the routed netlist,
       the scan shift and four-state checks on the routed netlist and the
       views of ``views/2.0`` before any of them had run.
     - medium
     - Each claim of the section names the run that makes its figure, and
       ``make signoff`` runs every one of these checks on the grade.
     - the steps of ``make signoff`` for release 2.0 (run r18)
   * - 63
     - The plan of the grade takes ``kp_valid`` off the loader's clock gate
       enables, and the first base kept the 1.3 loader without saying so.
       The worst sign-off path of run r17 was ``kp_valid`` into the front
       gate's enable (+49.3 ps).
     - medium
     - The enables are changed as the plan asks (row 50).
     - as row 50
   * - 64
     - The interface specification and Sections 6.1 and 6.2 of the design
       specification gave only the 0.9375 ns core clock and crossing bound,
       and the stage table of Section 17.2 named the ``res_ready`` input
       path into ``head`` as the mutual check.
     - low
     - Both documents give the grade's 0.8333 ns, and the table names the
       SRAM read into ``head``.
     - reading
   * - 65
     - The spare stage splices a spare flip-flop after its nearest
       flip-flop. Where that flip-flop ends its chain, it followed the chain
       past the scan-out buffer and spliced the spare behind it, where the
       tree stage's chain walk stops, so the tree stage failed with 8,511
       of 8,513 scan flip-flops on the chains.
     - medium
     - The splice stops at the scan-out buffer, as the chain walk does.
     - the chain count of the tree stage and the scan shift simulation of
       the routed netlist (run r18)

7 Review of the compact derivative's specification
==================================================

Section 18 of the design specification was read once against the
requirements, the plan of the compact derivative and its earlier findings
on the bump map and the utilization, the interface specification, the
records of release 2.0 (runs r16 to r19 and the sign-off table), rows 50
to 65 of this document, the locked limits of release 3.0, and the flow of
3.0 as it stands: the plan script, the derivative's settings, the pass
that repairs hold at FF alone after the routed ECO, the power grid script
and the output of the 3.0 floorplan stage. The review was held after that
floorplan stage had placed the macros, the pins and the power grid
(``build/compact/flow/floorplan``), and after one trial placement of an
earlier version of the plan script whose pins sat on other layers than
those of 2.0. That placement's database had been removed and was not
judged. No placement of the reviewed floorplan had been made. The pins and
straps were read from the floorplan DEF and its plan file, and the
utilization of the floorplan DEF was taken with the floorplan check.

The following cases were worked without fault. The outline arithmetic (454
rows, 249.48 x 124.74 um, 31,120 um2 inside the goal of 30,900 to 31,177
um2, a core of 30,316 um2 with 45.0% macros) and the utilization rows of
Section 18.3 recompute. The macros keep two halos apart, every macro pin
edge faces free core, the bank pairs overlap by 45.5 um, and the pin counts
are 133, 133, 325 and 125, which make the 716 signal pins. The chain windows
fit between the halos of the stacked memories, the 133 twin pairs match in
offset, layer and width, and ``clk`` stands 0.9 um from the die's centre
line, so the trunk to the centre is about 62 um. The port budgets of Section
18.10 leave 290, 385, 475 and 1,175 ps inside, as stated. The chain keeps
three registers each way, with hops of at most about 125 um from the west
and east pockets to the middle stage and under 45 um across an abutment.
Resets, an AHB-Lite access during a core reset, scan shift against
functional mode (15 chains of about 560 flip-flops on ``clk`` and one on
``hclk``) and the behaviour at every port are those of 2.0, because the RTL
is unchanged. The bump map gives 9 bumps a rail, 84.5 mA a rail and 9.4 mA a
bump, its pads lie inside the outline, 49.48 um lies across an abutment with
the checkerboard continued, and the nearest M9 straps of two abutted
instances stand 4.48 um apart. The 2 um M8 and M9 straps keep the kit's 1 um
spacing for wide metal, and the hand estimate of the drop (41% and 52%)
recomputes. The spare reach of 32.3 and 64.6 um follows from 8% of 833.3 ps.
Two serious faults were found (rows 66 and 67), one of medium severity (row
68) and three of low severity (rows 69 to 71). They continue the numbering
of Section 6 and are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 66
     - Section 18.5 says that a pin track within reach of a power strap of
       its layer is skipped. The plan script takes the grid offset as the
       left edge of the first strap, but the grid generator centres the
       strap on it, so the VSS strap lies half a width further west than
       the script assumes. On M7 the strap's west 0.2 um is not kept clear.
       In the floorplan DEF twelve M7 pins stand on the track of a VSS M7
       strap: ``kp_data[232]``, ``[195]``, ``[163]``, ``[129]``, ``[92]``,
       ``[56]`` and ``[21]``, ``res_data[7]`` and ``[44]`` on the south edge
       and ``haddr[7]``, ``scan_out[0]`` and ``hrdata[15]`` on the north
       edge. For example, ``kp_data[232]`` is at x 63.568 um, and the strap
       covers x 63.448 to 63.992 um from y 2.016 um up. On the north edge
       the straps end 0.38 um short of the pins. Two M5 pins,
       ``kp_data[220]`` and ``hrdata[27]``, stand 0.012 um from a VSS M5
       strap, under the layer's 0.024 um spacing. None of these 14 pins
       can enter the core on its own layer. The pin places become the 3.0
       LEF at its release and cannot move afterwards.
     - high
     - The plan script centres each strap on its offset, as the grid
       generator does. A check of the floorplan DEF
       (``flow/compact/check_pin_straps.py``, run by ``make compact``)
       fails when a signal pin's track comes within its layer's spacing of
       a strap of that layer. It found the 14 pins on the reviewed plan,
       and none after the pins were placed again. Section 18.5 gives the
       new windows. The check also finds 6 such pins in the released
       floorplan of 2.0, which is left as released.
     - the pin-strap check in ``make compact``; the trial route of run r20
       and the release build, both with no routing violation
   * - 67
     - Section 18.3 says that the floorplan check fails a utilization more
       than 1.5 points above the target at every stage, and derives the
       target of 67% from the routed estimate of 67.6%, which leaves 0.9
       points (272 um2 of cells) below the bound of 68.5%. No make target
       or sign-off step runs the check on a routed layout. ``make check``
       and ``make compact-check-bad`` read only the placed DEF, the check's
       routed stage is never invoked, and ``make compact`` does not run the
       placed check either. A routed 3.0 with 300 um2 more hold cells than
       estimated (68.6%) would pass every step that the specification
       names.
     - high
     - ``make compact`` runs the floorplan check on the placed DEF and, at
       its routed stage, on the final DEF. Sections 18.3 and 18.11 name
       both runs. ``make compact-check-bad`` holds both layouts to a copy of
       the plan with the requirements' 53%, and must see both fail. A copy
       at 66% would fail the routed layout only above 67.5%, so it cannot
       be seen to fail on a layout inside the band.
     - the placed and routed floorplan checks of the 3.0 release build,
       with their figures in its run record
   * - 68
     - The pass that repairs hold at FF alone after the routed ECO (Section
       18.10) loads only the fast corner, so hold repair there cannot see
       setup at SS. After the pass the flow only reports timing, and only
       sign-off would fail the layout. The keypoint inputs are the
       ends that need hold cells. Their setup at SS moved between +7.9 and
       +44.6 ps across the builds of run r18, and a hold cell is about 2.5
       times slower at SS than at FF (Section 5). A pad of 3 ps at FF on such
       an end costs about 7.5 ps at SS and can turn the +7.9 ps end
       negative.
     - medium
     - After the pass, ``make compact`` holds the stage's one-corner timing
       reports to setup of at least 0 ps at SS and hold of at least 7 ps
       at FF in both modes (``flow/compact/eco_limits.py``), and fails on
       a miss. The setup bound is the limit, not the ECO's repair aim of
       20 ps. The check fails on the reports of 2.0 (hold +6.4 ps).
       Section 18.10 says so.
     - the ECO stage of the 3.0 release build, with the setup figures at SS
       after the pass in its run record, and the slack check of sign-off
   * - 69
     - Section 18.7 gives about 10,000 um2 of free sites for spares and
       decap, and about 60 pF of decap. That figure is core less macros
       less 6,700 um2 of cells, so it counts the 2,290 um2 of macro halos,
       where no cell may stand. The placeable core is 14,372 um2, with
       1,962 um2 of it in the two read channels that take only buffers,
       inverters and taps. That leaves about 7,700 um2, 5,700 um2 outside
       the channels, and about 53 pF at the share of 2.0 counted the same
       way.
     - low
     - Section 18.7 gives the free sites from the placeable core, with and
       without the channels, and the decap estimate of about 53 pF. The
       decap figure itself comes from the spare stage.
     - decap count and capacitance of the spare stage of 3.0, against
       105.0 pF, in its run record
   * - 70
     - The floorplan DEF, with scan flip-flops and tap cells and before
       any repair, already reads 63.6% (5,616 um2 of cells), below the
       band's placed bound of 64.0%. Placement must therefore add at least
       133 um2. In 2.0 it added 297 um2, about 69 um2 of them port
       buffers, and 3.0's wires are shorter. The first placement may fail
       the band for having too few cells, and nothing may be added to pass.
     - low
     - Section 18.3 gives the floorplan figure and the 133 um2 that
       placement must add. A placed figure under 64.0% stays a listed miss
       with its figure, and the target is not moved to hide it. The trial
       of run r20 placed at 64.4%.
     - the placed floorplan check of the first 3.0 placement, in its run
       record
   * - 71
     - Smaller points. The chain window's room between the halos is
       34.22 um, not 34.1 um. The kit gives a width limit of 2.0 um only
       for M8, and none for M9. The settings give the 9 by 5 spare grid as
       about the grade's pitch of 27.7 x 24.9 um, but the grade's pitch is
       27.70 x 27.49 um and that of 3.0 is 27.48 x 24.52 um.
     - low
     - The figures are corrected in Section 18 and in the comment of the
       derivative's settings.
     - reading

8 Review of the low-power release's specification
=================================================

Section 19 of the design specification was read once against the
requirements, the plan of the low-power release and its earlier findings
(rows 23 to 26 of the plan's review, listed below), Section 18, the RTL
change of 3.1, the workload measurements of 2.0 and 3.1, the power split
of 3.0 and the flow settings and sign-off configuration of 3.1. No
placement of the reviewed RTL had been made. One placement of an earlier
version of the 3.1 RTL (before the chain's west gate and the loader's
front gate enable were added) was made by ``make lowpower-place``, which
was meant to stop after synthesis and the floorplan and reached the end of
placement within seconds. Its folder was removed without being read. The
review was therefore not strictly held before every placement of 3.1 RTL.

The following cases were worked without fault. Every gate's enable was set
against every event that writes its group (load, synchronous reset,
abort, frame-start clear, the final pass's start, a core reset alone in
mid-traffic and a fabric reset alone), and each equals or covers the load
condition of 2.0, the ``~rst_n`` terms of the settings, engine copy,
counter and best-distance gates and the ``load_start`` term of the
counters included. The test-stage gate never stalls the Mahalanobis
pipeline, since only stage 5 can hold an item while it is shut. The
chain's west register is read only behind ``west_valid``, and the loader's
front enable covers every way in which a beat reaches the front entry.
The outputs traced (``res_data``, ``chain_e_data``, ``reg_rdata``) keep
the load conditions of 2.0, every new enable is known after a two-cycle
reset, and the SRAM views' internal power is 8 x 3.232 mW of clock alone.
Two serious faults were found (rows 72 and 73), two of medium severity
(rows 74 and 75) and four of low severity (rows 76 to 79). They continue
the numbering of Section 7 and are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 72
     - The sign-off configuration of 3.1 named the routed layout of 3.0
       (``layout`` under ``[vars]``), with the netlist of 3.1. A sign-off
       run of a finished 3.1 build would have measured 3.0's layout, about
       59.9 mW against the goal of 54.9 mW, and run setup, hold, IR drop,
       DRC, LVS, slew and clocks on 3.0, with LVS pairing the 3.1 netlist
       with the 3.0 GDS.
     - high
     - ``layout`` is ``$flow/final/mantella_fmu`` under 3.1's own build,
       and a ``[frozen]`` table holds the ports, pins, pin order and
       outline to the routed 3.0 DEF (row 79).
     - the sign-off run of 3.1's release build
   * - 73
     - Section 19.8 counted 1.66 uW of clock pin power a gated flip-flop,
       the whole clock pin row of 3.0 over the flip-flops clocked on every
       edge. That row also holds the clock pins of flip-flops behind gates
       already, and the units with none (gate unit 1.46, fetcher and
       tracker 1.39, final pass 1.49, control 1.50 uW) are lower. The table
       also counted 1,633 gated flip-flops in the gate unit, all its
       flip-flops; 1,557 lie behind the new gates. Recounted, the clock
       pin saving is about 3.4 mW, not 4.0 mW, and the listed items add up
       to about 4.9 mW, under the 5.01 mW needed.
     - high
     - Section 19.4 gives each gate's saving at its unit's rate, with the
       flip-flops behind it in the synthesized netlist, and Section 19.8
       states that the listed items fall short of the goal and that the
       release build's sign-off power report decides it.
     - the sign-off power of the release build and its split beside 3.0's
   * - 74
     - ``make lowpower`` ran the flow's floorplan check with the target of
       3.0 (67%), which fails a placed layout more than 3 points below it.
       At the expected 63.7% the build would stop before the band check of
       3.1 ran, which is row 26 of the plan's review again.
     - medium
     - The target of 3.1 is 66.2%, 2.5 points above its expected placed
       figure as 3.0's was, so the flow's check holds it to 63.2 to 67.7%,
       and the band check holds the placed and the routed layout to the
       same band (Section 19.6).
     - ``make lowpower`` (floorplan and band checks), ``make
       lowpower-band-bad``
   * - 75
     - No check in Section 19 showed the SRAM views' power unchanged on
       3.1, which row 23 asks for, and Section 19.7 cited a Section 19.12
       that did not exist.
     - medium
     - The power split of 3.1 beside 3.0 fails if the views' internal
       power differs from 3.0's 25.859 mW by more than 0.1% (seen to fail
       at 25.0 mW), and Section 19.7 refers to the release build's figures.
     - ``flow/lowpower/power_split.py --views-internal-mw`` in ``make
       signoff``
   * - 76
     - The gating check as specified held only the new gates, while 3.1
       changes two gates of 2.0: the datapath gate takes the array's tags
       (952 to 1,048 bits) and the front gate's enable narrows.
     - low
     - Section 19.4 gives both gates' open shares in 2.0 and 3.1, and the
       check holds all 90 gates to their 3.1 shares. One of its bad copies
       opens the datapath gate in every cycle.
     - ``make lowpower-gating``, ``make lowpower-gating-bad``
   * - 77
     - Four new gates (the fetcher's pending, row and row item gates and
       the array's output gate) are open in about 62.5% of the cycles,
       against the plan's rule of loads in well under half of the cycles.
     - low
     - Kept, and stated as an exception in Section 19.4: each saves 12 to
       134 uW against about 1 uW for its own clock pin.
     - the gating check's limits
   * - 78
     - Figures disagreed: the synthesis area was 4,636.8 um2 in Section
       19.6 and 4,629 um2 in the band's settings, the lower edge was given
       as half a point under 63.7% but set to 63.1%, Section 19.4 spoke of
       one change to the old gates and gave two, and 15% of the measured
       32.68 mW is 4.90 mW, while the locked 54.9 mW asks for 5.01 mW.
     - low
     - One set of figures from the last synthesis (4,636.8 um2, 63.7%),
       the band of Section 19.6, two changes, and the goal stated as
       15.3% of the measured cells and assumed SRAM power.
     - reading of Section 19
   * - 79
     - The 3.1 configuration had no ``[frozen]`` table, so a moved pin
       would be found only by the LEF comparison and not by sign-off.
     - low
     - ``[frozen]`` keeps ports, pins, pin order and outline against the
       routed 3.0 DEF, which ``make signoff`` builds first.
     - the sign-off run's frozen check, ``make lowpower-lef-compare-bad``

The four findings of the review of the plan of 3.1 are covered as the
following table gives.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Plan row
     - Finding
     - Covered by
   * - 23
     - The power goal was met by the placeholder SRAM model alone.
     - The SRAM clocks stay ungated, sign-off's ``power_mw`` goal of
       54.9 mW on 3.1's own layout, and the power split that fails if the
       views' internal power differs from 3.0's.
   * - 24
     - A gate at an SRAM clock pin fails the clock checks.
     - No gate on the SRAM clocks. Sign-off's clock slew check and the
       project's insertion and skew check on the routed 3.1 layout
       (``flow/check_clocks.py``, 350 and 80 ps).
   * - 25
     - A gate driven by the load enable alone loses synchronous resets.
     - Every enable covers the reset where the group has one. The lockstep
       run against 2.0 over every locked and review run, with its bad copy
       whose settings gate lacks ``~rst_n`` (caught by 5 of 15 runs), and
       the four-state check on the routed netlist.
   * - 26
     - 3.0's utilization band leaves no room for gating.
     - The band of 3.1 from its own cells (Section 19.6), held on the
       placed and routed layouts, and ``make lowpower-band-bad``.
