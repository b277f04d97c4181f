# A die 4.5 um narrower than the top's, on which the committed feed points of the bump map must not pass
VERSION 5.8 ;
DESIGN eq_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 419994 169560 ) ;
END DESIGN
