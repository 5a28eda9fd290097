Run 10, fundao_caf clock: the top's registers land at the partitions' registers
================================================================================

Flat timing of run 09's layouts missed hold by 0.6 ps at SS, on ``scan_in[18]`` into the SI pin
of ``u_merger.u_fetch.column_address[21]``, the head of the top's chain 18. The layouts were
first rebuilt from the checkout at commit 747c8e7 into an empty build folder, and the flat
figures came back to the tenth of a picosecond (setup +14.3 ps, hold -0.6 ps SS and +2.7 ps FF).

Cause
-----

The port budgets count from the mean clock arrival of the registers. In the top's own sessions
(flow and sign-off) the partitions are macros, so that mean is over the top's 3,742 registers.
In the flat design it is over all 26,038 registers, of which 22,296 sit in the partitions. A
session that read the means by level on the rebuilt layouts gave (midway between early and late
arrival, as the constraints take them)::

  SS  top 425.90 ps   partitions 389.98 ps   flat 395.15 ps
  FF  top 216.33 ps   partitions 203.49 ps   flat 205.34 ps

So every input path of the top had 31 ps less hold in the flat session at SS than in its own,
and the scan input with the least margin came out 0.6 ps short. The top's registers were late
for two reasons. The clock stage aimed them at the tap latency plus the midpoint of the
partition view's ``min_clock_tree_path`` and ``max_clock_tree_path``. The max is the partition's
latest macro clock pin, which is clocked late on purpose, so the midpoint (186.3 ps) was 16 ps
above the partitions' mean register insertion. The chain of delay buffers also went up in whole
``BUFx4`` steps of about 33 ps and stopped within half a step, here 12.5 ps over its aim. Extraction
then added about the same to the top's tree as to the trunk.

Fix
---

* The aim is now the partitions' mean register insertion: the view's earliest register
  (``min_clock_tree_path`` at the tap's slew, divided by the early derate of 0.95) plus the
  spread of the partition's registers above the earliest, from the partition's own final report
  (7.7 ps at SS). At the clock stage that gave 170.3 ps, where the flat session measures 167.8.
* The chain goes on while the top's mean is below the aim, and its last buffer is then tried as
  ``BUFx4`` and ``BUFx2`` in each threshold, and without it. The nearest is kept
  (``BUFx2_ASAP7_75t_SL`` here, 0.8 ps over the aim).
* Both hold repairs of the top (clock and route stages) estimate the flat mean from the top's
  registers, the tap latency and the partitions' register insertion and count, and add any amount
  by which the top's mean is later to their hold margin. The clock stage printed::

    clock means slow: top registers 375.2 ps, partition registers 372.6 ps, flat 373.0 ps
    clock means fast: top registers 201.3 ps, partition registers 211.9 ps, flat 210.4 ps
    hold margin 7.3 ps (2.3 for the flat offset)

* The partition's final report is an input of the top's stages, since the aim is read from it.

Results
-------

Both levels rebuilt from commit bde8903; the partition's layout is the same as run 05's.

.. list-table::
   :header-rows: 1

   * - figure
     - run 09
     - run 10
   * - top registers, mean arrival SS / FF (flat session)
     - 425.9 / 216.3 ps
     - 392.7 / 202.7 ps
   * - partition registers, mean arrival SS / FF
     - 390.0 / 203.5 ps
     - 391.4 / 204.9 ps
   * - flat mean SS / FF
     - 395.2 / 205.3 ps
     - 391.6 / 204.6 ps
   * - flat setup WNS, func SS
     - +14.3 ps
     - +14.3 ps
   * - flat hold WNS, SS / FF (func and shift)
     - -0.6 / +2.7 ps
     - +26.1 / +9.0 ps
   * - flat insertion, skew SS
     - 466.6, 59.9 ps
     - 470.4, 62.9 ps
   * - top flow, setup WNS SS, hold WNS SS / FF
     - +56.5, +8.9 ps (sign-off)
     - +57.8, +26.3 / +9.0 ps
   * - tap-to-tap skew SS / FF (H-tree report)
     - 1.9 / 1.0 ps
     - 4.9 / 5.0 ps
   * - hold buffers of the top, share of cell area
     - 263, 0.81%
     - 191, 0.58%

The tap skew rose because ``u_slice6`` and ``u_slice7`` are clocked about 4 ps after the other
taps (212.7 and 211.4 ps early arrival against 208.5 ps): the trunk's level-3 wires to them came
out longer in this route. It stays well inside the 20 ps that the clock tree document allows.
The flat session's worst hold paths are now the partitions' own scan hops (``u_peak.read_key[10]``
and ``u_peak.peak_bin[0]`` through SI, +9.8 ps at FF) and one in the merger (+9.0 ps).
