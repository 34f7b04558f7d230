# Planted LEF that defines the withdrawn shape
VERSION 5.7 ;
MACRO RM_IHPSG13_2P_1024x32_c2_bm_bist
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
END RM_IHPSG13_2P_1024x32_c2_bm_bist
END LIBRARY
