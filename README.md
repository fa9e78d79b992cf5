# Dormagen-WLS

Dormagen-WLS is the write-log shipping engine of a synchronous-replication storage
controller. It stamps every host write with a sequence number, finds the newest earlier
write that overlaps it, packs the results into CRC-protected log segments for the
replication link, and completes writes to the host in sequence order once the link has
acknowledged them. It is built for ASAP7 at 1.06 GHz as a top level, `wls_top`, that
holds eight copies of a hardened index slice, `wls_slice`, each with four 256 x 128
SRAMs.

![Routed top: eight slices around the central spine](doc/images/wls_top_routed.png)

## Release 1.0

Release 1.0 is tagged `v1.0`. Both levels are **signed off**, and `signoff/pending` is
empty.

* One `make signoff` from a clean checkout of commit `6794a27` (build/ linked to an empty
  folder, threads pinned) rebuilt both levels from their sources, ran both whole sign-off
  runs and every own check, both audits on their broken copies and the hand-off views,
  and printed "every level and check passed". The slice's whole run 8 ends SIGNOFF PASS
  with 28 checks passed, the top's run 7 SIGNOFF PASS with 29.
* The checkout was then moved to commit `829fe49`, which changes only the view stage of
  the top's hand-off abstract and adds the chip route trial. No input of either level's
  layout or of any sign-off run changed. `signoff run signoff/NAME.toml --release` ran
  there at each level. Both end SIGNOFF PASS, the slice's with 29 checks passed and the
  top's with 30, the record check among them; nothing was open.
* `make handoff` and `make chip-trial` ran last in the same checkout at commit `38cebb9`,
  whose view stage (commit `dd48e11`) also opens the slices' reserved M6 tracks in the
  top's abstract. The manifest is in `runs/handoff_manifest_38cebb9.txt`.
* Every figure below comes from those runs. The commits after `dd48e11` change only
  documents, run records and pictures.

The release note, [doc/release_1.0.rst](doc/release_1.0.rst), lists what the release
contains and what is not checked. Excerpts of the runs are in `runs/`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 943 ps, slack >= 0 | slice +27.1 ps; top +46.3 ps; flat hierarchy +21.9 ps | slice run 8; top run 7; `make hier-timing` |
| Hold at FF | slack >= 0 | slice +9.0 ps; top +9.4 ps; flat hierarchy +9.0 ps | same runs |
| Fabric clock | 2.5 ns | met | top run 7 |
| Spread rate | >= 995 per 1,000 cycles | 1000.0 | bench `test=workload_spread` |
| Hot-bucket rate | >= 499.5 per 1,000 cycles | 500.0 | bench `test=hot` |
| Result latency | <= 14 cycles | 13 | bench `test=latency` |
| Core clock skew through the hierarchy | <= 100 ps | 21.4 ps at SS and 23.9 ps at FF over all 45,125 register and SRAM clock pins of both levels | `make hier-timing` |
| Top tree aligned to the slices (plan) | within 20 ps | every slice within 3.2 ps of the top's registers at SS and 2.2 ps at FF; hold across the boundary +19.4 ps out of a slice, +49.5 ps into one at FF | `make hier-timing` |
| SLVT share per level | <= 35% | 0% at both levels (no SLVT cell is used) | `make level-checks` |
| Slice utilization (plan's definition) | 52% | 51.77% routed | `make level-checks` |
| Outline | near 2:1, channels <= 12 um | 525.312 x 273.780 um (1.92:1, 143,820 um2), channels 10.044 um, slice pins on the spine edge only | `make level-checks`; goals in both runs |
| Static IR drop | 0.5% slice, 2.5% top | slice 0.31% (VDD) and 0.36% (VSS); top 1.80% and 1.94%; the own analysis of the top reads 0.80% and 0.89% | slice run 8; top run 7; `make top-ir` |
| Size | about 216,000 placed cells | 8 x 19,812 (slice) + 44,381 (top) = 202,877 without taps and fill; the top's split by unit is in the specification, section Size | `make level-checks`, `make top-units` |
| Mutants caught | >= 26 of 30, and >= 14 of 20 in control logic | slice 30 of 30, control 18 of 20; top 29 of 30, control 20 of 20. The three survivors, resets of the slice's write stage and of a head stage, reach no output (specification, section Verification) | slice run 8; top run 7 |
| Power at the bench's workload (TT) | none | slice 23.1 mW each; top 199.7 mW with the eight slices | slice run 8; top run 7 |
| Router markers at the end of the top's detailed route | none | 0 | top route stage, `runs/top_pin_access.rst` |
| Result of the audit | clean at both levels | clean at both levels; each fails on a deliberately broken copy | `make slice-audit`, `make top-audit` and their `-broken` targets; `runs/audits_6794a27.txt` |

The run excerpts are `runs/wls_slice_signoff_run8.txt`, `runs/wls_top_signoff_run7.txt`,
`runs/wls_slice_release.txt`, `runs/wls_top_release.txt`,
`runs/own_checks_6794a27.txt` and `runs/audits_6794a27.txt`.

## Hand-off

`make handoff` builds every view that chip integration takes over into `build/handoff/`,
from the final databases of both levels, and lists each file in `MANIFEST.tsv` with its
size, checksum, the make target that made it, its source and the commit. Nothing it
builds is committed.

| Folder | Contents |
|---|---|
| `gds/` | the top merged with the slices' and cells' layouts; the slice |
| `lef/` | abstracts of the slice and the top; the top's closes M1 to M6 but for a slot at each pin, leaves every third M7 track open for the chip's routes, and has its VDD and VSS pins on M9 under the bumps |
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
  specification, section RTL freeze, for the derived outline and the change rule).
* Both levels from synthesis to GDS with the rule set and a clean audit, and both whole
  sign-off runs and both `--release` runs passing, from a clean checkout. Their figures are
  recorded in `runs/signoff.csv`.
* The top's supply grid, whose M8 straps stand every 5.4 um over the whole die.
* The slices' clock feed, balanced against the top's registers at FF and SS.
* The slice abstract's pin band, which the top's router reaches with no marker.
* The hand-off views of both levels, with a manifest.
* The project's own checks: flat timing and skew through the hierarchy with the 20 ps
  alignment, SLVT share, utilization, channels and pin sides, the top's static drop, the
  top's count by unit, the four-state reset check and the scan shift check.
* Protocol models of the messages and of the slice pipeline (`make model`), safety
  properties only.

Open, and weaknesses:

* The chip route trial on the top's abstract (`make chip-trial`) fails on one of its 16
  nets over the top: the net on the last open M7 track, 0.176 um inside the east edge, is
  globally routed round the corner, though the track is open and the router leaves no
  marker. The other 15 cross on open tracks, all 24 pins are reached, with no overflow.
  This is a listed miss (`runs/chip_trial.rst`).
* The watermark is larger than its function needs (8.3 synthesized cells a flip-flop,
  against 4.3 in the head stages). A rewrite that orders by the sign of the difference
  would save an estimated 3,000 cells; it is not made, and the RTL stays as frozen.
* The bench's runs take 47 s together in top run 7, over the sign-off command's 40 s guide,
  which makes gatesim and mutants slow; the crossing run alone is about 536,000 cycles.
* `make ci` passes 8 of 8 steps but misses its 20-minute aim: 39.0 minutes on a clean
  clone of commit `38cebb9` with an empty HOME. The two levels' function checks are
  bound by the simulator's build of the bench, whose testbench module compiles on one
  core.
* The scoreboard's limit on candidate rows is sensitive to shifts in the engine's timing.
* Deadlock is not model-checked.

## Using the repository

The test command is `make ci`, which `.ci/run` calls on every landing. It runs the
sign-off command's lock, design, bench, coverage and mutant checks at both levels, the
slice's flow through global placement with its checks and the equivalence check, the early
sign-off checks of both levels, and the reset and scan checks, side by side on pinned
cores.

| Command | What it does |
|---|---|
| `make slice-place`, `make slice-views` | slice to placement, or to its final views for the top |
| `make slice-signoff` | the slice's whole sign-off |
| `make top-place`, `make top-groute` | top to placement or global route |
| `make top-final`, `make top-signoff` | top to GDS, and its whole sign-off |
| `make hier-timing`, `make level-checks`, `make top-ir` | the project's own checks across the hierarchy |
| `make top-units` | the top's cells by unit, synthesized and placed |
| `make handoff`, `make chip-trial` | the hand-off views, and the chip route trial on the top's abstract |
| `make signoff` | every level rebuilt, signed off, checked and handed off (outside CI) |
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
* `doc/release_1.0.rst`: the release note.
* `doc/design_review.rst`: the plan review's findings and what covers each.
* `runs/index.rst`: the run table and the run records.
