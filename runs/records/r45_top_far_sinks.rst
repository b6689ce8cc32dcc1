R45: far clock sinks of the top moved up one level
==================================================

R44's global route (the release build at 1f4f15f) ended its leaf window with the top's
core registers between 624.8 and 688.5 ps at SS, 63.7 ps, and it took 468 delay
buffers to get there. R45 reran the top's global route stage on R44's own clock tree
database and the routed lane's views, in a folder of its own, to find the cause.

Cause
-----

Before the window, R44's registers spread 71.1 ps. The bulk lay between 619.1 and
658.8 ps, and two groups of ``u_reduce.g_column[0]`` stood apart:

::

  672.196106 u_reduce.g_column[0].stored[7]$_DFF_P_/CLK   clock_sink_net_17288
  690.224182 u_reduce.g_column[0].stored[21]$_DFF_P_/CLK  clock_sink_net_07287

Both nets are far-sink buffers, which the flow hangs behind a leaf buffer where a
register sees more than 55 ps of clock slew. They were 14 and 32 ps later than every
other register of the top, so the window raised 402 leaf nets toward them. Five more
registers of the same gate sat on an inner tree net beside buffers at 624 ps, where
the window did not act.

Fixes
-----

- A far-sink buffer takes its leaf buffer's input net, so its registers see one
  buffer after that net, as their neighbours do. The change is made on the database
  after ``insert_buffer``, and the balance's later ``insert_buffer`` calls ran without
  EST-0104.
- The window gives early registers on inner nets, or on a net whose own spread is too
  wide, a delay string of their own.

.. list-table:: Top at global route, R44's clock tree database, routed lane views
   :header-rows: 1

   * - Build
     - Before the window
     - After the window
     - Delay buffers
     - Setup / hold (ps)
   * - R44 (release build, 1f4f15f)
     - not printed
     - 624.8 to 688.5 ps
     - 468
     - +6.0 / +9.8
   * - window with delay strings, buffers behind the leaf
     - 619.1 to 690.2 ps
     - 657.9 to 693.4 ps
     - 514
     - −8.3 (``u_eq_gen.u_chain_gate`` enable) / +7.8
   * - buffers moved up one level (777d8dc)
     - 610.7 to 658.8 ps
     - 626.2 to 660.6 ps
     - 5
     - +9.5 / +9.6

With the buffers moved the far registers came out 8 ps ahead of the bulk, and the
window delayed five leaf nets. The setup and hold figures include the 80 ps setup
uncertainty on the lane clock pins.
