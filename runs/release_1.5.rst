Release 1.5
===========

Release 1.5 hands chip integration two revisions of the Hauyne-VPU block
from one repository. The base is the layout of release 1.4, rebuilt the same.
Revision 1.5 adds the saturation status SAT in retire bit 3, made as an
all-layer ECO on that base that keeps every base cell in place
(``eco_saturation_1.5.rst``). The change could not be made on the spares and
metal alone, so that item stays open. The revision is pin-compatible with
release 1.4, since its LEF is the same file. The sign-off command's verdict
is PASS for both configurations, on the closing run and on the release bars.

Commit
------

The release is commit ``1a395df``, the commit that added these notes. Its
design files are those of commit ``745df8d``, on which the closing run c15
was made. The commits between them change documents, records and the
comparison of timing arcs, which ``make signoff`` runs after both sign-offs.
The clean checkout below rebuilt ``1a395df`` itself.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
   * - closing (c15)
     - ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder,
       eight threads
     - base: SIGNOFF PASS, 28 checks, the DEF of c14 byte for byte;
       revision 1.5: SIGNOFF PASS, 29 checks, its record written; every own
       check passes but the starting utilization (open); 34.2 minutes in all
   * - release bars of the base, on the closing run's build
     - ``signoff run signoff/hauyne_vpu.toml --release --out
       build/signoff_release``
     - SIGNOFF PASS: 29 checks pass, the record among them
   * - release bars of revision 1.5, on the closing run's build
     - ``signoff run signoff/hauyne_vpu_saturation.toml --release --out
       build/signoff_saturation_release``
     - SIGNOFF PASS: 30 checks pass, the record among them
   * - own checks of the revision on bad inputs
     - ``make eco-checks-test ECO=saturation`` on the closing run's build
     - each fails as it must: the revision's bench on the 1.4 RTL (9 of 12
       runs), its reset check on the 1.4 netlist (``disp_retire_data[3]``
       unknown), the tap report on a wrong net
   * - clean checkout of ``1a395df``
     - ``.ci/run``, then ``make signoff``, in a fresh clone with an empty
       build folder and an empty HOME, eight threads
     - ``.ci/run`` passes in 4.1 minutes; ``make signoff`` takes 33.0
       minutes and gives SIGNOFF PASS for the base (28 checks) and revision
       1.5 (29 checks), ``lock`` not applicable outside the project's
       workspace; every own check gives the closing run's verdict

The clean checkout was cloned from the repository into a folder of its own,
and both commands ran there with ``HOME`` set to a new empty folder::

    git clone REPOSITORY repo && cd repo && git checkout 1a395df
    HOME=EMPTY .ci/run
    HOME=EMPTY make signoff

Both final DEF files, the base's and the revision's, are the same files as
the closing run's. Of the sign-off figures, 100 for the base and 105 for the
revision, all equal those of the closing run except the wall time of the
RTL simulation (0.599 s against 0.727 s, and 0.799 s against 0.913 s). The
LEF comparison, the 21 changed GDS layers and the arcs at
``disp_retire_data[3]`` came out as in the closing run. The README's figures
were printed as it gives them, so it needed no correction.

The two release-bar runs ran side by side and ended their last checks after
18.6 (base) and 17.8 minutes (revision).

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Base (c15)
     - Revision 1.5 (c15)
   * - setup at SS, hold at FF
     - at least 0
     - +66.6 ps, +9.1 ps
     - +36.0 ps, +9.1 ps
   * - power on the workload, outside the macros
     - at most 52.0 mW, at most 18.5 mW
     - 44.121 mW, 13.232 mW
     - 44.143 mW, 13.254 mW
   * - ``bench_cycles``, ``bench_ops_per_cycle``
     - 3,523, at least 2.8
     - 3,523, 2.812
     - 3,523, 2.812
   * - slow timing view against flat timing, worst port
     - at most 20 ps
     - 7.9 ps
     - 7.9 ps
   * - cells added, removed, resized, moved against the base
     - removed and moved 0 (all-layer); all 0 for metal-only
     - 
     - 234, 0, 0, 0
   * - scan shift, four-state reset check with bit 3, SRAM clock check on the revision's netlist
     - pass
     - 
     - pass (8 chains; 200 cycles; 5 runs)

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - revision 1.5 as a metal-only ECO
     - not possible on the spares of release 1.4: no net carries the high
       output's negative clamp of form 1, and the whole change mapped onto
       the spare kinds needs 164 clusters against 78; made as an all-layer
       ECO instead; listed in ``signoff/pending``
   * - starting utilization
     - 50.33% with the spare cells and 49.99% without them, against 52%;
       listed in ``signoff/pending``
   * - control mutant of the base
     - ``running`` held at 1 in ``head_valid`` is proved equivalent and
       survives when the command's proof runs out of time; cleared in c15;
       listed in ``signoff/pending``
   * - SRAM views
     - the kit's fakeram abstracts and typical-only views, so SRAM timing and
       power are estimates
