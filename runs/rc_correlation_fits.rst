Layer RC fits on the standing floorplan
=======================================

The pre-route layer RC of ``flow/generated/layer_rc.tcl`` was fitted on
layout ``13e7821`` of the turned-bank floorplan, and on the closing run of
release 1.0 every layer met its limits with it. The first full run on the
standing floorplan read M7 resistance at +12.2% against the 10% limit, so
the values were fitted again. Every run below was made in the development
build folder ``b11`` from commit ``9abff4d`` with the changes of ``00a8e24``
as they were written, at eight threads, and judged by
``scripts/rc_correlation.py`` on the flow's own extraction of the final
layout. A fit's prediction is the mean error on the layout it was fitted on.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Layer RC
     - Global-route WNS (ps)
     - Layers outside their limits on the layout the values produced
   * - 1
     - fitted on ``13e7821`` (kept)
     - +79.6
     - M7 R +12.2%
   * - 4
     - fitted on run 1 from the platform's values
     - +60.4
     - M5 C -5.2%, M7 R +10.3%
   * - 5
     - fitted on run 4 from the platform's values
     - +46.9
     - M3 C -6.4%, M4 C -5.8%, M5 C -7.8%
   * - 7
     - fitted on run 4 from the values of run 4
     - +53.1
     - M3 C -7.4%, M4 C -6.3%, M5 C -9.7%
   * - 8
     - fitted on ``13e7821`` (kept), SRAM clocks one stage ahead
     - +62.9
     - M7 R +11.1%
   * - 10
     - fitted on run 8 from the values of run 8
     - +74.1
     - M5 C -9.4%

Runs 2 and 3 stopped at global route on one overflowing gcell edge, and
runs 6 and 9 repeated runs 4 and 8 exactly. Runs 1 to 3 had the SRAM clock
taps of release 1.0, and runs 4 to 10 the taps one stage ahead. Each fit
predicted every layer within 80% of its limit on the layout it was fitted
on (C within 4%, R within 8%). Fits on run 4 with the band at 60% and 70%
of the limits, and fits on run 8 of M7 alone and of M5 and M7 alone, gave
values outside half to twice the platform's or predicted another layer
outside its limit (M5 C -5.5% and M3 C +8.8%), and were not run.

Cause
-----

The mean error of the nets on one layer follows where the global routes
put those nets' wire more than that layer's own values. The fits' own
sensitivities show it: a layer's mean error moves 0.16 to 0.58 points per
point of its own value and up to 0.39 per point of another layer's. So each
fit moves several layers by 10 to 35%, those values change the repairs at
the clock tree and global route, and the next layout's routes and net
classes differ. The errors then land up to five points from the prediction.
On run 8 the 229 nets on M7 include 33 clock leaf nets, whose estimated
resistance reads +19.8% on average, and the other 196 read about +10%.

Outcome
-------

The values fitted on ``13e7821`` stay, because on this floorplan they leave
one layer, M7 resistance, 1.1 points over its limit, and every other set
leaves at least as much. The item stands in ``signoff/pending`` as
``rc_correlation``. The closing run's correlation table is in
``rc_correlation.rst``.

Not tried: a fit over several layouts at once, and a fit that holds each
layer's change to a few per cent.
