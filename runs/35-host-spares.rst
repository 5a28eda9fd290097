Run 35, host spares and the resets after shift
==============================================

Release 2.0 answers two findings of the design review. The register port's host side had no
spare flop, so a fix there could use spare gates only (V4). And the chip applied only a core
reset after scan shift, so the host flops kept their shifted bits. A request flop left at 1 is
carried out once the core leaves reset, and ``reg_ack`` then rises with no ``reg_req`` (V2).

For V4 the placement stage adds one host cluster, ``spare_host``, after global placement: four
``SDFHx1_ASAP7_75t_R`` flops on ``host_clk`` with a grid cluster's ties, inverters and gates, 18
cells, fixed at the free place nearest the median of the flops on ``host_clk``. The stitch puts
its flops on chain 19's host segment behind the lockup latch, since it already sends every
``host_clk`` flop there. The floorplan check gained a rule for the cluster, and
``tests/cases/host_spares_bad`` shows it failing on each of its parts.

For V2 the scan shift simulation ends with a last load that leaves ``u_regs.host_request`` at 1,
then drops ``scan_en`` and applies both resets for 4 cycles, and ``reg_ack``, ``smp_ready`` and
``res_valid`` must stay low for 100 cycles after. On this layout the request flop sits behind an
odd number of inversions (flop 1,009 of chain 19), so a load of ones would leave it at 0, and a
run with the core reset alone then passes. The load is therefore chosen from the trace. With the
core reset alone and the flop at 1, ``reg_ack`` rises 10 cycles after the release
(``tests/cases/scan_no_host_reset_bad``). With the load bit flipped by hand, that run passed,
which shows that the failure comes from the request flop.

Both levels were built from an empty ``build/`` at the 1.152 GHz grade (``make final-lag_slice
views-lag_slice``, then ``make final-fundao_caf htree-fundao_caf hold-fundao_caf
lockup-fundao_caf``). The starting commit, 9554054, was built the same way in a scratch folder
for the figures before. The partition's final DEF came out byte for byte the same in both.

::

  spare_host at (195.588, 98.010) um, 18 cells, 4 flops on host_clk, median of 85 flops at (195.564, 97.939) um
  scan: chain 3 ends with 85 flops on host_clk
  scan: chain 3 of 1049 flops, scan_in[19] to scan_out[19]
  PASS host_spares: 4 host spare flops, 85 flops in the host segment of the chain from scan_in[19], 85 other registers on host_clk
  slow  setup wns     38.1 tns        0.0  hold wns     19.8 tns        0.0
  fast  setup wns    177.5 tns        0.0  hold wns      9.5 tns        0.0
  htree: PASS
  reg_ack high in 1 of 104 samples, first in cycle 13 after scan_en fell (the resets end after cycle 3)

.. list-table::
   :header-rows: 1

   * - figure
     - 9554054
     - run 35
   * - top setup final, SS / FF (ps)
     - +44.2 / +186.5
     - +38.1 / +177.5
   * - top hold final, SS / FF (ps)
     - +31.0 / +11.3
     - +19.8 / +9.5
   * - top worst slack placed (ps)
     - +56.0
     - +44.4
   * - top cells final (flops)
     - 19,772 (3,945)
     - 19,806 (3,949)
   * - top hold buffers
     - 116
     - 84
   * - top spare cells (flops)
     - 160 (20)
     - 178 (24)
   * - top chain lengths
     - 963, 964, 964, 1,045
     - 963, 964, 964, 1,049
   * - lockup, core flop to latch hold, SS / FF (ps)
     - +88.1 / +35.8
     - +88.5 / +35.9
   * - lockup, latch to host flop setup, SS / FF (ps)
     - +4,325.5 / +4,638.4
     - +4,337.1 / +4,637.0
   * - H-tree tap-to-tap skew, SS / FF (ps)
     - 0.4 / 0.2
     - 0.6 / 0.3

The lockup window stays at 4.3 ns before to 5.2 ns after ``core_clk``. The worst setup path
is in the merger's divider in both builds, and the host side's paths keep more than 5 ns. The
cluster stands within 2.7 um of the median of the host flops, where half of the host side's
flops lie within 7.7 um, and cluster c04 is about 17 um away. The floorplan check passed on both
placed levels (12 rules at the partition, 11 at the top), and its scan, spare and host spare rules
passed on the final top as well. The scan shift passed through all 20 chains at both levels with
the resets after it.

The setup and hold margins at the top came out 6 to 11 ps lower at SS than the starting
commit's, on paths away from the host side. Sign-off was not run on this layout, nor the 1.024
GHz grade, the equivalence of the layout, power or the flat checks of ``make targets``. The
whole of ``make test`` was not run; its new and changed steps were run one by one, with each bad
input failing as expected. The sentence on chain 19's clock hop in the DFT document still names
release 1.3's flops. On both builds the hop runs from ``u_merger.exponent_store[209]`` to
``u_regs.reg_rdata[11]``.
