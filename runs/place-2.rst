place-2 to place-6: long paths after placement
==============================================

These runs took the full design through detailed placement (``make place``)
to find and remove the longest paths of the trial netlist. Slack is at SS
after detailed placement with ideal clocks, 5% derates and 30 ps of setup
uncertainty (reports/3_detailed_place.rpt). Endpoints were grouped by register
from ``report_checks -format end`` on 3_place.odb.

==========  ==========================================  ========  ========  ===========
Run         Change                                      WNS (ps)  TNS (ps)  Area (um2)
==========  ==========================================  ========  ========  ===========
place-1     first placement (commit 95d9007)            -100      -6,789    24,360
place-2     flow settings of commit 357f482, old RTL    -98.5     -4,067    --
place-3     shift moved to stage 4 beside the clip      -77.5     -6,094    24,672
place-4     a shift copy per lane, kept in synthesis    -82.7     -2,045    24,572
place-5     clip limit sampled per half of the lanes    -116.5    -2,479    24,058
place-6     hit count registered before the row sum     -79.9     -1,647    24,091
place-7     a bank select copy per lane (not kept)      -145.7    -9,705    24,110
==========  ==========================================  ========  ========  ===========

place-2. The worst 103 endpoints were the offset step of column correction
(u_corr.s4_step, -98.5 ps): the dither add and the variable shift in one
cycle, fed from one dither register that both halves of the update logic,
about 95 um apart, share. Next were the 8-input sort groups (-40.9 ps), the
write-back data (-37.2 ps) and the median network (-21.0 ps).

place-3. With the shift in stage 4 the worst path became the shift amount
itself: u_corr.s4_shift[3] drove 136 mux selects across both halves, with
83 ps of wire before the first buffer tree (-77.5 ps). Yosys had merged the
two copies of the dither and shift back into one flop each (opt_merge), which
flow/scripts/synth_keep.tcl now prevents with a keep attribute on them.

place-4. With one shift copy per lane the worst path moved to the clip limit:
u_frame.clip_limit, a frame setting, fanned out through shared compare terms
to all 16 lanes (-82.7 ps). The sort groups stood at -38.7 ps.

place-5. With the limit sampled into stage 4 once per half of the lanes, the
clip paths left the top of the list, but this placement put the hit flags of
column correction (u_corr.c_hit) far from the row hit sum of the segment
statistic, whose 16-input count and 13-bit add came in one cycle (-116.5 ps
at u_stat.hit_count). The count of each word is now registered first, which
moves HIT_COUNT one cycle later and changes nothing else.

place-6. The hit count left the list. The worst endpoints are now the
column-corrected pixels of stage 2 (-79.9 ps): each bank's select flop
(u_corr.s2_select) drives 256 mask gates through a buffer tree of about
200 ps, ahead of a 17-bit ripple subtract. The sort groups stand at -37.2 ps,
and paths from scan_en into SE pins, which the flow times at 1 GHz with the
enable free, at up to -34.5 ps. The trial target of -50 ps is not met; the
next change is a select copy per lane, like the shift.

place-7. A copy of the bank select for each lane took the subtract from -79.9
to -65.9 ps, but this placement spread the median network and the sort groups
(-145.7 ps at u_band.u_median_sort, -79.0 ps at the sort groups), so the run
was worse overall and the change was not committed. The spread between
place-4 to place-7 shows that the sort networks' two compare-exchange levels a
stage leave no margin for placement: each of them lies within 40 to 150 ps of
the period depending on where the placer puts the stage. One level a stage
would add eight cycles to the 34-cycle latency, within the limit of 48.
