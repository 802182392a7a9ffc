Pair logic outside the bank channels
====================================

Run 037's router left 11,413 of its 12,162 markers at y 148 to 155 um, inside the top 7 um of the
four bank channels (the macro tops are at 155.28 um), where the legalizer packs each pair's logic
that has no SRAM pin. Stacking that logic lower in the channel (run 031) moved the hot spots with
it. Run 039 tries the other way out: with ``RETX_CHANNEL_OUTSIDE=1`` (14e223c) only the cells at
the SRAM pins join the channel's group, and the rest stay where global placement put them, outside
the bank row.

It is a placement probe of run 038's netlist (RTL of 1bffa37): global placement, resizing and
detailed placement with its repair from run 038's ``3_2_place_iop.odb``, at 8 threads like run
038, in a work folder of its own. It was not taken to the tree or routed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 039 (outside)
     - Run 038 (default)
   * - Cells grouped in the channels (pairs 0 to 3)
     - 455, 456, 456, 456 (100.1, 102.8, 102.7, 93.4 um2)
     - 1,008, 815, 786, 970 (170.8, 147.4, 144.5, 160.3 um2)
   * - Densest 5 um windows over x 60 to 280 um, y 130 to 185 um
     - 0.59 at most, none in a channel top
     - 0.83 to 0.85 at the four channel tops
   * - Setup at SS before the placement repair
     - -412.0 ps (9,367 endpoints)
     - -412.7 ps (9,350 endpoints)
   * - Setup at SS after the placement repair
     - -203.0 ps (TNS -527,808 ps, 7,863 endpoints)
     - -152.1 ps (TNS -319,854 ps, 6,890 endpoints)

The channel tops empty out as intended, but the placement repair ends 51 ps worse, with the
walker's report gate enable again the worst endpoint. Whether the router's markers leave with the
cells can only be seen by routing; the option stays off by default.
