R47: release build with the three mends and the top's placement weight
======================================================================

R47 is ``make signoff SIGNOFF_ARGS=--record`` from a clone of cbe1968 on a new machine.
The lane had been built in the same clone at 3c7655c from an empty build folder
(``make signoff-build-lane``), so that it ran while the top's placement was studied. It holds the decoder's error mend (8820719), the shift SDCs
with ``test_mode`` timed as data (1eae7a4), the timing views with the block's OCV in
their check and clock tree arcs (932bf65), the far-sink buffers of R45 (777d8dc) and
the top's placement weight (cbe1968).

Placement of the weight generator's multiplier
-----------------------------------------------

R46's top reached global route at −111.3 ps with every failing endpoint in the cone of
``u_eq_gen.u_mul``'s tree registers. The worst path at placement shows the cause: the
last FAx1 of a column drove 7.6 fF (155 ps) and a BUFx5 (70 ps) to its tree register,
and the Booth select of ``operand_b[25]`` fanned out to 35 loads through one BUFx6f.
The adders sat at x = 178 to 202 um, the tree registers across 65 um and the operand
registers across 91 um of the spine.

Trials at placement, each from the same floorplan on the lane's clock tree views:

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup at placement (WNS, TNS)
   * - stock settings
     - −122.8 ps, −1,082.9 ps
   * - ``dbNet`` weight 4 or 8 on the 2,879 nets of the cone (2,455 cells)
     - the same, to the picosecond: global placement does not read the database's
       net weights
   * - ``-timing_driven_net_weight_max 5``
     - the same placement as the stock setting
   * - ``-timing_driven_net_weight_max 10``
     - −28.8 ps, −65.4 ps; worst endpoints ``product_high``, the multiplier's second stage

We kept the last setting. It raises the weight of the nets that timing-driven placement
already picks (its worst 10%), so it acts on whatever path is worst and needs no list of
cells. Global placement does not read ``dbNet`` weights in this build, so a weight on the
cone alone was not possible without a region.

On the same clock tree views the trial went on through global route: +32.5 ps of setup
after the tree, +3.2 ps and +8.6 ps of hold at global route, no overflow.

The build
---------

The lane was built from an empty folder in about 3,420 s (synthesis to views). At
cbe1968 its placement ran again, since place.tcl is one of its inputs, and wrote the same
database (its checksum equals the one in the clock tree stage's stamp), so the later
stages stood. Its figures equal R44's: sign-off setup +28.6 ps at SS, hold +6.3 ps at FF.

The top, on the routed lane's derated views:

.. list-table::
   :header-rows: 1

   * - Stage
     - R46 (stock weight)
     - R47 (weight 10)
   * - placement, WNS / TNS
     - −184.2 ps
     - −47.9 ps / −738.1 ps
   * - clock tree, after repair
     - −82.0 ps
     - +41.9 ps, hold +2.8 ps
   * - global route
     - −111.3 ps, stopped by the −30 ps guard
     - +9.9 ps, hold +10.0 ps, no overflow
   * - detailed route (8 threads)
     - not run
     - 0 markers in 97 minutes, 25.1 GB peak
   * - ECO stage, extracted
     - not run
     - setup +20.4 ps at SS, hold +3.8 ps at FF: nothing to repair

At placement the worst endpoints were still the multiplier's (``product_high[29]``,
``tree_sum[29]``), but within 48 ps, and the clock tree stage's repair closed them. At
sign-off the worst setup path is again in that cone
(``operand_a[2]`` to ``tree_sum[17]``, +20.4 ps).

``make signoff SIGNOFF_ARGS=--record`` took 9,452 s and ended with "all steps passed":

::

    SIGNOFF PASS ufr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hopen_ufr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Top at sign-off
   :header-rows: 1

   * - Figure
     - R44 (1f4f15f)
     - R47 (cbe1968)
   * - worst setup (SS, func)
     - +18.9 ps
     - +20.4 ps
   * - worst hold (FF)
     - +0.0 ps
     - +3.8 ps
   * - flat timing, FF hold
     - −0.9 ps (failed)
     - +3.8 ps
   * - flat spread over the top's registers at SS
     - 67.6 ps (failed, plan 50 ps)
     - 40.2 ps (43.3 ps on late arrivals)
   * - power, bench ``workload``
     - 122.1 mW
     - 122.0 mW (SRAM part an estimate)

R47's setup at TT and FF is +192.3 and +272.9 ps, its hold at SS and TT +9.7 and +9.5 ps,
shift setup at SS +517.6 ps, and the static drop 1.33% on VDD and on VSS (limit 1.7%).

The flat spread passes with R45's far-sink change, built here for the first time
through sign-off. The hold into the lanes at FF that failed flat in R44 is now
repaired against the derated views.

Shift timing behind the clock gates
-----------------------------------

With ``test_mode`` free in the shift SDCs, sign-off's shift tables time the scan input of
every register at SS and at FF: 5,912 of the top's 5,912 ``SI`` pins (the top holds
5,416 of the unit's gated flops) and 4,313 of the lane's 4,313, all behind gates. The
worst shift hold on a chain link is +9.7 ps at SS and +4.3 ps at FF at the top
(+22.8 ps and +6.3 ps in the lane). Sign-off counted one exception less at each level
than in R44 (top 19, lane 3), the case on ``test_mode``.

The project's scripts
---------------------

Every step of ``make signoff`` passed: four-state on the RTL and the netlists (0 unknown
samples of 6,990), gating share 98.44% of 31,790 flops, layout targets (SLVT 1.46% of
29,004 top cells and 3.43% of 24,753 lane cells, channels 9.936 um, lane utilization
59.79%), power ratios (idle 13.62%, two lanes 35.97%), the shift simulation, the chains
(longest 1,270 flops, 0 SRAM enables in shift) and flat timing at every corner and
mode.

Release bars and hand-off
-------------------------

On the same build folder, ``signoff run --release`` with its own output folder gave
``SIGNOFF PASS ufr_lane: 29 passed`` and ``SIGNOFF PASS hopen_ufr: 30 passed``, the lock
and record checks included (runs/reports/ufr_lane_signoff_r47.txt and
hopen_ufr_signoff_r47.txt).

The first ``make handoff`` failed its source check::

    FAIL hopen_ufr eco stale: build/flow/hopen_ufr/5_2_eco.odb is older than its stamp

With nothing to repair, the ECO stage copies the routed database, and Tcl's
``file copy`` keeps the source's date, 4.6 s older than the stage's stamp. 442b7a5 touches
the copy. Its first rerun was started without the final view settings, so make wrote
the lane's SS view and abstract again from the lane's clock tree database and rewrote
the top's placement stamp before it was stopped, with no database written. The views
were then written again from the final database as the build had them (the SS, FF and
latency files and the abstract match the checksums in the clock tree and floorplan
stamps), the placement stamp was given back its content and its date before
``3_place.odb``, and the ECO stage ran again with the final view settings: the same
slacks, nothing to repair, and a copy identical to ``5_route.odb``.

The second ``make handoff`` stopped in the top's SS view::

    Error: views.tcl, 369 scan_en has check arcs to two clocks

At the top ``scan_en`` reaches registers of ``core_clk`` and ``fab_clk``, and the derate
step of 932bf65 kept one figure set per input, which only the lane's single clock had
allowed. b80ecfb keeps them per input and clock, and lists model_ocv.tcl among the
inputs of the lane views' stamp and of the hand-off's source check, which had left it
out. The lane's three views written again with it were byte for byte the build's.
``make handoff HANDOFF_RUN=R47`` at b80ecfb then passed every check: LEF, netlist and
Liberty at SS, TT and FF for both levels, every model value within 0.08 ps of the
netlists under the SDC's derates. tests/handoff/run.sh then passed 35 of 35 cases.

Not run here
------------

The DRC deck ran on its default windows only. The top's hold buffers were not counted.
