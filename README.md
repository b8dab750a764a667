# Wishram-RTX

Wishram-RTX is one slice of the F1-U lost-packet retransmission manager of a
5G CU-UP processor. It keeps a copy of each downlink descriptor that it
forwards to the F1-U termination, retransmits the descriptors that a
delivery-status report calls lost, and returns buffer pointers to the
buffer manager once their packets are delivered. One slice serves 64 radio
bearers with a 32-deep ring each. It is SystemVerilog RTL, implemented flat
in ASAP7 at 800 MHz with OpenROAD-flow-scripts and our own Tcl, with 13 SRAM
macros (eight 256x64 descriptor banks, two 32x46 range lists, three 64x64
register files).

![Placed layout](runs/wishram_place.png)

The design is **not signed off**. The base revision is routed to GDS, and
the whole `signoff` run on it ends SIGNOFF OPEN: 24 checks pass, and hold,
clock-pin slew, static IR drop and the RTL comparison of one counter array
stand open in `signoff/pending`. The ECO revision is not started.

## Targets and results

Figures come from the runs named, on the commit named. "signoff" is the
whole `signoff run signoff/wishram.toml` on the routed database of run_09
(commit ba270b0 for the flow, eff1806 for the configuration), with
extracted parasitics at every corner; its figures are in `runs/signoff.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 1.25 ns at SS with 5% OCV and 38 ps uncertainty | setup slack +4.6 ps, worst at SS | signoff |
| Hold | at SS and FF with 10 ps uncertainty | -0.7 ps on one scan input (`scan_in[6]`), all other endpoints met | signoff (open) |
| Register-ring clock, modes | 200 MHz; `func` and `shift` at 10 ns | met in both modes | signoff |
| Placed instances | about 48,000 | 48,055 at placement, 52,577 after clock tree and hold repair (taps and fill aside) | place_04, run_09 |
| Macros | 13 | 13, legal, on the grid | signoff |
| Starting utilization | 50% | 49.9% (core 324.00 x 79.38 um, die 326.16 x 81.54 um) | place_04 |
| Region density at start | at most 60% | at most 52.3% | place_04 |
| SLVT share | at most 28% of cells | 11.5% after the tree | run_09 |
| Signal routing | M1 to M7 | M2 to M7, 0 router violations, 381,910 um of wire | signoff |
| Static IR drop | 3% per rail with the macro powers | 3.29% VDD, 3.15% VSS at `u_list_even`, fed at 26 M9 bump pins | signoff (open) |
| Clock-pin slew | 60 ps at TT | 79.6 ps on 12 of 5,851 pins | signoff (open) |
| Skew at port registers | 5% or 30 ps of the mean | 12.8 ps (SS), 13.0 ps (FF) | run_09 clock report, signoff clocks |
| Power | | 69.3 mW on the workload at 1.25 ns (macro power as stated) | signoff |
| Enqueue rate | at least 0.99 a cycle | 1.000 (lockstep 1.000) | signoff bench |
| Egress rate | at least 0.99 a cycle | 1.000 (lockstep 1.000) | signoff bench |
| Retransmit rate | at least 0.95 a cycle | 0.999 | signoff bench |
| Report to first retransmission | at most 11 cycles | 8 cycles | signoff bench |
| Coverage | 90% of lines and branches | 100% and 100% | signoff |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 | signoff |
| DRC, LVS | no class of error beyond a stock block's | pass (macros as black boxes, 60 of 297 windows) | signoff |
| Gate simulation, equivalence | bench on both netlists; final equal to synthesized | pass | signoff |

Timing of the macros rests on typical-only views with a 10% derate, so the
slack, power and IR figures that involve them are estimates.

## Status

Closed:
- Specification (`doc/interface.rst`, `doc/plan.rst`), integration notes
  and the review table (`doc/design_review.rst`, rows R1 to R15).
- Protocol models of the messages and the context pipeline (`make model`),
  cut to one bearer as `doc/protocol_models.rst` states.
- Full-size RTL with all 13 macros and all units, `WALK_ENGINES` = 3.
- Self-checking bench and reference model: 12 runs pass, with coverage and
  mutants above their bars.
- Constraints for `func` and `shift`, floorplan, power grid, placement,
  scan chains (15 on `clk`, one on `ring_clk`), clock tree, routing, GDS.
- Our own checks (`make check-own`, each with a `-bad` target that must
  fail): four-state simulation, scan shift through every chain, SLVT share,
  utilization and the latency figure.

Open, each with its figure in `signoff/pending`:
- Hold: -0.7 ps on one scan input path; needs a hold ECO round on the
  routed database.
- Clock-pin slew: 12 pins at 79.6 ps against 60 ps at TT.
- Static IR drop: 3.29% (VDD) and 3.15% (VSS) against 3%, worst at the
  range lists in the central column. The split of the 3% between the block
  and the chip is not settled.
- RTL comparison: 64 bits of the register file's counter array differ and
  32 have no partner in the final netlist. Not yet diagnosed.
- Banks 0, 1, 6 and 7 are clocked 36 to 50 ps after the register mean
  (run_09 clock report); not judged by `signoff`.
- RTL freeze is not declared, and the ECO revision `wishram_eco` is not
  started, so the hand-off views are not built.
- The protocol models leave out every interaction between bearers.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file; macros behind `bank_ram`, `list_ram`, `rf_ram` |
| `tb/`, `model/wishram_ref.sv` | Self-checking testbench and its reference model |
| `model/` | Murphi protocol models and our behavioural models of the macros |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | ORFS configuration and our floorplan, scan, power grid and report scripts |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Specification, review table, protocol models |
| `runs/` | Run table and run records |
| `tests/` | Our own checks (floorplan and scan targets, four-state and scan shift simulation, SLVT share, utilization, latency) |

## Tools and commands

The project needs OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, and `signoff`, the sign-off tool installed on the
build machine, which judges every check named in the specification.
Murphi models need the Debian package `rumur`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command CI runs: `make ci` |
| `make ci` | `signoff` lock, design, bench, coverage and mutants; synthesis through global placement with the floorplan check (and its damaged-copy test); `signoff --early` on the placed database |
| `make synth floorplan place cts grt route final` | Flow stages into `build/flow`, each from the database of the one before |
| `make check-own` | Our own sign-off scripts on the current build |
| `signoff run signoff/wishram.toml` | The whole sign-off run (after `make final`) |
| `make model` | Both protocol models (outside CI) |

`build/` is where every result goes; it may be a link to a cache folder, and
every result rebuilds from the committed files.
