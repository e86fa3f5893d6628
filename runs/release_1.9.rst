Release 1.9
===========

Release 1.9 rehearses a metal-only ECO round on the compact derivative's
routed base under both speed grades, as release 1.7 did on the strip, and
changes nothing of either product's design: the final DEF files of the strip
and of the derivative are those of c18. A metal-only round now holds every
other net's wires fixed for the router and fails if any other wire changes.
The README is cut to a block's hand-off README, its make targets, ECO rounds
and revisions moved into the implementation document and the integration
notes. The derivative's instruction-bank wrapper opens with a one-line label
in place of its summary, a comment change with the same netlist. The locked
limits and the testbench lock are those of release 1.8.

Commit
------

The release is the commit that last changed these notes before the section
Clean checkout below was added, and the README names it. Its design files
are those of commit ``4ffbb1d``, on which the closing run c19 was made. The
commits between them add the path report of a round (``make eco-paths``,
which no layout or sign-off run reads), records, documents and the picture.

Closing run c19
---------------

``make signoff SIGNOFF_ARGS=--record`` from an empty build folder on
``4ffbb1d``, eight threads, 77.0 minutes: the two layouts side by side (3
minutes), then each product's two sign-off runs side by side, its views and
own checks, its rehearsal round with its two sign-off runs side by side, and
the round's bad patches.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Time
   * - ``hauyne_vpu`` (strip, 900 MHz)
     - SIGNOFF PASS, 28 checks
     - 16.4 min
   * - ``hauyne_vpu_1ghz``
     - SIGNOFF PASS, 28 checks
     - 18.1 min
   * - ``hauyne_vpu_eco`` (strip's rehearsal, 900 MHz)
     - SIGNOFF PASS, 29 checks, the frozen table among them
     - 15.2 min
   * - ``hauyne_vpu_eco_1ghz``
     - SIGNOFF PASS, 29 checks
     - 14.4 min
   * - ``hauyne_vpu_compact`` (derivative, 900 MHz)
     - SIGNOFF PASS, 28 checks
     - 16.0 min
   * - ``hauyne_vpu_compact_1ghz``
     - SIGNOFF PASS, 28 checks
     - 15.6 min
   * - ``hauyne_vpu_compact_eco`` (derivative's rehearsal, 900 MHz, new)
     - SIGNOFF PASS, 29 checks, the frozen table among them
     - 16.5 min
   * - ``hauyne_vpu_compact_eco_1ghz`` (new)
     - SIGNOFF PASS, 29 checks
     - 15.6 min

The times run from the end of the step before to the end of each log; the
record (N/A with ``--record``) wrote the rows of ``runs/signoff.csv``, which
now hold both new configurations. Every own check passed for both products
(floorplan and scan, cell origins, hold buffers, spares, views, SRAM clocks,
four-state reset, stage margins and the rest, each clock-dependent one under
each grade), and the round refused every bad patch on both bases.

.. list-table::
   :header-rows: 1

   * - Final DEF
     - Against c18
   * - strip
     - identical
   * - derivative
     - identical
   * - strip's rehearsal round
     - differs in the wires of 25 of its 30 touched nets and in nothing else
       (cells, other nets and every other section identical): the round now
       holds the other wires fixed, so the router takes other ways for some
       of the patch's nets. Setup under the 900 MHz limits +203.559 ps
       against +203.567 ps, hold +9.079 against +9.080 ps, wire length 1 um
       shorter.
   * - derivative's rehearsal round
     - new; identical to that of the trial round d19 on the base of c18

The derivative's rehearsal, its patch, the touched paths under each grade
and what was not checked are in ``compact_eco_rehearsal_1.9.rst``. Both
rehearsal patches come out unchanged when made again on the bases of c19.

Targets
-------

Every figure of both products equals c18's (``release_1.8.rst``), since
both final layouts are the same: setup +203.6 / +92.6 ps (strip) and
+203.9 / +92.9 ps (derivative) at 900 MHz / 1.0 GHz, hold +9.1 and +6.5 ps,
shift +705.0 and +704.6 ps, workload power 44.52 / 46.47 mW and 40.23 /
41.99 mW, static drop 0.870% / 0.964% and 0.739% / 0.818%. The README
holds the table of targets.

Hand-off
--------

``make views`` writes the views of both products as in release 1.8, and
they are unchanged. A metal-only round on either product is taken as
*Hauyne-VPU integration notes*, section Spare cells and ECOs, describes;
each product now has a rehearsed round and ECO configurations for both
grades.

Known weaknesses
----------------

Listed in *Hauyne-VPU integration notes*, section Open items: the
typical-only SRAM views and the 256x128 macro's estimated power, the saved
global-route database reading below the step, the derivative's RC fit from
one layout, the strip's scan-enable tree, a round that finds no way past
the held wires failing rather than moving a neighbour, the at-speed binning
test and the synchronizers' MTBF at 1.0 GHz not worked, one control mutant
cleared only when its proof ends in time, and four flag mutants that no
port can show.
