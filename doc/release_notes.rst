..
   ---------------------------------------------------------------------------
   release_notes.rst    Release 1.0 of the block
   ---------------------------------------------------------------------------

=========================
berm-sec Release Notes
=========================

1 Release 1.0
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

2 Contents
----------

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

3 Figures
---------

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

4 Known limits
--------------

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

5 Rebuilding
------------

From a clean clone, with ``build`` a link to an empty folder outside the
checkout::

   ln -s /var/cache/berm-sec/build build
   make signoff THREADS=8 PNR_CORES=8
   make handoff THREADS=8

``make signoff`` ends with ``Sign-off and own checks passed`` when the
sign-off command and every own check pass. The tools and their versions are
listed in ``tools/README.rst``.
