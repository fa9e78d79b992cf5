Pin access at the slice's north edge
====================================

The top reaches each slice's 308 signal pins on M5 at the spine edge. Every pin is a
0.024 x 0.192 um rectangle on an M5 track along the north edge of the slice (the south
edge for the mirrored top row). Most pins are 0.192 um apart, which leaves three free M5
tracks between them, and the closest pairs are 0.096 um apart. The figures below come from
commit ``f594845``, once as committed and once with the change described here, built
from top synthesis to the final GDS with the routed slice of that commit, whose layout
did not change.

Cause
-----

The top's detailed route ended with 72 markers, nine at the same pins of every slice::

   Violations left: 72 Metal Spacing on M5.
   [WARNING DRT-9910] 72 violations are left after 4 rounds; this layout does not close.

The slice abstract drew its whole pin band as one M5 obstruction, 24.144 to 92.16 um by
99.157 to 99.36 um, over all the pins and the tracks between them. The slice's own layout
has nothing there but the pins, the landing vias and stubs of the pins' own nets, two short
stubs of other nets and four supply straps. The abstract is written with a bloat factor of
10, which merged these shapes across the 0.168 um gaps. Because the merged obstruction is
0.203 um wide, the M5 spacing table asks 0.072 um from it instead of 0.024 um. At the nine
pins where the router left the pin with a short M5 stub and a via down to M4 just past the
edge (net ``_10330_`` at ``in_data[24]``, for example), the stub's via enclosure stood
within that distance. The sign-off routing check did not report these markers.

Replacing the merged obstruction with the shapes drawn inside it cleared the router, but
the sign-off routing check of that top then failed at 736 pins::

   FAIL  routing      5 of 6 items passed, 590 s
         fail rules/Lef58EolKeepOut/M5: 1472 in .../routing/violations.txt: _08803_ and
         inst:u_slice6 at 420.720 114.282 um, ...

The drawn shapes include the metal of each pin's own net, such as the landing via that
reaches 0.011 um below the pin. As an obstruction it has no net, and its line end beside
the pin breaks the end-of-line keep-out of M5 against the pin itself.

Fix
---

The view stage now writes a second abstract without bloat and replaces every M5
obstruction of the first that reaches within one pitch (0.048 um) of a signal pin by the
shapes drawn inside it. Metal that touches a pin belongs to the pin's net and is left out
within a pitch of the pin, so it is hidden for at most 0.048 um beyond the pin's own end
and within its width. On the routed slice 14 obstructions were replaced by 181 shapes::

   views: 14 obstructions near signal pins replaced by 181 drawn shapes

The pins, the outline and every other obstruction of the abstract are unchanged (the LEF
is identical up to its OBS section), the three timing views are byte-identical, and top
synthesis reads the new abstract and writes the same netlist. The route stage no longer
passes over spacing markers at the slice pins: the nets of any marker are routed a second
time.

A lower bloat factor for the whole abstract also cleared the router, at 1 and at 0, but it
opens the 2 um edge band of the slice on every layer. At a factor of 1 the top placed
1,310 M2 and 314 M6 wire segments inside the slice outlines (before: 1 and none), and the
closest pin pairs still shared one obstruction. The rest of the abstract was kept closed
instead.

Results
-------

Setup is the worst slack at SS and hold at FF, with 5% derates. The route stage's figures
are those on the global routes before detailed routing (``6_groute_slack.txt``), the
final ones those of the layout tool's extraction after routing (``7_final_slack.txt``).

================================= ================== ==================
Figure                            Before             After
================================= ================== ==================
Router markers at the end         72 (M5 spacing)    0
Detailed routing, wall (cpu)      15.0 s (38.0 s)    5.9 s (20.3 s)
Route stage, setup SS             -4.5 ps            -1.7 ps
Route stage, hold SS / FF         +35.7 / +12.2 ps   +26.5 / +11.6 ps
Final, setup SS / FF              +16.3 / +209.5 ps  +24.5 / +184.8 ps
Final, hold SS / FF               +25.1 / +8.0 ps    +23.2 / +1.1 ps
Clock trunk nets                  240                198
Design area                       101,432 um2        101,399 um2
Audit                             clean              clean
Sign-off routing, drc, lvs        not run here       pass, pass, pass
================================= ================== ==================

The route stage's setup miss is the known port path from ``scan_in[19]`` to
``u_ahb_slave.transfer_address[2]`` under its max_delay, and the final stage meets it.
The sign-off run (``--only routing,drc,lvs``) passed with 0 router violations, 0 judged
DRC markers and 102,705 markers in rules that stock blocks break too. Of its 294 M5.S.5
markers, 122 lie inside the slices, as many as in the top's last whole sign-off, and the
slice's own sign-off has them at the same places.

Not checked
-----------

The hold figure at FF fell from 8.0 to 1.1 ps, on the input path from
``link_ack_data[6]`` to ``u_tracker.ack_held[6]``, whose margin follows the clock tree.
The change moves the top's global placement and everything after it: the four abstracts
that were tried gave final hold at FF between 1.1 and 9.7 ps and final setup at SS between
-12.7 and +24.5 ps, so this figure is the layout's spread more than a property of the fix.
The sign-off slack check, flat timing across the hierarchy and the alignment of the slice
trees were not run on this top. The DRC deck ran on 297 of the die's 1,484 windows. No
chip-level route to this abstract was tried.
