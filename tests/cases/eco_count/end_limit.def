# ----------------------------------------------------------------------------
# end_limit.def
# One cell resized, at the 4% limit
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 29 ;
- tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
- ram_0 fakeram7_64x256 + FIXED ( 10000 10000 ) N ;
- filler_0 FILLERxp5_ASAP7_75t_R + PLACED ( 540 0 ) N ;
- filler_1 FILLERxp5_ASAP7_75t_R + PLACED ( 648 0 ) N ;
- cell_00 INVx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
- cell_01 INVx1_ASAP7_75t_R + PLACED ( 1000 270 ) FS ;
- cell_02 INVx4_ASAP7_75t_R + PLACED ( 1000 540 ) N ;
- cell_03 BUFx2_ASAP7_75t_R + PLACED ( 1000 810 ) FS ;
- cell_04 BUFx2_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
- cell_05 NAND2xp5_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
- cell_06 NAND2xp5_ASAP7_75t_R + PLACED ( 2000 270 ) FS ;
- cell_07 NOR2xp33_ASAP7_75t_R + PLACED ( 2000 540 ) N ;
- cell_08 NOR2xp33_ASAP7_75t_R + PLACED ( 2000 810 ) FS ;
- cell_09 AND2x2_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
- cell_10 AND2x2_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
- cell_11 OR2x2_ASAP7_75t_L + PLACED ( 3000 270 ) FS ;
- cell_12 XOR2xp5_ASAP7_75t_R + PLACED ( 3000 540 ) N ;
- cell_13 XOR2xp5_ASAP7_75t_R + PLACED ( 3000 810 ) FS ;
- cell_14 AO21x1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
- cell_15 OAI21xp5_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
- cell_16 AOI22xp5_ASAP7_75t_R + PLACED ( 4000 270 ) FS ;
- cell_17 HB1xp67_ASAP7_75t_R + PLACED ( 4000 540 ) N ;
- cell_18 BUFx4f_ASAP7_75t_R + PLACED ( 4000 810 ) FS ;
- cell_19 INVx3_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
- cell_20 DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
- cell_21 DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 270 ) FS ;
- cell_22 SDFHx1_ASAP7_75t_R + PLACED ( 5000 540 ) N ;
- cell_23 SDFHx1_ASAP7_75t_R + PLACED ( 5000 810 ) FS ;
- cell_24 ICGx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
END COMPONENTS
END DESIGN
