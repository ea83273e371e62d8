mend-1: a netlist ECO with incremental detailed routing (failed, not kept)
==========================================================================

The misses that full-7 leaves (runs/full-7.rst) need new cells: four scan
flops whose QN drives a long net past the slew limit, and a clock leaf whose
registers span 55 by 94 um. mend-1 tried an ECO step ahead of the flavour
swaps, run on the routed database of full-6 (5_3_fillcell.odb of eco-1) in
the ECO stage's session (slow corner, extracted, func mode):

- a BUFx4 SLVT beside the driver of each net with a pin over the slew limit
  whose driver is a register or has no faster flavour (3 nets there);
- every register whose leaf buffer stands more than 20 um further off than a
  sibling leaf on the same parent net moved to that sibling (32 registers);
- each leaf whose registers span more than 100 um split by a copy of its
  buffer on the same parent net (2 leaves);
- the new and moved cells legalized with every other cell held (7 cells,
  11.3 um at most), the 37 touched nets' wires destroyed, incremental global
  routing (every touched net got guides), then ``detailed_route``.

Everything up to the detailed route took under 3 minutes and 2.3 GB. The
detailed route did not serve:

1. With the guides of every net left in the database, the router assigned
   tracks to all of them again (301,963 vertical wires, as many as the first
   route) and its first pass routed the whole block over the wires that stood:
   ``Completing 40% with 1056966 violations`` after 19 minutes at 8 threads,
   33.4 GB. Stopped.
2. With the guides cleared on the 68,978 nets that keep their wires, track
   assignment took only the touched nets (542 vertical wires), but the first
   pass still walked the whole block, and the nets without guides were routed
   over their own wires: ``Completing 30% with 1062865 violations`` after
   about 20 minutes at 6 threads. Stopped.

Two earlier tries beside the detailed route of full-7 were stopped by the
memory guard (the first pass grew to 15 GB at 3 and 4 threads).

Not kept: the step was not merged. The same edits fit the post-tree hook
ahead of routing, where the router takes them with the rest; that needs a new
route (about four hours), which was not run.
