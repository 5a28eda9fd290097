fundao-caf scan and reset checks
================================

All but nine flops of fundao-caf are on one of 20 scan chains. Placement swaps each plain
``DFFHQN`` for the ``SDFH`` of the same size and threshold after the floorplan, and stitches the
scan flops into chains by location after a first global placement; within each half of a
chain's strip it visits the flops of one clock net after another, so that few hops cross
between clock branches (release 1.3, run record 23). In the top the stitch also puts a lockup
latch where the last chain changes clock. Each partition holds two chains and the
top four (fundao-caf interface, Scan). ASAP7's ``SDFH`` has only a
``QN`` output, so every flop inverts the bit it shifts, and a chain of odd length returns the
complement of what went in.

Since sign-off does not trace chains, the project checks them in two ways. A trace in the placed
database follows each chain from its ``scan_in`` port to its ``scan_out`` port, and a simulation
of the placed netlist shifts a pattern through all chains at once and checks that it comes out
after exactly the traced length. A separate four-state simulation of the RTL checks that no
control output of the top and no gated clock is unknown after reset.

Chains
------

The lengths below are those of the current placement, as the stitch reports them. The trace
reports them afresh on every run, so they need not be kept in step by hand.

.. list-table::
   :header-rows: 1

   * - chain
     - runs through
     - flops
   * - 0, 2, ..., 14
     - chain 0 of ``u_slice0`` to ``u_slice7``
     - 1,402 (release 1.3: 1,393)
   * - 1, 3, ..., 15
     - chain 1 of ``u_slice0`` to ``u_slice7``
     - 1,403 (release 1.3: 1,394)
   * - 16 to 18
     - top
     - 964 each (release 1.4: 963, 964 and 964)
   * - 19
     - top, the register port's 81 host-clock flops and the four host spares last
     - 1,050 (release 1.4: 1,045)

A partition's chain goes straight from the top's port to the partition's pin and back, with no
top flop on it. That makes 2,805 scan flops in each partition and 3,942 in the top, 26,382 in
all, spare flops included, and a full load takes 1,403 shift cycles (release 2.0, run 37).

These flops are on no chain:

.. list-table::
   :header-rows: 1

   * - flops
     - reason
   * - ``u_ingress.smp_ready``, ``u_merger.u_output.res_valid``, ``u_regs.reg_ack``
     - cleared asynchronously, and ASAP7 has no scan flop with an asynchronous clear
   * - both stages of ``u_core_reset_sync`` and ``u_host_reset_sync``
     - the same
   * - ``u_regs.u_ack_sync.meta``, ``u_regs.u_request_sync.meta``
     - first stages of synchronizers, which a chain must not end on

Two clocks on one chain
~~~~~~~~~~~~~~~~~~~~~~~

The register port's 81 scan flops and the four host spares (fundao-caf specification, Spare
cells) run on ``host_clk``, the rest of the top on ``core_clk``, and
shift drives both clocks from one 10 ns source. The host clock's tree is about 250 ps shorter
than the core's, so a hop from a host flop to a core flop would fail hold by some 200 ps, while a
hop the other way holds by that much. The stitching therefore puts every host-clock flop at the
end of chain 19, which is why that chain is longer than the other three, and ``scan_out[19]`` is
timed against ``host_clk``. The top's chains then change clock once, in chain 19, from core to
host. On the current placement (release 1.3) that hop runs from
``u_merger.u_buffer.g_entry[6].word[25]`` to ``u_regs.reg_rdata[11]``.

The shift constraints time both clocks as one tester source, so sign-off times that hop for setup
and hold like any other path. A lockup latch on the hop lets the two clocks stray from each other
at the pins by up to about half a shift period.

Lockup latch
~~~~~~~~~~~~

The stitch inserts the latch itself when it builds chain 19 at placement (``lockup_latch`` in
``flow/common/scan.tcl``). Where the chain passes from the last core flop to the first host flop,
it puts a ``DLLx1_ASAP7_75t_R`` named ``scan_lockup`` between them, clocks it from the core flop's
clock net and places it at that flop. The latch is open while ``core_clk`` is low, so it passes
the core flop's new bit half a shift period after the edge that launched it. A host flop whose
clock comes later than the core flop's, by less than about half a period, still takes the old
bit. The latch adds no shift cycle, and the trace names it in chain 19's path.

One exception remains between the clocks in the shift constraints, with its endpoints named. The
kit's scan flop keeps the checks of its data pin with ``SE`` high, so the register port's
host-to-core data paths would be timed for hold in shift and miss by about 150 ps, for a capture
that shift never uses. The hold check from ``host_clk`` into the data pins of
``u_regs.access_we``, ``access_addr``, ``access_wdata`` (those registers take ``SI`` in shift)
and ``u_regs.u_request_sync.meta`` (on no chain) is therefore dropped in shift. Core-to-host
paths stay timed.

The hop's slack in shift gives the window in which the two clocks may stray from each other at
the pins, at 50% duty. ``make lockup-fundao_caf`` times the latch's paths on the top's final
layout and writes them to ``build/fundao_caf/lockup_window.rpt``. On release 1.2's layout (run
record 19) it reads:

.. list-table::
   :header-rows: 1

   * - path
     - setup SS / FF (ps)
     - hold SS / FF (ps)
   * - last core flop to the latch (``core_clk`` alone)
     - +4,854.7 / +4,910.5
     - +87.1 / +34.7
   * - latch to ``u_regs.reg_rdata[1]``
     - +4,282.6 / +4,598.4
     - +5,527.9 / +5,280.7

So ``host_clk`` may arrive up to 4.2 ns before or 5.2 ns after ``core_clk``, measured at the
pins, and the chain still shifts. On release 1.1's layout the window was 4.3 ns before to 5.2 ns
after, and on the baseline without gates (run record 18) 4.4 ns before to 5.1 ns after. The restriction that remains is that both clocks come from one source, or from
phase-locked sources at a fixed offset inside that window, since free-running clocks drift
through any window. ``scan_out[19]`` is launched by ``host_clk`` and must be strobed against it,
up to 5 ns after the other outputs when ``host_clk`` is that late.

Clock gates
-----------

The RTL ties the test enable (``SE``) of every clock gate low, and the scan insertion joins it to
``scan_en`` when it swaps the flops (``swap_scan_flops`` in ``flow/common/scan.tcl``). Every gate
is therefore open while the chains shift, and the flops behind a gate shift like any other. The
macros behind gates are clocked during shift as well, with whatever enables their logic happens
to hold, so their contents are not kept across a shift, as they were not before. The fall of ``scan_en``
at the gates' test enables is not timed, since both modes hold ``scan_en`` constant, so the chip
changes ``scan_en`` only with the shift clocks stopped. After shifting and before functional
operation it applies both resets, core and host, with ``scan_en`` low and ``core_rst_n`` rising
last, in the order that the interface specification gives (Scan). The host reset is needed
as well as the core reset, because the register port's flops on ``host_clk`` keep their shifted
bits otherwise, and a request flop left at 1 makes ``reg_ack`` rise with no ``reg_req``.

The reset check judges every gated clock too. ``scripts/xcheck_tb.sv`` binds a check into every
``caf_clock_gate``, which fails if the gate's output is unknown a little after any rising edge
of its clock once the resets are released. ``tests/cases/xcheck_gate_unknown`` shows it failing
(see Results and failure cases below).

Scan shift simulation
---------------------

``tools/scan_shift.sh LEVEL`` runs the check for ``lag_slice`` or ``fundao_caf``. It reads
``build/LEVEL/place.odb`` (for the top also ``build/lag_slice/place.odb``), traces the chains,
writes the netlist and simulates it. Output goes to ``build/dft/LEVEL/``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``chains.tsv``
     - each chain's ports, length, inversions and the partitions it passes, and the flops on no
       chain
   * - ``chain_flops.tsv``
     - the level's own flops of each chain in shift order
   * - ``netlist.v``, ``cells.v``, ``scan_tb.sv``, ``sim.log``
     - what was simulated, and the simulator's log
   * - ``scan_shift.rpt``
     - the two tables and the verdict that the script prints

The trace starts at each ``scan_in`` port and follows the net through buffers and inverters to
the one element it feeds: a scan flop's ``SI``, a partition's ``scan_in`` pin, a ``scan_out``
port, or the ``D`` pin of a lockup latch that opens while its clock is low (``DLL``), which
passes the bit on in the same cycle and is named in the chain's path. Any other latch ends the
trace with a fault. A partition counts with the length of its own traced chain of the same bit. A net that
feeds no element or several ends the trace with a fault, and so does a scan flop that is reached
twice or by no chain.

The testbench holds ``scan_en`` and both resets high, drives both clocks with one 10 ns clock and
all other inputs low. It shifts alternating bits into every ``scan_in``, with the bit of cycle 16
flipped so that three equal bits follow each other. That marker must appear at ``scan_out``
exactly the traced length later, and from then on every bit must equal the bit that went in that
many cycles before, complemented where the chain has an odd number of inversions. The flops start
unknown, so a chain that is too long shows an unknown bit where the pattern should be.

The shift ends with a last load of one constant bit a chain, chosen so that the register port's
request flop ``u_regs.host_request`` holds 1. On run 35's layout that bit is 0 for chain 19,
since a load of ones leaves the flop at 0. The testbench then drops ``scan_en`` and asserts both resets
together, with the clock low, holds them for 4 cycles and runs 100 more with all inputs low.
``reg_ack``, ``smp_ready`` and ``res_valid`` must stay low at every falling edge from the first
one on. ``--resets core`` applies the core reset alone, for the bad case below.

The netlist is simulated from the kit's cell models. They exist for the regular threshold only,
so a copy in the build folder gives the same models the names of the low and super-low threshold
cells. In that copy every flop and latch output also gets 50 ps of delay, so that a flop behind a
clock gate or clock buffer cannot take the new value of its predecessor at the same edge in a
zero-delay simulation. The macros come from their models in ``sim/``. Timing checks and cell
delays from the kit are off.

A run of the top, with all eight partitions, takes a few seconds.

Reset check
-----------

``tools/xcheck.sh`` simulates the RTL of ``fundao_caf`` with the macro models in four states.
Both resets are held low for 60 ns with the core clock at 1.024 GHz and the host clock at 10 ns,
and all other inputs low. After both are released, the testbench samples every output at each
falling core edge for 50 core cycles. It fails where a control output (``smp_ready``,
``res_valid``, ``res_last``, ``reg_ack`` or ``scan_out``) is unknown or high impedance, or
where ``smp_ready``, ``res_valid``, ``res_last`` or ``reg_ack`` is high, since no search and no
access has been started. It also fails where a gated clock is unknown after the release (see
Clock gates above). Assertions are left out of this run, because in the first core cycles,
before the reset has reached the partitions, their assertions fire on unknown disable
conditions. The data outputs ``res_data`` and ``reg_rdata`` have no reset and are unknown until
the first word, so they are not judged: they count only while ``res_valid`` or ``reg_ack`` is
high. Output goes to ``build/dft/xcheck/`` (``xcheck.rpt``, ``sim.log``).

Results and failure cases
-------------------------

Each script prints its findings, then one last line ``PASS`` or ``FAIL: reason``, and exits with
0 for a pass, 1 for a failure and 2 where the check cannot run (a missing database, a failed
trace, a simulation that ends early). A check that cannot run never passes.

Four bad inputs show that the checks fail when they should:

.. list-table::
   :header-rows: 1

   * - case
     - command
     - expected
   * - ``tests/cases/scan_broken_chain``
     - ``tools/scan_shift.sh lag_slice --edit tests/cases/scan_broken_chain/skip_flop.tcl
       --out build/dft/scan_broken_chain``
     - chain 1 comes out one cycle early
   * - ``tests/cases/scan_no_host_reset_bad``
     - ``tools/scan_shift.sh fundao_caf --resets core --out build/dft/scan_no_host_reset_bad``
     - ``reg_ack`` high 10 cycles after the core reset's release
   * - ``tests/cases/xcheck_no_reset``
     - ``tools/xcheck.sh --patch tests/cases/xcheck_no_reset/res_valid_no_reset.patch
       --out build/dft/xcheck_no_reset``
     - ``res_valid`` unknown after reset
   * - ``tests/cases/xcheck_gate_unknown``
     - ``tools/xcheck.sh --patch tests/cases/xcheck_gate_unknown/read_done_held.patch
       --out build/dft/xcheck_gate_unknown``
     - the surface banks' read-data gates unknown after reset

The first scan case is an edit of the database that is applied after the trace and before the netlist
is written. It reconnects one flop of the level's last chain so that the flop before it is
skipped, and works on either level. The second scan case leaves out the host reset after the
shift. The reset cases are patches to a copy of the RTL. The first
removes the asynchronous clear of ``res_valid``. The second lets the surface memory's read-data
gate load its enable only in an access, so that the enable keeps its unknown start value after
reset. Each folder's ``expected_failures.txt`` names what the output of the failing run must
contain.

What is not checked
-------------------

* Capture. ``scan_en`` falls only for the resets after the last load, and no captured value is
  compared, so the scan multiplexers' functional side and the clock gates' enables are exercised
  only by those cycles.
* Shift timing. The simulation has no delays, so hold at the chain hops between clock gates and
  partitions is left to the shift-mode constraints and sign-off's timing.
* Fault coverage. There is no pattern generation.
* Later layouts. The check runs on the placed database by default. ``--db`` and
  ``--partition-db`` give it a later stage's database once clock buffers and hold fixes are in.
* Unknowns inside the design. The reset check looks only at the top's outputs and the gated
  clocks, and the RTL's four-state semantics can hide an unknown in a condition that a netlist
  would show.
