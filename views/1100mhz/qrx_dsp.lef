VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO qrx_dsp
  FOREIGN qrx_dsp 0 0 ;
  CLASS BLOCK ;
  SIZE 198.72 BY 99.36 ;
  PIN adc_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.552 0.192 9.576 ;
    END
  END adc_valid
  PIN adc_xi[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.992 0.192 11.016 ;
    END
  END adc_xi[0]
  PIN adc_xi[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.624 0.192 12.648 ;
    END
  END adc_xi[1]
  PIN adc_xi[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.256 0.192 14.28 ;
    END
  END adc_xi[2]
  PIN adc_xi[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.84 0.192 15.864 ;
    END
  END adc_xi[3]
  PIN adc_xi[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.472 0.192 17.496 ;
    END
  END adc_xi[4]
  PIN adc_xi[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.104 0.192 19.128 ;
    END
  END adc_xi[5]
  PIN adc_xi[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.736 0.192 20.76 ;
    END
  END adc_xi[6]
  PIN adc_xi[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22.32 0.192 22.344 ;
    END
  END adc_xi[7]
  PIN adc_xi[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.952 0.192 23.976 ;
    END
  END adc_xi[8]
  PIN adc_xi[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.584 0.192 25.608 ;
    END
  END adc_xi[9]
  PIN adc_xq[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 11.088 0.192 11.112 ;
    END
  END adc_xq[0]
  PIN adc_xq[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.72 0.192 12.744 ;
    END
  END adc_xq[1]
  PIN adc_xq[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.352 0.192 14.376 ;
    END
  END adc_xq[2]
  PIN adc_xq[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.936 0.192 15.96 ;
    END
  END adc_xq[3]
  PIN adc_xq[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.568 0.192 17.592 ;
    END
  END adc_xq[4]
  PIN adc_xq[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.2 0.192 19.224 ;
    END
  END adc_xq[5]
  PIN adc_xq[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.832 0.192 20.856 ;
    END
  END adc_xq[6]
  PIN adc_xq[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22.416 0.192 22.44 ;
    END
  END adc_xq[7]
  PIN adc_xq[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.048 0.192 24.072 ;
    END
  END adc_xq[8]
  PIN adc_xq[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.68 0.192 25.704 ;
    END
  END adc_xq[9]
  PIN adc_yi[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 11.184 0.192 11.208 ;
    END
  END adc_yi[0]
  PIN adc_yi[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.816 0.192 12.84 ;
    END
  END adc_yi[1]
  PIN adc_yi[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.448 0.192 14.472 ;
    END
  END adc_yi[2]
  PIN adc_yi[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.032 0.192 16.056 ;
    END
  END adc_yi[3]
  PIN adc_yi[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.664 0.192 17.688 ;
    END
  END adc_yi[4]
  PIN adc_yi[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.296 0.192 19.32 ;
    END
  END adc_yi[5]
  PIN adc_yi[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.928 0.192 20.952 ;
    END
  END adc_yi[6]
  PIN adc_yi[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22.512 0.192 22.536 ;
    END
  END adc_yi[7]
  PIN adc_yi[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.144 0.192 24.168 ;
    END
  END adc_yi[8]
  PIN adc_yi[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.776 0.192 25.8 ;
    END
  END adc_yi[9]
  PIN adc_yq[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 11.28 0.192 11.304 ;
    END
  END adc_yq[0]
  PIN adc_yq[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.912 0.192 12.936 ;
    END
  END adc_yq[1]
  PIN adc_yq[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.544 0.192 14.568 ;
    END
  END adc_yq[2]
  PIN adc_yq[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.128 0.192 16.152 ;
    END
  END adc_yq[3]
  PIN adc_yq[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.76 0.192 17.784 ;
    END
  END adc_yq[4]
  PIN adc_yq[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.392 0.192 19.416 ;
    END
  END adc_yq[5]
  PIN adc_yq[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.024 0.192 21.048 ;
    END
  END adc_yq[6]
  PIN adc_yq[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22.608 0.192 22.632 ;
    END
  END adc_yq[7]
  PIN adc_yq[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.24 0.192 24.264 ;
    END
  END adc_yq[8]
  PIN adc_yq[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.872 0.192 25.896 ;
    END
  END adc_yq[9]
  PIN apb_paddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.328 99.168 47.352 99.36 ;
    END
  END apb_paddr[0]
  PIN apb_paddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.248 99.168 49.272 99.36 ;
    END
  END apb_paddr[10]
  PIN apb_paddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.44 99.168 49.464 99.36 ;
    END
  END apb_paddr[11]
  PIN apb_paddr[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.632 99.168 49.656 99.36 ;
    END
  END apb_paddr[12]
  PIN apb_paddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.52 99.168 47.544 99.36 ;
    END
  END apb_paddr[1]
  PIN apb_paddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.712 99.168 47.736 99.36 ;
    END
  END apb_paddr[2]
  PIN apb_paddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.904 99.168 47.928 99.36 ;
    END
  END apb_paddr[3]
  PIN apb_paddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.096 99.168 48.12 99.36 ;
    END
  END apb_paddr[4]
  PIN apb_paddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.288 99.168 48.312 99.36 ;
    END
  END apb_paddr[5]
  PIN apb_paddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.48 99.168 48.504 99.36 ;
    END
  END apb_paddr[6]
  PIN apb_paddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.672 99.168 48.696 99.36 ;
    END
  END apb_paddr[7]
  PIN apb_paddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.864 99.168 48.888 99.36 ;
    END
  END apb_paddr[8]
  PIN apb_paddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.056 99.168 49.08 99.36 ;
    END
  END apb_paddr[9]
  PIN apb_penable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.16 99.168 56.184 99.36 ;
    END
  END apb_penable
  PIN apb_prdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.544 99.168 56.568 99.36 ;
    END
  END apb_prdata[0]
  PIN apb_prdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.464 99.168 58.488 99.36 ;
    END
  END apb_prdata[10]
  PIN apb_prdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.656 99.168 58.68 99.36 ;
    END
  END apb_prdata[11]
  PIN apb_prdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.848 99.168 58.872 99.36 ;
    END
  END apb_prdata[12]
  PIN apb_prdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.04 99.168 59.064 99.36 ;
    END
  END apb_prdata[13]
  PIN apb_prdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.232 99.168 59.256 99.36 ;
    END
  END apb_prdata[14]
  PIN apb_prdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.424 99.168 59.448 99.36 ;
    END
  END apb_prdata[15]
  PIN apb_prdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.616 99.168 59.64 99.36 ;
    END
  END apb_prdata[16]
  PIN apb_prdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.808 99.168 59.832 99.36 ;
    END
  END apb_prdata[17]
  PIN apb_prdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60 99.168 60.024 99.36 ;
    END
  END apb_prdata[18]
  PIN apb_prdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.192 99.168 60.216 99.36 ;
    END
  END apb_prdata[19]
  PIN apb_prdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.736 99.168 56.76 99.36 ;
    END
  END apb_prdata[1]
  PIN apb_prdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.384 99.168 60.408 99.36 ;
    END
  END apb_prdata[20]
  PIN apb_prdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.576 99.168 60.6 99.36 ;
    END
  END apb_prdata[21]
  PIN apb_prdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.768 99.168 60.792 99.36 ;
    END
  END apb_prdata[22]
  PIN apb_prdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.96 99.168 60.984 99.36 ;
    END
  END apb_prdata[23]
  PIN apb_prdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.152 99.168 61.176 99.36 ;
    END
  END apb_prdata[24]
  PIN apb_prdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.344 99.168 61.368 99.36 ;
    END
  END apb_prdata[25]
  PIN apb_prdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.536 99.168 61.56 99.36 ;
    END
  END apb_prdata[26]
  PIN apb_prdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.728 99.168 61.752 99.36 ;
    END
  END apb_prdata[27]
  PIN apb_prdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.92 99.168 61.944 99.36 ;
    END
  END apb_prdata[28]
  PIN apb_prdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.112 99.168 62.136 99.36 ;
    END
  END apb_prdata[29]
  PIN apb_prdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.928 99.168 56.952 99.36 ;
    END
  END apb_prdata[2]
  PIN apb_prdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.304 99.168 62.328 99.36 ;
    END
  END apb_prdata[30]
  PIN apb_prdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.496 99.168 62.52 99.36 ;
    END
  END apb_prdata[31]
  PIN apb_prdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.12 99.168 57.144 99.36 ;
    END
  END apb_prdata[3]
  PIN apb_prdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.312 99.168 57.336 99.36 ;
    END
  END apb_prdata[4]
  PIN apb_prdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.504 99.168 57.528 99.36 ;
    END
  END apb_prdata[5]
  PIN apb_prdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.696 99.168 57.72 99.36 ;
    END
  END apb_prdata[6]
  PIN apb_prdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.888 99.168 57.912 99.36 ;
    END
  END apb_prdata[7]
  PIN apb_prdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.08 99.168 58.104 99.36 ;
    END
  END apb_prdata[8]
  PIN apb_prdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.272 99.168 58.296 99.36 ;
    END
  END apb_prdata[9]
  PIN apb_pready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.688 99.168 62.712 99.36 ;
    END
  END apb_pready
  PIN apb_psel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.968 99.168 55.992 99.36 ;
    END
  END apb_psel
  PIN apb_pslverr
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.88 99.168 62.904 99.36 ;
    END
  END apb_pslverr
  PIN apb_pwdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.824 99.168 49.848 99.36 ;
    END
  END apb_pwdata[0]
  PIN apb_pwdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.744 99.168 51.768 99.36 ;
    END
  END apb_pwdata[10]
  PIN apb_pwdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.936 99.168 51.96 99.36 ;
    END
  END apb_pwdata[11]
  PIN apb_pwdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.128 99.168 52.152 99.36 ;
    END
  END apb_pwdata[12]
  PIN apb_pwdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.32 99.168 52.344 99.36 ;
    END
  END apb_pwdata[13]
  PIN apb_pwdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.512 99.168 52.536 99.36 ;
    END
  END apb_pwdata[14]
  PIN apb_pwdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.704 99.168 52.728 99.36 ;
    END
  END apb_pwdata[15]
  PIN apb_pwdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.896 99.168 52.92 99.36 ;
    END
  END apb_pwdata[16]
  PIN apb_pwdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.088 99.168 53.112 99.36 ;
    END
  END apb_pwdata[17]
  PIN apb_pwdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.28 99.168 53.304 99.36 ;
    END
  END apb_pwdata[18]
  PIN apb_pwdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.472 99.168 53.496 99.36 ;
    END
  END apb_pwdata[19]
  PIN apb_pwdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.016 99.168 50.04 99.36 ;
    END
  END apb_pwdata[1]
  PIN apb_pwdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.664 99.168 53.688 99.36 ;
    END
  END apb_pwdata[20]
  PIN apb_pwdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.856 99.168 53.88 99.36 ;
    END
  END apb_pwdata[21]
  PIN apb_pwdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.048 99.168 54.072 99.36 ;
    END
  END apb_pwdata[22]
  PIN apb_pwdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.24 99.168 54.264 99.36 ;
    END
  END apb_pwdata[23]
  PIN apb_pwdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.432 99.168 54.456 99.36 ;
    END
  END apb_pwdata[24]
  PIN apb_pwdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.624 99.168 54.648 99.36 ;
    END
  END apb_pwdata[25]
  PIN apb_pwdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.816 99.168 54.84 99.36 ;
    END
  END apb_pwdata[26]
  PIN apb_pwdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.008 99.168 55.032 99.36 ;
    END
  END apb_pwdata[27]
  PIN apb_pwdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.2 99.168 55.224 99.36 ;
    END
  END apb_pwdata[28]
  PIN apb_pwdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.392 99.168 55.416 99.36 ;
    END
  END apb_pwdata[29]
  PIN apb_pwdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.208 99.168 50.232 99.36 ;
    END
  END apb_pwdata[2]
  PIN apb_pwdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.584 99.168 55.608 99.36 ;
    END
  END apb_pwdata[30]
  PIN apb_pwdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.776 99.168 55.8 99.36 ;
    END
  END apb_pwdata[31]
  PIN apb_pwdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.4 99.168 50.424 99.36 ;
    END
  END apb_pwdata[3]
  PIN apb_pwdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.592 99.168 50.616 99.36 ;
    END
  END apb_pwdata[4]
  PIN apb_pwdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.784 99.168 50.808 99.36 ;
    END
  END apb_pwdata[5]
  PIN apb_pwdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.976 99.168 51 99.36 ;
    END
  END apb_pwdata[6]
  PIN apb_pwdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.168 99.168 51.192 99.36 ;
    END
  END apb_pwdata[7]
  PIN apb_pwdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.36 99.168 51.384 99.36 ;
    END
  END apb_pwdata[8]
  PIN apb_pwdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.552 99.168 51.576 99.36 ;
    END
  END apb_pwdata[9]
  PIN apb_pwrite
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.352 99.168 56.376 99.36 ;
    END
  END apb_pwrite
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.072 99.168 63.096 99.36 ;
    END
  END clk
  PIN pclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.264 99.168 63.288 99.36 ;
    END
  END pclk
  PIN pi_code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.176 0.192 76.2 ;
    END
  END pi_code[0]
  PIN pi_code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.368 0.192 76.392 ;
    END
  END pi_code[1]
  PIN pi_code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.56 0.192 76.584 ;
    END
  END pi_code[2]
  PIN pi_code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.752 0.192 76.776 ;
    END
  END pi_code[3]
  PIN pi_code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.944 0.192 76.968 ;
    END
  END pi_code[4]
  PIN pi_code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.136 0.192 77.16 ;
    END
  END pi_code[5]
  PIN pi_code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.328 0.192 77.352 ;
    END
  END pi_code[6]
  PIN pi_code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.52 0.192 77.544 ;
    END
  END pi_code[7]
  PIN presetn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.648 99.168 63.672 99.36 ;
    END
  END presetn
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.456 99.168 63.48 99.36 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.84 99.168 63.864 99.36 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.032 99.168 64.056 99.36 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.224 99.168 64.248 99.36 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.416 99.168 64.44 99.36 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.608 99.168 64.632 99.36 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.8 99.168 64.824 99.36 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.992 99.168 65.016 99.36 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.184 99.168 65.208 99.36 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.376 99.168 65.4 99.36 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.568 99.168 65.592 99.36 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.76 99.168 65.784 99.36 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.952 99.168 65.976 99.36 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.144 99.168 66.168 99.36 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.336 99.168 66.36 99.36 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.528 99.168 66.552 99.36 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.72 99.168 66.744 99.36 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.912 99.168 66.936 99.36 ;
    END
  END scan_out[7]
  PIN sym_count[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 32.832 198.72 32.856 ;
    END
  END sym_count[0]
  PIN sym_count[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 33.792 198.72 33.816 ;
    END
  END sym_count[10]
  PIN sym_count[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 33.888 198.72 33.912 ;
    END
  END sym_count[11]
  PIN sym_count[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 33.984 198.72 34.008 ;
    END
  END sym_count[12]
  PIN sym_count[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 34.08 198.72 34.104 ;
    END
  END sym_count[13]
  PIN sym_count[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 34.176 198.72 34.2 ;
    END
  END sym_count[14]
  PIN sym_count[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 34.272 198.72 34.296 ;
    END
  END sym_count[15]
  PIN sym_count[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 32.928 198.72 32.952 ;
    END
  END sym_count[1]
  PIN sym_count[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 33.024 198.72 33.048 ;
    END
  END sym_count[2]
  PIN sym_count[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 33.12 198.72 33.144 ;
    END
  END sym_count[3]
  PIN sym_count[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 33.216 198.72 33.24 ;
    END
  END sym_count[4]
  PIN sym_count[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 33.312 198.72 33.336 ;
    END
  END sym_count[5]
  PIN sym_count[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 33.408 198.72 33.432 ;
    END
  END sym_count[6]
  PIN sym_count[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 33.504 198.72 33.528 ;
    END
  END sym_count[7]
  PIN sym_count[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 33.6 198.72 33.624 ;
    END
  END sym_count[8]
  PIN sym_count[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 33.696 198.72 33.72 ;
    END
  END sym_count[9]
  PIN sym_pilot
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 32.736 198.72 32.76 ;
    END
  END sym_pilot
  PIN sym_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 32.64 198.72 32.664 ;
    END
  END sym_valid
  PIN sym_xi[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 7.776 198.72 7.8 ;
    END
  END sym_xi[0]
  PIN sym_xi[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 23.952 198.72 23.976 ;
    END
  END sym_xi[10]
  PIN sym_xi[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 25.584 198.72 25.608 ;
    END
  END sym_xi[11]
  PIN sym_xi[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 27.216 198.72 27.24 ;
    END
  END sym_xi[12]
  PIN sym_xi[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 28.8 198.72 28.824 ;
    END
  END sym_xi[13]
  PIN sym_xi[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 30.432 198.72 30.456 ;
    END
  END sym_xi[14]
  PIN sym_xi[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 32.064 198.72 32.088 ;
    END
  END sym_xi[15]
  PIN sym_xi[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 9.36 198.72 9.384 ;
    END
  END sym_xi[1]
  PIN sym_xi[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 10.992 198.72 11.016 ;
    END
  END sym_xi[2]
  PIN sym_xi[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 12.624 198.72 12.648 ;
    END
  END sym_xi[3]
  PIN sym_xi[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 14.256 198.72 14.28 ;
    END
  END sym_xi[4]
  PIN sym_xi[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 15.84 198.72 15.864 ;
    END
  END sym_xi[5]
  PIN sym_xi[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 17.472 198.72 17.496 ;
    END
  END sym_xi[6]
  PIN sym_xi[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 19.104 198.72 19.128 ;
    END
  END sym_xi[7]
  PIN sym_xi[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 20.736 198.72 20.76 ;
    END
  END sym_xi[8]
  PIN sym_xi[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 22.32 198.72 22.344 ;
    END
  END sym_xi[9]
  PIN sym_xq[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 7.872 198.72 7.896 ;
    END
  END sym_xq[0]
  PIN sym_xq[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 24.048 198.72 24.072 ;
    END
  END sym_xq[10]
  PIN sym_xq[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 25.68 198.72 25.704 ;
    END
  END sym_xq[11]
  PIN sym_xq[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 27.312 198.72 27.336 ;
    END
  END sym_xq[12]
  PIN sym_xq[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 28.896 198.72 28.92 ;
    END
  END sym_xq[13]
  PIN sym_xq[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 30.528 198.72 30.552 ;
    END
  END sym_xq[14]
  PIN sym_xq[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 32.16 198.72 32.184 ;
    END
  END sym_xq[15]
  PIN sym_xq[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 9.456 198.72 9.48 ;
    END
  END sym_xq[1]
  PIN sym_xq[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 11.088 198.72 11.112 ;
    END
  END sym_xq[2]
  PIN sym_xq[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 12.72 198.72 12.744 ;
    END
  END sym_xq[3]
  PIN sym_xq[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 14.352 198.72 14.376 ;
    END
  END sym_xq[4]
  PIN sym_xq[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 15.936 198.72 15.96 ;
    END
  END sym_xq[5]
  PIN sym_xq[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 17.568 198.72 17.592 ;
    END
  END sym_xq[6]
  PIN sym_xq[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 19.2 198.72 19.224 ;
    END
  END sym_xq[7]
  PIN sym_xq[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 20.832 198.72 20.856 ;
    END
  END sym_xq[8]
  PIN sym_xq[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 22.416 198.72 22.44 ;
    END
  END sym_xq[9]
  PIN sym_yi[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 7.968 198.72 7.992 ;
    END
  END sym_yi[0]
  PIN sym_yi[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 24.144 198.72 24.168 ;
    END
  END sym_yi[10]
  PIN sym_yi[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 25.776 198.72 25.8 ;
    END
  END sym_yi[11]
  PIN sym_yi[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 27.408 198.72 27.432 ;
    END
  END sym_yi[12]
  PIN sym_yi[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 28.992 198.72 29.016 ;
    END
  END sym_yi[13]
  PIN sym_yi[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 30.624 198.72 30.648 ;
    END
  END sym_yi[14]
  PIN sym_yi[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 32.256 198.72 32.28 ;
    END
  END sym_yi[15]
  PIN sym_yi[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 9.552 198.72 9.576 ;
    END
  END sym_yi[1]
  PIN sym_yi[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 11.184 198.72 11.208 ;
    END
  END sym_yi[2]
  PIN sym_yi[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 12.816 198.72 12.84 ;
    END
  END sym_yi[3]
  PIN sym_yi[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 14.448 198.72 14.472 ;
    END
  END sym_yi[4]
  PIN sym_yi[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 16.032 198.72 16.056 ;
    END
  END sym_yi[5]
  PIN sym_yi[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 17.664 198.72 17.688 ;
    END
  END sym_yi[6]
  PIN sym_yi[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 19.296 198.72 19.32 ;
    END
  END sym_yi[7]
  PIN sym_yi[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 20.928 198.72 20.952 ;
    END
  END sym_yi[8]
  PIN sym_yi[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 22.512 198.72 22.536 ;
    END
  END sym_yi[9]
  PIN sym_yq[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 8.064 198.72 8.088 ;
    END
  END sym_yq[0]
  PIN sym_yq[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 24.24 198.72 24.264 ;
    END
  END sym_yq[10]
  PIN sym_yq[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 25.872 198.72 25.896 ;
    END
  END sym_yq[11]
  PIN sym_yq[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 27.504 198.72 27.528 ;
    END
  END sym_yq[12]
  PIN sym_yq[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 29.088 198.72 29.112 ;
    END
  END sym_yq[13]
  PIN sym_yq[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 30.72 198.72 30.744 ;
    END
  END sym_yq[14]
  PIN sym_yq[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 32.352 198.72 32.376 ;
    END
  END sym_yq[15]
  PIN sym_yq[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 9.648 198.72 9.672 ;
    END
  END sym_yq[1]
  PIN sym_yq[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 11.28 198.72 11.304 ;
    END
  END sym_yq[2]
  PIN sym_yq[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 12.912 198.72 12.936 ;
    END
  END sym_yq[3]
  PIN sym_yq[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 14.544 198.72 14.568 ;
    END
  END sym_yq[4]
  PIN sym_yq[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 16.128 198.72 16.152 ;
    END
  END sym_yq[5]
  PIN sym_yq[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 17.76 198.72 17.784 ;
    END
  END sym_yq[6]
  PIN sym_yq[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 19.392 198.72 19.416 ;
    END
  END sym_yq[7]
  PIN sym_yq[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 21.024 198.72 21.048 ;
    END
  END sym_yq[8]
  PIN sym_yq[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.528 22.608 198.72 22.632 ;
    END
  END sym_yq[9]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  176.16 2.151 177.76 97.209 ;
        RECT  154.56 2.151 156.16 97.209 ;
        RECT  132.96 2.151 134.56 97.209 ;
        RECT  111.36 2.151 112.96 97.209 ;
        RECT  89.76 2.151 91.36 97.209 ;
        RECT  68.16 2.151 69.76 97.209 ;
        RECT  46.56 2.151 48.16 97.209 ;
        RECT  24.96 2.151 26.56 97.209 ;
        RECT  3.36 2.151 4.96 97.209 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  179.76 2.151 181.36 97.209 ;
        RECT  158.16 2.151 159.76 97.209 ;
        RECT  136.56 2.151 138.16 97.209 ;
        RECT  114.96 2.151 116.56 97.209 ;
        RECT  93.36 2.151 94.96 97.209 ;
        RECT  71.76 2.151 73.36 97.209 ;
        RECT  50.16 2.151 51.76 97.209 ;
        RECT  28.56 2.151 30.16 97.209 ;
        RECT  6.96 2.151 8.56 97.209 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 198.72 99.36 ;
    LAYER LVTP ;
     RECT  0 0 198.72 99.36 ;
    LAYER RVTN ;
     RECT  0 0 198.72 99.36 ;
    LAYER RVTP ;
     RECT  0 0 198.72 99.36 ;
    LAYER SLVTN ;
     RECT  0 0 198.72 99.36 ;
    LAYER SLVTP ;
     RECT  0 0 198.72 99.36 ;
    LAYER M1 ;
     RECT  0 0 198.72 99.36 ;
    LAYER M2 ;
     RECT  0 0 198.72 99.36 ;
    LAYER M3 ;
     RECT  0 0 198.72 99.36 ;
    LAYER M4 ;
     RECT  0 0 198.72 99.36 ;
    LAYER M5 ;
     RECT  0 0 198.72 99.36 ;
    LAYER M6 ;
     RECT  0 0 198.72 99.36 ;
    LAYER M7 ;
     RECT  0 0 198.72 99.36 ;
    LAYER M8 ;
     RECT  0 0 198.72 99.36 ;
    LAYER M9 ;
     RECT  0 0 198.72 99.36 ;
  END
END qrx_dsp
END LIBRARY
