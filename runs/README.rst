..
   ---------------------------------------------------------------------------
   README.rst    Table of layout runs
   ---------------------------------------------------------------------------

===========
Layout runs
===========

Runs R1 to R3 and R5 were made from a clean build of the named commit with
``make synth place`` at four threads, R4 with ``make layout`` at eight, R6
with ``make signoff`` at eight on commit 4046794, and R7, the release run, with
``make signoff`` and ``make handoff`` at eight from a clean clone of commit
4699ed4. L3 is a three-lane trial, built with ``make layout`` at eight on the
flow of commit 776e9ba with ``LANES = 3``. P1 and P2 are trials of the power
weight in synthesis, built with ``make layout`` at eight on commit a3e5edc
with that one change, P2 also reading the workload's activity. R8 is the
whole ``make signoff`` of commit 7b8940f from a clean clone, and R9, the
release run of 1.1, ``make signoff`` and ``make handoff`` from a clean clone of
commit ef1dd12, both at eight. E1 is the first ECO of release 1.2 on
R9's database, run with ``make eco-final`` at eight in the working build, and
E2, the release run of 1.2, ``make signoff`` at eight from a clean clone of
commit 9ae45e9, which rebuilt R9 (the same DEF) and applied the ECO to it.
S1 and S2 placed the spare cells of release 1.3 on E2's database in the
working build, S1 with the first plan and ``make spare-final`` at eight and a
part of the sign-off, S2 with the final plan and the whole 1.3 level of
``make signoff``. S3 was the first release run of 1.3 from a clean clone of
adc6fa5, which failed only the comparison of the views. S4, the release run
of 1.3, is ``make signoff`` at eight
from a clean clone of commit 0d4c70d, which rebuilt R9 and E2 (the same DEFs)
and placed the spares on E2. M1 and M2 made the metal-only change of release
1.4 on S4's database in the working build with ``make metal-final`` at
eight, M1 with the first change table and M2 with the table after review,
each with a part of the sign-off, and M2 then with the whole 1.4 level of
``make signoff``. M3, the first release run of 1.4, is ``make signoff`` at
eight from a clean clone of commit 48caaaf, which rebuilt R9, E2 and S4
(the same DEFs), signed them off and made the change (M2's DEF), but failed
its 1.4 level for want of the 1.4 copy. M4, ``make signoff`` of the fix
221e2ea from a clean clone, was stopped in its 1.1 level. M5 is the 1.4
level of ``make signoff`` at eight from a clean clone of 5610ddd, which
built every layout and signed off 1.4. M6, the release run of 1.4, is
``make signoff`` at eight from a clean clone of commit 41c04c1, which rebuilt
R9, E2 and S4 (the same DEFs), made the change (M2's DEF) and signed off all
four levels.
G1 and
G2 are the first layouts of release 2.0, the 133 MHz grade, made with
``make grade-layout`` at eight threads in the working build, G1 on the flow
of commit dcf915c and G2 on that of e8871aa, each followed by the grade
level of ``make signoff``. G3, the release run of 2.0, is ``make signoff``
at eight threads from a clean clone of commit ababf7b on a machine with no
other run, which rebuilt R9, E2, S4 and M2 (the same DEFs), laid the grade
out to G2's DEF and signed it off. A first attempt of G3 and of the 1.4
level from clean clones of commit 6e64f38, side by side, was stopped when
the machine ran out of memory, and the 1.4 level was not run again.
G4 and G6 are the layouts of the repaired RTL of release 2.0, made with
``make grade-layout`` at eight threads in the working build, G4 on commit
5984a2f and G6 on commit 19ccabe, each followed by the record option of the
sign-off and the power script. G2A rebuilt G2 from a clean clone of commit
41d3759, with the drifting testbench clock, for its power alone. G5 (commit
259d153) and G7 (commit b84c384) were release runs from clean clones that
were stopped: G5 had failed its design and electrical checks, and G7's
bench build was killed when a comparison build beside it took the machine's
memory. G8, the release run of the repaired 2.0, is ``make signoff`` at
eight threads from a clean clone of commit 78baf29, which rebuilt R9, E2,
S4 and M2 (the same DEFs) and laid the grade out to G6's DEF. Its sign-off
failed only the faults check, whose build of one planted mutant was killed
for memory. G9, the whole sign-off with the release bars run again on G8's
build, was stopped in its faults check, unfinished. G10 is ``make signoff``
at eight threads from a clean clone of commit c5e9803, alone on the
machine, which rebuilt the same DEFs and gave ``SIGNOFF PASS`` with every
own check passed, on RTL whose ILC copy kept three turn points. G11 is the
layout with five turn points in the ILC copy, made in the working build on
commit 2fe266e, with the record option of the sign-off and the own checks
run one by one. G12, the release run of 2.0, is ``make signoff`` at eight
threads from a clean clone of commit 3011b14, alone on the machine, which
rebuilt R9's, E2's, S4's and M2's DEFs, laid the grade out to G11's DEF and
gave ``SIGNOFF PASS`` with every own check passed.
A record of each run that decided something follows the table. Timing is at
the slow corner (1.08 V, 125 C) with 5% OCV and the specification's uncertainties, with ideal clocks before
the clock tree. Hold is not judged before the clock tree. For placed runs the
overflow column gives the final overflow of global placement, and for R4 that
of global routing. The figures of R4, R6 to R9 and L3 are from the sign-off command, and
the hold of R6 to R9 is the worst over both modes and all corners. P1 and P2
give the flow's own final slack, with its extraction, and their die is the one
that their netlist gives at 53% (2,319.84 x 1,462.86 um), since the 1.0
outline was not yet kept.

====  =========  =====  ========  ========  ========  ============  ========  =======  =========
Run   RTL        Stage  WNS (ns)  TNS (ns)  Hold      Overflow      DRC       Cells    Area um2
====  =========  =====  ========  ========  ========  ============  ========  =======  =========
R1    f9fdaa7    place  -0.100    -1.241    --        0.0995 (GPL)  --        47,323   774,486
R2    62033b4    place  -0.086    -0.295    --        0.0994 (GPL)  --        47,280   778,567
R3    fbec2d3    place  +0.004    0.000     --        0.0997 (GPL)  --        38,939   689,085
R4    2bd8ffa    GDS    +0.386    0.000     +0.048    0 (GRT)       2 rules   38,939   906,229
R5    3570b3f    place  +0.048    0.000     --        0.0991 (GPL)  --        38,946   687,856
R6    3570b3f    GDS    +0.247    0.000     +0.013    3 tr. (GRT)   0         38,939   907,614
L3    3570b3f*   GDS    +0.644    0.000     +0.061    --            --        36,101   --
R7    8087f60    GDS    +0.493    0.000     +0.089    1 tr. (GRT)   0         38,939   873,875
P1    8087f60    GDS    +0.98     0.000     --        --            0 (rt.)   37,669   --
P2    8087f60    GDS    +0.92     0.000     --        --            0 (rt.)   37,712   --
R8    8087f60    GDS    +0.938    0.000     +0.075    2 tr. (GRT)   0         37,669   827,147
R9    8087f60    GDS    +0.938    0.000     +0.075    2 tr. (GRT)   0         37,669   827,147
E1    8087f60+   GDS    --        --        --        --            0 (rt.)   37,676   --
E2    8087f60+   GDS    +0.580    0.000     +0.095    --            0         37,688   829,428
S1    8087f60+   GDS    --        --        --        --            0 (rt.)   37,688   --
S2    8087f60+   GDS    +0.580    0.000     +0.095    --            0         37,688   842,315
S3    8087f60+   GDS    +0.580    0.000     +0.095    --            0         37,688   842,315
S4    8087f60+   GDS    +0.580    0.000     +0.095    --            0         37,688   842,315
M1    8087f60#   GDS    +0.580    0.000     +0.095    --            0 (rt.)   37,914   842,315
M2    8087f60#   GDS    +0.580    0.000     +0.095    --            0 (rt.)   37,914   842,315
M3    8087f60#   GDS    --        --        --        --            --        --       842,315
M5    8087f60#   GDS    +0.580    0.000     +0.095    --            0         37,914   842,315
M6    8087f60#   GDS    +0.580    0.000     +0.095    --            0         37,914   842,315
G1    8087f60%   GDS    +0.258    0.000     +0.100    2 tr. (GRT)   0         38,214   849,879
G2    8087f60%   GDS    +0.572    0.000     +0.103    1 tr. (GRT)   0 (rt.)   38,214   850,320
G3    8087f60%   GDS    +0.572    0.000     +0.103    --            0         38,214   850,319
G4    8087f60&   GDS    +0.082    0.000     +0.090    --            0 (rt.)   38,328   854,789
G6    8087f60&   GDS    +0.251    0.000     +0.077    --            0 (rt.)   38,681   857,820
G8    8087f60&   GDS    +0.251    0.000     +0.077    --            0         38,681   857,820
G10   8087f60&   GDS    +0.251    0.000     +0.077    --            0         38,681   857,820
G11   8087f60&   GDS    +0.545    0.000     +0.082    --            0 (rt.)   38,644   858,140
G12   8087f60&   GDS    +0.545    0.000     +0.082    --            0         38,644   858,140
====  =========  =====  ========  ========  ========  ============  ========  =======  =========

Cells are those of the synthesized netlist, macros included. Cell area is the
standard-cell area of that netlist (total less the 951,104 um2 of macros).
Placement adds the scan flops' extra area (about 105,000 um2 at R3) and one
tie cell for each tied macro pin, and utilization is counted after both.

Records:

* ``r01_first_synthesis.rst``: first synthesis of the whole RTL, lane count
  and the map read paths (R1, R2).
* ``r03_shared_multipliers.rst``: area of MA/MSD and the ILC (R3).
* ``r04_first_full_pass.rst``: clock tree, routing, GDS and the first whole
  sign-off (R4).
* ``r06_signoff_pass.rst``: the whole sign-off of the frozen RTL, which
  passed (R6).
* ``r07_closure.rst``: the lane count (L3), the planned clock tree, the hold
  margin, shared ties and the release run (R7).
* ``r09_clock_power.rst``: where R7's clock power went, the gate grouping
  of synthesis (P1, P2, R8) and the release run of 1.1 (R9).
* ``r10_eco_saturation.rst``: the saturated-error counter as an ECO on
  R9's database, its plan, cells and nets against the goals, timing and power
  beside R9, and the release run of 1.2 (E1, E2).
* ``r11_spare_cells.rst``: the spare cells of release 1.3 on E2's
  database, the plan and its review, cells and nets against the goals,
  reach by unit, timing and power beside E2, and the release run of 1.3
  (S1 to S4).
* ``r12_metal_change.rst``: the metal-only change of release 1.4 on S4's
  database, the plan and its review, cells and nets against the goals, the
  masks that change, the paths through the change, timing and power beside
  S4, and the release runs of 1.4 (M1 to M6).
* ``r13_speed_grade.rst``: release 2.0, the 133 MHz grade: the testbench
  at 7.5 ns, the plan against the first layout, the spares after the
  global-route repairs, and the release run (G1 to G3).
* ``r14_rtl_repair.rst``: the five RTL repairs of release 2.0 and their
  runs, the drifting testbench clock, the idle power of the first repaired
  layout, the spare plan, the turn points of the copy, and the release runs
  (G4 to G12).
* ``power_report.rst``: the hand-off power report of R9's three runs,
  generated by ``make power``.
* ``clock_power.rst``: R9's clock power by tree level, gate opening and
  enable, generated by ``make clock-power``.
* ``clock_power_r7.rst``: the same for R7, generated by ``make power`` and
  ``make clock-power`` of commit ef1dd12 on R7's build (a clean clone of
  4699ed4), with its netlist and extraction. Its totals equal R7's power
  report.

``signoff.csv`` holds the main figures of the three levels: R9's under
``berm_sec``, E2's under ``berm_sec_eco`` and S4's under ``berm_sec_spare``.
The 1.3 rows were written by the same option on S2's layout, which S4
repeats exactly. The 1.1 rows were written by the sign-off command's
``--record`` option from ``make signoff-record`` on R8's layout, which R9
repeats exactly, and the ECO rows by the same option on the ECO's layout in
the working build, which E2 repeats exactly. The rows of the 1.4 level
(``berm_sec_metal``) and of the grade (``berm_sec_133``) were written by
the same option, the grade's on G11's layout, which G12 repeats exactly
(G6's, which G8 and G10 repeat, up to commit 2fe266e).
Every whole run compares its figures with them. ``berm_sec_eco_cells.png`` and ``berm_sec_eco_detail.png``
are E2's layout with the ECO's 372 cells highlighted, the whole die and the
middle nine tenths of the cells, written by ``make picture-eco`` and scaled
to 1,200 and 1,000 pixels. ``berm_sec_spare_cells.png`` and
``berm_sec_spare_detail.png`` are S2's layout, which S4 repeats, with the
spares highlighted in green and the ties in yellow, the whole die and group
g25 in ``u_metrics`` with its tie nets, written by ``make picture-spare`` and
scaled the same way. ``berm_sec_routed.png``,
``berm_sec_congestion.png`` and ``berm_sec_placed.png`` are R9's layout, its
congestion after global routing and its placement, written by the
``picture-route``, ``picture-congestion`` and ``picture-place`` targets and
scaled to 900 pixels.

R4 ran the flow of commit 63845c4 on the RTL of 2bd8ffa, one RTL change
behind R5 (the test-mode release of the compute-ready flops). Its cell area
is that of the placed and routed cells without fill, clock tree and hold
buffers included.

R6 synthesized the RTL of R5 into 38,939 cells, with the same synthesis
script. R5's count of 38,946 was not reproduced, and its build is gone.

L3 is the RTL of 3570b3f with ``LANES = 3`` in the RTL and the testbench
model (marked with an asterisk). Its WNS and hold are from the sign-off
command's slack check. R7's cell area is that of the placed and routed cells
without fill, as for R4 and R6, and so are those of R8 and R9. R8 and R9
wrote the same DEF, byte for byte. P2's cell count is that of its own
synthesis.

E1 and E2 are the RTL of 8087f60 with the ECO's patch (marked with a plus),
and give the cells of the patched copy's synthesis. E1 had the first patch,
before the AHB slave mapped 0x05C, and E2 that of commit 9ae45e9. E1's timing was not read on a
consistent layout (the layout was changed while its sign-off ran), so only
its failures are recorded. E2's area is that of the placed and routed cells
without fill, as for R9, and its overflow column gives none because the ECO
routed incrementally on R9's routes. E2's DRC figure is that of the release
bars, and the kit's extra rules passed in a run of their own.

G1 to G3 are the RTL of 8087f60 with the ECO's patch and the patch of
release 1.4 (the 1.4 copy, marked with a percent sign) synthesized at
6.75 ns for the 7.5 ns clock. Their timing is at 7.5 ns, their cells those
of the grade's synthesis, and their area that of the placed and routed
cells without fill. G1's overflow is that of its global route, and G2 and
G3 give the sign-off's figures, G2 from a run of the timing checks alone.
G4, G6, G8, G10, G11 and G12 are the 1.4 copy with the grade's repairs
(``grade/rtl.patch``, marked with an ampersand), G4 before and the others
after the skid ages were gated, G11 and G12 with five turn points in the
ILC copy, and give the sign-off's figures, G4, G6 and G11 from the record
option.

M1 to M6 are the RTL of 8087f60 with the ECO's patch and the patch of
release 1.4 (marked with a hash), and give the cells of the 1.4 copy's
synthesis, which the sign-off counts as 37,914. Their area is that of S4,
since the change adds no cell, and their WNS and hold are those of the whole
block, which the change leaves as in S4. M1 and M2 give the router's own
DRC, M2's whole level, M5 and M6 the sign-off's with the release bars, and
M3 gives no 1.4 figure, since its 1.4 level failed.
