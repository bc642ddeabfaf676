# ----------------------------------------------------------------------------
# views_good.lef   Good abstract, written by view_cases.py
# ----------------------------------------------------------------------------

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO views_case
  FOREIGN views_case 0 0 ;
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 40 BY 30 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 19.988 0.000 20.012 0.200 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.988 0.000 21.012 0.200 ;
    END
  END rst_n
  PIN ctrl_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 21.988 0.000 22.012 0.200 ;
    END
  END ctrl_clk
  PIN ctrl_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 22.988 0.000 23.012 0.200 ;
    END
  END ctrl_rst_n
  PIN axi_awvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 23.988 0.000 24.012 0.200 ;
    END
  END axi_awvalid
  PIN axi_awready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 24.988 0.000 25.012 0.200 ;
    END
  END axi_awready
  PIN axi_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 25.988 0.000 26.012 0.200 ;
    END
  END axi_wdata[1]
  PIN axi_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 26.988 0.000 27.012 0.200 ;
    END
  END axi_wdata[0]
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 27.988 0.000 28.012 0.200 ;
    END
  END irq
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 28.988 0.000 29.012 0.200 ;
    END
  END scan_en
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 29.988 0.000 30.012 0.200 ;
    END
  END scan_in[1]
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 30.988 0.000 31.012 0.200 ;
    END
  END scan_in[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 31.988 0.000 32.012 0.200 ;
    END
  END scan_out[1]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 32.988 0.000 33.012 0.200 ;
    END
  END scan_out[0]
  PIN mf_db_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 9.988 0.200 10.012 ;
    END
  END mf_db_valid
  PIN mf_db_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 11.988 0.200 12.012 ;
    END
  END mf_db_ready
  PIN mf_db_queue[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 13.988 0.200 14.012 ;
    END
  END mf_db_queue[1]
  PIN mf_db_queue[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 15.988 0.200 16.012 ;
    END
  END mf_db_queue[0]
  PIN l2_ack_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.988 29.800 10.012 30.000 ;
    END
  END l2_ack_valid
  PIN l2_fence_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.988 29.800 12.012 30.000 ;
    END
  END l2_fence_valid
  PIN sig_req_addr[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 13.988 29.800 14.012 30.000 ;
    END
  END sig_req_addr[4]
  PIN sig_req_addr[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 15.988 29.800 16.012 30.000 ;
    END
  END sig_req_addr[3]
  PIN wgd_disp_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.800 3.988 40.000 4.012 ;
    END
  END wgd_disp_valid
  PIN wgd_disp_desc[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.800 9.988 40.000 10.012 ;
    END
  END wgd_disp_desc[2]
  PIN wgd_disp_desc[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.800 7.988 40.000 8.012 ;
    END
  END wgd_disp_desc[1]
  PIN wgd_disp_desc[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.800 5.988 40.000 6.012 ;
    END
  END wgd_disp_desc[0]
  PIN wgd_credit_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.800 11.988 40.000 12.012 ;
    END
  END wgd_credit_valid
  PIN wgd_cpl_id[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.800 15.988 40.000 16.012 ;
    END
  END wgd_cpl_id[1]
  PIN wgd_cpl_id[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.800 13.988 40.000 14.012 ;
    END
  END wgd_cpl_id[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 0.000 5.000 40.000 6.600 ;
      LAYER M9 ;
        RECT 0.000 15.800 40.000 17.400 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 0.000 10.400 40.000 12.000 ;
      LAYER M9 ;
        RECT 0.000 21.200 40.000 22.800 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 40.000 15.000 ;
      RECT 0.000 15.000 40.000 30.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M5 ;
      RECT 0.000 0.600 40.000 30.000 ;
      RECT 0.000 0.000 19.500 0.600 ;
      RECT 33.500 0.000 40.000 0.600 ;
    LAYER M6 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M8 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M9 ;
      RECT 0.000 0.000 40.000 30.000 ;
  END
END views_case

END LIBRARY
