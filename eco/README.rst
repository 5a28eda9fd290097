Release 1.5 ECO
===============

Release 1.5 changes the function of the top only, and is made in metal on release 1.4's routed
top with the spare cells placed along the spine. Its function is in the interface specification
(Result record word, Registers and Weak records seen). ``fundao_caf_eco2.patch`` is the change
in RTL and in the reference model. ``make eco2-src`` applies it to a copy in ``build/eco2/src``
(with the testbench's own patch, ``fundao_caf_eco2_tb.patch``, where it exists), and
``make eco2-synth`` synthesizes the patched RTL as the reference that the edited netlist is
proved against. No layout is built from that synthesis. ``make eco2`` makes the layout itself,
from release 1.4's final top, in ``build/eco2``.

The change
----------

``weak`` takes in ``lag_flat`` and ``bin_flat`` where the record word's bit 58 is formed, ahead
of the word multiplexer, so that the readout words that share the output register are left as
they are. ``WEAK_SEEN`` is the spare flop ``spare_c07_flop0``, in the cluster beside the result
port register. It is set from the record taken signal that already loads ``last_record``
(``res_valid``, ``res_ready``, ``res_record`` and the core reset in one net) together with the
output register's own bit 58. The output register already carries ``res_record`` beside the
data, so the set needs no flag flop of its own. The clears (accepted START, write 1 to bit 12,
core reset) are merged in the register block and reach the flop as one net. The flop has no
reset pin, so the core reset is a synchronous clear taken from a branch of the synchronized core
reset. A set wins over a clear in the same cycle. The read goes into the register block's read
multiplexer for bit 12, and ``ID`` bit 8 is one more term in the read multiplexer for bit 8.

The flop's next state is ``eco_seen_d`` = set or (``WEAK_SEEN`` and not clear), where set is
the record taken and ``res_data[58]``, and clear is START, write 1 or core reset. The record
taken net holds the core reset too, so the next state is 0 throughout a core reset, which is the
patched RTL's priority (reset, then set, then clear).

In the read multiplexers every input leg is an inverted term, so each new term comes in as one
more factor of the inverted read word, and must carry the register-hit gate. The ``STATUS`` term
is the OR2 of not ``register_hit`` and not ``STATUS`` word, so it has ``register_hit`` in its
own gate. For bit 8, ``_05851_`` sits in ``_18080_``'s first OR group beside ``_05347_``
(not ``register_hit``), and the ``ID`` factor must join there, since the word decode alone
(word address bits 2:0 of 0) also matches ``THRESHOLD`` and some preamble words.

Three signals are not taken in the form that the netlist first offers. The nets that carry
them run on M6 or M7, and a touched net is routed again on M2 to M5, so a tap on one of them
would change those layers.

* ``res_data[58]`` has only ``QN``, and both inverters on it (``_17161_``, ``rebuffer1026``)
  drive nets with wire on M6, so ``spare_c07_inv0`` makes the true bit.
* The inverted ``ID`` decode (every candidate pin is on ``net1058``) is on M6 and M7, so
  ``spare_c04_inv0`` inverts the true decode ``_05156_``.
* The true ``STATUS`` decode ``_05171_`` runs on M6 and M7 to the write side, so the read
  takes the inverted terms into an OR2 instead of a NAND2.

Gates
-----

The change takes 14 gates and one flop, in four clusters. Clusters c04 (x = 181.9 to 185.8 um)
and c07 (x = 304.5 to 308.4 um) hold all but two of them. Once c04's own were taken, c03
(x = 141.0 um) gives an ``AND2x2`` and c05 (x = 224.7 um) an ``OR2x2``. Every cell is the
``_ASAP7_75t_L`` form but the flop (``SDFHx1_ASAP7_75t_R``). The nets are those of the routed
``build/eco2/final.v``.

.. list-table::
   :header-rows: 1
   :widths: 6 16 8 32 14 24

   * - cluster
     - cell
     - master
     - inputs (pin, net, signal)
     - output net
     - drives
   * - c07
     - ``spare_c07_nor2``
     - ``NOR2x1``
     - A ``_16723_`` (``lag_flat``), B ``_16725_`` (``bin_flat``)
     - ``eco_flat_n``
     - ``spare_c07_and2`` B
   * - c07
     - ``spare_c07_and2``
     - ``AND2x2``
     - A ``net696`` (not ``below_threshold``), B ``eco_flat_n``
     - ``eco_weak_n``, not ``weak``
     - ``_21795_`` A1 (OA222x2), in place of ``net696``
   * - c07
     - ``spare_c07_inv0``
     - ``INVx2``
     - A ``_01378_`` (``res_data[58]`` ``QN``)
     - ``eco_u_merger_u_output_res_data[58]``
     - ``spare_c07_nand2`` B
   * - c07
     - ``spare_c07_nand2``
     - ``NAND2x1``
     - A ``net3916`` (record taken), B ``eco_u_merger_u_output_res_data[58]``
     - ``eco_set_n``, not set
     - ``spare_c07_oai21`` B
   * - c04
     - ``spare_c04_aoi21``
     - ``AOI21x1``
     - A1 ``_16682_`` (``exec`` and ``write_status``), A2 ``_06371_`` (``access_wdata[12]``),
       B ``net2892`` (``START`` accepted)
     - ``eco_clear_n``, not (write 1 to bit 12 or START)
     - ``spare_c04_nand2`` A
   * - c04
     - ``spare_c04_nand2``
     - ``NAND2x1``
     - A ``eco_clear_n``, B ``net1822`` (synchronized core reset, active low)
     - ``eco_clear_local``, clear
     - ``spare_c04_buf4`` A
   * - c04
     - ``spare_c04_buf4``
     - ``BUFx4``
     - A ``eco_clear_local``
     - ``eco_clear``, clear repeated east
     - ``spare_c07_oai21`` A2
   * - c07
     - ``spare_c07_oai21``
     - ``OAI21x1``
     - A1 ``spare_c07_flop0_scan_qn`` (not ``WEAK_SEEN``), A2 ``eco_clear``, B ``eco_set_n``
     - ``eco_seen_d``, next state
     - ``spare_c07_flop0`` D
   * - c07
     - ``spare_c07_flop0``
     - ``SDFHx1``
     - D ``eco_seen_d``, CLK ``clknet_leaf_98_clk_top``, SE ``net198``, SI
       ``spare_c07_flop1_scan_qn``
     - ``spare_c07_flop0_scan_qn`` (QN), not ``WEAK_SEEN``
     - ``spare_c07_oai21`` A1, ``spare_c07_buf4`` A, ``u_merger.u_output.skid_data[59]`` SI
   * - c07
     - ``spare_c07_buf4``
     - ``BUFx4``
     - A ``spare_c07_flop0_scan_qn``
     - ``eco_seen_far_n``, not ``WEAK_SEEN`` repeated west
     - ``spare_c05_or2`` B
   * - c04
     - ``spare_c04_or2``
     - ``OR2x2``
     - A ``_05347_`` (not ``register_hit``), B ``_05213_`` (not ``STATUS`` word)
     - ``eco_status_n``, not ``STATUS`` read
     - ``spare_c05_or2`` A
   * - c05
     - ``spare_c05_or2``
     - ``OR2x2``
     - A ``eco_status_n``, B ``eco_seen_far_n``
     - ``eco_read_n``, not (``STATUS`` read and ``WEAK_SEEN``)
     - ``spare_c04_and2`` B
   * - c04
     - ``spare_c04_and2``
     - ``AND2x2``
     - A ``_05932_`` (old bit-12 leg), B ``eco_read_n``
     - ``eco_read12``
     - ``_18160_`` A2 (AO32x1), in place of ``_05932_``
   * - c04
     - ``spare_c04_inv0``
     - ``INVx2``
     - A ``_05156_`` (``ID`` word, address bits 2:0 = 0)
     - ``eco_not_id``
     - ``spare_c03_and2`` B
   * - c03
     - ``spare_c03_and2``
     - ``AND2x2``
     - A ``_05851_`` (old bit-8 leg), B ``eco_not_id``
     - ``eco_id8``
     - ``_18080_`` A2 and A3 (OA332x1), in place of ``_05851_``

The flop keeps its release 1.4 clock, leaf ``clknet_leaf_98_clk_top`` (``clkbuf_leaf_98_clk_top``,
BUFx4 at x = 308.0 um). That leaf also clocks ``spare_c07_flop1`` and 15 registers of the output
stage (bits of ``res_data`` and ``skid_data``), while ``res_record`` is on leaf 96 beside it. The
flop also keeps its place on scan chain 19, between ``spare_c07_flop1`` and ``skid_data[59]``,
and its ``SE``. ``QN`` feeds only the next-state gate, the repeater and the chain's next ``SI``.

Taps
----

Every tap is the output of the cell that drives it in release 1.4. Places are the drivers'
lower-left corners in ``final.def`` (um).

.. list-table::
   :header-rows: 1
   :widths: 22 10 40 28

   * - signal
     - net
     - driver, x and y
     - taken by
   * - ``lag_flat`` (true)
     - ``_16723_``
     - ``_28950_`` INVx1 on ``u_merger.lag_flat``'s ``QN``, 328.914, 103.680
     - ``spare_c07_nor2`` A
   * - ``bin_flat`` (true)
     - ``_16725_``
     - ``_28952_`` INVx1 on ``u_merger.bin_flat``'s ``QN``, 328.914, 104.490
     - ``spare_c07_nor2`` B
   * - not ``below_threshold``, where ``weak`` is formed
     - ``net696``
     - ``rebuffer696`` INVx1, the second inverter behind ``u_merger.below_threshold``'s
       ``QN``, 256.878, 101.250
     - ``spare_c07_and2`` A, and no longer ``_21795_`` A1
   * - record taken (``res_valid``, ``res_ready``, ``res_record``, core reset)
     - ``net3916``
     - ``rebuffer4993`` BUFx6f, a branch of ``_08696_`` (``remap2952`` AND2x6 at 309.096,
       99.090), 223.020, 100.440
     - ``spare_c07_nand2`` A
   * - ``res_data[58]`` (inverted)
     - ``_01378_``
     - ``u_merger.u_output.res_data[58]`` ``QN``, 300.456, 105.570
     - ``spare_c07_inv0`` A
   * - write strobe, ``exec`` and ``write_status``
     - ``_16682_``
     - ``_28909_`` AND2x2, 174.636, 98.010
     - ``spare_c04_aoi21`` A1
   * - ``access_wdata[12]`` (true)
     - ``_06371_``
     - ``_18598_`` INVx1 on ``u_regs.access_wdata[12]``'s ``QN``, 192.240, 102.330
     - ``spare_c04_aoi21`` A2
   * - ``START`` accepted (``u_regs.start``, true)
     - ``net2892``
     - ``remap2898`` INVx1 on ``u_regs.start``'s ``QN``, 168.372, 97.200
     - ``spare_c04_aoi21`` B
   * - synchronized core reset (active low)
     - ``net1822``
     - ``rebuffer1822`` INVx2, the third inverter behind ``u_core_reset_sync.rst_n``'s ``QN``,
       177.984, 102.600
     - ``spare_c04_nand2`` B
   * - not ``register_hit``
     - ``_05347_``
     - ``_17574_`` INVx6, 174.744, 101.520
     - ``spare_c04_or2`` A
   * - not ``STATUS`` word (address bits 2:0 = 3)
     - ``_05213_``
     - ``_17440_`` INVx2, 167.346, 100.440
     - ``spare_c04_or2`` B
   * - ``ID`` word (address bits 2:0 = 0)
     - ``_05156_``
     - ``_17383_`` AND2x2, 165.510, 100.980
     - ``spare_c04_inv0`` A
   * - ``STATUS`` bit 12, the leg replaced
     - ``_05932_``
     - ``_18159_`` OA332x1, 187.434, 103.680
     - ``spare_c04_and2`` A, and no longer ``_18160_`` A2
   * - ``ID`` bit 8, the leg replaced
     - ``_05851_``
     - ``_18078_`` OA332x1, 182.574, 102.330
     - ``spare_c03_and2`` A, and no longer ``_18080_`` A2 and A3

The record taken signal has many branches, and the ECO takes the one that the signal reaches
first, since the set path is on the result port's ready path (``res_ready`` arrives 490 ps into
the cycle). That is ``net3916`` at x = 223 um, 82 um west of the NAND2, and its wire grows from
about 11 to about 100 um. The net ``_08696_`` itself runs on M6 and is not tapped.

Each spare is the unused one of its kind nearest to the pins it joins. The ECO's log places
them 0.8 to 16.6 um from their points, but for ``spare_c05_or2`` (40.9 um) and ``spare_c03_and2``
(42.2 um), whose kinds reach 54 um on the worst layer (specification, Spare cells, Reach). Two
nets run well beyond the reach of a x1 gate, and each is repeated once by the spare ``BUFx4`` of
its driver's own cluster:

.. list-table::
   :header-rows: 1

   * - net
     - from, to
     - wire (um)
     - worst setup slack through it, SS (ps)
   * - ``eco_clear``
     - ``spare_c04_buf4``, ``spare_c07_oai21``
     - 139
     - +343.7 (core reset to ``WEAK_SEEN``)
   * - ``eco_seen_far_n``
     - ``spare_c07_buf4``, ``spare_c05_or2``
     - 97
     - +404.9 (``WEAK_SEEN`` to ``access_rdata[12]``)

The other new nets are at most about 50 um long (``eco_read_n``, ``eco_not_id``, ``eco_status_n`` and
``eco_id8``, between clusters c03, c04 and c05).

Timing
------

The ECO times its layout at SS and FF with the 868 ps clock on its own extraction. Each row is
the worst setup path at SS through the net named.

.. list-table::
   :header-rows: 1

   * - net
     - worst path
     - setup slack, SS (ps)
   * - ``eco_seen_d``
     - ``res_ready`` to ``WEAK_SEEN``, through ``net3916``
     - +42.1
   * - ``eco_weak_n``
     - ``below_threshold`` to ``skid_data[58]``
     - +208.5
   * - ``eco_read12``
     - ``access_addr[1]`` to ``access_rdata[12]``, through the old leg
     - +139.7
   * - ``eco_id8``
     - ``access_addr[2]`` to ``access_rdata[8]``, through the old leg
     - +84.8
   * - ``eco_clear``
     - core reset to ``WEAK_SEEN``
     - +343.7
   * - ``eco_seen_far_n``
     - ``WEAK_SEEN`` to ``access_rdata[12]``
     - +404.9

The set path is now the top's worst setup path. Over the whole top the worst slacks are setup
+42.1 ps and hold +31.0 ps at SS, and setup +159.3 ps and hold +11.4 ps at FF. The flop's own
hold loop (``QN`` through ``spare_c07_oai21`` back to ``D``) has +36.3 ps at FF.

How the ECO checks itself
-------------------------

Each of these checks stops the build when it fails, so a finished ``make eco2`` has passed them
all.

#. Before the ECO starts, make compares the rebuilt release 1.4 GDS of each level with the
   per-layer digest committed at the 1.4 tag, and stops on any difference.
#. The ECO lists every cell with its master and place before the edits. After the edits it
   stops if a cell was added or removed, or changed its master or place.
#. Only the touched nets are routed again, on M2 to M5, while every other signal net is held
   as a fixed obstacle. The route's wrap-up must leave no router marker, or the stage stops.
#. After the route, the ECO compares every signal net's wire with the start, shape by shape and
   layer by layer. A changed net outside the edits is a neighbour. It joins the touched list,
   the layer report and the timing report. Any change on V5 or above stops the stage.
#. After extraction, the stage stops on any slew or capacitance violator at SS or FF. This is
   the check on long nets, because the reach estimate in the specification does not hold in the
   layout. A ``NAND2x1`` gave 440 ps of slew at 137 um there, where the estimate puts the limit
   beyond 147 um.

The antenna check and the worst slacks are reported but do not stop the stage.

The results of this build:

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - file in ``build/eco2``
   * - spares taken
     - 15 (14 gates and the flop)
     - ``used.txt``
   * - nets touched by the edits
     - 33
     - ``touched.txt``
   * - neighbours changed by the router
     - 5 (``_00086_``, ``_06383_``, ``_06395_``, ``net1296``, ``net1823``)
     - ``neighbours.txt``
   * - nets routed again or changed, in all
     - 38
     - ``rerouted.txt``
   * - layers on which any net changed
     - M1 to M5, V1 to V4
     - ``layers.txt``
   * - router markers left
     - 0
     - ``eco.log``
   * - antenna violations
     - 0
     - ``eco_antenna.rpt``
   * - slew and capacitance violators, SS and FF
     - 0 and 0
     - ``eco_electrical.rpt``

The detailed route's own report, ``eco_drc.rpt``, holds three M2 end-of-line markers between
``net1822`` and ``eco_clear_local`` at (182.18, 103.01). They are from before the wrap-up, which
cleared them, and the final stage's check is empty. The five neighbours changed near cluster
c04 only (x = 181.7 to 189.3 um), on M2 to M4, and ``_06395_`` also moved one ``VIA12``
landing. ``_06383_`` and ``_06395_`` carry M6 wire and V5 vias from release 1.4, which is why the
layer report lists M6 and V5 among the layers of the touched nets. Those shapes are unchanged.

Masks
-----

Every spare pin is on M1, so a touched net reaches its pins through ``VIA12`` landings. No
routed net in ``final.def`` has an M1 wire segment, so M1 changes by those landings only. The
cells, their places, the pins, the special nets and the die are the same as release 1.4's, and
the top's GDS differs from the release 1.4 digest in 9 of its 49 layer entries, the nine
masks below.

.. list-table::
   :header-rows: 1

   * - masks
     - release 1.5
   * - M1 (via landings only), V1, M2, V2, M3, V3, M4, V4, M5
     - change
   * - V5, M6, V6, M7, V7, M8, V8, M9
     - as release 1.4
   * - V0 and every layer below it
     - as release 1.4
   * - every layer of the partition ``lag_slice``
     - as release 1.4
