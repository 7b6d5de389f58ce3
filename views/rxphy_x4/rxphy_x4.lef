# ============================================================================
# rxphy_x4.lef: abstract of the four-lane receive PHY
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rxphy_x4
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN rxphy_x4 0 0 ;
  SIZE 700 BY 450 ;
  SYMMETRY X Y ;
  PIN rxd[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 205.79 449 206.05 450 ;
    END
  END rxd[0]
  PIN rxd[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 208.67 449 208.93 450 ;
    END
  END rxd[1]
  PIN rxd[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 211.55 449 211.81 450 ;
    END
  END rxd[2]
  PIN rxd[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 214.43 449 214.69 450 ;
    END
  END rxd[3]
  PIN rxd[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 217.31 449 217.57 450 ;
    END
  END rxd[4]
  PIN rxd[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 220.19 449 220.45 450 ;
    END
  END rxd[5]
  PIN rxd[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 223.07 449 223.33 450 ;
    END
  END rxd[6]
  PIN rxd[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 225.95 449 226.21 450 ;
    END
  END rxd[7]
  PIN rxd[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 228.83 449 229.09 450 ;
    END
  END rxd[8]
  PIN rxd[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 231.71 449 231.97 450 ;
    END
  END rxd[9]
  PIN rxd[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 234.59 449 234.85 450 ;
    END
  END rxd[10]
  PIN rxd[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 237.47 449 237.73 450 ;
    END
  END rxd[11]
  PIN rxd[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 240.35 449 240.61 450 ;
    END
  END rxd[12]
  PIN rxd[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 243.23 449 243.49 450 ;
    END
  END rxd[13]
  PIN rxd[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 246.11 449 246.37 450 ;
    END
  END rxd[14]
  PIN rxd[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 248.99 449 249.25 450 ;
    END
  END rxd[15]
  PIN rxk[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 251.87 449 252.13 450 ;
    END
  END rxk[0]
  PIN rxk[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 254.75 449 255.01 450 ;
    END
  END rxk[1]
  PIN rxv[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 257.63 449 257.89 450 ;
    END
  END rxv[0]
  PIN rxe[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 260.51 449 260.77 450 ;
    END
  END rxe[0]
  PIN ctl[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 263.39 449 263.65 450 ;
    END
  END ctl[0]
  PIN ctl[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 266.27 449 266.53 450 ;
    END
  END ctl[1]
  PIN ctl[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 269.15 449 269.41 450 ;
    END
  END ctl[2]
  PIN ctl[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 272.03 449 272.29 450 ;
    END
  END ctl[3]
  PIN ctl[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 274.91 449 275.17 450 ;
    END
  END ctl[4]
  PIN rxd[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 277.79 449 278.05 450 ;
    END
  END rxd[16]
  PIN rxd[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 280.67 449 280.93 450 ;
    END
  END rxd[17]
  PIN rxd[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 283.55 449 283.81 450 ;
    END
  END rxd[18]
  PIN rxd[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 286.43 449 286.69 450 ;
    END
  END rxd[19]
  PIN rxd[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 289.31 449 289.57 450 ;
    END
  END rxd[20]
  PIN rxd[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 292.19 449 292.45 450 ;
    END
  END rxd[21]
  PIN rxd[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 295.07 449 295.33 450 ;
    END
  END rxd[22]
  PIN rxd[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 297.95 449 298.21 450 ;
    END
  END rxd[23]
  PIN rxd[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 300.83 449 301.09 450 ;
    END
  END rxd[24]
  PIN rxd[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 303.71 449 303.97 450 ;
    END
  END rxd[25]
  PIN rxd[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 306.59 449 306.85 450 ;
    END
  END rxd[26]
  PIN rxd[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 309.47 449 309.73 450 ;
    END
  END rxd[27]
  PIN rxd[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 312.35 449 312.61 450 ;
    END
  END rxd[28]
  PIN rxd[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 315.23 449 315.49 450 ;
    END
  END rxd[29]
  PIN rxd[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 318.11 449 318.37 450 ;
    END
  END rxd[30]
  PIN rxd[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 320.99 449 321.25 450 ;
    END
  END rxd[31]
  PIN rxk[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 323.87 449 324.13 450 ;
    END
  END rxk[2]
  PIN rxk[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 326.75 449 327.01 450 ;
    END
  END rxk[3]
  PIN rxv[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 329.63 449 329.89 450 ;
    END
  END rxv[1]
  PIN rxe[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 332.51 449 332.77 450 ;
    END
  END rxe[1]
  PIN ctl[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 335.39 449 335.65 450 ;
    END
  END ctl[5]
  PIN ctl[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 338.27 449 338.53 450 ;
    END
  END ctl[6]
  PIN ctl[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 341.15 449 341.41 450 ;
    END
  END ctl[7]
  PIN ctl[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 344.03 449 344.29 450 ;
    END
  END ctl[8]
  PIN ctl[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 346.91 449 347.17 450 ;
    END
  END ctl[9]
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 349.79 449 350.05 450 ;
    END
  END clk
  PIN rxd[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 352.67 449 352.93 450 ;
    END
  END rxd[32]
  PIN rxd[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 355.55 449 355.81 450 ;
    END
  END rxd[33]
  PIN rxd[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 358.43 449 358.69 450 ;
    END
  END rxd[34]
  PIN rxd[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 361.31 449 361.57 450 ;
    END
  END rxd[35]
  PIN rxd[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 364.19 449 364.45 450 ;
    END
  END rxd[36]
  PIN rxd[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 367.07 449 367.33 450 ;
    END
  END rxd[37]
  PIN rxd[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 369.95 449 370.21 450 ;
    END
  END rxd[38]
  PIN rxd[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 372.83 449 373.09 450 ;
    END
  END rxd[39]
  PIN rxd[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 375.71 449 375.97 450 ;
    END
  END rxd[40]
  PIN rxd[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 378.59 449 378.85 450 ;
    END
  END rxd[41]
  PIN rxd[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 381.47 449 381.73 450 ;
    END
  END rxd[42]
  PIN rxd[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 384.35 449 384.61 450 ;
    END
  END rxd[43]
  PIN rxd[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 387.23 449 387.49 450 ;
    END
  END rxd[44]
  PIN rxd[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 390.11 449 390.37 450 ;
    END
  END rxd[45]
  PIN rxd[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 392.99 449 393.25 450 ;
    END
  END rxd[46]
  PIN rxd[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 395.87 449 396.13 450 ;
    END
  END rxd[47]
  PIN rxk[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 398.75 449 399.01 450 ;
    END
  END rxk[4]
  PIN rxk[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 401.63 449 401.89 450 ;
    END
  END rxk[5]
  PIN rxv[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 404.51 449 404.77 450 ;
    END
  END rxv[2]
  PIN rxe[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 407.39 449 407.65 450 ;
    END
  END rxe[2]
  PIN ctl[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 410.27 449 410.53 450 ;
    END
  END ctl[10]
  PIN ctl[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 413.15 449 413.41 450 ;
    END
  END ctl[11]
  PIN ctl[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 416.03 449 416.29 450 ;
    END
  END ctl[12]
  PIN ctl[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 418.91 449 419.17 450 ;
    END
  END ctl[13]
  PIN ctl[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 421.79 449 422.05 450 ;
    END
  END ctl[14]
  PIN rxd[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 424.67 449 424.93 450 ;
    END
  END rxd[48]
  PIN rxd[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 427.55 449 427.81 450 ;
    END
  END rxd[49]
  PIN rxd[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 430.43 449 430.69 450 ;
    END
  END rxd[50]
  PIN rxd[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 433.31 449 433.57 450 ;
    END
  END rxd[51]
  PIN rxd[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 436.19 449 436.45 450 ;
    END
  END rxd[52]
  PIN rxd[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 439.07 449 439.33 450 ;
    END
  END rxd[53]
  PIN rxd[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 441.95 449 442.21 450 ;
    END
  END rxd[54]
  PIN rxd[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 444.83 449 445.09 450 ;
    END
  END rxd[55]
  PIN rxd[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 447.71 449 447.97 450 ;
    END
  END rxd[56]
  PIN rxd[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 450.59 449 450.85 450 ;
    END
  END rxd[57]
  PIN rxd[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 453.47 449 453.73 450 ;
    END
  END rxd[58]
  PIN rxd[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 456.35 449 456.61 450 ;
    END
  END rxd[59]
  PIN rxd[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 459.23 449 459.49 450 ;
    END
  END rxd[60]
  PIN rxd[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 462.11 449 462.37 450 ;
    END
  END rxd[61]
  PIN rxd[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 464.99 449 465.25 450 ;
    END
  END rxd[62]
  PIN rxd[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 467.87 449 468.13 450 ;
    END
  END rxd[63]
  PIN rxk[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 470.75 449 471.01 450 ;
    END
  END rxk[6]
  PIN rxk[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 473.63 449 473.89 450 ;
    END
  END rxk[7]
  PIN rxv[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 476.51 449 476.77 450 ;
    END
  END rxv[3]
  PIN rxe[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.8 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 479.39 449 479.65 450 ;
    END
  END rxe[3]
  PIN ctl[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 482.27 449 482.53 450 ;
    END
  END ctl[15]
  PIN ctl[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 485.15 449 485.41 450 ;
    END
  END ctl[16]
  PIN ctl[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 488.03 449 488.29 450 ;
    END
  END ctl[17]
  PIN ctl[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 490.91 449 491.17 450 ;
    END
  END ctl[18]
  PIN ctl[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 493.79 449 494.05 450 ;
    END
  END ctl[19]
  PIN rx_p[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.5 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 194.86 0 195.86 1.5 ;
    END
  END rx_p[0]
  PIN rx_n[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.5 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 204.46 0 205.46 1.5 ;
    END
  END rx_n[0]
  PIN rx_p[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.5 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 294.7 0 295.7 1.5 ;
    END
  END rx_p[1]
  PIN rx_n[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.5 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 304.3 0 305.3 1.5 ;
    END
  END rx_n[1]
  PIN rx_p[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.5 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 394.54 0 395.54 1.5 ;
    END
  END rx_p[2]
  PIN rx_n[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.5 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 404.14 0 405.14 1.5 ;
    END
  END rx_n[2]
  PIN rx_p[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.5 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 494.86 0 495.86 1.5 ;
    END
  END rx_p[3]
  PIN rx_n[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.5 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 504.46 0 505.46 1.5 ;
    END
  END rx_n[3]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT 0 250 700 260 ;
        RECT 0 330 700 340 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT 0 290 700 300 ;
        RECT 0 370 700 380 ;
    END
  END VSS
  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT 0 30 700 50 ;
        RECT 0 150 700 170 ;
    END
  END VDDA
  OBS
    LAYER Metal1 ;
      RECT 0 0 700 450 ;
    LAYER Metal2 ;
      RECT 0 1.85 700 448.65 ;
      RECT 0 448.65 205.44 450 ;
      RECT 206.4 448.65 208.32 450 ;
      RECT 209.28 448.65 211.2 450 ;
      RECT 212.16 448.65 214.08 450 ;
      RECT 215.04 448.65 216.96 450 ;
      RECT 217.92 448.65 219.84 450 ;
      RECT 220.8 448.65 222.72 450 ;
      RECT 223.68 448.65 225.6 450 ;
      RECT 226.56 448.65 228.48 450 ;
      RECT 229.44 448.65 231.36 450 ;
      RECT 232.32 448.65 234.24 450 ;
      RECT 235.2 448.65 237.12 450 ;
      RECT 238.08 448.65 240 450 ;
      RECT 240.96 448.65 242.88 450 ;
      RECT 243.84 448.65 245.76 450 ;
      RECT 246.72 448.65 248.64 450 ;
      RECT 249.6 448.65 251.52 450 ;
      RECT 252.48 448.65 254.4 450 ;
      RECT 255.36 448.65 257.28 450 ;
      RECT 258.24 448.65 260.16 450 ;
      RECT 261.12 448.65 263.04 450 ;
      RECT 264 448.65 265.92 450 ;
      RECT 266.88 448.65 268.8 450 ;
      RECT 269.76 448.65 271.68 450 ;
      RECT 272.64 448.65 274.56 450 ;
      RECT 275.52 448.65 277.44 450 ;
      RECT 278.4 448.65 280.32 450 ;
      RECT 281.28 448.65 283.2 450 ;
      RECT 284.16 448.65 286.08 450 ;
      RECT 287.04 448.65 288.96 450 ;
      RECT 289.92 448.65 291.84 450 ;
      RECT 292.8 448.65 294.72 450 ;
      RECT 295.68 448.65 297.6 450 ;
      RECT 298.56 448.65 300.48 450 ;
      RECT 301.44 448.65 303.36 450 ;
      RECT 304.32 448.65 306.24 450 ;
      RECT 307.2 448.65 309.12 450 ;
      RECT 310.08 448.65 312 450 ;
      RECT 312.96 448.65 314.88 450 ;
      RECT 315.84 448.65 317.76 450 ;
      RECT 318.72 448.65 320.64 450 ;
      RECT 321.6 448.65 323.52 450 ;
      RECT 324.48 448.65 326.4 450 ;
      RECT 327.36 448.65 329.28 450 ;
      RECT 330.24 448.65 332.16 450 ;
      RECT 333.12 448.65 335.04 450 ;
      RECT 336 448.65 337.92 450 ;
      RECT 338.88 448.65 340.8 450 ;
      RECT 341.76 448.65 343.68 450 ;
      RECT 344.64 448.65 346.56 450 ;
      RECT 347.52 448.65 349.44 450 ;
      RECT 350.4 448.65 352.32 450 ;
      RECT 353.28 448.65 355.2 450 ;
      RECT 356.16 448.65 358.08 450 ;
      RECT 359.04 448.65 360.96 450 ;
      RECT 361.92 448.65 363.84 450 ;
      RECT 364.8 448.65 366.72 450 ;
      RECT 367.68 448.65 369.6 450 ;
      RECT 370.56 448.65 372.48 450 ;
      RECT 373.44 448.65 375.36 450 ;
      RECT 376.32 448.65 378.24 450 ;
      RECT 379.2 448.65 381.12 450 ;
      RECT 382.08 448.65 384 450 ;
      RECT 384.96 448.65 386.88 450 ;
      RECT 387.84 448.65 389.76 450 ;
      RECT 390.72 448.65 392.64 450 ;
      RECT 393.6 448.65 395.52 450 ;
      RECT 396.48 448.65 398.4 450 ;
      RECT 399.36 448.65 401.28 450 ;
      RECT 402.24 448.65 404.16 450 ;
      RECT 405.12 448.65 407.04 450 ;
      RECT 408 448.65 409.92 450 ;
      RECT 410.88 448.65 412.8 450 ;
      RECT 413.76 448.65 415.68 450 ;
      RECT 416.64 448.65 418.56 450 ;
      RECT 419.52 448.65 421.44 450 ;
      RECT 422.4 448.65 424.32 450 ;
      RECT 425.28 448.65 427.2 450 ;
      RECT 428.16 448.65 430.08 450 ;
      RECT 431.04 448.65 432.96 450 ;
      RECT 433.92 448.65 435.84 450 ;
      RECT 436.8 448.65 438.72 450 ;
      RECT 439.68 448.65 441.6 450 ;
      RECT 442.56 448.65 444.48 450 ;
      RECT 445.44 448.65 447.36 450 ;
      RECT 448.32 448.65 450.24 450 ;
      RECT 451.2 448.65 453.12 450 ;
      RECT 454.08 448.65 456 450 ;
      RECT 456.96 448.65 458.88 450 ;
      RECT 459.84 448.65 461.76 450 ;
      RECT 462.72 448.65 464.64 450 ;
      RECT 465.6 448.65 467.52 450 ;
      RECT 468.48 448.65 470.4 450 ;
      RECT 471.36 448.65 473.28 450 ;
      RECT 474.24 448.65 476.16 450 ;
      RECT 477.12 448.65 479.04 450 ;
      RECT 480 448.65 481.92 450 ;
      RECT 482.88 448.65 484.8 450 ;
      RECT 485.76 448.65 487.68 450 ;
      RECT 488.64 448.65 490.56 450 ;
      RECT 491.52 448.65 493.44 450 ;
      RECT 494.4 448.65 700 450 ;
      RECT 0 0 194.51 1.85 ;
      RECT 196.21 0 204.11 1.85 ;
      RECT 205.81 0 294.35 1.85 ;
      RECT 296.05 0 303.95 1.85 ;
      RECT 305.65 0 394.19 1.85 ;
      RECT 395.89 0 403.79 1.85 ;
      RECT 405.49 0 494.51 1.85 ;
      RECT 496.21 0 504.11 1.85 ;
      RECT 505.81 0 700 1.85 ;
    LAYER Metal3 ;
      RECT 0 1.85 700 448.65 ;
      RECT 0 448.65 205.44 450 ;
      RECT 206.4 448.65 208.32 450 ;
      RECT 209.28 448.65 211.2 450 ;
      RECT 212.16 448.65 214.08 450 ;
      RECT 215.04 448.65 216.96 450 ;
      RECT 217.92 448.65 219.84 450 ;
      RECT 220.8 448.65 222.72 450 ;
      RECT 223.68 448.65 225.6 450 ;
      RECT 226.56 448.65 228.48 450 ;
      RECT 229.44 448.65 231.36 450 ;
      RECT 232.32 448.65 234.24 450 ;
      RECT 235.2 448.65 237.12 450 ;
      RECT 238.08 448.65 240 450 ;
      RECT 240.96 448.65 242.88 450 ;
      RECT 243.84 448.65 245.76 450 ;
      RECT 246.72 448.65 248.64 450 ;
      RECT 249.6 448.65 251.52 450 ;
      RECT 252.48 448.65 254.4 450 ;
      RECT 255.36 448.65 257.28 450 ;
      RECT 258.24 448.65 260.16 450 ;
      RECT 261.12 448.65 263.04 450 ;
      RECT 264 448.65 265.92 450 ;
      RECT 266.88 448.65 268.8 450 ;
      RECT 269.76 448.65 271.68 450 ;
      RECT 272.64 448.65 274.56 450 ;
      RECT 275.52 448.65 277.44 450 ;
      RECT 278.4 448.65 280.32 450 ;
      RECT 281.28 448.65 283.2 450 ;
      RECT 284.16 448.65 286.08 450 ;
      RECT 287.04 448.65 288.96 450 ;
      RECT 289.92 448.65 291.84 450 ;
      RECT 292.8 448.65 294.72 450 ;
      RECT 295.68 448.65 297.6 450 ;
      RECT 298.56 448.65 300.48 450 ;
      RECT 301.44 448.65 303.36 450 ;
      RECT 304.32 448.65 306.24 450 ;
      RECT 307.2 448.65 309.12 450 ;
      RECT 310.08 448.65 312 450 ;
      RECT 312.96 448.65 314.88 450 ;
      RECT 315.84 448.65 317.76 450 ;
      RECT 318.72 448.65 320.64 450 ;
      RECT 321.6 448.65 323.52 450 ;
      RECT 324.48 448.65 326.4 450 ;
      RECT 327.36 448.65 329.28 450 ;
      RECT 330.24 448.65 332.16 450 ;
      RECT 333.12 448.65 335.04 450 ;
      RECT 336 448.65 337.92 450 ;
      RECT 338.88 448.65 340.8 450 ;
      RECT 341.76 448.65 343.68 450 ;
      RECT 344.64 448.65 346.56 450 ;
      RECT 347.52 448.65 349.44 450 ;
      RECT 350.4 448.65 352.32 450 ;
      RECT 353.28 448.65 355.2 450 ;
      RECT 356.16 448.65 358.08 450 ;
      RECT 359.04 448.65 360.96 450 ;
      RECT 361.92 448.65 363.84 450 ;
      RECT 364.8 448.65 366.72 450 ;
      RECT 367.68 448.65 369.6 450 ;
      RECT 370.56 448.65 372.48 450 ;
      RECT 373.44 448.65 375.36 450 ;
      RECT 376.32 448.65 378.24 450 ;
      RECT 379.2 448.65 381.12 450 ;
      RECT 382.08 448.65 384 450 ;
      RECT 384.96 448.65 386.88 450 ;
      RECT 387.84 448.65 389.76 450 ;
      RECT 390.72 448.65 392.64 450 ;
      RECT 393.6 448.65 395.52 450 ;
      RECT 396.48 448.65 398.4 450 ;
      RECT 399.36 448.65 401.28 450 ;
      RECT 402.24 448.65 404.16 450 ;
      RECT 405.12 448.65 407.04 450 ;
      RECT 408 448.65 409.92 450 ;
      RECT 410.88 448.65 412.8 450 ;
      RECT 413.76 448.65 415.68 450 ;
      RECT 416.64 448.65 418.56 450 ;
      RECT 419.52 448.65 421.44 450 ;
      RECT 422.4 448.65 424.32 450 ;
      RECT 425.28 448.65 427.2 450 ;
      RECT 428.16 448.65 430.08 450 ;
      RECT 431.04 448.65 432.96 450 ;
      RECT 433.92 448.65 435.84 450 ;
      RECT 436.8 448.65 438.72 450 ;
      RECT 439.68 448.65 441.6 450 ;
      RECT 442.56 448.65 444.48 450 ;
      RECT 445.44 448.65 447.36 450 ;
      RECT 448.32 448.65 450.24 450 ;
      RECT 451.2 448.65 453.12 450 ;
      RECT 454.08 448.65 456 450 ;
      RECT 456.96 448.65 458.88 450 ;
      RECT 459.84 448.65 461.76 450 ;
      RECT 462.72 448.65 464.64 450 ;
      RECT 465.6 448.65 467.52 450 ;
      RECT 468.48 448.65 470.4 450 ;
      RECT 471.36 448.65 473.28 450 ;
      RECT 474.24 448.65 476.16 450 ;
      RECT 477.12 448.65 479.04 450 ;
      RECT 480 448.65 481.92 450 ;
      RECT 482.88 448.65 484.8 450 ;
      RECT 485.76 448.65 487.68 450 ;
      RECT 488.64 448.65 490.56 450 ;
      RECT 491.52 448.65 493.44 450 ;
      RECT 494.4 448.65 700 450 ;
      RECT 0 0 194.51 1.85 ;
      RECT 196.21 0 204.11 1.85 ;
      RECT 205.81 0 294.35 1.85 ;
      RECT 296.05 0 303.95 1.85 ;
      RECT 305.65 0 394.19 1.85 ;
      RECT 395.89 0 403.79 1.85 ;
      RECT 405.49 0 494.51 1.85 ;
      RECT 496.21 0 504.11 1.85 ;
      RECT 505.81 0 700 1.85 ;
    LAYER Metal4 ;
      RECT 0 1.85 700 448.65 ;
      RECT 0 448.65 205.44 450 ;
      RECT 206.4 448.65 208.32 450 ;
      RECT 209.28 448.65 211.2 450 ;
      RECT 212.16 448.65 214.08 450 ;
      RECT 215.04 448.65 216.96 450 ;
      RECT 217.92 448.65 219.84 450 ;
      RECT 220.8 448.65 222.72 450 ;
      RECT 223.68 448.65 225.6 450 ;
      RECT 226.56 448.65 228.48 450 ;
      RECT 229.44 448.65 231.36 450 ;
      RECT 232.32 448.65 234.24 450 ;
      RECT 235.2 448.65 237.12 450 ;
      RECT 238.08 448.65 240 450 ;
      RECT 240.96 448.65 242.88 450 ;
      RECT 243.84 448.65 245.76 450 ;
      RECT 246.72 448.65 248.64 450 ;
      RECT 249.6 448.65 251.52 450 ;
      RECT 252.48 448.65 254.4 450 ;
      RECT 255.36 448.65 257.28 450 ;
      RECT 258.24 448.65 260.16 450 ;
      RECT 261.12 448.65 263.04 450 ;
      RECT 264 448.65 265.92 450 ;
      RECT 266.88 448.65 268.8 450 ;
      RECT 269.76 448.65 271.68 450 ;
      RECT 272.64 448.65 274.56 450 ;
      RECT 275.52 448.65 277.44 450 ;
      RECT 278.4 448.65 280.32 450 ;
      RECT 281.28 448.65 283.2 450 ;
      RECT 284.16 448.65 286.08 450 ;
      RECT 287.04 448.65 288.96 450 ;
      RECT 289.92 448.65 291.84 450 ;
      RECT 292.8 448.65 294.72 450 ;
      RECT 295.68 448.65 297.6 450 ;
      RECT 298.56 448.65 300.48 450 ;
      RECT 301.44 448.65 303.36 450 ;
      RECT 304.32 448.65 306.24 450 ;
      RECT 307.2 448.65 309.12 450 ;
      RECT 310.08 448.65 312 450 ;
      RECT 312.96 448.65 314.88 450 ;
      RECT 315.84 448.65 317.76 450 ;
      RECT 318.72 448.65 320.64 450 ;
      RECT 321.6 448.65 323.52 450 ;
      RECT 324.48 448.65 326.4 450 ;
      RECT 327.36 448.65 329.28 450 ;
      RECT 330.24 448.65 332.16 450 ;
      RECT 333.12 448.65 335.04 450 ;
      RECT 336 448.65 337.92 450 ;
      RECT 338.88 448.65 340.8 450 ;
      RECT 341.76 448.65 343.68 450 ;
      RECT 344.64 448.65 346.56 450 ;
      RECT 347.52 448.65 349.44 450 ;
      RECT 350.4 448.65 352.32 450 ;
      RECT 353.28 448.65 355.2 450 ;
      RECT 356.16 448.65 358.08 450 ;
      RECT 359.04 448.65 360.96 450 ;
      RECT 361.92 448.65 363.84 450 ;
      RECT 364.8 448.65 366.72 450 ;
      RECT 367.68 448.65 369.6 450 ;
      RECT 370.56 448.65 372.48 450 ;
      RECT 373.44 448.65 375.36 450 ;
      RECT 376.32 448.65 378.24 450 ;
      RECT 379.2 448.65 381.12 450 ;
      RECT 382.08 448.65 384 450 ;
      RECT 384.96 448.65 386.88 450 ;
      RECT 387.84 448.65 389.76 450 ;
      RECT 390.72 448.65 392.64 450 ;
      RECT 393.6 448.65 395.52 450 ;
      RECT 396.48 448.65 398.4 450 ;
      RECT 399.36 448.65 401.28 450 ;
      RECT 402.24 448.65 404.16 450 ;
      RECT 405.12 448.65 407.04 450 ;
      RECT 408 448.65 409.92 450 ;
      RECT 410.88 448.65 412.8 450 ;
      RECT 413.76 448.65 415.68 450 ;
      RECT 416.64 448.65 418.56 450 ;
      RECT 419.52 448.65 421.44 450 ;
      RECT 422.4 448.65 424.32 450 ;
      RECT 425.28 448.65 427.2 450 ;
      RECT 428.16 448.65 430.08 450 ;
      RECT 431.04 448.65 432.96 450 ;
      RECT 433.92 448.65 435.84 450 ;
      RECT 436.8 448.65 438.72 450 ;
      RECT 439.68 448.65 441.6 450 ;
      RECT 442.56 448.65 444.48 450 ;
      RECT 445.44 448.65 447.36 450 ;
      RECT 448.32 448.65 450.24 450 ;
      RECT 451.2 448.65 453.12 450 ;
      RECT 454.08 448.65 456 450 ;
      RECT 456.96 448.65 458.88 450 ;
      RECT 459.84 448.65 461.76 450 ;
      RECT 462.72 448.65 464.64 450 ;
      RECT 465.6 448.65 467.52 450 ;
      RECT 468.48 448.65 470.4 450 ;
      RECT 471.36 448.65 473.28 450 ;
      RECT 474.24 448.65 476.16 450 ;
      RECT 477.12 448.65 479.04 450 ;
      RECT 480 448.65 481.92 450 ;
      RECT 482.88 448.65 484.8 450 ;
      RECT 485.76 448.65 487.68 450 ;
      RECT 488.64 448.65 490.56 450 ;
      RECT 491.52 448.65 493.44 450 ;
      RECT 494.4 448.65 700 450 ;
      RECT 0 0 194.51 1.85 ;
      RECT 196.21 0 204.11 1.85 ;
      RECT 205.81 0 294.35 1.85 ;
      RECT 296.05 0 303.95 1.85 ;
      RECT 305.65 0 394.19 1.85 ;
      RECT 395.89 0 403.79 1.85 ;
      RECT 405.49 0 494.51 1.85 ;
      RECT 496.21 0 504.11 1.85 ;
      RECT 505.81 0 700 1.85 ;
    LAYER Metal5 ;
      RECT 0 0 700 450 ;
    LAYER TopMetal1 ;
      RECT 0 0 700 450 ;
  END
END rxphy_x4

END LIBRARY
