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

The base revision is **signed off**: the whole `signoff run` on its final
database (run_13) ended `SIGNOFF PASS wishram: 28 passed`, with nothing in
`signoff/pending`, and our own checks all pass on it. A `make signoff`
build from a clean clone reproduced it byte for byte and also signed off.
A second clean build (`make base` at commit 670c8a2, after the routed
repair's rename) gave the same netlist apart from the repair buffers'
names and the same repair figures (setup -3.7 ps before, 14.5 ps after 15
swaps). The ECO revision `wishram_eco` is specified, its RTL patch and its
physical patch are written, and the patch was placed on run_13's database
(109 cells added), but it is **not signed off**: its routing, timing repair,
bench patch and sign-off run are open (see Open below).

RTL freeze: the RTL of commit aac2505 is frozen. From there on an RTL
change needs a reason from a report, a review or a failing test. The die
outline that the 50% starting utilization gave is 326.16 x 81.54 um
(`die_area_um2` = 26,595), with a core of 324.00 x 79.38 um.

## Targets and results

Figures come from the runs named. "signoff" is the whole
`signoff run signoff/wishram.toml --record -j 8` on the final database of
run_13 (RTL of commit aac2505, flow of commit 2284ce1; `runs/run_13.rst`),
with extracted parasitics at every corner; its figures are in
`runs/signoff.csv`. "own" is `make check-own` on the same database.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 1.25 ns at SS with 5% OCV and 38 ps uncertainty | +14.5 ps at SS | signoff |
| Hold | at SS and FF with 10 ps uncertainty | +9.1 ps (FF), +14.6 ps (SS) | signoff |
| Register-ring clock, modes | 200 MHz; `func` and `shift` at 10 ns | met in both modes | signoff |
| Placed instances | about 48,000 | 52,518 after clock tree, repair and ECO (taps and fill aside); 49,365 synthesized | run_13, signoff |
| Macros | 13 | 13, legal, on the grid | signoff |
| Starting utilization | 50% | 49.87% at the floorplan, 52% routed | own, run_13 |
| SLVT share | at most 28% of cells | 13.74% | own |
| Signal routing | M1 to M7 | M2 to M7, 0 router violations, 396,043 um of wire | signoff |
| Static IR drop | 3% per rail with the macro powers | 2.41% (VSS, 16.9 mV) and 1.73% (VDD), 13 bumps a rail at a 50 um pitch | signoff |
| Clock-pin slew | 60 ps at TT | 21.4 ps | signoff |
| Data slew | Liberty's 320 ps | 272.7 ps (SS), 258.4 ps (FF) | signoff |
| Skew at port registers | 5% or 30 ps of the mean | 13.0 ps; 18.4 ps at SS in our clock check (limit 30) | signoff, own |
| Clock insertion, macro clock pins | our plan: 350 ps, macros within 60 ps of the register mean | 281.2 ps; worst macro 29.5 ps from the mean (bank 0) | own |
| Power | | 69.3 mW on the workload at 1.25 ns (macro power as stated) | signoff |
| Enqueue rate | at least 0.99 a cycle | 1.000 (lockstep 1.000) | signoff bench |
| Egress rate | at least 0.99 a cycle | 1.000 (lockstep 1.000, payload reads of 100 to 400 cycles 1.000 on the bench's seed) | signoff bench |
| Retransmit rate | at least 0.95 a cycle | 1.000 | signoff bench |
| Report to first retransmission | at most 11 cycles | 8 cycles | signoff bench, own |
| Coverage | 90% of lines and branches | 100% and 100% | signoff |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 85% | signoff |
| DRC, LVS | no class of error beyond a stock block's | pass (macros as black boxes) | signoff |
| Gate simulation, equivalence, RTL comparison | bench on both netlists; final equal to synthesized and to the RTL | pass | signoff |
| Four-state reset, scan shift | no unknown control output after reset; every chain shifts | pass, 16 chains | own |

The block is one flat level, so sign-off's own timing is the flat timing.
Timing of the macros rests on typical-only views with a 10% derate, so the
slack, power and IR figures that involve them are estimates.

## Status

Closed:
- Specification (`doc/interface.rst`, `doc/plan.rst`), integration notes
  and the review table (`doc/design_review.rst`, rows R1 to R20).
- Protocol models of the messages and the context pipeline (`make model`),
  cut to one bearer as `doc/protocol_models.rst` states.
- Full-size RTL with all 13 macros and all units, `WALK_ENGINES` = 3,
  frozen at aac2505.
- Self-checking bench and reference model: 12 runs pass, with coverage and
  mutants above their bars.
- Constraints for `func` and `shift`, floorplan, power grid, placement,
  scan chains (15 on `clk`, one on `ring_clk`), clock tree, routing, GDS.
- The routed repair stage of the base (`make route-repair`): slew buffers
  routed on the routed database, then threshold swaps.
- The whole sign-off of the base revision (run_13), every check passed.
- `make signoff` from a clean clone with an empty `build/`: the same final
  netlist and DEF as run_13, SIGNOFF PASS with 28 checks, and our own six
  checks passed (its sign-off step at 75de44e; `runs/run_13.rst`).
- Our own checks (`make check-own`) on run_13, each with a `-bad` target
  that must fail.

Open:
- The ECO revision `wishram_eco` is not signed off. Done: the behaviour
  (Wishram-RTX interface, ECO revision), the plan (Wishram-RTX plan, ECO
  revision) reviewed against the requirements (review rows R21 to R28),
  the RTL patch `eco/rtl.patch` (lint clean, arbiter proved by a scratch
  formal run that was not committed), its synthesis (49,214 cells), and
  the physical patch `eco/eco_patch.tcl`, which added 109 cells (9 flops)
  to run_13's database and moved 184 request loads and 9 write loads in
  its first run. The bench and model patch `eco/bench.patch` passed
  the design and bench checks on the patched RTL in a scratch sign-off run
  (bank_contention: longest wait 3 denials and first retransmission 11
  cycles, against 62 and 53 on the base). Its white-box grant check
  (`tb/bank_grant_check.sv`) is refused inside the sign-off bench, and its
  own run script is not in the repository. The interface's claim that
  enqueue keeps three descriptors in four cycles during a contending walk
  holds for a walk of misses (0.8125) but not for a walk of hits (0.3077),
  where egress sends the retransmissions first; the page must be reworded.
  Open: the patch's routing (it was
  still in detailed routing when this landed), timing, the views of the
  revision, `signoff run signoff/wishram_eco.toml`, `make check-frozen`
  on a real ECO database, and the release runs of both revisions.
- The outline goal that joined the locked limits (`die_area_um2` between
  26,590 and 26,600) has not been judged by a whole sign-off run yet; the
  outline is 26,595 um2 by construction, and nothing in the flow changed
  it.
- The hand-off views: `tests/check_views.py` (`make check-views`, with
  `make check-views-bad` for six damaged copies) passed 34 of 34 items on
  the base views of run_13 and rejected each damaged copy, run outside
  the build folder before `make views` moved each revision into its own
  folder. The ECO revision has no views yet, so `make check-views` fails
  until it does. The timing models carry no OCV (Integration notes,
  Hand-off views).
- Mutation: the free unit's timing and the round-robin bounds are now
  specified and checked at the ports by new bench tests (`free_latency`,
  `walk_alone`, `walk_rotation`, `bank_contention`, in the run list). A
  function run (lock, design, bench, coverage, mutants) on the tree of
  commit 644e6f0 caught 29 of 30 mutants (control 20 of
  20), with coverage at 100% of lines and branches. The one survivor,
  mutant 21, is proved equal to the RTL by `tests/mutant_equiv.sh`
  (`runs/mutant_21.rst`). The whole sign-off has not been run on this
  bench, so `runs/signoff.csv` does not hold its new figures yet.
- Under payload reads outside the envelope of Wishram-RTX plan
  (Payload-read envelope), a bearer that keeps getting lost ranges holds
  its ring full and the in-order enqueue port stalls behind it. Inside it
  the rate targets hold: with 64 bearers and reads of 16 to 200 cycles, or
  100 to 400 cycles with a tenth of the beats lossy, no ring filled on 64
  seeds and egress stayed at 1.000. With reads of 100 to 400 cycles and a
  fifth of the beats lossy, egress fell below 0.99 in 9 of 64 windows
  (lowest 0.957). Nothing is lost (run r20_envelope). The probe's load
  knobs are not in the committed bench yet.
- CI took about 36 minutes under load against an aim of 20; the time has
  not been cut yet.
- The README's results table leaves out the checks that signoff reported
  as not applicable, and the DRC deck ran on 60 of the die's 297 windows;
  both are still to be written out check by check.
- The routed slew repair's detailed routing walks the whole die (16 minutes for five
  nets in run_13), and it keeps only the wires of untouched nets, not
  their guides.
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
| `tests/` | Our own checks (floorplan and scan targets, four-state and scan shift simulation, SLVT share, utilization, clock skew and insertion delay, latency) |

## Tools and commands

The project needs OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, and `signoff`, the sign-off tool installed on the
build machine, which judges every check named in the specification.
Murphi models need the Debian package `rumur`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command CI runs: `make ci` |
| `make ci` | `signoff` lock, design, bench, coverage and mutants; synthesis through global placement with the floorplan check (and its damaged-copy test); `signoff --early` on the placed database |
| `make synth floorplan place cts grt route final gds` | Flow stages into `build/flow`, each from the database of the one before; `route` ends with the routed repair (`make route-repair`); `make base` runs them all and skips a stage whose inputs are unchanged |
| `make signoff` | The whole build from a clean checkout, then `make signoff-checks`: the sign-off run and our own checks (about three hours, outside CI) |
| `make check-own` | Our own sign-off scripts on the current build |
| `make views` | Hand-off views of the final block in `build/views`: Liberty at SS, TT and FF (a session each), LEF abstract, netlist, SDC of both modes, GDS and SPEF |
| `signoff run signoff/wishram.toml` | The whole sign-off run (after `make final`) |
| `make model` | Both protocol models (outside CI) |

`build/` is where every result goes; it may be a link to a cache folder, and
every result rebuilds from the committed files.
