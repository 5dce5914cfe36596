..
   ---------------------------------------------------------------------------
   r06_signoff_pass.rst    Whole sign-off of the frozen RTL
   ---------------------------------------------------------------------------

==========================================
R6: whole sign-off of the frozen RTL
==========================================

1 Flow
======

R6 is ``make signoff`` at eight threads on commit 4046794, whose RTL is that of
3570b3f, the RTL freeze. It rebuilt every stage to GDS, ran every sign-off check
in both modes and at every corner with ``--record``, and then the project's own
scan shift, four-state, power and measurement scripts on the routed block. The
sign-off command ended with ``SIGNOFF PASS`` after 112 minutes, 110 of them in
the extra DRC decks.

Three layout changes since R4 cleared its failing classes.

=========================  ===================================  ====================================
R4 class                   Cause                                Change
=========================  ===================================  ====================================
Electrical, capacitance    ``hist_old_x`` registers placed in   The loads of every ``A_DOUT`` net are
                           the spine, 400 um from the pins      held in the first three rows past the
                                                                pin channel during placement
DRC, M2.b and NW.b1        ``u_coef`` abutting ``u_map1``       ``u_coef`` stands 3 um below ``u_map1``
Early macro clock          seven tree levels above the unit     each SRAM has its own copy of its unit
                           gates                                gate, fed from the root gate output
=========================  ===================================  ====================================

A first try with ``u_coef`` 1.8 um below ``u_map1``, the kit's NW.b1 spacing,
cleared M2.b but gave 516 NW.b1 markers. They lay on the inner n-well columns of
both macros, which the sign-off DRC reads as black boxes without their taps when
another well lies within 1.8 um. At 3 um it keeps neither macro's wells, and the
wells deck is clean. The extra decks of the kit passed on that first try and
again on R6.

2 Results
=========

Every check that applies passed. The table gives the worst slack of each mode
and corner from the sign-off report.

======  ==================  ========  ========
Mode    Corner              Setup     Hold
======  ==================  ========  ========
func    slow_1p08V_125C     +0.247    +0.136
func    typ_1p20V_25C       +1.857    +0.063
func    fast_1p32V_m40C     +2.457    +0.013
shift   slow_1p08V_125C     +4.616    +0.136
shift   typ_1p20V_25C       +6.114    +0.063
shift   fast_1p32V_m40C     +6.944    +0.013
======  ==================  ========  ========

The worst setup path runs from the ``u_hist_x`` read register into the window
square sum, and the worst hold path is the scan input into the first map read
register::

    setup/func/slow_1p08V_125C | 0.24712 ns (at least 0), u_metrics.hist_old_x[22]$_DFFE_PP_/Q
                                  to u_metrics.window_square_x[31]$_DFFE_PP_/D
    hold/func/fast_1p32V_m40C  | 0.012643 ns (at least 0), scan_in[0]
                                  to u_grid.map_capture[0][0]$_DFFE_PP_/SCD

Setup slack at the slow corner fell from +0.386 ns in R4, because the read
registers now sit at the pin edges and their fan-out reaches further into the
spine. The other figures of the run are given below.

=====================================  =============================================
Figure                                 Value
=====================================  =============================================
Global route overflow                  3 tracks on 3 gcell edges, 0 short
Detailed route violations              0
DRC markers, main and extra decks      0
Clock tree                             4,472 buffers, 33 levels, skew 134 ps (flow)
Port register skew, clk_comp slow      0.207 ns against 0.5 ns, 291 registers
Port register skew, clk_fab slow       0.014 ns against 0.6 ns, 90 registers
SRAM clock lead at the slow corner     0.952 to 1.133 ns, target 0.9 ns
Static IR drop                         VDD 0.05%, VSS 0.12%
Worst slew, capacitance                0.337 ns at a macro input, 296.3 fF of 300
Standard cells, no fill                54,346 (907,614 um2)
Utilization with macros                54.92%, 52.86% at placement start
Coverage, lines and branches           98.4%, 97.6%
Mutants caught, all and control        28 of 30, 18 of 20
Latency on the final netlist           48 cycles in arrival, 49 worst
=====================================  =============================================

The power script ran on the final netlist with the sign-off command's typical
extraction. Idle is 8.5% of scanning and stepping 51.5%, with 99.7% of the
flops behind clock gates. Standard-cell power is 14.79 mW scanning, 7.62 mW
stepping and 1.25 mW idle, clock tree included, and the SRAMs add 3.68 mW
scanning. The scan shift passed through all eight chains (7,205 registers) and
the four-state run found no unknown control output after reset.

The congestion map after global routing is ``berm_sec_congestion.png`` and the
routed block is ``berm_sec_routed.png``. The densest edges are along the grid
and ILC channel and at the spine's ends, where the read registers of the
north and south macros meet the logic.

3 Unchecked and next
====================

* IR drop is static, with the grid fed at every TopMetal1 strap. The real
  feeds come from the chip's grid above the block.
* The DRC reads the SRAMs as black boxes and does not check density.
* Equivalence is proved with ``scan_en`` and ``test_mode`` at 0, and 89 of
  23,797 compare points rest on 20,000 random cycles.
* The measurement script found 141 drivers with no parasitics in the slow
  extraction. Each drives a net with no load: unused outputs of synthesized
  gates, unused low outputs of tie cells, and the unread ``ahb_htrans[0]``.
  The dead gates are still to be swept from the netlist.
* The four mutation survivors change no port in functional mode and are
  listed in the specification.
* Power counts 5.8 mW of 14.8 mW under "other", the buffers and registers
  that repair and placement took out of their units.
