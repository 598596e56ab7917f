VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO saft
  FOREIGN saft 0 0 ;
  CLASS BLOCK ;
  SIZE 2585.66 BY 1936.64 ;
  PIN adc_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1160.28 823.16 1160.42 824.16 ;
    END
  END adc_clk
  PIN adc_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1149 834.55 1150 834.85 ;
    END
  END adc_rst_n
  PIN cmd_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 431.31 1 431.61 ;
    END
  END cmd_data[0]
  PIN cmd_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 478.91 1 479.21 ;
    END
  END cmd_data[10]
  PIN cmd_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 483.67 1 483.97 ;
    END
  END cmd_data[11]
  PIN cmd_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 488.43 1 488.73 ;
    END
  END cmd_data[12]
  PIN cmd_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 493.19 1 493.49 ;
    END
  END cmd_data[13]
  PIN cmd_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 497.95 1 498.25 ;
    END
  END cmd_data[14]
  PIN cmd_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 502.71 1 503.01 ;
    END
  END cmd_data[15]
  PIN cmd_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 507.47 1 507.77 ;
    END
  END cmd_data[16]
  PIN cmd_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 512.23 1 512.53 ;
    END
  END cmd_data[17]
  PIN cmd_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 516.99 1 517.29 ;
    END
  END cmd_data[18]
  PIN cmd_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 521.75 1 522.05 ;
    END
  END cmd_data[19]
  PIN cmd_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 436.07 1 436.37 ;
    END
  END cmd_data[1]
  PIN cmd_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 526.51 1 526.81 ;
    END
  END cmd_data[20]
  PIN cmd_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 531.27 1 531.57 ;
    END
  END cmd_data[21]
  PIN cmd_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 536.03 1 536.33 ;
    END
  END cmd_data[22]
  PIN cmd_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 540.79 1 541.09 ;
    END
  END cmd_data[23]
  PIN cmd_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 545.55 1 545.85 ;
    END
  END cmd_data[24]
  PIN cmd_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 550.31 1 550.61 ;
    END
  END cmd_data[25]
  PIN cmd_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 555.07 1 555.37 ;
    END
  END cmd_data[26]
  PIN cmd_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 559.83 1 560.13 ;
    END
  END cmd_data[27]
  PIN cmd_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 564.59 1 564.89 ;
    END
  END cmd_data[28]
  PIN cmd_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 569.35 1 569.65 ;
    END
  END cmd_data[29]
  PIN cmd_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 440.83 1 441.13 ;
    END
  END cmd_data[2]
  PIN cmd_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 574.11 1 574.41 ;
    END
  END cmd_data[30]
  PIN cmd_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 578.87 1 579.17 ;
    END
  END cmd_data[31]
  PIN cmd_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 445.59 1 445.89 ;
    END
  END cmd_data[3]
  PIN cmd_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 450.35 1 450.65 ;
    END
  END cmd_data[4]
  PIN cmd_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 455.11 1 455.41 ;
    END
  END cmd_data[5]
  PIN cmd_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 459.87 1 460.17 ;
    END
  END cmd_data[6]
  PIN cmd_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 464.63 1 464.93 ;
    END
  END cmd_data[7]
  PIN cmd_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 469.39 1 469.69 ;
    END
  END cmd_data[8]
  PIN cmd_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 474.15 1 474.45 ;
    END
  END cmd_data[9]
  PIN cmd_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 583.63 1 583.93 ;
    END
  END cmd_ready
  PIN cmd_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 426.55 1 426.85 ;
    END
  END cmd_valid
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 417.03 1 417.33 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 421.79 1 422.09 ;
    END
  END core_rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 612.19 1 612.49 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 621.71 1 622.01 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 626.47 1 626.77 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 631.23 1 631.53 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 635.99 1 636.29 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 640.75 1 641.05 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 645.51 1 645.81 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 650.27 1 650.57 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 655.03 1 655.33 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 659.79 1 660.09 ;
    END
  END scan_in[8]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 664.55 1 664.85 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 669.31 1 669.61 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 674.07 1 674.37 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 678.83 1 679.13 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 683.59 1 683.89 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 688.35 1 688.65 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 693.11 1 693.41 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 697.87 1 698.17 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 702.63 1 702.93 ;
    END
  END scan_out[8]
  PIN smp_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1174.08 823.16 1174.22 824.16 ;
    END
  END smp_data[0]
  PIN smp_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1220.08 823.16 1220.22 824.16 ;
    END
  END smp_data[10]
  PIN smp_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1224.68 823.16 1224.82 824.16 ;
    END
  END smp_data[11]
  PIN smp_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1229.28 823.16 1229.42 824.16 ;
    END
  END smp_data[12]
  PIN smp_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1233.88 823.16 1234.02 824.16 ;
    END
  END smp_data[13]
  PIN smp_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1238.48 823.16 1238.62 824.16 ;
    END
  END smp_data[14]
  PIN smp_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1243.08 823.16 1243.22 824.16 ;
    END
  END smp_data[15]
  PIN smp_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1247.68 823.16 1247.82 824.16 ;
    END
  END smp_data[16]
  PIN smp_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1252.28 823.16 1252.42 824.16 ;
    END
  END smp_data[17]
  PIN smp_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1256.88 823.16 1257.02 824.16 ;
    END
  END smp_data[18]
  PIN smp_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1261.48 823.16 1261.62 824.16 ;
    END
  END smp_data[19]
  PIN smp_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1178.68 823.16 1178.82 824.16 ;
    END
  END smp_data[1]
  PIN smp_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1266.08 823.16 1266.22 824.16 ;
    END
  END smp_data[20]
  PIN smp_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1270.68 823.16 1270.82 824.16 ;
    END
  END smp_data[21]
  PIN smp_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1275.28 823.16 1275.42 824.16 ;
    END
  END smp_data[22]
  PIN smp_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1279.88 823.16 1280.02 824.16 ;
    END
  END smp_data[23]
  PIN smp_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1284.48 823.16 1284.62 824.16 ;
    END
  END smp_data[24]
  PIN smp_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1289.08 823.16 1289.22 824.16 ;
    END
  END smp_data[25]
  PIN smp_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1293.68 823.16 1293.82 824.16 ;
    END
  END smp_data[26]
  PIN smp_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1298.28 823.16 1298.42 824.16 ;
    END
  END smp_data[27]
  PIN smp_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1302.88 823.16 1303.02 824.16 ;
    END
  END smp_data[28]
  PIN smp_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1307.48 823.16 1307.62 824.16 ;
    END
  END smp_data[29]
  PIN smp_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1183.28 823.16 1183.42 824.16 ;
    END
  END smp_data[2]
  PIN smp_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1312.08 823.16 1312.22 824.16 ;
    END
  END smp_data[30]
  PIN smp_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1316.68 823.16 1316.82 824.16 ;
    END
  END smp_data[31]
  PIN smp_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1321.28 823.16 1321.42 824.16 ;
    END
  END smp_data[32]
  PIN smp_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1325.88 823.16 1326.02 824.16 ;
    END
  END smp_data[33]
  PIN smp_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1330.48 823.16 1330.62 824.16 ;
    END
  END smp_data[34]
  PIN smp_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1335.08 823.16 1335.22 824.16 ;
    END
  END smp_data[35]
  PIN smp_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1339.68 823.16 1339.82 824.16 ;
    END
  END smp_data[36]
  PIN smp_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1344.28 823.16 1344.42 824.16 ;
    END
  END smp_data[37]
  PIN smp_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1348.88 823.16 1349.02 824.16 ;
    END
  END smp_data[38]
  PIN smp_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1353.48 823.16 1353.62 824.16 ;
    END
  END smp_data[39]
  PIN smp_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1187.88 823.16 1188.02 824.16 ;
    END
  END smp_data[3]
  PIN smp_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1358.08 823.16 1358.22 824.16 ;
    END
  END smp_data[40]
  PIN smp_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1362.68 823.16 1362.82 824.16 ;
    END
  END smp_data[41]
  PIN smp_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1367.28 823.16 1367.42 824.16 ;
    END
  END smp_data[42]
  PIN smp_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1371.88 823.16 1372.02 824.16 ;
    END
  END smp_data[43]
  PIN smp_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1376.48 823.16 1376.62 824.16 ;
    END
  END smp_data[44]
  PIN smp_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1381.08 823.16 1381.22 824.16 ;
    END
  END smp_data[45]
  PIN smp_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1385.68 823.16 1385.82 824.16 ;
    END
  END smp_data[46]
  PIN smp_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1390.28 823.16 1390.42 824.16 ;
    END
  END smp_data[47]
  PIN smp_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1149 839.31 1150 839.61 ;
    END
  END smp_data[48]
  PIN smp_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1149 844.07 1150 844.37 ;
    END
  END smp_data[49]
  PIN smp_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1192.48 823.16 1192.62 824.16 ;
    END
  END smp_data[4]
  PIN smp_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1149 848.83 1150 849.13 ;
    END
  END smp_data[50]
  PIN smp_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1149 853.59 1150 853.89 ;
    END
  END smp_data[51]
  PIN smp_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1149 858.35 1150 858.65 ;
    END
  END smp_data[52]
  PIN smp_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1149 863.11 1150 863.41 ;
    END
  END smp_data[53]
  PIN smp_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1149 867.87 1150 868.17 ;
    END
  END smp_data[54]
  PIN smp_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1149 872.63 1150 872.93 ;
    END
  END smp_data[55]
  PIN smp_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1149 877.39 1150 877.69 ;
    END
  END smp_data[56]
  PIN smp_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1149 882.15 1150 882.45 ;
    END
  END smp_data[57]
  PIN smp_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1149 886.91 1150 887.21 ;
    END
  END smp_data[58]
  PIN smp_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1149 891.67 1150 891.97 ;
    END
  END smp_data[59]
  PIN smp_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1197.08 823.16 1197.22 824.16 ;
    END
  END smp_data[5]
  PIN smp_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1149 896.43 1150 896.73 ;
    END
  END smp_data[60]
  PIN smp_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1149 901.19 1150 901.49 ;
    END
  END smp_data[61]
  PIN smp_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1149 905.95 1150 906.25 ;
    END
  END smp_data[62]
  PIN smp_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1149 910.71 1150 911.01 ;
    END
  END smp_data[63]
  PIN smp_data[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1149 915.47 1150 915.77 ;
    END
  END smp_data[64]
  PIN smp_data[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1149 920.23 1150 920.53 ;
    END
  END smp_data[65]
  PIN smp_data[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1149 924.99 1150 925.29 ;
    END
  END smp_data[66]
  PIN smp_data[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1149 929.75 1150 930.05 ;
    END
  END smp_data[67]
  PIN smp_data[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1149 934.51 1150 934.81 ;
    END
  END smp_data[68]
  PIN smp_data[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1149 939.27 1150 939.57 ;
    END
  END smp_data[69]
  PIN smp_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1201.68 823.16 1201.82 824.16 ;
    END
  END smp_data[6]
  PIN smp_data[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1149 944.03 1150 944.33 ;
    END
  END smp_data[70]
  PIN smp_data[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1149 948.79 1150 949.09 ;
    END
  END smp_data[71]
  PIN smp_data[72]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1149 953.55 1150 953.85 ;
    END
  END smp_data[72]
  PIN smp_data[73]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1149 958.31 1150 958.61 ;
    END
  END smp_data[73]
  PIN smp_data[74]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1149 963.07 1150 963.37 ;
    END
  END smp_data[74]
  PIN smp_data[75]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1149 967.83 1150 968.13 ;
    END
  END smp_data[75]
  PIN smp_data[76]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1149 972.59 1150 972.89 ;
    END
  END smp_data[76]
  PIN smp_data[77]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1149 977.35 1150 977.65 ;
    END
  END smp_data[77]
  PIN smp_data[78]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1149 982.11 1150 982.41 ;
    END
  END smp_data[78]
  PIN smp_data[79]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1149 986.87 1150 987.17 ;
    END
  END smp_data[79]
  PIN smp_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1206.28 823.16 1206.42 824.16 ;
    END
  END smp_data[7]
  PIN smp_data[80]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1149 991.63 1150 991.93 ;
    END
  END smp_data[80]
  PIN smp_data[81]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1149 996.39 1150 996.69 ;
    END
  END smp_data[81]
  PIN smp_data[82]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1149 1001.15 1150 1001.45 ;
    END
  END smp_data[82]
  PIN smp_data[83]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  1149 1005.91 1150 1006.21 ;
    END
  END smp_data[83]
  PIN smp_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1210.88 823.16 1211.02 824.16 ;
    END
  END smp_data[8]
  PIN smp_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1215.48 823.16 1215.62 824.16 ;
    END
  END smp_data[9]
  PIN smp_first
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1169.48 823.16 1169.62 824.16 ;
    END
  END smp_first
  PIN smp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1164.88 823.16 1165.02 824.16 ;
    END
  END smp_valid
  PIN stat_busy
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 588.39 1 588.69 ;
    END
  END stat_busy
  PIN stat_cmd_error
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 607.43 1 607.73 ;
    END
  END stat_cmd_error
  PIN stat_curve_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 593.15 1 593.45 ;
    END
  END stat_curve_valid
  PIN stat_fit_reject
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 602.67 1 602.97 ;
    END
  END stat_fit_reject
  PIN stat_trace_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 597.91 1 598.21 ;
    END
  END stat_trace_valid
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 616.95 1 617.25 ;
    END
  END test_mode
  PIN vox_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  315.72 0 315.86 1 ;
    END
  END vox_data[0]
  PIN vox_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  361.72 0 361.86 1 ;
    END
  END vox_data[10]
  PIN vox_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  366.32 0 366.46 1 ;
    END
  END vox_data[11]
  PIN vox_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  370.92 0 371.06 1 ;
    END
  END vox_data[12]
  PIN vox_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  375.52 0 375.66 1 ;
    END
  END vox_data[13]
  PIN vox_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  380.12 0 380.26 1 ;
    END
  END vox_data[14]
  PIN vox_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  384.72 0 384.86 1 ;
    END
  END vox_data[15]
  PIN vox_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  389.32 0 389.46 1 ;
    END
  END vox_data[16]
  PIN vox_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  393.92 0 394.06 1 ;
    END
  END vox_data[17]
  PIN vox_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  398.52 0 398.66 1 ;
    END
  END vox_data[18]
  PIN vox_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  403.12 0 403.26 1 ;
    END
  END vox_data[19]
  PIN vox_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  320.32 0 320.46 1 ;
    END
  END vox_data[1]
  PIN vox_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  407.72 0 407.86 1 ;
    END
  END vox_data[20]
  PIN vox_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  412.32 0 412.46 1 ;
    END
  END vox_data[21]
  PIN vox_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  416.92 0 417.06 1 ;
    END
  END vox_data[22]
  PIN vox_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  421.52 0 421.66 1 ;
    END
  END vox_data[23]
  PIN vox_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  426.12 0 426.26 1 ;
    END
  END vox_data[24]
  PIN vox_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  430.72 0 430.86 1 ;
    END
  END vox_data[25]
  PIN vox_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  435.32 0 435.46 1 ;
    END
  END vox_data[26]
  PIN vox_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  439.92 0 440.06 1 ;
    END
  END vox_data[27]
  PIN vox_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  444.52 0 444.66 1 ;
    END
  END vox_data[28]
  PIN vox_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  449.12 0 449.26 1 ;
    END
  END vox_data[29]
  PIN vox_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  324.92 0 325.06 1 ;
    END
  END vox_data[2]
  PIN vox_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  453.72 0 453.86 1 ;
    END
  END vox_data[30]
  PIN vox_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  458.32 0 458.46 1 ;
    END
  END vox_data[31]
  PIN vox_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  329.52 0 329.66 1 ;
    END
  END vox_data[3]
  PIN vox_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  334.12 0 334.26 1 ;
    END
  END vox_data[4]
  PIN vox_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  338.72 0 338.86 1 ;
    END
  END vox_data[5]
  PIN vox_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  343.32 0 343.46 1 ;
    END
  END vox_data[6]
  PIN vox_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  347.92 0 348.06 1 ;
    END
  END vox_data[7]
  PIN vox_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  352.52 0 352.66 1 ;
    END
  END vox_data[8]
  PIN vox_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  357.12 0 357.26 1 ;
    END
  END vox_data[9]
  PIN vox_first
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  306.52 0 306.66 1 ;
    END
  END vox_first
  PIN vox_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  311.12 0 311.26 1 ;
    END
  END vox_last
  PIN vox_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  301.92 0 302.06 1 ;
    END
  END vox_valid
  PIN VPWR
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met4 ;
        RECT  2100.02 26.96 2101.62 756.4 ;
        RECT  1627.14 24.24 1628.74 756.4 ;
        RECT  504.05 2.48 505.65 1934.16 ;
        RECT  15.53 2.48 17.13 1934.16 ;
        RECT  2566.69 2.48 2568.29 823.16 ;
        RECT  2078.17 2.48 2079.77 823.16 ;
        RECT  1643.93 2.48 1645.53 823.16 ;
        RECT  1155.41 2.48 1157.01 823.16 ;
        RECT  666.89 2.48 668.49 1036.04 ;
        RECT  612.61 2.48 614.21 1036.04 ;
        RECT  558.33 2.48 559.93 1036.04 ;
        RECT  449.77 2.48 451.37 1036.04 ;
        RECT  395.49 2.48 397.09 1036.04 ;
        RECT  341.21 2.48 342.81 1036.04 ;
        RECT  286.93 2.48 288.53 1036.04 ;
        RECT  232.65 2.48 234.25 1036.04 ;
        RECT  178.37 2.48 179.97 1036.04 ;
        RECT  124.09 2.48 125.69 1036.04 ;
        RECT  69.81 2.48 71.41 1036.04 ;
        RECT  992.57 1439.54 994.17 1498.44 ;
        RECT  938.29 1439.54 939.89 1498.44 ;
        RECT  884.01 1439.54 885.61 1498.44 ;
        RECT  829.73 1439.54 831.33 1498.44 ;
        RECT  775.45 1439.54 777.05 1498.44 ;
        RECT  721.17 1439.54 722.77 1498.44 ;
        RECT  666.89 1439.54 668.49 1498.44 ;
        RECT  612.61 1439.54 614.21 1498.44 ;
        RECT  558.33 1439.54 559.93 1498.44 ;
        RECT  449.77 1439.54 451.37 1498.44 ;
        RECT  395.49 1439.54 397.09 1498.44 ;
        RECT  341.21 1439.54 342.81 1498.44 ;
        RECT  286.93 1439.54 288.53 1498.44 ;
        RECT  232.65 1439.54 234.25 1498.44 ;
        RECT  178.37 1439.54 179.97 1498.44 ;
        RECT  124.09 1439.54 125.69 1498.44 ;
        RECT  69.81 1439.54 71.41 1498.44 ;
        RECT  992.57 1901.94 994.17 1934.16 ;
        RECT  938.29 1901.94 939.89 1934.16 ;
        RECT  884.01 1901.94 885.61 1934.16 ;
        RECT  829.73 1901.94 831.33 1934.16 ;
        RECT  775.45 1901.94 777.05 1934.16 ;
        RECT  721.17 1901.94 722.77 1934.16 ;
        RECT  666.89 1901.94 668.49 1934.16 ;
        RECT  612.61 1901.94 614.21 1934.16 ;
        RECT  558.33 1901.94 559.93 1934.16 ;
        RECT  449.77 1901.94 451.37 1934.16 ;
        RECT  395.49 1901.94 397.09 1934.16 ;
        RECT  341.21 1901.94 342.81 1934.16 ;
        RECT  286.93 1901.94 288.53 1934.16 ;
        RECT  232.65 1901.94 234.25 1934.16 ;
        RECT  178.37 1901.94 179.97 1934.16 ;
        RECT  124.09 1901.94 125.69 1934.16 ;
        RECT  69.81 1901.94 71.41 1934.16 ;
        RECT  2512.41 2.48 2514.01 45.96 ;
        RECT  2458.13 2.48 2459.73 45.96 ;
        RECT  2403.85 2.48 2405.45 45.96 ;
        RECT  2349.57 2.48 2351.17 45.96 ;
        RECT  2295.29 2.48 2296.89 45.96 ;
        RECT  2241.01 2.48 2242.61 45.96 ;
        RECT  2186.73 2.48 2188.33 45.96 ;
        RECT  2132.45 2.48 2134.05 45.96 ;
        RECT  2023.89 2.48 2025.49 45.96 ;
        RECT  1969.61 2.48 1971.21 45.96 ;
        RECT  1915.33 2.48 1916.93 45.96 ;
        RECT  1861.05 2.48 1862.65 45.96 ;
        RECT  1806.77 2.48 1808.37 45.96 ;
        RECT  1752.49 2.48 1754.09 45.96 ;
        RECT  1698.21 2.48 1699.81 45.96 ;
        RECT  1589.65 2.48 1591.25 45.96 ;
        RECT  1535.37 2.48 1536.97 45.96 ;
        RECT  1481.09 2.48 1482.69 45.96 ;
        RECT  1426.81 2.48 1428.41 45.96 ;
        RECT  1372.53 2.48 1374.13 45.96 ;
        RECT  1318.25 2.48 1319.85 45.96 ;
        RECT  1263.97 2.48 1265.57 45.96 ;
        RECT  1209.69 2.48 1211.29 45.96 ;
        RECT  1101.13 2.48 1102.73 45.96 ;
        RECT  1046.85 2.48 1048.45 45.96 ;
        RECT  992.57 2.48 994.17 45.96 ;
        RECT  938.29 2.48 939.89 45.96 ;
        RECT  884.01 2.48 885.61 45.96 ;
        RECT  829.73 2.48 831.33 45.96 ;
        RECT  775.45 2.48 777.05 45.96 ;
        RECT  721.17 2.48 722.77 45.96 ;
        RECT  1101.13 735.06 1102.73 1934.16 ;
        RECT  1046.85 735.06 1048.45 1934.16 ;
        RECT  2512.41 735.06 2514.01 823.16 ;
        RECT  2458.13 735.06 2459.73 823.16 ;
        RECT  2403.85 735.06 2405.45 823.16 ;
        RECT  2349.57 735.06 2351.17 823.16 ;
        RECT  2295.29 735.06 2296.89 823.16 ;
        RECT  2241.01 735.06 2242.61 823.16 ;
        RECT  2186.73 735.06 2188.33 823.16 ;
        RECT  2132.45 735.06 2134.05 823.16 ;
        RECT  2023.89 735.06 2025.49 823.16 ;
        RECT  1969.61 735.06 1971.21 823.16 ;
        RECT  1915.33 735.06 1916.93 823.16 ;
        RECT  1861.05 735.06 1862.65 823.16 ;
        RECT  1806.77 735.06 1808.37 823.16 ;
        RECT  1752.49 735.06 1754.09 823.16 ;
        RECT  1698.21 735.06 1699.81 823.16 ;
        RECT  1589.65 735.06 1591.25 823.16 ;
        RECT  1535.37 735.06 1536.97 823.16 ;
        RECT  1481.09 735.06 1482.69 823.16 ;
        RECT  1426.81 735.06 1428.41 823.16 ;
        RECT  1372.53 735.06 1374.13 823.16 ;
        RECT  1318.25 735.06 1319.85 823.16 ;
        RECT  1263.97 735.06 1265.57 823.16 ;
        RECT  1209.69 735.06 1211.29 823.16 ;
        RECT  992.57 735.06 994.17 1036.04 ;
        RECT  938.29 735.06 939.89 1036.04 ;
        RECT  884.01 735.06 885.61 1036.04 ;
        RECT  829.73 735.06 831.33 1036.04 ;
        RECT  775.45 735.06 777.05 1036.04 ;
        RECT  721.17 735.06 722.77 1036.04 ;
    END
  END VPWR
  PIN VGND
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met4 ;
        RECT  2572.9 24.24 2574.5 753.68 ;
        RECT  1629.9 24.24 1631.5 756.4 ;
        RECT  1152.42 24.24 1154.02 753.68 ;
        RECT  2539.55 2.48 2541.15 49.72 ;
        RECT  2485.27 2.48 2486.87 49.72 ;
        RECT  2430.99 2.48 2432.59 49.72 ;
        RECT  2376.71 2.48 2378.31 49.72 ;
        RECT  2322.43 2.48 2324.03 49.72 ;
        RECT  2268.15 2.48 2269.75 49.72 ;
        RECT  2213.87 2.48 2215.47 49.72 ;
        RECT  2159.59 2.48 2161.19 49.72 ;
        RECT  2051.03 2.48 2052.63 49.72 ;
        RECT  1996.75 2.48 1998.35 49.72 ;
        RECT  1942.47 2.48 1944.07 49.72 ;
        RECT  1888.19 2.48 1889.79 49.72 ;
        RECT  1833.91 2.48 1835.51 49.72 ;
        RECT  1779.63 2.48 1781.23 49.72 ;
        RECT  1725.35 2.48 1726.95 49.72 ;
        RECT  1671.07 2.48 1672.67 49.72 ;
        RECT  1562.51 2.48 1564.11 49.72 ;
        RECT  1508.23 2.48 1509.83 49.72 ;
        RECT  1453.95 2.48 1455.55 49.72 ;
        RECT  1399.67 2.48 1401.27 49.72 ;
        RECT  1345.39 2.48 1346.99 49.72 ;
        RECT  1291.11 2.48 1292.71 49.72 ;
        RECT  1236.83 2.48 1238.43 49.72 ;
        RECT  1128.27 732.04 1129.87 1934.16 ;
        RECT  1128.27 2.48 1129.87 48.98 ;
        RECT  1073.99 731.3 1075.59 1934.16 ;
        RECT  1073.99 2.48 1075.59 49.72 ;
        RECT  1019.71 1898.92 1021.31 1934.16 ;
        RECT  1019.71 1436.52 1021.31 1501.46 ;
        RECT  1019.71 731.3 1021.31 1039.06 ;
        RECT  1019.71 2.48 1021.31 49.72 ;
        RECT  965.43 2.48 967.03 49.72 ;
        RECT  911.15 2.48 912.75 49.72 ;
        RECT  856.87 2.48 858.47 49.72 ;
        RECT  802.59 2.48 804.19 49.72 ;
        RECT  748.31 2.48 749.91 49.72 ;
        RECT  531.19 2.48 532.79 1934.16 ;
        RECT  2539.55 731.3 2541.15 823.16 ;
        RECT  2485.27 731.3 2486.87 823.16 ;
        RECT  2430.99 731.3 2432.59 823.16 ;
        RECT  2376.71 731.3 2378.31 823.16 ;
        RECT  2322.43 731.3 2324.03 823.16 ;
        RECT  2268.15 731.3 2269.75 823.16 ;
        RECT  2213.87 731.3 2215.47 823.16 ;
        RECT  2159.59 731.3 2161.19 823.16 ;
        RECT  2105.31 2.48 2106.91 823.16 ;
        RECT  2051.03 731.3 2052.63 823.16 ;
        RECT  1996.75 731.3 1998.35 823.16 ;
        RECT  1942.47 731.3 1944.07 823.16 ;
        RECT  1888.19 731.3 1889.79 823.16 ;
        RECT  1833.91 731.3 1835.51 823.16 ;
        RECT  1779.63 731.3 1781.23 823.16 ;
        RECT  1725.35 731.3 1726.95 823.16 ;
        RECT  1671.07 731.3 1672.67 823.16 ;
        RECT  1616.79 2.48 1618.39 823.16 ;
        RECT  1562.51 731.3 1564.11 823.16 ;
        RECT  1508.23 731.3 1509.83 823.16 ;
        RECT  1453.95 731.3 1455.55 823.16 ;
        RECT  1399.67 731.3 1401.27 823.16 ;
        RECT  1345.39 731.3 1346.99 823.16 ;
        RECT  1291.11 731.3 1292.71 823.16 ;
        RECT  1236.83 731.3 1238.43 823.16 ;
        RECT  1182.55 2.48 1184.15 823.16 ;
        RECT  965.43 731.3 967.03 1032.04 ;
        RECT  911.15 731.3 912.75 1032.04 ;
        RECT  856.87 731.3 858.47 1032.04 ;
        RECT  802.59 731.3 804.19 1032.04 ;
        RECT  748.31 731.3 749.91 1032.04 ;
        RECT  694.03 2.48 695.63 1032.04 ;
        RECT  639.75 2.48 641.35 1032.04 ;
        RECT  585.47 2.48 587.07 1032.04 ;
        RECT  476.91 2.48 478.51 1032.04 ;
        RECT  422.63 2.48 424.23 1032.04 ;
        RECT  368.35 2.48 369.95 1032.04 ;
        RECT  314.07 2.48 315.67 1032.04 ;
        RECT  259.79 2.48 261.39 1032.04 ;
        RECT  205.51 2.48 207.11 1032.04 ;
        RECT  151.23 2.48 152.83 1032.04 ;
        RECT  96.95 2.48 98.55 1032.04 ;
        RECT  42.67 2.48 44.27 1032.04 ;
        RECT  965.43 1443.54 967.03 1494.44 ;
        RECT  911.15 1443.54 912.75 1494.44 ;
        RECT  856.87 1443.54 858.47 1494.44 ;
        RECT  802.59 1443.54 804.19 1494.44 ;
        RECT  748.31 1443.54 749.91 1494.44 ;
        RECT  694.03 1443.54 695.63 1494.44 ;
        RECT  639.75 1443.54 641.35 1494.44 ;
        RECT  585.47 1443.54 587.07 1494.44 ;
        RECT  476.91 1443.54 478.51 1494.44 ;
        RECT  422.63 1443.54 424.23 1494.44 ;
        RECT  368.35 1443.54 369.95 1494.44 ;
        RECT  314.07 1443.54 315.67 1494.44 ;
        RECT  259.79 1443.54 261.39 1494.44 ;
        RECT  205.51 1443.54 207.11 1494.44 ;
        RECT  151.23 1443.54 152.83 1494.44 ;
        RECT  96.95 1443.54 98.55 1494.44 ;
        RECT  42.67 1443.54 44.27 1494.44 ;
        RECT  965.43 1905.94 967.03 1934.16 ;
        RECT  911.15 1905.94 912.75 1934.16 ;
        RECT  856.87 1905.94 858.47 1934.16 ;
        RECT  802.59 1905.94 804.19 1934.16 ;
        RECT  748.31 1905.94 749.91 1934.16 ;
        RECT  694.03 1905.94 695.63 1934.16 ;
        RECT  639.75 1905.94 641.35 1934.16 ;
        RECT  585.47 1905.94 587.07 1934.16 ;
        RECT  476.91 1905.94 478.51 1934.16 ;
        RECT  422.63 1905.94 424.23 1934.16 ;
        RECT  368.35 1905.94 369.95 1934.16 ;
        RECT  314.07 1905.94 315.67 1934.16 ;
        RECT  259.79 1905.94 261.39 1934.16 ;
        RECT  205.51 1905.94 207.11 1934.16 ;
        RECT  151.23 1905.94 152.83 1934.16 ;
        RECT  96.95 1905.94 98.55 1934.16 ;
        RECT  42.67 1905.94 44.27 1934.16 ;
    END
  END VGND
  OBS
    LAYER li1 ;
     RECT  0 0 2585.66 824.16 ;
     RECT  0 824.16 1150 1936.64 ;
    LAYER met1 ;
     RECT  0 0 2585.66 824.16 ;
     RECT  0 824.16 1150 1936.64 ;
    LAYER met2 ;
     RECT  0 0 2585.66 824.16 ;
     RECT  0 824.16 1150 1936.64 ;
    LAYER met3 ;
     RECT  0 0 2585.66 824.16 ;
     RECT  0 824.16 1150 1936.64 ;
    LAYER met4 ;
     RECT  0 0 2585.66 824.16 ;
     RECT  0 824.16 1150 1936.64 ;
  END
END saft
END LIBRARY
