Top clock trunk, reset trees and the late port registers
=========================================================

The second signoff pass of the top (commit 96cc751, ``runs/signoff_second_pass.rst``)
left the clocks and setup open, and ``make check-clock`` failed::

    fail port_skew/func/slow_1p08V_125C/clk: 0.97082 ns (at most 0.5), sdh_out_payload[3]$_DFF_PN0_/CLK at 4.543, mean 3.573; 15 of 220 port registers over
    fail slew/func/typ_1p20V_25C: 338.52 ps (at most 150), sdh_in_payload_q[2]$_DFF_PN0_/CLK; 41 of 4609 pins over
    check-clock: FAIL insertion 4.771 ns (at most 4.6), skew 1.326 ns (at most 0.8)

The worst setup path ran from ``u_part2`` to a lane 2 SDH output register
along the horizontal channel (signoff's ``timing/func/slow_1p08V_125C/setup.rpt``)::

     2.1511 ^ u_part2/clk (lmap_part)
     6.2471 v u_part2/sdh_out_data[3] (lmap_part)
     6.8895 v hold10303/X (sg13g2_dlygate4sd3_1)
     7.5155 v hold10198/X (sg13g2_dlygate4sd3_1)
     8.1544 v hold10304/X (sg13g2_dlygate4sd3_1)
     8.5263 v place7821/X (sg13g2_buf_4)        811 fF
    11.3672 v hold10199/X (sg13g2_dlygate4sd3_1)
    11.4013 v sdh_out_data[19]$_DFF_PN0_/D
           capture clock: ... clk_north_root, 17 levels of clkbuf_*_clk_north,
    10.4783 ^ clkbuf_5_23_1_clk_north/X        923 fF
    11.7804 ^ wire9184/X
    11.8291 ^ sdh_out_data[19]$_DFF_PN0_/CLK
             -0.1716 slack (VIOLATED)

Cause
-----

- The 124 port registers north of the strip had one clock net,
  ``clk_north``. They include a few registers in the west and east margins
  beside the southern partitions, so the tree builder's box for that net
  spanned 330 to 1,204 um in y. Its H-tree then centred on the middle of the
  partitions, and its inner buffers were legalized into the vertical channel
  up to y = 1,735 um and back: 17 levels from the root, and a 923 fF leaf
  net. After routing these registers arrived 1 ns after the others.
- A capture clock that late made hold, not setup, the binding check from
  ``u_part2``. Hold repair put 2.6 ns of delay cells on the path, and one of
  them drove an 811 fF wire, so setup failed by 0.17 ns. Nothing on the path
  itself is long: the flop-to-flop distance is about 1.5 mm.
- The tree builder's estimate of the wires to ``u_part2/clk`` and
  ``u_part3/clk`` runs straight across the southern partitions. At global
  route those pins came 0.8 ns after the southern ones.
- The core reset drove 4,248 registers through chains of up to 13 buffers,
  and its recovery paths carried 1.45 ns slews.

Fix
---

The trunk is now planned in the flow (specification, Clock tree as built
and Reset trees): a trunk of sg13g2_buf_16 every 450 um from the ``clk``
pin to the northern partitions' pins, four clock nets for the channel and
margin port registers with a trunk up the vertical channel for the channel
ones, each feed tapped after the tree from the net whose arrival meets its
target, the southern partition pins delayed to the northern trunk, leaf nets
over 150 ps of slew split, and the reset trees rebuilt before the resizer.
The channel buses get repeaters at 700 um at placement. The clock repair
steps of the ECO also found no pin with brackets in its name before, since
the names were escaped twice, so they now act on every leaf.

Runs
----

Experiment on the routed partitions' views of 4942c7c, the top's placement
of 96cc751 with the new reset trees, 4 threads
(``/var/cache/lmap/me/topy``, not kept). Slow corner, clk latency in ns:

.. list-table::
   :header-rows: 1

   * - group
     - before, tree (placement)
     - after, tree (placement)
     - after, global route
   * - partition ``clk`` pins
     - 2.26 to 2.44
     - 1.93 to 1.98
     - 1.79 to 1.96
   * - strip registers
     - 3.73 to 4.32
     - 3.17 to 3.58
     - 3.22 to 3.62
   * - channel registers, west and east
     - 3.73 to 4.21 (one net)
     - 3.36 to 3.66
     - 3.39 to 3.67
   * - margin registers
     - 3.74 to 4.42
     - 3.43 to 3.55
     - 3.45 to 3.53
   * - worst register clock slew
     - 0.608 ns
     - 0.111 ns
     - 0.113 ns
   * - setup, hold after repair
     - not read
     - +0.01, +0.13
     - +0.01, +0.18

Global route had no overflow, with 96 hold endpoints repaired at global
route, against the several hundred delay cells of the earlier top.

Full build
----------

The same flow on the rebuilt partitions (``runs/signoff_third_pass.rst``),
8 threads for routing. At the tree the northern trunk reached 1.94 ns
against 1.91 ns at the southern pins, so no stage was added in front of
them, and the channel feeds were tapped at 1.60 and 1.72 ns. On the routed
layout with the flow's extraction (slow corner, ns):

.. list-table::
   :header-rows: 1

   * - group
     - routed, before the ECO
   * - partition ``clk`` pins
     - 1.17 (``u_part2``, ``u_part3``) to 1.66 (``u_part0``)
   * - strip registers
     - 2.99 to 3.59
   * - channel registers
     - 2.92 to 3.21
   * - worst register clock slew
     - 0.148 ns

The trunk along the channels came out 0.45 ns faster routed than its
placement estimate, so the northern pins led the southern ones. The ECO's
balance step lifted each of them with five stages of sg13g2_buf_16, which
is the kind of last correction the stage is for.
