Release 1.6
===========

Release 1.6 is the next full build of the Hauyne-VPU block, the one a
derivative starts from. Retire bit 3 carries the saturation status SAT in the
RTL, bench, model and cases, the RTL was frozen again at ``c3f5848``, and the
outline was fixed again from that netlist at 52% starting utilization
(344.304 x 76.950 um). The sign-off command's verdict is PASS for the block
and for the metal-only ECO rehearsal on it, on the closing run and on the
release bars, and no item of the project's own is open
(``closure_1.6.rst``).

Commit
------

The release is commit ``3858e41``, the commit that added these notes. Its
design files are those of commit ``f9e05df``, on which the closing run c16
was made. The commits
between them change documents and records only. The README names the
release commit, and the section Clean checkout below, added after it, gives
the rebuild of that commit.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
   * - closing (c16)
     - ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder,
       eight threads
     - block: SIGNOFF PASS, 28 checks; ECO rehearsal: SIGNOFF PASS, 29
       checks; the round refuses all eight bad patches; every own check
       passes; 27.2 minutes in all
   * - release bars of the block, on the closing run's build
     - ``signoff run signoff/hauyne_vpu.toml --release --out
       build/signoff_release``
     - SIGNOFF PASS: 29 checks pass, the record among them (10.6 minutes)
   * - release bars of the ECO rehearsal, on the closing run's build
     - ``signoff run signoff/hauyne_vpu_eco.toml --release --out
       build/signoff_eco_release``
     - SIGNOFF PASS: 30 checks pass, the record and the frozen table among
       them (11.5 minutes)
   * - own checks on bad inputs
     - ``make own-checks-test`` and ``make flag-mutants-test`` on the
       closing run's build
     - each fails as it must, the four-state reset check on a netlist whose
       retire bit 3 is loaded from a register without reset and the
       floorplan check on a macro 0.024 um off the M4 tracks among them
   * - ``.ci/run`` on a clean clone of ``f9e05df``
     - in a fresh clone with an empty HOME
     - passes in 6.0 minutes (``lock`` not applicable outside the project's
       workspace)

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Release 1.6 (c16)
   * - setup at SS, hold at FF
     - at least 0
     - +70.7 ps, +9.5 ps
   * - power on the workload, outside the macros
     - at most 52.0 mW, at most 18.5 mW
     - 44.356 mW, 13.471 mW
   * - die, starting utilization
     - 26,000 to 27,200 um\ :sup:`2`; 52% within 0.18 points
     - 26,494 um\ :sup:`2`; 52.04%
   * - ``bench_cycles``, ``bench_ops_per_cycle``
     - 3,523, at least 2.8
     - 3,523, 2.812
   * - slow timing view against flat timing, worst port
     - at most 20 ps
     - 10.6 ps
   * - hold buffers on scan links
     - at most 900
     - 47
   * - spares, share and reach
     - 1 to 2%, every register within 30 um of a full cluster
     - 1.36%, 28.7 um
   * - cells
     - under 100,000
     - 46,291 synthesized, 54,491 placed without taps

Releases 1.4 and 1.5
--------------------

Releases 1.4 (commit ``ccb4203``) and 1.5 (commit ``1a395df``) stand on
their recorded closing and release runs (``release_1.4.rst``,
``release_1.5.rst``). Each rebuilds from its release commit with the limits
committed there. The limits of release 1.6 set a die of 26,000 to
27,200 um\ :sup:`2` and hold the bench with the saturation cases, so a run
of those commits against them fails the lock and the die goal. A later
metal-only ECO on the silicon of 1.4 or 1.5 would need a set of limits of its
own (design review, row 28). Revision 1.5's configuration and patches left
the tree, and its change is in the RTL of 1.6.

Hand-off
--------

The LEF, GDS, netlist, SPEF, SDC per mode and Liberty per corner are written
by ``make views`` into ``build/views``. The abstract differs from that of
release 1.4 in size and in the south-edge pins from ``clk`` eastwards, and
the GDS is a new full mask set (*Hauyne-VPU integration notes*, section
Release 1.6 against release 1.4).

Open items
----------

None is open in ``signoff/pending``. Known weaknesses, listed in the README:
the SRAM timing and power rest on typical-only fakeram views; one control
mutant of the sign-off command's draw is cleared only when its proof ends in
time; four mutants of the saturation flag cannot be seen at the ports.

Clean checkout
--------------

The release commit ``3858e41`` was cloned into a folder of its own, and both
commands ran there with ``HOME`` set to a new empty folder and an empty
build folder, eight threads::

    git clone REPOSITORY repo && cd repo && git checkout 3858e41
    HOME=EMPTY .ci/run
    HOME=EMPTY make signoff

``.ci/run`` passed in 5.4 minutes. ``make signoff`` took 28.1 minutes and
gave SIGNOFF PASS for the block (28 checks) and for the ECO rehearsal (29
checks), with ``lock`` not applicable outside the project's workspace, and
every own check gave the closing run's verdict. Both final DEF files, the
block's and the round's, are the same files as those of c16. Of the sign-off
figures, 100 for the block and 105 for the round, all equal those of c16
except the wall time of the RTL simulation (0.828 s against 0.769 s, and
0.899 s against 0.589 s).
