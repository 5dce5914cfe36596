..
   ---------------------------------------------------------------------------
   README.rst    Table of layout runs
   ---------------------------------------------------------------------------

===========
Layout runs
===========

Runs R1 to R3 and R5 were made from a clean build of the named commit with
``make synth place`` at four threads, R4 with ``make layout`` at eight, and R6
with ``make signoff`` at eight on commit 4046794.
A record of each run that decided something follows the table. Timing is at
the slow corner (1.08 V, 125 C) with 5% OCV and the specification's uncertainties, with ideal clocks before
the clock tree. Hold is not judged before the clock tree. For placed runs the
overflow column gives the final overflow of global placement, and for R4 that
of global routing. The figures of R4 and R6 are from the sign-off command, and
R6's hold is the worst over both modes and all corners.

====  =========  =====  ========  ========  ========  ============  ========  =======  =========
Run   RTL        Stage  WNS (ns)  TNS (ns)  Hold      Overflow      DRC       Cells    Area um2
====  =========  =====  ========  ========  ========  ============  ========  =======  =========
R1    f9fdaa7    place  -0.100    -1.241    --        0.0995 (GPL)  --        47,323   774,486
R2    62033b4    place  -0.086    -0.295    --        0.0994 (GPL)  --        47,280   778,567
R3    fbec2d3    place  +0.004    0.000     --        0.0997 (GPL)  --        38,939   689,085
R4    2bd8ffa    GDS    +0.386    0.000     +0.048    0 (GRT)       2 rules   38,939   906,229
R5    3570b3f    place  +0.048    0.000     --        0.0991 (GPL)  --        38,946   687,856
R6    3570b3f    GDS    +0.247    0.000     +0.013    3 tr. (GRT)   0         38,939   907,614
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

``signoff.csv`` holds R6's main figures. It is written by the sign-off
command's ``--record`` option from ``make signoff``, and a later whole run
compares its figures with it. ``berm_sec_routed.png``,
``berm_sec_congestion.png`` and ``berm_sec_placed.png`` are R6's layout, its
congestion after global routing and its placement, written by the
``picture-route``, ``picture-congestion`` and ``picture-place`` targets and
scaled to 900 pixels.

R4 ran the flow of commit 63845c4 on the RTL of 2bd8ffa, one RTL change
behind R5 (the test-mode release of the compute-ready flops). Its cell area
is that of the placed and routed cells without fill, clock tree and hold
buffers included.

R6 synthesized the RTL of R5 into 38,939 cells, with the same synthesis
script. R5's count of 38,946 was not reproduced, and its build is gone.
