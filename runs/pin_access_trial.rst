Pin-access trial of the turned macros
=====================================

The six macros are turned by 90 degrees, so their M4 pins lie along a
horizontal edge and every pin must be reached by a via from M5 placed on the
pin itself. The trial routes only the nets of the macro pins (1,082 nets) on
the floorplan-stage database with the signal layers M2 to M7, first with the
kit's macro abstracts and then with run-time copies of them.

Run
---

Development floorplan of the flow, placed with the macros and pins of the
plan (``make pin-access``, router trial script ``flow/pin_access.tcl``).

.. list-table::
   :header-rows: 1

   * - Macro views
     - Nets routed
     - Router violations
   * - kit abstracts as installed
     - 1,083 of 1,083
     - 2,402 (1,092 shorts with the M4 obstruction, the rest spacing to the macros' own M4 supply stripes)
   * - run-time copies, M4 obstruction and M4 supply stripes stopped 0.25 um short of the pin edge
     - 1,082 of 1,082
     - 0

Diagnosis
---------

In the kit's abstracts the M4 obstruction and the M4 supply stripes reach the
pin edge. Turned, the M4 enclosure of the via that lands on each 24 nm pin
runs along the edge into those shapes. In the macros' own orientation the pin
is left by an M4 wire and the problem does not arise, which is why stock
blocks route.

Decision
--------

The flow generates the run-time copies by script from the installed
abstracts at build time and changes nothing else in them. The sign-off
configuration names the same copies, so the routing and macro checks judge
the layout against the views it was made with. This assumes that the real
macro keeps 0.25 um free of metal behind its pin edge, which the kit's
abstracts do not state. The assumption stays open in ``signoff/pending``
until the macro's owner confirms it.

Not checked: the trial routes only macro nets, so congestion from the rest of
the design at the macro edges is judged by the full global and detailed
routes.
