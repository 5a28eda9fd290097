Run 48, the register port across a core reset
=============================================

The fault
---------

A probe of release 2.2's RTL (commit f634df6) with ``caf_regs`` and both reset synchronizers, the
host keeping ``reg_req`` high from one access into the next as the interface allows, found three
ways in which a core reset that falls while an access is under way breaks the register port's
rule (the interface specification, Register port, and Resets, ``core_rst_n`` alone):

* A write of ``RATE`` carried out just before the fall, whose acknowledge was in the host side's
  synchronizer: the reset cleared ``core_ack``, ``host_acked`` fell in the cycle in which
  ``reg_ack`` was high, and at the completion edge the host side took the completed write again
  from the lines that still held it. Out of reset the core carried it out a second time, and that
  acknowledge answered the host's next write, which was never carried out. ``RATE`` read back
  the first value.
* The same across a read of ``RATE`` followed at once by a read of ``ID``: the read of ``ID``
  returned ``RATE``'s reset value. At the full top a reset of 2 core cycles gave a write and two
  reads four acknowledges.
* A short reset after the core had carried a write of ``ACCEL`` out: out of reset the core found
  the request level still high and carried the write out again, although its acknowledge had
  already left the core domain, so ``ACCEL`` kept the value the reset should have cleared.

The cause is in the core side of the four-phase handshake. The host side re-arms once
``host_acked`` is low, which is safe only while ``core_ack`` stays high until the core side has
seen the request fall. The core reset cleared ``core_ack`` and the request's synchronizer at once,
so the acknowledge could vanish under the host side, and the request could be seen afresh after a
short reset. The project's benches missed it: their core resets across an access lasted 40 to
300 core cycles and their host dropped ``reg_req`` after each acknowledge.

The repair (8206426)
--------------------

The request's synchronizer and ``core_ack`` are kept out of the core reset, so the handshake runs
on through it. An acknowledge that has risen stays high until the core side has seen the request
fall, and a request that has been answered is not taken again. The access pipeline (``decode``,
``exec``) is still reset, so an access not yet carried out waits and is carried out after the
reset. An access whose ``exec`` falls on the first core edge at which the reset is low is not
acknowledged there (the reset wins over its write) and is carried out after the reset. Both
flops settle from ``host_request``, which the host reset clears, within three core cycles of a
reset of both domains; the X check and the gate simulations from random starts cover that.

The interface's Resets paragraph (``core_rst_n`` alone) now counts the host edges from the fall,
the first edge after it being edge 1: an access carried out before the fall and not yet complete
gets ``reg_ack`` at edge 3 at the latest and completes at edge 4 (one edge later where the
synchronizer resolves late); a read so completed returns the value before the reset; no write is
carried out twice. The module's opening comment and the crossing entry of the four top
configurations say the same.

Other handshakes cut by a reset
-------------------------------

The register port is the only level handshake between the two domains. Its host side was
already safe across a host reset: the acknowledge's synchronizer stays out of the host reset, and
the host reset, held for at least two host edges by its synchronizer, leaves the host side no
edge at which to take a new request before an acknowledge of the abandoned access has either
been seen and withdrawn or missed for good (the core side answers within about six core cycles
of a request, a host cycle being ten). In the core domain the partitions' reset copies release
two core edges after the spine's. With the repair, an access held through a core reset reaches
the register port's ``exec`` at the second core edge after the spine's release, so a ``START``
held through the reset reaches the sequencer at the fourth, one edge after the partitions have
left their reset; before the repair it came two edges later. This is reasoning, not a test: no
bench holds a ``START`` through a core reset of the full top.

The tests
---------

The testbench's notes (Core resets across back-to-back accesses) describe the sweep, which
``core_reset`` now runs after its own checks and which ``+test=reset_sweep`` runs alone (the
sign-off command allows the bench twelve runs, so it has no entry of its own). Four sequences,
with ``reg_req`` kept high, a core reset of 2 to 30 core cycles falling in 1 ns steps from the
first request to four host cycles after its acknowledge: 356 trials, every length 12 or 13 times.
Each trial is judged by the count of accesses carried out before the fall that explains every
read, read-back and acknowledge edge.

* On the repaired RTL, Verilator, default seed: 356 trials pass, 330 accesses before the fall,
  523 after the reset, 37 that fit either; 170 accesses carried out before the fall complete
  after it, the latest at edge 4. Seeds 1 to 3 and the 1.152 GHz period pass as well, and the
  other eleven runs pass at both periods.
* On f634df6's register port: 71 of 356 trials fail (105 checks) at the default seed, 65 to 72 at
  seeds 1 to 3 and both periods: a write carried out twice with ``RATE`` reading the first value,
  the read of ``ID`` returning 0, and a ``reg_ack`` with no request. ``make test`` runs the sweep
  alone on that handshake and wants those failures (``tests/cases/reset_sweep_bad``).
* The monitor that allowed ``reg_ack`` during a core reset only up to the third host edge now
  allows edges 1 to 4, for a request that came before the fall. The old bound failed
  ``core_reset`` on the repaired RTL at 9 of 12 seeds; only the default seed, which CI uses,
  passed. The monitor's two branches were seen to fail on two changed copies of the register port
  (not committed).
* ``core_reset``'s own resets of 40 to 60 cycles now want 0 from a write acknowledged before the
  reset ended, the written value from one acknowledged at edge 5 or later, and either in between.

Not covered: a ``START`` held through a core reset (above), and the late resolution of a
synchronizer, which no simulation shows. The register port's unit bench accepts either value for a
write across a reset and has no back-to-back accesses, so it could not have caught the fault
either.
