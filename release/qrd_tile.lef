# qrd_tile abstract, written by make release from flow/views/tile_views.tcl on the finished tile
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO qrd_tile
  FOREIGN qrd_tile 0 0 ;
  CLASS BLOCK ;
  SIZE 122.58 BY 69.39 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.296 0 61.32 0.084 ;
    END
  END clk
  PIN dn_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.904 0 5.928 0.084 ;
    END
  END dn_in_data[0]
  PIN dn_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.992 0 17.016 0.084 ;
    END
  END dn_in_data[10]
  PIN dn_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.096 0 18.12 0.084 ;
    END
  END dn_in_data[11]
  PIN dn_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.2 0 19.224 0.084 ;
    END
  END dn_in_data[12]
  PIN dn_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.304 0 20.328 0.084 ;
    END
  END dn_in_data[13]
  PIN dn_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.408 0 21.432 0.084 ;
    END
  END dn_in_data[14]
  PIN dn_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.512 0 22.536 0.084 ;
    END
  END dn_in_data[15]
  PIN dn_in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.76 0 23.784 0.084 ;
    END
  END dn_in_data[16]
  PIN dn_in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.768 0 24.792 0.084 ;
    END
  END dn_in_data[17]
  PIN dn_in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.872 0 25.896 0.084 ;
    END
  END dn_in_data[18]
  PIN dn_in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.976 0 27 0.084 ;
    END
  END dn_in_data[19]
  PIN dn_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.008 0 7.032 0.084 ;
    END
  END dn_in_data[1]
  PIN dn_in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.08 0 28.104 0.084 ;
    END
  END dn_in_data[20]
  PIN dn_in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.184 0 29.208 0.084 ;
    END
  END dn_in_data[21]
  PIN dn_in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.288 0 30.312 0.084 ;
    END
  END dn_in_data[22]
  PIN dn_in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.392 0 31.416 0.084 ;
    END
  END dn_in_data[23]
  PIN dn_in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.544 0 32.568 0.084 ;
    END
  END dn_in_data[24]
  PIN dn_in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.648 0 33.672 0.084 ;
    END
  END dn_in_data[25]
  PIN dn_in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.752 0 34.776 0.084 ;
    END
  END dn_in_data[26]
  PIN dn_in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.856 0 35.88 0.084 ;
    END
  END dn_in_data[27]
  PIN dn_in_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.96 0 36.984 0.084 ;
    END
  END dn_in_data[28]
  PIN dn_in_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.064 0 38.088 0.084 ;
    END
  END dn_in_data[29]
  PIN dn_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.112 0 8.136 0.084 ;
    END
  END dn_in_data[2]
  PIN dn_in_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.168 0 39.192 0.084 ;
    END
  END dn_in_data[30]
  PIN dn_in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.272 0 40.296 0.084 ;
    END
  END dn_in_data[31]
  PIN dn_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.216 0 9.24 0.084 ;
    END
  END dn_in_data[3]
  PIN dn_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.32 0 10.344 0.084 ;
    END
  END dn_in_data[4]
  PIN dn_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.424 0 11.448 0.084 ;
    END
  END dn_in_data[5]
  PIN dn_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.528 0 12.552 0.084 ;
    END
  END dn_in_data[6]
  PIN dn_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.632 0 13.656 0.084 ;
    END
  END dn_in_data[7]
  PIN dn_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.784 0 14.808 0.084 ;
    END
  END dn_in_data[8]
  PIN dn_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.888 0 15.912 0.084 ;
    END
  END dn_in_data[9]
  PIN dn_in_exp[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.424 0 41.448 0.084 ;
    END
  END dn_in_exp[0]
  PIN dn_in_exp[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.528 0 42.552 0.084 ;
    END
  END dn_in_exp[1]
  PIN dn_in_exp[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.632 0 43.656 0.084 ;
    END
  END dn_in_exp[2]
  PIN dn_in_exp[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.736 0 44.76 0.084 ;
    END
  END dn_in_exp[3]
  PIN dn_in_exp[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.84 0 45.864 0.084 ;
    END
  END dn_in_exp[4]
  PIN dn_in_first
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.944 0 46.968 0.084 ;
    END
  END dn_in_first
  PIN dn_in_kind[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.048 0 48.072 0.084 ;
    END
  END dn_in_kind[0]
  PIN dn_in_kind[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.152 0 49.176 0.084 ;
    END
  END dn_in_kind[1]
  PIN dn_in_last
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.304 0 50.328 0.084 ;
    END
  END dn_in_last
  PIN dn_in_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.408 0 51.432 0.084 ;
    END
  END dn_in_start
  PIN dn_in_tag[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.512 0 52.536 0.084 ;
    END
  END dn_in_tag[0]
  PIN dn_in_tag[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.616 0 53.64 0.084 ;
    END
  END dn_in_tag[1]
  PIN dn_in_tag[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.72 0 54.744 0.084 ;
    END
  END dn_in_tag[2]
  PIN dn_in_tag[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.824 0 67.848 0.084 ;
    END
  END dn_in_tag[3]
  PIN dn_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.928 0 68.952 0.084 ;
    END
  END dn_in_valid
  PIN dn_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.904 69.306 5.928 69.39 ;
    END
  END dn_out_data[0]
  PIN dn_out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.992 69.306 17.016 69.39 ;
    END
  END dn_out_data[10]
  PIN dn_out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.096 69.306 18.12 69.39 ;
    END
  END dn_out_data[11]
  PIN dn_out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.2 69.306 19.224 69.39 ;
    END
  END dn_out_data[12]
  PIN dn_out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.304 69.306 20.328 69.39 ;
    END
  END dn_out_data[13]
  PIN dn_out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.408 69.306 21.432 69.39 ;
    END
  END dn_out_data[14]
  PIN dn_out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.512 69.306 22.536 69.39 ;
    END
  END dn_out_data[15]
  PIN dn_out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.76 69.306 23.784 69.39 ;
    END
  END dn_out_data[16]
  PIN dn_out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.768 69.306 24.792 69.39 ;
    END
  END dn_out_data[17]
  PIN dn_out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.872 69.306 25.896 69.39 ;
    END
  END dn_out_data[18]
  PIN dn_out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.976 69.306 27 69.39 ;
    END
  END dn_out_data[19]
  PIN dn_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.008 69.306 7.032 69.39 ;
    END
  END dn_out_data[1]
  PIN dn_out_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.08 69.306 28.104 69.39 ;
    END
  END dn_out_data[20]
  PIN dn_out_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.184 69.306 29.208 69.39 ;
    END
  END dn_out_data[21]
  PIN dn_out_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.288 69.306 30.312 69.39 ;
    END
  END dn_out_data[22]
  PIN dn_out_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.392 69.306 31.416 69.39 ;
    END
  END dn_out_data[23]
  PIN dn_out_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.544 69.306 32.568 69.39 ;
    END
  END dn_out_data[24]
  PIN dn_out_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.648 69.306 33.672 69.39 ;
    END
  END dn_out_data[25]
  PIN dn_out_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.752 69.306 34.776 69.39 ;
    END
  END dn_out_data[26]
  PIN dn_out_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.856 69.306 35.88 69.39 ;
    END
  END dn_out_data[27]
  PIN dn_out_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.96 69.306 36.984 69.39 ;
    END
  END dn_out_data[28]
  PIN dn_out_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.064 69.306 38.088 69.39 ;
    END
  END dn_out_data[29]
  PIN dn_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.112 69.306 8.136 69.39 ;
    END
  END dn_out_data[2]
  PIN dn_out_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.168 69.306 39.192 69.39 ;
    END
  END dn_out_data[30]
  PIN dn_out_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.272 69.306 40.296 69.39 ;
    END
  END dn_out_data[31]
  PIN dn_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.216 69.306 9.24 69.39 ;
    END
  END dn_out_data[3]
  PIN dn_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.32 69.306 10.344 69.39 ;
    END
  END dn_out_data[4]
  PIN dn_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.424 69.306 11.448 69.39 ;
    END
  END dn_out_data[5]
  PIN dn_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.528 69.306 12.552 69.39 ;
    END
  END dn_out_data[6]
  PIN dn_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.632 69.306 13.656 69.39 ;
    END
  END dn_out_data[7]
  PIN dn_out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.784 69.306 14.808 69.39 ;
    END
  END dn_out_data[8]
  PIN dn_out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.888 69.306 15.912 69.39 ;
    END
  END dn_out_data[9]
  PIN dn_out_exp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.424 69.306 41.448 69.39 ;
    END
  END dn_out_exp[0]
  PIN dn_out_exp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.528 69.306 42.552 69.39 ;
    END
  END dn_out_exp[1]
  PIN dn_out_exp[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.632 69.306 43.656 69.39 ;
    END
  END dn_out_exp[2]
  PIN dn_out_exp[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.736 69.306 44.76 69.39 ;
    END
  END dn_out_exp[3]
  PIN dn_out_exp[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.84 69.306 45.864 69.39 ;
    END
  END dn_out_exp[4]
  PIN dn_out_first
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.944 69.306 46.968 69.39 ;
    END
  END dn_out_first
  PIN dn_out_kind[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.048 69.306 48.072 69.39 ;
    END
  END dn_out_kind[0]
  PIN dn_out_kind[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.152 69.306 49.176 69.39 ;
    END
  END dn_out_kind[1]
  PIN dn_out_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.304 69.306 50.328 69.39 ;
    END
  END dn_out_last
  PIN dn_out_start
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.408 69.306 51.432 69.39 ;
    END
  END dn_out_start
  PIN dn_out_tag[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.512 69.306 52.536 69.39 ;
    END
  END dn_out_tag[0]
  PIN dn_out_tag[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.616 69.306 53.64 69.39 ;
    END
  END dn_out_tag[1]
  PIN dn_out_tag[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.72 69.306 54.744 69.39 ;
    END
  END dn_out_tag[2]
  PIN dn_out_tag[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.824 69.306 67.848 69.39 ;
    END
  END dn_out_tag[3]
  PIN dn_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.928 69.306 68.952 69.39 ;
    END
  END dn_out_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.288 0 60.312 0.084 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.28 0 59.304 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.592 0 8.616 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.664 0 23.688 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.688 0 38.712 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.76 0 53.784 0.084 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.784 0 68.808 0.084 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.856 0 83.88 0.084 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.928 0 98.952 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.952 0 113.976 0.084 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.592 69.306 8.616 69.39 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.664 69.306 23.688 69.39 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.688 69.306 38.712 69.39 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.76 69.306 53.784 69.39 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.784 69.306 68.808 69.39 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.856 69.306 83.88 69.39 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.928 69.306 98.952 69.39 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.952 69.306 113.976 69.39 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.272 0 58.296 0.084 ;
    END
  END test_mode
  PIN up_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.032 69.306 70.056 69.39 ;
    END
  END up_in_data[0]
  PIN up_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.168 69.306 81.192 69.39 ;
    END
  END up_in_data[10]
  PIN up_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.272 69.306 82.296 69.39 ;
    END
  END up_in_data[11]
  PIN up_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.376 69.306 83.4 69.39 ;
    END
  END up_in_data[12]
  PIN up_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.48 69.306 84.504 69.39 ;
    END
  END up_in_data[13]
  PIN up_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.584 69.306 85.608 69.39 ;
    END
  END up_in_data[14]
  PIN up_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.688 69.306 86.712 69.39 ;
    END
  END up_in_data[15]
  PIN up_in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.792 69.306 87.816 69.39 ;
    END
  END up_in_data[16]
  PIN up_in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.944 69.306 88.968 69.39 ;
    END
  END up_in_data[17]
  PIN up_in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.048 69.306 90.072 69.39 ;
    END
  END up_in_data[18]
  PIN up_in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.152 69.306 91.176 69.39 ;
    END
  END up_in_data[19]
  PIN up_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.184 69.306 71.208 69.39 ;
    END
  END up_in_data[1]
  PIN up_in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.256 69.306 92.28 69.39 ;
    END
  END up_in_data[20]
  PIN up_in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.36 69.306 93.384 69.39 ;
    END
  END up_in_data[21]
  PIN up_in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.464 69.306 94.488 69.39 ;
    END
  END up_in_data[22]
  PIN up_in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.568 69.306 95.592 69.39 ;
    END
  END up_in_data[23]
  PIN up_in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.672 69.306 96.696 69.39 ;
    END
  END up_in_data[24]
  PIN up_in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.824 69.306 97.848 69.39 ;
    END
  END up_in_data[25]
  PIN up_in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.024 69.306 99.048 69.39 ;
    END
  END up_in_data[26]
  PIN up_in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.032 69.306 100.056 69.39 ;
    END
  END up_in_data[27]
  PIN up_in_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.136 69.306 101.16 69.39 ;
    END
  END up_in_data[28]
  PIN up_in_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.24 69.306 102.264 69.39 ;
    END
  END up_in_data[29]
  PIN up_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.288 69.306 72.312 69.39 ;
    END
  END up_in_data[2]
  PIN up_in_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.344 69.306 103.368 69.39 ;
    END
  END up_in_data[30]
  PIN up_in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.448 69.306 104.472 69.39 ;
    END
  END up_in_data[31]
  PIN up_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.392 69.306 73.416 69.39 ;
    END
  END up_in_data[3]
  PIN up_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.496 69.306 74.52 69.39 ;
    END
  END up_in_data[4]
  PIN up_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.6 69.306 75.624 69.39 ;
    END
  END up_in_data[5]
  PIN up_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.704 69.306 76.728 69.39 ;
    END
  END up_in_data[6]
  PIN up_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.808 69.306 77.832 69.39 ;
    END
  END up_in_data[7]
  PIN up_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.912 69.306 78.936 69.39 ;
    END
  END up_in_data[8]
  PIN up_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.064 69.306 80.088 69.39 ;
    END
  END up_in_data[9]
  PIN up_in_exp[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.552 69.306 105.576 69.39 ;
    END
  END up_in_exp[0]
  PIN up_in_exp[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.704 69.306 106.728 69.39 ;
    END
  END up_in_exp[1]
  PIN up_in_exp[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.808 69.306 107.832 69.39 ;
    END
  END up_in_exp[2]
  PIN up_in_exp[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.912 69.306 108.936 69.39 ;
    END
  END up_in_exp[3]
  PIN up_in_exp[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.016 69.306 110.04 69.39 ;
    END
  END up_in_exp[4]
  PIN up_in_first
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.12 69.306 111.144 69.39 ;
    END
  END up_in_first
  PIN up_in_last
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.224 69.306 112.248 69.39 ;
    END
  END up_in_last
  PIN up_in_layer[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.328 69.306 113.352 69.39 ;
    END
  END up_in_layer[0]
  PIN up_in_layer[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.432 69.306 114.456 69.39 ;
    END
  END up_in_layer[1]
  PIN up_in_layer[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.584 69.306 115.608 69.39 ;
    END
  END up_in_layer[2]
  PIN up_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.688 69.306 116.712 69.39 ;
    END
  END up_in_valid
  PIN up_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.032 0 70.056 0.084 ;
    END
  END up_out_data[0]
  PIN up_out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.168 0 81.192 0.084 ;
    END
  END up_out_data[10]
  PIN up_out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.272 0 82.296 0.084 ;
    END
  END up_out_data[11]
  PIN up_out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.376 0 83.4 0.084 ;
    END
  END up_out_data[12]
  PIN up_out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.48 0 84.504 0.084 ;
    END
  END up_out_data[13]
  PIN up_out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.584 0 85.608 0.084 ;
    END
  END up_out_data[14]
  PIN up_out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.688 0 86.712 0.084 ;
    END
  END up_out_data[15]
  PIN up_out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.792 0 87.816 0.084 ;
    END
  END up_out_data[16]
  PIN up_out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.944 0 88.968 0.084 ;
    END
  END up_out_data[17]
  PIN up_out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.048 0 90.072 0.084 ;
    END
  END up_out_data[18]
  PIN up_out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.152 0 91.176 0.084 ;
    END
  END up_out_data[19]
  PIN up_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.184 0 71.208 0.084 ;
    END
  END up_out_data[1]
  PIN up_out_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.256 0 92.28 0.084 ;
    END
  END up_out_data[20]
  PIN up_out_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.36 0 93.384 0.084 ;
    END
  END up_out_data[21]
  PIN up_out_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.464 0 94.488 0.084 ;
    END
  END up_out_data[22]
  PIN up_out_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.568 0 95.592 0.084 ;
    END
  END up_out_data[23]
  PIN up_out_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.672 0 96.696 0.084 ;
    END
  END up_out_data[24]
  PIN up_out_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.824 0 97.848 0.084 ;
    END
  END up_out_data[25]
  PIN up_out_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.024 0 99.048 0.084 ;
    END
  END up_out_data[26]
  PIN up_out_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.032 0 100.056 0.084 ;
    END
  END up_out_data[27]
  PIN up_out_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.136 0 101.16 0.084 ;
    END
  END up_out_data[28]
  PIN up_out_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.24 0 102.264 0.084 ;
    END
  END up_out_data[29]
  PIN up_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.288 0 72.312 0.084 ;
    END
  END up_out_data[2]
  PIN up_out_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.344 0 103.368 0.084 ;
    END
  END up_out_data[30]
  PIN up_out_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.448 0 104.472 0.084 ;
    END
  END up_out_data[31]
  PIN up_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.392 0 73.416 0.084 ;
    END
  END up_out_data[3]
  PIN up_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.496 0 74.52 0.084 ;
    END
  END up_out_data[4]
  PIN up_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.6 0 75.624 0.084 ;
    END
  END up_out_data[5]
  PIN up_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.704 0 76.728 0.084 ;
    END
  END up_out_data[6]
  PIN up_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.808 0 77.832 0.084 ;
    END
  END up_out_data[7]
  PIN up_out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.912 0 78.936 0.084 ;
    END
  END up_out_data[8]
  PIN up_out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.064 0 80.088 0.084 ;
    END
  END up_out_data[9]
  PIN up_out_exp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.552 0 105.576 0.084 ;
    END
  END up_out_exp[0]
  PIN up_out_exp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.704 0 106.728 0.084 ;
    END
  END up_out_exp[1]
  PIN up_out_exp[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.808 0 107.832 0.084 ;
    END
  END up_out_exp[2]
  PIN up_out_exp[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.912 0 108.936 0.084 ;
    END
  END up_out_exp[3]
  PIN up_out_exp[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.016 0 110.04 0.084 ;
    END
  END up_out_exp[4]
  PIN up_out_first
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.12 0 111.144 0.084 ;
    END
  END up_out_first
  PIN up_out_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.224 0 112.248 0.084 ;
    END
  END up_out_last
  PIN up_out_layer[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.328 0 113.352 0.084 ;
    END
  END up_out_layer[0]
  PIN up_out_layer[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.432 0 114.456 0.084 ;
    END
  END up_out_layer[1]
  PIN up_out_layer[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.584 0 115.608 0.084 ;
    END
  END up_out_layer[2]
  PIN up_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.688 0 116.712 0.084 ;
    END
  END up_out_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1.08 66.633 121.5 66.921 ;
        RECT  1.08 61.233 121.5 61.521 ;
        RECT  1.08 55.833 121.5 56.121 ;
        RECT  1.08 50.433 121.5 50.721 ;
        RECT  1.08 45.033 121.5 45.321 ;
        RECT  1.08 39.633 121.5 39.921 ;
        RECT  1.08 34.233 121.5 34.521 ;
        RECT  1.08 28.833 121.5 29.121 ;
        RECT  1.08 23.433 121.5 23.721 ;
        RECT  1.08 18.033 121.5 18.321 ;
        RECT  1.08 12.633 121.5 12.921 ;
        RECT  1.08 7.233 121.5 7.521 ;
        RECT  1.08 1.833 121.5 2.121 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  1.08 66.249 121.5 66.537 ;
        RECT  1.08 60.849 121.5 61.137 ;
        RECT  1.08 55.449 121.5 55.737 ;
        RECT  1.08 50.049 121.5 50.337 ;
        RECT  1.08 44.649 121.5 44.937 ;
        RECT  1.08 39.249 121.5 39.537 ;
        RECT  1.08 33.849 121.5 34.137 ;
        RECT  1.08 28.449 121.5 28.737 ;
        RECT  1.08 23.049 121.5 23.337 ;
        RECT  1.08 17.649 121.5 17.937 ;
        RECT  1.08 12.249 121.5 12.537 ;
        RECT  1.08 6.849 121.5 7.137 ;
        RECT  1.08 1.449 121.5 1.737 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 122.58 69.39 ;
    LAYER LVTP ;
     RECT  0 0 122.58 69.39 ;
    LAYER RVTN ;
     RECT  0 0 122.58 69.39 ;
    LAYER RVTP ;
     RECT  0 0 122.58 69.39 ;
    LAYER SLVTN ;
     RECT  0 0 122.58 69.39 ;
    LAYER SLVTP ;
     RECT  0 0 122.58 69.39 ;
    LAYER M1 ;
     RECT  0 0 122.58 69.39 ;
    LAYER M2 ;
     RECT  0 0 122.58 69.39 ;
    LAYER M3 ;
     RECT  0 0 122.58 69.39 ;
    LAYER M4 ;
     RECT  0 0 122.58 69.39 ;
    LAYER M5 ;
     RECT  0 0 122.58 69.39 ;
    LAYER M6 ;
     RECT  0 0 122.58 69.39 ;
  END
END qrd_tile
END LIBRARY
