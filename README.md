# berm-sec

berm-sec is the reticle-to-wafer stage error compensator of a lithography
scanner's motion-control ASIC. Every 80 cycles a frame of 16 sensor words is
corrected for encoder grid errors, fused by four output-stationary MAC lanes
into 12 stage coordinates, and turned into the x, y and rz synchronization
error of the two stages. Coordinates and errors go to the servo. During a scan
the block also bins the errors into moving average and moving standard
deviation figures, and plays back and learns a feedforward trajectory. It is
one flat block on IHP SG13G2 with a 120 MHz compute clock, a 50 MHz AHB-Lite
fabric clock, about 38,000 standard cells and seven SRAM macros.

Release 1.1 is the routed block of run R9, built and signed off from a clean
clone of commit ef1dd12 (`make signoff`, then `make handoff`). It has the
function, outline and targets of release 1.0 (run R7, commit 4699ed4) and
draws 42% less standard-cell power in the scanning run, because synthesis now
puts each enable's registers behind one clock gate. Its hand-off views are in
`views/`, and `doc/release_notes.rst` says what each release holds. The RTL
is frozen as of commit 3570b3f, and later RTL commits add only assertions
(see the specification, section 14.1).

![Routed berm_sec, run R9](runs/berm_sec_routed.png)

## Targets and results

Each figure names the run that gave it. The runs are described in
`runs/README.rst`. R9's record, with the clock power of R7 and R9 side by
side, is `runs/r09_clock_power.rst`, and its main figures are in
`runs/signoff.csv`.

| Target (specification)                     | Limit                    | Result                                   | Run |
|--------------------------------------------|--------------------------|------------------------------------------|-----|
| Setup, clk_comp 120 MHz, slow, 5% OCV      | slack >= 0               | +0.938 ns routed, sign-off (R7 +0.493)   | R9  |
| Setup and hold, both modes, all corners    | slack >= 0               | all 39 items pass                        | R9  |
| Hold margin, every mode and corner         | >= 30 ps                 | +0.075 ns (fast), +0.186 (typical), +0.327 (slow) | R9  |
| Latency, last word to coordinate 11        | <= 64 cycles             | 48 in the arrival run, 49 worst over all runs, on the final netlist | R9  |
| Frame throughput, workload                 | <= 80 cycles             | 80.00 cycles on the final netlist        | R9  |
| Outline                                    | 1.6:1 at 53%, die <= 3,470,000 um2 | 1.598:1, 3,466,986 um2 (the 1.0 outline), 52.54% routed | R9  |
| Port registers, clock arrival              | 3% of the period or 0.5 ns from the mean | 0.321 ns (R7 0.180)      | R9  |
| SRAM early clock, slow corner              | 0.9 ns target            | 1.004 to 1.188 ns                        | R9  |
| Static IR drop per rail                    | <= 3%                    | VDD 0.06%, VSS 0.13% (fed at every strap)| R9  |
| Standard-cell power, scanning              | <= 12.48 mW (15% below R7) | 8.550 mW (R7 14.684)                   | R9  |
| Standard-cell power, stepping and idle     | <= 7.664 and 1.171 mW (R7) | 5.629 and 1.070 mW                     | R9  |
| Idle over scanning power                   | < 15%                    | 12.5% (final netlist, extracted)         | R9  |
| Stepping over scanning power               | < 70%                    | 65.8% (final netlist, extracted)         | R9  |
| Flops behind clock gates                   | >= 92%                   | 99.4% (7,165 of 7,205)                   | R9  |
| Cells                                      | about 32,000             | 37,669 after synthesis at four lanes     | R9  |
| DRC, kit deck                              | no marker                | 0, extra rules included (own run)        | R9  |
| LVS                                        | clean                    | pass                                     | R9  |
| Coverage, lines and branches               | >= 90%                   | 98.4%, 97.5%                             | R9  |
| Mutants caught, all and control            | 26 of 30, 14 of 20       | 28 of 30, 18 of 20                       | R9  |

The power targets from release 1.1 on are the specification's (section 10):
scanning at least 15% below R7, stepping and idle no higher than R7, at the
same runs, windows, matrix, corner and extraction.

## Exit criteria

| Exit criterion                                         | Answer                                                        | Run, commit |
|--------------------------------------------------------|---------------------------------------------------------------|-------------|
| 1. Requirement 4 is met at sign-off                    | `SIGNOFF PASS` with the release bars: both modes at every corner, port budgets and skew, outline, layers, IR drop and power ratios | R9, ef1dd12 |
| 2. Requirement 3 measured on the routed netlist        | 48 cycles in the arrival run and 49 at worst, from the sign-off's gate-level runs of every testbench run on the final netlist | R9, ef1dd12 |
| 3. Power ratios and gated share, with their activity   | idle 12.5%, stepping 65.8%, 99.4% gated, in `runs/power_report.rst` with each run's testbench run, window, netlist, parasitics and toggle figures | R9, ef1dd12 |

R9 started from an empty build folder and took 20 minutes for
`make signoff` (layout, parasitics, views, the whole sign-off and the own
checks) and 14 seconds for `make handoff`, at the default eight
threads. The sign-off command ended with `SIGNOFF PASS` (32 checks passed,
two not applicable), and every own check passed: the scan shift through all
eight chains, the four-state run on the final netlist, power, clock power,
measurement and triage. With the release bars the DRC leaves out the kit's
extra rules on a block of over 10,000 cells. They were run once on R9's GDS,
in a DRC run of its own (`signoff run --only drc`, two threads), which
passed with no marker in 240 minutes.

The power figures come from gate-level simulation of R9's final netlist on
the testbench's idle, stepping and workload runs, with the fusion matrix
`tests/cases/coef_lanes4.hex`, typical Liberty and the sign-off command's
typical extraction. Standard-cell power is 8.55 mW scanning, 5.63 mW
stepping and 1.07 mW idle, clock tree included. The SRAM macros are left out
of the ratios. `runs/clock_power.rst` splits the clock part by tree level.

## Open items

- The lane count stays 4. A three-lane build (run L3) came nearer the planned
  32,000 cells (36,101) but gave 69 cycles in the limits run, on the burst
  after a frame that breaks the span. The planned size is corrected in the
  specification, section 14.3.
- The idle and stepping ratios rose from 8.0% and 52.2% to 12.5% and 65.8%,
  because release 1.1 removed mostly clock power of the scanning-only units.
  Both stay inside their limits, with less margin than in 1.0.
- The skew of the `clk_comp` registers rose from 0.36 to 0.51 ns at the slow
  corner, and the port registers arrive within 0.32 ns of the mean (limit
  0.5 ns). A register now sits one or two levels below its gate, and the
  tree builder balances such branches coarsely.
- The pins keep their edges and regions, but their places within a region
  follow placement and moved by up to 360 um from release 1.0. The chip must
  take the 1.1 LEF.
- Synthesis left 13 groups of register-level gates on equal enables apart
  (31 gates). Merging them would save about 0.03 mW in scanning
  (`runs/clock_power.rst`, section 5).
- Mutant 97 survives the testbench (specification, section 14.2). Mutants 14,
  18 and 108 are caught by the power-intent assertions, planted as faults,
  but the sign-off's own mutant check simulates without assertions and still
  counts them.
- The timing models leave out path exceptions with `-through` or `-to`, so
  they are pessimistic on the clock-domain crossings.

The sign-off command notes what each check leaves out. R9's notes are
listed below.

- Equivalence (equiv and rtl) compares only with `scan_en` and `test_mode`
  at 0, and leaves out the eight `scan_out` ports. The shift mode is covered
  by the scan shift simulation.
- The RTL equivalence is not a full proof: 88 compare points rest on
  20,000 random cycles (`u_grid.rise[10]` among them).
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
(`$FLOW_HOME`), Verilator, KLayout, Python 3 with pytest, and the machine's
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
| `make signoff`     | every stage to GDS, the hand-off views, the whole sign-off with the release bars, and the scan, four-state, power, clock power, measurement and triage scripts on the routed block |
| `make signoff-record` | the checks that give the main figures, written to `runs/signoff.csv` |
| `make handoff`     | GDS, LEF, netlists, SDC, SPEF and Liberty views in `build/handoff/` |
| `make triage`      | the worst setup and hold paths grouped by unit, clock and depth |
| `make cells`       | the placed cells by kind                                    |
| `make ci`          | the test command: model tests, sign-off bench checks, flow through placement and its checks |

`make ci` is what `.ci/run` calls. Only `SIGNOFF PASS` from the sign-off
command counts as signed off. `THREADS` (sign-off, synthesis and checks) and
`PNR_CORES` (layout) are 8 by default, as in the release runs. At these
settings the release run of 1.1 took 20 minutes for `make signoff`
from an empty build folder. The layout is repeated exactly only at the same
`PNR_CORES`. The DRC with the kit's extra rules is not part of
`make signoff`. It is run once on a release's GDS with
`signoff run signoff/berm_sec.toml -j 2 --only drc --out build/signoff/berm_sec.drc_extra`,
which took 240 minutes on R9's GDS. It ran the kit's extra rules as one
deck on one core, where R7's run had split them and took 130 minutes.

## Documents

- `doc/specification.rst`: the specification, with floorplan and clocking.
- `doc/interface.rst`: ports, registers, memory windows and collisions.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/integration.rst`: integration notes for the chip.
- `doc/release_notes.rst`: what releases 1.0 and 1.1 hold and how to rebuild them.
- `runs/`: the table of layout runs and a record of each run that decided something.
