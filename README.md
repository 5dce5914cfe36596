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

The whole sign-off passed on the routed block of the frozen RTL (run R6,
`SIGNOFF PASS`), and the project's own checks passed beside it. The RTL is
frozen as of commit 3570b3f (see the specification, section 14.1).

![Routed berm_sec, run R6](runs/berm_sec_routed.png)

## Targets and results

Each figure names the run that gave it. The runs are described in
`runs/README.rst`. R6 is `make signoff` on commit 4046794, whose RTL is that
of 3570b3f. Its main figures are in `runs/signoff.csv` and its record in
`runs/r06_signoff_pass.rst`.

| Target (specification)                     | Limit                    | Result                                   | Run |
|--------------------------------------------|--------------------------|------------------------------------------|-----|
| Setup, clk_comp 120 MHz, slow, 5% OCV      | slack >= 0               | +0.247 ns routed, sign-off               | R6  |
| Setup and hold, all modes and corners      | slack >= 0               | all 39 items pass                        | R6  |
| Hold, fast corner                          | slack >= 0               | +0.013 ns                                | R6  |
| Latency, last word to coordinate 11        | <= 64 cycles             | 48 in the arrival run, 49 worst over all runs, on the final netlist | R6  |
| Frame throughput, workload                 | <= 80 cycles             | 80.00 cycles on the final netlist        | R6  |
| Outline                                    | 1.6:1 at 53%             | 1.598:1, 52.86% at placement start, 54.92% routed | R6  |
| Port registers, clock arrival              | 3% of the period or 0.5 ns from the mean | clk_comp 0.207 ns, clk_fab 0.014 ns | R6  |
| SRAM early clock, slow corner              | 0.9 ns target            | 0.952 to 1.133 ns                        | R6  |
| Static IR drop per rail                    | <= 3%                    | VDD 0.05%, VSS 0.12% (fed at every strap)| R6  |
| Idle over scanning power                   | < 15%                    | 8.5% (final netlist, extracted)          | R6  |
| Stepping over scanning power               | < 70%                    | 51.5% (final netlist, extracted)         | R6  |
| Flops behind clock gates                   | >= 92%                   | 99.7%                                    | R6  |
| Cells                                      | about 32,000             | 38,939 after synthesis                   | R6  |
| DRC, kit deck with extra rules             | no marker                | 0                                        | R6  |
| LVS                                        | clean                    | pass                                     | R6  |
| Slew, capacitance, fanout                  | Liberty and SDC limits   | pass, worst 296.3 of 300 fF              | R6  |
| Coverage, lines and branches               | >= 90%                   | 98.4%, 97.6%                             | R6  |
| Mutants caught, all and control            | 26 of 30, 14 of 20       | 28 of 30, 18 of 20                       | R6  |

The power figures come from gate-level simulation of R6's final netlist on
the testbench's idle, stepping and workload runs, with the fusion matrix
`tests/cases/coef_lanes4.hex`, typical Liberty and the sign-off command's
typical extraction (`make signoff`, which runs `make power` on it).
Standard-cell power is 14.79 mW scanning, 7.62 mW stepping and 1.25 mW idle,
clock tree included. The SRAM macros add 3.68 mW scanning and are left out of
the ratios. The latency and throughput figures are from the sign-off
command's gate-level runs of the testbench on R6's final netlist.

## Open items

- `LANES = 3` would bring the cell count nearer 32,000, but it is allowed
  only once the arrival run shows 64 cycles or less on a routed netlist of
  three lanes, which has not been built. `LANES` stays at 4, whose routed
  arrival run gives 48 cycles (63 at three lanes in RTL).
- IR drop is judged with the grid fed at every TopMetal1 strap, and the DRC
  reads the SRAMs as black boxes and does not check density.
- Four drawn mutants survive. None changes a port in functional mode, and
  they are listed in the specification, section 14.2.
- About 140 synthesized gates and tie outputs drive nets with no load and
  are still in the netlist.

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
| `make signoff`     | every stage to GDS, the whole sign-off with `--record`, and the scan, four-state, power and measurement scripts on the routed block |
| `make ci`          | the test command: model tests, sign-off bench checks, flow through placement and its checks |

`make ci` is what `.ci/run` calls. Only `SIGNOFF PASS` from the sign-off
command counts as signed off. A whole run takes about two hours, most of it
in the extra DRC decks.

## Documents

- `doc/specification.rst`: the specification, with floorplan and clocking.
- `doc/interface.rst`: ports, registers, memory windows and collisions.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `runs/`: the table of layout runs and a record of each run that decided something.
