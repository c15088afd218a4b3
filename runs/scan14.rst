==========================
Release 1.4 scan stitching
==========================

Release 1.4 adds two status flag registers on the metal layers, built from
the spare flops ``spare_c6_flop_clk_0`` (fill flag) and
``spare_c2_flop_clk_0`` (descriptor flag) on the free ``clk`` branch. Full
scan is required, so each flop must join a chain by metal as well. We broke
one stitch of a shortest ``clk`` chain for each flop and passed it through
the flop. The flop's ``SE`` moves from its tie cell to the nearest
``scan_en`` net.

Picking the stitches
====================

Release 1.3's worst hold slack (+6.5 ps at FF) lies on ``SI`` pins, and the
spare kit has no delay cell, so the stitch was chosen by clock arrival and
hold at FF. ``scripts/scan_stitch.tcl`` extracts parasitics from the routed
base, times every stitch within 20 um of each flop in the shortest chains,
in shift mode at FF at both grades, and keeps a stitch only when both new
``SI`` paths have at least 10 ps of hold slack. Among those it takes the
least added wire. The changed nets keep pin loads only in this estimate.

.. code-block:: sh

   PLATFORM_DIR=$FLOW_HOME/platforms/asap7 STITCH_DEF=<release 1.3 base>/6_final.def \
     STITCH_OUT=flow/release14_scan.txt openroad -no_splash -threads 4 -exit scripts/scan_stitch.tcl

Chain 8 (675 flops) was the only shortest chain, so it takes the first flop.
Of its 94 stitches within reach, one keeps the margin. There the new flop
feeds ``u_csr.count_enable`` on its own leaf buffer, where the clock path
that the two share is longest and the reconvergence credit largest. Every
other stitch left less than 10 ps on one of its new paths. After that all
chains had 676 flops, and 45 of the 363 stitches near the second flop kept
the margin. The best ones at FF (ps, the worse of the two grades):

.. list-table::
   :header-rows: 1
   :widths: 18 36 9 9 9 9 10

   * - flop, chain
     - stitch
     - clock prev / new / next
     - hold before
     - hold in
     - hold out
     - wire (um)
   * - c6, 8 (picked)
     - ``u_request_cdc.dst_data[1]`` to ``u_csr.count_enable``
     - 114.1 / 112.0 / 112.0
     - 25.5
     - 24.8
     - 10.6
     - 3.2
   * - c6, 8
     - ``u_csr.token_done_q`` to ``u_out_port.out_last``
     - 113.7 / 112.0 / 113.5
     - 25.3
     - 20.4
     - 6.7
     - 9.8
   * - c2, 6 (picked)
     - ``u_csr.desc_drops[10]`` to ``u_csr.desc_drops[9]``
     - 112.3 / 112.2 / 110.2
     - 23.6
     - 24.6
     - 10.5
     - 1.2
   * - c2, 6
     - ``u_csr.replays[8]`` to ``u_csr.replays[4]``
     - 109.8 / 112.2 / 110.0
     - 29.9
     - 23.5
     - 12.6
     - 12.9

Metal build and checks
======================

The scan lines alone were built on the release 1.3 base with
``make eco-metal CHANGE=flow/release14_scan.txt METAL_BUILD=build/metal/scan14
BASE=<release 1.3 base> THREADS=4``. The stage changed exactly the 8 nets of
the list (the two ``SI`` nets, two ``scan_en`` nets, two tie nets and the two
new ``QN`` nets), with no cell changed, no router violation, and the
fingerprint passed on the result.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - check
     - good input
     - bad input
   * - ``make check-chains`` on the metal build
     - PASS with the change list
     - FAIL without it (both flops on a chain, not stitched)
   * - ``make check-chains``, a flop listed but not on a chain
     - PASS on the base without a list
     - FAIL with the list on the base, and with an extra stitch of
       ``spare_c6_flop_clk_1`` on the metal build
   * - ``make check-scan`` on the metal netlist
     - PASS with the change list, 10,914 of 10,914
     - FAIL without it, 10,914 in the chains against 10,912 counted
   * - ``make check-spares`` on the metal build
     - PASS with the change list
     - not run

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - chain (flops)
     - base
     - metal build
     - inversion after
   * - ``clk`` 6
     - 676
     - 677
     - inverted
   * - ``clk`` 8
     - 675
     - 676
     - true
   * - other ``clk`` chains
     - 676
     - 676
     - unchanged
   * - ``s_axi_aclk`` 16
     - 97
     - 97
     - inverted

Hold at FF on the metal build was measured in a separate session that was not
committed. It used the shift constraints with ``scan_en`` released and gave
the same figures at both grades:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``SI`` pin
     - estimate
     - stage's SPEF
     - extracted again
   * - ``spare_c6_flop_clk_0``
     - 24.8
     - 26.3
     - 26.4
   * - ``u_csr.count_enable``
     - 10.6
     - 11.2
     - 11.4
   * - ``spare_c2_flop_clk_0``
     - 24.6
     - 27.5
     - 27.0
   * - ``u_csr.desc_drops[9]``
     - 10.5
     - 10.3
     - 10.7

With the same extraction as the estimate, every pin came out above its
estimate. With the stage's own SPEF, ``u_csr.desc_drops[9]`` came out 0.2 ps
below it, and the clock arrives about 4 ps later there than in the
extraction, so the estimate is not a bound across the two extractions. The
worst hold over the design in the same sessions is 7.1 ps, on an ``SI`` pin
away from the new stitches.

The script was also seen to stop (``STITCH FAIL``, exit 1) when asked for
30 ps of margin, which no stitch near either flop keeps.

Not run: sign-off's ``timing`` on the metal build, and the metal build with
the flops' ``D`` logic, which the release's own change list adds.
