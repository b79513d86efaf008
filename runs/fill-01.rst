fill-01: density fill of all layers
====================================

The GDS step now ends with ``flow/fill.py``, a tiled and threaded KLayout
script that adds Activ, GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2
fill to the sealed chip. It replaces the kit's ``filler.py``, which had run
without its Activ and GatPoly step and left the chip short of the density
rules. You run it through make (``mk/fill.mk``) or by hand:

.. code-block:: text

   klayout -zz -r flow/fill.py -rd input=build/baguio/final_sealed.gds \
     -rd output=build/baguio/final.gds -rd threads=4

It was developed on the sealed GDS of route-01 (die 2.35 mm, top cell
``baguio``). It took 82 s with 4 threads and 1.1 GB of memory, of which
20 s measure the drawn layers and 50 s fill the five lower metals. Run again
through ``mk/fill.mk`` in the kit's KLayout environment, it gave exactly the
same fill.

Cause
-----

The sign-off of route-01 failed on density alone:

.. code-block:: text

   rule/AFil.g  1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1175.00, 1175.00)
   rule/GFil.g  1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.' at (1175.00, 1175.00)
   rule/M2Fil.h 7 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any
                800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 1200.00) ...

Activ and GatPoly were short because the logic covers only 0.84 mm2 of the
5.52 mm2 die and no Activ or GatPoly fill was drawn. Fill on these layers may
not go over a placed cell, and the rows are closed with filler cells, so the
only room is outside the cells: the 34 um gap between the seal ring and the
bond pads, the gaps between bond pads, the 35 um core ring band and the
macro halos, 0.926 mm2 in all.

The short metal windows all lie inside the core, in the correlator and the
middle band (windows from (400, 400) to (1600, 1600) um). There the routes
cover only 9 to 12% of Metal2, 10 to 14% of Metal3, 7 to 11% of Metal4 and
2 to 3% of Metal5, since Metal5 carries few signals and the macro straps. The
kit's metal fill places whole squares (3.5 um, then 1 um) 1.5 to 2 um apart
on one fixed grid, and between routes such a square rarely fits. In
the window at (400, 800) um it raised Metal2 from 11.7 to 12.9% only. The two
short Metal1 windows are standard-cell rows, where Metal1 is the cells' own
wiring and rails. The SRAM macros are not the cause: their own layout covers
37 to 48% of Metal1 to Metal4 and blocks fill there, and they have no Metal5.

Fill
----

Every keep-out is found in the layout itself. Fill stays inside the hole of
the seal ring (EdgeSeal 39/0). A placed cell is any instance whose layout has
Activ, GatPoly, Cont, pSD, NWell, Passiv or a cell boundary, so via cells
are not. Cells taller than two rows are macros and pad-ring cells, and each
blocks fill only on the metals that its own layout uses (the SRAMs block
Metal1 to Metal4 and leave Metal5 and the top metals open). Existing shapes
keep fill away by the rule distances below, from sections 5.6, 5.9, 5.18,
5.23 and 5.26 of the SG13G2 Layout Rules and the kit's rule decks.

===================  ==============================================  =============
Rule                 Fill keeps away from                            Distance
===================  ==============================================  =============
AFil.c1              Activ                                           0.42 um
AFil.c               Cont, GatPoly                                   1.10 um
AFil.d               NWell, nBuLay (fill never inside them)          1.00 um
AFil.e               TRANS                                           1.00 um
AFil.i               PWell:block (fill never inside it)              1.50 um
GFil.d               Activ, GatPoly, Cont, pSD, nSD:block, SalBlock  1.10 um
GFil.e, GFil.f       NWell, nBuLay, TRANS                            1.10 um
MFil.c, MFil.d       the same metal (pins too), TRANS                0.42, 1.00 um
TM1Fil.c, TM2Fil.c   the same top metal, TRANS                       3.00, 4.90 um
===================  ==============================================  =============

Activ and GatPoly use the kit's fill shapes on datatype 22. A unit is a
3.4 um Activ square crossed by a 5.0 x 1.4 um GatPoly bar, with 0.8 um end
caps (GFil.j asks 0.18 um). Units sit on a 5.8 x 10.2 um cell, two rows of
units and one row of bare bars, so that both layers clear their minimum by
about 2 points. A unit or bar is placed only where it fits whole.

Metal1 to Metal5 use a 5 um grid. Each grid cell takes the free part of one
centred square, trimmed to the 1.0 um minimum width, so the fill follows the
gaps between routes. Parts are at least 0.6 um apart, the kit's own rule
value, although MFil.b now asks 0.42 um. Any part that breaks the width or
spacing rule of fill is dropped. The square grows in
steps of 3.0, 3.6, 4.0 and 4.4 um. Every 100 um tile starts at the smallest
step, and the tiles of each window under 30% move one step up until no
window is short. Then every tile moves up while the global density is under
40%. On route-01 this raised 400 tiles on Metal2, 160 on Metal3 and 64 on
Metal4, and the whole of Metal1 and Metal2 one step for the global figure.
TopMetal1 and TopMetal2 take the kit's 5 x 10 um shapes, 3.2 um apart.

The density windows are placed as the kit's deck places them, 800 um wide in
steps of 400 um from the corner of the chip boundary, with the extra top row
and right column where the steps do not reach the edge, so the script needs
no positions and serves the 2,393.5 um die as well.

.. code-block:: text

   fill: [  64.1 s] Metal2: 11 windows under 30%, 336 tiles one step up
   fill: [  64.1 s] Metal2: 1 windows under 30%, 64 tiles one step up
   fill: [  64.1 s] Metal2: global density 35.4%, 576 tiles one step up
   fill: [  64.2 s] Metal2: global 17.4% -> 40.9%, lowest window 9.1% at (400, 1200) -> 36.7% at (400, 800),
                    highest 47.9% at (400, 1550)

Results
-------

Global densities are the kit's density deck (``run_drc.py --density_only``).
That deck reports no window unless it fails, so the lowest windows are
measured on merged shapes in 50 um tiles, which fit the windows exactly on
this die. The deck's global figures are up to 0.9 points above the merged
area, so the script's own figures are on the safe side.

Before is route-01 with the kit's metal fill, and after is this run. The
unfilled column is the sealed GDS of route-01.

==========  =======  =============  ============  ===============  =============  ============
Layer       Limit    Global before  Global after  Window unfilled  Window before  Window after
==========  =======  =============  ============  ===============  =============  ============
Activ       35-55%   31.53%         37.46%        27.1%            27.1%          31.9%
GatPoly     15%      11.98%         17.18%        7.0%             7.0%           13.6%
Metal1      35-60%   39.95%         45.17%        22.9%            24.8%          39.8%
Metal2      35-60%   36.18%         41.26%        9.1%             12.9%          36.7%
Metal3      35-60%   43.81%         49.70%        9.9%             13.9%          31.8%
Metal4      35-60%   45.46%         49.92%        7.0%             12.9%          34.1%
Metal5      35-60%   45.78%         49.74%        2.1%             23.6%          33.4%
TopMetal1   25-70%   48.20%         49.55%        5.9%             32.6%          35.5%
TopMetal2   25-70%   40.66%         41.49%        5.8%             26.0%          28.9%
==========  =======  =============  ============  ===============  =============  ============

The window rules ask at least 25% of Metal1 to Metal5 and of Activ, at most
75% of the metals and 65% of Activ. After fill the highest metal window is
54.7% (Metal4 at (1550, 0) um) and the highest Activ window 40.2%. GatPoly
and the top metals have no window rule.

DRC of the fill
---------------

The kit's density deck passes on the filled chip:

.. code-block:: text

   KLayout DRC Check Passed: No DRC violations detected in the layout.
   Total DRC Run time: 289.98 seconds

The kit's main deck (``run_drc.py --no_density --disable_extra_rules
--mp=3``, all tables, angle and off-grid included) ran on the whole filled
chip in 33 minutes and found no marker on any fill layer or near one:

.. code-block:: text

   Violated rules are : {'Pad.fR_M2', 'Pad.fR_M5', 'metal1_pin_Offgrid', 'Pad.fR_TM2',
                         'Pad.fR_M3', 'Pad.fR_TM1', 'Pad.fR_M4'}

=====================  =======  ====================================================
Rule                   Markers  Place
=====================  =======  ====================================================
Pad.fR_M2 to _TM2      956      where a bond pad meets its I/O cell, the same 956
                                that the sign-off of route-01 notes as the kit's
metal1_pin_Offgrid     4,372    Metal1 pin shapes inside the SRAM macros (4,096)
                                and the I/O pads (276), which sign-off does not run
=====================  =======  ====================================================

The extra rules, which hold the width, spacing and end-cap rules of every
fill layer (AFil.a, AFil.a1, AFil.b, GFil.a to GFil.c, GFil.j, MxFil.a1,
MxFil.b, TMxFil.a, TMxFil.b), take over an hour on this die. They were run
with the main rules on four cut-outs of the filled chip that hold every fill
layer: core rows (100 x 100 um), the core ring band, the gap between seal
ring and bond pads, and the edge of an SRAM. Every marker lies within 6 um of
a cut edge, where cutting makes shapes narrow, except two Pad.fR_M2 markers
where a bond pad meets its I/O cell, which sign-off already notes as the
kit's own.

Not checked
-----------

The extra rules were not run on the whole filled chip, and LVS was not run on
it. Fill on the 2,393.5 um die is untested until its sealed GDS exists.
