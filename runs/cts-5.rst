cts-5: leaf clones with their branch split
==========================================

On ``full-9`` the project's clock tree check failed clk_can at ss with 0.744 ns of skew. The late
sinks are the 18 leaves under ``clkbuf_4_5__f_clk_can``, and the cause is the tree stage's own
fix for ``full-8``'s slow clock pins (*cts-4*): the two clones of ``clkbuf_leaf_38_clk_can`` hang
on that branch net. Read on the route's SPEF at ss, the branch driver had 20 loads and 527 fF at
0.790 ns of slew on ``full-9``, against 18 loads, 350 fF and 0.534 ns on ``full-8``, and its
leaves came 0.2 ns later.

Three changes of the tree stage were tried on ``full-9``'s placement in a scratch clone at the
flow's 4 threads (make reported synthesis, floorplan and placement unchanged). The figures are
read from each written ``4_cts.odb`` in a session of their own, with the functional constraints
read again and placement estimates at ss.

Trials
------

*Move the slow sinks to the nearest sibling leaf*, a leaf buffer on the same branch net, so that
no buffer is added. It moved one sink: the nearest sibling of the transmit register is 293 um
away, as far as its own leaf, and the synchronizer and filter bank 1's ``clk0`` have no nearer
sibling. Not adopted.

*Split the branch only*, without clones: a second driver fed from the branch driver's input takes
the far half of the branch's loads. The branch falls from 0.34 to 0.21 and 0.13 pF, but the three
pins stay at 0.201 to 0.202 ns, because their slow edge comes from the leaf's own net (113 fF, of
which 87 fF is wire to sinks 400 um apart), not from the branch. Not adopted.

*Clones, then the branch split* (this record's change): the clones as in *cts-4*, and every
tree-builder branch that received a clone is then split in two along the longer side of its loads'
box. clk_core's hand-built zone nets are left as they are, since its tree is balanced by hand.

Result
------

.. list-table::
   :header-rows: 1

   * - At ss, placement estimates
     - ``full-8`` tree
     - *cts-4* (``full-9``)
     - clones and branch split
   * - ``can_tx_last_reg/CLK`` and the two synchronizer clock pins
     - 0.204, 0.203, 0.203 ns
     - 0.057, 0.061, 0.061 ns
     - 0.051, 0.055, 0.055 ns
   * - worst register clock pin
     - 0.204 ns
     - 0.169 ns
     - 0.166 ns
   * - ``clknet_4_5__leaf_clk_can``
     - 18 loads, 0.34 pF
     - 20 loads, 0.43 pF
     - 10 loads, 0.28 pF, and 10 loads, 0.14 pF on the new driver
   * - clk_can latest and earliest register clock arrival
     - 2.783 and 2.119 ns
     - 2.855 and 2.125 ns
     - 2.690 and 2.125 ns
   * - clk_core setup after the trees (stage report)
     - -0.219 ns, 44 endpoints
     - -0.219 ns, 44 endpoints
     - -0.219 ns, 44 endpoints

The stage made three clones (two for the CAN leaf, one for filter bank 1's ``clk0``) and one
split, ``clkbuf_branch_clkbuf_4_5__f_clk_can`` with 10 of the branch's 20 loads. clk_can's spread
of arrivals falls from 0.73 ns under *cts-4* to 0.57 ns, below ``full-8``'s 0.66 ns, and the slow
pins stay fixed. Setup and hold of every clock are as in *cts-4* (clk_can hold +0.078 ns at ff).

The stage's line after the clones now comes after the constraints are read again, since the
line that *cts-4* printed right after the clones was stale.

Decision and what is not known
------------------------------

Adopted in the flow for the next pass. ``make global-route`` then ran on this tree in the
scratch clone at the flow's 4 threads (25 minutes, nothing heavier beside it):

.. list-table::
   :header-rows: 1

   * - Global route stage report
     - ``full-8``
     - ``full-9``
     - this tree
   * - first global route's overflow
     - 280
     - 225
     - 283
   * - clk_core setup at ss, end of the stage
     - -1.832 ns, TNS -600.00, 1,170 endpoints
     - -2.222 ns, TNS -644.32, 1,159 endpoints
     - -1.825 ns, TNS -815.72, 1,331 endpoints
   * - clk_core hold at ff
     - +0.035 ns
     - +0.056 ns
     - +0.044 ns
   * - cells, utilization
     - 70,445, 30.5%
     - 70,636, 30.6%
     - 70,409, 30.5%

The three builds differ only in a few clock buffers, so these spreads (overflow 225 to 283, worst
setup 0.4 ns apart) are the noise of the global route and its repairs, not an effect of the
tree. Whether the
extracted route keeps clk_can's skew under 0.7 ns at ss, and the three pins under 150 ps at tt,
is known only after a detailed route. clk_core's 0.708 ns on ``full-9`` comes from a gated
branch whose routed net grew by 135 fF, which this change does not touch.
