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
trial script ``flow/pin_access.tcl``), which routes only the macro nets of
the placed database with the kit's abstracts (1,085 nets in attempts (a) to
(c), 1,086 in attempt (d)).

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
       0.096 um past the macro edge with a via to M5 (an escape-wire script, removed since)
     - 1,367
     - 268
     - 200
     - 67
     - 79 + 81 keep-out
     - 266 RECTONLY, 403 RIGHTWAYONGRIDONLY, 3 cut spacing
   * - (d) each instruction bank as two standing 256x64 macros, all eight
       macros standing
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

Attempt (a) changed nothing, because the router already puts the via on the
pin and its enclosure is what enters the obstruction. Attempt (b) halves the
shorts but breaks the technology LEF's rectangle and on-grid rules at every
stub, and each stub is narrower than the deck's 44 nm minimum, so it is
worse. Attempt (c) was kept for release 1.0: the four local-store banks (42
um tall) stand in their own orientation at the east end with their pins
facing west, and all of their 556 pins route clean. Of the 1,205 violations,
1,204 lie at the two instruction banks and one is a cut-spacing marker in the
logic.

Attempt (d)
-----------

Each 256x128 instruction bank is built from two ``fakeram_256x64`` side by
side, bits 63:0 in ``u_ram_low`` and bits 127:64 in ``u_ram_high``, which
share address, write enable and chip enable. All eight macros then stand
with their tops on the core's north edge. The instruction banks' four form a
row at the west end with their pins facing east (MY), and the local-store
banks' four a row at the east end with their pins facing west (R0), with 8 um
channels between neighbours. The core is the die inset by one row on the
north and south edges.

On the placed database of this floorplan the trial routes 1,086 macro nets
with 0 router violations and 0 unrouted nets. The first full flow on this
floorplan was detailed-routed with 0 router violations, and its global
routing ended with no overflow.

With every macro standing, the flow no longer accepts a pin without an
access point. To see that it stops, one macro (``u_imem1.u_ram_high``) was
turned by 90 degrees on the clock-tree database. The router's pin-access step
then stopped with DRT-0073 ("139 pins have none").

Decision
--------

The floorplan of attempt (d) is the block's floorplan, and it closes the
macro-view item. Every macro pin has a legal access point within the kit's
abstract and rules, which the flow and the sign-off read unchanged. The
block then has six memories in eight macros, against the six SRAM macros
that the requirements plan, as the specification states (*Hauyne-VPU
specification*, section Memories).

Attempt (c) was the floorplan of release 1.0. Its instruction banks stood
turned, and the global-route step accepted the router's DRT-0073 while
turned macros existed. That acceptance, the 1 um exclusion around turned
macros in the routing finish, the supply grid of the turned macros and the
escape-wire script of attempt (b) are removed, so a pin without an access
point stops the flow.

Not checked: the trials route only macro nets, so the figures above do not
include congestion from the rest of the design, which the full runs show.
