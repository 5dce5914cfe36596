..
   ---------------------------------------------------------------------------
   release_notes.rst    Releases of the block
   ---------------------------------------------------------------------------

=========================
berm-sec Release Notes
=========================

1 Release 2.0
-------------

Release 2.0 is the 133 MHz grade of release 1.4, ``berm_sec`` with
``clk_comp`` at 7.5 ns, laid out anew in the outline and with the pins of
1.4, and with five repairs of the RTL. It is the layout of run G12,
``make signoff`` from a clean clone of commit 3011b14 with an empty build
folder, which rebuilt releases 1.1 to 1.4 exactly, compared their DEFs with
those of their release runs, and signed off the grade (``SIGNOFF PASS
berm_sec_133: 33 passed; not applicable: levels``) with every own check
passed. Release 1.4 was not signed off again on a commit of 2.0 (section
1.3).

1.1 What changed
~~~~~~~~~~~~~~~~

The scanner's next generation reads its sensors faster, and the grade runs
the compute clock 11% faster than 1.4. Register map, ``ID`` (0xBE5C0304),
lanes, ports and pins are those of 1.4, and the chip takes the grade in
place of 1.4 (integration notes, section 10). The grade is the 1.4 copy of
the RTL with the repairs of ``grade/rtl.patch``, synthesized at 6.75 ns and
placed and routed by its own flow (``grade/``) with the 1.4 floorplan.
Every signal pin is fixed at its place in the 1.4 abstract, the skid
registers of the sensor inputs stand beside their pins, and the spares of
section 16 of the specification are planned and placed by the flow before
routing. The repairs change the function of 1.4 as follows:

* Every strobe edge acts once and in port order, whatever its spacing, and
  strobes taken in mid-frame act at the next word 0 in their order and
  number (specification, section 5). In 1.4 an edge one or two cycles after
  another could be lost, and mid-frame strobes acted as a start and an end.
* A learning scan that ends during the tail copy of the scan before leaves
  both pages right (section 7.3), through chains of such scans up to five
  turn points deep. In 1.4 the playback page could take a wrong entry.
* A read whose data phase the fabric reset catches ends with a two-cycle
  ERROR (interface, section 7.2). In 1.4 it ended with OKAY and stale data.
* Every window frame requests its own grid correction, so the frame after
  an aborted one uses the ``GRID_*`` values of its own time.
* The frame span is timed at the port (section 4), so a word 0 that waits
  in the skid, as at idle, no longer hides a span of 33 cycles.

The testbench is the 1.4 copy with ``grade/tb.patch``, which runs the
fabric clock asynchronously against 7.5 ns, derives from both clock periods
what the 1.4 runs had fixed for 120 MHz, and adds a run for each repair
(specification, section 18.7). The views are in ``views/berm_sec_133/``.

1.2 Figures beside 1.4
~~~~~~~~~~~~~~~~~~~~~~

The table sets release 1.4 (M6), the grade before its repairs (G3) and the
repaired grade (G12) side by side, each from the sign-off and own checks of
its level.

============================================ ================ ================ ================
Figure                                       M6, 1.4          G3, 2.0 unrep.   G12, 2.0
============================================ ================ ================ ================
``clk_comp`` period                          8.333 ns         7.5 ns           7.5 ns
Setup slack, slow corner, 5% OCV             +0.580 ns        +0.572 ns        +0.545 ns
Hold slack, fast, typical, slow              +0.095, +0.186,  +0.103, +0.187,  +0.082, +0.171,
                                             +0.327 ns        +0.330 ns        +0.317 ns
Port register skew                           0.324 ns         0.212 ns         0.190 ns
Latency, worst over the runs                 49 cycles        49 cycles        49 cycles
Frame throughput, workload                   80.00 cycles     80.00 cycles     80.00 cycles
Standard-cell power, scanning                8.560 mW         9.350 mW         9.505 mW
Standard-cell power, stepping                5.636 mW         6.025 mW         6.135 mW
Standard-cell power, idle                    1.073 mW         0.944 mW         1.002 mW
Idle and stepping over scanning              12.5% and 65.8%  10.1% and 64.4%  10.5% and 64.5%
Flops behind clock gates                     98.2%            98.2%            97.9%
Cells after synthesis                        37,914           38,214           38,644
Placed cells without fill                    48,490           49,401           49,481
Spare cells with ties                        729 (13 in use)  746              732
============================================ ================ ================ ================

1.3 Known limits
~~~~~~~~~~~~~~~~

The limits of release 1.4 (section 2.3) hold for the grade, with these
changes:

* ``make signoff-releases`` was not run on a commit of 2.0. Release 1.4's
  changed spares check (``make metal-spares`` and ``make
  metal-spares-repeat``) passed on its layout, whose DEF G12 rebuilt exactly,
  and 1.4's last whole sign-off is M6's.
* The five turn points rest on a search of a model of the copy, which needs
  four at most at the least frame spacing, not on a proof about the RTL
  (specification, section 7.3).
* A fabric reset in the cycle of an OKAY ending leaves that ending, and no
  run covers it. A reset that cuts an ERROR response drops ``ahb_hresp``
  for its duration before the full ERROR is given again.
* Idle power is 1.002 mW, against 0.944 mW before the repairs, for the new
  always-on registers of the strobe flags and skid ages.
* The spares are those of a new plan, none in use. The flag and counter of
  1.2 and 1.4 are in the RTL, not in spares.
* The four-state check after reset runs its own testbench at 8.333 ns. It
  simulates without cell delays, so the period does not change what it
  checks.

1.4 Contents and rebuilding
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release holds the items of release 1.4, the grade's folder ``grade/``
(its make include, layout settings, hooks, RTL and testbench patches and
faults), its constraints ``constraints/berm_sec_133_func.sdc`` and
``constraints/berm_sec_133_shift.sdc``, its configuration
``signoff/berm_sec_133.toml`` with the locked limits
``signoff/berm_sec_133.limits.toml``, and its views. From a clean clone of
commit 3011b14, with ``build`` a link to an empty folder outside the
checkout::

   ln -s /var/cache/berm-sec/build build
   make signoff

``make signoff`` builds the five layouts, compares the rebuilt 1.1 to 1.4
DEFs with the MD5s of their release runs in ``runs/release_defs.md5``, and
signs off the grade. The grade's layout alone is ``make grade-layout``, and
``build/grade/final/berm_sec_133.def`` and ``.gds`` are its results. ``make
signoff-releases`` signs off 1.1 to 1.4 as M6 did, and ``make
signoff-release-1.4`` the 1.4 level alone. The DRC with the kit's extra
rules is run on its own::

   signoff run signoff/berm_sec_133.toml -j 3 --only drc --out build/signoff/berm_sec_133.drc_extra

The grade before its repairs (run G3) is built from commit ababf7b.
Release 1.4 stays buildable from commit 41c04c1 as section 2.4 gives, and
``make signoff-releases`` of this commit rebuilds and signs off 1.1 to 1.4,
whose designs and scripts are unchanged.

2 Release 1.4
-------------

Release 1.4 is the ``berm_sec`` block of run M2, a metal-only change on the
release 1.3 database made in the working build, and signed off by the
release run M6: ``make signoff`` from a clean clone of commit 41c04c1 with
an empty build folder. M6 rebuilt releases 1.1, 1.2 and 1.3 exactly,
compared their DEFs with those of their release runs, made the change to
the DEF of M2 and gave ``SIGNOFF PASS`` on all four levels (31, 32, 32 and
33 passed) with every own check. The earlier clean-clone run M3 of commit
48caaaf failed its 1.4 level for want of the 1.4 copy, which its layout
target did not make; commit 221e2ea makes it.

2.1 What changed
~~~~~~~~~~~~~~~~

Firmware polls for a saturated error during a lot and must not clear
``CNT_ERR_SAT``, which the logger reads. Release 1.4 adds the flag
``STATUS[3]`` (``ERR_SAT_SEEN``), set by each frame that ``CNT_ERR_SAT``
counts, also at a count of 0xFFFF, and cleared by writing 1 to it. The other
bits of ``STATUS`` stay read only. ``ID[15:8]`` reads 0x03 (``ID`` =
0xBE5C0304). The interface (sections 4, 6.2 and 7) gives every rule. The
change was made by rewiring 13 spare cells of groups g37 and g46 and three
start pins on Metal2 to Metal5 and their vias (specification, section 17).
Every cell of 1.3, fill included, keeps its master and place, and the ports,
pins and outline are those of 1.1. The LEF equals that of 1.3. The timing
views differ from those of 1.3 by the flag's clock sink and the moved wires.
The masks that change are Via1 to Via4 and Metal2 to Metal5.

2.2 Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table below sets release 1.3 (S4) beside release 1.4 (M2, whose DEF M3
and M6 repeat), both from
the sign-off and own checks of their level.

============================================ ================ ================
Figure                                       S4, 1.3          M2, 1.4
============================================ ================ ================
Setup slack, slow corner, 5% OCV             +0.580 ns        +0.580 ns
Hold slack, fast, typical, slow              +0.095, +0.186,  +0.095, +0.186,
                                             +0.327 ns        +0.327 ns
Worst slack through the change, setup, hold  --               +1.957, +0.187 ns
``clk_comp`` skew, slow, ``make measure``    0.512 ns         0.512 ns
Port register skew                           0.324 ns         0.324 ns
Static IR drop, worst rail                   0.134%           0.134%
Latency, arrival run and worst               48 and 49        48 and 49
Frame throughput, workload                   80.00 cycles     80.00 cycles
Standard-cell power, scanning                8.560 mW         8.560 mW
Idle and stepping over scanning              12.5% and 65.8%  12.5% and 65.8%
Flops behind clock gates                     7,182 of 7,313   7,183 of 7,313
Cells added, removed, resized, moved         729, 0, 0, 0     0, 0, 0, 0
Nets rerouted, goal                          320 (350)        39 (72)
============================================ ================ ================

The flag is counted as a register behind the gate of ``clk_regs``. The 90
idle spare flops are counted as registers behind no gate. M6 gave
``SIGNOFF PASS`` with the release bars for 1.1 (31 passed), 1.2 (32), 1.3
(32) and 1.4 (33) with every own check of each level. The DRC with the kit's extra
rules passed on the 1.4 GDS in a run of its own. ``tb/pending`` is empty. The record is
``runs/r12_metal_change.rst``.

2.3 Known limits
~~~~~~~~~~~~~~~~

The limits of release 1.3 (section 3.3) still hold, with these changes:

* The metal-only change has its stage (``flow/metal.tcl``) and was made.
* Groups g37 and g46 are in use, so a complete group lies within 292.4 um
  of every logic cell (200 um in 1.3), and 24.8% of the cells of ``u_regs``
  have a dense group within 200 um. Every logic cell still has 20 logic
  spares and 2 spare flops within 450 um.
* The exact cycle of a set is not seen at the ports, and a read of
  ``STATUS`` in that cycle may return either value.
* The five RTL faults of release 1.1 (section 5.3) are present, and
  release 2.0 repairs them.

2.4 Contents and rebuilding
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release holds the items of release 1.3, the patches
``eco/metal_rtl.patch`` and ``eco/metal_tb.patch``, the change table
``flow/metal_change.tsv``, the stage (``flow/metal.tcl``,
``metal/metal.mk``), its configuration ``signoff/berm_sec_metal.toml`` and
the 1.4 views. From a clean clone of commit 221e2ea, with ``build`` a link to
an empty folder outside the checkout::

   ln -s /var/cache/berm-sec/build build
   make signoff

``make signoff`` builds the four layouts, compares the rebuilt 1.1, 1.2 and
1.3 DEFs with the MD5s of their release runs in ``runs/release_defs.md5``,
and signs off release 1.1, 1.2, 1.3 and 1.4 in that order. The 1.4 layout
alone is ``make metal-layout``, and ``build/final/berm_sec_metal.def`` and
``.gds`` are its results. Four levels take about a third longer than the
90 minutes of S4's three on the release machine. The DRC with
the kit's extra rules is run on its own::

   signoff run signoff/berm_sec_metal.toml -j 4 --only drc --out build/signoff/berm_sec_metal.drc_extra

Release 1.3 stays buildable from commit 0d4c70d as section 3.4 gives,
release 1.2 from commit 9ae45e9 as section 4.4 gives, release 1.1 from
commit ef1dd12 as section 5.4 gives, and release 1.0 from commit 4699ed4 as
section 6.4 gives. ``make spare-layout`` of this commit also rebuilds the
1.1, 1.2 and 1.3 databases exactly, since their designs and scripts are
unchanged.


3 Release 1.3
-------------

Release 1.3 is the ``berm_sec`` block of run S4, the release 1.2 layout with
spare cells in its base layers, built and signed off from a clean clone of
commit 0d4c70d with an empty build folder by ``make signoff`` at the default
eight threads. That run rebuilt releases 1.1 and 1.2 exactly, signed both off
again, placed the spares on the 1.2 database and signed the result off with
its own configuration.

3.1 What changed
~~~~~~~~~~~~~~~~

The block is built for the scanner's long supply life, so a fix found after
the masks are made should cost metal masks only. Release 1.3 puts 547 spare
cells and their 182 ties into 73 groups over the standard-cell area, so that
such a fix can be made by rewiring them (specification, section 16). Every
logic cell is reached by a complete group within 200 um and has the spares
of a fix of 20 gates and 2 flops within 450 um. Every spare input is tied
low, every output is open, and no spare is on a clock, a scan chain or a net
of 1.2. Function, ports, pins, outline and every placed cell and net of 1.2
are unchanged, and the views in ``views/`` are those of 1.3. The LEF equals
that of 1.2, and the timing views differ from those of 1.2 at a few
``ahb_haddr`` inputs, whose wires the router moved.

3.2 Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table below sets release 1.2 (E2) beside release 1.3 (S4), both from
the sign-off and own checks of their level.

============================================ ================ ================
Figure                                       E2, 1.2          S4, 1.3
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
Standard-cell power, scanning                8.558 mW         8.560 mW
Idle and stepping over scanning              12.5% and 65.8%  12.5% and 65.8%
Flops behind clock gates                     7,182 of 7,222   7,182 of 7,313
Placed cells besides fill                    47,754           48,483
Utilization, routed                          52.61%           52.99%
Cells added, goal                            372 (400)        729 (750)
Nets rerouted, goal                          992 (1,000)      320 (350)
============================================ ================ ================

The release run gave ``SIGNOFF PASS`` with the release bars for the three
levels, and every own check of the three passed. ``tb/pending`` is empty.
The record is ``runs/r11_spare_cells.rst``.

3.3 Known limits
~~~~~~~~~~~~~~~~

The limits of release 1.2 (section 4.3) still hold, with these changes:

* The gated share of the power script counts the 91 spare flops as
  registers behind no gate (98.2%). The clocked registers are gated as in
  1.2.
* 20.5% of logic cells have no spare clock gate within 400 um.
* The metal-only change that the spares serve has no script yet
  (specification, section 16.7).
* The five RTL faults of release 1.1 (section 5.3) are present, and
  release 2.0 repairs them.

3.4 Contents and rebuilding
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release holds the items of release 1.2, the spare plan and its script
(``flow/spare_plan.tsv``, ``scripts/spares/``), the stage
(``flow/spares.tcl``, ``spare/spare.mk``), its configuration
``signoff/berm_sec_spare.toml`` and the 1.3 views. From a clean clone of
commit 0d4c70d, with ``build`` a link to an empty folder outside the
checkout::

   ln -s /var/cache/berm-sec/build build
   make signoff

``make signoff`` builds and signs off release 1.1, then release 1.2 and then
release 1.3. The 1.3 layout alone is ``make spare-layout``, and
``build/final/berm_sec_spare.def`` and ``.gds`` are its results. S4 took
90 minutes on the release run's machine. The time varies between
machines of the same kind, and a run of 1.2's ``make signoff`` elsewhere has
taken twice as long as on the release machine. The DRC with the kit's extra
rules is run on its own::

   signoff run signoff/berm_sec_spare.toml -j 4 --only drc --out build/signoff/berm_sec_spare.drc_extra

Release 1.2 stays buildable from commit 9ae45e9 as section 4.4 gives,
release 1.1 from commit ef1dd12 as section 5.4 gives, and release 1.0 from
commit 4699ed4 as section 6.4 gives. ``make eco-layout`` of this commit also
rebuilds the 1.1 and 1.2 databases exactly, since the frozen designs and
their scripts are unchanged.


4 Release 1.2
-------------

Release 1.2 is the ``berm_sec`` block of run E2, an ECO on the routed
database of release 1.1, built and signed off from a clean clone of commit
9ae45e9 with an empty build folder by ``make signoff`` at the default eight
threads. That run rebuilt release 1.1 exactly, signed it off again, applied
the ECO and signed the result off with its own configuration.

4.1 What changed
~~~~~~~~~~~~~~~~

The servo side needs to know how often the error former clips, because a
clipped error means that the loop ran outside its linear range in that
frame. Release 1.2 counts such frames in ``CNT_ERR_SAT`` at offset 0x05C,
once per frame however many of x, y and rz saturated, with the access,
reset, clear and saturation rules of the other counters. ``ID[15:8]`` reads
0x02 (``ID`` = 0xBE5C0204), so software can tell 1.2 from 1.1. The ports,
every other register and stream, latency and throughput are those of 1.1.
At the bus, the only difference is that 0x05C answers OKAY where 1.1 ended
the transfer with ERROR.

The change was made as an ECO, because the chip already plans with the 1.1
LEF. The frozen RTL, scripts, testbench and cases are not edited. The RTL and
testbench changes are patches in ``eco/``, applied to a copy in the build
folder, and the ECO stage (``make eco-final``) works on the rebuilt 1.1
database (specification, section 15). No pin, outline or placed cell of 1.1
moved. The LEF holds the pins and outline of 1.1, and only the antenna
figures of three ``ahb_haddr`` pins differ. The hand-off views in ``views/``
are those of 1.2.

4.2 Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table below sets release 1.1 (R9) beside release 1.2 (E2), both from the
sign-off and own checks of their level.

============================================ ================ ================
Figure                                       R9, 1.1          E2, 1.2
============================================ ================ ================
Setup slack, slow corner, 5% OCV             +0.938 ns        +0.580 ns
Hold slack, fast, typical, slow              +0.075, +0.186,  +0.095, +0.186,
                                             +0.327 ns        +0.327 ns
``clk_comp`` skew, slow, ``make measure``    0.510 ns         0.512 ns
``clk_comp`` skew, slow, sign-off figure     0.486 ns         0.488 ns
Port register skew                           0.321 ns         0.324 ns
SRAM early clock (target 0.9 ns)             1.004 to 1.188   1.001 to 1.186
Root gate enable setup slack                 +5.033 ns        +5.049 ns
Static IR drop, worst rail                   0.133%           0.134%
Latency, arrival run and worst               48 and 49        48 and 49
Frame throughput, workload                   80.00 cycles     80.00 cycles
Standard-cell power, scanning                8.550 mW         8.558 mW
Standard-cell power, stepping                5.630 mW         5.635 mW
Standard-cell power, idle                    1.070 mW         1.072 mW
Idle and stepping over scanning              12.5% and 65.8%  12.5% and 65.8%
Flops behind clock gates                     7,165 of 7,205   7,182 of 7,222
Register-level clock gates                   191              192
Clock tree buffers, ``clk_comp``             1,733            1,736
Cells after synthesis                        37,669           37,688
Utilization, routed                          52.54%           52.61%
Die                                          3,466,986 um2    3,466,986 um2
Coverage, lines and branches                 98.44%, 97.54%   98.45%, 97.55%
Mutants caught, all and control              28 of 30, 18/20  28 of 30, 18/20
============================================ ================ ================

The release run gave ``SIGNOFF PASS`` with the release bars for both
levels, and every own check of both passed. ``tb/pending`` is empty. The
record is ``runs/r10_eco_saturation.rst``.

4.3 Known limits
~~~~~~~~~~~~~~~~

The limits of release 1.1 (section 5.3) still hold, with these changes:

* Setup slack is +0.580 ns, down from +0.938 ns, on the new clip flag's path
  through the error former.
* The ECO rerouted 992 nets against a goal of 1,000.
* The counters at 0xFFFF are tested by a run of the patched testbench that
  the sign-off does not run (``make eco-saturation``).
* The five RTL faults of release 1.1 (section 5.3) are present, and
  release 2.0 repairs them.

4.4 Contents and rebuilding
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release holds the items of release 1.1, the ECO's patches and scripts
(``eco/``, ``flow/eco*.tcl``), its configuration
``signoff/berm_sec_eco.toml`` and the 1.2 views. From a clean clone of commit
9ae45e9, with ``build`` a link to an empty folder outside the checkout::

   ln -s /var/cache/berm-sec/build build
   make signoff

``make signoff`` builds and signs off release 1.1 and then release 1.2. The
1.2 layout alone is ``make eco-layout``, and ``build/final/berm_sec_eco.def``
and ``.gds`` are its results. The DRC with the kit's extra rules is run on
its own::

   signoff run signoff/berm_sec_eco.toml -j 4 --only drc --out build/signoff/berm_sec_eco.drc_extra

Release 1.1 stays buildable from commit ef1dd12 as section 5.4 gives, and
release 1.0 from commit 4699ed4 as section 6.4 gives. ``make layout`` of this
commit also rebuilds the 1.1 database exactly, since the frozen design is
unchanged.


5 Release 1.1
-------------

Release 1.1 is the routed ``berm_sec`` block of run R9, built from a clean
clone of commit ef1dd12 with an empty build folder by ``make signoff`` and
then ``make handoff``, at the default eight threads. The RTL, the
testbench, the constraints and the limits are those of release 1.0, and the
function does not change. The release recovers clock power.

5.1 What changed
~~~~~~~~~~~~~~~~

Synthesis runs with a weight on power. It then puts every register of one
enable behind one clock gate and leaves the tree behind that gate to layout.
Release 1.0 split each enable over gates of at most eight registers, the
library's fan-out limit, so 1,488 gates served 182 enables. Their clock pins
and the leaf buffers that fed them ran in every cycle of their unit, although
most of the gates were open in under 10% of those cycles. In the scanning run
of R7 the clock tree and the gates took 9.29 mW of 14.68 mW, and the
register-level gates alone 2.50 mW. Release 1.1 has 191 such gates.

The layout keeps the 1.0 core outline (``CORE_OUTLINE``), so the die, the
LEF size and the pin regions are unchanged. Pins move within their regions.
The other changes are in the scripts. ``make measure`` reads the clock trees
and the root gate enable's slack, ``make clock-power`` splits a power run's
clock power by tree level, the triage names the corner of each report, and
the open items stand in ``tb/pending``. The runs default to eight threads.

5.2 Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table below sets R7 beside R9. Power is standard-cell power at the
typical corner from the same testbench runs, windows and matrix, with the
sign-off's extraction of each final netlist. Timing is from the sign-off.

============================================ ================ ================
Figure                                       R7, 1.0          R9, 1.1
============================================ ================ ================
Standard-cell power, scanning                14.684 mW        8.550 mW
Standard-cell power, stepping                7.664 mW         5.629 mW
Standard-cell power, idle                    1.171 mW         1.070 mW
Clock tree and gates, scanning               9.29 mW          3.31 mW
Idle and stepping over scanning              8.0% and 52.2%   12.5% and 65.8%
Flops behind clock gates                     99.7%            99.4%
Register-level clock gates                   1,488            191
Clock tree buffers and inverters             1,891            1,770
Cells after synthesis                        38,939           37,669
Setup slack, slow corner, 5% OCV             +0.493 ns        +0.938 ns
Hold slack, worst mode and corner            +0.089 ns        +0.075 ns
Port register skew                           0.180 ns         0.321 ns
``clk_comp`` skew, slow, ``make measure``    0.36 ns          0.51 ns
SRAM early clock (target 0.9 ns)             1.085 to 1.278   1.004 to 1.188
Root gate enable setup slack                 +4.63 ns         +5.03 ns
Static IR drop, VDD and VSS                  0.09% and 0.17%  0.06% and 0.13%
Latency, arrival run and worst               48 and 49        48 and 49
Frame throughput, workload                   80.00 cycles     80.00 cycles
Die                                          3,466,986 um2    3,466,986 um2
============================================ ================ ================

The release run gave ``SIGNOFF PASS`` with the release bars (32 checks
passed, two not applicable), and every own check passed. ``make signoff``
took 20 minutes and ``make handoff`` 14 seconds. ``tb/pending`` is
empty. The DRC with the kit's extra rules, which the release bars leave out,
was run once on R9's GDS and passed with no marker in 240 minutes. The
record is
``runs/r09_clock_power.rst``.

5.3 Known limits
~~~~~~~~~~~~~~~~

The limits of release 1.0 (section 6.3) still hold, with these changes:

* The idle and stepping ratios are nearer their limits (12.5% of 15% and
  65.8% of 70%), because the recovered power was mostly that of the
  scanning-only units.
* The ``clk_comp`` register skew is 0.51 ns at the slow corner (``make
  measure``, with the 5% derate, or 0.49 ns by the sign-off's figure) and the port
  registers arrive within 0.32 ns of the mean, against 0.5 ns allowed.
* The pins moved within their regions by up to 360 um, so the chip must take
  the 1.1 LEF.
* The RTL equivalence rests 88 of 23,797 compare points on 20,000
  random cycles instead of a proof.
* The RTL holds five faults that release 2.0 repairs (section 1.1). A
  strobe edge that comes one or two cycles after another can be lost, and
  strobes taken in mid-frame act as one start and one end, whatever their
  order and number. A learning scan that ends during the tail copy of the
  scan before can leave wrong entries on the playback page. A read whose
  data phase the fabric reset catches ends with OKAY and stale data. The
  frame after an aborted window frame is corrected with the aborted frame's
  grid origin and shift. A frame whose word 0 waits in the skid, as it does
  at idle, is timed short by its wait, so a span of exactly 33 cycles is not
  counted in ``CNT_SPAN``.

5.4 Contents and rebuilding
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release holds the items of section 6.1, with the views rebuilt by the
release run, and adds the clock power report ``runs/clock_power.rst``. From a
clean clone of commit ef1dd12, with ``build`` a link to an empty folder
outside the checkout::

   ln -s /var/cache/berm-sec/build build
   make signoff
   make handoff

The DRC with the kit's extra rules is run on its own after ``make signoff``::

   signoff run signoff/berm_sec.toml -j 2 --only drc --out build/signoff/berm_sec.drc_extra

Release 1.0 stays buildable from commit 4699ed4, as section 6.4 gives.

6 Release 1.0
-------------

Release 1.0 is the routed ``berm_sec`` block of run R7, built from a clean
clone of commit 4699ed4 with an empty build folder by ``make signoff`` and then
``make handoff``, at eight threads. The RTL is that of the freeze (commit
3570b3f) with the power-intent assertions of commit 8087f60, which synthesis
leaves out. ``LANES`` is 4.

The release run gave ``SIGNOFF PASS`` with the release bars (32 checks
passed, two not applicable), and every own check passed. ``make signoff``
took 21 minutes and ``make handoff`` 15 seconds. Nothing is open in
``signoff/pending``.

6.1 Contents
~~~~~~~~~~~~

The release holds the sources, the flow and the views below. The views in
``views/`` are generated files, which the sign-off proves equal to the ones
that the release run built. The others are built and not committed.

=============================== ======================================================
Item                            Where
=============================== ======================================================
RTL and testbench               ``rtl/``, ``tb/``, ``model/``, ``tests/``
Constraints by mode             ``constraints/``
Synthesis and layout flow       ``tools/``, ``flow/``
Sign-off configuration          ``signoff/``
Own checks                      ``scripts/``
LEF abstract                    ``views/berm_sec.lef``
Liberty, slow, typical, fast    ``views/berm_sec_{slow,typ,fast}.lib``
SDC, functional and shift       ``views/berm_sec_{func,shift}.sdc``
GDS, netlists, SPEF             ``build/handoff/`` after ``make handoff``
Power report, three runs        ``runs/power_report.rst``
Integration notes               *berm-sec Integration*
=============================== ======================================================

6.2 Figures
~~~~~~~~~~~

The figures below are from the release run R7. Its record is
``runs/r07_closure.rst``.

============================================ ======================================
Figure                                       R7
============================================ ======================================
Setup slack, slow corner, 5% OCV             +0.493 ns
Hold slack, worst mode and corner            +0.089 ns (fast), margin 30 ps
Latency, arrival run and worst               48 and 49 cycles (limit 64)
Frame throughput, workload                   80.00 cycles
Die                                          2,345.76 x 1,477.98 um (3,466,986 um2)
Utilization, routed                          53.92%
Cells after synthesis                        38,939
Port register skew                           0.180 ns
SRAM early clock                             1.085 to 1.278 ns (target 0.9 ns)
Static IR drop, VDD and VSS                  0.09% and 0.17% (limit 3%)
Idle and stepping over scanning              8.0% and 52.2% (limits 15% and 70%)
Flops behind clock gates                     99.7%
Standard-cell power, scanning                14.68 mW (SRAMs apart)
DRC, extra rules included, and LVS           0 markers, clean
Coverage, lines and branches                 98.4% and 97.5%
Mutants caught, all and control              28 of 30, 18 of 20
============================================ ======================================

6.3 Known limits
~~~~~~~~~~~~~~~~

* The lane count stays 4, so the block has 38,939 cells against the planned
  32,000. A three-lane build (run L3) gave 69 cycles in the limits run.
* IR drop is judged with the grid fed at every TopMetal1 strap, since the
  chip's feed points are not known.
* The DRC reads the SRAMs as black boxes and does not check density. With
  the release bars it leaves out the kit's extra rules on a block of this
  size, so they were run on the release GDS on their own, and passed.
* Equivalence is proved with ``scan_en`` and ``test_mode`` at 0. The shift
  mode is covered by the scan shift simulation through all eight chains.
* The timing models leave out path exceptions with ``-through`` or ``-to``,
  so they are pessimistic on the clock-domain crossings.
* Mutant 97 survives the testbench, for the reason given in section 14.2 of
  *berm-sec Specification*.
* The insertion delay of ``clk_comp`` is 2.85 ns at the slow corner, held up
  by the SRAMs' early clock.

6.4 Rebuilding
~~~~~~~~~~~~~~

From a clean clone of commit 4699ed4, with ``build`` a link to an empty
folder outside the checkout::

   ln -s /var/cache/berm-sec/build build
   make signoff THREADS=8 PNR_CORES=8
   make handoff THREADS=8

``make signoff`` ends with ``Sign-off and own checks passed`` when the
sign-off command and every own check pass. The tools and their versions are
listed in ``tools/README.rst``.
