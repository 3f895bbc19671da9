=====================================
BWE Release 1.3 Functional ECO Plan
=====================================

1 Change
========

Release 1.3 adds inverted panels (``PANEL_MODE.INVERT``, specification
section 9.1, interface specification section 6.6) to the signed-off
release 1.2. The change is made as a functional ECO on the routed database
of release 1.2 (run 011, commit 431153a). The RTL, bench and flow scripts
of release 1.2 stay as they are, so that ``make`` still rebuilds that
database. The RTL and test changes are patches in ``eco/``, which ``make``
applies to a copy under ``build/eco/src``.

2 Logic
=======

2.1 Where the inversion is applied
----------------------------------

The inversion is applied once, to the packed beat (``beat_data`` of
``bwe_packer``), ahead of both the FIFO write data and the bypass into the
port register. The assembly register keeps uninverted pixels. Every beat is
completed by a chunk of its own scanline, and so of its own panel, so the
chunk that completes the beat decides its polarity. Applying it at the port
instead would need one flag per FIFO entry, and the FIFO macros have no
spare bit.

2.2 How the setting follows the chunks
--------------------------------------

The setting takes the path of the geometry. ``panel_invert`` in the
register file is written like a fifth geometry register (word 3, held while
a START handshake is in progress). START copies it into ``next_invert``
with the geometry (``panel_arm``), and the panel switch moves it into
``active_invert``. Both core copies have a synchronous reset to 0. At each
part issue (``e0_issue``) the active setting is taken into ``e1_invert``,
and it follows the chunk through ``e2_invert`` to ``e7_invert`` beside
``e2_chunk`` to ``e7_chunk``. The old panel's last part issues before the
switch, and no part of the new panel reaches e0 before it, so the active
setting is always the issuing part's own. Beats of the old panel already in
the FIFO were inverted, or not, when they were written.

2.3 Registers and cones
-----------------------

The new and changed registers are listed below. No other register's
next-state function changes.

================================  ======================  ==============================================
Register                          Clock gate              Change
================================  ======================  ==============================================
``u_regfile.panel_invert``        register file control   new, cleared as the settle after a fabric reset ends
``u_coordgen.next_invert``        ``u_icg_next``          new, core reset to 0
``u_coordgen.active_invert``      ``u_icg_active``        new, core reset to 0
``u_coordgen.e1_invert`` to e7    ``u_icg_e1`` to e7      new, seven stages
``u_outfifo.pix_data[127:0]``     ``u_icg_port``          cone changes through ``beat_data``
``u_regfile`` geometry gates      (clock gate enables)    the four enables also decode index bit 2
``u_regfile`` control and read    register file control   word 3 decode, write held behind START, bit 0 read
FIFO macro write data (128 pins)  (macro inputs)          cone changes through ``beat_data``
================================  ======================  ==============================================

3 ECO Stage
===========

3.1 Steps
---------

The stage (``make eco``, ``mk/eco.mk``) runs on the final database of
release 1.2 and writes its results under ``build/eco``. Release 1.2's
repair by rerouting, which held every other wire as special wiring and left
93 markers that its router did not see (run 004), is removed.

1. The patched RTL is synthesized with release 1.2's synthesis script
   (``flow/synth.tcl``, unchanged) into ``build/eco/1_synth.v``, which is
   the ECO's ``files.synth``.
2. ``scripts/eco_patch.py`` compares both synthesized netlists at every
   register input, clock gate enable, macro input and output port. Nets
   are compared by function, as digests of their values over 16,384 random
   patterns drawn by source name, or by structure, as signatures built
   from each gate's cell and inputs. The register file's changes show for
   one address only, which random patterns rarely reach, so its endpoints
   are compared by structure. ``eco/endpoints.txt`` lists every endpoint
   that the RTL patch changes and how it is compared. An endpoint whose
   function changes and that the list does not name stops the stage.
3. The patch is the new netlist's cone of each changed endpoint, down to
   nets that the database already has (found through their driver in
   release 1.2's netlist). A net that equals an existing net with a new
   register's output added modulo 2 takes one XOR gate in place of its
   cone, so ``beat_data`` becomes the old packed beat and ``e7_invert``
   through 128 XOR gates however synthesis restructured the packer. The
   changed endpoints are moved onto the patch, and gates left without a
   load are removed, repeatedly.
4. New flip-flops are the scan twin (``SDFHx1``) of the mapped flop. Each
   takes the clock net and scan enable of the register of its stage (for
   example ``e5_invert`` those of ``e5_chunk[0]``) and is stitched into the
   scan chain right after that register. The stage writes the new chain
   list.
5. New cells start at the mean of their pins' cells and are legalized with
   every start cell locked.
6. Every net that the patch does not touch is held (dont_touch). Slew,
   hold (15 ps, and 12 ps at scan inputs, as in release 1.2) and then setup
   are repaired on the patch nets, and the new cells are legalized again.
7. Nets with new cells or changed terminals lose their wires and are
   global-routed incrementally (``-start_incremental`` after a full global
   route of the session, ``-end_incremental``), and the detailed router
   works on the routed database. A pin that it finds without an access
   point (DRT-1231) has its net taken up, and the route runs again from the
   same start, at most twice.
8. Fill and extraction follow, and release 1.2's final swap step
   (``flow/final_swap.tcl``) writes ``build/eco/6_final.*``; the GDS and
   the hand-off views are written from it.

3.2 Budget
----------

The first budget, from this plan, allowed 600 cells added and 300 removed.
The first trial of the patch step, before any sign-off run, compared the
register file by structure throughout and copied 1,110 of its gates, since
synthesis restructures logic far from the change. Listing only the
register file's changed endpoints gave 618 cells added and 424 swept, and
the goals of the ECO's sign-off configuration were set from that trial,
before its first sign-off run, as listed below. That first sign-off showed
that read data bits 14 to 0 and the state machine had been patched wrongly
(runs/012_eco_development.rst); patched by structure, they take 713 of the
patch's gates, and run 012 misses three of the goals.

=========================  =============  ===========================
Figure                     Goal           Run 012
=========================  =============  ===========================
cells added                at most 800    1,192 (missed)
cells removed              at most 500    866 (missed)
cells resized              at most 50     12
cells moved                0              0
nets rerouted              at most 3,000  3,029 (missed)
setup slack, SS            at least 0     +13.2 ps
=========================  =============  ===========================

The inversion adds one XOR gate (about 20 ps at SS) on the path from
``e7_*`` and the lane registers to ``pix_data`` and the FIFO write data.
``e7_invert`` leaves a flip-flop at the start of the cycle and reaches the
XOR gates long before the packed data. Release 1.2 has no spare cells, so
the ECO changes the base layers as well as the metal.
