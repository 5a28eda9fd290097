Run 14, fundao_caf place: scan chains that change clock
========================================================

Reading the exception audit of the release trial (run 13) showed that the bounds and hold
exceptions between ``host_clk`` and ``core_clk`` covered 37 scan-in pins each way. The top's
four chains were stitched by place alone, so the register port's 81 host-clock flops sat among
core-clock flops, and the chains changed clock 37 times each way. The constraints keep the two
clocks asynchronous in both modes, so neither the flow nor the sign-off command timed those hops.
Shift drives both clocks from one 10 ns source, and the host clock's tree is about 250 ps shorter
than the core's (host registers at about 150 ps, core registers at about 390 ps at SS). A hop from
a host flop into a core flop would then miss hold by some 200 ps, and the shift simulation, which
runs without delays, cannot see it.

Fix
---

``stitch_scan_chains`` takes the name of a clock net whose flops go to the end of their chain, and
the top passes ``host_clk``. Chains 17 and 18 now end with 24 and 57 host-clock flops, and each
changes clock once, from core to host, which holds by the difference of the trees. The partition's
chains are unchanged.

To check the two remaining hops, the flat design was timed with the shift constraints less the
two hold exceptions between the clocks::

  u_regs.hold_wdata[5]$_DFFE_PP_/SI   SS  +329.36   FF  +153.33   (from u_merger.u_fetch.column_word[127])
  u_regs.hold_wdata[9]$_DFFE_PP_/SI   SS  +342.43   FF  +160.96   (from u_merger.u_output.res_data[2])

The same session lists hold misses on the D pins of the register port's synchronizers and of
``u_regs.access_*`` (-88.8 ps at FF). Those are the functional crossings, whose data the flops do
not take while ``scan_en`` is high, and which the constraints rightly keep asynchronous. The scan
shift simulation of the new chains passes.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 12 (1a1c31c)
     - run 14 (5e9439f)
   * - top chain hops from host to core clock
     - 37
     - 0
   * - top flow setup SS, hold SS / FF
     - +79.2, +35.4 / +13.6 ps
     - +59.8, +23.4 / +13.3 ps
   * - ECO buffers
     - 10
     - 7
   * - flat setup SS, hold SS / FF
     - +32.2, +27.0 / +10.0 ps
     - +32.2, +19.2 / +10.0 ps
   * - flat insertion, skew SS
     - 464.1, 56.1 ps
     - 462.8, 55.0 ps
   * - tap-to-tap skew SS / FF
     - 2.5 / 2.9 ps
     - 1.2 / 1.1 ps

The top's placement moved with the new chain order, and its worst setup path (the merger's
divider) lost 19.4 ps of its margin. The flat SS hold is now the head of chain 18 again,
``scan_in[18]`` into ``u_merger.u_fetch.column_address[30]``, at +19.2 ps with the flow's
extraction and +32.5 ps with sign-off's.
