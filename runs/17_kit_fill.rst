The kit's fill
==============

The GDS stage used the project's own tiled fill on every layer. It now runs the kit's filler
script over the sealed GDS, after a short script has drawn the kit's no-fill markers (datatype 23
of Activ, GatPoly and Metal1 to Metal5) over the process monitor's keep-out, so that the kit's
fill and the tiles both stay out of it by the markers alone. Each step was run on the sealed GDS of
the routed layout of run 16, and its density measured with the kit's density deck.

What each step of the kit's fill gave
-------------------------------------

=================================  =================================================================
Step                               Seen on this die
=================================  =================================================================
Activ and GatPoly, as shipped      Ended after 35 min 45 s at a peak of 17.4 GB, against 7.5 min for
                                   the rest of the GDS stage. 19,969 of its 49,709 Activ tiles and
                                   19,372 GatPoly tiles lay inside the outlines of bond pads, pad
                                   cells, corners, pad fillers and two SRAMs, where no device layer
                                   may be added.
Activ and GatPoly, kept off the    31 min 37 s, 17.4 GB. Activ 38.76%, a pass, but GatPoly 14.04%,
pad ring and SRAMs                 under its 15% minimum (GFil.g).
Metal1 to TopMetal2                5 min 32 s, 2.0 GB. Whole-die densities pass, but 800 um windows
                                   west of the SRAMs stay under 25% on Metal2 to Metal5 (M2Fil.h 3,
                                   M3Fil.h 2, M4Fil.h 2, M5Fil.h 2 markers; Metal2 at 17.5% in the
                                   worst window). Metal1, TopMetal1 and TopMetal2 pass.
=================================  =================================================================

The GDS stage therefore keeps the kit's fill on Metal1, TopMetal1 and TopMetal2, and on Activ,
GatPoly and Metal2 to Metal5 it removes the kit's fill and lays the project's tiles
(``flow/fill.py``, each layer kept off that layer's no-fill markers). The stage takes 7 min 35 s,
of which the kit's script takes 4 min 38 s.

Density by layer, in percent, from the kit's density deck:

=========  =========  ===================  ======================  ==============
Layer      Limit      Own tiles, run 14's  Kit's metal fill alone  Kit and tiles
=========  =========  ===================  ======================  ==============
Activ      35 to 55   38.06                32.00                   38.06
GatPoly    15 or more 15.69                9.94                    15.68
Metal1     35 to 60   37.73                42.07                   42.07
Metal2     35 to 60   36.62                36.82                   37.19
Metal3     35 to 60   53.69                45.43                   55.20
Metal4     35 to 60   50.64                46.10                   50.64
Metal5     35 to 60   50.74                45.45                   50.74
TopMetal1  25 to 70   42.27                47.84                   47.84
TopMetal2  25 to 70   36.89                40.83                   40.83
Markers               0                    11                      0
=========  =========  ===================  ======================  ==============

The first column is the GDS of run 14's first run, before the 1 um tile mend. The keep-out check
finds nothing below TopMetal1 in the keep-out, and fails, as it must, on a Metal2 fill laid
without the markers (3,209 shapes in the keep-out). The kit's DRC deck without its extra rules
found 1,796 markers on the filled GDS, none from fill: 900 ``metal1_pin_Offgrid`` on pin shapes
inside the kit's ``sg13g2_Clamp_P15N15D`` cell, already in the sealed GDS, and 896 of the
recommended bond-pad metal exit ``Pad.fR``, which the sign-off notes and does not count. The
density report used to pass whatever it found, since its pipe returned the status of ``tee``; the
recipe now fails with it.

Weaknesses: GatPoly passes by 0.68 points and Metal3 is 4.8 points under its maximum. The kit's
Metal1 fill places about 41,600 tiles inside pad-ring cells and bond pads and 217 inside SRAM
outlines, and its TopMetal fill covers the SRAMs; DRC passes them, and LVS treats those cells as
black boxes. The whole sign-off on this fill is run 18.
