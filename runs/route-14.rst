route-14: the last router violations ripped up and routed again on the routed database
======================================================================================

``full-11`` ended its detailed route with 112 violations on 58 nets. This trial asked whether a
route session of its own on the routed database, with only those nets laid again, clears them,
as an ECO stage would. It ran beside ``full-12``'s detailed route, at 3 threads, from a scratch
folder, on ``full-11``'s ``5_route.odb`` (commit 6e747e7's flow); no flow file changed.

What was run
------------

- First form: every wired net keeps its wires and loses its guides, and ``detailed_route`` runs
  15 iterations. The router stopped at once: ``[ERROR DRT-0626] Guide loading failed`` after
  ``Number of guides: 0``. It needs guides for at least one net.
- Second form: the wires of the 57 signal nets named in the router's report (the 58th is
  ``VDD``, left alone) are taken away and those nets keep their guides; every other wired net
  keeps its wires and loses its guides. On ``DRT-1231`` (a pin without an access point) the nets
  of the pins named are stripped as well and the route starts again in a fresh session, as the
  ECO stage does (run record *eco-1*).

Result
------

Three attempts stopped with ``DRT-1231``, each on the ``RESET_B`` pin of one or two
``sdfrtp_1`` flops of nets that the trial had not touched (``u_regs.count[1326]_reg``,
``u_buffer.u_release.g_hold[0].u_hold.marked[4]_reg``, ``u_buffer.u_switch.out_word[39]_reg``,
``u_buffer.g_can[4].u_queue.rank[21]_reg``); the third stopped in its second iteration. The
fourth, with 63 nets stripped (57 and six reset fan-out nets of ``core_rst_n``), ran its 16
iterations in 26 minutes:

::

   iteration   0      1      2    3    4    5    6    7    8    9    10   11   12   13   14   15
   violations  2,087  1,247  986  712  546  439  390  349  320  282  247  202  200  187  183  156

It ended with 156 violations (69 metal spacing, 87 shorts) against the 112 it started from, and
244 antenna nets against 243. The reset fan-out nets, each with tens of pins, are laid again
across the design and start most of the new violations; the mouth's nets are laid again into
the same crowded pins.

Decision
--------

Not adopted. A rip-up of the violating nets on the routed database does not clear them, for
the same reason that the ECO stage's route does not (run record *route-13*): ``DRT-1231`` forces
reset nets out with them, and the cause at the mouth, pin access among ``a222oi_1`` cells, is
not changed by routing again. The next pass tried space beside those cells instead (*full-13*), which missed as well.
