..
   ---------------------------------------------------------------------------
   r01_first_synthesis.rst    First synthesis, lane count and map reads
   ---------------------------------------------------------------------------

=========================================
R1 and R2: first synthesis and map reads
=========================================

1 First synthesis
=================

R1 synthesized the whole RTL of commit f9fdaa7 at ``LANES = 4``. The netlist
holds 47,323 cells with the seven macros, 7,303 flops and 1,519 clock gates,
and 99.7% of the flops sit behind a gate. The cells are spread over the units
as the table shows.

=============  =======  ==============
Unit           Cells    Area (um2)
=============  =======  ==============
``u_fusion``   15,296   281,159
``u_metrics``  12,957   516,722
``u_ilc``      9,248    418,110
``u_grid``     5,152    388,889
``u_ingress``  1,909    71,579
``u_regs``     1,695    35,571
``u_error``    718      9,505
``u_clock``    144      2,598
=============  =======  ==============

The count is 48% over the specification's estimate of 32,000. The fusion
lanes take the share that the plan expects, while MA/MSD and the ILC held
full-width multipliers for work that has at least 48 cycles a frame. R3
records the change that followed.

2 Lane count
============

At ``LANES = 3`` unit synthesis gives 10,950 cells for the fusion unit
against 13,509 at four lanes, so three lanes come nearer the estimate. The
fusion pipeline gives a latency of ``15P + 3`` cycles for the burst at idle,
which is 48 at four lanes and 63 at three. The specification admits three
lanes only once the arrival run shows 64 cycles or less on the routed
netlist. No routed netlist exists yet, so ``LANES`` stays at 4.

3 Map read paths
================

Placement of R1 missed 8.333 ns by 0.100 ns on 25 endpoints. Apart from one
history read, every failing path ran from a map macro's read data to the
grid's four corner registers:

::

    -0.093  u_grid  u_grid.u_map0.u_macro/A_DOUT[29]  u_grid.corner_data[0][3][29]$_DFFE_PP_/D
    -0.091  u_grid  u_grid.u_map0.u_macro/A_DOUT[29]  u_grid.corner_data[0][0][29]$_DFFE_PP_/D
    -0.083  u_grid  u_grid.u_map0.u_macro/A_DOUT[29]  u_grid.corner_data[0][2][29]$_DFFE_PP_/D

Each read bit drove four registers, which the placer cannot all put at the
pin edge, while the 512-word read leaves about 1 ns of the period. R2 (commit
62033b4) captures each read in one register at the macro pins and fills the
corners a cycle later. The correction is then ready after 19 cycles instead
of 18, within its 20. The remaining misses are the read itself into the
capture register, which the macros' early clock branch is planned to cover.

====  ===========  ==========  ===================
Run   WNS (ns)     TNS (ns)    Failing endpoints
====  ===========  ==========  ===================
R1    -0.100       -1.241      25
R2    -0.086       -0.295      5
====  ===========  ==========  ===================
