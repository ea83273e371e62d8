mutants-3: the bench on the RTL of one level a cycle
====================================================

``signoff run signoff/lacebark_cce.toml --only mutants`` on the RTL of commit
b846acf, with the bench unchanged since mutants-2, passed in 247 s::

   PASS  mutants      2 of 2 items passed, 247 s

=================  ==========================================  ==============
Draw               Result                                      Bar
=================  ==========================================  ==============
all modules        28 of 30 caught (93.3%); 29 proved          85%
                   equivalent, 17 set aside (an SRAM address
                   pin), 11 and 24 survive
control logic      17 of 20 caught (85%); 98, 102 and 109      70%
                   survive
=================  ==========================================  ==============

Survivors 24, 98, 102 and 109 are those of mutants-2, with the same reasons
(98 now lies in the clock-gate enable of the six-stage 8-input network).

Survivor 11 is new. It holds bit 0 of key position 13 of the stepped median
network at 0 on the no-swap side of the compare-exchange (9, 13) of level 5.
After level 5, position 13 meets only (11, 13) at level 6 and (11, 12) at
level 8, so the changed key can only leave at ranks 11 to 13, and row banding
reads ranks (m - 1) div 2 and m div 2, never above 8. The next set of means
restarts the network from its inputs. So the mutant has no effect at the ports.
A scratch comparison of the network with and without the change over 20,000
sorts, and a Python copy of the ten levels over 400,000 rows of close and tied
means with empty segments, changed only outputs 11 to 13. The command's own
equivalence proof of this mutant ran out of its time limit, so it is counted
as a survivor, and it stays listed here. No test was added, since none can see
it. The same change at levels 1 to 4 would be visible, and the random banded
rows of the bench would catch it in only 1 to 8% of the rows, which is a
weakness of the bench if such a mutant is drawn.

Line and branch coverage on the same RTL (``make coverage``): 99.6% of lines
(1,094 of 1,098) and 99.3% of branches (399 of 402), the same uncovered items
as at the last freeze.
