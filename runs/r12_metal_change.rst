..
   ---------------------------------------------------------------------------
   r12_metal_change.rst    Metal-only change of release 1.4, runs M1 to M6
   ---------------------------------------------------------------------------

=============================================
Metal-only change and release 1.4 (M1 to M6)
=============================================

1 Plan
======

Release 1.4 adds ``STATUS[3]`` (``ERR_SAT_SEEN``) and sets ``ID[15:8]`` to
0x03 by rewiring spares of the routed 1.3 database (specification,
section 17). The logic was taken from the synthesis of the 1.4 copy, which
has one register more than 1.2 (7,223), and mapped by hand onto 13 spares of
groups g37 and g46. Each start net that the change taps was found by
``scripts/metal/find_nets.py``, which writes every net of the 1.3 netlist
that depends on the access registers alone as a product of them. No net
decoded index 10, so the decode is built from the partial terms
``~a[0] & a[1]`` and ``a[3] & ~a[4]``, ``~a[2]`` and the register write and
read terms. The connections are the committed table
``flow/metal_change.tsv``, 44 pins on 36 nets.

The stage (``make metal-final``, ``flow/metal.tcl``) runs on a copy of the
rebuilt 1.3 database. It clears the do-not-touch mark of the 13 spares,
moves the pins of the table, removes the wires of every net whose pins
changed, routes them incrementally with jumper and bridge antenna repair
only, and stops on a changed cell, a cleared mark on an unused spare or an
antenna violation left. The level has its own configuration,
``signoff/berm_sec_metal.toml``, with ``base_layers``, ``ports``, ``pins``,
``pin_order`` and ``outline`` frozen against the rebuilt 1.3 DEF,
TopMetal1, TopMetal2 and their vias frozen as layers, and goals of 0 cells
added, removed, resized and moved and 72 nets rerouted.

2 Runs
======

M1 was the first table in the working build, with ``make metal-final`` at
eight threads and a part of the sign-off. The stage took under a minute,
report and GDS included, and the router ended with no violation and no
antenna violation:

::

   [INFO FLW-0983] Spares used: 13; spares still marked do-not-touch: 716.
   [INFO FLW-0988] Connections: 44 pins on 35 nets, 13 new nets.
   [INFO FLW-0989] Antenna check after the change: 0 violations.
   [INFO FLW-0992] Cells: 400947 at the start, none added, removed, moved or resized.

equiv and rtl passed against the 1.4 RTL, and frozen, electrical and slack
passed with 38 nets rerouted. The review of the plan (design review,
section 7) ran on M1. MR2 found the flag on scan chain 4, which made that
chain 1,019 long against 1,017 for chains 5 and 6, outside the balance of
section 9.3. MR4 found the flag's clock on the leaf that fed only
``u_regs.clockgate$_11``, whose clock net the reroute stretched from 7 to
34 um. MR6 found the router's own antenna option in the layout script. The
flag was moved to chain 6 and to the ``clk_regs`` leaf of four ``u_regs``
registers, the antenna repair became OpenROAD's ``repair_antennas
-jumper_only`` ahead of a hooked detailed route, and the stage now also
stops when the count of marked spares is not the start's less those used.

M2 was the final table in the working build. The stage changed 36 nets and
the sign-off's frozen check counted 39 rerouted (the 3 more are ``scan_en``
branches that the router moved aside). A part of its sign-off passed
(antenna, electrical, slack, frozen, clocks, routing, bench, mutants and
coverage, and the record of the 1.4 figures into ``runs/signoff.csv``), and
its own checks were run one by one. Two of them failed on the used spare
and were corrected: the clock power script stopped on a spare flop whose
clock is a clock net, and the spares check took the tie nets of g37 and
g46, which still hold tied inputs of used spares, as clock nets. The views
in ``views/`` were written from M2 and its extraction.

M2's whole 1.4 level of ``make signoff`` then ran in the working build
(``make signoff-level`` with the 1.4 settings) and gave ``SIGNOFF PASS``
(33 passed, levels not applicable) and passed every own check: scan shift,
four-state run, power, clock power, measurement, triage,
``make metal-spares``, ``make metal-saturation`` and ``make metal-paths``.
The level took 79 minutes beside other runs. The DRC with the kit's extra
rules passed on M2's GDS with no marker in a run of its own (246 minutes
beside other runs).

M3, the first release run, is ``make signoff`` at eight threads from a clean
clone of commit 48caaaf with an empty build folder. It rebuilt R9, E2 and S4
(``make release-defs``: all three DEFs equal), made the change to M2's DEF
(equal by MD5), and gave ``SIGNOFF PASS`` for 1.1 (31 passed), 1.2 (32) and
1.3 (32). Its 1.4 level failed: the clean build had no 1.4 copy, because
``make metal-layout`` made the stage but not the copy and its synthesis,
which the 1.4 configuration and own checks read.

::

   ERROR design       0 of 1 items passed
         error run: design: there is no file build/metal/design.json
   ERROR equiv        0 of 1 items passed
         error run: files.synth: there is no file build/metal/synth/berm_sec.v

Commit 221e2ea makes them in ``make metal-layout``. M4, ``make signoff`` of
that commit from a clean clone, was stopped in its 1.1 level, because its
four levels could not end within the session. M5 is the 1.4 level of
``make signoff`` (``make signoff-level`` with the 1.4 settings, then
``make release-defs``) from a clean clone of 5610ddd, which holds the fix
and the records, with an empty build folder. It built the four layouts
(the 1.4 DEF equal to M2's by MD5), found the rebuilt 1.1, 1.2 and 1.3 DEFs
equal to those of R9, E2 and S4, and gave ``SIGNOFF PASS`` (33 passed,
levels not applicable) with every own check, in 92 minutes.

M6, the release run of 1.4, is ``make signoff`` at eight threads from a
clean clone of commit 41c04c1 (the fix and the records of M1 to M5) with an
empty build folder, on a machine with no other run. It built the four
layouts, found the rebuilt 1.1, 1.2 and 1.3 DEFs equal to those of R9, E2
and S4 (``make release-defs``), made the change to M2's DEF (equal by MD5,
51d5aa19cdda6423c75265d2e525f7b3), and gave ``SIGNOFF PASS`` with the
release bars on every level, each with every own check passed:

=========== ================================================ ===============
Level       Sign-off                                         Own checks
=========== ================================================ ===============
1.1         ``SIGNOFF PASS berm_sec``: 31 passed             all passed
1.2         ``SIGNOFF PASS berm_sec_eco``: 32 passed         all passed
1.3         ``SIGNOFF PASS berm_sec_spare``: 32 passed       all passed
1.4         ``SIGNOFF PASS berm_sec_metal``: 33 passed         all passed
=========== ================================================ ===============

The run took 217 minutes, from 05:31 to 09:08 UTC: 6 for the four layouts
and the comparison of the rebuilt DEFs, then 38, 56, 46 and 70 for the
levels of 1.1 to 1.4. Its 1.4 figures equal M2's, which the tables below
give: of the 107 figures in the 1.4 sign-off's report, only the RTL
simulation's run time differs from M2's, the power, clock power,
measurement, triage and path reports of its own checks are the same as M2's
but for the run times and the date in the extraction's header, and its
spares report lists the same used spares.
The 1.4 level's sign-off ended as below (excerpt of M6's log, notes left
out; the mutant survivors are 14, 18, 97 and 108, and 87 of 23,851 rtl
compare points rest on random cycles).

::

   PASS  lock         2 of 2 items passed, 1 s
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  structure    7 of 7 items passed, 43 s
   PASS  crossings    8 of 8 items passed, 147 s
   PASS  parasitics   3 of 3 items passed, 173 s
   PASS  electrical   19 of 19 items passed, 177 s
   PASS  slack        39 of 39 items passed, 184 s
   PASS  corners      12 of 12 items passed, 195 s
   PASS  frozen       9 of 9 items passed, 377 s
   PASS  placement    3 of 3 items passed, 539 s
   PASS  antenna      1 of 1 items passed, 596 s
   PASS  grid         7 of 7 items passed, 783 s
   PASS  clocks       16 of 16 items passed, 1227 s
   PASS  constrained  19 of 19 items passed, 1227 s
   PASS  exceptions   3 of 3 items passed, 1228 s
   PASS  sdc          23 of 23 items passed, 1228 s
   PASS  routing      6 of 6 items passed, 1265 s
   PASS  bench        16 of 16 items passed, 1266 s
   PASS  equiv        6 of 6 items passed, 1268 s
   PASS  macros       11 of 11 items passed, 1848 s
   PASS  coverage     3 of 3 items passed, 1913 s
   PASS  power        4 of 4 items passed, 1933 s
   PASS  gatesim      24 of 24 items passed, 1957 s
   PASS  mutants      2 of 2 items passed, 2158 s
   PASS  rtl          7 of 7 items passed, 2186 s
   PASS  ir           2 of 2 items passed, 2196 s
   PASS  drc          3 of 3 items passed, 2332 s
   PASS  lvs          11 of 11 items passed, 2355 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       3 of 3 items passed, 970 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS berm_sec_metal: 33 passed; not applicable: levels

3 Change against the goals
==========================

The figures of the frozen check are given below against the goals of
section 17.6.

======================= ========== ==================================
Figure                  M2         Goal
======================= ========== ==================================
cells added             0          0
cells removed           0          0
cells resized           0          0
cells moved             0          0
nets rerouted           39         72 or fewer
======================= ========== ==================================

The table's nets are 23 start nets, 8 of them tie nets of g37 and g46, and
13 new nets. The layer-by-layer comparison of the 1.3 and 1.4 GDS
(``make metal-masks`` on M2's GDS, whose geometry a KLayout layout
comparison finds equal to M3's and M6's, the files differing only in their
date stamps) gives the masks below
as changed. Metal1 gained 13 via landings that lie inside existing pin
shapes, so its mask is unchanged. No front-end layer and neither TopMetal
layer differs.

=========== ============== ============ ==========================
Mask        Shapes 1.3     Shapes 1.4   Differing area um2
=========== ============== ============ ==========================
Via1        4,389,873      4,389,886    0.979
Metal2      5,229,251      5,229,327    129.902
Via2        2,105,414      2,105,454    5.198
Metal3      2,099,258      2,099,393    287.129
Via3        1,101,681      1,101,719    3.538
Metal4      267,002        267,116      438.383
Via4        373,171        373,184      1.480
Metal5      69,105         69,128       239.826
=========== ============== ============ ==========================

4 Paths through the change
==========================

``make metal-paths`` times every pin of the table with the sign-off's
extraction. The worst paths are the following. A scan enable pin is held by
case analysis in both modes, and the flag's reset has no hold check in the
shift mode, whose constraints declare none from the reset ports.

=============================================== ========== ==================================
Pin                                             Slack ns   Check
=============================================== ========== ==================================
``u_regs.read_hold[8]`` D, through g46 nor2     +1.957     setup, slow, from ``u_fusion.mem_ack``
``u_regs.read_hold[3]`` D, through g46 o21ai    +2.659     setup, slow
flag D, through g37                             +4.134     setup, slow
flag ``RESET_B``                                +3.493     recovery, slow
``u_regs.counter[7][4]`` SCD, from the flag     +0.187     hold, fast, both modes
flag SCD, from ``u_regs.staging[27]``           +0.249     hold, fast, both modes
flag D, from ``u_error.error_clipped``          +0.258     hold, fast, both modes
``u_regs.read_hold[3]`` D, from the flag        +0.428     hold, fast, both modes
=============================================== ========== ==================================

The three start pins that moved compare with 1.3 as follows (same command
on the 1.3 database with its sign-off extraction).

=============================== ================ ================ ================ ================
Pin                             Setup 1.3        Setup 1.4        Hold 1.3         Hold 1.4
=============================== ================ ================ ================ ================
``read_hold[3]`` D              +3.643           +2.659           +0.460           +0.428
``read_hold[8]`` D              +2.833           +1.957           +0.420           +0.670
``counter[7][4]`` SCD           +6.196           +7.040           +0.429           +0.187
=============================== ================ ================ ================ ================

5 Figures before and after
==========================

The table below sets release 1.3 (S4) beside release 1.4 (M2, whose DEF M3
and M6 repeat).

============================================ ================ ================
Figure                                       S4, 1.3          M2, 1.4
============================================ ================ ================
Setup slack, slow corner, 5% OCV             +0.580 ns        +0.580 ns
Hold slack, fast, typical, slow              +0.095, +0.186,  +0.095, +0.186,
                                             +0.327 ns        +0.327 ns
``clk_comp`` skew, slow, ``make measure``    0.512 ns         0.512 ns
``clk_comp`` skew, slow, sign-off figure     0.488 ns         0.488 ns
Port register skew                           0.324 ns         0.324 ns
Static IR drop, worst rail                   0.134%           0.134%
Latency, arrival run and worst               48 and 49        48 and 49
Frame throughput, workload                   80.00 cycles     80.00 cycles
Standard-cell power, scanning                8.560 mW         8.560 mW
Standard-cell power, stepping and idle       5.635, 1.072 mW  5.636, 1.073 mW
Idle and stepping over scanning              12.5% and 65.8%  12.5% and 65.8%
Flops behind clock gates                     7,182 of 7,313   7,183 of 7,313
``clk_comp`` registers in the measurement    7,124            7,125
Wire length                                  3,000,190 um     3,002,533 um
============================================ ================ ================

Setup and hold of the whole block are those of S4 to the picosecond at the
reported precision (the worst setup path moved by 0.09 ps). The stepping
and idle power rose by under 1 uW, the flag's clock pin and the new wires.
The flag is the one more ``clk_comp`` register, behind the gate of
``clk_regs``.

6 Failed or unchecked
=====================

- M3, the clean-clone release run of 48caaaf, failed its 1.4 level for want
  of the 1.4 copy, and M4, the whole run of the fix, was stopped. M6 is the
  one ``make signoff`` from a clean clone that passed all four levels.

- M1's table broke the scan balance and stretched a gate's clock net (MR2,
  MR4), and M2's own checks failed on the used spare in two scripts, each
  corrected before M3.
- The exact cycle in which a saturated frame sets the flag is not seen at
  the ports. The testbench finds it through ``CNT_FRAME`` and
  ``CNT_ERR_SAT``, and a read in that cycle may return either value.
- The flag at 0xFFFF is checked only by the run at 0xFFFF
  (``make metal-saturation``, part of ``make signoff``).
- A ``STATUS`` clear cut off by a fabric reset is not exercised, because its
  outcome is free.
- ``make metal-spares`` writes the used spares of its summary in an order
  that differs between runs (M2 and M6 list the same cells and counts in
  another key order); its report is the same.
- Reach and the dense share after the change are reported, not bounded:
  the change used two dense groups by the register file's decode.
- The mask comparison ran on M2's GDS, not on M6's, and took 27 minutes on
  one core. M6's GDS has M2's geometry by KLayout's layout comparison (the
  same comparison finds the 1.3 and 1.4 GDS of M6 different), and the files
  differ only in their date stamps. M2's, M3's and M6's DEFs are equal by
  MD5.
