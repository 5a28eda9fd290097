fundao-caf scan and reset checks
================================

All but nine flops of fundao-caf are on one of 20 scan chains. Placement swaps
each plain ``DFFHQN`` for the ``SDFH`` of the same size and threshold after the floorplan, and
stitches the scan flops into chains by location after a first global placement. Each partition
holds two chains and the top four (fundao-caf interface, Scan). ASAP7's ``SDFH`` has only a
``QN`` output, so every flop inverts the bit it shifts, and a chain of odd length returns the
complement of what went in.

Since sign-off does not trace chains, we check them ourselves in two ways. A trace in the placed
database follows each chain from its ``scan_in`` port to its ``scan_out`` port, and a simulation
of the placed netlist shifts a pattern through all chains at once and checks that it comes out
after exactly the traced length. A separate four-state simulation of the RTL checks that no
control output of the top is unknown after reset.

Chains
------

The lengths below are those of the current placement. The trace reports them afresh on every
run, so they need not be kept in step by hand.

.. list-table::
   :header-rows: 1

   * - chain
     - runs through
     - flops
   * - 0, 2, ..., 14
     - chain 0 of ``u_slice0`` to ``u_slice7``
     - 1,390
   * - 1, 3, ..., 15
     - chain 1 of ``u_slice0`` to ``u_slice7``
     - 1,391
   * - 16 to 18
     - top
     - 934 (release 1.1: 934, 967 and 999)
   * - 19
     - top, the register port's 81 host-clock flops last
     - 1,016

A partition's chain goes straight from the top's port to the partition's pin and back, with no
top flop on it. That makes 2,781 scan flops in each partition and 3,818 in the top, 26,066 in
all, and a full load takes 1,391 shift cycles. Release 1.1 adds 98 flops to the top (3,916),
each next to the flop of chain 17 or 18 that it is placed beside (doc/eco.rst); chain 16 has
none of them nearby.

Two clocks on one chain
~~~~~~~~~~~~~~~~~~~~~~~

The register port's 81 scan flops run on ``host_clk``, the rest of the top on ``core_clk``, and
shift drives both clocks from one 10 ns source. The host clock's tree is about 250 ps shorter
than the core's, so a hop from a host flop to a core flop would fail hold by some 200 ps, while a
hop the other way holds by that much. The stitching therefore puts every host-clock flop at the
end of chain 19, which is why that chain is longer than the other three, and ``scan_out[19]`` is
timed against ``host_clk``. The top's chains then change clock once, in chain 19, from core to
host, at ``u_merger.u_fetch.column_word[233]`` to ``u_regs.hold_addr[10]``.

In release 1.0 the shift constraints kept the two clocks asynchronous, so sign-off did not time
that hop, and the chip had to shift both clocks from one source, or with ``host_clk`` no later
than ``core_clk``. Release 1.1 changes both sides of that.

Lockup latch
~~~~~~~~~~~~

Release 1.1 puts a latch (``eco1_lockup``, ``DLLx1``) between the last core flop and the first
host flop of chain 19. It is open while ``core_clk`` is low and is clocked from the same leaf as
the core flop, so it passes the core flop's new bit half a shift period after the edge that
launched it. A host flop whose clock comes later than the core flop's, by less than about half a
period, still takes the old bit. The latch adds no shift cycle: chain 19 stays 1,016 flops long.

The shift constraints of release 1.1 (``constraints/fundao_caf_eco1_shift.sdc``) time both
clocks as one tester source, so sign-off times the hop for setup and hold like any other path.
One exception remains between the clocks, with its endpoints named. The kit's scan flop keeps
the checks of its data pin with ``SE`` high, so the register port's host-to-core data paths
would be timed for hold in shift and miss by about 150 ps, for a capture that shift never uses.
The hold check from ``host_clk`` into the data pins of ``u_regs.access_we``, ``access_addr``,
``access_wdata`` (those registers take ``SI`` in shift) and ``u_regs.u_request_sync.meta`` (on
no chain) is therefore dropped in shift. Core-to-host paths stay timed.

The hop's slack in shift gives the window in which the two clocks may stray from each other at
the pins, at 50% duty (``make lockup-eco1``, on the ECO's layout):

.. list-table::
   :header-rows: 1

   * - path
     - setup SS / FF (ps)
     - hold SS / FF (ps)
   * - ``column_word[233]`` to the latch (``core_clk`` alone)
     - +4,761.1 / +4,850.5
     - +161.3 / +87.8
   * - latch to ``u_regs.hold_addr[10]``
     - +4,366.8 / +4,672.1
     - +5,422.4 / +5,210.8

So ``host_clk`` may arrive up to 4.3 ns before or 5.2 ns after ``core_clk``, measured at the
pins, and the chain still shifts. The restriction that remains is that both clocks come from
one source, or from phase-locked sources at a fixed offset inside that window: free-running
clocks drift through any window. ``scan_out[19]`` is launched by ``host_clk`` and must be
strobed against it, up to 5 ns after the other outputs when ``host_clk`` is that late.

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

Scan shift simulation
---------------------

``tools/scan_shift.sh LEVEL`` runs the check for ``lag_slice`` or ``fundao_caf``. It reads
``build/LEVEL/place.odb`` (for the top also ``build/lag_slice/place.odb``), traces the chains,
writes the netlist and simulates it. Output goes to ``build/dft/LEVEL/``. For release 1.1,
``--db build/eco1/final.odb --out build/dft/scan_eco1`` checks the ECO's routed top.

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
access has been started. Assertions are left out of this run, because in the first core cycles,
before the reset has reached the partitions, their assertions fire on unknown disable
conditions. The data outputs ``res_data`` and ``reg_rdata`` have no reset and are unknown until
the first word, so they are not judged: they count only while ``res_valid`` or ``reg_ack`` is
high. Output goes to ``build/dft/xcheck/`` (``xcheck.rpt``, ``sim.log``).

Results and failure cases
-------------------------

Each script prints its findings, then one last line ``PASS`` or ``FAIL: reason``, and exits with
0 for a pass, 1 for a failure and 2 where the check cannot run (a missing database, a failed
trace, a simulation that ends early). A check that cannot run never passes.

Two bad inputs show that the checks fail when they should:

.. list-table::
   :header-rows: 1

   * - case
     - command
     - expected
   * - ``tests/cases/scan_broken_chain``
     - ``tools/scan_shift.sh lag_slice --edit tests/cases/scan_broken_chain/skip_flop.tcl
       --out build/dft/scan_broken_chain``
     - chain 1 comes out one cycle early
   * - ``tests/cases/xcheck_no_reset``
     - ``tools/xcheck.sh --patch tests/cases/xcheck_no_reset/res_valid_no_reset.patch
       --out build/dft/xcheck_no_reset``
     - ``res_valid`` unknown after reset

The scan case is an edit of the database that is applied after the trace and before the netlist
is written. It reconnects one flop of the level's last chain so that the flop before it is
skipped, and works on either level. The reset case is a patch to a copy of the RTL that removes
the asynchronous clear of ``res_valid``. Each folder's ``expected_failures.txt`` names what the
output of the failing run must contain.

What is not checked
-------------------

* Capture. ``scan_en`` never falls, so the scan multiplexers' functional side, the clock gates'
  enables and the asynchronous clears are not exercised by the shift.
* Shift timing. The simulation has no delays, so hold at the chain hops between clock gates and
  partitions is left to the shift-mode constraints and sign-off's timing.
* Fault coverage. There is no pattern generation.
* Later layouts. The check runs on the placed database by default. ``--db`` and
  ``--partition-db`` give it a later stage's database once clock buffers and hold fixes are in.
* Unknowns inside the design. The reset check looks only at the top's outputs, and the RTL's
  four-state semantics can hide an unknown in a condition that a netlist would show.
