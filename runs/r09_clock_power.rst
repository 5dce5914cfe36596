..
   ---------------------------------------------------------------------------
   r09_clock_power.rst    Clock power recovery, runs P1 to R9
   ---------------------------------------------------------------------------

===============================================
Clock power recovery and release 1.1 (P1 to R9)
===============================================

1 Where R7's clock power went
=============================

R7's power run was repeated with the toggles of every net kept, and
``make clock-power`` split its clock part by tree level
(``clock_power_r7.rst``, beside ``clock_power.rst`` of R9). The totals equal
R7's report (14.684, 7.664 and 1.171 mW). In the scanning run the clock tree
and the gates took 9.29 of 14.68 mW, and 10.44 mW with the internal power of
the register clock pins, which the power report counts with the registers.
The levels split as follows (scanning, mW).

===================================  =====  ========  =========  ======
Level                                Cells  Internal  Switching  Total
===================================  =====  ========  =========  ======
root gate                                1     0.004      0.006   0.010
branch and unit gates                   15     0.046      0.027   0.074
upper tree                             347     1.682      0.814   2.497
leaf buffers                           335     1.377      0.907   2.284
register-level gates                 1,488     2.378      0.126   2.504
buffers behind register-level gates  1,209     0.030      0.076   0.106
register clock pins (estimate)       7,205     1.155         --   1.155
wires (nets)                         3,395        --      1.815   1.815
===================================  =====  ========  =========  ======

Every register-level gate fed 3 to 5 registers (1,075 of them 5), because
synthesis stopped each gate at the library's fan-out limit of 8 and split an
enable's registers over several gates. 1,488 gates served 182 enables. The
gates were mostly closed: in the scanning run 864 of them were open in 1 to
10% of their branch's cycles, 242 in under 1% and 106 never, and only 4 (in
``u_clock``, 16 registers) in 99% or more. Their clock pins still ran in every
cycle of their unit, and they made 1,488 of the leaf level's sinks, so the
leaf buffers and the upper tree that fed them ran too.

Of the 335 leaf buffers, 110 drove fewer than four sinks (0.67 mW) and 27 a
single gate. 169 groups of gates had equal enables (1,475 gates, 6,963
registers). Merging them would remove 1,306 gates and 2.11 mW of their
internal power in scanning. Every flop is ``sg13g2_sdfrbpq_1`` or ``_2``,
the kit's scan flop with a reset and no set pin, and the clock pin energy of
the two sizes differs by 0.1%.

2 Measures and expected savings
===============================

Each measure considered is given below with the saving that section 1
gives for it in the scanning run. The figures were worked out from the tables
of section 1, which were completed while trial P1 ran, so P1's result was
known when they were written down. The gate grouping was chosen on the count
of 182 enables for 1,488 gates, read from R7's netlist before P1.

============================================  =============  ===============================================
Measure                                       Expected (mW)  Basis
============================================  =============  ===============================================
Gates on equal enables merged                 3.0 to 4.5     2.11 of gate internal power, 0.87 of their clock
                                                             pin load, about half of the 2.95 of leaf buffers
                                                             and wires, less about 0.5 for trees behind the
                                                             merged gates at their 1 to 13% opening
Gates open in nearly every cycle removed      0.03 at most   4 gates of 16 registers in ``u_clock``
Leaf buffers with fewer than four sinks       0.3 at most    0.67 mW, of which the wires stay
Upper tree, delay-only cells removed          0.3 at most    91 cells on under 10 fF, which set the SRAM lead
Register clock pins, smaller flops            0              no smaller scan flop, no set pin in use
============================================  =============  ===============================================

Only the first measure promised more than 2% of scanning power. The others
would touch the tree that the SRAMs' early clock rests on, for a few tenths
of a milliwatt, so they were left out.

3 Gate grouping in synthesis
============================

Synthesis stops a gate at the library's fan-out limit of 8 whatever
``-max_bits`` is set to (trials at 16, 32 and 64 all gave 914 gates of up to
8 registers). With a weight on power it puts every register of an enable
behind one gate and leaves the tree behind the gate to layout. P1 took that
weight with the default input activity and P2 with the workload run's
activity at the ports. Both were laid out with ``make layout`` and measured
with the flow's own extraction, against which R7 reads 14.784 mW.

=====  ===============  =========  =============  =============  =========  =========
Run    Activity         Gates      Scanning (mW)  Stepping (mW)  Idle (mW)  Gated
=====  ===============  =========  =============  =============  =========  =========
R7     none             1,488      14.784         7.712          1.171      99.7%
P1     default          191        8.448          5.531          1.010      99.4%
P2     workload         190        8.448          5.549          1.045      99.7%
=====  ===============  =========  =============  =============  =========  =========

The activity file changed almost nothing and would make synthesis depend on
a simulation, so the build takes P1's setting. P1 and P2 had the smaller die
that their netlists give at 53%. The layout then kept the 1.0 core outline
(``CORE_OUTLINE``), so that the LEF size and die area stay as planned.

4 Sign-off
==========

R8, a clean clone of commit 7b8940f, ran ``make signoff``. The sign-off
failed only the two comparisons with committed results, which the change
had to move::

   FAIL  rebuilt      0 of 6 items passed, 0 s
   FAIL  record       14 of 21 items passed, 0 s
   SIGNOFF FAIL berm_sec (not signed off): 30 passed; failed: rebuilt, record; not applicable: frozen, levels

The views were renewed from R8's ``make handoff`` and ``runs/signoff.csv``
from ``make signoff-record`` on R8's layout. R9, the release run, is a clean
clone of commit ef1dd12 with an empty build folder, at the default eight
threads. It wrote the same DEF as R8, byte for byte, and every sign-off
figure but the simulation time was equal::

   PASS  slack        39 of 39 items passed, 454 s
   PASS  clocks       16 of 16 items passed, 588 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS berm_sec: 32 passed; not applicable: frozen, levels
   Sign-off and own checks passed

``make signoff`` took 1,176 s and ``make handoff`` 14 s, while the DRC with
the kit's extra rules ran beside them on two threads.

5 Before and after
==================

The power targets of the specification (section 10) are set against R7 and R9 below. Power is
measured like R7's, on the same runs, windows and matrix, at the typical
corner with the sign-off's extraction of each final netlist.

======================================  ==============  ==========  ==========  ======
Target                                  Limit           R7          R9          Result
======================================  ==============  ==========  ==========  ======
Scanning standard-cell power            <= 12.48 mW     14.684 mW   8.550 mW    met
Stepping standard-cell power            <= 7.664 mW     7.664 mW    5.629 mW    met
Idle standard-cell power                <= 1.171 mW     1.171 mW    1.070 mW    met
Idle over scanning                      < 15%           8.0%        12.5%       met
Stepping over scanning                  < 70%           52.2%       65.8%       met
Flops behind clock gates                >= 92%          99.7%       99.4%       met
Setup slack, slow, 5% OCV               >= 0            +0.493 ns   +0.938 ns   met
Hold slack, worst mode and corner       >= 0.030 ns     +0.089 ns   +0.075 ns   met
Latency, worst run, final netlist       <= 64 cycles    49          49          met
Frame throughput, workload              <= 80 cycles    80.00       80.00       met
Die area                                <= 3,470,000    3,466,986   3,466,986   met
Static IR drop, worst rail              <= 3%           0.17%       0.13%       met
======================================  ==============  ==========  ==========  ======

The clock power by level moved as follows (scanning, mW). The whole clock
part fell from 9.29 to 3.31 mW in scanning, from 3.61 to 1.65 mW in stepping
and from 0.60 to 0.48 mW in idle.

===================================  ========  ========  =======  =======
Level                                R7 cells  R9 cells  R7 (mW)  R9 (mW)
===================================  ========  ========  =======  =======
root, branch and unit gates          16        16        0.084    0.086
upper tree                           347       211       2.497    1.207
leaf buffers                         335       117       2.284    0.524
register-level gates                 1,488     191       2.504    0.294
buffers behind register-level gates  1,209     1,442     0.106    0.298
register clock pins (estimate)       7,205     7,205     1.155    1.085
wires                                --        --        1.815    0.905
===================================  ========  ========  =======  =======

The saving of 6.13 mW is twice the expected figure. The leaf level lost its
1,306 extra gate sinks and with them two thirds of its buffers, and the upper
tree that spread the clock to them shrank by 136 cells, which section 2 did
not count. The trees behind the merged gates cost 0.19 mW more than the
buffers behind the small gates did. Of the groups on equal enables, 13 remain
(31 gates), which synthesis left apart. Merging them would save 0.03 mW.

The trees at the slow corner are given below, from ``make measure``.

============================  ===============  ===============
Item                          R7               R9
============================  ===============  ===============
``clk_comp`` tree cells       1,843            1,733
``clk_comp`` gates            1,486            202
``clk_comp`` levels           17 to 26         16 to 23
``clk_comp`` insertion (ns)   2.66 to 3.02     2.42 to 2.93
``clk_comp`` skew (ns)        0.36             0.51
``clk_fab`` tree cells        48               37
``clk_fab`` levels            9 to 10          10 to 12
SRAM lead (ns)                1.085 to 1.278   1.004 to 1.188
Root enable setup (ns)        +4.625           +5.033
Port register skew (ns)       0.180            0.321
Clock slew, typical (ps)      108              96
============================  ===============  ===============

Skew here is that of ``make measure``, from the late arrivals with the 5%
derate. The sign-off's own figure, without the derate, is 0.486 ns for R9.
The skew rose because a gate's registers now sit one or two levels below it,
and the tree builder balances such branches coarsely. The port registers
stay inside the 0.5 ns that the sign-off allows with macros.

The placed cells by kind (``make cells``) are given below.

==================  =======  =======
Kind                R7       R9
==================  =======  =======
clock tree          1,898    1,777
clock gates         1,497    200
scan flops          7,205    7,205
synthesized logic   28,123   27,771
timing repair       6,266    6,118
hold buffers        341      337
port buffers        269      268
ties                1,504    1,476
antenna diodes      2,439    2,434
==================  =======  =======

6 Timing triage
===============

``make triage`` read the 685 worst setup paths at the slow corner and the 600
worst hold paths at the fast corner of R9. The worst setup paths are the
metrics window squares and the fusion lanes' word registers, at +0.94 to
+1.03 ns and 30 to 49 cells deep. The worst hold paths run from the AHB and
scan ports into the register file, at +0.075 ns::

   setup  +0.937  clk_comp    clk_comp > clk_comp  36     6.586    1%    u_metrics.hist_old_x[22]$_DFFE_PP_      u_metrics.window_square_x[47]$_DFFE_PP_
   setup  +0.992  clk_comp    clk_comp > clk_comp  38     6.578    2%    u_fusion.read_tag[1]$_DFFE_PP0P_        u_fusion.g_lane[3].u_lane.word[26]$_DFFE_PP_
   hold   +0.075  clk_fab     clk_fab > clk_fab    1      0.081    15%   scan_in[7]                              u_regs.u_slave.ahb_hrdata[26]$_DFFE_PP_
   hold   +0.099  clk_comp    clk_comp > clk_comp  0      0.144    1%    u_error.error_x[11]$_DFFE_PP_           u_metrics.sample_x[11]$_DFFE_PP_

7 Not checked
=============

* The DRC with the kit's extra rules is not part of the release bars on a
  block of this size. It was run on R9's GDS on its own, with
  ``signoff run --only drc`` at two threads, and passed in 240 minutes::

     PASS  drc          3 of 3 items passed, 14407 s
             note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
             note: density was not checked
* The register clock pin power is an estimate from Liberty at 0.1 ns of
  slew. It came to 0.967 of the tool's figure on flops whose only toggling
  pin is the clock.
* Gates that are open together rest on three simulation windows and a hash of
  toggle times, not on a proof that their enables are equal. None was merged
  on that ground.
* P1 and P2 were measured with the flow's extraction on a smaller die, and
  not signed off.
* The pins kept their regions but moved within them, by up to 360 um.
