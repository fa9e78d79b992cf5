# Dormagen-WLS

Dormagen-WLS is the write-log shipping engine of a synchronous-replication storage
controller. It stamps every host write with a sequence number, finds the newest earlier
write that overlaps it, packs the results into CRC-protected log segments for the
replication link, and completes writes to the host in sequence order once the link has
acknowledged them. It is built for ASAP7 at 1.06 GHz as a top level, `wls_top`, that
holds eight copies of a hardened index slice, `wls_slice`, each with four 256 x 128
SRAMs.

![Placed top: eight slices around the central spine](doc/images/wls_top.png)

The design is **not signed off**. Both levels have been taken to GDS and through a whole
sign-off run: the slice ends OPEN (gate simulation from one random start, and the figures
not yet recorded), the top ends FAIL on the items listed in `signoff/pending`. The table
names the run behind each figure; the slice's whole run is on commit `dcfd12e`, the top's
on the layout built from commit `b34ceda`'s RTL (see `runs/`).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 943 ps, slack >= 0 | slice +27.1 ps; top core_clk +34 ps, but -86.7 ps on the scan enables into the fabric domain (constraint fault, since changed) | slice whole run; top whole run 3 (`runs/wls_top_backend.rst`) |
| Hold at FF | slack >= 0 | slice +9.0 ps; top +9.0 ps | same runs |
| Fabric clock | 2.5 ns | met in the top's whole run | top whole run 3 |
| Spread rate | >= 995 per 1,000 cycles | 1000.0 | bench `test=workload_spread` |
| Hot-bucket rate | >= 499.5 per 1,000 cycles | 500.0 | bench `test=hot` |
| Result latency | <= 14 cycles | 13 | bench `test=latency` |
| Core clock skew through the hierarchy | <= 100 ps | not measured by a flat run yet; the top's clock reports put the slices' registers 366 to 404 ps and the top's at 407 ps mean at SS (about 103 ps with derates), and within 24 ps at FF | top whole run 3 |
| SLVT share per level | <= 35% | 0% at both levels (no SLVT cell is used) | both whole runs |
| Slice utilization (plan's definition) | 52% | 51.8% routed | `runs/wls_slice_backend.rst` |
| Outline | near 2:1, channels <= 12 um | 525.3 x 273.8 um (1.92:1), channels 10.0 to 10.5 um | top floorplan |
| Static IR drop | 0.5% slice, 2.5% top | slice 0.36%; top 1.99% but without the slices' own current (no slice run was present, so their power counted 0): not a valid figure | slice whole run; top whole run 3 |
| Size | about 216,000 placed cells | 8 x 21,288 (slice, routed) + 43,139 (top, routed) = 213,443, taps excluded | both back ends |
| Result of the audit | clean at both levels | clean at both levels; each fails on a deliberately broken copy | `make slice-audit`, `make top-audit` |

## Status

Closed:

* RTL of every unit at full size, eight ways per bucket; twelve bench runs pass, and the
  slice's mutant, coverage and equivalence checks pass.
* The slice from synthesis to GDS with the yield team's rule set and a clean audit; its
  whole sign-off passes every check but gatesim and record.
* The top from synthesis to GDS with scan chains, clock trees and a clean audit; 24 checks
  of its whole run pass, among them lvs, equiv, rtl, gatesim, crossings and clocks.
* Protocol models of the messages and of the slice pipeline (`make model`), safety
  properties only.

Open (rows in `signoff/pending`):

* Top: DRC at the M7 strap ends (32 V7.M7.EN.1 markers), a fresh whole run after the scan
  enable constraint and route changes, the check `levels`, mutants, record.
* Slice: gatesim from one random start (CNT_ACK_DROP reads 1 early in `test=registers`),
  record.
* Flat timing and skew through the hierarchy, the top's IR drop with the slices' power, and
  RTL freeze.

## Using the repository

The test command is `make ci`, which `.ci/run` calls on every landing. It runs the
sign-off command's lock, design, bench and mutant checks at both levels, the slice's flow
through global placement with its checks and the equivalence check, the early sign-off
checks of both levels, and the reset and scan checks.

| Command | What it does |
|---|---|
| `make slice-place`, `make slice-views` | slice to placement, or to its final views for the top |
| `make slice-signoff` | the slice's whole sign-off |
| `make top-place`, `make top-groute` | top to placement or global route |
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
