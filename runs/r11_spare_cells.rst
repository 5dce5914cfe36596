..
   ---------------------------------------------------------------------------
   r11_spare_cells.rst    Spare cells of release 1.3, runs S1 to S4
   ---------------------------------------------------------------------------

=============================================
Spare cells and release 1.3 (S1 to S4)
=============================================

1 Plan
======

Release 1.3 puts spare cells into the base layers of release 1.2, so that a
later fix can be made in metal only (specification, section 16). The plan is
made by ``scripts/spares/plan.py`` from the routed 1.2 DEF and committed as
``flow/spare_plan.tsv``. It gives every spare and tie a site, an orientation
and a tie net. The stage (``make spare-final``) runs on a copy of the
rebuilt 1.2 database. It removes fill, places the plan's cells on their
sites with every start cell where it was, connects the tie nets, places fill
again, routes the tie nets incrementally and stops on any moved start cell
or antenna violation. The level has its own sign-off configuration,
``signoff/berm_sec_spare.toml``, whose frozen table starts from the rebuilt
1.2 DEF, with the goals of 750 cells added and 350 nets rerouted.

The final plan has 73 groups of 8 to 15 cells, 55 standard and 18 dense,
with 547 spares and 182 ties (729 cells). Every logic cell of 1.2 is reached
by a complete group within 199.6 um, and has 20 logic spares and 2 spare
flops within 450 um.

2 Runs
======

S1 was the first plan (68 groups, 714 cells, no ``a22oi`` and no delay cell)
in the working build, with ``make spare-final`` at eight threads and a part
of the sign-off. The stage took 18 seconds and the router ended with no
violation. The frozen check failed on two items, which named only spares:

::

   FAIL  frozen       5 of 7 items passed
         fail clock_tree: 102 changes: spare_g00_sdfrbp_1_0 (added), ...
         fail logic: 85 changes: spare_g00_sdfrbp_1_0 (added), ...

The check counts a flop as a register and clock sink, and a clock gate as a
clock cell, whether or not its clock pin is tied. The two kinds are now
excepted by name pattern, with the reason, and ``clock_tree`` and ``logic``
stay in the table for every start cell. S1 added 714 cells and rerouted 304
nets.

The review of the plan (design review, section 6) ran on S1. SR1, SR2 and
SR7 changed the plan: variant B groups carry an ``a22oi`` and a delay cell,
six groups were added so that every logic cell has the spares of a fix of
20 gates and 2 flops within 450 um, and the dense shares are measured on the
placed groups, which made one more group dense. SR10 made the stage stop on
an antenna violation in place of repairing it with diodes outside the plan.

S2 was the 729-cell plan in the working build, with the whole 1.3 level of
``make signoff`` at eight threads. The sign-off passed every check but
``rebuilt`` (the views were still those of 1.2) and ``record`` (no row for
1.3). Four own checks failed on the spares:

- ``scan-shift``: the 91 spare flops were on no chain. The trace now leaves
  out spare flops once it sees that a tie drives each clock pin.
- ``power``: the timing tool gives NULL for the net of an unconnected pin,
  such as a spare's output. The structure dump now takes it as no net.
- ``clock-power``: a spare clock gate was neither an RTL nor a register-level
  gate. Spare flops and gates are now left out once a tie is seen on each
  clock pin, and the spare gates' power (8 nW) is taken from the clock-gate
  total that the levels are checked against.
- ``spares``: the power run lists every net with a clock pin as a clock net,
  so 109 tie nets that hold a spare's tied clock pin were listed. The check
  now takes such a tie net as no clock net when it holds only its tie and
  spares.

The record row was then written from S2, and the views were copied with
``make views``.

S3 was the first release run, ``make signoff`` from a clean clone of commit
adc6fa5. Releases 1.1 and 1.2 passed, and 1.3 passed every check and own
check but ``rebuilt``. ``make views`` takes the 1.1 layout unless it is told
otherwise, so the committed views were those of 1.1, not those of S2:

::

   FAIL  rebuilt      0 of 6 items passed
         fail views/berm_sec.lef: differs from build/handoff/berm_sec.lef
         fail views/berm_sec_slow.lib: 1579 entries differ from build/handoff/berm_sec_slow.lib: ...

The views that S3 built from its 1.3 layout were committed, and
``make spare-views`` now copies the views of the 1.3 layout. S3 took 71
minutes.

S4 is the release run: ``make signoff`` from a clean clone of commit
0d4c70d with an empty build folder at eight threads. It rebuilt 1.1 and
1.2, signed both off again, placed the spares and signed 1.3 off, with every
own check of the three levels, in 90 minutes (5,423 s). The 1.1 and 1.2
DEFs equal those of E2 (``berm_sec.def`` 294238c4, ``berm_sec_eco.def``
0a236160 by MD5), and the 1.3 DEF equals S2's and S3's (84d5648e). The three
levels gave ``SIGNOFF PASS``: 1.1 with 31 checks passed, 1.2 with 32 and 1.3
with 33. S4 ran alone on the machine and S3 beside the DRC run and CI, yet
S3 took 71 minutes and S4 90, so the time varies by tens of minutes between
runs on one machine. S4 is at the 90 minutes past which the sign-off of
1.1 may move to a target of its own, and it stays in ``make signoff``. ``make spares-bad`` was run again
on S4's build and failed both bad layouts, as it must.

3 Cells and nets
================

The figures of the frozen check of S4 are set against the goals below.

============================== ========= =====================================
Figure                         S4        Goal
============================== ========= =====================================
cells added                    729       750 or fewer
nets rerouted                  320       350 or fewer
cells removed                  0         none allowed
cells moved or resized         0         none allowed
============================== ========= =====================================

The nets rerouted are the 182 new tie nets and 138 start nets whose wires
the router moved to reach the spares' pins, 9 of them clock nets. The frozen
check excepts 109 clock-tree changes and 91 logic changes, which are the 91
spare flops and 18 spare clock gates.

``make spares`` on S4's layout gave the figures below for the units where a
fix is likeliest. Reach is the distance from the unit's worst-served cell to
the farthest cell of its nearest complete group. Logic, flops and gates count
the spares within 200 um of that cell, and the dense share is that of the
unit's cells reached by a dense group.

============== ======= ========== ======= ======= ======= ========
Unit           Cells   Reach (um) Logic   Flops   Gates   Dense
============== ======= ========== ======= ======= ======= ========
``u_regs``     1,655   199.6      22      4       2       87.4%
``u_error``    714     183.8      18      4       1       98.5%
``u_metrics``  8,589   194.8      14      4       2       87.2%
``u_ilc``      4,362   196.2      11      3       1       88.0%
``u_ingress``  1,764   173.0      17      2       1       86.9%
============== ======= ========== ======= ======= ======= ========

The other units (``u_fusion``, ``u_grid``, ``u_clock`` and the top) reach a
complete group within 198.8 um. The largest spread of a group is 46.9 um from
its centroid. 20 logic spares and 2 flops lie within 200, 300, 400 and 450 um
of 16.7%, 90.2%, 99.9% and 100% of the logic cells. Every tie serves at most
eight inputs, no spare output is connected, no spare pin is on a clock or
scan net, and no tie net toggles in the idle, stepping or scanning run.

4 Timing and power
==================

The figures of E2 and S4 are given below, from the sign-off and own checks
of their level in their release runs.

============================================ ================ ================
Figure                                       E2, 1.2          S4, 1.3
============================================ ================ ================
Setup slack, slow corner, 5% OCV             +0.580 ns        +0.580 ns
Hold slack, fast, typical, slow              +0.095, +0.186,  +0.095, +0.186,
                                             +0.327 ns        +0.327 ns
``clk_comp`` skew, slow, sign-off figure     0.488 ns         0.488 ns
``clk_comp`` skew, slow, ``make measure``    0.512 ns         0.512 ns
Port register skew                           0.324 ns         0.324 ns
SRAM early clock (target 0.9 ns)             1.001 to 1.186   1.001 to 1.186
Root gate enable setup slack                 +5.049 ns        +5.049 ns
Static IR drop, worst rail                   0.134%           0.134%
Latency, arrival run and worst               48 and 49        48 and 49
Frame throughput, workload                   80.00 cycles     80.00 cycles
Standard-cell power, scanning                8.558 mW         8.560 mW
Standard-cell power, stepping                5.635 mW         5.635 mW
Standard-cell power, idle                    1.072 mW         1.072 mW
Idle and stepping over scanning              12.5% and 65.8%  12.5% and 65.8%
Flops behind clock gates                     7,182 of 7,222   7,182 of 7,313
Placed cells besides fill                    47,754           48,483
Utilization, routed                          52.61%           52.99%
Die                                          3,466,986 um2    3,466,986 um2
Wire length                                  2,993,269 um     3,000,187 um
============================================ ================ ================

Timing is that of 1.2 to the picosecond, because no start cell moved and the
138 rerouted start nets changed their length by little. Power rose by
1.5 uW in scanning and fell by 0.1 uW at idle. The spares add about
0.17 uW of leakage, as the plan gave, and the moved wires the rest. The gated share
fell from 99.4% to 98.2% because the power script counts the 91 spare flops,
whose clock is tied low, as registers behind no gate. Of the clocked
registers, 7,182 of 7,222 are gated, as in 1.2. Utilization rose by the
spares' 12,888 um2. The LEF of 1.3 equals that of 1.2, and so has the pins
and outline of 1.1 (only the antenna figures of ``ahb_haddr[5]`` differ
from 1.1, as in 1.2). The timing views differ from those of 1.2 at a few
``ahb_haddr`` inputs, whose wires the router moved.

5 Failed or unchecked
=====================

- The DRC with the kit's extra rules was run on S2's GDS on its own
  (``signoff run --only drc``, four threads) and passed with no marker in
  98 minutes. That GDS has the geometry of S3's (KLayout's layout compare,
  only the time stamps differ), and S4 rebuilt the same DEF. The DRC reads
  the SRAMs as black boxes and does not check density.
- ``make spares-bad`` (the check failing on the 1.2 layout and on a loaded
  spare output) is run by hand, on S2's and S4's builds, not by
  ``make signoff``.
- 20.5% of logic cells have no spare clock gate within 400 um. A new register
  there joins a gated leaf net with room.
- The metal-only change of section 16.7 has no script yet, so the findings
  SR4, SR5, SR6 and SR8 of the review rest on the database's messages and
  the plan, not on a run.
- The gated share that the power script gives counts the spare flops as
  ungated registers.
- The frozen check's clock-tree and logic items pass with 109 and 91
  exceptions, all spare flops and clock gates, named by pattern in the
  configuration.
