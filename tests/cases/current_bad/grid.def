VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pauridia_spc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
VIAS 1 ;
    - via1_2_4000_440_1_10_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 10  ;
END VIAS
COMPONENTS 0 ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10080 15120 ) ( 189920 15120 )
      NEW Metal2 4000 + SHAPE STRIPE ( 85080 11340 ) ( 85080 90000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 85080 11340 ) ( 85080 90000 )
      NEW Metal1 0 + SHAPE STRIPE ( 85080 15120 ) via1_2_4000_440_1_10_410_410 ;
END SPECIALNETS
END DESIGN
