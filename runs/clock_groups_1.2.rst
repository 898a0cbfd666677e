Shift group clocks against the tester clock alone
=================================================

Release 1.1 declared one clock in shift, ``scan_clk`` on the core clock pad, so sign-off's port skew
counted every shift port register from the mean arrival of all registers. The stagger puts the G0 port
registers about 5.5 ns before that mean and the first registers of the chains in G3 about 5.4 ns after it
at slow, and the ``clocks`` row stood open at 5.46 ns. Commit 5a95edd declares each group as a clock of its
own (``scan_clk_g0`` to ``scan_clk_g3``, generated from ``scan_clk`` divided by one at the output of
``u_mux_g0`` to ``u_mux_g3`` and propagated), keeps ``scan_clk``'s uncertainties on them and leaves the
port delays on ``scan_clk``. Before the flow used the new file, the routed database of release 1.1 (run
release_1.1, final database and its extracted parasitics) was timed in shift at slow and fast with both
declarations.

Comparison on the 1.1 database
------------------------------

Run groups_a: ``make clock-groups`` at commit 5a95edd with ``GROUPS_ODB`` and ``GROUPS_SPEF_PREFIX`` set to
the release_1.1 build. Each declaration is read at each corner in a session of its own with one thread
(``scripts/clock_groups/dump.tcl``), and ``scripts/clock_groups/compare.py`` compares the tables. The
stagger script then runs once with each shift declaration and its reports are compared row by row.

.. list-table::
   :header-rows: 1

   * - item
     - slow
     - fast
   * - register clock pins, each on exactly one group clock
     - 7,535 (G0 1,188, G1 2,820, G2 1,880, G3 1,647)
     - the same
   * - largest difference of early or late arrival, rise or fall
     - 0.1 ps
     - 0.1 ps
   * - endpoints of the tester clock alone
     - 16,390
     - 16,390
   * - setup and hold slacks equal within 1 ps
     - 32,780 of 32,780
     - 32,780 of 32,780
   * - slacks kinder or worse
     - none
     - none
   * - endpoints only under the group clocks
     - 4, the ``A1`` inputs of the group multiplexers, untimed in both
     - the same

The stagger report (56 rows, steps 1.027, 1.119 and 1.141 ns at fast, group skew at most 0.247 ns at fast
and 0.371 ns at slow) is the same under both declarations, and ``make stagger`` now checks that every
register of a group takes that group's clock. No register or endpoint came out kinder, so the declaration
stands.

The comparison was seen to fail on a bad declaration (``make clock-groups-fault``): the group clocks with
``set_clock_latency -source 0`` on ``scan_clk_g1`` moved 11,280 arrivals by up to 5.81 ns and made 744
endpoints kinder, among them ``u_core.u_ack_relay.q_g1[0]_reg/D`` whose hold slack read 4.925 ns against
0.588 ns.

Sessions with both corners
--------------------------

In a session that loads the slow and fast corners together, as the flow's shift stages do, the same
database read G3 hold at fast as -7.03 ns (against +0.052 ns with ``scan_clk`` alone), and slow hold as
-4.64 ns. The path report shows the cause: the capture edge of ``scan_clk_g3`` at fast reaches the
multiplexer output at 11.79 ns, the slow corner's latency through the delay line, while the launch edge
reaches it at 4.54 ns. OpenSTA computes a generated clock's source latency once for all corners of the
session. The stages that load both corners (``cts_shift``, ``eco_balance``, ``eco_shift`` and the
eight-scene ECO rounds of ``flow/modes.tcl``) therefore read ``constraints/shift_one_clock.sdc``, which is
release 1.1's shift declaration, and time every register and endpoint alike by the table above. ``make
timing``, ``make stagger``, ``make hold-cells``, the hand-off SDC and sign-off read ``constraints/shift.sdc``
one corner a session.

Sign-off on the 1.1 database
----------------------------

Run groups_b: ``signoff run signoff/clownfish.toml --only clocks,slack`` on the release_1.1 build with the
constraints of 5a95edd. ``slack`` passes 78 of 78 items. ``clocks`` passes every item and reports only that
nothing fails under the old ``clownfish:clocks`` row, which was then removed.

.. list-table:: Shift port skew by group (bar 0.6 ns, 3% of 20 ns)
   :header-rows: 1

   * - corner
     - ``scan_clk_g0``, 27 port registers
     - ``scan_clk_g3``, 8 port registers
   * - slow
     - 0.179 ns (mean 4.344 ns)
     - 0.120 ns (mean 14.778 ns)
   * - typical
     - 0.086 ns
     - 0.076 ns
   * - fast
     - 0.037 ns
     - 0.049 ns

G1 and G2 hold no port register. Capture keeps ``scan_clk`` alone and reads 0.291 ns at slow, as before.
Run groups_c, ``signoff run --early`` on the release_1.1 placement with the same constraints, passes
``constrained``, ``exceptions`` and ``sdc``.
