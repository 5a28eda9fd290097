Run 51, the order of the two resets and the acknowledge bound in the integration notes
=====================================================================================

No layout, bench or sign-off run was made for this record. It gives the reasoning behind two
changes to the documents of release 2.3 (commit 492b4d7), whose RTL, layouts and verdicts are
unchanged.

The acknowledge bound in the integration notes
----------------------------------------------

The interface specification (Resets, ``core_rst_n`` alone) and the integration notes' section
on release 2.3 give the latest completion of an access carried out before the fall of
``core_rst_n`` as the fourth ``host_clk`` edge after the fall, the fifth where the
acknowledge's synchronizer resolves late. The integration notes' bullet for ``core_rst_n`` under
Clocks and resets gave only the fourth edge, which is false where the synchronizer resolves
late. The bullet now gives both edges, as the other two passages do.

A stale request through two short resets
----------------------------------------

The interface specification (Scan) asked for both resets after scan shift, each for at least two
cycles of its clock, and the integration notes said that both asserted together at power-up and
after shift, with those lengths, let the core side's two handshake flops settle from the host
side's request. Run record 48 said the same of the repair (the flops settle within three core
cycles of a reset of both domains). That holds only where the core reset lasts long enough after
the host reset has cleared the request flop, and the documented lengths do not make it so.

A two-state probe simulation of ``caf_regs`` with both reset synchronizers, outside the
project's checks and not committed, started ``host_request`` at 1 with both resets falling at
0 ns, ``host_clk`` at 10 ns with its first rising edge at 5 ns, and the core clock at seven
phases. The core carried out the access in the hold registers in 84 of 84 runs where
``core_rst_n`` rose at 2.0, 3.0 or 4.0 ns, in 36 of 84 at 4.5 ns and in none from 4.9 ns on.
Release 2.2's register port, whose request synchronizer was held in the core reset, did the same
at 2.0 ns (84 of 84) and 2.5 ns (36 of 84) and never from 3.0 ns on. That probe was not run
again for this record.

Counting edges in ``rtl/caf_regs.sv``, ``rtl/caf_sync.sv`` and ``rtl/caf_reset_sync.sv`` (read
for this record):

* ``host_request`` has a synchronous reset from the host reset synchronizer's output, which falls
  at once with ``host_rst_n``. The flop is cleared at the first ``host_clk`` edge that meets
  setup after the fall, at most one host cycle plus that path's delay (the synchronizer's
  clear-to-output, the reset gating and the flop's setup, tens of picoseconds) after it. Until
  that edge the host clock must run.
* The cleared level passes the request synchronizer (``u_request_sync``, two flops on
  ``core_clk``, out of the core reset since release 2.3). Counting the ``core_clk`` edges after
  the flop's output falls, ``core_request`` is 0 after the second edge, or after the third where
  the first stage samples the fall too late (resolves late).
* The core reset synchronizer releases ``core_reset_n`` at the second ``core_clk`` edge after
  ``core_rst_n`` rises. ``decode`` is held at 0 at that edge and can first take an access at the
  third, from the value of ``core_request`` after the second. Writes, ``START`` among them, are
  carried out two edges after ``decode``.
* The core therefore takes no stale access where the second edge after the rise of
  ``core_rst_n`` comes no sooner than the third edge after the fall of ``host_request``, that is
  where ``core_rst_n`` rises after the first ``core_clk`` edge that follows the fall of
  ``host_request``. That is met where ``core_rst_n`` rises at least one ``host_clk`` cycle plus
  one ``core_clk`` cycle plus those few tens of picoseconds after ``host_rst_n`` falls.

The documents now ask for one ``host_clk`` cycle plus two ``core_clk`` cycles (11.95 ns at the
nominal clocks), which leaves about one ``core_clk`` cycle less those delays for recovery and
removal at the core reset synchronizer. The resets may fall together, and each still needs its
own minimum length. The rule is in the interface specification (Scan, and a pointer from Resets)
and in the integration notes (Clocks and resets, After shifting, and the section on release 2.3);
the scan and reset checks document points to it.

What is run and what is not
---------------------------

No simulation was run for this record, and none of the project's checks applies both resets at
the stated bound: the top bench's power-on reset releases ``core_rst_n`` at least three host
edges after both fell, the register port's unit bench 23 ns after, the X check after 60 ns, and
the scan shift simulation after four 10 ns cycles. The figure rests on the count above. It is
listed as open in the README.
