Global-route overflow and the rail stacks
=========================================

The whole sign-off run on commit ``afc602f`` started detailed routing with 12
gcell edges over the adjusted capacity, mostly on M6. At that time every
rail rose to an M7 landing strap under each M9 strap, every 6.6 um for each
net, in a stack with pads on M3 to M7. Each M6 pad blocks the lengthwise M6
track at its rail, so along a landing strap every other M6 track of the
gcell is cut, and the operand buses, which run lengthwise on M2, M4 and M6,
lose M6 capacity exactly where they are densest. The overflow sat on the
gcell edges that the stack columns cross.

Runs
----

All runs are development runs of the flow to global routing, at eight
threads, each from synthesis in a build folder of its own (``kit_c`` to
``kit_j``), on the floorplan with the kit's macro abstracts
(``runs/macro_views.rst``). Setup slack is the flow's own at global
routing, against a margin of 45 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (gcell edges)
     - Setup WNS (ps)
     - Kept
   * - ``kit_c``
     - local-store banks standing, alternately flush south and north
     - 57 (M2 5, M4 4, M6 48)
     - +56.6
     - floorplan later changed
   * - ``kit_c`` again
     - landing straps under every second M9 strap pair (13.2 um for each net)
     - 20 (M4 4, M6 16)
     - +48.0
     - yes
   * - ``kit_d``
     - placement density 0.52 instead of 0.60
     - 29
     - +53.4
     - no, wire demand rose by 6%
   * - ``kit_e``
     - placer's routability aimed at 90% of capacity, the share left after
       global routing's 10% adjustment
     - 9 (M3 1, M4 1, M6 7)
     - +59.2
     - yes
   * - ``kit_f``
     - routability aimed at 80%
     - 23
     - +47.4
     - no
   * - ``kit_g``
     - local-store banks in one row against the north edge, 8 um channels
     - 1 (M6)
     - +68.3
     - yes
   * - ``kit_g`` again
     - adjustment 0.05 on M5 to M7
     - 2
     - 
     - no
   * - ``kit_h``
     - M7 landing straps 0.288 um wide, layer RC calibrated
     - 5; 1 with global routing blind to timing
     - 
     - no
   * - ``kit_i``
     - placement density 0.55
     - 13
     - 
     - no
   * - ``kit_j``
     - landing straps on M5, rail stacks from M2 to M5, M5 to M8 only where
       a landing strap crosses an M8 strap
     - 0
     - +50.0
     - yes

Density and the routability aim were tried because the layout picture showed
the logic packed at about 60% between the macro ends, with the channel of
the instruction banks and the ground under the local-store row nearly empty.
Spreading the cells lengthened the wires more than it relieved the hot gcells,
and the remaining overflow stayed at one or two edges that always lay on a
stack column between x = 203 and 214 um. Moving the landing straps to M5
takes the rail stacks off M6: the rail stacks now have pads on M3 and M4
only, and M6 carries a pad only where an M5 landing strap meets an M8 strap,
every 10.8 um along the strap instead of every 0.54 um.

Congestion report
-----------------

Final global route of ``kit_c`` (M2 to M7 stacks at every strap)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              611653        129514           21.17%             1 /  0 /  5
    M3              832814        195949           23.53%             0 /  0 /  0
    M4              639026        254144           39.77%             1 /  0 /  4
    M5              718745        110925           15.43%             0 /  0 /  0
    M6              580454        189180           32.59%             1 /  0 / 48
    M7              516392         53465           10.35%             0 /  0 /  0
    Total          3899084        933177           23.93%             3 /  0 / 57

Final global route of ``kit_j`` (M5 landing straps)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              617353        115526           18.71%             0 /  0 /  0
    M3              881332        195323           22.16%             0 /  0 /  0
    M4              650703        232170           35.68%             0 /  0 /  0
    M5              743108         89296           12.02%             0 /  0 /  0
    M6              652320        221645           33.98%             0 /  0 /  0
    M7              649093         71070           10.95%             0 /  0 /  0
    Total          4193909        925030           22.06%             0 /  0 /  0

M6 gains 12% of resource and M7 26%; M5 loses 3% to the landing straps.

Flow
----

``flow/grt_report.tcl`` now stops the flow when the last global route of
the stage ends with any gcell edge over the adjusted capacity (FLW-0964), so
detailed routing starts only at zero overflow. It did so on ``kit_g`` with
the M5 to M7 adjustment of 0.05 (2 edges), and on ``kit_h`` and ``kit_i``.
The congestion reports of an earlier run are removed at the start of the
stage, because the router writes one only for a route with overflow.

Drop
----

Sparser stacks lengthen each rail's run to its feed. On ``kit_j`` the
sign-off command read 1.60% of static drop (11.2 mV on VSS at
``u_lmem2``, VDD 1.14%), against 0.62% on commit ``afc602f`` and the 3%
limit. The worst points were at the standing local-store banks, each fed by
one landing strap pair, so the banks got M5 straps of their own at the M9
pitch in the next commit. The closing run's drop is in
``runs/closure.rst``.

Not checked: each run was judged at global routing only, and the overflow
figures of ``kit_d`` to ``kit_i`` come from one placement each.
