Assembly language
=================

Test programs and the workload are written in a small assembly language and
assembled by ``model/hv_asm.py``. A line holds one bundle, a label, a
directive or a comment. Comments start with ``#``.

Bundles
-------

The operations of a bundle stand on one line, separated by ``|``. Each
operation goes to the slot of its kind: the first multiply-add operation to
slot 0 and the second to slot 1 (``.0`` or ``.1`` after the mnemonic forces
the unit), shuffle and control operations to slot 2, load/store operations to
slot 3. Empty slots are no-ops, and ``nop`` alone is an empty bundle. Two
operations for one slot are an assembly error, and so is a bundle that breaks
the bundle rules, unless the line starts with ``!`` (used to build illegal
bundles on purpose).

.. list-table::
   :header-rows: 1

   * - Syntax
     - Encoding
   * - ``mac4 ra, rb [flags]``
     - ``MAC4``
   * - ``macp ra, rb [flags]``
     - ``MACP``
   * - ``macd ra, rb [flags]``
     - ``MACD``
   * - ``shuf rd, ra, rb, [l0, l1, l2, l3]``
     - ``SHUF``; each lane is 0 to 7 or ``z``
   * - ``br label``, ``bnz ra, label``, ``bz ra, label``, ``bneg ra, label``
     - ``BR`` with cond 0, 1, 2, 3
   * - ``loop count, label``
     - ``LOOP``; label marks the last bundle of the body
   * - ``end``
     - ``END``
   * - ``ld rd, aN, inc``, ``ldw rd, aN, inc``, ``st rs, aN, inc``
     - ``LD``, ``LDW``, ``ST``; inc is a signed lane count
   * - ``seta aN, value``
     - ``SETA``

Multiply-add flags follow the operands, separated by commas: ``o=N``
(window offset, default 4), ``h=N`` (``MACD`` coefficient pair, default 0),
``n`` (``MACD`` only, subtract the second output's products), ``d`` (update
the delay register), ``z`` (clear the accumulator first), ``rd=rN`` with
``rf=N`` (write the result, form 1 to 3) and ``sh=N`` (shift, default 0).
``h=`` and ``n`` on ``MAC4`` or ``MACP`` are assembly errors.

Directives
----------

.. list-table::
   :header-rows: 1

   * - Directive
     - Meaning
   * - ``.bank N``
     - the following bundles go to instruction bank N (0 or 1), from the address after the last bundle placed in that bank (0 at first)
   * - ``.org ADDR``
     - the next bundle goes to bundle address ADDR
   * - ``.raw HEX``
     - one bundle given as 32 hexadecimal digits, slot 3 first
   * - ``.equ NAME, VALUE``
     - a constant usable wherever a number is
   * - ``.data LANE, V0, V1, ...``
     - initial local-store lanes from lane address LANE on (16-bit values)
   * - ``.launch THREAD, START, ARG [, GROUP]``
     - a launch of THREAD at START (label or address) with the 32-bit ARG; launches of one group (default 0) are sent together, and a group starts after every thread of the previous group has retired

Labels end with ``:`` and name the address of the next bundle. Numbers are
decimal or ``0x`` hexadecimal, and may be negative where the field is signed.

Example::

    .bank 0
    .org 0x10
    start:
        seta a2, 0x400
        loop 8, body_end
        macp r0, r1, z | macp r0, r2, z | ldw r4, a0, 8
    body_end:
        macp r2, r4, d, rd=r6, rf=2, sh=15 | st r6, a2, 4
        end

Test cases
----------

``model/gen_cases.py`` assembles each source ``tests/cases/src/NAME.s``, runs
it on the instruction-level model and writes ``tests/cases/NAME/``. Every
file there is a ``$readmemh`` image.

.. list-table::
   :header-rows: 1

   * - File
     - Lines
     - Contents
   * - ``imem0.hex``, ``imem1.hex``
     - 256 x 128 bits
     - instruction banks
   * - ``lmem.hex``
     - 512 x 128 bits
     - initial local store, one DMA word (address 0x200 + line) per line
   * - ``launch.hex``
     - one per launch, 64 bits
     - group in bits 63:48, launch message in bits 47:0
   * - ``expect_retire.hex``
     - one per launch, 48 bits
     - the retire message that answers each launch, in launch order
   * - ``expect_lmem.hex``
     - 512 x 128 bits
     - local store after the last retire
   * - ``meta.hex``
     - 16 x 32 bits
     - line 0: launches; line 1: counted operations; line 2: groups; line 3: instruction-level cycles of the longest thread; others zero

Launches are listed by group, and in source order within a group. Every
launch of a group is sent before any retire message of that group is taken,
so a second launch of one thread within a group is refused with status 2.
