=====================
berm-sec Interface
=====================

.. contents::
   :depth: 1
   :local:


1 Ports
-------

berm-sec has one compute clock domain (``clk_comp``, 8.333 ns) and one fabric
clock domain (``clk_fab``, 20.0 ns), which are asynchronous. Each port belongs to
one of them. The budget is the input or output delay in functional mode, and it
holds for every port of the interface in both directions. Inputs are driven by
``sg13g2_buf_4`` and outputs carry 10 fF. In shift mode both clocks run at
40 ns and every port has a budget of 10 ns.

The ports are listed below.

================== ===== ====== ============ ========= ==============================================
Port               Dir   Width  Clock        Budget    Meaning
================== ===== ====== ============ ========= ==============================================
``clk_comp``       in    1                             compute clock, 120 MHz
``clk_fab``        in    1                             fabric clock, 50 MHz
``rst_comp_n``     in    1      async                  compute reset, active low
``rst_fab_n``      in    1      async                  fabric reset, active low
``sns_valid``      in    1      clk_comp     3.7 ns    sensor word valid
``sns_ready``      out   1      clk_comp     3.7 ns    sensor word accepted, from a register
``sns_tag``        in    4      clk_comp     3.7 ns    word tag 0 to 15
``sns_data``       in    32     clk_comp     3.7 ns    signed word, 0.125 nm LSB
``seq_scan_start`` in    1      clk_comp     3.3 ns    scan start strobe, rising edge
``seq_scan_end``   in    1      clk_comp     3.3 ns    scan end strobe, rising edge
``ahb_hsel``       in    1      clk_fab      9.0 ns    slave select
``ahb_haddr``      in    16     clk_fab      9.0 ns    byte address
``ahb_htrans``     in    2      clk_fab      9.0 ns    transfer type
``ahb_hwrite``     in    1      clk_fab      9.0 ns    write
``ahb_hsize``      in    3      clk_fab      9.0 ns    transfer size, 2 only
``ahb_hwdata``     in    32     clk_fab      9.0 ns    write data
``ahb_hready``     in    1      clk_fab      9.0 ns    bus ready
``ahb_hrdata``     out   32     clk_fab      8.0 ns    read data
``ahb_hreadyout``  out   1      clk_fab      8.0 ns    slave ready
``ahb_hresp``      out   1      clk_fab      8.0 ns    1 for ERROR
``srv_valid``      out   1      clk_comp     4.2 ns    servo word valid
``srv_tag``        out   4      clk_comp     4.2 ns    0 to 11 coordinates, 12 to 14 errors x, y, rz
``srv_data``       out   32     clk_comp     4.2 ns    coordinate or sign-extended error
``ff_valid``       out   1      clk_comp     3.3 ns    feedforward valid, one cycle a window frame
``ff_data``        out   48     clk_comp     3.3 ns    rz [47:32], y [31:16], x [15:0], signed
``met_valid``      out   1      clk_comp     4.6 ns    metrics word valid
``met_ready``      in    1      clk_comp     4.6 ns    logger ready
``met_tag``        out   2      clk_comp     4.6 ns    0 MA x, 1 MSD x, 2 MA y, 3 MSD y
``met_data``       out   32     clk_comp     4.6 ns    bin number mod 512 [31:23], value [22:0]
``test_mode``      in    1      static                 test mode, 0 in operation
``scan_en``        in    1      static                 scan shift enable, 0 in operation
``scan_in``        in    8      clk_comp                scan chain inputs
``scan_out``       out   8      clk_comp                scan chain outputs, 0 before insertion
================== ===== ====== ============ ========= ==============================================

Every output is driven from a register. The resets are asserted asynchronously
and released inside the block through two flops of their own clock.
``test_mode`` and ``scan_en`` are static in functional mode. The scan ports have
the shift-mode budget, and the chain of the fabric domain is clocked by
``clk_fab``.


2 Streams
---------

2.1 Sensor stream
~~~~~~~~~~~~~~~~~

A word is transferred at a ``clk_comp`` edge with ``sns_valid`` and
``sns_ready`` both high. The sender may hold ``sns_valid`` low for any number of
cycles between words. ``sns_ready`` is low while the compute domain is in reset
and when the four-word skid is full. In operation at the frame timing of the
specification the skid never fills, so ``sns_ready`` stays high. Frames may
also come faster. ``sns_ready`` then throttles them and nothing is lost, but
neither they nor the frames that wait behind them have the latency guarantee.

2.2 Servo stream
~~~~~~~~~~~~~~~~

The servo stream has no ready. Each complete frame gives 15 words in 15
consecutive cycles with ``srv_tag`` 0 to 14 in order. ``srv_tag`` and
``srv_data`` are meaningful only with ``srv_valid`` high. An aborted frame gives
no words.

2.3 Feedforward
~~~~~~~~~~~~~~~

``ff_valid`` pulses once for each frame inside a scan window, at most 11 cycles
after the cycle in which that frame's tag 0 is valid at the servo port (12 at
``LANES = 3``), and ``ff_data`` is valid in that cycle. At ``LANES = 4`` the
pulse therefore comes no later than the frame's tag 11. The first frame of a
scan takes the whole bound, and the delay of each kind of frame is given in the
specification (section 7.1). Stepping frames give no feedforward.

2.4 Metrics stream
~~~~~~~~~~~~~~~~~~

A word is transferred at a ``clk_comp`` edge with ``met_valid`` and
``met_ready`` both high. While ``met_valid`` is high, ``met_tag`` and
``met_data`` hold until the word is taken. The four words of a bin leave in tag
order, and a bin is either sent whole or dropped whole. ``met_ready`` may stay
low for any time. A word that waits at idle wakes the clock once ``met_ready``
rises, so no word is repeated or lost.

The block holds at most 33 metrics words, eight bins of four in its FIFO and
one in the output register. A bin that finds 30 or more words held is dropped
whole and counted in ``CNT_BIN_DROP``. The specification (section 6) gives the
exact rule.


3 AHB-Lite
----------

Only 32-bit word transfers (``ahb_hsize`` = 2, ``ahb_haddr[1:0]`` = 0) to mapped
addresses are supported. Every other NONSEQ or SEQ transfer gets a two-cycle
ERROR response. IDLE and BUSY transfers get a zero-wait OKAY. Writes to the
read-only registers are ignored with OKAY. ``ahb_hreadyout`` is high whenever
the slave has no data phase in progress, except in the fabric reset.

Every access crosses to the compute domain by a 4-phase request and acknowledge
pair, so its data phase has wait states. A register access takes about two
``clk_comp`` and three ``clk_fab`` cycles each way, and a memory access waits
in addition for its macro (section 6). The number of wait states is not fixed,
and a bus master must not depend on it. The data phase completes even when
``ahb_hsel`` is low in that phase, for example when the next transfer goes to
another slave.

The compute side copies address, data and direction in the cycle in which it
first sees the request, and it drops an access whose request falls before it is
performed. After a reset of either side, or after an ERROR, the fabric side
raises a new request only once the synchronized acknowledge is low.


4 Registers
-----------

All registers are 32 bits wide at byte offsets from the block's base, and
reserved bits read 0. The register map is given below.

======== ==================== ====== ========= ================================================
Offset   Name                 Access Reset     Fields
======== ==================== ====== ========= ================================================
0x000    ``ID``               RO     see field [31:16] 0xBE5C, [15:8] 0x03, [7:0] ``LANES``
0x004    ``CTRL``             RW     0         [0] ``LEARN_EN``
0x008    ``IDLE_HOLDOFF``     RW     256       [15:0] cycles, writes below 16 store 16
0x00C    ``BIN_CFG``          RW     0         [2:0] ``F_LOG``, writes above 4 store 4,
                                               [11:8] ``W_LOG``, writes above 9 store 9
0x010    ``ILC_GAIN``         RW     0         [15:0] signed Q3.12
0x014    ``ILC_LEAD``         RW     0         [8:0] bins
0x018    ``ILC_PAGE``         RW     0         [0] playback page, toggled by each swap
0x01C    ``GRID_SHIFT``       RW     16        [4:0], writes below 8 store 8, above 24 store 24
0x020    ``GRID_ORIGIN_X``    RW     0         [31:0] signed, 0.125 nm LSB
0x024    ``GRID_ORIGIN_Y``    RW     0         [31:0] signed, 0.125 nm LSB
0x028    ``STATUS``           RO,    0         [0] scan active, [1] ILC copy busy,
                              W1C              [2] compute clock enabled, [3] ``ERR_SAT_SEEN``
0x040    ``CNT_FRAME``        CNT    0         [15:0] completed frames
0x044    ``CNT_ABORT``        CNT    0         [15:0] aborted frames
0x048    ``CNT_DROP``         CNT    0         [15:0] dropped words
0x04C    ``CNT_SPAN``         CNT    0         [15:0] frames over the 32-cycle span
0x050    ``CNT_END_IGNORED``  CNT    0         [15:0] end strobes outside a window
0x054    ``CNT_BIN_DROP``     CNT    0         [15:0] metrics bins dropped
0x058    ``CNT_OVERRUN``      CNT    0         [15:0] scans that complete a bin past 511
0x05C    ``CNT_ERR_SAT``      CNT    0         [15:0] frames with a saturated error
======== ==================== ====== ========= ================================================

A clamp applies to the value of the field's bits, and bits outside a field
are ignored on write. A CNT register reads its count and is cleared by any
write. Counters saturate at 0xFFFF. ``ID`` reads 0xBE5C0304 at ``LANES = 4``. ``ID[15:8]`` is the
release of the register map, 0x01 up to release 1.1, 0x02 in releases 1.2 and
1.3, which added ``CNT_ERR_SAT``, and 0x03 from release 1.4, which added
``STATUS[3]``. ``STATUS[2]`` reads 1 in
every access, because a pending access is itself a wake term. ``STATUS[0]`` is
the ingress window state, which changes when taken strobes act.

``CNT_ERR_SAT`` counts each frame whose error saturated in x, y or rz once,
in the cycle after the frame's count in ``CNT_FRAME`` (specification, section
2.2). It follows the clear, read and saturation rules of the other counters in
section 6.2, so a clear in the cycle of a saturated frame leaves 1, and a read
in that cycle returns the count before or after it.

``STATUS[3]`` (``ERR_SAT_SEEN``) is set by each frame that ``CNT_ERR_SAT``
counts, in the same cycle as the count, and also while that counter stands at
0xFFFF. It is cleared by a write to ``STATUS`` with bit 3 set (write 1 to
clear, W1C in the table). A write with bit 3 clear leaves it, and bits 2 to 0
are read only, so a write never changes them. The flag is reset to 0 by the compute reset and is not touched by the
fabric reset. It lets firmware poll for a saturated error during a lot and
clear the flag without clearing ``CNT_ERR_SAT``, which the logger reads.

Configuration outputs are register levels. The units take them as follows.

=================================================== ===================================================
Register                                            Taken
=================================================== ===================================================
``CTRL``, ``BIN_CFG``, ``ILC_GAIN``, ``ILC_LEAD``,  when a scan's first frame reaches the metrics unit,
``ILC_PAGE``                                        so a write during a scan acts from the next scan
``GRID_SHIFT``, ``GRID_ORIGIN_X/Y``                 by each correction request of a window frame
``IDLE_HOLDOFF``                                    by the hold-off counter at the next wake term
=================================================== ===================================================


5 Memory windows
----------------

Each 64-bit memory word appears as two 32-bit bus words, bits ``[31:0]`` at +0
and bits ``[63:32]`` at +4, so memory word ``m`` is at ``base + 8m``. The windows
are given below.

======== ======== ============= ============================================================
Base     Size     Memory        Word contents
======== ======== ============= ============================================================
0x1000   0x200    ``u_coef``    coefficients of one pass, lane ``l`` in ``[16l+15:16l]``
0x2000   0x1000   ``u_map0``    map point ``j*32 + i``, head ``h`` in ``[16h+15:16h]``
0x3000   0x1000   ``u_map1``    map point ``j*32 + i``, head ``4+h`` in ``[16h+15:16h]``
0x4000   0x1000   ``u_page0``   ILC entry, x ``[15:0]``, y ``[31:16]``, rz ``[47:32]``
0x5000   0x1000   ``u_page1``   ILC entry, same layout
======== ======== ============= ============================================================

A write to +0 stores the low half in a staging register and does not touch the
memory. A write to +4 writes ``{hwdata, staging}`` to the word. There is one
staging register for all windows, it is not reset, and it holds until the next
write to a +0 address. A read of +0 or +4 reads the whole word from the memory
and returns that half. The history macros ``u_hist_x`` and ``u_hist_y`` have no
window. Bits ``[63:48]`` of a page word are stored as written and ignored by
the ILC. Learning and the tail copy write them as zero. After a swap during
a copy, an entry that the new playback page already holds may keep its bits
63:48.


6 Resource conflicts
--------------------

Requests can meet on one macro, register or port. The tables below give the
outcome of every such meeting, or state that the order is free.

6.1 Macros
~~~~~~~~~~

The bus and the owning unit share each macro as follows.

================ ================================ ==================================================
Macro            Unit use                         Outcome of a bus access
================ ================================ ==================================================
``u_coef``       one read in every issue cycle    performed only with no frame in the lanes, that
                                                  is between a frame's last pass and the next word 0,
                                                  and held until then. At the frame timing the
                                                  access waits less than a frame period, behind
                                                  back-to-back frames until they stop
``u_coef``       parked incomplete frame          if the current bank's frame is stale (word 0 more
                                                  than 32 cycles ago), it is aborted and counted
                                                  and the access proceeds
``u_map0/1``     four reads a window frame        performed in a cycle without a grid read of that
                                                  macro, so a frame may use old and new words of a
                                                  map being loaded (order free)
``u_page0/1``    playback, learning, tail copy    performed in a cycle in which the ILC does not use
                                                  that macro, and the ILC read or write on either
                                                  side sees the memory before or after it (order
                                                  free)
``u_hist_x/y``   bin read and write               no bus access
================ ================================ ==================================================

A bus write and a learning or copy write to the same page entry leave the later
of the two, in an order that is free. Pages are therefore loaded with
``STATUS[0]`` and ``STATUS[1]`` both 0, and maps and coefficients while the
stage is parked.

6.2 Registers
~~~~~~~~~~~~~

The register file resolves meetings on one register as follows.

============================================ =======================================================
Meeting                                      Outcome
============================================ =======================================================
counter clear and event in one cycle         counter reads 1 afterwards
counter read and event in one cycle          read returns the count before or after (order free)
event at 0xFFFF                              counter stays at 0xFFFF
``STATUS[3]`` clear and saturated frame in   the flag stays set
one cycle
``STATUS`` read and saturated frame in one   read returns the flag before or after (order free),
cycle                                        every later read returns 1 until a clear
saturated frame with ``CNT_ERR_SAT`` at      the flag is set, the counter stays at 0xFFFF
0xFFFF
``CNT_ERR_SAT`` write                        clears the counter, the flag stays as it is
``STATUS`` write with bit 3 set              clears the flag, ``CNT_ERR_SAT`` stays as it is
``ILC_PAGE`` write and swap in one cycle     the written value stays, the swap does not toggle it
``ILC_PAGE`` write in a learning scan        written before the scan's swap, the swap toggles
                                             the written value
``ILC_PAGE`` write while ``STATUS[1]`` = 1   selects the page of the next scan, the copy still
                                             fills the pages chosen at the swaps
swap and scan start in one cycle             the new scan plays back the page after the swap
configuration write during a scan            acts from the next scan (section 4)
``GRID_*`` write during a correction         used by that correction or the next (order free)
============================================ =======================================================

6.3 Strobes and frames
~~~~~~~~~~~~~~~~~~~~~~

Strobes meet frames and each other as follows, with cycles counted at the
ports from the strobe's rising edge to word 0 at the sensor port. The scan
window rules themselves are given in the specification.

============================================ =======================================================
Meeting                                      Outcome
============================================ =======================================================
strobe 8 or more cycles before a word 0      acts on the frame of that word 0
strobe 7 cycles before to 1 after a word 0   acts on that frame or the next (order free)
strobe 2 or more cycles after a word 0       acts on the next frame, so a strobe in
                                             mid-frame acts at the next word 0
start and end in one cycle                   the open scan ends and a new one starts, and
                                             with no scan open no end is counted
strobes in mid-frame                         act at the next word 0, in the order and number in
                                             which they came
strobes one cycle apart or more              each acts once, in port order
strobe in the cycle the flags are taken      kept for the next take, never lost
strobe held for several cycles               one edge
end outside a window                         ignored, ``CNT_END_IGNORED`` + 1
start then end with no frame between         no scan reaches metrics or ILC, no swap
word 0 that aborts an incomplete frame       takes the pending strobes as a word 0 between
                                             frames does, so they act on the frame it starts
============================================ =======================================================


7 Resets
--------

Each reset can be applied alone and in mid-traffic. No port accepts a transfer
while the logic behind it is in reset.

7.1 Compute reset
~~~~~~~~~~~~~~~~~

The compute reset is released on the second ``clk_comp`` edge after
``rst_comp_n`` rises. Its effect at each port is given below.

=================== ===================================================================
Port or state       Behaviour
=================== ===================================================================
``sns_ready``       low from assertion, high from the third ``clk_comp`` edge after
                    release of ``rst_comp_n``
``srv_valid``,      low in reset, a frame or bin in flight is lost
``ff_valid``,
``met_valid``
strobes             ignored in reset, a strobe input high on the third ``clk_comp``
                    edge after ``rst_comp_n`` rises counts as one rising edge
registers           reset values, counters 0, ``ILC_PAGE`` 0, ``STATUS[3]`` 0, a
                    frame whose errors are formed before the reset ends is not
                    counted in ``CNT_ERR_SAT`` and does not set ``STATUS[3]``, and
                    the first frame whose errors are formed after it is counted
                    there and sets the flag if one of them saturates
macros              contents kept, except a word written in the cycle of the
                    assertion
position            zero, so a window frame straight after reset is corrected
                    for position 0
AHB                 a transfer ends with ERROR while the compute-ready flag is low
                    in the fabric domain, and a waiting transfer whose flag falls
                    ends with ERROR. An access caught by the reset may or may not
                    have been performed. The bus does not hang.
=================== ===================================================================

The compute-ready flag is set on the first ``clk_comp`` edge after release and
crosses through four ``clk_fab`` flops, the last two reset only by
``rst_fab_n``. Transfers end with ERROR until it arrives, which takes about
three ``clk_comp`` and five ``clk_fab`` cycles (125 ns) after ``rst_comp_n``
rises. A read of ``CNT_ERR_SAT`` in the first cycle after release therefore
ends with ERROR like any other access, and the first read that completes
returns the number of saturated frames since release, 0 if there were none.

7.2 Fabric reset
~~~~~~~~~~~~~~~~

The fabric reset leaves the compute domain running, so frames, bins, the
configuration, the counters and ``STATUS[3]`` are unaffected, and saturated
frames go on counting and setting the flag. A ``STATUS`` write that the reset
catches may or may not have cleared the flag, as for any access caught by a
reset. Its effect is given below.

=================== ===================================================================
Port or state       Behaviour
=================== ===================================================================
``ahb_hreadyout``   low from assertion, rising no earlier than the second
                    ``clk_fab`` edge after ``rst_fab_n`` rises
transfer in reset   a transfer selected in its address phase while in reset is held
                    and ends with ERROR after release, including one in the first
                    cycle after ``rst_fab_n`` rises with ``ahb_hready`` high from
                    another slave
access in flight    a data phase that the reset catches is held by the master and
                    ends after release with a two-cycle ERROR, or with its OKAY
                    (and a read's data) where the reset came in the cycle in
                    which the slave drove that OKAY, and an ERROR
                    response that the reset cut is given again in full. The
                    compute side drops the access if not yet performed, otherwise
                    performs it once, and the next request waits for the
                    acknowledge to fall
=================== ===================================================================

A read of ``CNT_ERR_SAT`` held from the first cycle after ``rst_fab_n`` rises
ends with ERROR, as above. The next read returns the count, which includes
the saturated frames of the reset time. A clearing write caught by the reset
may or may not have been performed, as for any access in flight.
