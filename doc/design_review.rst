=======================
berm-sec Design Review
=======================

1 Review of the architecture
----------------------------

Before any design work the plan was reviewed against the requirements alone.
Each finding came from working a concrete case through the plan step by step,
with its budgets recomputed, and each is shown by its failing case. The plan
and the specification carry every fix. The findings are listed below, with the
testbench run or flow check that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR1
     - high
     - With word 0 early in its slot and words 1 to 15 at its end, followed by a
       burst, the burst's coordinate 11 came 77 cycles after its last word at
       ``LANES = 4`` and 107 at ``LANES = 3``.
     - The last word of a frame now comes at most 32 cycles after its first.
       The worst case becomes a burst at idle, 49 cycles at ``LANES = 4`` and 64
       at ``LANES = 3``. Frames that break the span are counted.
     - arrival (late-bunched frame then burst, burst at idle), on the routed
       netlist
   * - DR2
     - high
     - With the AHB slave gated by ``ahb_hsel`` alone, a write followed by a
       transfer to another slave has no clock in its data phase. The write data
       is lost and a registered ``ahb_hreadyout`` low hangs the bus.
     - The slave gate is also enabled by a transfer in progress, held in a
       register on the ungated fabric clock.
     - ahb (data phase with ``ahb_hsel`` low)
   * - DR3
     - high
     - The scanning-only units do about a tenth of the lanes' arithmetic a
       frame and the tree below the root gate runs in both modes, so stepping
       was estimated at 0.73 to 0.9 of scanning against a limit of 0.7.
     - Branch gates for ingress, fusion, error former and register file, an
       enable per accumulator, registered Booth digits and a zero coefficient
       that holds the lane. A per-unit budget is set and the ratio is measured
       at the trial netlist. No logic is added to reach the ratio.
     - power of the stepping and workload runs, at the trial netlist and every
       full pass
   * - DR4
     - high
     - A start strobe in mid-frame corrected some heads and not others. The
       grid unit, gated while stepping, corrected the first scan frame from the
       previous scan's position. An end strobe could swap the pages before the
       last learning write.
     - Strobe flags sit on the always-on branch and act at the next word 0, and
       each frame carries its window flag. Fusion keeps the position in every
       frame and the grid starts from it when a window opens. Correction is zero
       outside a window, and the swap follows the last learning write.
     - strobes, with the first scan frame checked against the model
   * - DR5
     - high
     - At every scan start MA/MSD subtracted ``W`` stale history words (an MA
       of -1000 for zero error at ``W = 4``), and at ``W = 512`` the write
       before the read froze the sums.
     - Window sums clear at scan start, nothing is subtracted until ``W`` bins
       of the scan are in the history, and the old bin is read before the new
       one is written.
     - limits (``W = 1`` on a second scan, ``W = 512`` over more than 1024
       bins)
   * - DR6
     - high
     - A fabric reset during a stalled write let the next access reuse the old
       acknowledge. An access while the compute side was in reset hung the bus,
       because nothing told the fabric side.
     - The compute side copies a request when it first sees it and drops one
       whose request falls. After a reset or an ERROR a request rises only with
       the acknowledge low. A compute-ready flag crosses to the fabric side and
       gives ERROR, and ``ahb_hreadyout`` is low in fabric reset.
     - reset_comp, reset_fab (each alone, in mid-traffic, access in the first
       cycle after release), ahb (read during compute reset)
   * - DR7
     - high
     - With a lead of 2 the ILC wrote entries 510 and 511 at bins 0 and 1, left
       the last entries stale after the swap, and wrapped past bin 511 to the
       start of the trajectory.
     - No write for bins below the lead, the tail is copied from playback, and
       the bin index holds at 511 with an overrun count.
     - ilc (lead longer than the scan, a scan over 512 bins, two learning
       scans)
   * - DR8
     - medium
     - At ``F = 1`` two bins could end 48 cycles apart while one bin's
       arithmetic took 80 cycles.
     - The span rule keeps frames apart, the bin arithmetic ends within 64
       cycles and one more bin can wait.
     - limits (``F = 1`` with the arrival pattern)
   * - DR9
     - medium
     - At the east edge of the map, index 31 read corner 32, which is the first
       point of the next row, with weight 255/256.
     - Cell index clamped to 0 to 30 and 0 to 14 with a 9-bit weight of 0 to
       256, so the edge point is exact.
     - limits (x at point 31 and half a cell beyond)
   * - DR10
     - medium
     - The macro data-input hold is 1.05 ns at the slow corner (0.41 ns fast),
       not the 0.85 ns of the address, and an early clock from a distant unit
       gate gives only about 0.45 ns.
     - ``A_BM`` tied high, the macro clock tapped right after its gate with a
       0.9 ns target, and hold buffers on macro inputs within 500 cells.
     - flow check: hold at both corners on macro pins in the first full pass
   * - DR11
     - medium
     - Metrics back-pressure sent partial bins, lost bin alignment after a drop
       and repeated a word when the clock stopped with ``met_valid`` high.
     - A bin enters the FIFO only with four free words, each word carries its
       bin number, the output register is always on, and ``met_ready`` with a
       waiting word wakes the clock.
     - errors (back-pressure with one to four free words, a bin dropped with
       three and kept with four, and through idle)
   * - DR12
     - medium
     - Both strobes in one cycle, an end outside a window or a strobe held for
       two cycles lost a learned page or a scan.
     - End then start for both strobes, an end outside a window ignored and
       counted, and strobes taken as edges.
     - strobes
   * - DR13
     - medium
     - Changing ``F`` from 16 to 4 in mid-bin ended a bin of 20 frames divided
       as 4.
     - Bin size, window, gain, lead and learning enable are taken at scan
       start.
     - limits (settings changed during a scan)
   * - DR14
     - medium
     - A one-cycle strobe at idle was gone before the gated side ran, the
       hold-off counter was not always on, and a short hold-off closed the gate
       with the acknowledge still high.
     - Strobe flags and hold-off counter always on, the busy terms listed,
       ``IDLE_HOLDOFF`` at least 16, and the acknowledge a wake term.
     - idle (a strobe and an AHB access at idle)
   * - DR15
     - medium
     - Idle was estimated at 11 to 17% of scanning against 15%, with always-on
       registers at four edges of the core.
     - The always-on registers form one cluster beside the root gate, except
       the skid and the metrics output register, and the skid and strobe flags
       have enables.
     - power of the idle run
   * - DR16
     - medium
     - A regular Metal5 pitch misses the VDDARRAY band of ``u_coef``, 45 to
       64 um from its pin edge, and the stock grid does not connect VDDARRAY.
     - Metal5 straps placed for each macro over both bands, and VDDARRAY joined
       to VDD.
     - flow check: unconnected supply in CI, sign-off grid and IR drop
   * - DR17
     - low
     - ``u_coef`` across the spine blocked north-south routing, and its pins
       lie on one edge, so the lanes cannot surround it.
     - ``u_coef`` below ``u_map1`` at the west, with the lanes in a row along
       its pin edge.
     - flow check: floorplan check in CI, congestion at global route
   * - DR18
     - low
     - A bottom-up estimate gives 35,000 to 37,000 cells and up to
       740,000 um2, which fills the planned core to 54 to 56%.
     - The outline is derived from the first synthesis, and ``LANES`` stays
       within 3 to 4 under the latency rule.
     - flow check: utilization in CI
   * - DR19
     - low
     - ``r + 2`` wraps in 32 bits at ``r = 0x7FFFFFFF``, and the map position
       difference and the ILC difference need one more bit.
     - Widths given in the specification (34, 33 and 17 bits).
     - limits (full-scale coordinates)
   * - DR20
     - low
     - A repeated tag 15 after a complete frame aborted the frame already in
       the lanes.
     - Only an incomplete frame is aborted, and other unexpected words are
       dropped and counted.
     - errors (bad tags)
   * - DR21
     - low
     - Without a reset bypass in capture and with live macro enables in shift,
       scan shifted random writes into the macros.
     - ``test_mode`` bypasses the reset synchronizers, and the macros are
       disabled while ``scan_en`` is 1.
     - flow check: scan shift simulation through every chain
   * - DR22
     - low
     - The reset and scan ports had no side and no budget.
     - Sides given in the floorplan and budgets in the constraints.
     - flow check: unconstrained endpoints in CI


2 Second review of the plan
---------------------------

After the fixes the plan was read again with the same method, and five more
cases were found. The specification and the interface document carry the
behaviour given below.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Case
     - Behaviour
     - Covered by
   * - The ILC tail copy ran from ``B - lead`` to 511 for a scan of ``B``
       bins. It was empty for a scan of more than 512 bins, so the last
       ``lead`` entries were neither learned nor copied.
     - The copy range is ``max(0, min(B, 512) - lead)`` to 511, and the first
       bin with index 511 is learned.
     - ilc (learning scans of 600 bins and of 3 bins at lead 8, every entry
       checked)
   * - The pages swapped only once the copy was done, so a scan that started
       during the copy played back the page before the swap.
     - The pages swap at scan end before the copy, the copy runs in ascending
       order, and reads of uncopied entries are taken from the old page.
     - ilc (end and start in one cycle after a 100-bin learning scan at
       ``F = 1``)
   * - A coefficient write waits for a cycle with no frame in the lanes, which
       never comes while an incomplete frame is parked in the current bank, so
       the bus hangs.
     - A stale incomplete frame is aborted and counted when a coefficient
       access waits for it, and the access proceeds.
     - ahb (words 0 to 6, then silence, then a coefficient write that
       completes with the abort counted)
   * - An AHB write in the first cycle after ``rst_fab_n`` rises, with
       ``ahb_hready`` driven high by another slave, was missed by the slave
       still in reset and seen by the master as OKAY.
     - A transfer selected while the fabric side is in reset is recorded in an
       ungated flop, held, and ended with ERROR.
     - reset_fab
   * - The ready flag's synchronizer is cleared by the flag itself, so a
       compute reset close to a ``clk_fab`` edge reached the slave
       asynchronously and could leave a waiting access hung.
     - Two more ``clk_fab`` flops, reset only by ``rst_fab_n``, follow the
       ready synchronizer, and a waiting access whose flag falls ends with
       ERROR.
     - reset_comp (access waiting, compute reset asserted, the access ends
       with ERROR and the bus does not hang)


3 Closure review of the routed block
------------------------------------

The routed block of R6 passed the whole sign-off. Its runs, constraints, flow,
specification and README were then read against the requirements once more.
Each finding below is fixed at its cause and shown by a run, whose record is
``runs/r07_closure.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 32 37 25

   * - Id
     - Finding
     - Fix, or reason for none
     - Covered by
   * - CR1
     - The lane count sets the size, and three lanes would come nearer the
       planned 32,000 cells than the 38,939 of four.
     - A three-lane build was routed. Its limits run gave 69 cycles on the
       burst after a frame whose word 15 comes past the span, so ``LANES``
       stays 4, and section 14.3 of the specification gives the corrected
       planned size.
     - run L3 (every bench run on its final netlist)
   * - CR2
     - The clock tree had 4,588 cells in 33 levels, with repeaters every
       160 um and a fanout limit that the SDC gave without a reason.
     - The tree is planned from the kit's fanout limit of 8 (now stated in
       both SDCs), repeaters every 260 um, a 0.16 ns slew aim at register
       pins and a 0.3 ns rule on clock nets: 1,898 cells in 26 levels, with
       the macros' early clock kept 1.09 to 1.28 ns ahead.
     - R7 (clocks, electrical, measure)
   * - CR3
     - Hold was repaired to 0.1 ns before routing, yet ended at +0.013 ns on
       ``scan_in[0]`` at sign-off, because the wire estimate put the long
       scan port wires up to 0.12 ns slower than extraction.
     - A last hold repair runs on the extracted routed wires, with the port
       budgets read again on the routed tree, to 0.06 ns. The specification
       states a hold margin of 30 ps in every mode at every corner.
     - R7 (slack, hold at every corner and mode)
   * - CR4
     - Mutants 14, 18 and 108 change only power, and no port shows them.
     - The RTL asserts the power intent, and the three mutants are planted as
       faults that the bench must catch. Mutant 97 stays a survivor with its
       argument in section 14.2 of the specification.
     - R7 (faults)
   * - CR5
     - Every tied macro pin and every macro diode had its own tie cell, and
       141 drivers had no load.
     - Ties are shared within the fanout limit at the pin edges (1,504
       instead of 3,852), and the gates that the scan swap leaves dead are
       swept (5 unloaded drivers left, all macro outputs or an unread
       port).
     - R7 (electrical, structure), ``make cells``
   * - CR6
     - Timing closure had no triage script.
     - ``triage.py`` groups the worst paths by clock, unit, macro ends, depth
       and wire share, fails on an unread line, and its output stands in the
       run record.
     - ``make triage``, ``triage-bad``, R7
   * - CR7
     - The locked limits gained a goal on the die area.
     - The limits are copied. The outline is kept, 3,466,986 um2.
     - R7 (lock, goals)


4 Review of release 1.1
-----------------------

Release 1.1 changes the clock structure below the branch and unit gates:
every register of one enable now sits behind one inferred gate, with a tree
behind it. The cases below were worked through the new structure before the
release run. Each is shown by a run, whose record is
``runs/r09_clock_power.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 32 37 25

   * - Id
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - PR1
     - A gate with 158 registers behind it takes its clock one or two levels
       earlier than its registers, so the enable path from a register of the
       same unit to the gate loses that insertion delay (about 0.4 ns at the
       slow corner).
     - No fix needed. The enables come from registers and meet the gating
       check with the setup margin that the layout keeps. R8 and R9 have
       +0.938 ns of setup slack, gating checks included.
     - R9 (slack, gating at every corner)
   * - PR2
     - Idle power falls far less than scanning power, since the always-on
       tree and the ingress stay, so the idle ratio rises towards its 15%
       limit. A grouping that saved 6 mW in scanning and none in idle would
       take idle to about 13.5%.
     - Measured rather than estimated: idle is 12.5% and stepping 65.8% of
       scanning in R9. Both are listed as nearer their limits.
     - R9 (power ratios, ``measure``)
   * - PR3
     - A register behind a gate with its own tree arrives later than one
       behind a small gate, so the spread of the port registers grows
       towards the 0.5 ns that the sign-off allows with macros.
     - The port registers stay within 0.321 ns of the mean, and the
       ``clk_comp`` skew is 0.51 ns (``make measure``). Listed as an open
       item.
     - R9 (clocks)
   * - PR4
     - Each merged gate still carries ``scan_en`` on its test enable. A gate
       whose test enable were left tied would block a whole enable's
       registers in shift mode, not five.
     - The layout ties every inferred gate's test enable to ``scan_en`` as
       in 1.0. The shift simulation through all eight chains passes.
     - R9 (``scan-shift``, gatesim)
   * - PR5
     - The smaller netlist would shrink the outline that the limits and the
       chip plan hold.
     - The core outline of the frozen netlist is kept by a layout setting.
       Utilization at the start of placement is 51.64%, within 1.5 points
       of the 53% that the floorplan check holds.
     - R9 (goals), ``check-floorplan``


5 Review of release 1.2
-----------------------

The change of release 1.2 and its ECO plan (specification, sections 2.2 and
15, and the interface sections 4, 6.2 and 7) were reviewed before the patch
was applied to the layout, against the requirements, the patched RTL and the
routed 1.1 layout. The findings are listed below with the run or check that
covers each. The ECO runs are recorded in ``runs/r10_eco_saturation.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - ER1
     - high
     - The AHB slave maps register indices 0 to 10 and 16 to 22 only, so a
       read or write of 0x05C (index 23) ends with ERROR, and
       ``CNT_ERR_SAT`` can be neither read nor cleared. The 1.1 testbench
       expects that ERROR.
     - The RTL patch maps index 23 in ``berm_ahb_slave.sv``, and the
       testbench patch reads and clears the counter in place of expecting
       the ERROR.
     - ahb, errors, reset_comp and reset_fab runs of the patched bench
   * - ER2
     - high
     - Synthesis of the patched RTL reshapes every unit (4,962 register and
       gate-enable cones differ in structure) and numbers its gates anew,
       so ``u_regs.clockgate$_21`` of 1.1 gates ``state[1:0]`` but gates
       counter 7 in the new netlist. An ECO that matches cells by name
       moves start registers to another gate.
     - The router's functional ECO compares the signals at register,
       macro and port inputs and keeps every start cell whose signal still
       serves. The target netlist gives each gate the name of the start
       gate of its registers, a new gate a name of its own, and every
       numbered gate a name that no start cell holds. 86 inputs take
       another signal, all in the changed cones.
     - E2 (frozen, equiv, rtl)
   * - ER3
     - high
     - The rows of R9 are full (fill included), so new cells find no free
       site while every start cell is locked, and the cones that change
       remove start cells, which the frozen placement check counts.
     - Fill is removed and placed again around the new cells, and the
       frozen check does not count fill. The 204 removed cells (the old
       read-mux and event cones of ``u_regs`` and five repair cells on
       them) are listed under the frozen exceptions with the reason.
     - E2 (frozen placement, 0 start cells moved)
   * - ER4
     - medium
     - The new gate brings a tree of three cells like counter 6's (one
       ``inv_1`` and two ``inv_2``), and two start leaf nets gain a sink,
       which "the sinks of the new registers" alone does not cover.
     - The clock-tree exceptions name the 17 registers, the new gate and
       its three tree cells.
     - E2 (frozen clock tree)
   * - ER5
     - medium
     - Splicing each new register behind the nearest start register puts
       all 16 counter bits into chains 3 and 4 (1,031 against 1,015), and a
       splice behind a chain's last register would move its tail.
     - Each new register joins the shortest chain of its clock, behind the
       nearest register of that chain that is not its tail. The chains
       become 1,018 (five) and 1,017 (two) on ``clk_comp`` and 98 on
       ``clk_fab``.
     - E2 (``scan-shift`` on the ECO netlist)
   * - ER6
     - medium
     - ``scan_en`` itself drives two buffers, so 17 more test-enable pins
       on that net break the fan-out limit of 8.
     - The new test enables join buffered leaf nets of ``scan_en`` near the
       new cells, and the ECO repairs every net that it loaded past the
       fan-out limit (30 nets before repair).
     - E2 (electrical)
   * - ER7
     - medium
     - The basis of the cells-added goal (about 240 gates) matches neither
       an insert-only patch (about 100 cells) nor an import of whole cones
       (the ``read_hold[15:0]`` mux alone is about 380 cells).
     - The goal stays as set before the first run. E2 adds 372 cells:
       296 with the patched netlist, 3 tree cells, 56 fan-out buffers and
       17 hold buffers.
     - E2 (goals)
   * - ER8
     - low
     - ``error_clipped`` is clocked from the leaf of ``error_valid``, about
       260 um from that leaf's buffer, while the flag is placed beside its
       fan-in in the error datapath.
     - No fix. The leaf meets the slew limit at every corner in E2.
     - E2 (electrical)
   * - ER9
     - low
     - The plan left out the counts that change with the ECO (191 inferred
       gates, 7,205 flops, 207 gates and the chain table).
     - The specification, integration notes and release notes give the
       1.2 counts.
     - review of the documents


6 Review of release 1.3
-----------------------

The spare-cell plan of release 1.3 (specification, section 16), its script,
the stage and the sign-off configuration were reviewed before the release
run, against the requirements, the routed 1.2 layout and a trial layout with
the first plan's 714 cells. The findings are listed below with the fix and
the run or check that covers each. Findings SR1, SR2 and SR7 changed the
plan to the 729 cells of section 16.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - SR1
     - high
     - A fix of about 20 gates and 2 flops rarely finds them within 200 um.
       In the first plan only 8.5% of logic cells had 20 logic spares and
       2 flops within 200 um, and 644 cells at the east and west ends of
       the macro rows lacked them within 400 um, for example
       ``u_metrics.hist_old_x[0]`` at (20, 255) with 10 logic spares, 2
       flops and no clock gate. 21% of cells had no spare clock gate within
       400 um.
     - The plan adds groups until every logic cell has 20 logic spares and
       2 flops within 450 um (6 groups). The 2% bound on the count leaves
       200 um out of reach, which would need about 260 groups. A fix at
       the block's ends drives its wires with the ``buf_8`` of variant A.
       A new register without a spare clock gate within reach joins a
       gated leaf net with room, as ``error_clipped`` did in 1.2.
       Open: 20.5% of logic cells have no spare clock gate within 400 um.
     - ``make spares`` (supply: 16.7%, 90.2%, 99.9% and 100% of cells
       within 200, 300, 400 and 450 um)
   * - SR2
     - high
     - The kinds miss the block's most common complex gate, ``a22oi``
       (4,358 cells), and the 1.2 change added 94 ``a22oi``, 33 ``nand3``
       and ``nand4``, 17 flops and 17 hold buffers, not the two flops that
       the plan said.
     - Variant B groups hold an ``a22oi_1`` and a ``dlygate4sd3_1`` in
       place of the ``buf_8``, ``nor2_1`` and ``xnor2_1`` of variant A, and
       section 16.1 gives the cells that 1.2 added. No ``nand3`` or
       ``nand4`` was added within the count (an ``a22oi`` or an ``o21ai``
       stands in for them).
     - ``make spares`` (kinds)
   * - SR3
     - high
     - The frozen check fails on the trial: ``clock_tree`` counts the 85
       spare flops and 17 spare clock gates as new, ``logic`` the flops.
     - The two kinds are excepted by name pattern in
       ``signoff/berm_sec_spare.toml``, with the reason. ``clock_tree`` and
       ``logic`` stay in the table for every start cell.
     - 1.3 sign-off (frozen)
   * - SR4
     - medium
     - Every spare is do-not-touch, and the database refuses to connect or
       disconnect a pin of such a cell, so a metal-only change would stop
       at its first reconnection.
     - Section 16.7 clears the mark on each spare that a fix uses before
       it is reconnected, and on nothing else.
     - release 1.4 stage: the marks of the 13 used spares cleared, 716
       spares still marked (FLW-0983), every connection made
   * - SR5
     - medium
     - A metal-only fix can add no hold or fan-out buffer, and 1.2 needed
       17 hold and 56 fan-out buffers. 628 of 1,048 clock leaves and 664
       of 1,113 scan-enable nets are at the fan-out limit of 8.
     - Variant B groups hold a delay cell (36 in all), variant A groups a
       ``buf_8`` (37). Section 16.7 says that a new load joins only a net
       below the limit or a spare buffer.
     - release 1.4: every net that gained a load stays at 7 or fewer
       (specification, section 17.1), hold through the change is 0.222 ns
       at worst with no delay cell, and the sign-off's electrical check
       passes (``make metal-paths``, 1.4 sign-off)
   * - SR6
     - medium
     - Antenna repair that inserts diodes adds cells, which the frozen
       ``base_layers`` item of a metal-only change forbids.
     - Section 16.7 repairs antennas with jumpers only and takes a
       violation that jumpers cannot clear as a failed fix.
     - release 1.4 stage: router bridges only, 0 antenna violations
       (FLW-0989), no cell added (FLW-0992), and the 1.4 sign-off's
       antenna and frozen ``base_layers`` items pass
   * - SR7
     - medium
     - The dense-group shares were measured from group centres, although
       37 of 68 groups spread more than 20 um. From the placed cells,
       ``u_ilc`` had 82.0%, below the planned 85%.
     - The plan measures the shares on the placed groups and makes more
       groups dense until each hot unit reaches 85%.
     - ``make spares`` (units)
   * - SR8
     - low
     - Every spare input is tied low, and 6,419 of 7,222 flops have
       ``RESET_B`` tied high, so a new register needs a logic 1.
     - No change. Section 16.7 takes the 1 from the group's inverter on its
       tie net, or from a tie-high cell of 1.2 with room (902 of 1,222).
     - release 1.4 needs no logic 1 (specification, section 17.5), and its
       flag takes ``RESET_B`` from a branch of the compute reset
   * - SR9
     - low
     - Five groups (g04, g39, g42, g43 and g50 of the first plan) sit in
       areas that the congestion picture of R9 shows as crowded.
     - No change. The tie nets routed with no violation and 320 start nets
       rerouted, within the goal. A fix that uses those groups competes for
       the same tracks.
     - 1.3 sign-off (routing, goals)
   * - SR10
     - low
     - The stage's antenna repair ran after its check of the start cells
       and could add diodes outside the plan without failing.
     - The stage stops on any antenna violation instead of repairing it.
     - 1.3 stage log (FLW-0978), sign-off antenna and frozen checks
   * - SR11
     - low
     - The trial moved the wires of 134 start nets, 10 of them clock
       nets, and timing was not run on it.
     - Section 16.6 says that wires of start nets can move, and the 1.3
       sign-off times the layout at every corner.
     - 1.3 sign-off (slack, clocks)
   * - SR12
     - low
     - Section 16 referred to a section 16.9 that did not exist, left out
       the 3 um edge margin and the hot share, called the variants
       alternating by neighbour where they follow the group number, and the
       basis of the nets goal gave 351.
     - Corrected in section 16, and the plan's header gives every setting.
     - review of the documents


7 Review of release 1.4
-----------------------

The plan of the metal-only change (specification, section 17), its change
table, stage, checks and sign-off configuration were reviewed after the
first stage run M1 and before the release run, against the requirements,
the interface and the routed 1.3 and M1 layouts. The reviewer had no part in
the plan. The findings are listed below with the fix and the run or check
that covers each. MR2, MR4 and MR6 changed the table or the stage, which was
then run again as M2.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - MR1
     - high
     - The testbench patch of 1.4 was still empty when reviewed, so the
       patched bench expected ``ID[15:8]`` = 0x02, its model had no
       ``STATUS[3]`` and the run ``err_sat_seen`` did not exist.
       Equivalence alone proves only that the layout equals the 1.4 RTL.
     - ``eco/metal_tb.patch`` updates the model and adds the run
       ``err_sat_seen`` and the flag's checks in the run at 0xFFFF.
     - 1.4 sign-off (bench, gatesim, mutants), ``make metal-saturation``
   * - MR2
     - medium
     - The flag made chain 4 1,019 long while chains 5 and 6 stayed at
       1,017, a spread of 2 where section 9.3 allows 1, and the longest
       chain grew.
     - The flag joins chain 6, one of the two shortest, between
       ``u_regs.staging[27]`` and ``u_regs.counter[7][4]``. The compute
       chains are then 1,018 long but chain 5 (1,017).
     - ``make scan-shift`` on the 1.4 netlist (lengths)
   * - MR3
     - low
     - ``make metal-paths`` timed only the outputs of used spares and the
       moved start pins in the functional mode, so the flag's scan link and
       the recovery and removal of its reset were not in its tables.
     - Every pin of the change table is timed, recovery and removal on,
       and hold also in the shift mode.
     - ``make metal-paths``
   * - MR4
     - low
     - The flag's clock in M1 was ``clknet_leaf_4__2013_``, whose one sink
       is the clock pin of ``u_regs.clockgate$_11``. The reroute stretched
       that gate's clock net from about 7 um to 34 um and moved the clock
       of every register behind it.
     - The flag takes ``clknet_leaf_8__2013_``, which drives four
       registers of ``u_regs`` with the same enable and lies 26 um away.
     - 1.4 sign-off (clocks, slack), equivalence (clocks)
   * - MR5
     - low
     - Section 16.7 said that a spare flop joins the nearest gated leaf of
       its clock with room. For g37 that is the leaf of the ``read_hold``
       gate, whose enable misses every set and clear outside a read. The
       gate of ``CNT_ERR_SAT`` is closed for a saturated frame at 0xFFFF.
     - Section 16.7 now asks for a leaf whose enable is on in every cycle in
       which the register's next state differs from its value. Release 1.4
       uses ``clk_regs``, whose enable contains ``event_clip`` and every
       access.
     - equivalence (clocks), bench run ``err_sat_seen``
   * - MR6
     - low
     - The stage script called the router's own option
       ``-bridge_antennas``, which OpenROAD's ``detailed_route`` does not
       have, outside ``tools/``.
     - ``flow/metal.tcl`` runs OpenROAD's ``repair_antennas -jumper_only``
       and calls the detailed route through the hook
       ``tools/metal_hooks.tcl``.
     - stage log (FLW-0989), ``tools/README.rst``
   * - MR7
     - low
     - The spares check on the 1.4 layout reported reach, units and supply
       without a bound once a spare is used, so the next fix would not know
       whether the rule of 20 logic spares and 2 flops within 450 um still
       holds.
     - Supply stays a bound, counted on the idle spares alone. Reach and
       the dense share stay reported, because the change uses two dense
       groups of ``u_regs`` by design; section 17.7 gives them.
     - ``make metal-spares`` (supply)

The cases below were tried and the plan survives them.

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - Id
     - Case
     - Result
   * - MR8
     - logic of the table, gate by gate
     - the three new next-state and read nets of the 1.4 netlist match
       section 17.1 at all 262,144 points of their register support
   * - MR9
     - tapped nets and their functions
     - every one traced to registers in the 1.3 netlist, as section 17.1
       gives
   * - MR10
     - a start net at the fan-out limit
     - none, the most loaded after the change has 7
   * - MR11
     - a spare too far for slew or hold
     - the farthest new wire is 279 um, and the sign-off's electrical check
       of M1 found no pin over a slew or load limit
   * - MR12
     - a clock leaf whose enable misses the set or the clear
     - ``clk_regs`` runs for ``event_clip`` and in every access cycle
   * - MR13
     - a reset of one domain in mid-traffic
     - the flag is on the compute reset only, and the interface gives the
       outcome of a clear caught by a fabric reset
   * - MR14
     - a ``STATUS`` write in the cycle of a saturated frame
     - the set wins in the RTL and in the netlist
   * - MR15
     - a read in the cycle of a set
     - the RTL returns the value before the frame, in step with
       ``CNT_ERR_SAT``, and the interface leaves the order free as for the
       counters
   * - MR16
     - a chain whose order or length the scan shift does not follow
     - the simulation traces the chains from the netlist and passed the
       changed chain
   * - MR17
     - start from unknown values
     - after reset the next state is 0 with the unreset access registers
       unknown
   * - MR18
     - tie nets after the change
     - every tie net of g37 and g46 keeps 1 to 7 loads, and every input that
       the equations need low stays tied
   * - MR19
     - a do-not-touch mark cleared on a cell that the change does not use
     - only the 13 used spares lose it; the stage now also stops if the
       count left differs
   * - MR20
     - an antenna that jumpers cannot clear
     - none in M1 or M2; one on Metal5 could not be bridged, since
       TopMetal1 is frozen, and would fail the stage by design
   * - MR21
     - layers and cells
     - only Metal2 to Metal5 and their vias changed, and no cell


8 Review of release 2.0
-----------------------

The plan of the 133 MHz grade (specification, section 18), its constraints,
layout settings, pin and spare scripts, testbench patch and sign-off
configuration were reviewed before any layout of the grade. They were held
against the requirements, the interface, the locked limits of the grade, the
1.4 power report and the routed 1.4 layout timed at 7.5 ns at the slow corner
with the sign-off's slow extraction. The reviewer had no part in the plan.
The findings are listed below with the fix that the plan took and the run
or check that must cover each. The plan was changed for G1 to G5, G7 and
G8 before the first layout, and the text for G6 and G9.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - G1
     - high
     - Idle in 1.4 is 1.0727 mW. Scaled as section 18.5 does, it is about
       1.185 mW against the budget of 1.171 mW, so the plan fails its own
       power check unless idle falls by about 0.015 mW, and it names no
       means. Synthesis at 6.75 ns adds 300 cells, which pushes the
       figure up. ``u_ingress`` takes 0.606 mW of idle (0.310 mW logic,
       0.185 mW registers) at a data rate of 0.0008.
     - The toggling is on the sensor inputs, which the testbench drives in
       the idle window too, and the port buffers of the 28 busiest take
       0.274 mW in their 75 to 100 fF wires to the skid registers. The
       grade holds those registers beside the sensor pins
       (specification, section 18.5). The budget is not relaxed.
     - ``make power`` on the grade (idle budget)
   * - G2
     - high
     - Section 18.2 gives only ``error_clipped`` (-0.253 ns) for the error
       former. ``error_x[15]`` and ``error_x[16]`` end at +0.05 ns,
       ``error_x[14]`` at +0.09 ns and ``error_x[13]`` at +0.10 ns, on the
       servo data, where the fallback does not reach. On both paths the
       ``u_error`` capture clock arrives 0.32 to 0.36 ns before the
       ``u_fusion`` launch clock (2.43 and 2.48 ns against 2.78 and
       2.81 ns), which is more than the failing slack. Synthesis alone does
       not move that skew.
     - The rows are in section 18.2. The tree is built anew, and should the
       error former's registers still lead, a delay goes on their leaf nets
       ahead of the repair after the tree. No register is added to the error
       words.
     - 2.0 sign-off (slack), ``make measure`` (skew)
   * - G3
     - medium
     - The fallback register on the clip compare moves ``CNT_ERR_SAT`` and
       ``STATUS[3]`` one cycle later. The interface counts
       ``CNT_ERR_SAT`` in the cycle after the frame's ``CNT_FRAME`` count
       and sets the flag in the same cycle, so the grade would no longer
       have the function of 1.4.
     - The register is dropped. The fallback is a restructured clip compare
       with no added register, so no cycle moves. The citation of the
       latency is removed from section 18.2.
     - bench runs ``err_sat_seen`` and ``saturation`` on the grade's copy,
       equivalence against the patched copy
   * - G4
     - medium
     - The input port row gives ``rst_comp_n`` at +6.45 ns, which is the
       asynchronous group. The worst port paths of the functional groups
       end at ``u_ingress.wake`` (+0.43 ns), a ``u_metrics`` clock gate
       enable (+0.51 ns), a ``u_ingress`` gate enable (+0.60 ns) and
       ``sns_ready`` (+0.61 ns). Section 18.3 claims at least 1.0 ns, which
       holds only for outputs (``met_data[1]``, +1.00 ns). The wake register
       starts the wake of a frame at idle (cycle 0 of section 3.2).
     - The row now gives ``u_ingress.wake`` from ``sns_valid`` and section
       18.3 the input figure. The skid registers are held beside the
       sensor pins, and the rest of the sensor side is placed by the tool.
     - 2.0 sign-off (slack, port budgets)
   * - G5
     - medium
     - ``u_page1`` ``A_DIN[46]`` (+0.324 ns) is 6.51 ns of logic from
       ``u_ilc.copy_limit[2]``, a compare chain and a select buffered to the
       data bits. No input register at the pin edge exists in 1.4 or in any
       patch, and one would delay the tail copy by a cycle. The lead has a
       target but no upper bound, and a lead about 0.3 ns above the 1.292 ns
       of 1.4 breaks this path.
     - No lead above 1.5 ns over the launching registers is planned, the
       setup check on the macro inputs holds it, and "input registers" is
       dropped (section 18.1).
     - ``make measure`` (SRAM lead) on the grade, 2.0 sign-off (slack)
   * - G6
     - low
     - The figures of sections 18.1 and 18.2 come from setup at the slow
       corner alone, with scan port delays of 2.083 ns where the grade's
       constraints give 1.875 ns. Hold and the fast corner at 7.5 ns were
       not timed, so section 18.4 rests on reasoning.
     - Section 18.2 says so. Hold does not depend on the period for the
       paths of one clock, so no change is expected.
     - 2.0 sign-off (hold, both corners)
   * - G7
     - low
     - The spare plan is made from the placed block before global routing.
       Repairs after global routing and the routed hold repair add cells
       that its cover never saw, and the count of 550 to 750 cells is first
       judged after the full route.
     - The stage stops when the plan's count is outside 550 to 750, and
       reach and supply are judged on the final layout (section 18.6).
     - ``make grade-spares``
   * - G8
     - low
     - The ``[[rebuilt]]`` entries name ``views/berm_sec_133``, which does
       not exist, and the comment above them names a target
       ``grade-handoff`` that the makefile does not have. The release run
       fails there until the views of a grade layout are committed, and
       section 18.8 does not say so.
     - ``make grade-views`` is named in the comment and in section 18.8.
     - 2.0 sign-off (rebuilt views)
   * - G9
     - low
     - Section 18.2 calls the ``error_clipped`` cone about 7.75 ns long
       (its data path is 6.92 ns), gives "synthesis at 7.5 ns" where the
       target is 6.75 ns, and says the estimate meets 6.75 ns, which holds
       by 0.002 ns. The ideal-clock report of that synthesis ends at
       -0.938 ns in ``u_metrics``.
     - The text is corrected and the margin given.
     - none needed

The cases below were tried and the plan survives them.

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - Id
     - Case
     - Result
   * - G10
     - macro reads at the slow corner
     - every read meets with +0.845 to +1.021 ns, as section 18.1 gives
   * - G11
     - a macro lead that moves the hold of a neighbour
     - each macro clock runs from its own gate copy on the root gate
       output, and no register shares that branch
   * - G12
     - a frame at idle that the root gate's enable misses
     - the enable meets with +4.215 ns at 7.5 ns and comes from a register
   * - G13
     - latency over 64 cycles after the fallback register
     - the register is not on the path to tag 11, so the latency stays
       ``15P + 4``, 49 cycles
   * - G14
     - the testbench's clock ratio
     - the patch finds a lattice of 3 fabric cycles at 7.5 ns (exact) and 5
       at 8.333 ns (4 ps off), and only the 1.75 ns lead lies in the 2.44 ns
       window. The sign-off appends the compute period, which the bench
       reads.
   * - G15
     - constraints at 7.5 ns
     - only the clock, the reset and crossing bounds and the compute scan
       ports differ from 1.4. Port budgets stay in ns as requirement 4 has
       them, and the crossing paths keep more than 6 ns.
   * - G16
     - scanning and stepping budgets
     - 9.98 and 6.57 mW follow from run M6 with the 1.111 scale and 5%, and
       lie under the 12.48 and 7.664 mW of section 10
   * - G17
     - spare reach and supply with a denser placement
     - both rules depend on where logic stands in the same outline, and the
       plan's settings are those of section 16.2 (reach 200 um, allowance
       20 um, channel 15 um, fix reach 450 um)
   * - G18
     - a pin off its 1.4 place
     - every signal pin is drawn from the 1.4 abstract, whose origin is the
       die corner as in the DEF, and ``make grade-pins-bad`` requires the
       pin comparison to fail on a pin moved by one track
