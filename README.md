# berm-sec

berm-sec is the reticle-to-wafer stage error compensator of a lithography
scanner's motion-control ASIC. Every 80 cycles a frame of 16 sensor words is
corrected for encoder grid errors, fused by four output-stationary MAC lanes
into 12 stage coordinates, and turned into the x, y and rz synchronization
error of the two stages. Coordinates and errors go to the servo. During a scan
the block also bins the errors into moving average and moving standard
deviation figures, and plays back and learns a feedforward trajectory. It is
one flat block on IHP SG13G2 with a 120 MHz compute clock, a 50 MHz AHB-Lite
fabric clock, about 39,000 standard cells and seven SRAM macros.

Release 1.0 is the routed block of run R7, built and signed off from a clean
clone of commit 4699ed4 (`make signoff`, then `make handoff`). Its hand-off
views are in `views/`, and `doc/release_notes.rst` says what the release
holds. The RTL is frozen as of commit 3570b3f, and later RTL commits add
only assertions (see the specification, section 14.1).

![Routed berm_sec, run R7](runs/berm_sec_routed.png)

## Targets and results

Each figure names the run that gave it. The runs are described in
`runs/README.rst`, and R7's record, with its figures before and after the
closure work, is `runs/r07_closure.rst`. Its main figures are in
`runs/signoff.csv`.

| Target (specification)                     | Limit                    | Result                                   | Run |
|--------------------------------------------|--------------------------|------------------------------------------|-----|
| Setup, clk_comp 120 MHz, slow, 5% OCV      | slack >= 0               | +0.493 ns routed, sign-off               | R7  |
| Setup and hold, both modes, all corners    | slack >= 0               | all 39 items pass                        | R7  |
| Hold margin, every mode and corner         | >= 30 ps                 | +0.089 ns (fast), +0.186 (typical), +0.319 (slow) | R7  |
| Latency, last word to coordinate 11        | <= 64 cycles             | 48 in the arrival run, 49 worst over all runs, on the final netlist | R7  |
| Frame throughput, workload                 | <= 80 cycles             | 80.00 cycles on the final netlist        | R7  |
| Outline                                    | 1.6:1 at 53%, die <= 3,470,000 um2 | 1.598:1, 3,466,986 um2, 53.92% routed | R7  |
| Port registers, clock arrival              | 3% of the period or 0.5 ns from the mean | 0.180 ns                 | R7  |
| SRAM early clock, slow corner              | 0.9 ns target            | 1.085 to 1.278 ns                        | R7  |
| Static IR drop per rail                    | <= 3%                    | VDD 0.09%, VSS 0.17% (fed at every strap)| R7  |
| Idle over scanning power                   | < 15%                    | 8.0% (final netlist, extracted)          | R7  |
| Stepping over scanning power               | < 70%                    | 52.2% (final netlist, extracted)         | R7  |
| Flops behind clock gates                   | >= 92%                   | 99.7% (7,181 of 7,205)                   | R7  |
| Cells                                      | about 32,000             | 38,939 after synthesis at four lanes     | R7  |
| DRC, kit deck                              | no marker                | 0, extra rules included                  | R7  |
| LVS                                        | clean                    | pass                                     | R7  |
| Coverage, lines and branches               | >= 90%                   | 98.4%, 97.5%                             | R7  |
| Mutants caught, all and control            | 26 of 30, 14 of 20       | 28 of 30, 18 of 20                       | R7  |

## Exit criteria

| Exit criterion                                         | Answer                                                        | Run, commit |
|--------------------------------------------------------|---------------------------------------------------------------|-------------|
| 1. Requirement 4 is met at sign-off                    | `SIGNOFF PASS` with the release bars: both modes at every corner, port budgets and skew, outline, layers, IR drop and power ratios | R7, 4699ed4 |
| 2. Requirement 3 measured on the routed netlist        | 48 cycles in the arrival run and 49 at worst, from the sign-off's gate-level runs of every testbench run on the final netlist | R7, 4699ed4 |
| 3. Power ratios and gated share, with their activity   | idle 8.0%, stepping 52.2%, 99.7% gated, in `runs/power_report.rst` with each run's testbench run, window, netlist, parasitics and toggle figures | R7, 4699ed4 |

R7 started from an empty build folder and took 21 minutes for
`make signoff` (layout, parasitics, views, the whole sign-off and the own
checks) and 15 seconds for `make handoff`. The sign-off command ended with
`SIGNOFF PASS` (32 checks passed, two not applicable), and every own check
passed: the scan shift through all eight chains, the four-state run on the
final netlist, power, measurement and triage. With the release bars the DRC
leaves out the kit's extra rules on a block of over 10,000 cells, so they
were run on R7's GDS in a DRC run of their own, which passed in 130 minutes
(see `runs/r07_closure.rst`).

The power figures come from gate-level simulation of R7's final netlist on
the testbench's idle, stepping and workload runs, with the fusion matrix
`tests/cases/coef_lanes4.hex`, typical Liberty and the sign-off command's
typical extraction. Standard-cell power is 14.68 mW scanning, 7.66 mW
stepping and 1.17 mW idle, clock tree included. The SRAM macros are left out
of the ratios.

## Open items

- The lane count stays 4. A three-lane build (run L3) came nearer the planned
  32,000 cells (36,101) but gave 69 cycles in the limits run, on the burst
  after a frame that breaks the span. The planned size is corrected to
  38,939 cells in the specification, section 14.3.
- The insertion delay of `clk_comp` was not reduced (2.85 ns mean at the slow
  corner against 2.71 in R6), because a shorter tree would cost the SRAMs
  their early clock. The tree has 1,898 cells instead of 4,588.
- IR drop is judged with the grid fed at every TopMetal1 strap, and the DRC
  reads the SRAMs as black boxes and does not check density.
- Equivalence is proved with `scan_en` and `test_mode` at 0. The shift mode
  is covered by the scan shift simulation.
- Mutant 97 survives the testbench (specification, section 14.2). Mutants 14,
  18 and 108 are caught by the power-intent assertions, planted as faults,
  but the sign-off's own mutant check simulates without assertions and still
  counts them.
- The timing models leave out path exceptions with `-through` or `-to`, so
  they are pessimistic on the clock-domain crossings.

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
| `make scan-shift`  | a shift simulation through all eight scan chains           |
| `make xcheck`      | a four-state simulation with no unknown control output     |
| `make signoff`     | every stage to GDS, the hand-off views, the whole sign-off with the release bars, and the scan, four-state, power, measurement and triage scripts on the routed block |
| `make signoff-record` | the checks that give the main figures, written to `runs/signoff.csv` |
| `make handoff`     | GDS, LEF, netlists, SDC, SPEF and Liberty views in `build/handoff/` |
| `make triage`      | the worst setup and hold paths grouped by unit, clock and depth |
| `make cells`       | the placed cells by kind                                    |
| `make ci`          | the test command: model tests, sign-off bench checks, flow through placement and its checks |

`make ci` is what `.ci/run` calls. Only `SIGNOFF PASS` from the sign-off
command counts as signed off. A whole run takes about two hours, most of it
in the extra DRC decks.

## Documents

- `doc/specification.rst`: the specification, with floorplan and clocking.
- `doc/interface.rst`: ports, registers, memory windows and collisions.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/integration.rst`: integration notes for the chip.
- `doc/release_notes.rst`: what release 1.0 holds and how to rebuild it.
- `runs/`: the table of layout runs and a record of each run that decided something.
