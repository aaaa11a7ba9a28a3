VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN monywa_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2568480 1712340 ) ;
ROW ROW_0 CoreSite 22560 257320 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 22560 1456420 N DO 100 BY 1 STEP 480 0 ;
REGIONS 2 ;
    - core0 ( 22560 15120 ) ( 1182880 1697220 ) ;
    - core1 ( 1384800 15120 ) ( 2545920 1697220 ) ;
END REGIONS
COMPONENTS 15 ;
    - u_core0.u_dcache.u_check_ram.u_macro RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 946080 15120 ) FS ;
    - u_core0.u_dcache.u_data_ram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 146880 15120 ) FS ;
    - u_core0.u_dcache.u_tag_ram.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 22560 15120 ) W ;
    - u_core0.u_icache.u_check_ram.u_macro RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 946080 1505700 ) N ;
    - u_core0.u_icache.u_data_ram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 146880 1505700 ) N ;
    - u_core0.u_icache.u_tag_ram.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 22560 912660 ) N ;
    - u_core1.u_dcache.u_check_ram.u_macro RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 1384800 15120 ) FS ;
    - u_core1.u_dcache.u_data_ram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1636800 15120 ) FS ;
    - u_core1.u_dcache.u_tag_ram.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 2481120 15120 ) E ;
    - u_core1.u_icache.u_check_ram.u_macro RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 1384800 1505700 ) N ;
    - u_core1.u_icache.u_data_ram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1636800 1505700 ) N ;
    - u_core1.u_icache.u_tag_ram.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 2481120 912660 ) E ;
    - u_core0.u_fetch.u_pc.main_q[0] sg13g2_sdfrbpq_1 + PLACED ( 200160 400680 ) N ;
    - u_core1.u_fetch.u_pc.main_q[0] sg13g2_dfrbpq_1 + PLACED ( 2000160 400680 ) N ;
    - scan_buffer sg13g2_buf_4 + PLACED ( 1280160 400680 ) N ;
END COMPONENTS
PINS 3 ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 0 ) ( 100 200 ) + FIXED ( 1284240 0 ) N ;
    - mem_req_valid + NET mem_req_valid + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 0 ) ( 100 200 ) + FIXED ( 1290240 0 ) N ;
    - fabric_in[0] + NET fabric_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -100 -100 ) ( 100 100 ) + FIXED ( 0 856170 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 30000 15120 ) ( 30000 1697220 )
      NEW Metal5 2200 + SHAPE STRIPE ( 30000 200000 ) ( 900000 200000 ) ;
END SPECIALNETS
NETS 2 ;
    - scan_en ( PIN scan_en ) ( scan_buffer A ) ;
    - scan_en_buffered ( scan_buffer X ) ( u_core0.u_fetch.u_pc.main_q[0] SCE ) ;
END NETS
GROUPS 2 ;
    - core0 u_core0.u_fetch.u_pc.main_q[0] + REGION core0 ;
    - core1 u_core1.u_fetch.u_pc.main_q[0] + REGION core1 ;
END GROUPS
END DESIGN
