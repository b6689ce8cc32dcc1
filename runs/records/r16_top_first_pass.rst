R16 and R17: the top's first full pass
======================================

The top was synthesized from the frozen RTL and placed on the views of the signed-off
lane of R15 (written from its routed database, one OpenROAD session a corner). Its 26
chains were stitched after global placement: 24 of 156 or 157 top flops ahead of a lane
chain, and two of 1,110 fabric-clock flops. Placement met timing at SS with ideal
clocks, +1.2 ps with no negative slack and hold +12.8 ps.

The multiplier gate in ``ufr_eq_gen`` no longer fails its gating check (−19.4 ps in
R13): its enable is now built from registers (commit ea5d2aa). With the chains ordered
by clock net and the two-pass hold repair of R14, the tree took 411 functional and 251
shift hold buffers, against 6,654 on a trial tree before those changes.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - After the tree (SS / FF)
     - After global route (SS / FF)
   * - R16 (commit e85aff3)
     - trunk fed from the west pin, groups padded to the latest, 512 + 45 delay buffers
     - setup +10.8 ps, hold +8.3 ps
     - setup −38.7 ps (TNS −287.7 ps), hold −7.3 ps at SS after the last reroute
   * - R17 (commit a7d40e2)
     - trunk fed to the middle of its sinks, 421 + 48 delay buffers, then balanced once
       more on routed estimates (118 more)
     - setup +9.5 ps, hold +8.9 ps
     - setup −119.4 ps (TNS −3,976 ps), hold +3.5 ps at FF, 0 overflow

The worst paths of both runs join two groups of the tree, for example
``u_eq_gen.chain_step[1]`` to ``u_eq_gen.chain_factor[30]`` in R17:

.. code-block:: text

   728.0  728.0   clock network delay (propagated)      launch, late
   614.4 1523.4   clock network delay (propagated)      capture, early
    30.7 1527.1   clock reconvergence pessimism
  -119.3          slack (VIOLATED)

The nominal skew between the groups is small (47.8 ps over all core registers at SS),
but each group reaches the clock through about 700 ps of insertion, of which about
300 ps (the feed and the start of a branch) are shared. With 5% OCV early and late, the
two insertions cost about 70 ps on every path between groups, and the reconvergence
credit returns 30 ps of it. The lanes set the insertion: their registers sit 300 ps behind the lane
pin and 344 ps inside the lane, and the top's registers are balanced to them. Each group
reaches that level through delay buffers of its own, which is the unshared part. The
routed balance of R17 added more of them and made the miss larger.

Two tool limits came up on the way. The resizer's ``insert_buffer`` stops with SIGFPE in
``pointOffMacro`` until ``detailed_placement`` has run once in the session, and after
delay buffers were made in the database it refused the routed parasitics (EST-0104)
until the design was routed again. Both are handled in flow/hopen_ufr/global_route.tcl.
The scan shift simulation also found that the trunk, tap, delay and split buffers share
their names with their output nets, which Verilog does not allow; the route stage now
renames such nets (516 on the tree database).

The first full pass routes R17 at its miss, so that every sign-off check runs once on a
routed top. The miss stands in signoff/pending. The next step is a tree whose delay to
the lanes' level is shared: one delay at the root of the register trunk in place of a
chain in every group, and the groups padded only to the spread of the trunk.
