eco-2: the ECO stage checked on both sides of every hold swap
==============================================================

In full-9 the ECO stage's hold step moved u_corr.g_bank[0].data[207] to RVT,
because it launches a scan hop that missed hold at FF. RVT's longer setup time
then made the register's own D input miss setup by 1.3 ps at SS. The stage
ran its setup rounds before the hold swaps and its two check sessions only
reported, so the miss first showed in sign-off.

The stage now alternates slow and fast sessions, each timing one corner fresh
from the database. A hold swap is kept only if setup at the register's inputs
and outputs keeps 5 ps after it. Where only the input side falls short, the
data cells ahead of the input are given SLVT first, and the swap is undone if
that is not enough. Each later slow session checks every earlier hold swap
again in fresh timing. The passes end when a slow session changes nothing, or
after four, and the last session prints one summary for SS and FF.

eco-2 is the new stage, run by ``make eco`` at 4 threads on a copy of
full-9's routed database (5_3_fillcell.odb). It settled in pass 2::

   eco.tcl: fast corner, pass 0, fresh timing: setup 174.75 ps, TNS 0.00 ps, hold -8.61 ps, 10 pins over the slew limit
   eco.tcl: slow corner, pass 1, fresh timing: setup -14.54 ps, TNS -122.71 ps, hold 6.53 ps, 51 pins over the slew limit
   eco.tcl: setup round 1, 58 endpoints under 5.0 ps, 171 cells to SLVT
   eco.tcl: u_corr.g_bank[0].data[207]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R (hold -3.3)
   eco.tcl: place7398 BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL (setup at u_corr.g_bank[0].data[207]$_DFF_P_ after its hold swap -1.3)
   ... (three more cells on the same input)
   eco.tcl: guard, in place: hold swap of u_corr.g_bank[0].data[207]$_DFF_P_ kept, setup 81.4 ps at inputs, 491.4 ps at outputs
   eco.tcl: 6 launching registers to RVT
   eco.tcl: fast corner, pass 1, fresh timing: setup 178.38 ps, TNS 0.00 ps, hold 0.76 ps, 7 pins over the slew limit
   eco.tcl: slow corner, pass 2, fresh timing: setup 5.98 ps, TNS 0.00 ps, hold 6.53 ps, 8 pins over the slew limit
   eco.tcl: guard, fresh timing: u_corr.g_bank[0].data[207]$_DFF_P_ keeps setup 81.3 ps at inputs, 491.4 ps at outputs
   eco.tcl: summary, func mode with the scan enable held low, settled in pass 2
   eco.tcl:   corner    setup WNS    setup TNS     hold WNS   pins over slew
   eco.tcl:   SS          5.98 ps      0.00 ps      6.53 ps                8
   eco.tcl:   FF        178.38 ps      0.00 ps      0.76 ps                7

======================  ===============  ===============
Figure (func)           full-9 ECO       eco-2
======================  ===============  ===============
Setup at SS             -1.30 ps         +5.98 ps
Hold at FF              +0.76 ps         +0.76 ps
Pins over slew at SS    8                8
Cells swapped           200              204
Stage time              about 20 min     9 to 10 min
======================  ===============  ===============

A second run from the same input gave the same 204 swap lines and a
byte-identical 5_route.odb. The refusal was seen once on a hold list with one
register added by hand (u_corr.s5_step[48], whose outputs would fall to
-29.3 ps): the swap was undone and the register listed as refused.

The in-place worst slack that OpenSTA reported after the swaps read
-592.9 ps at an SI pin whose own slack was +525.2 ps, which explains the
false figures that the old stage had met after a register's swap. Path and
pin slacks read as in a fresh session, so every decision of the stage uses
them, and the in-place report is taken after a full timing update.

Not run: sign-off on this database. The eight slew pins are on one net of
fanout 71, which flavour swaps cannot mend; the global-route repair now has a
slew margin for it (doc/plan.rst, Repair margins).
