First synthesis and the thread count
====================================

The plan sizes the cluster at about 50,000 cells with four threads, and the
thread count is the one, from 4 to 6, whose first synthesized count lies
nearest 50,000. Both counts below come from the synthesis step of the flow
(``make synth``, slow corner, 1.111 ns, registers kept) on the RTL of commit
``708aa8d``, the first with every unit, forwarding and the negate flag.

.. list-table::
   :header-rows: 1

   * - ``THREADS``
     - Cells
     - Registers
     - Cell area with macros (um\ :sup:`2`)
     - Distance from 50,000
   * - 4
     - 52,423
     - 9,931
     - 13,114.6
     - +2,423
   * - 5
     - 60,098
     - 11,448
     - 14,258.2
     - +10,098

Six threads were not synthesized, because each thread adds 7,675 cells and
six would lie further still. ``THREADS`` stays at 4, which is also the count
that the throughput workload runs.

Each thread costs 7,675 cells, against the plan's 6,200. The thread context
alone synthesizes to about 3,100 cells (plan: 1,100), mostly its predecode of
two queue entries, the scoreboard with the age and kind of each register's
last write, and the queue's per-operation masks. An earlier count of the
same RTL without forwarding gave 48,294 cells, so forwarding costs about
4,100 cells, most of them in the operand network's bypass level.

The count lies within 5% of the planned 50,000, so the planned size stands.
The flow then adds scan, taps, clock tree and hold buffers on top of it.
