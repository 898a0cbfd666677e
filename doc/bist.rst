Memory BIST
===========

Memory BIST tests the six SRAM macros of Clownfish-SLP at the core clock. The controller ``u_mbist``
(module ``mbist``) runs in clock group G1 and drives the BIST port of every macro at once, through one
register on G2, with the same address, operation and data. The host starts it and reads its result over SPI. BIST is accepted only
while the core-datapath soft reset is held, and it leaves every macro cleared, so the depth limits must be
loaded again before the next frame.

Macros
------

.. list-table::
   :header-rows: 1

   * - ``BIST_FAIL`` bit
     - instance
     - master
     - words by bits
     - contents
   * - 0
     - ``u_frag0``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 512 by 64
     - fragment table, one of the pair that alternates by frame
   * - 1
     - ``u_frag1``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 512 by 64
     - fragment table, the other of the pair
   * - 2
     - ``u_equiv0``
     - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - 512 by 16
     - equivalence table, one of the pair
   * - 3
     - ``u_equiv1``
     - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - 512 by 16
     - equivalence table, the other of the pair
   * - 4
     - ``u_trace``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 512 by 32
     - traceback pointers of the line assigner
   * - 5
     - ``u_limit``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 512 by 32
     - depth limits, eight lines by 64 column knots

Algorithm
---------

BIST runs March C- over the 512 addresses. Every bit of a word is written with the same value, and every
bit read is compared with the expected value. Read data leaves the macro after the clock edge that takes
the address, is captured in the controller's capture registers in the next cycle and compared in the cycle after,
so one operation is issued in every cycle.

.. list-table:: March elements, n = 512
   :header-rows: 1

   * - element
     - address order
     - operations at each address
     - core cycles
   * - entry
     -
     - macros idle, ``A_BIST_EN`` raised
     - 4
   * - M0
     - ascending
     - write 0
     - 512
   * - M1
     - ascending
     - read 0, write 1
     - 1,024
   * - M2
     - ascending
     - read 1, write 0
     - 1,024
   * - M3
     - descending
     - read 0, write 1
     - 1,024
   * - M4
     - descending
     - read 1, write 0
     - 1,024
   * - M5
     - ascending
     - read 0
     - 512
   * - exit
     -
     - macros idle, ``A_BIST_EN`` lowered, result set
     - 4
   * - total
     -
     - 2,560 reads and 2,560 writes on each macro
     - 5,128

The macros allow no access in the cycle before and the cycle after a change of ``A_BIST_EN``, so the entry
and exit each keep every macro idle for two cycles on either side of the change. An assertion in each SRAM
wrapper checks this in simulation. Every bit of a word carries the same value, so coupling between the
bits of one word is not tested.

Run time
~~~~~~~~

A run takes 10n + 8 = 5,128 core cycles from the start pulse to the end. The drive of the macros passes
one register on G2, which delays every access by a cycle but not the end. The register file adds one cycle
ahead of the run for the start pulse and two after it, the relay of ``bist_done`` on G2 and ``BIST_DONE``
itself, so ``BIST_DONE`` is set 5,131 core cycles, 44.6 us at 115 MHz (8.6956 ns), after the
``BIST_START`` write has been taken. The time scales with
the core clock period.

:doc:`interface` states this time, and the testbench's ``bist`` run holds both of its BIST runs to it. A
``STATUS`` read that samples the register earlier than 5,131 core cycles after edge 23 of the
``BIST_START`` write must show ``BIST_BUSY`` and not ``BIST_DONE``, and one that samples it later than
5,136 core cycles and one SPI period after that edge must show ``BIST_DONE``. The reads are 1.08 us apart.
On the RTL and on the synthesized and final netlists of release 1.1 the run reports ``BIST_DONE read 44.7 us
after the start`` for the first run and 44.9 us for the second.

Register sequence
-----------------

The registers are those of :doc:`interface`. Each step is one SPI transaction.

.. list-table::
   :header-rows: 1

   * - step
     - transaction
     - effect
   * - 1
     - write ``CONTROL`` (0x01) = 0x0002
     - holds the core-datapath soft reset; ``PIXEL_RESET_ACTIVE`` (``STATUS`` bit 8) reads 1 once the pixel
       FIFO is in reset
   * - 2
     - write ``STATUS_CLEAR`` (0x0F) = 0x0054
     - clears ``LIMIT_ERROR``, ``BIST_DONE`` and ``BIST_REFUSED`` left by an earlier run
   * - 3
     - write ``BIST_START`` (0x06) = 0x0001
     - starts BIST, ``BIST_BUSY`` reads 1 while it runs
   * - 4
     - read ``STATUS`` (0x05) until bit 4 (``BIST_DONE``) is 1
     - about 44.6 us after step 3
   * - 5
     - read ``STATUS`` and ``BIST_FAIL`` (0x07)
     - result, see below
   * - 6
     - write ``LIMIT_ADDR`` (0x08) = 0, then ``LIMIT_LOWER``, ``LIMIT_UPPER`` and ``LIMIT_COMMAND`` = 1 for
       each of the 512 words
     - reloads the depth limits and clears ``LIMITS_INVALID``
   * - 7
     - write ``CONTROL`` = 0x0000
     - releases the datapath, which takes the next frame from its start

.. list-table:: Result of a run
   :header-rows: 1

   * - register
     - field
     - value after a passing run
     - meaning
   * - ``STATUS``
     - bit 3 ``BIST_BUSY``
     - 0
     - BIST is running
   * - ``STATUS``
     - bit 4 ``BIST_DONE``
     - 1
     - sticky, set when a run ends
   * - ``STATUS``
     - bit 5 ``BIST_PASS``
     - 1
     - the last run found no error on any macro
   * - ``STATUS``
     - bit 6 ``BIST_REFUSED``
     - 0
     - sticky, a start arrived while the soft reset was not held
   * - ``STATUS``
     - bit 0 ``LIMITS_INVALID``
     - 1
     - set when a run ends, cleared by the next limit write
   * - ``STATUS``
     - bit 2 ``LIMIT_ERROR``
     - 0
     - sticky, a limit command arrived during the run and was not performed
   * - ``BIST_FAIL``
     - bits 5:0
     - 0
     - one bit for each macro, in the order of the macro table, set when any bit of any word read from it
       differed from the expected value

``BIST_FAIL`` and ``BIST_PASS`` are cleared when the next run starts and by ``rst_n``, and they keep their
values otherwise. A macro whose bit is set has failed at least one read of the run. The run gives no
address or bit of the fault.

Soft-reset rule
---------------

``mbist`` takes a start only while ``datapath_reset`` is already high, which ``CONTROL`` bit 1 gives one
core cycle after its write has been taken. Any SPI transaction takes longer than that, so writing
``CONTROL`` in the transaction before ``BIST_START`` is enough. A start without the soft reset sets
``BIST_REFUSED`` and touches no macro, so that BIST never runs on live tables or breaks the macros' idle
cycles around ``A_BIST_EN`` during traffic. While BIST runs it holds the datapath in reset itself, so
``CONTROL`` may be cleared during the run, and the datapath is released when the run ends. A start during a
run is ignored. A limit command during a run is acknowledged without being performed, sets
``LIMIT_ERROR`` and still advances ``LIMIT_ADDR``. ``rst_n`` during a run stops it at once and leaves the
macros' contents undefined, and the run must then be repeated.

What BIST leaves behind
-----------------------

.. list-table::
   :header-rows: 1

   * - item
     - after a run
     - action
   * - depth limits (``u_limit``, 512 words)
     - every word reads 0
     - load all 512 words again, because ``LIMITS_INVALID`` clears on the first limit write and not when
       the table is complete
   * - fragment, equivalence and traceback tables
     - every word reads 0
     - none, because the datapath writes each entry before it reads it in a frame
   * - frame in progress when the soft reset was set
     - lost, as for any core-datapath soft reset
     - none, the output restarts with the next frame
   * - frame number
     - restarts at 0 after the soft reset
     - none
   * - configuration registers, counters and ``LABELS_LAST``
     - unchanged, since they are outside the soft reset
     - none

Verification
------------

The testbench's ``bist`` run (:doc:`verification`) starts BIST during traffic and expects it to be
refused, then runs it twice under the soft reset with a limit command in each run. It checks ``BIST_PASS``,
``BIST_FAIL`` = 0, ``LIMITS_INVALID``, ``LIMIT_ERROR``, limit word 0 reading 0 after the run, the datapath
held in reset although ``CONTROL`` was cleared, and a frame after the limits have been reloaded.

In the release run the sign-off gate-level simulation ran the ``bist`` run on the final netlist of
``build/flow/final.odb`` and on the synthesized netlist, each from four initial register states (three
random seeds and all ones). All eight runs passed with ``BENCH PASS`` (``build/signoff/clownfish``, check
``gatesim``, 22 of 22 items), and the run also passed on the RTL in the same sign-off run. backend_06 gave
the same result on its own database.
