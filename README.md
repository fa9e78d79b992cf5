# Dormagen-WLS

Dormagen-WLS is the write-log shipping engine of a synchronous-replication storage
controller. It stamps every host write with a sequence number, finds the newest earlier
write that overlaps it, packs the results into CRC-protected log segments for the
replication link, and completes writes to the host in sequence order once the link has
acknowledged them. It is built for ASAP7 at 1.06 GHz as a top level, `wls_top`, that
holds eight copies of a hardened index slice, `wls_slice`, each with four 256 x 128
SRAMs.

![Routed top: eight slices around the central spine](doc/images/wls_top_routed.png)

## State of main

Main holds release 1.1 with four changes, none of them in the RTL. The slices sit on a
0.192 um grid in y, so that every M6 track that a slice reserves for the chip lies on the
kit's M6 track grid in the top's coordinates, and the top's hand-off abstract leaves each
of those 4,144 tracks open along its whole corridor, the outermost track of each slice
included (`runs/top_reserved_m6.rst`). The testbench's scoreboard accepts a segment whose
records of several slices are packed in any order that keeps each slice's own, and both
rates are measured at the rated link (`runs/testbench_rated.rst`). The documents state the
rated seal count (33), what the counters count, the watermark's lag behind the link's
acknowledgments and several timing details that a port-level checker needs. The slice's
layout is untouched (DEF `04787966`, GDS `668dac62`). The top was laid out again with the
same scripts, and the abstract's corridors needed no change to its layout.

The figures below come from a clean `make signoff` of commit `3900e9e`: a fresh clone,
build/ linked to an empty folder, the threads pinned and the locked limits beside the
clone. It rebuilt both levels from their sources, ran both whole sign-off runs, every own
check, both audits on their broken copies and the hand-off views, and printed "every level
and check passed" after 102 minutes (`runs/make_signoff_3900e9e.txt`). The final DEFs and
GDS keep their checksums: slice `04787966` and `668dac62`, top `ea8fb9fe` and `7bebed4b`.

* The slice's whole run (run 14) ends **SIGNOFF PASS** with 29 checks passed, the top's
  (run 13) **SIGNOFF PASS** with 30, the lock check and the comparison of the committed
  views with the built ones among them in both. They wrote `runs/signoff.csv`; its only
  change is the top's power, 196.05 mW, now counted with the slice's 22.93 mW on the new
  testbench.
* The own checks passed in the same run: the level checks with the check of the abstract's
  corridors (0 of 4,144 closed), flat timing and skew, scan, the four-state reset check,
  and both audits on their broken copies (`runs/own_checks_3900e9e.txt`). The top's own
  drop analysis ran before the top's whole run had written its power; run again after it,
  it reads 0.65% and 0.64%.
* The chip route trial (`make chip-trial`, outside `make signoff`) fails on one net only,
  as before (`runs/own_checks_c9d089e.txt`).
* No `--release` run was made for these changes, so release 1.1 (below) stays the last
  release.

## Release 1.1

Release 1.1 is commit `1f98456`. Both levels are **signed off**, and `signoff/pending` is
empty. It rewrites the release tracker's watermark, which orders its inputs by the sign of
their difference instead of taking offsets from copies of the watermark, and lays the top
out again with the same floorplan and scripts; nothing else in the RTL changed, and the
testbench is release 1.0.2's, held fixed. The slice is untouched: its final DEF and GDS
keep release 1.0.2's checksums (`04787966`, `668dac62`), and the top is built with its
committed views. Every run below was made on a clean checkout of that commit, with build/
linked to an empty folder, the threads pinned and the locked limits beside the checkout:

* `make signoff` rebuilt both levels from their sources, ran both whole sign-off runs,
  every own check, both audits on their broken copies and the hand-off views, and printed
  "every level and check passed" after 114 minutes. The slice's whole run (run 11)
  ends SIGNOFF PASS with 29 checks passed, the top's (run 10) SIGNOFF PASS with 30,
  the lock check among them in both.
* `signoff run signoff/wls_slice.toml --release` and `signoff run signoff/wls_top.toml
  --release` then ended SIGNOFF PASS, the slice's with 30 checks passed and the
  top's with 31, the lock and record checks among them; nothing was open.
* `make handoff` ran last. Its manifest is in `runs/handoff_manifest_1f98456.txt`.

The watermark now synthesizes to 3,710 cells instead of 6,331 and places as 3,944 instead
of 6,762, 87% and 94% of the 3,000 cells that the specification estimated; the top as a
whole synthesizes to 31,831 cells (33,927) and places as 39,941 (44,381). The record is
`runs/watermark_1.1.rst`. The commit after `1f98456` holds only the records that name it. The
release note is [doc/release_1.1.rst](doc/release_1.1.rst); those of the releases before
it are in `doc/`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 943 ps, slack >= 0 | slice +27.1 ps; top +55.3 ps; flat hierarchy +21.9 ps | slice run 14; top run 13; `make hier-timing` |
| Hold at FF | slack >= 0 | slice +9.0 ps; top +5.8 ps; flat hierarchy +6.4 ps | same runs |
| Fabric clock | 2.5 ns | met | top run 13 |
| Spread rate | >= 995 per 1,000 cycles | 1000.0 at the rated point: SEAL_COUNT 33, `link_seg_ready` high, every segment acknowledged good exactly 1,000 cycles after its transfer, 30,000 cycles counted after 3,000 of warm-up (1000.0 at SEAL_COUNT 1 with a link of 6 to 20 cycles) | bench `test=workload_spread`, rated phase; top run 13 |
| Hot-bucket rate | >= 499.5 per 1,000 cycles | 500.2 at the same rated point (500.0 at SEAL_COUNT 16 with a link of 100 to 400 cycles and negative and duplicate acknowledgments) | bench `test=hot`, rated phase; top run 13 |
| Result latency | <= 14 cycles | 13 | bench `test=latency` |
| Core clock skew through the hierarchy | <= 100 ps | 24.1 ps at SS and 20.8 ps at FF over all 44,989 register and SRAM clock pins of both levels | `make hier-timing` |
| Top tree aligned to the slices (plan) | within 20 ps | every slice within 9.8 ps of the top's registers at SS and 5.0 ps at FF; hold across the boundary +18.3 ps out of a slice, +46.0 ps into one at FF | `make hier-timing` |
| SLVT share per level | <= 35% | 0% at both levels (no SLVT cell is used) | `make level-checks` |
| Slice utilization (plan's definition) | 52% | 51.77% routed | `make level-checks` |
| Outline | near 2:1, channels <= 12 um | 525.312 x 273.780 um (1.92:1, 143,820 um2), channels 10.044 um, slice pins on the spine edge only | `make level-checks`; goals in both runs |
| Reserved M6 tracks over the slices, on the kit's grid and open to the chip | every one (statement of work, manufacturability rules) | 4,144 of 4,144 (518 a slice) on the top's M6 tracks, and each open in the top's abstract along its whole corridor (centre +- 0.048 um, across the slice and 0.048 um past its ends), the outermost track of each slice included; the chip trial routes two nets east and west over a slice of each row on them, one of each pair on the row's outermost track | `make level-checks`; `make chip-trial` |
| Static IR drop | 0.5% slice, 2.5% top | slice 0.30% (VDD) and 0.35% (VSS); top 1.79% and 1.94%; the own analysis of the top reads 0.65% and 0.64% | slice run 14; top run 13; `make top-ir` after them |
| Size | about 216,000 placed cells | 8 x 19,812 (slice) + 40,326 (top) = 198,822 without taps and fill; the top's split by unit is in the specification, section Size | `make level-checks`, `make top-units` |
| Mutants caught | >= 26 of 30, and >= 14 of 20 in control logic | slice 30 of 30, control 18 of 20; top 29 of 30, control 20 of 20. Review draws of the top at seeds 3 to 6 on the new testbench: 27, 26, 27 and 25 of 30, the last under the bar (`runs/testbench_rated.rst`) | slice run 14; top run 13 |
| Power at the bench's workload (TT) | none | slice 22.9 mW each; top 196.0 mW with the eight slices, of which the top's own logic 12.6 mW, on the workload run with its rated phase | slice run 14; top run 13 |
| Router markers at the end of the top's detailed route | none | 0 | top route stage (`build/wls_top/logs/6_route.log`) |
| Result of the audit | clean at both levels | clean at both levels; each fails on a deliberately broken copy | `make slice-audit`, `make top-audit` and their `-broken` targets |

The run excerpts of main are `runs/make_signoff_3900e9e.txt`,
`runs/wls_slice_signoff_run14.txt`, `runs/wls_top_signoff_run13.txt` and
`runs/own_checks_3900e9e.txt` from the clean `make signoff`, and
`runs/own_checks_c9d089e.txt` (the chip trial, and the checks of the abstract on the
abstract before). The in-place runs before it are `runs/wls_top_signoff_run12.txt`,
`runs/wls_slice_signoff_run13.txt` and `runs/wls_top_power_c9d089e.txt`. Those of release 1.1 are `runs/wls_slice_signoff_run11.txt`,
`runs/wls_top_signoff_run10.txt`, `runs/wls_slice_release_1f98456.txt`,
`runs/wls_top_release_1f98456.txt`, `runs/own_checks_1f98456.txt`,
`runs/audits_1f98456.txt` and `runs/make_signoff_1f98456.txt`.

## Hand-off

`make handoff` builds every view that chip integration takes over into `build/handoff/`,
from the final databases of both levels, and lists each file in `MANIFEST.tsv` with its
size, checksum, the make target that made it, its source and the commit.

The views that a chip integrates against are also committed, in [views/](views/README.rst):
the abstracts of the slice and the top and their timing models at SS, FF and TT. Each
file's first line names the make target that writes it. Each level's whole run compares
the committed views with the ones just built (`[[rebuilt]]`), and the top is built and
signed off with the committed slice views, so the slice's run proves them to be its own.
After a layout change, `make views` copies the built views into `views/`. The GDS,
netlists, parasitics and constraints stay build products.

| Folder | Contents |
|---|---|
| `gds/` | the top merged with the slices' and cells' layouts; the slice |
| `lef/` | abstracts of the slice and the top; the top's closes M1 to M6 but for a slot at each pin and a corridor along each of the slices' reserved M6 tracks, over the slice and 0.048 um past its ends, leaves every third M7 track open for the chip's routes, and has its VDD and VSS pins on M9 under the bumps |
| `lib/` | timing models of both levels at SS, FF and TT, each corner written in a session of its own from constraints without driving cells |
| `netlist/` | final netlists without and with taps and fill |
| `spef/` | the extraction of each level; the kit has one set of RC rules, which serves every corner |
| `sdc/` | the constraints of each mode (func, shift) as read on the final layout, so they need no helper script |
| `reports/` | the signal pins of each level by edge and layer |

Estimates: the SRAM has a typical-corner Liberty only, so the slice's SS and FF models and
every figure on a path through an SRAM rest on it, and the top's timing models and the
top's own sign-off time the slices by their timing models, an abstract. The manifest marks
those files. `make chip-trial` routes a small chip around the top's abstract
(`runs/chip_trial.rst`).

## Rule set and audit

The yield team's rule set is `flow/scripts/rules.tcl`: every third track of a level's
reserved layer (M6 in the slice, M7 at the top) is blocked over the whole die, clock nets
above the final buffer level stay on M5 and M6 in the slice and on M6 and M7 at the top,
and every standard cell with six or more signal pins gets one site of padding on each
side. The floorplan and every placing stage apply it. The audit,
`flow/scripts/audit.tcl`, reads a routed level's DEF and checks all three.

| Command | What it does |
|---|---|
| `make slice-audit`, `make top-audit` | audit of the routed level; both whole sign-offs run it first |
| `make slice-audit-broken`, `make top-audit-broken` | moves one wire of a copy of the routed DEF onto a blocked track and passes only if the audit then fails |

## Status

Closed:

* RTL of every unit at full size, eight ways per bucket, frozen at commit `b34ceda` (see the
  specification, section RTL freeze, for the derived outline and the change rule), with
  one change since: the watermark of release 1.1 (commit `1e25624`).
* The watermark rewrite (`runs/watermark_1.1.rst`): the new unit gives the frozen unit's
  watermark in every cycle over three seeds of about 318,000 cycles of random inputs in
  the specification's window (`make watermark-compare`, which fails on a broken copy),
  and a checker bound into it sees every input inside that window in the twelve runs of
  the testbench (`make watermark-window`, which fails with a window of 256). Every mutant
  that the draws at the default seed and seeds 3 to 6 placed in it is caught. Its review
  is rows W1 to W5 of the design review, and `make tracker-ack` tests the outcome that
  the interface description gives for an acknowledgment in its segment's transfer cycle.
* Both levels from synthesis to GDS with the rule set and a clean audit, and both whole
  sign-off runs and both `--release` runs passing on one commit, from a clean checkout
  (release 1.1), and again in a clean `make signoff` of main at commit `3900e9e`, on the
  new floorplan and testbench; the figures are recorded in `runs/signoff.csv`.
* The reserved M6 tracks over the slices (`runs/top_reserved_m6.rst`): the slices sit on
  a 0.192 um grid in y, so all 4,144 lie on the kit's M6 track grid in the top's
  coordinates, and the top's hand-off abstract leaves each one open along its whole
  corridor, the outermost track of each slice included. `make level-checks` checks each
  track against the top's tracks and each corridor against the abstract's M6
  obstruction, and the hand-off step stops if any M6 shape of the top lies in a corridor.
  The chip trial routes two nets east and west over a slice of each row on reserved M6
  tracks, one of each pair on the row's outermost track.
* The rates at the rated link (`runs/testbench_rated.rst`): both are measured at SEAL_COUNT
  33 with every segment acknowledged 1,000 cycles after its transfer, with every record
  checked. The scoreboard accepts a segment in any packing order that keeps each slice's
  own records in order, found by a search with a budget of 2^20 steps a segment, and a
  segment that it cannot match fails the run.
* The watermark's lag behind the link port, 15 cycles for slices 0 to 3 and 14 for slices
  4 to 7, stated in the specification and checked in every cycle of the twelve runs by
  `make watermark-lag`, which fails with bounds of 12 and 11.
* The top's supply grid, whose M8 straps stand every 5.4 um over the whole die.
* The slices' clock feed, balanced against the top's registers at FF and SS.
* The slice abstract's pin band, which the top's router reaches with no marker.
* The hand-off views of both levels, with a manifest, and the views that a chip integrates
  against committed in `views/` and compared with the layout by every whole run.
* The project's own checks: flat timing and skew through the hierarchy with the 20 ps
  alignment, SLVT share, utilization, channels and pin sides, the top's static drop, the
  top's count by unit, the four-state reset check and the scan shift check.
* Review draws (`runs/review_draws_1.0.1.rst`): DRC on further windows found no marker, and
  the mutation check with two further seeds at each level passes after the testbench's
  new cases. The mutants that no port can show are listed with their reasons in the
  specification, section Verification.
* Protocol models of the messages and of the slice pipeline (`make model`), with a
  progress check: every stamped write completes and no state is a deadlock, at one
  slice and one epoch.
* The backpressure depth, the descriptors accepted for one slice behind a stalled link,
  is given in the specification and checked exactly for every slice.
* The testbench of release 1.0.2 (commit `d0d4044`, `runs/testbench_1.0.2.rst`), which the
  next changes of the RTL are to pass unchanged: both age checks in every bucket, the
  backpressure depth, a waiting completion above 0xF0000, and a scoreboard that passes
  copies of the RTL whose watermark reaches the slices one or two cycles later or whose
  sealer has one more output stage. It catches the age and credit-depth mutants, and
  every mutant that the top's draws at seeds 3 to 6 placed in the watermark, the release
  tracker or the completion unit is caught or listed with its reason in the
  specification, section Verification. Its top module and scoreboard now also measure the
  rated point (commit `2da457c`); the rest of it is release 1.0.2's.

Open, and weaknesses:

* The chip route trial on the top's abstract (`make chip-trial`) fails on one of its 16
  nets over the top (its four east-west nets over the slices pass): the net on the last open M7 track, 0.176 um inside the east edge, is
  globally routed round the corner. Trials traced this to the chip's global router, not
  the abstract: the detour appears only where the top's east edge lies a few tens of
  nanometres past a gcell boundary, and moving the top by one 0.192 um step routes the
  net straight. This stays a listed miss (`runs/chip_trial.rst`).
* The top's review draw at seed 6 catches 25 of 30, under the 85% bar (control 16 of 20
  passes), on the new testbench as on release 1.1's; the sign-off's draw at the default
  seed passes both bars. Its five survivors are outside the watermark: a read-data
  constant of the AHB slave, the placement's changed bits (a listed kind), two entries of
  a slice's unreleased list that load at the wrong time, and a merge point's turn. None of
  them has a test (`runs/testbench_rated.rst`, `runs/watermark_1.1.rst`).
* Reachable survivors outside the watermark, tracker and completion unit are not answered
  with a test (`runs/testbench_1.0.2.rst`, `runs/watermark_1.1.rst`): turn mutants of the
  merge points (every draw at seeds 3 to 6), gate enables and clocks of the slices'
  unreleased-list entries, seed 4's draw 32 of release 1.0.2, which swapped the two slices
  of every column by a bit of the sequencer's hash, state constants of the AHB slave,
  inverted clocks at clock gates, and mutants of the reset synchronizers. By reading the
  RTL, the turn mutants and the slice swap change only how the records of different
  slices interleave at the merge points, and the scoreboard accepts every interleaving
  that keeps each slice's own records in order. The reasons given for the survivors that
  no port can show rest on reading the RTL.
* The scoreboard's search for a segment's packing order follows the engine only while its
  traffic keeps one timing pattern. At the rated point it tried plain increasing granules
  (failing at the first block of 2,048, where the rotation over the slices turns) and
  random granules with and without idle cycles (failing at the first segment), so the
  rated spread phase repeats one block of 2,048 granules. Segments that pack several
  slices' records under random traffic are therefore not checked by any run, and a
  single wrong segment passes the search with odds of about 1.6 x 10^-4
  (`runs/testbench_rated.rst`).
* No `--release` run was made after the changes since release 1.1; main's last clean
  `make signoff` is that of commit `3900e9e`.
* DRC review draws covered 85 of the slice's 120 windows and 557 of the top's
  1,484; the rest were not drawn (`runs/review_draws_1.0.1.rst`).
* The bench's runs take 54 s together in top run 13 beside that run's other checks (52 s
  in a bench check alone on three cores), over the 40 s guide, which makes gatesim and
  mutants slow; the rated phases take about 5 s of it. The crossing run sets it (about 809,000 cycles):
  checking every bucket for both kinds of age fault takes three steps of the ages,
  3 x 2^18 sequence numbers of real progress at one a cycle.
* `make ci` is over its 20-minute aim: `.ci/run` on a clean clone of commit `e6ac31d`,
  with an empty HOME and the machine otherwise idle, passed all 12 steps in 2,109 s (35.1
  minutes), and the landing of commit `58fda03` passed CI in 1,818 s. The top's function
  checks took 2,108 s of it and the slice's 1,563 s, every other step under a minute; the
  mutation check repeats the bench's runs for each of 50 mutants.
* The progress check of the protocol models (every stamped write completes, no deadlock)
  runs at one slice and one epoch without resets; at two slices its proof does not end
  within the models' five-minute limit.
* The scoreboard treats an entry that the watermark passed less than 256 cycles before a
  lookup as possibly live, so a watermark more than about 250 cycles late at the slices
  would need that margin widened.

## Using the repository

The test command is `make ci`, which `.ci/run` calls on every landing. It runs the
sign-off command's lock, design, bench, coverage and mutant checks at both levels, the
slice's flow through global placement with its checks and the equivalence check, the early
sign-off checks of both levels, the reset and scan checks, and the watermark's and
tracker's own tests with their broken copies, side by side on pinned cores.

| Command | What it does |
|---|---|
| `make slice-place`, `make slice-views` | slice to placement, or to its final views for the top |
| `make slice-signoff` | the slice's whole sign-off |
| `make top-place`, `make top-groute` | top to placement or global route |
| `make top-final`, `make top-signoff` | top to GDS, and its whole sign-off |
| `make hier-timing`, `make level-checks`, `make top-ir` | the project's own checks across the hierarchy |
| `make top-units` | the top's cells by unit, synthesized and placed |
| `make watermark-compare`, `make watermark-window`, `make watermark-lag`, `make tracker-ack` | the watermark against the frozen unit of release 1.0.2, its inputs' window and the slices' lag behind the link port in the testbench's runs, and the tracker's acknowledgments around the transfer cycle; each has a `-broken` target that must fail |
| `make handoff`, `make chip-trial` | the hand-off views, and the chip route trial on the top's abstract (`CHIP_TRIAL_LEF` names another abstract) |
| `make views` | copies the built release views into `views/` after a layout change |
| `make signoff` | every level rebuilt, signed off, checked and handed off (outside CI); the steps run side by side on pinned cores, each with its log in `build/steps/` |
| `make model` | protocol models (outside CI) |

The sign-off command `signoff` is the project's sign-off, and only its SIGNOFF PASS counts
as signed off. The flow also needs OpenROAD and KLayout, Verilator, the ASAP7 kit in
`$FLOW_HOME/platforms/asap7`, and the synthesis, layout, simulation and equivalence tools
listed in [tools/README.rst](tools/README.rst), which also says which tool runs each step.
Build outputs go to `build/`.

## Documents

* `doc/spec.rst`: the specification, with floorplan, clocking and the derived sizes.
* `doc/interface.rst`: ports, formats and registers.
* `doc/integration.rst`: integration notes for the chip around the block.
* `doc/release_1.1.rst`, `doc/release_1.0.2.rst`, `doc/release_1.0.1.rst` and `doc/release_1.0.rst`: the release notes.
* `doc/design_review.rst`: the plan review's findings and what covers each.
* `runs/index.rst`: the run table and the run records.
