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

Release 1.2 is the routed block of run E2, built and signed off by
`make signoff` from a clean clone of commit 9ae45e9. It adds one register,
`CNT_ERR_SAT` at 0x05C, which counts the frames in which the error former
saturated x, y or rz, and reads 0x02 in `ID[15:8]`. It was made as an ECO
on the routed database of release 1.1 (run R9, commit ef1dd12), which the
same run rebuilt exactly and signed off again. No pin, outline or placed cell
of 1.1 moved. The frozen RTL and scripts are unchanged, and the RTL and
testbench changes are patches in `eco/` that the build applies to a copy.
The hand-off views in `views/` are those of 1.2, and
`doc/release_notes.rst` says what each release holds. The RTL of 1.1 is
frozen as of commit 3570b3f, with later RTL commits adding only assertions
(specification, section 14.1).

![Routed berm_sec of run E2, with the ECO's cells highlighted](runs/berm_sec_eco_cells.png)

## Targets and results

Each figure names the run that gave it. The runs are described in
`runs/README.rst`. E2's record, with release 1.1 beside it, is
`runs/r10_eco_saturation.rst`, and the main figures of both levels are in
`runs/signoff.csv`.

| Target (specification)                     | Limit                    | Result                                   | Run |
|--------------------------------------------|--------------------------|------------------------------------------|-----|
| Setup, clk_comp 120 MHz, slow, 5% OCV      | slack >= 0               | +0.580 ns routed, sign-off (R9 +0.938)   | E2  |
| Setup and hold, both modes, all corners    | slack >= 0               | all 39 items pass                        | E2  |
| Hold margin, every mode and corner         | >= 30 ps                 | +0.095 ns (fast), +0.186 (typical), +0.327 (slow) | E2  |
| Latency, last word to coordinate 11        | <= 64 cycles             | 48 in the arrival run, 49 worst over all runs, on the final netlist | E2  |
| Frame throughput, workload                 | <= 80 cycles             | 80.00 cycles on the final netlist        | E2  |
| Outline                                    | 1.6:1 at 53%, die <= 3,470,000 um2 | 1.598:1, 3,466,986 um2 (the 1.1 outline), 52.61% routed | E2  |
| Port registers, clock arrival              | 3% of the period or 0.5 ns from the mean | 0.324 ns                  | E2  |
| SRAM early clock, slow corner              | 0.9 ns target            | 1.001 to 1.186 ns                        | E2  |
| Static IR drop per rail                    | <= 3%                    | 0.13% worst rail (fed at every strap)    | E2  |
| Standard-cell power, scanning              | <= 12.48 mW (15% below R7) | 8.558 mW (R9 8.550, R7 14.684)         | E2  |
| Standard-cell power, stepping and idle     | <= 7.664 and 1.171 mW (R7) | 5.635 and 1.072 mW                     | E2  |
| Idle over scanning power                   | < 15%                    | 12.5% (final netlist, extracted)         | E2  |
| Stepping over scanning power               | < 70%                    | 65.8% (final netlist, extracted)         | E2  |
| Flops behind clock gates                   | >= 92%                   | 99.4% (7,182 of 7,222)                   | E2  |
| ECO, cells added                           | <= 400 (section 15.4)    | 372, and 204 removed, 0 moved            | E2  |
| ECO, nets rerouted                         | <= 1,000 (section 15.4)  | 992                                      | E2  |
| ECO, frozen pins, order, outline, placement, clock tree | kept    | pass, with the listed exceptions         | E2  |
| Cells                                      | about 32,000             | 37,688 after synthesis at four lanes     | E2  |
| DRC, kit deck                              | no marker                | 0, extra rules included (own run)        | E2  |
| LVS                                        | clean                    | pass                                     | E2  |
| Coverage, lines and branches               | >= 90%                   | 98.4%, 97.5%                             | E2  |
| Mutants caught, all and control            | 26 of 30, 14 of 20       | 28 of 30, 18 of 20                       | E2  |

The power targets from release 1.1 on are the specification's (section 10):
scanning at least 15% below R7, stepping and idle no higher than R7, at the
same runs, windows, matrix, corner and extraction.

## Exit criteria

| Exit criterion                                         | Answer                                                        | Run, commit |
|--------------------------------------------------------|---------------------------------------------------------------|-------------|
| 1. Requirement 4 is met at sign-off                    | `SIGNOFF PASS` with the release bars for release 1.1 rebuilt (31 passed) and for the ECO (33 passed): both modes at every corner, port budgets and skew, outline, layers, IR drop, power ratios and the frozen table | E2, 9ae45e9 |
| 2. Requirement 3 measured on the routed netlist        | 48 cycles in the arrival run and 49 at worst, from the sign-off's gate-level runs of every testbench run on the ECO's final netlist | E2, 9ae45e9 |
| 3. Power ratios and gated share, with their activity   | idle 12.5%, stepping 65.8%, 99.4% gated, from the power script on the ECO's final netlist with the patched testbench's runs | E2, 9ae45e9 |

E2 started from an empty build folder and took 46 minutes for
`make signoff` at the default eight threads: the 1.1 layout, its sign-off and
own checks, then the ECO, its hand-off views, its sign-off and own checks.
Both levels ended with `SIGNOFF PASS` (release 1.1: 31 passed, frozen,
rebuilt and levels not applicable; release 1.2: 33 passed, levels not
applicable), and every own check of both passed: the scan shift through all
eight chains, the four-state run on the final netlist, power, clock power,
measurement and triage, and for the ECO the run of the counters at 0xFFFF.
With the release bars the DRC leaves out the kit's extra rules on a block of
over 10,000 cells. They were run once on the ECO's GDS in a DRC run of their
own (`signoff run --only drc`, four threads), which passed with no marker in
89 minutes.

The power figures come from gate-level simulation of E2's final netlist on
the patched testbench's idle, stepping and workload runs, with the fusion
matrix `tests/cases/coef_lanes4.hex`, typical Liberty and the sign-off
command's typical extraction. Standard-cell power is 8.56 mW scanning,
5.64 mW stepping and 1.07 mW idle, clock tree included. The SRAM macros are
left out of the ratios. `runs/power_report.rst` and `runs/clock_power.rst`
give R9's power in detail, which E2's matches within 0.01 mW.

## Open items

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
  after a frame that breaks the span. The planned size is corrected in the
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

The sign-off command notes what each check leaves out. E2's notes, the same
as R9's, are listed below.

- Equivalence (equiv and rtl) compares only with `scan_en` and `test_mode`
  at 0, and leaves out the eight `scan_out` ports. The shift mode is covered
  by the scan shift simulation.
- The RTL equivalence is not a full proof: 89 of 23,848 compare points of
  the ECO (88 of 23,797 of 1.1) rest on 20,000 random cycles
  (`u_grid.rise[10]` among them).
- The frozen check allows the 204 removed and 21 added cells that its
  configuration names.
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
| `make signoff`     | release 1.1 to GDS and its whole sign-off, the ECO of release 1.2 on it and its whole sign-off, then the spare cells of release 1.3 on that, its hand-off views and its whole sign-off, each with the release bars and the scan, four-state, power, clock power, measurement and triage scripts |
| `make eco-layout`  | the 1.1 layout and the ECO on it, `build/final/berm_sec_eco.def` and `.gds` |
| `make eco-bench`   | the testbench runs of the patched copy on the patched RTL    |
| `make picture-eco` | pictures of the ECO's cells on its layout                  |
| `make spare-layout` | the 1.1 and 1.2 layouts and the spare cells on 1.2, `build/final/berm_sec_spare.def` and `.gds` |
| `make spare-plan`  | the spare plan `flow/spare_plan.tsv` from the rebuilt 1.2 layout |
| `make spares`      | the spare cells of the 1.3 layout against the plan, their reach, ties and activity |
| `make picture-spare` | pictures of the spare cells on the 1.3 layout           |
| `make signoff-record` | the checks that give the main figures, written to `runs/signoff.csv` |
| `make handoff`     | GDS, LEF, netlists, SDC, SPEF and Liberty views in `build/handoff/` |
| `make triage`      | the worst setup and hold paths grouped by unit, clock and depth |
| `make cells`       | the placed cells by kind                                    |
| `make ci`          | the test command: model tests, sign-off bench checks, flow through placement and its checks |

`make ci` is what `.ci/run` calls. Only `SIGNOFF PASS` from the sign-off
command counts as signed off. `THREADS` (sign-off, synthesis and checks) and
`PNR_CORES` (layout) are 8 by default, as in the release runs. At these
settings the release run of 1.2 took 46 minutes for `make signoff`
from an empty build folder. The layout is repeated exactly only at the same
`PNR_CORES`. The DRC with the kit's extra rules is not part of
`make signoff`. It is run once on a release's GDS with
`signoff run signoff/berm_sec_eco.toml -j 4 --only drc --out build/signoff/berm_sec_eco.drc_extra`,
which took 89 minutes on the ECO's GDS, and 240 minutes at two threads on
R9's.

## Documents

- `doc/specification.rst`: the specification, with floorplan and clocking.
- `doc/interface.rst`: ports, registers, memory windows and collisions.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/integration.rst`: integration notes for the chip.
- `doc/release_notes.rst`: what releases 1.0 to 1.3 hold and how to rebuild them.
- `runs/`: the table of layout runs and a record of each run that decided something.
