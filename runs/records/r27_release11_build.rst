R27: release 1.1 build (make signoff from an empty build folder)
================================================================

A fresh clone with an empty build folder and an empty HOME, on this machine, with other
runs beside it for the first 1.5 hours (R26's sign-off and hand-off, and a CI run). The
clone lay in a scratch folder outside the main checkout. It ran in two steps:

1. At commit d4363e8, ``make signoff-build-lane`` and then ``make signoff-build-top
   ECO_BUILD_TARGETS=``, which is ``make signoff``'s build of both levels of release
   1.0 without the ECO.
2. At commit ee7f950, the checkout moved after step 1 had ended, ``make signoff
   SIGNOFF_ARGS=--record``.

The commits between d4363e8 and ee7f950 change the ECO's scripts and its sign-off
configuration (a6c2399), records, documents and signoff.mk's SIGNOFF_ARGS; none of
them is an input of a release 1.0 stage, and in step 2 every stage of the lane and of
the release 1.0 top was up to date by its stamp and none ran again. Step 2's ECO stages
and sign-off ran on ee7f950 from their start.

Build
-----

Step 1 ended after 11,213 s: the lane's build after 3,624 s, the top's after 7,589 s
more (R22, in series with the lane's sign-off beside the top: 17,552 s). The top's
detailed route gave the same marker counts after each pass as R22 (15,620, 2,691, 1,977,
101, 4, 3, 3, 0), in 101 minutes on its fixed 8 threads (R22: 150), and a 5_route.odb
byte-identical to R22's. The lane's and the
release 1.0 top's 6_final.odb are byte-identical to the main build's, which are R22's.

Step 2's ECO, from the patched RTL's synthesis to the picture, took 21 minutes beside
the lane's sign-off (21:36 to 21:58; R26 alone: 17.3 minutes after synthesis). Its
6_final.odb is byte-identical to R26's.

Sign-off
--------

Step 2 took 4,210 s, and every step passed. The sign-off runs recorded their figures
(``--record``), so runs/signoff.csv holds this run's figures; two rows changed from R25's
(the top's cell area, 5,145.37 um², and wire length, 289,938 um), and the record check
is not applicable in a run that records::

    SIGNOFF PASS ufr_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hopen_ufr_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The lane's lock check was not applicable in that run: the sign-off command compares the
locked limits that lie beside the project's folder, and the scratch folder had none when
the lane's run started. A link to them was put beside the clone during the ECO, before
the top's sign-off, whose lock check passed; the lane's step ran again after the run
(``make signoff-lane SIGNOFF_ARGS=--record``, below) and in ``--release``.

Every figure of both sign-off reports equals R26's, but for the RTL simulation's
time. Top: setup +16.5 / +173.4 / +243.2 ps at SS / TT / FF in func, +537.9 ps in
shift at SS; hold +21.3 / +12.8 / +3.1 ps; clock skew 47.5 ps; IR drop 1.34%;
155.1 mW; 35,148 cells; 1,999 cycles per 1,000 rows; mutants 27 of 30 and 18 of 20;
[frozen] 57 cells added, 37 removed, 1 resized, 0 moved, 161 nets rerouted, within the
bounds set from R26's trial before this run. Lane: setup +22.5 ps at SS, hold +8.6 ps
at FF.

The own scripts on the ECO'd top passed: four-state on the patched RTL and on the
netlists; gating share; layout targets (SLVT 0 of 37,964 lane cells and 2 of 35,148 top
cells, lane utilization 58.55%, channels 5.184 um, no pin off its edge); power ratios
10.43% and 35.31%; shift; chains (lane 1,218 to 1,219 flops, top 1,376 to 1,377 core
flops, 0 SRAM enables in shift). Flat timing: func setup +16.5 / +151.3 / +213.1 ps at
SS / TT / FF and hold +11.6 / +11.5 / +3.1 ps; shift setup +537.9 / +653.7 / +715.2 ps,
hold the same; ``lane_en`` +193.1 ps; spread over the top's core registers 47.5 ps at
SS (50.8 ps late).

Times: the lane's sign-off from 6 to about 800 s, beside the ECO (6 to 1,317 s); the top's
sign-off and the own scripts 1,317 to 3,485 s; flat timing 3,485 to 4,210 s.

Release bars
------------

``signoff run --release`` on this build, each level into a folder of its own
(build/release/), beside step 2 (the top's from 1,320 s)::

    SIGNOFF PASS ufr_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hopen_ufr_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Lock and record passed at both levels. A first lane release run, started with step 2,
was stopped before its end to take the lock comparison; nothing of it was kept.

After these, the lane's step of ``make signoff`` ran again on the same build, with the
locked limits beside the clone (``make signoff-lane SIGNOFF_ARGS=--record``, 13
minutes)::

    SIGNOFF PASS ufr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote the same lane rows into runs/signoff.csv.

Hand-off
--------

``make handoff HANDOFF_RUN=R27`` on this build, after the top's sign-off and with the
clone's runs/signoff.csv set back to its commit: the source check passed and every
view check passed at both levels (HANDOFF_LEF, HANDOFF_NETLIST, HANDOFF_LIBERTY at SS,
TT and FF). The manifest names release 1.1, commit ee7f950 with a clean working tree,
run R27. tests/handoff/run.sh on these views: 37 passed, 0 failed.

CI
--

A clean run of ``.ci/run`` at ee7f950, beside the lane's step above: 15 of 15 steps
passed in 908 s.
