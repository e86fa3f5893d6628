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

Outcome of release 1.1
----------------------

The values fitted on ``13e7821`` stayed, because on this floorplan they
left one layer, M7 resistance, 1.1 points over its limit, and every other
set left at least as much.

Where the M7 error sits
-----------------------

``make rc-split`` takes the global-route estimate of each net apart. The
estimate is linear in the layer and via values, so ``flow/grt_components.tcl``
estimates the global routes once with one ohm per um on each layer alone
and once with one ohm per cut on each via layer alone, which gives every
net's global-route length per layer and cut count per via layer as the
estimate prices them. Priced at the flow's values these parts rebuild the
flow's own estimate exactly. The extraction side is the routed DEF's
length per layer at the extraction rules' values, and the rest of the
extracted resistance is the vias'. Least squares over all 7,323 long nets
put the extraction's vias at 17.1, 17.0, 17.1, 11.7, 11.7 and 8.1 ohm a
cut on V1 to V6 (0.3 ohm rms), against 17.2, 17.2, 17.2, 11.8, 11.8 and
8.2 in the estimate, so the two sides price a cut alike.

The 229 nets of c11 (commit ``024ec0c``) whose routed wire lies mostly on
M7, by class. Errors and parts are in points of the mean resistance error,
and the shares are of the extracted resistance.

.. list-table::
   :header-rows: 1

   * - Class
     - Nets
     - R error
     - M7 wire / other wire / vias
     - M7 value
     - M7 length
     - Other values
     - Other lengths
     - Vias
   * - clock leaf
     - 39
     - +17.3
     - 27 / 25 / 48%
     - -0.1
     - -11.2
     - +6.3
     - +28.7
     - -6.4
   * - clock trunk
     - 13
     - +8.8
     - 39 / 32 / 29%
     - -0.2
     - -10.1
     - -0.8
     - +21.0
     - -1.0
   * - signal
     - 177
     - +9.9
     - 24 / 35 / 41%
     - -0.1
     - -9.0
     - +5.7
     - +19.8
     - -6.5
   * - all
     - 229
     - +11.1
     - 25 / 33 / 42%
     - -0.1
     - -9.4
     - +5.5
     - +21.4
     - -6.2

The clock leaf nets are the 39 that reach a register or macro clock pin
(the tree's leaves and the four SRAM clock nets). Per net, the global and
detailed routes are about equally long (68.6 and 69.1 um on average), but
they put the wire on different layers (global / detailed, um): M2
5.3 / 2.9, M3 11.1 / 4.2, M4 9.2 / 7.5, M5 12.8 / 6.7, M6 9.9 / 14.7 and
M7 20.3 / 33.2. The estimate therefore prices 13 um of M7 wire as M2, M3
and M5 wire, at two to three times the resistance, which is the +21.4
points of the other layers' lengths less the -9.4 of M7's. The vias' part
of -6.2 points is all cut count (+0.4 points from the per-cut values,
-6.6 from the counts): the detailed routes climb to M7 more often (V4 to
V6: 5.3, 3.5 and 2.9 cuts against 8.7, 7.1 and 6.6). The clock leaf nets
show the same at the strongest, with 18.1 um on M7 in the global routes
against 35.4 um in the detailed routes and 17.0 against 3.4 um on M3.

So M7 wire is 25% of these nets' extracted resistance and 16% of the
estimate, and the M7 value moves the M7 mean by 0.16 points per point
(0.29 on the trunks). Bringing the mean from +11.1 to +10% through that
value alone needs it about 7% lower, and that moves the M5 and M6 nets as
much. The layer values cannot tell these nets apart, because the error
comes from the layers that the detailed router chooses. It keeps the
layer of the global route on only 49% of the 7,323 long nets: of the
830 nets whose global route lies mostly on M7, 110 stay there and 487
end on M5, and of the 229 on M7 after detailed routing, 110 came from M7.

Attempts of release 1.2
-----------------------

Each run started from the placement of c11 in a build folder of its own,
with the changes named, and was routed to the final extraction at five
threads. The router gives the same layout at five and eight threads
(a rerun of c11 at five threads wrote the same final DEF). Figures are
mean errors of C and R in per cent on the layout the run produced, and
WNS is the flow's own setup slack at global route and at the end, in ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - A1
     - layer and via values fitted at once on c11
     - global routes overflow on 2 gcell edges, not routed
     -
     -
     -
     -
     -
     -
   * - B1
     - clock nets held to M6-M7 in both routers
     - 56.8 / 69.7
     - +0.5 / -3.0
     - +3.8 / -3.2
     - -3.5 / -6.0
     - -4.2 / -2.0
     - +2.3 / +4.3
     - +3.0 / +5.5
   * - C1
     - layer values fitted on c11 and b11 run 10 at once, each within 5%
     - 72.2 / 78.3
     - -1.7 / -5.5
     - +2.2 / -3.2
     - -4.7 / -8.5
     - **-5.3** / -4.3
     - +0.8 / +6.3
     - +4.1 / +9.2
   * - B2
     - B1 with the values of C1
     - 58.7 / 69.1
     - +0.5 / -6.7
     - +1.6 / -4.8
     - -4.6 / -8.5
     - **-5.0** / -3.7
     - +0.1 / +2.2
     - +3.3 / +3.1
   * - D0
     - detailed routes keep the global routes' layers
     - 62.9 / 38.2
     - +2.3 / **-12.3**
     - **+9.8** / -1.4
     - **+8.5** / -7.0
     - +4.8 / -1.2
     - -0.2 / -4.1
     - -3.2 / +4.9
   * - D1
     - D0 with the platform's values
     - 81.7 / 88.3
     - **+5.6** / **-14.7**
     - **+9.5** / -0.3
     - **+12.6** / -4.8
     - +4.1 / -0.6
     - **+8.4** / -0.8
     - -3.2 / +6.5

Figures outside the limits (5% C, 10% R) are in bold.

* **A (vias).** The split shows the vias' part as a count of cuts, not a
  price, so the via values were fitted with the layer values on c11 as
  asked (``make layer-rc LAYER_RC_ARGS=--vias``). On c11 the fit met the
  band (R within 8%) with every via value 0.3 to 2.4% lower, but it also
  moved the capacitance of M5 by +35%, of M7 by -19% and of M3 by -15%, the
  repairs changed, and the global routes of A1 overflowed on two gcell
  edges, so detailed routing did not start. The via values cannot help
  M7 on their own either: their columns of the sensitivity are almost the
  same for the M4 nets (-6.1%) and the M7 nets (+11.1%).
* **B (clock leaf nets).** The detailed router gives clock nets the upper
  layers on its own, while the router's ``set_routing_layers -clock``
  reaches only nets that drive no register clock pin, so the global routes
  laid the leaves as signal nets. ``flow/grt_prepare.tcl`` now holds every
  clock net to M6 and M7 in both routers, ways into pins excepted. In B1
  the 109 clock leaf nets on M7 read -0.9% (30.1 um of M7 in the global
  routes, 29.9 in the detailed ones), the 22 trunks -4.3%, and the M7 mean
  +5.5%. The 155 signal nets on M7 still read +11.4%. Every layer meets
  its limits, the global-route WNS stays above its 45 ps margin, and
  sign-off on B1 (``--only slack,electrical``) read setup +81.5 ps and hold
  +7.3 ps.
* **C (a fit over two layouts, changes capped).** The layer values were
  fitted on c11 and on the layout of b11 run 10 at once, each value within
  5% of its present one (``--cap 0.05 --also``). The fit ended 1.27 points
  outside its band (M5 C -5.3% on run 10), and its values were run anyway.
  C1 brought M7 resistance to +9.2% but M5 capacitance to -5.3%; B2 shows
  that the same values on top of B also break M5 capacitance. C does not
  help on its own, so it was not combined with B.
* **D (probe).** Detailed routing that takes every net first and without
  timing (the router's own options, named in ``tools/README.rst``) keeps
  the global routes' layers on more nets (58% of long nets keep their
  main layer against 49%), and the M7 resistance comes to +4.9%, but the
  router then spaces those wires apart and the capacitance of M3 and M4
  reads 8 to 10% high (13% with the platform's values). Without timing
  alone the router still changes the layers (M7 +10.9%), and with every
  net first under timing the layers go by slack (M7 +11.6%). Timing in D0
  also ends 32 ps lower. D was dropped.

Outcome
-------

B is the fix: the clock nets are held to M6 and M7 in both routers, the
layer values fitted on ``13e7821`` stay, and no fit was made. The closing
run of release 1.2 (c12, commit ``1f06575``) wrote the same final layout as
B1, and its correlation table is in ``rc_correlation.rst``. Its split of the
286 nets on M7, from ``make rc-split``::

    class         nets   R err |  M7 val  M7 len oth val oth len    vias |  M7 um GRT  DRT
    all            286   +5.5% |    -0.2    -5.3    +3.3   +12.1    -4.5 |      25.3 32.2
    clock leaf     109   -0.9% |    -0.2    +0.2    +0.2    +0.4    -1.5 |      30.1 29.9
    clock trunk     22   -4.3% |    -0.3    +0.3    -1.5    +0.4    -3.2 |      61.5 61.2
    signal         155  +11.4% |    -0.1    -9.9    +6.1   +22.0    -6.7 |      16.8 29.7

The signal nets whose detailed routes lie mostly on M7 still read about
+11% on their own, because the detailed router moves signal wire between layers by
slack. With the clock nets now estimated to within about 1%, the M7 mean
is inside its limit. Those signal nets remain a weakness of the
estimate.
