VERSION 5.8 ;
DESIGN ctp_top ;
UNITS DISTANCE MICRONS 1000 ;
END DESIGN
