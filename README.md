# Dormagen-WLS

Dormagen-WLS is the write-log shipping engine of a synchronous-replication storage
controller. It stamps every host write with a sequence number, finds the newest earlier
write that overlaps it, packs the results into CRC-protected log segments for the
replication link, and completes writes to the host in sequence order once the link has
acknowledged them. It is built for ASAP7 at 1.06 GHz as a top level, `wls_top`, that
holds eight copies of a hardened index slice, `wls_slice`, each with four 256 x 128
SRAMs.

![Placed top: eight slices around the central spine](doc/images/wls_top.png)

The slice is **signed off**: its whole run ends SIGNOFF PASS. The top is **not signed
off**: its whole run 5 ends SIGNOFF OPEN, with every check passed but two that stood in
`signoff/pending`. One is the IR drop check, whose model of a hardened block's current does
not serve the slices (a `tool:` row, with the project's own drop analysis standing in). The
other was mutants (24 of 30 caught), which the testbench of commit `0a95516` raises to 29
of 30 in a run of the mutants check alone, and passes the bench and gatesim checks of both
levels (24 of 24 gate-level runs each); no whole top run has been made on that
testbench. The RTL is frozen. The table names the run behind each figure, and the runs are described in
`runs/`. The figures come from the layouts of commit `6feae53`: the top's whole run 5 and
the own checks ran on it, and the slice's whole run 6 on commit `9048e21` read the same
slice layout and RTL.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 943 ps, slack >= 0 | slice +27.1 ps; top +17.4 ps; flat hierarchy +10.1 ps | slice run 6; top run 5; `make hier-timing` |
| Hold at FF | slack >= 0 | slice +9.0 ps; top +5.8 ps; flat hierarchy +7.6 ps | same runs |
| Fabric clock | 2.5 ns | met | top run 5 |
| Spread rate | >= 995 per 1,000 cycles | 1000.0 | bench `test=workload_spread` |
| Hot-bucket rate | >= 499.5 per 1,000 cycles | 500.0 | bench `test=hot` |
| Result latency | <= 14 cycles | 13 | bench `test=latency` |
| Core clock skew through the hierarchy | <= 100 ps | 51.3 ps at SS and 56.2 ps at FF over all 45,125 register and SRAM clock pins of both levels | `make hier-timing` |
| Top tree aligned to the slices at FF (plan) | within 20 ps | not met: slices 0 to 3 sit 20.0 to 29.9 ps after the top's registers at FF (slices 4 to 7 within 4.4 ps); hold across the boundary is met | `make hier-timing` |
| SLVT share per level | <= 35% | 0% at both levels (no SLVT cell is used) | `make level-checks` |
| Slice utilization (plan's definition) | 52% | 51.77% routed | `make level-checks` |
| Outline | near 2:1, channels <= 12 um | 525.312 x 273.780 um (1.92:1), channels 10.044 um, slice pins on the spine edge only | `make level-checks` |
| Static IR drop | 0.5% slice, 2.5% top | slice 0.36%; top 1.11% (VDD) and 1.31% (VSS) by the own analysis; the sign-off command reads 4.58% and 4.76%, see Open | slice run 6; top run 5; `make top-ir` |
| Size | about 216,000 placed cells | 8 x 19,812 (slice) + 43,585 (top) = 202,081 without taps and fill; 224,531 with the taps | `make level-checks` |
| Mutants caught, top | >= 85% (26 of 30) | 29 of 30 (control logic 18 of 20); the survivor, a head-stage reset, cannot reach an output once a reset has acted | `signoff run --only mutants` on commit `0a95516` |
| Result of the audit | clean at both levels | clean at both levels; each fails on a deliberately broken copy | `make slice-audit`, `make top-audit` |

## Status

Closed:

* RTL of every unit at full size, eight ways per bucket, frozen at commit `b34ceda` (see the
  specification, section RTL freeze, for the derived outline and the change rule).
* The slice from synthesis to GDS with the yield team's rule set and a clean audit; its whole
  sign-off (run 6) passes, and its figures are recorded in `runs/signoff.csv`.
* The top from synthesis to GDS with scan chains, clock trees, the M9 bump grid and a clean
  audit; its whole run 5 passes 27 checks, among them slack, drc, lvs, equiv, gatesim,
  crossings, clocks, routing and levels, and its figures are recorded.
* The project's own checks: flat timing and skew through the hierarchy, SLVT share,
  utilization, channels and pin sides, the top's static drop, the four-state reset check
  and the scan shift check. `make signoff` runs them all after rebuilding and signing off
  both levels; that target has not been run end to end yet, each part was run on its own.
* Protocol models of the messages and of the slice pipeline (`make model`), safety
  properties only.

Open (rows in `signoff/pending`):

* Top `ir`, a `tool:` row: the command puts each slice's current at the middle of its 37
  supply stripes and reads 4.58% (VDD) and 4.76% (VSS) at the middle of u_slice4 and
  u_slice7, where the top's own cells read 1.26% and 1.38%; `make top-ir` reads 1.11% and
  1.31% on the same layout.
* `tree_alignment`: the top tree's alignment to the slices at FF (the plan's 20 ps); the
  clock tree stage's correction compares the slices' pins with each other only.

## Using the repository

The test command is `make ci`, which `.ci/run` calls on every landing. It runs the
sign-off command's lock, design, bench, coverage and mutant checks at both levels, the
slice's flow through global placement with its checks and the equivalence check, the early
sign-off checks of both levels, and the reset and scan checks.

| Command | What it does |
|---|---|
| `make slice-place`, `make slice-views` | slice to placement, or to its final views for the top |
| `make slice-signoff` | the slice's whole sign-off |
| `make top-place`, `make top-groute` | top to placement or global route |
| `make top-final`, `make top-signoff` | top to GDS, and its whole sign-off |
| `make hier-timing`, `make level-checks`, `make top-ir` | the project's own checks across the hierarchy |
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
