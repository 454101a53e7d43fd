timing-4: a setup repair on the global route's routes as laid
=============================================================

On ``full-11`` the worst paths run through a few nets that the global route, now without
overflow, lays round row A (*route-13*, *full-11*). The global route stage repairs setup once,
after its first route; its second round, on the routes as the incremental route and the antenna
repair laid them, repairs only slew, capacitance and hold. This trial adds a setup repair to the
second round.

Change
------

``runs/timing-4.patch`` on commit 6e747e7 (``flow/global_route.tcl`` only): ``repair_timing
-setup`` between the second round's ``repair_design`` and its hold repair. Run by ``make
global-route`` in a scratch clone at the flow's 4 threads, with synthesis to the trees taken
from ``full-11`` (make reported them unchanged), from about 03:52 to 05:15 beside ``full-11``'s
sign-off and release runs.

Result
------

The stage ran as on ``full-11`` to the second round: the first route and the first repair route
without overflow, the first setup repair from -4.569 to -1.736 ns, the antenna repair. The second
round's ``repair_design`` found 231 slew violations, 27 capacitance violations and 305 long wires
on the routes as laid, and put 394 buffers in 440 nets. Its new setup repair started from
-3.444 ns at ss (1,501 endpoints), with the worst endpoint the supervisor's configuration bank 1
``addr1[7]``, the same path as ``full-11``'s, and stopped the stage in its first iteration:

::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (199, 47) usage=65535 limit=3000
   Error: global_route.tcl, 66 GRT-0228

A usage of 65,535 on one edge reads as a counter gone below zero. The second round opens its
incremental route before its repairs, so that the router follows the cells that they change,
and the setup repair removes buffers as well as adding them; the first round repairs setup
before it opens its incremental route, and ran without the error on the same database. The
cause inside the router was not traced.

Second trial: the setup repair ahead of the incremental window
---------------------------------------------------------------

``runs/timing-4-order.patch`` on commit 576cb65, whose flow scripts are 6e747e7's: the second
round's setup repair runs before ``global_route -start_incremental``, in the first round's order,
and the slew, capacitance and hold repairs stay inside the window. Run by ``make global-route``
in the same scratch clone, alone on the machine but for an analysis session, from 05:16 to 05:50
(34 minutes).

The stage ended. The second setup repair started from -4.022 ns at ss (1,528 endpoints, filter
bank 3's address worst) on the routes as laid and ended at -1.618 ns (975 endpoints) with 152
buffers added, 48 removed, 430 cells resized and 128 pin swaps; the second ``repair_design``
then put 391 buffers in 440 nets and the hold repair 7 buffers. Every route of the stage ended
without overflow.

.. list-table::
   :header-rows: 1

   * - End of the global route stage
     - ``full-10``
     - ``full-11``
     - this trial
   * - overflow
     - 283 at the first route
     - 0
     - 0
   * - clk_core setup at ss
     - -1.825 ns, TNS -815.7 ns, 1,331 endpoints
     - -3.458 ns, TNS -1,148.1 ns, 1,533 endpoints
     - -2.129 ns, TNS -619.0 ns, 1,043 endpoints
   * - clk_core hold at ff
     - +0.044 ns
     - +0.013 ns
     - +0.019 ns
   * - pins over the slew limit at ss, global-route parasitics
     - 19
     - 16
     - none
   * - cells, utilization
     - 70,409, 30.5%
     - 70,658, 30.6%
     - 70,760, 30.7%

Its worst path class is a CAN receive FIFO's read register to the slot pool (-2.129 ns, 64
endpoints; -1.495 ns on ``full-10`` at global route); the CAN queues among themselves read
-1.241 ns (-1.712 ns) and the queues to the release logic -0.997 ns (-1.570 ns). Slew and
endpoints were read in an OpenSTA session of its own on the stage's database with the global
route's parasitics, as for the other two columns.

Decision
--------

The first variant is not adopted. The second is judged at global route only: it takes the
overflow-free route back to fewer failing endpoints and less TNS than ``full-10`` and leaves no
slew miss on the global route, with the worst slack 0.3 ns behind ``full-10``'s. It has not been
routed, so it is not in the flow: the README's figures come from the flow that was routed and
signed off. Routing it, and reading its clock skew, slew and setup after extraction, is the next
pass. Buffering the nets laid round row A after the detailed route did not recover their setup
(*route-13*); this variant repairs them before the detailed route, where the setup repair can
also resize, clone and swap the cells at their ends.

Adoption
--------

The second variant was committed to the flow as a70bb7b (``flow/global_route.tcl`` byte for byte
the patched file, so make took the stage's database as it stood) and routed and signed off as
``full-12``: setup -1.940 ns at ss after extraction (945 endpoints), 7 slew pins at ss and none at
tt or ff, 63 router violations (run record *full-12*).
