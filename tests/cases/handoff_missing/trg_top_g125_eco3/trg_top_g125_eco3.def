VERSION 5.8 ;
DESIGN trg_top ;
END DESIGN
