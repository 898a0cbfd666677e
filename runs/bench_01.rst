bench_01: bench, coverage and mutants on the integrated RTL
===========================================================

``make bench`` at 9c496c8 passed every run of the bench and gave the column figure:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 77 s
           note: the runs took 50 s in all; over 40 s makes gatesim and mutants slow
   figures: ... bench_column_cycles=138

Coverage on the same commit reached 97.97% of lines and 96.84% of branches (bar 90%).

``make mutants`` at 9c496c8 caught 18 of 30 in the whole-design draw and passed the control draw. The
survivors were read against the RTL. Two had a port-visible effect that the bench did not check: a
scan-out multiplexer select stuck at 0 (``out_data[4]`` carried functional data in test mode) and a limit
command refused during BIST that did not leave ``LIMITS_INVALID`` set. The bench gained a check for each,
and ``lastknot`` was cut to the 16 limit words it uses.

.. list-table::
   :header-rows: 1

   * - figure
     - 9c496c8
     - 4c2aea8
   * - whole-design draw caught
     - 18 of 30 (60%)
     - 20 of 30 (66.7%)
   * - control draw caught
     - passed
     - 16 of 20 (80%)
   * - column_cycles
     - 138
     - 138

The other survivors change only timing, state that no port shows after ``rst_n``, idle reads, or clock
delays in test mode. They are listed in the verification document (Mutants) and stay open in the pending list,
because neither the design nor the draw is changed to remove them.
