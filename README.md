# Wishram-RTX

Wishram-RTX is one slice of the F1-U lost-packet retransmission manager of a
5G CU-UP processor. It keeps a copy of each downlink descriptor that it
forwards to the F1-U termination, retransmits the descriptors that a
delivery-status report calls lost, and returns buffer pointers to the
buffer manager once their packets are delivered. One slice serves 64 radio
bearers with a 32-deep ring each. It is SystemVerilog RTL, implemented flat
in ASAP7 with OpenROAD-flow-scripts and our own Tcl for two speed grades of
the core clock, 800 MHz and 850 MHz, one layout serving both, with 13 SRAM
macros (eight 256x64 descriptor banks, two 32x46 range lists, three 64x64
register files), in a 326.16 x 81.54 um strip.

![Routed layout, M3 to M7](runs/wishram_route.png)

Two revisions ship. The base revision `wishram` gives enqueue fixed
priority at the descriptor banks; the ECO revision `wishram_eco` adds a
walk-urgency rule (a walk denied three times in a row outranks enqueue and
the free unit) so that no retransmission walk can be held off its bank for
good. **The base is the revision that ships until the customer accepts the
change.**

**Release 1.2 is the current release: the 850 MHz speed grade.** Its
base and its metal-only ECO revision are each one database that sign-off
judges at both grades, under `wishram` and `wishram_eco` at 1.25 ns and
under `wishram_850` and `wishram_eco_850` at 1.176 ns. One `make signoff`
in a fresh clone at commit 5e273b9 beside the locked files, from an empty
`build/`, built both revisions, wrote their views of both grades and ended
`SIGNOFF PASS` on all four configurations with the release bars
(`wishram` and `wishram_850`: 29 passed; `wishram_eco` and
`wishram_eco_850`: 30 passed) in 3 h 10 min 49 s on eight pinned threads
(`runs/release_1_2.rst`). Setup at SS is +93.9 ps (800 MHz) and +19.9 ps
(850 MHz) on the base, +94.7 ps and +20.7 ps on the ECO revision, hold
+9.6 and +9.5 ps at FF. Our own checks (6 of 6 on each revision), the ECO
grant check, the frozen check and the views check (47 of 47 on each of
the four view sets) passed, and every damaged-input test rejected its
input. `signoff/pending` is empty. The commits after 5e273b9 change docs,
records and a comment in the Makefile (no stage key changes).

**Release 1.1 is the previous release**, at commit fdf9e31, where its
release run built it from an empty `build/`; the paragraph below and the Release 1.1 sections keep its
figures. A top that takes release 1.2 replaces both revisions' views of
release 1.1 and picks the view set of its grade (integration notes,
Releases).

**Release 1.1 holds both revisions on a base with spare cells.** Its
base carries 691 spare cells (63 of them tie cells) and 16 hook gates, and
its ECO revision is a metal-only change on them: 95 spares and the hook
gates rewired, no cell added, removed, resized or moved, every clock wire
in place. One `make signoff` in a fresh clone at commit fdf9e31, from an
empty `build/`, built both revisions, wrote their views and ended `SIGNOFF
PASS` on each with the release bars (`wishram`: 29 passed; `wishram_eco`:
30 passed) in 2 h 06 min on eight pinned threads; our own checks (6 of 6
on each), the ECO grant check, the frozen check and the views check (47 of
47 on each) passed, and every damaged-input test rejected its input
(`runs/release_1_1.rst`). Setup at SS is +5.1 ps on the base and +4.8 ps
on the ECO revision (aim +5 ps, Status). `signoff/pending` is empty. The
commits after fdf9e31 change a damaged-input generator of the tests, the
ECO picture's script, docs and records.

**Release 1.0.1 came before it**, at commit deda312, where it
rebuilds; the paragraph below and the Release 1.0.1 sections keep its
figures. A top that takes release 1.1 replaces both revisions' views of
release 1.0.1 (integration notes, Releases).

**Release 1.0.1 holds both revisions.** It keeps both layouts of
release 1.0 (commit 169fe77, the previous release) and adds timing models
that carry the slice's own OCV and supply pins, the arbiters' reset state
in the specification and the benches, a bench run that contends every read
of a walk, a shorter CI (still above its 20-minute aim), and the slice's power split for the chip
(integration notes, Power). One `make signoff` in a fresh clone at commit
deda312, with the base stages skipped by their content keys, rebuilt the
ECO revision, wrote the views of both, and ended `SIGNOFF PASS` on each
with the release bars (`wishram`: 29 passed; `wishram_eco`: 30
passed). Our own checks, the ECO's grant and frozen-item checks and the
views check (47 of 47 items on each revision) passed, and the final
netlists and DEF files of both revisions are byte-identical to release
1.0's (`runs/release_1_0_1.rst`). The ECO revision's setup margin at SS
is +1.2 ps, against +14.5 ps for the base. `signoff/pending` is empty.
The commits after deda312 change only CI's targets in the Makefile, a
comment in `tests/check_views.py`, docs and records. The figures below come from the runs named with them.

## Targets and results

### Release 1.2

From the sign-off runs with the release bars in release 1.2's `make
signoff` at commit 5e273b9 (`runs/release_1_2.rst`); "own" is `make
check-own` and `make check-own-eco` in that run. The base's database is
the same at both grades, and so is the ECO revision's. The record runs on
the working build (run record base_1_2, figures in `runs/signoff.csv`)
gave the same figures, and the release build's final databases are
identical to that build's.

| Target | Specification | Base at 800 MHz | Base at 850 MHz | ECO at 800 MHz | ECO at 850 MHz |
|---|---|---|---|---|---|
| Core clock, setup | 1.25 ns / 1.176 ns at SS with 5% OCV and 38 ps uncertainty | +93.9 ps | +19.9 ps | +94.7 ps | +20.7 ps |
| Hold | at SS and FF with 10 ps uncertainty | +9.6 ps (FF), +12.4 ps (SS) | the same | +9.5 ps (FF), +12.7 ps (SS) | the same |
| Port budgets | 500, 560, 560, 690 ps at both grades; ring 2.5 ns | met | met (the free list's input the tightest) | met | met |
| Power on the workload | | 69.8 mW | 74.0 mW | 69.8 mW | 74.0 mW |
| Static IR drop | 3% per rail with the grade's macro powers | 2.42% (16.9 mV) | 2.56% (18.0 mV) | 2.42% (16.9 mV) | 2.56% (18.0 mV) |
| Outline | `die_area_um2` 26,590 to 26,600 | 26,595 | 26,595 | 26,595, unchanged | 26,595 |
| Placed cells | about 48,000 | 56,838 (699 spares, 16 hook gates); 49,365 synthesized | the same | 56,838, the same cells in the same places; 49,085 synthesized | the same |
| SLVT share | at most 28% of cells | 14.22% | the same | 14.22% (own) | the same |
| Clock-pin slew, port skew | 60 ps at TT; 5% or 30 ps of the mean | 19.8 ps; 15.3 ps | the same | 19.8 ps; 15.2 ps | the same |
| ECO change | metal-only: cells added, removed, resized and moved 0 | | | 0, 0, 0, 0; 94 spares and 16 hook gates rewired, 23 hold buffers tied off in place; 236 nets differ from the base | the same database |
| Own checks | utilization 50 +/- 1% at the floorplan, SLVT, skew and insertion, scan shift | 6 of 6: 49.87% at the floorplan, SLVT 14.22%, port-register skew 20.6 ps at SS (limit 30), insertion 279.2 ps, worst macro 27.0 ps from the register mean at SS and 26.0 ps at FF (limits 60 and 40), 16 chains shift | | 6 of 6: skew 20.9 ps at SS, insertion 279.4 ps, 16 chains shift with the spare flops in use | |
| Hand-off views | both grades' SDCs | 47 of 47 checks (`make check-views`) | 47 of 47 against the grade's limits | 47 of 47 | 47 of 47 |

### Release 1.1

From the sign-off runs with the release bars in release 1.1's `make
signoff` at commit fdf9e31 (`runs/release_1_1.rst`); "own" is `make
check-own` and `make check-own-eco` in that run. The record runs (base at
ecd1420, ECO at 08e393a, figures in `runs/signoff.csv`) gave the same
figures.

| Target | Specification | Base (`wishram`) | ECO (`wishram_eco`, metal-only) |
|---|---|---|---|
| Core clock, setup | 1.25 ns at SS with 5% OCV and 38 ps uncertainty | +5.1 ps | +4.8 ps |
| Hold | at SS and FF with 10 ps uncertainty | +3.2 ps (FF), +5.3 ps (SS) | +3.2 ps (FF), +4.4 ps (SS) |
| Outline | `die_area_um2` 26,590 to 26,600 | 26,595.09 (326.16 x 81.54 um) | 26,595.09, unchanged |
| Placed instances | about 48,000 | 53,520 placed (taps and fill aside), of them 691 spare cells and 16 hook gates; 49,365 synthesized | 53,520, the same cells in the same places; 49,085 synthesized |
| Starting utilization | 50% | 49.87% at the floorplan (own); 52.0% routed, of which the spares 108.1 um2 (0.42% of the core) | the base's floorplan |
| SLVT share | at most 28% of cells | 14.83% (own) | 14.83% (own) |
| Signal routing | M1 to M7 | M2 to M7, 0 router violations, 404,236 um | 0 router violations, 405,407 um |
| Static IR drop | 3% per rail with the macro powers | 2.42% (16.9 mV) | 2.42% (16.9 mV) |
| Clock-pin slew | 60 ps at TT | 22.3 ps | 22.3 ps |
| Skew at port registers | 5% or 30 ps of the mean | 14.4 ps; 16.3 ps at SS in our check | 14.3 ps; 16.1 ps at SS in our check |
| Clock insertion, macro clock pins | our plan: 350 ps, macros within 60 ps of the register mean | 282.2 ps, worst macro 32.0 ps (own) | 282.2 ps, worst macro 31.9 ps (own) |
| Power | | 69.7 mW on the workload | 69.7 mW |
| ECO change | metal-only: cells added, removed, resized and moved 0 | | 0, 0, 0, 0; 95 spares and 16 hook gates rewired, 21 hold buffers tied off in place; 189 nets differ from the base |
| Frozen items | ports, pins, pin order, outline, placement, clock tree, base layers; macros, grid and clock wires | | pass; 13 macros, 136,172 grid shapes and 46,609 clock shapes on 562 nets unchanged (`make check-frozen`) |
| Bench, coverage, mutants | as release 1.0.1 | 16 of 16; 100% and 100%; 96.7% and 100% | 16 of 16; 100% and 100%; 96.7% and 100% |
| Scan shift | every chain shifts | pass, 16 chains, 5,904 flops with the 108 spare flops (own) | pass, 16 chains, 5,904 flops, the 17 spare flops in use still on theirs (own) |
| Hand-off views | GDS, LEF, Liberty SS/TT/FF with OCV and supply pins, netlist, SPEF, SDC | 47 of 47 checks (`make check-views`) | 47 of 47 checks |

### Release 1.0.1

The base column comes from the base's record run (`signoff run
signoff/wishram.toml --record -j 8` at commit 76f4f79, the figures in
`runs/signoff.csv`), the ECO column from the ECO's record run at commit
d9bb1f1 on the ECO database that `make signoff` had built at commit
0acae84. "own" is `make check-own` and `make check-own-eco` in the
release's `make signoff` at commit fbe89ff, which rebuilt the ECO
database with the same patch and repair logs, and whose release runs
measured the same slack, cells and power as the record runs
(`runs/release_1_0.rst`). The release runs of the `make signoff` from an
empty `build/` at commit 169fe77 compared every recorded figure and found
it unchanged (record 35 of 35 and 40 of 40). The `contended_walk` rows
come from the function record runs at commit 5befd8f (`signoff run
--only lock,design,bench,coverage,mutants,gatesim --record`), and the
release 1.0.1 run at deda312 compared all of them (record 40 of 40 and
45 of 45).

| Target | Specification | Base (`wishram`) | ECO (`wishram_eco`) |
|---|---|---|---|
| Core clock, setup | 1.25 ns at SS with 5% OCV and 38 ps uncertainty | +14.5 ps | +1.2 ps |
| Hold | at SS and FF with 10 ps uncertainty | +9.1 ps (FF), +14.6 ps (SS) | +9.1 ps (FF), +14.3 ps (SS) |
| Register-ring clock, modes | 200 MHz; `func` and `shift` at 10 ns | met in both modes | met in both modes |
| Outline | `die_area_um2` 26,590 to 26,600 | 26,595.09 (326.16 x 81.54 um) | 26,595.09, unchanged |
| Placed instances | about 48,000 | 52,505 placed (taps and fill aside); 49,365 synthesized | 52,605; 49,214 synthesized |
| Macros | 13 | 13, legal, on the grid | 13, unmoved (`make check-frozen`) |
| Starting utilization | 50% | 49.87% at the floorplan (own), 51.9% routed | 52.0% routed |
| SLVT share | at most 28% of cells | 13.74% (own) | 14.04% (own) |
| Signal routing | M1 to M7 | M2 to M7, 0 router violations, 396,043 um | 0 router violations, 398,308 um |
| Static IR drop | 3% per rail with the macro powers | 2.41% (16.9 mV) | 2.41% (16.9 mV) |
| Clock-pin slew | 60 ps at TT | 21.4 ps | 21.4 ps |
| Skew at port registers | 5% or 30 ps of the mean | 14.1 ps; 18.4 ps at SS in our check | 14.0 ps; 18.4 ps at SS in our check |
| Clock insertion, macro clock pins | our plan: 350 ps, macros within 60 ps of the register mean | 281.2 ps, worst macro 29.5 ps (own) | 281.4 ps, worst macro 29.3 ps (own) |
| Power | | 69.3 mW on the workload | 69.4 mW |
| Enqueue, egress, retransmit rate | at least 0.99, 0.99, 0.95 a cycle | 1.000, 1.000, 1.000 | 1.000, 1.000, 1.000 |
| Report to first retransmission | at most 11 cycles | 8 cycles | 8 cycles |
| Walk under full-rate enqueue to its banks (`bank_contention`) | ECO: wait bound 5 denials, first retransmission within 16 cycles | longest wait 62 denials, first retransmission after 53 cycles (starvation, recorded without a bar) | 3 denials, 11 cycles |
| Every read of such a walk (`contended_walk`) | ECO: the same bound on every read | longest wait 62 denials, first retransmission after 53 cycles (recorded without a bar) | 3 denials, 11 cycles |
| Arbiters' pointers after a core reset (`reset_arbiters`) | engine 0 first at every bank and at the FIFO writer | pass | pass |
| Enqueue share during a walk of misses (`enqueue_share`) | ECO: at least 3 in 4 | (not run) | 0.8125 |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 100% | 96.7% and 100% |
| ECO budget | at most 250 cells added, resized or moved | | 109 added, 69 resized, 0 moved (178); 9 removed; 435 nets rerouted |
| Frozen items | ports, pins, pin order, outline, clock tree, placement; macros and grid | | pass; macros and 136,172 grid shapes unchanged (`make check-frozen`) |
| DRC, LVS | no class of error beyond a stock block's | pass (see below) | pass (see below) |
| Gate simulation, equivalence, RTL comparison | bench on both netlists; final equal to synthesized and to the RTL | pass | pass (against the patched RTL) |
| Four-state reset, scan shift | no unknown control output after reset; every chain shifts | pass, 16 chains (own) | pass, 16 chains (own) |
| Hand-off views | GDS, LEF, Liberty SS/TT/FF with OCV and supply pins, netlist, SPEF, SDC | 47 of 47 checks (`make check-views`) | 47 of 47 checks |

The block is one flat level, so sign-off's own timing is the flat timing.
Timing of the macros rests on typical-only views with a 10% derate, so the
slack, power and IR figures that involve them are estimates.

### What the sign-off run did not judge, or judged in part

Both revisions' runs report these checks as not applicable, with the
reason that signoff gave:
- `lock` (release 1.0 only): that clean clone had no locked copy beside it
  to compare with. In the release 1.0.1 run the locked files stood beside
  the clone, and `lock` passed.
- `frozen` (base only): the base's configuration freezes nothing. The ECO's
  `[frozen]` table is judged.
- `antenna`: the kit has no antenna rules.
- `rebuilt`: no rebuilt view is listed.
- `levels`: no macro is a hardened block with a GDS and no netlist.
- `faults`: no fault is listed for the run.
- `record` (record runs only): the figures were written, not compared.

Notes of the passing checks that limit what they show:
- DRC: the deck ran on 60 of the die's 297 windows (a new `--seed` draws
  others); the SRAMs are black boxes taken as their LEF pins; 65,296
  markers lie in 17 rules that stock blocks break too and are not judged.
- LVS: the kit has no LVS deck, so the GDS's metal and vias were traced to
  the cells' pins and no device was extracted; SRAMs as black boxes.
- Equivalence and the RTL comparison compare functional mode only
  (`scan_en` = 0, `test_mode` = 0); the scan outputs are not compared. In
  the RTL comparison 76 of 18,808 compare points rest on 20,000 random
  cycles, not a proof.
- Power: activity from a run without cell delays (no glitch power); the
  SRAMs' power is only what their Liberty and the stated macro power give.
- IR drop is static, with ideal supplies at 13 bump points a rail.
- One set of RC rules serves the slow and the fast corner.
- Crossings: structure only; the shift mode only shifts chains and was
  not searched.

## Status

### Release 1.2

Release 1.2 adds the 850 MHz speed grade (Wishram-RTX plan, The 850 MHz
speed grade). Its run records are `runs/trial_850.rst` (release 1.1's
base at 1.176 ns, the trial of the flow at 1.176 ns and of the metal-only
change on it), `runs/margin_1_1.rst` (the causes of release 1.1's margin
losses and of its hold-estimate difference) and `runs/base_1_2.rst` (base
1.2, its ECO revision and their record runs). Figures below are from
those runs, on commits e96c9a9 and later (each record names its own),
and from the release run at 5e273b9 (`runs/release_1_2.rst`).

Closed:
- Configurations (R40): `signoff/wishram_850.toml` and
  `signoff/wishram_eco_850.toml` judge the same databases as their
  800 MHz twins; the constraints take the core period from
  `CORE_PERIOD_PS`, set by each configuration's modes; the grade's design
  data come from `make grade-source` and `make eco-source`. `make lock`
  runs lock and design on all four, and CI runs it with `signoff run
  --early` under both grades: `.ci/run` in a fresh clone of 92ac69d with an
  empty HOME, "13 passed, 0 failed, 0 not run" in 15:47, on seven cores
  beside the base build, and at 8e4eac5 in 16:06 on eleven cores beside
  the damaged-view tests (later commits change docs and records only).
- Causes in release 1.1 (`runs/margin_1_1.rst`): setup fell from +14.5
  to +5.1 ps because the limiting path changed to `u_free.next[2]` to
  `u_free.bank_request[7]`, whose endpoint moved away from its driver in
  global placement with the hook gates in (setup time 19.2 to 31.1 ps from
  the slower D slew, launch clock 8.5 ps later); hold fell from +9.1 to
  +3.2 ps on scan chain 11's input, which the hold repair's placement
  estimate read at +14.0 ps. The flow's +10.0 ps was another path: its
  session sourced the constraints before reading parasitics, so its port
  budgets counted from another register (9.2 ps later at FF) than
  sign-off's. The routed sessions now read the parasitics first, and the
  placed hold repair keeps 22 ps.
- Trial at 1.176 ns (`runs/trial_850.rst`): release 1.1's database missed
  by 68.9 ps on 558 endpoints (481 in the context loop); the same flow
  aimed at 1.176 ns met it (+4.0 ps in sign-off's timing, hold +8.6 ps),
  with no RTL, floorplan, SLVT or clock lever. The bank arbitration loop
  kept about 100 ps, the free list's input was the tightest port.
- The change's cost reserved (R38): the metal-only change on the trial
  base lost 1.3 to 30.2 ps on the hook paths, the most where no spare
  repeater was within 10 um; the base now has a `BUFx4f` at each enqueue
  hook and its routed repair keeps each hook path at that loss plus 5 ps
  (`flow/eco_reserve.txt`).
- Base 1.2: `SIGNOFF PASS wishram` and `SIGNOFF PASS wishram_850` in the
  record runs, 27 passed each (setup +93.9 and +19.9 ps, hold +9.6 ps),
  and `make check-own` 6 of 6 (utilization 49.87% at the floorplan, SLVT 14.22%, skew 20.6 ps and insertion 279.2 ps at SS, every macro within 27.0 ps of the register mean, 16 chains shift). The outline goal holds (26,595 um2). The spare report (`make spare-report`) and the placement picture (`runs/wishram_place.png`) are of this base; the routed picture at the top is too.
- ECO revision 1.2: `make eco-revision` made the walk-urgency change metal-only on base 1.2: 94 spares and the 16 hook gates rewired, 23 hold buffers tied off, 164 nets routed with the 560 clock nets held (0 violations). `SIGNOFF PASS wishram_eco` and `SIGNOFF PASS wishram_eco_850`, 28 passed each (setup +94.7 and +20.7 ps, hold +9.5 ps; cells added, removed, resized and moved 0, 236 nets rerouted); `make check-own-eco` 6 of 6, `make check-eco-grants` 12 of 12 and its `-bad` failing on the base RTL, `make check-frozen` (13 macros, 136,172 grid shapes, 46,928 clock shapes on 560 nets unchanged) and its `-bad` rejecting a moved clock segment. The largest hook loss was 7.9 ps (30.2 ps on the trial base). `make views` wrote all four view sets and `make check-views` passed 47 of 47 on each.
- The release run (R42): one `make signoff` in a fresh clone of 5e273b9
  beside the locked files, from an empty `build/`, on eight pinned
  threads, ended with exit status 0 after 3 h 10 min 49 s: `SIGNOFF PASS`
  with the release bars under `wishram` and `wishram_850` (29 passed
  each) and `wishram_eco` and `wishram_eco_850` (30 passed each), lock
  judged in all four and record 40 of 40 and 47 of 47; `make check-own`
  and `make check-own-eco` 6 of 6, `make check-eco-grants` 12 of 12,
  `make check-frozen` and `make check-views` (47 of 47 on each of the four
  view sets) passed. Its final databases equal the working build's (same
  MD5 sums), so the record runs' figures stand.
- Damaged-input tests on the release build: `make check-own-bad` (six
  checks), `make check-eco-grants-bad`, `make check-frozen-bad` (macro,
  strap, clock segment), `make check-views-bad` (nine damages, one of
  them the 800 MHz SDC against the 850 MHz limits) and `make
  check-held-clock` each rejected its damaged input.
- CI: `.ci/run` in a fresh clone of 5e273b9 with an empty HOME, "13
  passed, 0 failed, 0 not run" in 18:20, on seven cores beside the
  release run; at e9dc40b, the commit that records the run, again 13
  passed in 13:27 on eight otherwise idle cores; at f53b4d6 (docs and
  records since e9dc40b), 13 passed, 0 failed, 0 not run in 17:33.
- `signoff/pending` is empty; no `tool:` row; no locked limit was found
  to misstate the requirements.

Open:
- The fallback of R42, `make signoff GRADE_SIGNOFF_FLAGS=` (the grade's
  configurations without the release bars, their misses listed in
  `signoff/pending`), has never been run: the grade met with the release
  bars, so no release needed it. The Makefile passes the flag to the two
  850 MHz runs only; that path is untested.
- The trial of the metal-only change (`runs/trial_850.rst`) left four M2
  shorts on the trial base and served for timing only; the ECO revision
  of base 1.2 routed clean.
- Hold at FF is +9.5 to +9.6 ps on both revisions and grades, on a scan
  input (`scan_in[14]`); the placed hold repair's estimate still differs
  from sign-off there, which the 22 ps margin covers.
- Setup at 850 MHz is +19.9 ps on the base and +20.7 ps on the ECO
  revision, so a later metal-only change at that grade has about 20 ps
  to spend; the reserve of `flow/eco_reserve.txt` covers only the
  walk-urgency change's hook paths.
- Carried over from release 1.1: R20's payload-read envelope and the
  limits under "What the sign-off run did not judge".

### Release 1.1

Release 1.1 puts spare cells and hook gates into the base and makes the
walk-urgency change a metal-only ECO on them (Wishram-RTX plan, ECO
revision, spare cells). Figures name their run; the run records are
`runs/place_11.rst` (the placed base), `runs/eco_05.rst` (base 1.1 and
the metal-only attempts), `runs/eco_04.rst` (the first attempt and the
router crash) and `runs/release_1_1.rst` (the release run).

Closed:
- The reworked RTL patch (review row R33): each bank's urgent term is a
  register set a cycle ahead from the walk request flops and the engines'
  next urgent flags, with one gate after it before each request. The ECO
  bench with the grant check (`make check-eco-grants`) passed all 12 runs
  with logs identical to release 1.0.1's patch; `make
  check-eco-grants-bad` fails the same bench on the base RTL.
- The trial on release 1.0.1's base (R33, R34, `runs/eco_03.rst`, `make
  eco-trial`): -111.5 ps, then -33.3 ps, on the paths from enqueue's
  request flops through the added `OR2` to `occ`; hold +9.4 ps. It set the
  spare mix and the hook gates.
- Base 1.1 (R36): 16 hook gates (`flow/hook_gates.tcl`) and 691 spare
  cells, 63 of them tie cells (108.1 um2, 1.41% of the placed instances),
  in a field of two copies of the change's cells per group and 37 spread
  clusters (`flow/spare_field.tcl`, `flow/spares.tcl`; `make
  spare-report`, `runs/place_11.rst`; picture `runs/wishram_place.png`).
  The floorplan check passed on the placed base with the arbiter windows
  at 52.5 to 57.6% (limit 60%). Built by `make base` from an empty build
  at 2ffb46b in 63 min on eight threads; its record run (`signoff run
  signoff/wishram.toml --record`, figures at ecd1420) ended `SIGNOFF
  PASS` with setup +5.1 ps at SS and hold +3.2 ps at FF.
- The metal-only ECO revision (R37): `make eco-revision` maps the patch
  onto 95 spares and the 16 hook gates, takes 21 hold buffers out of
  function in place, and routes 165 nets again with the 562 clock nets
  held as special nets (sign-off counts 189 nets rerouted against the
  base). Its
  record run (`signoff run signoff/wishram_eco.toml --record` at
  08e393a, figures at fdf9e31) ended `SIGNOFF PASS`, with `[frozen]`
  holding ports, pins, pin order, outline, placement, clock tree and base
  layers, cells added, removed, resized and moved all 0, equivalence
  against the reworked RTL 6 of 6, setup +4.8 ps at SS and hold +3.2 ps at
  FF. `make check-frozen` found all 46,609 clock shapes on 562 nets, the
  13 macros and 136,172 grid shapes unchanged; `make check-frozen-bad`
  rejects a copy with one clock segment moved.
- The router crash of the first metal-only attempt: the routed database's
  stored pin access; `reset_pin_access` in `eco/hold_clocks.tcl` clears it
  (`make check-held-clock-route` and `-bad`, in CI).
- CI: `.ci/run` in a fresh clone of 9197c1d with an empty HOME, "11
  passed, 0 failed, 0 not run" in 12:37 on seven pinned cores beside the
  release run, and at 8d06a81 in 14:17 on eight idle cores, covering the spares and hook gates through the floorplan
  check and the spare report on the placed database.
- Release run (`runs/release_1_1.rst`): `make signoff` in a fresh clone
  of fdf9e31 beside the locked files, from an empty `build/`, on eight
  pinned threads, 02:08 to 04:14 on 2026-12-26 (2 h 06 min: base 67 min,
  ECO revision 21 min, views 7 min, sign-off and checks 31 min), exit 0.
  `SIGNOFF PASS wishram: 29 passed` and `SIGNOFF PASS wishram_eco: 30
  passed`, with lock and record (40 of 40 and 47 of 47) judged; own
  checks 6 of 6 on each revision; the grant check 12 of 12 runs; the
  frozen check as above; the views check 47 of 47 on each. The base's
  databases are identical, stage by stage, to those of run record eco_05.
  On that build, at 1098626: `make check-own-bad` (six checks),
  `check-frozen-bad` (three damages), `check-views-bad` (eight damages),
  `check-eco-grants-bad` and `check-held-clock` each rejected every bad
  input.

Open:
- The ECO's setup margin at SS is +4.8 ps, short of the +5 ps aim by
  0.2 ps (release 1.0.1: +1.2 ps). Its worst path is the base's own, from
  `u_free.next[2]` through the free unit's bank decode to
  `u_free.bank_request[7]` (+5.1 ps in the base), which the change does
  not touch and which lost 0.3 ps to the rerouted nets beside it. A metal-
  only change cannot raise it; a base with more slack there can.
- Hold at FF is +3.2 ps on both revisions in sign-off (10 ps uncertainty
  included), thinner than release 1.0.1's +9.1 ps; the flow's own
  extracted estimate after the routed repair was +10.0 ps. It is met at
  the block as specified; a top's flat hold check decides whether it
  holds there.
- The pictures and the placement record come from the base of run
  record eco_05, whose databases the release run reproduced stage by
  stage; they were not drawn again from the release run's build.
- Carried over from release 1.0.1 (lists below): R20's payload-read
  envelope, and the limits under "What the sign-off run did not judge".
  CI took 12:37 and 14:17 on this machine, within its 20-minute aim; on release
  1.0.1's slower machine it took 21:01.

### Release 1.0.1

Closed:
- Specification (`doc/interface.rst`, `doc/plan.rst`, each with its ECO
  revision section), integration notes, review table
  (`doc/design_review.rst`, rows R1 to R32). The interface now states
  where every bank's and the FIFO writer's round-robin pointer stands
  after a core reset (engine 0).
- Protocol models of the messages and the context pipeline (`make model`),
  cut to one bearer as `doc/protocol_models.rst` states.
- Full-size RTL with all 13 macros, `WALK_ENGINES` = 3, frozen at aac2505.
- Bench and reference model: 16 of 16 bench items pass, coverage 100% of
  lines and branches, 29 of 30 mutants caught (control 20 of 20); the
  survivor, mutant 21, is proved equal to the RTL (`make
  check-mutant-equiv`, `runs/mutant_21.rst`). Free-unit latency, a lone
  walk's check rate, the round-robin bounds and bank contention are
  specified and checked at the ports.
- The arbiters' state after reset (R31): the bench run `reset_arbiters`,
  in both revisions, makes three walks meet at every bank and at the FIFO
  writer after the power-on reset, after a core reset in mid-traffic with
  the pointers at engine 1, and with the first requests 18 cycles after
  the reset ends (the earliest that the ports allow). With the pointer bit
  of engine 0 held at 0 it failed 24 cases in `bank_arbiter` and 3 in
  `rtx_fifo`, in both revisions (hand mutations on scratch copies).
- Every read of a contended walk (R32): the bench run `contended_walk`
  steers full-rate enqueue to the bank of each read of eight 8-SN walks.
  The ECO bench asserts the wait bound on every read (longest wait 3,
  first retransmission after 11 cycles); the base records 62 and 53
  without a bar. The function record runs at 5befd8f passed on both
  revisions (bench, coverage, gate simulation and mutants).
- The base revision: signed off with the release bars from a clean build
  (above), the outline goal (`die_area_um2` 26,595.09 in 26,590 to
  26,600) included.
- The ECO revision `wishram_eco` (`runs/eco_02.rst`): behaviour in the
  interface, plan reviewed against the requirements (rows R21 to R28),
  RTL patch `eco/rtl.patch` and bench and model patch `eco/bench.patch`
  applied to a copy by `make eco-source`, its own synthesis, the physical
  patch `eco/eco_patch.tcl` on the routed base, the setup repair
  `eco/eco_fix.tcl` (69 threshold swaps, 178 of the 250 cells), the grant
  check bound into every arbiter (`make check-eco-grants`, 12 of 12 runs;
  `make check-eco-grants-bad` fails the same bench on the base RTL), the
  frozen macros and grid (`make check-frozen`, with `make
  check-frozen-bad`), and our own checks on its database (scan shift of
  16 chains, R29 closed). Signed off with the release bars in `make
  signoff` from an empty `build/` at commit 169fe77.
- ECO control mutants 94 and 101 (the arbiter's round-robin turn update)
  are caught by the ECO bench's `urgent_pointer` run, which checks the
  order among urgent walks from the pointer at every bank (ECO record:
  control 20 of 20). It relies on the walk start timing that the
  interface now states (Retransmission).
- A review draw with `--seed 2` on the release build
  (`runs/review_seed_2.rst`) passed DRC on 60 other windows of each
  revision and caught all 30 and 20 of the base's mutants. Of the ECO's
  30, it left 7 and 24 alive. Mutant 7 (the free unit's look-ahead count,
  held in its comparison with 1 only) is proved equal to the RTL by `make
  check-mutant-equiv`. Mutant 24 (engine 1 missing from the pointer mask at
  bank 2) is caught by the new ECO bench test `urgent_pointer_turned`,
  which checks the urgent order from every pointer position at each bank.
- Hand-off views of both revisions (`make views`, `make check-views`). The
  Liberty models carry the slice's OCV: `write_timing_model` sets the
  SDC's derates aside, so each corner's session derates the delays in an
  SDF and reads it back first. They have `pg_pin` supply pins with a
  `voltage_map` (`flow/liberty_supply.py`). `make check-views` compares
  every port group's setup, hold and clock-to-output with the slice's own
  timing with OCV (within 0.5 ps) and reads `VDD` and `VSS` as supply
  pins: 47 of 47 items on each revision in the release 1.0.1 run, and
  `make check-views-bad` rejected each of eight damaged views there,
  including a model without the derates and one without supply pins.
  The abstracts and pins of the two revisions are identical.
- CI (`.ci/run`, `make ci`): function checks beside synthesis and the
  floorplan, then placement, then the five placed checks at once. The flow
  steps build into a variant of their own (`build/flow/results/asap7/wishram/ci`)
  and leave out the ORFS metric reports, which no CI check reads. The
  placed database is the base flow's: `3_place.odb` was byte-identical in
  the two runs below, and the floorplan check printed the same 90 lines.
  Both runs started from an empty `build/` on seven pinned cores on
  2026-12-25, with other jobs on the remaining cores. Those jobs were
  heavier in the second run, in which the same Yosys step took 4:29
  against 3:10 and the global placement 510 s against 404 s.

  | Step (min:s) | 13f0196 | 13f0196 with the CI setup of a54a9a5 |
  |---|---|---|
  | Function checks, beside synthesis and floorplan | 5:12 | 7:56 |
  | Synthesis | 3:45 | 5:19 |
  | Floorplan | 2:38 | 2:54 |
  | Placement | 17:55 | 15:06 |
  | of which global placement (`3_3`) | 8:56 | 9:18 |
  | of which resizing (`3_4`) | 3:41 | 1:15 |
  | of which detailed placement and scan stitch (`3_5`) | 3:29 | 2:10 |
  | Placed checks | 3:36 | 2:17 |
  | `make ci`, "9 passed, 0 failed, 0 not run" | 27:54 | 25:36 |

  The metric reports took 6:06 of the first run (54 s in the floorplan,
  93, 128 and 91 s in placement). A fresh clone of commit 58a6c53, with
  the new bench tests, then passed `.ci/run` with an empty HOME ("9
  passed, 0 failed, 0 not run") in 23:49 on seven pinned cores beside the
  release 1.0.1 run: synthesis 4:32, floorplan 2:46, the function checks
  8:03 (placement waits for them), placement 13:36 (global placement
  8:50), the placed checks 2:10. A fresh clone of commit 1ea4e1c passed
  it again in 21:01 on seven pinned cores with no other run on the
  machine: synthesis 4:45, floorplan 2:19, the function checks 8:08,
  placement 11:15 (global placement 7:03), the placed checks 1:38.
  Earlier, fresh clones of 0acae84 and 96c6665 passed in 25 and 29
  minutes.

Open:
- The ECO revision's setup margin at SS is only +1.2 ps (ECO record). The
  walk engines' bank request flops feed the urgent term of the bank gates,
  which now lies in series with the enqueue and free requests' old cone to
  `u_ctx_state.occ`, a path with about 30 ps of slack in the base; the
  repair stopped short of its 3 ps aim when the last failing paths had no
  cell left to swap (`runs/eco_02.rst`). A new chip-level extraction or a
  different tool version could tip it. A real fix needs a restructured
  gate (or a pipelined urgent term in the RTL), and a new routing run.
- CI's 20-minute aim is not met: 21:01 in the last fresh-clone run above
  (idle machine), 23:49 beside the release run and 25:36 in the `make ci`
  run before them. The timing-driven global placement limits it (7:03 to
  8:50). It cannot be left out, because the floorplan check's density
  windows depend on where its repair puts the buffers: a trial run without
  it (and without the improvement pass after legalization) failed
  `density arbiter 6 60.0% (< 60%)`, against 51.0% on the base's
  placement. After it come the function checks (about 8 minutes beside
  synthesis and the floorplan, holding placement for about a minute more), synthesis (ABC alone 157 to 227 s, one thread),
  the scan stitch (51 s), and the liberty files of both corners, which
  each of the ten OpenROAD sessions reads again (20 to 35 s each). The
  floorplan check itself needs the legalized placement: on the global
  placement alone it failed 14 items (keep-outs, supply and legality).
- R20: under payload reads outside the envelope of Wishram-RTX plan
  (Payload-read envelope), a bearer that keeps getting lost ranges holds
  its ring full and the in-order enqueue port stalls behind it; the rate
  targets hold only inside that envelope (integration notes, Egress and
  payload reads). With 64 bearers and reads of 16 to 200 cycles, or 100 to
  400 cycles with a tenth of the beats lossy, no ring filled on 64 seeds
  and egress stayed at 1.000; with reads of 100 to 400 cycles and a fifth
  of the beats lossy, egress fell below 0.99 in 9 of 64 windows (lowest
  0.957). Nothing is lost (`runs/r20_envelope.rst`). The probe's load
  plusargs and episode log are in `tests/r20_probe.patch`, applied to a
  copy by `make r20-probe`, which repeated one point (100 to 400 cycles,
  a fifth lossy, seeds 1 to 3) exactly; the other points were not
  repeated.
- In the ECO revision only about half of a walk's reads can be contended:
  the enqueue write that an urgent grant holds goes to the bank just read,
  so the next read is never denied. `contended_walk` checks that no two
  reads in a row go undenied. Its walks are 8 SNs long, because with 32
  the egress buffer fills and enqueue stops after about 8 reads. The
  `enqueue_share` run measures the share with a walk of misses.
- The protocol models leave out every interaction between bearers.
- The timing models give only the latest clock-to-output, which OpenSTA
  also uses for hold; the integration notes give each output group's
  earliest clock-to-output at FF for a top's minimum delays. At the SDC's
  4 fF the models' egress clock-to-output reads 5.3 to 6.3 ps short of
  the slice's own timing. The views' derating calls OpenSTA's SDF reader
  directly (`sta::read_sdf_file`), since `read_sdf` rejects `-cond_use
  min_max`; a later OpenROAD version may change that call (integration
  notes, Hand-off views).
- The base's routed slew repair reroutes its few nets over the whole die
  (16 minutes for five nets in run_13).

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
| `make ci` | `make lock` (lock and design data of all four configurations), `signoff` lock, design, bench, coverage and mutants beside synthesis and the floorplan, and the held-clock routing check with its damaged case; placement (with the spares and hook gates); then the floorplan check, the spare report, the floorplan check's three damaged-copy tests and `signoff --early` on the placed database at both grades (`early`, `early-850`) side by side; the flow steps build into the variant `ci` |
| `make synth floorplan place cts grt route repair final gds` | Flow stages into `build/flow` at the 850 MHz grade's period (`FLOW_PERIOD_PS`, 1176), each from the database of the one before; `repair` is the routed repair (`make route-repair`) on the filled database of `route`; `make base` runs them all and skips a stage whose inputs are unchanged |
| `make signoff` | Both revisions from a clean checkout (`make base`, `make eco-revision`, `make views`), then `make signoff-checks`: the four sign-off runs (`wishram`, `wishram_850`, `wishram_eco`, `wishram_eco_850`) with the release bars, our own checks on both revisions, the ECO grant check, `check-frozen` and `check-views` on the four view sets (measured on eight pinned threads: 3 h 10 min 49 s from an empty `build/` at 5e273b9 for release 1.2, of which 1 h 36 min to the base's GDS; 2 h 06 min from an empty `build/` at fdf9e31 for release 1.1, on a machine about twice as fast as before; 4 h 11 min from an empty `build/` at 169fe77, of which 2 h 13 min to the base's GDS; 2 h 04 min, 2 h 05 min and 2 h 16 min with the base stages skipped by their keys, at 13f0196, 92bb00c and deda312; outside CI) |
| `make eco-revision` | The ECO revision beside the base: `eco-source` (patched copy of RTL, bench and model), `eco-synth`, `eco-patch` (the patch mapped onto the base's spares and hook gates and routed in metal with the clock nets held), `eco-fix` (extracted timing; a metal-only change has no cell to swap), `eco-final`, `eco-gds` |
| `make check-own-eco`, `make check-frozen`, `make check-eco-grants` | Our own checks on the ECO database; its macros and power grid against the base; the ECO bench with the grant check in every arbiter (`check-frozen` and `check-eco-grants` each have a `-bad` target that must fail; `check-own-bad` tests our own checks on the base) |
| `make check-own` | Our own sign-off scripts on the current build |
| `make spare-report`, `make place-image` | The placed base's spares by master, field group and region, with the window densities and field distances; the placement picture with the spares marked (`runs/wishram_place.png`) |
| `make check-held-clock-route` | Builds the flow's example design `gcd` to its end and routes five reconnected nets beside its clock nets held as special nets, with the stored pin access cleared as the metal-only ECO does: it must route clean and leave every clock wire in place; `-bad` keeps the stored pin access, and the router must stop (`make check-held-clock` runs both) |
| `make views`, `make check-views` | Hand-off views of each revision's final block in `build/views/REVISION` (800 MHz) and `build/views/REVISION_850` (850 MHz, the same files with the SDCs at 1.176 ns): Liberty at SS, TT and FF (a session each), LEF abstract, netlist, SDC of both modes, GDS and SPEF; and their check against each grade's limits |
| `make grade-source`, `make lock` | The 850 MHz grade's design data (`build/grade/design.json`); lock and design checks of `wishram`, `wishram_850`, `wishram_eco` and `wishram_eco_850` |
| `make timing-classes` | Setup endpoints below `CLASS_MARGIN_PS` by class (free unit, arbitration loop, context loop, port groups, others) at `CLASS_STAGE` place, grt or final, with each port group's and the arbitration loop's worst slack (`flow/timing_classes.tcl`) |
| `signoff run signoff/wishram.toml` | The whole sign-off run (after `make final`); `wishram_850.toml`, `wishram_eco.toml` and `wishram_eco_850.toml` judge the same two databases at the other grade and on the ECO revision |
| `make model` | Both protocol models (outside CI) |

`build/` is where every result goes; it may be a link to a cache folder, and
every result rebuilds from the committed files.
