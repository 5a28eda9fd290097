Release 1.1 ECO
===============

Release 1.1 adds the detection threshold (``THRESHOLD`` and the record's ``weak`` bit) and a
lockup latch on scan chain 19. It is made as an ECO on the routed top of release 1.0, so the
eight partitions, their views, the top's outline, pins, power grid, clock tree and every placed
cell of 1.0 stay where they are. ``make eco1`` builds it from the checkout, after make has
rebuilt 1.0 from ``rtl/`` and ``tb/`` as they were released.

Sources
-------

The RTL, testbench and reference-model change is one patch, ``eco/fundao_caf_eco1.patch``.
make copies ``rtl/``, ``tb/`` and ``model/`` to ``build/eco1/src/`` and applies it there, so the
released files are never touched. The design description ``designs/fundao_caf_eco1.json`` names
the patched copy, and sign-off's configuration ``signoff/fundao_caf_eco1.toml`` judges it.

.. list-table::
   :header-rows: 1

   * - file
     - what changes
   * - ``caf_regs.sv``
     - ``THRESHOLD`` at 0x0020 (its write decode, register and read), ``ID`` 0xCAF0_0204
   * - ``caf_sequencer.sv``
     - the copy of ``THRESHOLD`` at START, beside ``RATE`` and ``ACCEL``
   * - ``caf_merger.sv``
     - the peak magnitude (``mant`` shifted by ``exp``) in the lag fit, the compare in the first
       cycle of the lag division, and record bit 58
   * - ``fundao_caf.sv``
     - the wiring of the two new buses
   * - ``caf_tb.sv``, ``README.rst``
     - the run ``test=threshold`` and the extended runs ``regs``, ``core_reset``,
       ``host_reset`` and ``abort`` (tb/README.rst in the patched copy)
   * - ``caf_model.py``, ``test_model.py``
     - the threshold and the ``weak`` bit in the reference model and its tests

Stages
------

Each stage is a plain script in ``eco/`` that reads the database of the stage before and
writes its own, as the flow's stages do. The final stage, the GDS and the views are the flow's
own, run on ``build/eco1``.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - what it does
   * - edits
     - ``eco/cones.py``
     - finds the changed registers and writes the database edits (below)
   * - cones
     - ``eco/cones.tcl``
     - makes the edits on 1.0's ``final.odb``, then removes the old cones' gates that no longer
       drive anything
   * - place
     - ``eco/place.tcl``
     - places the new cells with every cell of 1.0 fixed: first at the mean of the cells they
       connect to, then by the global placer, then legalized
   * - clock
     - ``eco/clock.tcl``
     - hangs each new flop on the leaf net of its nearest ``core_clk`` flop of 1.0
   * - scan
     - ``eco/scan.tcl``
     - inserts the lockup latch, turns the new flops into scan flops and puts each into the chain
       right after its nearest scan flop
   * - eco
     - ``eco/route.tcl``
     - routes the new nets and the nets that lost a pin, repairs setup and hold on the
       extracted route, legalizes and routes the repair cells, and puts the fillers back
   * - final
     - ``flow/fundao_caf/final.tcl``
     - checks, extraction, netlist and the H-tree report, as for 1.0

The changed cones
~~~~~~~~~~~~~~~~~

No tool computes a functional patch here, so ``eco/cones.py`` works it out from the synthesized
netlist of the patched RTL and the netlist of 1.0's routed top. Register names are the same in
both. Every net gets a structural key built from its registers, ports and macro pins upwards,
with buffers passed through, interchangeable inputs sorted and cell sizes and thresholds
ignored, so that the routed database's repair does not hide a match. Every sink (a register's
data pin, a macro input, a clock gate's enable, an output port) whose key differs between the
two is then proved equal or not by Yosys, sink by sink, on the cones with their registers cut
open. Synthesis restructures much of the logic around a change, so 3,604 sinks differ in
structure, and 3,568 of them are proved equal. The other 36 and the sinks of the 98 new
registers are the changed ones.

Their cones are copied from the new netlist, down to the nets that the database already has.
A net counts as had when its key matches, or when its values over 256 random patterns equal
those of a database net and Yosys proves the two equal. The second rule matters for the
register port's read multiplexer: its 32-to-1 preamble word select matches 1.0's in function but
not in structure, and without it the whole select was copied (968 cells, 1,024 preamble flops
gaining a load and 4,084 nets rerouted). With it 430 cells are copied, 489 nets of 1.0 are
reused by function, and 179 gates of the old cones are removed. The registers that the patch
adds are created with their synthesized names.

The new cells are placed by the global placer with every cell of 1.0 fixed, then legalized. The
repair after routing sizes and buffers the new cells and nets only, and may swap the threshold of
a cell of 1.0, which keeps its footprint and place.

Placement, clock and scan
~~~~~~~~~~~~~~~~~~~~~~~~~

The new flops sit on existing leaves of the core clock tree, so the tree's buffers do not move
and the leaves' latency changes by a few picoseconds. The whole top is timed again after the
ECO, not only the new paths.

The new flops join the top's chains right after the flops of 1.0 that they are placed beside,
which are on chains 17 and 18. The lockup latch goes between the last ``core_clk`` flop of chain
19 and the first ``host_clk`` flop, beside the core flop and on its clock leaf (the DFT document,
Lockup latch).

Sign-off
--------

``signoff/fundao_caf_eco1.toml`` includes the top's locked limits. Its ``[frozen]`` table starts
from 1.0's routed top and keeps pins, pin order, outline, placement and clock tree. The new
flops and the latch, which are new clock sinks, and the removed cells are its exceptions,
written by ``eco/frozen.py`` into ``signoff/fundao_caf_eco1_frozen.toml`` from the ECO's own
lists (``make signoff/fundao_caf_eco1_frozen.toml``). Its goals on ``cells_added``,
``cells_moved`` and ``nets_rerouted`` were set before the first run, from the first form of
the patch, which copied about twice as many cells as the one kept (run record 16).
