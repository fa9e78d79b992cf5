# Dormagen-WLS

Dormagen-WLS is the write-log shipping engine of a synchronous-replication storage
controller. It stamps every host write with a sequence number, finds the newest earlier
write that overlaps it, packs the results into CRC-protected log segments for the
replication link, and completes writes to the host in sequence order once the link has
acknowledged them. It is built for ASAP7 at 1.06 GHz as a top level, `wls_top`, that
holds eight copies of a hardened index slice, `wls_slice`, each with four 256 x 128
SRAMs.

![Placed top: eight slices around the central spine](doc/images/wls_top.png)

The design is **not signed off**. The slice has been taken to GDS and through one whole
sign-off run, which ended OPEN; the top has been placed and globally routed. Figures below
come from commit `a2372e4` and its runs unless the table says otherwise.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 943 ps, slack >= 0 | slice routed +27.1 ps; top placed -27.8 ps, after global route 0 | slice sign-off run 4; `runs/top_timing_closure.rst` |
| Hold at FF | slack >= 0 | slice +9.0 ps; top not routed | slice sign-off run 4 |
| Fabric clock | 2.5 ns | top placed +664 ps | `runs/top_trial_placement.rst` |
| Spread rate | >= 995 per 1,000 cycles | 1000.0 | bench `test=workload_spread` |
| Hot-bucket rate | >= 499.5 per 1,000 cycles | 500.0 | bench `test=hot` |
| Result latency | <= 14 cycles | 13 | bench `test=latency` |
| Core clock skew through the hierarchy | <= 100 ps | slice alone 16.4 ps; hierarchy not measured yet | slice sign-off run 4 |
| SLVT share per level | <= 35% | 0% at both levels (no SLVT cell is used) | slice sign-off run 4, top placement |
| Slice utilization (plan's definition) | 52% | 51.8% routed | `runs/wls_slice_backend.rst` |
| Outline | near 2:1, channels <= 12 um | 525.3 x 273.8 um (1.92:1), channels 10.0 to 10.5 um | top floorplan |
| Static IR drop | 0.5% slice, 2.5% top | slice 0.36%; top not run | slice sign-off run 4 |
| Size | about 25,000 cells per slice, 16,000 top | slice 21,288 routed (13,617 synthesized); top 35,398 synthesized | `doc/spec.rst`, section Size |

## Status

Closed:

* RTL of every unit at full size, eight ways per bucket, lint-clean.
* The slice from synthesis to GDS, with the yield team's rule set applied and the audit
  clean; whole sign-off: every layout, timing, DRC, LVS and IR check passes.
* The top synthesized, floorplanned, placed and globally routed with no overflow; placed
  timing within 5% of the period.
* Protocol models of the messages and of the slice pipeline (`make model`).

Open (see `signoff/pending` for the sign-off rows):

* Bench: coverage (87.5% of branches at the slice), mutants, and gate-level runs from
  random starts.
* The top's scan stitching, clock trees, detailed routing, GDS and sign-off; flat timing
  and skew through the hierarchy; the top's IR drop.
* RTL freeze.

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
