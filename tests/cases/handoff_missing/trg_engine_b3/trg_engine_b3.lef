VERSION 5.8 ;
MACRO trg_engine
END trg_engine
END LIBRARY
