VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN floorplan_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 356864 222976 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 6568 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 220536 N DO 6568 BY 1 STEP 54 0 ;
COMPONENTS 0 ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
