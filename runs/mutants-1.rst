mutants-1: first mutant run of the bench
========================================

``signoff run signoff/lacebark_cce.toml --only mutants`` on the RTL of commit
95d9007 with the bench of commit 7e73d7b passed in 408 s::

   PASS  mutants      2 of 2 items passed, 408 s

The bench caught 27 of 30 mutants drawn over all modules and 17 of 20 in control
logic. One mutant was proved equivalent and one was set aside by rule. The six
survivors need better tests, which have not been written yet:

==========  =============================================================  ==========================================
Survivor    Change                                                         What would catch it
==========  =============================================================  ==========================================
5           cce_sort16: bit 2 of a stage key stuck at 0 in one             segment means that differ only in their
            compare-exchange of the median network                         low bits around the median
20          cce_frame_ctrl: ``seen_image | !code_shielded`` stuck at 1     a frame that starts with three or more
                                                                           shielded rows
24          cce_row_banding: the buffer terms of ``busy`` stuck at 0       STATUS.IDLE read while a finished row
                                                                           waits for its median
99          cce_sort8: the network's clock-gate enable stuck at 1          none at the ports; the gate only saves
                                                                           power, but the proof did not finish
103         cce_row_banding: a landing clock-gate enable stuck at 1        as 99
109         cce_frame_ctrl: ``recent`` stuck at 0, which lets IDLE rise    a table access timed against the end of
            one cycle early after the last word                            a frame, to the cycle
==========  =============================================================  ==========================================
