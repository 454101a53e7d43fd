full-13: the thirteenth pass, with a free site beside each a222oi_1 from the global route on
============================================================================================

``full-12`` left 63 router violations, 61 of them at the south-west mouth of row A's middle gap,
each on the pins of an ``a222oi_1`` (seven signal pins on li1 in eight sites) or an
``a22oi_1`` in a cluster of 79 ``a222oi_1``. Read as pin access between neighbouring pin-dense
cells, that asked for space beside them. Commit 56e0312 set a free site on each side of every
``a222oi_1`` (``set_placement_padding -left 1 -right 1``) in the global route stage, where the
legalization after the first repair applies it and the incremental route lays the nets of the
moved cells again. A legalization trial on the tree database moved 1,211 cells, at most 11.3 um.

The pass ran in a fresh clone at 56e0312, with synthesis to the trees copied from ``full-12``
(make reported them unchanged), through make at the flow's pinned threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``full-12``
     - ``full-13``
   * - end of the global route stage: overflow, setup at ss, hold at ff
     - 0; -2.129 ns, TNS -619.0 ns, 1,043 endpoints; +0.019 ns
     - 0; -2.052 ns, TNS -703.0 ns, 1,213 endpoints; +0.035 ns (07:40 to 08:15)
   * - detailed route, 20 iterations
     - 63 violations, 1 hour 17 minutes
     - 117 violations (99 metal spacing, 18 shorts), 1 hour 48 minutes (08:28 to 10:16)
   * - violations at the mouth (x 1,200 to 1,300 um, y 200 to 300 um)
     - 61
     - 94; by instance boxes 91 markers lie on ``a222oi_1`` pins and 18 on ``a22oi_1``
   * - sign-off setup at ss, func
     - -1.940 ns, 945 endpoints
     - -2.361 ns, 1,031 endpoints, TNS -656.4 ns (``g_can_rx[5].u_can_rx.hdr[7]_reg`` to filter
       bank 3's ``addr1[3]``)
   * - slew and capacitance
     - 7 pins at ss
     - 25 pins at ss, 4 at tt and 4 at ff (worst ``wire2681/A`` at 3.716 ns at ss), one pin over
       its capacitance limit (``wire2682/X``, 682.1 fF against 495.3)
   * - routing markers, shorts; DRC; LVS shorts; antennas
     - 62, 2; 49; 2; 246
     - 114, 9; 102 (100 m1.2); 7; 237
   * - clk_core skew at ss, project's check
     - 0.745 ns
     - 0.760 ns

The router's iterations ran as ``full-12``'s to the 13th (236 against 250) and then stalled at
the mouth: 219, 215, 202, 766, 172, 117.

Sign-off (``signoff run signoff/sennar_gfw.toml --record -j 10`` in the clone, 10:17 to 10:58)
ended ``SIGNOFF OPEN`` on the same seven checks as ``full-12``. The release run was stopped at
its start, since this layout is worse than ``full-12``'s on every open check but antennas.

Decision
--------

Not adopted; commit c6b8675 takes the padding out again, so the flow is a70bb7b's once more. The
markers stay on the ``a222oi_1`` pins when the cells stand a site apart, so the cause is not
access conflicts between neighbours: it is the number of nets that must reach the pins of this
cluster on met1 where it stands, at the mouth of the gap through which the logic crosses row
A. Next steps, not tried: keep ``a222oi_1`` out of synthesis there (``set_dont_use`` would move
the whole design to other mux forms, so it asks for its own synthesis trial), or lower the
placement density over the mouth itself rather than beside each cell.
