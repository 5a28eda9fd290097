Run 44, hand-off constraints that stand alone
=============================================

Up to release 2.1 the hand-off SDCs sourced the sign-off command's helper and called
``at_mean_arrival`` in whatever session read them. For release 2.2 each final stage writes
``reference_pins.tsv`` with the register that ``at_mean_arrival`` picked for each clock in the
functional and the shift mode, and ``grade_sdc.py`` writes that register into the hand-off SDCs.
We ran the new hand-off on release 2.1's layouts of both outlines (commit 1e7a8b2), copied into
this branch's build folder, with the final stages run again by this branch's
``flow/*/final.tcl``. The layouts they wrote are unchanged: ``final.def``, the netlists, the SPEF
and the GDS of all four levels equal the baseline's byte for byte. Only ``final.rpt`` and the new
table differ.

The first pass picked the registers at the load of the final stage, before the extraction. There
the timer sees no wires, and the pick missed the extracted mean by up to 4.9 ps. The final stage
now reads the constraints again once the extraction is in, which is what the sign-off command
does, and picks there. Offsets of the pick from the mean arrival over the clock's registers
(midway between early and late, extracted), SS / FF:

.. list-table::
   :header-rows: 1

   * - outline, level, clock
     - picked at the load
     - offset (ps)
     - picked after the extraction
     - offset (ps)
   * - base, ``lag_slice``, ``core_clk``
     - ``u_fft.u_butterfly.difference_b_q[0]$_DFFE_PP_``
     - -1.00 / -0.84
     - ``u_peak.exponent[36]$_DFFE_PP_``
     - +0.14 / -0.14
   * - base, ``fundao_caf``, ``core_clk``
     - ``u_merger.u_buffer.g_entry[3].word[37]$_DFFE_PP_``
     - +3.48 / +2.88
     - ``u_preamble.g_word[25].word[23]$_SDFFE_PP0P_``
     - +0.04 / -0.04
   * - base, ``fundao_caf``, ``host_clk``
     - ``u_host_reset_sync.rst_n$_DFF_PN0_``
     - -0.34 / -0.23
     - ``u_regs.hold_wdata[10]$_DFFE_PP_``
     - +0.01 / 0.00
   * - square, ``lag_slice``, ``core_clk``
     - ``u_fft.u_butterfly.quad_data[58]$_DFFE_PP_``
     - +4.85 / +0.85
     - ``u_cturn.u_bank1.read_data[22]$_DFF_P_``
     - +1.76 / -0.30
   * - square, ``fundao_caf``, ``core_clk``
     - ``u_ingress.amount[3]$_SDFF_PP0_``
     - +1.09 / -0.81
     - ``u_regs.access_rdata[28]$_DFFE_PP_``
     - -0.10 / +0.04
   * - square, ``fundao_caf``, ``host_clk``
     - ``u_regs.reg_rdata[10]$_DFFE_PP_``
     - -0.25 / -0.03
     - ``u_regs.reg_rdata[18]$_DFFE_PP_``
     - 0.00 / -0.01

The shift mode picked the same register as the functional mode everywhere. The two tops' picks
of ``core_clk`` are the registers that the top's own reference had in the signed-off layouts
(the target scripts document, Hold allowance of the core inputs).

``make handoff`` then gathered both outlines and read each of the twelve hand-off SDCs alone in
the layout tool's timer, with the hand-off netlist, parasitics and Liberty views at SS and FF,
against the level's final session at the same grade and mode. Every read passed, every session
picked the final stage's registers, and no port slack differed at the printed 1 fs, at any port,
corner, grade or mode (350 rows of port and corner on each partition, 462 on each top). The
functional sessions at 1.024 GHz picked the same registers as the final stages at 1.152 GHz.

::

  reference core_clk: u_preamble.g_word[25].word[23]$_SDFFE_PP0P_/CLK (final stage), u_preamble.g_word[25].word[23]$_SDFFE_PP0P_/CLK (final session)
  reference host_clk: u_regs.hold_wdata[10]$_DFFE_PP_/CLK (final stage), u_regs.hold_wdata[10]$_DFFE_PP_/CLK (final session)
  port slack: 462 rows of port and corner, 0 differ
  PASS

The bad input is the partition's SDC at 1.152 GHz with the reference register's last bit index
moved up by 1000. The read alone failed on it on both outlines, which the new steps of ``make
signoff`` require:

::

  renamed reference pin: u_peak.exponent\[1036\]$_DFFE_PP_/CLK
  FAIL: build/handoff/work/read/bad/lag_slice_func_1152.sdc: [WARNING STA-0363] pin 'u_peak.exponent\[1036\]$_DFFE_PP_/CLK' not found. Near it: u_peak.exponent[10]$_DFFE_PP_., and the read stops (Error: lag_slice_func_1152.sdc, 35 STA-0130)
  read alone: exit 1, naming the renamed pin

  handoff-read                       PASS
  handoff-read-square                PASS
  handoff-read-bad                   PASS, failed on its bad input
  handoff-read-bad-square            PASS, failed on its bad input

The square partition's bad copy names ``u_cturn.u_bank1.read_data\[1022\]$_DFF_P_/CLK`` and fails
alike. By hand we also saw the read fail on a copy with ``set_load 3 [get_ports no_such_port*]``
added, which only warns (``1 timer warnings after the SDC was read``), and on the pin unbraced
(the read stops on ``$_DFFE_PP_`` as a variable). The comparison failed on the final session of
the other grade (348 of 350 port slacks differ) and on a table that names ``exponent[37]``.

The same reads in OpenSTA 3.1.0 (``make handoff-read-opensta``) passed in the functional mode on
both outlines. Their port slacks exceed the layout tool's by up to 26.5 ps (base partition) and
49.1 ps (base top) on outputs and 10.2 ps (square partition) on inputs. On outputs OpenSTA times
the reference register's clock path at the late derate for setup, where the layout tool takes the
early one and credits the common path: on the base top's ``scan_out[13]`` the reference sees the
clock at 1337.6 ps in OpenSTA and at 1275.2 ps with 13.4 ps of credit in the layout tool, 49.0 ps
apart. On ``srf_addr[8]`` all 7.0 ps lie in one ``OA33x2_ASAP7_75t_R`` (75.5 ps against 82.3 ps).
In the shift mode OpenSTA failed the base's two reads and the square partition's: with
``scan_en`` at 1 no rising clock reaches the reference register, nor 129 of 281 sampled base
partition registers, all behind clock gates. The square top's shift read passed.

An earlier version of the read timed the design once before reading the SDC. The layout tool gave
the same slacks either way, but OpenSTA then kept the output loads of that timing and gave the
base top's ``scan_out[13]`` 184.7 ps of setup slack instead of 163.5 ps. The read now times
nothing before the SDC.

.. list-table::
   :header-rows: 1

   * - hand-off SDC, ``lag_slice_func_1152.sdc`` (base)
     - release 2.1
     - this run
   * - reference
     - ``source /opt/signoff/sdc.tcl``, ``set core [at_mean_arrival core_clk]``
     - ``set_propagated_clock [all_clocks]``, ``set core [list -clock core_clk -reference_pin
       [get_pins {u_peak.exponent\[36\]$_DFFE_PP_/CLK}]]``
   * - reader needs
     - the helper, and picks among the registers of its own session
     - the netlist, parasitics and Liberty views
   * - SS arrival at the reference, in the read alone
     - not read alone
     - 202.3 ps early, 237.0 ps late

We then merged the main branch at 6fc8ede (release 2.2's budgets, trunk buffers, derived
allowance and trim guard) and ran ``make handoff`` again. Both outlines were rebuilt from
synthesis in 7 min 28 s, and the twelve reads again matched their final sessions with no port
slack differing. The picks moved with the layouts, which is what the tables are for:

.. list-table::
   :header-rows: 1

   * - outline, level, clock
     - reference register after the merge
     - SS arrival, mean (ps)
     - FF arrival, mean (ps)
   * - base, ``lag_slice``, ``core_clk``
     - ``u_lane2.sum_q[8]$_DFFE_PP_``
     - 223.3, 223.3
     - 128.9, 128.9
   * - base, ``fundao_caf``, ``core_clk``
     - ``u_core_reset_sync.stage$_DFF_PN0_``
     - 440.4, 440.3
     - 238.7, 238.8
   * - base, ``fundao_caf``, ``host_clk``
     - ``u_regs.hold_addr[2]$_DFFE_PP_``
     - 108.3, 108.2
     - 62.2, 62.2
   * - square, ``lag_slice``, ``core_clk``
     - ``u_fft.u_butterfly.quad_data[56]$_DFFE_PP_``
     - 185.6, 185.4
     - 108.1, 108.2
   * - square, ``fundao_caf``, ``core_clk``
     - ``u_preamble.g_word[10].word[23]$_SDFFE_PP0P_``
     - 409.1, 408.7
     - 218.6, 219.0
   * - square, ``fundao_caf``, ``host_clk``
     - ``u_regs.reg_rdata[28]$_DFFE_PP_``
     - 125.8, 125.9
     - 73.6, 73.6

The renamed references of this build (``u_lane2.sum_q\[1008\]`` and
``u_fft.u_butterfly.quad_data\[1056\]``) failed the read on both outlines as before. The committed
tables in ``doc/generated/`` and the integration notes keep the first set, from release 2.1's
layouts, until the release run writes its own.

Left open. The picks and reads are of release 2.1's layouts: release 2.2's own must be read again
when its layouts are built, and ``doc/generated/*_references.csv`` and the integration notes'
table rewritten from them. ``make signoff`` was not run whole; its four new steps ran through the
functions of ``scripts/signoff.sh`` alone. The braced but unescaped name passed in both timers
here, which look the name up before taking it as a pattern, so the escaping was seen to matter
only through the unbraced case; a timer that matches patterns first was not tried. The sign-off
command picks per corner after its own extraction, and its picks were not compared with these.
The cause of OpenSTA's lost clock edge behind the gates and of its lower ``OA33x2`` delay were not
traced further.
