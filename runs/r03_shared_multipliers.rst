..
   ---------------------------------------------------------------------------
   r03_shared_multipliers.rst    Area of MA/MSD and the ILC
   ---------------------------------------------------------------------------

=============================================
R3: shared multipliers in MA/MSD and the ILC
=============================================

After R2, MA/MSD (12,924 cells) and the ILC (9,199 cells) held 47% of the
block's cells. Both did in one cycle work that has many cycles to spare. A
frame leaves the lanes at most every 48 cycles, and a bin's MA and MSD may
take 64. The frame squares, the square of the window sum and the learning
products were full-width multipliers, and the playback interpolated three
axes in parallel.

Commit fbec2d3 makes the frame squares and the learning products bit-serial,
squares the window sum three bits a step, forms the deviation from
``(S2 - ceil(S1^2 / N)) >> log2 N`` so that the root is 34 bits wide, and
interpolates one axis a cycle. The metrics FIFO keeps each value at its real
width. A bin now reaches the FIFO at most 51 cycles after its end, and the
unit testbenches of both units pass.

=============  =============  =============
Unit           R2 cells       R3 cells
=============  =============  =============
``u_metrics``  12,924         8,980
``u_ilc``      9,199          4,945
block          47,280         38,939
=============  =============  =============

Placement of R3 meets 8.333 ns with 0.004 ns to spare and no failing
endpoint. The worst paths are the history macro's read into its capture
register:

::

    0.004  u_metrics  u_metrics.u_hist_x.u_macro/A_DOUT[36]  u_metrics.hist_old_x[36]$_DFFE_PP_/D
    0.023  u_metrics  u_metrics.u_hist_x.u_macro/A_DOUT[38]  u_metrics.hist_old_x[38]$_DFFE_PP_/D

The die shrinks from 2,378 x 1,497 um to 2,346 x 1,478 um at 52.94%
utilization. The block stays 22% over the estimate of 32,000 cells. Of the
rest, 15,216 cells are the four fusion lanes. Note that the rounding of the
deviation is checked only by a bit-level model run outside the testbenches,
because no testbench result depends on that bit yet.
