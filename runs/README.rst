Runs
====

Each run is named by the stage it reached. Figures are at SS, with parasitics
estimated from placement or, for grt-1, from global routing, from the flow's
reports and logs and synth_stat.txt. WNS and TNS are the worst over the clocks: core_clk up to place-6 and grt-1, where rx_clk
and apb_clk meet, rx_clk for full-2 (core_clk -17.2 ps there), and core_clk for full-6 and eco-1. The SRAM paths rest on a typical-only Liberty view with a 10%
derate, so every slack here is an estimate.

===========  ===========  ========  ==========  ========  ==========  =====  ============  ================
Run          Stage        WNS (ps)  TNS (ps)    Hold      Overflow    DRC    Area (um2)    Record
===========  ===========  ========  ==========  ========  ==========  =====  ============  ================
synth-16     synthesis    --        --          --        --          --     23,343        size.rst
place-1      detailed     -100      -6,789      not run   not run     --     24,360        place-1.rst
             placement
place-2      detailed     -98.5     -4,067      not run   not run     --     --            place-2.rst
             placement
place-3      detailed     -77.5     -6,094      not run   not run     --     24,672        place-2.rst
             placement
place-4      detailed     -82.7     -2,045      not run   not run     --     24,572        place-2.rst
             placement
place-5      detailed     -116.5    -2,479      not run   not run     --     24,058        place-2.rst
             placement
place-6      detailed     -79.9     -1,647      not run   not run     --     24,091        place-2.rst
             placement
cts-1        clock tree   --        --          --        --          --     --            cts-1.rst
             (no repair)
grt-1        global       -66.2     -13,127     repair    0           --     --            grt-1.rst,
             route                              running                                    own-1.rst
cts-2        clock tree   --        --          --        --          --     --            cts-2.rst
             (no repair)
cts-3        clock tree   --        --          --        --          --     --            cts-3.rst
             (no repair)
full-1       clock tree   --        --          failed    --          --     --            full-2.rst
                                                RSZ-0060
full-2       global       -46.8     -424        met at    0           --     26,038        full-2.rst
             route                              SS
strip-1      detailed     --        --          --        --          --     --            strip-1.rst
             placement
             (failed)
full-3       global       --        --          --        0           --     26,056        cts-3.rst,
             route                                                                         full-2.rst
full-4       clock tree   --        --          --        --          --     26,030        cts-3.rst
full-5       global       -48.1     -415        met at    0           --     25,774        hold-1.rst
             route                              SS
full-6       routed,      -23.6     -108        -18.0     0           0      25,383        full-6.rst
             sign-off                           at FF
eco-1        routed,      +5.8      0           -18.0     0           0      25,383        eco-1.rst
             flavour                            at FF
             ECO,
             sign-off
clean-1      make         +5.8      0           -18.0     0           0      25,383        clean-1.rst
             signoff                            at FF
             from a
             clean
             checkout
grt-2        global       -13.6     -106        -2.3      0           --     --            grt-2.rst
             route                              at FF
grt-3        global       -86.0     -1,124      -11.4     0           --     --            grt-2.rst
             route                              at FF
full-7       routed,      met       0           met       0           0      25,383        full-7.rst
             ECO,
             sign-off
mend-1       netlist      --        --          --        --          --     --            mend-1.rst
             ECO
             (failed)
full-8       routed,      met       0           met       0           0      25,394        full-8.rst
             ECO,
             sign-off
cts-4        clock tree   --        --          --        --          --     --            cts-4.rst
             (three
             trees)
place-8      detailed     -30.2     -490        not run   not run     --     23,863        place-8.rst
             placement
place-9      detailed     -19.9     -513        not run   not run     --     23,866        place-8.rst
             placement
full-9       routed,      -1.3      -1.3        +0.8      0           0      24,967        full-9.rst
             ECO,                               at FF
             sign-off
eco-2        routed,      +6.0      0           +0.8      0           0      24,967        eco-2.rst
             flavour                            at FF
             ECO
drift-1      study on     --        --          --        --          --     --            drift-1.rst
             full-9
full-10      routed,      +5.2      0           +0.6      0           0      24,980        full-10.rst
             ECO,                               at FF
             sign-off
full-11      make         +5.2      0           +0.6      0           0      24,980        full-11.rst
             signoff                            at FF
             from an
             empty
             folder
release-1.0  make         +5.2      0           +0.6      0           0      24,980        release-1.0.rst
             signoff                            at FF
             of
             release
             1.0
r12          make         +5.2      0           +0.6      0           0      24,980        release-1.1.rst
             signoff                            at FF
             of 8c7fbee
r21          ECO, from    +5.2      0           +0.6      --          0      24,981        release-1.1.rst
             release                            at FF
             1.0 to
             sign-off
r30          make         +5.2      0           +0.6      0           0      24,980        release-1.1.rst
             signoff                            at FF
             of 768c2f8,
             release 1.0
             half
r31          make         --        --          --        --          0      24,980        release-1.1.rst
             signoff
             of 925adfe,
             ECO route
             killed
r40          ECO 1.2,     -459.6    -15,800     +0.6      --          0      24,993        release-1.2.rst
             from
             release
             1.1 to
             sign-off
             (FAIL)
r41          ECO 1.2      -7.8      -11.3       +0.4      --          0      25,001        release-1.2-repair.rst
             with
             repair,
             to
             sign-off
             (FAIL)
r42          r41 with     +5.1      0           +0.4      --          0      25,001        release-1.2-repair.rst
             one Vt
             swap,
             sign-off
             (PASS)
eco11-r      ECO 1.1      +5.2      0           +0.6      --          0      24,981        release-1.2.rst
             rebuilt by
             make after
             eco_patch
             fix
repair-1     ECO 1.2      -426.6    -22,740     --        --          --     --            release-1.2.rst
             patch,
             repair
             trials
===========  ===========  ========  ==========  ========  ==========  =====  ============  ================

Area is cell and macro area, the macros being 14,603 um2. place-2 ran the old
RTL through the flow of commit 357f482 and was stopped after placement. The
grt-1 slack is after setup repair at global route, before its hold repair.
The full-2 slack and hold are from the global-route database timed at SS with
parasitics estimated from placement; with the global-route parasitics its
repair had found 1,096 failing setup endpoints before repairing the worst
tenth. Area for full-2 and full-3 is utilization times the core area, from
report_area.py. The full-6 and eco-1 figures are sign-off's, on the routed and
extracted block (SS for setup, FF for the worst hold); the DRC column counts
the router's violations, and sign-off's DRC passed on both; clean-1 is the same
build as eco-1, bit for bit up to its final database. eco-1 changed only
cell flavours, so its area and routing are full-6's. runs/signoff.csv is
written by ``signoff run signoff/lacebark_cce.toml --record``: the full run on
full-6 wrote it, ``--only slack --record`` on eco-1 renewed the slack
figures, and a second full run on full-8 with ``--record`` (SIGNOFF PASS, 28
checks, record not applicable while it writes) renewed them all. The grt-2 and grt-3 figures are from the global-route databases timed
with the sign-off constraints and global-route parasitics, one corner a
session. The full-7 figures are sign-off's on the routed
and extracted block after the ECO stage: setup and hold met in both modes at
SS, TT and FF (the ECO's check sessions read +5.5 ps of setup at SS and +0.4
ps of hold at FF); its area is utilization times the core area, as full-6's
(55.3% both). full-8 is read the same way (+5.9 ps of setup at SS and +1.9 ps
of hold at FF in the ECO's check sessions); its area is the final report's
cell area less fill, macros and taps included. Its first try, with the median
split of wide clock leaves, was stopped in detailed routing and is described
in full-8.rst. From place-8 on, placed slack is from ``make placed-timing``
and area is cells, taps and macros of the placed database (report_area.py);
place-8 and place-9 are the RTL of b846acf on the old and the new outline.
full-9's figures are sign-off's on the routed and extracted block (its
sign-off run wrote runs/signoff.csv); its area is sign-off's cell area and
the macros. Its first clock tree, with the stock balancing, was stopped in
detailed routing and is described in full-9.rst and cts-4.rst. eco-2 is the reworked ECO stage on a copy of
full-9's routed database; its figures are the stage's own summary, timed with
the sign-off constraints one corner a session, and it was not signed off. full-10's figures are sign-off's on the routed and
extracted block, area as for full-9; its first sign-off run failed only on
stale rows of signoff/pending, and the second, with them removed, wrote
runs/signoff.csv. full-11
is one ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder; its
databases are identical to full-10's, and its sign-off run (SIGNOFF PASS)
wrote runs/signoff.csv again with the same figures. release-1.0 is the same make of
commit 313f6b3, release 1.0, from a fresh clone; its databases are identical
to full-11's, and both its sign-off run and the run with the release bars
read SIGNOFF PASS.
r12 is ``make signoff`` of 8c7fbee from an empty build folder, which rebuilt
release 1.0 with the same databases and read SIGNOFF PASS; its figures are
release-1.0's. r21 is release 1.1, the functional ECO on that build, at the
content of commit cd72331: its figures are its sign-off run's (SIGNOFF PASS),
the overflow of its incremental global route was not read, and its area is
sign-off's cell area and the macros. Three earlier attempts of its detailed
route were stopped, and runs/release-1.1.rst says what they showed.
r30 is ``make signoff`` of 768c2f8 from an empty build folder on a slower
machine of the same kind. It rebuilt release 1.0 with the same databases and
read SIGNOFF PASS on it, so its figures are release-1.0's. Its ECO half was
stopped at the end of the session, before the ECO's sign-off run. r31 is
``make signoff`` of 925adfe from an empty build folder, with the ECO chain
beside release 1.0's sign-off. It rebuilt release 1.0 with the same DEF and
netlist (router violations 0, area as release-1.0's), and the ECO's detailed
route was killed for lack of memory after its first pass; its sign-off
figures were not read into this table.
r40 is release 1.2, the second functional ECO, on release 1.1's database
rebuilt by make in r31's folder, at the content of commit 864b53b. Its figures
are its sign-off run's (SIGNOFF FAIL: setup at SS and 42 slew misses in the
copied cone, which the ECO stage does not repair yet); the TNS is sign-off's
sum over the 60 missing endpoints; the overflow of its incremental global
route was not read; its area is sign-off's cell area and the macros.
r41 is release 1.2 laid out again with the timing repair before the
detailed route (commit 53cda4f), and r42 is r41 after ``make eco2-fix``
swapped one hold buffer to SLVT in place (commit 617ca72); both in r40's
folder, with sign-off's figures as for r40. r41's sign-off also failed on
r40's slew row, which no longer failed and was then removed.
eco11-r is ``make eco-layout`` of release 1.1 in the same folder after the
sweep fix in eco_patch.tcl changed its stage key: its router counts and the
SHA-1 sums of 6_final.odb, 6_final.def and 6_final.v equal those of the
database it replaced, so its figures are r21's (it was not signed off again).
repair-1 is the set of trial sessions that repaired release 1.2's cone on the
patch stage's database, timed at SS with parasitics estimated from placement;
its slack is before repair. No trial both met setup and kept release 1.1's
cells unchanged (runs/release-1.2.rst, Not run, and open), and none was routed.
