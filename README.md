# Dormagen-WLS

Dormagen-WLS is the write-log shipping engine of a synchronous-replication storage
controller. It stamps every host write with a sequence number, finds the newest earlier
write that overlaps it, packs the results into CRC-protected log segments for the
replication link, and completes writes to the host in sequence order once the link has
acknowledged them. It is built for ASAP7 at 1.06 GHz as a top level, `wls_top`, that
holds eight copies of a hardened index slice, `wls_slice`, each with four 256 x 128
SRAMs.

![Placed top: eight slices around the central spine](doc/images/wls_top.png)

Both levels are **signed off**. One `make signoff` from a clean checkout of commit
`4435d96` (build/ linked to an empty folder) rebuilt every level from its sources, and
both whole runs end SIGNOFF PASS: the slice's run 7 with 28 checks passed, the top's run
6 with 29, among them ir, drc, lvs, routing, slack, gatesim and mutants. Every own check
in that target passed too. `signoff/pending` is empty. The RTL is frozen. The table names
the run behind each figure, and the runs are described in `runs/`. Every figure comes from
that run unless the table says otherwise; the commits after `4435d96` change only the
documents and CI.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 943 ps, slack >= 0 | slice +27.1 ps; top +46.3 ps; flat hierarchy +21.9 ps | slice run 7; top run 6; `make hier-timing` |
| Hold at FF | slack >= 0 | slice +9.0 ps; top +9.4 ps; flat hierarchy +9.0 ps | same runs |
| Fabric clock | 2.5 ns | met | top run 6 |
| Spread rate | >= 995 per 1,000 cycles | 1000.0 | bench `test=workload_spread` |
| Hot-bucket rate | >= 499.5 per 1,000 cycles | 500.0 | bench `test=hot` |
| Result latency | <= 14 cycles | 13 | bench `test=latency` |
| Core clock skew through the hierarchy | <= 100 ps | 21.4 ps at SS and 23.9 ps at FF over all 45,125 register and SRAM clock pins of both levels | `make hier-timing` |
| Top tree aligned to the slices (plan) | within 20 ps | every slice within 3.2 ps of the top's registers at SS and 2.2 ps at FF; hold across the boundary +19.4 ps out of a slice, +49.5 ps into one at FF | `make hier-timing` |
| SLVT share per level | <= 35% | 0% at both levels (no SLVT cell is used) | `make level-checks` |
| Slice utilization (plan's definition) | 52% | 51.77% routed | `make level-checks` |
| Outline | near 2:1, channels <= 12 um | 525.312 x 273.780 um (1.92:1, 143,820 um2), channels 10.044 um, slice pins on the spine edge only | `make level-checks`; goals in both runs |
| Static IR drop | 0.5% slice, 2.5% top | slice 0.31% (VDD) and 0.36% (VSS); top 1.80% and 1.94%; the own analysis of the top reads 0.80% and 0.89% | slice run 7; top run 6; `make top-ir` |
| Size | about 216,000 placed cells | 8 x 19,812 (slice) + 44,381 (top) = 202,877 without taps and fill; the top's split by unit is in the specification, section Size | `make level-checks`, `make top-units` |
| Mutants caught | >= 26 of 30, and >= 14 of 20 in control logic | slice 30 of 30, control 18 of 20; top 29 of 30, control 20 of 20. The three survivors, resets of the slice's write stage and of a head stage, reach no output (specification, section Verification) | slice run 7; top run 6 |
| Router markers at the end of the top's detailed route | none | 0 | top route stage, `runs/top_pin_access.rst` |
| Result of the audit | clean at both levels | clean at both levels; each fails on a deliberately broken copy | `make slice-audit`, `make top-audit` |

![Routed top](doc/images/wls_top_routed.png)

## Status

Closed:

* RTL of every unit at full size, eight ways per bucket, frozen at commit `b34ceda` (see the
  specification, section RTL freeze, for the derived outline and the change rule).
* Both levels from synthesis to GDS with the yield team's rule set and a clean audit, and
  both whole sign-off runs passing, from a clean checkout in one `make signoff`. Their
  figures are recorded in `runs/signoff.csv`.
* The top's supply grid, whose M8 straps now stand every 5.4 um over the whole die: the
  sign-off command's drop analysis reads 1.80% and 1.94% against 2.5%.
* The slices' clock feed, balanced against the top's registers at FF and SS.
* The slice abstract's pin band, which the top's router now reaches with no marker.
* The project's own checks: flat timing and skew through the hierarchy with the 20 ps
  alignment, SLVT share, utilization, channels and pin sides, the top's static drop, the
  top's count by unit, the four-state reset check and the scan shift check.
* Protocol models of the messages and of the slice pipeline (`make model`), safety
  properties only.

Open, and weaknesses:

* The watermark is larger than its function needs (8.3 synthesized cells a flip-flop,
  against 4.3 in the head stages). A rewrite that orders by the sign of the difference
  would save an estimated 3,000 cells; it is not made, and the RTL stays as frozen.
* The bench's runs take 41 s together, 1 s over the sign-off command's 40 s guide, which
  makes gatesim and mutants slow; the crossing run alone is about 536,000 cycles.
* `make ci` passes 8 of 8 steps but misses its 20-minute aim: 38.6 minutes on a clean
  clone of commit `47efe4d`. The two levels' function checks are bound
  by the simulator's build of the bench, whose testbench module compiles on one core.
* The scoreboard's limit on candidate rows is sensitive to shifts in the engine's timing.
* No chip-level route to the slice abstract has been tried. Deadlock is not model-checked.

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
| `make signoff` | every level rebuilt, signed off and checked (outside CI) |
| `make model` | protocol models (outside CI) |

The flow needs the installed sign-off command `signoff`, OpenROAD and KLayout, Verilator,
the ASAP7 kit in `$FLOW_HOME/platforms/asap7`, and the synthesis, layout, simulation and
equivalence tools listed in [tools/README.rst](tools/README.rst), which also says which
tool runs each step. Build outputs go to `build/`.

## Documents

* `doc/spec.rst`: the specification, with floorplan, clocking and the derived sizes.
* `doc/interface.rst`: ports, formats and registers.
* `doc/integration.rst`: what the chip around the block must provide.
* `doc/design_review.rst`: the plan review's findings and what covers each.
* `runs/index.rst`: the run table and the run records.
