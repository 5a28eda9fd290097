fundao-caf specification
========================

fundao-caf is the cross-ambiguity burst ranging engine of a LEO positioning chip. It correlates a
captured burst window against the stored preamble replica over 256 delay lags and 64 Doppler
bins, for one rate hypothesis a search, and reports the peak with a fine delay and Doppler
estimate. It is built in ASAP7 at 1.024 GHz (976.5625 ps, sixteen times the 64 Msps front-end
rate), with a second grade at 1.152 GHz (868 ps, sixteen times a 72 Msps front end; Speed
grade, below), as eight identical hardened lag-slice partitions (``lag_slice``, instances ``u_slice0`` to
``u_slice7``) around a horizontal spine of top logic (``fundao_caf``). Each partition holds six
SRAM macros, 48 in all; the top holds none.

The method is the column-FFT organization of the cross-ambiguity function (A VLSI Chip
Architecture for the Cross-Ambiguity Function, section on the column-FFT method): for each lag
the product of the window and the conjugate replica is integrated and dumped in short blocks,
and an FFT over the dumps gives the Doppler bins. The FFT uses block floating point between
stages (A High-Speed Digital Fourier Analyzer, section on scaling), and the magnitude is the
max-plus-half-min estimate.

Ports, registers, record formats, resets and the segment contract are in doc/interface.rst.

RTL freeze
----------

The RTL was frozen at commit 46bad75. The testbench covers 97.9% of its lines and 95.7% of
its branches (sign-off's coverage check). A later RTL change needs a reason from a report, a
review finding or a failing test. One has come since: the two assertions of the corner turn
and the surface port moved into the partition's unit bench, because the top's gate-level runs
from random states fired them before reset (sign-off gatesim). The synthesized logic did not
change. Later releases changed the RTL for their functions: ``THRESHOLD`` (1.1), clock gating
(1.2), and in release 2.0 the function of release 1.5's ECO and the ABORT rule, whose mismatch
with the interface specification the mutant runs of release 1.5 found (run record 32). Release
2.0's top RTL is proved equal to release 1.5's but for the ABORT condition and ``ID`` (the fold
proof document), and the testbench covers 99.5% of the top's lines and 97.5% of its branches.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - follows from it
   * - ``LANES``
     - 4
     - lags a pass ``8 x LANES`` = 32, passes ``ceil(256 / 32)`` = 8, memory depths
   * - preamble
     - 512 QPSK chips, 2 samples a chip
     - 1,024 replica samples a window, 1,024 bits of flops
   * - dump length
     - 16 products
     - 64 dumps a lag, 64 Doppler bins

The requirements allow 3 or 4 lanes. The first synthesis gave 15,681 cells a partition and
15,494 in the top, against estimates of 24,000 and 14,000, so four lanes are already under the
partition estimate and ``LANES`` stays at 4. The planned sizes are corrected to about 16,000
cells a partition and 15,500 in the top. Only 4 is built. Three lanes would need 11 passes and 33
lags a partition (528 surface words against 512), and break the two-lags-a-word packing below,
so it needs another memory set and would take about 11,500 cycles a search.

How a search runs
-----------------

The host writes the preamble, ``RATE``, ``ACCEL``, ``CONFIG`` and, from release 1.1,
``THRESHOLD``, and sets ``START``. The pass sequencer copies the settings, clears the partitions (``bc_clear`` for 8 cycles) and streams
eight passes. In pass ``p`` the capture buffer sends segment ``p``, samples ``x[32p]`` to
``x[32p + 1054]`` of the window; call them ``s[k]``, ``k`` = 0 to 1,054.

The replica reshaper makes the replica ``r[m]``, ``m`` = 0 to 1,023, afresh in every pass, and
feeds it into a delay line of 32 stages that runs through the partitions, four a partition. The
chain position of lane ``j`` of partition ``u`` is ``n = 4u + j``. Lane ``n`` meets ``s[k]``
together with ``r[k - n]``, and so correlates at lag ``L = 32p + n``:

``D[L][t] = sum over m = 16t .. 16t + 15 of s[m + n] x conj(r[m])``, ``t`` = 0 to 63

Every lane integrates exactly 1,024 products a pass. Lane 31 starts 31 samples after lane 0,
which is why a segment is 1,055 samples long. The lanes dump their partial sums ``D`` into the
partition's corner-turn bank for the pass (pass parity selects one of two), written time-major.
When lane 3 of a partition has written its last dump, the partition's FFT engine reads the bank
lag-major and turns each lag's 64 dumps into 64 Doppler bins while the next pass streams. The
magnitudes go to the surface banks, and a peak tracker keeps the partition's largest cell.

After the last pass, once every partition has finished its eighth FFT, the result merger takes
the largest of the eight partition peaks, reads its neighbours from the surface banks, fits a
parabola on each axis and sends the record, followed by the surface readout if ``READOUT`` is
set. In release 1.1 the merger also marks the record ``weak`` when the peak magnitude lies below
the copy of ``THRESHOLD``. It shifts the peak's mantissa by its exponent in the fit of the lag
axis and compares the result with the threshold in the next cycle, the first of the lag
division, so neither step adds a cycle to the search.
In release 1.5 a flat fit on either axis marks the record ``weak`` too, and ``STATUS`` keeps a
sticky ``WEAK_SEEN`` flag of weak records taken on the result port (the interface
specification, Weak records seen).

Cycle budget
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - 8 passes of 1,055 samples, 4 idle cycles between
     - 8,468
   * - broadcast, lane pipeline and last dump of lane 31
     - about 10
   * - FFT of the last pass: 2 lag pairs x 6 stages x (64 + turnaround)
     - about 870
   * - magnitude, surface write, peak update
     - about 6
   * - merger: compare, 5 neighbour reads, 2 divisions, record
     - about 80
   * - first accepted sample to first ``res_valid``
     - about 9,430, against 9,600 (the workload run measures 9,361)

The throughput figure of the requirements, 32 lags by 64 bins per 1,024 core cycles, counts the
1,024 products that every lane integrates in a pass.

Number formats and arithmetic
-----------------------------

All arithmetic is two's complement. ``sat_n(x)`` clamps to the range of an ``n``-bit signed
number. ``>>>`` is an arithmetic shift right (rounds toward minus infinity). ``abs(x)`` of a
16-bit number is a 16-bit unsigned number, so ``abs(-32768)`` = 32768.

Ingress scaling
~~~~~~~~~~~~~~~

With ``sh`` = min(``SHIFT``, 8), each 16-bit input component becomes
``sat_8((x + h) >>> sh)`` where ``h`` = 0 for ``sh`` = 0 and ``2^(sh-1)`` otherwise.

Replica
~~~~~~~

Phase and rate are 32-bit numbers that wrap. For ``m`` = 0 to 1,023:

* ``phi[0] = 0``, ``nu[0] = RATE``; ``phi[m+1] = phi[m] + nu[m]``, ``nu[m+1] = nu[m] + ACCEL``
* ``idx = phi[m][31:22]`` (10 bits), quadrant ``qd = idx[9:8]``, ``k = idx[7:0]``
* the quarter-wave table ``T[k] = floor(89 sin(2 pi (k + 0.5) / 1024) + 0.5)``, ``k`` = 0 to 255
  (values 0 to 89)
* ``sin`` and ``cos``: quadrant 0: ``T[k]``, ``T[255-k]``; 1: ``T[255-k]``, ``-T[k]``;
  2: ``-T[k]``, ``-T[255-k]``; 3: ``-T[255-k]``, ``T[k]``
* chip ``c = m / 2``; ``ci`` = +1 or -1 from the chip's low bit, ``cq`` from its high bit
  (0 means +1)
* ``r_i = ci cos - cq sin``, ``r_q = ci sin + cq cos``, each within -126 to 126

Lanes
~~~~~

The product ``x conj(r)`` of two 8-bit complex numbers is
``p_i = x_i r_i + x_q r_q``, ``p_q = x_q r_i - x_i r_q`` (17 bits each). A lane adds 16
products into 21-bit accumulators and dumps ``D = sat_16(acc >>> 4)`` for each component.

Corner turn
~~~~~~~~~~~

Two banks of ``fakeregfile_128x64`` a partition, bank = pass parity. Lane ``j`` writes dump ``t``
to address ``64 (j / 2) + t``, in the half ``j mod 2`` (bits 31:0 for even ``j``, 63:32 for odd),
as ``{D_q, D_i}``. So a word holds both lags of a lane pair at one dump time. Beside each bank
the corner turn keeps, for each lane pair, the largest ``abs`` of any component written in the
pass; it restarts at the pair's first write of a pass.

FFT and block floating point
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lag's dumps ``D[t]`` become ``X[f] = sum over t of D[t] W^(f t)``, ``W = exp(-j 2 pi / 64)``,
by a radix-2 decimation-in-frequency FFT of six stages, natural order in, bit-reversed order out.
The two lags of a lane pair go through together and share one block exponent.

Twiddles are ``w_i[k] = floor(16384 cos(2 pi k / 64) + 0.5)`` and
``w_q[k] = -floor(16384 sin(2 pi k / 64) + 0.5)``, ``k`` = 0 to 31 (a negative argument of floor
rounds toward minus infinity, as usual).

Stage ``s`` = 0 to 5 works on the pair's 64-point arrays ``a`` (one a lag), with span
``h = 32 >> s``:

1. Shift: ``sh_s`` is chosen from ``M``, the largest ``abs`` of any component of either lag at
   the stage's input: 0 if ``M < 8192``, 1 if ``M < 16384``, else 2. Every input component
   becomes ``a >>> sh_s``. For stage 0, ``M`` is the corner turn's pair maximum. For later
   stages it is the largest ``abs`` of the previous stage's outputs.
2. Butterflies: for every ``i`` with ``(i mod 2h) < h``, with ``u = a[i]``, ``v = a[i + h]`` and
   ``k = (i mod h) << s``:

   * ``a'[i] = sat_16(u + v)``, each component
   * ``d = u - v`` (17 bits a component), ``e_i = d_i w_i[k] - d_q w_q[k]``,
     ``e_q = d_i w_q[k] + d_q w_i[k]``, ``a'[i + h] = sat_16((e + 8192) >>> 14)``, each component

The block exponent of the pair is ``sum of sh_s`` (0 to 12). After stage 5, position ``i`` holds
bin ``bitrev6(i)``.

Inputs below 8,192 keep every butterfly output inside 16 bits, since a butterfly can grow a
component by at most 1 + sqrt(2); saturation is a backstop only. In this butterfly the worst case
is ``u = -v = 16383 (1 + j)`` through ``W^8 = exp(-j pi / 4)``: without the shift the difference
branch gives 46,337, which wraps a 16-bit number, and with the shift of 1 that ``M`` = 16,383
selects it stays in range. The model's tests hold both.

Magnitude, surface and peak
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``mag = max(abs(X_i), abs(X_q)) + (min(abs(X_i), abs(X_q)) >> 1)``, 16 bits unsigned
(at most 49,152, for two components of -32,768). The cell's value is ``mag x 2^exp``, a 28-bit number.

The surface of a partition is 512 words of 64 bits in two ``fakeram_256x64``: address
``a = 64 p + 32 q + f`` (pass ``p``, lane pair ``q``, bin ``f`` = 0 to 31), bank ``a[8]``, word
``a[7:0]``. The word packs lag ``2q`` bins ``f`` and ``f + 32`` in bits 31:0 and lag ``2q + 1``
in bits 63:32 (doc/interface.rst, surface readout). The sixteen block exponents of a partition
(pass, pair) are in flops beside the surface.

The peak tracker keeps the cell with the largest value. A tie goes to the smaller lag, then the
smaller bin. It starts at value 0, lag 0, bin 0 and exponent 0, which is the right answer for an
all-zero window (the record then gives ``mant`` 0 and ``exp`` 0).

Result merger
~~~~~~~~~~~~~

The merger takes the largest of the eight partition peaks by the same rule (value, then lag,
then bin), giving the peak cell ``(L, f)`` with value ``y0``. It reads the neighbours
``(L - 1, f)``, ``(L + 1, f)``, ``(L, f - 1 mod 64)`` and ``(L, f + 1 mod 64)``. Lag ``32p + 31``
has its upper neighbour in ``u_slice0`` at pass ``p + 1``, and lag ``32p`` its lower one in
``u_slice7`` at pass ``p - 1``. Lag 0 has no lower neighbour and lag 255 no upper one. The
corner cells of the 3 x 3 neighbourhood do not enter a separable parabolic fit, so they are not
read.

For each axis, with neighbour values ``ym`` and ``yp``:

* if a neighbour is missing (lags 0 and 255), the offset is 0 and ``lag_edge`` is set
* else ``num = yp - ym`` and ``den = 2 (2 y0 - ym - yp)``. If ``den = 0`` the offset is 0 and the
  axis's flat flag is set. Otherwise the offset is ``128 num / den``, truncated toward zero.

Since ``y0`` is at least as large as both neighbours, ``den >= 0`` and the offset lies within
-64 to 64, half a cell each way. The division is sequential, a quotient bit a cycle.

Note that the tie rule makes some flags rare. ``den = 0`` needs both neighbours equal to ``y0``,
and the tie rule would then have picked the lower neighbour, so ``lag_flat`` is never set and
``bin_flat`` can be set only at bin 0 (an all-zero window, for example). The flags stay in the
record so that its format does not depend on the tie rule.

End of a sequence
~~~~~~~~~~~~~~~~~

The output stage keeps one flag, ``sequence_open``, for the sequencer, the merger and the
register port. It is set at the edge that takes an accepted START, and cleared at the edge where
the last word of the sequence enters the stage (a word offered with its last flag while the stage
has room) or where an ABORT acts. An ABORT pulse from the register port acts only in a cycle
where the flag is set, and both units see that pulse and that flag in the same cycle. So the
sequencer counts the abort (``ABORTED``) and clears the partitions exactly when the merger drops
what the stage holds and sends the aborted record. In releases 1.0 to 1.5 the merger took the
abort a cycle later from the sequencer, and each unit had its own idea of the end of the
sequence. The merger's idea was the one the interface specification describes, while the
sequencer went on counting an abort until ``BUSY`` fell.

Because the merger now takes the register port's pulse directly, it offers the aborted record
to the stage in the cycle after the pulse's, one cycle earlier than in release 1.5. The clear of
the partitions still starts in the cycle after the pulse's.

A ``CTRL`` write with both ``START`` and ``ABORT`` while ``BUSY`` sends the abort pulse with a
second flop that marks the START. In the pulse's cycle the register port sets ``START_REFUSED``
when ``sequence_open`` is clear, since the abort is ignored and the START was made while
``BUSY``.

``WEAK_SEEN`` sits in the same stage. Its set term takes ``res_ready`` in the cycle of the
transfer, and ``res_ready`` arrives about 490 ps into the 868 ps cycle at the 1.152 GHz grade, so
the flop stays beside the port register and the register block only reads it.

Replica chain
-------------

The replica carries its own markers through the delay line: ``valid`` (``r[m]`` exists),
``sow`` (start of window, ``m`` = 0) and ``par`` (pass parity). Each lane counts ``m`` from its own
markers and takes its dump's bank from its own ``par``, never from the broadcast, because lane
31 dumps its last partial sum after the broadcast has moved on to the next pass. Each partition
starts its FFT from its own lane 3's last write.

A gap in the sample stream stops the whole chain in the same cycle. The broadcast's sample valid
reaches every partition in the same cycle, and there it enables one clock gate for the
partition's replica registers. The reshaper's output register stops with it. The hop between
partitions stays register to register with no logic, and lanes accumulate only valid products.

``bc_clear`` and the partition reset open the same clock gate and clear every marker, lane
counter and accumulator, the FFT engine, the pass counter and the peak tracker. So an abort or
a core reset leaves nothing in the chain, and the next search starts empty.

Timing of the broadcast and the chain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A sample taken at edge ``E`` is in the ingress register after ``E`` (stage 1), in the spine
centre register after ``E + 1`` (stage 2), in the partition's broadcast register after ``E + 2`` (stage 3, one copy a
partition, placed at its spine edge), which drives its ``bc_*`` ports, and in the partition's input register after
``E + 3`` (stage 4). So every lane sees it four cycles after it was taken.

``bc_valid`` at the port enables the partition's replica clock gate and the input register's
load. The reshaper's output register, which drives ``rep_in_*`` of ``u_slice0``, loads ``r[k]``
at the same edge at which the stage 3 register loads ``s[k]``. After the next edge, lane ``j``
of partition ``u`` holds ``r[k - 4u - j]`` beside ``s[k]`` in the input register, and its
product pipeline takes both.

Partition ports (``lag_slice``)
-------------------------------

Every input goes into a register and every output comes from one, except the replica chain,
which is itself the registers, and ``bc_valid`` and ``bc_clear``, which also drive the clock
gate's enable. The replica markers take one gate in front of lane 0's register, the
synchronous clear; the replica data takes none.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``core_clk``
     - in
     - 1
     - core clock, one H-tree tap
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, from the top's pipelined copy of the core reset
   * - ``bc_valid``
     - in
     - 1
     - broadcast sample valid (stage 3)
   * - ``bc_clear``
     - in
     - 1
     - clear the partition
   * - ``bc_i``, ``bc_q``
     - in
     - 8 each
     - broadcast sample
   * - ``rep_in_valid``, ``rep_in_sow``, ``rep_in_par``
     - in
     - 1 each
     - replica markers, into lane 0
   * - ``rep_in_i``, ``rep_in_q``
     - in
     - 8 each
     - replica, into lane 0
   * - ``rep_out_valid``, ``rep_out_sow``, ``rep_out_par``, ``rep_out_i``, ``rep_out_q``
     - out
     - as in
     - lane 3's replica register
   * - ``srf_req``
     - in
     - 1
     - surface read request
   * - ``srf_addr``
     - in
     - 9
     - surface address ``64p + 32q + f``
   * - ``srf_rdata``
     - out
     - 64
     - surface word, 4 cycles after the request, held until the next
   * - ``srf_rexp``
     - out
     - 4
     - block exponent of that word's pass and pair, with ``srf_rdata``
   * - ``pk_mant``, ``pk_exp``
     - out
     - 16, 4
     - the partition's peak
   * - ``pk_pass``, ``pk_lane``, ``pk_bin``
     - out
     - 3, 2, 6
     - where it is: lag ``32 pk_pass + 4u + pk_lane``, bin ``pk_bin``
   * - ``ctl_done``
     - out
     - 4
     - passes whose FFT and surface writes have finished since the last clear
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - scan

The surface is read only by the merger, after every partition's ``ctl_done`` has reached 8, so
reads never meet the FFT's writes at the single-port banks.

Floorplan, clocks and power
---------------------------

The partition is 92.232 x 94.5 um, with its four lanes along the spine edge and the six macros
in two tiers behind them (doc/floorplan.rst, with its sizes and port budgets). The top places
the eight partitions in two rows of four around a horizontal spine, the bottom row turned by
180 degrees, with 9.9 um channels, on a die of 408.6 x 209.3 um (doc/top_floorplan.rst). The
core clock runs from the south pin up the middle channel to the H-tree root at the spine
centre, and through three levels on M6 and M7 to the eight partition clock pins; the top's own
registers hang on a tree from the root that lands them at the partitions' mean flop latency
(doc/clock_tree.rst). The static drop budget of 2.5% a rail is shared as 0.7% inside a
partition and 1.8% in the top.

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - ``core_clk``
     - ``core_clk``
     - 976.5625 ps (1.024 GHz grade), 868 ps (1.152 GHz grade)
     - everything but the register port's host side
   * - ``host_clk``
     - ``host_clk``
     - 10 ns
     - the register port's host side, asynchronous to the core

.. list-table::
   :header-rows: 1

   * - mode
     - constraints
     - clocks
     - case analysis
   * - ``func``
     - ``constraints/LEVEL_func.sdc``
     - the grade's core period and 10 ns
     - ``scan_en`` = 0
   * - ``shift``
     - ``constraints/LEVEL_shift.sdc``
     - both 10 ns
     - ``scan_en`` = 1

Speed grade
~~~~~~~~~~~

The engine has two grades of one design: the same RTL, netlists and GDS, signed off at both
core clocks. The layout is built at the faster one.

.. list-table::
   :header-rows: 1

   * - grade
     - core clock
     - sign-off configurations
     - power goal on the workload
   * - 1.024 GHz
     - 976.5625 ps
     - ``lag_slice``, ``fundao_caf``
     - 19.3 mW, 160.0 mW
   * - 1.152 GHz (72 Msps at sixteen times)
     - 868 ps
     - ``lag_slice_1152``, ``fundao_caf_1152``
     - 19.7 mW, 163.3 mW

Each level has one functional SDC. ``CAF_GRADE`` (1024 by default, or 1152) picks the core
period, and at the partition the port budgets of the grade (the floorplan document, Budgets of
the 1.152 GHz grade). The top's port budgets (440 ps, 490 ps, 4.0 ns) are absolute and the same
at both grades; the register port's crossings are bounded to one core period of the grade.
Function, register map, record format, floorplans, pins, power grid, H-tree, scan chains and
every other target are the same at both grades.

Plan for 868 ps. Release 1.2, timed at 868 ps, missed setup by 85.8 ps in the partition and
48.5 ps in the top (run record 22). Every miss was a carry network that synthesis had built as
a ripple chain of majority cells because 976.6 ps left it time to: the butterfly's partial
products and sums, the lane multipliers' final adders and the block sums, the peak tracker's
compare, the corner turn's write peak, the merger's divider step and its threshold compare.
The fixes, each at its cause:

.. list-table::
   :header-rows: 1

   * - group (run record 22)
     - cause
     - fix
   * - carry chains of both levels
     - synthesis sized the carry networks for 976.6 ps
     - synthesize for the grade's 868 ps (the flow reads the SDC with ``CAF_GRADE=1152``); the
       synthesis program then builds wider carry networks where the time is short
   * - the butterfly's clock skew (41.5 ps against the worst path)
     - the gated branches of the butterfly against the register tree
     - none beyond the tree's own balance; the path meets 868 ps with it (run record 23)
   * - the result port's ``res_ready`` at placement
     - 64 record enables with no buffer tree before the clock stage's repair
     - setup repair at the top's placement, so that the placed figure that judges an idea
       includes it
   * - the sample port's ``smp_valid``
     - hold buffers on its setup paths
     - the hold study of run record 23
   * - the replica hop's budgets
     - 108.6 ps less on both sides would no longer cover the hop
     - 420 ps and 500 ps at the 1.152 GHz grade (the floorplan document)

No pipeline stage is added, so the cycles do not change: a pass is 1,024 cycles, the corner
turn's ping-pong and the FFT's stage schedule keep their order, the surface readout and the
merger take as many cycles as before, and a search takes 9,361 cycles on the workload at both
grades, against 9,600. In time a search takes 9.14 us at 1.024 GHz and 8.13 us at 1.152 GHz.

Square derivative
~~~~~~~~~~~~~~~~~

Release 2.1 adds a derivative of the same design for a chip whose floorplan leaves the engine a slot
of at most 310 um a side and 88,500 um2. RTL, netlists, clocks, modes, grades, ports, module and
instance names are the base's, and one layout serves both grades, built at 868 ps. Only the outline
and what follows from it change. The partition is hardened again as a tall rectangle with the same
area, and the top places eight of them in the base's arrangement on a near-square die. One set of
layout scripts builds both outlines, and what depends on the outline stands in one settings file an
outline. The base's build must still give release 2.0's per-layer GDS digests.

.. list-table::
   :header-rows: 1

   * - figure
     - base (release 2.0)
     - square derivative (release 2.1)
   * - sign-off configurations
     - ``lag_slice``, ``lag_slice_1152``, ``fundao_caf``, ``fundao_caf_1152``
     - ``lag_slice_tall``, ``lag_slice_tall_1152``, ``fundao_caf_square``,
       ``fundao_caf_square_1152``
   * - partition
     - 92.232 x 94.500 um, 8,715.9 um2
     - 64.044 x 136.080 um, 8,715.1 um2 (limit 8,720)
   * - macros
     - two tiers behind the lane band
     - two columns against the west and east edges, flush with the far edge
   * - pins on the spine edge
     - 138 on 92.2 um, the merger pins east of the clock
     - 138 on 64.0 um, 68 each side of the clock
   * - spine
     - 20.25 um (75 rows), set by the floor for the merger buses
     - 23.76 um (88 rows), set by the top's cells at 45%
   * - die
     - 408.628 x 209.250 um, 85,505 um2
     - 295.876 x 296.460 um, 87,715 um2
   * - H-tree levels 1, 2 and 3
     - 102.1, 51.0 and 10.1 um
     - 73.9, 37.0 and 11.9 um
   * - bumps
     - 50 VDD and 50 VSS
     - 49 VDD and 49 VSS

The partition's width is chosen so that the top comes out square. Its depth follows from the
base's cells and macros at 56%, (2,442 + 2,434) / 0.56 / 64.044 = 135.97 um, or 504 rows. The
width is then the most sites whose die stays within 8,720 um2 at that depth, 1,186 sites. The top
is 2 x 5 + 4 x 64.044 + 3 x 9.9 = 295.876 um wide. Its height is the two partitions, the spine
and 0.54 um under the lower row, 0.54 + 2 x 136.08 + 23.76 = 296.46 um. The spine is sized from
the derivative's own first placement, and the lower row stands two rows above the die's edge so
that the router can reach the partitions' pins from both sides of the spine (run record 39). The
floorplan document (Tall partition), the top floorplan document (Square top) and the clock tree
document (Square derivative) derive these sizes, and the design review (Release 2.1) lists what
the plan's review found.

Spare cells
-----------

Release 1.4 is release 1.3 with spare cells at both levels, so that a fix found after tape-out
can be made in the metal and via masks alone. The RTL stays release 1.3's, and the flow places
the spares. They come in clusters of 16 cells, and every register of either level lies within
40 um (Manhattan) of a spare of every kind. Release 1.3 figures below are from its layouts
(run 23d), and placement figures are from run 25b.

Mix of a cluster
~~~~~~~~~~~~~~~~

The mix follows from the kinds of late fix that we want to serve with one or two clusters:

.. list-table::
   :header-rows: 1

   * - fix
     - cells it takes
   * - a register field
     - a spare flop, ``AO22x1`` as its load multiplexer with an ``INVx2`` on the select, and a
       second ``INVx2`` on the output, because the kit's scan flop has only ``QN``
   * - a compare
     - ``XOR2x2`` for a bit of an equality, ``AOI21x1`` or ``OAI21x1`` for a changed bound
       (``>=`` for ``>``, for example), the two-input gates to join terms
   * - a multiplexer input
     - ``AO22x1`` with an ``INVx2`` on the select, since the kit has no 2:1 multiplexer cell
   * - a counter bit
     - a spare flop, ``XOR2x2`` for the toggle, ``AND2x2`` for the carry
   * - a state-machine arc
     - ``AOI21x1`` or ``OAI21x1`` for a new term of a next-state bit, ``NAND2x1`` or
       ``NOR2x1``, and a spare flop for a new state bit
   * - a hold or slew fix, a long net
     - ``BUFx2`` as a delay on a short path, ``BUFx4`` to drive a long or heavy net

The gates are the x1 forms, not the smaller xp forms. The flow bars every ``xp`` cell from
synthesis and repair (its dont_use list), because their M1 pins leave the router
little access (the ``B`` pin of ``OAI21xp5`` is a single shape 0.065 um long). A spare xp gate
would be the first such pin that the router meets, and it would meet it during the metal-only
ECO. The XOR is ``XOR2x2`` because the kit's ``XOR2x1`` is wider (0.648 um against 0.594 um).

Sizes are from the kit's LEF (row height 0.27 um). The first row holds the flops, the ties and
the inverters (3.456 um), the second the other gates (3.888 um):

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - width (um)
     - area (um2)
   * - ``SDFHx1_ASAP7_75t_R``
     - 2
     - 1.350 each
     - 0.729
   * - ``TIEHIx1_ASAP7_75t_L``, ``TIELOx1_ASAP7_75t_L``
     - 1 each
     - 0.162 each
     - 0.087
   * - ``INVx2_ASAP7_75t_L``
     - 2
     - 0.216 each
     - 0.117
   * - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - 1 each
     - 0.324 each
     - 0.175
   * - ``AND2x2_ASAP7_75t_L``, ``OR2x2_ASAP7_75t_L``
     - 1 each
     - 0.324 each
     - 0.175
   * - ``AOI21x1_ASAP7_75t_L``, ``OAI21x1_ASAP7_75t_L``
     - 1 each
     - 0.432 each
     - 0.233
   * - ``AO22x1_ASAP7_75t_L``, ``XOR2x2_ASAP7_75t_L``
     - 1 each
     - 0.486, 0.594
     - 0.292
   * - ``BUFx2_ASAP7_75t_L``, ``BUFx4_ASAP7_75t_L``
     - 1 each
     - 0.270, 0.378
     - 0.175
   * - cluster, two rows
     - 16
     - 7.344 (3.888 wide)
     - 1.983

The ``TIELOx1`` drives every data input of its cluster, the flops' ``D`` included (26 inputs).
The ``TIEHIx1`` is a spare constant one. Gate outputs stay open, and the flops' ``SI``, ``SE``
and ``QN`` are on a scan chain (Clock and scan, below). Every spare is named with the prefix
``spare_`` and its cluster's number (``spare_c04_nand2``), and the tie net likewise
(``spare_c04_tie_lo``).

The spare gates, the tie cells and the tie nets are dont_touch, so that no repair step resizes,
buffers or removes them. The spare flops cannot be. OpenROAD's database refuses to reconnect a
pin of a dont_touch instance (ODB-0370), and the scan stitch, the clock stage, the scan-enable
tree and hold repair must all rewire the flops' ``CLK``, ``SE`` and ``SI``. The flops are kept
from resizing by the flow's dont_use list instead, which bars every ``SDF*`` cell, and the
floorplan check counts them and their ties at the placed stage.

Reach
~~~~~

An ECO wire is judged on the worst new path that a fix can make, from a register out to a
cluster, through two spare gates, and back to a register, with both wires at the full reach.
Gate and flop figures are the kit's SS tables (0.63 V, 100 C) at a clock slew of 40 ps, and the
wire is the kit's signal wire (32.3 ohm/um and 0.173 fF/um, Elmore delay). The slowest pair of
the mix at 40 um is ``XOR2x2`` driving an ``AO22x1`` 2 um away, which drives the wire back:

.. list-table::
   :header-rows: 1

   * - part of the path at 40 um
     - ps
   * - launching ``SDFHx1`` (RVT), clock to ``QN``, into 7.9 fF of wire and pin
     - 138.5
   * - 40 um of wire out to the cluster
     - 5.7
   * - ``XOR2x2``
     - 57.8
   * - ``AO22x1``, into 8.0 fF of wire and pin
     - 66.0
   * - 40 um of wire back
     - 5.9
   * - data path, with 5% OCV (273.9 x 1.05)
     - 287.6
   * - setup of the capturing ``SDFHx1`` at a data slew of 98 ps
     - 44.7
   * - setup uncertainty
     - 30.0
   * - total, of 868 ps
     - 362.3 (41.7%)

The same pair with no wire needs 225.7 ps, so the two 40 um wires cost 137 ps. Only 12 ps of that
is the wires' own RC. The rest is the launching flop and the gates driving 7 to 8 fF. With the
core domain's worst skew of release 1.3 (42.9 ps at SS) against it as well, the pair uses
405.2 ps, 46.7% of the period, and leaves 463 ps for logic that the fix adds ahead of the spare
gates.

Neither the period nor the slew limit binds near 40 um. The slowest pair fills the 868 ps, skew
included, at about 159 um. The kit's 320 ps maximum transition at the driving pin is reached by
the x1 gates and ``AO22x1`` at 147 to 155 um (135 to 141 um if the wire ran on M2 with M4's
capacitance, 46.2 ohm/um and 0.189 fF/um, the worst of M2 to M5), and by the x2 and x4 cells
beyond 270 um. These slew figures are estimates, and release 1.5's ECO came out worse: a
``NAND2x1`` reached 440 ps at SS on 137 um, so an ECO stops on any slew or capacitance violator
of its own. What sets the reach is the share of the period that a spare path may take. We
allow half of it (434 ps, skew included), so that a fix keeps the other half for its own logic
ahead of the spares. A kind's reach is the length of the wires out and back at which its worst
path, with the kind driving the wire back behind the slowest first gate (``XOR2x2`` in every
case), uses half the period:

.. list-table::
   :header-rows: 1

   * - kind
     - worst path at 40 um, skew included (ps)
     - reach, signal wire (um)
     - reach, M2 with M4's capacitance (um)
   * - ``AO22x1``
     - 405.2
     - 48
     - 43
   * - ``NAND2x1``
     - 395.2
     - 51
     - 45
   * - ``OAI21x1``
     - 392.9
     - 52
     - 46
   * - ``AOI21x1``
     - 392.2
     - 52
     - 46
   * - ``XOR2x2``
     - 391.3
     - 55
     - 48
   * - ``NOR2x1``
     - 389.6
     - 53
     - 47
   * - ``OR2x2``
     - 373.6
     - 62
     - 54
   * - ``AND2x2``
     - 372.2
     - 61
     - 54
   * - ``BUFx2``
     - 369.4
     - 62
     - 55
   * - ``BUFx4``
     - 365.0
     - 67
     - 58
   * - ``INVx2``
     - 359.3
     - 66
     - 58

The placement rule stays at 40 um for every kind. It is the weakest kind's reach (``AO22x1``,
48 um, or 43 um on the worst layer) less 3 to 8 um for the router's detours. ``XOR2x2`` reaches
7 um further and the other x2 and x4 cells 13 to 19 um further, so a fix may take them from the
next cluster.

A fix that joins an existing path spends that path's slack instead. The thinnest groups at
868 ps have 33 to 68 ps (Run 23, both levels at 0.868 ns), and one spare gate with 5 um
of wire each way already costs 27 ps (``INVx2``) to 57 ps (``XOR2x2``). A fix on one of them must
find its spares within a few microns or enter the logic elsewhere.

Where the clusters stand
~~~~~~~~~~~~~~~~~~~~~~~~

The placement stage fixes the clusters before global placement, on a regular grid computed from
the rows. A cluster takes two abutting rows, 3.888 um wide, with two free sites to each side.
The columns are at about a given pitch, and there are as many rows of clusters as it takes to
bring every row point within 40 um of a cluster's farthest cell. A point is at most half a
column pitch along and half a grid row pitch across from the nearest grid point, and the
cluster's own width and height (3.888 and 0.54 um) count against the 40 um. A grid point that
falls on a macro, its halo or a keep-out moves to the nearest free pair of rows. A row point
still out of reach would get a cluster of its own, which neither level needed.

.. list-table::
   :header-rows: 1

   * - level
     - pitch asked
     - grid
     - clusters
     - farthest register (run 25b)
   * - ``lag_slice``
     - 30 um
     - 3 x 3 at 30.7 x 31.5 um
     - 9
     - 30.7 um
   * - ``fundao_caf``
     - 40 um
     - 10 x 1 at 40.9 um, along the spine at y = 102.9 um
     - 10
     - 30.6 um

In the partition a point is at most 15.4 + 15.8 um from a grid point, and with the cluster's
4.4 um that is 35.6 um. In the top the spine's rows are 18.09 um high, so one row of clusters
brings a point within 20.5 + 9.0 + 4.4 = 33.9 um. The top's clusters keep five rows clear of the
H-tree trunk's row, where the clock stage places the trunk buffers (fundao-caf clock tree, The
H-tree). The register block and the sequencer's state machine, where we expect most register-field,
compare and state-machine fixes, need no clusters of their own. The state machine (near x = 62
to 66 um, next to ``START``) stands beside the cluster at x = 61.3 um, and the register block
(its cells' median near x = 187 um) beside the one at x = 183.9 um.

The farthest distances above are run 25b's, measured by the floorplan check from every register
to the nearest spare of each kind. That run placed the xp mix, whose clusters were 3.456 um wide,
and its grid is the same with the x1 mix. The layout with the x1 mix gives the final figures.

Clock and scan
~~~~~~~~~~~~~~

The spare flops hang on the ungated register tree from the start, which is ``core_clk``'s
register tree in the partition and ``clk_top`` in the top (fundao-caf clock tree, The top's own
tree). They are stitched into the 20 chains with the other scan flops, with only ``D`` tied. In
the top they are core-clock flops, so chain 19 keeps its host-clock flops last, behind the
lockup latch. A flop that an ECO uses therefore keeps its clock and its place on its chain, and
the ECO changes neither the clock tree, its sinks nor the chains.

In run 25b each partition chain gained 9 flops (1,393 and 1,394 became 1,402 and 1,403, and a
full load takes 1,403 shift cycles), and each top chain 5 (958, 959, 959 and 1,040 became 963,
964, 964 and 1,045). Their balance stays well inside the floorplan check's 10%. The flops' ``QN``
reaches only the next ``SI``, which the functional mode does not observe, so the equivalence
check of the layout against the RTL must accept them as extra flops with a constant ``D``.

Count and area
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spare cells
     - spare flops
     - area (um2)
     - share of release 1.3's cell area
   * - ``lag_slice``
     - 9
     - 144
     - 18
     - 17.8
     - 0.66% of 2,709.4 um2
   * - ``fundao_caf``
     - 10
     - 160
     - 20
     - 19.8
     - 0.67% of 2,973.4 um2
   * - engine (8 partitions and the top)
     - 82
     - 1,312
     - 164
     - 162.6
     - 0.66% of 24,648.6 um2

The partition has little room. The floorplan check holds placed utilization (cells, taps and
macros over the core) within 3 points of 56%, so at most 59%. Release 1.3 placed 5,068.8 um2 on
8,715.9 um2 (58.16%), which leaves 73.6 um2 below 59%. The nine clusters take 17.8 um2 of it and
leave 55.8 um2 (0.64 points). Run 25b placed the partition at 58.13% without its spares and
58.32% with the xp mix (16.3 um2). The x1 mix adds 1.6 um2 more, so about 58.34% (58.36% on
release 1.3's figures). The top's
utilization is not judged (fundao-caf top floorplan, Floorplan check).

Utilization, the hold-buffer share and power of release 1.4 are measured with the spares in.
The hold-buffer script counts cells named ``hold<N>``, so the spares enter only its cell area.
Power counts the spare flops' clock pins. From the kit's typical tables (0.7 V), a spare flop
with ``D`` low draws 0.60 fJ of internal energy a clock cycle on ``VDD`` at a 40 ps clock slew,
and its 0.48 fF clock pin another 0.23 fJ, so 0.96 uW at 1.152 GHz. That is 17 uW a partition
(0.10% of its 17.37 mW), 19 uW in the top and 157 uW in the engine (0.11% of 143.62 mW). The
wire and buffers that the tree adds for them are measured on the layout.

Use of the spares
~~~~~~~~~~~~~~~~~

Release 1.5 used 15 of the top's spares for its change of function, made in metal on release
1.4's routed top (the release notes, Release 1.5, and that release's own ECO document at its
commit, cddf747). Release 2.0 carries that function in the RTL and lays out every mask anew, so
its spares are all unused again. A later metal-only change starts from its release's per-layer
GDS digest (release 2.2's for the current layouts).

Host cluster
~~~~~~~~~~~~

Releases 1.4 and 1.5 had no spare flop on the register port's host side. Release 2.0 keeps the grid of
clusters and adds one host cluster, ``spare_host``, with four ``SDFHx1_ASAP7_75t_R`` flops on
``host_clk`` and a grid cluster's ties, inverters and gates, 18 cells and 2.71 um2. Four flops
cover the host-side fixes we foresee, such as a new handshake state bit with a two-flop
synchronizer for a level from the core, or a register field of up to four bits. More gates are
in cluster c04, about 17 um away. The top then holds 178 spare cells and 24 spare flops.

The placement stage puts the host cluster after global placement, at the free place nearest to
the median of the flops on ``host_clk``, and fixes it there. In run 35 it stands at
(195.6, 98.0) um, within 2.7 um of that median. The host clock has no gate, so its flops hang on
the ungated tree. The stitch takes them into chain 19's host segment behind the lockup latch,
with the register port's host flops, and chain 19 grows from 1,045 to 1,050 flops in release 2.0's
layout. Its spread from the other top chains (964) stays inside the floorplan check's 10%. That check holds the
cluster's mix, the host clock without a gate, the place on chain 19's host segment, and a
distance of at most 10 um from the median of the other registers on ``host_clk``.

Units
-----

Top (``fundao_caf``):

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - contents
   * - register port
     - ``caf_regs``
     - host-side slave, four-phase crossing to the core domain, configuration and status
   * - preamble store
     - ``caf_preamble``
     - 1,024 flops, 32-bit writes, one chip a replica sample pair
   * - replica reshaper
     - ``caf_reshaper``
     - phase and rate accumulators, quarter-wave table, rotator, output register
   * - sample ingress and broadcast
     - ``caf_ingress``
     - handshake, framing, scaling, broadcast stages 1 to 3
   * - pass sequencer
     - ``caf_sequencer``
     - start, abort, clear, pass count, settings copies, status
   * - result merger
     - ``caf_merger``
     - peak compare, neighbour reads, fits, record, readout, result output stage with
       ``sequence_open`` and ``WEAK_SEEN``

Partition (``lag_slice``):

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - contents
   * - lag lane
     - ``slice_lane`` x 4
     - replica register, product pipeline, accumulator, dump
   * - corner turn
     - ``slice_cturn``
     - two ``mem_cturn``, dump write arbitration, pair maxima
   * - FFT engine
     - ``slice_fft``
     - radix-2 butterfly, twiddles, two ``mem_stage``, block floating point
   * - magnitude and peak
     - ``slice_peak``
     - magnitude, two ``mem_surface``, exponents, peak tracker, read port

Wrappers: ``mem_cturn`` (``fakeregfile_128x64``), ``mem_stage`` (``fakeregfile_64x64``),
``mem_surface`` (``fakeram_256x64``), ``caf_clock_gate`` (``ICGx1_ASAP7_75t_R``),
``caf_sync`` (two-flop synchronizer) and ``caf_reset_sync`` (reset synchronizer). Every memory
wrapper registers its read data, so read data is usable two cycles after the address.

Clock gating
------------

Release 1.2 gates the clocks of the macros and of the register groups that load only now and
then. Every gate is the kit's integrated gate behind ``caf_clock_gate``: its enable is taken
while the clock is low and holds the gated clock still through a high phase. The RTL ties the
test enable low, and scan insertion joins it to ``scan_en``, so that every gate is open while the
chains shift (the DFT document, Clock gates).

Rules:

- A macro clock pin has a gate of its own, open in the cycles with an access on its port: the
  read enable for ``rclk``, the write enable for ``wclk``, the chip enable for a single-port
  ``clk``. The macro's model and Liberty act on the pin only when that enable is high, so the gate
  changes no function.
- A register group whose registers load only under one condition has one gate, whose enable is
  that condition (or a condition that holds whenever it does). The registers keep their load
  condition in the RTL, so a gate that stays open changes nothing but power; a gate that stays shut
  loses loads, which the bench finds.
- A group with a synchronous reset or clear takes that reset into its gate's enable, so that the
  reset reaches every register behind the gate (the preamble store's words, the peak unit's
  exponents).
- The read data register of each memory wrapper is clocked only in the cycle after a read, the one
  cycle in which the macro's output can have moved.
- A gate's enable is a registered signal or a short function of registered signals of its own
  unit. The gate's latch closes at the rising edge of the clock at the gate, so the enable is timed
  as a setup to that edge, which comes a little ahead of the edge at the gate's sinks.
- A macro's gate drives the macro's clock pin alone, and is placed by the pin. It stays on the
  register tree with the drive of ``ICGx3_ASAP7_75t_L``, so the tree builder balances it with the
  registers (the clock tree document, Clock gates). The other gates are placed among their
  sinks, and the tree builder balances the branches behind them against the rest of the tree.

Gates of the partition (26 besides the replica gate, 208 in the eight partitions):

.. list-table::
   :header-rows: 1

   * - gate
     - clocks
     - open when
     - open on the workload
   * - ``u_cturn.u_bankN.u_read_gate``, ``u_write_gate``
     - the corner-turn bank's ``rclk``, ``wclk``
     - the bank's read enable; its write enable
     - 3.2%; 6.4%
   * - ``u_cturn.u_bankN.u_data_gate``
     - the bank's 64 read data flops
     - a read in the cycle before
     - 3.2%
   * - ``u_fft.u_buffer_a.u_read_gate``, ``u_write_gate``, ``u_data_gate``
     - stage buffer a's ``rclk``, ``wclk``, read data flops
     - read enable; write enable; a read in the cycle before
     - 19.3% each
   * - ``u_fft.u_buffer_b.u_read_gate``, ``u_write_gate``, ``u_data_gate``
     - stage buffer b's, as for a
     - as for a
     - 12.9% each
   * - ``u_peak.u_bankN.u_macro_gate``
     - the surface bank's ``clk``
     - the bank's chip enable
     - 3.2%
   * - ``u_peak.u_bankN.u_data_gate``
     - the surface bank's read data flops
     - a read (chip enable without write) in the cycle before
     - 1.6%
   * - ``u_laneK.u_sum_gate``
     - the lane's block sums, block time and bank (49 flops)
     - a term arrives (``term_valid``)
     - 51.5%
   * - ``u_fft.u_butterfly.u_first_gate``
     - the first operand of a butterfly and its address (70)
     - the first word of a pair arrives
     - 19.3%
   * - ``u_fft.u_butterfly.u_pair_gate``
     - the butterfly's sum, difference, twiddle and address registers (145)
     - the second word of a pair arrives
     - 19.3%
   * - ``u_fft.u_butterfly.u_write_gate``
     - the stage buffers' write address and data (70)
     - a sum or a product word is written
     - 32.2%
   * - ``u_fft.u_butterfly.u_quad_gate``
     - the quad output's bin and data (133)
     - a last-stage butterfly leaves
     - 3.2%
   * - ``u_peak.u_abs_gate``
     - the block exponents, the surface write word and its exponent (132)
     - a magnitude word arrives, or clear
     - 3.5%
   * - ``u_peak.u_read_gate``
     - the read port's data and exponent (68)
     - read data arrives
     - 3.2%

Gates of the top (42):

.. list-table::
   :header-rows: 1

   * - gate
     - clocks
     - open when
     - open on the workload
   * - ``u_preamble.g_word[W].u_gate`` (32)
     - preamble word W (32 flops)
     - core reset, or a write of word W
     - 0.25%
   * - ``u_merger.u_exponent_gate``
     - the merger's block exponent store (512 flops)
     - the first word of a surface column returns
     - 0.8%
   * - ``u_merger.u_buffer.g_entry[K].u_gate`` (9)
     - readout buffer entry K (64 flops)
     - a word is written into entry K
     - 2.9%

The shares are those of the gated RTL on the bench's workload run (``scripts/power/gate_duty.sv``
bound into every gate). The power budget document gives the baseline's power by
unit, by macro and by class, and the saving expected of each gate.

Not gated, and why:

- The lanes' product and term stages, the FFT's read tags, the butterfly's multiplier stages and
  the peak search run free: they load in every cycle of a busy unit and have no load condition of
  their own. Gating them would need new enables, a change of function that the budget does not
  justify (their flops draw 1.6 mW of a partition's 43 mW).
- The macros' address and data inputs: the fake models put 0.01 mW a macro on them, so holding
  them still while idle does not pay.
- The register port's host side and the synchronizers: 0.25 mW in all.
