r35: a strip off the notch's west edge and slew margin on the global route repair (scratch build, stopped)
=========================================================================================================

r31 and r33 each left one spacing violation between an M2 via enclosure of a notch west edge pin's
net and the notch obstruction, and r34 two shorts at the notch corner. r33's routed top had 100 pins
over the slew limit after its ECO where its repair on the global route had left 10. This run adds to
r34 a 0.1 um strip that keeps M2, M3 and M5 off the notch's west edge, and 20% slew margin to the
repair on the global route (commit 68853f8).

It is a scratch build at ``THREADS=8 ALLOW_CONGESTION=1`` from synthesis with the flow of commit
68853f8, on the same tile files and views as r33 and r34. Its detailed route waited for r34's and
shared the machine with r34's sign-off and own checks for its first iterations. It was stopped in
its tenth iteration, since it converged far slower than r34's, so there is no routed database, ECO
or ``signoff`` run of it; the figures below come from the flow's logs.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - tree stage
     - the same balance as r34 (target 299.1 ps, the same delay buffers, no buffer ahead of the
       register tree)
   * - global route after the tree
     - overflow 9; tile registers 531 to 624 ps (tile 5 the latest), top registers 540 ps
   * - repair on the global route
     - with 20% slew margin, 1,628 buffers on 947 nets for slew (r34: 639 on 399), 348 hold buffers;
       setup +19.6 ps at ``scan_out[17]``, setup and hold TNS 0; 67,776 um2 (r34: 67,536)
   * - detailed route
     - violations after iterations 1 to 9: 17,980, 7,217, 6,871, 3,583, 2,895, 2,561, 2,497, 2,446,
       2,442 (r34: 13,730, 3,571, 3,226, 272, 100, 81, 79, 79, 18); of the 2,442 reported after the
       ninth, 80 lie at x 224 to 227 um, at the notch's west edge, and most of the rest in
       and beside spine A over column 1 (x 120 to 160 um), where the repair's extra buffers stand;
       stopped after 60 minutes

The 20% slew margin more than doubled the repair's buffers and crowded spine A over column 1, where
the detailed route then stalled, so commit 0750bc6 takes the margin out again and keeps the notch
strip. Whether the strip mends the notch edge violations is not known from this run.
