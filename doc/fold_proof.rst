fundao-caf fold proof
=====================

Release 2.0's top RTL carries release 1.5's function (the flat fits' ``weak`` and ``WEAK_SEEN``)
as hand-written RTL, and changes two things on purpose. An ABORT now acts only while the output
stage's ``sequence_open`` flag is set (fundao-caf specification, End of a sequence, and
fundao-caf interface, ABORT at the end of a sequence), and ``ID`` reads 0xCAF0_0404. The fold
proof shows that nothing else changed. It compares ``rtl/`` with release 1.5's RTL, which is a
copy of ``rtl/`` with ``tests/cases/release15_rtl_bad/rtl.patch`` applied and equals ``rtl/`` at
commit 2aa2b0f.

``make fold-proof`` runs it in ``build/fold_proof/proof`` with Yosys 0.69 and takes about 25 s on
one thread.
It prints each excused point with its condition, every point that differs, and a verdict line,
and writes the verdict of every point to ``points.txt``. It exits 0 on a pass, 1 when a point
differs or a register, port or pin has no match, and 2 when it cannot run or a point stays
undecided.

What is proved
--------------

Registers keep their names in both releases, so the proof matches them by name and compares
functions of the current state. Every register that both releases have, every input of the top,
every output of a black box and the two cut nets below are inputs shared by both sides. Over all
their values the two releases give the same value at each of these points, except in the
excused cycles of the two points in the next section.

.. list-table::
   :header-rows: 1

   * - points
     - count
   * - next state of a register
     - 384 (3,926 bits)
   * - load and load value of a register with an asynchronous reset
     - 7
   * - output of the top
     - 7
   * - input of a black box (eight partitions, 42 clock gates)
     - 204

The next states by unit:

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - bits
   * - ``u_merger``
     - 229
     - 2,081
   * - ``u_preamble``
     - 32
     - 1,024
   * - ``u_regs``
     - 34
     - 280
   * - ``u_ingress``
     - 36
     - 221
   * - ``u_sequencer``
     - 27
     - 160
   * - ``u_reshaper``
     - 20
     - 148
   * - top and reset synchronizers
     - 6
     - 12

Since each point is equal for every state, two copies that start from the same state step
alike for as long as the cut nets carry the same values in both and no excused cycle comes.

The ABORT condition and ID
--------------------------

Both sides are cut at ``u_sequencer.cancel`` and ``u_merger.cancel``, the nets on which each
unit decides that an abort acts. The logic that drives them is the ABORT condition and is not
compared. Everything that reads them is. So are the units' reactions to an abort, such as the
aborted record and the clear of the partitions. Three registers belong to the condition and
exist on one side only. Their next state is not compared.

.. list-table::
   :header-rows: 1

   * - register
     - release
     - role
   * - ``u_merger.u_output.sequence_open``
     - 2.0
     - the flag that decides whether an abort acts
   * - ``u_regs.abort_start``
     - 2.0
     - marks an abort pulse written together with START
   * - ``u_sequencer.merge_abort``
     - 1.5
     - the sequencer's registered decision, which the merger took a cycle later

Were any other point of release 2.0 to read one of the first two, it would differ from release
1.5, which has no such state, and the proof would name it.

Two points are excused in the cycles their condition names, and are compared in every other
cycle.

.. list-table::
   :header-rows: 1

   * - point
     - excused when
     - reason
   * - ``u_regs.access_rdata``, bits 10 to 8
     - ``u_regs.exec`` is set and ``u_regs.access_addr`` is 0
     - ``ID``. The core side's read word takes ``BLOCK_ID`` there, which ends in 0x0304 in
       release 1.5 and in 0x0404 in release 2.0. In those cycles the proof also holds the three
       bits to 3 in release 1.5 and 4 in release 2.0, and compares the other 29 bits.
   * - ``u_regs.start_refused``
     - ``u_regs.abort_start`` is set and ``sequence_open`` is clear
     - the ABORT condition. Release 2.0 sets ``START_REFUSED`` there (``start_late``), since
       the abort is ignored and the START was written while ``BUSY``.

The host side's ``reg_rdata`` copies the core side's read word, so its next state is equal and
``ID`` differs at the top's ``reg_rdata`` only through ``access_rdata``. The excused points, the
cut nets and the condition's registers are listed in ``scripts/fold_proof/fold.toml``.

Method
------

Yosys's SystemVerilog frontend (``read_slang``) elaborates each release's ``fundao_caf`` flat,
with ``lag_slice`` and ``caf_clock_gate`` as black boxes and assertions left out. Both black boxes
come from the same sources in both releases. A register behind a clock gate is compared through
the gate's enable, which is a black box input, and its own next state. The script then turns each
register into an input for its state and an output for its next state, and each black box into
outputs for its inputs and inputs for its outputs. For a register with an asynchronous reset the
logic sees the load value while the load is active, and the load and its value are compared as a
point of their own. It cuts the two abort nets and maps the reshaper's ROMs to logic. Undefined
values that the frontend leaves in process logic are resolved the same way on both sides, and the
script stops if any is left.

A miter instantiates both sides, ties their inputs by name and compares each pair of outputs.
After Yosys's optimizer has merged the logic that both sides share, its SAT solver proves each
point on its own input cone, with 60 s a point. For a point that fails, it proves the bits one
by one, so that the report names the bits that differ. A time-out leaves the run undecided,
which is never a pass. A register, output or pin that only one side has, or a register whose
width or clock differs, fails the proof.

Seen to fail
------------

``make test`` runs the proof and two runs that must fail, each checked against its expected
lines.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``make fold-proof``
     - PASS, 600 points equal and 2 equal outside their excused cycles
   * - with ``--no-excuse``
     - FAIL on exactly ``u_regs.access_rdata`` bits 8, 9 and 10 and ``u_regs.start_refused``
   * - with ``tests/cases/fold_proof_bad/weak_seen_clear_wins.patch``, where a host clear of
       ``WEAK_SEEN`` wins over a weak record taken in the same cycle
     - FAIL on ``u_merger.u_output.weak_seen`` alone

What it does not cover
----------------------

The proof says nothing about the ABORT condition itself, that is the logic behind the cut nets
and the three registers above. It does not look inside the partitions or the clock gate cell.
A bounded run from reset of both designs side by side, with no ABORT written, was not built,
since it would need models of two unrelated clocks, 42 clock gates and eight partitions. Without
an ABORT write the register port's abort pulse and ``abort_start`` stay 0, so both releases'
cut nets stay 0 and no excused ``START_REFUSED`` cycle comes. That argument, with the proof,
leaves the value read from ``ID`` as the only difference such a run could show, given the same
state at the start.
