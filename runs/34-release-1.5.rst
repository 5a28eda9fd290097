Run 34, release 1.5
===================

``SIGNOFF_ARGS=--release make signoff`` from a fresh clone of commit cddf747, with an empty
``build/``, rebuilt both levels to GDS at the 1.152 GHz grade, held them to release 1.4's
committed per-layer digests, ran the ECO on the top, built both releases' hand-off views, ran
the sign-off command with the release bars on all six configurations and every own script on
both layouts at both grades, in 4,201 s. Commit cddf747 is release 1.5 (tag ``v1.5``).

::

  layouts                PASS                                                           189 s
  eco2                   PASS                                                            81 s
  handoff                PASS                                                            12 s
  handoff-1.4            PASS                                                            18 s
  signoff lag_slice      SIGNOFF PASS lag_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   748 s
  signoff lag_slice_1152 SIGNOFF PASS lag_slice_1152: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   748 s
  signoff fundao_caf     SIGNOFF PASS fundao_caf: 30 passed; not applicable: frozen, antenna, rebuilt, faults  1421 s
  signoff fundao_caf_1152 SIGNOFF PASS fundao_caf_1152: 30 passed; not applicable: frozen, antenna, rebuilt, faults  1421 s
  signoff fundao_caf_eco2 SIGNOFF PASS fundao_caf_eco2: 31 passed; not applicable: antenna, rebuilt, faults  1533 s
  signoff fundao_caf_eco2_1152 SIGNOFF PASS fundao_caf_eco2_1152: 31 passed; not applicable: antenna, rebuilt, faults  1533 s
  model-check-1024       FAIL, listed in signoff/pending (build/signoff/model-check-1024.log)     8 s
  model-check-eco2-1024  FAIL, listed in signoff/pending (build/signoff/model-check-eco2-1024.log)     8 s
  model-check-1152       FAIL, listed in signoff/pending (build/signoff/model-check-1152.log)     9 s
  model-check-eco2-1152  FAIL, listed in signoff/pending (build/signoff/model-check-eco2-1152.log)     9 s
  total 4201 s, cddf747, OPEN (listed misses in signoff/pending)

Every other own script passed on both layouts at both grades: floorplan rules of both levels,
the tap report, lockup window, SLVT and hold-buffer shares, the top's hold check and scan shift
through all 20 chains (release 1.4's layout and the ECO's), and at each grade flat timing with
both extractions, the four-state reset check, the clock gate check and the bench in four states
(release 1.4's RTL and the patched RTL). The ECO configurations' ``record`` check passed against
the figures of run record 33's rerun (16 of 16 items), and ``frozen`` passed against release
1.4's routed top as this run rebuilt it.

The clean build's GDS gave release 1.4's committed per-layer digest at both levels (35 and 49
lines equal), which the ECO's first step checks too, and the ECO's GDS gave the digest of the
ECO built earlier from the same inputs (49 lines equal). That digest is committed as release
1.5's (``doc/generated/release_1.5_gds_digest_fundao_caf.txt``, ``make gds-digest-eco2``). The
model check's four misses are the listed rows of ``signoff/pending``, 5.37 ps at
``reg_wdata[23]`` in both releases.

``make test`` ran under ``.ci/run`` with an empty ``HOME`` from a fresh clone of c0de64b, whose
files differ from cddf747 in documents only: 43 passed, 0 failed, in about 13.5 minutes beside
this run.
