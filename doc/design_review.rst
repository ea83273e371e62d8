Design review
=============

The plan was reviewed before design work, with only the requirements and the
plan as input, by working concrete cases through it. Only faults shown by a
failing case were kept. A second review of the plan and the requirements added
the R2 cases. The change to one compare-exchange level a cycle (DR-8) was
reviewed the same way and added R3-1; that review also worked the latency
budget, the row-buffer slack, every unit that counts on the sort latency, and
the cleared landing flops through word reads, table accesses, aborted rows and
resets, and found no fault there. Each fault and its fix are
below, with the test or run that covers it. Bench runs are named by their
plusargs (design.json).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A floor shift with w = 6 on a column alternating 98 and 102 ADU leaves the offset 2 ADU low, so dark pixels sit high and the hit threshold is in effect lowered.
     - medium
     - Round the step. The rounding term is now the bit-reversed low w bits of a row count (R2-2), which removes the dead band too.
     - bench +test=pixels (columns converging from above and below, against the model's pixels case)
   * - DR-2
     - At rx_clk +100 ppm with 16 stall cycles in every row the backlog grows 0.027 cycles a row, and the 270 cycles of buffer slack are gone after about 10,000 rows.
     - high
     - Each frame must hold a shielded row (not sent east) or leave a frame gap 128 cycles longer than the row blanking
     - model/occupancy.py (three 4096-row frames); bench +test=stalls (16 stalls every row at +100 ppm)
   * - DR-3
     - A frame ending in shielded rows learns its end long after its last image row has left, so no beat has out_frame_end.
     - high
     - Shielded rows stand only at the head of a frame. A shielded row after an image row is a sync error.
     - bench +test=sync_errors (trailing shielded row)
   * - DR-4
     - apb_rst_n held 20 ns: the slave raises req before its own reset arrives, and the core carries it out after leaving reset. core_rst_n alone performs a write that the master saw end with PSLVERR.
     - high
     - After any reset and after a PSLVERR ending, each side waits to see the other's signal low. Every reset lasts at least 40 ns.
     - bench +test=reset_apb, +test=reset_core and +test=reset_all (resets at 40 ns in each cycle of an APB transfer)
   * - DR-5
     - Synthesis-inferred clock gates tie SE low, so register- file flops shift out of order.
     - high
     - Every clock gate is a cce_clock_gate instance with SE on scan_en. Synthesis infers none.
     - flow/scripts/check_floorplan.py and check_chains.py in CI (every ICG's and scan flop's SE on scan_en); the scan shift simulation through every chain of the final netlist (flow/scripts/scan_shift.py, make signoff)
   * - DR-6
     - core_rst_n during a stall: the output group's gate is closed, so its flops miss the reset and a stale beat leaves after it.
     - high
     - Each gate's enable includes its group's synchronous reset.
     - bench +test=reset_core (reset during a stall); the four-state reset simulation of the synthesized netlist with out_ready held low (flow/scripts/reset_xcheck.py, make signoff)
   * - DR-7
     - A frame-end code corrupted on one lane leaves the frame open for good, so IDLE never comes and every table access ends with PSLVERR.
     - medium
     - An open frame also ends on a frame-start code, on rx_rst_n or after FRAME_TIMEOUT, with a sync error. The timeout is a register (R2-1).
     - bench +test=sync_errors (corrupted end code, then ENABLE cleared, IDLE and a table access)
   * - DR-8
     - Three compare-exchange levels a stage miss 1.0 ns at SS by 278 ps, and a four-stage divider misses by far more.
     - high
     - Two levels a stage, a nine-stage divider, and a latency budget recomputed with them. Placement then showed two levels 40 to 150 ps past the period, so each level now takes a cycle of its own (six stages for the 8-input networks, and ten steps through one register set for the median, which sorts once a row) and the budget is 43 cycles.
     - make placed-timing at SS in CI (place-9 in runs/place-8.rst, -19.9 ps); bench +test=workload (row_latency_cycles)
   * - DR-9
     - Reset pins given the 4 ns port budget reach their synchronizers at about 4.1 ns against a 1.0 ns bound.
     - high
     - Reset pins carry no input delay, are bounded by set_max_delay 1.0 ns to each synchronizer and are held by case analysis in shift.
     - signoff --early (sdc, constrained) in CI, and the full timing run (release-1.0, sign-off constrained and slack pass)
   * - DR-10
     - The 29 um bank channel comes to 75% full before tree and repair buffers.
     - medium
     - The update arithmetic moves above and below the bank stacks; the channel keeps the landing flops, select, subtract and write-back registers.
     - flow/scripts/check_floorplan.py (bank channel fill, 43% in place-1); global-route overflow of full-2 (none, runs/full-2.rst); channel fill after hold repair and the detailed route of full-6 (87% in the hottest bin, no routing violation, runs/full-6.rst); 0 global-route overflow and no routing violation on release-1.0 (runs/release-1.0.rst)
   * - DR-11
     - M6 and M8 are both horizontal, so most M8 straps never join M6.
     - medium
     - Narrow vertical M7 straps join them, with a V6 cut pitch that meets spacing.
     - grid check and analyze_power_grid at placement (2.64% on VDD, 2.29% on VSS in place-6); sign-off grid and ir on full-6 (pass, 1.44%, runs/full-6.rst) and on release-1.0 (pass, 1.55%, runs/release-1.0.rst)
   * - R2-1
     - With 17 cycles of blanking a lost row code leaves 546 cycles between codes, so a 544-cycle timeout closes the frame and loses the rest of it.
     - high
     - The timeout is the FRAME_TIMEOUT register, reset to 2^20 cycles. A frame-start code and rx_rst_n still close a frame at once.
     - bench +test=sync_errors (frames that stay open across bad code windows at the reset timeout; a short timeout for DR-7)
   * - R2-2
     - With w = 6 and a column reading 101 against an offset of 100.0, the rounded step is 0, so offsets stop up to 2 counts short of the column mean.
     - medium
     - The rounding term cycles through 0 to 2^w - 1 over successive rows (bit-reversed row count), so the mean step is exact.
     - bench +test=pixels; model/test_model.py (the w = 6 example)
   * - R2-3
     - After a dropped row the sink takes every later row for the one before. If the last row is dropped the previous row has already left without out_frame_end.
     - medium
     - out_row gives each row's position in its frame, counting dropped rows. out_frame_start goes on the first row sent. A frame whose last row was dropped has no out_frame_end.
     - bench +test=overrun (dropped rows, a dropped last row with no out_frame_end) and +test=skew (rows lost to sync errors), both matching rows by out_row
   * - R2-4
     - Clearing BANDING_ENABLE during a frame's last row changes that row, or the next frame's, depending on when it is read.
     - medium
     - UPDATE_ENABLE and BANDING_ENABLE are sampled at frame start, and the sampled BANDING_ENABLE stays with each row until it has been read out.
     - bench +test=sync_errors (settings written while a frame is open leave its rows unchanged) and +test=workload (a frame with BANDING_ENABLE 0 between two with 1)

   * - R3-1
     - One level a stage adds 816 registers to the trim-group networks and 1,360 to the median network, about 810 um2, so the placed design would fill 54.2% of the frozen core, outside the floorplan's 53 +- 1%.
     - medium
     - The median network, which sorts once a row, steps one register set through its ten levels (272 registers in place of 1,360), and the outline is set again with the new RTL.
     - make check-floorplan in CI (52.5% placed, place-9 in runs/place-8.rst)


A bit error that turns one lane's 0x800 into another valid code word was noted
and not counted as a fault, because lanes that disagree on the code word are a
sync error.

Release 1.1
-----------

The release 1.1 change (the FRAME_TIMEOUT floor and the link lock, in
Lacebark-CCE ports and registers) was reviewed the same way, with only the
specification and eco/release-1.1.patch as input. The review worked mid-row
resets with false preambles in one or several lanes and close to a real
preamble, a good 0xA00 before lock, a sync-error window after lock, the
resets together, and FRAME_TIMEOUT 0, 1, 2 and 0xFFFF written before and
during a frame. It found no fault in the RTL, and these in the bench and the
specification.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11-1
     - The bench's reset cases put the false code word 68 and 48 words ahead of the frame start, so an RTL that cancelled the skip 40 words late would pass, and no case locked the link with no frame open, kept the skip after a good first row, or left a good 0xA00 unlocked.
     - medium
     - Bench cases at the ports for each point.
     - bench +test=reset_rx,seed=8 (a false code word 5 words ahead of a frame start, taken; 4 words ahead, lost; a lock by a 0x800 row with ENABLE 0 whose skip hides a frame start 276 words later, and a bad code 276 words ahead, taken; a false preamble in the first good row's pixel words, no sync error; a good 0xA00 and then a false code word, frame taken)
   * - R11-2
     - With lanes skewed by three words, a false preamble six words ahead of a lane's own code word loses the frame, and after lock the skip ends nine words before the next code word at the least row spacing, so Known limitations was wrong on both counts.
     - medium
     - The limitation is stated against the earliest lane's code word, for the words before and after lock, with 0x000 in the seven words ahead of each preamble as the rule that avoids it.
     - the specification (Known limitations); bench +test=reset_rx,seed=8 (the 5-word and 4-word cases)
   * - R11-3
     - A uniform test pattern in every lane's pixel words after a mid-row reset forms a good row code, which locks the link and skips past the next frame start as before.
     - low
     - Stated as a known limitation.
     - not tested; the specification (Known limitations)
   * - R11-4
     - The timeout example said that any sync-error window between two row codes 548 cycles apart keeps the frame open, but a bad window 400 cycles after the first code skips past the second.
     - low
     - The example names the window's range, 263 to 285 cycles after the first code word.
     - bench +test=sync_errors (the timer case with a bad window 272 cycles after the row code, at FRAME_TIMEOUT 0, 1 and 2)
   * - R11-5
     - The note on release 1.0 gave a skip that ends when the next preamble has passed, and a 520-cycle rule that loses a frame start with a late lane or with rows sent after the reset.
     - low
     - The note gives the skip's 259 cycles after the window closes, and asks for no row after the reset and the frame start at least 523 cycles after it.
     - the specification (Earlier releases); the reset_rx cases fail on release 1.0's RTL (runs/release-1.1.rst)

Release 1.2
-----------

The release 1.2 change (the per-lane skip after a good row code and the guard
after a sync-error window, in Lacebark-CCE ports and registers) was reviewed
the same way, with the specification, the plan and eco/release-1.2.patch as
input. The review drove the window logic and the whole block with directed
cases and with 220 random streams against a model of the rewritten Sensor link
(skew that changes from row to row, end codes four or more words after the
last pixel, spoiled rows, preambles in pixel words and in the blanking, starts
in mid-row, rx_rst_n), and found no mismatch there. It found these faults.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12-1
     - In a first draft a window dropped in the guard started the guard again. A false preamble in the pixel words of a spoiled row then carried the guard over the next row code, and if that row's code word was spoiled too, the row was lost without a count, out_row of every later row was one short, and at FRAME_TIMEOUT 2 the frame timed out. Release 1.1 counted that row.
     - medium
     - A dropped window leaves the skip and the guard running (the RTL's judged term), and the specification says so.
     - bench +test=sync_errors,false_code (after a counted false code word at cycle 280, whose guard ends at 542, one at 530 is dropped and one at 780 counts, and the row after it is out_row 3; a dropped window does not restart the frame timeout); model test_guard_after_a_bad_window
   * - R12-2
     - A false code word equal to the row's code on the lane whose real code word is the latest of the window opens a good window, and that lane's words are taken four words early with no sync error, where Known limitations said the row is lost.
     - low
     - Stated in Known limitations; the behaviour dates from release 1.0.
     - not tested; the specification (Known limitations)
   * - R12-3
     - Before lock, with skewed lanes, the late lanes' real code words after a false window form a second window, a second sync error, where Known limitations said the lost code words add none.
     - low
     - Stated in Known limitations.
     - not tested; the specification (Known limitations)
   * - R12-4
     - The plan still said that the lanes search only between rows and listed no FIFO tag for a dropped window.
     - low
     - The plan's Sensor port section describes the per-lane skip, the guard and the dropped-window tag.
     - the plan (Sensor port)
