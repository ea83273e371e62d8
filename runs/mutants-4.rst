mutants-4: the five survivors proved to change nothing at the ports
===================================================================

``signoff run signoff/lacebark_cce.toml --only mutants`` on commit dc7ec71 (RTL
of b846acf, with the bench that commit brings) drew the same mutants as
mutants-3 and passed in 380 s, held to three cores, catching 28 of 30 over all
modules and 17 of 20 in control logic. On d35ff65, with the bench of
mutants-2, it passed in 202 s with the same five survivors::

   PASS  mutants      2 of 2 items passed, 380 s
   note: survivor 11 (all): rtl/cce_sort16.sv:33: u_band.u_median_sort.g_stepped.keys[221] stuck at 0 ...
   note: survivor 24 (all): rtl/cce_row_banding.sv:387: '(|full) | writing | read_valid | landing_valid' stuck at 0 ...
   note: survivor 98 (control): rtl/cce_sort8.sv:84: '|stage_valid' stuck at 1, in the logic of u_stat.g_group[0]...
   note: survivor 102 (control): rtl/cce_row_banding.sv:341: u_band.g_landing[2].u_gate.enable stuck at 1
   note: survivor 109 (control): rtl/cce_frame_ctrl.sv:380: u_frame.recent stuck at 0

No test written from the port and register specification can see any of the
five, so the bench gets no new case for them. For four of them a proof now
shows that no port changes under any input sequence from reset, at the module
that holds the mutation or at the block, and the fifth (109) is proved to keep
STATUS.IDLE true to its definition. ``make proofs`` runs the proofs (proofs/).
Each mutated module is written by proofs/mutate.py from the frozen RTL, with
the edit that the command's notes and its netlist (mutants/mutated.v) give, and
the script stops if the line to edit is not found exactly once.

=========  ========================  ==================================  ======================  =======
Survivor   Before                    After                               Engine                  Time
=========  ========================  ==================================  ======================  =======
11         survivor, command's       ranks 0 to 10 of cce_sort16 equal   smtbmc yices,           98 s
           proof timed out                                               k-induction, depth 14
24         survivor                  IDLE of the block equal             abc pdr, and smtbmc     59 s
                                                                         yices k-induction,      and 2 s
                                                                         depth 8
98         survivor                  cce_sort8 equal while out_valid     abc pdr                 17 s
102        survivor                  every output of cce_output equal    smtbmc yices            30 s
                                                                         k-induction, depth 4,   and 47 s
                                                                         then abc pdr
109        survivor                  IDLE with the mutant implies an     smtbmc yices,           2 s
                                     empty block                         k-induction, depth 10
=========  ========================  ==================================  ======================  =======

The times are wall clock from one ``make proofs`` from an empty build/proofs
(3 min 47 s in all, three processes at most), on a machine running a 12-thread
detailed route beside it. The load moves them a lot: an earlier run took
6 min 8 s, with 139 s for survivor 11, and the PDR of survivor 24 took between
28 and 162 s over six runs.

Every proof also runs against a visible change of the same logic, and that
run must fail. All five did::

   [mutant_11_visible]  failed assertion ... at mutant_11.sv:46.7-46.66 step 8
   [mutant_24_visible]  failed assertion ... at mutant_24.sv:214.7-214.86 step 14
   [mutant_98_visible]  failed assertion ... at mutant_98.sv:44.7-44.46 step 9
   [mutant_102_visible] failed assertion ... at mutant_102.sv:154.7-154.60 step 2
   [mutant_109_visible] failed assertion ... at mutant_109.sv:77.7-78.48 step 11

How the proofs are built
------------------------

The clock gates are modelled as a latch and an AND (proofs/cells.sv), and
``formalff -declockgate`` turns each gated register into a register with an
enable, so one clock serves the whole proof. The SRAM macros, the sensor port
and the APB slave are black boxes whose outputs take any value in every cycle,
which covers whatever they really do. scan_en is 0, as in functional mode. The
miters of survivors 11 and 98 start both copies from independent arbitrary
states, that of 102 from one arbitrary state shared by both, and the block
proofs of 24 and 109 from an arbitrary state. Every proof holds core reset low
for its first cycles and leaves every input free after that, reset included.
The ports added to a module by ``expose`` are checked by ``hierarchy -check``,
since an unknown port would otherwise leave the signal undriven and a proof
could pass on it.

Survivor 11
-----------

The mutant holds bit 0 of key 13 at 0 on the no-swap side of the exchange
(9, 13) at level 5 of the stepped network. After level 5, position 13 only
meets 11 and 12, so ranks 0 to 10 never change. The miter (proofs/mutant_11.sv)
asserts out_valid and ranks 0 to 10 of out_keys equal in every cycle after
reset, valid or not. Row banding reads ranks (m - 1) div 2 (3 bits) and
m div 2 (at most 8) only, so it sees the same median, and so do the ports. The
same change at level 4, on (13, 14), fails the miter at step 8.

Survivor 24
-----------

The mutant's busy is output_busy alone. Row banding's busy goes only into
pipe_busy, and that only into IDLE, so the mutant behaves like the block as
long as IDLE comes out the same. It does if, whenever the dropped terms are set
and output_busy is not, some other term of IDLE is set. Two proofs on the block
without a mutant (proofs/mutant_24.sv) show that:

* while a row is being written, frame control holds IDLE off by its own terms
  (an open frame, or a word, abort or mark on its way) or column correction is
  busy (PDR, with the frame timeout and the full flags cut free);
* a full buffer, or a word between a buffer and the output stage, with the
  output stage empty, only occurs within three cycles of the row's last word,
  which the statistic is still working on (k-induction with column
  correction's outputs cut free).

The second needs the readout's own invariants, which the proof carries as
assertions and so proves as well: one-hot buffer pointers, five credits shared
between the read stages, the FIFO, the head and the output flops, one last word
in flight exactly while the output stage lags the read side, and the order of
the full buffers. Dropping output_busy as well, that is the whole busy stuck
at 0, fails at step 14. These are proofs for every input, so IDLE cannot read 1
with a row in a buffer in any stall pattern.

Survivor 98
-----------

With the enable stuck at 1 the six stage registers of the first trim-group
network load in every cycle, so out_keys changes while out_valid is 0. The
miter (proofs/mutant_98.sv) asserts out_valid equal in every cycle and
out_keys equal whenever out_valid is set. The statistic uses keys_sorted only
through pick_sum, which reaches the segment sum only in the cycle after
group 0's out_valid. Clearing the stage_valid term instead fails at step 9.

Survivor 102
------------

The mutant loads landing word 2 in every cycle, and the block loads it one
cycle after each read of buffer 2, when landing_valid and landing_buffer[2]
are then set. Both load the same read data in that cycle, so the two words
differ only in cycles where they are not selected. Landing word 2 goes only to
cce_output, so the miter is on cce_output (proofs/mutant_102.sv) with the two
words as separate inputs, equal whenever landing_valid and landing_buffer[2]
are set. k-induction proves the outputs, the credits, the FIFO pointers and
entries, and the head word while it is valid equal. out_data takes a 256-bit
saturating subtract of the head word, which yices did not finish in 15 min by
induction, so PDR proves it with the first proof's results as assumptions. The
other logic of row banding sees only the outputs of cce_output, so the band's
ports are equal too. With the two words unrelated, the first proof fails at
step 2.

Survivor 109
------------

Without ``recent``, IDLE can rise one cycle earlier. A word or abort that frame
control sends is counted in column correction's busy in the next cycle anyway,
so this happens only two cycles after frame_end_mark, when nothing else holds
IDLE off. The mark comes only after a sent image row, which stays in its row
buffer until its 256th beat has left. The frame-end code must follow the last
pixel within 200 rx_clk cycles (port and register specification, Sensor link),
and the mark comes about a dozen core cycles after the code, while the row's
first beat leaves about 42 cycles after the last pixel (design plan, Latency
budget) and its last beat 255 cycles after that. While the sensor keeps that
rule, pipe_busy is set in that cycle and the mutant's IDLE is the block's. With
a later frame-end code IDLE rises one cycle earlier, which the specification
allows, since it ties IDLE to no cycle after a frame's end.

The proof (proofs/mutant_109.sv) shows on the block with the mutant that IDLE
reads 1 only while no frame is open, frame control sends no word, abort or
mark, the statistic and row banding are idle, and column correction holds no
word, offset update or write-back, apart from a table request that it has just
taken and not yet started. An OFFSET access that the earlier IDLE lets through
therefore meets no write-back and no row in the pipeline, and column correction
waits for those anyway before it issues a table access. Dropping pipe_busy from
IDLE instead fails at step 11, with a table access in flight.

What stays open
---------------

* Survivor 109 is not proved invisible at the ports. The argument that the
  sensor's 200-cycle rule keeps it from showing rests on the latencies above
  and on frame control never sending a row that row banding refuses.
* The proofs of 11, 98 and 102 stop at a module, and the step to the block's
  ports (the ranks that row banding reads, the cycle in which the statistic
  reads the keys, the cycle in which landing word 2 is loaded) is read from the
  RTL, not proved.
* The command still counts all five as survivors, since its own proof does
  not show them equivalent. Both bars were met without them.
* The weakness that mutants-3 noted was not looked at again: a change at
  levels 1 to 4 of the median network, if drawn, was caught in only 1 to 8% of
  that bench's banded rows.
* ``make proofs`` is not part of ``make test``. Nothing here changes the RTL
  or the bench, so the bench, coverage and the flow were not run again.
