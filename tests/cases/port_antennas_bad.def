# Engine output whose driver joins the pin's met3 only through met4
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 487600 489600 ) ;
VIAS 0 ;
END VIAS
COMPONENTS 1 ;
    - output166 sky130_fd_sc_hd__buf_4 + SOURCE TIMING + PLACED ( 244260 350880 ) FS ;
END COMPONENTS
PINS 1 ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -500 ) ( 140 500 )
        + PLACED ( 46690 500 ) N ;
END PINS
NETS 1 ;
    - scan_out[1] ( PIN scan_out[1] ) ( output166 X ) + USE SIGNAL
      + ROUTED met2 ( 46690 340 0 ) ( * 1020 )
      NEW met3 ( 46690 1020 ) ( 237820 * )
      NEW met1 ( 242190 352070 ) ( 245410 * )
      NEW met3 ( 237820 331500 ) ( 242190 * )
      NEW met4 ( 237820 1020 ) ( * 331500 )
      NEW met2 ( 242190 331500 ) ( * 352070 )
      NEW met2 ( 46690 1020 ) M2M3_PR
      NEW met3 ( 237820 1020 ) M3M4_PR
      NEW met1 ( 242190 352070 ) M1M2_PR
      NEW li1 ( 245410 352070 ) L1M1_PR_MR
      NEW met3 ( 237820 331500 ) M3M4_PR
      NEW met2 ( 242190 331500 ) M2M3_PR ;
END NETS
END DESIGN
