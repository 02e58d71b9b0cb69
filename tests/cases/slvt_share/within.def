# ----------------------------------------------------------------------------
# within.def
# Seven of 20 cells SLVT, at the 35% limit
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 27 ;
- tap_0 TAPCELL_ASAP7_75t_SL + FIXED ( 0 0 ) N ;
- tap_1 TAPCELL_ASAP7_75t_SL + FIXED ( 0 270 ) FS ;
- filler_0 FILLERxp5_ASAP7_75t_SL + PLACED ( 540 0 ) N ;
- filler_1 FILLERxp5_ASAP7_75t_SL + PLACED ( 594 0 ) N ;
- filler_2 FILLERxp5_ASAP7_75t_SL + PLACED ( 648 0 ) N ;
- filler_3 FILLERxp5_ASAP7_75t_SL + PLACED ( 702 0 ) N ;
- filler_4 FILLERxp5_ASAP7_75t_SL + PLACED ( 756 0 ) N ;
- cell_00 INVx1_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
- cell_01 BUFx2_ASAP7_75t_SL + PLACED ( 1000 270 ) FS ;
- cell_02 NAND2xp5_ASAP7_75t_SL + PLACED ( 1000 540 ) N ;
- cell_03 NOR2xp33_ASAP7_75t_SL + PLACED ( 1000 810 ) FS ;
- cell_04 AND2x2_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
- cell_05 OR2x2_ASAP7_75t_SL + PLACED ( 2000 0 ) FS ;
- cell_06 XOR2xp5_ASAP7_75t_SL + PLACED ( 2000 270 ) N ;
- cell_07 AO21x1_ASAP7_75t_R + PLACED ( 2000 540 ) FS ;
- cell_08 OAI21xp5_ASAP7_75t_R + PLACED ( 2000 810 ) N ;
- cell_09 AOI22xp5_ASAP7_75t_L + PLACED ( 2000 1080 ) FS ;
- cell_10 HB1xp67_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
- cell_11 BUFx4f_ASAP7_75t_R + PLACED ( 3000 270 ) FS ;
- cell_12 INVx3_ASAP7_75t_L + PLACED ( 3000 540 ) N ;
- cell_13 DFFHQNx1_ASAP7_75t_R + PLACED ( 3000 810 ) FS ;
- cell_14 SDFHx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
- cell_15 INVx2_ASAP7_75t_L + PLACED ( 4000 0 ) FS ;
- cell_16 BUFx3_ASAP7_75t_R + PLACED ( 4000 270 ) N ;
- cell_17 NAND2x1_ASAP7_75t_R + PLACED ( 4000 540 ) FS ;
- cell_18 NOR2x1_ASAP7_75t_L + PLACED ( 4000 810 ) N ;
- cell_19 AND3x1_ASAP7_75t_R + PLACED ( 4000 1080 ) FS ;
END COMPONENTS
END DESIGN
