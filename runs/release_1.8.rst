Release 1.8
===========

Release 1.8 adds the compact derivative of the Hauyne-VPU block: the same
cluster, ports, clocks, modes, function and speed grades in an outline of
1:2 (229.824 x 115.290 um) with six SRAM macros, one per memory, two
``fakeram_256x128`` instruction banks and four ``fakeram_256x64``
local-store banks. The strip of release 1.7 stays as released, and one
checkout builds and signs off both products. The derivative's RTL differs
from the strip's only in the instruction-bank wrapper (frozen at
``865a44c``). The sign-off command's verdict is PASS for all six
configurations on the closing run c18, and no item of the project's own is
open (``closure_1.8.rst``). How the derivative was closed is in
``compact_trial_1.8.rst``.

Commit
------

The release is the commit that last changed these notes before the section
Clean checkout below was added, and the README names it. Its design files
are those of commit ``03cda50``, on which the closing run c18 was made. The
commits between them change documents, records and the order of the steps
of ``make ci`` (the derivative's part now runs beside the strip's), and no
file that a layout or a sign-off run reads.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
   * - closing (c18)
     - ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder,
       eight threads, the two layouts side by side, then each product's two
       sign-off runs side by side
     - strip, 900 MHz and 1.0 GHz: SIGNOFF PASS, 28 checks each; the strip's
       ECO rehearsal under each: SIGNOFF PASS, 29 checks each; derivative,
       900 MHz and 1.0 GHz: SIGNOFF PASS, 28 checks each; every own check
       passes for both products; 77.4 minutes in all
   * - release bars of the strip, 900 MHz, on the closing run's build
     - ``signoff run signoff/hauyne_vpu.toml --release --out
       build/signoff_release -j 4``
     - SIGNOFF PASS: 29 checks pass, the record among them (25.6 minutes, 4
       cores, beside other runs)
   * - own checks on bad inputs
     - ``make own-checks-test``, ``make PRODUCT=compact own-checks-test`` and
       ``make flag-mutants-test`` on the closing run's build
     - each fails as it must, for both products, and each clock-dependent
       check of the 900 MHz grade fails on the 1.0 GHz grade's reports

The release bars of the other five configurations follow in the section
Release bars below.

Release bars
------------

Each on the closing run's build, one or two at a time beside other runs, 4
or 5 cores each (``signoff run signoff/NAME.toml --release --out ...``).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Time
   * - ``hauyne_vpu``
     - SIGNOFF PASS, 29 checks, the record among them
     - 25.6 min
   * - ``hauyne_vpu_1ghz``
     - SIGNOFF PASS, 29 checks
     - 23.7 min
   * - ``hauyne_vpu_eco``
     - SIGNOFF PASS, 30 checks, the record and the frozen table among them
     - 30.9 min
   * - ``hauyne_vpu_eco_1ghz``
     - SIGNOFF PASS, 30 checks
     - 26.6 min
   * - ``hauyne_vpu_compact``
     - SIGNOFF PASS, 29 checks, the record among them
     - 19.1 min
   * - ``hauyne_vpu_compact_1ghz``
     - SIGNOFF PASS, 29 checks
     - 27.6 min

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Strip (c18, as c17)
     - Derivative (c18)
   * - setup at SS, 900 MHz and 1.0 GHz
     - at least 0
     - +203.6, +92.6 ps
     - +203.9, +92.9 ps
   * - hold at FF
     - at least 0
     - +9.1 ps
     - +6.5 ps
   * - stage margins at 1.0 GHz, placement, tree, global route, sign-off
     - 90, 60, 45, 0 ps
     - +114.7, +74.5, +61.4, +92.6 ps
     - +127.9, +69.1, +64.7, +92.9 ps
   * - global route against sign-off
     - within 40 ps
     - 31.2 ps
     - 28.3 ps
   * - power on the workload, 900 MHz and 1.0 GHz
     - strip at most 52.0 and 55.1 mW, derivative 50.0 and 53.1 mW
     - 44.52, 46.47 mW
     - 40.23, 41.99 mW
   * - power outside the macros
     - at most 18.5 and 20.6 mW
     - 13.63, 15.02 mW
     - 13.25, 14.60 mW
   * - static drop, 900 MHz and 1.0 GHz
     - at most 3%
     - 0.870%, 0.964%
     - 0.739%, 0.818%
   * - die, aspect, starting utilization
     - 26,000 to 28,000 um\ :sup:`2`; 4.41 to 4.59 or 1.96 to 2.04; 52%
     - 26,594 um\ :sup:`2`, 4.491, 52.01%
     - 26,496 um\ :sup:`2`, 1.993, 52.00%
   * - ``bench_cycles``, ``bench_ops_per_cycle``
     - 3,523, at least 2.8
     - 3,523, 2.812
     - 3,523, 2.812
   * - SLVT share
     - at most 35%
     - 4.3%
     - 3.9%
   * - RC correlation per layer
     - 5% C, 10% R
     - pass, worst M5 C -4.9%, M2 R -8.3%
     - pass, worst M5 C -3.9%, M2 R -8.3%, M7 R +8.0%
   * - slow timing view against flat timing, worst port
     - at most 20 ps
     - 11.9 ps
     - 11.5 ps
   * - hold buffers on scan links
     - at most 900
     - 57
     - 57
   * - spares, share and reach
     - 1 to 2%, every register within 30 um of a full cluster
     - 1.35%, 28.0 um
     - 1.24%, 27.6 um
   * - cells
     - under 100,000
     - 46,449 synthesized, 54,765 placed without taps
     - 46,287 synthesized, 53,052 placed

Hand-off
--------

``make views`` writes the views of both products, the strip's into
``build/views`` and the derivative's into ``build/compact/views``, with the
same names and kinds. The strip's views are those of release 1.7, since its
layout is unchanged. The derivative is a new footprint with its own
abstract, pin positions and grid (*Hauyne-VPU integration notes*, section
Compact derivative). No metal-only ECO round was rehearsed on the derivative.

Known weaknesses
----------------

The SRAM views are the kit's typical-only fakeram views, and the 256x128
macro's clock energy and leakage equal the 256x64's, so the derivative's
macro power is an estimate. The saved global-route database reads 6 to 13 ps
below the step's own figure on the derivative (up to 7.7 ps on the strip),
which its 60 ps repair margin at that stage covers; the cause was not
isolated. The derivative's layer-RC fit was made on one trial layout, and
its M7 resistance reads +8.0% against 10%. The strip keeps the scan-enable
tree that global placement builds. An at-speed test for binning and the
synchronizers' MTBF at 1.0 GHz were not worked. One control mutant is
cleared only when its proof ends in time, and four flag mutants cannot be
seen at the ports.

Clean checkout
--------------

The release commit ``bceb411`` was cloned twice afresh, each clone with an
empty home folder and an empty build folder, and nothing else ran on the
machine during the first.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``.ci/run`` in the first clone
     - passes in 7.3 minutes (limit 20), the derivative's lock, function and
       design checks, its flow through placement with equivalence, its early
       run under both grades and its floorplan check on the strip's layout
       among it
   * - ``make signoff`` in the second clone, beside the release bars of three
       configurations
     - 73.5 minutes; SIGNOFF PASS for all six configurations (28, 28, 29, 29,
       28, 28 checks; the lock N/A outside the workspace), the record of each
       passing against the committed ``runs/signoff.csv``; every own check
       passes
   * - final DEF of the strip, of its rehearsal round and of the derivative
     - identical to those of the closing run c18
