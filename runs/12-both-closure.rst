Run 12, both levels: setup margin in the partition, hold ECO and a finer landing at the top
==========================================================================================

Run 11 found the thinnest setup margin in the partition's butterfly (+14.3 ps at SS with the
flow's extraction, +20.4 ps at sign-off). The partition's repair ran without a setup margin, so it
stopped where the estimates read 0 ps. In a build of its own the partition was run with a margin
of 30 ps on the repair after the tree and 20 ps on the threshold swaps at global route, and kept
(commit 3b88ea6)::

  slack slow: setup 32.2 ps (TNS 0.0), hold 27.0 ps
  slack fast: setup 192.6 ps (TNS 0.0), hold 10.0 ps
  hold cells 886, 76.7 um2, 2.89% of the cell area

The top then had to follow the new partition views, and its first run on them showed two more
faults.

Landing and hold at the top
---------------------------

The chain's trim, with only ``BUFx4`` and ``BUFx2`` to try, left the top's registers 5.2 ps above
their aim at the clock stage, and 7.4 ps after the partitions' registers once extracted (395.2
against 387.8 ps at SS). The route stage's hold repair read the flat offset on global-route
estimates, which gave 16.4 ps (top 423.8 ps, partitions 407.4 ps) and a margin of 19 ps, but the
same estimates also misjudged the scan input with the least hold. Once extracted, the top's own
timing had +2.6 ps at SS on ``scan_in[18]`` into ``u_merger.u_fetch.column_address[30]/SI``, and
flat timing -4.5 ps::

  scan_in[18] (in)                        15.9  377.8
  input2452/Y (BUFx4_ASAP7_75t_R)         65.2  442.9
  u_merger.u_fetch.column_address[30]/SI   0.5  443.5   data arrival
  clock at the flop 425.3, uncertainty 10.0, hold 12.7  448.0   data required
  slack (VIOLATED)                                      -4.5

Two fixes went into the next run together:

* An ECO stage between routing and the final stage (commit 1d5886e). It extracts the routed
  top, repairs hold once more with the flat offset in the margin, legalizes only the new
  buffers (the other cells are locked), takes the wires off every net of a new buffer, and
  routes them again. On the layout of 3b88ea6 it added 24 buffers and routed 47 nets with no
  marker.
* The trim tries the last delay buffer in six sizes and three thresholds (commit 024f234). It
  kept ``BUFx5_ASAP7_75t_R``, which lands on the aim (373.9 ps at the clock stage).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 10 (038e966)
     - partition margin (3b88ea6)
     - ECO (1d5886e)
     - trim (024f234)
   * - partition setup WNS SS, flow
     - +14.3 ps
     - +32.2 ps
     - +32.2 ps
     - +32.2 ps
   * - top registers against partitions, mean SS / FF
     - 392.7 / 391.4, 202.7 / 204.9 ps
     - 395.2 / 387.8, 200.4 / 203.3 ps
     - same
     - 392.4 / 389.2, 199.0 / 203.8 ps
   * - top flow setup SS, hold SS / FF
     - +57.8, +26.3 / +9.0 ps
     - +65.4, +2.6 / +7.2 ps
     - +65.4, +35.1 / +17.4 ps
     - +79.2, +35.4 / +13.6 ps
   * - ECO buffers
     - none
     - none
     - 24
     - 10
   * - flat setup SS
     - +14.3 ps
     - +32.2 ps
     - +32.2 ps
     - +32.2 ps
   * - flat hold SS / FF
     - +26.1 / +9.0 ps
     - -4.5 / +5.6 ps
     - +27.0 / +10.0 ps
     - +27.0 / +10.0 ps
   * - flat insertion, skew SS
     - 470.4, 62.9 ps
     - 462.9, 56.0 ps
     - 462.9, 56.0 ps
     - 464.1, 56.1 ps
   * - tap-to-tap skew SS / FF
     - 4.9 / 5.0 ps
     - 2.5 / 3.4 ps
     - 2.5 / 3.4 ps
     - 2.5 / 2.9 ps

All figures are the flow's own extraction. The worst flat hold at FF (+10.0 ps) is now a
partition's own scan hop, at the partition's repair margin.
