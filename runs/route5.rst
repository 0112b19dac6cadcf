Run route5: hub on M5, threshold ECO, second routed top
=======================================================

Hub mutant 29
-------------

The hub's mutant check alone (``signoff run signoff/sic_hub.toml --only
mutants -j 3``, RTL of route4) drew mutant 29 of run route4 again (bit 2 of
``product_second_sum`` at the first XOR of ``product_sum``, ``g_part[1]``)
and this time proved it equivalent. Row 2 of the product starts at bit 2,
row 3 at bit 4, and every carry word is shifted up by one, so
``product_carry[2:0]`` is always zero. Bits 0 to 2 of ``product_sum`` then
pass straight to ``mean_product[2:0]`` with no carry out, and the magnitude
reads only bits 16 to 8, so no test can catch it. Flipping bits 3 to 16 of
both parts in a scratch copy of the RTL was caught by the bench. The run
caught 30 of 30 mutants (3 others proved equivalent) and 19 of 20 in control
logic. The survivor is the known one at ``rtl/sic_hub.sv`` line 448::

   PASS  mutants      2 of 2 items passed, 286 s

Hub routed on M5
----------------

The top's global route of run route4 overflowed where the hub leaves it no
horizontal track, so the hub was placed again with M5 as its top layer,
its supply pins on M5 and its pins on M4 alone (1,611 east pins between
y = 42 and 200 um). The placer's own routability estimate already showed
19% of its tiles overflowed::

   [INFO GPL-0041] Total routing overflow: 1299.6436
   [INFO GPL-0042] Number of overflowed tiles: 17796 (18.99%)

and global routing stopped with 2,371 horizontal overflows (GRT-0116),
2,310 of them where the capacity is 0. They lie over the SRAM pairs, which
block M1 to M4, so with M6 gone no horizontal route can cross the hub's
north and south ends. The hub therefore keeps M6, as planned, and the
flow was put back to it.
