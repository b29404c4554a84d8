VERSION 5.8 ;
MACRO trg_top
END trg_top
END LIBRARY
