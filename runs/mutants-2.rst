mutants-2: the bench after the survivors' tests
===============================================

``signoff run signoff/lacebark_cce.toml --only mutants`` on the RTL and bench of
commit 98a6390 passed in 227 s::

   PASS  mutants      2 of 2 items passed, 227 s

The bench now reads STATUS.IDLE while a row is surely inside, sends shielded
rows in several orders, checks row medians with close segment means, steps just
inside and outside CLIP_LIMIT on every lane for both weights, and runs a frame
on a slow link whose gaps fall before many word positions. It caught 29 of the
30 mutants drawn over all modules and 17 of the 20 in control logic (mutants-1:
27 and 17). Survivors 5, 20 and the clip compare are caught now, and so is a
new mutant of the reworked frame control (the last-word condition stuck at 1),
which only the slow-link frame catches.

Four survive, and none has an effect that a test written from the
specification can see:

==========  =============================================================  ==========================================
Survivor    Change                                                         Why no test catches it
==========  =============================================================  ==========================================
24          cce_row_banding: the buffer terms of ``busy`` stuck at 0       With a full buffer and out_ready low the
                                                                           output FIFO is full too, so the output
                                                                           group's busy holds IDLE at 0 anyway
98          cce_sort8: the network's clock-gate enable stuck at 1          the keys are used only while valid, so the
                                                                           gate saves power only
102         cce_row_banding: a landing clock-gate enable stuck at 1        a landing word is used only in its valid
                                                                           cycle, when it holds the same value
109         cce_frame_ctrl: ``recent`` stuck at 0                          the specification does not tie IDLE to a
                                                                           cycle after a frame's end
==========  =============================================================  ==========================================

For 24 and 109 a scratch copy computed both forms of IDLE side by side through
all 12 runs and saw no difference outside the first cycle after each reset.
That is evidence, not a proof; both stay listed as weaknesses of the bench.
