Release 1.0
===========

Release 1.0 of Dormagen-WLS is the write-log shipping engine ``wls_top`` with its eight
hardened index slices ``wls_slice``, on ASAP7 at 1.06 GHz, signed off at both levels. Its
runs were made at three commits, named below, and its records are in commit ``7d5f5a5``.
No tag marks it; release 1.0.1 is the same layout with its runs on one commit.

How it was signed off
---------------------

From a clean checkout of commit ``6794a27``, with ``build/`` linked to an empty folder and
every layout session pinned to its cores and thread count, one ``make signoff`` rebuilt
both levels from the RTL, ran both whole sign-off runs and every own check, both audits
on their broken copies and the hand-off views. It printed "every level and check passed".
The checkout was then moved to commit ``829fe49``, which changes only the view stage of the
top's hand-off abstract and adds the chip route trial. No input of either level's layout,
of the views that the top is built from, or of any sign-off run changed. There the
release runs were made. The hand-off views and the chip route trial were built last in
the same checkout at commit ``38cebb9``, whose view stage (commit ``dd48e11``) also opens
the slices' reserved M6 tracks in the top's abstract.

======== ===================================== ============================================
Level    Run                                   Verdict
======== ===================================== ============================================
slice    whole run 8, ``make signoff``         SIGNOFF PASS, 28 checks passed
top      whole run 7, ``make signoff``         SIGNOFF PASS, 29 checks passed
slice    ``signoff run signoff/wls_slice.toml  SIGNOFF PASS, 29 checks passed, the record
         --release``                           check among them
top      ``signoff run signoff/wls_top.toml    SIGNOFF PASS, 30 checks passed, the record
         --release``                           check among them
======== ===================================== ============================================

The figures of whole runs 8 and 7 equal those recorded in ``runs/signoff.csv`` from the
earlier clean rebuild of commit ``4435d96``. The README's table gives them with their runs,
and ``runs/`` holds excerpts of all four runs, of the own checks and of the audits.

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
tool set-up                       ``tools/``
documents                         specification, interface description, integration notes,
                                  design review, this note
run records                       ``runs/``
hand-off views                    built by ``make handoff`` into ``build/handoff/``, not
                                  committed: both GDS, abstracts, timing models at SS, FF
                                  and TT, netlists with and without physical cells,
                                  parasitics, constraints, pin reports and a manifest
================================= ===========================================================

What is not checked
-------------------

* The SRAM has a typical-corner Liberty only, so every SS and FF figure on a path through
  an SRAM, the slice's SS and FF timing models and all power and drop figures rest on it
  and are estimates. Each SRAM is taken to draw 5 mW.
* The top's sign-off times the slices by their timing models. Flat timing through the
  hierarchy is the project's own check (``make hier-timing``), at SS and FF only, and
  ``ahb_clk`` is not in it.
* LVS traces the GDS's metal and vias to the cells' pins and extracts no device, because
  the kit has no LVS deck. The slices are traced to their pins at the top.
* DRC runs the kit's deck on a sample of windows (36 of 120 in the slice, 297 of 1,484 at
  the top), and markers in rules that stock blocks also break are not judged. The kit has
  no antenna rules.
* The drop analysis is static, with ideal supplies at the bump feed points. Dynamic drop
  and electromigration are not analysed, and the kit gives no current limits.
* Crosstalk, noise and glitch power are not analysed.
* Scan is checked by shifting patterns through every chain. Fault coverage is not
  measured.
* The protocol models check safety properties only. Deadlock is not model-checked.
* The hand-off views are built and listed but not checked by the sign-off command. The
  chip route trial covers 16 of the 2,736 reserved M7 tracks and 24 of the 444 pins, and
  none of the reserved M6 tracks over the slices.

Open items
----------

* The chip route trial fails on one of its 16 nets over the top: the net on the last
  reserved M7 track, 0.176 um inside the east edge, is routed round the corner though the
  track is open. The other 15 cross on reserved tracks, every pin is reached, and the
  router leaves no marker.
* The watermark is larger than its function needs (8.3 synthesized cells a flip-flop,
  against 4.3 in the head stages), about 3,000 cells by estimate.
* The testbench's runs take 47 s together in top run 7, over the sign-off command's 40 s
  guide.
* ``make ci`` passes 8 of 8 steps but misses its 20-minute aim, at 39.0 minutes on a clean
  clone of commit ``38cebb9``.
* The scoreboard's limit on candidate rows is sensitive to shifts in the engine's timing.
* The M9 straps stand 0.8 um west of the places that the grid script aims at. All three
  straps of each column still lie inside their pads.
