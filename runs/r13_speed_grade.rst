..
   ---------------------------------------------------------------------------
   r13_speed_grade.rst    Release 2.0, the 133 MHz grade
   ---------------------------------------------------------------------------

=============================
R13: the 133 MHz grade (2.0)
=============================

1 Testbench at 7.5 ns
=====================

The 1.4 testbench was first run at 7.5 ns without the grade's patch. Ten of
its twelve listed runs passed, and ``ahb`` and ``err_sat_seen`` failed:
``err_sat_seen`` found no fabric falling edge in the aligned window, and
both runs' event sweeps missed their events. Besides the two helpers that
assume five fabric to twelve compute cycles, the trials of the bus events
wait a fixed 23 fabric cycles before their access, which is 55.2 compute
cycles at 8.333 ns but 61.3 at 7.5 ns, so the access fell about seven
compute cycles later against the frame and out of the twelve-shift sweep.
``grade/tb.patch`` derives the lattice (5 at 8.333 ns, 3 at 7.5 ns), the
aligned window and that wait (23 fabric cycles at 8.333 ns, 21 at 7.5 ns)
from both periods, and changes no trial, sweep, expected value or check.

``make grade-tb-compare`` runs the twelve 1.4 runs and the run at 0xFFFF on
the 1.4 copy and on the grade's copy at 8.333 ns, each in a fresh folder,
and compares the logs with the simulator's wall-clock and memory figures
blanked (``grade/compare_bench.sh``). Its output on commit d97b51e's patch:

.. code-block:: text

   ahb           SAME
   arrival       SAME
   err_sat_seen  SAME
   errors        SAME
   idle          SAME
   ilc           SAME
   limits        SAME
   reset_comp    SAME
   reset_fab     SAME
   saturation    SAME
   stepping      SAME
   strobes       SAME
   workload      SAME
   compare_bench: 13 runs the same

The comparison fails as it must on a copy of the logs with one changed line
in ``ahb.log`` (``ahb DIFFERS``, exit 1), on a deleted log (``ilc
MISSING``) and on a reformatted timing line (``UNPARSED TIME LINE``). With
the patch, every run of the grade's copy passes at 7.5 ns (``make
grade-bench``):

=============== ======= ================
Run             Result  Latency (cycles)
=============== ======= ================
workload        PASS    47 (80.00 cycles a frame)
stepping        PASS    46
idle            PASS    48
arrival         PASS    48
reset_comp      PASS    47
reset_fab       PASS    47
ahb             PASS    48
limits          PASS    49
errors          PASS    49
strobes         PASS    47
ilc             PASS    47
err_sat_seen    PASS    48
=============== ======= ================
