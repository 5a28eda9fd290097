Run 42, port budgets of both outlines from release 2.1's layouts
================================================================

Release 2.1's base budgets were release 1.0's at 1.024 GHz and copied at 1.152 GHz, and only the
square's were derived. Both outlines now take theirs from one derivation (``make budgets``), run
here on a separate build of commit 1e7a8b2, release 2.1's layouts of both outlines, with
``BUDGET_LAYOUTS`` pointing at it. The measurements ran at the flow's grade (1.152 GHz) in the
functional mode. Each level's share counts from its own reference register, picked after the
final parasitics are read, and the flat session gives each instance's offset between the two
references.

The references
--------------

::

  derive: top's reference u_preamble.g_word[25].word[23]$_SDFFE_PP0P_/CLK, partition's u_peak.exponent[36]$_DFFE_PP_/CLK
  derive: top's reference u_regs.access_rdata[28]$_DFFE_PP_/CLK, partition's u_cturn.u_bank1.read_data[22]$_DFF_P_/CLK

The first line is the base, the second the square. Read before the parasitics, as the flow's own
sessions read the SDC, the picks are other registers on both levels of both outlines (base top
``u_merger.u_buffer.g_entry[3].word[37]``, base partition ``u_fft.u_butterfly.difference_b_q[0]``,
square top ``u_ingress.amount[3]``, square partition ``u_fft.u_butterfly.quad_data[58]``). Timed
flat, those partition picks arrive 1.1 ps earlier on the base and 3.1 ps later on the square at
SS than the ones used here. A budget depends only on the partition's pick, and the partition's
own share moves with it, so the split moves by about that much.

.. list-table::
   :header-rows: 1

   * - outline
     - offset at SS, flat (ps)
     - offset at FF, flat (ps)
     - taps plus the partition's own table, less flat, SS / FF (ps)
   * - base
     - -5.7 to -3.8
     - -10.5 to -9.7
     - +1.7 to +2.0 / +0.9 to +1.0
   * - square
     - +1.5 to +2.1
     - -6.8 to -6.4
     - +1.2 to +1.4 / +0.6 to +0.8

The budgets take the flat offsets. The estimate from the taps' arrival and the partition's
``register_arrivals.tsv`` is later than flat on every instance, by 0.6 to 2.0 ps.

Two corrections
---------------

The top's share of an output group was the time from the required time at the pin, which carries
the top's 30 ps of setup uncertainty, while the partition's own check takes the same 30 ps. The
derivation then kept 60 ps for one flat path. The share is now counted without the top's
uncertainty. On the base's outputs to the merger at 1.152 GHz that is 540.7 ps against 570.7 ps
the old way.

The first derivation failed on the replica pair::

  derive: FAIL rep_in and rep_out at 1152: the budgets add up to 830 ps, the hop measured at rep_in needs 842.8 ps

Each side of the hop holds the other partition's actual path, so two partitions that use their
budgets in full can miss it. The hop seen from ``rep_in_*`` is 4.8 ps on the base and 9.7 ps on
the square, from ``rep_out_*`` -17.2 and -18.4 ps. Both groups now take the worse side, and the
budget with more room rounds up where rounding leaves the pair short (base ``rep_out_*`` at
1.152 GHz, 472.1 to 480 ps).

Budgets
-------

.. list-table::
   :header-rows: 1

   * - group
     - base 1.024 GHz, 2.1 / 2.2 (ps)
     - base 1.152 GHz, 2.1 / 2.2 (ps)
     - square 1.024 GHz, 2.1 / 2.2 (ps)
     - square 1.152 GHz, 2.1 / 2.2 (ps)
   * - ``rst_n``, ``bc_*``
     - 560 / 410
     - 452 / 360
     - 390 / 360
     - 340 / 300
   * - ``rep_in_*``
     - 420 / 430
     - 420 / 370
     - 450 / 440
     - 390 / 380
   * - ``srf_req``, ``srf_addr``
     - 600 / 530
     - 492 / 480
     - 480 / 460
     - 430 / 400
   * - ``rep_out_*``
     - 600 / 530
     - 500 / 480
     - 520 / 520
     - 470 / 470
   * - ``srf_rdata``, ``srf_rexp``, ``pk_*``, ``ctl_done``
     - 600 / 620
     - 492 / 560
     - 610 / 630
     - 560 / 570

The shift SDC takes each outline's 1.024 GHz column. The square's broadcast lost most, because
its partition share grew from run record 39's 345.5 ps to 434.9 ps on the layout that was built
with 340 ps (five hold buffers on ``bc_clear`` to lane 0).

The base's outputs at 1.152 GHz had 492 ps against an effective top share of 536.6 ps, so the
old budget did not cover the top. The top takes 540.7 ps at ``u_slice3``, whose reference arrives
4.1 ps before the top's at SS, and the partition 246.7 ps. That leaves 54.7 ps, and the budget of
560 ps keeps 23.4 ps on the top's side and 31.3 ps on the partition's. Counted the old way, with
the top's uncertainty in its share, the remainder after the offset would be 24.7 ps and the
budget 580 ps. The offset gives the outputs 3.8 to 5.7 ps at SS on the base and takes the same
from the inputs.

Hold at FF holds on every input group with room: the earliest arrival counted from the partition's
reference is 36.1 ps on the broadcast, 46.9 ps on ``rep_in_*`` and 36.8 ps on the surface read
port on the base (26.1, 76.9 and 26.8 ps over the minimum delay plus 10 ps), 38.0, 44.3 and
40.1 ps on the square.

Checks
------

``budgets-base`` and ``budgets-square`` in ``scripts/test.sh`` derive both tables again from the
measurements in ``tests/cases/budgets`` and compare them and the SDCs' budgets. The bad cases
stop or fail as they should::

  derive: cannot run, tests/cases/budgets_bad/missing_group/port_inside.tsv misses the group out
  derive: FAIL out at 1152: the top takes 596.6 ps and the partition 246.7 ps, 5.3 ps over the cycle less 30
  derive: FAIL bc at 1024: earliest arrival 4.7 ps after the partition's reference at FF (u_slice5), under the minimum delay 0 ps plus 10
  derive: FAIL bc at 1152: lag_slice_func.sdc gives 300, the derivation 360

Before the SDCs were changed, the constraint comparison failed on all ten functional figures of
the base and eight of the square's, and on the shift SDC's.

What failed or was not run
--------------------------

Sign-off's ``sdc`` check holds each partition budget to the figure in ``signoff/lag_slice.toml``,
``_1152``, ``lag_slice_tall`` and ``lag_slice_tall_1152``, which are still release 2.1's. With
the new SDC, the early sign-off of all four configurations on release 2.1's placed partitions
failed ``sdc``::

  fail input_delay/func: bc_clear, bc_i[0], bc_i[1] and 16 more: [0, 0.36] ns as written at SS (min at most 0, max at least 0.452)

With copies of those files that carry the new budgets, ``sdc`` passed 20 of 20 items on all four.
Until the files take them, CI's four early steps of the partitions fail. The hand-off budget
tables in ``doc/generated`` are release 2.1's until the hand-off is written again.

The top needs the outputs to the merger held up to 12.8 ps after the partition's reference at FF
on the base (9.7 ps on the square), where the minimum output delay of 0 ps promises only the
partition's own 10 ps of hold uncertainty. The derivation lists it but does not check it, since
the minimum delays are not derived here.

Each session counts an input budget from its reference's late arrival and an output budget from
its early arrival, and the offsets are taken midway. No layout has been built with the new
budgets, and no flat timing or sign-off has judged them.
