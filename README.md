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

The design is **not signed off**. It has been placed; clock tree, routing and
the full sign-off run are the next work (see Status).

## Targets and results

Figures come from the runs named, on the commit named. Placement timing is
at SS (0.63 V, 100 C) in `func` with ideal clocks, placement parasitics, 5%
derates and 38 ps setup uncertainty.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 1.25 ns at SS with OCV, hold also at FF | WNS +4.4 ps, TNS 0 at placement (stage target: -62 ps); no clock tree yet | place_04, 9ba47d4 |
| Placed instances | about 48,000 | 48,055 (WALK_ENGINES = 3) | place_04, 9ba47d4 |
| Macros | 13 | 13 | place_04 |
| Starting utilization | 50% | 49.9% (core 324.00 x 79.38 um, die 326.16 x 81.54 um) | place_04 |
| Region density at start | at most 60% | at most 52.3% | place_04 |
| SLVT share | at most 28% of cells | 12.1% | place_04 |
| Signal routing | M1 to M7 | MAX_ROUTING_LAYER M7 (not routed yet) | flow/config.mk |
| Enqueue rate | at least 0.99 a cycle | 1.000 (lockstep 1.000) | bench workload, bad4e89 |
| Egress rate | at least 0.99 a cycle | 1.000 (lockstep 1.000) | bench workload, bad4e89 |
| Retransmit rate | at least 0.95 a cycle | 0.999 | bench workload, bad4e89 |
| Report to first retransmission | at most 11 cycles | 8 cycles | bench latency, bad4e89 |
| Coverage | 90% of lines and branches | 100% and 100% | signoff coverage, bad4e89 |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 | signoff mutants, bad4e89 |
| Static IR drop | 3% per rail | not measured yet | |
| Port budgets, uncertainty, derates | locked limits | `signoff --early` passes lock, sdc, constrained, exceptions and taps | early on place_04 |

## Status

Closed:
- Specification (`doc/interface.rst`, `doc/plan.rst`) and the review table
  (`doc/design_review.rst`).
- Protocol models of the messages and the context pipeline (`make model`),
  with the cuts that `doc/protocol_models.rst` states.
- Full-size RTL with all 13 macros and all units; the self-checking bench
  with its reference model passes all 12 runs on the RTL.
- Constraints for `func` and `shift`, floorplan, power grid and placement,
  with placed timing within 5% of the period.

Open (each with its figure in `signoff/pending` once a whole sign-off run
has been made):
- Scan chain stitching, clock tree, routing, GDS and every layout, timing
  and deck check of the whole sign-off run.
- Coverage and mutant scores.
- The ECO revision `wishram_eco`.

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
| `tests/` | Our own checks (floorplan and scan targets) |

## Tools and commands

The project needs OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, and `signoff`, the sign-off tool installed on the
build machine, which judges every check named in the specification.
Murphi models need the Debian package `rumur`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command CI runs: `make ci` |
| `make ci` | `signoff` lock, design, bench and mutants; synthesis through global placement with the floorplan check (and its damaged-copy test); `signoff --early` on the placed database |
| `make synth floorplan place` | Flow stages into `build/flow` |
| `make model` | Both protocol models (outside CI) |

`build/` is where every result goes; it may be a link to a cache folder, and
every result rebuilds from the committed files.
