Seal ring and fill
==================

The final GDS is the flow's merge of the routed DEF with the cells' layouts, plus the kit's
seal ring and our own fill, all flat in the top cell (``flow/fill.py``, ``make gds``). The
seal ring comes from the kit's generator for the 2592 um die and lies 25 to 40 um inside its
edge, clear of the bond pads at 70 um. Fill is tiled with KLayout's ``fill_region`` inside a
45 um border.

The first fill script read every layer flat across the whole chip, the SRAM arrays and pads
included, and was stopped after 7.5 minutes at 16 GB with Activ not yet done. Keeping the
SRAMs and bond pads out whole, and the standard-cell rows out of Activ, GatPoly and Metal1
fill, brought it to about one minute without reading the cells at all for those layers.

The kit's density rules want Activ at 35% to 55% over the chip and 25% in every 800 um
window, GatPoly at 15%, each of Metal1 to Metal5 at 35% to 60% over the chip and 25% to 75% in
every window, and the top metals at 25% to 70%. Activ tiles (3.4 um) sit only off the rows, so
GatPoly crosses each of them as a 2 um strip with 0.18 um end caps, as the kit's own filler
does. With fill kept off the I/O cells, Metal2 stayed at 31.7% over the chip: its tiles found
room in the core only between the cells' pins and the vertical routing. Metal1 to Metal5 now
also fill the gaps in the I/O cells, Metal5 and the top metals fill over the SRAMs, and
Metal2 to Metal5 get a second pass of 1.2 um tiles and a third of 1 um strips. The kit's
density deck (``density.drc``, about 9 minutes on six threads) then read:

.. code-block:: text

   Activ      Density % = 39.12%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 15.20%  [Min = 15.00%]
   Metal2     Density % = 40.66%  [Min = 35.00%,  Max = 60.00%]
   TopMetal2  Density % = 41.58%  [Min = 25.00%,  Max = 70.00%]

===========  ======================  =============  ==========================
layer        fill, % of the die      chip density   800 um windows
===========  ======================  =============  ==========================
Activ        6.1                     39.1           pass
GatPoly      3.2                     15.2           (no window rule)
Metal1       11.6                    40.5           pass
Metal2       22.1 + 1.2 + 0.3        40.7           6 under 25% (lowest 19.7)
Metal3       12.8 + 1.0 + 0.3        48.9           pass (3 under before)
Metal4       13.3 + 1.4 + 0.3        49.7           pass (1 under before)
Metal5       16.5 + 2.0 + 0.9        51.1           pass (6 under before)
TopMetal1    14.4                    46.9           pass
TopMetal2    14.2                    41.6           pass
===========  ======================  =============  ==========================

The figures are the deck's on the final GDS. "Before" is the layout with one pass and no fill
over the SRAMs. The six Metal2 windows that still miss (M2Fil.h) lie over the logic between
the SRAM pairs, where the cells' pin stubs and the vertical routing leave gaps too narrow for
a tile at 0.45 um or more from every wire. GatPoly passes by 0.2%.

The metal tiles keep 0.6, 0.5 and 0.45 um in the three passes from drawn metal and earlier
fill of their layer, against the kit's 0.42 um, and 3 um on the top metals. The pin shapes
of the flow's GDS are on the drawing datatypes already (the IHP layer map writes pins to
both ``N/0`` and ``N/2``), so no copy was needed before DRC.

Spacing to the kit's cells
--------------------------

The sign-off DRC and LVS of that GDS found faults in the fill alone. Metal1 fill touched the
inner Metal1 of the I/O cells (M1Fil.c, and shorts on every pad cell in LVS), Metal3 fill came
too close to the I/O cells' inner edge (M3Fil.c), TopMetal1 fill lay 2 um from the bond pads
where the kit wants 3 um (TM1Fil.c), and Activ and GatPoly fill sat at the seal ring's inner
corner (AFil.c1, GFil.d). The script had read the I/O cells without their subcells, which are
named like standard cells and were left out with them. It kept the boxes of the cells kept out
whole at 2 um on every layer, and it kept Activ fill off nothing but its own no-fill layer.

Now each layer is read from every placed cell that has shapes on it, down to the last level,
except the cells that are kept out whole by their box. Those boxes are grown by the layer's
spacing to fill and at least 2 um. Activ tiles keep 1.5 um from Activ, GatPoly, Cont, pSD, the
nSD block, TRANS, SalBlock, NWell and nBuLay, so that the GatPoly strips across them keep the
kit's 1.1 um. Metal2 to Metal5 also get a fourth pass of 1 by 2 um strips. The fill now takes
about six minutes instead of one.

A KLayout script of our own measured each fill layer's spacing to its drawn layers in four
350 um bands along the die's edges and in 200 um windows around the places that the sign-off
reported. On the old GDS it found the AFil.c1, GFil.d, M1Fil.c, M3Fil.c and TM1Fil.c faults,
on the new one none. The kit's density deck then read:

===========  ==========================  =============  ==============================
layer        fill, % of the die          chip density   800 um windows
===========  ==========================  =============  ==============================
Activ        6.1                         39.1           pass
GatPoly      3.2                         15.2           (no window rule)
Metal1       10.9                        40.0           pass
Metal2       22.0 + 1.2 + 0.3 + 0.2      40.9           6 under 25% (lowest 20.6)
Metal3       12.8 + 1.0 + 0.3 + 0.1      48.8           pass (1 at 24.97% before)
Metal4       13.2 + 1.4 + 0.4 + 0.1      49.5           pass
Metal5       16.2 + 2.0 + 0.8 + 0.1      50.9           pass
TopMetal1    14.3                        46.7           pass
TopMetal2    14.2                        41.6           pass
===========  ==========================  =============  ==============================

"Before" is this GDS without the fourth pass, which left one Metal3 window just short. The
six Metal2 windows over the logic between the SRAM pairs still miss by 1 to 4.4 points, that
is 8000 to 28000 um2 of metal each, while the fourth pass added about 0.3 points there. The
gaps left beside the cells' pins and the vertical routing are narrower than a 1 um tile with
its spacing, so closing these windows needs Metal2 room made in placement or routing, not
more fill. Neither the kit's main DRC deck nor LVS was run on the new GDS.
