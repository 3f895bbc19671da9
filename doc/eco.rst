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

The setting takes the path of the geometry. ``panel_invert_q`` in the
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
``u_regfile.panel_invert_q``      register file control   new, fabric reset to 0
``u_coordgen.next_invert``        ``u_icg_next``          new, core reset to 0
``u_coordgen.active_invert``      ``u_icg_active``        new, core reset to 0
``u_coordgen.e1_invert`` to e7    ``u_icg_e1`` to e7      new, seven stages
``u_outfifo.pix_data[127:0]``     ``u_icg_port``          cone changes through ``beat_data``
``u_regfile`` geometry registers  register file control   write enable also decodes index bit 2
``u_regfile`` read data           register file read      word 3 reads ``INVERT``
FIFO macro write data (256 pins)  (macro inputs)          cone changes through ``beat_data``
================================  ======================  ==============================================

3 ECO Stage
===========

3.1 Steps
---------

The stage (``flow/eco.tcl``, ``make eco``) runs on the final database of
release 1.2.

1. The patched RTL is synthesized with release 1.2's synthesis script into
   ``build/eco/1_synth.v``, which is the ECO's ``files.synth``.
2. Both synthesized netlists are compared net by net. Each net gets a
   structural signature from its driving cell and the signatures of its
   inputs, starting from ports, register outputs and macro outputs, which
   are matched by name. A register, macro input or output port is changed
   when the signature at its input differs. The new netlist's cells between
   a changed endpoint and nets that release 1.2 already has are the patch.
3. The patch cells are created in the database, connected to the existing
   nets (found by their driver's name in release 1.2's netlist), and the
   changed endpoints are moved onto the patch. Gates left with no load are
   removed, repeatedly.
4. New flip-flops are the scan twin (``SDFHx1``) of the mapped flop. Each
   is clocked from the net that clocks the register of its stage (for
   example ``e5_invert`` from the net of ``e5_chunk``) and is stitched into
   the scan chain of that register, right after it.
5. New cells are placed at the centre of their pins and legalized with
   every start cell locked.
6. Only the nets of the patch get slew and hold repair. They are rerouted
   incrementally (global route with ``-start_incremental`` and
   ``-end_incremental``, then detailed route).
7. Fill, extraction, the GDS and the hand-off views follow, as in the final
   stage.

3.2 Budget
----------

The budget below was set from this plan before the first run, and the
ECO's sign-off configuration holds its goals.

=========================  ===========  ===================================================
Figure                     Budget       Basis
=========================  ===========  ===================================================
cells added                at most 600  128 XOR, 10 flip-flops, a fanout tree of 128, decode, hold cells
cells removed              at most 300  old last gates of the pix_data and macro data cones
cells resized              at most 50   repair on the patch nets only
cells moved                0            every start cell is locked
nets rerouted              at most 2000 patch nets and neighbours that the router moves
setup slack, SS            at least 0   pix_data has +108 ps and FIFO write data +81 ps in run 011
=========================  ===========  ===================================================

The inversion adds one XOR gate (about 20 ps at SS) on the path from
``e7_*`` and the lane registers to ``pix_data`` and the FIFO write data.
``e7_invert`` leaves a flip-flop at the start of the cycle and reaches the
XOR gates long before the packed data. Release 1.2 has no spare cells, so
the ECO changes the base layers as well as the metal.
