R06 and R07: both levels placed on the RTL of commit b0b43ad
============================================================

Both runs come from a clean clone of commit 53531ab (RTL as in b0b43ad), the lane from
the CI run of .ci/run and the top from ``make top-place`` in the same clone. They show
the effect of the RTL changes made after R03 to R05: the registered buffer SRAM requests,
the one-hot operand selects of ``ufr_eq_gen``, the kept station registers and the
per-column mask copies.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane R03
     - Lane R06
     - Top R05
     - Top R07
   * - Cells (no taps)
     - 37,528
     - 37,577
     - 33,043
     - 32,806
   * - Flops
     - 4,785
     - 4,874
     - 5,623
     - 5,638
   * - WNS at SS (ps)
     - +12.1
     - +41.6
     - −43.3
     - −6.6
   * - TNS (ps)
     - 0
     - 0
     - −95.5
     - −6.6
   * - Hold at SS (ps)
     -
     - +11.3
     - +13.2
     - +12.7
   * - Utilization
     - 56.41%
     - 56.54%
     -
     - 91.37% (lanes and spine rows)

Lane. The worst path is now stage 1 of the butterfly's multiplier
(``u_bfly.u_mul.operand_b`` to ``tree_sum``), +41.6 ps. The buffer SRAM gate enables
have left the list of critical paths.

Top. The one failing endpoint is stage 1 of the weight generator's multiplier,
``u_eq_gen.u_mul.operand_b[9]`` to ``tree_carry[35]``, −6.6 ps. Its last gate, a NOR2x1,
drives 9.7 fF of wire, because the multiplier spreads along the 24 um spine. Timing
repair after the clock tree resizes such a driver, so we leave the RTL as it is. The
lanes are timed against their placement-stage views, clocked ideally.

Both levels are within 5% of the period at placement (WNS no worse than −45 ps), with
scan flops, clock gates, OCV and uncertainty in, and no SLVT cells.
