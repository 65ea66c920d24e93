VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
NETS 0 ;
END NETS
END DESIGN
