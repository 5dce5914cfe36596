# berm-sec

berm-sec is the reticle-to-wafer stage error compensator of a lithography
scanner's motion-control ASIC. Every 80 cycles a frame of 16 sensor words is
corrected for encoder grid errors, fused by four output-stationary MAC lanes
into 12 stage coordinates, and turned into the x, y and rz synchronization
error of the two stages. Coordinates and errors go to the servo. During a scan
the block also bins the errors into moving average and moving standard
deviation figures, and plays back and learns a feedforward trajectory. It is
one flat block on IHP SG13G2 with a 120 MHz compute clock (133 MHz in release
2.0), a 50 MHz AHB-Lite
fabric clock, about 38,000 standard cells and seven SRAM macros.

Release 2.0 is the 133 MHz grade: the function of release 1.4 with the
compute clock at 7.5 ns, synthesized, placed and routed anew in the outline
and with the pins of 1.4, so that the chip can take it in place of 1.4. Its
RTL carries five repairs that 1.1 to 1.4 lack (`grade/rtl.patch`): every
strobe edge is kept and acts in port order, a swap during a tail copy
leaves both ILC pages right, a read cut by the fabric reset ends with
ERROR, every window frame requests its own grid correction, and the frame
span is timed at the port. The ILC copy keeps five turn points between
the pages. It is signed off by run G12, `make signoff` at eight threads
from a clean clone of commit 3011b14 with an empty build folder, alone on
the machine: `SIGNOFF PASS berm_sec_133: 33 passed; not applicable:
levels`, with every own check passed, in 71 minutes. The grade's
records are `runs/r13_speed_grade.rst` (the grade) and
`runs/r14_rtl_repair.rst` (the repairs), and its plan and review are
section 18 of the specification and section 8 of the design review.

![Routed berm_sec_133 of run G11, whose DEF the release run G12 rebuilt exactly: the 133 MHz grade with the repaired RTL](runs/berm_sec_133_routed.png)

## Which part is which

Each release is one level of the build, with its own configuration, build
folder and views. Releases 1.2 to 1.4 are changes on the routed database of
the level before, and 2.0 is a new layout of the 1.4 copy with the repairs of `grade/rtl.patch`. The ECO, spare and metal-only stages of 1.2 to 1.4 stay in `eco/`, `spare/` and `metal/`: `make signoff` rebuilds their layouts for the 1.4 DEF that the grade is held to, and their benches and levels run only by `make signoff-releases` (in `make ci` up to commit a7d203f, last signed off in full by M6 at commit 41c04c1).

| Release | Level | Sign-off configuration | Layout target, result | RTL and testbench | Views |
|---------|-------|------------------------|-----------------------|-------------------|-------|
| 1.1 | frozen block, 120 MHz | `signoff/berm_sec.toml` | `make layout`, `build/final/berm_sec.def` | `rtl/`, `tb/` | not kept |
| 1.2 | ECO on 1.1: `CNT_ERR_SAT` | `signoff/berm_sec_eco.toml` | `make eco-layout`, `build/final/berm_sec_eco.def` | `eco/rtl.patch`, `eco/tb.patch` | not kept |
| 1.3 | spare cells on 1.2 | `signoff/berm_sec_spare.toml` | `make spare-layout`, `build/final/berm_sec_spare.def` | as 1.2 | not kept |
| 1.4 | metal-only change on 1.3: `STATUS[3]` | `signoff/berm_sec_metal.toml` | `make metal-layout`, `build/final/berm_sec_metal.def` | `eco/metal_rtl.patch`, `eco/metal_tb.patch` | `views/` |
| 2.0 | 133 MHz grade of 1.4 with RTL repairs, new layout | `signoff/berm_sec_133.toml` | `make grade-layout`, `build/grade/final/berm_sec_133.def` | the 1.4 copy, `grade/rtl.patch`, `grade/tb.patch` | `views/berm_sec_133/` |

## Release 2.0 targets and results

Each figure names the run that gave it. G12 is the release run of commit
3011b14. It rebuilt the 1.1 to 1.4 DEFs to the MD5s of their release runs
and laid the grade out to the DEF of G11, the layout of the same RTL in the
working build (MD5 1dc0e4b0), whose GDS equals G12's in geometry; the
views, the sign-off rows of `runs/signoff.csv` and the layout picture are
G11's, and G12's views equal them byte for byte. The limits are the locked
ones of the grade (`signoff/berm_sec_133.limits.toml`) and the budgets of
specification section 18.5, all at 7.5 ns.

| Target (specification)                     | Limit                    | G12 (signed off)                         |
|--------------------------------------------|--------------------------|------------------------------------------|
| Setup, clk_comp 133 MHz, slow, 5% OCV      | slack >= 0               | +0.545 ns (G3 +0.572 before the repairs, 1.4 +0.580 at 120 MHz) |
| Setup and hold, both modes, all corners    | slack >= 0               | all 39 items pass                        |
| Hold margin, every mode and corner         | >= 30 ps                 | +0.082 ns (fast), +0.171 (typical), +0.317 (slow) |
| Latency, last word to coordinate 11        | <= 64 cycles             | 47 in the workload run, 49 worst over all runs, on the final netlist |
| Frame throughput, workload                 | <= 80 cycles             | 80.00 cycles on the final netlist        |
| Outline and pins                           | those of 1.4, die <= 3,470,000 um2 | 3,466,986 um2, every pin of the 1.4 LEF (frozen table and `make grade-pins`) |
| Port registers, clock arrival              | 3% of the period or 0.5 ns from the mean | 0.190 ns (1.4 0.324)      |
| SRAM early clock, slow corner              | 0.9 ns target            | 1.064 to 1.193 ns                        |
| Static IR drop per rail                    | <= 3%                    | 0.026% worst rail (fed at every strap)   |
| Standard-cell power, scanning              | <= 9.98 mW               | 9.505 mW (G3 9.350, 1.4 8.560 at 120 MHz) |
| Standard-cell power, stepping              | <= 6.57 mW               | 6.135 mW (G3 6.025, 1.4 5.636)           |
| Standard-cell power, idle                  | <= 1.171 mW              | 1.002 mW (G3 0.944, 1.4 1.073)           |
| Idle and stepping over scanning            | < 15% and < 70%          | 10.5% and 64.5%                          |
| Flops behind clock gates                   | >= 92%                   | 97.9%                                    |
| Spares, count (section 16.3)               | 550 to 750 cells, ties included | 732, planned on an 8 um grid and placed by the flow before detailed routing |
| Spares, reach and supply (section 16.2)    | a complete group within 200 um, 20 logic spares and 2 flops within 450 um | complete group within 197.9 um of every logic cell, supply met for every logic cell |
| Cells                                      | about 32,000             | 38,644 after synthesis (G3 38,214, 1.4 37,914), 49,481 placed without fill |
| DRC, kit deck                              | no marker                | 0 with the release bars (G12), and 0 with the extra rules on G12's GDS (own run, 101 minutes) |
| LVS                                        | clean                    | pass                                     |
| Coverage, lines and branches               | >= 90%                   | 98.9%, 98.3%                             |
| Mutants caught, all and control            | 26 of 30, 14 of 20       | 28 of 30, 18 of 20 (one equivalent in each draw) |
| Faults planted (power-intent mutants)      | each fails the bench     | 3 of 3 faults fail the bench as they must (faults check PASS) |

## Release 1.4 targets and results

Release 1.4 is the routed block of run M6, `make signoff` at eight threads
from a clean clone of commit 41c04c1 with an empty build folder. M6 rebuilt
releases 1.1 (run R9, commit ef1dd12), 1.2 (run E2, commit 9ae45e9) and 1.3
(run S4, commit 0d4c70d) exactly, checked their DEFs against those release
runs by MD5, made the metal-only change to the DEF of M2, the change's run
in the working build, and gave `SIGNOFF PASS` on all four levels (31, 32,
32 and 33 passed) with every own check, in 217 minutes. The first
clean-clone release run (M3, commit 48caaaf) failed its 1.4 level for want
of the 1.4 copy, which commit 221e2ea makes.
Release 1.4 is the first
metal-only change: `STATUS[3]` (`ERR_SAT_SEEN`), a flag that each frame
with a saturated error sets and a write of 1 clears, and `ID[15:8]` = 0x03,
made by rewiring 13 spare cells and three start pins of release 1.3 on
Metal2 to Metal5 and their vias. Every cell of 1.3, fill included, keeps its
master and place, and the masks that change are Via1 to Via4 and Metal2 to
Metal5.
Release 1.3 put 547 spare cells and 182 ties into the base layers of 1.2,
which added `CNT_ERR_SAT` at 0x05C as an ECO on the routed 1.1 database. The
frozen RTL and scripts of 1.1 are unchanged, and the RTL and testbench
changes of 1.2 and 1.4 are patches in `eco/` that the build applies to a
copy. The hand-off views in `views/` are those of 1.4, and
`doc/release_notes.rst` says what each release holds. The RTL of 1.1 is
frozen as of commit 3570b3f, with later RTL commits adding only assertions
(specification, section 14.1).

![Routed berm_sec of run M2, whose DEF M6 repeats, with the 13 spares and 3 start cells of the metal-only change and its new nets highlighted](runs/berm_sec_metal_change.png)


Each figure names the run that gave it. The runs are described in
`runs/README.rst`. The record of M1 to M6, with release 1.3 beside it, is
`runs/r12_metal_change.rst`, S4's is `runs/r11_spare_cells.rst`, and the
main figures of the four levels are in `runs/signoff.csv`. The 1.4 figures
are from M6, the release run, whose 1.4 DEF equals M2's by MD5 and whose
figures equal those of M2's whole 1.4 level.

| Target (specification)                     | Limit                    | Result                                   | Run |
|--------------------------------------------|--------------------------|------------------------------------------|-----|
| Setup, clk_comp 120 MHz, slow, 5% OCV      | slack >= 0               | +0.580 ns routed, sign-off (S4 +0.580, R9 +0.938) | M6  |
| Setup and hold, both modes, all corners    | slack >= 0               | all 39 items pass                        | M6  |
| Hold margin, every mode and corner         | >= 30 ps                 | +0.095 ns (fast), +0.186 (typical), +0.327 (slow) | M6  |
| Paths through the metal-only change (section 17.4) | setup >= 0, hold >= 30 ps | +1.957 ns setup, +0.187 ns hold, both modes | M6  |
| Latency, last word to coordinate 11        | <= 64 cycles             | 48 in the arrival run, 49 worst over all runs, on the final netlist | M6  |
| Frame throughput, workload                 | <= 80 cycles             | 80.00 cycles on the final netlist        | M6  |
| Outline                                    | 1.6:1 at 53%, die <= 3,470,000 um2 | 1.598:1, 3,466,986 um2 (the 1.1 outline), 52.99% routed | M6  |
| Port registers, clock arrival              | 3% of the period or 0.5 ns from the mean | 0.324 ns                  | M6  |
| SRAM early clock, slow corner              | 0.9 ns target            | 1.001 to 1.186 ns                        | M6  |
| Static IR drop per rail                    | <= 3%                    | 0.134% worst rail (fed at every strap)   | M6  |
| Standard-cell power, scanning              | <= 12.48 mW (15% below R7) | 8.560 mW (S4 8.560, R9 8.550, R7 14.684) | M6  |
| Standard-cell power, stepping and idle     | <= 7.664 and 1.171 mW (R7) | 5.636 and 1.073 mW                     | M6  |
| Idle over scanning power                   | < 15%                    | 12.5% (final netlist, extracted)         | M6  |
| Stepping over scanning power               | < 70%                    | 65.8% (final netlist, extracted)         | M6  |
| Flops behind clock gates                   | >= 92%                   | 98.2% (7,183 of 7,313, the 90 idle spare flops counted as ungated) | M6  |
| Metal-only change, cells added, removed, resized, moved (section 17.6) | 0 each | 0 each                    | M6  |
| Metal-only change, nets rerouted (section 17.6) | <= 72               | 39 (36 of the change table)              | M6  |
| Metal-only change, frozen base layers, ports, pins, order, outline, TopMetal layers | kept | pass, no exception | M6  |
| Metal-only change, masks                   | no front-end layer       | Via1 to Via4 and Metal2 to Metal5 change, no other layer | M2  |
| LEF pins and outline                       | those of 1.1 to 1.3      | the 1.4 LEF equals the 1.3 LEF           | M6  |
| Spares, count (section 16.3)               | 550 to 750 cells, ties included | 729 (547 spares, 182 ties), 13 in use | M6  |
| Spares, reach (section 16.2)               | a complete group within 200 um of every logic cell | 199.6 um in 1.3, 292.4 um with g37 and g46 in use (reported) | S4, M6 |
| Spares, supply of a fix (section 16.2)     | 20 logic spares and 2 flops within 450 um | every logic cell, idle spares only | M6  |
| Spares, cells added and nets rerouted (section 16.6) | <= 750 and <= 350 | 729 and 320, 0 removed, 0 moved  | S4  |
| ECO of 1.2, cells added and nets rerouted (section 15.4) | <= 400 and <= 1,000 | 372 and 992, 204 removed   | E2  |
| Cells                                      | about 32,000             | 37,914 after synthesis of the 1.4 copy at four lanes | M6  |
| DRC, kit deck                              | no marker                | 0, extra rules included (own run)        | M2  |
| LVS                                        | clean                    | pass                                     | M6  |
| Coverage, lines and branches               | >= 90%                   | 98.6%, 97.7%                             | M6  |
| Mutants caught, all and control            | 26 of 30, 14 of 20       | 28 of 30, 18 of 20                       | M6  |

The power targets from release 1.1 on are the specification's (section 10):
scanning at least 15% below R7, stepping and idle no higher than R7, at the
same runs, windows, matrix, corner and extraction.

## Release 1.4 exit criteria

| Exit criterion                                         | Answer                                                        | Run, commit |
|--------------------------------------------------------|---------------------------------------------------------------|-------------|
| 1. Requirement 4 is met at sign-off                    | `SIGNOFF PASS` with the release bars for release 1.1 rebuilt (31 passed), release 1.2 rebuilt (32 passed), release 1.3 rebuilt (32 passed) and release 1.4 (33 passed), all in M6: both modes at every corner, port budgets and skew, outline, layers, IR drop, power ratios, the frozen tables and the goals | M6, 41c04c1 |
| 2. Requirement 3 measured on the routed netlist        | 48 cycles in the arrival run and 49 at worst, from the sign-off's gate-level runs of every testbench run on the 1.4 final netlist | M6 |
| 3. Power ratios and gated share, with their activity   | idle 12.5%, stepping 65.8%, 98.2% gated, from the power script on the 1.4 final netlist with the 1.4 testbench's runs | M6 |

M6 started from an empty build folder at the default eight threads on a
machine with no other run, and took 217 minutes: the four layouts and
the comparison of the rebuilt DEFs about 6 minutes, and the four levels
211 minutes. (M3, the first clean-clone run, of 48caaaf, failed its
1.4 level, because `make metal-layout` made the stage but not the 1.4 copy
and its synthesis; commit 221e2ea makes them.) `make signoff` keeps the
sign-off of 1.1: the four layouts, the
comparison of the rebuilt 1.1, 1.2 and 1.3 DEFs with the MD5s of their
release runs (`runs/release_defs.md5`), then the sign-off and own checks of
1.1, 1.2, 1.3 and 1.4, with the hand-off views of 1.4. The time varies
between machines of the same kind. The four levels ended with
`SIGNOFF PASS`, and every own check of the four passed: the scan shift
through all eight chains, the four-state run on the final netlist, power,
clock power, measurement and triage, for 1.2 the run of the counters at
0xFFFF, for 1.3 the spare cells against their plan (`make spares`), and for
1.4 the spares with the change (`make metal-spares`), the flag at 0xFFFF
(`make metal-saturation`) and the paths through the change
(`make metal-paths`). With the release bars the DRC leaves out the kit's
extra rules on a block of over 10,000 cells. They were run once on the 1.4
GDS in a DRC run of their own (`signoff run --only drc`, four threads),
which passed with no marker in 246 minutes beside other runs.

The power figures come from gate-level simulation of M6's final netlist on
the 1.4 testbench's idle, stepping and workload runs, with the fusion
matrix `tests/cases/coef_lanes4.hex`, typical Liberty and the sign-off
command's typical extraction. Standard-cell power is 8.56 mW scanning,
5.64 mW stepping and 1.07 mW idle, clock tree included. The SRAM macros are
left out of the ratios. `runs/power_report.rst` and `runs/clock_power.rst`
give R9's power in detail, which M6's matches within 0.01 mW.

## Open items

Release 2.0:

- `make signoff-releases` was not run on a commit of 2.0. Releases 1.1 to
  1.4 keep their frozen files, and `make signoff` rebuilds their layouts
  to the DEFs of their release runs, because the grade's pins and outline
  are held to the 1.4 DEF. Their benches and levels left `make ci` at
  commit f150bd4 and run only by `make signoff-releases`, whose last whole
  run is M6 (commit 41c04c1). The one change to the 1.4 level since M6 is
  its spares check, which passed on the rebuilt 1.4 layout
  (`make metal-spares` and `make metal-spares-repeat`).
- The copy of the ILC keeps five turn points between the pages. A chain of
  five learning scans 48 cycles apart, whose fourth scan is one frame in
  which `ILC_LEAD` is written so that the last scan copies from entry 0,
  needs four (the fifth chain of `copy_chain`). A search of a model of the
  copy (`grade/copy_bounds_search.py`) needs four at most at the least frame
  spacing and five with the copy at half its rate; it is not a proof about
  the RTL, and the assertion `a_copy_bounds` flags an overflow only in
  simulation.
- The testbench's model takes `CTRL`, `BIN_CFG` and the `ILC_*` registers
  when a scan's first frame is complete at the port, and the block when that
  frame reaches the metrics unit, about 40 cycles later. A write between
  the two goes to different scans in the model and in the block, so the
  fifth chain of `copy_chain` times its lead write after that window. No
  run checks a write inside it.
- The clock side of the strobes is proved (`make grade-strobe-proof`, in
  `make ci`): every port edge is shown once and in port order, at most two
  wait, and each is taken by the second edge of `clk_comp` after it. The
  proof takes from the ingress's RTL, without proving it, that the ingress
  uses the flags it is shown on each edge of its clock. Two broken copies
  of `berm_clock` fail it as they must (`make grade-strobe-proof-bad`).
- The span of a frame is now judged from the port. At the 32/33 boundary a
  word 15 that waited in the skid needs a word 0 that waited 18 cycles or
  more, which no run reached, and the stale abort of a frame that waited
  for its bank cannot be reached at that boundary, because fusion is busy
  with the frame ahead.
- A fabric reset in the very cycle of an OKAY ending leaves that ending
  (interface section 7.2), and a reset that cuts an ERROR response drops
  `ahb_hresp` for the reset time before the full two-cycle ERROR is given
  again. No run covers the first.
- Idle power rose from 0.944 mW (G3) to 1.002 mW (G12, budget 1.171 mW),
  mostly by the new always-on strobe and skid-age registers and the
  always-on clock tree that feeds them.
- `make grade-tb-compare` gave the thirteen 1.4 runs the same on the 1.4
  copy and the grade's copy at 8.333 ns on commit b4fb5dc, whose RTL and
  testbench are G12's (in the working build, 17 to 18 minutes). The eight runs of the repairs
  passed at 8.333 ns before the skid ages were gated and were not run at
  8.333 ns after that; at 7.5 ns they run in every `make grade-bench` and
  sign-off.
- Survivors of the mutant draw: the history macro's enable (14), the grid
  gate's scan term (19), `window_second` never reset (98) and a lane's zero
  detect (107), the first, second and fourth caught by their power-intent
  assertions in the faults of the configuration. The ILC copy read granted
  on the page that playback reads, which survived G3 at 7.5 ns, is now
  caught by `copy_chain`.
- The four-state check after reset runs its own testbench at 8.333 ns. It
  simulates without cell delays, so the period does not change what it
  checks.
- Static IR drop, the RTL equivalence's random cycles (89 of 24,016 compare
  points), the DRC's black boxes and the other notes of the sign-off below
  hold for the grade as for 1.4.

Release 1.4 and earlier:

- The metal-only change used groups g37 and g46 by the register file's
  decode. A complete group now lies within 292.4 um of every logic cell
  (200 um in 1.3), and 24.8% of the cells of `u_regs` have a dense group
  within 200 um. Every logic cell still has 20 idle logic spares and 2 idle
  spare flops within 450 um. 20.5% of logic cells had no spare clock gate
  within 400 um in 1.3.
- The exact cycle in which a saturated frame sets `STATUS[3]` is not seen at
  the ports. The testbench finds it through `CNT_FRAME` and `CNT_ERR_SAT`,
  and a read of `STATUS` in that cycle may return either value. A `STATUS`
  clear cut off by a fabric reset is not exercised, since its outcome is
  free.
- `make metal-spares` writes the used spares of its summary in a key order
  that differs between runs (M2 against M6, the same cells and counts); its
  report is the same.
- The flag at a count of 0xFFFF is tested only by the run at 0xFFFF
  (`make metal-saturation`, part of `make signoff`).
- The mask comparison (`make metal-masks`) takes about half an hour on one
  core and is run once on a release's GDS, not by `make signoff`.
- The power script counts the 90 idle spare flops, whose clock is tied low,
  as registers behind no gate, so the gated share reads 98.2%.
- The frozen check of 1.3 passes its clock-tree and logic items only with
  the spare flops and clock gates excepted by name pattern, since it counts
  them as registers and clock cells although their clocks are tied.
- The ECO cost 0.36 ns of setup slack: the worst path now ends at the new
  clip flag, through the error former's 34-bit difference (+0.580 ns).
- The ECO rerouted 992 nets against its goal of 1,000, and removed 204 start
  cells (the old read-mux and event cones of the register file), each listed
  in the frozen exceptions of `signoff/berm_sec_eco.toml`.
- The counters at 0xFFFF are tested only by the `saturation` run of the
  patched testbench (`make eco-saturation`, part of `make signoff`), since
  the sign-off's gate-level runs could not reach 65,535 frames in time.
- The exact cycle of the clip event after the frame's `CNT_FRAME` event is
  not seen at the ports, and the testbench accepts one or two cycles there.
- The lane count stays 4. A three-lane build (run L3) came nearer the planned
  32,000 cells (36,101) but gave 69 cycles in the limits run, on the burst
  after a frame that breaks the span. Four lanes give 49 cycles on those
  frames, in which word 15 alone comes late, and at most 50 wherever word 15
  alone breaks the span. The planned size is corrected in the
  specification, section 14.3.
- The idle and stepping ratios rose from 8.0% and 52.2% to 12.5% and 65.8%,
  because release 1.1 removed mostly clock power of the scanning-only units.
  Both stay inside their limits, with less margin than in 1.0.
- The skew of the `clk_comp` registers rose from 0.36 to 0.51 ns at the slow
  corner (`make measure`, late arrivals with the 5% derate; the sign-off's
  own figure, without the derate, is 0.49 ns), and the port registers arrive
  within 0.32 ns of the mean (limit 0.5 ns). A register now sits one or two levels below its gate, and the
  tree builder balances such branches coarsely.
- The pins keep their edges and regions, but their places within a region
  follow placement and moved by up to 360 um from release 1.0. The chip plans
  with the 1.1 LEF, and 1.2 keeps every pin of it.
- Synthesis left 13 groups of register-level gates on equal enables apart
  (31 gates). Merging them would save about 0.03 mW in scanning
  (`runs/clock_power.rst`, section 5).
- Mutant 97 survives the testbench (specification, section 14.2). Mutants 14,
  18 and 108 are caught by the power-intent assertions, planted as faults,
  but the sign-off's own mutant check simulates without assertions and still
  counts them.
- The timing models leave out path exceptions with `-through` or `-to`, so
  they are pessimistic on the clock-domain crossings.

The sign-off command notes what each check leaves out. M6's notes, which
are S4's but for the frozen exceptions and the compare points, are listed
below.

- Equivalence (equiv and rtl) compares only with `scan_en` and `test_mode`
  at 0, and leaves out the eight `scan_out` ports. The shift mode is covered
  by the scan shift simulation.
- The RTL equivalence is not a full proof: 87 of 23,851 compare points of
  1.4 (87 of 23,848 of 1.3, 89 of 1.2, 88 of 23,797 of 1.1) rest on 20,000
  random cycles (`u_grid.rise[10]` among them).
- The frozen check of 1.2 allows the 204 removed and 21 added cells that its
  configuration names, and that of 1.3 the 109 clock-tree and 91 logic
  changes of the spare flops and clock gates. That of 1.4 needs no
  exception, and leaves the logic and the clock tree out of its table.
- IR drop is static, with ideal supplies, and fed over the 93 TopMetal1 pin
  shapes of each rail, since the chip's feed points are not known.
- The DRC and LVS read the SRAMs as black boxes. The DRC does not check
  density, and with the release bars it leaves out the kit's extra rules.
- The router's own checker skips some LEF58_ENCLOSURE rules, and nets with
  a non-default rule are held to the LEF's spacing, not to that rule's.
- The extraction rules are nominal only. The slow and fast corners take
  their capacitance times 1.12 and 0.88.
- Power is taken from a run without cell delays, so glitch power is left out.
- The crossing check does not search the shift mode, takes an input that the
  SDC times against a clock as synchronous unless a crossing names it, and
  checks structure only (Gray coding, pulse widths and data stability are left
  to the testbench).
- `rst_comp_n` and `rst_fab_n` are timed by `set_max_delay` alone, with no
  port budget.
- Coverage leaves out 3 points in constant functions or in code that
  constants switch off.
- One unread input is listed (`ahb_htrans[0]`, which AHB-Lite slaves need
  not read).

## Building

The project needs the IHP SG13G2 kit (`$PDK_ROOT`), OpenROAD-flow-scripts
(`$FLOW_HOME`), Verilator, KLayout, SymbiYosys with Yosys (its `read_slang`)
and Yices, Python 3 with pytest, and the machine's
`signoff` command, which is the project's sign-off. The synthesis,
place-and-route, simulation and equivalence tools, their versions and the
step each runs are listed in `tools/README.rst`.

Make `build` a link to a folder outside the checkout first, for example
`ln -s /var/cache/berm-sec/build build`. Then:

| Command            | Result                                                     |
|--------------------|------------------------------------------------------------|
| `make`             | synthesis through routing and GDS in `build/final/`        |
| `make place`       | the placed block, with its database after each stage       |
| `make bench`       | the eleven testbench runs on the RTL                       |
| `make power`       | idle, stepping and scanning power of the placed netlist    |
| `make clock-power` | the clock part of a power run by tree level, gate opening and enable |
| `make scan-shift`  | a shift simulation through all eight scan chains           |
| `make xcheck`      | a four-state simulation with no unknown control output     |
| `make signoff`     | the five layouts (release 1.1, the ECO of 1.2 on it, the spare cells of 1.3 on that, the metal-only change of 1.4 on those, and the 2.0 grade), the comparison of the rebuilt 1.1 to 1.4 DEFs with their release runs', then the grade's whole sign-off with the release bars, its hand-off views and its own checks (scan, four-state, power with its budgets, clock power, measurement, triage, spares, the run at 0xFFFF and the pins against 1.4's) |
| `make signoff-releases` | the four layouts of 1.1 to 1.4, their DEF comparison and the sign-off of each of the four levels, as the release run of 1.4 made it |
| `make signoff-release-1.4` | the 1.4 level alone, after the layouts and the DEF comparison |
| `make grade-layout` | the grade from its copy's synthesis to GDS, `build/grade/final/berm_sec_133.def` and `.gds` |
| `make grade-bench` | the twelve testbench runs of the grade's copy and the eight runs of its repairs, each alone, at 7.5 ns |
| `make grade-tb-compare` | the 1.4 copy and the grade's copy at 8.333 ns, logs compared |
| `make grade-strobe-proof` | the proof of the grade's strobe flags; `grade-strobe-proof-bad` must fail on two broken copies |
| `make grade-spares` | the spares of the grade against the plan that its flow made |
| `make grade-pins`  | the pins and outline of the grade's LEF against the 1.4 LEF  |
| `make grade-views` | the grade's hand-off views into `views/berm_sec_133/`        |
| `make eco-layout`  | the 1.1 layout and the ECO on it, `build/final/berm_sec_eco.def` and `.gds` |
| `make eco-bench`   | the testbench runs of the patched copy on the patched RTL    |
| `make picture-eco` | pictures of the ECO's cells on its layout                  |
| `make spare-layout` | the 1.1 and 1.2 layouts and the spare cells on 1.2, `build/final/berm_sec_spare.def` and `.gds` |
| `make spare-plan`  | the spare plan `flow/spare_plan.tsv` from the rebuilt 1.2 layout |
| `make spares`      | the spare cells of the 1.3 layout against the plan, their reach, ties and activity |
| `make picture-spare` | pictures of the spare cells on the 1.3 layout           |
| `make metal-layout` | the 1.1 to 1.3 layouts and the metal-only change on 1.3, `build/final/berm_sec_metal.def` and `.gds` |
| `make metal-bench` | the twelve testbench runs of the 1.4 copy on its RTL      |
| `make metal-change` | the change table's spares, distances and fan-outs on the 1.3 layout |
| `make metal-paths` | setup and hold of every path through the change, both modes |
| `make metal-spares` | the spares check on the 1.4 layout with the change table |
| `make metal-masks` | the masks that change from 1.3 to 1.4, layer by layer   |
| `make release-defs` | the rebuilt 1.1, 1.2 and 1.3 DEFs against their release runs |
| `make picture-metal` | pictures of the change on the 1.4 layout                |
| `make signoff-record` | the checks that give the main figures, written to `runs/signoff.csv` |
| `make handoff`     | GDS, LEF, netlists, SDC, SPEF and Liberty views in `build/handoff/` |
| `make triage`      | the worst setup and hold paths grouped by unit, clock and depth |
| `make cells`       | the placed cells by kind                                    |
| `make ci`          | the test command: model tests, the 1.1 coverage and mutants, the grade's synthesis, equivalence and flow through placement with its checks, the proof of its strobe flags, and the grade's bench at 7.5 ns |

`make ci` is what `.ci/run` calls. Only `SIGNOFF PASS` from the sign-off
command counts as signed off. `THREADS` (sign-off, synthesis and checks) and
`PNR_CORES` (layout) are 8 by default, as in the release runs. At these
settings the release run of 2.0 (G12) from an empty build folder took 71
minutes: the five layouts and the DEF comparison in 5, the parasitics and
hand-off views in 2, the sign-off of the grade in 53, and its own checks in
11. The sign-off alone needs nearly all of the machine's 47 GB while its
planted mutants build (46.0 GB in use at the peak of G10, the release run
before it, sampled every 30 s; G12's memory was not sampled), so nothing
else may run beside it (G7 and G8 lost builds to the memory of runs beside
them).
The four levels of `make signoff-releases` took 217 minutes in M6. Times
vary between machines of the same kind. The layout is repeated exactly only at
the same `PNR_CORES`. The DRC with the kit's extra rules is not part of
`make signoff`. It is run once on a release's GDS with
`signoff run signoff/berm_sec_133.toml -j 8 --only drc --out build/signoff/berm_sec_133.drc_extra`
for the grade (101 minutes on G12's GDS, beside a CI run for its first 25) and
`signoff run signoff/berm_sec_metal.toml -j 4 --only drc --out build/signoff/berm_sec_metal.drc_extra`
for 1.4,
which took 246 minutes on the 1.4 GDS beside other runs on the same machine (98 minutes on the 1.3 GDS, 89 on the 1.2
GDS, and 240 minutes at two threads on R9's).

## Documents

- `doc/specification.rst`: the specification, with floorplan and clocking.
- `doc/interface.rst`: ports, registers, memory windows and collisions.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/integration.rst`: integration notes for the chip.
- `doc/release_notes.rst`: what releases 1.0 to 2.0 hold and how to rebuild them.
- `runs/`: the table of layout runs and a record of each run that decided something.
