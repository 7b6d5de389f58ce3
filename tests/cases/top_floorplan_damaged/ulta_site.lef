VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ulta_site
  FOREIGN ulta_site 0 0 ;
  CLASS BLOCK ;
  SIZE 877.44 BY 733.32 ;
  PIN cfg_delay[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 291.8 877.44 292 ;
    END
  END cfg_delay[0]
  PIN cfg_delay[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 295.58 877.44 295.78 ;
    END
  END cfg_delay[1]
  PIN cfg_delay[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 299.36 877.44 299.56 ;
    END
  END cfg_delay[2]
  PIN cfg_delay[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 303.14 877.44 303.34 ;
    END
  END cfg_delay[3]
  PIN cfg_delay[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 306.92 877.44 307.12 ;
    END
  END cfg_delay[4]
  PIN cfg_delay[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 310.7 877.44 310.9 ;
    END
  END cfg_delay[5]
  PIN cfg_delay[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 314.48 877.44 314.68 ;
    END
  END cfg_delay[6]
  PIN cfg_delay[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 318.26 877.44 318.46 ;
    END
  END cfg_delay[7]
  PIN cfg_delay[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 322.04 877.44 322.24 ;
    END
  END cfg_delay[8]
  PIN cfg_enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 325.82 877.44 326.02 ;
    END
  END cfg_enable
  PIN cfg_frac[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 329.6 877.44 329.8 ;
    END
  END cfg_frac[0]
  PIN cfg_frac[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 367.4 877.44 367.6 ;
    END
  END cfg_frac[10]
  PIN cfg_frac[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 371.18 877.44 371.38 ;
    END
  END cfg_frac[11]
  PIN cfg_frac[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 374.96 877.44 375.16 ;
    END
  END cfg_frac[12]
  PIN cfg_frac[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 378.74 877.44 378.94 ;
    END
  END cfg_frac[13]
  PIN cfg_frac[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 382.52 877.44 382.72 ;
    END
  END cfg_frac[14]
  PIN cfg_frac[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 386.3 877.44 386.5 ;
    END
  END cfg_frac[15]
  PIN cfg_frac[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 333.38 877.44 333.58 ;
    END
  END cfg_frac[1]
  PIN cfg_frac[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 337.16 877.44 337.36 ;
    END
  END cfg_frac[2]
  PIN cfg_frac[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 340.94 877.44 341.14 ;
    END
  END cfg_frac[3]
  PIN cfg_frac[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 344.72 877.44 344.92 ;
    END
  END cfg_frac[4]
  PIN cfg_frac[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 348.5 877.44 348.7 ;
    END
  END cfg_frac[5]
  PIN cfg_frac[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 352.28 877.44 352.48 ;
    END
  END cfg_frac[6]
  PIN cfg_frac[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 356.06 877.44 356.26 ;
    END
  END cfg_frac[7]
  PIN cfg_frac[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 359.84 877.44 360.04 ;
    END
  END cfg_frac[8]
  PIN cfg_frac[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 363.62 877.44 363.82 ;
    END
  END cfg_frac[9]
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 265.34 877.44 265.54 ;
    END
  END clk_core
  PIN lane_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 31.4 877.44 31.6 ;
    END
  END lane_data[0]
  PIN lane_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 69.2 877.44 69.4 ;
    END
  END lane_data[10]
  PIN lane_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 72.98 877.44 73.18 ;
    END
  END lane_data[11]
  PIN lane_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 76.76 877.44 76.96 ;
    END
  END lane_data[12]
  PIN lane_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 80.54 877.44 80.74 ;
    END
  END lane_data[13]
  PIN lane_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 84.32 877.44 84.52 ;
    END
  END lane_data[14]
  PIN lane_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 88.1 877.44 88.3 ;
    END
  END lane_data[15]
  PIN lane_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 35.18 877.44 35.38 ;
    END
  END lane_data[1]
  PIN lane_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 38.96 877.44 39.16 ;
    END
  END lane_data[2]
  PIN lane_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 42.74 877.44 42.94 ;
    END
  END lane_data[3]
  PIN lane_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 46.52 877.44 46.72 ;
    END
  END lane_data[4]
  PIN lane_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 50.3 877.44 50.5 ;
    END
  END lane_data[5]
  PIN lane_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 54.08 877.44 54.28 ;
    END
  END lane_data[6]
  PIN lane_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 57.86 877.44 58.06 ;
    END
  END lane_data[7]
  PIN lane_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 61.64 877.44 61.84 ;
    END
  END lane_data[8]
  PIN lane_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 65.42 877.44 65.62 ;
    END
  END lane_data[9]
  PIN lane_err
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 91.88 877.44 92.08 ;
    END
  END lane_err
  PIN lane_k[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 95.66 877.44 95.86 ;
    END
  END lane_k[0]
  PIN lane_k[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 99.44 877.44 99.64 ;
    END
  END lane_k[1]
  PIN lane_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 103.22 877.44 103.42 ;
    END
  END lane_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 261.56 877.44 261.76 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 269.12 877.44 269.32 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 276.68 877.44 276.88 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 280.46 877.44 280.66 ;
    END
  END scan_in[1]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 272.9 877.44 273.1 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 284.24 877.44 284.44 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 288.02 877.44 288.22 ;
    END
  END scan_out[1]
  PIN smp_ant
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 435.02 877.44 435.22 ;
    END
  END smp_ant
  PIN smp_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 438.8 877.44 439 ;
    END
  END smp_data[0]
  PIN smp_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 476.6 877.44 476.8 ;
    END
  END smp_data[10]
  PIN smp_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 480.38 877.44 480.58 ;
    END
  END smp_data[11]
  PIN smp_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 484.16 877.44 484.36 ;
    END
  END smp_data[12]
  PIN smp_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 487.94 877.44 488.14 ;
    END
  END smp_data[13]
  PIN smp_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 491.72 877.44 491.92 ;
    END
  END smp_data[14]
  PIN smp_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 495.5 877.44 495.7 ;
    END
  END smp_data[15]
  PIN smp_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 442.58 877.44 442.78 ;
    END
  END smp_data[1]
  PIN smp_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 446.36 877.44 446.56 ;
    END
  END smp_data[2]
  PIN smp_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 450.14 877.44 450.34 ;
    END
  END smp_data[3]
  PIN smp_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 453.92 877.44 454.12 ;
    END
  END smp_data[4]
  PIN smp_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 457.7 877.44 457.9 ;
    END
  END smp_data[5]
  PIN smp_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 461.48 877.44 461.68 ;
    END
  END smp_data[6]
  PIN smp_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 465.26 877.44 465.46 ;
    END
  END smp_data[7]
  PIN smp_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 469.04 877.44 469.24 ;
    END
  END smp_data[8]
  PIN smp_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 472.82 877.44 473.02 ;
    END
  END smp_data[9]
  PIN smp_frame
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 499.28 877.44 499.48 ;
    END
  END smp_frame
  PIN smp_q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 503.06 877.44 503.26 ;
    END
  END smp_q
  PIN smp_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 506.84 877.44 507.04 ;
    END
  END smp_valid
  PIN smp_zero
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 510.62 877.44 510.82 ;
    END
  END smp_zero
  PIN sts_crc_error
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 419.9 877.44 420.1 ;
    END
  END sts_crc_error
  PIN sts_lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 423.68 877.44 423.88 ;
    END
  END sts_lock
  PIN sts_overrun
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 427.46 877.44 427.66 ;
    END
  END sts_overrun
  PIN sts_underrun
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 431.24 877.44 431.44 ;
    END
  END sts_underrun
  PIN tl_tick
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 136.82 877.44 137.02 ;
    END
  END tl_tick
  PIN tl_value[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 140.6 877.44 140.8 ;
    END
  END tl_value[0]
  PIN tl_value[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 178.4 877.44 178.6 ;
    END
  END tl_value[10]
  PIN tl_value[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 182.18 877.44 182.38 ;
    END
  END tl_value[11]
  PIN tl_value[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 185.96 877.44 186.16 ;
    END
  END tl_value[12]
  PIN tl_value[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 189.74 877.44 189.94 ;
    END
  END tl_value[13]
  PIN tl_value[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 193.52 877.44 193.72 ;
    END
  END tl_value[14]
  PIN tl_value[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 197.3 877.44 197.5 ;
    END
  END tl_value[15]
  PIN tl_value[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 201.08 877.44 201.28 ;
    END
  END tl_value[16]
  PIN tl_value[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 204.86 877.44 205.06 ;
    END
  END tl_value[17]
  PIN tl_value[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 208.64 877.44 208.84 ;
    END
  END tl_value[18]
  PIN tl_value[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 212.42 877.44 212.62 ;
    END
  END tl_value[19]
  PIN tl_value[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 144.38 877.44 144.58 ;
    END
  END tl_value[1]
  PIN tl_value[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 216.2 877.44 216.4 ;
    END
  END tl_value[20]
  PIN tl_value[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 219.98 877.44 220.18 ;
    END
  END tl_value[21]
  PIN tl_value[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 223.76 877.44 223.96 ;
    END
  END tl_value[22]
  PIN tl_value[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 227.54 877.44 227.74 ;
    END
  END tl_value[23]
  PIN tl_value[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 231.32 877.44 231.52 ;
    END
  END tl_value[24]
  PIN tl_value[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 235.1 877.44 235.3 ;
    END
  END tl_value[25]
  PIN tl_value[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 238.88 877.44 239.08 ;
    END
  END tl_value[26]
  PIN tl_value[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 242.66 877.44 242.86 ;
    END
  END tl_value[27]
  PIN tl_value[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 246.44 877.44 246.64 ;
    END
  END tl_value[28]
  PIN tl_value[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 250.22 877.44 250.42 ;
    END
  END tl_value[29]
  PIN tl_value[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 148.16 877.44 148.36 ;
    END
  END tl_value[2]
  PIN tl_value[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 254 877.44 254.2 ;
    END
  END tl_value[30]
  PIN tl_value[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 257.78 877.44 257.98 ;
    END
  END tl_value[31]
  PIN tl_value[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 151.94 877.44 152.14 ;
    END
  END tl_value[3]
  PIN tl_value[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 155.72 877.44 155.92 ;
    END
  END tl_value[4]
  PIN tl_value[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 159.5 877.44 159.7 ;
    END
  END tl_value[5]
  PIN tl_value[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 163.28 877.44 163.48 ;
    END
  END tl_value[6]
  PIN tl_value[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 167.06 877.44 167.26 ;
    END
  END tl_value[7]
  PIN tl_value[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  876.44 170.84 877.44 171.04 ;
    END
  END tl_value[8]
  PIN tl_value[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  876.44 174.62 877.44 174.82 ;
    END
  END tl_value[9]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  854.18 10.71 856.38 722.2 ;
        RECT  778.58 10.71 780.78 722.2 ;
        RECT  702.98 10.71 705.18 722.2 ;
        RECT  627.38 10.71 629.58 722.2 ;
        RECT  551.78 10.71 553.98 722.2 ;
        RECT  476.18 10.71 478.38 722.2 ;
        RECT  400.58 10.71 402.78 722.2 ;
        RECT  324.98 10.71 327.18 722.2 ;
        RECT  249.38 10.71 251.58 722.2 ;
        RECT  173.78 10.71 175.98 722.2 ;
        RECT  98.18 10.71 100.38 722.2 ;
        RECT  22.58 10.71 24.78 722.2 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  816.38 11.12 818.58 722.2 ;
        RECT  740.78 11.12 742.98 722.2 ;
        RECT  665.18 11.12 667.38 722.2 ;
        RECT  589.58 11.12 591.78 722.2 ;
        RECT  513.98 11.12 516.18 722.2 ;
        RECT  438.38 11.12 440.58 722.2 ;
        RECT  362.78 11.12 364.98 722.2 ;
        RECT  287.18 11.12 289.38 722.2 ;
        RECT  211.58 11.12 213.78 722.2 ;
        RECT  135.98 11.12 138.18 722.2 ;
        RECT  60.38 11.12 62.58 722.2 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  10.08 10.71 877.44 722.2 ;
    LAYER Metal2 ;
     RECT  10.08 10.71 877.44 722.2 ;
    LAYER Metal3 ;
     RECT  10.08 10.71 877.44 722.2 ;
    LAYER Metal4 ;
     RECT  10.08 10.71 877.44 722.2 ;
    LAYER Metal5 ;
     RECT  10.08 10.71 877.44 722.2 ;
    LAYER TopMetal1 ;
     RECT  10.08 10.71 877.44 722.2 ;
  END
END ulta_site
END LIBRARY
