VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tcc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 92880 139320 ) ;
COMPONENTS 6 ;
    - u_tag_sram.u_macro fakeram_256x64 + FIXED ( 1080 88320 ) FS ;
    - u_context_sram0.u_macro fakeram_256x64 + FIXED ( 1080 46320 ) FS ;
    - u_context_sram1.u_macro fakeram_256x64 + FIXED ( 1080 4320 ) FS ;
    - u_context_sram2.u_macro fakeram_256x64 + FIXED ( 75060 88320 ) N ;
    - u_context_sram3.u_macro fakeram_256x64 + FIXED ( 75060 46320 ) N ;
    - u_request_sram.u_macro fakeram_256x64 + FIXED ( 75060 4320 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
      + PLACED ( 46452 139250 ) S ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
      + PLACED ( 40020 70 ) N ;
    - rsp_valid + NET rsp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
      + PLACED ( 42036 70 ) N ;
    - issue_valid + NET issue_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
      + PLACED ( 44052 139250 ) S ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ;
    - req_valid ( PIN req_valid ) ;
    - rsp_valid ( PIN rsp_valid ) ;
    - issue_valid ( PIN issue_valid ) ;
END NETS
END DESIGN
