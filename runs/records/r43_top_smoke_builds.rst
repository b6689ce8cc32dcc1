R43: top global route trials for flat timing
============================================

R42 failed flat timing at SS on two items: 10.5 ps of setup from ``scan_in[23]`` to a
chain head in ``g_lane[5]``, and a core clock spread of 57.0 ps over the top's own
registers against the plan's 50 ps. R43 is a set of short builds of the top through
global route, in the main checkout's own build folder, on the lane's views from its
clock tree stage (``make top-grt``). Those views differ from the routed lane's, so the
figures below judge the changes and are not sign-off figures.

Changes tried
-------------

- The lane clock pins take 80 ps of setup uncertainty in the top's repairs, where
  they took 47 ps. R42's SS view let data arrive 71.9 ps after the lane clock pin
  where the derated netlist allows 28.7 ps, so the view reads that path 43.2 ps better
  than flat timing. 80 ps is the SDC's 27 ps, that 43.2 ps and 10 ps more.
- The far clock sinks (a register whose clock pin is over 55 ps of slew) get their
  buffer before the balance on routed wires, since that buffer makes them later. In
  R42 it came after the balance, and the station registers that it serves were the
  latest of the top.
- A leaf window after the routed balance delays every leaf net of the top's core
  registers until its earliest register is within 36 ps of the latest one, as far as
  its own latest register allows. Nets that clock a gate, a lane or a driving buffer
  are left alone.

What the builds showed
----------------------

- The first build stopped in the first balance round with
  ``[ERROR EST-0104] inconsistent parasitics state``. The far-sink buffer had been
  made in the database, and a full global route after it did not clear the state. With
  the buffer placed by ``insert_buffer`` the stage ran through.
- The second build's window delayed only 57 leaves and left the top's registers
  between 648.0 and 695.8 ps at global route (47.8 ps). Every leaf net also carries one
  of the tree builder's dummy loads (``clkload*``, an inverter that drives nothing),
  and the first test for a subtree counted it. The latest registers were
  ``u_dist.g_station[2].skid_data[2]`` to ``[11]`` behind a far-sink buffer
  (694.9 to 695.8 ps) and ``u_eq_gen.g_challenge[15]`` (about 689 ps), the same
  register groups as R42's extremes.
- With the test fixed, the third build's window delayed 201 leaves (182 and 21 delay
  buffers in two rounds) and left the registers between 667.4 and 704.5 ps (37.1 ps).
  Its global route then ended at −45.8 ps, on ``scan_in[23]`` to ``g_lane[5]``, with
  the 80 ps uncertainty on the lane pins:

  ::

    270.0  951.1 v input external delay
     24.4  987.3 v wire590/Y (BUFx12f_ASAP7_75t_L)
     80.0 1067.3 v wire5724/Y (BUFx12f_ASAP7_75t_L)
     49.8 1117.2 v place5385/Y (BUFx12f_ASAP7_75t_L)
     36.2 1153.4 v wire8206/Y (BUFx16f_ASAP7_75t_L)
     77.7 1231.1 v g_lane[5].u_lane/scan_in[3] (ufr_lane)
    -45.8   slack (VIOLATED)

  The repair reported ``RSZ-0062`` on that endpoint and made no move. The path crosses
  the die from the west pins (x = 2.3 um) to the east column, and its repeaters are
  already the largest buffers. ``scan_in[11]`` into ``g_lane[2]``, also in the east
  column, read −9.5 ps.
- The fourth build put the scan ports of the chains whose lane lies wholly in the east
  half (chains 8 to 11 and 20 to 23) on the east edge (1f4f15f). Its window delayed 10
  and then 6 leaves and left the registers between 652.5 and 688.1 ps (35.6 ps). Its
  global route ended at +7.2 ps of setup with the 80 ps lane pin uncertainty and
  +10.0 ps of hold, with no scan path among the ten worst endpoints (worst
  ``u_eq_gen.u_chain_gate.u_icg/ENA``, +7.0 ps).

.. list-table:: Top at global route, lane CTS views
   :header-rows: 1

   * - Build
     - Leaves delayed
     - Top registers (late, SS)
     - Setup, lane pins at 80 ps (ps)
     - Hold (ps)
   * - window without the dummy-load fix
     - 57
     - 648.0 to 695.8 ps
     - +9.2
     - +10.0
   * - window fixed, west scan pins
     - 201
     - 667.4 to 704.5 ps
     - −45.8 (``scan_in[23]``)
     - +10.0
   * - window fixed, east scan pins for the east column
     - 16
     - 652.5 to 688.1 ps
     - +7.2
     - +10.0

Not checked here: detailed route, extraction, sign-off and flat timing. The release
build R44 at 1f4f15f decides them. CI passed 12 of 12 steps at 4462152 (528 s) and at
1f4f15f (487 s), each on a clean clone with an empty HOME.
