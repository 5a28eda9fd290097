fundao-caf interface
====================

fundao-caf takes a burst window from the capture buffer eight times, once a pass, correlates it
against the stored preamble replica over 256 lags and 64 Doppler bins, and sends a result record
to the navigation DSP. The host sets it up and starts it through the register port. This document
gives everything that can be seen at the pins and in the registers, and is what the testbench is
written from. Arithmetic inside the engine is in the specification (doc/spec.rst).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``core_clk``
     - in
     - core clock, 1.024 GHz (976.5625 ps) or, in the 1.152 GHz grade, 868 ps
   * - ``core_rst_n``
     - in
     - core reset, active low, asserted asynchronously, released through a synchronizer in
       ``core_clk``
   * - ``host_clk``
     - in
     - register port clock, 100 MHz, asynchronous to ``core_clk``
   * - ``host_rst_n``
     - in
     - host reset, active low, asserted asynchronously, released through a synchronizer in
       ``host_clk``

Sample stream (capture buffer to engine, west edge)
---------------------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``smp_valid``
     - in
     - 1
     - a sample is offered
   * - ``smp_ready``
     - out
     - 1
     - the engine takes the offered sample at this edge
   * - ``smp_first``
     - in
     - 1
     - the sample is the first of a segment
   * - ``smp_seg``
     - in
     - 3
     - segment number, read only with ``smp_first``
   * - ``smp_i``, ``smp_q``
     - in
     - 16 each
     - sample, two's complement

A sample is transferred at a rising edge of ``core_clk`` where ``smp_valid`` and ``smp_ready``
are both high. ``smp_valid`` may be dropped at any time, and the engine never waits for it in any
other way than by not advancing. ``smp_ready`` comes straight from a register.

For each search the capture buffer replays the burst window as eight segments. Segment ``p``
(``p`` = 0 to 7) is 1,055 samples long and starts at sample ``32p`` of the window, so a window
of at least 224 + 1,055 = 1,279 samples is needed. The first sample of each segment carries
``smp_first`` = 1 and ``smp_seg`` = ``p``, and no other sample carries ``smp_first``.

The engine raises ``smp_ready`` only while a search is streaming. It takes exactly 1,055 samples
for a pass, then drops ``smp_ready`` for at least one cycle before the next pass.

Framing rules:

* At the start of each pass the engine discards samples (takes them with ``smp_ready`` high,
  but does not use them) until one arrives with ``smp_first`` = 1 and ``smp_seg`` equal to the
  pass number. That sample is sample 0 of the pass. Discarding after a START is normal and is
  not an error. Any sample discarded in pass 1 to 7 sets ``MISFRAME``. A sample discarded in
  pass 0 never sets it, whatever its ``smp_first`` and ``smp_seg``.
* A sample with ``smp_first`` = 1 at any position other than sample 0 of a pass, outside the
  discards of pass 0, sets ``MISFRAME``. The pass goes on and takes 1,055 samples in all; the flag is carried into the
  result record.

So after an abort, a core reset or a segment lost upstream, the engine falls back into step by
itself: a new search never starts on any segment but segment 0.

Result stream (engine to navigation DSP, east edge)
---------------------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``res_valid``
     - out
     - 1
     - a word is offered
   * - ``res_ready``
     - in
     - 1
     - the DSP takes the word at this edge
   * - ``res_data``
     - out
     - 64
     - result word
   * - ``res_last``
     - out
     - 1
     - last word of the record sequence

A word is transferred at a rising edge of ``core_clk`` where ``res_valid`` and ``res_ready`` are
both high. Once raised, ``res_valid`` stays high and ``res_data`` and ``res_last`` stay stable
until the word is taken. ``res_ready`` may be raised before or after ``res_valid``, and may be
held low for any time. The output register loads whenever it is empty or its word is being
taken, so a DSP that raises ``res_ready`` only after it sees ``res_valid`` works too.

The output stage holds two words: the output register that drives ``res_data``, ``res_valid``
and ``res_last``, and one entry behind it. The stage has room for the merger's next word while
the entry behind ``res_data`` is free.

Every accepted START ends in exactly one record sequence. It is one record word with
``res_last`` = 1, or, when ``READOUT`` was set at START, the record word followed by the
surface readout, whose last word has ``res_last`` = 1.

Result record word
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 7:0
     - ``lag``
     - coarse lag of the peak, 0 to 255
   * - 13:8
     - ``bin``
     - Doppler bin of the peak, 0 to 63
   * - 15:14
     -
     - 0
   * - 23:16
     - ``lag_frac``
     - fine lag offset, signed, in units of 1/128 lag, -64 to 64
   * - 31:24
     - ``bin_frac``
     - fine Doppler offset, signed, in units of 1/128 bin, -64 to 64
   * - 47:32
     - ``mant``
     - peak magnitude mantissa
   * - 51:48
     - ``exp``
     - peak block exponent; the peak magnitude is ``mant`` x 2^``exp``
   * - 52
     - ``lag_edge``
     - the peak is at lag 0 or 255, so the lag axis was not fitted
   * - 53
     - ``lag_flat``
     - the lag fit's denominator was zero
   * - 54
     - ``bin_flat``
     - the Doppler fit's denominator was zero
   * - 55
     - ``misframe``
     - ``MISFRAME`` was set during the search
   * - 56
     - ``aborted``
     - the search, merge or readout was aborted; every field but ``seq`` and ``misframe`` is 0
   * - 57
     - ``readout``
     - surface readout words follow this record
   * - 58
     - ``weak``
     - the peak magnitude ``mant`` x 2^``exp`` is below the search's copy of ``THRESHOLD``
       (release 1.1), or ``lag_flat`` or ``bin_flat`` is set (release 1.5); 0 in release 1.0
       and in an aborted record
   * - 59
     -
     - 0
   * - 63:60
     - ``seq``
     - search number: the low four bits of ``SEARCHES`` once this search is counted, so the
       first search after a core reset has ``seq`` 1

An abort during a readout lets the word already offered go out, then sends one aborted record
word with ``res_last`` = 1 and ends the sequence.

``weak`` (release 1.1) compares the peak magnitude, an unsigned number below 2^28 since ``exp``
never exceeds 12, with the unsigned 32-bit copy of ``THRESHOLD`` taken at START. A peak equal to
the threshold is not weak, so ``THRESHOLD`` = 0 never marks a record, and any value above
201,326,592 (49,152 x 2^12, the largest peak) marks every record. ``weak`` changes nothing else:
the fits, the other flags, the surface readout, ``res_last`` and ``BUSY`` are as in release 1.0.
For example, a peak of ``mant`` 0x5A00 and ``exp`` 3 (184,320) is weak with ``THRESHOLD`` =
184,321 and not with 184,320.

From release 1.5 ``weak`` is also set when ``lag_flat`` or ``bin_flat`` is set, whatever
``THRESHOLD`` holds. A flat fit reports a fine offset of 0, which the DSP must not take as an
exact position. ``lag_edge`` alone does not set ``weak``, and neither does any other field. In
release 1.5 the record's ``weak`` is therefore::

    weak = (mant x 2^exp < THRESHOLD copy) or lag_flat or bin_flat      (0 when aborted)

For example, the all-zero window gives ``lag_edge`` = 1 and ``bin_flat`` = 1, so its record is
0x0650_0000_0000_0000 with ``READOUT`` set and 0x0450_0000_0000_0000 without, even with
``THRESHOLD`` = 0 (release 1.1 gave 0x0250_0000_0000_0000 and 0x0050_0000_0000_0000). A record
with ``lag`` 200, ``bin`` 0, ``lag_frac`` 17 and ``bin_frac`` 0 from a flat Doppler fit has
``bin_flat`` = 1 and ``weak`` = 1 with any ``THRESHOLD``. The surface and exponent words that
follow a record are never changed by ``weak``.

Surface readout
~~~~~~~~~~~~~~~

With ``READOUT`` set, the record word is followed by 4,096 surface words and 8 exponent words,
4,105 words in all:

* surface words, partition ``s`` = 0 to 7, and within it address ``a`` = 0 to 511. Address
  ``a`` holds pass ``p = a / 64``, lane pair ``q = (a / 32) mod 2`` and bin ``f = a mod 32``.
  With ``L = 32p + 4s + 2q``:

  ====== ===============================
  bits   magnitude mantissa
  ====== ===============================
  15:0   lag ``L``, bin ``f``
  31:16  lag ``L``, bin ``f + 32``
  47:32  lag ``L + 1``, bin ``f``
  63:48  lag ``L + 1``, bin ``f + 32``
  ====== ===============================

* exponent words, partition ``s`` = 0 to 7. Bits ``4k + 3 : 4k`` hold the block exponent of
  pass ``k / 2``, lane pair ``k mod 2`` (``k`` = 0 to 15). The last exponent word carries
  ``res_last``.

Register port (host, south edge)
--------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``reg_req``
     - in
     - 1
     - access request
   * - ``reg_we``
     - in
     - 1
     - 1 for a write
   * - ``reg_addr``
     - in
     - 16
     - byte address; bits 1:0 are ignored
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - the access is complete
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is high

The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds all four
until it sees ``reg_ack``. The access completes at the rising edge of ``host_clk`` where
``reg_req`` and ``reg_ack`` are both high. ``reg_ack`` is high for exactly one cycle. The host may
keep ``reg_req`` high to start the next access in the following cycle with new address and data.
An access takes about six host cycles, since it crosses into the core domain and back.
``reg_ack`` and ``reg_rdata`` come straight from registers.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x0000
     - ``ID``
     - R
     - 0xCAF0_0404
     - block identifier: bits 31:16 0xCAF0, bits 15:8 the version (4 for release 2.0, 3 for
       release 1.5, 2 for releases 1.1 to 1.4, 1 for release 1.0), bits 7:0 the lanes per
       partition (4). Software should check bits 31:16 and 7:0, and compare the version as a
       number: 3 or above means that ``weak`` covers flat fits and that ``WEAK_SEEN`` exists, and
       4 or above that the ABORT rule of ABORT at the end of a sequence holds.
   * - 0x0004
     - ``CTRL``
     - W
     - 0
     - bit 0 ``START``, bit 1 ``ABORT``; writing 1 acts once, reads give 0
   * - 0x0008
     - ``CONFIG``
     - RW
     - 0
     - bit 0 ``READOUT``; bits 11:8 ``SHIFT``, the ingress scaling shift (9 to 15 act as 8);
       the other bits read 0 and ignore writes
   * - 0x000C
     - ``STATUS``
     - R, W1C
     - 0
     - see below
   * - 0x0010
     - ``RATE``
     - RW
     - 0
     - replica phase rate, signed, in 2^-32 cycles a sample
   * - 0x0014
     - ``ACCEL``
     - RW
     - 0
     - replica phase rate-of-rate, signed, in 2^-32 cycles a sample squared
   * - 0x0018
     - ``RESULT_LO``
     - R
     - 0
     - bits 31:0 of the last record word taken on the result port
   * - 0x001C
     - ``RESULT_HI``
     - R
     - 0
     - bits 63:32 of the last record word taken on the result port
   * - 0x0020
     - ``THRESHOLD``
     - RW
     - 0
     - release 1.1: detection threshold, unsigned, in the units of the peak magnitude ``mant`` x
       2^``exp``; a record whose peak lies below the copy taken at START has ``weak`` set. Release
       1.0 reads 0 here and ignores writes.
   * - 0x0100 to 0x017C
     - ``PREAMBLE0`` to ``PREAMBLE31``
     - RW
     - 0
     - preamble chips, 16 a word

Any other address reads 0 and ignores writes; the access completes normally.

``STATUS``:

.. list-table::
   :header-rows: 1

   * - bits
     - name
     - description
   * - 0
     - ``BUSY``
     - a search, merge or readout is under way. It falls at the second ``core_clk`` edge after
       the edge at which the sequence's last word is taken, or, after an ABORT, at the edge after
       the partitions' eight-cycle clear has ended, if that is later.
   * - 1
     - ``STREAMING``
     - a pass is taking samples: 1 from the end of the clear after START, discards before
       sample 0 included, until the pass's last sample; 0 in the clear, in the idle cycles
       between passes and after the last sample
   * - 2
     - ``MERGING``
     - the merger or the readout is running: 1 from the merger's start, once every partition has
       finished its last FFT, until the sequence's last word has been taken; 0 after an ABORT has
       acted
   * - 6:4
     - ``PASS``
     - pass being streamed. It keeps its value until the next START: 7 after a complete
       search, the pass in which the ABORT came after an abort, 0 after a core reset.
   * - 8
     - ``MISFRAME``
     - sticky: a framing fault since the last START
   * - 9
     - ``START_REFUSED``
     - sticky: a START came while ``BUSY``; write 1 to clear
   * - 10
     - ``PREAMBLE_REFUSED``
     - sticky: a preamble write came while ``BUSY``; write 1 to clear
   * - 11
     - ``ABORTED``
     - the last search ended by abort
   * - 12
     - ``WEAK_SEEN``
     - release 1.5, sticky: a record word with ``weak`` = 1 was taken on the result port since
       the last START; write 1 to clear. 0 in earlier releases.
   * - 19:16
     - ``SEARCHES``
     - searches started since core reset, modulo 16

The bits not listed read 0.

Preamble chip ``c`` (0 to 511) is bits ``2(c mod 16) + 1 : 2(c mod 16)`` of ``PREAMBLE[c / 16]``.
The low bit is the sign of the in-phase part and the high bit the sign of the quadrature part:
0 means +1 and 1 means -1.

Weak records seen (release 1.5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``WEAK_SEEN`` lets the host learn that the DSP has been handed a weak record without reading
the record itself. It is set at the rising edge of ``core_clk`` where a record word with
``weak`` = 1 is transferred, that is, with ``res_valid`` and ``res_ready`` both high. A record
word that is offered but not yet taken does not set it. Surface and exponent words never set it,
although their bit 58 is data (bit 10 of a mantissa, or bit 2 of a block exponent) and is often
1, and an aborted record never sets it, since its ``weak`` is 0. A ``STATUS`` read whose request
rises after that edge reads bit 12 as 1.

``WEAK_SEEN`` is cleared by:

* an accepted START, in the core cycle after the START write is carried out, which is before
  its acknowledge reaches the host. A refused START leaves it.
* a ``STATUS`` write with bit 12 set, in the core cycle in which the write is carried out. Bit 12
  written as 0 leaves it, and the write clears ``START_REFUSED`` and ``PREAMBLE_REFUSED`` by its
  own bits 9 and 10 as before.
* a core reset. The flop has no asynchronous clear: it is cleared at every ``core_clk`` edge
  while the synchronized core reset is low, which covers at least two edges after
  ``core_rst_n`` rises, so it reads 0 in the first access after the reset.

A host reset alone leaves ``WEAK_SEEN`` as it is.

Where a set and a clear fall in the same core cycle, the set wins and ``WEAK_SEEN`` reads 1
afterwards. A driver reads ``STATUS``, deals with the weak records it knows of and then writes 1
to clear. A weak record taken in the very cycle of that write is one the driver has not yet
seen, so it must stay flagged rather than be lost. Only the write-1-to-clear can meet a set in
practice. A START is accepted only while ``BUSY`` is 0, and ``BUSY`` falls only after the last
word of the sequence has been taken, so a START never meets a record transfer. The result port
takes no word while the core is in reset.

A ``STATUS`` read after a clear's acknowledge reads bit 12 as 0 unless another weak record has
been taken in between. The examples start after a core reset, with ``THRESHOLD`` = 0 and each
step after the previous one's record has been taken; ``PASS`` reads 7 after a complete search:

.. list-table::
   :header-rows: 1

   * - step
     - record or access
     - ``STATUS`` read afterwards
   * - search of an all-zero window, ``READOUT`` = 0
     - 0x1450_0000_0000_0000 (``bin_flat``, so ``weak``)
     - 0x0001_1070
   * - write ``STATUS`` = 0x0000_0200
     - bit 12 written as 0
     - 0x0001_1070
   * - write ``STATUS`` = 0x0000_1000
     -
     - 0x0001_0070
   * - search of the same window
     - 0x2450_0000_0000_0000
     - 0x0002_1070
   * - START, then the record of a clear peak (``weak`` = 0) with the readout
     - 4,105 words, none of which sets the bit
     - 0x0003_0070
   * - write ``THRESHOLD`` above the peak, search with ``READOUT`` = 1
     - record with ``weak`` = 1, then 4,105 readout words
     - 0x0004_1075 from the record's transfer on, through the readout (``BUSY`` and
       ``MERGING`` are 1 then), and 0x0004_1070 once the last word has been taken
   * - ABORT during the next search
     - aborted record, ``weak`` = 0
     - 0x0005_0800 with ``PASS`` in bits 6:4 the pass in which the ABORT came (bit 12 was
       cleared at that search's START)

Where accesses meet
~~~~~~~~~~~~~~~~~~~

* ``RATE``, ``ACCEL``, ``CONFIG`` and ``THRESHOLD`` can be written at any time. The engine copies
  them at START and uses only the copies during the search, so the next hypothesis can be loaded
  while a search runs. The register port carries one access at a time, so a ``THRESHOLD`` write
  acknowledged before the START write is in that search's copy, and one acknowledged after it
  reads back at once but applies from the next START. A START that is refused takes no copy.
* A preamble write while ``BUSY`` is acknowledged and dropped, and sets ``PREAMBLE_REFUSED``.
  Preamble reads always return the store.
* A START while ``BUSY`` is ignored and sets ``START_REFUSED``. The search under way is not
  touched.
* An ABORT while idle does nothing. While ``BUSY`` it stops the search, merge or readout, drops
  ``smp_ready``, clears the partitions (lanes, replica chain, FFT engines, peak trackers) and
  sends the aborted record, whose ``weak`` is 0. ``BUSY`` falls once the aborted record has been
  taken, and ``RESULT_LO`` and ``RESULT_HI`` then hold the aborted record. ``THRESHOLD`` is not
  changed by an abort. An ABORT that comes after the last word of the sequence has entered the
  output stage is ignored (ABORT at the end of a sequence, below).
* A START and an ABORT in the same write: while the sequence is open the ABORT acts and
  ``START_REFUSED`` is not set. Once the last word has entered the output stage, while ``BUSY``
  is still 1, the ABORT is ignored and the START is refused like any START while ``BUSY``, so
  ``START_REFUSED`` is set. While idle nothing happens.
* Writing ``CTRL`` with both bits 0 while idle does nothing.
* ``MISFRAME`` is cleared at START. ``ABORTED`` is cleared at START.
* ``WEAK_SEEN`` is cleared by an accepted START and by a ``STATUS`` write with bit 12 set. A
  refused START does not clear it.

ABORT at the end of a sequence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last word of a sequence is the record when ``READOUT`` is 0, the eighth exponent word when
it is 1, and the aborted record after an abort. Once it has entered the output stage the sequence
is complete, and an ABORT that arrives later is ignored by every unit: no word is dropped, no
aborted record follows, ``ABORTED`` stays 0, the partitions are not cleared and ``BUSY`` falls
once the last word has been taken, exactly as if no ABORT had been written. The only trace of
such an ABORT is ``START_REFUSED`` when the same write also set ``START``. The sequencer, the
merger and the register port decide this from one flag at the output stage, so they never
disagree.

The times are counted in ``core_clk`` cycles. Call cycle ``A`` the cycle after the one in
which the ``CTRL`` write is carried out in the core domain. The ABORT acts in cycle ``A`` if
the sequence is still open then. An ABORT that acts in cycle ``A`` drops ``smp_ready`` at the
edge that ends cycle ``A`` + 1; samples taken up to then are discarded. Call cycle ``L`` the cycle in which the merger offers the last
word to the output stage with room for it. The word enters at the rising edge that ends cycle
``L``, and with ``res_ready`` held high and the stage empty it is on ``res_data`` from that edge,
so ``res_valid`` and ``res_last`` rise there together. An ABORT with ``A`` up to ``L`` acts, and
one with ``A`` = ``L`` + 1 or later is ignored.

Without the readout, with ``res_ready`` held high:

.. list-table::
   :header-rows: 1

   * - ABORT in cycle
     - result port
     - ``STATUS`` once ``BUSY`` has fallen
   * - ``L``
     - the record is dropped. The aborted record is on ``res_data`` from the edge that ends
       cycle ``L`` + 1, one cycle later than the record would have been, with ``res_last`` = 1.
     - ``ABORTED`` = 1. ``RESULT_HI`` and ``RESULT_LO`` hold the aborted record.
   * - ``L`` + 1
     - the record is on ``res_data`` from the edge that ends cycle ``L``, with ``res_last`` = 1,
       and nothing follows it
     - ``ABORTED`` = 0. ``RESULT_HI`` and ``RESULT_LO`` hold the record.

With the readout, with ``res_ready`` held high:

.. list-table::
   :header-rows: 1

   * - ABORT in cycle
     - result port
     - ``STATUS`` once ``BUSY`` has fallen
   * - ``L``
     - the readout goes out up to the seventh exponent word, which is taken at the edge that
       ends cycle ``L``. The eighth is dropped and the aborted record follows from the edge that
       ends cycle ``L`` + 1, so ``res_valid`` is low for one cycle in between.
     - ``ABORTED`` = 1. ``RESULT_HI`` and ``RESULT_LO`` hold the aborted record.
   * - ``L`` + 1
     - the record and all 4,104 readout words go out, the eighth exponent word with
       ``res_last`` = 1, and nothing follows
     - ``ABORTED`` = 0. ``RESULT_HI`` and ``RESULT_LO`` hold the search's record.

When the DSP holds ``res_ready`` low, the output stage's two words (Result stream) set cycle
``L``: the stage has room while the entry behind ``res_data`` is free, so with the readout cycle
``L`` is the cycle after the seventh exponent word reaches ``res_data``, whether or not it has
been taken. An ABORT that acts lets the word on ``res_data`` go out and drops the one behind it.
The last word waits in the stage until it is taken. Until it is taken ``BUSY`` stays
1, so an ABORT in that time is ignored and a START is refused. In releases 1.0 to 1.5 such an
ABORT let the last word go out but still set ``ABORTED`` and cleared the partitions; ``ID``
version 4 marks the release that ignores it completely. An aborted sequence's own last word is
the aborted record, so a second ABORT after the first has acted is ignored in the same way.

Resets
------

The two domains reset independently. Where both are applied, at power-up and after scan shift,
``core_rst_n`` must rise late enough after ``host_rst_n`` falls, as Scan below states.

``core_rst_n`` alone:

* ``smp_ready`` and ``res_valid`` fall asynchronously as soon as ``core_rst_n`` falls, so no
  sample or result word is transferred from that edge on. They stay low until two ``core_clk``
  edges after ``core_rst_n`` rises, and then until a search needs them.
* A search, merge or readout in progress is lost without a record. The partitions are cleared
  while reset is low, replica chain included.
* Every core register returns to its reset value, the preamble store, the rate registers and
  ``THRESHOLD`` with the search's copy of it too. ``SEARCHES`` restarts at 0 and ``WEAK_SEEN``
  reads 0.
* Every register access is carried out once and acknowledged once, by its own acknowledge, and
  the host may keep ``reg_req`` high from one access into the next across the reset. The
  register port's handshake runs on through a core reset, and the host side takes no new request
  while the acknowledge of an earlier one can still arrive. Counting the ``host_clk`` edges from
  the fall of ``core_rst_n``, the first edge after the fall being edge 1:

  * An access carried out at a ``core_clk`` edge before ``core_rst_n`` falls is not carried out
    again. Where it has not completed before the fall, ``reg_ack`` rises for it at edge 3 at the
    latest and the access completes at edge 4 at the latest, one edge later in each case where the
    acknowledge's synchronizer resolves late, whether or not the core is still in reset. A read
    completed there returns the value the register held when the read was carried out, before
    the reset. A write completed there took effect before the reset, which has undone it: the
    register holds its reset value, and a search that a ``START`` began is lost.
  * Every other access waits: ``reg_ack`` does not rise for it while the core is in reset. Once
    the core is out of reset the access is carried out on the reset register values and
    acknowledged. This holds for an access due at the first ``core_clk`` edge at which the reset
    is low, since the reset wins there.

  So no write is carried out twice. An access that completes at edge 5 or later (edge 6 or later
  where the synchronizer resolves late) was carried out after the reset. One that completes
  earlier may have been carried out on either side of it after a short reset; a read of a
  register whose reset value differs tells which.
* The first sample offered in the first cycle after reset is not taken (``smp_ready`` is low).
  A register access that starts in the first host cycle after the core reset ends completes.

``host_rst_n`` alone:

* ``reg_ack`` falls asynchronously as soon as ``host_rst_n`` falls, and stays low until a new
  request is acknowledged.
* An access under way is abandoned. A write that had already reached the core domain takes
  effect, one that had not is lost. The host side waits until the core side has finished that
  access before it takes the next request.
* The core domain goes on: a search under way completes and sends its record. ``THRESHOLD``,
  ``WEAK_SEEN`` and the other core registers keep their values.
* A request raised in the first host cycle after the reset ends is taken and completes. A
  request that stays high through ``host_rst_n`` is taken as a new access once the reset has
  ended, after the abandoned access has finished, and is acknowledged once.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``scan_en``
     - in
     - 1
     - shift enable, 1 in mode ``shift``
   * - ``scan_in``
     - in
     - 20
     - chain inputs
   * - ``scan_out``
     - out
     - 20
     - chain outputs

Chains 0 to 15 run through the partitions, two a partition (``u_slice`` ``s`` holds chains ``2s``
and ``2s + 1``), and chains 16 to 19 through the top. Chain 19 ends with the register port's flops,
which run on ``host_clk``, so ``scan_out[19]`` follows ``host_clk`` and the others ``core_clk``.
Shift runs at 10 ns on both clocks, from one tester source. In release 1.1 a lockup latch, open
while ``core_clk`` is low, sits between the last ``core_clk`` flop of chain 19 and the first
``host_clk`` flop, so the chain still shifts when ``host_clk`` lags ``core_clk`` by up to about half
a shift period (the window is in the DFT document, Lockup latch). The
flops that are cleared asynchronously (``smp_ready``, ``res_valid``, ``reg_ack`` and the four
flops of the two reset synchronizers) and the first stages of the register port's
synchronizers are on no chain.

After shifting, and before functional operation, both resets must be applied with ``scan_en``
low: ``core_rst_n`` and ``host_rst_n``, each for at least two cycles of its clock, with both
clocks running, and ``core_rst_n`` rising no earlier than one ``host_clk`` cycle plus two
``core_clk`` cycles after ``host_rst_n`` falls (11.95 ns at the nominal clocks); the two may fall
together. The same order holds at power-up. A core reset alone is not enough, because the
register port's host-side flops keep their shifted bits. A request flop left at 1 would be
carried into the core domain once the core leaves reset, and ``reg_ack`` would rise with no
``reg_req``. The host reset clears that flop at a ``host_clk`` edge up to one host cycle after its
fall, the cleared level takes up to three ``core_clk`` edges to reach the core side (one of them
where the request's synchronizer resolves late), and the core side can take an access from the
third ``core_clk`` edge after ``core_rst_n`` rises: a core reset that ends sooner lets the flop's
old request through, whatever the length of each reset. After both resets in this order
``reg_ack``, ``smp_ready`` and ``res_valid`` stay low until a request, a search or a record needs
them, and no register access is carried out that the host has not asked for.
