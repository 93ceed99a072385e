# brubru_lane abstract written by flow/abstract.tcl from the routed layout with layout inputs digest ad9d7775bd49
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO brubru_lane
  FOREIGN brubru_lane 0 0 ;
  CLASS BLOCK ;
  SIZE 91.314 BY 46.71 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  91.245 21.696 91.314 21.728 ;
    END
  END core_clk
  PIN core_ctl_data_go
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  91.245 21.056 91.314 21.088 ;
    END
  END core_ctl_data_go
  PIN core_ctl_enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 21.072 91.314 21.096 ;
    END
  END core_ctl_enable
  PIN core_ctl_lane
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 21.744 91.314 21.768 ;
    END
  END core_ctl_lane
  PIN core_ctl_rate
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 21.168 91.314 21.192 ;
    END
  END core_ctl_rate
  PIN core_ctl_retrain
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  91.245 21.184 91.314 21.216 ;
    END
  END core_ctl_retrain
  PIN core_ctl_short_timers
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 21.264 91.314 21.288 ;
    END
  END core_ctl_short_timers
  PIN core_ctl_start_count[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  91.245 23.616 91.314 23.648 ;
    END
  END core_ctl_start_count[0]
  PIN core_ctl_start_count[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  91.245 23.744 91.314 23.776 ;
    END
  END core_ctl_start_count[1]
  PIN core_ctl_start_count[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  91.245 23.872 91.314 23.904 ;
    END
  END core_ctl_start_count[2]
  PIN core_ctl_start_count[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  91.245 24 91.314 24.032 ;
    END
  END core_ctl_start_count[3]
  PIN core_ctl_start_count[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  91.245 24.128 91.314 24.16 ;
    END
  END core_ctl_start_count[4]
  PIN core_ctl_start_go
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  91.245 23.232 91.314 23.264 ;
    END
  END core_ctl_start_go
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  91.245 22.72 91.314 22.752 ;
    END
  END core_rst_n
  PIN core_rx_after_skip
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  91.245 25.792 91.314 25.824 ;
    END
  END core_rx_after_skip
  PIN core_rx_block_start
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  91.245 25.92 91.314 25.952 ;
    END
  END core_rx_block_start
  PIN core_rx_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 25.68 91.314 25.704 ;
    END
  END core_rx_data[0]
  PIN core_rx_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 26.64 91.314 26.664 ;
    END
  END core_rx_data[10]
  PIN core_rx_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 26.736 91.314 26.76 ;
    END
  END core_rx_data[11]
  PIN core_rx_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 26.832 91.314 26.856 ;
    END
  END core_rx_data[12]
  PIN core_rx_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 26.928 91.314 26.952 ;
    END
  END core_rx_data[13]
  PIN core_rx_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 27.024 91.314 27.048 ;
    END
  END core_rx_data[14]
  PIN core_rx_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 27.12 91.314 27.144 ;
    END
  END core_rx_data[15]
  PIN core_rx_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 27.216 91.314 27.24 ;
    END
  END core_rx_data[16]
  PIN core_rx_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 27.312 91.314 27.336 ;
    END
  END core_rx_data[17]
  PIN core_rx_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 27.408 91.314 27.432 ;
    END
  END core_rx_data[18]
  PIN core_rx_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 27.504 91.314 27.528 ;
    END
  END core_rx_data[19]
  PIN core_rx_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 25.776 91.314 25.8 ;
    END
  END core_rx_data[1]
  PIN core_rx_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 27.6 91.314 27.624 ;
    END
  END core_rx_data[20]
  PIN core_rx_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 27.696 91.314 27.72 ;
    END
  END core_rx_data[21]
  PIN core_rx_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 27.792 91.314 27.816 ;
    END
  END core_rx_data[22]
  PIN core_rx_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 27.888 91.314 27.912 ;
    END
  END core_rx_data[23]
  PIN core_rx_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 27.984 91.314 28.008 ;
    END
  END core_rx_data[24]
  PIN core_rx_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 28.08 91.314 28.104 ;
    END
  END core_rx_data[25]
  PIN core_rx_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 28.176 91.314 28.2 ;
    END
  END core_rx_data[26]
  PIN core_rx_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 28.272 91.314 28.296 ;
    END
  END core_rx_data[27]
  PIN core_rx_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 28.368 91.314 28.392 ;
    END
  END core_rx_data[28]
  PIN core_rx_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 28.464 91.314 28.488 ;
    END
  END core_rx_data[29]
  PIN core_rx_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 25.872 91.314 25.896 ;
    END
  END core_rx_data[2]
  PIN core_rx_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 28.56 91.314 28.584 ;
    END
  END core_rx_data[30]
  PIN core_rx_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 28.656 91.314 28.68 ;
    END
  END core_rx_data[31]
  PIN core_rx_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 28.752 91.314 28.776 ;
    END
  END core_rx_data[32]
  PIN core_rx_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 28.848 91.314 28.872 ;
    END
  END core_rx_data[33]
  PIN core_rx_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 28.944 91.314 28.968 ;
    END
  END core_rx_data[34]
  PIN core_rx_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 29.04 91.314 29.064 ;
    END
  END core_rx_data[35]
  PIN core_rx_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 29.136 91.314 29.16 ;
    END
  END core_rx_data[36]
  PIN core_rx_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 29.232 91.314 29.256 ;
    END
  END core_rx_data[37]
  PIN core_rx_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 29.328 91.314 29.352 ;
    END
  END core_rx_data[38]
  PIN core_rx_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 29.424 91.314 29.448 ;
    END
  END core_rx_data[39]
  PIN core_rx_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 25.968 91.314 25.992 ;
    END
  END core_rx_data[3]
  PIN core_rx_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 29.52 91.314 29.544 ;
    END
  END core_rx_data[40]
  PIN core_rx_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 29.616 91.314 29.64 ;
    END
  END core_rx_data[41]
  PIN core_rx_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 29.712 91.314 29.736 ;
    END
  END core_rx_data[42]
  PIN core_rx_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 29.808 91.314 29.832 ;
    END
  END core_rx_data[43]
  PIN core_rx_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 29.904 91.314 29.928 ;
    END
  END core_rx_data[44]
  PIN core_rx_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 30 91.314 30.024 ;
    END
  END core_rx_data[45]
  PIN core_rx_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 30.096 91.314 30.12 ;
    END
  END core_rx_data[46]
  PIN core_rx_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 30.192 91.314 30.216 ;
    END
  END core_rx_data[47]
  PIN core_rx_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 30.288 91.314 30.312 ;
    END
  END core_rx_data[48]
  PIN core_rx_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 30.384 91.314 30.408 ;
    END
  END core_rx_data[49]
  PIN core_rx_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 26.064 91.314 26.088 ;
    END
  END core_rx_data[4]
  PIN core_rx_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 30.48 91.314 30.504 ;
    END
  END core_rx_data[50]
  PIN core_rx_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 30.576 91.314 30.6 ;
    END
  END core_rx_data[51]
  PIN core_rx_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 30.672 91.314 30.696 ;
    END
  END core_rx_data[52]
  PIN core_rx_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 30.768 91.314 30.792 ;
    END
  END core_rx_data[53]
  PIN core_rx_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 30.864 91.314 30.888 ;
    END
  END core_rx_data[54]
  PIN core_rx_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 30.96 91.314 30.984 ;
    END
  END core_rx_data[55]
  PIN core_rx_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 31.056 91.314 31.08 ;
    END
  END core_rx_data[56]
  PIN core_rx_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 31.152 91.314 31.176 ;
    END
  END core_rx_data[57]
  PIN core_rx_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 31.248 91.314 31.272 ;
    END
  END core_rx_data[58]
  PIN core_rx_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 31.344 91.314 31.368 ;
    END
  END core_rx_data[59]
  PIN core_rx_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 26.16 91.314 26.184 ;
    END
  END core_rx_data[5]
  PIN core_rx_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 31.44 91.314 31.464 ;
    END
  END core_rx_data[60]
  PIN core_rx_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 31.536 91.314 31.56 ;
    END
  END core_rx_data[61]
  PIN core_rx_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 31.632 91.314 31.656 ;
    END
  END core_rx_data[62]
  PIN core_rx_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 31.728 91.314 31.752 ;
    END
  END core_rx_data[63]
  PIN core_rx_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 26.256 91.314 26.28 ;
    END
  END core_rx_data[6]
  PIN core_rx_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 26.352 91.314 26.376 ;
    END
  END core_rx_data[7]
  PIN core_rx_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 26.448 91.314 26.472 ;
    END
  END core_rx_data[8]
  PIN core_rx_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 26.544 91.314 26.568 ;
    END
  END core_rx_data[9]
  PIN core_rx_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  91.245 26.048 91.314 26.08 ;
    END
  END core_rx_ready
  PIN core_rx_tag[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  91.245 33.472 91.314 33.504 ;
    END
  END core_rx_tag[0]
  PIN core_rx_tag[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  91.245 39.616 91.314 39.648 ;
    END
  END core_rx_tag[1]
  PIN core_rx_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  91.245 26.176 91.314 26.208 ;
    END
  END core_rx_valid
  PIN core_sts_block_count[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  91.245 24.256 91.314 24.288 ;
    END
  END core_sts_block_count[0]
  PIN core_sts_block_count[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  91.245 24.384 91.314 24.416 ;
    END
  END core_sts_block_count[1]
  PIN core_sts_block_count[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  91.245 24.512 91.314 24.544 ;
    END
  END core_sts_block_count[2]
  PIN core_sts_block_count[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  91.245 24.64 91.314 24.672 ;
    END
  END core_sts_block_count[3]
  PIN core_sts_block_count[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  91.245 24.768 91.314 24.8 ;
    END
  END core_sts_block_count[4]
  PIN core_sts_block_lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  91.245 21.312 91.314 21.344 ;
    END
  END core_sts_block_lock
  PIN core_sts_partner_lane
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  91.245 22.208 91.314 22.24 ;
    END
  END core_sts_partner_lane
  PIN core_sts_polarity
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  91.245 22.336 91.314 22.368 ;
    END
  END core_sts_polarity
  PIN core_sts_retrain
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 21.36 91.314 21.384 ;
    END
  END core_sts_retrain
  PIN core_sts_rx_overflow
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  91.245 21.44 91.314 21.472 ;
    END
  END core_sts_rx_overflow
  PIN core_sts_seed_mismatch
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  91.245 21.824 91.314 21.856 ;
    END
  END core_sts_seed_mismatch
  PIN core_sts_start_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  91.245 23.36 91.314 23.392 ;
    END
  END core_sts_start_ready
  PIN core_sts_state[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 21.456 91.314 21.48 ;
    END
  END core_sts_state[0]
  PIN core_sts_state[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 21.552 91.314 21.576 ;
    END
  END core_sts_state[1]
  PIN core_sts_state[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  91.245 21.568 91.314 21.6 ;
    END
  END core_sts_state[2]
  PIN core_sts_train_done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 21.648 91.314 21.672 ;
    END
  END core_sts_train_done
  PIN core_sts_tx_started
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  91.245 23.488 91.314 23.52 ;
    END
  END core_sts_tx_started
  PIN core_sts_tx_underrun
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  91.245 21.952 91.314 21.984 ;
    END
  END core_sts_tx_underrun
  PIN core_tx_block_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 6.192 91.314 6.216 ;
    END
  END core_tx_block_start
  PIN core_tx_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 8.4 91.314 8.424 ;
    END
  END core_tx_data[0]
  PIN core_tx_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 9.36 91.314 9.384 ;
    END
  END core_tx_data[10]
  PIN core_tx_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 9.456 91.314 9.48 ;
    END
  END core_tx_data[11]
  PIN core_tx_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 9.552 91.314 9.576 ;
    END
  END core_tx_data[12]
  PIN core_tx_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 9.648 91.314 9.672 ;
    END
  END core_tx_data[13]
  PIN core_tx_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 9.744 91.314 9.768 ;
    END
  END core_tx_data[14]
  PIN core_tx_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 9.84 91.314 9.864 ;
    END
  END core_tx_data[15]
  PIN core_tx_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 9.936 91.314 9.96 ;
    END
  END core_tx_data[16]
  PIN core_tx_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 10.032 91.314 10.056 ;
    END
  END core_tx_data[17]
  PIN core_tx_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 10.128 91.314 10.152 ;
    END
  END core_tx_data[18]
  PIN core_tx_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 10.224 91.314 10.248 ;
    END
  END core_tx_data[19]
  PIN core_tx_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 8.496 91.314 8.52 ;
    END
  END core_tx_data[1]
  PIN core_tx_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 10.32 91.314 10.344 ;
    END
  END core_tx_data[20]
  PIN core_tx_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 10.416 91.314 10.44 ;
    END
  END core_tx_data[21]
  PIN core_tx_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 10.512 91.314 10.536 ;
    END
  END core_tx_data[22]
  PIN core_tx_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 10.608 91.314 10.632 ;
    END
  END core_tx_data[23]
  PIN core_tx_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 10.704 91.314 10.728 ;
    END
  END core_tx_data[24]
  PIN core_tx_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 10.8 91.314 10.824 ;
    END
  END core_tx_data[25]
  PIN core_tx_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 10.896 91.314 10.92 ;
    END
  END core_tx_data[26]
  PIN core_tx_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 10.992 91.314 11.016 ;
    END
  END core_tx_data[27]
  PIN core_tx_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 11.088 91.314 11.112 ;
    END
  END core_tx_data[28]
  PIN core_tx_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 11.184 91.314 11.208 ;
    END
  END core_tx_data[29]
  PIN core_tx_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 8.592 91.314 8.616 ;
    END
  END core_tx_data[2]
  PIN core_tx_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 11.28 91.314 11.304 ;
    END
  END core_tx_data[30]
  PIN core_tx_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 11.376 91.314 11.4 ;
    END
  END core_tx_data[31]
  PIN core_tx_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 11.472 91.314 11.496 ;
    END
  END core_tx_data[32]
  PIN core_tx_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 11.568 91.314 11.592 ;
    END
  END core_tx_data[33]
  PIN core_tx_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 11.664 91.314 11.688 ;
    END
  END core_tx_data[34]
  PIN core_tx_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 11.76 91.314 11.784 ;
    END
  END core_tx_data[35]
  PIN core_tx_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 11.856 91.314 11.88 ;
    END
  END core_tx_data[36]
  PIN core_tx_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 11.952 91.314 11.976 ;
    END
  END core_tx_data[37]
  PIN core_tx_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 12.048 91.314 12.072 ;
    END
  END core_tx_data[38]
  PIN core_tx_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 12.144 91.314 12.168 ;
    END
  END core_tx_data[39]
  PIN core_tx_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 8.688 91.314 8.712 ;
    END
  END core_tx_data[3]
  PIN core_tx_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 12.24 91.314 12.264 ;
    END
  END core_tx_data[40]
  PIN core_tx_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 12.336 91.314 12.36 ;
    END
  END core_tx_data[41]
  PIN core_tx_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 12.432 91.314 12.456 ;
    END
  END core_tx_data[42]
  PIN core_tx_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 12.528 91.314 12.552 ;
    END
  END core_tx_data[43]
  PIN core_tx_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 12.624 91.314 12.648 ;
    END
  END core_tx_data[44]
  PIN core_tx_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 12.72 91.314 12.744 ;
    END
  END core_tx_data[45]
  PIN core_tx_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 12.816 91.314 12.84 ;
    END
  END core_tx_data[46]
  PIN core_tx_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 12.912 91.314 12.936 ;
    END
  END core_tx_data[47]
  PIN core_tx_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 13.008 91.314 13.032 ;
    END
  END core_tx_data[48]
  PIN core_tx_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 13.104 91.314 13.128 ;
    END
  END core_tx_data[49]
  PIN core_tx_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 8.784 91.314 8.808 ;
    END
  END core_tx_data[4]
  PIN core_tx_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 13.2 91.314 13.224 ;
    END
  END core_tx_data[50]
  PIN core_tx_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 13.296 91.314 13.32 ;
    END
  END core_tx_data[51]
  PIN core_tx_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 13.392 91.314 13.416 ;
    END
  END core_tx_data[52]
  PIN core_tx_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 13.488 91.314 13.512 ;
    END
  END core_tx_data[53]
  PIN core_tx_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 13.584 91.314 13.608 ;
    END
  END core_tx_data[54]
  PIN core_tx_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 13.68 91.314 13.704 ;
    END
  END core_tx_data[55]
  PIN core_tx_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 13.776 91.314 13.8 ;
    END
  END core_tx_data[56]
  PIN core_tx_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 13.872 91.314 13.896 ;
    END
  END core_tx_data[57]
  PIN core_tx_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 13.968 91.314 13.992 ;
    END
  END core_tx_data[58]
  PIN core_tx_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 14.064 91.314 14.088 ;
    END
  END core_tx_data[59]
  PIN core_tx_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 8.88 91.314 8.904 ;
    END
  END core_tx_data[5]
  PIN core_tx_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 14.16 91.314 14.184 ;
    END
  END core_tx_data[60]
  PIN core_tx_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 14.256 91.314 14.28 ;
    END
  END core_tx_data[61]
  PIN core_tx_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 14.352 91.314 14.376 ;
    END
  END core_tx_data[62]
  PIN core_tx_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 14.448 91.314 14.472 ;
    END
  END core_tx_data[63]
  PIN core_tx_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 8.976 91.314 9 ;
    END
  END core_tx_data[6]
  PIN core_tx_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 9.072 91.314 9.096 ;
    END
  END core_tx_data[7]
  PIN core_tx_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 9.168 91.314 9.192 ;
    END
  END core_tx_data[8]
  PIN core_tx_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 9.264 91.314 9.288 ;
    END
  END core_tx_data[9]
  PIN core_tx_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 20.976 91.314 21 ;
    END
  END core_tx_ready
  PIN core_tx_tag[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 15.792 91.314 15.816 ;
    END
  END core_tx_tag[0]
  PIN core_tx_tag[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 19.728 91.314 19.752 ;
    END
  END core_tx_tag[1]
  PIN core_tx_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  91.245 17.728 91.314 17.76 ;
    END
  END core_tx_valid
  PIN phy_rate
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 15.168 0.069 15.2 ;
    END
  END phy_rate
  PIN phy_rx_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.28 0.084 35.304 ;
    END
  END phy_rx_data[0]
  PIN phy_rx_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.24 0.084 36.264 ;
    END
  END phy_rx_data[10]
  PIN phy_rx_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.336 0.084 36.36 ;
    END
  END phy_rx_data[11]
  PIN phy_rx_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.432 0.084 36.456 ;
    END
  END phy_rx_data[12]
  PIN phy_rx_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.528 0.084 36.552 ;
    END
  END phy_rx_data[13]
  PIN phy_rx_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.624 0.084 36.648 ;
    END
  END phy_rx_data[14]
  PIN phy_rx_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.72 0.084 36.744 ;
    END
  END phy_rx_data[15]
  PIN phy_rx_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.816 0.084 36.84 ;
    END
  END phy_rx_data[16]
  PIN phy_rx_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.912 0.084 36.936 ;
    END
  END phy_rx_data[17]
  PIN phy_rx_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.008 0.084 37.032 ;
    END
  END phy_rx_data[18]
  PIN phy_rx_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.104 0.084 37.128 ;
    END
  END phy_rx_data[19]
  PIN phy_rx_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.376 0.084 35.4 ;
    END
  END phy_rx_data[1]
  PIN phy_rx_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.2 0.084 37.224 ;
    END
  END phy_rx_data[20]
  PIN phy_rx_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.296 0.084 37.32 ;
    END
  END phy_rx_data[21]
  PIN phy_rx_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.392 0.084 37.416 ;
    END
  END phy_rx_data[22]
  PIN phy_rx_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.488 0.084 37.512 ;
    END
  END phy_rx_data[23]
  PIN phy_rx_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.584 0.084 37.608 ;
    END
  END phy_rx_data[24]
  PIN phy_rx_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.68 0.084 37.704 ;
    END
  END phy_rx_data[25]
  PIN phy_rx_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.776 0.084 37.8 ;
    END
  END phy_rx_data[26]
  PIN phy_rx_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.872 0.084 37.896 ;
    END
  END phy_rx_data[27]
  PIN phy_rx_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.968 0.084 37.992 ;
    END
  END phy_rx_data[28]
  PIN phy_rx_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.064 0.084 38.088 ;
    END
  END phy_rx_data[29]
  PIN phy_rx_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.472 0.084 35.496 ;
    END
  END phy_rx_data[2]
  PIN phy_rx_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.16 0.084 38.184 ;
    END
  END phy_rx_data[30]
  PIN phy_rx_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.256 0.084 38.28 ;
    END
  END phy_rx_data[31]
  PIN phy_rx_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.568 0.084 35.592 ;
    END
  END phy_rx_data[3]
  PIN phy_rx_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.664 0.084 35.688 ;
    END
  END phy_rx_data[4]
  PIN phy_rx_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.76 0.084 35.784 ;
    END
  END phy_rx_data[5]
  PIN phy_rx_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.856 0.084 35.88 ;
    END
  END phy_rx_data[6]
  PIN phy_rx_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.952 0.084 35.976 ;
    END
  END phy_rx_data[7]
  PIN phy_rx_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.048 0.084 36.072 ;
    END
  END phy_rx_data[8]
  PIN phy_rx_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.144 0.084 36.168 ;
    END
  END phy_rx_data[9]
  PIN phy_rx_signal
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.68 0.084 25.704 ;
    END
  END phy_rx_signal
  PIN phy_rx_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 32.192 0.069 32.224 ;
    END
  END phy_rx_valid
  PIN phy_tx_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.432 0.084 12.456 ;
    END
  END phy_tx_data[0]
  PIN phy_tx_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.392 0.084 13.416 ;
    END
  END phy_tx_data[10]
  PIN phy_tx_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.488 0.084 13.512 ;
    END
  END phy_tx_data[11]
  PIN phy_tx_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.584 0.084 13.608 ;
    END
  END phy_tx_data[12]
  PIN phy_tx_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.68 0.084 13.704 ;
    END
  END phy_tx_data[13]
  PIN phy_tx_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.776 0.084 13.8 ;
    END
  END phy_tx_data[14]
  PIN phy_tx_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.872 0.084 13.896 ;
    END
  END phy_tx_data[15]
  PIN phy_tx_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.968 0.084 13.992 ;
    END
  END phy_tx_data[16]
  PIN phy_tx_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.064 0.084 14.088 ;
    END
  END phy_tx_data[17]
  PIN phy_tx_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.16 0.084 14.184 ;
    END
  END phy_tx_data[18]
  PIN phy_tx_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.256 0.084 14.28 ;
    END
  END phy_tx_data[19]
  PIN phy_tx_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.528 0.084 12.552 ;
    END
  END phy_tx_data[1]
  PIN phy_tx_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.352 0.084 14.376 ;
    END
  END phy_tx_data[20]
  PIN phy_tx_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.448 0.084 14.472 ;
    END
  END phy_tx_data[21]
  PIN phy_tx_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.544 0.084 14.568 ;
    END
  END phy_tx_data[22]
  PIN phy_tx_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.64 0.084 14.664 ;
    END
  END phy_tx_data[23]
  PIN phy_tx_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.736 0.084 14.76 ;
    END
  END phy_tx_data[24]
  PIN phy_tx_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.832 0.084 14.856 ;
    END
  END phy_tx_data[25]
  PIN phy_tx_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.928 0.084 14.952 ;
    END
  END phy_tx_data[26]
  PIN phy_tx_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.024 0.084 15.048 ;
    END
  END phy_tx_data[27]
  PIN phy_tx_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.12 0.084 15.144 ;
    END
  END phy_tx_data[28]
  PIN phy_tx_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.216 0.084 15.24 ;
    END
  END phy_tx_data[29]
  PIN phy_tx_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.624 0.084 12.648 ;
    END
  END phy_tx_data[2]
  PIN phy_tx_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.312 0.084 15.336 ;
    END
  END phy_tx_data[30]
  PIN phy_tx_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.408 0.084 15.432 ;
    END
  END phy_tx_data[31]
  PIN phy_tx_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.72 0.084 12.744 ;
    END
  END phy_tx_data[3]
  PIN phy_tx_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.816 0.084 12.84 ;
    END
  END phy_tx_data[4]
  PIN phy_tx_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.912 0.084 12.936 ;
    END
  END phy_tx_data[5]
  PIN phy_tx_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.008 0.084 13.032 ;
    END
  END phy_tx_data[6]
  PIN phy_tx_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.104 0.084 13.128 ;
    END
  END phy_tx_data[7]
  PIN phy_tx_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.2 0.084 13.224 ;
    END
  END phy_tx_data[8]
  PIN phy_tx_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.296 0.084 13.32 ;
    END
  END phy_tx_data[9]
  PIN phy_tx_idle
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.976 0.084 21 ;
    END
  END phy_tx_idle
  PIN rx_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 42.048 0.069 42.08 ;
    END
  END rx_clk
  PIN rx_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.776 0.084 25.8 ;
    END
  END rx_rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  91.245 23.104 91.314 23.136 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 23.472 91.314 23.496 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 24.432 91.314 24.456 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 24.528 91.314 24.552 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 24.624 91.314 24.648 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 24.72 91.314 24.744 ;
    END
  END scan_in[13]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 23.568 91.314 23.592 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 23.664 91.314 23.688 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 23.76 91.314 23.784 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 23.856 91.314 23.88 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 23.952 91.314 23.976 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 24.048 91.314 24.072 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 24.144 91.314 24.168 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 24.24 91.314 24.264 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 24.336 91.314 24.36 ;
    END
  END scan_in[9]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 22.128 91.314 22.152 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 23.088 91.314 23.112 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 23.184 91.314 23.208 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 23.28 91.314 23.304 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 23.376 91.314 23.4 ;
    END
  END scan_out[13]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 22.224 91.314 22.248 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 22.32 91.314 22.344 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 22.416 91.314 22.44 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 22.512 91.314 22.536 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 22.608 91.314 22.632 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 22.704 91.314 22.728 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 22.8 91.314 22.824 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 22.896 91.314 22.92 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  91.23 22.992 91.314 23.016 ;
    END
  END scan_out[9]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  91.245 22.464 91.314 22.496 ;
    END
  END test_mode
  PIN tx_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.144 0.084 12.168 ;
    END
  END tx_clk
  PIN tx_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 20.928 0.069 20.96 ;
    END
  END tx_rst_n
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1.08 41.28 90.234 41.568 ;
        RECT  1.08 36.96 90.234 37.248 ;
        RECT  1.08 32.64 90.234 32.928 ;
        RECT  1.08 28.32 90.234 28.608 ;
        RECT  1.08 24 90.234 24.288 ;
        RECT  1.08 19.68 90.234 19.968 ;
        RECT  1.08 15.36 90.234 15.648 ;
        RECT  1.08 11.04 90.234 11.328 ;
        RECT  1.08 6.72 90.234 7.008 ;
        RECT  1.08 2.4 90.234 2.688 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  1.08 45.216 90.234 45.504 ;
        RECT  1.08 40.896 90.234 41.184 ;
        RECT  1.08 36.576 90.234 36.864 ;
        RECT  1.08 32.256 90.234 32.544 ;
        RECT  1.08 27.936 90.234 28.224 ;
        RECT  1.08 23.616 90.234 23.904 ;
        RECT  1.08 19.296 90.234 19.584 ;
        RECT  1.08 14.976 90.234 15.264 ;
        RECT  1.08 10.656 90.234 10.944 ;
        RECT  1.08 6.336 90.234 6.624 ;
        RECT  1.08 2.016 90.234 2.304 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 91.314 46.71 ;
    LAYER LVTP ;
     RECT  0 0 91.314 46.71 ;
    LAYER RVTN ;
     RECT  0 0 91.314 46.71 ;
    LAYER RVTP ;
     RECT  0 0 91.314 46.71 ;
    LAYER SLVTN ;
     RECT  0 0 91.314 46.71 ;
    LAYER SLVTP ;
     RECT  0 0 91.314 46.71 ;
    LAYER M1 ;
     RECT  0 0 91.314 46.71 ;
    LAYER M2 ;
     RECT  0 0 91.314 46.71 ;
    LAYER M3 ;
     RECT  0 0 91.314 46.71 ;
    LAYER M4 ;
     RECT  0 0 91.314 46.71 ;
    LAYER M5 ;
     RECT  0 0 91.314 46.71 ;
    LAYER M6 ;
     RECT  0 0 91.314 46.71 ;
  END
END brubru_lane
END LIBRARY
