full-15: the release candidate with the ECO in the chain, results lost
======================================================================

``full-15`` rebuilt the design from a fresh clone at 01fba85 to check that the ECO stage, once in
the chain to the final database (c014d3b), repeats ``eco-4``'s trial *D* from a clean checkout
and passes the project's clock tree check there.

What was run
------------

``make signoff SIGNOFF_FLAGS=--record`` ran from 20:20. Synthesis, the floorplan, placement, the
tree and the global route gave files identical to ``full-14``'s (``1_synth.v``, ``4_cts.odb``
and ``5_1_grt.odb`` compared byte for byte). The first detailed route was stopped in its 12th
iteration, and stopping the chain's make also ended the stage, so make ran the route again from
its start. The checkout was moved forward to c014d3b during that route, which changes no input
of the stages up to it. The route ended after 28 iterations with ``full-14``'s counts and a
``5_route.odb`` identical to ``full-14``'s. The ECO stage then repeated trial *D* exactly: 0
router violations after 20 iterations, setup -1.942 ns at ss in func (TNS -509.56 ns, 946
endpoints), hold +0.056 ns at ff in shift. ``make final power-sources picture-routed``
followed, and the sign-off and release runs were started on that build.

What was lost
-------------

The machine was replaced while the sign-off, release and own-check runs were going, and the
build, their reports and their logs went with it. None of their figures were read, so none is
given here or used elsewhere. The layout that they judged is no longer the design's, because
the receive packer changed afterwards, and the next full pass (*full-16*) replaces this one.
