Run 38, release 2.0
===================

Commit 6bec0ee was cloned into an empty folder beside the project (so that the lock comparison
runs), with an empty build folder, and ``SIGNOFF_ARGS=--release make signoff`` ran there. An
earlier attempt in ``/tmp`` was stopped during the tops' runs: from there the lock comparison had
nothing to compare with and came out not applicable, which a release should not rest on. Its
partitions had passed with 28 checks.

The clean build took 236 s to both final layouts, and its GDS gave the committed per-layer digests
of release 2.0 at both levels::

  gds digest: PASS, 35 lines equal to doc/generated/release_2.0_gds_digest_lag_slice.txt
  gds digest: PASS, 49 lines equal to doc/generated/release_2.0_gds_digest_fundao_caf.txt

The verdicts and the own scripts::

  signoff lag_slice      SIGNOFF PASS lag_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   857 s
  signoff lag_slice_1152 SIGNOFF PASS lag_slice_1152: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   857 s
  signoff fundao_caf     SIGNOFF PASS fundao_caf: 30 passed; not applicable: frozen, antenna, rebuilt, faults  1557 s
  signoff fundao_caf_1152 SIGNOFF PASS fundao_caf_1152: 30 passed; not applicable: frozen, antenna, rebuilt, faults  1557 s
  model-check-1024       PASS
  model-check-1152       PASS
  total 2761 s, 6bec0ee, PASS

Every own script passed (floorplan of both levels, H-tree taps, lockup window, SLVT, hold
buffers and their need, scan shift of both levels, flat timing with both extractions, the model
check, the reset check, the clock gate check and the bench in four states, at both grades where
the clock enters them). ``signoff/pending`` is empty. The ``record`` check found every main figure
within 2% of run 37's, and ``lock`` compared all 59 locked files. Excerpt of the top at 1.152 GHz::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        48 of 48 items passed
  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed, 1553 s
        note: survivor 1 (all): rtl/caf_merger_fetch.sv:112: 'column_of(tag_part[LATENCY-3]) == 2'(c)' stuck at 1, in the logic of u_merger.u_fetch.column_load
        note: survivor 96 (control): rtl/slice_fft.sv:161: '!rst_n || clear' stuck at 0, in the logic of u_slice5.u_fft.tag_valid_q
        note: survivor 106 (control): rtl/slice_fft.sv:135: 'stage_q == 3'd0' stuck at 1 in 'issue && (stage_q == 3'd0)', in the logic of u_slice0.u_fft.ct_ren
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_search_cycles=9361 synth_cells=16178 die_area_um2=85505 core_area_um2=46337 cell_area_um2=2973.8 wire_length_um=2.307e+05 power_mw=144.17 period_ns=0.868 setup_slack_ns=0.042714 hold_slack_ns=0.011437

.. list-table::
   :header-rows: 1

   * - figure
     - 1.024 GHz
     - 1.152 GHz
   * - partition setup, hold (ps)
     - +35.8, +10.0
     - +35.2, +10.0
   * - top setup, hold (ps)
     - +151.3, +11.4
     - +42.7, +11.4
   * - flat setup; hold SS, FF (ps), flow's extraction
     - +136.8; +28.6, +9.9
     - +28.3; +28.6, +9.9
   * - flat setup; hold SS, FF (ps), sign-off's extraction
     - +140.1; +28.0, +10.0
     - +31.5; +28.0, +10.0
   * - power, partition and engine (mW)
     - 16.46 and 135.97
     - 17.42 and 144.17
   * - static drop, partition and top
     - 0.16% and 0.58%
     - 0.17% and 0.62%

These are run 37's figures to the last digit. The mutation draw's survivors are the three of run
record 20. Commit 6bec0ee carries the tag ``v2.0``.
