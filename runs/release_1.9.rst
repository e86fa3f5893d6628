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

The release is commit ``d037b17``, the commit that last changed these notes
before the sections Release bars and Clean checkout below were added, and
the README names it. Its design files are those of commit ``4ffbb1d``, on
which the closing run c19 was made. The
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

The clean checkout's final DEF files were compared with c19's through the
recorded figures, the products' picture and the rehearsal patches, not byte
for byte, because c19's build folder was lost with its machine (section
Clean checkout below).

Runs cut short
--------------

The first attempt at the release's runs was made on the machine of c19, on
``d037b17``, and did not finish; its logs were lost with the machine, so
what follows is what was read off them before it was replaced.

- ``.ci/run`` in a fresh clone with an empty home folder passed in 11.8
  minutes, beside two release bars.
- Release bars on the build of c19, two or three at a time: ``hauyne_vpu``
  and ``hauyne_vpu_1ghz`` gave SIGNOFF PASS with 29 checks (18.8 and 19.3
  minutes); ``hauyne_vpu_eco``, ``_eco_1ghz``, ``_compact`` and
  ``_compact_1ghz`` ended with exit code 0 after 31 to 32 minutes, and
  their verdict lines were not read before the logs were lost; the two
  derivative rehearsal bars were still running when the machine stopped.
- ``make signoff`` in a second fresh clone, started beside the release
  bars, gave SIGNOFF PASS for the strip under both grades and for the
  strip's rehearsal at 1.0 GHz. The strip's rehearsal sign-off at 900 MHz
  was killed by the kernel's out-of-memory handler: ``make signoff`` runs
  two sign-off runs at once, each near 11 GB, and two release bars ran
  beside it on the machine's 48 GB. That run failed for this reason, not
  for the design, and it was not finished before the machine stopped.

The machine was replaced, and the build folder of c19 went with it. All
runs below were made again on the new machine from the release commit,
with at most three sign-off runs at a time.

Clean checkout
--------------

The release commit ``d037b17`` was cloned twice afresh on the new machine,
each clone with an empty home folder and an empty build folder, and the
two runs were started together at 16:50 UTC.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``.ci/run`` in the first clone, beside the second clone's layouts and
       first sign-off runs
     - passes in 9.3 minutes (555 s; limit 20), the lock and design checks
       of both derivative rehearsal configurations among it
   * - ``make signoff`` in the second clone, eight threads
     - 84.5 minutes (5,067 s); SIGNOFF PASS for all eight configurations
       (28, 28, 29, 29, 28, 28, 29, 29 checks; the lock N/A outside the
       workspace, where the sign-off command finds no locked limits to
       compare, and the record passing against the committed
       ``runs/signoff.csv``); every own check passes for both products;
       each round refuses every bad patch on its base (8 on the strip, 9
       on the derivative); exit code 0

The lock was compared in the workspace on the release commit instead:
``signoff lock`` gives LOCK PASS (0 of 146 locked files missing or
changed), and ``signoff run signoff/NAME.toml --only lock`` passes for each
of the eight configurations; the release bars below, run from the
workspace, compare it too.

Against c19: the build folder of c19 was lost with its machine, so the
final DEF files of the clean checkout could not be compared with c19's byte
for byte. What was compared:

- the 18 figures that ``runs/signoff.csv`` records for each of the eight
  configurations (setup and hold slack, power, wire length, cell, core and
  die area, aspect, synthesized cells, timed and excepted endpoints, the
  bench's cycles and times and the rest), taken from each clean report and
  rounded to the six significant digits that the record keeps: 144 of 144
  equal, by a short comparison script run by hand (not committed; it was
  seen to fail on a record with one slack changed by one digit);
- the picture of both products (``make products-image``), which draws every
  cell of both final layouts: byte-identical to ``doc/products.png``, drawn
  from c19, so the placement of both products is c19's (the picture holds
  no wires);
- both rehearsal patches, made again on the clean bases (``make
  eco-patch-rehearsal`` and ``make PRODUCT=compact eco-patch-rehearsal``):
  identical to ``eco/rehearsal.patch`` and ``eco/compact_rehearsal.patch``;
- each round's comparison of its base: the derivative's 129,349 cells, as
  in c19, and the strip's 129,513, as in releases 1.7 and 1.8; none
  changed, none added, no fill cell taken out or put back.

Wires are compared only through the figures above (wire length to 1 um,
slack and power at six digits). For the next comparison, these are the
SHA-256 sums of the clean checkout's final files:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - strip, ``hauyne_vpu/6_final.def``
     - ``b13f731af981c4fa394d743a7857c7866adc787804ded14dd519faff94a41356``
   * - strip's rehearsal, ``eco_rehearsal/hauyne_vpu/6_final.def``
     - ``aad9dc61486f520d17069218cedf0890faf14780462dda56d9053dfa35e3d173``
   * - derivative, ``compact/hauyne_vpu/6_final.def``
     - ``eaf8d8e3e17a5b38c06a1bc14b8beef074db0efcc42d5fb4fe3f475eae5b3c73``
   * - derivative's rehearsal, ``compact/eco_compact_rehearsal/hauyne_vpu/6_final.def``
     - ``cdb5e8119d61dd8f39e3442c92acb5e036dc9f16e18af64eda6f2e3f5af94037``
   * - strip, ``hauyne_vpu/6_final.gds``
     - ``dc02b3b3d0d7e3bbc94e94ac2b4cc78046df721d4bb40f9b74824cef4b7fe1ed``
   * - derivative, ``compact/hauyne_vpu/6_final.gds``
     - ``f62e94f836668daa179ae63662176d4aa49f29e033656a1254e148aece4556d4``

Release bars
------------

The bars ran on the build of the clean checkout's ``make signoff`` above,
which stands in for the lost build of c19, from the workspace on the
release commit, three at a time with five cores each (``signoff run
signoff/NAME.toml --release --out ... -j 5``, with ``-D build=`` naming the
derivative's folder for its four configurations). Each time runs from the
start to the end of its own run.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Time
   * - ``hauyne_vpu``
     - SIGNOFF PASS, 29 checks, the lock and the record among them
     - 28.2 min
   * - ``hauyne_vpu_1ghz``
     - SIGNOFF PASS, 29 checks
     - 27.8 min
   * - ``hauyne_vpu_eco``
     - SIGNOFF PASS, 30 checks, the lock, the record and the frozen table
       (12 of 12 items) among them
     - 29.1 min
   * - ``hauyne_vpu_eco_1ghz``
     - SIGNOFF PASS, 30 checks
     - 25.6 min
   * - ``hauyne_vpu_compact``
     - SIGNOFF PASS, 29 checks
     - 25.5 min
   * - ``hauyne_vpu_compact_1ghz``
     - SIGNOFF PASS, 29 checks
     - 25.0 min
   * - ``hauyne_vpu_compact_eco``
     - SIGNOFF PASS, 30 checks, the frozen table (12 of 12 items) among
       them
     - 23.2 min
   * - ``hauyne_vpu_compact_eco_1ghz``
     - SIGNOFF PASS, 30 checks, the frozen table (12 of 12 items) among
       them
     - 23.2 min

The bars began at 18:19 UTC and the last ended at 19:37 UTC. Against the
clean checkout's sign-off runs, each bar adds the lock, which the sign-off
command compares in the workspace only; the record (each report's figures
against ``runs/signoff.csv``) passed in both. Nothing was open or pending.
