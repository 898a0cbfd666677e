Clocks, resets and test modes
=============================

Clownfish-SLP has three clock pads and one forwarded clock. The core clock drives four shift groups, G0 to G3, whose roots are multiplexers in ``clock_ctrl``. In functional operation and in scan capture the four roots take the core clock directly and the trees are balanced as one. While shifting, group k takes the core clock after k steps of a delay line, so that the groups shift one after the other. In test mode the pixel domain and the SPI receive registers are switched onto G3, the pixel input registers and the SPI send register onto G0, the two pixel relay stages onto G1 and G2, and the tester then times every register from the core clock pad.

Clocks
------

.. list-table::
   :header-rows: 1

   * - SDC name
     - source
     - period (ns)
     - modes
     - reaches
   * - ``core_clk``
     - pad ``core_clk``
     - 8.6956
     - func, bist
     - ``clk_g0`` to ``clk_g3``
   * - ``pix_clk``
     - pad ``pix_clk``
     - 10.0
     - func, bist
     - ``pix_clk_int``
   * - ``spi_sclk``
     - pad ``spi_sclk``
     - 40.0
     - func, bist
     - ``spi_clk_int``
   * - ``out_clk``
     - port ``out_clk``, core clock divided by two
     - 17.3912
     - func, bist
     - the output bus only
   * - ``scan_clk``
     - pad ``core_clk``
     - 20.0
     - shift, capture
     - every register

The functional clocks are mutually asynchronous. The units are assigned to the groups against the data
flow, so that the wide streams (the peak list, the link requests, the windows and both record streams) run
from a later group to an earlier one in shift.

.. list-table::
   :header-rows: 1

   * - clock
     - units
   * - ``clk_g0``
     - output formatter
   * - ``clk_g1``
     - merge engine, line assigner, equivalence, fragment and trace ports, memory BIST, five SRAMs
       (``u_frag0``, ``u_frag1``, ``u_equiv0``, ``u_equiv1``, ``u_trace``), merge statistics of the
       register file
   * - ``clk_g2``
     - linker, limit port and ``u_limit``, relay stages of memory BIST
   * - ``clk_g3``
     - pixel FIFO read side, peak finder, control registers
   * - ``pix_clk_int``
     - pixel interface and FIFO write side (G3 in test mode)
   * - ``pix_clk_relay1``, ``pix_clk_relay2``
     - pixel relay stages (G1 and G2 in test mode)
   * - ``pix_clk_in``
     - input registers of the pixel interface (G0 in test mode)
   * - ``spi_clk_receive``
     - SPI receive and write registers (G3 in test mode)
   * - ``spi_clk_int``
     - SPI send register (G0 in test mode)

Forward crossings
-----------------

A path from an earlier group into a later one must carry the stagger between them as hold delay in shift,
because the kit's scan flip-flops and clock gates check ``D`` and ``GATE`` whatever the scan enable. One
step needs about 1.8 ns of hold delay at the fast corner, since the group spread, the derates and the hold
uncertainty add to the 1.45 to 1.50 ns of the step itself. The same delay cells give about 4.3 ns at the
slow corner, which leaves a functional path about 2.2 ns for wire and logic in a core cycle. Every forward
path therefore crosses exactly one step, starts at a register and ends at a register or macro pin of the
later group with at most a load multiplexer between, and a signal that a protocol uses widely is first
copied into one register. No clock gate takes its enable from an earlier group.

.. list-table::
   :header-rows: 1

   * - crossing
     - bits
     - endpoint
   * - pixel input registers (G0) to relay 1 (G1), relay 1 to relay 2 (G2), relay 2 to the pixel interface (G3)
     - 18 each
     - plain copies
   * - ``item_take``, linker (G2) to peak finder (G3)
     - 1
     - ``item_take_seen``
   * - ``request_ready``, ``frame_ready`` and ``pair_held``, merge engine and line assigner (G1) to linker (G2)
     - 4
     - ``request_ready_seen``, ``frame_ready_seen``, ``pair_held_seen``
   * - point request, line assigner (G1) to limit port (G2)
     - 11
     - pending flag and held column
   * - BIST drive, memory BIST (G1) to its relay (G2)
     - 13
     - plain copies, which drive all six macros
   * - ``bist_busy``, ``bist_done`` and ``bist_refused``, memory BIST (G1) to the BIST relay (G2)
     - 3
     - plain copies
   * - linker pulses, the limit port's pulses and the BIST relay (G2) to the control registers (G3)
     - 9
     - plain copies
   * - ``spi_mosi`` pad to the SPI receive registers (G3)
     - 1
     - blocked while shifting
   * - output formatter acknowledges (G0) to the line assigner (G1) and the linker (G2)
     - 2
     - ``group_relay``

The peak finder and the linker are one group apart, so that the item stream (258 bits) runs backward from G3
to G2. The merge engine, the line assigner and all the ports that reach the two table pairs share G1, as the
find loop needs them at the macros' pins. The limit port joins the linker in G2, because its windows (240
bits) feed the linker and the linker's requests feed the merge engine. Memory BIST is in G1 with the five
macros whose read data it captures, and its drive passes one register in G2, from which it runs backward to
those five and within the group to ``u_limit``. A macro pin's own hold (up to 0.64 ns at the fast corner)
would otherwise add to a step. The control registers are in G3, so that the configuration,
``datapath_reset`` and the FIFO reset request run backward to every unit. The SPI receive and write
registers join them in G3, so that an SPI write reaches them with no relay. ``spi_mosi`` would then cross
three steps from its pad, and no hold delay meets both shift hold and capture setup, where the groups are
aligned and the tester may drive the pin 9 ns after its edge. The receive logic therefore takes
``spi_mosi`` AND NOT (``test_mode`` AND ``scan_en``), which blocks the pin while shifting and leaves it the
hold delay of any pad input in capture. The SPI send register stays in G0 beside the output pads, and
the read path into it from the receive registers and the read multiplexer is the longest path from G3 to
G0 in shift. The
statistics of the merge engine (the maximum of ``column_cycles`` and the last label count) and their
snapshot are kept in G1, and the limit port keeps the answer to a command read. These, the BIST result
and ``assigner_busy`` are read in place by the SPI read multiplexer, which is combinational between the
registers and the SPI send register in G0, so they also run backward. That read path and every
other path from G3 to G0 must close in shift at the slow corner within about 7.6 ns (the 20 ns period less
the uncertainty, three late steps, the group spread and the derates), which is about what a functional
cycle gives.

The reassignment changes the number of registers that each shift edge clocks, not the average shift power,
so the static drop at the shift workload follows mainly the hold cells that shift toggles. The largest group
(G1) holds about 2,760 flip-flops and the five macros of the find loop and the line assigner, which make
random accesses in shift.

Clock control
-------------

Every clock multiplexer is an ``sg13g2_mux2_2`` inside the ``clock_mux`` wrapper, kept through synthesis. The stagger select is ``test_mode`` AND ``scan_en``.

.. list-table::
   :header-rows: 1

   * - instance in ``u_clock_ctrl``
     - output
     - select low
     - select high
     - select
   * - ``u_mux_g0``
     - ``clk_g0``
     - core clock
     - core clock
     - stagger
   * - ``u_mux_g1``
     - ``clk_g1``
     - core clock
     - tap 1 (one step)
     - stagger
   * - ``u_mux_g2``
     - ``clk_g2``
     - core clock
     - tap 2 (two steps)
     - stagger
   * - ``u_mux_g3``
     - ``clk_g3``
     - core clock
     - tap 3 (three steps)
     - stagger
   * - ``u_mux_pix``
     - ``pix_clk_int``
     - ``pix_clk``
     - ``clk_g3``
     - ``test_mode``
   * - ``u_mux_pix_relay1``
     - ``pix_clk_relay1``
     - ``pix_clk``
     - ``clk_g1``
     - ``test_mode``
   * - ``u_mux_pix_relay2``
     - ``pix_clk_relay2``
     - ``pix_clk``
     - ``clk_g2``
     - ``test_mode``
   * - ``u_mux_pix_in``
     - ``pix_clk_in``
     - ``pix_clk``
     - ``clk_g0``
     - ``test_mode``
   * - ``u_mux_spi_receive``
     - ``spi_clk_receive``
     - ``spi_sclk``
     - ``clk_g3``
     - ``test_mode``
   * - ``u_mux_spi``
     - ``spi_clk_int``
     - ``spi_sclk``
     - ``clk_g0``
     - ``test_mode``

G0 has no delay step, but its root is a multiplexer like the others so that all four roots have the same insertion delay when the line is bypassed. In test mode the pixel tree hangs from ``clk_g3``, the relay trees from ``clk_g1`` and ``clk_g2``, and the pixel input registers' tree and the SPI tree from ``clk_g0``, each behind one more multiplexer, so they must be balanced with those groups. The pixel domain shares G3 with the FIFO's read side because the read multiplexer lies between the FIFO storage and the read register, so that crossing could not take shift hold delay without costing functional setup. The pixel input registers stay in G0, because the pads ahead of them would otherwise need a step more of hold delay in shift, which the functional input budget cannot spare. The two relay stages carry the 18 pixel bits one step at a time, so that no pixel path holds more than one step of delay, and they delay every pixel event by two pixel clocks. They are cleared by the pixel reset like the input registers.

In functional mode the pixel input registers' tree is short (18 registers behind ``u_mux_pix_in``), so
without a correction it reaches them well before the mean arrival of the pixel domain, which takes from
the pixel bus's input setup and from the port skew bar of 0.5 ns. The flow's last ECO round therefore puts
delay cells (``clock_balance_pixin`` and ``clock_balance_pixin_1``) on the ``pix_clk`` input of
``u_mux_pix_in``. Test modes take the ``clk_g0`` input and do not pass through them. Their pads carry hold
delay for capture, where the tester may change them right at its clock edge and G0 reaches the registers
about 2.6 ns later at the fast corner, and that delay is two to three times longer at the slow corner,
where it counts against the functional input setup. On the 2,499 um die of 64388b1 the registers sit 0.60
to 0.63 ns before the domain's mean at slow and 0.25 ns at fast (extracted wires of the group balance
round), and with the single ``sg13g2_dlygate4sd2_1`` of releases 1.3 to 1.5 the pads' func setup was
0.40 ns short at slow in sign-off. ``sg13g2_dlygate4sd3_1`` followed by ``sg13g2_dlygate4sd1_1`` (about
0.87 ns at slow) puts the registers about 0.24 ns after the mean at slow and 0.13 ns at fast.

The multiplexers switch without any glitch protection. ``scan_en`` must therefore change only while the tester holds ``scan_clk`` low, for at least one full period before and after the change, so that no delay line still carries an edge when its multiplexer switches. ``test_mode`` is static.

Delay line
----------

``stagger_line`` (instance ``u_stagger``) is a chain of 18 ``sg13g2_dlygate4sd3_1`` cells, tapped after every sixth cell. The cells are instantiated directly and kept, and the flow must not resize or buffer them.

Group k+1 must be clocked at least 1.0 ns after group k at the fast corner, and each group's tree is built for 0.3 ns of skew, so a step must be at least 1.3 ns after the 5% early derate. The kit's Liberty gives the following rising-edge delays for a cell that drives the next one of the line (input transition 0.02 to 0.06 ns, load 1.6 fF without wire to 4 fF with a short wire).

.. list-table::
   :header-rows: 1

   * - corner
     - one cell (ns)
     - one step, six cells (ns)
     - three steps (ns)
   * - fast_1p32V_m40C
     - 0.24 to 0.25
     - 1.45 to 1.50
     - 4.4 to 4.5
   * - typ_1p20V_25C
     - 0.35 to 0.37
     - 2.12 to 2.20
     - 6.4 to 6.6
   * - slow_1p08V_125C
     - 0.56 to 0.58
     - 3.36 to 3.49
     - 10.1 to 10.5

Six cells give 1.38 to 1.43 ns at the fast corner after the early derate, which leaves about 0.1 ns for the derates on the two trees. Five cells would give 1.15 to 1.19 ns, which is too short. Every buffer and delay cell of the kit is 2.3 to 2.5 times slower at the slow corner than at the fast one, so no other cell gives a shorter slow step for the same fast step.

At the slow corner the three steps are slightly longer than half the 20 ns shift period. Paths from G3 to G0 then have about 7.6 ns in shift after the late derate, the group spread and the 0.6 ns uncertainty, which is about the time that a functional cycle gives them. Any path into a later group, from a pad or from an earlier group, must carry at least the stagger that it crosses as hold delay. This applies to the scan-in branch of every chain, whose first register is in G3.

The delays above were computed from the Liberty tables without wire parasitics. The stagger and group skew of the built trees are measured on the routed design.

Resets
------

``rst_n`` asserts asynchronously. The core and pixel domains release it through their own ``reset_sync`` (``u_reset_core`` on ``clk_g3`` and ``u_reset_pixel`` on ``pix_clk_int``), whose two flip-flops are cleared by ``rst_n`` and then load a one, so the output ``rst_n_sync`` rises on the second rising edge of the domain clock after ``rst_n`` rises. The pixel input registers (``fval_low_pad``, ``lval_pad`` and ``data_pad`` in ``u_pix_if``) are cleared by ``rst_n`` itself, so their sample at the pixel synchronizer's release edge is real and a frame that rises in the next pixel cycle is seen to start. Their first sample after ``rst_n`` rises may be taken too close to the release, and it is never used, because the relay stages behind them are still in reset. In test mode a multiplexer in ``reset_sync`` passes ``rst_n`` straight to the output, so the tester controls reset directly and its timing is checked against ``scan_clk``. The tester holds ``rst_n`` high while shifting. In capture the tester may release ``rst_n`` at the clock edge, while the capture clock reaches the registers about 5 ns later at the slow corner, so the flow places eight delay cells (``reset_delay_*``, about 4.4 ns at the slow corner) between the ``rst_n`` pad and all its loads to meet removal. The functional release still reaches the synchronizers and the pixel input registers within its 8.6956 ns bound.

``synchronizer`` carries a level of WIDTH bits into another domain through two flip-flops per bit, cleared to zero by its ``rst_n``. Its flip-flops are the registers ``first_stage`` and ``q``, so after synthesis they are named ``first_stage[i]_reg`` and ``q[i]_reg`` under the instance. No scan chain may end on a ``first_stage`` flip-flop.

Clock gates and scan outputs
----------------------------

``clock_gate`` holds one ``sg13g2_slgcp_1``. Its test enable is tied to ``scan_en`` by every user, so all gated registers are clocked while shifting. ``scan_out_mux`` holds one ``sg13g2_mux2_2`` that drives ``y`` from ``scan_tail`` while ``test_mode`` is high. The RTL ties ``scan_tail`` low and the scan stitching connects it to the chain tail.

SRAM wrappers
-------------

``sram_512x64``, ``sram_512x16`` and ``sram_512x32`` each hold one macro, named ``u_macro``, with both ports on the same clock, ``A_DLY`` and all bit-mask pins tied high. Every macro pin is active high. ``A_WEN`` is ``enable`` AND ``write`` and ``A_REN`` is ``enable`` AND NOT ``write``, and the BIST port is driven alike. The macro allows no access in the cycle before and the cycle after a change of ``A_BIST_EN``. An assertion in each wrapper checks that ``enable`` and ``bist_enable`` are both low at the clock edge before and the edge at which a new ``bist_en`` is first sampled. Synthesis reads the RTL without assertions.

Constraints
-----------

Each mode has one entry file under ``constraints/``, which sources the shared parts by paths relative to the project root. The files are read from the root.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``func.sdc``, ``bist.sdc``, ``shift.sdc``, ``capture.sdc``
     - entry file of each mode, with its case analysis
   * - ``shift_one_clock.sdc``
     - shift with ``scan_clk`` alone, which ``shift.sdc`` sources and extends by the group clocks
   * - ``clocks_func.sdc``
     - functional clocks, their uncertainty, crossings and ``rst_n``
   * - ``ports_func.sdc``
     - functional port budgets, input transitions and loads
   * - ``clocks_test.sdc``
     - ``scan_clk`` and its uncertainty
   * - ``ports_test.sdc``
     - tester budgets, input transitions and loads
   * - ``derate.sdc``
     - 5% early and late derates on cells and nets

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - other case analysis
     - clocks
   * - func
     - 0
     - 0
     - none
     - ``core_clk``, ``pix_clk``, ``spi_sclk``, ``out_clk``
   * - bist
     - 0
     - 0
     - ``bist_en`` register of ``u_mbist`` at 1
     - ``core_clk``, ``pix_clk``, ``spi_sclk``, ``out_clk``
   * - shift
     - 1
     - 1
     - ``rst_n`` 1
     - ``scan_clk``, ``scan_clk_g0`` to ``scan_clk_g3``
   * - capture
     - 1
     - 0
     - none
     - ``scan_clk``

In the functional modes every port counts from its clock's edge at the pin. Inputs see 1.0 ns transitions at the pads and every output drives 10 pF. The output bus is timed against ``out_clk`` at its own pin, so the two pad delays cancel. In the test modes every pin except the clock has 0 to 9 ns of input delay and 0 to 8 ns of output delay against ``scan_clk``, and ``out_clk`` is an ordinary output. In shift every functional path stays timed with the real stagger of the propagated clocks.

In shift each group is a clock of its own. ``scan_clk_g0`` to ``scan_clk_g3`` are generated from
``scan_clk``, divided by one, at the output of the group multiplexers ``u_mux_g0`` to ``u_mux_g3``, and
propagated, so that each group's latency runs from the pad through its delay steps and its tree. They carry
the uncertainties of ``scan_clk``. The pixel, relay and SPI trees that hang from a group root in test mode
take that group's clock, and port delays stay on ``scan_clk`` at the pad. Sign-off then measures the port
skew of each group against the mean of that group. Capture keeps ``scan_clk`` alone, as its groups are
aligned.

With one corner loaded, the group clocks time every register and endpoint exactly as ``scan_clk`` alone
does (``make clock-groups`` compares the two on a routed database). With the slow and fast corners loaded
in one session, OpenSTA gives a generated clock's capture edge the slow corner's latency up to its source
pin at the fast corner too. The flow's sessions that load both corners (``cts_shift``, ``eco_balance``,
``eco_shift`` and the eight-scene ECO rounds) therefore read ``shift_one_clock.sdc``.

The output bus must change only on the core clock edge that takes ``out_clk`` low. The receiver's rising edge then comes half an ``out_clk`` period after each change, which the setup check sees as 8.6956 ns. The BIST enable is left free in func, so that the paths from its register to the macros are timed.

.. list-table::
   :header-rows: 1

   * - file
     - exception
     - reason
   * - ``func.sdc``, ``bist.sdc``
     - ``set_case_analysis 0`` on ``test_mode`` and ``scan_en``
     - Functional operation and BIST hold both low, so the pixel and SPI domains take their own pads and the groups are aligned.
   * - ``bist.sdc``
     - ``set_case_analysis 1`` on ``u_core.u_mbist.bist_en_reg/Q``
     - BIST holds its enable register set, so every macro takes its BIST port.
   * - ``shift.sdc``
     - ``set_case_analysis 1`` on ``test_mode``, ``scan_en`` and ``rst_n``
     - Shifting runs every domain on the staggered groups with reset held inactive, because an asynchronous reset would clear the chains.
   * - ``capture.sdc``
     - ``set_case_analysis`` 1 on ``test_mode``, 0 on ``scan_en``
     - Capture runs every domain on the aligned groups.
   * - ``clocks_func.sdc``
     - ``set_max_delay -ignore_clock_latency`` 8.6956 ns from ``core_clk`` to ``pix_clk``
     - The FIFO read pointer is Gray coded, so its bits must arrive within one period of the clock that launches them.
   * - ``clocks_func.sdc``
     - ``set_max_delay -ignore_clock_latency`` 8.6956 ns from ``pix_clk`` to ``core_clk``
     - The FIFO write pointer is Gray coded and its words are held, so the destination period bounds them.
   * - ``clocks_func.sdc``
     - ``set_max_delay -ignore_clock_latency`` 8.6956 ns from ``spi_sclk`` to ``core_clk``
     - The completed write is held and its flag synchronized, so the destination period bounds the word.
   * - ``clocks_func.sdc``
     - ``set_max_delay -ignore_clock_latency`` 40 ns from ``core_clk`` to ``spi_sclk``
     - The core holds the read word until it is shifted out, so the destination period bounds it.
   * - ``clocks_func.sdc``
     - ``set_false_path -hold`` for each of the four pairs above
     - The clocks are asynchronous, so hold has no meaning, and the maximum delay stays in force.
   * - ``clocks_func.sdc``
     - ``set_max_delay -ignore_clock_latency`` 8.6956 ns from ``rst_n``
     - The release must reach every register that ``rst_n`` clears directly within the shortest destination period.
   * - ``clocks_func.sdc``
     - ``set_false_path -hold`` from ``rst_n``
     - Removal has no meaning for an asynchronous release. The synchronizers resolve it in the core and pixel domains, the pixel input registers' first sample is not used, and ``spi_sclk`` is idle while ``rst_n`` rises.
   * - ``scan_in_branch.sdc`` (func, bist, capture)
     - ``set_max_delay -ignore_clock_latency`` 33.2 ns through the scan-in delay cells
     - ``scan_en`` is low, so nothing travels on the branch. Shift times it with the real clocks, and here it keeps the shift budget as a bound: the shift period less its setup uncertainty, plus the earliest clock arrival at a G3 register in shift at the slow corner (:doc:`scan`, Bound in func, bist and capture).
   * - ``ports_func.sdc``
     - ``set_multicycle_path -hold 1`` from ``core_clk`` to ``out_clk``
     - The output bus changes only when ``out_clk`` falls, so hold is checked against the core edge before the one that raises ``out_clk``. The bench asserts it in every run: ``out_data`` and ``out_valid`` may change only between 0.75 and 1.25 core periods after a rise of ``out_clk``.

No clock groups and no full false paths are used. The pixel and SPI domains have no path between them, so they carry no exception. A path that appears there is reported as an unbounded crossing.
