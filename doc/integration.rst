..
   ---------------------------------------------------------------------------
   integration.rst    Integration of the block into the chip
   ---------------------------------------------------------------------------

======================
berm-sec Integration
======================


1 Block and outline
-------------------

berm-sec is delivered as one hard block, ``berm_sec``, for IHP SG13G2. It holds
seven SRAM macros and, in run R9, 37,669 standard cells from synthesis, which
grow to 47,586 placed cells besides fill and decap. Release 1.2 (run E2) is
an ECO on that layout that adds 372 cells and removes 204, with the pins,
outline and every placed cell of R9 kept. Release 1.3 (run S4) adds 729
spare cells and ties on free sites of E2, with every pin, net and placed
cell of E2 kept. Release 1.4 (run M2) is a metal-only change of S4 that
rewires 13 of those spares, with every cell, fill included, in its place,
and the views in ``views/`` are those of M2, which the release run M6
rebuilt from a clean clone and found equal at sign-off. The figures below are R9's
where E2, S4 or M2 is not named. The clock, outline, power and view figures
of E2, S4 and M2 lie within 1% of them, and ``runs/r10_eco_saturation.rst``,
``runs/r11_spare_cells.rst`` and ``runs/r12_metal_change.rst`` set the runs
side by side. The block runs on a single
supply and on two asynchronous clocks, ``clk_comp`` at 120 MHz and ``clk_fab``
at 50 MHz. Its function and ports are given in *berm-sec Specification* and
*berm-sec Interface*. ``make handoff`` writes the views below into
``build/handoff/`` from the routed layout and the sign-off extraction.

===================================== ===============================================
File                                  Contents
===================================== ===============================================
``berm_sec.lef``                      abstract with pins and obstructions
``berm_sec.gds``                      layout with the SRAM macros merged
``berm_sec.v``                        netlist without fill, decap, tap or antenna cells
``berm_sec_pg.v``                     netlist with all cells and the supplies
``berm_sec_{slow,typ,fast}.lib``      timing models of the functional mode
``berm_sec_func.sdc``                 functional mode constraints
``berm_sec_shift.sdc``                scan shift constraints
``spef/berm_sec_<corner>.spef``       parasitics at the three corners of section 6
``SHA256SUMS``                        checksums of the files above
===================================== ===============================================

The same target checks the abstract against the DEF and the netlist
(``check_lef.py``) and the Liberty views against the netlist and each other
(``check_lib.py``).

The outline of the routed block is given below. The figures are from run R9,
and the origin is the lower left corner of the die.

=============================== ========================================== =====
Item                            Value                                      Run
=============================== ========================================== =====
Die                             2,345.76 x 1,477.98 um (3,466,986 um2)     R9
Core                            2,325.60 x 1,455.30 um at (10.08, 11.34)   R9
LEF class, origin               ``BLOCK``, (0, 0)                          R9
Signal pins                     274 on Metal2 and Metal3                   R9
Supply pins                     ``VDD`` and ``VSS`` on TopMetal1           R9
=============================== ========================================== =====

1.1 Pin map
~~~~~~~~~~~

Each signal pin is a 0.20 x 0.72 um rectangle at the die edge, on Metal2 on
the north and south edges and on Metal3 on the west and east edges. The LEF
carries the antenna data of every pin except ``ahb_htrans[0]``, which connects
to nothing inside. The pins of run R9 are counted by edge below.

======= ======= ====== =================================================================
Edge    Layer   Pins   Interfaces
======= ======= ====== =================================================================
west    Metal3  38     sensor stream
east    Metal3  86     servo stream, feedforward
south   Metal2  128    AHB-Lite, metrics stream, ``clk_fab``, ``rst_fab_n``
north   Metal2  22     strobes, test and scan, ``clk_comp``, ``rst_comp_n``
total           274
======= ======= ====== =================================================================

The north and south pins lie on the spine between the macro halos. The table
below gives each port with the span of its pin centres along the edge, measured
in x on the north and south edges and in y on the west and east edges.

==================== ===== ===== ======== =====================
Port                 Dir   Edge  Layer    Span (um)
==================== ===== ===== ======== =====================
``sns_valid``        in    west  Metal3   613.62
``sns_tag[3:0]``     in    west  Metal3   614.46 to 616.98
``sns_ready``        out   west  Metal3   617.82
``sns_data[31:0]``   in    west  Metal3   618.66 to 644.70
``srv_data[31:0]``   out   east  Metal3   243.18 to 711.90
``srv_tag[3:0]``     out   east  Metal3   268.38 to 279.30
``srv_valid``        out   east  Metal3   290.22
``ff_valid``         out   east  Metal3   1,061.34
``ff_data[47:0]``    out   east  Metal3   1,177.26 to 1,216.74
``ahb_htrans[1:0]``  in    south Metal2   834.72 to 1,291.68
``ahb_hrdata[31:0]`` out   south Metal2   986.40 to 1,278.24
``ahb_hwrite``       in    south Metal2   1,261.92
``ahb_haddr[15:0]``  in    south Metal2   1,262.88 to 1,288.80
``ahb_hsize[2:0]``   in    south Metal2   1,268.64 to 1,276.32
``ahb_hwdata[31:0]`` in    south Metal2   1,284.96 to 1,326.24
``ahb_hready``       in    south Metal2   1,289.76
``ahb_hsel``         in    south Metal2   1,293.60
``ahb_hreadyout``    out   south Metal2   1,294.56
``ahb_hresp``        out   south Metal2   1,303.20
``clk_fab``          in    south Metal2   1,318.56
``rst_fab_n``        in    south Metal2   1,319.52
``met_data[31:0]``   out   south Metal2   1,476.96 to 1,510.56
``met_ready``        in    south Metal2   1,480.80
``met_valid``        out   south Metal2   1,481.76
``met_tag[1:0]``     out   south Metal2   1,492.32 to 1,493.28
``scan_in[7:0]``     in    north Metal2   834.72 to 1,510.56
``seq_scan_start``   in    north Metal2   1,056.48
``scan_en``          in    north Metal2   1,134.24
``seq_scan_end``     in    north Metal2   1,136.16
``scan_out[7:0]``    out   north Metal2   1,140.00 to 1,210.08
``clk_comp``         in    north Metal2   1,246.56
``test_mode``        in    north Metal2   1,329.12
``rst_comp_n``       in    north Metal2   1,338.72
==================== ===== ===== ======== =====================

The bits of a bus are interleaved with other ports, so a span is not a
contiguous group. ``ahb_htrans[0]`` is not read by the block and sits at
834.72 um, apart from ``ahb_htrans[1]``. It is one of five drivers of run R9
without a load, with four unused macro outputs, and the extraction gives these
nets no parasitics.

The pin places of release 1.1 are the block's from then on. Release 1.1 moved
pins by up to 360 um within their regions against release 1.0, and the chip
plans with the 1.1 LEF. Releases 1.2, 1.3 and 1.4 are changes of the 1.1
database and keep every pin shape, place and order, which their sign-off
checks against the layout before them. The 1.4 LEF equals the 1.3 and 1.2
LEFs, which
has the pins and outline of the 1.1 LEF and differs from it only in the
antenna figures of ``ahb_haddr[5]``. A later full re-implementation keeps them as well. Its pin step reads
each port's layer and place from the 1.1 LEF (``views/berm_sec.lef`` of commit
ef1dd12) and places the pins there, fixed, in place of the region-based
placement of ``flow/pins.tcl``, and its sign-off compares the pins and pin
order with that LEF.

Release 1.4 changes nothing at the pins, the outline, the supply or the
clock ports. For the chip it changes the register map and the masks. ``ID``
reads 0xBE5C0304, so software tells 1.4 by ``ID[15:8]`` = 0x03, and
``STATUS[3]`` is the new flag ``ERR_SAT_SEEN`` with write-1-to-clear
(interface, section 4). Software that writes ``STATUS`` with bit 3 set now
clears the flag, where 1.3 ignored the write. The masks to remake are those
of Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5, from a
comparison of the 1.3 and 1.4 GDS layer by layer. Metal1, TopVia1,
TopMetal1 and every front-end layer are those of 1.3.


2 Power
-------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. Its pins
are the vertical TopMetal1 straps of the block grid, which run over the full die
height. The SRAM supplies (``VDD!``, ``VDDARRAY!`` and ``VSS!``) are joined to
them inside. The straps of run R9 are set as follows.

=============================== ==============================================
Item                            Value
=============================== ==============================================
Layer and direction             TopMetal1, vertical, 0 to 1,477.98 um
Width                           4.0 um
Pitch of one net                75.6 um, ``VSS`` half a pitch after ``VDD``
First ``VDD`` strap             centred 13.6 um from the core edge (x = 23.68 um)
Straps                          31 ``VDD`` and 31 ``VSS``
Below the straps                Metal1 rails (0.44 um), Metal5 straps over the
                                macros (3.0 um at 20 or 40 um)
=============================== ==============================================

The chip grid joins the block from TopMetal2. Its horizontal TopMetal2 straps
of both nets must cross the block, with TopVia2 placed where a TopMetal2 strap
crosses a TopMetal1 strap of the same net. Each TopMetal2 strap then feeds all
31 straps of its net. The pitch of the TopMetal2 straps is set by the chip
grid, and the real IR drop of the block depends on it (section 9).

The abstract obstructs Metal1 to Metal5 and TopMetal1 over the whole die, so
the chip may route over the block on TopMetal2 only. The signal pins are
reached from outside the die edge on Metal2 and Metal3.


3 Clocks
--------

The two clocks are asynchronous, and every crossing ends in a two-flop
synchronizer or in holding registers qualified by one. The clock trees are
built and timed with the block, so the chip delivers each clock to its pin
only.

``clk_comp`` (8.333 ns) enters at the north edge and runs down the spine to the
root clock gate ``u_clock.u_root_gate`` at the centre of the core, a
``sg13g2_slgcp_1`` whose test enable is ``scan_en``. Its enable is the wake
register ``u_clock.root_enable``, which is set by any wake term or strobe flag
and stays set until the hold-off counter (``IDLE_HOLDOFF``, default 256 cycles)
runs out. The register resets to 1, so the clock runs after a compute reset.
The always-on registers (strobe flags, hold-off counter, wake register, reset
synchronizers and the compute-side synchronizers of the register file) sit in
one cluster beside the root gate on the ungated clock.

Below the root gate the branch gates ``u_ingress_gate``, ``u_fusion_gate``,
``u_error_gate`` and ``u_regs_gate`` and the unit gates ``u_grid_gate``,
``u_metrics_gate`` and ``u_ilc_gate`` feed the units, and synthesis adds
register-level gates below them. In release 1.1 synthesis puts the registers of
an enable behind one gate instead of groups of at most eight, which gives 191
register-level gates in run R9, and the clock tree builder builds a tree behind
each gate that feeds more than eight registers. The branch and unit gates are
held open while the compute reset is asserted. ``clk_fab`` (20 ns) enters at
the south edge, drives a few ungated registers and the fabric gate
``u_fab_gate``, which is enabled by ``ahb_hsel``, by a transfer in progress or
by the fabric reset.

Each SRAM is clocked off the tree by an early branch. A buffer on the root gate
output (``macro_clock_feed_buffer``) drives one copy of the macro's unit or
branch gate for each macro, with the same enable and test enable, and a chain
of two or three ``sg13g2_buf_16`` buffers, at most 1,100 um apart, then leads
to the clock pin. The branch puts the macro clock ahead of the registers that
capture its read data.

The clock figures of the views are given below. The Liberty figures are the
rising ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the clock
pins at 0 ns input transition. The insertion delays are the late arrivals at the
registers with the 5% derates, from the measurement script at the slow corner.

========================================== ================ ======= ======= =====
Figure (ns)                                slow             typ     fast    Run
========================================== ================ ======= ======= =====
``clk_comp`` max clock tree path, Liberty  2.728            1.714   1.137   R9
``clk_comp`` min clock tree path, Liberty  1.511            0.972   0.655   R9
``clk_fab`` max clock tree path, Liberty   1.062            0.693   0.486   R9
``clk_fab`` min clock tree path, Liberty   1.036            0.661   0.450   R9
``clk_comp`` insertion delay, mean         2.757                            R9
``clk_comp`` insertion delay, range        2.421 to 2.930                   R9
``clk_fab`` insertion delay, mean          1.163                            R9
``clk_fab`` insertion delay, range         1.148 to 1.175                   R9
SRAM clock lead over the capture registers 1.004 to 1.188                   R9
========================================== ================ ======= ======= =====

The insertion delays cover 7,107 registers on ``clk_comp`` and 98 on
``clk_fab``. In run R9 the ``clk_comp`` tree has 1,733 buffers and inverters
and 202 clock gates in up to 23 levels, the macro branches included, and the
``clk_fab`` tree has 37 buffers and inverters and 5 clock gates in up to 12
levels. When the trees were built, before routing, the flow reported a skew of
178.6 ps on ``clk_comp`` and 14.8 ps on ``clk_fab``.

Leaf clusters hold at most 8 sinks, the fanout limit of the kit, and repeaters
stand at most 260 um apart. Register clock pins aim at 0.16 ns of slew at the
slow corner, and the constraints hold every clock net to 0.3 ns. The worst
register clock slew of run R9 is 96 ps at the typical corner
(*berm-sec Specification*, section 13).


4 Resets
--------

Both resets are active low. Each is asserted asynchronously and released
inside the block through two flops of its own clock, so the chip need not
synchronize the release. Each can be applied alone and in mid-traffic. The release takes effect only while the clock of
that domain runs. The behaviour at each port is given in *berm-sec Interface*
(section 7).

=============== ========== ================================== ===============================================
Reset           Clock      Synchronizer                       Released
=============== ========== ================================== ===============================================
``rst_comp_n``  clk_comp   ``u_clock.u_comp_reset_sync``      on the second ``clk_comp`` edge after the rise
``rst_fab_n``   clk_fab    ``u_clock.u_fab_reset_sync``       on the second ``clk_fab`` edge after the rise
=============== ========== ================================== ===============================================

The compute domain tells the fabric domain that it is ready through the flag
``u_regs.comp_ready``. It is set on the first ``clk_comp`` edge after release
and crosses through four ``clk_fab`` flops. The flag clears the first pair
(``u_regs.u_slave.u_ready_release``) asynchronously, and the second pair
(``u_ready_sync``) is reset by ``rst_fab_n`` only. Until the flag arrives,
which takes about three ``clk_comp`` and five ``clk_fab`` cycles, each AHB
transfer ends with ERROR, so the bus does not hang during a compute reset.

With ``test_mode`` high the synchronizers are bypassed and the reset pins
reach the flops directly, in shift and in capture. The first pair of ready
flops then takes ``rst_fab_n`` instead of the flag, because the flag is a scan
flop and its shifted data would otherwise clear chain 7 at random.

In the constraints the reset ports are bounded by one compute period
(8.333 ns) to the flops they clear, and their hold checks are removed.


5 Test
------

Release 1.2 (run E2) holds 7,222 scan flops in eight chains, stitched after
placement in release 1.1 and extended by the ECO, which put each of its 17
registers into the shortest compute chain. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]`` within one
clock domain, and no chain ends on the first stage of a synchronizer.
``test_mode`` is 1 for the whole test session and ``scan_en`` is 1 while
shifting, and both are 0 in operation. ``scan_out`` follows the last flop of
its chain in both modes, so it toggles in operation.

The chains are listed below with the lengths traced on the routed netlists of
runs R9, E2 and M2, where the shift simulation passed every chain. S4 has
the chains of E2. In M2 the flag ``u_regs.err_sat_seen`` sits on chain 6
between ``u_regs.staging[27]`` and ``u_regs.counter[7][4]``. No chain inverts
its data.

======= ========== ============ ============ ============
Chain   Clock      Length, R9   Length, E2   Length, M2
======= ========== ============ ============ ============
0       clk_comp   1,015        1,018        1,018
1       clk_comp   1,015        1,018        1,018
2       clk_comp   1,015        1,018        1,018
3       clk_comp   1,016        1,018        1,018
4       clk_comp   1,015        1,018        1,018
5       clk_comp   1,015        1,017        1,017
6       clk_comp   1,016        1,017        1,018
7       clk_fab    98           98           98
======= ========== ============ ============ ============

A shift is run as follows.

1. ``test_mode`` is set to 1 and held for the whole session. ``rst_comp_n``
   and ``rst_fab_n`` are held high while the chains shift.
2. ``scan_en`` is set to 1. It opens every clock gate through its test enable
   (all 208 gates of the E2 netlist), selects the scan input of the scan
   flops and forces the macro enables low, so shifting cannot write an SRAM.
3. Both clocks run at 40 ns (25 MHz), as in the shift constraints. Their phase
   is free because no chain crosses between them. The longest chain needs
   1,018 clocks to load.
4. ``scan_en`` is set to 0 for capture, with ``test_mode`` still 1.


6 Timing views and constraints
------------------------------

The Liberty views model the functional mode of the routed block, one view per
corner. Each view was written with only its corner loaded, because a
session with several corners gave one view the figures of another. The fast
corner pairs the cells at -40 C with the macros' -55 C view, the only fast view
of the macros.

======================== ====================== ====================== =================
View                     Cells                  Macros                 SPEF
======================== ====================== ====================== =================
``berm_sec_slow.lib``    slow_1p08V_125C        slow_1p08V_125C        slow_1p08V_125C
``berm_sec_typ.lib``     typ_1p20V_25C          typ_1p20V_25C          typ_1p20V_25C
``berm_sec_fast.lib``    fast_1p32V_m40C        fast_1p32V_m55C        fast_1p32V_m40C
======================== ====================== ====================== =================

The views are written from the functional constraints without their
``set_driving_cell`` lines. The model writer would otherwise count the port
driver into each arc, where the top adds its drivers. The model writer
also leaves out path exceptions with ``-through`` or ``-to``. The crossings
between ``clk_comp`` and ``clk_fab`` are therefore timed in the models as
ordinary paths, which is pessimistic. The figures of the views are given
below, as reported by ``check_lib.py``.

========== =================== ================== ================================== =====
View       ``clk_comp`` min    ``clk_fab`` min    Late clock to output, least,       Run
           period (ns)         period (ns)        median, greatest (ns)
========== =================== ================== ================================== =====
slow       7.396               3.866              3.173, 5.464, 6.449                R9
typ        4.668               2.536              2.045, 3.545, 4.128                R9
fast       3.148               1.780              1.365, 2.355, 2.733                R9
========== =================== ================== ================================== =====

The SDC of each mode is self-contained and written on the routed block at the
slow corner. Each port budget is taken from a register clock pin near the
mean clock arrival (``-reference_pin``), so the budgets start from the clock
as it reaches the port registers and the insertion delay is not charged to
the top. In run R9 the port registers of ``clk_comp`` arrive within 0.321 ns
of their mean at the slow corner, and those of ``clk_fab`` within 0.014 ns.
The block is closed with a ``sg13g2_buf_4`` driver on the inputs and 10 fF on
the outputs. The budgets are given below as the time that the top uses outside
the block. The minimum delays are 0 ns at all ports.

================= ============ ======= ========= ========= ======================
Ports             Clock        Period  Input     Output    Share of the period
================= ============ ======= ========= ========= ======================
``sns_*``         clk_comp     8.333   3.7       3.7       44%
``seq_*``         clk_comp     8.333   3.3                 40%
``srv_*``         clk_comp     8.333             4.2       50%
``ff_*``          clk_comp     8.333             3.3       40%
``met_*``         clk_comp     8.333   4.6       4.6       55%
``ahb_*``         clk_fab      20.0    9.0       8.0       45% in, 40% out
scan 0 to 6       clk_comp     8.333   2.083     2.083     25%
scan 7            clk_fab      20.0    5.0       5.0       25%
all, shift mode   both         40.0    10.0      10.0      25%
================= ============ ======= ========= ========= ======================

Setup uncertainty is 0.25 ns on ``clk_comp`` and 0.50 ns on ``clk_fab``, hold
uncertainty 0.05 ns on both, with a 5% derate on cell and net delays.

As a design rule, the port paths are closed with at least 30 ps of hold
margin at all corners and in both modes, against the 0 ns minimum delays.
The top can use this margin for the skew between its clock and the block's
port registers. The last hold repair runs after detailed routing, on the
extracted wires, with a margin of 0.06 ns, and run R9 holds 337 hold buffers.
Every hold path of run R9 meets the rule.

The worst slacks of runs R9 (release 1.1) and E2 (release 1.2) at sign-off
are given below, in ns. The ECO added 17 hold buffers.

====== =========== ======= ======= ======= =====
Mode   Check       slow    typ     fast    Run
====== =========== ======= ======= ======= =====
func   setup       +0.938  +2.166  +2.635  R9
func   hold        +0.327  +0.186  +0.075  R9
shift  setup       +2.904  +5.005  +6.190  R9
shift  hold        +0.327  +0.186  +0.075  R9
func   setup       +0.580  +2.164  +2.634  E2
func   hold        +0.327  +0.186  +0.095  E2
shift  setup       +2.774  +4.900  +6.143  E2
shift  hold        +0.327  +0.186  +0.095  E2
====== =========== ======= ======= ======= =====

In shift mode the setup figures of run R9 are set by the recovery checks from
``rst_comp_n`` to the register resets. The setup checks proper give +4.131,
+5.803 and +6.748 ns.


7 Macros
--------

The seven SRAMs are single-port macros of the kit, each with a 40 um halo.
They are listed below.

================================ ================================== ===================
Instance                         Master                             Size (um)
================================ ================================== ===================
``u_grid.u_map0.u_macro``        RM_IHPSG13_1P_512x64_c2_bm_bist    784.48 x 191.34
``u_grid.u_map1.u_macro``        RM_IHPSG13_1P_512x64_c2_bm_bist    784.48 x 191.34
``u_ilc.u_page0.u_macro``        RM_IHPSG13_1P_512x64_c2_bm_bist    784.48 x 191.34
``u_ilc.u_page1.u_macro``        RM_IHPSG13_1P_512x64_c2_bm_bist    784.48 x 191.34
``u_metrics.u_hist_x.u_macro``   RM_IHPSG13_1P_512x64_c2_bm_bist    784.48 x 191.34
``u_metrics.u_hist_y.u_macro``   RM_IHPSG13_1P_512x64_c2_bm_bist    784.48 x 191.34
``u_fusion.u_coef.u_macro``      RM_IHPSG13_1P_64x64_c2_bm_bist     784.48 x 64.36
================================ ================================== ===================

The BIST port of the macros is not used, and the wrappers tie its pins off as
below. The tie cells are shared, and each serves up to four macro pins along
one pin edge or up to eight cell pins. Run R9 holds 1,476 tie cells.

================ ==================== ====================================================
Pin              Tied to              Effect
================ ==================== ====================================================
``A_BIST_*``     0                    BIST port idle, functional address and controls used
``A_BM``         all ones             no bit masked on a write
``A_DLY``        1                    the setting that the datasheet asks for
``A_MEN``        enable and not       macro disabled while shifting
                 ``scan_en``
================ ==================== ====================================================

No BIST or scan path reaches the macro arrays. Five macros can be written and
read over the bus through their memory windows, and ``u_hist_x`` and
``u_hist_y`` cannot.


8 Power figures
---------------

Power was found by gate-level simulation of the final netlist of run R9 on the
testbench's workload, stepping and idle runs, at the typical corner with the
typical extraction. The simulation is zero-delay, so glitch power is left out.
Scanning means the exposure scan of the workload run, not scan test.
Standard-cell power includes the clock tree, and the SRAM power is left out of
the ratios, as the specification sets them.

=========== ================== ============== ===================== =====
Mode        Cells (mW)         SRAMs (mW)     Cells over scanning   Run
=========== ================== ============== ===================== =====
scanning    8.550              3.681          100%                  R9
stepping    5.629              2.214          65.8% (limit 70%)     R9
idle        1.070              0.002          12.5% (limit 15%)     R9
=========== ================== ============== ===================== =====

In the same run 7,165 of 7,205 flops (99.4%) sit behind a clock gate. The
buffers and inverters of the clock tree take 2.924 mW of the scanning figure
and the clock gates 0.390 mW, each with the switching power of the nets it
drives. Shift power was not measured.

Release 1.3 (run S4) gives 8.560, 5.635 and 1.072 mW, within 2 uW of
release 1.2. Its spare cells and ties add about 0.17 uW of leakage at the
typical corner, which the timing views carry in their leakage figures. The
spares are static (every input tied low, every output open) and draw no
switching power. For the chip nothing changes at the pins. The timing views
are those of the 1.3 layout, where the setup and hold constraints of a few
``ahb_haddr`` inputs moved by some picoseconds, because the router moved
their wires (4 ps at most among the entries that the sign-off's comparison
with the 1.2 views printed).


9 Known limits and open items
-----------------------------

The following limits apply to the views and figures of run R9.

* The timing models leave out exceptions with ``-through`` or ``-to``, so the
  crossings are timed pessimistically (section 6). There is no Liberty view
  of the shift mode, and no constraints are given for capture.
* ``berm_sec.v`` has no antenna diodes, but the SPEF names them. Reading the
  SPEF with this netlist gives warnings for those instances.
  ``berm_sec_pg.v`` holds all cells, the diodes included.
* The static IR drop is analysed with the grid fed at every TopMetal1 strap
  (R9: 0.06% on VDD and 0.13% on VSS against 3%). The real feed comes from
  the chip's TopMetal2 straps and must be checked at the top, where the
  block's share of the limit is set.
* The DRC reads the SRAMs as black boxes and does not check density.
* Equivalence is proved with ``scan_en`` and ``test_mode`` at 0. Against the
  RTL, 88 of 23,797 compare points rest on 20,000 random cycles.
* The synthesized netlist has 37,669 cells against the 32,000 planned in the
  specification. A three-lane build (run L3) comes nearer, but its worst
  latency in the limits run is 69 cycles, over the limit of 64, so ``LANES``
  stays at 4.
* Mutant 97 survives the testbench. It changes no port in functional mode
  (*berm-sec Specification*, section 14.2).


10 Release 2.0
--------------

Release 2.0 is a speed grade of release 1.4 with ``clk_comp`` at 7.5 ns
(133.3 MHz). Its registers, ``ID`` (0xBE5C0304) and ports are those of 1.4,
and its function is that of 1.4 with five repairs (release notes, section
1.1). Firmware sees them as strobes that are never lost, ILC pages that stay
right when scans end during a copy, and an ERROR on a read cut by the
fabric reset, where 1.4 gave OKAY with stale data. It is placed and routed anew in the outline of 1.1 to 1.4 with every
pin of the 1.4 abstract, so the chip takes it in place of 1.4 with no change
of pin place, routing to the block or floorplan. What changes for the chip is
listed below.

* ``clk_comp`` runs at 7.5 ns. The chip's constraints for the block's
  compute-side ports keep the port budgets of section 6 in nanoseconds, and
  ``clk_fab`` stays at 20 ns.
* The views of the grade are in ``views/berm_sec_133/`` (LEF, Liberty per
  corner and the mode SDCs), written by ``make grade-views`` from the routed
  grade and the sign-off extraction. Those of 1.4 stay in ``views/``. The
  SDCs set ``clk_comp`` to 7.5 ns and the crossing and reset bounds to
  7.5 ns in both modes.
* Every pin keeps its name, direction, use, layer, shape and place, supply
  pins included, and the outline is that of 1.4 (``make grade-pins`` compares
  the grade's LEF with the 1.4 LEF). The antenna figures of 271 pins differ
  in the views of run G12, since the wires behind them are new, and so do
  the Liberty capacitances of 272 of the 274 ports (by -0.123 to +0.194 pF
  at the slow corner).
* The timing models change with the new layout. The figures below are from
  ``check_lib.py`` on the grade's views of the release run G12, which equal
  the committed ones byte for byte.

========== =================== ================== ================================== =====
View       ``clk_comp`` min    ``clk_fab`` min    Late clock to output, least,       Run
           period (ns)         period (ns)        median, greatest (ns)
========== =================== ================== ================================== =====
slow       6.956               4.280              3.947, 5.418, 6.201                G12
typ        4.361               2.795              2.614, 3.508, 3.914                G12
fast       2.949               1.954              1.743, 2.316, 2.554                G12
========== =================== ================== ================================== =====

The power at 7.5 ns (*berm-sec Specification*, section 18.5) is 9.505 mW
scanning, 6.135 mW stepping and 1.002 mW idle for the standard cells in run
G12, against 8.560, 5.636 and 1.073 mW of 1.4 at 8.333 ns. Idle is lower
than in 1.4 although the clock is faster, because the skid registers of the
sensor inputs now stand beside the sensor pins. The known limits of
section 9 hold for the grade as for 1.4.
