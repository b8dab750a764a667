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
no retransmission walk can be held off its bank for good. It is a
metal-only change on the base's spare cells and hook gates. **The base is
the revision that ships until the customer accepts the change.**

![Routed layout, M3 to M7](runs/wishram_route.png)

## Release 1.2

Release 1.2 is the current release. It adds the 850 MHz speed grade
(Wishram-RTX plan, The 850 MHz speed grade). Each revision is one database
that sign-off judges at both grades, under `wishram` and `wishram_eco` at
1.25 ns and under `wishram_850` and `wishram_eco_850` at 1.176 ns. The
release run was one `make signoff` in a fresh clone of commit 5e273b9
beside the locked files, from an empty `build/`, on eight pinned threads.
It built both revisions, wrote their views of both grades and ended
`SIGNOFF PASS` on all four configurations with the release bars after
3 h 10 min 49 s (run record release_1_2 in `runs/release_1_2.rst`). The
design is signed off at both grades, and `signoff/pending` is empty. The
commits after 5e273b9 up to 702233b change docs, records and a comment in
the Makefile, and no stage key. Later commits are not covered by these
figures. A top that takes release 1.2 replaces both revisions' views of
release 1.1 and picks the view set of its grade (integration notes,
Releases). Earlier releases, with their targets, status and figures, are
described in the release history (`doc/release_history.rst`).

### Targets and results

Every figure comes from the release run at 5e273b9 (run record
release_1_2). "Own" marks our own checks in that run, `make check-own` on
the base and `make check-own-eco` on the ECO revision. They run once on
each revision's database at the flow's period of 1.176 ns, so the 850 MHz
columns repeat them. The record runs on the working build (run record
base_1_2, base at e96c9a9, ECO revision at 8b2a4c9) gave the same figures,
and the release build's final databases are identical to that build's.

| Target | Specification | `wishram` (800 MHz) | `wishram_850` | `wishram_eco` (800 MHz) | `wishram_eco_850` |
|---|---|---|---|---|---|
| Sign-off with the release bars | `SIGNOFF PASS` | 29 passed | 29 passed | 30 passed | 30 passed |
| Core clock, setup at SS | 1.25 ns or 1.176 ns, 5% OCV, 38 ps uncertainty | +93.9 ps | +19.9 ps | +94.7 ps | +20.7 ps |
| Hold at FF and SS | 10 ps uncertainty | +9.6 ps, +12.4 ps | the same | +9.5 ps, +12.7 ps | the same |
| Port budgets | 500, 560, 560 and 690 ps at both grades, ring 2.5 ns | met | met (the free list's input the tightest) | met | met |
| Power on the workload | | 69.8 mW | 74.0 mW | 69.8 mW | 74.0 mW |
| Static IR drop | 3% per rail with the grade's macro powers | 2.42% (16.9 mV) | 2.56% (18.0 mV) | 2.42% (16.9 mV) | 2.56% (18.0 mV) |
| Outline | `die_area_um2` 26,590 to 26,600 | 26,595 | 26,595 | 26,595, unchanged | 26,595 |
| Placed cells | about 48,000 | 56,838 with 699 spares and 16 hook gates (49,365 synthesized) | the same | 56,838, the same cells in the same places (49,085 synthesized) | the same |
| Utilization at the floorplan (own) | 50 +/- 1% | 49.87% | the same | the base's | the base's |
| SLVT share (own) | at most 28% of cells | 14.22% | the same | 14.22% | the same |
| Clock-pin slew | 60 ps at TT | 19.8 ps | the same | 19.8 ps | the same |
| Skew at port registers | 5% or 30 ps of the mean | 15.3 ps, 20.6 ps at SS (own) | the same | 15.2 ps, 20.9 ps at SS (own) | the same |
| Clock insertion at SS (own) | macros within 60 ps (SS) and 40 ps (FF) of the register mean | 279.2 ps, worst macro 27.0 ps (SS) and 26.0 ps (FF) | the same | 279.4 ps, worst macro 26.8 ps (SS) and 25.9 ps (FF) | the same |
| Scan shift (own) | every chain shifts | 16 chains | the same | 16 chains with the spare flops in use | the same |
| Own checks | | 6 of 6 | the same | 6 of 6 | the same |
| ECO change | metal-only, 0 cells added, removed, resized or moved | | | 0, 0, 0 and 0; 94 spares and 16 hook gates rewired, 23 hold buffers tied off in place, 236 nets differ from the base | the same database |
| Hand-off views | each grade's limits and SDCs | 47 of 47 (`make check-views`) | 47 of 47 | 47 of 47 | 47 of 47 |

The block is one flat level, so sign-off's own timing is the flat timing.
Timing of the macros rests on typical-only views with a 10% derate, so the
slack, power and IR figures that involve them are estimates. The checks
that sign-off reports as not applicable, and the limits of those that
pass, are listed in the release history (What the sign-off run did not
judge, or judged in part).

### Status

Figures below come from run records trial_850, margin_1_1 and base_1_2,
on commits e96c9a9 and later (each record names its own), and from the
release run at 5e273b9.

Closed:
- Configurations (review row R40). `signoff/wishram_850.toml` and
  `signoff/wishram_eco_850.toml` judge the same databases as their
  800 MHz twins, with the core period taken from `CORE_PERIOD_PS` by each
  configuration's modes. `make lock` runs lock and design on all four,
  and CI runs `signoff run --early` under both grades.
- Release 1.1's margin losses (run record margin_1_1). Setup fell from
  +14.5 to +5.1 ps when the limiting path moved to `u_free.next[2]` to
  `u_free.bank_request[7]`, and hold fell from +9.1 to +3.2 ps on scan
  chain 11's input. The routed sessions now read the parasitics before
  the constraints, and the placed hold repair keeps 22 ps.
- Trial at 1.176 ns (run record trial_850). Release 1.1's database missed
  by 68.9 ps on 558 endpoints (481 in the context loop). The same flow
  aimed at 1.176 ns met it (+4.0 ps setup and +8.6 ps hold in sign-off's
  timing) without any RTL, floorplan, SLVT or clock change.
- The change's cost reserved (R38). The metal-only change lost 1.3 to
  30.2 ps on the trial base's hook paths. Base 1.2 has a `BUFx4f` at each
  enqueue hook, and its routed repair keeps each hook path at that loss
  plus 5 ps (`flow/eco_reserve.txt`). The largest loss on base 1.2 was
  7.9 ps.
- Base 1.2 (record runs at e96c9a9). `SIGNOFF PASS` under `wishram` and
  `wishram_850` with 27 passed each, and `make check-own` 6 of 6. The
  spare report, the placement picture (`runs/wishram_place.png`) and the
  routed picture above are of this base.
- ECO revision 1.2 (record runs at 8b2a4c9). `make eco-revision` rewired
  94 spares and the 16 hook gates, tied off 23 hold buffers and routed
  164 nets with the 560 clock nets held, with no violation left.
  `SIGNOFF PASS` under `wishram_eco` and `wishram_eco_850` with 28 passed
  each. `make check-eco-grants` passed 12 of 12 runs, and `make
  check-frozen` found the 13 macros, 136,172 grid shapes and 46,928 clock
  shapes on 560 nets unchanged.
- The release run at 5e273b9 (R42). It ended with exit status 0, with
  lock judged in all four runs and record 40 of 40 on each base
  configuration and 47 of 47 on each ECO configuration. The own, grant,
  frozen and views checks all passed. Its final databases have the same
  MD5 sums as the working build's, so the record runs' figures stand.
- Damaged-input tests on the release build. `make check-own-bad` (six
  checks), `make check-eco-grants-bad`, `make check-frozen-bad` (macro,
  strap and clock segment), `make check-views-bad` (nine damages, one of
  them the 800 MHz SDC judged against the 850 MHz limits) and `make
  check-held-clock` each rejected its damaged input.
- CI. `.ci/run` in a fresh clone with an empty HOME gave "13 passed,
  0 failed, 0 not run" at every commit tried, within its 20-minute aim.
  It took 15:47 at 92ac69d and 16:06 at 8e4eac5 beside other runs, 18:20
  at 5e273b9 beside the release run, 13:27 at e9dc40b on idle cores and
  17:33 at f53b4d6.
- `signoff/pending` is empty and has no `tool:` row. No locked limit was
  found to misstate the requirements.

Open:
- The fallback of R42, `make signoff GRADE_SIGNOFF_FLAGS=` (the grade's
  configurations without the release bars, with their misses listed in
  `signoff/pending`), has never been run, because the grade met the
  release bars. The Makefile passes the flag to the two 850 MHz runs
  only, and that path is untested.
- The trial of the metal-only change (run record trial_850) left four M2
  shorts on the trial base and served for timing only. The ECO revision
  of base 1.2 routed clean.
- Hold at FF is +9.5 to +9.6 ps on both revisions and grades, on a scan
  input (`scan_in[14]`). The placed hold repair's estimate still differs
  from sign-off there, which the 22 ps margin covers.
- Setup at 850 MHz is +19.9 ps on the base and +20.7 ps on the ECO
  revision, so a later metal-only change at that grade has about 20 ps
  to spend. The reserve of `flow/eco_reserve.txt` covers only the
  walk-urgency change's hook paths.
- Carried over from release 1.1 are R20 and the limits under "What the
  sign-off run did not judge, or judged in part" (release history). Under
  payload reads outside the envelope of the Wishram-RTX plan
  (Payload-read envelope), a bearer that keeps getting lost ranges holds
  its ring full and the in-order enqueue port stalls behind it, so the
  rate targets hold only inside that envelope. Nothing is lost (run
  record r20_envelope, and the release history, Release 1.0.1).

## Tools and commands

The project needs OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, and `signoff`, the sign-off tool installed on the
build machine, which judges every check named in the specification.
Murphi models need the Debian package `rumur`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command CI runs: `make ci` |
| `make ci` | `make lock`, then `signoff` lock, design, bench, coverage and mutants beside synthesis and the floorplan, and the held-clock routing check with its damaged case; placement with the spares and hook gates; then the floorplan check, the spare report, the floorplan check's three damaged-copy tests and `signoff --early` on the placed database at both grades (`early`, `early-850`) side by side, all in the flow variant `ci` |
| `make synth floorplan place cts grt route repair final gds` | Flow stages into `build/flow` at the 850 MHz grade's period (`FLOW_PERIOD_PS`, 1176), each from the database of the one before; `repair` is the routed repair (`make route-repair`) on the filled database of `route`; `make base` runs them all and skips a stage whose inputs are unchanged |
| `make signoff` | Both revisions from a clean checkout (`make base`, `make eco-revision`, `make views`), then `make signoff-checks`: the four sign-off runs with the release bars, our own checks on both revisions, the ECO grant check, `check-frozen` and `check-views` on the four view sets (3 h 10 min 49 s on eight pinned threads from an empty `build/` at 5e273b9; outside CI) |
| `make eco-revision` | The ECO revision beside the base: `eco-source` (patched copy of RTL, bench and model), `eco-synth`, `eco-patch` (the patch mapped onto the base's spares and hook gates and routed in metal with the clock nets held), `eco-fix` (extracted timing; a metal-only change has no cell to swap), `eco-final`, `eco-gds` |
| `make check-own`, `make check-own-eco` | Our own sign-off scripts on the base and on the ECO database (`check-own-bad` tests them on damaged inputs) |
| `make check-frozen`, `make check-eco-grants` | The ECO's macros, power grid and clock wires against the base; the ECO bench with the grant check in every arbiter (each has a `-bad` target that must fail) |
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
| `eco/` | The ECO revision: RTL and bench patches, patch logic and its mapping, the physical patch, its setup repair, its flow settings and its picture |
| `signoff/` | Sign-off configurations of both revisions at both grades, the locked limits and the pending list |
| `doc/` | Specification, integration notes, review table, protocol models, release history |
| `runs/` | Run table and run records |
| `tests/` | Our own checks (floorplan and scan targets, four-state and scan shift simulation, SLVT share, utilization, clock skew and insertion delay, latency) |
