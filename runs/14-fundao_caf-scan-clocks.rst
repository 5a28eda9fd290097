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

``stitch_scan_chains`` takes the name of a clock net whose flops go to the end of a chain. The
first version (commit 5e9439f) put them at the end of whichever chain held them, so chains 17
and 18 ended with 24 and 57 host-clock flops. The flat check below passed, but the record run of
``make signoff`` on that layout (run 13) failed sign-off's crossing check::

  fail unlisted/func: 1 crossings with no [[crossing]] entry: u_regs.reg_rdata[9] (host_clk) to scan_out[18] (core_clk)
  fail qualified/u_regs.hold_addr: scan_out[17] takes u_regs.hold_addr with no select, enable or clock gate ...

The chains' outputs were timed against ``core_clk``, and now came from host-clock flops. The
second version (commit 60b5e64) collects all 81 host-clock flops at the end of the top's last
chain, and the constraints time ``scan_out[19]`` against ``host_clk`` in both modes. Chain 19 is
then 1,016 flops long, the other three 934, and the top changes clock once, from core to host.
The partition's chains are unchanged.

To check the remaining hop, the flat design was timed with the shift constraints less the two
hold exceptions between the clocks::

  u_regs.hold_addr[10]$_DFFE_PP_/SI   SS  +335.57   FF  +174.48   (from u_merger.u_fetch.column_word[233])

The same session lists hold misses on the D pins of the register port's synchronizers and of
``u_regs.access_*`` (-88.8 ps at FF on the layout of 5e9439f). Those are the functional
crossings, whose data the flops do not take while ``scan_en`` is high, and which the constraints
rightly keep asynchronous. The scan shift simulation of the new chains passes.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 12 (1a1c31c)
     - host flops last in their chain (5e9439f)
     - host flops last in chain 19 (60b5e64)
   * - top chain hops from host to core clock
     - 37
     - 0
     - 0
   * - top chain outputs from a host-clock flop
     - 0
     - 2 (timed against ``core_clk``)
     - 1 (timed against ``host_clk``)
   * - top flow setup SS, hold SS / FF
     - +79.2, +35.4 / +13.6 ps
     - +59.8, +23.4 / +13.3 ps
     - +58.3, +27.9 / +9.2 ps
   * - flat setup SS, hold SS / FF
     - +32.2, +27.0 / +10.0 ps
     - +32.2, +19.2 / +10.0 ps
     - +32.2, +27.0 / +9.2 ps
   * - flat insertion, skew SS
     - 464.1, 56.1 ps
     - 462.8, 55.0 ps
     - 464.6, 61.2 ps
   * - tap-to-tap skew SS / FF
     - 2.5 / 2.9 ps
     - 1.2 / 1.1 ps
     - 7.6 / 5.0 ps

The top's placement moved with each chain order, and with it the trunk's routing: the west
half's taps now come about 5 ps before the east half's at SS, inside the 20 ps that the tree
allows. The worst flat hold at FF is now a scan hop into ``u_merger.fit_spread[0]`` at the
repair's margin.
