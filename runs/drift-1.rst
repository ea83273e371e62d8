drift-1: hold and slew from global route to sign-off on full-9
==============================================================

This study set the repair margins of full-10 and the clock-slew bounds. It
times full-9's databases at each stage with the sign-off constraints in the
func mode, one corner a session, with sign-off's libraries. It compares every
endpoint and pin with the extracted block. The stages are the tree's
database on the placement estimate, the global-route database on its stored
routes (``estimate_parasitics -global_routing``), and the final database with
its SPEF. On the extracted block the sessions matched sign-off's hold slacks
at all 28,535 endpoints at SS and FF to 0.001 ps. The 200 cells that the ECO
stage swapped, and the endpoints behind them, are counted apart. The scripts
and tables stay outside the repository.

Hold
----

Hold slack at sign-off minus hold slack at global route, endpoints untouched
by the ECO stage::

   corner     set     n  worst   p0_1     p1     p5  median   p95  grt_min  so_min
       FF   clean 28374 -31.46 -19.56 -12.32  -5.85   -0.66  6.53    -6.85    0.76
       SS   clean 28453 -59.91 -35.97 -24.47 -10.20   -1.46  9.15    15.04    6.53

The drop grows with the path's delay. Endpoints at 10 to 30 ps at global
route dropped by at most 16.6 ps at FF and 11.3 ps at SS, and the worst drop,
31.5 ps, was at an endpoint with 44.1 ps at global route
(u_band.u_out.out_data[21]/SI, from scan_in[14]). The 20 ps margin therefore
stays (doc/plan.rst, Repair margins). The endpoints below 0 at global route
are scan hops that the flow keeps out of hold repair. The ECO stage mended
those.

Of the 4,490 hold buffers, 4,369 were inserted after the tree and 121 after
global route. 3,921 end with more than 40 ps of hold slack at both SS and FF,
and 1,984 serve bank SRAM write data.

Slew
----

Pins over 250 ps at SS on the extracted block, against the global-route and
placement estimates (the worst lines)::

   pin            net        slew_ext  slew_grt  slew_cts  ratio
   _61585_/B2     net10784      339.3     309.7     161.2    1.1
   _61824_/B2     net10784      323.0     299.0     169.3    1.1
   _90673_/A      net10250      316.2     306.8     219.6    1.0

net10784 (fanout 71) was under the limit at global route, so the repair there,
which ran without a margin, left it. Among nets from 256 ps up at global
route, the extracted slew was at most 1.10 times the estimate. From 200 ps up
it was at most 1.29 times (u_corr.offset_selected[242], 214.8 to 277.7 ps).
Flagging net10784 would have needed a margin of 3.3%. full-10 ran with 20%, and
no pin was over the limit there.

Clock slew
----------

At the register clock pins that the tree's placement estimate put above 35
ps, the extracted slew at TT was at most 1.18 times the estimate. TT read at
most 0.94 of SS on the estimate. These figures give the 51 ps leaf target at
SS and the 48 ps check at TT.

Not done: full-8's databases were no longer on the machine, so only full-9
was measured. The global route was not rerun. The study read the routes that
the flow had stored, which were not compared net by net with the flow's
in-memory estimate.
