flow_03 and flow_04: constraints of the scan data inputs
========================================================

In flow_02 the whole negative slack of the placed design ended on ``SCD`` pins. flow_03 declared the
``SCD`` pins false paths in func, bist and capture, where case analysis holds ``scan_en`` low. Placement
timing then showed the logic itself, but ``signoff run --early`` on the placed database failed:

.. code-block:: text

   FAIL  constrained  31 of 33 items passed, 72 s
           fail crossings/func: core_clk to pix_clk: no bound on the paths to
           u_core.u_pix_fifo.storage[260]_reg/SCD, ...
           note: bound a crossing with set_max_delay -ignore_clock_latency; false paths and clock groups
           without -allow_paths override it

The chain links between registers of different functional clocks are clock-domain crossings in the
netlist, and a false path removed their bound. flow_04 keeps every chain link under the crossing bounds
and gives only the scan-in branches, whose delay lines are longer than a core period, a bound of one
shift period (``constraints/scan_in_branch.sdc``).

.. list-table:: Detailed placement, slow corner, func, ideal clocks
   :header-rows: 1

   * - path group
     - flow_03
     - flow_04
   * - ``core_clk``
     - +1.057 ns
     - +0.906 ns
   * - ``pix_clk``
     - +3.742 ns
     - +3.722 ns
   * - ``spi_sclk``
     - +14.399 ns
     - +8.103 ns
   * - ``out_clk``
     - -4.175 ns
     - -4.194 ns
   * - worst hold, before any hold repair
     - -0.706 ns
     - -0.709 ns
   * - early run
     - FAIL (constrained)
     - PARTIAL (lock, constrained, exceptions and sdc pass)

flow_04 also ran on the linker, merge engine and memory ports as committed, after their scan enables were
wired. The ``out_clk`` group misses because the forwarded clock is ideal before the clock tree, so the
divider register and the pad on its path are not counted, while the data's are. It is judged after the
clock tree is built. Hold is repaired at the clock tree stage.

.. image:: flow_04_placement.png
