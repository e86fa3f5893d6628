Hauyne-VPU specification
========================

Hauyne-VPU is a vector cluster of the media processor. Four hardware threads
share two multiply-add units, a shuffle unit and a load/store unit. A slot
packer builds one issue word of up to four operations every cycle, taking the
highest-ranked ready thread's bundle whole and filling its empty slots from
the other threads. The block is implemented flat as one level,
``hauyne_vpu``, at 900 MHz on ASAP7, with six memories in eight SRAM macros
and about 50,000 standard cells. Release 1.8 adds a compact derivative, the
same block in an outline of 1:2 with one macro for each memory (see Compact
derivative).

The RTL is frozen with ``THREADS`` = 4. The commit of the freeze is given in
*Hauyne-VPU*, section Status, and the outline of the strip in *Hauyne-VPU
integration notes*. A later RTL change needs a reason from a report, a review
or a failing test. The instruction-bank wrapper (``hv_sram_256x128``) has
changed since the freeze, for the reason given under Memories. Release 1.3
gates the clocks of the macros and of the wide registers that load in few
cycles, and stops the local-store read that an ``LD`` does not use, for the
reasons given in the power record of release 1.3 (*Power on the filter-chain
workload*).

The thread count is the parameter ``THREADS``. Every rule below holds for any
value from 4 to 6. Peak rate does not depend on it: one issue word and eight
16x16 products per cycle. The ports, the register map and the behaviour seen
at the pins are given in the interface document. The floorplan, power grid and
clocking are given in the floorplan document, and the review of this plan in
the design review.

Architectural state
-------------------

Each thread owns the state below. Nothing is shared between threads except
the memories.

.. list-table::
   :header-rows: 1

   * - State
     - Size
     - Notes
   * - PC
     - 8 bits
     - bundle address in the thread's instruction bank (thread *t* uses bank *t* mod 2)
   * - ``r0`` to ``r7``
     - 8 x 64 bits
     - general registers, seen as four 16-bit lanes (lane 0 in bits 15:0)
   * - ``a0`` to ``a3``
     - 4 x 12 bits
     - address registers in the load/store unit, counting 16-bit lanes of the local store
   * - accumulator
     - 64 bits in each multiply-add unit
     - four 16-bit lanes or two 32-bit lanes, depending on the operation
   * - delay register
     - 64 bits in each multiply-add unit
     - the last data operand that the thread marked for delay in that unit
   * - hardware loop
     - start PC, end PC, 10-bit count
     - one level per thread

A launch sets the PC, clears the loop, and sets ``a0`` to argument bits 11:0
and ``a1`` to argument bits 27:16. General registers, accumulators, delay
registers, ``a2`` and ``a3`` keep their values across a launch and are zero
after a core reset.

Instruction set
---------------

A bundle is 128 bits and holds four 32-bit slots. Slot *s* is bits
32\ *s*\ +31 to 32\ *s* of the instruction word. Slot 0 goes to multiply-add
unit 0, slot 1 to multiply-add unit 1, slot 2 to the shuffle unit and slot 3
to the load/store unit. Branch, loop set-up and end of thread use slot 2.
Opcode 0 is a no-op in every slot. An opcode that the table of its slot does
not list makes the bundle illegal. Fields that an operation does not use are
ignored.

Multiply-add slots (0 and 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:28
     - opcode
     - 0 no-op, 1 ``MAC4``, 2 ``MACP``, 3 ``MACD``
   * - 27:25
     - rd
     - destination register, written only when rf is not 0
   * - 24:22
     - ra
     - coefficient operand
   * - 21:19
     - rb
     - data operand
   * - 18:16
     - o
     - window offset
   * - 15
     - D
     - the delay register takes rb after this operation
   * - 14
     - Z
     - the accumulator is taken as zero before this operation
   * - 13:12
     - rf
     - result form: 0 none, 1 two lanes, 2 lane sum, 3 raw accumulator
   * - 11:8
     - sh
     - right shift of the result forms 1 and 2
   * - 7
     - h
     - coefficient pair of ``MACD`` (lanes 2h and 2h+1 of ra)
   * - 6
     - N
     - ``MACD`` only: the second output's products are subtracted

Every multiply-add operation reads ra and rb. The data window *w* is taken
from the eight lanes *L* formed by the delay register (*L*\ 0 to *L*\ 3) and
rb (*L*\ 4 to *L*\ 7), as *w*\ [*j*] = *L*\ [(o + *j*) mod 8]. With o = 4 the
window is rb itself. A stream of aligned loads therefore feeds a window at
any 16-bit offset, because the delay register holds the previous data
operand. All products are signed 16 x 16 bits. With *a* the lanes of ra and
*A* the accumulator (taken as zero when Z is set):

.. list-table::
   :header-rows: 1

   * - Operation
     - Accumulator update
   * - ``MAC4``
     - *A*\ 16[*j*] = sat16(*A*\ 16[*j*] + ((*a*\ [*j*] x *w*\ [*j*]) >> 15)) for *j* = 0 to 3
   * - ``MACP``
     - *A*\ 32[*k*] = *A*\ 32[*k*] + *a*\ [2\ *k*] x *w*\ [2\ *k*] + *a*\ [2\ *k*\ +1] x *w*\ [2\ *k*\ +1] for *k* = 0, 1
   * - ``MACD``
     - *A*\ 32[0] = *A*\ 32[0] + *c*\ 0 x *w*\ [0] + *c*\ 1 x *w*\ [1] and *A*\ 32[1] = *A*\ 32[1] ± (*c*\ 0 x *w*\ [1] + *c*\ 1 x *w*\ [2]), with *c*\ 0 = *a*\ [2h] and *c*\ 1 = *a*\ [2h+1], and − when N is set

The shift in ``MAC4`` is arithmetic and truncates. The 32-bit lanes wrap
modulo 2\ :sup:`32`. ``MACD`` is the dual-output form of the loop
transformation in *Designing Performance Enhanced Digital Signal Processors
Using Loop Transformations* (section 2.2): two consecutive outputs of one
filter share each coefficient, and the delay register supplies the sample
that the second output needs.

When rf is not 0, rd is written with the accumulator after the update. With
S(*v*) = sat16((*v* + *r*) >> sh), where *r* is 2\ :sup:`sh-1` for sh > 0 and 0
otherwise, and *v* is computed without overflow:

.. list-table::
   :header-rows: 1

   * - rf
     - rd
   * - 1
     - lane 0 = S(*A*\ 32[0]), lane 1 = S(*A*\ 32[1]), lanes 2 and 3 zero
   * - 2
     - lane 0 = S(*A*\ 32[0] + *A*\ 32[1]), lanes 1 to 3 zero
   * - 3
     - the 64-bit accumulator

A clamp counts toward the thread's saturation status (SAT in
the retire message) where the form keeps the clamped value: a lane of the
``MAC4`` update, and the outputs S of forms 1 and 2. The lane sums that
``MACP`` and ``MACD`` compute for the ``MAC4`` path, and the second output
that form 2 computes, do not count. Threads and fetch gives the pipeline of
the flag.

Shuffle and control slot (2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Opcode (31:28)
     - Operation
     - Fields
   * - 1
     - ``SHUF rd, ra, rb, sel``
     - rd 27:25, ra 24:22, rb 21:19, sel 18:3
   * - 8
     - ``BR cond, ra, target``
     - cond 27:26, ra 24:22, target 7:0
   * - 9
     - ``LOOP count, end``
     - count 27:18, end 7:0
   * - 10
     - ``END``
     -

``SHUF`` forms the eight lanes ra lanes 0 to 3 and rb lanes 0 to 3. Lane *j*
of rd takes the nibble sel[4\ *j*\ +3:4\ *j*]: lane zero if its bit 3 is set,
else lane number bits 2:0 of the eight.

``BR`` sets the PC to target when its condition holds: cond 0 always, 1 when
lane 0 of ra is not zero, 2 when it is zero, 3 when it is negative. ra is
read only for cond 1 to 3.

``LOOP`` runs the bundles from the next one up to end, inclusive, count
times. It takes effect at predecode and never issues. A count of zero, or an
end below the next bundle's address, makes the bundle illegal. The next
bundle after address 255 is address 0, for this rule as for fetch. A
``LOOP`` inside an active loop body replaces the active loop.

``END`` ends the thread. Its bundle completes first, and the retire message
is sent after the bundle's last register write.

Load/store slot (3)
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Opcode (31:28)
     - Operation
     - Fields
   * - 1
     - ``LD rd, (an)+inc``
     - rd 27:25, an 24:23, inc 22:11
   * - 2
     - ``LDW rd, (an)+inc``
     - rd 27:25 (even), an 24:23, inc 22:11
   * - 3
     - ``ST rs, (an)+inc``
     - an 24:23, inc 22:11, rs 10:8
   * - 4
     - ``SETA an, value``
     - an 24:23, value 22:11

The local store holds 4,096 lanes of 16 bits (8 KB), or 1,024 words of 64
bits. The address register gives a lane address *x*. ``LD`` returns lanes
*x* to *x*\ +3 at any alignment. ``LDW`` ignores bits 1:0 of *x* and writes
the word at *x* to rd and the next word to rd+1. An odd rd makes the bundle
illegal. ``ST`` ignores bits 1:0 of *x* and writes rs to the word at *x*.
After the access, an is increased by the signed 12-bit inc, modulo 4,096.
``SETA`` sets an. Addresses wrap modulo 4,096 lanes.

Bundle rules
~~~~~~~~~~~~

A bundle is legal when every opcode is known, every slot holds an operation
of its kind, and:

- its operations together read at most four different general registers;
- they write at most two general registers (``LDW`` counts two), and no two
  of them write the same register;
- ``LOOP`` has a count above zero and an end at or after the next bundle, and
  ``LDW`` has an even rd.

Every operation of a bundle sees registers and address registers as they
were before the bundle. A bundle can therefore load a register and use its
old value in the same bundle.

An illegal bundle is marked at predecode and ends the thread with the error
status when it reaches the head of the queue without being flushed. Its
operations never issue.

Pipeline
--------

Every slot operation has the same stages, so results are written in issue
order and a register bank sees the writes of at most one issue word in any
cycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - F1
     - each instruction bank serves one of its threads whose queue has room, or the DMA port
   * - F2
     - SRAM read, predecode, bundle written into the thread's queue with its masks, port map and error bit
   * - PR
     - readiness of every head-bundle operation and the rotating rank, from registered state, with the issue in progress accounted for
   * - IS
     - slot fill, issue word registered and replicated per bank
   * - RD
     - bank read ports and the operand network into the unit input registers
   * - E1
     - multiply-add: window and partial products, delay register update; shuffle: permute, branch resolution; load/store: address, bank access, address register update
   * - E2
     - multiply-add: final add and accumulate; shuffle: delay; load/store: SRAM read and alignment
   * - E3
     - multiply-add: round and saturate; shuffle and load/store: delay, forwarding source
   * - WB
     - two write ports per bank, each selecting one of the four result buses

An operation issued in cycle *t* writes its register at the end of cycle
*t*\ +5. An operation of the same thread that reads a multiply-add result can
issue in cycle *t*\ +5, and one that reads the result of ``LD``, ``LDW`` or
``SHUF`` can issue in cycle *t*\ +3. This meets the instruction set's bound
of five cycles for multiply-add results and loads.

The early use is served by forwarding. A reader issued in *t*\ +3 takes the
value from the load/store or shuffle unit's E3 stage, and one issued in
*t*\ +4 from its WB stage, in place of the bank read port. From *t*\ +5 on
the bank holds the value. The source of each operand is chosen in PR and
carried in the issue word. The load/store unit aligns the read data in E2,
so that both forwarding sources are registers. Loads and shuffles carry the
workload's data streams, and without forwarding the eight registers of a
thread cannot keep each load far enough ahead of its use (see Throughput).

The delay register is written at the end of E1 and the accumulator at the end
of E2, where they are also read. Back-to-back operations of one thread in one
unit therefore need no wait, whether they use the window or the accumulator.
Address registers are read and written in E1 in the same way.

Threads and fetch
-----------------

A thread is idle, running or retiring. A launch makes an idle thread running
at its start PC. ``END`` or an illegal bundle at the head makes it retiring,
and the acceptance of its retire message makes it idle again.

Each thread has a queue of two bundles. In F1 each instruction bank serves one
of its threads whose queue has room (counting the bundle in F2), or the DMA
port. A thread issues at most two bundles in any four cycles, because an entry
of its queue is fetched again only after its bundle has issued. Threads of a
bank take turns, and fetch and DMA alternate when both wait. Fetch follows the
hardware loop: after the end bundle of an active loop is fetched with a count
above one, the count falls by one and fetch goes on at the loop start. With a
count of one the loop ends and fetch falls through. A ``LOOP`` in the end
bundle of the active loop takes effect after that bundle's own fetch step, so
fetch still returns to the old loop start (or falls through) and then follows
the new loop.

Predecode stops fetch for a thread at a bundle that holds ``BR`` or ``END``.
The bundle fetched in the cycle behind it is dropped, and the fetch state (PC
and loop) returns to the state that followed the ``BR`` or ``END`` bundle, so
a dropped bundle never changes the loop count. When the branch resolves in
E1, fetch restarts at the target if it is taken and at the saved fetch state
if not. Nothing younger than the branch's bundle can be in the queue, so
resolution flushes nothing. The branch's own bundle stays at the head until
all its operations have issued. A taken branch costs its thread about five
cycles, and other threads go on issuing.

Predecode also computes, for each operation of the bundle:

- the registers it reads and writes, and a read port (0 to 3) for each
  different register that the bundle reads, and a write port (0 or 1) for
  each register that it writes;
- the operations of the bundle that read a register it writes, which must
  not issue after it;
- the error bit of the bundle.

The scoreboard of a thread records, for each general register, the age and
kind of its last write in flight. A multiply-add write issued in cycle *t*
keeps the register busy for readers until cycle *t*\ +5, and an ``LD``,
``LDW`` or ``SHUF`` write until cycle *t*\ +3. A later write to the same
register replaces the earlier one in the scoreboard, because writes reach the
bank in issue order.
An operation is ready when every register it reads is free, its unit takes
it, and no operation of its bundle that reads a register it writes is still
waiting.

Saturation status
~~~~~~~~~~~~~~~~~

The dispatch unit keeps one saturation flag per thread, and
each multiply-add unit registers its clamps beside its pipeline. None of these
registers has an enable, and only the flags have a reset.

.. list-table::
   :header-rows: 1

   * - Register
     - Per unit
     - Loaded with
   * - ``e2_lane_clamped[j]``
     - 4, one per lane
     - ``e2_mac`` and ``e2_mac4`` and lane *j* of the update clamping
   * - ``e2_written[t]``
     - 4, one per thread
     - ``e2_mac`` and ``e2_thread`` = *t* (three bits compared), the accumulator write of thread *t*
   * - ``e3_clamped[0]``
     - 1
     - form 1 or 2 in E3 and the low output clamping
   * - ``e3_clamped[1]``
     - 1
     - form 1 in E3 and the high output clamping
   * - ``sat_flag[t]``
     - one per thread, in the dispatch unit
     - 0 in reset, else set by either unit, otherwise held unless a launch of thread *t* was started in the cycle before

A unit sets the flag of thread *t* when any ``e2_lane_clamped`` bit and
``e2_written[t]`` are 1, or when any ``e3_clamped`` bit, ``wb_valid`` and
``wb_thread`` = *t* (three bits compared) are 1 in WB. ``e3_clamped`` is not
qualified by ``e3_valid``, since ``wb_valid`` does that. The set wins over the
clear. The clear is ``launched_now`` of the dispatch unit, the registered
start of a launch, so a refused launch never reaches it. The retire message
takes the flag of the picked thread when it is loaded. With no thread picked
it takes the held refusal, whose bit 3 is the constant 0, so no register
without reset reaches bit 3.

A multiply-add issued in cycle *t* is in E2 in *t*\ +3 and in E3 in *t*\ +4.
An E2 clamp is in ``e2_lane_clamped`` from *t*\ +4 and in the flag from
*t*\ +5, and an E3 clamp in ``e3_clamped`` from *t*\ +5 and in the flag from
*t*\ +6.
The tightest case is a clamping multiply-add in the bundle directly before an
illegal bundle, or in the ``END`` bundle. Either way the thread's drain counter
holds its retire request until *t*\ +6, so the message is loaded at the end
of *t*\ +6 at the earliest and sees the flag. No second register fits
between an E3 clamp and the flag. A ``MAC4`` with form 0 never reaches E3,
and its E2 clamp reaches the flag one cycle earlier than an E3 clamp.

A launch can start a thread only after its retire message has been taken, so
the message already holds the flag when the clear comes, and every operation
of the earlier run has passed WB. The flags are 0 from the first clock edge
in reset, and ``e2_lane_clamped`` is 0 after reset because ``e2_mac`` is.

Slot packer
-----------

Each cycle the packer ranks the threads by a rotating priority. The rank
moves by one thread each cycle whether or not anything issues. The
highest-ranked thread whose remaining head-bundle operations are all ready
issues them together. Each slot still empty is then given to the
highest-ranked other thread whose head bundle has a ready operation for that
slot. A thread moves to its next bundle only when every operation of its head
bundle has issued.

A filled operation is also held to the bundle order. It may issue only when
every operation of its bundle that reads a register it writes has issued in
an earlier cycle, and ``END`` may issue only when every other operation of
its bundle has issued in an earlier cycle.

Because read and write ports are assigned per bundle at predecode and a bank
serves only its own thread, the operations of one thread in one issue word
never need more than the four read and two write ports of its bank. The read
port selects drive the banks from the registered, replicated issue word.

When a DMA request for the local store has waited four cycles, the packer
leaves the load/store slot empty for one cycle, so that the DMA finds both
of its banks free when that empty slot reaches E1.

An operation counts toward the throughput figure when it is a multiply-add,
shuffle, load or store. No-ops, ``SETA``, ``BR``, ``LOOP`` and ``END`` are not
counted.

Throughput
----------

The throughput figure is measured on benchmark B5 of *RC64, a Novel Rad-Hard
64-Core Signal Processing Chip* (benchmark B5, figure 6), run as two groups of
four launches over one block of samples. The figures of this section are for
``THREADS`` = 4. In group 0, threads 0 and 2 demodulate the I channel (even
input samples) and threads 1 and 3 the Q channel (odd samples), half a block
each. Each pass of their loop gives four outputs from eight ``MACD`` with N
set, four in each unit, with the eight signed coefficients in ``r0`` and
``r1``. The sub-stream words that a pass reads are held in ``r2`` and ``r3``
by turns, while the raw words of the pass after next are loaded and shuffled.
In group 1, which starts after all of group 0 has retired, thread *p* runs
polyphase branch *p* of the 70-coefficient low-pass filter (up-sampling by 4,
decimation by 5). Its 17 or 18 coefficients are held in ``r0`` to ``r4``, and
it computes outputs *n* and *n*\ +1 of its branch, five demodulated samples
apart, in the two units from the same loads, first for I and then for Q. Unit
1 runs one bundle behind unit 0, so both units read the word loaded for that
bundle.

``model/gen_workload.py`` writes the case ``tests/cases/src/workload.s``
(input from seed 5, coefficients from windowed-sinc designs) and checks the
instruction-level results bit for bit against a separate computation of the
chain in the arithmetic below, where S is the rounding of result forms 1 and
2 and *s* is the channel's sub-stream.

.. list-table::
   :header-rows: 1

   * - Stage
     - Arithmetic
   * - input
     - 1,056 samples of 10 bits
   * - demodulator
     - *x*\ [*m*] = S((−1)\ :sup:`m` Σ\ :sub:`j` (−1)\ :sup:`j+1` *c*\ :sub:`j` *s*\ [*m*\ +\ *j*]) with sh = 11
   * - decimator
     - *y*\ [4\ *n*\ +\ *p*] = S(Σ\ :sub:`k` *h*\ [*p*\ +4\ *k*] *x*\ [*p*\ +5\ *n*\ +17−\ *k*]) with sh = 15

The reference's demodulator changes the sign of every product from one
output to the next. Each ``MACD`` of the demodulator gives an even output *m*
and the odd output *m*\ +1, so the N flag applies that change in the
multiply-add itself. The sign is applied before the rounding. The shift of
11 keeps the gain of the earlier programs, which multiplied by a carrier of
±0.5 after a shift of 10.

Two runs give the figures of the chain. The testbench's workload run
(``+test=workload``) runs it on the RTL beside the traffic of a stream of
blocks. The previous block's 210 result words are read by DMA once group 0's
four launches have been taken, and the next block's 132 input words are
written once group 1's four launches have been taken, in local-store words
that the running group leaves alone. The testbench launches group 1 two cycles
after it has taken group 0's last retire message. The cycle model (``python3
model/gen_workload.py --figures``, which runs ``model/hv_cycle.py``) gives the
prediction without DMA.

.. list-table::
   :header-rows: 1

   * - Figure
     - Testbench workload run, with DMA
     - Cycle model, without DMA
   * - counted operations
     - 9,906
     - 9,906
   * - cycles from the first launch to the last retire
     - 3,523
     - 3,522
   * - operations per cycle
     - 2.812
     - 2.813
   * - cycles of group 0 and of group 1
     - 1,082 and 2,439
     - 1,083 and 2,435
   * - operations per cycle, group 0 (3,148 operations)
     - 2.909
     - 2.907
   * - operations per cycle, group 1 (6,758 operations)
     - 2.771
     - 2.775

The counted operations are 6,288 multiply-adds (208 of them only load a
delay register), 928 shuffles, 2,030 loads and 660 stores. ``CYCLES``, which
counts only the cycles in which a thread is not idle, reads 3,519 after the
workload run, and the model counts 3,518 such cycles. The RTL's split between
the groups was read from the launch and retire cycles that a copy of the
workload run printed.

The RTL figures depend on the order of launches and writes. A launch waits
inside the block for as long as a stream of DMA writes lasts (*Hauyne-VPU
interface*, section Requests that meet). If the 132 input writes start as
group 1 is launched, the first two launches are taken with the first writes
and held inside the block until the stream ends, and the other two wait at the
port. A copy of the workload run changed to send the writes ahead of group
1's launches, which the repository does not keep, takes 3,665 cycles (2.703 operations per cycle), and ``CYCLES`` reads 3,528,
because a thread stays idle while its launch is held. Control software should
therefore launch a group before it starts the group's input stream.

The cycle model replays each thread's bundles from the instruction-level
model through fetch (one port per instruction bank shared with the DMA,
two-entry queues, fetch stopped at ``BR`` and ``END``), the scoreboard with
the result latencies of the pipeline (three cycles for ``LD``, ``LDW`` and
``SHUF``, five for multiply-add results, the last write in flight deciding),
the rotating rank, issue and slot fill with the bundle-order rules, and the
load/store hold for a waiting DMA beat. It assumes that a launch reaches
fetch three cycles after the port takes it, that a retire message is on the
port two cycles after the last write-back and is taken at once, and that the
control core sends the next group four cycles after it has taken the last
retire message. The model is not cycle-exact against the RTL. Its DMA mode
is not used for these figures, because it sends a group's four launches in
four cycles whatever the DMA does.

Both figures meet the specification's 2.8 with little margin. Without the N
flag and forwarding, the previous programs took 10,170 operations in 4,153
cycles (2.45) in the cycle model, as recorded in *Throughput of the B5 chain
before and after forwarding*. The N flag removes the carrier ``MAC4`` (260
operations) and the register that held the carrier, which lets the demodulator
keep two sub-stream words and load one pass ahead. Group 0 now stays close to
its bound of 3.0, which is set by 12 operations for every four cycles of
``MACD``. Forwarding shortens each load-to-use wait of the decimator from five
cycles to three.

Group 1 is still limited by each thread's wait for its own loads. A
decimator thread has only ``r5`` to ``r7`` for data words and its two results,
so an ``LDW`` into ``r6`` and ``r7`` is read in the next bundle, and the
shuffle that packs the two results waits for the second of them. In the
cycle model, with four threads running, a thread completes a pair of outputs
about every 24 cycles, set by these waits, and the multiply-add units are
busy in 86% of the cycles of group 1 and the load/store unit in 89%.

With ``THREADS`` = 6 the rank also passes the two idle contexts. The
workload run on the RTL built with ``THREADS`` = 6 takes 3,608 cycles (2.746
operations per cycle), below the 2.8 that the requirements set for four
threads.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macros
     - Organisation
   * - instruction banks
     - 2 x 2 ``fakeram_256x64``
     - 256 bundles each; bank 0 serves even threads, bank 1 odd threads; bits 63:0 of a bundle in ``u_ram_low``, bits 127:64 in ``u_ram_high``
   * - local store
     - 4 x ``fakeram_256x64``
     - 1,024 words of 64 bits; word *w* lies in bank *w* mod 4 at row *w* / 4

``LD`` and ``LDW`` use the bank pair of words *w* and *w*\ +1 (banks *w* mod
4 and (*w*\ +1) mod 4) in E1, and ``ST`` the bank of word *w*. An ``LD`` of
lanes 0 to 3 of word *w* (lane offset 0) holds both banks against the DMA
port but enables only the bank of word *w*. A DMA beat
for the local store uses banks 0 and 1 or banks 2 and 3, and takes them in a
cycle in which the load/store unit uses neither. The macros have no write
mask, so the DMA port writes whole 128-bit words. Every access goes through a
wrapper, and the chip enable is held low while ``scan_en`` is high. Each
macro is clocked through a clock gate of its own that is open in the cycles
of its chip enable, because the macro's view charges its clock energy at
every edge. The kit's
simulation model of these macros ORs writes into the array, so the wrappers
are simulated with a model of the project's own.

The requirements plan six SRAM macros, one for each memory. The block has six
memories in eight macros, because the kit's 256x128 macro
(``fakeram_256x128``) cannot be used in the strip. Standing, it is 84 um tall,
more than the strip's core, and turned by 90 degrees its M4 pins have no legal
access point within the kit's abstract (*Macro views and pin access of the
turned banks*). Each instruction bank is therefore built from two
``fakeram_256x64`` side by side, which share address, write enable and chip
enable, and its wrapper keeps the ports of a 256x128 bank. For the static
drop each 256x64 macro is taken as 3 mW, so an instruction bank draws 6 mW
against the 5 mW that the requirements give for a 256x128 macro. Where the
eight macros stand is given in the floorplan document.

Compact derivative
------------------

The compact derivative is the same block in an outline of 1:2, where the
256x128 macro can stand, so it has one SRAM macro for each memory as the
requirements plan. Its ports, clocks, modes and function are the strip's, and
so are its targets but for the outline and the power bound. Its RTL is the strip's but for
the instruction-bank wrapper, which holds one ``fakeram_256x128`` behind one
clock gate and keeps the ports of the strip's wrapper.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macros
     - Organisation
   * - instruction banks
     - 2 x ``fakeram_256x128`` (``u_imem0.u_ram``, ``u_imem1.u_ram``)
     - 256 bundles of 128 bits each, bank 0 serving even threads and bank 1 odd threads
   * - local store
     - 4 x ``fakeram_256x64`` (``u_lmem0.u_ram`` to ``u_lmem3.u_ram``)
     - as in the strip

Every memory is read in one cycle, as in the strip, so the pipeline is
unchanged and the workload takes the same cycles. The six macros have six
clock gates in place of eight. For the static drop each ``fakeram_256x128``
is taken as 5 mW and each ``fakeram_256x64`` as 3 mW, 22 mW in all. The
workload power is therefore bounded at 50.0 mW at 900 MHz and 53.1 mW at
1.0 GHz, 2 mW below the strip's, and outside the macros at the strip's 18.5
and 20.6 mW.

The die is 1:2 in height to width within 2%, and its area lies between 26,000
and 28,000 um\ :sup:`2`, the strip's range. The outline is fixed from the
derivative's own netlist at the strip's starting utilization of 52%. Every
macro stands upright. The two instruction banks stand side by side at the
west end with their pins facing east, and the four local-store banks at the
east end as two columns of two with their pins facing west, banks 0 and 1 in
the west column and banks 2 and 3 in the east column. The top macro of each
column stands against the core's north edge. The DMA pins lie between the
two groups on the north edge, and the south pins keep the strip's order with
``clk`` and ``rst_n`` at the middle. The floorplan, power grid and clocking of
the derivative are given in *Hauyne-VPU floorplan*, section Compact
derivative.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.111 ns (900 MHz grade) or 1.0 ns (1.0 GHz grade)
     - everything but the register-port front end
   * - ``cfg_clk``
     - 10 ns (100 MHz), asynchronous to ``clk``
     - ``hv_cfg_port``

From release 1.7 one die is sold in two speed grades, 900 MHz and 1.0 GHz.
The layout is closed with ``clk`` at 1.0 ns at the slow corner and signed
off under the limits of each grade; every other target is the same for both.
The functional constraints of the grades differ only in the period of
``clk`` (``constraints/func.sdc`` and ``constraints/func_1ghz.sdc``, which
share ``constraints/func_common.tcl``), and the shift mode is common to both.
The bound of 1.0 ns on the register-port crossing is one period of ``clk``
at 1.0 GHz and less than one at 900 MHz. The workload power is bounded at
52.0 mW at 900 MHz and 55.1 mW at 1.0 GHz, of which 24 mW of macro power does
not scale with the clock, and at 18.5 and 20.6 mW outside the macros. The
design description and the bench keep the 900 MHz clock, so the 1.0 GHz
sign-off runs its power workload with ``+period_ns=1.0``. At the 2.812
operations per cycle of the testbench's workload run (see Throughput), the
fast grade gives about 2.8 operations per ns against 2.5.

Each domain has its own reset input (``rst_n``, ``cfg_rst_n``, active low),
synchronized in ``hv_reset_sync`` and applied synchronously, because no ASAP7
scan flop has an asynchronous reset. A reset input is held low for at least
four cycles of its clock while the clock runs. What each reset does at the
ports is given in the interface document.

The register port crosses into the core by a four-phase handshake with
two-flop synchronizers on request and acknowledge. The core-side handshake
flops are reset by ``cfg_rst_n`` taken from the output of its ``cfg_clk``
synchronizer and synchronized again into ``clk``. They are never reset by
``rst_n``, so an acknowledge once raised stays up until the request falls,
and the read data stays stable until the port side is itself in reset.

The modes are functional (``func``) and scan shift (``shift``). In shift both
clocks run at 10 ns. The design has full scan and clock gating. Every flop is
a scan flop, stitched into eight chains by location, seven on ``clk`` and one
on ``cfg_clk``, and no chain ends on the first stage of a synchronizer. Clock
gates take ``scan_en`` on their test-enable pin.

A register that loads in few cycles is clocked through a clock gate whose
enable is its load condition, and it holds its value in every other cycle.
The gated registers are listed below. A register without reset behind a gate
may hold the value of an earlier operation while its stage is empty, which no
unit reads.

.. list-table::
   :header-rows: 1

   * - Registers
     - Gates
     - Enable
   * - each register of a register bank
     - 8 per bank
     - a write from either write port, or reset
   * - each entry of a thread's bundle queue
     - 2 per thread
     - a live bundle in F2 written to that entry
   * - multiply-add E1, E2, E3 and WB data
     - 4 per unit
     - a multiply-add in RD, E1, E2 with a result form, and E3 with a result
   * - multiply-add accumulator and delay register of each thread
     - 2 per thread and unit
     - the update of that thread's register, or reset
   * - DMA request queue entries, bank stages and response buffer entries
     - 8
     - the load of that entry or stage
   * - each SRAM macro
     - 8
     - the macro's chip enable
