# four of ten logic cells are SLVT (40%); the tap cell is not counted
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sdm_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 11 ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
    - inverter_0 INVx2_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - inverter_1 INVx2_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - nand_0 NAND2x1_ASAP7_75t_SL
      + PLACED ( 3000 0 ) N ;
    - nand_1 NAND2x1_ASAP7_75t_SL + PLACED ( 4000 0 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
    - buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 6000 0 ) N ;
    - nor_0 NOR2x1_ASAP7_75t_R + PLACED ( 7000 0 ) N ;
    - flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 1000 270 ) FS ;
    - flop_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 3000 270 ) FS ;
    - flop_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 5000 270 ) FS ;
END COMPONENTS
END DESIGN
