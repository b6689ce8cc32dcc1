R14: scan chains and their hold repair
======================================

The chains were stitched by location right after global placement (commit ea5d2aa),
four in the lane and 26 at the top. The placed lane was unchanged apart from the SI
wires: 37,667 cells, 56.68%, WNS +39.3 ps, hold +11.3 ps, and the chain check of
flow/check_floorplan.tcl found four chains of 1,218 and 1,219 flops with every flop on
one.

The first clock tree on it then took far more hold buffers than any run before:

.. code-block:: text

   [INFO RSZ-0046] Found 4502 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2592 hold buffers.
   cells 47011
   utilization 63.65%

Counted by master against the placed lane, BUFx2 rose from 895 to 9,136. The scan
flop's Liberty has an SI hold check with no ``when`` condition, so the timer checks the
chain links in the functional pass as well, and at FF with ideal clocks every link
sampled (600 of them) had 15 to 20 ps of hold slack. A 20 ps margin therefore asked for
a delay on every link, and the skew between gated branches added more. Allowing the
kit's delay cells alone brought 4,635 insertions, still one a link.

The fix (commit e85aff3) has three parts. Hold is repaired first with the links under a
temporary false path at the functional margin (20 ps in the lane), then with the test
controls free at a shift margin of 10 ps. The delay cells ``HB*xp67`` are allowed in
both passes. The stitch keeps the flops of one clock net together within its strip, so
that few links cross between gated branches.

.. list-table::
   :header-rows: 1

   * - Lane after the tree
     - Hold insertions
     - Cells
     - Utilization
     - WNS
     - Hold
   * - One pass, BUFx2 only
     - 2,592 (8,241 BUFx2)
     - 47,011
     - 63.65%
     - +14.1 ps
     - +19.5 ps
   * - Two passes, delay cells, chains by clock net
     - 551 functional, 33 shift
     - 37,893
     - 58.48%
     - +19.5 ps
     - +10.0 ps

A trial tree at the top, on a placement whose chains were not yet ordered by clock net,
took 337 functional and 4,293 shift insertions. The top's real run places again with
the ordered chains.
