Runs
====

One line per run that decided something. Timing is at the slow corner (SS) for setup and
the fast corner (FF) for hold, with 5% derates and the limits' uncertainty; before the
clock tree the clocks are ideal. Area is the standard-cell area with taps, SRAMs and
slices left out. A dash means the stage did not give the figure.

========================== ========= ======== ========= ======== ========= ===== ========= ==========================
Run                        Level     Stage    WNS (ps)  TNS (ps) Hold (ps) Ovfl  DRC       Area (um2)
========================== ========= ======== ========= ======== ========= ===== ========= ==========================
plan outline 135 um        slice     placed   0         0        --        --    --        2,772 (35.6%)
derived outline 118.7 um   slice     placed   0 (+42)   0        +16.7     --    --        2,772 (44.9%)
back end, run 4            slice     signed   0 (+27.1) 0        +9.0      0     0         3,154 (51.8%)
slice sign-off, run 5      slice     signed   0 (+27.1) 0        +9.0      0     0         3,154 (51.8%)
slice sign-off, run 6      slice     signed   0 (+27.1) 0        +9.0      0     0         3,154 (51.8%)
top, density 0.55          top       placed   -55.7     --       --        --    --        --
top, density 0.40          top       placed   -36.9     -777.7   +51       --    --        5,657
top, density 0.40          top       groute   -48.0     -1,064   --        0     --        5,657
top, timing fixes 1        top       placed   -71.2     -2,150   --        --    --        --
top, timing fixes 2        top       placed   -11.1     -11.1    --        --    --        --
top, routed slice views    top       placed   -27.8     -67.9    +42.9     --    --        see record
top, routed slice views    top       groute   0         0        --        0     --        see record
top, scan stitched         top       groute   -90.4     -25,800  --        6     --        6,289
top, crosstalk repair on   top       groute   -1,253    -3.13e6  +1.2      2,210 --        --
top back end               top       cts      -135.1    -11,110  +10.1     --    --        6,376
top back end               top       groute   -111.8    -8,624   +9.1      6     --        6,718
top back end               top       routed   -78.0     -5,990   +10.2     --    72 (rt)   6,718
scan_en held in func       top       routed   0 (+49.4) 0        +7.7      --    --        see record
top sign-off, run 3        top       signed   -86.7     -6,685   +9.0      --    32        6,718
top, nets routed again     top       partial  -90.9     -7,034   +7.5      --    --        6,718
M7 strap ends              top       partial  0         0        met       --    --        see record
tree aligned to slices     top       partial  0 (+29.7) 0        +11.1     --    --        6,782
top sign-off, run 4        top       signed   0 (+29.7) 0        +11.1     --    0         6,782
M7 straps every 30 tracks  top       routed   0 (+16.3) 0        +8.0      --    72 (rt)   see record
M8 straps every 5.4 um     top       partial  --        --       --        --    --        ir 1.80%
slice clock feed           top       routed   0 (+20.3) 0        +9.6      --    72 (rt)   see record
pin band as drawn          top       routed   0 (+24.5) 0        +1.1      --    0 (rt)    see record
clean rebuild, first top   top       partial  -23.3     -23.3    +6.2      --    --        see record
slice sign-off, run 7      slice     signed   0 (+27.1) 0        +9.0      0     0         3,154 (51.8%)
top sign-off, run 6        top       signed   0 (+46.3) 0        +9.4      --    0         6,889
slice sign-off, run 8      slice     signed   0 (+27.1) 0        +9.0      0     0         3,154 (51.8%)
top sign-off, run 7        top       signed   0 (+46.3) 0        +9.4      --    0         6,889
slice release run          slice     release  0 (+27.1) 0        +9.0      0     0         3,154 (51.8%)
top release run            top       release  0 (+46.3) 0        +9.4      --    0         6,889
slice sign-off, run 9      slice     signed   0 (+27.1) 0        +9.0      0     0         3,154 (51.8%)
top sign-off, run 8        top       signed   0 (+46.3) 0        +9.4      --    0         6,889
slice release run 1.0.1    slice     release  0 (+27.1) 0        +9.0      0     0         3,154 (51.8%)
top release run 1.0.1      top       release  0 (+46.3) 0        +9.4      --    0         6,889
slice sign-off, run 10     slice     signed   0 (+27.1) 0        +9.0      0     0         3,154 (51.8%)
top sign-off, run 9        top       signed   0 (+46.3) 0        +9.4      --    0         6,889
slice release run 1.0.2    slice     release  0 (+27.1) 0        +9.0      0     0         3,154 (51.8%)
top release run 1.0.2      top       release  0 (+46.3) 0        +9.4      --    0         6,889
watermark rewrite          top       routed   0 (+41.8) 0        +7.8      --    0 (rt)    see record
watermark rewrite, checks  top       partial  0 (+26.9) 0        +8.6      --    --        6,242
slice sign-off, run 11     slice     signed   0 (+27.1) 0        +9.0      0     0         3,154 (51.8%)
top sign-off, run 10       top       signed   0 (+26.9) 0        +8.6      --    0         6,242
slice release run 1.1      slice     release  0 (+27.1) 0        +9.0      0     0         3,154 (51.8%)
top release run 1.1        top       release  0 (+26.9) 0        +8.6      --    0         6,242
slices on 0.192 um in y    top       routed   0 (+41.3) 0        +6.7      --    0 (rt)    see record
0.192 um in y, checks      top       partial  0 (+55.3) 0        +5.8      --    0         6,289
slice sign-off, run 12     slice     signed   0 (+27.1) 0        +9.0      0     0         3,154 (51.8%)
top sign-off, run 11       top       signed   0 (+55.3) 0        +5.8      --    0         6,289
top sign-off, run 12       top       signed   0 (+55.3) 0        +5.8      --    0         6,289
slice sign-off, run 13     slice     signed   0 (+27.1) 0        +9.0      0     0         3,154 (51.8%)
slice sign-off, run 14     slice     signed   0 (+27.1) 0        +9.0      0     0         3,154 (51.8%)
top sign-off, run 13       top       signed   0 (+55.3) 0        +5.8      --    0         6,289
========================== ========= ======== ========= ======== ========= ===== ========= ==========================

Records:

* ``slice_trial_placement.rst``: the slice outline derived from the first placement.
* ``wls_slice_backend.rst``: the slice from clock tree to its first whole sign-off.
* ``top_trial_placement.rst``: the top's density and fence, and the RTL paths it showed.
* ``top_timing_closure.rst``: the RTL changes that closed placed timing at the top.
* ``wls_top_backend.rst``: the top from scan and clock trees to its first whole sign-off.
* ``second_pass.rst``: the gate-level start, the strap ends, flat timing, the tree's
  alignment, the top's supply straps and the last whole runs of both levels.
* ``top_pin_access.rst``: the slice abstract's pin band and the router's markers.
* ``third_pass.rst``: the top's third supply grid, the slice clock feed, the clean
  rebuild and both levels' passing whole runs.
* ``chip_trial.rst``: a chip routed around the top's hand-off abstract, the two faults it
  found in the first abstract and the corrected one.
* Release 1.0: the release note in the documents, and the excerpts
  ``wls_slice_signoff_run8.txt``, ``wls_top_signoff_run7.txt``, ``wls_slice_release.txt``,
  ``wls_top_release.txt``, ``own_checks_6794a27.txt`` and ``audits_6794a27.txt``, from the
  clean ``make signoff`` of commit ``6794a27`` and the release runs on commit ``829fe49``;
  ``handoff_manifest_38cebb9.txt``, the hand-off views of the release.
* Release 1.0.1, all on commit ``833a58e``: ``review_draws_1.0.1.rst``, the further DRC and
  mutation draws and what became of each survivor; the excerpts
  ``wls_slice_signoff_run9.txt``, ``wls_top_signoff_run8.txt``,
  ``wls_slice_release_833a58e.txt``, ``wls_top_release_833a58e.txt``, ``own_checks_833a58e.txt``,
  ``audits_833a58e.txt`` and ``make_signoff_833a58e.txt`` from its clean ``make signoff`` and
  release runs; ``handoff_manifest_833a58e.txt``, the hand-off views of the release.
* ``testbench_1.0.2.rst``: the testbench after release 1.0.1 (commit ``d0d4044``): both
  age checks in every bucket, the backpressure depth, the runs with the engine's timing
  moved, the mutation draws at further seeds, the models' progress check and the bench's
  time.
* Release 1.0.2, all on commit ``8996ffb``: the excerpts ``wls_slice_signoff_run10.txt``,
  ``wls_top_signoff_run9.txt``, ``wls_slice_release_8996ffb.txt``,
  ``wls_top_release_8996ffb.txt``, ``own_checks_8996ffb.txt``, ``audits_8996ffb.txt`` and
  ``make_signoff_8996ffb.txt`` from its clean ``make signoff`` and release runs;
  ``handoff_manifest_8996ffb.txt``, the hand-off views of the release.
* ``watermark_1.1.rst``: the watermark rewrite of release 1.1, its comparison with the
  frozen unit, the inputs' window, the mutation draws and the top's layout before and
  after.
* ``top_reserved_m6.rst``: the slices on a 0.192 um grid in y, so that their reserved M6
  tracks lie on the top's M6 grid, and the hand-off abstract's corridors along those
  tracks, opened in full, with the level checks and trial nets that failed before.
* ``testbench_rated.rst``: the scoreboard's search for a segment's packing order and both
  rates measured at the rated link.
* Main after release 1.1, clean ``make signoff`` of commit ``3900e9e``:
  ``make_signoff_3900e9e.txt``, ``wls_slice_signoff_run14.txt``, ``wls_top_signoff_run13.txt``
  and ``own_checks_3900e9e.txt``.
* Main after release 1.1, in place on commit ``c9d089e``: ``wls_slice_signoff_run13.txt``
  (the slice on the new testbench), ``wls_top_power_c9d089e.txt`` (the top's power and
  drop with it), and ``wls_top_signoff_run12.txt`` and
  ``own_checks_c9d089e.txt``, the level checks and the chip trial on the abstract with
  the corridors opened in full, and on the abstract before.
* Main after release 1.1, on commit ``2da457c``: the excerpts ``wls_slice_signoff_run12.txt``
  (on commit ``a97cf61``, testbench of release 1.1), ``wls_top_signoff_run11.txt``,
  ``wls_slice_functions_2da457c.txt`` and ``own_checks_2da457c.txt``.
* Release 1.1, all on commit ``1f98456``: the excerpts ``wls_slice_signoff_run11.txt``,
  ``wls_top_signoff_run10.txt``, ``wls_slice_release_1f98456.txt``,
  ``wls_top_release_1f98456.txt``, ``own_checks_1f98456.txt``, ``audits_1f98456.txt`` and
  ``make_signoff_1f98456.txt`` from its clean ``make signoff`` and release runs;
  ``handoff_manifest_1f98456.txt``, the hand-off views of the release.
