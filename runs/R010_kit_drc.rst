==================================
R010 Kit DRC with every rule
==================================

1. Purpose
==========

The sign-off command runs the kit's main DRC rules on the GDS and treats
the kit's SRAMs as black boxes. The kit's extra rules (the deck's
sg13g2_maximal part) and its density rules had not been run on this
design. This run takes the kit's own deck with all three parts over the
merged base GDS (the layout of R004, whose final DEF the later rebuilds
reproduce byte for byte), by the command that make kit_drc runs (six
parts side by side; the extra rules run as one).

2. Result
=========

The deck finished after 3 hours 46 minutes (the extra rules alone took
13,527 s on one core), with 14 GB of memory at its peak. The markers are
listed by rule below (scripts/drc_markers.py on the run's full report).

=================================== ========= ========================================
Rule                                Markers   Where
=================================== ========= ========================================
metal1_pin_Offgrid                  9,216     Metal1 pin shapes inside the nine
                                              single-port SRAMs (1,024 each)
M1.j to M5.j, TM1.c, TM2.c, AFil.g  8         global densities of the whole die
M1Fil.h to M5Fil.h                  127       800 x 800 um windows below 25% metal
Every other main rule               0
M2.c1 (extra rules)                 6         Metal2 end caps of Via1 inside the
                                              kit's two-port SRAM row decoder
                                              (RM_IHPSG13_2P_ROWDEC6)
Every other extra rule              0
=================================== ========= ========================================

The deck reports these global densities against its minimums:

::

    Activ      Density % = 32.97%  [Min = 35.00%,  Max = 55.00%]
    Metal1     Density % = 27.21%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 14.62%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 10.45%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % =  5.71%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

3. Diagnosis
============

Every off-grid marker lies on a Metal1 pin shape of the kit's own SRAM
layouts: the same deck, run on the platform's GDS of
RM_IHPSG13_1P_512x64_c2_bm_bist and of RM_IHPSG13_1P_256x64_c2_bm_bist
alone, reports 1,024 markers of the rule in each. The project does not
change the kit's views, and the sign-off's drc check passes with the
macros as black boxes, so the markers stay. The six M2.c1 markers of the extra rules lie in the kit's two-port SRAM
(two markers in each of three orientation variants of its row-decoder
cell RM_IHPSG13_2P_ROWDEC6), a cell of the macro's own layout. None of the markers of the main or the extra rules lies in
the block's own cells or wires.

The density markers come from the GDS carrying no metal fill and no
TopMetal2 at all, since TopMetal2 is the chip's. They are rules of the
filled chip. The block's GDS is delivered without fill, and the chip's fill
must bring every layer to its minimum over the block too.

4. Not checked
==============

The density rules were not run on a filled layout, and the deck was not
run on the stepping-B GDS, whose changes are confined to standard cells
and their routing. The kit's SRAM views themselves were checked for the
off-grid rule alone.
