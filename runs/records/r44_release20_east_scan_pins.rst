R44: release build with east scan pins and the leaf window
==========================================================

R44 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of 1f4f15f with an
empty build folder. It carries R43's changes: 80 ps of setup uncertainty on the lane
clock pins in the top's repairs, the far-sink buffers ahead of the routed balance, the
leaf window, and east-edge scan ports for the chains of the east column. The run took
17,319 s (4 h 49 min wall clock), with 17.4 GB of peak memory.

Results
-------

- ``SIGNOFF PASS ufr_lane``, 28 checks, setup +28.6 ps at SS and hold +6.3 ps at FF,
  the same figures as R42's lane.
- ``SIGNOFF PASS hopen_ufr``, 29 checks. Setup +18.9 ps and hold +0.0 ps (21 fs) in
  sign-off's record. Power 122.1 mW (SRAM part an estimate), die 68,772.8 um².
- Own scripts that passed: four-state on RTL and netlists, gating, layout targets,
  shift, chains and power ratios (idle 13.98%, two lanes 36.34%).
- scripts/flat_timing.tcl failed:

  - setup now passes at every corner, +18.9 ps at SS in func (R42: −10.5 ps from
    ``scan_in[23]``), so the east scan pins and the larger uncertainty closed RV-15's
    path class;
  - the core clock's spread over the top's own registers is 67.6 ps at SS (R42:
    57.0 ps). R45 found the cause at global route: the leaf window raised 402 leaf
    nets toward two far-sink groups of ``u_reduce.g_column[0]`` that were 14 and 32 ps
    later than the rest;
  - hold at FF is −0.9 ps from ``scan_in[10]`` to
    ``g_lane[2].u_lane/u_eval.a_word[15]`` (func and shift). Not yet read further.

Not run on R44: ``signoff run --release``, ``make handoff`` and the hand-off tests,
since flat timing failed. runs/signoff.csv holds R44's figures.
