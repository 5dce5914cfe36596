..
   ---------------------------------------------------------------------------
   r14_rtl_repair.rst    RTL repairs of release 2.0
   ---------------------------------------------------------------------------

==================================
R14: RTL repairs of release 2.0
==================================

1 Faults and repairs
====================

Five faults of the RTL that every release since 1.1 is built from were
repaired in the grade's copy (``grade/rtl.patch``). Releases 1.1 to 1.4
keep their frozen files and hold the faults (release notes, section 5.3).
Each repair has a testbench run that drives the case at the ports.

============================ ==================================================== ==========================
Fault                        Cause and repair                                     Runs
============================ ==================================================== ==========================
Strobe edges lost            The flags were cleared by a take registered a cycle  ``strobe_edges``
                             after the ingress sampled them. ``berm_clock`` now
                             clears a flag on the ingress edge that takes it,
                             which it knows from the ingress gate's enable, and
                             shows the older of two flags first.
Strobes out of order         One pending start and one pending end bit lost the   ``strobe_order``
                             order and number of mid-frame strobes. The ingress
                             now holds the scan state that they leave and counts
                             each ignored end as it is taken.
Swap during a tail copy      The swap could come in the cycle of a copy read, and ``copy_swap``,
                             a copy cut short by an earlier swap left its upper   ``copy_chain``
                             entries on the page that stops being playback. A
                             read in flight at the swap is dropped, and the copy
                             runs to entry 511 with up to five turn points
                             between the pages (three up to G10, section 6).
Read cut by the fabric reset A data phase in progress at the assertion was not    ``fab_reset_read``
                             recorded. The slave marks every data phase of its
                             own, which then ends with a two-cycle ERROR.
Correction after an abort    The aborted frame's correction request was reused.   ``abort_grid``
                             Every window word 0 now requests its own.
Span count at idle           The span started when word 0 left the skid. Each     ``span_idle``,
                             skid entry now has an age, and the span runs from    ``span_wait``
                             word 0's arrival to word 15's.
============================ ==================================================== ==========================

Each run was built once on the unrepaired copy with the final testbench and
fails there, and passes on the repaired copy at 7.5 and at 8.333 ns. The
first failing lines on the unrepaired copy at 7.5 ns are:

.. code-block:: text

   strobe_edges    srv tag 0 data 0x00034ccd, expected 0x00034c64
   strobe_order    AHB read 0x0028 returned 0x00000005, expected 0x00000004
   copy_swap       ff_data 0xf25429a2ba36, expected 0xe0c22e40b188
   copy_chain      AHB read 0x5c90 returned 0xd0635dba, expected 0xcf164a32
   fab_reset_read  read of 0x0010 held through a fabric reset ended OKAY with 0xbe5c0304
   abort_grid      srv tag 0 data 0x0009a89d, expected 0x0009924f
   span_idle       CNT_SPAN reads 0 after a frame with word 15 33 cycles after word 0 at idle, expected 1
   span_wait       CNT_SPAN reads 0 after a frame whose word 0 waited for the bank (delay 0) and whose
                   word 15 came 33 cycles after it, with no coefficient write waiting, expected 1

The sign-off allows twelve runs, so the eight runs go into the 1.4 runs that
test the same logic (``+test=strobes +more=strobe_edges,strobe_order`` and
so on, each from its own reset). The twelve runs take about 29 s together.

2 Testbench clocks
==================

The 1.4 testbench made ``clk_fab`` at exactly 20 ns. At 7.5 ns, three fabric
cycles are exactly eight compute cycles, so the crossings saw three fixed
phases. The grade's patch lengthens the fabric period by 0.8 ps wherever the
two periods lock (20.0008 ns at 7.5 ns), which drifts the fabric edges by
4 ps every 100 ns as at 8.333 ns. A first try shortened it instead, and
``err_sat_seen`` then failed (``the trials of shift 11 are not alike``),
because its aligned window lies just after a compute edge and the drift
carried a fabric edge back across it. With the drift later, every run
passes. The bench, gate-level, coverage and mutant checks of the sign-off
passed on the G2 layout with the drifting clock (4 checks, the mutant draw
unchanged), and ``make grade-tb-compare`` gives the same logs at 8.333 ns on
the 1.4 copy and on the grade's copy of that commit.

3 Layouts
=========

G4 is the first layout of the repaired RTL (``make grade-layout`` at eight
threads in the working build). Its spare plan first had 763 cells, over the
750 of section 16.3, so the plan's centres were put on a 10 um grid (715
cells). Its sign-off figures passed, but its own power run gave 1.211 mW idle
against the budget of 1.171 mW. A rebuild of G2 with the drifting testbench
(G2A, commit 41d3759) gave 0.944 mW as in G3, so the rise came from the RTL.
The new always-on registers were the cause: the 24 skid-age flops had no
clock gate, and the always-on tree from the ``clk_comp`` port grew from 0.237
to 0.325 mW.

.. code-block:: text

   idle (mW)    u_ingress  u_regs     u_clock  other   total
   G2A          0.483      0.033      0.096    0.237   0.944
   G4           0.589      0.066      0.144    0.325   1.211
   G6, G8       0.548      0.045      0.117    0.219   1.022

G5, a release run of G4's commit 259d153, was stopped once its sign-off had
failed ``design`` (``bench/runs: 20 runs (at most 12)``) and ``electrical``
(``port_buffers: sns_valid``, a port that met logic with no buffer between),
and the power budget was known to fail. The cause of the second was not
looked for on G4. In G6's netlist ``sns_valid`` drives only its input
buffer.

G6 gates the skid ages by one shared enable that falls once every age has
passed the span limit, and its spare plan merges two cover groups that one
centre can serve. The greedy cover alone gave 769 cells on G6's placement.

G11 is the layout with five turn points in the ILC copy (section 6),
``make grade-layout`` at eight threads in the working build on commit
2fe266e; commit 7c57ee0 changed only the testbench and gave the same DEF
(MD5 1dc0e4b0). Its record run of the sign-off (``make
signoff-record-level`` with the grade's level) passed its eight checks and
wrote the grade's rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 153 s
   PASS  bench        16 of 16 items passed, 654 s
   PASS  power        4 of 4 items passed, 834 s
   setup +0.545 ns, hold +0.082 ns (fast), +0.171 (typical), +0.317 (slow)
   synthesis 38,644 cells, placed 49,481, cell area 858,140 um2

Its own checks, run one by one in the working build, gave:

.. code-block:: text

   POWER scanning power: 9.505 mW PASS
   POWER stepping power: 6.135 mW PASS
   POWER idle power: 1.002 mW PASS
   count               PASS  732 cells (548 spares, 184 ties), plan 732, range 550..750
   reach               PASS  197.9 um at most (limit 200), 0 of 46,306 logic cells beyond
   macro_early_clock   PASS  lead 1.064 to 1.193 ns, target 0.9 ns
   MEASURE PASS
   grade-pins: RESULT PASS
   check_lib.py: PASS, 274 ports in every view

The equivalence of its synthesis and placement, the floorplan and placed
checks, the scan shift, the early check and the strobe proof of ``make
ci`` passed on it. G12 is its release run (section 4).

4 Release run
=============

G7, a release run of commit b84c384, was stopped after its bench build was
killed when a comparison build beside it took the machine's memory. G8 is
``make signoff`` at eight threads from a clean clone of commit 78baf29 with
an empty build folder. It rebuilt the 1.1 to 1.4 DEFs to the MD5s of their
release runs, laid the grade out to G6's DEF (MD5 a7ab076f), and its GDS
equals G6's in geometry (KLayout's layout compare; the files differ only in
their time stamps). Its sign-off gave 32 items passed and one failed:

.. code-block:: text

   FAIL  faults       2 of 3 items passed, 1444 s
         fail mutant18_grid_gate: no item of bench went from pass to fail
         (error run: make exited with 2: c++: fatal error: Killed signal
         terminated program cc1plus ...)
   SIGNOFF FAIL berm_sec_133 (not signed off): 32 passed; failed: faults

The planted mutant's bench was never built: its compiler was killed for
memory while a picture of G6 and the DRC of the extra rules ran beside the
sign-off. G8 took 83 minutes, and its level ended with ``Failed:
sign-off (exit 1)`` and every own check passed. G9, the whole sign-off
with the release bars run again on G8's build, had passed 32 checks and
was still in its faults check (all three planted mutants had failed the
bench, the clean bench was still running) when it was stopped.

G10 is ``make signoff`` at eight threads from a clean clone of commit
c5e9803 with an empty build folder, with nothing else running on the
machine. It rebuilt the 1.1 to 1.4 DEFs to the MD5s of their release
runs, laid the grade out to G6's DEF (MD5 a7ab076f) and its GDS equals
G8's in geometry (KLayout's layout compare). Every figure of its
sign-off report equals G8's except the bench's simulation time. It took
88 minutes (layouts 7, parasitics and views 3, sign-off 65, own checks
13), used at most 46.0 GB of the 47 GB (sampled every 30 s, in the faults
check), and ended with ``Sign-off and own checks passed`` (exit 0):

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  slack        39 of 39 items passed, 237 s
   PASS  lvs          11 of 11 items passed, 1107 s
   PASS  drc          3 of 3 items passed, 1750 s
   PASS  bench        16 of 16 items passed, 2078 s
   PASS  gatesim      24 of 24 items passed, 2513 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  faults       3 of 3 items passed, 1396 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS berm_sec_133: 33 passed; not applicable: levels

The own checks of G10 gave, among others (G8's gave the same lines but
for the run time of the saturation run, 85.49 s):

.. code-block:: text

   POWER scanning power: 9.625 mW PASS
   POWER stepping power: 5.964 mW PASS
   POWER idle power: 1.022 mW PASS
   macro_early_clock   PASS  lead 1.042 to 1.238 ns, target 0.9 ns
   count               PASS  724 cells (542 spares, 182 ties), plan 724, range 550..750
   reach               PASS  198.4 um at most (limit 200), 0 of 46,565 logic cells beyond
   scan-shift: PASS
   xcheck: PASS
   MEASURE PASS
   saturation  PASS  81.13 s  latency_cycles 47
   compare_pins.py failed the moved pin, as it must
   power.py failed the figures over their budgets, as it must

The DRC with the kit's extra rules ran on G6's GDS
(``signoff run signoff/berm_sec_133.toml -j 3 --only drc``) and passed with
no marker in 7,055 s (``PASS  drc  3 of 3 items passed``).

G12 is ``make signoff`` at eight threads from a clean clone of commit
3011b14 with an empty build folder, alone on the machine; the RTL and
testbench are those of G11 (five turn points), and the commits after 7c57ee0
change only documents. It rebuilt the 1.1 to 1.4 DEFs to the MD5s of their
release runs and laid the grade out to G11's DEF (MD5 1dc0e4b0), and its
GDS equals G11's in geometry (KLayout's layout compare). Its hand-off views
equal the committed ones, which ``make grade-views`` wrote from G11, byte
for byte. It took 71 minutes (layouts and DEF comparison 5, parasitics and
views 2, sign-off 53, own checks 11); its memory was not sampled. It ended
with ``Sign-off and own checks passed`` (exit 0):

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  slack        39 of 39 items passed, 166 s
   PASS  clocks       16 of 16 items passed, 222 s
   PASS  bench        16 of 16 items passed, 1730 s
   PASS  coverage     3 of 3 items passed, 1743 s
   PASS  gatesim      24 of 24 items passed, 1855 s
   PASS  lvs          11 of 11 items passed, 1984 s
   PASS  drc          3 of 3 items passed, 1988 s
   PASS  mutants      2 of 2 items passed, 1998 s
   PASS  ir           2 of 2 items passed, 2043 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  faults       3 of 3 items passed, 1158 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS berm_sec_133: 33 passed; not applicable: levels

Its own checks gave, among others:

.. code-block:: text

   check_lib.py: PASS, 274 ports in every view
   scan-shift: PASS
   xcheck: PASS
   POWER scanning power: 9.505 mW PASS
   POWER stepping power: 6.135 mW PASS
   POWER idle power: 1.002 mW PASS
   macro_early_clock   PASS  lead 1.064 to 1.193 ns, target 0.9 ns
   MEASURE PASS
   count               PASS  732 cells (548 spares, 184 ties), plan 732, range 550..750
   reach               PASS  197.9 um at most (limit 200), 0 of 46,306 logic cells beyond
   saturation  PASS  68.41 s  latency_cycles 47
   compare_pins.py failed the moved pin, as it must
   power.py failed the figures over their budgets, as it must

The DRC with the kit's extra rules ran on G12's GDS in G12's build
(``signoff run signoff/berm_sec_133.toml -j 8 --only drc``, beside a CI run
for its first 25 minutes) and passed with no marker in 101 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6063 s
         note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
         note: density was not checked

The table sets the unrepaired grade (G3) beside G10 (three turn points, G8
the same) and G12.

=================================== ================ ================ ================
Figure                              G3               G10              G12
=================================== ================ ================ ================
Setup slack, slow corner            +0.572 ns        +0.251 ns        +0.545 ns
Hold slack, fast corner             +0.103 ns        +0.077 ns        +0.082 ns
Power, scanning, stepping, idle     9.350, 6.025,    9.625, 5.964,    9.505, 6.135,
                                    0.944 mW         1.022 mW         1.002 mW
Cells after synthesis               38,214           38,681           38,644
Spare cells, reach                  746, 199.3 um    724, 198.4 um    732, 197.9 um
Coverage, lines and branches        98.9%, 98.0%     98.9%, 98.3%     98.9%, 98.3%
Mutants, all and control            27/30, 18/20     28/30, 18/20     28/30, 18/20
IR drop, worst rail                 0.035%           0.031%           0.026%
Port register skew                  0.212 ns         0.185 ns         0.190 ns
=================================== ================ ================ ================

The mutant that survived G3 at 7.5 ns, the ILC's copy read granted on the
page that playback reads, is caught in G8's, G10's and G12's draws by the
run ``test=limits,more=copy_chain``. G12's draw leaves the same survivors
as G10's (14, 19, 98 and 107) and the same two equivalents (21 and 95).

5 Proof of the strobe flags
===========================

``make grade-strobe-proof`` proves the strobe flags of the grade's
``berm_clock`` against a reference queue of port edges
(``grade/formal/strobe_flags_proof.sv``), by k-induction at depth 16 with
every other input free. It passed in about a second on the grade's copy of
commit c5e9803's RTL. The two broken copies of ``make
grade-strobe-proof-bad`` fail from reset at step 8 as they must: one shows
both flags at once (``a_shown_oldest``), and one clears a flag a cycle after
its take, the fault of 1.4 (``a_flags``, ``a_shown_waiting``,
``a_shown_oldest``). A bound of one waiting edge and a take on the first
edge after each port edge both fail from reset, so the two bounds that the
proof gives are the tight ones.

6 Turn points of the copy
=========================

The copy of G4 to G10 kept three turn points. A chain needs one more for
each scan that ends while the copy has not yet passed the point where the
copy before it started, and each such scan must learn fewer entries than the
one before, so the chain is bounded by the copy's rate (one entry every four
free cycles) against the least frame spacing (48 cycles).
``grade/copy_bounds_search.py`` searches a model of the copy over every
chain of up to seven scans. With the settings unchanged it needs three at
the nominal timing, and four only if every scan is taken as 22 cycles
shorter than its frames. At the nominal timing a fourth is needed when the
last scan copies from entry 0, which a one-frame scan does with
``ILC_LEAD`` 1 written during the one-frame scan before it:

.. code-block:: text

   rate 4.0 cycles/entry, slack 0.0 cycles, up to 7 scans: at most 4 bounds in use,
   first chain needing them: 181 frames tail 181, 25 frames tail 25, 13 frames tail 13,
   1 frames tail 1, 1 frames tail 0
   rate 6.0 cycles/entry, slack 22.0 cycles, up to 7 scans: at most 4 bounds in use
   rate 8.0 cycles/entry, slack 22.0 cycles, up to 8 scans: at most 5 bounds in use

A scratch testbench run on the G10 copy of scans of 140, 24, 9, 1 and 1
frames, 48 cycles apart and 58 before the last, with lead 1 written 51
cycles after the word 0 of the fourth, pushed a fourth bound
(``a_copy_bounds`` fired). With the assertion taken out, the run ended
with 170 errors in its page check; the 40 that it printed are words of page
0 at entries 427 to 466, above entry 140, the turn point that was lost. The
write must land after the fourth scan's frame has reached the metrics unit,
where the block takes it for the next scan, and before the last frame is
complete at the port, where the testbench's model takes it; written 36 to 44
cycles after word 0, the model and the block gave the lead to different
scans.

The copy now keeps five turn points. The fifth chain of ``copy_chain`` is
that run; it fails on the three-point copy (``a_copy_bounds``) and passes
with five. A first version wrote the lead from a forked process. Verilator
then kept the testbench module apart, and the sign-off's build of the bench
ran for over 50 minutes where G10's took 11, so the record run of G11 was
stopped; the run now queues the last frame and writes the lead from its own
process. The placement of the new netlist made the spare plan's greedy
cover at 10 um centres 752 cells (13 groups added for spread), over the 750
of section 16.3, so the centres are tried at 8 um (732 cells).

7 Open and unchecked
====================

* ``make signoff-releases`` was not run on a commit of 2.0 (1.4's last
  whole sign-off is M6's).
* The copy's five turn points rest on the search of a model of the copy
  (section 6) and on the testbench's chains, not on a proof about the RTL.
* The testbench's model takes ``CTRL``, ``BIN_CFG`` and the ``ILC_*``
  registers when a scan's first frame is complete at the port, the block
  when it reaches the metrics unit; no run checks a write between the two.
* The strobe proof covers ``berm_clock`` alone. That the ingress uses the
  flags that it is shown on each edge of its clock is taken from its RTL.
* ``span_wait`` does not reach a word 15 that waited in the skid at the
  32/33 boundary (it needs a word 0 that waited 18 cycles or more), nor a
  stale abort of a frame that waited for its bank.
* A fabric reset in the cycle of an OKAY ending is not covered by a run.
* The eight runs of the repairs passed at 8.333 ns before the skid ages were
  gated and were not run at 8.333 ns after it. ``make grade-tb-compare`` on
  commit c5e9803, in G10's build after its sign-off, and on commit b4fb5dc
  (G12's RTL and testbench) in the working build gave the thirteen 1.4 runs
  the same
  (``compare_bench: 13 runs the same``).
* G5's ``port_buffers`` failure on ``sns_valid`` was not traced on G4; G8
  passed the check.
