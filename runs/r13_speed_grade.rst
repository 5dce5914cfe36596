..
   ---------------------------------------------------------------------------
   r13_speed_grade.rst    Release 2.0, the 133 MHz grade
   ---------------------------------------------------------------------------

=============================
R13: the 133 MHz grade (2.0)
=============================

1 Testbench at 7.5 ns
=====================

The 1.4 testbench was first run at 7.5 ns without the grade's patch. Ten of
its twelve listed runs passed, and ``ahb`` and ``err_sat_seen`` failed:
``err_sat_seen`` found no fabric falling edge in the aligned window, and
both runs' event sweeps missed their events. Besides the two helpers that
assume five fabric to twelve compute cycles, the trials of the bus events
wait a fixed 23 fabric cycles before their access, which is 55.2 compute
cycles at 8.333 ns but 61.3 at 7.5 ns, so the access fell about seven
compute cycles later against the frame and out of the twelve-shift sweep.
``grade/tb.patch`` derives the lattice (5 at 8.333 ns, 3 at 7.5 ns), the
aligned window and that wait (23 fabric cycles at 8.333 ns, 21 at 7.5 ns)
from both periods, and changes no trial, sweep, expected value or check.

``make grade-tb-compare`` runs the twelve 1.4 runs and the run at 0xFFFF on
the 1.4 copy and on the grade's copy at 8.333 ns, each in a fresh folder,
and compares the logs with the simulator's wall-clock and memory figures
blanked (``grade/compare_bench.sh``). Its output on commit d97b51e's patch:

.. code-block:: text

   ahb           SAME
   arrival       SAME
   err_sat_seen  SAME
   errors        SAME
   idle          SAME
   ilc           SAME
   limits        SAME
   reset_comp    SAME
   reset_fab     SAME
   saturation    SAME
   stepping      SAME
   strobes       SAME
   workload      SAME
   compare_bench: 13 runs the same

The comparison fails as it must on a copy of the logs with one changed line
in ``ahb.log`` (``ahb DIFFERS``, exit 1), on a deleted log (``ilc
MISSING``) and on a reformatted timing line (``UNPARSED TIME LINE``). With
the patch, every run of the grade's copy passes at 7.5 ns (``make
grade-bench``):

=============== ======= ================
Run             Result  Latency (cycles)
=============== ======= ================
workload        PASS    47 (80.00 cycles a frame)
stepping        PASS    46
idle            PASS    48
arrival         PASS    48
reset_comp      PASS    47
reset_fab       PASS    47
ahb             PASS    48
limits          PASS    49
errors          PASS    49
strobes         PASS    47
ilc             PASS    47
err_sat_seen    PASS    48
=============== ======= ================

2 Plan against the first layout
===============================

The plan (specification, section 18) and its review (design review,
section 8) came before the first layout. The review changed the plan in
seven places, the largest of them the idle budget: 1.4's idle of 1.073 mW
scales to about 1.185 mW at 7.5 ns against the 1.171 mW of section 10. The
1.4 idle run's instance power showed that the port buffers of the sensor
inputs, which the testbench toggles in the idle window too, took 0.274 mW in
75 to 100 fF wires to their skid registers. The grade's flow therefore holds
the 144 skid registers in the rows beside the sensor pins through global
placement (``grade/sensor_registers.tcl``) and releases them after it
(``grade/sensor_release.tcl``), because repair buffers that landed among
them could not be legalized around FIRM cells on the first try
(DPL-0033). Every signal pin is fixed at its place in the 1.4 abstract, and
the spares are planned and placed after the tree and before global routing.
No RTL change was needed, so ``grade/rtl.patch`` does not exist.

Run G1 is ``make grade-layout`` at eight threads in the working build on
commit dcf915c's flow, from synthesis to GDS in 3 minutes, followed by the
whole grade level of ``make signoff``. The table sets the plan beside G1.

=================================== ======================== ========================
Item                                Plan (section 18)        G1
=================================== ======================== ========================
Setup, slow corner, 5% OCV          >= 0                     +0.258 ns
Hold, fast corner                   >= +0.03 ns              +0.100 ns
``error_clipped`` (1.4 at 7.5 ns)   >= 0 (-0.250)            +0.74 ns
Error words (``error_x``)           > +0.05 ns               +0.88 ns
Macro reads                         > +0.5 ns                +0.868 to +1.049 ns
Macro inputs                        > +0.2 ns                +1.030 to +2.613 ns
``u_ingress.wake`` from the port    > +0.4 ns                +0.80 ns
Output ports                        > +0.5 ns                +1.06 ns
Root gate enable                    > +3 ns                  +3.89 ns
Cells after synthesis               38,214                   38,214 (38,207 counted
                                                             by the sign-off)
Spare cells with ties               550 to 750               712 (planned by the flow)
Idle power                          <= 1.171 mW              0.942 mW
Scanning and stepping power         <= 9.98 and 6.57 mW      9.351 and 6.028 mW
=================================== ======================== ========================

The worst setup paths of G1 at the slow corner, from the sign-off's timing
report, are the following. The error former's cone, which failed in 1.4 at
7.5 ns, was rebuilt by synthesis at 6.75 ns. The class figures of the table
come from a timing session on G1's database with the sign-off's slow
extraction, as for the plan.

.. code-block:: text

   slack    group      startpoint                        endpoint
   +0.258   clk_comp   u_fusion.mem_ack                  u_regs.read_hold[13]
   +0.315   clk_comp   u_fusion.mem_ack                  u_regs.read_hold[12]
   +0.546   clk_comp   u_metrics.bin_square_y[0]         u_metrics.bin_square_y[39]
   +0.554   clk_comp   u_metrics.bin_square_y[0]         u_metrics.bin_square_y[37]
   +0.564   clk_comp   u_metrics.product_x[1]            u_metrics.product_x[63]

The first sign-off checks of G1 found one fault in the constraints. The
grade's locked limits bound every mode's longest ``set_max_delay`` by
7.5 ns, and the shift mode still read the 1.4 SDC, whose reset and
crossing bounds are 8.333 ns (``fail limits/shift: set_max_delay: 8.333
(at most 7.5)``). ``constraints/berm_sec_133_shift.sdc`` sets them to
7.5 ns, and the shift view was written again from it.

3 Spares after the global-route repairs (G2)
============================================

The whole grade level of ``make signoff`` on G1 passed every sign-off check
but ``sdc`` (the shift SDC above), and its own checks passed power (9.351,
6.028 and 0.942 mW against budgets of 9.98, 6.57 and 1.171 mW), but the
spares check failed its reach:

.. code-block:: text

   reach  FAIL  206.2 um at most (limit 200), cell hold19858 at (1509.6, 13.2)
                to g02, 6 of 46,218 logic cells beyond

The cells beyond were made by the repairs of the global-route stage, which
ran after the plan, at the south end of the spine where the placed block had
no cell for the plan to cover. A plan with a smaller reach or a larger group
allowance would have covered them, but on G1's block it asked for 754 to
829 cells, over the 750 of section 16.3. The grade's flow therefore makes
the plan after those repairs, in the global-route stage's own hook, and gives
the tie nets their global routes there (commit e8871aa). Run G2 is that
layout, ``make grade-layout`` at eight threads in the working build: 746
spare cells with their ties, every logic cell within 199.3 um of a complete
group, setup +0.572 ns and hold +0.103 ns at sign-off, and no router
violation. The views were written again from G2 (commit a36deb9), and the
main figures recorded (commit 6e64f38).

4 Release run
=============

The first attempt of the release runs, ``make signoff`` and ``make
signoff-release-1.4`` from clean clones of commit 6e64f38, ran side by side
with a DRC of the extra rules and a CI run. The machine ran out of memory,
and the simulator builds of G3's mutant check and of the 1.4 level's
coverage check were killed (``c++: fatal error: Killed signal terminated
program cc1plus``, ``ERROR mutants``, ``ERROR coverage``). All four were
stopped. G3 is ``make signoff`` at eight threads from a clean clone of
commit ababf7b (docs changed since 6e64f38) with an empty build folder and
no other run on the machine. It rebuilt the 1.1 to 1.4 DEFs equal to those of R9, E2, S4 and M6 by MD5,
laid the grade out to G2's DEF (MD5 6756fb8a...) and gave:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  frozen       4 of 4 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       3 of 3 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS berm_sec_133: 33 passed; not applicable: levels

G3 took 91 minutes and ended with "Sign-off and own checks passed": the scan
shift, the four-state run, power with its budgets, clock power,
measurement, triage, the spares, the run at 0xFFFF at 7.5 ns (``saturation
PASS``), and the pins against the 1.4 LEF with the moved pin that must fail.
The budget check that must fail is not among them. As G3 ran it, it judged
``build/power/summary.json``, which the grade's level never writes, and
passed on the missing summary, so it proved nothing (repaired for R14). Its
own checks gave, among others:

.. code-block:: text

   POWER scanning power: 9.350 mW PASS
   POWER stepping power: 6.025 mW PASS
   POWER idle power: 0.944 mW PASS
   macro_early_clock   PASS  lead 0.994 to 1.211 ns, target 0.9 ns
   count   PASS  746 cells (560 spares, 186 ties), plan 746, range 550..750
   reach   PASS  199.3 um at most (limit 200), 0 of 46,214 logic cells beyond

The table sets release 1.4 (M6, 8.333 ns) beside the grade (G3, 7.5 ns).

=================================== ================ ================
Figure                              M6, 1.4          G3, 2.0
=================================== ================ ================
Setup slack, slow corner            +0.580 ns        +0.572 ns
Hold slack, fast corner             +0.095 ns        +0.103 ns
Port register skew                  0.324 ns         0.212 ns
SRAM lead, slow corner              1.001 to 1.186   0.994 to 1.211 ns
Latency, worst over the runs        49 cycles        49 cycles
Scanning, stepping, idle power      8.560, 5.636,    9.350, 6.025,
                                    1.073 mW         0.944 mW
Idle and stepping over scanning     12.5%, 65.8%     10.1%, 64.4%
Static IR drop, worst rail          0.134%           0.035%
Cells after synthesis               37,914           38,214
Placed cells without fill           48,490           49,401
Coverage, lines and branches        98.6%, 97.7%     98.9%, 98.0%
Mutants caught, all and control     28/30, 18/20     27/30, 18/20
=================================== ================ ================

Scanning and stepping power rose by 9.2% and 6.9% over 1.4, less than the
11.1% of the clock, because the skid registers beside the sensor pins cut
the switching of the sensor wires in every run. Idle fell by 12%. The IR
drop figure is the sign-off's static drop with the grid fed at every strap.

5 Failed or unchecked
=====================

* The 1.4 level was not signed off again on the release commit, for lack of
  time after the first attempt. Its only changed input is the spares
  check's order of the used spares, and ``make metal-spares`` and ``make
  metal-spares-repeat`` passed on the 1.4 layout of the working build (DEF
  equal to M6's by MD5).
* The DRC with the kit's extra rules did not run to its end on the grade's
  GDS (about four hours on one core). The sign-off's DRC with the release
  bars passed.
* Mutant 19 of the sign-off's draw survives at 7.5 ns: the ``ilc`` run's
  playback during the tail copy meets the copy reads of one page at
  8.333 ns, where 1.4 caught the mutant, but not at 7.5 ns. A test that
  makes that meeting at any clock is owed. Mutants 14, 18 and 108 are
  caught by the power-intent assertions planted as faults, and 97 is listed
  in specification section 14.2.
* CI (``.ci/run``) was run on a clean clone of the CI change only in parts
  before the release run: the grade's synthesis, equivalence, placement and
  its checks, scan shift and early sign-off, and the bench at 7.5 ns.
