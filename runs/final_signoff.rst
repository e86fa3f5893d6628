Whole sign-off run after the fixes
==================================

``make signoff SIGNOFF_ARGS=--record`` ran from an empty build folder on
commit ``437091b`` (RTL frozen at ``fc1a978``): every stage to GDS in about
8 minutes on 8 threads, the hand-off views, the sign-off command over every
check in about 27 minutes, then the project's own checks. A second run on
commit ``afc602f``, with the M6 pre-route RC fitted again, gave the figures
of the last column.

Verdict
-------

The sign-off command gives ``SIGNOFF PASS``: 28 checks passed, and frozen,
antenna, rebuilt, levels, faults and record were not applicable (the run
wrote the record).

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS hauyne_vpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

In the first of these runs three of the project's own checks failed:

.. code-block:: text

   FAIL utilization: placed 53.1% lies over 1% from the 52% target
   FAIL rc_correlation: M6 capacitance +5.5% (limit 5%)
   setup WNS after global routing 48.6 ps, at sign-off 89.9 ps, apart by -41.3 ps (limit 40 ps)
   FAIL grt_vs_signoff

The M6 layer RC of the flow had been fitted on an earlier layout. Taken
down by a further 5.5% in resistance and capacitance, it gave in the second
run:

.. code-block:: text

   M6       1200    +4.1%     11.6%    +5.2%     17.6%  pass
   pass rc_correlation
   setup WNS after global routing 70.5 ps, at sign-off 89.3 ps, apart by -18.8 ps (limit 40 ps)
   pass grt_vs_signoff
   FAIL utilization: placed 53.1% lies over 1% from the 52% target

The sign-off command again gave ``SIGNOFF PASS`` (28 checks). The
utilization check still fails, so the design is not signed off.

The stage margins, the port-register skew, the SLVT share (3.8%, then
1.6%), the scan shift through all eight chains and the four-state check of
the control outputs after reset pass in both runs.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off
     - Grid fixed
     - M6 RC fitted
   * - checks failed (sign-off command)
     - gatesim, structure, drc, electrical, record
     - none
     - none
   * - setup slack, worst
     - +84.2 ps
     - +89.9 ps
     - +89.3 ps
   * - hold slack, worst
     - +5.8 ps
     - +10.2 ps
     - +9.8 ps
   * - slew over the limit
     - 11 pins (``scan_en`` tree)
     - 0
     - 0
   * - DRC markers judged
     - 16 (M6.W.2)
     - 0
     - 0
   * - static IR drop, worst rail
     - 2.883% (20.2 mV)
     - 0.611% (4.3 mV)
     - 0.624% (4.4 mV)
   * - power on the workload
     - 57.4 mW
     - 57.3 mW
     - 57.4 mW
   * - placed cells, utilization
     - 60,298, 54.2%
     - 60,337, 54.1%
     - 60,759, 54.3%
   * - clock latency, skew, port skew
     - 182, 16.5, 7.0 ps
     - 196, 16.1, 9.0 ps
     - 195, 18.3, 9.5 ps
   * - global-route overflow
     - 5 edges
     - 24 edges (none short of real tracks)
     - 12 edges (none short of real tracks)

The stage margins of the flow's own timing were +146.6, +76.7, +48.6 and
+78.7 ps against 90, 60, 45 and 0 ps, and +148.3, +71.3, +70.5 and +75.0 ps
after the M6 fit.

The drop fell because the rails now rise to the straps every 6.6 um instead
of every 19.9 um. The denser stacks cost routing room on M3 to M7, which
shows as the global-route overflow on M6 in the packer area, which stays
open in ``signoff/pending`` with the utilization.
