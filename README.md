# Wishram-RTX

Wishram-RTX is one slice of the F1-U lost-packet retransmission manager of a
5G CU-UP processor. It keeps a copy of each downlink descriptor that it
forwards to the F1-U termination, retransmits the descriptors that a
delivery-status report calls lost, and returns buffer pointers to the
buffer manager once their packets are delivered. One slice serves 64 radio
bearers with a 32-deep ring each. It is SystemVerilog RTL, implemented flat
in ASAP7 with OpenROAD-flow-scripts and our own Tcl, with 13 SRAM macros
(eight 256x64 descriptor banks, two 32x46 range lists, three 64x64
register files) in a 326.16 x 81.54 um strip. One layout serves two speed
grades of the core clock, 800 MHz and 850 MHz. Two revisions ship. The
base revision `wishram` gives enqueue fixed priority at the descriptor
banks. The ECO revision `wishram_eco` adds a walk-urgency rule (a walk
denied three times in a row outranks enqueue and the free unit), so that
no retransmission walk can be held off its bank for good, and from
release 1.3 software turns the rule on with `CTRL` bit 2, `URGENT_EN`.
At the bit's reset value the ECO revision grants exactly as the base does.
Both changes are metal-only, on the base's spare cells and hook gates.
**The base is the revision that ships until the customer accepts the
change.**

![Routed layout, M3 to M7](runs/wishram_route.png)

## Release 1.3.1

Release 1.3.1 keeps both layouts of release 1.3, which adds `URGENT_EN`
to the ECO revision as a second metal-only change on release 1.2's routed
ECO revision (Wishram-RTX plan, Software control of the walk-urgency
rule). The base revision is release 1.2's. Release 1.3.1 changes our own
four-state check, which now simulates each revision's final netlist as
laid out, runs the ECO revision's bench in CI, and states nine rules
that a reader had to guess, eight in the interface and one in the plan. The release run was one
`make signoff` in a fresh clone beside the locked files, from an empty
`build/`, started at fe46db8 and fast-forwarded to 48ded91 before its
checks (run record release_1_3_1 in `runs/release_1_3_1.rst`). It ended
with exit status 0 after 3 h 12 min 30 s: all four configurations
`SIGNOFF PASS` with the release bars and every own check passed.
It rebuilt both layouts with release 1.3's MD5 sums, so a top that holds
release 1.3's views needs no new view (integration notes, Releases). Earlier
releases, with their targets, status and figures, are described in the
release history (`doc/release_history.rst`).

### Targets and results

Every figure comes from the release run at 48ded91 (run record
release_1_3_1), and each equals release 1.3's. "Own" marks our own checks
in that run, `make check-own` on the base and `make check-own-eco` on the
ECO revision. They run once on each revision's final database at the
flow's period of 1.176 ns, so the 850 MHz columns repeat them. Their
four-state simulation runs on the netlist written from that database,
with the scan stitch, spares, hook gates, repair buffers and, in the ECO
revision, both metal-only changes.

| Target | Specification | `wishram` (800 MHz) | `wishram_850` | `wishram_eco` (800 MHz) | `wishram_eco_850` |
|---|---|---|---|---|---|
| Sign-off with the release bars (release run, exit status 0) | `SIGNOFF PASS` | 29 passed | 29 passed | 30 passed | 30 passed |
| Core clock, setup at SS | 1.25 ns or 1.176 ns, 5% OCV, 38 ps uncertainty | +93.9 ps | +19.9 ps | +95.0 ps | +21.0 ps |
| Hold at FF and SS | 10 ps uncertainty | +9.6 ps, +12.4 ps | the same | +9.4 ps, +12.8 ps | the same |
| Port budgets | 500, 560, 560 and 690 ps at both grades, ring 2.5 ns | met | met | met | met |
| Power on the workload | | 69.8 mW | 74.0 mW | 69.8 mW | 74.0 mW |
| Static IR drop | 3% per rail with the grade's macro powers | 2.42% (16.9 mV) | 2.56% (18.0 mV) | 2.42% (16.9 mV) | 2.56% (18.0 mV) |
| Outline | `die_area_um2` 26,590 to 26,600 | 26,595 | 26,595 | 26,595, unchanged | 26,595 |
| Placed cells | about 48,000 | 56,838 with 699 spares and 16 hook gates (49,365 synthesized) | the same | 56,838, the same cells in the same places (50,233 synthesized) | the same |
| ECO change | metal-only, 0 cells added, removed, resized or moved | | | 0, 0, 0 and 0 against the base; 275 nets differ from the base, 48 from release 1.2's ECO revision | the same database |
| `URGENT_EN` logic, worst setup at SS | 5 ps or more | | | +213.1 ps (bank urgent registers) | +139.1 ps |
| Clock-pin slew | 60 ps at TT | 19.8 ps | the same | 19.8 ps | the same |
| Own checks | | 6 of 6 | the same | 6 of 6 | the same |
| Hand-off views | each grade's limits and SDCs | 47 of 47 (`make check-views`) | 47 of 47 | 47 of 47 | 47 of 47 |

The block is one flat level, so sign-off's own timing is the flat timing.
Timing of the macros rests on typical-only views with a 10% derate, so the
slack, power and IR figures that involve them are estimates. The checks
that sign-off reports as not applicable, and the limits of those that
pass, are listed in the release history (What the sign-off run did not
judge, or judged in part). The `URGENT_EN` row comes from the trial
(run record urgent_trial), whose database has the same MD5 sum as the
ECO revision's `5_5_eco_urgent.odb`.

### Status

Closed:
- Four-state simulation as built. `make check-four-state` writes the
  revision's final database out as a netlist and simulates it from
  unknown state. In the release run it passed on the base and on the ECO
  revision, with its bank urgent registers, engine counts and flags,
  `URGENT_EN` and hook gates as laid out. `check-four-state-bad` rejected its 10 ns reset and its cut
  core reset on both final netlists. `scan_out` is not checked, because
  the layout drives it from each chain's last flop, which has no reset.
- CI runs the ECO revision's bench (`make function-eco`: `signoff`
  lock, design and bench of `wishram_eco`, 198 s on one core).
- Specification of release 1.3.1. The interface states which credits
  are ignored, from which edge the outputs fall after a reset pin falls
  and what happens to transfers before then, which frame is the first
  executed after a ring reset, the register ring's latency (once; the
  integration notes refer to it), the 15 descriptors that the enqueue
  port takes with no credit, what still leaves when a fence opens or
  `FREE_EN` is cleared, the ECO first-retransmission bound for any
  `WALK_ENGINES`, and that new traffic waiting at egress does not delay
  the cycle-8 retransmission. The plan gives the lost-range length of its
  lossy operating points. Review rows R3, R10, R11 and R15 name
  `reset_core`, the bench run that covers them.
- Register ring latency, corrected after release 1.3.1. The interface
  now gives 3 to 7 `ring_clk` cycles (8 where a synchronizer adds one) for
  a frame that a core reset stops, where it gave 3 to 6. A sweep of the
  ring node, register bridge and reset synchronizers over clock phase and
  reset time found stopped frames of 3 to 7 cycles and made accesses of 6
  or 7 with every synchronizer on time, and none over 8 with any of them
  a cycle late (run record ring_latency). Only documents changed.
- Range queue after a core reset, tested after release 1.3.1. A one-line
  fault that drops the reset of `read_valid` in `rtl/range_queue.sv`
  passed every CI test at 8e2e943, because no run of the sign-off bench
  starts a core reset while the range queue holds ranges. The sign-off
  bench is locked, so our bench test `reset_queue` adds that case to a copy
  of it. With the egress credits held, three walks of 31 SNs fill the FIFO
  and 37 ranges of one or two SNs queue behind them; the credits are given
  back, and a core reset starts at each of 48 cycle offsets of the drain.
  After each reset no egress beat may leave, since no beat follows, and
  every counter must read as the model's. The fault is a `[[fault]]` of
  `wishram` and `wishram_eco` (`tests/faults/`), and `make faults`
  (`signoff run --only faults` of both, in CI) requires the test to pass
  without it and fail with it. It did so in CI at 6dc1f4e: with the fault, a
  range read from the lists just before a reset is walked after it and
  its retransmissions leave. No RTL, layout or locked file changed.
- Specification of release 1.3. The interface (Registers, and ECO revision, Software
  control of the rule) states when a write takes effect at the banks
  (from the second core cycle after it), what a count, flag or set urgent
  register does when the bit changes, and the new cases of the table of
  where requests meet. Review rows R43 to R45 name their runs.
- RTL. `eco/urgent_rtl.patch` adds one register bit with its write,
  reset and read-back, and one gate at each bank's urgent register input.
  `equiv` and `rtl` of `wishram_eco` pass against the RTL with both
  patches.
- Bench. `eco/urgent_bench.patch` sets the bit in the ECO tests and adds
  `urgent_held`, `urgent_switch`, `urgent_off` and `urgent_resets`. The
  bank grant check reads the bit from the register file, and
  `make check-eco-grants` passed 12 of 12 runs. `make check-eco-lockstep`
  compares every bank grant and port with the base RTL in each cycle until
  the bit is first set, in 12 of 12 runs. The locked base testbench ran
  unchanged on the ECO revision's RTL (`make check-base-bench-eco`): only
  "CTRL all ones" and "CTRL upper bits" differ, because they read bit 2
  back. It also ran on the ECO revision's final netlist, whose
  MD5 sum is the release build's, with the same two differences
  (`make check-base-bench-eco-netlist`, 27 min 35 s, outside `make
  signoff`).
- Trial (run record urgent_trial). 23 spares and 48 nets, routed with the
  clock nets held and no violation left. The bit crosses about 190 um on five
  `BUFx4f` (four of the spread clusters and one of the field), and the bank gate costs the urgent
  registers 60 to 65 ps at 1.176 ns. The masks to make again are M1 to
  M7 and the vias V1 to V6.
- ECO revision 1.3. `make eco-revision` builds release 1.2's change and
  then `eco-urgent` on its routed database. `check-frozen`, `check-own-eco`
  and `check-eco-grants` pass, and every damaged-input test on the release build of 1.3.1 rejected its input
  (`check-own-bad`, `check-eco-grants-bad`, `check-eco-grants-ignore-bit`,
  `check-eco-grants-wiring-bad`, `check-eco-lockstep-bad`,
  `check-base-bench-eco-bad`, `check-base-unchanged-bad`,
  `check-frozen-bad` and `check-views-bad`).
- Base unchanged. The base's final database, netlist, DEF and
  constraints have release 1.2's MD5 sums (`make check-base-unchanged`
  in the release run), and `wishram` and `wishram_850`
  end `SIGNOFF PASS` with the release bars.
- CI. `.ci/run` in a fresh clone with an empty HOME gave "14 passed,
  0 failed, 0 not run" at 48ded91 in 12 min 34 s on an idle machine, and
  at 324ee64 in 20 min 50 s on four cores beside the release run, and
  at 8c2317f in 11 min 49 s on an idle machine. With the faults step
  added it gave "15 passed, 0 failed, 0 not run" at 6dc1f4e in 12 min
  33 s on an idle machine.
- `signoff/pending` is empty and has no `tool:` row. No locked limit was
  found to misstate the requirements.

Open:
- The sign-off bench sees a register write only within its frame's
  window of about 20 core cycles, so a version whose bit took effect a
  cycle late would pass it. The exact timing is judged by the grant check,
  which `make signoff` runs (`make check-eco-grants`).
- The stage takes a spare flop only if its scan output goes straight to a
  scan input, so flops whose chain passes a hold buffer are passed over.
  That is safe but left `URGENT_EN` 18.9 um from `ctrl[0]` instead of
  about 7 um.
- Hold at FF is +9.4 to +9.6 ps on both revisions and grades, on a scan
  input. The placed hold repair's estimate still differs from sign-off
  there, which the 22 ps margin covers.
- Setup at 850 MHz is +19.9 ps on the base and +21.0 ps on the ECO
  revision, so a later metal-only change at that grade has about 20 ps to
  spend. 518 spares and the 63 tie cells remain (run record urgent_trial).
- `reset_queue` is not a run of the sign-off bench, which is locked, so
  sign-off's bench, coverage and mutant checks do not count it, and it has
  run on the RTL only, never on a netlist (sign-off's gate simulation runs
  only the sign-off bench). It sees only the ports, so it cannot show that
  a given reset met a list read; that it reaches the case rests on the
  fault that it catches.
- The fallback of R42 (`make signoff GRADE_SIGNOFF_FLAGS=`) has never been
  run, and R45's fallback was not needed, so no target for it exists.
- The four-state simulation leaves `URGENT_EN` at its reset value and has
  no cell delays, and it checks `scan_out` at no time (`check-scan-shift`
  shifts every chain).
- Carried over: the trial of release 1.2's change left four M2 shorts on
  its trial base (run record trial_850); R20 and the limits under "What
  the sign-off run did not judge, or judged in part"; and four open items
  of release 1.0.1 that later releases did not close (half of a walk's
  reads can be contended in the ECO revision, the protocol models leave
  out interactions between bearers, the timing models give only the
  latest clock-to-output, and the base's slew repair reroutes its nets
  over the whole die). The release history gives each with its record.

## Tools and commands

The project needs OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, and `signoff`, the sign-off tool installed on the
build machine, which judges every check named in the specification.
Murphi models need the Debian package `rumur`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command CI runs: `make ci` |
| `make ci` | `make lock`, then `signoff` lock, design, bench, coverage and mutants of `wishram` beside synthesis and the floorplan, `signoff` lock, design and bench of `wishram_eco` on its patched copy (`make function-eco`), the `signoff` faults check of both revisions (`make faults`), and the held-clock routing check with its damaged case; placement with the spares and hook gates; then the floorplan check, the spare report, the floorplan check's three damaged-copy tests and `signoff --early` on the placed database at both grades (`early`, `early-850`) side by side, all in the flow variant `ci` |
| `make synth floorplan place cts grt route repair final gds` | Flow stages into `build/flow` at the 850 MHz grade's period (`FLOW_PERIOD_PS`, 1176), each from the database of the one before; `repair` is the routed repair (`make route-repair`) on the filled database of `route`; `make base` runs them all and skips a stage whose inputs are unchanged |
| `make signoff` | Both revisions from a clean checkout (`make base`, `make eco-revision`, `make views`), then `make signoff-checks`: the four sign-off runs with the release bars (both grades of a revision side by side), our own checks on both revisions, `check-base-unchanged`, the ECO grant, lockstep and base-bench checks, `check-frozen` and `check-views` on the four view sets (3 h 12 min 30 s from an empty `build/` for release 1.3.1, exit status 0; outside CI) |
| `make eco-revision` | The ECO revision beside the base: `eco-source` (patched copy of RTL, bench and model, the walk-urgency change's patches and then `URGENT_EN`'s), `eco-synth`, `eco-patch` (the walk-urgency change mapped onto the base's spares and hook gates and routed in metal with the clock nets held), `eco-urgent` (`URGENT_EN` on that routed database in the same way), `eco-fix` (extracted timing; a metal-only change has no cell to swap), `eco-final`, `eco-gds` |
| `make urgent-trial`, `make urgent-report` | `URGENT_EN` on a copy of the walk-urgency change's routed database (`URGENT_TRIAL_BASE`), and its timing at both grades, spares, repeaters, nets and layers changed (`URGENT_ODB`) |
| `make check-own`, `make check-own-eco` | Our own sign-off scripts on the base's and on the ECO revision's final database, among them the four-state simulation of the netlist written from that database (`check-own-bad` tests them on damaged inputs) |
| `make check-frozen`, `make check-eco-grants` | The ECO's macros, power grid and clock wires against the base; the ECO bench with the grant check in every arbiter (each has a `-bad` target that must fail; `check-eco-grants-ignore-bit` and `check-eco-grants-wiring-bad` also must fail) |
| `make check-eco-lockstep`, `make check-base-bench-eco` | The ECO bench with the base RTL beside it, compared in every cycle until `URGENT_EN` is set; the locked base testbench on the ECO revision's RTL (`check-base-bench-eco-netlist` on its final netlist), where only the two checks that read bit 2 back may differ (each has a `-bad` target that must fail) |
| `make check-base-unchanged` | The base's final outputs against release 1.2's MD5 sums (`flow/base_release_1_2.md5`, written by `make base-md5`; `-bad` must fail) |
| `make check-reset-queue`, `make faults` | Our bench test `reset_queue` (`tests/reset_queue.sh`), a core reset while the range queue reads its lists, on a copy of the locked sign-off bench with `tests/reset_queue.patch`, on the base's RTL (`check-reset-queue-base`) and the ECO revision's patched copy (`check-reset-queue-eco`); `signoff run --only faults` of `wishram` and `wishram_eco`, which plants each `[[fault]]` of their configurations (`tests/faults/`) in a copy of the project and requires the named test to pass without it and fail with it |
| `make check-held-clock` | `check-held-clock-route` routes five nets of the flow's example design `gcd` beside its held clock nets with the stored pin access cleared, and must leave every clock wire in place; `-bad` keeps the pin access, and the router must stop |
| `make views`, `make check-views` | Hand-off views of each revision in `build/views/REVISION` (800 MHz) and `build/views/REVISION_850` (the same files with the SDCs at 1.176 ns): Liberty at SS, TT and FF, LEF abstract, netlist, SDC of both modes, GDS and SPEF; and their check against each grade's limits |
| `make grade-source`, `make lock` | The 850 MHz grade's design data (`build/grade/design.json`); lock and design checks of all four configurations |
| `make spare-report`, `make place-image` | The placed base's spares by master, field group and region; the placement picture with the spares marked |
| `make timing-classes` | Setup endpoints below `CLASS_MARGIN_PS` by class at `CLASS_STAGE` place, grt or final (`flow/timing_classes.tcl`) |
| `signoff run signoff/wishram.toml` | One whole sign-off run after `make final`; `wishram_850.toml`, `wishram_eco.toml` and `wishram_eco_850.toml` judge the other grade and the ECO revision |
| `make model` | Both protocol models (outside CI) |

`build/` is where every result goes. It may be a link to a cache folder,
and every result rebuilds from the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file; macros behind `bank_ram`, `list_ram`, `rf_ram` |
| `tb/`, `model/wishram_ref.sv` | Self-checking testbench and its reference model |
| `model/` | Murphi protocol models and our behavioural models of the macros |
| `constraints/` | `func.sdc` and `shift.sdc`, with the core period from `CORE_PERIOD_PS` |
| `flow/` | ORFS configuration and our floorplan, scan, power grid and report scripts |
| `eco/` | The ECO revision: RTL and bench patches of both changes, patch logic and its mapping, the physical patches, their report and mask comparison, the setup repair, the flow settings and the picture |
| `signoff/` | Sign-off configurations of both revisions at both grades, the locked limits and the pending list |
| `doc/` | Specification, integration notes, review table, protocol models, release history |
| `runs/` | Run table and run records |
| `tests/` | Our own checks (floorplan and scan targets, four-state and scan shift simulation, SLVT share, utilization, clock skew and insertion delay, latency, the bench test `reset_queue`) and the planted faults of the sign-off faults check (`tests/faults/`) |
