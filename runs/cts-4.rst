cts-4: slow clock sinks given their own leaf buffer, and fill beside padded cells
================================================================================

Two misses of ``full-8`` come from the flow and not from congestion: three clk_can clock pins at
155 ps of slew at tt against sign-off's 150, and one npc.2 marker of the KLayout deck. This record
gives the cause of each, the change made to the flow for the next pass, and what the change was
seen to do. Neither change has been through a detailed route yet.

Clock sinks
-----------

On ``full-8``'s ``4_cts.odb``, read with the flow's placement estimates, four clock sinks are over
0.17 ns of slew at the slow corner, and the next ones of every tree are under it:

::

   0.204  u_buffer.g_can[1].u_tx.can_tx_last_reg/CLK        (clk_can)
   0.203  u_can_reset.released_reg/CLK                       (clk_can)
   0.203  u_can_reset.u_release.stage1_reg/CLK               (clk_can)
   0.201  u_filter.g_bank[1].u_bank.macro/clk0               (clk_core)
   145 register clock pins over 0.15 ns, 67 over 0.16 ns, 4 over 0.17 ns

The first three are the three pins that sign-off's clocks check failed on the route. The tree
builder gave them one leaf buffer, ``clkbuf_leaf_38_clk_can`` at (858, 355) um, with the
synchronizer at (770, 470) um and the transmit register at (1019, 224) um, and that buffer sits
at the far end of a branch net that spreads 18 leaf buffers over 580 by 190 um, so its input is
slow as well.

Change: after the trees and their balancing, ``flow/cts.tcl`` reads every clock sink's slew on
placement estimates, and each group of sinks over 0.18 ns (sinks within 50 um of each other)
gets a clone of its leaf buffer at the group's centre, fed from the leaf buffer's own input so
that it stays on the same tree level. The stage's log names each sink and clone.

Run: ``make cts`` at the flow's 4 threads in a scratch copy of the working tree, from ``full-8``'s
placement (make reported synthesis, floorplan and placement unchanged). The stage made three
clones, two for the CAN leaf (one for the transmit register, one for the synchronizer) and one for
filter bank 1's ``clk0``. Read again from the written ``4_cts.odb`` in the same way, no clock sink
is over 0.17 ns; the worst register pin is 0.169 ns. The stage's own line printed right after the
clones read 0.201 ns, on filter bank 1's ``clk0``. That line is stale. Read from ``full-9``'s
``4_cts.odb`` with the constraints read again, as the stage does before its repair, the same pin
is at 0.073 ns on the clone's net ``clknet_split_3_clkleaf_1400_clk_core`` (and
``can_tx_last_reg/CLK`` at 0.057 ns), so the timer had not seen the clone's connections when the
line was printed, and only the later ``read_sdc`` brought it up to date. The line is left as it is
in the flow for now, because moving it changes the tree stage's inputs under the pass that is
being routed. The stage report is unchanged for clk_core (-0.219 ns, TNS -3.25, 44 endpoints; hold
+0.273 ns at ss and +0.053 ns at ff), and clk_can's setup and hold move by 0.11 and 0.015 ns, with
8.8 ns and 0.46 ns to spare.

Fill beside padded cells
------------------------

The marker sits at (2,320.78, 344.24) um, between ``and2_0`` ``_53530_`` and the ``decap_12`` that
the fill stage put in the site that every legalization keeps free on its left. The padding is
there because ``and2_0``'s NPC shape lies 0.16 um inside its left edge; ``decap_12`` has poly
contacts of its own near its edge, and fill placement does not see placement padding.

Change: ``flow/fill.tcl``, sourced by the route stage and the ECO route session, puts a
``fill_1`` (no poly) in each padded site (left of ``and2_0``, both sides of ``conb_1``) before the
rest is filled, and stops if such a site is taken by any other cell. On ``full-8``'s
``5_1_grt.odb`` it placed 143 ``fill_1`` beside the 95 cells, found no site taken, fill placement
then completed and ``check_placement`` passed; the cell left of ``_53530_`` is now a ``fill_1``.
With a ``fill_2`` put in that site first, the script stopped with ``fill: 1 padded sites beside
conb_1 or and2_0 are taken by other cells``.

What is not known
-----------------

Whether the clones keep the three pins under 150 ps at tt on the extracted route, and whether
the deck finds no npc.2 marker, is known only after the next full pass.
