VERSION 5.8 ;
DESIGN ctp_part ;
UNITS DISTANCE MICRONS 1000 ;
END DESIGN
