Release 1.0.1
=============

Release 1.0.1 of Dormagen-WLS is commit ``833a58e``: the write-log shipping engine ``wls_top``
with its eight hardened index slices ``wls_slice``, on ASAP7 at 1.06 GHz, signed off at
both levels. Its layout is release 1.0's, cell for cell: the final DEFs of both levels
have the checksums of the release 1.0 build. The views that a chip integrates against are
now committed and held to the layout by every whole run, every release run was made on
this one commit, and the testbench has new cases from review draws of the mutation check.

How it was signed off
---------------------

All runs were made one after another on a clean checkout of commit ``833a58e``, with
``build/`` linked to an empty folder and every session pinned to its cores and thread
count.

======================================== ==================================================
Run                                      Verdict
======================================== ==================================================
``make signoff``                         "every level and check passed" after 98
                                         minutes
slice whole run 9, in ``make signoff``   SIGNOFF PASS, 29 checks passed
top whole run 8, in ``make signoff``     SIGNOFF PASS, 30 checks passed
slice ``--release`` run                  SIGNOFF PASS, 30 checks passed, the record
                                         check among them
top ``--release`` run                    SIGNOFF PASS, 31 checks passed, the record
                                         check among them
``make handoff``                         the manifest in ``runs/handoff_manifest_833a58e.txt``
======================================== ==================================================

Both whole runs now include the ``rebuilt`` check, which found every committed view equal
to the one just built. Their figures equal those of ``runs/signoff.csv``, which the runs
rewrote unchanged. The commit after ``833a58e`` holds only the records that name it: this
note, the README, the integration notes, the run records and the run excerpts in
``runs/``.

What changed since release 1.0
------------------------------

* The release views are committed in ``views/``: the abstracts of the slice and the top and
  their timing models at SS, FF and TT. Each whole run compares them with the ones that
  ``make handoff`` builds, and the top is built and signed off with the committed slice
  views. Each file's first line names the make target that writes it.
* Both GDS are written without time stamps. The clean build gave slice ``668dac62`` and
  top ``c6de8181``, the checksums of the development build of the same commit.
* ``make signoff`` runs its steps side by side: the slice's whole run beside the top's
  layout, and the own checks beside the whole runs, each on cores of its own. What each
  step builds is unchanged.
* The testbench has new cases (specification, section Verification) from review draws of
  the mutation check, and its loops are kept rolled in the simulator, which cut the
  bench's C++ from 36.5 MB to 13.0 MB and its build to about eight minutes.
* The chip route trial's last miss was traced to the chip's global router, and the
  trial's own crossing check was corrected (``runs/chip_trial.rst``).

Review draws
------------

``runs/review_draws_1.0.1.rst`` records further draws of the sign-off command's sampled
checks. DRC on 85 of the slice's 120 windows and 557 of the top's 1,484 found
no marker. The mutation check with seeds 1 and 2 at each level passes its bars with the
release commit's bench. Three reachable mutants of a bucket age are not caught (below).

Contents
--------

================================= ===========================================================
Item                              Where
================================= ===========================================================
RTL of both levels                ``rtl/``, frozen at commit ``b34ceda``
testbench and reference model     ``tb/``, with the SRAM and clock-gate models in ``sim/``
own checks                        ``tests/`` (reset, scan, chip route trial) and
                                  ``flow/scripts`` (flat timing, level checks, top drop,
                                  audit)
constraints                       ``flow/constraints/``, both levels, functional and shift
layout flow                       ``flow/``, the make files of both levels and their scripts
rule set and audit                ``flow/scripts/rules.tcl``, ``flow/scripts/audit.tcl``
sign-off configuration            ``signoff/``, with the locked limits of both levels
release views                     ``views/``: abstracts and timing models of both levels
tool set-up                       ``tools/``
documents                         specification, interface description, integration notes,
                                  design review, release notes
run records                       ``runs/``
hand-off build products           built by ``make handoff`` into ``build/handoff/``: both
                                  GDS, netlists with and without physical cells,
                                  parasitics, constraints, pin reports and a manifest
================================= ===========================================================

What is not checked
-------------------

* The SRAM has a typical-corner Liberty only, so every SS and FF figure on a path through
  an SRAM, the slice's SS and FF timing models and all power and drop figures rest on it
  and are estimates. Each SRAM is taken to draw 5 mW.
* The top's sign-off and its timing models time the slices by their timing models. Flat
  timing through the hierarchy is the project's own check (``make hier-timing``), at SS
  and FF only, and ``ahb_clk`` is not in it.
* LVS traces the GDS's metal and vias to the cells' pins and extracts no device, because
  the kit has no LVS deck.
* DRC runs the kit's deck on samples of windows; the review draws widened them but did not
  reach every window. Markers in rules that stock blocks also break are not judged, and
  the kit has no antenna rules.
* The drop analysis is static, with ideal supplies at the bump feed points.
* Crosstalk, noise and glitch power are not analysed. Scan fault coverage is not measured.
* The protocol models check safety properties only. Deadlock is not model-checked.
* The committed views are compared with the layout's, but no check judges the views
  themselves beyond the chip route trial, which covers 16 of the 2,736 reserved M7
  tracks, 24 of the 444 pins and none of the reserved M6 tracks over the slices.

Open items
----------

* Three reachable mutants of a bucket age survive the release commit's bench, though
  release 1.0's caught each: 27 and 98 of the top's seed-2 draw and control mutant 107 of
  the top's whole run 8 (which still passes its bars, 29 of 30 and 19 of 20). The new
  bench gives each bucket one of the two long-age cases, and these show only in the other.
  Each bucket needs both, which takes a second pass of 2^19 sequence numbers.
* The chip route trial fails on the net on the last reserved M7 track, which the chip's
  global router takes round the corner where the top's edge lies just past a gcell
  boundary. The abstract is not the cause.
* The watermark is larger than its function needs, about 3,000 cells by estimate.
* The testbench's runs take 52 s together, over the sign-off command's 40 s guide.
* ``make ci`` missed its 20-minute aim at its last timed run (39.0 minutes at commit
  ``38cebb9``) and has not been timed since.
* The scoreboard's limit on candidate rows is sensitive to shifts in the engine's timing.
* The M9 straps stand 0.8 um west of the places that the grid script aims at. All three
  straps of each column still lie inside their pads.
