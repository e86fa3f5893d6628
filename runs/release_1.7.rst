Release 1.7
===========

Release 1.7 adds the 1.0 GHz speed grade of the Hauyne-VPU block: one die,
sold in two bins, 900 MHz and 1.0 GHz. The RTL is that of release 1.6
(frozen at ``c3f5848``); synthesis maps it for 1.0 ns, the flow closes the
layout at 1.0 ns at the slow corner, and the one layout is signed off under
the limits of each grade. The outline was fixed again for the new netlist at
52% starting utilization (345.600 x 76.950 um). The sign-off command's
verdict is PASS for both grades and for the metal-only ECO rehearsal under
each grade's limits, on the closing run and on the release bars, and no item
of the project's own is open (``closure_1.7.rst``). How the time was found
is in ``speed_trial_1.7.rst``.

Commit
------

The release is the commit that last changed these notes, named in the README
and in the section Clean checkout below. The first release commit,
``1ca9116``, failed ``.ci/run`` in a clean clone: outside the project's
workspace the sign-off command's lock check has nothing to compare, and the
lock-only runs of the 1.0 GHz and rehearsal configurations in ``make ci``
then judged nothing, which the command fails. ``make ci`` now runs the lock
with the design check under those configurations; the design files are
unchanged. Its
design files are those of commit ``df71d49``, on which the closing run c17
was made; the commits between them change documents and records only. The
README names the release commit, and the section Clean checkout below, added
after it, gives the rebuild of that commit.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
   * - closing (c17)
     - ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder,
       eight threads, the grades' sign-off runs side by side
     - 900 MHz: SIGNOFF PASS, 28 checks; 1.0 GHz: SIGNOFF PASS, 28 checks;
       ECO rehearsal under each: SIGNOFF PASS, 29 checks; the round refuses
       all eight bad patches; every own check passes, the clock-dependent ones
       once per grade; 41.5 minutes in all
   * - release bars of the 900 MHz grade, on the closing run's build
     - ``signoff run signoff/hauyne_vpu.toml --release --out
       build/signoff_release``
     - SIGNOFF PASS: 29 checks pass, the record among them (15.4 minutes,
       7 cores, beside the next run)
   * - release bars of the 1.0 GHz grade, on the closing run's build
     - ``signoff run signoff/hauyne_vpu_1ghz.toml --release --out
       build/signoff_1ghz_release``
     - SIGNOFF PASS: 29 checks pass, the record among them (14.7 minutes)
   * - release bars of the ECO rehearsal under the 900 MHz limits
     - ``signoff run signoff/hauyne_vpu_eco.toml --release --out
       build/signoff_eco_release``
     - SIGNOFF PASS: 30 checks pass, the record and the frozen table among
       them (15.6 minutes)
   * - release bars of the ECO rehearsal under the 1.0 GHz limits
     - ``signoff run signoff/hauyne_vpu_eco_1ghz.toml --release --out
       build/signoff_eco_1ghz_release``
     - SIGNOFF PASS: 30 checks pass, the record and the frozen table among
       them (16.2 minutes)
   * - own checks on bad inputs
     - ``make own-checks-test`` and ``make flag-mutants-test`` on the
       closing run's build
     - each fails as it must, and each clock-dependent check of the 900 MHz
       grade fails on the 1.0 GHz grade's reports
   * - ``make ci`` in an empty build folder
     - on ``df71d49``'s flow
     - passes in 5.9 minutes, the lock of all four configurations and the
       early run of both grades among it

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - 900 MHz grade (c17)
     - 1.0 GHz grade (c17)
   * - setup at SS, hold at FF
     - at least 0
     - +203.6 ps, +9.1 ps
     - +92.6 ps, +9.1 ps
   * - stage margins, placement, tree, global route, sign-off
     - 90, 60, 45, 0 ps
     - +225.7, +185.5, +172.4, +203.6 ps
     - +114.7, +74.5, +61.4, +92.6 ps
   * - global route against sign-off
     - within 40 ps
     - 31.2 ps
     - 31.2 ps
   * - power on the workload, outside the macros
     - at most 52.0 and 18.5 mW; 55.1 and 20.6 mW
     - 44.518 mW, 13.628 mW
     - 46.470 mW, 15.024 mW
   * - static drop
     - at most 3%
     - 0.870%
     - 0.964%
   * - die, starting utilization
     - 26,000 to 28,000 um\ :sup:`2`; 52% within 0.18 points
     - 26,594 um\ :sup:`2`; 52.01%
     - the same layout
   * - ``bench_cycles``, ``bench_ops_per_cycle``
     - 3,523, at least 2.8
     - 3,523, 2.812
     - the same
   * - SLVT share
     - at most 35%
     - 4.3%
     - the same
   * - slow timing view against flat timing, worst port
     - at most 20 ps
     - 11.9 ps
     - the same arcs
   * - hold buffers on scan links
     - at most 900
     - 57
     - the same
   * - spares, share and reach
     - 1 to 2%, every register within 30 um of a full cluster
     - 1.35%, 28.0 um
     - the same
   * - cells
     - under 100,000
     - 46,449 synthesized, 54,765 placed without taps
     - the same

Release 1.6
-----------

Release 1.6 (commit ``3858e41``) stands on its recorded closing and release
runs (``closure_1.6.rst``, ``release_1.6.rst``) and rebuilds from its commit
with the limits committed there. In this workspace its commit fails the
sign-off command's ``lock`` check, because the locked limits now hold the
1.0 GHz grade, a die of 26,000 to 28,000 um\ :sup:`2` and the 52.0 mW
power goal. Releases 1.4 and 1.5 stand on their own records likewise.

Hand-off
--------

``make views`` writes into ``build/views`` the GDS, LEF, netlist, SPEF (the
sign-off command's extraction), the SDC of each grade's functional mode
(``hauyne_vpu_func.sdc``, ``hauyne_vpu_func_1ghz.sdc``) and of the shift mode,
and the Liberty of each grade at each corner (``hauyne_vpu_slow.lib`` and so
on for 900 MHz, ``hauyne_vpu_1ghz_slow.lib`` and so on for 1.0 GHz). The
abstract is 1.296 um wider than that of release 1.6, ``clk`` and ``rst_n``
moved 0.64 um east, and the GDS is a new full mask set (*Hauyne-VPU
integration notes*, sections Release 1.7 against release 1.6 and Speed
grades).

Open items
----------

None is open in ``signoff/pending``. Known weaknesses, listed in the README:
the SRAM timing and power rest on typical-only fakeram views; one control
mutant of the sign-off command's draw is cleared only when its proof ends in
time; four mutants of the saturation flag cannot be seen at the ports; the
saved global-route database reads up to 7.7 ps below the router's own
reading of the step, a gap whose cause was not isolated; binning into the
1.0 GHz grade needs an at-speed test that was not worked.

Clean checkout
--------------

Release 1.7 is commit ``29a2ff4``. Two fresh clones of it, each with an
empty HOME and an empty build folder, were run side by side:

- ``.ci/run`` passed in 9.3 minutes (``lock`` not applicable outside the
  project's workspace; the design check ran under every configuration).
- ``make signoff`` took 42.9 minutes and gave SIGNOFF PASS for the 900 MHz
  grade (28 checks), the 1.0 GHz grade (28) and the ECO rehearsal under each
  grade (29 each), with the record check passing against the committed
  ``runs/signoff.csv``; every own check passed and the round refused all
  eight bad patches.
- The final DEF and the rehearsal round's DEF are identical to those of c17,
  and all 100 figures of each grade's report and all 105 of each
  rehearsal's equal c17's but the RTL simulation's wall time.
