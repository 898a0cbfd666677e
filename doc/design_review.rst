Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and a
second review of the plan followed. Each finding below held for the plan. The last column names the
bench run or flow run that covers it, as listed in :doc:`verification`.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 35 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Fragments sorted by plain mean depth on a surface tilted by 0.3 pixel per column put the two pieces
       of a broken line on either side of the next line, so the second piece cannot take its index.
       The order check also looked only at the previous fragment.
     - high
     - The sort key is measured from the centre of line 0's window at the fragment's first column, and
       kept between the keys of the fragments above and below it there (see S2). Each Viterbi state
       keeps the column intervals of its line.
     - bench run ``tilted``
   * - R2
     - Eight single-column reflections per column use up the 512 labels by column 62, and a 9-bit label had
       no code for an unlabelled point.
     - high
     - A fragment start gets a label only when the next column links to it. Points that never link carry
       the no-fragment flag, so column records leave one column late.
     - bench run ``reflections``
   * - R3
     - Nine states of 4 bits do not fit the 32-bit traceback word, and a path through an unassigned
       fragment could not be traced.
     - high
     - State l means line l was the last assigned. An unassigned fragment keeps the state. The choice
       index of each state fits with the sorted label in one word.
     - bench run ``noise``
   * - R4
     - A curved line inside its window at every knot has a mean outside the window at the middle and end
       knots, so a test of the mean and extent rejects it.
     - medium
     - Each point is tested against the windows as it is merged, and the fragment keeps the AND of the
       masks.
     - bench run ``curved``
   * - R5
     - Measured from a column's first link request, link and merge spans 515 to 552 cycles only because
       peaks arrive spread over the readout.
     - medium
     - Each column is linked and merged as one batch after its last pixel, and the span is measured from
       that hand-off to the column's last table write (``COLUMN_CYCLES_MAX``).
     - bench run ``workload`` (``FIGURE column_cycles``)
   * - L1
     - A shift-group multiplexer switching on ``scan_en`` while an edge is still in its delay line clocks
       G3 twice or drops an edge. Three slow steps also exceeded half the shift period.
     - high
     - ``scan_en`` changes only with ``scan_clk`` held low for a full period on each side. Groups are
       built for 0.3 ns of skew or less. A step of six delay cells is 1.45 ns fast and 3.4 ns slow, because
       every cell of the kit is 2.3 to 2.5 times slower at the slow corner. Three slow steps are 10.5 ns,
       slightly over half the period, which leaves G3 to G0 paths 8.4 to 8.8 ns, about a functional cycle.
     - bench run ``shift``, stagger measurement on the routed database
   * - L2
     - Memory BIST started during traffic breaks the macro's idle-cycle rule around ``A_BIST_EN``, runs on
       live tables and leaves the depth limits cleared.
     - high
     - BIST is refused unless the core-datapath soft reset is held. Macros are idle one cycle on each side
       of a ``bist_en`` change, checked by an assertion in each SRAM wrapper. ``LIMITS_INVALID`` marks
       the cleared limits.
     - bench run ``bist``, BIST on the final netlist
   * - L3
     - The first two bits of the first SPI transfer after reset are lost in a synchronizer, and a write is
       cleared when ``spi_cs_n`` rises before the core has taken it.
     - high
     - The shift logic is reset asynchronously by ``rst_n`` low or ``spi_cs_n`` high. A completed write is
       held outside that reset until the core acknowledges it. The minimum ``spi_cs_n`` high time is 80 ns.
     - bench runs ``resets`` and ``spi``
   * - L4
     - A soft reset of one side of the pixel FIFO corrupts the Gray pointer crossing and creates up to 24
       phantom pairs, and the pixel port kept accepting while the core was in reset.
     - high
     - Both soft resets reset both FIFO sides by request and acknowledge. The pixel port drops input in
       reset and resumes at the next rise of ``pix_fval``.
     - bench run ``resets``
   * - L5
     - A short frame after a full one reuses the table pair that the assigner still holds.
     - medium
     - A frame whose pair is still held is skipped, with a skipped flag in its frame record and a counter.
     - bench run ``labels``
   * - B1
     - SPI mode 0 with MISO launched on the falling edge leaves 0.8 ns against a pad path of at least
       5.5 ns at the slow corner.
     - high
     - MISO is launched on the rising edge and held a whole period, after one turnaround bit.
     - sign-off timing of ``spi_miso``; bench run ``spi``
   * - B2
     - In shift, paths from G3 to G0 launch about 11 ns late at the slow corner.
     - medium
     - Tighter group skew gives a smaller step, and G3 to G0 paths start at registers with little logic.
     - sign-off timing in ``shift`` at both corners
   * - B3
     - The south gap between ``u_trace`` and ``u_equiv1`` (0.03 mm2) was given cells needing 0.11 mm2.
     - medium
     - Only SPI, clock, reset and stagger logic stay in the gap. Registers and BIST move to the channel.
     - placement run, density map and layout picture
   * - B4
     - 2,000 cells of allowance for trees, hold cells and repair was too small.
     - medium
     - Units re-estimated at 27,000 cells with 5,000 of overhead, and the core sized for 0.68 mm2 of cells.
     - synthesis and placement counts in ``runs/``
   * - S1
     - One last column per line cannot tell whether two pieces overlap: a piece at columns 600 to 1023
       sorted before a piece at columns 0 to 500 of the same line is rejected as overlapping.
     - high
     - Each state keeps the intervals of up to four fragments of its line, and a new fragment is tested
       against each of them. The suggested walk back through the traceback table was not used, because
       the intervals give the exact answer within the pass's bound.
     - bench run ``tilted``
   * - S2
     - On a tilted surface with constant windows, a short line above a long one sorts before it by mean
       depth, so one of them is left unassigned.
     - medium
     - The merge engine keeps a list of the frame's fragments in depth order. Each labelled peak of the
       previous column has a place in the list, where a fragment that starts directly below it is linked,
       and each fragment's node sits at the place of one of its peaks; the places of a column follow its
       depth order, between fragments and between the branches of one fragment. A new fragment is linked
       right after the place of the peak above it, or right before the place of the peak below it. When
       the peak that holds a node ends, the node goes to the fragment's next peak, and moves past the
       peaks of other fragments that lie between, which the ended branch enclosed. In a union the later
       fragment's joined peak, with its peaks on the far side at the same place, crosses the ended
       fragments between the joined peaks. The line assigner raises each candidate's start key to the
       largest key of the candidates before it in the list that share a column with it, and sorts by key
       and then list place, so of two fragments that share columns where one lies above the other in every
       column that they share, the upper one reaches the pass first, also after an enclosure and after a
       union. A node that moves up past live peaks carries the ended nodes between the last place passed
       and it that share a column with its fragment and none with the span of the nodes that stay, so the
       order also holds where the later fragment of a union had peaks at more than one place. The carry's
       walk is not bounded by ``PEAKS``, so a column with a long walk can pass the 512-cycle budget.
     - bench runs ``case2``, ``s2``, ``s2_falling`` and ``steep_start`` (each expecting code byte 0x89),
       the frames with a side piece (each expecting code bytes 0x88 0x90) and the enclosure frames (0x89
       0xA0 or 0x98 0xA0 with a line below the fork, 0xA8 0x90 after a branch has ended) and the union
       frames (``union_passed``, ``union_passed_wide``, ``union_passed_deep``, ``union_forked``,
       ``union_forked_wide``); ``make order-check`` runs the model on random branching frames and on frames
       that fork in every column; ``make column-walk`` measures the walk's cycles
   * - S3
     - Sixteen closely spaced peaks that all match each other would give 240 union requests in one column.
     - high
     - Matches of a peak are contiguous, and each adjacent pair is requested at most once per column, so a
       column issues at most ``PEAKS`` - 1 unions. Accepted peaks are at least 24 pixels apart.
     - bench run ``dense``
   * - S4
     - A full map of 512 labels occupies the output bus for over 1,000 cycles while column records fall due.
     - high
     - Maps are sent as records of at most 32 labels with their first label and frame number, and a waiting
       column record goes before the next map record.
     - bench run ``labels``
   * - S5
     - Reloading the depth limits while the core-datapath soft reset is held, after BIST, locks up the SPI
       write path, because the depth-limit port is in that reset.
     - high
     - The depth-limit port and the SPI acknowledge path are outside the core-datapath soft reset. During
       BIST a limit command is acknowledged, not performed, and sets ``LIMIT_ERROR``.
     - bench run ``bist``
   * - S6
     - Depth windows are undefined for columns 1,009 to 1,023, after the last knot.
     - medium
     - Those columns continue the slope between knots 62 and 63, clamped to the depth range.
     - bench run ``lastknot``

Shift-group order
-----------------

Release 1.1 reverses the order of the shift groups along the datapath (:doc:`clocking`, Forward crossings).
The new assignment was reviewed in writing before the RTL was changed, by a reviewer who had only the
requirements, the plan and the two documents, and who worked each case below with figures from the kit's
Liberty. H1 to H11 are the findings on the assignment. H12 to H17 are those of a second review, of three
later changes that remove the SPI write relays, the relayed merge statistics and the copied limit answer.
The fixes are in the documents and the RTL of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 35 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The BIST drive of ``u_limit`` (G2) came from memory BIST (G1) through the wrapper's gates, and the
       macro's own address hold (up to 0.64 ns fast, 1.38 ns slow) added to the step. Setup in ``bist`` at
       slow came out between +0.7 and -0.5 ns, and shift hold at slow between -0.27 and 0 ns.
     - medium
     - The whole BIST drive passes one register on ``clk_g2``, which reaches ``u_limit`` within its group
       and the other five macros backward. The read check waits one cycle more.
     - sign-off ``slack`` in ``bist`` and ``shift``; bench run ``bist`` and gate simulation
   * - H2
     - ``bist_pass`` and ``bist_fail`` reached the control registers by no listed path. Wired into G3 they
       would span two steps, about -1.7 ns of functional slack.
     - medium
     - They and ``assigner_busy`` are read only through the SPI read multiplexer, backward into G0. No
       forward path spans two steps.
     - sign-off ``slack`` in ``func`` and ``shift``; ``make hold-cells``
   * - H3
     - Crossings ended in logic: ``pair_held`` in the frame start decision, ``bist_busy`` in command
       arbitration, the relayed ``column_cycles`` in a 16-bit compare (+0.3 to -0.2 ns at slow).
     - medium
     - ``pair_held_seen`` in the linker, the relayed ``bist_busy`` for the limit port, the maximum and the
       last label count kept in G1 with the merge engine, and copies of the limit port's pulses in G3.
     - sign-off ``slack`` in ``func`` at slow
   * - H4
     - If the relays were not cleared, pix_if's first sample after reset would come from power-up contents
       of the three-stage pipeline, a phantom frame and unknown values in the four-state run.
     - medium
     - The relays are cleared by the pixel reset like the input registers.
     - ``make four-state``; bench run ``resets``
   * - H5
     - A step needs about 1.8 ns of hold delay at fast (4.3 ns at slow), not 1.4 ns, and leaves a
       functional copy about 2.2 ns. Shift hold at slow is about as tight as at fast.
     - low
     - The documents give the figures, and hold is repaired in every mode at both corners.
     - sign-off ``slack`` in ``shift`` at fast and slow
   * - H6
     - A clock gate checks its enable whatever the scan enable, so an enable from an earlier group is a
       forward crossing.
     - low
     - No clock gate takes its enable from an earlier group.
     - sign-off ``slack`` in ``shift`` at fast
   * - H7
     - The handshakes hold only under exact wording. A ready read as the occupancy during the cycle lets
       the queue reach five entries.
     - low
     - The rules are stated as ready after the edge, no take in the two cycles after a take, and the pair
       held from the cycle after ``frame_ready``. RTL assertions check the queue bound, the take spacing,
       the agreement of the two ready copies and the pair.
     - every bench run
   * - H8
     - With two relays a rise of ``pix_fval`` in the last two pixel clocks of a hold reached pix_if after
       the hold and was taken as a frame start.
     - low
     - pix_if keeps the hold for two more pixel clocks.
     - bench run ``resets``
   * - H9
     - The SPI read path from the control registers (G3) to the SPI sample (G0) is bounded only by 40 ns in
       func, so shift at slow (about 7.6 ns) is its real limit, and the documents disagreed on its group.
     - low
     - The read multiplexer is combinational between G3 and G0, and the limit is stated.
     - sign-off ``slack`` in ``shift`` at slow
   * - H10
     - The largest group shrinks from about 3,670 to 2,760 flip-flops, but the east half of the body still
       switches on one edge, and the five G1 macros access at random in shift.
     - low
     - Stated. The shift workload is simulated again for the shift drop.
     - sign-off ``ir`` of the shift run
   * - H11
     - Figures of 1.0's trees stand in the documents: the 34.4 ns scan-in bound, the pixel input balance
       cell, the relay trees against the group skew.
     - low
     - Each is measured again on the routed database of 1.1.
     - ``make stagger``; sign-off ``clocks``; the scan-in bound in :doc:`scan`
   * - H12
     - With the SPI receive registers in G3, ``spi_mosi`` needs three steps of hold delay from its pad in
       shift, and the same delay misses capture setup at slow by 3.0 to 4.6 ns, because capture aligns the
       groups while the tester may drive the pin 9 ns after its edge.
     - high
     - The receive logic blocks ``spi_mosi`` while ``test_mode`` and ``scan_en`` are high, so only capture
       times it, with the hold delay of any pad input.
     - sign-off ``slack`` in ``shift`` and ``capture``
   * - H13
     - The documents did not say that test mode bypasses the chip-select reset of the SPI registers, so
       with ``spi_cs_n`` held high every chain through them would shift zeros.
     - medium
     - Stated. The bypass is in the RTL of 1.0 and 1.1.
     - ``make shift-sim``
   * - H14
     - The clock of the acknowledge synchronizer was not stated. On the send clock (G0) its output would
       cross three steps forward into the write logic.
     - low
     - It runs on the receive clock, in G3.
     - sign-off ``slack`` in ``shift``
   * - H15
     - The two SPI trees are not balanced to each other, and at edge 8 the send register samples the
       receive side's counter and bits of the same edge. The read path through the multiplexer is the
       longest path from G3 to G0 in shift (about 4.8 to 6.3 ns against 7.6 ns).
     - low
     - Hold is repaired in every mode; the path is stated as the limit.
     - sign-off ``slack`` in ``func`` at fast and ``shift`` at slow
   * - H16
     - The rules of the limit answer register were incomplete: refused and write commands, reset, and a
       read while a command read is pending.
     - low
     - Stated. Only a performed command read loads it, and the host reads it once ``LIMIT_BUSY`` has
       cleared.
     - bench run ``bist`` and ``spi``
   * - H17
     - The snapshot of the G1 statistics and a clear could meet in one write, and a measurement in the
       cycle of a clear can be kept or lost.
     - low
     - Snapshot and clear are writes to different addresses. A clear wins over a measurement in the same
       cycle, as in 1.0.
     - bench run ``spi``
   * - H18
     - Found by sign-off's ``crossings`` on the first release run of 1.1 (``runs/release_1.1.rst``), not by
       the reviews: the SPI write word, copied into ``write_word_g3`` every cycle, had no synchronizer
       structure (the first stage fed the register file) and no qualifier, so the listed scheme failed on
       23 bits.
     - medium
     - The word is loaded only in the cycle its toggle leaves the synchronizer and taken one cycle later;
       the crossing is listed as qualified data under that synchronizer. An SPI write takes one core cycle
       more.
     - bench (16 of 16); sign-off ``crossings``, 14 of 14, in the release run of 1.1 (fea9fcb)
