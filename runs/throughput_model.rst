Throughput of the B5 chain before and after forwarding
======================================================

The requirement is an average of at least 2.8 counted operations per cycle
with four threads on the B5 demodulate-and-decimate chain. The cycle model
(``python3 model/gen_workload.py --figures``) and the testbench's workload
run (``+test=workload``) measure it.

First figures
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Counted operations
     - Cycles
     - Operations per cycle
   * - cycle model, first instruction set
     - 10,170
     - 4,153
     - 2.45
   * - testbench on the first complete RTL
     - 10,170
     - 4,157
     - 2.446

Diagnosis
---------

The decimator (two thirds of the cycles) keeps its 17 or 18 coefficients in
``r0`` to ``r4``, so three registers carry the data stream and both
results. With every result usable only five cycles after issue, each
``LDW`` is read one bundle later and its thread stalls. Four threads then
keep the multiply-add units busy about 79% of the time. The demodulator also
spent a ``MAC4`` and a register on the sign change between its two outputs,
because ``MACD`` gave both the same signs. Three rounds of rescheduling took
the programs from 2.18 to 2.45 and no further.

Options measured in the cycle model with the same programs (estimates of
timing only; the instruction-level model was not run on them):

.. list-table::
   :header-rows: 1

   * - Change
     - Operations per cycle
   * - none
     - 2.449
   * - ``MACD`` negate flag, carrier ``MAC4`` removed
     - 2.515
   * - deinterleaving load in place of ``SHUF``
     - 2.473
   * - loads usable at *t*\ +4
     - 2.576
   * - loads usable at *t*\ +3
     - 2.681
   * - loads and ``SHUF`` results usable at *t*\ +3
     - 2.822
   * - negate flag and loads at *t*\ +3
     - 2.805
   * - every latency one cycle (bound of these programs)
     - 2.985

Decision
--------

Results of ``LD``, ``LDW`` and ``SHUF`` are forwarded from the E3 and WB
stages, so they can be read at *t*\ +3. Multiply-add results stay at
*t*\ +5. ``MACD`` gets the N flag. The eight registers, the five-cycle bound
and the packer rules of the requirements are unchanged. With the
demodulator rewritten for N, the cycle model gives:

.. list-table::
   :header-rows: 1

   * - Workload
     - Counted operations
     - Cycles
     - Operations per cycle
   * - without DMA traffic
     - 9,906
     - 3,522
     - 2.813
   * - with DMA traffic
     - 9,906
     - 3,518
     - 2.816
   * - demodulator group
     - 
     - 1,083
     - 2.907
   * - decimator group
     - 
     - 2,435
     - 2.775

The margin is small. The decimator has not yet been rescheduled for the
three-cycle loads, and its load/store slot is busy 89% of the cycles.
