.. ============================================================================
.. 012_eco_development.rst
.. Release 1.3 ECO stage brought up on run 011's database
.. ============================================================================

Run 012: ECO stage development
==============================

The ECO stage of release 1.3 was brought up on the final database of run
011 (release 1.2, commit 431153a). Two clean-checkout ``make signoff``
runs, at commits cdbf5ef and 8ceb8d5, were stopped in release 1.2's
detailed routing once the ECO flow had to change. Their synthesized
netlist, scan chain list, floorplan, placed, clock-tree and (at 8ceb8d5)
globally routed databases were byte for byte those of run 011, so the
trials below ran on the start that ``make signoff`` builds.

Finding the patch
-----------------

Release 1.2's synthesis script on the patched RTL gives 10 more
flip-flops. A structural comparison of the two netlists marked 4,618
endpoints, in the decompressor, crossbar, row buffer, packer and elsewhere,
because ABC maps the whole flat design and restructures logic far from the
change::

    endpoints differing              4618
    endpoints changed                 342   (listed units only)
    patch gates                      2210

Nets are therefore compared by function (``scripts/eco_patch.py``): each
net's values over 16,384 random patterns, drawn by source name, give a
digest. That found 280 changed endpoints, but not the register file's
``state_q``, ``dp_select_q`` and read data, whose change shows for address
0x00C alone, which random patterns do not reach. The register file's
endpoints are compared by structure and the rest by function, as
``eco/endpoints.txt`` lists them. A structural copy of the whole register
file took 1,110 gates; listing only its five changed endpoint groups took
196. The packed beat is rebuilt by ABC around the new XOR, so no old net
matched inside it (1,368 gates); a net that equals an old net with a new
register's output added modulo 2 now takes one XOR gate. The final patch::

    endpoints changed                 288
    patch gates                       460   (196 register file, 264 datapath)
    XOR gates on old nets             146
    cells added                       618   (with 10 flip-flops and a tie cell)
    cells removed                     424

Repair and routing
------------------

The first repair held every start cell (dont_touch) and stopped in
``repair_timing`` on ODB-0370 (disconnecting a pin of a held cell); only
the nets outside the patch are held now. The incremental global route
alone, without a full global route in the session, sent every net through
the maze router and had not ended after 15 minutes; a full global route
(21 s) now comes first.

The detailed router on the routed database runs every iteration over the
whole die (13 minutes for the first, about 8 for the next). The first
route stopped in its third iteration, 24.6 minutes in, on DRT-1231::

    [ERROR DRT-1231] Pin u_coordgen.sum_span_u\[22\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_coordgen.e2_multiple_u\[37\]$_DFF_P_/SE does not have access point

A trial that only cut 77 wires of run 011 stopped on the same two pins, so
they belong to the start database, not to the patch. Their nets are taken
up before the route (``eco/route_release.txt``), and the stage retries
with any further such pin. The second route ended with 0 markers after
its fourth iteration in 25.6 minutes (2,547 markers after the first).

Slew after extraction
---------------------

The first final stage measured 271 slew violations, 256 of them at the new
AO21 gates of ``pix_data`` (520 ps against 320 ps). They hang on
``_049323_``, an INVx4 output of the held flag that now drives 133 loads.
The repair had read release 1.2's SPEF over the placement estimates, so
that start net kept its old parasitics and repair_design saw no
violation. The repair now works on placement estimates for every net, as
the main flow's repair does. Setup at SS was -3.2 ps before the final
swaps and +12.3 ps after them in that trial.

First sign-off of the ECO
-------------------------

The first ECO database (608 cells added, 424 removed, 0 markers, setup
+12.6 ps at SS) went through ``signoff run signoff/bwe_eco.toml``. Every
gate-level run of the final netlist hung at its first register write, and
equiv found 18 registers whose next state differs from the new netlist::

    fail gatesim  final/test=mesh: MESH_DATA write: transfer to 0x020 held for 3001 cycles
    differs registers u_regfile.state_q[0] ... [2]
    differs registers u_regfile.ahb_hrdata[0] ... [14]

Two causes. The patch took a net whose values were constant over the random
patterns for a constant and tied it off; a decode that fires for one
address and state reads so, and the register file's state machine lost
it. Constants are now taken by structure only (a tie cell or a literal).
Read data bits 14 to 0 forward a geometry write in the cycle after it, so
they see the geometry enables' new index bit; random patterns never reached
that state, and the bits were not listed. They are listed now, by
structure. The patch grew to 982 copied gates (713 of them in the register
file), 128 XOR gates and 10 flip-flops (1,121 cells added, 866 removed),
over the goals of 800 and 500 that the first trial had set.

Final database and sign-off
---------------------------

With both fixes the stage ran from synthesis to GDS and views in one
``make eco-gds eco-views`` on run 011's database (flow of commit bfbf645):
patch and repair about 6 minutes, detailed route 27.1 minutes (0 markers after
four iterations, 3,388 after the first), fill, extraction and swaps 2
minutes; the stage's own timer read 2,076 s. ``signoff run
signoff/bwe_eco.toml`` then ended in::

    SIGNOFF FAIL bwe-eco (not signed off): 25 passed; failed: frozen, clocks, electrical, goals, record
    fail clock_tree: 2 changes: clock_chain_206 (was BUFx4_ASAP7_75t_L ... is BUFx4_ASAP7_75t_SL ...), clock_chain_456 (...)
    fail slew/func/SS: 4 pins over; worst u_coordgen.next_source_rows[1]$_DFF_P_/D 0.3442 ns (at most 0.32)
    fail port_buffers: 4 ports meet logic with no buffer or pad between: ahb_hwdata[11], ahb_hwdata[13], ahb_hwdata[14], ahb_hwdata[7]
    fail slew/func/TT: 109.34 ps (at most 60), u_coordgen.next_cell_lines[9]$_DFF_P_/CLK; 23 of 11960 pins over
    fail cells_added: 1192 (at most 800)
    fail cells_removed: 866 (at most 500)
    fail nets_rerouted: 3029 (at most 3000)

The figures of both databases are listed below.

=============================  ======================  ======================
Figure                         Release 1.2 (run 011)   Release 1.3 ECO (run 012)
=============================  ======================  ======================
Cells added                    --                      1,192
Cells removed                  --                      866
Cells resized                  --                      12
Start cells moved              --                      0
Nets rerouted                  --                      3,029
Setup at SS                    +11.1 ps                +13.2 ps
Setup at FF                    +209.0 ps               +212.0 ps
Hold at SS and FF              +25.1 and +4.7 ps       +24.8 and +5.0 ps
Clock insertion and skew, SS   342.6 and 77.0 ps       341.7 and 75.6 ps
Clock pin slew, TT             50.2 ps                 109.3 ps
Hold cells                     2,323                   2,326
DRC markers (router, deck)     0 and 0                 0 and 0
Static IR drop, worst rail     2.76%                   2.76% (19.3 mV)
Power, workload at TT          164.0 mW                164.1 mW
Placed cells                   77,380                  77,706
ECO stage wall time            --                      34.6 min
=============================  ======================  ======================

The own scripts on the ECO's database: scan shift through all 8 chains
(3,890 cycles), scan enable, four-state on the patched RTL, utilization,
SLVT share, clock tree, hold classes and views read-back passed. The bus
plan failed: its trace of ``beat_data`` does not pass the XOR gates. Each
miss stands in ``signoff/pending`` with its cause. Not run: the one
clean-checkout ``make signoff`` of both releases, and ``signoff run
--release`` on either configuration.
