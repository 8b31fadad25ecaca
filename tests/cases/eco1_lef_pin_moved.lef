# Bad input of the 1.1 abstract comparison: the released 1.0 core abstract with pin clk moved 216 nm south
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ncc_core
  FOREIGN ncc_core 0 0 ;
  CLASS BLOCK ;
  SIZE 139.482 BY 111.24 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.380 0.192 55.404 ;
    END
  END clk
  PIN ev_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.028 0.192 74.052 ;
    END
  END ev_in_data[0]
  PIN ev_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.868 0.192 77.892 ;
    END
  END ev_in_data[10]
  PIN ev_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.252 0.192 78.276 ;
    END
  END ev_in_data[11]
  PIN ev_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.636 0.192 78.66 ;
    END
  END ev_in_data[12]
  PIN ev_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.02 0.192 79.044 ;
    END
  END ev_in_data[13]
  PIN ev_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.404 0.192 79.428 ;
    END
  END ev_in_data[14]
  PIN ev_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.788 0.192 79.812 ;
    END
  END ev_in_data[15]
  PIN ev_in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.172 0.192 80.196 ;
    END
  END ev_in_data[16]
  PIN ev_in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.556 0.192 80.58 ;
    END
  END ev_in_data[17]
  PIN ev_in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.94 0.192 80.964 ;
    END
  END ev_in_data[18]
  PIN ev_in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.324 0.192 81.348 ;
    END
  END ev_in_data[19]
  PIN ev_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.412 0.192 74.436 ;
    END
  END ev_in_data[1]
  PIN ev_in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.708 0.192 81.732 ;
    END
  END ev_in_data[20]
  PIN ev_in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.092 0.192 82.116 ;
    END
  END ev_in_data[21]
  PIN ev_in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.476 0.192 82.5 ;
    END
  END ev_in_data[22]
  PIN ev_in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.86 0.192 82.884 ;
    END
  END ev_in_data[23]
  PIN ev_in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.244 0.192 83.268 ;
    END
  END ev_in_data[24]
  PIN ev_in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.628 0.192 83.652 ;
    END
  END ev_in_data[25]
  PIN ev_in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.012 0.192 84.036 ;
    END
  END ev_in_data[26]
  PIN ev_in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.396 0.192 84.42 ;
    END
  END ev_in_data[27]
  PIN ev_in_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.78 0.192 84.804 ;
    END
  END ev_in_data[28]
  PIN ev_in_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.164 0.192 85.188 ;
    END
  END ev_in_data[29]
  PIN ev_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.796 0.192 74.82 ;
    END
  END ev_in_data[2]
  PIN ev_in_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.548 0.192 85.572 ;
    END
  END ev_in_data[30]
  PIN ev_in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.932 0.192 85.956 ;
    END
  END ev_in_data[31]
  PIN ev_in_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.316 0.192 86.34 ;
    END
  END ev_in_data[32]
  PIN ev_in_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.7 0.192 86.724 ;
    END
  END ev_in_data[33]
  PIN ev_in_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.084 0.192 87.108 ;
    END
  END ev_in_data[34]
  PIN ev_in_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.468 0.192 87.492 ;
    END
  END ev_in_data[35]
  PIN ev_in_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.852 0.192 87.876 ;
    END
  END ev_in_data[36]
  PIN ev_in_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.236 0.192 88.26 ;
    END
  END ev_in_data[37]
  PIN ev_in_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.62 0.192 88.644 ;
    END
  END ev_in_data[38]
  PIN ev_in_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.004 0.192 89.028 ;
    END
  END ev_in_data[39]
  PIN ev_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.18 0.192 75.204 ;
    END
  END ev_in_data[3]
  PIN ev_in_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.388 0.192 89.412 ;
    END
  END ev_in_data[40]
  PIN ev_in_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.772 0.192 89.796 ;
    END
  END ev_in_data[41]
  PIN ev_in_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.156 0.192 90.18 ;
    END
  END ev_in_data[42]
  PIN ev_in_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.54 0.192 90.564 ;
    END
  END ev_in_data[43]
  PIN ev_in_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.924 0.192 90.948 ;
    END
  END ev_in_data[44]
  PIN ev_in_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.308 0.192 91.332 ;
    END
  END ev_in_data[45]
  PIN ev_in_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.692 0.192 91.716 ;
    END
  END ev_in_data[46]
  PIN ev_in_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.076 0.192 92.1 ;
    END
  END ev_in_data[47]
  PIN ev_in_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.46 0.192 92.484 ;
    END
  END ev_in_data[48]
  PIN ev_in_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.844 0.192 92.868 ;
    END
  END ev_in_data[49]
  PIN ev_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.564 0.192 75.588 ;
    END
  END ev_in_data[4]
  PIN ev_in_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.228 0.192 93.252 ;
    END
  END ev_in_data[50]
  PIN ev_in_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.612 0.192 93.636 ;
    END
  END ev_in_data[51]
  PIN ev_in_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.996 0.192 94.02 ;
    END
  END ev_in_data[52]
  PIN ev_in_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 94.38 0.192 94.404 ;
    END
  END ev_in_data[53]
  PIN ev_in_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 94.764 0.192 94.788 ;
    END
  END ev_in_data[54]
  PIN ev_in_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 95.148 0.192 95.172 ;
    END
  END ev_in_data[55]
  PIN ev_in_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 95.532 0.192 95.556 ;
    END
  END ev_in_data[56]
  PIN ev_in_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 95.916 0.192 95.94 ;
    END
  END ev_in_data[57]
  PIN ev_in_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 96.3 0.192 96.324 ;
    END
  END ev_in_data[58]
  PIN ev_in_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 96.684 0.192 96.708 ;
    END
  END ev_in_data[59]
  PIN ev_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.948 0.192 75.972 ;
    END
  END ev_in_data[5]
  PIN ev_in_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 97.068 0.192 97.092 ;
    END
  END ev_in_data[60]
  PIN ev_in_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 97.452 0.192 97.476 ;
    END
  END ev_in_data[61]
  PIN ev_in_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 97.836 0.192 97.86 ;
    END
  END ev_in_data[62]
  PIN ev_in_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 98.22 0.192 98.244 ;
    END
  END ev_in_data[63]
  PIN ev_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.332 0.192 76.356 ;
    END
  END ev_in_data[6]
  PIN ev_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.716 0.192 76.74 ;
    END
  END ev_in_data[7]
  PIN ev_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.1 0.192 77.124 ;
    END
  END ev_in_data[8]
  PIN ev_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.484 0.192 77.508 ;
    END
  END ev_in_data[9]
  PIN ev_in_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.644 0.192 73.668 ;
    END
  END ev_in_ready
  PIN ev_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.26 0.192 73.284 ;
    END
  END ev_in_valid
  PIN ev_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.292 0.192 53.316 ;
    END
  END ev_out_data[0]
  PIN ev_out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.452 0.192 49.476 ;
    END
  END ev_out_data[10]
  PIN ev_out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.068 0.192 49.092 ;
    END
  END ev_out_data[11]
  PIN ev_out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.684 0.192 48.708 ;
    END
  END ev_out_data[12]
  PIN ev_out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.3 0.192 48.324 ;
    END
  END ev_out_data[13]
  PIN ev_out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.916 0.192 47.94 ;
    END
  END ev_out_data[14]
  PIN ev_out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.532 0.192 47.556 ;
    END
  END ev_out_data[15]
  PIN ev_out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.148 0.192 47.172 ;
    END
  END ev_out_data[16]
  PIN ev_out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.764 0.192 46.788 ;
    END
  END ev_out_data[17]
  PIN ev_out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.38 0.192 46.404 ;
    END
  END ev_out_data[18]
  PIN ev_out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.996 0.192 46.02 ;
    END
  END ev_out_data[19]
  PIN ev_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.908 0.192 52.932 ;
    END
  END ev_out_data[1]
  PIN ev_out_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.612 0.192 45.636 ;
    END
  END ev_out_data[20]
  PIN ev_out_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.228 0.192 45.252 ;
    END
  END ev_out_data[21]
  PIN ev_out_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.844 0.192 44.868 ;
    END
  END ev_out_data[22]
  PIN ev_out_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.46 0.192 44.484 ;
    END
  END ev_out_data[23]
  PIN ev_out_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.076 0.192 44.1 ;
    END
  END ev_out_data[24]
  PIN ev_out_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.692 0.192 43.716 ;
    END
  END ev_out_data[25]
  PIN ev_out_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.308 0.192 43.332 ;
    END
  END ev_out_data[26]
  PIN ev_out_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.924 0.192 42.948 ;
    END
  END ev_out_data[27]
  PIN ev_out_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.54 0.192 42.564 ;
    END
  END ev_out_data[28]
  PIN ev_out_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.156 0.192 42.18 ;
    END
  END ev_out_data[29]
  PIN ev_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.524 0.192 52.548 ;
    END
  END ev_out_data[2]
  PIN ev_out_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.772 0.192 41.796 ;
    END
  END ev_out_data[30]
  PIN ev_out_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.388 0.192 41.412 ;
    END
  END ev_out_data[31]
  PIN ev_out_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.004 0.192 41.028 ;
    END
  END ev_out_data[32]
  PIN ev_out_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.62 0.192 40.644 ;
    END
  END ev_out_data[33]
  PIN ev_out_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.236 0.192 40.26 ;
    END
  END ev_out_data[34]
  PIN ev_out_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.852 0.192 39.876 ;
    END
  END ev_out_data[35]
  PIN ev_out_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.468 0.192 39.492 ;
    END
  END ev_out_data[36]
  PIN ev_out_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.084 0.192 39.108 ;
    END
  END ev_out_data[37]
  PIN ev_out_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.7 0.192 38.724 ;
    END
  END ev_out_data[38]
  PIN ev_out_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.316 0.192 38.34 ;
    END
  END ev_out_data[39]
  PIN ev_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.14 0.192 52.164 ;
    END
  END ev_out_data[3]
  PIN ev_out_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.932 0.192 37.956 ;
    END
  END ev_out_data[40]
  PIN ev_out_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.548 0.192 37.572 ;
    END
  END ev_out_data[41]
  PIN ev_out_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.164 0.192 37.188 ;
    END
  END ev_out_data[42]
  PIN ev_out_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.78 0.192 36.804 ;
    END
  END ev_out_data[43]
  PIN ev_out_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.396 0.192 36.42 ;
    END
  END ev_out_data[44]
  PIN ev_out_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.012 0.192 36.036 ;
    END
  END ev_out_data[45]
  PIN ev_out_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.628 0.192 35.652 ;
    END
  END ev_out_data[46]
  PIN ev_out_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.244 0.192 35.268 ;
    END
  END ev_out_data[47]
  PIN ev_out_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 34.86 0.192 34.884 ;
    END
  END ev_out_data[48]
  PIN ev_out_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 34.476 0.192 34.5 ;
    END
  END ev_out_data[49]
  PIN ev_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.756 0.192 51.78 ;
    END
  END ev_out_data[4]
  PIN ev_out_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 34.092 0.192 34.116 ;
    END
  END ev_out_data[50]
  PIN ev_out_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 33.708 0.192 33.732 ;
    END
  END ev_out_data[51]
  PIN ev_out_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 33.324 0.192 33.348 ;
    END
  END ev_out_data[52]
  PIN ev_out_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 32.94 0.192 32.964 ;
    END
  END ev_out_data[53]
  PIN ev_out_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 32.556 0.192 32.58 ;
    END
  END ev_out_data[54]
  PIN ev_out_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 32.172 0.192 32.196 ;
    END
  END ev_out_data[55]
  PIN ev_out_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.788 0.192 31.812 ;
    END
  END ev_out_data[56]
  PIN ev_out_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.404 0.192 31.428 ;
    END
  END ev_out_data[57]
  PIN ev_out_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.02 0.192 31.044 ;
    END
  END ev_out_data[58]
  PIN ev_out_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.636 0.192 30.66 ;
    END
  END ev_out_data[59]
  PIN ev_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.372 0.192 51.396 ;
    END
  END ev_out_data[5]
  PIN ev_out_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.252 0.192 30.276 ;
    END
  END ev_out_data[60]
  PIN ev_out_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 29.868 0.192 29.892 ;
    END
  END ev_out_data[61]
  PIN ev_out_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 29.484 0.192 29.508 ;
    END
  END ev_out_data[62]
  PIN ev_out_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 29.1 0.192 29.124 ;
    END
  END ev_out_data[63]
  PIN ev_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.988 0.192 51.012 ;
    END
  END ev_out_data[6]
  PIN ev_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.604 0.192 50.628 ;
    END
  END ev_out_data[7]
  PIN ev_out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.22 0.192 50.244 ;
    END
  END ev_out_data[8]
  PIN ev_out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.836 0.192 49.86 ;
    END
  END ev_out_data[9]
  PIN ev_out_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.676 0.192 53.7 ;
    END
  END ev_out_ready
  PIN ev_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.06 0.192 54.084 ;
    END
  END ev_out_valid
  PIN mir_rx_credit[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.852 0.192 69.876 ;
    END
  END mir_rx_credit[0]
  PIN mir_rx_credit[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.236 0.192 70.26 ;
    END
  END mir_rx_credit[1]
  PIN mir_rx_credit[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.62 0.192 70.644 ;
    END
  END mir_rx_credit[2]
  PIN mir_rx_credit[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.004 0.192 71.028 ;
    END
  END mir_rx_credit[3]
  PIN mir_rx_credit[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.388 0.192 71.412 ;
    END
  END mir_rx_credit[4]
  PIN mir_rx_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.564 0.192 57.588 ;
    END
  END mir_rx_data[0]
  PIN mir_rx_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.404 0.192 61.428 ;
    END
  END mir_rx_data[10]
  PIN mir_rx_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.788 0.192 61.812 ;
    END
  END mir_rx_data[11]
  PIN mir_rx_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.172 0.192 62.196 ;
    END
  END mir_rx_data[12]
  PIN mir_rx_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.556 0.192 62.58 ;
    END
  END mir_rx_data[13]
  PIN mir_rx_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.94 0.192 62.964 ;
    END
  END mir_rx_data[14]
  PIN mir_rx_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.324 0.192 63.348 ;
    END
  END mir_rx_data[15]
  PIN mir_rx_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.708 0.192 63.732 ;
    END
  END mir_rx_data[16]
  PIN mir_rx_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.092 0.192 64.116 ;
    END
  END mir_rx_data[17]
  PIN mir_rx_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.476 0.192 64.5 ;
    END
  END mir_rx_data[18]
  PIN mir_rx_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.86 0.192 64.884 ;
    END
  END mir_rx_data[19]
  PIN mir_rx_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.948 0.192 57.972 ;
    END
  END mir_rx_data[1]
  PIN mir_rx_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.244 0.192 65.268 ;
    END
  END mir_rx_data[20]
  PIN mir_rx_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.628 0.192 65.652 ;
    END
  END mir_rx_data[21]
  PIN mir_rx_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.012 0.192 66.036 ;
    END
  END mir_rx_data[22]
  PIN mir_rx_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.396 0.192 66.42 ;
    END
  END mir_rx_data[23]
  PIN mir_rx_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.78 0.192 66.804 ;
    END
  END mir_rx_data[24]
  PIN mir_rx_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.164 0.192 67.188 ;
    END
  END mir_rx_data[25]
  PIN mir_rx_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.548 0.192 67.572 ;
    END
  END mir_rx_data[26]
  PIN mir_rx_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.932 0.192 67.956 ;
    END
  END mir_rx_data[27]
  PIN mir_rx_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.316 0.192 68.34 ;
    END
  END mir_rx_data[28]
  PIN mir_rx_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.7 0.192 68.724 ;
    END
  END mir_rx_data[29]
  PIN mir_rx_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.332 0.192 58.356 ;
    END
  END mir_rx_data[2]
  PIN mir_rx_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.084 0.192 69.108 ;
    END
  END mir_rx_data[30]
  PIN mir_rx_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.468 0.192 69.492 ;
    END
  END mir_rx_data[31]
  PIN mir_rx_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.716 0.192 58.74 ;
    END
  END mir_rx_data[3]
  PIN mir_rx_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.1 0.192 59.124 ;
    END
  END mir_rx_data[4]
  PIN mir_rx_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.484 0.192 59.508 ;
    END
  END mir_rx_data[5]
  PIN mir_rx_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.868 0.192 59.892 ;
    END
  END mir_rx_data[6]
  PIN mir_rx_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.252 0.192 60.276 ;
    END
  END mir_rx_data[7]
  PIN mir_rx_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.636 0.192 60.66 ;
    END
  END mir_rx_data[8]
  PIN mir_rx_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.02 0.192 61.044 ;
    END
  END mir_rx_data[9]
  PIN mir_rx_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.18 0.192 57.204 ;
    END
  END mir_rx_valid
  PIN mir_tx_credit[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.804 0.192 69.828 ;
    END
  END mir_tx_credit[0]
  PIN mir_tx_credit[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.188 0.192 70.212 ;
    END
  END mir_tx_credit[1]
  PIN mir_tx_credit[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.572 0.192 70.596 ;
    END
  END mir_tx_credit[2]
  PIN mir_tx_credit[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.956 0.192 70.98 ;
    END
  END mir_tx_credit[3]
  PIN mir_tx_credit[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.34 0.192 71.364 ;
    END
  END mir_tx_credit[4]
  PIN mir_tx_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.516 0.192 57.54 ;
    END
  END mir_tx_data[0]
  PIN mir_tx_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.356 0.192 61.38 ;
    END
  END mir_tx_data[10]
  PIN mir_tx_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.74 0.192 61.764 ;
    END
  END mir_tx_data[11]
  PIN mir_tx_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.124 0.192 62.148 ;
    END
  END mir_tx_data[12]
  PIN mir_tx_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.508 0.192 62.532 ;
    END
  END mir_tx_data[13]
  PIN mir_tx_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.892 0.192 62.916 ;
    END
  END mir_tx_data[14]
  PIN mir_tx_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.276 0.192 63.3 ;
    END
  END mir_tx_data[15]
  PIN mir_tx_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.66 0.192 63.684 ;
    END
  END mir_tx_data[16]
  PIN mir_tx_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.044 0.192 64.068 ;
    END
  END mir_tx_data[17]
  PIN mir_tx_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.428 0.192 64.452 ;
    END
  END mir_tx_data[18]
  PIN mir_tx_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.812 0.192 64.836 ;
    END
  END mir_tx_data[19]
  PIN mir_tx_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.9 0.192 57.924 ;
    END
  END mir_tx_data[1]
  PIN mir_tx_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.196 0.192 65.22 ;
    END
  END mir_tx_data[20]
  PIN mir_tx_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.58 0.192 65.604 ;
    END
  END mir_tx_data[21]
  PIN mir_tx_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.964 0.192 65.988 ;
    END
  END mir_tx_data[22]
  PIN mir_tx_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.348 0.192 66.372 ;
    END
  END mir_tx_data[23]
  PIN mir_tx_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.732 0.192 66.756 ;
    END
  END mir_tx_data[24]
  PIN mir_tx_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.116 0.192 67.14 ;
    END
  END mir_tx_data[25]
  PIN mir_tx_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.5 0.192 67.524 ;
    END
  END mir_tx_data[26]
  PIN mir_tx_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.884 0.192 67.908 ;
    END
  END mir_tx_data[27]
  PIN mir_tx_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.268 0.192 68.292 ;
    END
  END mir_tx_data[28]
  PIN mir_tx_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.652 0.192 68.676 ;
    END
  END mir_tx_data[29]
  PIN mir_tx_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.284 0.192 58.308 ;
    END
  END mir_tx_data[2]
  PIN mir_tx_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.036 0.192 69.06 ;
    END
  END mir_tx_data[30]
  PIN mir_tx_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.42 0.192 69.444 ;
    END
  END mir_tx_data[31]
  PIN mir_tx_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.668 0.192 58.692 ;
    END
  END mir_tx_data[3]
  PIN mir_tx_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.052 0.192 59.076 ;
    END
  END mir_tx_data[4]
  PIN mir_tx_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.436 0.192 59.46 ;
    END
  END mir_tx_data[5]
  PIN mir_tx_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.82 0.192 59.844 ;
    END
  END mir_tx_data[6]
  PIN mir_tx_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.204 0.192 60.228 ;
    END
  END mir_tx_data[7]
  PIN mir_tx_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.588 0.192 60.612 ;
    END
  END mir_tx_data[8]
  PIN mir_tx_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.972 0.192 60.996 ;
    END
  END mir_tx_data[9]
  PIN mir_tx_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.132 0.192 57.156 ;
    END
  END mir_tx_valid
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.18 0.192 27.204 ;
    END
  END ring_clk
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.028 0.192 26.052 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.644 0.192 25.668 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.26 0.192 25.284 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.876 0.192 24.9 ;
    END
  END ring_in_data[3]
  PIN ring_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.492 0.192 24.516 ;
    END
  END ring_in_data[4]
  PIN ring_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.108 0.192 24.132 ;
    END
  END ring_in_data[5]
  PIN ring_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.724 0.192 23.748 ;
    END
  END ring_in_data[6]
  PIN ring_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.34 0.192 23.364 ;
    END
  END ring_in_data[7]
  PIN ring_in_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.412 0.192 26.436 ;
    END
  END ring_in_ready
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.796 0.192 26.82 ;
    END
  END ring_in_valid
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22.188 0.192 22.212 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.804 0.192 21.828 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.42 0.192 21.444 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.036 0.192 21.06 ;
    END
  END ring_out_data[3]
  PIN ring_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.652 0.192 20.676 ;
    END
  END ring_out_data[4]
  PIN ring_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.268 0.192 20.292 ;
    END
  END ring_out_data[5]
  PIN ring_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.884 0.192 19.908 ;
    END
  END ring_out_data[6]
  PIN ring_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.5 0.192 19.524 ;
    END
  END ring_out_data[7]
  PIN ring_out_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22.572 0.192 22.596 ;
    END
  END ring_out_ready
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22.956 0.192 22.98 ;
    END
  END ring_out_valid
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.196 0.192 17.22 ;
    END
  END ring_rst_n
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.58 0.192 17.604 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.276 0.192 15.3 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.892 0.192 14.916 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.508 0.192 14.532 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.124 0.192 14.148 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.74 0.192 13.764 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.356 0.192 13.38 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.972 0.192 12.996 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.588 0.192 12.612 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.204 0.192 12.228 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 11.82 0.192 11.844 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 11.436 0.192 11.46 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 11.052 0.192 11.076 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.668 0.192 10.692 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.284 0.192 10.308 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.9 0.192 9.924 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.516 0.192 9.54 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.132 0.192 9.156 ;
    END
  END scan_out[7]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  137.841 111.216 137.961 111.24 ;
        RECT  137.841 0 137.961 0.024 ;
        RECT  137.841 0 137.961 111.24 ;
        RECT  132.441 111.216 132.561 111.24 ;
        RECT  132.441 0 132.561 0.024 ;
        RECT  132.441 0 132.561 111.24 ;
        RECT  127.041 111.216 127.161 111.24 ;
        RECT  127.041 0 127.161 0.024 ;
        RECT  127.041 0 127.161 111.24 ;
        RECT  121.641 111.216 121.761 111.24 ;
        RECT  121.641 0 121.761 0.024 ;
        RECT  121.641 0 121.761 111.24 ;
        RECT  116.241 111.216 116.361 111.24 ;
        RECT  116.241 0 116.361 0.024 ;
        RECT  116.241 0 116.361 111.24 ;
        RECT  110.841 111.216 110.961 111.24 ;
        RECT  110.841 0 110.961 0.024 ;
        RECT  110.841 0 110.961 111.24 ;
        RECT  105.441 111.216 105.561 111.24 ;
        RECT  105.441 0 105.561 0.024 ;
        RECT  105.441 0 105.561 111.24 ;
        RECT  100.041 111.216 100.161 111.24 ;
        RECT  100.041 0 100.161 0.024 ;
        RECT  100.041 0 100.161 111.24 ;
        RECT  94.641 111.216 94.761 111.24 ;
        RECT  94.641 0 94.761 0.024 ;
        RECT  94.641 0 94.761 111.24 ;
        RECT  89.241 111.216 89.361 111.24 ;
        RECT  89.241 0 89.361 0.024 ;
        RECT  89.241 0 89.361 111.24 ;
        RECT  83.841 111.216 83.961 111.24 ;
        RECT  83.841 0 83.961 0.024 ;
        RECT  83.841 0 83.961 111.24 ;
        RECT  78.441 111.216 78.561 111.24 ;
        RECT  78.441 0 78.561 0.024 ;
        RECT  78.441 0 78.561 111.24 ;
        RECT  73.041 111.216 73.161 111.24 ;
        RECT  73.041 0 73.161 0.024 ;
        RECT  73.041 0 73.161 111.24 ;
        RECT  67.641 111.216 67.761 111.24 ;
        RECT  67.641 0 67.761 0.024 ;
        RECT  67.641 0 67.761 111.24 ;
        RECT  62.241 111.216 62.361 111.24 ;
        RECT  62.241 0 62.361 0.024 ;
        RECT  62.241 0 62.361 111.24 ;
        RECT  56.841 111.216 56.961 111.24 ;
        RECT  56.841 0 56.961 0.024 ;
        RECT  56.841 0 56.961 111.24 ;
        RECT  51.441 111.216 51.561 111.24 ;
        RECT  51.441 0 51.561 0.024 ;
        RECT  51.441 0 51.561 111.24 ;
        RECT  46.041 111.216 46.161 111.24 ;
        RECT  46.041 0 46.161 0.024 ;
        RECT  46.041 0 46.161 111.24 ;
        RECT  40.641 111.216 40.761 111.24 ;
        RECT  40.641 0 40.761 0.024 ;
        RECT  40.641 0 40.761 111.24 ;
        RECT  35.241 111.216 35.361 111.24 ;
        RECT  35.241 0 35.361 0.024 ;
        RECT  35.241 0 35.361 111.24 ;
        RECT  29.841 111.216 29.961 111.24 ;
        RECT  29.841 0 29.961 0.024 ;
        RECT  29.841 0 29.961 111.24 ;
        RECT  24.441 111.216 24.561 111.24 ;
        RECT  24.441 0 24.561 0.024 ;
        RECT  24.441 0 24.561 111.24 ;
        RECT  19.041 111.216 19.161 111.24 ;
        RECT  19.041 0 19.161 0.024 ;
        RECT  19.041 0 19.161 111.24 ;
        RECT  13.641 111.216 13.761 111.24 ;
        RECT  13.641 0 13.761 0.024 ;
        RECT  13.641 0 13.761 111.24 ;
        RECT  8.241 111.216 8.361 111.24 ;
        RECT  8.241 0 8.361 0.024 ;
        RECT  8.241 0 8.361 111.24 ;
        RECT  2.841 111.216 2.961 111.24 ;
        RECT  2.841 0 2.961 0.024 ;
        RECT  2.841 0 2.961 111.24 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT  137.649 111.216 137.769 111.24 ;
        RECT  137.649 0 137.769 0.024 ;
        RECT  137.649 0 137.769 111.24 ;
        RECT  132.249 111.216 132.369 111.24 ;
        RECT  132.249 0 132.369 0.024 ;
        RECT  132.249 0 132.369 111.24 ;
        RECT  126.849 111.216 126.969 111.24 ;
        RECT  126.849 0 126.969 0.024 ;
        RECT  126.849 0 126.969 111.24 ;
        RECT  121.449 111.216 121.569 111.24 ;
        RECT  121.449 0 121.569 0.024 ;
        RECT  121.449 0 121.569 111.24 ;
        RECT  116.049 111.216 116.169 111.24 ;
        RECT  116.049 0 116.169 0.024 ;
        RECT  116.049 0 116.169 111.24 ;
        RECT  110.649 111.216 110.769 111.24 ;
        RECT  110.649 0 110.769 0.024 ;
        RECT  110.649 0 110.769 111.24 ;
        RECT  105.249 111.216 105.369 111.24 ;
        RECT  105.249 0 105.369 0.024 ;
        RECT  105.249 0 105.369 111.24 ;
        RECT  99.849 111.216 99.969 111.24 ;
        RECT  99.849 0 99.969 0.024 ;
        RECT  99.849 0 99.969 111.24 ;
        RECT  94.449 111.216 94.569 111.24 ;
        RECT  94.449 0 94.569 0.024 ;
        RECT  94.449 0 94.569 111.24 ;
        RECT  89.049 111.216 89.169 111.24 ;
        RECT  89.049 0 89.169 0.024 ;
        RECT  89.049 0 89.169 111.24 ;
        RECT  83.649 111.216 83.769 111.24 ;
        RECT  83.649 0 83.769 0.024 ;
        RECT  83.649 0 83.769 111.24 ;
        RECT  78.249 111.216 78.369 111.24 ;
        RECT  78.249 0 78.369 0.024 ;
        RECT  78.249 0 78.369 111.24 ;
        RECT  72.849 111.216 72.969 111.24 ;
        RECT  72.849 0 72.969 0.024 ;
        RECT  72.849 0 72.969 111.24 ;
        RECT  67.449 111.216 67.569 111.24 ;
        RECT  67.449 0 67.569 0.024 ;
        RECT  67.449 0 67.569 111.24 ;
        RECT  62.049 111.216 62.169 111.24 ;
        RECT  62.049 0 62.169 0.024 ;
        RECT  62.049 0 62.169 111.24 ;
        RECT  56.649 111.216 56.769 111.24 ;
        RECT  56.649 0 56.769 0.024 ;
        RECT  56.649 0 56.769 111.24 ;
        RECT  51.249 111.216 51.369 111.24 ;
        RECT  51.249 0 51.369 0.024 ;
        RECT  51.249 0 51.369 111.24 ;
        RECT  45.849 111.216 45.969 111.24 ;
        RECT  45.849 0 45.969 0.024 ;
        RECT  45.849 0 45.969 111.24 ;
        RECT  40.449 111.216 40.569 111.24 ;
        RECT  40.449 0 40.569 0.024 ;
        RECT  40.449 0 40.569 111.24 ;
        RECT  35.049 111.216 35.169 111.24 ;
        RECT  35.049 0 35.169 0.024 ;
        RECT  35.049 0 35.169 111.24 ;
        RECT  29.649 111.216 29.769 111.24 ;
        RECT  29.649 0 29.769 0.024 ;
        RECT  29.649 0 29.769 111.24 ;
        RECT  24.249 111.216 24.369 111.24 ;
        RECT  24.249 0 24.369 0.024 ;
        RECT  24.249 0 24.369 111.24 ;
        RECT  18.849 111.216 18.969 111.24 ;
        RECT  18.849 0 18.969 0.024 ;
        RECT  18.849 0 18.969 111.24 ;
        RECT  13.449 111.216 13.569 111.24 ;
        RECT  13.449 0 13.569 0.024 ;
        RECT  13.449 0 13.569 111.24 ;
        RECT  8.049 111.216 8.169 111.24 ;
        RECT  8.049 0 8.169 0.024 ;
        RECT  8.049 0 8.169 111.24 ;
        RECT  2.649 111.216 2.769 111.24 ;
        RECT  2.649 0 2.769 0.024 ;
        RECT  2.649 0 2.769 111.24 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 139.482 111.24 ;
    LAYER LVTP ;
     RECT  0 0 139.482 111.24 ;
    LAYER RVTN ;
     RECT  0 0 139.482 111.24 ;
    LAYER RVTP ;
     RECT  0 0 139.482 111.24 ;
    LAYER M1 ;
     RECT  0 0 139.482 111.24 ;
    LAYER M2 ;
     RECT  0 0 139.482 111.24 ;
    LAYER M3 ;
     RECT  0 0 139.482 111.24 ;
    LAYER M4 ;
     RECT  0 0 139.482 111.24 ;
    LAYER M5 ;
     RECT  0 0 139.482 111.24 ;
  END
END ncc_core
END LIBRARY
