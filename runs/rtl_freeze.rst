RTL freeze
==========

The RTL is frozen at commit 794210f. Later RTL changes need a reason from a report, a review or a failing
test, and each is listed here with that reason.

The figures come from the flow's run of that commit on eight threads (``make route``, records flow_05 and
backend_05): synthesis, floorplan and detailed placement.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ``PEAKS``
     - 16
   * - synthesized standard cells
     - 33,290, of which 29,768 without ABC buffers; 7,516 flip-flops
   * - synthesized standard-cell area
     - 568,252 um2 without ABC buffers (600,828 um2 with them)
   * - placed standard cells (scan, tie and placement buffers included)
     - 33,433
   * - placed standard-cell area
     - 705,796 um2
   * - macro area (six SRAMs)
     - 550,263 um2
   * - L-shaped core
     - 2,261,726 um2 (rectangle 1,648.32 um by 1,648.08 um, reserved corner from x 1,204.32 um, y 1,477.98 um)
   * - utilization of the L-shaped core
     - 49.5% at the floorplan (synthesized cells), 55.5% at detailed placement
   * - die
     - 2,409 um by 2,409 um, 5,803,281 um2

At 52% utilization the frozen netlist's cells and macros would fill an L-shaped core whose rectangle is
1,607 um on a side. Macro row N needs 1,647.92 um, so the floorplan takes the core from the macro row
instead, and the die that 52% gives is the one above, 2,409 um by 2,409 um (5,803,281 um2), with the
core at 49.5% after synthesis.

From the freeze on, this outline is a target of its own: the limits file holds the die area at
5,803,281 um2 at most (figure ``die_area_um2``), and every later run is judged against it.

The changes that led to the freeze are in flow_05: the linker and the merge engine take data from an
earlier shift group only through plain registers, and the pixel domain is clocked from G1 in test mode
with its input registers on G0. From the freeze on, coverage of the bench on the RTL is part of CI
(``make coverage``).

Change after freeze: shift-group order (release 1.1)
----------------------------------------------------

The RTL was changed after the freeze, at 4b6eef0, to recover the area of the shift hold repair. The reason
is the census of release 1.0's hold cells (``runs/hold_cells_1.0.rst``): of 4,717 cells (76,678 um2), 2,700
sat on the forward crossings of the datapath (peak finder G1 into linker G2, linker into merge engine and
limit port G3) and 614 on the relays of the SPI write from G0 to G3, each bit that crossed a step carrying
about nine ``dlygate4sd3_1`` cells. The units now run against the data flow in shift (clocking document, section
Forward crossings), with the reviews of the plan in the design review (H1 to H17). The outline, the limits,
the interface and ``PEAKS`` are unchanged. The bench passes all 16 runs with ``column_cycles`` at 138.
Pixel events take two more pixel clocks through the relays. A BIST run takes the same number of cycles,
since only the drive of the macros passes one more register.

Change after freeze: SPI write word (release 1.1)
-------------------------------------------------

The first release run of 1.1 (``runs/release_1.1.rst``) failed sign-off's ``crossings`` check on the SPI
write word: at 4b6eef0 ``reg_file`` copied the held word into ``write_word_g3`` every cycle, a first stage
that fed the register file, so the word had neither a synchronizer's structure nor a qualifier. The word is
now loaded only in the cycle the write toggle leaves its synchronizer and taken in the next cycle, and the
crossing is listed as qualified data (design review H18). The bench passes all 16 runs with
``column_cycles`` at 138, and ``make four-state`` passes. An SPI write reaches its register one core cycle
later, well inside the SPI frame that must pass before the next write.

