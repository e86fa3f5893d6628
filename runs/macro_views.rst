Macro views and pin access of the turned banks
==============================================

Until this run the flow and the sign-off configuration read run-time copies
of the two fakeram abstracts whose M4 obstruction and M4 supply stripes were
cut back by 0.25 um from the pin edge. That loosened the kit's views, so the
copies and their generator were taken out of the flow. The flow and the
sign-off command now read the installed abstracts unchanged, and each attempt
below was judged on them.

Cause
-----

Each signal pin of both macros is a 24 x 24 nm M4 square at the macro's
west edge, and the M4 obstruction covers the whole macro up to that edge. In
the macros' own orientation a pin is left by a horizontal M4 wire, which is
the layer's preferred direction, and nothing else of the route enters the
macro. Turned by 90 degrees, the pin lies on a horizontal edge and every
legal way out enters the obstruction:

* a via to M5 needs an M4 enclosure of 11 nm on two opposite sides (the
  deck's V4.M4.EN.1), which on a 24 nm pin reaches past the pin into the
  obstruction,
* an M4 wire across the edge against the preferred direction must be at
  least 44 nm wide (the deck's M4.W.5), wider than the pin, and the
  technology LEF allows M4 only as on-grid rectangles (RECTONLY,
  RIGHTWAYONGRIDONLY) of at least 0.002 um\ :sup:`2`,
* the macros' own M4 supply stripes start 48 nm behind the pin edge and 24
  nm beside the pins, inside corner and end-of-line spacing of any such
  shape.

The router's own pin-access step agrees. On the full flow it finds no legal
access point for 534 pins, exactly the signal pins of the two turned
instruction banks (DRT-0073, run ``kit_c`` below), and none are missing
elsewhere.

Attempts
--------

Each attempt was judged by the pin-access trial (``make pin-access``, router
trial script ``flow/pin_access.tcl``), which routes only the macro nets
(1,085) of the placed database with the kit's abstracts.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Router violations
     - Short
     - Metal spacing
     - Corner spacing
     - End of line
     - Other
   * - all six macros turned, as before (run ``kit``)
     - 2,398
     - 1,092
     - 886
     - 206
     - 206 + 8 keep-out
     - 0
   * - (a) router keeps each access via inside the M4 pin
       (``-via_in_pin_bottom_layer M4 -via_in_pin_top_layer M4``), six turned
     - 2,398
     - 1,092
     - 886
     - 206
     - 206 + 8 keep-out
     - 0
   * - (c) local-store banks in their own orientation, only the two
       instruction banks turned (run ``kit_c``)
     - 1,205
     - 534
     - 400
     - 134
     - 134 + 2 keep-out
     - 1 cut spacing
   * - (b) escape wires on (c): a wrong-way M4 stub from each turned pin
       0.096 um past the macro edge with a via to M5 (``flow/pin_escape.tcl``)
     - 1,367
     - 268
     - 200
     - 67
     - 79 + 81 keep-out
     - 266 RECTONLY, 403 RIGHTWAYONGRIDONLY, 3 cut spacing

Attempt (a) changed nothing, because the router already puts the via on the
pin and its enclosure is what enters the obstruction. Attempt (b) halves the
shorts but breaks the technology LEF's rectangle and on-grid rules at every
stub, and each stub is narrower than the deck's 44 nm minimum, so it is
worse. Attempt (c) is kept: the four local-store banks (42 um tall) stand in
their own orientation at the east end with their pins facing west, and all
of their 556 pins route clean. Of the 1,205 violations, 1,204 lie at the
two instruction banks and one is a cut-spacing marker in the logic.

Decision
--------

The floorplan of attempt (c) is the block's floorplan. The 256x128
instruction banks are 84 um tall in their own orientation against a strip of
78.03 um, so they stay turned, and their 534 pins have no legal access
within the kit's abstracts and rules. The global-route step of the flow
accepts the router's DRT-0073 only while turned macros exist
(``flow/grt_prepare.tcl``), so that the rest of the block is routed; the
violations at those pins remain in the routed database and are judged by
the sign-off command on the kit's views.

The item stays open in ``signoff/pending``. It closes only with an issued
view of the 256x128 macro that keeps the M4 region at its pin edge free (as
the earlier run-time copies assumed), a strip tall enough for the macro in
its own orientation, or an instruction memory built from macros that fit
the strip. Each of these is a change to the specification or to the memory,
and none was made here.

Not checked: the trials route only macro nets, so the figures above do not
include congestion from the rest of the design, which the full runs show.
