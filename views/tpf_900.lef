VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tpf
  FOREIGN tpf 0 0 ;
  CLASS BLOCK ;
  SIZE 213.948 BY 164.7 ;
  PIN cfg_req_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.072 0 57.096 0.084 ;
    END
  END cfg_req_data[0]
  PIN cfg_req_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.064 0 68.088 0.084 ;
    END
  END cfg_req_data[10]
  PIN cfg_req_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.168 0 69.192 0.084 ;
    END
  END cfg_req_data[11]
  PIN cfg_req_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.272 0 70.296 0.084 ;
    END
  END cfg_req_data[12]
  PIN cfg_req_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.376 0 71.4 0.084 ;
    END
  END cfg_req_data[13]
  PIN cfg_req_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.48 0 72.504 0.084 ;
    END
  END cfg_req_data[14]
  PIN cfg_req_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.536 0 73.56 0.084 ;
    END
  END cfg_req_data[15]
  PIN cfg_req_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.64 0 74.664 0.084 ;
    END
  END cfg_req_data[16]
  PIN cfg_req_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.744 0 75.768 0.084 ;
    END
  END cfg_req_data[17]
  PIN cfg_req_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.848 0 76.872 0.084 ;
    END
  END cfg_req_data[18]
  PIN cfg_req_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.952 0 77.976 0.084 ;
    END
  END cfg_req_data[19]
  PIN cfg_req_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.176 0 58.2 0.084 ;
    END
  END cfg_req_data[1]
  PIN cfg_req_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.056 0 79.08 0.084 ;
    END
  END cfg_req_data[20]
  PIN cfg_req_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.16 0 80.184 0.084 ;
    END
  END cfg_req_data[21]
  PIN cfg_req_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.264 0 81.288 0.084 ;
    END
  END cfg_req_data[22]
  PIN cfg_req_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.368 0 82.392 0.084 ;
    END
  END cfg_req_data[23]
  PIN cfg_req_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.424 0 83.448 0.084 ;
    END
  END cfg_req_data[24]
  PIN cfg_req_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.528 0 84.552 0.084 ;
    END
  END cfg_req_data[25]
  PIN cfg_req_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.632 0 85.656 0.084 ;
    END
  END cfg_req_data[26]
  PIN cfg_req_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.736 0 86.76 0.084 ;
    END
  END cfg_req_data[27]
  PIN cfg_req_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.84 0 87.864 0.084 ;
    END
  END cfg_req_data[28]
  PIN cfg_req_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.944 0 88.968 0.084 ;
    END
  END cfg_req_data[29]
  PIN cfg_req_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.28 0 59.304 0.084 ;
    END
  END cfg_req_data[2]
  PIN cfg_req_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.048 0 90.072 0.084 ;
    END
  END cfg_req_data[30]
  PIN cfg_req_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.152 0 91.176 0.084 ;
    END
  END cfg_req_data[31]
  PIN cfg_req_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.384 0 60.408 0.084 ;
    END
  END cfg_req_data[3]
  PIN cfg_req_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.488 0 61.512 0.084 ;
    END
  END cfg_req_data[4]
  PIN cfg_req_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.592 0 62.616 0.084 ;
    END
  END cfg_req_data[5]
  PIN cfg_req_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.696 0 63.72 0.084 ;
    END
  END cfg_req_data[6]
  PIN cfg_req_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.752 0 64.776 0.084 ;
    END
  END cfg_req_data[7]
  PIN cfg_req_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.856 0 65.88 0.084 ;
    END
  END cfg_req_data[8]
  PIN cfg_req_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.96 0 66.984 0.084 ;
    END
  END cfg_req_data[9]
  PIN cfg_req_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.968 0 55.992 0.084 ;
    END
  END cfg_req_ready
  PIN cfg_req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.864 0 54.888 0.084 ;
    END
  END cfg_req_valid
  PIN cfg_rsp_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.312 0 93.336 0.084 ;
    END
  END cfg_rsp_data[0]
  PIN cfg_rsp_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.304 0 104.328 0.084 ;
    END
  END cfg_rsp_data[10]
  PIN cfg_rsp_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.408 0 105.432 0.084 ;
    END
  END cfg_rsp_data[11]
  PIN cfg_rsp_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.512 0 106.536 0.084 ;
    END
  END cfg_rsp_data[12]
  PIN cfg_rsp_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.616 0 107.64 0.084 ;
    END
  END cfg_rsp_data[13]
  PIN cfg_rsp_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.72 0 108.744 0.084 ;
    END
  END cfg_rsp_data[14]
  PIN cfg_rsp_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.824 0 109.848 0.084 ;
    END
  END cfg_rsp_data[15]
  PIN cfg_rsp_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.928 0 110.952 0.084 ;
    END
  END cfg_rsp_data[16]
  PIN cfg_rsp_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.984 0 112.008 0.084 ;
    END
  END cfg_rsp_data[17]
  PIN cfg_rsp_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.088 0 113.112 0.084 ;
    END
  END cfg_rsp_data[18]
  PIN cfg_rsp_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.192 0 114.216 0.084 ;
    END
  END cfg_rsp_data[19]
  PIN cfg_rsp_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.416 0 94.44 0.084 ;
    END
  END cfg_rsp_data[1]
  PIN cfg_rsp_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.296 0 115.32 0.084 ;
    END
  END cfg_rsp_data[20]
  PIN cfg_rsp_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.4 0 116.424 0.084 ;
    END
  END cfg_rsp_data[21]
  PIN cfg_rsp_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.504 0 117.528 0.084 ;
    END
  END cfg_rsp_data[22]
  PIN cfg_rsp_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.608 0 118.632 0.084 ;
    END
  END cfg_rsp_data[23]
  PIN cfg_rsp_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.712 0 119.736 0.084 ;
    END
  END cfg_rsp_data[24]
  PIN cfg_rsp_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.816 0 120.84 0.084 ;
    END
  END cfg_rsp_data[25]
  PIN cfg_rsp_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.872 0 121.896 0.084 ;
    END
  END cfg_rsp_data[26]
  PIN cfg_rsp_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.976 0 123 0.084 ;
    END
  END cfg_rsp_data[27]
  PIN cfg_rsp_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.08 0 124.104 0.084 ;
    END
  END cfg_rsp_data[28]
  PIN cfg_rsp_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.184 0 125.208 0.084 ;
    END
  END cfg_rsp_data[29]
  PIN cfg_rsp_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.52 0 95.544 0.084 ;
    END
  END cfg_rsp_data[2]
  PIN cfg_rsp_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.288 0 126.312 0.084 ;
    END
  END cfg_rsp_data[30]
  PIN cfg_rsp_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.392 0 127.416 0.084 ;
    END
  END cfg_rsp_data[31]
  PIN cfg_rsp_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.624 0 96.648 0.084 ;
    END
  END cfg_rsp_data[3]
  PIN cfg_rsp_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.728 0 97.752 0.084 ;
    END
  END cfg_rsp_data[4]
  PIN cfg_rsp_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.832 0 98.856 0.084 ;
    END
  END cfg_rsp_data[5]
  PIN cfg_rsp_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.936 0 99.96 0.084 ;
    END
  END cfg_rsp_data[6]
  PIN cfg_rsp_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.04 0 101.064 0.084 ;
    END
  END cfg_rsp_data[7]
  PIN cfg_rsp_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.144 0 102.168 0.084 ;
    END
  END cfg_rsp_data[8]
  PIN cfg_rsp_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.2 0 103.224 0.084 ;
    END
  END cfg_rsp_data[9]
  PIN cfg_rsp_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.256 0 92.28 0.084 ;
    END
  END cfg_rsp_valid
  PIN cfg_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.704 0 52.728 0.084 ;
    END
  END cfg_rst_n
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.496 0 128.52 0.084 ;
    END
  END clk
  PIN pf_credit
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.6 0 129.624 0.084 ;
    END
  END pf_credit
  PIN pf_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.76 0 131.784 0.084 ;
    END
  END pf_data[0]
  PIN pf_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.752 0 142.776 0.084 ;
    END
  END pf_data[10]
  PIN pf_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.856 0 143.88 0.084 ;
    END
  END pf_data[11]
  PIN pf_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.96 0 144.984 0.084 ;
    END
  END pf_data[12]
  PIN pf_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.064 0 146.088 0.084 ;
    END
  END pf_data[13]
  PIN pf_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.168 0 147.192 0.084 ;
    END
  END pf_data[14]
  PIN pf_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.272 0 148.296 0.084 ;
    END
  END pf_data[15]
  PIN pf_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.376 0 149.4 0.084 ;
    END
  END pf_data[16]
  PIN pf_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.432 0 150.456 0.084 ;
    END
  END pf_data[17]
  PIN pf_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.536 0 151.56 0.084 ;
    END
  END pf_data[18]
  PIN pf_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.64 0 152.664 0.084 ;
    END
  END pf_data[19]
  PIN pf_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.864 0 132.888 0.084 ;
    END
  END pf_data[1]
  PIN pf_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.744 0 153.768 0.084 ;
    END
  END pf_data[20]
  PIN pf_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.848 0 154.872 0.084 ;
    END
  END pf_data[21]
  PIN pf_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.952 0 155.976 0.084 ;
    END
  END pf_data[22]
  PIN pf_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.056 0 157.08 0.084 ;
    END
  END pf_data[23]
  PIN pf_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.16 0 158.184 0.084 ;
    END
  END pf_data[24]
  PIN pf_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  159.264 0 159.288 0.084 ;
    END
  END pf_data[25]
  PIN pf_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  160.32 0 160.344 0.084 ;
    END
  END pf_data[26]
  PIN pf_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.424 0 161.448 0.084 ;
    END
  END pf_data[27]
  PIN pf_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.528 0 162.552 0.084 ;
    END
  END pf_data[28]
  PIN pf_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.632 0 163.656 0.084 ;
    END
  END pf_data[29]
  PIN pf_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.968 0 133.992 0.084 ;
    END
  END pf_data[2]
  PIN pf_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.736 0 164.76 0.084 ;
    END
  END pf_data[30]
  PIN pf_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.84 0 165.864 0.084 ;
    END
  END pf_data[31]
  PIN pf_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.944 0 166.968 0.084 ;
    END
  END pf_data[32]
  PIN pf_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  168.048 0 168.072 0.084 ;
    END
  END pf_data[33]
  PIN pf_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  169.152 0 169.176 0.084 ;
    END
  END pf_data[34]
  PIN pf_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.208 0 170.232 0.084 ;
    END
  END pf_data[35]
  PIN pf_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.312 0 171.336 0.084 ;
    END
  END pf_data[36]
  PIN pf_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  172.416 0 172.44 0.084 ;
    END
  END pf_data[37]
  PIN pf_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  173.52 0 173.544 0.084 ;
    END
  END pf_data[38]
  PIN pf_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.072 0 135.096 0.084 ;
    END
  END pf_data[3]
  PIN pf_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.176 0 136.2 0.084 ;
    END
  END pf_data[4]
  PIN pf_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.28 0 137.304 0.084 ;
    END
  END pf_data[5]
  PIN pf_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.384 0 138.408 0.084 ;
    END
  END pf_data[6]
  PIN pf_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.488 0 139.512 0.084 ;
    END
  END pf_data[7]
  PIN pf_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.592 0 140.616 0.084 ;
    END
  END pf_data[8]
  PIN pf_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.648 0 141.672 0.084 ;
    END
  END pf_data[9]
  PIN pf_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.808 0 53.832 0.084 ;
    END
  END pf_rst_n
  PIN pf_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.704 0 130.728 0.084 ;
    END
  END pf_valid
  PIN rpt_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.8 0.084 58.824 ;
    END
  END rpt_data[0]
  PIN rpt_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.6 0.084 57.624 ;
    END
  END rpt_data[1]
  PIN rpt_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.352 0.084 56.376 ;
    END
  END rpt_data[2]
  PIN rpt_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.104 0.084 55.128 ;
    END
  END rpt_data[3]
  PIN rpt_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.856 0.084 53.88 ;
    END
  END rpt_data[4]
  PIN rpt_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.608 0.084 52.632 ;
    END
  END rpt_data[5]
  PIN rpt_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.408 0.084 51.432 ;
    END
  END rpt_data[6]
  PIN rpt_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.16 0.084 50.184 ;
    END
  END rpt_data[7]
  PIN rpt_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.048 0.084 60.072 ;
    END
  END rpt_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.6 0 51.624 0.084 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  174.624 0 174.648 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  175.728 0 175.752 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  197.712 0 197.736 0.084 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  199.872 0 199.896 0.084 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  202.08 0 202.104 0.084 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  204.288 0 204.312 0.084 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  206.496 0 206.52 0.084 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  208.656 0 208.68 0.084 ;
    END
  END scan_in[15]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  177.936 0 177.96 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  180.096 0 180.12 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  182.304 0 182.328 0.084 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  184.512 0 184.536 0.084 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  186.72 0 186.744 0.084 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  188.928 0 188.952 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  191.088 0 191.112 0.084 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  193.296 0 193.32 0.084 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  195.504 0 195.528 0.084 ;
    END
  END scan_in[9]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  176.832 0 176.856 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  198.768 0 198.792 0.084 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  200.976 0 201 0.084 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  203.184 0 203.208 0.084 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  205.392 0 205.416 0.084 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  207.6 0 207.624 0.084 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  209.76 0 209.784 0.084 ;
    END
  END scan_out[15]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  179.04 0 179.064 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  181.2 0 181.224 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  183.408 0 183.432 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  185.616 0 185.64 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  187.824 0 187.848 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  189.984 0 190.008 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  192.192 0 192.216 0.084 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  194.4 0 194.424 0.084 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  196.608 0 196.632 0.084 ;
    END
  END scan_out[9]
  PIN trig_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 112.032 0.084 112.056 ;
    END
  END trig_data[0]
  PIN trig_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 99.648 0.084 99.672 ;
    END
  END trig_data[10]
  PIN trig_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 98.448 0.084 98.472 ;
    END
  END trig_data[11]
  PIN trig_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 97.2 0.084 97.224 ;
    END
  END trig_data[12]
  PIN trig_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 95.952 0.084 95.976 ;
    END
  END trig_data[13]
  PIN trig_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 94.704 0.084 94.728 ;
    END
  END trig_data[14]
  PIN trig_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.504 0.084 93.528 ;
    END
  END trig_data[15]
  PIN trig_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.256 0.084 92.28 ;
    END
  END trig_data[16]
  PIN trig_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.008 0.084 91.032 ;
    END
  END trig_data[17]
  PIN trig_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.76 0.084 89.784 ;
    END
  END trig_data[18]
  PIN trig_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.512 0.084 88.536 ;
    END
  END trig_data[19]
  PIN trig_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 110.832 0.084 110.856 ;
    END
  END trig_data[1]
  PIN trig_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.312 0.084 87.336 ;
    END
  END trig_data[20]
  PIN trig_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.064 0.084 86.088 ;
    END
  END trig_data[21]
  PIN trig_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.816 0.084 84.84 ;
    END
  END trig_data[22]
  PIN trig_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.568 0.084 83.592 ;
    END
  END trig_data[23]
  PIN trig_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.32 0.084 82.344 ;
    END
  END trig_data[24]
  PIN trig_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.12 0.084 81.144 ;
    END
  END trig_data[25]
  PIN trig_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.872 0.084 79.896 ;
    END
  END trig_data[26]
  PIN trig_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.624 0.084 78.648 ;
    END
  END trig_data[27]
  PIN trig_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.376 0.084 77.4 ;
    END
  END trig_data[28]
  PIN trig_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.128 0.084 76.152 ;
    END
  END trig_data[29]
  PIN trig_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 109.584 0.084 109.608 ;
    END
  END trig_data[2]
  PIN trig_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.928 0.084 74.952 ;
    END
  END trig_data[30]
  PIN trig_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.68 0.084 73.704 ;
    END
  END trig_data[31]
  PIN trig_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.432 0.084 72.456 ;
    END
  END trig_data[32]
  PIN trig_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.184 0.084 71.208 ;
    END
  END trig_data[33]
  PIN trig_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.936 0.084 69.96 ;
    END
  END trig_data[34]
  PIN trig_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.736 0.084 68.76 ;
    END
  END trig_data[35]
  PIN trig_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.488 0.084 67.512 ;
    END
  END trig_data[36]
  PIN trig_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.24 0.084 66.264 ;
    END
  END trig_data[37]
  PIN trig_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.992 0.084 65.016 ;
    END
  END trig_data[38]
  PIN trig_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.744 0.084 63.768 ;
    END
  END trig_data[39]
  PIN trig_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 108.336 0.084 108.36 ;
    END
  END trig_data[3]
  PIN trig_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.544 0.084 62.568 ;
    END
  END trig_data[40]
  PIN trig_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.296 0.084 61.32 ;
    END
  END trig_data[41]
  PIN trig_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 107.088 0.084 107.112 ;
    END
  END trig_data[4]
  PIN trig_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 105.84 0.084 105.864 ;
    END
  END trig_data[5]
  PIN trig_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 104.64 0.084 104.664 ;
    END
  END trig_data[6]
  PIN trig_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 103.392 0.084 103.416 ;
    END
  END trig_data[7]
  PIN trig_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 102.144 0.084 102.168 ;
    END
  END trig_data[8]
  PIN trig_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 100.896 0.084 100.92 ;
    END
  END trig_data[9]
  PIN trig_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 113.28 0.084 113.304 ;
    END
  END trig_ready
  PIN trig_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 114.528 0.084 114.552 ;
    END
  END trig_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  210.61 2.151 212.21 162.549 ;
        RECT  205.21 2.151 206.81 162.549 ;
        RECT  199.81 2.151 201.41 162.549 ;
        RECT  194.41 2.151 196.01 162.549 ;
        RECT  189.01 2.151 190.61 162.549 ;
        RECT  183.61 2.151 185.21 162.549 ;
        RECT  178.21 2.151 179.81 162.549 ;
        RECT  172.81 2.151 174.41 162.549 ;
        RECT  167.41 2.151 169.01 162.549 ;
        RECT  162.01 2.151 163.61 162.549 ;
        RECT  156.61 2.151 158.21 162.549 ;
        RECT  151.21 2.151 152.81 162.549 ;
        RECT  145.81 2.151 147.41 162.549 ;
        RECT  140.41 2.151 142.01 162.549 ;
        RECT  135.01 2.151 136.61 162.549 ;
        RECT  129.61 2.151 131.21 162.549 ;
        RECT  124.21 2.151 125.81 162.549 ;
        RECT  118.81 2.151 120.41 162.549 ;
        RECT  113.41 2.151 115.01 162.549 ;
        RECT  108.01 2.151 109.61 162.549 ;
        RECT  102.61 2.151 104.21 162.549 ;
        RECT  97.21 2.151 98.81 162.549 ;
        RECT  91.81 2.151 93.41 162.549 ;
        RECT  86.41 2.151 88.01 162.549 ;
        RECT  81.01 2.151 82.61 162.549 ;
        RECT  75.61 2.151 77.21 162.549 ;
        RECT  70.21 2.151 71.81 162.549 ;
        RECT  64.81 2.151 66.41 162.549 ;
        RECT  59.41 2.151 61.01 162.549 ;
        RECT  54.01 2.151 55.61 162.549 ;
        RECT  48.61 2.151 50.21 162.549 ;
        RECT  43.21 2.151 44.81 162.549 ;
        RECT  37.81 2.151 39.41 162.549 ;
        RECT  32.41 2.151 34.01 162.549 ;
        RECT  27.01 2.151 28.61 162.549 ;
        RECT  21.61 2.151 23.21 162.549 ;
        RECT  16.21 2.151 17.81 162.549 ;
        RECT  10.81 2.151 12.41 162.549 ;
        RECT  5.41 2.151 7.01 162.549 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  207.91 2.151 209.51 162.549 ;
        RECT  202.51 2.151 204.11 162.549 ;
        RECT  197.11 2.151 198.71 162.549 ;
        RECT  191.71 2.151 193.31 162.549 ;
        RECT  186.31 2.151 187.91 162.549 ;
        RECT  180.91 2.151 182.51 162.549 ;
        RECT  175.51 2.151 177.11 162.549 ;
        RECT  170.11 2.151 171.71 162.549 ;
        RECT  164.71 2.151 166.31 162.549 ;
        RECT  159.31 2.151 160.91 162.549 ;
        RECT  153.91 2.151 155.51 162.549 ;
        RECT  148.51 2.151 150.11 162.549 ;
        RECT  143.11 2.151 144.71 162.549 ;
        RECT  137.71 2.151 139.31 162.549 ;
        RECT  132.31 2.151 133.91 162.549 ;
        RECT  126.91 2.151 128.51 162.549 ;
        RECT  121.51 2.151 123.11 162.549 ;
        RECT  116.11 2.151 117.71 162.549 ;
        RECT  110.71 2.151 112.31 162.549 ;
        RECT  105.31 2.151 106.91 162.549 ;
        RECT  99.91 2.151 101.51 162.549 ;
        RECT  94.51 2.151 96.11 162.549 ;
        RECT  89.11 2.151 90.71 162.549 ;
        RECT  83.71 2.151 85.31 162.549 ;
        RECT  78.31 2.151 79.91 162.549 ;
        RECT  72.91 2.151 74.51 162.549 ;
        RECT  67.51 2.151 69.11 162.549 ;
        RECT  62.11 2.151 63.71 162.549 ;
        RECT  56.71 2.151 58.31 162.549 ;
        RECT  51.31 2.151 52.91 162.549 ;
        RECT  45.91 2.151 47.51 162.549 ;
        RECT  40.51 2.151 42.11 162.549 ;
        RECT  35.11 2.151 36.71 162.549 ;
        RECT  29.71 2.151 31.31 162.549 ;
        RECT  24.31 2.151 25.91 162.549 ;
        RECT  18.91 2.151 20.51 162.549 ;
        RECT  13.51 2.151 15.11 162.549 ;
        RECT  8.11 2.151 9.71 162.549 ;
        RECT  2.71 2.151 4.31 162.549 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 213.948 164.700 ;
      RECT 66.298 79.420 104.828 117.950 ;
    LAYER M2 ;
      RECT 0.000 0.000 213.948 164.700 ;
      RECT 66.298 79.420 104.828 117.950 ;
    LAYER M3 ;
      RECT 0.000 0.000 213.948 164.700 ;
      RECT 66.298 79.420 104.828 117.950 ;
    LAYER M4 ;
      RECT 0.000 0.000 213.948 164.700 ;
      RECT 66.298 79.420 104.828 117.950 ;
    LAYER M5 ;
      RECT 0.000 0.000 213.948 164.700 ;
      RECT 66.298 79.420 104.828 117.950 ;
    LAYER M6 ;
      RECT 0.000 0.000 213.948 164.700 ;
      RECT 66.298 79.420 104.828 117.950 ;
    LAYER M7 ;
      RECT 0.000 0.000 213.948 164.700 ;
      RECT 66.298 79.420 104.828 117.950 ;
    LAYER M8 ;
      RECT 0.000 0.000 213.948 164.700 ;
  END
END tpf
END LIBRARY
