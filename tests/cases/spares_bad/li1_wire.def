VERSION 5.8 ;
DESIGN rx_lane ;
UNITS DISTANCE MICRONS 1000 ;
NETS 1 ;
    - spare_01_used ( spare_01_inv A ) ( spare_01_nand Y )
      + ROUTED met1 ( 398130 365330 ) ( 398130 370770 ) L1M1_PR
      NEW li1 ( 398130 365330 ) ( 402730 365330 ) ;
END NETS
END DESIGN
