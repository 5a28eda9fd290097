Integration notes
=================

fundao-caf is delivered as one hard block, ``fundao_caf``, which holds eight copies of the hard
partition ``lag_slice``. These notes are for the team that places the block on the chip. The
ports, registers and protocols are in doc/interface.rst, the floorplans in doc/floorplan.rst
(partition) and doc/top_floorplan.rst (top), and the clock tree in doc/clock_tree.rst.

What is handed over
-------------------

``make handoff`` first brings both levels up to date (final layouts, the partition's views and
the H-tree tap report), then gathers the views of both levels in ``build/handoff/``, one folder a
level, and writes ``build/handoff/MANIFEST`` last, with the size and SHA-256 of every file. The
top's abstract and timing models are written by ``make handoff`` itself, and each Liberty view of
both levels is read back once in a fresh timer session before the manifest is written. A missing
input stops it.

The timing corners are the kit's SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).
ASAP7 has one set of extraction rules, so each level has a single extraction, and its SPEF
serves the SS and the FF timing alike. The file names say ``nominal`` for that reason. The
sign-off command's own SS and FF extractions of the top are identical files too.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/handoff/``
     - made by
     - corner and extraction
   * - assembled GDS of the top, partitions merged
     - ``fundao_caf/fundao_caf.gds``
     - ``make final-fundao_caf``
     - final layout
   * - top netlist, partitions as instances, without fill cells
     - ``fundao_caf/fundao_caf.v``, with ``fundao_caf/lag_slice.v`` beside it
     - ``make final-fundao_caf``, ``make final-lag_slice``
     - final layout
   * - top abstract: size, signal pins on their layers and edges, M1 to M7 closed, VDD and VSS
       as one port a bump (the M8 and M9 straps under each 16 um pad), the rest of the mesh as
       M8 and M9 obstructions
     - ``fundao_caf/fundao_caf.lef``
     - ``make handoff``
     - final layout, bump sites of the floorplan
   * - top timing models, one corner a file, partitions by their own model of the same corner
     - ``fundao_caf/fundao_caf_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``make handoff``
     - SS, TT and FF, with the top's extraction and the functional constraints less
       ``set_driving_cell``
   * - top parasitics, partitions as instances
     - ``fundao_caf/fundao_caf_nominal.spef``
     - ``make final-fundao_caf``
     - one extraction, for SS and FF
   * - top constraints, functional and shift mode
     - ``fundao_caf/fundao_caf_func.sdc``, ``fundao_caf/fundao_caf_shift.sdc``
     - committed (``constraints/``)
     - all corners
   * - H-tree tap report
     - ``fundao_caf/htree.rpt``
     - ``make htree-fundao_caf``
     - SS and FF, with the top's extraction
   * - partition GDS and netlist
     - ``lag_slice/lag_slice.gds``, ``lag_slice/lag_slice.v``
     - ``make final-lag_slice``
     - final layout
   * - partition abstract, supply pins on the M5 straps only, M1 to M5 closed
     - ``lag_slice/lag_slice.lef``
     - ``make views-lag_slice``
     - final layout
   * - partition timing models, one corner a file
     - ``lag_slice/lag_slice_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``make views-lag_slice``
     - SS, TT and FF, with the partition's extraction and its functional constraints less
       ``set_driving_cell``
   * - partition parasitics
     - ``lag_slice/lag_slice_nominal.spef``
     - ``make final-lag_slice``
     - one extraction, for SS and FF
   * - partition constraints, functional and shift mode
     - ``lag_slice/lag_slice_func.sdc``, ``lag_slice/lag_slice_shift.sdc``
     - committed (``constraints/``)
     - all corners
   * - partition pin order: pin, edge, layer and offset along the edge
     - ``lag_slice/lag_slice_pins.csv``
     - committed (``doc/generated/``), rewritten by ``make handoff`` from the final layout
     - final layout
   * - partition port budgets: port, mode, input or output delay, min and max, clock
     - ``lag_slice/lag_slice_port_budgets.csv``
     - committed (``doc/generated/``), rewritten by ``make handoff`` from both SDC files
     - all corners

A few things to know when using them:

* The constraints take their port budgets from the mean clock arrival at the level's registers
  through ``at_mean_arrival``, which they source from the sign-off command's helper
  (``/opt/signoff/sdc.tcl``). A flow without that file needs its own ``at_mean_arrival``.
* The top's timing models leave out path exceptions with ``-to``, which are the one-period
  bounds and the hold exceptions between ``core_clk`` and ``host_clk``. The models therefore
  time the register port's crossings as ordinary paths between the two clocks.
* Timing the engine flat takes the top's SPEF with the partition's SPEF under each
  ``u_slice0`` to ``u_slice7``.

Nothing under ``build/`` is committed. Every view is rebuilt from the checkout by the make
targets named, and ``make signoff`` rebuilds the layouts that they come from.

Clocks and resets
-----------------

``core_clk`` enters at the middle of the south edge and ``host_clk`` beside it. The core clock
drives the H-tree root at the centre of the spine, and from there one tap a partition. The two
clocks are asynchronous, and every path between them goes through the two-flop synchronizers
of the register port. Both resets are asynchronous inputs with their own synchronizers, so the
chip can drive them from any source. ``core_rst_n`` must be held low for at least two
``core_clk`` cycles, and ``host_rst_n`` for two ``host_clk`` cycles. The partitions take their
reset two cycles after the top, through a pipelined copy for each column.

Ports at the edges
------------------

The sample stream is on the west edge at the end of the spine, next to the capture buffer; the
result stream is on the east edge at the other end of the spine, next to the navigation DSP.
The register port, the clocks, the resets and the scan ports are on the south edge, at the
channel under the middle of the die. Every top output comes straight from a register and every
input goes straight into one (doc/interface.rst), so the budgets below hold for any placement
of the neighbours that meets them.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input delay
     - output delay
   * - ``smp_*``
     - ``core_clk``
     - 440 ps
     - 440 ps
   * - ``res_*``
     - ``core_clk``
     - 490 ps
     - 490 ps
   * - ``reg_*``
     - ``host_clk``
     - 4.0 ns
     - 4.0 ns
   * - ``scan_*``
     - both, 10 ns in shift
     - 5.0 ns
     - 5.0 ns

The budgets count from the mean clock arrival at the block's port registers. The constraints
assume a ``BUFx4_ASAP7_75t_R`` driving each input and 5 fF on each output.

Power
-----

The top's mesh runs on M8 and M9 and is fed from the bump array that doc/top_floorplan.rst
states. The partitions bring VDD and VSS out as M5 straps, which the top joins from above. The
static drop limit of 2.5% a rail is shared as 0.7% inside a partition and 1.8% in the top.

Scan
----

There are 20 chains: two in each partition and four in the top (doc/dft.rst). They shift at
10 ns on both clocks with ``scan_en`` high. The three flops that are cleared asynchronously by
a reset (``smp_ready``, ``res_valid`` and ``reg_ack``) are on no chain.
