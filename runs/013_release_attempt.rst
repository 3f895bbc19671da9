==========================================================
Run 013: release 1.3 attempt from a clean checkout
==========================================================

Commit 10a7461 was cloned into an empty checkout with ``build/`` empty, and
``make signoff SIGNOFF_FLAGS=--release`` was started there at 07:38 UTC. It
stopped at 11:35, 236.9 minutes in, in the ECO's patch and repair step, so
neither sign-off configuration and none of the own scripts ran.

What the ECO flow of commit 10a7461 changed against run 012
===========================================================

- The clocks are defined before the ECO's full global route, so that the
  leaf nets that take the new flip-flops are routed on the clock layers (M4
  to M7). In run 012 they were rerouted as signal nets, and 23 clock pins came
  out at up to 109.3 ps of slew at TT.
- The patch nets are repaired with 30% of slew margin, as in the main
  flow's repair at global route. Run 012 had none and left 4 pins at up to
  344.2 ps at SS.
- A port whose single load is a hold cell (HB*) enters the patch through
  that cell, as through a buffer. In run 012, ``ahb_hwdata[7]``, ``[11]``,
  ``[13]`` and ``[14]`` met patch gates with no buffer.
- The ECO has its own flavor swap step (``ECO_STEP=swap`` in
  ``flow/eco.tcl``). It does not step the early macro clocks, and it leaves
  every cell of the clock network as it was. In run 012 the main flow's swap
  step gave two clock chain buffers their SLVT twins.
- The patch step writes the units of its patch gates and XOR gates
  (``build/eco/reports/eco_unit_map.txt``), which the ECO's unit map adds, so
  that the bus plan's trace of ``beat_data`` can pass the XOR gates.

None of these reached a routed database in this run.

Release 1.2 part
================

Release 1.2 was rebuilt to GDS and views. Its final figures
(``build/bwe/reports/final.txt``) equal run 011's: setup +11.1 ps at SS and
+209.4 ps at FF, hold +25.1 ps at SS and +4.7 ps at FF, TNS 0, and 0
markers after detailed routing. Its sign-off and own scripts did not run,
because ``make signoff`` builds both databases before any check.

======================  ================  ==========================
Stage                   Finished (UTC)    Note
======================  ================  ==========================
Synthesis, floorplan    07:44
Placement with scan     07:55
Clock tree and repair   08:18
Global route, repair    08:25
Detailed route          11:07             waited 39 min for the route lock held by a
                                          development route in another checkout, then
                                          routed for 123 min (run 011: 47 min)
Fill, swaps, GDS        11:14
Views                   11:25
ECO synthesis           11:29
ECO patch and repair    11:35, stopped
======================  ================  ==========================

Where it stopped
================

The patch was the same as run 012's (982 copied gates, 713 of them in the
register file, 128 XOR gates, 10 flip-flops; 1,121 cells added and 866
removed). The repair then read, on placement estimates::

    before repair   setup SS -1218.4 ps, FF -41.5 ps; hold SS +31.9, FF +11.1 ps; 569 slew, 1 cap violations
    after repair    setup SS   +12.2 ps, FF +210.7 ps; hold SS +31.9, FF +11.1 ps; 0 slew, 0 cap violations

``repair_design`` resized 6 cells and inserted 156 buffers on 77 nets.
Legalization with every start cell locked then failed::

    [WARNING DPL-0005] Overlap check failed (1).
    [WARNING DPL-0011] Padding check failed (1).
    [ERROR DPL-0033] detailed placement checks failed.

The start cells are not held during repair, so that hold cells can sit at
their pins, and the resizer can give a start cell a wider master. Locked, it
then overlaps its locked neighbour, and only moving it, which the frozen
placement forbids, would legalize it. Run 012, without a slew margin,
resized no start cell to a wider master.

The repair step now gives such a cell its start master back before
legalization and lists it in ``build/eco/reports/eco_reverted.txt``; a
resize within the same width (a flavor swap) stays. With that change the
patch and repair step (``make build/eco/7_1_eco_repair.odb``, in a
development checkout on this run's release 1.2 database, 11:58 to 12:04 UTC)
ran through::

    start cells given their start master back: 4
      _112288_   INVx11_ASAP7_75t_R  -> INVx4_ASAP7_75t_R
      hold10599  BUFx2_ASAP7_75t_R   -> HB4xp67_ASAP7_75t_R   (the hold cells of three ahb_hwdata ports,
      hold10544  BUFx2_ASAP7_75t_R   -> HB4xp67_ASAP7_75t_R    which now carry those ports into the patch)
      hold10273  BUFx2_ASAP7_75t_R   -> HB4xp67_ASAP7_75t_R
    after the reverts  setup SS +12.2 ps, FF +210.7 ps; hold SS +31.9, FF +11.1 ps; 0 slew, 0 cap violations
    nets held 77,816, nets to reroute 2,054 (run 012: 3,029 rerouted)

These figures are placement estimates. The ECO was not routed: its detailed
route, fill, swap step, GDS, views, both sign-off runs and the own scripts
did not run (see the README). The one clean-checkout ``make
signoff`` was not repeated: on this machine the release 1.2 build alone took
about three and a half hours, most of it in detailed routing.
