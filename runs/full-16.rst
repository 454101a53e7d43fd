full-16: the receive packer change and the derived clock trunk, in detailed route at landing
============================================================================================

``full-16`` builds the design from a clean checkout after two changes: the receive packer's busy
flag (commit 3d3a583, run record *bench-2*) and the clock trunk's places found from the core, the
macro rows and the ``clk_core`` pin (commit 05021ac). The RTL change adds a flop and a few gates
in each port, so the netlist, the placement and everything after them are new, and the run goes
through every stage.

What was run
------------

A fresh clone at 05021ac, with its build link to a folder under ``/var/cache``, ran ``make final``
from 21:31 at the flow's pinned thread counts. During the tree stage the checkout was moved
forward to 2b8b36d, which changes only documents, the bench, its scripts and the bench's list in
``design.json``. ``design.json`` is an input of synthesis, and Yosys gives the same
``1_synth.v`` with either list (the same SHA-256 from both), so no later stage changes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - clk_core setup at ss (ns)
     - Failing endpoints
     - Utilization
   * - synthesis, floorplan
     - 21:34
     - not timed
     - not timed
     - not measured
   * - placement
     - 21:57
     - -1.059 (TNS -16.27)
     - 104
     - 26.7%
   * - clock trees
     - 22:26
     - -0.423 (TNS -3.85)
     - 17
     - 29.0%
   * - global route
     - 00:21
     - -2.477 (TNS -253.70)
     - 548
     - 30.6%, 70,900 cells, no overflow

Hold is met at every stage (+0.054 ns at ff after the global route). The global route stage took
1 hour 56 minutes, against about 30 minutes for ``full-14``'s. Where that time went was not
traced, since the log has no time stamps, and the coverage and mutant runs shared the machine
during its first 10 minutes.

The clock trunk
---------------

The stage printed the derived places::

   clock tree: bands cut at y 560 and 1386, trunk at y 969
   clock tree: hub S3 at (2167, 360) on XS3, 9 zones
   clock tree: hub S2 at (1408, 360) on XS2, 14 zones
   clock tree: hub N2 at (1926, 1400) on XN2, 8 zones
   clock tree: clk_core has 1780 leaves, 116 zones and 12 express buffers

Every channel hub, express buffer and channel zone bound is where the fixed numbers put it. S3,
S2 and N2 stand at the middles of their gaps, 2, 1 and 1 um from their former places, and the
south bounds are 1,788 and 1,029 um in place of 1,800 and 1,030. With the ``clk_core`` pin moved
to y 500 um on the floorplan, the script stops as intended::

   clock tree: clk_core pin at (2816.2, 500.1), not on the east edge in channel AB (y 759.4 to 1177.9)

The balance step's last round read the registers at 2.832 to 3.546 ns at ss on the global
route's estimates, with the latest branch, ``clkzone_S1_8_net``, over the 3.5 ns insertion limit.
That branch was not delayed, yet its median moved from 3.423 to 3.536 ns between the second and
third rounds while the balance's own global routes reported congestion (``GRT-0115``). On
``cts-3``'s placement the same tree gave 2.84 to 3.35 ns. The cause was not traced. The project's
clock tree check reads the routed and extracted result, which this run has not reached.

Detailed route
--------------

The route started at 00:22 with the cap of 40 iterations:

::

   iteration   0        1       2       3       4       5      6      7      8      9
   violations  113,445  77,440  73,873  23,972  10,496  5,740  3,534  2,248  1,574  1,238
   minutes     17.4     16.8    16.7    21.4    10.6    8.4    5.2    4.9    8.0    -

``full-14`` had 110,885 after the first iteration and none after 28. The project landed at 02:35,
with the route in its 11th iteration.

What was not run
----------------

The rest of the route, the ECO stage, the final stage, the hand-off views, sign-off, the release
run and the project's own checks on the layout did not run before landing, so this run gives no
routed, extracted or signed-off figure. The README's layout figures remain ``full-14``'s.
