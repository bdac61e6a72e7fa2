VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN euporie_swa ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 356352 239490 ) ;
BLOCKAGES 2 ;
    - LAYER M6 RECT ( 1984 0 ) ( 4128 239490 ) ;
    - PLACEMENT RECT ( 2700 2700 ) ( 4128 236790 ) ;
END BLOCKAGES
END DESIGN
