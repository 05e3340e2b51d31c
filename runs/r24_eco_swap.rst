r24: the eco swap stage on r23's layout
======================================

Run r23's sign-off left setup 5.3 ps short at SS on three feedthrough inputs and four pins over the 320 ps slew limit at SS. Commit d16bd6c added the eco swap stage between the eco route and the finish stage. It swaps cells on the missing paths, and the drivers of the slow pins, to the SLVT cell of the same name, whose pins and blockages equal the LVT cell's, so no wire moves. Run r24 is ``make signoff`` at commit 33209a0 in r21's clone. Make kept every stage up to the eco route as r23 built it, and ran the swap stage's extraction, the swap stage, finish, GDS, hand-off, the whole sign-off and the own checks.

The swap stage read the eco route's SPEF at SS, TT and FF, and the constraints after it, so its mean clock arrival matched sign-off's. Fifteen paths were within 10 ps of setup, each a feedthrough input behind a chain of hold cells, and swapping the HB4xp67 at the head of each chain cleared all of them. Hold through every swapped cell stayed above 10 ps at all three corners, since the chains had about 69 ps of hold slack at FF. Eleven drivers of pins within 15 ps of the slew limit were swapped in two rounds:

.. code-block:: text

   eco_swap: round 1, 15 endpoints below 10.0 ps
   eco_swap: round 1, 23 pins within 15 ps of the slew limit
   eco_swap: round 2, 16 pins within 15 ps of the slew limit
   eco_swap: 15 cells swapped for setup, 11 for slew
   eco_swap: 1 pins over the slew limit: place8138/A
   eco_swap: SS setup 10.1 ps (u_feedthrough.stage1_data[357]$_DFF_P_/D), hold 13.5 ps (u_ingest.kept_data[23]$_DFF_P_/SI)
   eco_swap: TT setup 149.6 ps (u_feedthrough.stage1_data[357]$_DFF_P_/D), hold 15.3 ps (u_feedthrough.out_data[308]$_DFF_P_/SI)
   eco_swap: FF setup 196.5 ps (u_feedthrough.stage1_valid$_SDFF_PN0_/D), hold 7.3 ps (u_feedthrough.stage1_data[267]$_DFF_P_/SI)

The pin left over, ``place8138/A``, is one of five loads of ``net8139``, which a BUFx5 drives over about 110 um of wire (46 fF). The driver is already SLVT, and the slew at the far end comes from the wire. A trial that also swapped the cells one stage back left two pins over the limit instead of one, and was dropped.

The finish stage now reads the constraints after the wires, and its report read +10.2 ps at SS on ``ft_in_data[357]``, as sign-off did.

Sign-off
--------

The whole sign-off ran on 14 jobs in 35 minutes:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 383 s
           fail slew/func/SS: 1 pins over; worst place8138/A 0.3207 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst place8138/A 0.3207 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 390 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN tomball_snd (not signed off): 28 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels

The project's own checks passed: 16 chains of 10,694 flops shift, no control output is unknown after reset, 513 feedthrough bits pass two registers each, and 51 of 103,543 cells are SLVT.

.. list-table:: Sign-off, r23 against r24
   :header-rows: 1

   * - figure
     - r23
     - r24
   * - setup WNS at SS, TT, FF
     - -5.3, +138.9, +196.4 ps
     - +10.2, +149.7, +196.4 ps
   * - hold WNS at SS, TT, FF
     - +13.8, +15.3, +7.3 ps
     - +13.8, +15.3, +7.3 ps
   * - pins over the slew limit at SS
     - 4 (worst 338.9 ps)
     - 1 (320.7 ps)
   * - SLVT cells
     - 25
     - 51
   * - verdict
     - FAIL: rtl and record (stale rows), open: slack, electrical
     - OPEN: electrical

A buffer on ``net8139`` was tried in a scratch folder on r24's swapped database. It was inserted halfway along the wire and legalized 6 um from there, and a global route of the two changed nets took 208 um. The detailed route's first pass swept the whole die, reached 10% in 11 min 47 s on 4 threads, and was stopped, since a route of the whole block takes about the same time. The wire stays as routed, and the eco stage now repairs slew with a 10% margin ahead of the eco route (commit 5b8c72d), which has not run yet.

The eco stage of commit 5b8c72d, which reads the constraints after the route's SPEF and repairs slew with a 10% margin, was then run alone in a scratch folder on r23's routed database and SPEF, without its eco route. It repaired 79 nets within 10% of the slew limit with 73 buffers and 3 resized cells, again found no setup miss at a 10 ps margin, and repaired hold at 404 endpoints with 144 buffers to +10.0 ps, for 470 new or resized cells on 1,020 nets (574 on 1,227 in r23). Its port registers stayed within 33.5, 32.1 and 37.7 ps of the mean, as in r23, since that alignment measures the mean itself. How the route then turns out was not run.
