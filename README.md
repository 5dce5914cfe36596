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

The design is **not signed off**. The open items are listed below and in
`signoff/pending`.

![Routed berm_sec, run R4](runs/berm_sec_routed.png)

## Targets and results

Each figure names the run that gave it. The runs are described in
`runs/README.rst`. R4 is the first routed run and full sign-off (flow of
63845c4 on the RTL of 2bd8ffa). R5 is the placed design of commit 3570b3f,
whose RTL is the present one.

| Target (specification)                     | Limit                    | Result                                   | Run |
|--------------------------------------------|--------------------------|------------------------------------------|-----|
| Setup, clk_comp 120 MHz, slow, 5% OCV      | slack >= 0               | +0.386 ns routed, sign-off               | R4  |
| Setup, all modes and corners               | slack >= 0               | all 39 items pass                        | R4  |
| Hold, fast corner                          | slack >= 0               | +0.048 ns                                | R4  |
| Latency, last word to coordinate 11        | <= 64 cycles             | 48 in the arrival run, 49 worst over all runs, on the routed netlist | R4  |
| Frame throughput, workload                 | <= 80 cycles             | 80.00 cycles                             | bench |
| Outline                                    | 1.6:1 at 53%             | 1.598:1 at 52.94%                        | R5  |
| Static IR drop per rail                    | <= 3%                    | VDD 0.02%, VSS 0.04% (fed at every strap)| R4  |
| Idle over scanning power                   | <= 15%                   | 7.8% (routed, extracted parasitics)      | R4  |
| Stepping over scanning power               | <= 70%                   | 55.9% (routed, extracted parasitics)     | R4  |
| Flops behind clock gates                   | >= 92%                   | 99.7%                                    | R4  |
| Cells                                      | about 32,000             | 38,946 after synthesis                   | R5  |
| DRC, kit deck                              | no marker                | M2.b and NW.b1 fail where u_coef meets u_map1 | R4  |
| LVS                                        | clean                    | pass                                     | R4  |
| Slew, capacitance, fanout                  | Liberty and SDC limits   | 4 u_hist_x outputs over 64 fF            | R4  |

The power figures come from gate-level simulation of R4's routed netlist on
the testbench's idle, stepping and workload runs, with the fusion matrix
`tests/cases/coef_lanes4.hex`, typical Liberty and the router's extracted
parasitics (`make power` with `NETLIST` and `POWER_SPEF` set, `POWER_DEF`
empty). Standard-cell power is 13.76 mW scanning, 7.69 mW stepping and
1.08 mW idle, clock tree included. The SRAM macros add 3.68 mW scanning and
are left out of the ratios. The placed netlist of R5, with no clock tree,
gave 4.6% and 60.9%. The latency figure is from the sign-off command's
gate-level runs of the testbench on R4's final netlist.

## Open items

- DRC at the abutment of `u_coef` and `u_map1`, and the capacitance on the
  `u_hist_x` read outputs, need a new floorplan gap and read registers placed
  at the macro pins.
- The macros' early clock reaches 0.2 ns of the 0.9 ns that the plan targets.
- The whole sign-off has not been run on the present RTL. R4 is one RTL
  change behind it (the test-mode release of the compute-ready flops).
- `LANES = 3` would bring the cell count nearer 32,000, but it is allowed
  only once the arrival run shows 64 cycles or less on a routed netlist of
  three lanes, which has not been built. `LANES` stays at 4, whose routed
  arrival run gives 48 cycles (63 at three lanes in RTL).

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
| `make ci`          | the test command: model tests, sign-off bench checks, flow through placement and its checks |

`make ci` is what `.ci/run` calls. A whole sign-off is
`signoff run signoff/berm_sec.toml` after `make`.

## Documents

- `doc/specification.rst`: the specification, with floorplan and clocking.
- `doc/interface.rst`: ports, registers, memory windows and collisions.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `runs/`: the table of layout runs and a record of each run that decided something.
