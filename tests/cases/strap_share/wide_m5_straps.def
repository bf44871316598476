VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wide_m5_straps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 10800 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 335 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 335 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 335 BY 1 STEP 54 0 ;
TRACKS X 16 DO 315 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 168 STEP 64 LAYER M7 ;
TRACKS X 60 DO 420 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 168 STEP 64 LAYER M6 ;
TRACKS X 12 DO 420 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 225 STEP 48 LAYER M5 ;
TRACKS X 45 DO 560 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 225 STEP 48 LAYER M4 ;
COMPONENTS 0 ;
END COMPONENTS
PINS 0 ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 900 + SHAPE STRIPE ( 3000 1080 ) ( 3000 1890 )
      NEW M5 900 + SHAPE STRIPE ( 8000 1080 ) ( 8000 1890 )
      NEW M7 576 + SHAPE STRIPE ( 5000 1080 ) ( 5000 1890 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M5 900 + SHAPE STRIPE ( 5500 1080 ) ( 5500 1890 )
      NEW M5 900 + SHAPE STRIPE ( 10500 1080 ) ( 10500 1890 )
      NEW M5 900 + SHAPE STRIPE ( 15000 1080 ) ( 15000 1890 )
      NEW M7 576 + SHAPE STRIPE ( 12000 1080 ) ( 12000 1890 ) ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
