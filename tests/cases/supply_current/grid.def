VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN supply_grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
VIAS 2 ;
    - via5_6_4000_4000_2_2_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 100 610 420  + ROWCOL 2 2  ;
    - via6_7_5000_5000_2_2_1960_1960 + VIARULE viagen67 + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ENCLOSURE 500 500 500 500  + ROWCOL 2 2  ;
END VIAS
COMPONENTS 2 ;
    - u_pad_vdd_west sg13g2_IOPadVdd + FIXED ( 140000 400000 ) FW ;
    - u_pad_vss_west sg13g2_IOPadVss + FIXED ( 140000 520000 ) FW ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * vdd ) + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 290000 440000 ) ( 340000 440000 )
      NEW TopMetal1 5000 + SHAPE RING ( 335000 350000 ) ( 335000 900000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 335000 440000 ) via6_7_5000_5000_2_2_1960_1960
      NEW Metal5 4000 + SHAPE STRIPE ( 335000 700000 ) ( 900000 700000 )
      NEW Metal5 0 + SHAPE STRIPE ( 335000 700000 ) via5_6_4000_4000_2_2_840_840 ;
    - VSS ( * vss ) + USE GROUND
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 314000 560000 ) ( 350000 560000 )
      NEW TopMetal1 5000 + SHAPE RING ( 345000 350000 ) ( 345000 900000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 314000 560000 ) via6_7_5000_5000_2_2_1960_1960
      NEW TopMetal1 0 + SHAPE STRIPE ( 345000 560000 ) via6_7_5000_5000_2_2_1960_1960 ;
END SPECIALNETS
END DESIGN
