VERSION 5.8 ;
DESIGN tcc_slice ;
DIEAREA ( 0 0 ) ( 92880
