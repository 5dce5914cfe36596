..
   ---------------------------------------------------------------------------
   r04_first_full_pass.rst    Clock tree, routing, GDS and first sign-off
   ---------------------------------------------------------------------------

=========================================
R4: first routed block and whole sign-off
=========================================

1 Flow
======

R4 took the placed block through the clock tree, routing, antenna repair,
fill and GDS with ``make layout`` at eight threads, then ran every sign-off
check on it. The root gate and its always-on cluster were moved to the core
centre before the tree, and the seven SRAM clocks were hung on short buffer
branches right after their unit gates. Each stage took under 40 s.

=================================  ================================
Figure                             Value
=================================  ================================
Global route overflow              0
Detailed route violations          0 (358 after the first pass)
Antenna nets after routing         149, mended to 0
Hold buffers                       352
Clock tree cells                   4,579, depth 21 to 29
clk_comp latency at slow           2.17 to 2.28 ns, 106 ps skew
Standard cells, no fill            54,497 (906,229 um2)
=================================  ================================

2 Sign-off
==========

The checks that passed were slack (39 of 39), clocks, routing, antenna,
grid, IR drop, LVS, placement, equivalence, rtl and power. The worst slack
of each mode and corner is given below.

======  ==================  ========  ========
Mode    Corner              Setup     Hold
======  ==================  ========  ========
func    slow_1p08V_125C     +0.386    +0.203
func    typ_1p20V_25C       +1.962    +0.107
func    fast_1p32V_m40C     +2.523    +0.048
shift   slow_1p08V_125C     +4.504    +0.282
shift   typ_1p20V_25C       +6.045    +0.152
shift   fast_1p32V_m40C     +6.898    +0.072
======  ==================  ========  ========

The failing items fall into the classes below.

* Electrical: four read outputs of ``u_hist_x`` drive up to 84.8 fF against
  64 fF, because placement put their ``hist_old_x`` registers in the spine,
  400 um from the pins.

  ::

    fail capacitance/func/slow_1p08V_125C: 4 pins over; worst
      u_metrics.u_hist_x.u_macro/A_DOUT[46] 84.83 fF (at most 64)

* DRC: M2.b (1,288 markers) and NW.b1 (258) on the edge at y = 752.2 um where
  ``u_coef`` abuts ``u_map1``. Two of the extra-rule decks had not finished
  when the run was stopped, so the DRC list may be incomplete.
* Structure: ``ahb_htrans[0]`` is never read. An AHB-Lite slave needs only
  ``htrans[1]``, so the input is now listed with that reason.
* Crossings: nine crossing groups had no entry. The configuration now lists
  the reset, synchronizer and qualified-data schemes of the register unit.
* Bench, coverage, mutants and gatesim: the ``limits`` run failed on the
  metrics bin number past bin 1023, on the RTL and both netlists alike. The
  testbench had saturated the number at 1023, while the specification counts
  bins without limit. The testbench now follows the specification.

3 Power and latency
===================

The power script ran on R4's final netlist with the router's parasitics. The
table gives standard-cell power, clock tree included, in mW.

==========  ===========  ==========  =======
Unit        Scanning     Stepping    Idle
==========  ===========  ==========  =======
u_fusion    3.377        3.284       0.003
u_ingress   0.743        0.731       0.240
u_metrics   1.154        0.032       0.020
u_grid      0.912        0.006       0.001
u_ilc       0.504        0.001       0.001
clock tree  2.520        1.336       0.542
other       4.547        2.296       0.271
total       13.758       7.686       1.080
==========  ===========  ==========  =======

Idle is 7.8% of scanning (limit 15%) and stepping 55.9% (limit 70%). The
clock tree's share rose from none at placement to 2.5 mW, and it is the
largest idle term, mostly the always-on levels above the root gate. The
sign-off command's gate-level runs of the testbench on the final netlist
gave 48 cycles in the arrival run and 49 at worst, against 64.

4 Next
======

The SRAMs were clocked only about 0.2 ns ahead of their read registers at the
slow corner, against the plan's 0.9 ns, because the tree builder puts seven
levels between the root and the unit gates. The read registers must be placed
at the macro pins, a gap left between ``u_coef`` and ``u_map1``, and the
early branches tapped sooner. IR drop was judged with the grid fed at every
TopMetal1 strap, and the stricter antenna deck of the kit was not run.
