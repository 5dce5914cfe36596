..
   ---------------------------------------------------------------------------
   r07_closure.rst    Closure of the released block
   ---------------------------------------------------------------------------

==========================================
R7: closure of the released block
==========================================

1 Runs
======

R7 is the release run: a clean clone of commit 4699ed4 with an empty build
folder, ``make signoff`` and then ``make handoff``, both at eight threads.
``make signoff`` rebuilt every stage to GDS, extracted the parasitics, built
the hand-off views, ran the whole sign-off with the release bars and then the
project's own checks. Section 7 gives its verdict and times. The figures of
sections 2 to 6 were read on the same layout, built from the same commits in
the working build, and R7 repeated them.

L3 is a trial of ``LANES = 3``, built to GDS in a folder of its own with the
flow of commit 776e9ba (the flow of R6), and run through the sign-off's
``gatesim`` and ``slack`` checks and the power check.

2 Lane count
============

The three-lane build gave the figures below, next to the four-lane R6 and
R7. Latencies are those of the bench on the final netlist. The ratios of L3
were taken with the flow's own extraction, those of R6 and R7 with the
sign-off's.

================================== ========== ========== ==========
Figure                             R6         R7         L3
================================== ========== ========== ==========
``LANES``                          4          4          3
Cells after synthesis              38,939     38,939     36,101
Placed WNS, slow (ns)              +0.84      +0.68      +0.76
Routed WNS, slow (ns)              +0.247     +0.493     +0.644
Routed hold, fast (ns)             +0.013     +0.089     +0.061
Arrival run latency (cycles)       48         48         63
``bench_max_latency_cycles``       49         49         69
``bench_frame_cycles``             80         80         80
Idle / scanning                    8.5%       8.0%       7.3%
Stepping / scanning                51.5%      52.2%      53.7%
================================== ========== ========== ==========

Every L3 run passed on both netlists except limits, which failed from all
four starts on both::

   BENCH FAIL limits at 530020.5 ns (cycle 63605): latency 69 cycles
   BENCH FAIL limits at 531162.1 ns (cycle 63742): latency 67 cycles
   BENCH FAIL limits at 532320.4 ns (cycle 63881): latency 65 cycles
   BENCH FAIL limits at 541161.7 ns (cycle 64942): latency 65 cycles

These are the burst frames that follow a frame whose word 15 comes past the
span. At three lanes the late frame's issue ends 12 cycles later, and the burst
behind it waits. The figure that decided is ``bench_max_latency_cycles`` = 69,
so ``LANES`` stays 4. The errors run reached exactly 64.

3 Clock tree
============

R6 built the tree with repeaters every 160 um and the tree builder's stock slew
aim, which gave fanouts of one and two in most of its 4,472 ``clk_comp``
buffers. R7 sets repeaters every 260 um, a slew aim of 0.16 ns at register
pins and a 0.3 ns rule on clock nets, and keeps leaf clusters of 8. A trial at
the stock slew aim and 260 um kept 4,319 buffers, and trials at 400 um left the
SRAM lead at 0.71 to 0.89 ns, under its 0.9 ns target. The figures below are at
the slow corner, with derates.

============================ =============== ===============
Item                         R6              R7
============================ =============== ===============
``clk_comp`` tree cells      4,512           1,850
``clk_comp`` levels          33              26
``clk_comp`` insertion (ns)  2.49 to 2.99    2.66 to 3.02
``clk_comp`` skew (ns)       0.49            0.36
``clk_fab`` tree cells       76              48
``clk_fab`` levels           16              10
``clk_fab`` insertion (ns)   1.25 to 1.28    1.04 to 1.08
``clk_fab`` skew (ns)        0.03            0.05
SRAM lead (ns)               0.95 to 1.13    1.09 to 1.28
Root enable setup (ns)       not read        +4.62
Register clock slew (ps)     52              108
============================ =============== ===============

The tree's power falls less than its cell count, because the leaf nets and
the register clock pins carry most of it. The table gives the clock tree
class of the hand-off power report in each run, in mW.

========== ========= ========= ========
Run        Scanning  Stepping  Idle
========== ========= ========= ========
R6         6.858     2.459     0.564
R7         6.647     2.454     0.513
========== ========= ========= ========

The insertion delay did not fall. It is held up by the gated branches, which
the tree builder balances against the always-on branch, and a shorter tree
would cost the SRAMs their early clock.

4 Hold margin
=============

The flow repaired hold to 0.1 ns, yet R6 ended at +0.013 ns on ``scan_in[0]``
to ``u_grid.map_capture[0][0]`` at the fast corner. The same path timed in one
session on R6's routed database read as follows::

   parasitics                       port wire delay   slack
   placement estimate               0.141 ns          +0.18 ns
   global-route estimate            0.113 ns          (not read)
   sign-off extraction              0.023 ns          +0.00 ns

The corners loaded did not matter (+0.00 with one, +0.02 with two), and the
port budget's reference register had the same arrival at sign-off as the
flow's. The last stage that repaired hold timed the 80 fF wire from the port
to its input buffer at five times its extracted delay. A hook after detailed
routing now extracts the wires, reads the SDC again so that the port budgets
follow the routed tree, repairs hold to 0.06 ns and routes the touched nets
again (150 buffers, 294 nets in R7). Hold slack in each mode and corner is
given below, in ns.

============ ========== ========== ==========
Mode, run    Fast       Typical    Slow
============ ========== ========== ==========
func, R6     +0.013     +0.063     +0.136
shift, R6    +0.013     +0.063     +0.136
func, R7     +0.089     +0.186     +0.319
shift, R7    +0.089     +0.186     +0.319
============ ========== ========== ==========

5 Ties, dead gates and placed cells
===================================

repair_design gave every tied macro pin a tie of its own, and at global
routing it gave each macro diode one too, which took the diode off the pin
that it protects. The tie hook now groups the loads of each constant (four
macro pins along a pin edge, or eight cell pins in 30 um) and keeps each tie
under dont_touch. The scan swap left 216 buffers and 23 ties on the old test
enables of the clock gates, which a sweep now removes. Unloaded drivers fell
from 141 to 5 (four unused macro outputs and ``ahb_htrans[0]``). The placed
cells by kind are given below (``make cells``).

===================  ========  ========
Kind                 R6        R7
===================  ========  ========
synthesized logic    28,069    28,123
scan flops           7,205     7,205
clock gates          1,497     1,497
ties                 3,852     1,504
port buffers         269       269
timing repair        6,313     6,266
hold buffers         122       341
clock tree           4,588     1,898
antenna diodes       2,431     2,439
macros               7         7
fill                 334,359   343,575
taps                 0         0
===================  ========  ========

The hold buffers rose with the larger skew of the lighter tree and the last
repair on extracted wires.

6 Timing triage
===============

``make triage`` grouped 685 setup paths at the slow corner and 600 hold paths
at the fast corner. The worst groups of each are given below. Setup is bound by
deep arithmetic in the metrics and fusion units, with 1 to 2% of the path in
wires, and no SRAM path is among the worst. Hold is closest on short paths into
the metrics unit and on AHB input ports.

======  =======================  =====  ========  ======  =====
Check   Units                    Paths  Worst     Depth   Wire
======  =======================  =====  ========  ======  =====
setup   u_metrics > u_metrics    52     +0.492    37.2    1%
setup   u_fusion > u_fusion      79     +0.539    39.7    2%
setup   u_fusion > u_grid        7      +0.688    33.0    0%
setup   u_fusion > u_error       25     +0.689    31.7    0%
setup   u_ilc > u_ilc            19     +0.766    42.8    1%
hold    u_error > u_metrics      30     +0.089    1.2     1%
hold    port > u_regs            51     +0.091    1.2     25%
hold    u_ilc > u_metrics        12     +0.100    0.8     0%
======  =======================  =====  ========  ======  =====

7 Sign-off
==========

The release run started at 22:27 UTC on a clean clone of 4699ed4 with an empty
build folder. ``make signoff`` took 21 minutes and ``make handoff`` 15 seconds.
The sign-off ended as follows::

   PASS  drc          3 of 3 items passed, 665 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          11 of 11 items passed, 717 s
   PASS  ir           2 of 2 items passed, 899 s
   PASS  mutants      2 of 2 items passed, 903 s
   PASS  faults       3 of 3 items passed, 100 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS berm_sec: 32 passed; not applicable: frozen, levels

The own checks that followed passed: the scan shift through all eight chains
(7,205 registers), the four-state run on the final netlist, power, the
measurements (``MEASURE PASS``) and the triage. ``make handoff`` then rebuilt
the views, which the sign-off's rebuilt check had already found equal to the
committed ones. The main figures are given below with R6's.

================================== ============ ============
Figure                             R6           R7
================================== ============ ============
Setup slack, slow (ns)             +0.247       +0.493
Hold slack, fast (ns)              +0.013       +0.089
Port register skew (ns)            0.207        0.180
Register clock slew, typical (ps)  52           108
IR drop VDD, VSS                   0.05%, 0.12% 0.09%, 0.17%
Cell area, routed (um2)            907,614      873,875
Wire length (m)                    3.131        3.093
Coverage, lines and branches       98.4%, 97.6% 98.4%, 97.5%
Mutants caught, all and control    28/30, 18/20 28/30, 18/20
Idle, stepping over scanning       8.5%, 51.5%  8.0%, 52.2%
================================== ============ ============

The sign-off command refuses ``--record`` in a release run, so the figures of
``runs/signoff.csv`` were written first by ``make signoff-record`` on the
layout of the same commit, built in the working folder. The release run's
record check then found all 21 figures within 2%.

With the release bars the DRC leaves out the kit's extra rules above 10,000
cells. A run of the DRC alone, without the release bars and so with the
extra rules, on R7's GDS is noted in section 8.

8 Not checked
=============

The DRC with the kit's extra rules was run on R7's GDS in the release build
folder, with ``signoff run --only drc`` and no release bars. It took 130
minutes and passed::

   PASS  drc          3 of 3 items passed, 7794 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
           note: density was not checked

The following stay unchecked or unmet:

* The insertion delay of ``clk_comp`` was not reduced (section 3).
* Mutant 97 survives, with the argument of section 14.2 of the specification.
* L3's power ratios rest on the flow's extraction, not the sign-off's.
* The DRC reads the SRAMs as black boxes and does not check density.
* IR drop is fed at every TopMetal1 strap, and equivalence holds ``scan_en``
  and ``test_mode`` at 0.
