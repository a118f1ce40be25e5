VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cmt_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 414126 632340 ) ;
COMPONENTS 8 ;
    - u_bank_0 cmt_bank + FIXED ( 4968 9216 ) N ;
    - u_bank_1 cmt_bank + FIXED ( 263088 9216 ) FN ;
    - u_bank_2 cmt_bank + FIXED ( 4968 165120 ) N ;
    - u_bank_3 cmt_bank + FIXED ( 263088 165120 ) S ;
    - g_row_2.u_bank_4 cmt_bank + FIXED ( 4968 321024 ) N ;
    - g_row_2.u_bank_5 cmt_bank + FIXED ( 263088 321024 ) FN ;
    - g_row_3.u_bank_6 cmt_bank + FIXED ( 4968 476928 ) N ;
    - g_row_3.u_bank_7 cmt_bank + FIXED ( 263088 476928 ) FN ;
END COMPONENTS
END DESIGN
