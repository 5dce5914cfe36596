=========================
berm-sec Specification
=========================

.. contents::
   :depth: 1
   :local:


1 Design
--------

berm-sec is the reticle-to-wafer stage error compensator of a scanner's
motion-control ASIC. Each frame of 16 sensor words is corrected for encoder grid
errors, fused into 12 stage coordinates and reduced to the synchronization error
of the two stages in x, y and rz. Coordinates and errors go to the servo. During
an exposure scan the block also bins the x and y errors into moving average (MA)
and moving standard deviation (MSD) figures for the logger, and plays back and
learns a feedforward trajectory.

The block is one flat level on IHP SG13G2 with about 32,000 standard cells and
seven SRAM macros. The compute clock ``clk_comp`` runs at 120 MHz (8.333 ns) and
is set by the 512-word SRAM reads. The AHB-Lite register interface runs on
``clk_fab`` at 50 MHz, asynchronous to ``clk_comp``. Ports, registers and memory
windows are specified in *berm-sec Interface*.

The block contains the units below.

============== ======================================================= ======================================
Instance       Function                                                Clock
============== ======================================================= ======================================
``u_ingress``  skid FIFO, tag check, two-bank frame buffer             skid always on, rest branch gate
``u_grid``     map reads and bilinear interpolation for 8 heads        unit gate
``u_fusion``   ``LANES`` MAC lanes, coefficient reads, servo queue     branch gate
``u_error``    error former                                            branch gate
``u_metrics``  bin and window sums, square root, metrics FIFO          unit gate, output register always on
``u_ilc``      feedforward playback and learning                       unit gate
``u_regs``     AHB-Lite slave and register file                        fabric gate, compute branch gate
``u_clock``    root, branch and unit gates, wake, reset synchronizers  always on
============== ======================================================= ======================================

The six functional units are the grid correction, fusion, the error former,
MA/MSD, the iterative learning control (ILC) and the register file.
``u_ingress`` and ``u_clock`` serve all of them.

1.1 Frames and words
~~~~~~~~~~~~~~~~~~~~

A frame is 16 words with tags 0 to 15, sent in tag order. Every word is a signed
32-bit value with an LSB of 0.125 nm. The tags are assigned as follows.

====== ====================================
Tag    Source
====== ====================================
0..7   reticle-stage sensors
8..15  wafer encoder heads 0 to 7
====== ====================================

The sensor receivers start a frame every 80 ``clk_comp`` cycles (1.5 MS/s at
120 MHz). The last word of a frame arrives at most 32 cycles after its first,
with any gaps between. A frame that breaks this span is still processed and
counted, without the latency guarantee of section 3, and so are the frames
that wait in the lanes behind it.

1.2 Coordinates
~~~~~~~~~~~~~~~

Fusion produces 12 coordinates, numbered as below.

=========== ================================
Coordinate  Meaning
=========== ================================
0..5        wafer x, y, z, rx, ry, rz
6..11       reticle x, y, z, rx, ry, rz
=========== ================================

The servo stream carries coordinates 0 to 11 as tags 0 to 11 and then the
errors x, y and rz as tags 12, 13 and 14, in 15 consecutive cycles.


2 Arithmetic
------------

Every right shift that rounds is an arithmetic shift with round half up, so
``round(v, n) = (v + 2^(n-1)) >>> n`` with ``>>>`` rounding towards minus
infinity. ``sat_n`` clamps to the signed range of ``n`` bits. Every intermediate
value is exact at the widths given, so no sum can wrap.

2.1 Fusion
~~~~~~~~~~

Fusion uses an output-stationary arrangement. Each lane keeps its own
coordinates in place while every sensor word is broadcast to all lanes, in the
sense of the output-stationary systolic array of *Systolic Arrays Deep Dive*
(section "How Systolic Works: The Data Flow") and of the blog post on a 2x2 INT4
systolic array for Tiny Tapeout (section "Output-Stationary vs.
Weight-Stationary"). Here the words are broadcast rather than passed between
neighbours, because a frame has only 16 words and 12 results. Only 12 results
leave a frame, so the result output that limited the weight-stationary design
of *An AI Agent Designed a 2 MAC per Clock INT4 Accelerator for One Tiny
Tapeout Tile, Without Spending Money* (section "Why") is no bottleneck here.

``LANES`` is 4 (3 is allowed) and ``P = 12 / LANES`` is the number of passes a
word makes. In pass ``p`` lane ``l`` accumulates coordinate ``p * LANES + l``.
The coefficient RAM (``u_coef``, 64 x 64) holds the 12 x 16 matrix of signed
Q1.14 coefficients. The word at address ``tag * P + p`` holds the coefficient of
coordinate ``p * LANES + l`` in bits ``[16l+15:16l]``. This takes 48 words at
``LANES = 4`` and 64 at ``LANES = 3``. Unused words and lane bits are ignored by
the lanes and read back as written.

Each coordinate is computed as::

   acc[c]   = sum over t of coef[c][t] * word[t]        (52-bit signed)
   coord[c] = sat32( (acc[c] + 2^13) >>> 14 )

One product needs 48 bits and a sum of 16 needs 52, which also holds the
rounding constant. The words of tags 8 to 15 are the corrected words of
section 2.3 in a scan window and the raw words outside it.

2.2 Error former
~~~~~~~~~~~~~~~~

The error of each axis is the wafer coordinate minus the reticle coordinate
scaled by a quarter::

   e = sat18( w - ((r + 2) >>> 2) )        (34-bit intermediate)

The axes use the coordinate pairs below.

====== ======= =========
Axis   Wafer   Reticle
====== ======= =========
x      0       6
y      1       7
rz     5       11
====== ======= =========

The sum ``r + 2`` needs 33 bits at ``r = 2^31 - 1``. The 18-bit error is
sign-extended to 32 bits on the servo stream.

From release 1.2 a frame in which the error of x, y or rz saturates is counted
once in ``CNT_ERR_SAT``, however many of the three axes saturate. An axis
saturates where its 34-bit difference lies outside -2^17 to 2^17 - 1, so an
exact difference of -2^17 or 2^17 - 1 is not counted. Every frame that reaches
the error former is judged, inside and outside a scan window, and an aborted
frame reaches it never. The error former registers a clip flag with the
errors, and the counter takes it in the cycle in which the errors are valid,
one cycle after the frame is counted in ``CNT_FRAME``. A saturated error means
that the loop ran outside its linear range in that frame.

2.3 Grid correction
~~~~~~~~~~~~~~~~~~~

Two maps of 32 x 16 points hold the encoder corrections. Point ``(i, j)`` is at
address ``j * 32 + i``. ``u_map0`` holds heads 0 to 3 and ``u_map1`` heads 4 to
7, with head ``h`` as a signed 16-bit value in bits ``[16(h%4)+15:16(h%4)]``.

The position is the previous frame's coordinates 0 and 1. It is updated by every
frame, scanning or stepping, and is zero after a compute reset. ``s`` is
``GRID_SHIFT`` (8 to 24). For each axis::

   rel    = pos - origin                                  (33-bit signed)
   rel < 0            : cell = 0,          weight = 0
   rel >> s >= last+1 : cell = last,       weight = 256
   otherwise          : cell = rel >> s,   weight = (rel >> (s-8)) & 255

``last`` is 30 for x and 14 for y, so the far edge point is reached exactly with
weight 256 and no read leaves the map. With the four corners
``c00 = map(cx, cy)``, ``c10 = map(cx+1, cy)``, ``c01 = map(cx, cy+1)`` and
``c11 = map(cx+1, cy+1)``, each head is interpolated as::

   v   = c00*(256-wx)*(256-wy) + c10*wx*(256-wy) + c01*(256-wx)*wy + c11*wx*wy
   cor = sat16( (v + 2^15) >>> 16 )                       (33-bit v)

The correction of head ``h`` is added to the word of tag ``8 + h`` as it leaves
the frame buffer, ``sat32(word + cor)``, only in frames inside a scan window.
Outside a window the words pass unchanged.

2.4 Widths
~~~~~~~~~~

The table below collects the widths that the datapath must hold.

======================== ============== ==========================================
Quantity                 Width          Reason
======================== ============== ==========================================
fusion accumulator       52 bits signed 16 products of 32 x 16 bits, plus rounding
grid ``rel``             33 bits signed difference of two 32-bit values
grid sum ``v``           33 bits signed 2^15 x 2^16
error intermediate       34 bits signed ``w`` minus a 31-bit quarter
bin sum S1               22 bits signed 16 errors of 18 bits
bin sum S2               40 bits        16 squares of 2^34
window sum S1            31 bits signed 512 bins
window sum S2            49 bits        512 bins
MSD radicand             61 bits        ``N * S2`` with ``N`` up to 8192
ILC difference           17 bits signed difference of two 16-bit entries
======================== ============== ==========================================


3 Pipeline and latency
----------------------

3.1 Lane pipeline
~~~~~~~~~~~~~~~~~

The lane pipeline has the stages below, followed by the servo output register.
No stage may be added.

======= ====================================================================
Stage   Work
======= ====================================================================
M0      issue, RAM address ``tag * P + p`` driven, frame-buffer select registered
M1      coefficient RAM read, data and word into each lane's operand registers
M2      radix-4 Booth partial products of 32 x 16, compressed to carry-save
M3      52-bit accumulate into accumulator ``p`` of the lane
R       round, saturate, into the output register or the queue behind it
======= ====================================================================

Word ``t`` of the current bank may issue once the bank holds more than ``t``
words, and it issues ``P`` consecutive passes. Words 8 to 15 of a window frame
also wait for the grid correction to be ready. Word 0 loads the accumulators
instead of adding, and a zero coefficient holds the lane's M2 registers and its
accumulator (word 0 then loads zero). The output register is the head of the
servo queue, so a rounded coordinate reaches it in the cycle after R when the
queue is empty. Coordinates leave as soon as coordinate 0 is rounded, and the
three errors follow tag 11 with no gap.

3.2 Latency
~~~~~~~~~~~

Latency is counted from the cycle in which a frame's last word is valid at the
sensor port to the cycle in which its tag 11 is valid at the servo port. The
limit is 64 cycles. The worst case is a 16-word burst that arrives at idle. The
table below follows it cycle by cycle, with cycle 0 the cycle of word 0 at the
port.

=============== ========== ========== =====================================================
Cycle           LANES = 4  LANES = 3  Event
=============== ========== ========== =====================================================
0               0          0          word 0 at the port, written into the skid, ingress
                                      wake register set by the same edge
1               1          1          root enable register set
2               2          2          first gated edge at the end, word 0 into the frame
                                      buffer
3               3          3          M0 of word 0, pass 0
3 + tP          3 + 3t     3 + 4t     M0 of word t, pass 0 (issue-bound, the skid holds
                                      at most two words)
15              15         15         word 15 at the port
3 + 15P         48         63         M0 of word 15, pass 0
7 + 15P         52         67         R of coordinate 0
8 + 15P         53         68         tag 0 at the servo port
19 + 15P        64         79         tag 11 at the servo port
=============== ========== ========== =====================================================

The latency is therefore ``15P + 4``, which is 49 cycles at ``LANES = 4`` and 64
at ``LANES = 3``. The two wake registers cost one cycle, because the first is
loaded by the edge that writes the skid. A running block issues word 0 two
cycles after it arrives and gives ``15P + 3``. One more register anywhere on
this path adds a cycle. ``LANES = 4`` absorbs that, but ``LANES = 3`` has no
margin and may only be chosen once the arrival run shows 64 or less on the
routed netlist. The exact cycle count of the RTL is measured by the testbench's
arrival run, and that figure replaces this derivation.

The lane count was decided on a three-lane build routed in a folder of its own
(run L3 of the layout runs). On its final netlist the arrival run gave 63
cycles and every run but one stayed at 64 or less. The limits run gave 69,
on the burst frame that follows a frame whose word 15 comes past the span,
because the three-lane issue of that frame ends 12 cycles later than at four
lanes. Four lanes give 49 cycles on the same frames, in which word 15 alone
comes late, and at most 50 cycles wherever word 15 alone breaks the span, so
``LANES`` stays 4. Where earlier words come late as well, no lane count keeps
the bound for the frames behind (section 1.1).

The span rule keeps frames apart in the lanes. A frame whose word 0 comes at
cycle 0 and whose words 1 to 15 come at cycles 18 to 32 issues word 1 at cycle
20 and its last pass at ``20 + 15P - 1``, which is 64 at ``LANES = 4`` and 79 at
``LANES = 3``. The next frame's word 0 cannot issue before cycle 82, so no frame
waits for another, and the late frame's own latency is ``15P + 1`` (46 and 61).

The grid correction is requested at M0 of word 0 at the latest and is ready at
most 20 cycles later. Word 8 issues ``8P`` cycles after word 0, which is 24 or
32 cycles, so the lanes do not wait for it in a frame that keeps the span rule.

3.3 Throughput
~~~~~~~~~~~~~~

A frame uses ``16P`` issue cycles (48 or 64) of its 80. The workload run
measures the mean cycles between frames leaving the servo stream, which must not
exceed 80 at the sensor rate.


4 Frame input
-------------

The ingress takes one word a cycle from the skid and checks its tag against the
expected tag ``E``, which is 0 between frames. The outcomes are as follows.

================================ =========================================================
Case                             Outcome
================================ =========================================================
tag = E                          word written at index ``tag``, ``E`` advances, 15 wraps to 0
tag != E, frame incomplete       frame aborted (counted), then a tag 0 starts a new frame in
                                 the same bank and any other tag is dropped (counted)
tag != E, between frames         word dropped (counted)
================================ =========================================================

An aborted frame produces no output and no bin. A repeated tag 15 after a
complete frame is a drop, not an abort. Two banks alternate, and word 0 of a
new frame waits until the next bank has been released by fusion. ``sns_ready``
is low in compute reset and when the skid is full, and the frame timing never
fills the skid.

A frame whose word 15 comes more than 32 cycles after its word 0 is counted
once in ``CNT_SPAN`` and processed normally. Both words are timed at the
port, so the cycles that a word waits in the skid do not count. An incomplete frame whose word 0
came more than 32 cycles ago is stale. It is aborted only when a coefficient
access waits for it (section 9.1).


5 Scan window and strobes
-------------------------

``seq_scan_start`` and ``seq_scan_end`` are synchronous to ``clk_comp``. Each
rising edge sets a flag on the always-on branch, so a strobe held for several
cycles counts once and a strobe at idle is kept until the gated side runs. Of
two flags set in different cycles only the older is shown to the ingress,
which takes what it is shown at every edge of its own clock. A flag is cleared
on the edge that takes it, and a rising edge in that cycle sets it again.
Every edge therefore acts once and in port order, whatever its spacing from
the edge before. ``make grade-strobe-proof`` proves this of the clock side by
k-induction for any input sequence: a flag is shown exactly while an edge
waits, what is shown is the oldest edge (a start and an end of one cycle
together), at most two edges wait, and each is taken on the next edge of
``clk_comp`` or, with the clock gated, the one after it. The proof takes
from the ingress's RTL that it uses the flags that it is shown on each edge
of its clock.

Taken strobes act while the ingress is between frames, that is before the next
word 0 is written. Strobes taken in mid-frame act at the next word 0, in the
order and number in which they came. An end among them is counted in
``CNT_END_IGNORED`` as it is taken if the strobes before it leave no scan
open. A word 0 that aborts an incomplete frame takes the pending strobes as a
word 0 between frames does, so they act on the frame that it starts. A start
and an end in one cycle act as a start alone, and no end is counted. The
rules for each strobe are given in the table below.

===================== ===========================================================
Strobes taken         Action
===================== ===========================================================
start                 end the open scan, if any, then start a scan
end, scan open        end the scan
end, no scan open     ignored, counted in ``CNT_END_IGNORED``
===================== ===========================================================

Starting a scan sets the window and owes a first-frame flag. Ending a scan
clears both, so a scan that ends before any of its frames completes has no
effect downstream. A frame carries the window flag as it stood at its word 0,
and the first-frame flag if one is owed. The first-frame flag is cleared when
that frame completes, so after an abort it moves to the next frame.

When a scan ends between frames, the ingress closes it downstream with one
``scan_close`` pulse once fusion and the error former are idle. If a word 0
comes first, the pulse is not sent and that frame's flags close the scan.


6 MA/MSD
--------

The metrics unit receives each frame's errors with its window and first-frame
flags. It acts in this order: a first frame or a stepping frame ends an open
scan, a first frame starts a scan, and a window frame of an open scan is
accumulated. ``scan_close`` also ends an open scan.

A scan takes ``f`` (``F_LOG``, 0 to 4) and ``w`` (``W_LOG``, 0 to 9) at its
start. A bin holds ``F = 2^f`` frames, the window ``W = 2^w`` bins and
``N = F * W`` frames. Each window frame adds ``ex``, ``ex^2``, ``ey``, ``ey^2``
and ``erz`` to the bin sums.

At the end of bin ``n`` of the scan (counting from 0 without limit), slot
``n mod W`` of each history macro is read and then written with the new bin
sums, so ``W = 512`` works on one address. The new bin is added to the window
sums, and the bin read from the slot is subtracted only when ``n >= W``. The
window sums are cleared at scan start, so nothing from an earlier scan is ever
subtracted. A history word holds S1 in bits ``[21:0]`` and S2 in bits
``[61:22]``.

From bin ``n = W - 1`` on, each bin produces four words, with
``L = f + w = log2 N``::

   MA  = (S1w + N/2) >>> L
   MSD = isqrt(N * S2w - S1w^2) >> L          (isqrt is the exact floor)

The words leave in the order MA x, MSD x, MA y, MSD y (``met_tag`` 0 to 3), each
with ``n mod 512`` in ``met_data[31:23]`` and the 23-bit two's-complement value
in ``met_data[22:0]``. The radicand is never negative because the window sums
cover exactly ``N`` frames.

A scan that ends drops its partial bin and reports its count of complete bins,
saturated at 1023, to the ILC. The bin index given to the ILC also saturates at
1023. One bin's arithmetic, both square roots included, ends within 64 cycles,
and the input holds one more bin's sums.

The words wait in 33 places, an output FIFO of eight bin slots of four words
(32 words) and the output register, which is on the always-on branch. A word is
held from the cycle in which its bin is written into a slot until the logger
takes it from the output register on ``met_valid & met_ready``. A bin is written
into a slot whole, and the slot becomes free when the fourth word of its bin
moves into the output register. When a bin's square roots are done, the bin is
written if at least four of the 33 places are free, that is with at most 29
words held, and it is otherwise dropped whole and counted in ``CNT_BIN_DROP``,
so the logger never sees part of a bin. A word that the logger takes in the
cycle of this test still counts as held. The test is the same as asking for a
free slot, because while all eight slots are taken the output register holds a
word and at most three words of the oldest slot have left it, so 30 to 33 words
are held.


7 Iterative learning
--------------------

7.1 Playback
~~~~~~~~~~~~

Each ILC page entry holds x in bits ``[15:0]``, y in ``[31:16]`` and rz in
``[47:32]``. Bits ``[63:48]`` are ignored (interface, section 5). At scan start
the ILC takes the playback page (``ILC_PAGE``), learning enable, gain and lead.
The other page is the learning page.

Each window frame with bin index ``b`` (limited to 511) and frame index ``k``
within its bin gives one feedforward word, per axis::

   ff = sat16( P[b] + (((P[b+1] - P[b]) * k + F/2) >>> f) )   for b < 511
   ff = P[511]                                                for b = 511

``F/2`` is 0 at ``F = 1``, so ``ff = P[b]``. The entries ``P[0]`` and ``P[1]``
are read at scan start and ``P[b+1]`` at each new bin ``b`` below 511. Every
frame from bin 511 on plays ``P[511]``, in a scan with or without learning.
Every scan that completes a bin beyond 511 counts ``CNT_OVERRUN`` once, at the
end of its bin 512, whether it learns or not.

``ff_valid`` pulses once for each window frame, at most ``P + 8`` cycles after
the cycle in which that frame's tag 0 is valid at the servo port. This is 11
cycles at ``LANES = 4``, the cycle of the frame's tag 11, and 12 at
``LANES = 3``. The servo stream and the error former both run in step from the
lanes' round stage, so a frame's errors reach the metrics unit ``P`` cycles
after its tag 0, and the frame reaches the ILC 2 cycles later. The ILC then
takes the cycles below, which depend on the frame. The third column gives the whole delay after tag 0 at
``LANES = 4``.

========================================= ====== =========== ==========================================
Window frame                              ILC    Tag 0 to    Work in the ILC
                                                 ``ff``
========================================= ====== =========== ==========================================
first frame of a scan                     6      11          reads ``P[0]`` and ``P[1]``, ``ff = P[0]``
first frame of bin ``b``, ``0 < b < 511`` 5      10          reads ``P[b+1]``, ``ff = P[b]``
frame ``k > 0`` of bin ``b < 511``        5      10          x, y and rz interpolated in turn
frame of bin ``b >= 511``                 2      7           ``ff = P[511]``, no read
========================================= ====== =========== ==========================================

A page read returns in two cycles and is registered before use. Playback reads
come first on both page macros, before learning, the tail copy and the bus, so
they never wait. Window frames reach the ILC at least ``16P`` cycles apart, so
each frame's pulse has left before the next frame arrives.

7.2 Learning
~~~~~~~~~~~~

At the end of bin ``b`` of a learning scan, with ``b <= 511`` and ``b >= lead``,
entry ``e = b - lead`` of the learning page is written, per axis::

   mean = (S1 + F/2) >>> f
   L[e] = sat16( P[e] + ((gain * mean + 2^11) >>> 12) )

``gain`` is signed Q3.12 and ``S1`` is the bin's error sum of that axis. No
entry is written for ``b < lead``, so learning never wraps to the end of the
page. Bin 511 is the last bin learned, and the bins beyond it are counted as in
section 7.1.

7.3 Swap and tail copy
~~~~~~~~~~~~~~~~~~~~~~

When a learning scan with ``B`` complete bins ends, the pages swap at once,
after the last learning write, and ``ILC_PAGE`` toggles. The tail is taken at
the end of the scan with that scan's lead. The entries from
``max(0, min(B, 512) - lead)`` to 511 are then copied in ascending order from
the old playback page into the new one. Learned and copied entries together
cover the page exactly. Until entry ``e`` is copied, a playback read of ``e`` is
taken from the old playback page, so a scan may start during the copy. The copy
moves one entry every four cycles in which playback and learning leave the
macros free, so 511 entries take about 2,050 cycles. A new learning scan writes
at most one entry a bin, so the copy always reads an entry before it can be
overwritten. ``STATUS[1]`` is high during the copy. A scan without learning
neither swaps nor copies.

A learning scan that ends during a copy swaps at once as well, and a copy read
then in flight is dropped. The copy restarts at the new tail and runs to entry
511, writing an entry only into a page that lacks it, and the entries that the
cut-short copy had not reached are still copied into the page that lacks them.
Reads of an entry that the copy will still write go to the other page. When the
copies end, the new playback page holds the learned entries and above them the
entries that the scan played, and the old playback page holds every entry that
the scan played. The copy keeps five turn points for chains of copies cut short.
Each scan of a chain must learn fewer entries than the one before and end before
the copy has passed the point where the copy before it started, so the chain is
bounded by the copy's rate against the least frame spacing of 48 cycles. A
search of a model of the copy (``grade/copy_bounds_search.py``, every chain of
up to seven scans) needs four turn points, reached when ``ILC_LEAD`` changes in
a one-frame scan so that the last scan copies from entry 0, and three with the
settings unchanged at the nominal timing; with the copy at half its rate it
needs five. The testbench's chains reach four (``copy_chain``), and an assertion
flags a push onto a full set in simulation. The search is not a proof about the
RTL.

The cases below fix the copy range.

====================== ============== ====================
Scan                   Learned        Copied
====================== ============== ====================
600 bins, lead 8       0 to 503       504 to 511
100 bins, lead 0       0 to 99        100 to 511
3 bins, lead 8         none           0 to 511
====================== ============== ====================


8 Idle and wake
---------------

The root clock gate on ``clk_comp`` is enabled by one wake register. The
register is set by any wake term or strobe flag, and it stays set until a
hold-off counter, loaded with ``IDLE_HOLDOFF`` (16 to 65535 cycles, default 256)
by every wake term, has counted down to zero. The wake terms are the registered
busy flags of the units, a word in the skid, a metrics word waiting with
``met_ready`` high, and a synchronized AHB request or acknowledge. A unit stays
busy while it has any work pending, through the cycle of its last output pulse.
A partly received frame is not busy work.

A word that arrives at idle is taken by the always-on skid, so ``sns_ready``
stays high and the frame keeps the latency limit (section 3.2). Every enable
term comes from a register, so the enable path has a full period less the
tree's insertion delay.


9 Special cases
---------------

9.1 Memory access from the bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bus reaches every macro except the two histories. A coefficient access is
performed only when no frame is in the lanes. If it waits while the current
bank holds a stale incomplete frame, that frame is aborted and counted, and the
access goes ahead. A map or page access is performed in a cycle in which the
owning unit does not use that macro. A frame may use a mix of old and new map
words while a map is loaded, so maps, coefficients and pages are loaded while
the stage is parked. The interface document gives every outcome.

9.2 Resets
~~~~~~~~~~

Each domain can be reset alone. Both resets are asserted asynchronously and
released through two flops of their own clock. No port accepts a transfer while
the logic behind it is in reset. The outcomes are summarized in the table below
and given per port in the interface document.

================== =================================================================
Reset              Effect
================== =================================================================
``rst_comp_n``     compute state, configuration and counters to reset values,
                   frames and bins in flight lost, ``ILC_PAGE`` back to 0, macro
                   contents kept except a word written in the cycle of the reset,
                   ``sns_ready`` low, bus accesses end with ERROR until the
                   compute-ready flag has crossed again
``rst_fab_n``      AHB slave reset, ``ahb_hreadyout`` low until release, a transfer
                   started in reset or caught in its data phase ends with ERROR
                   after release (one caught in the cycle of its OKAY ends with
                   that OKAY), frames continue
================== =================================================================

9.3 Test mode
~~~~~~~~~~~~~

In shift mode ``test_mode`` and ``scan_en`` are 1, both clocks run at 40 ns, and
every clock gate is open through its test enable. ``test_mode`` bypasses the
reset synchronizers in shift and capture. The macros are disabled while
``scan_en`` is 1, so shifting never writes them. Eight scan chains are inserted
after placement, each within one clock domain and balanced within it, and no
chain ends on the first stage of a synchronizer. In the RTL ``scan_in`` is
unused and ``scan_out`` is 0.


10 Power
--------

Power is standard-cell power from the testbench's scanning (workload), stepping
and idle runs. Stepping must stay under 70% of scanning and idle under 15%, and
at least 92% of flops must sit behind a clock gate.

The budget below gives each part's share of scanning power. It is an estimate
from flop counts and the gating plan, to be replaced by the figures of the
trial netlist.

=================================== ========== ========== ======
Part                                Scanning   Stepping   Idle
=================================== ========== ========== ======
clock root, trunk, always-on        12 %       12 %       4 %
``u_ingress`` frame logic           6 %        6 %        0 %
``u_fusion``                        34 %       34 %       0 %
``u_error``                         1 %        1 %        0 %
``u_regs``                          3 %        3 %        2 %
``u_grid``                          14 %       0 %        0 %
``u_metrics``                       20 %       0 %        0 %
``u_ilc``                           8 %        0 %        0 %
leakage                             2 %        2 %        2 %
total                               100 %      58 %       8 %
=================================== ========== ========== ======

The ratio is a quotient, so the parts that run in both modes may take at most
2.33 times the scanning-only units. If the grid, metrics and ILC units come in
below their shares, the common parts must come down in proportion. The
scanning-only units do about a tenth of the lanes' arithmetic a frame, so most
of their share is the clock of their branches, which stays open through the
window. For this reason the common parts are gated hard. Ingress, fusion, the
error former and the register file each sit behind a branch gate that opens
only for work, each accumulator has its own enable, the Booth digits are
registered, and a zero coefficient holds the lane. The testbench matrices
follow a real sensor geometry, which is mostly zeros. No logic is added to
reach the ratio.

The flop estimate is about 7,400. Counting every always-on flop and every
ungated fabric flop as ungated (about 215), about 97% sit behind a gate.

Release 1.1 and every later release have their own power targets, set
against release 1.0 (run R7) at the same testbench runs, windows, matrix,
corner and extraction: scanning at most 12.48 mW (15% below R7's
14.684 mW), and stepping and idle no higher than R7's 7.664 and 1.171 mW.

The routed netlists of release 1.0 (run R7, commit 4699ed4), release 1.1
(run R9, commit ef1dd12) and release 1.2 (run E2, commit 9ae45e9) give the
standard-cell power below, in mW, from the
same runs, windows and matrix, at the typical corner with the sign-off's
extraction.

=================== ========= ========= ========= =========
Run                 Scanning  Stepping  Idle      Gated
=================== ========= ========= ========= =========
R7, release 1.0     14.684    7.664     1.171     99.7%
R9, release 1.1     8.550     5.629     1.070     99.4%
E2, release 1.2     8.558     5.635     1.072     99.4%
=================== ========= ========= ========= =========

In R9 idle is 12.5% and stepping 65.8% of scanning, and 7,165 of the 7,205
flops sit behind a gate. The ratios are nearer their limits than in R7,
because the clock power that release 1.1 removed was mostly that of the
scanning-only units. The clock tree takes 2.92, 1.45 and 0.47 mW of R9's
figures, and the clock gates 0.39, 0.19 and 0.01 mW, against 6.65, 2.45 and
0.51 mW and 2.64, 1.16 and 0.08 mW in R7. The hand-off power report gives
each run's split by class and unit with the activity that it came from.

Register-level gates are inferred by synthesis with a weight on power, which
puts every register of one enable behind one gate and lets layout build the
tree behind it (section 13). The 1.0 netlist split each enable over gates of
at most eight registers, the library's fan-out limit, so 1,488 gates served
182 enables, and their clock pins and the leaf buffers that fed them ran in
every cycle of their unit.


11 Sizes and margins
--------------------

11.1 Area and outline
~~~~~~~~~~~~~~~~~~~~~

The kit's 512x64 macro measures 784.48 x 191.34 um (150,102 um2) and the 64x64
macro 784.48 x 64.36 um (50,489 um2). Six of the first and one of the second
take 951,100 um2.

The first cell estimate is 650,000 to 740,000 um2 (32,000 to 37,000 cells with
the tie cells of the macros). The core area is ``(cells + macros) / 0.53`` on a
1.6:1 outline, which gives the figures below.

=============== ============== ====================== ===============
Cells (um2)     Core (um2)     Core W x H (um)        Spine (um)
=============== ============== ====================== ===============
650,000         3,020,900      2,199 x 1,374          630
740,000         3,190,800      2,259 x 1,412          691
=============== ============== ====================== ===============

Utilization counts the cells that placement starts with, after scan insertion,
and the macros. The outline still budgets one tie cell for each tied macro
pin (table below), although placement now shares each tie among up
to four macro pins or eight cell pins (1,504 ties in R7 instead of 3,852 in
R6). The outline, and the die area that the limits hold, are kept. The first synthesis replaces the estimate, and the outline is
derived from it. The spine is the core width less two macro widths, and 80 um
less between the macros' 40 um halos.

The frozen netlist (section 14.1) gives the outline below at 53% utilization.
The die adds a 10.08 um margin at the sides and 11.34 um at the bottom and top.
Later netlists keep this outline (``CORE_OUTLINE`` in the layout settings),
so that the LEF outline, the die area and the pin regions stay as planned
for the chip. A pin's place within its region follows placement. The release
1.1 netlist has 37,669 cells and starts placement at 51.64%, with the ties
shared.

================================ ===================
Item                             Value
================================ ===================
Cells after synthesis            38,939 (687,856 um2)
Scan flops, added area           104,872 um2
Tie cells of the macros          47,218 um2
Macros                           951,104 um2
Utilization                      52.92%
Core                             2,325.60 x 1,455.30 um (1.598:1)
Die                              2,345.76 x 1,477.98 um
Spine between the macros         756.32 um
================================ ===================

11.2 Timing margins
~~~~~~~~~~~~~~~~~~~

The 512x64 read takes 6.4 to 6.6 ns at the slow corner. With 0.25 ns of setup
uncertainty, a 5% derate on the 6.6 ns read (6.93 ns) and about 0.15 ns of
register setup, about 1.0 ns of the 8.333 ns period is left for the wire to the
capturing register. Every macro's data output therefore goes straight into a
register placed at its pin edge. The 64x64 read takes 5.2 ns and leaves about
2.5 ns.

The macros are clocked from their own short branch, tapped right after their
unit or branch gate, with a target of 0.9 ns ahead of the registers at the slow
corner. This adds to the read budget and covers most of the macro input hold.
The hold budget on the macro inputs is given below, as the minimum data-path
delay ``hold + 0.05 ns - early clock``.

========== ========= =========== ============ ============
Pin        Corner    Hold (ns)   Early (ns)   Needed (ns)
========== ========= =========== ============ ============
A_DIN      slow      1.05        0.90         0.20
A_ADDR     slow      0.85        0.90         0.00
A_DIN      fast      0.41        0.45         0.01
========== ========= =========== ============ ============

The fast-corner offset assumes the branch delay halves at the fast corner. The
fast corner pairs the cells' fast_1p32V_m40C view with the macros'
fast_1p32V_m55C view, the only fast view of the macros. The launching register's
clock-to-output covers these figures, and hold buffers on macro inputs cover the
pins where the branch falls short, within 500 cells. In the routed block of
run R7 each macro is clocked by its own copy of its unit gate on the root gate
output, 1.09 to 1.28 ns ahead of its read registers at the slow corner.

The block keeps at least 30 ps of hold slack in every mode at every corner,
port paths included, because the chip's clock tree and parasitics move hold
at the ports and inside the block, and the block's views cannot show that.
The flow repairs hold to 0.1 ns on estimated wires and then, once the block
is routed, to 0.06 ns on extracted wires. The estimate put the long wires
from the scan ports up to 0.12 ns slower than extraction, which is why R6
ended at +0.013 ns on ``scan_in[0]``. R7 ends at +0.089 ns at the fast
corner, with 341 hold buffers, and R9 at +0.075 ns, with 337.


12 Floorplan
------------

The six 512x64 macros stand in three rows, one against the west side and one
against the east side of the core in each row. This leaves a central spine
through all rows for north-south routing, the clock trunk and the north and
south pins. The macros are placed as follows.

===================== ============ ============ ============
Row                   West         East         Pins face
===================== ============ ============ ============
north edge            ``u_map0``   ``u_page0``  south
second                ``u_map1``   ``u_page1``  north
below the second      ``u_coef``                south
south edge            ``u_hist_x`` ``u_hist_y`` north
===================== ============ ============ ============

The channel between the first two rows holds the grid and ILC logic, with both
rows' pin edges facing it. ``u_coef`` sits directly below ``u_map1`` so that the
spine stays open. Its data outputs run along its pin edge, 16 bits a lane in
about 170 um each, and the lanes stand in a row along that edge, each opposite
its own pins. The main channel below holds the ingress at the west, the lanes at
the west and centre, and the error former and servo registers at the east. The
metrics logic, the AHB slave and the register file sit in the lower part of the
main channel, with the metrics output registers at the south pins.

Pins are placed by side as below.

========= ==================================================================
Side      Pins
========= ==================================================================
west      sensor stream, on the main channel
east      servo stream on the main channel, feedforward on the grid and ILC
          channel
south     AHB-Lite, metrics stream, ``clk_fab``, ``rst_fab_n``, on the spine
north     strobes, test pins, ``clk_comp``, ``rst_comp_n``, on the spine
========= ==================================================================

Metal1 to Metal5 carry signals. The power grid uses Metal1 rails, TopMetal1
vertical straps as the supply pins, and Metal5 horizontal straps over every
macro that cross both of its Metal4 supply bands. ``u_coef`` has its VDD band
within 39 um of its pin edge and its VDDARRAY band 45 to 64 um from it, so its
straps are placed for that macro. VDDARRAY joins VDD. TopMetal2 is not used.


13 Clock structure
------------------

``clk_comp`` enters at the north edge of the spine and runs to the root gate at
the centre of the core. The always-on registers other than the skid and the
metrics output register form one cluster beside the root gate. They are the
strobe registers and flags, the hold-off counter, the wake register, the reset
synchronizers and the compute-side synchronizers of the register file.

Below the root gate, branch gates feed the ingress, fusion, the error former and
the compute side of the register file, and unit gates feed the grid, metrics
and ILC units. A unit gate is open inside a scan window, while its unit is
still busy after the window, and for a bus access to its macros. Synthesis
infers register-level gates from the enables below the branch and unit gates,
one gate for each enable (191 gates in release 1.1, against 1,488 in 1.0). A gate
with more than eight registers gets its own tree, which runs only while the
gate is open.
Each macro is clocked by its own copy of its unit gate, with the same enable
and test enable, on the root gate output, so that its clock is not held back
by the levels that the tree builds above the unit gates.

``clk_fab`` drives a few ungated registers (the transfer-in-progress flag, the
reset synchronizer, the acknowledge and compute-ready synchronizers and the
reset-window flop) and one gate for the AHB slave. That gate is enabled by
``ahb_hsel`` or by a transfer still in progress.

The tree is built from the kit's buffers and inverters to the rules below.
The kit's Liberty gives every output a fanout limit of 8, which the sign-off
applies to clock nets too, so a leaf cluster holds at most 8 sinks. Repeaters
stand at most 260 um apart. Register clock pins aim at 0.16 ns of slew at the
slow corner, and every clock net is held to 0.3 ns, which keeps the register
pins well inside the 150 ps that sign-off allows at the typical corner. With
the tree builder's stock slew aim (about 80 ps) and repeaters every 160 um,
the trees took 4,588 cells in R6. The insertion delay is not driven lower,
because the macros' early branches must stay 0.9 ns ahead of their read
registers (section 11.2). Each branch has a ``sg13g2_buf_16`` at most every
1,100 um.

The table below gives the trees at the slow corner in R6, R7 and R9 (release
1.1, commit ef1dd12). Tree
cells count every buffer and inverter of the tree, the macro branches
included, and gates count every clock gate. Levels count the buffers,
inverters and gates between the clock port and a register. The insertion
delay and skew are those of the registers, with derates. The R7 and R9
columns come from ``make measure``, which R6 predates.

============================ =============== =============== ===============
Item                         R6              R7              R9
============================ =============== =============== ===============
``clk_comp`` tree cells      4,512           1,843           1,733
``clk_comp`` gates           not read        1,486           202
``clk_comp`` levels          33              17 to 26        16 to 23
``clk_comp`` insertion (ns)  2.49 to 2.99    2.66 to 3.02    2.42 to 2.93
``clk_comp`` skew (ns)       0.49            0.36            0.51
``clk_fab`` tree cells       76              48              37
``clk_fab`` gates            not read        18              5
``clk_fab`` levels           16              9 to 10         10 to 12
``clk_fab`` insertion (ns)   1.25 to 1.28    1.04 to 1.08    1.15 to 1.18
``clk_fab`` skew (ns)        0.03            0.05            0.03
SRAM lead (ns)               0.95 to 1.13    1.09 to 1.28    1.00 to 1.19
Root enable setup (ns)       not read        +4.63           +5.03
============================ =============== =============== ===============

The root gate's enable, registered in ``u_clock``, reaches the gate with 5.03
ns of setup slack at the slow corner in R9, so the gate opens ahead of the
whole tree. The skew of ``clk_comp`` grew in R9, because a gate's registers
now sit one or two levels below it and the tree builder balances such
branches coarsely.

Skew is given by two measures, which differ only by the derate. Both take
the rising-edge arrivals at the clock pins of the ``clk_comp`` registers
(7,107 in R9, 7,124 in E2 and 1.3) at the slow corner, on the slow
extraction of the sign-off run, and give the spread between the earliest
and the latest. ``make measure`` (``scripts/measure``) takes the late
arrivals with the 5% derate of the sign-off's setup analysis, and is the
measure of the table above and of the README (0.510 ns in R9, 0.512 ns in
E2). The sign-off command's clocks check reports its own figure
(``clock_skew_ns``) without the derate (0.486 ns in R9, 0.488 ns in E2).
The release notes and run records name the measure beside each figure. The port registers stay within 0.32 ns of the mean, inside
the 0.5 ns that the sign-off allows with macros.


14 Verification
---------------

The self-checking testbench compares the ports against its own model of this
specification. Its runs are workload, stepping, idle, arrival, reset_comp,
reset_fab, ahb, limits, errors, strobes and ilc. Every run fails on a latency
over 64 cycles, and on a window frame whose ``ff_valid`` is missing, repeated or
later than section 7.1 allows. The workload run prints the mean cycles between
frames, and every run that completes frames prints its worst latency. The
reference model gives the exact values of every word at frame and scan level
and the latency formula of section 3.2.

14.1 RTL freeze
~~~~~~~~~~~~~~~

The RTL is frozen as of commit 3570b3f, the last commit that changed the
synthesized logic. The first whole sign-off of the routed block and the
project's own checks on it called for no further change of it. From the freeze
on, an RTL change needs a reason from a report, a review or a failing test,
named in its commit. Commit 8087f60 added the power-intent assertions of
section 14.2, which synthesis leaves out, and its netlist is unchanged.

14.2 Mutation survivors
~~~~~~~~~~~~~~~~~~~~~~~

Four drawn mutants survive the testbench. Each was applied by hand and run
through all eleven runs, with every port compared cycle by cycle against the
unchanged RTL, and none changes a port in functional mode. They are listed
below with the reason.

====== ================================================ ==================================================
Number Mutant                                           Reason no port changes
====== ================================================ ==================================================
14     ``u_hist_x`` macro enable stuck at 1             extra reads of an address whose word is captured
                                                        only in a cycle that reads it anyway
18     ``scan_active`` left out of the grid unit gate   no grid register or macro changes in a cycle that
                                                        the other enable terms leave out
97     ``window_second`` not reset                      loaded with 0 on the first edge in reset, before
                                                        anything that it drives can act
108    lane 2 zero-coefficient hold stuck at 0          the lane adds an exact zero product
====== ================================================ ==================================================

Mutants 14, 18 and 108 change only power, so the RTL states the power intent
in assertions, which the table below lists. Each fails every bench run that
reaches its case when its mutant is planted, and the sign-off runs the three
plants as faults of the bench. The sign-off's own mutant check simulates the
RTL without assertions, so it still counts these three as survivors.

============== ============================= ===============================================
Mutant         Assertion                     Statement
============== ============================= ===============================================
14             ``a_enable_on_access``        a macro's ``A_MEN`` is high only in a cycle
                                             that reads or writes it
18             ``a_grid_gate_needed``,       the grid unit gate is open exactly in the
               ``a_grid_gate_idle``          cycles that its enable terms name
108            ``a_zero_coef_hold``          a lane's product registers hold on a zero
                                             coefficient past word 0
============== ============================= ===============================================

Mutant 97 stays a survivor. In functional mode the reset is held for at least
two edges, and the gates are open in reset, so ``window_second`` is loaded
with the reset value of ``window_update`` before it can act. Only a reset
pulse shorter than a clock period in test mode, with frames flowing, leaves
it at 1 and moves a frame by one cycle. No specified behaviour covers that
case, so no test is written for it.

14.3 Estimates
~~~~~~~~~~~~~~

The figures marked as estimates in sections 10 and 11 rest on first estimates
and on SRAM timing views, and are replaced by the trial netlist, the first
synthesis and the first full pass.

The requirements plan about 32,000 cells, with the lane count as the main
lever. The synthesized sizes of the two lane counts are given below. Three
lanes come nearer the plan but miss the latency limit in the limits run
(section 3.2), so the planned size of the block is corrected to the four-lane
netlist, 38,939 cells, about 22% over the first estimate. Release 1.1
synthesizes the same RTL with a weight on power into 37,669 cells (run R9),
since 1,297 fewer clock gates are needed.

======= ========= ============ ============================ ===========
Lanes   Run       Cells        Worst latency (cycles)       Decision
======= ========= ============ ============================ ===========
4       R7        38,939       49                           kept
3       L3        36,101       69 (limits), 63 (arrival)    not taken
======= ========= ============ ============================ ===========


15 Release 1.2
--------------

Release 1.2 adds the saturated-error counter ``CNT_ERR_SAT`` (section 2.2)
and reads 0x02 in ``ID[15:8]``. Ports, every other register and stream,
latency and throughput are those of release 1.1. The change is made as an
ECO on the routed database of release 1.1 (run R9, commit ef1dd12), because
the chip already plans with that block's LEF.

15.1 Logic change
~~~~~~~~~~~~~~~~~

The RTL change touches four modules, as listed below.

=================== ===========================================================
Module              Change
=================== ===========================================================
``u_error``         register ``error_clipped``, reset to 0, loaded in every
                    clock of the unit with ``coord_done`` and any axis's clip
                    flag, so it is high in exactly the cycle of
                    ``error_valid`` of a saturated frame
``u_regs``          counter 7 at offset 0x05C with the rules of the other six,
                    a read-mux entry for it, and 0x02 in ``ID[15:8]``
``u_regs.u_slave``  register index 23 is mapped, so an access to 0x05C ends
                    with OKAY
top                 the clip event joins the events that open the register
                    file's branch gate, so the gate is open in the event's
                    cycle
=================== ===========================================================

The clip flag is a register output, so the branch gate enable keeps its full
period, as every enable term does (section 8). ``error_clipped`` has no
enable of its own and sits behind the branch gate of ``u_error`` beside
``error_valid``. The 16 counter registers share one register-level gate,
which synthesis infers from the counter's enable. The block then holds 7,222
flops and 192 inferred gates.

15.2 Frozen design
~~~~~~~~~~~~~~~~~~

The RTL, layout scripts, testbench and test cases of release 1.1 are not
edited, so ``make`` rebuilds R9's database exactly at the same thread count.
The RTL and testbench changes are patches in ``eco/``, which ``make``
applies to a copy in the build folder, and the locked testbench stays as it
is.

15.3 ECO steps
~~~~~~~~~~~~~~

The ECO is a scripted stage on the rebuilt 1.1 routed database, as follows.

1. The patched copy is synthesized with the script and settings of 1.1.
2. A target netlist is built from that netlist with the 1.1 test and clock
   structure. Every register is swapped for its scan twin, every register of
   1.1 takes its scan input of 1.1 by name, ``scan_out`` follows the last
   register of each chain, and each macro is clocked through its copy of the
   unit gate. Synthesis numbers its gates anew, so each gate takes the name
   of the 1.1 gate of its registers, a new gate a name of its own, and every
   numbered logic gate a name that no 1.1 cell holds.
3. The router's functional ECO takes the target netlist. It compares the
   signals at the inputs of registers, macros and ports, keeps every cell
   whose signal still serves, and brings in the cones that changed, with
   new cells beside their fan-in.
4. ``error_clipped`` joins the leaf net that clocks ``error_valid``. The new
   gate is fed from the leaf net that feeds the gate of counter 6, and gets a
   tree of the same cells (a driver and two leaves of eight registers, the
   library's fan-out limit).
5. Each new register is a scan flop on a buffered leaf of ``scan_en``, and
   joins the shortest compute chain, behind the nearest register of that
   chain that is not its tail. The chains stay balanced.
6. Nets that the new cones load past the fan-out limit are buffered, with
   every start cell and every untouched net held.
7. Every start cell is locked, fill is removed, and the new cells are
   legalized into free sites. Fill is placed again around them.
8. The changed nets are routed incrementally. Antennas are repaired by the
   router, hold is repaired on the extracted wires with the margin of 1.1,
   and the flow's report and GDS steps finish the layout.

15.4 Targets
~~~~~~~~~~~~

The ECO keeps every limit of release 1.1 and has its own sign-off
configuration. Its frozen table keeps the ports, pins, pin order, outline and
placement of the 1.1 database, and the clock tree except for the new
registers, their gate and its tree. The goals below were set from the plan
before the first ECO run, and the removed cells of the changed cones are
listed under the frozen exceptions.

======================= ========== ===========================================
Figure                  Goal       Basis
======================= ========== ===========================================
cells added             400 or     about 240 gates of the new cones, 2 leaf
                        fewer      buffers, ties and up to 50 hold buffers
nets rerouted           1,000 or   the nets of the new and changed cones and
                        fewer      the neighbours that the router moves
======================= ========== ===========================================

The review of the plan (design review, section 5) found the first basis low
for an import of whole cones. The run that signed off release 1.2 is given
in section 15.5.

15.5 Result
~~~~~~~~~~~

Release 1.2 is run E2, ``make signoff`` from a clean clone of commit 9ae45e9,
which gave ``SIGNOFF PASS`` for release 1.1 rebuilt and for the ECO, with
every own check of both. The ECO's figures are given below against the
goals of section 15.4.

======================= ========== ==================================
Figure                  E2         Goal
======================= ========== ==================================
cells added             372        400 or fewer
nets rerouted           992        1,000 or fewer
cells removed           204        listed under the frozen exceptions
cells moved or resized  0          none
======================= ========== ==================================

Setup slack is +0.580 ns at the slow corner, on the path into
``error_clipped``, and hold slack +0.095 ns at the fast corner. Power is
8.558, 5.635 and 1.072 mW in the scanning, stepping and idle runs. The
compute chains hold 1,018 (chains 0 to 4) and 1,017 (chains 5 and 6)
registers. The run record is ``runs/r10_eco_saturation.rst``.



16 Release 1.3
--------------

Release 1.3 puts spare cells into the base layers of release 1.2, so that a
fix found after the masks are made can be made in metal only. Function,
ports, pins, outline and every placed cell of 1.2 stay as they are. The
spares are placed on free sites of the routed 1.2 database (run E2, commit
9ae45e9), which the same run rebuilds. The plan below was fixed before the
release run. Its script is ``scripts/spares/plan.py``, which
``make spare-plan`` runs on the rebuilt 1.2 layout, and its output is the
committed plan ``flow/spare_plan.tsv``. Distances are Manhattan, from cell
centre to cell centre.

16.1 Kinds
~~~~~~~~~~

The kinds follow the logic of the block and what the 1.2 change needed. Most
logic cells of 1.2 are ``a22oi``, NAND, NOR, ``a21oi``, ``o21ai``, XNOR and
inverters (``make cells``). The 1.2 change added 17 flops, one clock gate,
94 ``a22oi``, 40 ``nand2``, 33 ``nand3`` and ``nand4``, 40 NOR gates, 19
inverters, 73 buffers and 17 hold buffers, among others. Every group has
one scan flop with reset, so that a new register can be made near any
logic. Groups come in two variants by the parity of their number. Variant A
holds a ``buf_8`` strong enough to drive a long ECO wire, a NOR, an XNOR and
an ``a21oi``. Variant B holds an ``a22oi``, an ``o21ai`` and a delay cell
for hold in their place. A dense group adds a second flop, a clock gate, a
mux and the other of ``a21oi`` and ``o21ai``. The content of each group is
given below.

======================== ====== ====== ======= ======= =======
Cell                     A      B      dense A dense B Inputs
======================== ====== ====== ======= ======= =======
``sg13g2_inv_1``         1      1      1       1       1
``sg13g2_buf_8``         1      0      1       0       1
``sg13g2_dlygate4sd3_1`` 0      1      0       1       1
``sg13g2_nand2_1``       1      1      1       1       2
``sg13g2_nor2_1``        1      0      1       0       2
``sg13g2_a21oi_1``       1      0      1       1       3
``sg13g2_o21ai_1``       0      1      1       1       3
``sg13g2_a22oi_1``       0      1      0       1       4
``sg13g2_xnor2_1``       1      0      1       0       2
``sg13g2_mux2_1``        0      0      1       1       3
``sg13g2_sdfrbp_1``      1      1      2       2       5
``sg13g2_slgcp_1``       0      0      1       1       3
spares                   7      6      11      10
tied inputs              16     16     30      30
``sg13g2_tielo``         2      2      4       4       0
cells in all             9      8      15      14
======================== ====== ====== ======= ======= =======

16.2 Groups
~~~~~~~~~~~

A group's centre lies on a 20 um grid inside the core, at least 23 um from
its edges. It stays outside every macro and its 40 um halo, and outside the
channel in front of each macro's pin edge, which is taken as 15 um past the
halo (the flow's own soft blockage there is 10 um deep), each widened by
3 um. It also stays 20 um further from these keep-outs, which is the
allowance for the group's own extent, and needs 30% free area within 20 um
of it.

Logic cells are all placed cells but fill, antenna diodes and macros (45,320
in 1.2). A greedy cover picks the centre that brings the most logic cells
within 180 um (the reach of 200 um less the allowance), until every logic
cell is covered, and then drops any group whose cells are all covered by
others. The cells of each group are placed on the free sites nearest its
centre, widest first, each one site clear of its neighbours. A group reaches
a cell when its farthest member lies within 200 um of the cell. The
following rules are then applied to the placed groups, and a group is added
or changed until all of them hold.

1. Every logic cell is reached by a complete group. Where a placed group
   spread further than the allowance, a group is added for the cells left
   out.
2. Every logic cell has 20 logic spares and 2 spare flops within 450 um,
   enough for a fix of about 20 gates and 2 flops. Groups are added where
   cells fall short.
3. At least 85% of the cells of each unit where a fix is likeliest are
   reached by a dense group. The standard group that reaches most of the
   missing cells is made dense and placed again.

The units where a fix is likeliest are the register file (``u_regs``), the
error former (``u_error``), the control of metrics (``u_metrics``),
learning (``u_ilc``) and ingress (``u_ingress``). The register file and the
error former take every change of the bus map and of the error rules, as the
1.2 change did. The others hold the control state machines of scans, bins,
learning and framing, where a late fix of a corner case would land.

The cover gave 65 groups. Two were added for spread and six for the supply
of a fix, and one was made dense after placement, which gives 73 groups, 55
standard and 18 dense. Every logic cell is reached by a complete group
within 199.6 um. The largest spread of a group is 46.9 um from its
centroid. The share of each unit's cells that a dense group reaches is given
below.

============== ========== ==========================================
Unit           Cells      Cells reached by a dense group
============== ========== ==========================================
``u_regs``     1,655      87.4%
``u_error``    714        98.5%
``u_metrics``  8,589      87.2%
``u_ilc``      4,362      88.0%
``u_ingress``  1,764      86.9%
============== ========== ==========================================

The table below gives the share of logic cells that have 20 logic spares and
2 spare flops within each distance.

============== ==========
Distance       Cells
============== ==========
200 um         16.7%
300 um         90.2%
400 um         99.9%
450 um         100%
============== ==========

A spare clock gate lies within 400 um of 79.5% of the logic cells. Elsewhere
a new register joins a gated leaf net that has room, as ``error_clipped``
did in release 1.2.

16.3 Count
~~~~~~~~~~

The plan holds 729 cells, as follows.

=================== ========== ========== ==========
Group               Groups     Cells      Ties
=================== ========== ========== ==========
standard A          30         270        60
standard B          25         200        50
dense A             7          105        28
dense B             11         154        44
in all              73         729        182
=================== ========== ========== ==========

These are 547 spares and 182 ties. Against the 37,688 cells of the 1.2
synthesis they are 1.93%, and against the 45,320 placed logic cells of 1.2,
1.61%.

16.4 Tie-off
~~~~~~~~~~~~

Every signal input of a spare is tied low to an ``sg13g2_tielo`` of its
group, and a tie serves at most eight inputs, as the tie rule of 1.1 has it.
Low keeps every spare static. A flop is held in reset (``RESET_B`` low) with
clock, data, scan enable and scan input low, and a clock gate has enable,
test enable and clock low, so its gated clock stays low. Outputs are left
unconnected. No spare is a clock sink, a member of a scan chain or a load
of a net of 1.2. Spares and ties are named ``spare_g<group>_<kind>_<n>`` and
``spare_g<group>_tie_<n>``, and their nets ``spare_g<group>_tie_<n>_lo``.
The stage marks every spare and tie do-not-touch in the database, so no
later step can remove or resize it.

16.5 Leakage
~~~~~~~~~~~~

The leakage of the plan's cells from the typical Liberty is 0.17 uW, of
which the flops take 75 nW and the ``buf_8`` 26 nW. That is 0.02% of the
idle power of 1.2 (1.072 mW in run E2) and less in the other runs. The
measured power of 1.3 is given in section 16.8.

16.6 Stage and goals
~~~~~~~~~~~~~~~~~~~~

The stage (``make spare-final``) runs on the rebuilt 1.2 routed database.
It removes fill, creates the plan's cells on the plan's sites with every
start cell where it was, connects the tie nets, places fill again, and
routes the tie nets incrementally. The router may move the wires of start
nets, clock nets included, to reach the spares' pins. The stage stops if
any start cell has moved, changed its master or gone, or if the antenna
check finds a violation, and the flow's report and GDS steps end it.

The sign-off configuration of 1.3 (``signoff/berm_sec_spare.toml``) keeps
ports, pins, pin order, outline, placement, clock tree and logic of the 1.2
database. The frozen check counts the spare flops as new registers and
clock sinks, and the spare clock gates as new clock cells, although their
clock pins are tied low, so those two kinds are excepted by name. The goals
were set from the plan as follows.

======================= ========== ============================================
Figure                  Goal       Basis
======================= ========== ============================================
cells added             750 or     the plan's cells, within the top of the
                        fewer      planned 1.5 to 2% of the standard cells
nets rerouted           350 or     the plan's tie nets, and about one start
                        fewer      net for every three spares whose wires the
                                   router moves to reach the spares' pins
======================= ========== ============================================

16.7 Metal-only changes
~~~~~~~~~~~~~~~~~~~~~~~

A later fix that the spares can carry is made as a stage of its own on the
routed 1.3 database. It clears the do-not-touch mark of each spare that it
uses and of nothing else, disconnects those spares from their tie nets,
connects them and the changed start nets as the new netlist needs, removes
the wires of every net whose pins changed, and routes those nets
incrementally, followed by the flow's report and GDS steps. No cell is
added, removed, moved or resized, fill included. Antennas are repaired with
jumpers only, and a violation that jumpers cannot clear fails the fix.
Only Metal1 to Metal5 and their vias (Via1 to Via4) may change. TopMetal1,
TopMetal2 and their vias carry the supply grid and the pins, and no signal
of 1.3 is routed on them.

A new load joins only a net below the fan-out limit of 8 or a spare buffer.
Hold is met with the spare delay cells or a longer route. A logic 1 comes
from the group's inverter on its tie net, or from a tie-high cell of 1.2
that serves fewer than eight inputs (902 of 1,222). A flop taken from the
spares joins the nearest leaf net of its clock that has room and whose
enable is on in every cycle in which the flop's next state differs from its
value, or a spare clock gate with such an enable. It joins one of the
shortest scan chains, on a leaf of ``scan_en`` that has room. A tie whose inputs all leave it stays placed with its output
unloaded.

Its frozen table keeps ``base_layers`` (every cell, fill included, with the
same master and place), ``ports``, ``pins``, ``pin_order`` and ``outline``,
and names TopMetal1, TopMetal2 and their vias under ``layers``. The logic
and the clock tree are left out of the table, because the fix changes them.
It reports the spares used by kind and group, the figures ``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved``, all of which must
be 0, and ``nets_rerouted``. Its scripts come with the first metal-only
change.

16.8 Result
~~~~~~~~~~~

Release 1.3 is run S4, ``make signoff`` from a clean clone of commit
0d4c70d, which gave ``SIGNOFF PASS`` for releases 1.1, 1.2 and 1.3, with
every own check of the three. The stage's figures are given below against
the goals of section 16.6.

======================= ========== ==================================
Figure                  S4         Goal
======================= ========== ==================================
cells added             729        750 or fewer
nets rerouted           320        350 or fewer
cells removed           0          none
cells moved or resized  0          none
======================= ========== ==================================

The nets rerouted are the 182 tie nets and 138 start nets whose wires the
router moved. Timing is that of 1.2: setup slack +0.580 ns at the slow
corner and hold slack +0.095 ns at the fast corner. Power is 8.560, 5.635
and 1.072 mW in the scanning, stepping and idle runs, within 2 uW of 1.2.
``make spares`` finds every logic cell reached by a complete group within
199.6 um, every spare input tied, no spare output loaded and no tie net
toggling. The run record is ``runs/r11_spare_cells.rst``.

17 Release 1.4
--------------

Release 1.4 is the first metal-only change. It adds the flag
``ERR_SAT_SEEN`` as ``STATUS[3]`` and sets ``ID[15:8]`` to 0x03, so that
firmware can poll for a saturated error during a lot without clearing
``CNT_ERR_SAT``, which the logger reads (interface, section 4). The change
is made only by rewiring spares and start pins of the routed 1.3 database
(run S4, commit 0d4c70d) on Metal2 to Metal5 and their vias. Every cell of
1.3, fill included, keeps its master and place. The RTL change is
``eco/metal_rtl.patch`` and the testbench change ``eco/metal_tb.patch``,
both applied to the patched copy of 1.2. The connections are the committed
change table ``flow/metal_change.tsv``, which ``make metal-change`` reports
with the distances and fan-outs below. The table was written before the
first stage run (M1), and this section and its review followed that run.
The review moved the flag to another scan chain and clock leaf and the
router's antenna option into a hook (design review, section 7), and the
stage was run again (M2) with the table as given here.
Distances are Manhattan, from cell centre to the nearest cell centre on the
same net.

17.1 Logic
~~~~~~~~~~

The synthesis of the 1.4 copy has one register more than that of 1.2
(7,223 against 7,222), the flag ``u_regs.err_sat_seen``. It is clocked by
``clk_regs`` without a clock gate of its own, reset by the compute reset,
and its next state is the following, where the clear is a register write of
``STATUS`` with data bit 3 set.

.. code-block:: text

   clear      = register_write & (register_index == 10) & access_wdata[3]
   flag_next  = event_clip | (flag & ~clear)

The read data gains two terms. A register read of ``STATUS`` (index 10)
puts the flag on bit 3, and a register read of ``ID`` (index 0) puts a 1 on
bit 8. Both are ORed into the D input of the read register
``u_regs.read_hold``, whose other terms are 0 in those reads.

.. code-block:: text

   read_hold_d[3] = read_hold_d_1p3[3] | (register_read & (register_index == 10) & flag)
   read_hold_d[8] = read_hold_d_1p3[8] | (register_read & (register_index == 0))

No net of the 1.3 netlist decodes index 10, because ``STATUS`` was read
only. The decode is built from the partial terms that the netlist has. Each
start net was found by ``scripts/metal/find_nets.py``, which walks the
access registers through all 8,192 values, draws the other registers at
random twice, and writes every net that depends on the access registers
alone as a product of them. The start nets that the change taps are given
below, with their loads before and after the change against the fan-out
limit of 8.

=========================== ========================================== ====== ======
Net                         Function                                   Before After
=========================== ========================================== ====== ======
``u_regs._0174_``           ``~a[0] & a[1]``                           3      4
``u_regs._0109_``           ``a[3] & ~a[4]``                           2      3
``u_regs._0093_``           ``~a[2]``                                  3      5
``u_regs._0104_``           register write (region 0, state EXEC)      5      6
``u_regs._0136_``           register read (region 0, state EXEC)       4      5
``u_regs._0737_``           register read of index 0                   2      3
``u_regs._1159_``           ``access_wdata[3]``                        6      7
``eco_net16698``            ``event_clip`` (``u_error.error_clipped``) 4      5
``u_regs._0436_``           D input of ``read_hold[3]`` in 1.3         1      1
``u_regs._0534_``           D input of ``read_hold[8]`` in 1.3         1      1
``clknet_leaf_8__2013_``    leaf of ``clk_regs``                       4      5
``net11330``                branch of the compute reset                5      6
``net16206``                branch of ``scan_en``                      2      3
``_1432_``                  ``u_regs.staging[27]``, scan chain 6       2      3
``net10724``                scan data of ``u_regs.counter[7][4]``      3      2
=========================== ========================================== ====== ======

Here ``a`` is ``access_addr``. The start pins that move are the D inputs of
``read_hold[3]`` and ``read_hold[8]`` and the scan data input of
``u_regs.counter[7][4]``.

17.2 Spares
~~~~~~~~~~~

The change uses 13 spares of two dense groups. Group g37 (dense B, near the
register file's decode) holds the flag and its next state, and group g46
(dense A, between the decode and the read register) holds the read terms. A
spare input that the table does not name stays on its tie net, so an
``a21oi`` with ``B1`` low is a NAND, an ``a22oi`` with ``B1`` and ``B2`` low
is a NAND, a ``mux2`` with ``A0`` low is an AND and an ``xnor2`` with ``B``
low is an inverter. The spares are given below with the farthest of their
distances to the nets that they join.

=========================== =============================================== ===========
Spare                       Function                                        Farthest um
=========================== =============================================== ===========
``spare_g37_sdfrbp_1_0``    ``u_regs.err_sat_seen``                         120.2
``spare_g37_nand2_1_0``     ``~(~a[0] & a[1] & a[3] & ~a[4])``              89.3
``spare_g37_mux2_1_0``      register write ``& ~a[2]``                      95.9
``spare_g37_a22oi_1_0``     ``~(register write & ~a[2] & access_wdata[3])`` 67.0
``spare_g37_o21ai_1_0``     ``~(flag & ~clear)``                            23.9
``spare_g37_inv_1_0``       ``~event_clip``                                 87.0
``spare_g37_a21oi_1_0``     ``flag_next``                                   23.9
``spare_g46_mux2_1_0``      register read ``& ~a[2]``                       271.1
``spare_g46_nand2_1_0``     ``~(register read & ~a[2] & flag)``             279.6
``spare_g46_inv_1_0``       ``~read_hold_d_1p3[3]``                         183.6
``spare_g46_o21ai_1_0``     ``read_hold_d[3]``                              250.8
``spare_g46_nor2_1_0``      ``~read_hold_d[8]``                             241.2
``spare_g46_xnor2_1_0``     ``read_hold_d[8]``                              179.0
=========================== =============================================== ===========

The longest new wires are those of group g46, up to 280 um, well within the
450 um that section 16.2 allows a fix. A ``sg13g2_inv_1`` or ``nand2_1``
driving 280 um of Metal2 to Metal5 meets the slew limit of the library,
which sign-off checks on every net. The spare ``buf_8`` of g46 is left
unused for that reason.

17.3 Register
~~~~~~~~~~~~~

The flag is clocked from ``clknet_leaf_8__2013_``, a leaf of ``clk_regs``
26 um from g37 whose four sinks are registers of ``u_regs``, among them
``u_regs.acknowledge``. ``clk_regs`` is the gated clock of the register
file, whose enable contains every event counter's event (``event_clip``
among them, since 1.2) and every pending access (``regs_busy``), so it runs
in every cycle in which the flag is set or cleared. This is the clock that
the RTL gives the flag. Its reset comes from ``net11330``, a branch of the
compute reset that serves other registers of ``u_regs``, so a fabric reset
alone leaves the flag as it is. Its scan enable comes from ``net16206``, a
branch of ``scan_en``. The flag joins scan chain 6 between
``u_regs.staging[27]`` and ``u_regs.counter[7][4]``, at position 627 from
``scan_in[6]``. Chain 6 had 1,017 registers, one of the two shortest, so
the compute chains are 1,018 long but chain 5 (1,017), balanced within one
register as section 9.3 requires. The scan shift simulation traces the
chains from the netlist, so it follows the new order and length.

17.4 Timing, slew and antennas
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The new paths start at the access registers, at ``error_clipped`` and at
the flag, and end at the flag and at ``read_hold``, all of them in
``clk_comp``. They cross at most four new cells and 280 um of new wire, so
setup has several nanoseconds to spare at the slow corner. Hold is judged
at the fast corner with the 30 ps margin of section 11.2, in the functional
and the shift mode. The flag's scan output drives ``u_regs.counter[7][4]``,
whose clock comes after its clock gate and so later than the flag's, over
135 um. Should a path miss hold, the spare delay cell of g37 goes into it
and the table is run again. ``make metal-paths`` reports the worst setup
path and the worst hold path in each mode through every pin of the change
table, recovery and removal at the flag's reset included, with the
sign-off's extraction. It fails on a setup slack below 0 or a hold slack
below 30 ps.

Antennas are cured with jumpers on the global routes
(``repair_antennas -jumper_only``) and with metal bridges in the detailed
route (a hook of the router, ``tools/metal_hooks.tcl``), neither of which
adds a cell. The stage checks the antenna
rules after routing and stops on any violation, because a diode would be a
new cell.

17.5 Logic 1
~~~~~~~~~~~~

The change needs no constant. ``ID[8]`` is the OR of the 1.3 read data with
the decode of a register read of index 0, which is 1 in exactly the reads of
``ID``. The inverter of a group on its tie net and the tie-high cells of
1.2 with room (902 of 1,222) are therefore not used.

17.6 Frozen table and goals
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off configuration ``signoff/berm_sec_metal.toml`` takes the
rebuilt 1.3 DEF as the start of its ``[frozen]`` table and keeps
``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline``.
TopMetal1, TopVia1, TopMetal2 and TopVia2 are listed under ``layers``, so
their wires, vias and fill must equal those of 1.3. The logic and the clock
tree are left out, because the change adds a register and a clock sink. No
exception is needed. The goals are the following.

=================== ========== ===================================================
Figure              Goal       Derivation
=================== ========== ===================================================
``cells_added``     0          metal only
``cells_removed``   0          metal only
``cells_resized``   0          metal only
``cells_moved``     0          metal only
``nets_rerouted``   72         23 start nets with moved pins (8 of them tie nets of
                               g37 and g46) and 13 new nets, 36 in all, with one
                               more net each for wires that the router moves aside
=================== ========== ===================================================

The goals were written after the first stage run and before any sign-off
figure of it was read.

17.7 Result
~~~~~~~~~~~

Release 1.4 is the layout of run M2, signed off by the release run M6:
``make signoff`` from a clean clone of commit 41c04c1 with an empty build
folder rebuilt 1.1 to 1.3 exactly, made the change to M2's DEF and gave
``SIGNOFF PASS`` on all four levels (31, 32, 32 and 33 passed) with every own
check. The earlier clean-clone run M3 failed its 1.4 level for want of the
1.4 copy, which commit 221e2ea makes. The stage added, removed, resized and moved no cell and
rerouted 39 nets against the goal of 72, the 36 of the table and 3
``scan_en`` branches that the router moved aside. Timing is that of 1.3:
setup slack +0.580 ns at the slow corner and hold slack +0.095 ns at the
fast corner, with +1.957 ns of setup and +0.187 ns of hold at worst on the
paths through the change. Power is 8.560, 5.636 and 1.073 mW in the
scanning, stepping and idle runs, within 1 uW of 1.3. The masks that change
are Via1 to Via4 and Metal2 to Metal5. After the change 71 of the 73 groups
are complete, and a complete group lies within 292.4 um of every logic cell
(200 um in 1.3). In ``u_regs`` the farthest cell is 292.4 um from one and
24.8% of its cells have a dense group within 200 um (87.4% in 1.3). Every
logic cell still has 20 logic spares and 2 spare flops within 450 um. The
run record is ``runs/r12_metal_change.rst``.


18 Release 2.0
--------------

Release 2.0 is a speed grade of release 1.4 with ``clk_comp`` at 7.5 ns
(133.3 MHz), for scanners whose sensors are read faster. It has the function,
register map and ``ID`` (0xBE5C0304) of 1.4 and four lanes. It is
synthesized, placed and routed anew, in the outline of 1.1 to 1.4 and with
every pin of the 1.4 abstract, so that the chip can take it in place of
1.4. The RTL is the 1.4 copy (``eco/rtl.patch`` and ``eco/metal_rtl.patch``
on the frozen RTL) with the repairs of ``grade/rtl.patch``, which keep
every strobe edge in port order (section 5), correct the swap during a tail
copy (section 7.3), end a data phase caught by the fabric reset with ERROR
(interface, section 7.2), request a correction at every window word 0 and
time the span at the port (section 4). The testbench is the 1.4 copy with
``grade/tb.patch``, which runs the fabric clock asynchronously at 7.5 ns,
derives the lattice of two helpers from both clock periods and adds a run
for each repair (section 18.7). The grade is built by ``grade/grade.mk``
in its own build folder, with its own constraints
(``constraints/berm_sec_133_func.sdc``), layout settings
(``grade/config.mk``) and sign-off configuration
(``signoff/berm_sec_133.toml``). Releases 1.1 to 1.4 keep their files and
rebuild exactly.

The figures of sections 18.1 and 18.2 come from the routed 1.4 layout
(run M2, whose DEF M6 repeats) timed at 7.5 ns at the slow corner with the
sign-off's slow extraction, 5% OCV and 0.25 ns of setup uncertainty. They
are the start of the plan, before any layout of the grade.

18.1 Macro read paths
~~~~~~~~~~~~~~~~~~~~~

Every macro output goes straight into a register at its pin edge, and each
macro is clocked from its own copy of its unit gate on the root gate output
(section 13). The budget of each read path is the period, plus the lead of
the macro clock over the capturing register and the clock reconvergence
credit, less the uncertainty and the register's setup. Clock-to-output is
the Liberty figure with the 5% late derate, and wire is the rest of the
data path. The table gives the worst read path of each macro.

============ ========== ======== ======= ======= ======== ========
Macro        Clock to   Wire     Setup   Lead    Slack    Slack
             output     (ns)     (ns)    (ns)    (ns)     no lead
============ ========== ======== ======= ======= ======== ========
``u_map0``   6.769      0.128    0.311   0.723   +0.845   +0.122
``u_map1``   6.775      0.126    0.308   0.900   +1.021   +0.121
``u_page0``  6.772      0.118    0.315   0.751   +0.875   +0.124
``u_page1``  6.772      0.131    0.322   0.861   +0.967   +0.106
``u_hist_x`` 6.774      0.126    0.316   0.824   +0.938   +0.114
``u_hist_y`` 6.771      0.122    0.316   0.833   +0.955   +0.122
``u_coef``   5.454      1.236    0.573   0.843   +0.910   +0.067
============ ========== ======== ======= ======= ======== ========

Without a lead the 512x64 reads keep about 0.12 ns at 7.5 ns, which a
longer wire or a slower register would take, so the lead of 1.4 is kept.
The target stays 0.9 ns at the slow corner. The lead costs the macro inputs
the same time, since their setup is taken at the early macro clock. The
worst macro input paths at 7.5 ns, with their leads of 1.1 to 1.3 ns over the
launching registers, are the following.

============ ================ ========= ======== ========
Macro        Pin              Setup     Lead     Slack
                              (ns)      (ns)     (ns)
============ ================ ========= ======== ========
``u_page1``  ``A_DIN[46]``    -0.798    1.292    +0.324
``u_map1``   ``A_MEN``        0.490     1.271    +0.773
``u_page0``  ``A_MEN``        0.512     1.205    +0.775
``u_coef``   ``A_MEN``        0.465     1.237    +1.232
``u_hist_x`` ``A_MEN``        0.470     1.069    +1.512
``u_map0``   ``A_MEN``        0.479     1.162    +1.605
``u_hist_y`` ``A_MEN``        0.453     1.093    +2.598
============ ================ ========= ======== ========

A negative setup is the Liberty's own figure for ``A_DIN``, whose data may
settle after the clock edge. The ``u_page1`` data path is 6.51 ns of logic
from ``u_ilc.copy_limit[2]``, so about 0.3 ns more lead than its 1.292 ns
would break it. The lead is therefore bounded as well as aimed: no more
than 1.5 ns over the launching registers of a macro at the slow corner is
planned, and the sign-off's setup check on the macro inputs holds it.
``make measure`` reports the lead over the read registers. No register shares a macro's branch, because
the branch is a gate copy of its own, so the lead moves no other register.

18.2 Worst paths by class
~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the worst path of each class at 7.5 ns, the fix planned and
the slack expected at sign-off. Register paths are given by the unit of
their endpoint.

=================== ========================================= ======== =========================== ==========
Class               Endpoint                                  Slack    Fix planned                 Expected
                                                                       (ns)                        (ns)
=================== ========================================= ======== =========================== ==========
register, error     ``u_error.error_clipped``                 -0.250   synthesis at 6.75 ns        >= 0
register, error     ``u_error.error_x[15]``                   +0.050   tree built anew, leaf delay > +0.05
register, metrics   ``u_metrics.window_square_x[47]``         +0.100   synthesis, placement repair > +0.1
register, grid      ``u_grid.relative_x[31]``                 +0.140   synthesis, placement repair > +0.1
register, fusion    ``u_fusion`` lane ``word[26]``            +0.150   synthesis, placement repair > +0.1
register, ILC       ``u_ilc.ff_data[33]``                     +0.180   synthesis, placement repair > +0.1
macro read          ``u_grid.map_capture[0][35]``             +0.845   lead kept (section 18.1)    > +0.5
macro input         ``u_page1`` ``A_DIN[46]``                 +0.324   lead bounded at 1.5 ns      > +0.2
output port         ``met_data[1]``                           +1.000   none                        > +0.5
input port          ``u_ingress.wake`` from ``sns_valid``     +0.430   sensor registers at the     > +0.4
                                                                       pins (section 18.5)
clock gate enable   ``u_ingress`` register-level gate         +0.190   synthesis                   > 0
root gate enable    ``u_clock.u_root_gate``                   +4.215   none                        > +3
=================== ========================================= ======== =========================== ==========

Only ``error_clipped`` fails. Its path runs from the coordinate queue of
``u_fusion`` through the 34-bit difference of the error former and the clip
compare, a data path of 6.92 ns. In 1.4 this cone is the ECO of release 1.2,
synthesized and placed onto the routed 1.1 database, whose synthesis aimed
at 8.333 ns. Synthesis of the whole copy at the grade's target rebuilds the
difference and the compare as one cone, and its estimate for the copy meets
6.75 ns by 0.002 ns, with the worst path in ``u_metrics``. If the routed
grade still misses on that cone, the fallback is a restructured clip
compare in ``grade/rtl.patch`` that decides the clip from the operands
beside the difference, with no added register. A register would move the
count of ``CNT_ERR_SAT`` and the set of ``STATUS[3]`` by a cycle against
``CNT_FRAME`` (interface, section 4), so it is not planned.

The error words themselves (``error_x[13]`` to ``error_x[16]``, +0.05 to
+0.10 ns) lose 0.32 to 0.36 ns to skew, because their capture clock arrives
that much before the launch clock of the coordinate queue. The grade's tree
is built anew with the rules of section 13. Should the error former's
registers still lead, the planned fix is a delay on their leaf nets ahead of
timing repair after the tree. The worst input paths of the functional mode
end at ``u_ingress.wake`` (+0.43 ns from ``sns_valid``), at a ``u_metrics``
clock gate (+0.51 ns) and at ``sns_ready`` (+0.61 ns). The figures above are
setup at the slow corner, with the 1.4 scan port budget of 2.083 ns, where
the grade's constraints give 1.875 ns. Hold was not timed at 7.5 ns for the
plan (section 18.4).

The synthesis target is 6.75 ns, derived as in release 1.1: the period less
the 0.25 ns of uncertainty, the 5% late derate and about 2.5% for layout.
Synthesis of the copy at that target gives 38,214 cells, 7,223 of them
registers, against 37,914 for 1.4. Placement repairs setup with no margin,
and the tree is followed by a repair with the SDC read again (section 13).

18.3 Floorplan
~~~~~~~~~~~~~~

The floorplan of section 12 is kept. The data flow of the 1.4 layout runs
from the west sensor pins through the ingress and the lanes in the main
channel to the error former and the servo registers at the east, with the
grid and ILC logic in the channel between the first two macro rows, and
the worst paths above lie inside those regions rather than between them. The
macros, their halos and the channels therefore keep their places, and so
does every pin. The grade does not place pins by region: each signal pin is
drawn from the 1.4 abstract (``views/berm_sec.lef``) with its layer and
rectangle and fixed there (``grade/pins.tcl``), and the supply pins come from
the grid script of 1.4. The port registers are placed by the tool near their
fixed pins, as in 1.4, where the output budgets left at least 1.0 ns at
7.5 ns and the inputs at least 0.43 ns. The skid registers on the sensor
inputs are the exception (section 18.5).

18.4 Hold
~~~~~~~~~

Hold does not depend on the period, so the margins of section 11.2 hold as
in 1.4: at least 30 ps at every corner and in both modes, with the flow
repairing to 0.1 ns on estimated wires and to 0.06 ns on extracted ones.
1.4 ends at +0.095 ns at the fast corner. The macro lead works against hold
on the read paths, because the macro output changes earlier against the
capturing register's clock. A lead of 0.9 ns at the slow corner is about
0.45 ns at the fast corner, and the fast read takes about 2.35 ns, so the read
paths keep more than 1 ns of hold. A larger lead would help setup of no
failing path and is not planned.

18.5 Power, cells and utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Power is taken as for release 1.4, from the 1.4 testbench's scanning,
stepping and idle runs at 7.5 ns on the final netlist, at the typical corner
with the sign-off's extraction. Dynamic power follows the clock, so 1.4's
figures of run M6 scale by 8.333 / 7.5 = 1.111. The budgets below add 5% to
the scaled scanning and stepping figures. Idle keeps the 1.171 mW of
section 10, because the board's thermal budget at a park does not grow
with the clock.

=========== ============ ============ ============
Run         1.4, M6      Scaled       Budget
            (mW)         (mW)         (mW)
=========== ============ ============ ============
scanning    8.560        9.511        9.98
stepping    5.636        6.262        6.57
idle        1.073        1.192        1.171
=========== ============ ============ ============

Of the 1.073 mW idle in 1.4, about 0.06 mW runs at ``clk_fab`` (its tree
and the fabric side of the register file) and does not scale, and the rest
runs at ``clk_comp``: the port tree to the root gate (0.165 mW), the
ingress (0.606 mW), ``u_clock`` (0.126 mW) and the metrics output register
(0.106 mW). Scaled, idle would be about 1.185 mW, 1.2% over its budget, so
idle is the tightest power figure of the grade and must come down by about
0.015 mW against a plain scaling.

The testbench toggles the sensor data and tag inputs at about half the
cycles in every run, the idle window included, and in 1.4 each of them
drove its four skid registers over 75 to 100 fF of wire. The port buffers
of the 28 busiest inputs take 0.274 mW of idle, nearly all of it in those
wires. The grade therefore places the registers on every sensor input in
the rows nearest the sensor pins, from the west edge of the core, and holds
them there through placement (``grade/sensor_registers.tcl``), as 1.4 does
with the macro read registers. With nets of about 20 fF, idle should fall
by about 0.2 mW, and scanning and stepping by as much. The ratios do not move with the clock,
so idle stays near 12.5% and stepping near 65.8% of scanning. The power
script holds each run to its budget and fails on a figure over it.

Cells after synthesis are 38,214 (1.4: 37,914). Placement starts at about
53% of the core, as in 1.4 (52.99% routed), and the tree and repairs add
their cells as before. Utilization is reported against the 53% of
section 11.1.

18.6 Spares
~~~~~~~~~~~

The spares of section 16 are designed into the grade rather than added after
routing. Once global routing and its repairs are done, and ahead of detailed
routing, the grade's flow makes the plan of section 16 from the placed block
with the settings of 1.3 (``grade/spares.tcl``), places the groups and their
ties on free sites, marks them do-not-touch and gives their tie nets global
routes, so the detailed router lays them with the rest. The first layout
(G1) made the plan before global routing, and the repairs of that stage then
left cells at the south end of the spine 206 um from the nearest group. The stage stops if the plan holds fewer than 550 or more than
750 cells with their ties. Repairs after global routing and the routed hold
repair add cells that the plan did not see, so reach and supply are judged on
the final layout: ``make grade-spares`` checks the routed grade against the
plan and the rules of sections 16.2 to 16.4.

18.7 Testbench at 7.5 ns
~~~~~~~~~~~~~~~~~~~~~~~~

The grade's testbench is the 1.4 testbench with ``grade/tb.patch``. Its
fabric clock stays asynchronous to ``clk_comp`` at every compute period.
Where 20 ns and the compute period form a lattice that repeats exactly, as
three fabric to eight compute cycles do at 7.5 ns, the fabric period is
lengthened by 0.8 ps to 20.0008 ns. The fabric edges then drift later
against the compute edges by 4 ps every 100 ns, as they do at 8.333 ns, and
the three fabric edges of the lattice together meet every compute phase in
about 63 us. Every run, its
gate-level runs and the coverage and mutant runs therefore see the
synchronizers of the register, window and reset crossings at drifting
phases. At 8.333 ns the fabric period stays 20 ns.

Two helpers of the 1.4 testbench assume the 120 MHz ratio of five fabric to
twelve compute cycles. ``wait_fab_aligned`` of the ``err_sat_seen`` run
waits for a fabric falling edge in the first fifth of a compute period, and
the event trials of 1.2 fix the compute phase by the fabric cycle modulo
five. At 7.5 ns the lattice is three fabric to eight compute cycles, whose
fabric edges fall near 1.75, 4.25 and 6.75 ns after a compute edge, so
neither holds. The trials of the bus events also wait 23 fabric cycles
before their access, 55.2 compute cycles at 8.333 ns but 61.3 at 7.5 ns,
which puts the access out of the twelve-shift sweep of ``ahb`` and
``err_sat_seen``. ``grade/tb.patch`` derives the lattice, the window and
that wait (21 fabric cycles at 7.5 ns) from both periods and changes no
trial, sweep, expected value or check. The window lies just after a compute
edge, and the drift carries the fabric edges away from that edge over a
trial, as at 8.333 ns.

The patch adds the runs ``strobe_edges``, ``strobe_order``, ``copy_swap``,
``copy_chain``, ``fab_reset_read``, ``abort_grid``, ``span_idle`` and
``span_wait``, one or two for each repair. Each fails on the copy without
the repairs. The sign-off allows twelve runs, so the grade's design file
runs them after the 1.4 runs that test the same logic, each from its own
reset (``+test=strobes +more=strobe_edges,strobe_order``, and so on).

18.8 Sign-off
~~~~~~~~~~~~~

``signoff/berm_sec_133.toml`` includes the locked limits of the grade,
which are those of 1.1 with ``clk_comp`` and the crossing bound at 7.5 ns.
Its ``[frozen]`` table takes the rebuilt 1.4 DEF as the start and keeps
``ports``, ``pins``, ``pin_order`` and ``outline``, so that the sign-off
holds the grade to the pins and outline of 1.4. ``make signoff`` builds the
five layouts, compares the rebuilt 1.1 to 1.4 DEFs with those of their
release runs, and signs off the grade with the own checks of 1.4 and those
of the grade: the spares, the run at 0xFFFF on the grade's copy at 7.5 ns,
the power budgets, and the pins of its abstract against the 1.4 abstract
(``make grade-pins``). The hand-off views of the grade are written by
``make grade-views`` into ``views/berm_sec_133`` and compared at sign-off by
its configuration, and those of 1.4 stay in ``views``. ``make
signoff-releases`` signs off 1.1 to 1.4.

18.9 Result
~~~~~~~~~~~

Release 2.0 is the layout of run G12, ``make signoff`` from a clean clone of
commit 3011b14 with an empty build folder, with the repairs of
``grade/rtl.patch`` and five turn points in the ILC copy (section 7.3). G12
rebuilt 1.1 to 1.4 exactly and signed the grade off: ``SIGNOFF PASS`` with 33
checks passed and levels not applicable, and every own check passed. At
7.5 ns the setup slack is +0.545 ns at the slow corner and the hold slack
+0.082 ns at the fast corner. Standard-cell power is 9.505 mW, 6.135 mW and
1.002 mW in the scanning, stepping and idle runs, within the budgets of
section 18.5, and idle is lower than 1.4's at 8.333 ns because the sensor
skid registers stand beside their pins. Against the unrepaired grade (G3),
G12 has 0.027 ns less setup slack and 0.058 mW more idle power, in the new
always-on registers of the strobe flags and skid ages, whose clock is gated
once every age has passed the span limit. The spare plan merges cover groups
and puts its centres on an 8 um grid (732 cells, reach 197.9 um). The run
records are ``runs/r13_speed_grade.rst`` and ``runs/r14_rtl_repair.rst``.
