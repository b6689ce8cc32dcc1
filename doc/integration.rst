Hopen-UFR chip integration
==========================

Hopen-UFR is integrated as one hardened block, ``hopen_ufr``, which holds six
hardened ``ufr_lane`` instances and the top logic around them. The accelerator places
four such units on a die, one per prover cluster. Each unit takes trace rows from the
fabric on a 128-bit AXI4-Stream at its west edge and delivers its round results to the
neighboring sumcheck engine on a 32-bit valid/ready stream at its east edge.
interface.rst specifies the behaviour at the ports and plan.rst the design behind them.

The views are built by ``make handoff`` into build/handoff/ (see Views). Each figure
names the run that made it (runs/runs.rst). Release 1.1's top is the ECO'd release 1.0
top, signed off with SIGNOFF PASS and 31 checks in R26 and again from an empty build
folder in R27, whose views are release 1.1's; the lane is the R15 layout, signed off
with 29 checks in R26 and R27 as in release 1.0. Figures of the top below that name
R21 are release 1.0's and hold for release 1.1 where the list of changes says so.

Changes from release 1.1 to 2.0
-------------------------------

Release 2.0 is built again at both levels with less area. Its figures come from its
release build (R42), one ``make signoff`` from an empty build folder.

- The function, the ports, the protocol and every cycle count at the ports are release
  1.1's. The bench's throughput is 1,999 cycles per 1,000 rows and the result words keep
  their order and cycles (CI at 09c2936).
- The unit's outline is 370.224 × 185.760 um (68,772.8 um²), against 419.040 ×
  209.520 um (87,797.3 um²), still 2:1. The input stream stays on the west edge and the
  results on the east edge, inside the spine band, which is 26.19 um tall against
  24.03 um. Pin positions move with the smaller die (plan.rst, Top floorplan).
- Each lane is 115.344 × 77.490 um (8,938.0 um²), against 134.784 × 90.450 um, and the
  channels between lane columns are 9.936 um, against 5.184 um. ``acc_data`` between
  lane and top is 51 bits wide. Neither is seen at the unit's ports.
- The bump grid stays at a 50 um pitch centred on the die, which now takes 7 × 4 = 28
  bumps, against 32 (flow/hopen_ufr/power_sources.toml).
- The multipliers' tree adders in each lane and in the top's weight generator are SLVT
  cells (about 3.6% of the lane's and 1.8% of the top's synthesized cells).
- Timing at the unit's ports and inside it (R42, sign-off): setup +31.2 ps at SS and
  hold +9.9 ps at FF, against +16.5 ps and +3.1 ps in release 1.1. The port budgets are
  release 1.1's. The timing models are new, one corner a session, and ``make handoff
  HANDOFF_RUN=R42`` checks each against the netlist (Views).
- Power at the workload is 121.9 mW (sign-off, R42) with the SRAM estimates, against 155.1 mW, and
  54.87 mW of standard cells; idle is 13.84% and two lanes 36.21% of full load, against
  10.43% and 35.31% (doc/power.rst). Static drop at the top is 1.33% against 1.34%, and
  0.47% in each lane against 0.59%. These figures rest on the typical-only SRAM models
  and are estimates.
- Clock gates on the stream input, the reduction columns and the weight registers
  change no port behaviour; the bench's throughput, result order and latency are
  unchanged (R42's sign-off bench).
- The scan chains keep their ports; the top's 26 chains hold at most 1,276 flops and
  each lane's four at most 1,081 (tests/chains, R42). ``scan_en`` should change only
  with ``core_clk`` stopped or in a cycle whose capture in the core reset
  synchronizer's first stage is not used: the flow reads −42.4 ps of hold at SS from
  ``scan_en`` to that flop's select with the test controls free, which neither
  sign-off mode times (runs/records/r42_release20_clean_build.rst).

Changes from release 1.0 to 1.1
-------------------------------

Release 1.1 changes the top's result port only (interface.rst, Result words).

- The eight result words of a round leave in bit-reversed point order, s(g·ω^j) for
  j = 0, 4, 2, 6, 1, 5, 3, 7, with ``res_last`` on the eighth (j = 7) as before.
- The first word leaves in the same cycle as in release 1.0. With ``res_ready`` high the
  second word follows four cycles after the first and the other six in the cycles after
  it, so the round's last word leaves three cycles later than in release 1.0. The
  throughput is unchanged (1,999 cycles per 1,000 rows, R26).
- The handshake, the rounds, the protocol errors and the resets are as in release 1.0.
- Ports, pin shapes and positions, pin order, outline and clock tree are those of
  release 1.0, as sign-off's frozen check shows against the release 1.0 database
  (R26). The abstract and the pin map below therefore still hold.
- The top's netlist, GDS, SPEF and timing models are new. The ECO added 57 cells (56 of
  the new cones and one hold buffer), removed 37 and resized one, all in the result
  port's corner of the spine, and routed 161 nets again, with every other wire kept. No
  ECO cell is on a port net. The lane and its views are unchanged.
- Timing at the top changed in the result port's paths only. Sign-off reads the same
  worst setup and hold at SS and FF as release 1.0 (+16.5 ps and +3.1 ps), and
  +173.4 ps of setup at TT against +186.7 ps (R26). ``make handoff HANDOFF_RUN=R26``
  wrote the release 1.1 timing models, and each agrees with the ECO'd netlist within
  0.51 ps (R26, R27).
- Power at the workload is 155.1 mW, IR drop 1.34% and the power ratios 10.43% and
  35.31%, as in release 1.0 (R26).

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - Block
     - Outline (um)
     - Area (um²)
     - Contents
   * - ``hopen_ufr``
     - 370.224 × 185.760
     - 68,772.8
     - Lanes in two rows of three columns, the spine between them (R47)
   * - ``ufr_lane``
     - 115.344 × 77.490
     - 8,938.0
     - Placed six times inside the unit, north row in R0, south row in MX (R47)

- The unit's abstract (``hopen_ufr.lef``) blocks the whole outline on M1 to M9 and is
  cut open only at the pins. The parent routes nothing over the unit and reaches it
  through its edge pins and its M9 supply straps only.
- Signal pins stand on the west and east edges only, all inside the spine band
  (81.2 to 104.3 um from the south edge). The north and south edges have no pins, so
  units can abut there apart from the bump rule below.
- The unit's own rows and taps stop 2.16 um inside the outline, and its M9 straps run
  from 2.151 to 183.609 um up the die.
- R0 is the orientation as built. MY keeps the unit's bump pattern. MX and R180 swap
  the VDD and VSS bump sites (the pattern has an odd number of columns and an even
  number of rows), so the parent's bump map must follow a unit in MX or R180.

Every bump site of the unit must coincide with a bump of the die. In unit
coordinates the sites are at x = 35.112 + 50·i (i from 0 to 6) and y = 17.88 + 50·j
(j from 0 to 3), VDD where i + j is even. Units therefore stand at offsets that
are multiples of 50 um on the die's bump grid. Two units in R0 or MY stand an even
number of pitches apart, with the pitches in x and in y added (for example 400 um side
by side, a channel of 29.776 um, or 200 um one above the other, a gap of 14.24 um). A
unit at an odd number of pitches from one in R0 is placed in MX or R180, to keep VDD
over VDD.

Pin map
-------

Positions are the pin centres in um from the unit's south-west corner (release 2.0,
R44). The exact shapes are in the abstract.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Dir
     - Edge
     - Layer
     - y (um)
   * - Stream input (``fab_clk``)
     - ``s_axis_tdata[127:0]``, ``s_axis_tvalid``, ``s_axis_tlast``
     - in
     - west
     - M4 and M6
     - 84.560 to 102.684
   * - Stream ready (``fab_clk``)
     - ``s_axis_tready``
     - out
     - west
     - M6
     - 101.072
   * - Clocks
     - ``core_clk``, ``fab_clk``
     - in
     - west
     - M4
     - 92.748, 90.348
   * - Resets
     - ``core_rst_n``, ``fab_rst_n``
     - in
     - west
     - M6
     - 101.328, 88.656
   * - Status (``core_clk``)
     - ``err_protocol``
     - out
     - west
     - M6
     - 91.600
   * - Results (``core_clk``)
     - ``res_data[31:0]``, ``res_valid``, ``res_last``
     - out
     - east
     - M4 and M6
     - 82.044 to 94.928
   * - Result ready (``core_clk``)
     - ``res_ready``
     - in
     - east
     - M6
     - 93.904
   * - Test
     - ``scan_en``, ``test_mode``
     - in
     - west
     - M4
     - 102.492, 102.204
   * - Test
     - ``scan_in`` and ``scan_out`` of chains 0 to 7, 12 to 19, 24 and 25
     - in, out
     - west
     - M4
     - 81.276 to 104.220
   * - Test
     - ``scan_in`` and ``scan_out`` of chains 8 to 11 and 20 to 23
     - in, out
     - east
     - M4
     - 81.276 to 104.124
   * - Supply
     - ``VDD`` (63 straps), ``VSS`` (63 straps)
     - inout
     - over the die
     - M9
     - 2.151 to 183.609

The supply straps are 1.9 um wide, VDD and VSS alternating 1.0 um apart, a pair every
5.8 um, the first VDD strap centred at x = 3.16 um and the first VSS strap at 6.06 um.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Shift period
     - Mean insertion at SS / TT / FF
     - Registers at SS
   * - ``core_clk``
     - 909 ps (1.1 GHz)
     - 10 ns
     - 655.5 / 483.0 / 383.1 ps
     - 633.8 to 681.0 ps (skew 47.3 ps)
   * - ``fab_clk``
     - 1250 ps (0.8 GHz)
     - 10 ns
     - 316.6 / 232.8 / 185.0 ps
     - 306.9 to 329.9 ps (skew 23.0 ps)

Insertion is the clock arrival at the unit's registers from its clock pin, with the
pin driven by BUFx2_ASAP7_75t_R as the unit's SDC sets it (R21, final database with
extracted parasitics, flow timing reports). The figures cover the top's own
registers, to which the tree is balanced. Inside each lane the core clock takes
320.5 / 239.7 / 193.7 ps from the lane pin to the lane's registers (R15). The parent
balances its tree to these insertion figures. The unit's Liberty models also carry a
minimum and a maximum clock tree path for each clock pin, which give the earliest sink
at the early derate and the latest at the late derate, at an ideal clock slew, with a
lane's registers counted through the lane's own arcs. Without derates, for
``core_clk`` these are 606.6 and 691.5 ps at SS on the rising edge
(445.7 and 519.8 ps at TT, 352.8 and 424.9 ps at FF), and for ``fab_clk`` 289.2 and
323.4 ps at SS (``make handoff`` on R21, commit 13500a4). The maximum lies at a lane
register. OpenSTA's write_timing_model writes only the arrival at a lane's clock pin
for such a sink (339.4 ps at SS in R21, below the minimum), so the hand-off script
rewrites both arcs from the sinks' arrivals in the same session.

- ``fab_clk`` and ``core_clk`` are asynchronous. Inside the unit they meet only in the
  FIFO (Gray pointers through two-stage synchronizers) and in the reset handshake, and
  those paths are bounded by the unit's own 900 ps ``set_max_delay``. The parent
  declares the two clocks asynchronous.
- Either clock may run at any frequency up to its rated one, in any ratio to the
  other. The 64 ``fab_clk`` cycles of Resets, the 24th ``fab_clk`` edge of a core reset
  and the 160 cycles to a round's first word hold at the rated frequencies.
- Every stream port is on ``fab_clk`` and every result and status port on
  ``core_clk``, so no parent path crosses between the clocks through the unit.
- Both clocks must run during a reset, because a core reset waits for the fabric
  side's acknowledge. Outside a reset either clock may stop, with the inputs of its own
  domain held, and the unit resumes with nothing lost.

Resets
------

Both reset pins are active low, asynchronous at assertion and synchronized inside the
unit by two flops in their own domain. They have no port budget. The unit bounds the
wire from each pin to its synchronizer to 900 ps.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect when asserted alone
   * - ``fab_rst_n``
     - 24 ``fab_clk`` and 32 ``core_clk`` cycles (30 ns)
     - ``s_axis_tready`` falls within three ``fab_clk`` edges. Beats not yet taken by
       the decoder are discarded, the FIFO is emptied, a round still receiving rows is
       aborted and a packet in progress is discarded (both set ``err_protocol``).
       Lanes and results are kept
   * - ``core_rst_n``
     - 24 ``fab_clk`` and 32 ``core_clk`` cycles (30 ns)
     - The fabric side drops ``s_axis_tready`` and acknowledges, then the FIFO, the
       configuration, every lane (masked or not), the result path and
       ``err_protocol`` are reset. ``res_valid`` is low from the fourth ``core_clk`` edge
       after the pin falls
   * - both
     - as above
     - As a core reset

The order of the two releases is free. After the last pin rises ``s_axis_tready`` rises
within 64 ``fab_clk`` cycles (9 cycles after a fabric reset and 18 to 19 after a core
reset, measured on the RTL), and the first beat accepted is processed. A longer reset
only waits longer.

Port budgets
------------

Each budget is the part of the cycle that the parent may use outside the unit, as
input and output delays in the unit's SDC. Minimum delays are 0 ps, so hold at the
ports counts no external delay.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget in ``func``
     - Budget in ``shift``
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast`` (in), ``s_axis_tready`` (out)
     - ``fab_clk``
     - 560 ps
     - 3,000 ps
   * - ``res_ready`` (in), ``res_data``, ``res_valid``, ``res_last`` (out)
     - ``core_clk``
     - 360 ps
     - 3,000 ps
   * - ``scan_in[24]``, ``scan_in[25]`` (in), ``scan_out[24]``, ``scan_out[25]`` (out)
     - ``fab_clk``
     - 270 ps
     - 3,000 ps
   * - ``scan_en``, ``test_mode``, ``scan_in[23:0]`` (in), ``err_protocol``,
       ``scan_out[23:0]`` (out)
     - ``core_clk``
     - 270 ps
     - 3,000 ps

The budgets count from the clock's arrival at one register of the unit, the one whose
arrival lies nearest the mean over the top's registers of that clock. Each corner's
timing session picks its own, in R21 at SS
``u_dist.g_station[0].head_data_stored[58]$_DFF_P_/CLK`` for ``core_clk`` and
``u_fifo.g_entry[0].stored[94]$_DFF_P_/CLK`` for ``fab_clk``.
A parent register at the other end of a port path gets the whole budget when its clock
arrives at the unit's mean insertion given above. Sign-off drives every input with
BUFx2_ASAP7_75t_R and loads every output with 4 fF.

Scan
----

The unit has 26 chains. Each flop is an ``SDFH`` scan flop that shifts through its QN
output, so each flop inverts the shifted value and a chain of odd length returns the
pattern inverted.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Path
     - Flops a chain (R21)
   * - 0 to 23
     - ``core_clk``
     - ``scan_in[4L+c]``, chain c of lane L, top core flops, ``scan_out[4L+c]``
     - 1,375 to 1,377
   * - 24 and 25
     - ``fab_clk``
     - ``scan_in[k]`` to ``scan_out[k]``, every fabric-domain flop
     - 1,110

- Shift runs on both clock pins at 10 ns with ``scan_en`` and ``test_mode`` high.
  ``test_mode`` opens every clock gate and the SRAM wrappers hold their enables low
  while ``scan_en`` is high.
- In functional mode ``scan_en`` and ``test_mode`` are held at 0.
- A lane chain alone holds 1,218 or 1,219 flops (R15). No chain mixes clocks or ends on
  a synchronizer's first stage.
- The hand-off netlist is the routed one, with the chains as stitched.

Power grid
----------

Bumps stand on a 50 um grid centred on the unit, VDD and VSS in a checkerboard, 7 × 4 =
28 bumps (14 of each) with 16 um pads. The unit's grid is fed from its M9 straps under
the pads, and sign-off places 480 feed points on VDD and 510 on VSS on those straps
(flow/hopen_ufr/power_sources.toml).

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Where
   * - M9, M8
     - 1.9 um, VDD and VSS 1.0 um apart, a pair every 5.8 um
     - whole unit, power only
   * - M7
     - 0.544 um, 0.256 um apart, a pair every 5.4 um
     - whole unit, joined to the lanes' M6 supply pins
   * - M6, M5
     - 0.288 um a pair every 5.4 um, 0.12 um a pair every 2.7 um
     - spine and the two channels between lane columns
   * - M2, M1
     - rails
     - spine rows

The static drop target is 3% at 1.25 times full load, that is 2.4% at full load. The
specification gives 0.7% to the lane, from its pins, and 1.7% to the top, from the
bumps, so the whole target is spent inside the unit and the parent's drop to the bumps
must come from its own budget. Measured at full load, the lane drops 0.47% (R47) and the
top 1.33% on VDD and on VSS (R47), 1.80% together in the worst case. That leaves
0.60% at full load (0.75% at 1.25 times) below the target, which the parent may use if
the integrator accepts the measured figures in place of the split. Both drops rest on
the estimated SRAM power, so they are estimates. Sign-off put the unit's full-load power
at 122.0 mW (R47, SRAM part estimated).

Result stream
-------------

The results go to the neighboring sumcheck engine on ``core_clk``, which must clock the
engine's receiving and driving registers from the same clock source.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``res_data[31:0]``
     - out
     - Result word s(g·ω^j), canonical below p, so bit 31 is always 0
   * - ``res_valid``
     - out
     - Word valid
   * - ``res_last``
     - out
     - High with the eighth word of a round
   * - ``res_ready``
     - in
     - The engine takes the word

- A word transfers on a rising ``core_clk`` edge with ``res_valid`` and ``res_ready``
  both high. A round gives exactly eight words, in the bit-reversed order of j that
  interface.rst gives (Result words).
- While ``res_valid`` is high and ``res_ready`` low, all three outputs hold.
- ``res_ready`` may stay low for any time. The next round runs meanwhile, and its
  drain waits for the unit's eight-word output buffer to empty.
- The outputs leave registers and ``res_ready`` enters one, so the engine connects
  directly within the 360 ps budget each way.
- An aborted round gives no words. After a core reset ``res_valid`` is low, as above.

Views
-----

``make handoff`` writes the views of both levels into build/handoff/ without running
any flow stage. It stops when a stage of either level no longer matches its stamp in
build/flow/, or when sign-off read another final database than the one there.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``NAME.gds``
     - Layout, the top with the lane's layout merged in
   * - ``NAME.lef``
     - Abstract, outline blocked on every layer up to the supply layer, cut at the pins
   * - ``NAME_SS.lib``, ``NAME_TT.lib``, ``NAME_FF.lib``
     - Timing model, one corner a session, from the functional SDC without driving cells
   * - ``NAME.v``
     - Routed netlist with the scan chains
   * - ``NAME_SS.spef``, ``NAME_TT.spef``, ``NAME_FF.spef``
     - Sign-off's extraction (one set of RC rules serves every corner, so the three
       files are the same)
   * - ``NAME.func.sdc``, ``NAME.shift.sdc``
     - Each mode's SDC files as sign-off reads them, in order
   * - ``MANIFEST``
     - md5 of every view, its source, the commit and the checks' verdicts

Each view is checked against its own database, and the reports stay in
build/handoff/logs/.

- The abstract's size, pin names, directions and shapes are compared with the routed
  DEF.
- Each timing model's setup, clock-to-output and clock tree path values are compared
  with an STA session of the netlist with the same corner's SPEF and the SDC's derates,
  under the model's own conditions, within 2 ps or 1%, a clock-to-output value at the
  late derate, and a clock pin's maximum clock tree path must
  not lie below its minimum. An output is read at the parent's load, with and
  without the pin's capacitance. In R21 the worst difference was 0.51 ps at the top
  and 0.01 ps in the lane (R15 layout), and 0.00 ps on setup and on the clock tree
  paths (``make handoff`` at commit 3610eef).
- The netlist is linked on its own, every instance must have a timing model, and its
  instances are compared with the layout's.

tests/handoff/run.sh shows each check failing on a damaged view and the source check
failing on a stale stamp.

Note the following when the models are used.

- The setup, hold and clock tree path arcs carry the unit's own 5% OCV on its
  insertion and data, since no derate of the parent reaches into a check arc. The
  clock-to-output arcs are plain cell arcs, which take the parent's cell derate as its
  other cells do. The models leave out clock uncertainty, which the parent applies.
- The models leave out path exceptions too. The setup arcs of ``core_rst_n`` and
  ``fab_rst_n`` are therefore plain clocked arcs (−581 ps and −261 ps at SS, R21),
  while the unit treats both pins as asynchronous with a 900 ps bound to its
  synchronizers. The parent times the reset pins as asynchronous inputs.
- An output's delay and transition tables are indexed by the parent's load alone.
  write_timing_model indexes them by all the capacitance on the port's net and writes
  the level's own wire as the pin's capacitance, so a parent that leaves out output
  pin capacitance would read up to 6.95 ps early at SS (``scan_out[25]`` and
  ``err_protocol``, R21). The hand-off script folds that wire into the tables and
  writes the pin's capacitance as 0, and the models then give clock-to-output within
  0.51 ps of the netlist at the parent's load at every corner (``make handoff`` on
  R21, commit 3610eef). Until that change this note gave 15.4 ps, a figure measured
  with a 4 fF load that the check's own session kept on each port net.
- ``res_data[31]`` is tied low inside the unit and has no arc in the models.
- The SRAM models have a typical corner only, so the lane's SDC derates their arcs by
  10% each way at every corner. The unit's SDC has none, since every SRAM sits inside a
  lane.
- The SDC files source the sign-off's clock-arrival helper (``at_mean_arrival``) to
  find the budgets' reference register.
