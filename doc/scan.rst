Scan
====

Every flip-flop of Clownfish-SLP is a scan flip-flop of the kit, and all 7,529 of them lie on eight chains.
Chain k shifts in on ``pix_data[k]`` and out on ``out_data[k]`` while ``test_mode`` is high. In test mode
the tester's clock on ``core_clk`` clocks every register of the chip, the pixel and SPI domains included.
While shifting, the four clock groups G0 to G3 receive it one delay step after another, and each chain
runs from its G3 end to its G0 end, so every shift from one group into the next gains the stagger as
hold margin. In capture the groups are aligned as in functional operation. Clock gates take ``scan_en``
on their test enable, so every register is clocked while shifting.

The chains are built by the flow and not by the RTL. The tables of chains, steps, arrivals, scan-in cells
and the shift simulation below belong to the routed design of run release_1.5 (``runs/release_1.5.rst``,
commit 6c65b8f), and each names the report it comes from, so that a later run can replace it:
``scripts/doc_tables/scan_tables.py`` writes them from a build folder's reports for a named run.

Test pins
---------

.. list-table:: Pin values by mode
   :header-rows: 1

   * - pin
     - func
     - bist
     - shift
     - capture
   * - ``test_mode``
     - 0
     - 0
     - 1
     - 1
   * - ``scan_en``
     - 0
     - 0
     - 1
     - 0
   * - ``rst_n``
     - 1 (0 resets the chip)
     - 1
     - 1
     - pattern input, timed like the other inputs
   * - ``spi_cs_n``
     - SPI chip select
     - SPI chip select (BIST is started over SPI)
     - 1
     - 1
   * - ``core_clk``
     - core clock, 115 MHz
     - core clock, 115 MHz
     - scan clock, 20 ns period or longer
     - scan clock, 20 ns period or longer
   * - ``pix_clk``, ``spi_sclk``
     - pixel and SPI clocks
     - pixel and SPI clocks
     - unused, held constant
     - unused, held constant
   * - ``pix_data[7:0]``
     - pixel data
     - pixel data, dropped while BIST runs
     - scan inputs of chains 0 to 7
     - pattern inputs
   * - ``pix_data[15:8]``, ``pix_fval``, ``pix_lval``, ``spi_mosi``
     - functional inputs
     - functional inputs
     - any value
     - pattern inputs
   * - ``out_data[7:0]``
     - output bus
     - output bus
     - scan outputs of chains 0 to 7
     - scan outputs (chain tails)
   * - ``out_clk``
     - forwarded clock
     - forwarded clock
     - data of the divider register, which is on a chain
     - data of the divider register
   * - ``out_valid``, ``spi_miso``
     - functional outputs
     - functional outputs
     - low
     - low

``test_mode`` moves the pixel domain and the SPI receive registers onto G3, the pixel relay stages onto G1
and G2, and the pixel input registers and the SPI send register onto G0,
switches the scan-out multiplexers onto the chain tails, forces ``out_valid`` and ``spi_miso`` low, and
bypasses the reset synchronizers, so that ``rst_n`` reaches every register directly. ``scan_en`` switches
the scan flip-flops to ``SCD``, enables every clock gate and, together with ``test_mode``, staggers the
groups. The bist mode is functional operation while memory BIST runs, as :doc:`bist` describes.

Chains
------

.. list-table:: Chains of release_1.5 (``build/flow/reports/scan_chains.rpt``)
   :header-rows: 1

   * - chain
     - length
     - G3, G2, G1, G0
     - scan in
     - scan out
     - first register (G3)
     - last register (G0)
   * - 0
     - 955
     - 205, 233, 369, 148
     - ``pix_data[0]``
     - ``out_data[0]``
     - ``u_core.u_peak_finder.item_depth[55]_reg``
     - ``u_core.u_out_formatter.out_data[1]_reg``
   * - 1
     - 955
     - 206, 232, 368, 149
     - ``pix_data[1]``
     - ``out_data[1]``
     - ``u_core.u_peak_finder.stall_reg``
     - ``u_core.u_out_formatter.out_data[0]_reg``
   * - 2
     - 955
     - 206, 233, 368, 148
     - ``pix_data[2]``
     - ``out_data[2]``
     - ``u_core.u_spi_slave.edge_count[2]_reg``
     - ``u_core.u_out_formatter.out_data[2]_reg``
   * - 3
     - 956
     - 206, 233, 369, 148
     - ``pix_data[3]``
     - ``out_data[3]``
     - ``u_core.u_spi_slave.write_data[1]_reg``
     - ``u_core.u_out_formatter.out_data[3]_reg``
   * - 4
     - 955
     - 206, 233, 368, 148
     - ``pix_data[4]``
     - ``out_data[4]``
     - ``u_core.u_pix_fifo.storage[69]_reg``
     - ``u_core.u_out_formatter.out_data[4]_reg``
   * - 5
     - 955
     - 206, 232, 368, 149
     - ``pix_data[5]``
     - ``out_data[5]``
     - ``u_core.u_peak_finder.build_depth[233]_reg``
     - ``u_core.u_out_formatter.out_data[5]_reg``
   * - 6
     - 955
     - 206, 232, 368, 149
     - ``pix_data[6]``
     - ``out_data[6]``
     - ``u_core.u_pix_fifo.storage[127]_reg``
     - ``u_core.u_out_formatter.out_data[6]_reg``
   * - 7
     - 955
     - 206, 232, 368, 149
     - ``pix_data[7]``
     - ``out_data[7]``
     - ``u_core.u_pix_if.write_word[3]_reg``
     - ``u_core.u_out_formatter.out_data[7]_reg``

Scan input k enters at pad ``u_pad_pix_data_<k>`` and passes the chain's scan-in delay cells to the first
register. Scan output k leaves the last register for pin ``A1`` of ``u_core.u_scan_out_<k>.u_mux`` and pad
``u_pad_out_data_<k>``. No chain inverts its data, so the bit applied to ``pix_data[k]`` for shift edge n is
strobed on ``out_data[k]`` before edge n + L, where L is the chain's length. The last register of each chain
is the G0 register nearest to its scan-out multiplexer, which keeps the scan-out path within its 8 ns
output budget. Which registers a chain holds, and in what order, is decided at placement and changes from
run to run.

Shift and capture protocol
--------------------------

Every test pin is timed against the rising edge of ``core_clk`` at its pad, which the constraints call
``scan_clk`` (``constraints/clocks_test.sdc`` and ``constraints/ports_test.sdc``). In shift the registers
of each group are clocked by that group's clock, ``scan_clk_g0`` to ``scan_clk_g3``, generated from
``scan_clk`` at the group multiplexers (:doc:`clocking`).

.. list-table:: Tester cycle
   :header-rows: 1

   * - item
     - value
   * - period
     - 20 ns or longer (50 MHz at most), rising edge at 0 ns and falling edge at half the period
   * - inputs, scan inputs and ``rst_n`` in capture
     - change from 0 ns to 9 ns after the rising edge
   * - outputs and scan outputs
     - valid from 12 ns after the rising edge (8 ns before the next one) until the next rising edge
   * - ``scan_en``
     - changes only while ``core_clk`` is held low, at least 20 ns after its last falling edge and at least
       20 ns before its next rising edge
   * - ``test_mode``
     - static, changed only while ``rst_n`` is low and ``core_clk`` is held low
   * - ``rst_n``
     - high throughout shift
   * - ``spi_cs_n``
     - high throughout test mode

A test runs as follows.

#. With ``rst_n`` low, ``scan_en`` low, ``spi_cs_n`` high and ``core_clk`` low, raise ``test_mode``.
   The shift simulation then holds ``rst_n`` low for 100 ns.
#. Release ``rst_n``. In test mode it is taken without synchronizer by every register.
#. Raise ``scan_en`` by the rule above and shift L cycles, L being the longest chain (956 in release_1.5).
#. Lower ``scan_en`` by the rule above and apply the capture cycles with the groups aligned.
#. Raise ``scan_en`` and shift the response out while the next pattern goes in.

The stagger multiplexers switch without glitch protection, so ``scan_en`` must not change while a delay
line still carries an edge, and the pixel and SPI clock multiplexers switch on ``test_mode`` alike.
``scan_en`` and ``test_mode`` are constants in the constraints of each test mode, so their timing rests on
these rules and not on the input budget. ``rst_n`` clears every register asynchronously in test mode, so a
change while shifting would corrupt the chains, and ``constraints/shift.sdc`` holds it at 1. In capture it
is timed like the other inputs, so a pattern may pulse it, and the eight ``reset_delay_*`` cells after its
pad let its release meet removal against the capture clock (:doc:`clocking`).

``spi_cs_n`` is held high, which is the SPI idle state, through shift and capture. It reaches the
asynchronous reset of the ``spi_slave`` shift registers through the gate
``shift_rst_n = rst_n & (test_mode | ~spi_cs_n)``, which ``test_mode`` disables logically. Static timing
cannot see that in capture, where ``rst_n`` is not constant, and it times ``spi_cs_n`` as a reset that
changes with the tester's inputs. ``constraints/capture.sdc`` therefore states the value as case analysis
(``spi_cs_n`` at 1), and ATPG must treat ``spi_cs_n`` as a pin constrained to 1. In shift the case analysis
on ``rst_n`` already makes the gate constant.

Shift stagger
-------------

The stagger and group skew below were measured by ``make stagger`` on the routed database of run
release_1.5 (``build/flow/final.odb``) with the parasitics that the final stage extracts at each corner, as
sign-off extracts them, and are copied from ``build/stagger/stagger.txt``. The method and the definitions
are given in :doc:`verification`. A step is the hold margin that a path from one group into the previous
group gains. The bars are 1.0 ns for a step at the fast corner and 0.6 ns for the skew of a group.

.. list-table:: Steps in shift, ns (release_1.5)
   :header-rows: 1

   * - step
     - fast_1p32V_m40C
     - slow_1p08V_125C
   * - G0 to G1
     - 1.185
     - 2.825
   * - G1 to G2
     - 1.069
     - 2.479
   * - G2 to G3
     - 1.078
     - 2.453

.. list-table:: Clock arrival at the registers in shift, ns (release_1.5)
   :header-rows: 1

   * - group
     - registers
     - fast, earliest to latest
     - fast, skew
     - slow, earliest to latest
     - slow, skew
   * - G0
     - 1,188
     - 1.524 to 1.892
     - 0.207
     - 3.836 to 4.595
     - 0.354
   * - G1
     - 2,946
     - 3.059 to 3.552
     - 0.171
     - 7.377 to 8.511
     - 0.358
   * - G2
     - 1,860
     - 4.456 to 5.110
     - 0.185
     - 10.606 to 12.090
     - 0.367
   * - G3
     - 1,647
     - 5.874 to 6.671
     - 0.178
     - 13.812 to 15.588
     - 0.321

Every step passes at the fast corner, the step from G2 to G3 with no margin (1.000 ns), and every group's
skew passes at both corners. G0 spreads 0.525 ns at slow because the shift balance round leaves the pixel
input registers early in G0 (:doc:`clocking`). The earliest arrival
is the early-derated arrival and the latest the late-derated one. The groups include the SPI and pixel
registers that test mode hangs from their trees, and every register of a group takes that group's clock
(``scan_clk_g0`` to ``scan_clk_g3``).

Scan-in branches
----------------

The first register of every chain is in G3, whose clock arrives three steps after G0, while the tester's
inputs may change right at the clock edge (0 ns minimum input delay). The scan-in branch of each chain
therefore carries a hold delay. Scan stitching places 18 ``sg13g2_dlygate4sd3_1`` cells
(``scan_in_delay_<k>_0`` to ``scan_in_delay_<k>_17``), as many as the stagger line holds ahead of G3, along
the line from the pad to the first register, so that the branch delay follows the stagger from corner to
corner. The delay cells form a branch of their own beside the functional input. Hold repair adds cells
on the branch. It also adds cells between the pad and the branch point for the pixel input register of
the same pad, which is in G0 in test mode, and those shared cells delay the functional pixel input as
well.

.. list-table:: Cells on the scan-in paths, counted in the final database of release_1.5 (``make scan-in-cells``)
   :header-rows: 1

   * - chain
     - ``scan_in_delay_*`` cells
     - repair cells on the branch
     - cells shared with the pixel input
   * - 0
     - 18
     - 4
     - 7
   * - 1
     - 18
     - 8
     - 5
   * - 2
     - 18
     - 10
     - 5
   * - 3
     - 18
     - 10
     - 5
   * - 4
     - 18
     - 9
     - 4
   * - 5
     - 18
     - 10
     - 5
   * - 6
     - 18
     - 9
     - 5
   * - 7
     - 18
     - 9
     - 5

The counts follow the netlist from each pad: the shared cells lie between the pad and the point where the
scan-in branch leaves the pixel input, the repair cells between that point and the first register, beside
the ``scan_in_delay_*`` cells. Since release 1.0 the last ECO round repairs hold with the functional setup of
the pixel inputs in view, and a delay cell on the pixel input registers' functional clock gives that setup
more room at the slow corner (:doc:`clocking`).

Bound in func, bist and capture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``scan_en`` low every scan flip-flop takes ``D``, so nothing is captured from a scan-in branch in func,
bist and capture. The timer still times the branch, with an aligned capture clock against which its hold
delay cannot meet setup. ``constraints/scan_in_branch.sdc`` bounds it instead by
``set_max_delay -ignore_clock_latency`` through the outputs of the ``scan_in_delay_*`` cells, and the bound
stands for the shift timing of the same branch. In shift the branch's data must arrive within the shift
period after the launching edge plus the clock's arrival at the chain's first register, less setup and
uncertainty. The earliest clock arrival at any G3 register in shift at the slow corner is the tree's
insertion delay to G0 plus three stagger steps. The bound ignores clock latency, so that arrival is added to
the period. The timer takes the register's setup time off a maximum-delay bound but not the clock
uncertainty (the capture reports of backend_06 show this), so the shift uncertainty is taken off in the
bound itself. The sum is rounded down to 0.1 ns.

.. list-table:: Bound on the scan-in branches (arrival from the trees of 7da5ef0)
   :header-rows: 1

   * - term
     - ns
     - source
   * - shift period
     - 20.0
     - ``constraints/clocks_test.sdc``
   * - setup uncertainty of ``scan_clk``
     - -0.6
     - ``constraints/clocks_test.sdc``
   * - earliest clock arrival at a G3 register in shift, slow corner
     - 13.908
     - ``build/stagger/stagger.txt``, slow shift G3 ``early_min``
   * - bound, from 13.8 ns of arrival
     - 33.2
     - ``constraints/scan_in_branch.sdc``

The bound must not exceed the sum, or capture would accept a branch that fails in shift. Release 1.0 used
34.4 ns, derived from the 15.006 ns of backend_06 (15.093 ns in backend_08). In 1.1 the chains begin in G3
behind the clock root buffer and the new balance, and the earliest G3 arrival fell to 14.113 ns
(backend_11), so the bound was derived again in the same way from 14.0 ns: 33.4 ns. The RTL change of
3655c91 and the balance round of 7da5ef0 gave new trees, on which ``make stagger`` read 13.908 ns (the
third release attempt in ``runs/release_1.1.rst``), below the 14.0 ns that 33.4 ns needs. The bound is
derived again from 13.8 ns, rounded down to a whole 0.1 ns and one step further, since the change is itself
an input of placement and a rebuild gives nearly, not exactly, the same trees: 20.0 - 0.6 + 13.8 = 33.2 ns.
A run whose earliest G3 arrival at the slow corner falls below 13.8 ns needs the bound derived again;
``make stagger`` reports the arrival, and the release record gives it.

Release 1.5 is not such a run: ``make stagger``
reads an earliest G3 arrival of 13.812 ns at slow, 0.012 ns above the 13.8 ns from which 33.2 ns is
derived, so the bound holds as it is. In shift the branch's worst setup slack at slow is +4.194 ns and in
capture every test input has at least +2.549 ns (``make port-budgets``, release_1.5).

Shift simulation
----------------

``make shift-sim`` runs every chain of a netlist written from a database (``SHIFT_ODB``, by default the
database of detailed placement). It traces each chain in the netlist from its scan-out multiplexer back to
its scan-in pad and compares the lengths with the chain report, and then simulates the netlist without
delays under the protocol above, with ``spi_cs_n`` high throughout. The method is described in
:doc:`verification`.

.. list-table:: Checks of the shift simulation
   :header-rows: 1

   * - check
     - requirement
   * - chain trace
     - every scan flip-flop on exactly one chain, only buffers, inverters and delay cells between them, and
       each length equal to the chain report's
   * - load, 3,000 shift edges of random data
     - from edge L on, ``out_data[k]`` carries the bit applied exactly L edges earlier
   * - capture, one edge with ``scan_en`` low
     - the response differs both from one more shift and from no clock at all
   * - unload, 2,000 shift edges of new data
     - the same check as in the load, after the response
   * - throughout
     - ``out_valid`` and ``spi_miso`` low
   * - activity
     - at least 95% of the netlist's pins annotated from the run's SAIF

.. list-table:: ``make shift-sim SHIFT_ODB=build/flow/final.odb`` in release_1.5 (``build/own-sims/shift/run.log``)
   :header-rows: 1

   * - chain
     - length
     - bits checked
     - wrong bits
     - captured bits changed against one more shift, against no clock
   * - 0
     - 955
     - 3,090
     - 0
     - 469, 159
   * - 1
     - 955
     - 3,090
     - 0
     - 449, 211
   * - 2
     - 955
     - 3,090
     - 0
     - 460, 106
   * - 3
     - 956
     - 3,088
     - 0
     - 489, 165
   * - 4
     - 955
     - 3,090
     - 0
     - 466, 136
   * - 5
     - 955
     - 3,090
     - 0
     - 457, 237
   * - 6
     - 955
     - 3,090
     - 0
     - 437, 121
   * - 7
     - 955
     - 3,090
     - 0
     - 447, 186

The run ended with ``SHIFT PASS``, and 144,567 of 144,567 pins were annotated with its activity. The
simulation has no delays, so it shows the connection and order of the chains and the capture, and the
timing of shift rests on static timing and the stagger measurement.

Scan insertion
--------------

Scan flip-flops
~~~~~~~~~~~~~~~

``flow/scan_replace.tcl`` runs after macro placement and before the power grid. It replaces each
flip-flop by the kit's scan version and keeps its instance name, connections, place and orientation.

.. list-table::
   :header-rows: 1

   * - flip-flop
     - scan version
   * - ``sg13g2_dfrbp_1``, ``sg13g2_dfrbp_2``
     - ``sg13g2_sdfrbp_1``, ``sg13g2_sdfrbp_2``
   * - ``sg13g2_dfrbpq_1``, ``sg13g2_dfrbpq_2``
     - ``sg13g2_sdfrbpq_1``, ``sg13g2_sdfrbpq_2``

The scan versions load ``SCD`` when ``SCE`` is high. ``SCE`` is connected to the core side of pad
``u_pad_scan_en``. Until the chains are stitched, ``SCD`` is connected to the flip-flop's own output, so
that no constant net of several thousand pins pulls the global placement together. Any other kind of
flip-flop stops the flow, because the kit has no scan version of it. The script prints the number of
flip-flops replaced.

Stitching
~~~~~~~~~

``flow/scan_stitch.tcl`` runs after global placement. It finds the shift group of each flip-flop by
following its clock pin back through buffers and clock gates (``GCLK`` to ``CLK``) to a net that a cell of
``u_core.u_clock_ctrl`` drives. The roots are ranked by the number of delay cells ahead of them, which are
0, 6, 12 and 18 for G0 to G3. In test mode ``pix_clk_int`` and ``spi_clk_receive`` follow ``clk_g3`` and
belong to G3, ``pix_clk_relay1`` and ``pix_clk_relay2`` follow ``clk_g1`` and ``clk_g2``, and
``pix_clk_in`` and ``spi_clk_int`` have none and belong to G0.

The registers of each group are cut into eight parts of given sizes by recursive cuts across the longer
side of their placed area. The parts are matched to the chains, nearest first, and each part is ordered
from the chain's previous register by nearest neighbour and shortened by 2-opt over a window of 25
registers. G0 is cut last, into the sizes that make the eight totals equal.

Synchronizers and reset synchronizers keep their stages together. A ``first_stage`` register is always
followed on its chain by the register that it feeds, so its output reaches only the next stage and no
chain ends on it. The tie that held ``A1`` of a scan-out multiplexer is removed once nothing else uses it.

The script stops with an error when a group is missing, a clock comes from anything other than a group
root, a synchronizer's first stage feeds more than one register, or the chains differ by more than 1%.
It writes the chain report ``scan_chains.rpt`` to the flow's report folder.

.. list-table:: Chain report
   :header-rows: 1

   * - column
     - meaning
   * - ``length``
     - registers on the chain
   * - ``groups``
     - registers in each group, in chain order
   * - ``wire_um``
     - Manhattan length from the pad through every register to the scan-out multiplexer
   * - ``tail_um``
     - Manhattan length from the last register to the scan-out multiplexer
   * - ``head``, ``first``, ``last``, ``tail``
     - scan-in pad and its delay cells, first and last register, scan-out multiplexer pin

Floorplan and scan check
------------------------

``scripts/check_floorplan.tcl`` holds a placed database and the flow settings (``flow/settings.tcl``) to the
floorplan and scan targets. It is run from the project root on the database of detailed placement, because
global placement still leaves cells up to about 30 um inside the reserved corner until they are legalized.
It prints one line for each miss and exits with 1 if there is any.

.. code-block:: sh

   openroad -exit -no_init -db build/flow/4_detail.odb scripts/check_floorplan.tcl

W and H are the sides of the core rectangle and the reserved corner is the rectangle from
(x0 + W/2, y0 + 2H/3) to its northeast corner.

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - utilization
     - standard cells and macros over the L-shaped core lie within ``utilization_min`` to
       ``utilization_max`` of the flow settings
   * - reserved corner
     - no row, placed cell, signal wire or supply strap shares area with it
   * - pad edges
     - pixel pads on the west or the north-west end of the north, output pads on the east, SPI, clock,
       reset and test pads on the south, with the edge taken as the die edge nearest to the pad
   * - pad slots
     - no pad whose centre lies beyond the reserved corner's west edge on the north side or beyond its
       south edge on the east side
   * - macros
     - the pins of ``u_limit``, ``u_equiv0`` and ``u_frag0`` face south, those of ``u_trace``, ``u_equiv1``
       and ``u_frag1`` face north, and the channel lies between the two rows
   * - routing layers
     - ``max_routing_layer`` is Metal5 and ``min_routing_layer`` is Metal1 or Metal2, in the settings and in
       the database, and no signal wire lies on another layer
   * - flip-flops
     - every flip-flop is a scan flip-flop
   * - chains
     - eight chains from ``pix_data[k]`` through at least one delay cell to ``out_data[k]``'s scan-out
       multiplexer, holding every scan flip-flop, within 1% of each other in length, in group order G3,
       G2, G1, G0, none ending on a ``first_stage`` register

The check reads each register's group from the clock control multiplexer that roots its clock
(``u_mux_g0`` to ``u_mux_g3``, ``u_mux_pix`` and ``u_mux_spi_receive`` for G3, ``u_mux_pix_relay1`` for G1,
``u_mux_pix_relay2`` for G2, ``u_mux_pix_in`` and ``u_mux_spi`` for G0), so it does
not share the stitching script's way of ranking the roots.

``tests/cases/floorplan_faults.tcl`` shows that the check fails. It turns ``u_frag1`` so that its pins face
the die edge, exchanges the pads of ``spi_miso`` and ``out_data[0]``, moves the pad of ``out_valid`` into
the last slot of the east side, and cuts twenty registers out of chain 0. It writes the result to
``build/scan/check/floorplan_faults.odb``, on which the check must exit with 1 and name each fault.
``make check-floorplan-faults`` runs it.
