..
   ---------------------------------------------------------------------------
   README.rst    Table of layout runs
   ---------------------------------------------------------------------------

===========
Layout runs
===========

Each run below was made from a clean build of the named commit with
``make synth place`` at four threads. A record of each run that decided
something follows the table. Timing is at the slow corner (1.08 V, 125 C)
with 5% OCV and the specification's uncertainties, with ideal clocks before
the clock tree. Hold is not judged before the clock tree, and no run has been
routed yet, so the overflow column gives the final overflow of global
placement and the DRC column is empty.

====  =========  =========  ===========  ==========  =====  ==============  =====  =======  ====================
Run   RTL        Stage      WNS (ns)     TNS (ns)    Hold   GPL overflow    DRC    Cells    Cell area (um2)
====  =========  =========  ===========  ==========  =====  ==============  =====  =======  ====================
R1    f9fdaa7    place      -0.100       -1.241      --     0.0995          --     47,323   774,486
R2    62033b4    place      -0.086       -0.295      --     0.0994          --     47,280   778,567
R3    fbec2d3    place      +0.004       0.000       --     0.0997          --     38,939   689,085
====  =========  =========  ===========  ==========  =====  ==============  =====  =======  ====================

Cells are those of the synthesized netlist, macros included. Cell area is the
standard-cell area of that netlist (total less the 951,104 um2 of macros).
Placement adds the scan flops' extra area (about 105,000 um2 at R3) and one
tie cell for each tied macro pin, and utilization is counted after both.

Records:

* ``r01_first_synthesis.rst``: first synthesis of the whole RTL, lane count
  and the map read paths (R1, R2).
* ``r03_shared_multipliers.rst``: area of MA/MSD and the ILC (R3).
