# ============================================================================
# utilization_overfull.def
# Four rows filled to 78 percent
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_overfull ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 24 ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1080 ) FS ;
    - scan_a_0 SDFHx1_ASAP7_75t_L + PLACED ( 1188 1080 ) FS ;
    - scan_b_0 SDFHx1_ASAP7_75t_L + PLACED ( 2538 1080 ) FS ;
    - flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 3888 1080 ) FS ;
    - nand_0 NAND2x1_ASAP7_75t_L + PLACED ( 4968 1080 ) FS ;
    - fill_0 FILLER_ASAP7_75t_L + PLACED ( 5292 1080 ) FS ;
    - tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1350 ) N ;
    - scan_a_1 SDFHx1_ASAP7_75t_L + PLACED ( 1188 1350 ) N ;
    - scan_b_1 SDFHx1_ASAP7_75t_L + PLACED ( 2538 1350 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 3888 1350 ) N ;
    - nand_1 NAND2x1_ASAP7_75t_L + PLACED ( 4968 1350 ) N ;
    - fill_1 FILLER_ASAP7_75t_L + PLACED ( 5292 1350 ) N ;
    - tap_2 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1620 ) FS ;
    - scan_a_2 SDFHx1_ASAP7_75t_L + PLACED ( 1188 1620 ) FS ;
    - scan_b_2 SDFHx1_ASAP7_75t_L + PLACED ( 2538 1620 ) FS ;
    - flop_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 3888 1620 ) FS ;
    - nand_2 NAND2x1_ASAP7_75t_L + PLACED ( 4968 1620 ) FS ;
    - fill_2 FILLER_ASAP7_75t_L + PLACED ( 5292 1620 ) FS ;
    - tap_3 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1890 ) N ;
    - scan_a_3 SDFHx1_ASAP7_75t_L + PLACED ( 1188 1890 ) N ;
    - scan_b_3 SDFHx1_ASAP7_75t_L + PLACED ( 2538 1890 ) N ;
    - flop_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 3888 1890 ) N ;
    - nand_3 NAND2x1_ASAP7_75t_L + PLACED ( 4968 1890 ) N ;
    - fill_3 FILLER_ASAP7_75t_L + PLACED ( 5292 1890 ) N ;
END COMPONENTS
END DESIGN
