VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tnr_ref ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000320 971460 ) ;
ROW ROW_0 CoreSite 718080 400680 FS DO 578 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 718080 404460 N DO 578 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 718080 408240 FS DO 578 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 718080 412020 N DO 578 BY 1 STEP 480 0 ;
ROW ROW_HALO CoreSite 4800 766080 N DO 100 BY 1 STEP 480 0 ;
COMPONENTS 17 ;
    - g_bank\[0\].u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 4800 830710 ) N ;
    - g_bank\[1\].u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 4800 623740 ) N ;
    - g_bank\[2\].u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 4800 210750 ) N ;
    - g_bank\[3\].u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 4800 3780 ) FS ;
    - halo_buffer sg13g2_buf_1 + PLACED ( 712000 700000 ) N ;
    - data_q\[0\] sg13g2_sdfrbpq_1 + PLACED ( 720000 400680 ) FS ;
    - data_q\[1\] sg13g2_sdfrbpq_1 + PLACED ( 729600 400680 ) FS ;
    - data_q\[2\] sg13g2_sdfrbpq_1 + PLACED ( 739200 400680 ) FS ;
    - data_q\[3\] sg13g2_sdfrbpq_1 + PLACED ( 748800 400680 ) FS ;
    - data_q\[4\] sg13g2_sdfrbpq_1 + PLACED ( 758400 400680 ) FS ;
    - data_q\[5\] sg13g2_sdfrbpq_1 + PLACED ( 768000 400680 ) FS ;
    - data_q\[6\] sg13g2_sdfrbpq_1 + PLACED ( 777600 400680 ) FS ;
    - data_q\[7\] sg13g2_sdfrbpq_1 + PLACED ( 787200 400680 ) FS ;
    - data_q\[8\] sg13g2_sdfrbpq_1 + PLACED ( 796800 400680 ) FS ;
    - data_q\[9\] sg13g2_sdfrbpq_1 + PLACED ( 806400 400680 ) FS ;
    - u_reset_sync.stages\[0\] sg13g2_sdfrbpq_1 + PLACED ( 820000 404460 ) N ;
    - u_reset_sync.stages\[1\] sg13g2_sdfrbpq_1 + PLACED ( 830000 404460 ) N ;
END COMPONENTS
PINS 11 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 300000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 999820 20000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 999820 40000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 999820 60000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -500 -100 ) ( 500 100 )
        + FIXED ( 999820 39160 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 999820 60840 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 999820 38320 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 999820 61680 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 999820 37480 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 999820 62520 ) N ;
    - VDD + NET VDD + DIRECTION INPUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -500 -100 ) ( 500 100 )
        + FIXED ( 20000 485730 ) N ;
END PINS
NETS 5 ;
    - scan_en ( PIN scan_en ) ( data_q\[0\] SCE ) ( data_q\[1\] SCE ) ( data_q\[2\] SCE ) ( data_q\[3\] SCE ) ( data_q\[4\] SCE ) ( data_q\[5\] SCE ) ( data_q\[6\] SCE ) ( data_q\[7\] SCE ) ( data_q\[8\] SCE ) ( data_q\[9\] SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( data_q\[0\] SCD ) + USE SIGNAL ;
    - q0 ( data_q\[0\] Q ) ( data_q\[1\] SCD ) + USE SIGNAL ;
    - q1 ( data_q\[1\] Q ) ( u_reset_sync.stages\[0\] SCD ) + USE SIGNAL ;
    - scan_out[0] ( u_reset_sync.stages\[0\] Q ) ( u_reset_sync.stages\[1\] D ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
