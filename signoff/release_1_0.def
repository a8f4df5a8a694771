# Pins and outline of release 1.0, written by scripts/frozen_start.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dmap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3527520 2203740 ) ;
ROW ROW_169 CoreSite 10080 650160 FS DO 7307 BY 1 STEP 480 0 ;
ROW ROW_407 CoreSite 10080 1549800 FS DO 7307 BY 1 STEP 480 0 ;
ROW ROW_576_3 CoreSite 1619040 2188620 N DO 2299 BY 1 STEP 480 0 ;
ROW ROW_0_3 CoreSite 1619040 11340 N DO 603 BY 1 STEP 480 0 ;
COMPONENTS 1 ;
    - u_prior_core.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + PLACED ( 1918480 11340 ) FS ;
END COMPONENTS
PINS 185 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -2500 -1090750 ) ( 2500 1090750 )
        + LAYER TopMetal1 ( -77500 -1090750 ) ( -72500 1090750 )
        + LAYER TopMetal1 ( -152500 -1090750 ) ( -147500 1090750 )
        + LAYER TopMetal1 ( -227500 -1090750 ) ( -222500 1090750 )
        + LAYER TopMetal1 ( -302500 -1090750 ) ( -297500 1090750 )
        + LAYER TopMetal1 ( -377500 -1090750 ) ( -372500 1090750 )
        + LAYER TopMetal1 ( -452500 -1090750 ) ( -447500 1090750 )
        + LAYER TopMetal1 ( -527500 -1090750 ) ( -522500 1090750 )
        + LAYER TopMetal1 ( -602500 -1090750 ) ( -597500 1090750 )
        + LAYER TopMetal1 ( -677500 -1090750 ) ( -672500 1090750 )
        + LAYER TopMetal1 ( -752500 -1090750 ) ( -747500 1090750 )
        + LAYER TopMetal1 ( -827500 -1090750 ) ( -822500 1091160 )
        + LAYER TopMetal1 ( -902500 -1090750 ) ( -897500 1091160 )
        + LAYER TopMetal1 ( -977500 -1090750 ) ( -972500 1091160 )
        + LAYER TopMetal1 ( -1052500 -1090750 ) ( -1047500 1091160 )
        + LAYER TopMetal1 ( -1127500 -1090750 ) ( -1122500 1091160 )
        + LAYER TopMetal1 ( -1202500 -1090750 ) ( -1197500 1091160 )
        + LAYER TopMetal1 ( -1277500 -1090750 ) ( -1272500 1091160 )
        + LAYER TopMetal1 ( -1352500 -1090750 ) ( -1347500 1091160 )
        + LAYER TopMetal1 ( -1427500 -1090750 ) ( -1422500 1091160 )
        + LAYER TopMetal1 ( -1502500 -1090750 ) ( -1497500 1091160 )
        + LAYER TopMetal1 ( -1577500 -1090750 ) ( -1572500 1091160 )
        + LAYER TopMetal1 ( -1652500 -1090750 ) ( -1647500 1091160 )
        + LAYER TopMetal1 ( -1727500 -1090750 ) ( -1722500 1091160 )
        + LAYER TopMetal1 ( -1802500 -1090750 ) ( -1797500 1091160 )
        + LAYER TopMetal1 ( -1877500 -1090750 ) ( -1872500 1090750 )
        + LAYER TopMetal1 ( -1952500 -1090750 ) ( -1947500 1090750 )
        + LAYER TopMetal1 ( -2027500 -1090750 ) ( -2022500 1090750 )
        + LAYER TopMetal1 ( -2102500 -1090750 ) ( -2097500 1090750 )
        + LAYER TopMetal1 ( -2177500 -1090750 ) ( -2172500 1090750 )
        + LAYER TopMetal1 ( -2252500 -1090750 ) ( -2247500 1090750 )
        + LAYER TopMetal1 ( -2327500 -1090750 ) ( -2322500 1090750 )
        + LAYER TopMetal1 ( -2402500 -1090750 ) ( -2397500 1090750 )
        + LAYER TopMetal1 ( -2477500 -1090750 ) ( -2472500 1090750 )
        + LAYER TopMetal1 ( -2552500 -1090750 ) ( -2547500 1090750 )
        + LAYER TopMetal1 ( -2627500 -1090750 ) ( -2622500 1090750 )
        + LAYER TopMetal1 ( -2702500 -1090750 ) ( -2697500 1090750 )
        + LAYER TopMetal1 ( -2777500 -1090750 ) ( -2772500 1090750 )
        + LAYER TopMetal1 ( -2852500 -1090750 ) ( -2847500 1090750 )
        + LAYER TopMetal1 ( -2927500 -1090750 ) ( -2922500 1090750 )
        + LAYER TopMetal1 ( -3002500 -1090750 ) ( -2997500 1090750 )
        + LAYER TopMetal1 ( -3077500 -1090750 ) ( -3072500 1090750 )
        + LAYER TopMetal1 ( -3152500 -1090750 ) ( -3147500 1090750 )
        + LAYER TopMetal1 ( -3227500 -1090750 ) ( -3222500 1090750 )
        + LAYER TopMetal1 ( -3302500 -1090750 ) ( -3297500 1090750 )
        + LAYER TopMetal1 ( -3377500 -1090750 ) ( -3372500 1090750 )
        + LAYER TopMetal1 ( -3452500 -1090750 ) ( -3447500 1090750 )
        + FIXED ( 3490080 1101870 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -2500 -1090750 ) ( 2500 1090750 )
        + LAYER TopMetal1 ( -77500 -1090750 ) ( -72500 1090750 )
        + LAYER TopMetal1 ( -152500 -1090750 ) ( -147500 1090750 )
        + LAYER TopMetal1 ( -227500 -1090750 ) ( -222500 1090750 )
        + LAYER TopMetal1 ( -302500 -1090750 ) ( -297500 1090750 )
        + LAYER TopMetal1 ( -377500 -1090750 ) ( -372500 1090750 )
        + LAYER TopMetal1 ( -452500 -1090750 ) ( -447500 1090750 )
        + LAYER TopMetal1 ( -527500 -1090750 ) ( -522500 1090750 )
        + LAYER TopMetal1 ( -602500 -1090750 ) ( -597500 1090750 )
        + LAYER TopMetal1 ( -677500 -1090750 ) ( -672500 1090750 )
        + LAYER TopMetal1 ( -752500 -1090750 ) ( -747500 1090750 )
        + LAYER TopMetal1 ( -827500 -1090750 ) ( -822500 1090750 )
        + LAYER TopMetal1 ( -902500 -1090750 ) ( -897500 1090750 )
        + LAYER TopMetal1 ( -977500 -1090750 ) ( -972500 1090750 )
        + LAYER TopMetal1 ( -1052500 -1090750 ) ( -1047500 1090750 )
        + LAYER TopMetal1 ( -1127500 -1090750 ) ( -1122500 1090750 )
        + LAYER TopMetal1 ( -1202500 -1090750 ) ( -1197500 1090750 )
        + LAYER TopMetal1 ( -1277500 -1090750 ) ( -1272500 1090750 )
        + LAYER TopMetal1 ( -1352500 -1090750 ) ( -1347500 1090750 )
        + LAYER TopMetal1 ( -1427500 -1090750 ) ( -1422500 1090750 )
        + LAYER TopMetal1 ( -1502500 -1090750 ) ( -1497500 1090750 )
        + LAYER TopMetal1 ( -1577500 -1091160 ) ( -1572500 1090750 )
        + LAYER TopMetal1 ( -1652500 -1091160 ) ( -1647500 1090750 )
        + LAYER TopMetal1 ( -1727500 -1091160 ) ( -1722500 1090750 )
        + LAYER TopMetal1 ( -1802500 -1091160 ) ( -1797500 1090750 )
        + LAYER TopMetal1 ( -1877500 -1090750 ) ( -1872500 1090750 )
        + LAYER TopMetal1 ( -1952500 -1090750 ) ( -1947500 1090750 )
        + LAYER TopMetal1 ( -2027500 -1090750 ) ( -2022500 1090750 )
        + LAYER TopMetal1 ( -2102500 -1090750 ) ( -2097500 1090750 )
        + LAYER TopMetal1 ( -2177500 -1090750 ) ( -2172500 1090750 )
        + LAYER TopMetal1 ( -2252500 -1090750 ) ( -2247500 1090750 )
        + LAYER TopMetal1 ( -2327500 -1090750 ) ( -2322500 1090750 )
        + LAYER TopMetal1 ( -2402500 -1090750 ) ( -2397500 1090750 )
        + LAYER TopMetal1 ( -2477500 -1090750 ) ( -2472500 1090750 )
        + LAYER TopMetal1 ( -2552500 -1090750 ) ( -2547500 1090750 )
        + LAYER TopMetal1 ( -2627500 -1090750 ) ( -2622500 1090750 )
        + LAYER TopMetal1 ( -2702500 -1090750 ) ( -2697500 1090750 )
        + LAYER TopMetal1 ( -2777500 -1090750 ) ( -2772500 1090750 )
        + LAYER TopMetal1 ( -2852500 -1090750 ) ( -2847500 1090750 )
        + LAYER TopMetal1 ( -2927500 -1090750 ) ( -2922500 1090750 )
        + LAYER TopMetal1 ( -3002500 -1090750 ) ( -2997500 1090750 )
        + LAYER TopMetal1 ( -3077500 -1090750 ) ( -3072500 1090750 )
        + LAYER TopMetal1 ( -3152500 -1090750 ) ( -3147500 1090750 )
        + LAYER TopMetal1 ( -3227500 -1090750 ) ( -3222500 1090750 )
        + LAYER TopMetal1 ( -3302500 -1090750 ) ( -3297500 1090750 )
        + LAYER TopMetal1 ( -3377500 -1090750 ) ( -3372500 1090750 )
        + LAYER TopMetal1 ( -3452500 -1090750 ) ( -3447500 1090750 )
        + FIXED ( 3480080 1101870 ) N ;
    - cdec_ext_data[0] + NET cdec_ext_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 2117280 2203380 ) N ;
    - cdec_ext_data[10] + NET cdec_ext_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 2155680 2203380 ) N ;
    - cdec_ext_data[11] + NET cdec_ext_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 2159520 2203380 ) N ;
    - cdec_ext_data[1] + NET cdec_ext_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 2121120 2203380 ) N ;
    - cdec_ext_data[2] + NET cdec_ext_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 2124960 2203380 ) N ;
    - cdec_ext_data[3] + NET cdec_ext_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 2128800 2203380 ) N ;
    - cdec_ext_data[4] + NET cdec_ext_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 2132640 2203380 ) N ;
    - cdec_ext_data[5] + NET cdec_ext_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 2136480 2203380 ) N ;
    - cdec_ext_data[6] + NET cdec_ext_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 2140320 2203380 ) N ;
    - cdec_ext_data[7] + NET cdec_ext_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 2144160 2203380 ) N ;
    - cdec_ext_data[8] + NET cdec_ext_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 2148000 2203380 ) N ;
    - cdec_ext_data[9] + NET cdec_ext_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 2151840 2203380 ) N ;
    - cdec_ext_ready + NET cdec_ext_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 2163360 2203380 ) N ;
    - cdec_ext_valid + NET cdec_ext_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 2167200 2203380 ) N ;
    - cdec_llr_data[0] + NET cdec_llr_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 2171040 2203380 ) N ;
    - cdec_llr_data[10] + NET cdec_llr_data[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 2209440 2203380 ) N ;
    - cdec_llr_data[11] + NET cdec_llr_data[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 2213280 2203380 ) N ;
    - cdec_llr_data[1] + NET cdec_llr_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 2174880 2203380 ) N ;
    - cdec_llr_data[2] + NET cdec_llr_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 2178720 2203380 ) N ;
    - cdec_llr_data[3] + NET cdec_llr_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 2182560 2203380 ) N ;
    - cdec_llr_data[4] + NET cdec_llr_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 2186400 2203380 ) N ;
    - cdec_llr_data[5] + NET cdec_llr_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 2190240 2203380 ) N ;
    - cdec_llr_data[6] + NET cdec_llr_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 2194080 2203380 ) N ;
    - cdec_llr_data[7] + NET cdec_llr_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 2197920 2203380 ) N ;
    - cdec_llr_data[8] + NET cdec_llr_data[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 2201760 2203380 ) N ;
    - cdec_llr_data[9] + NET cdec_llr_data[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 2205600 2203380 ) N ;
    - cdec_llr_last + NET cdec_llr_last + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 2217120 2203380 ) N ;
    - cdec_llr_ready + NET cdec_llr_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 2220960 2203380 ) N ;
    - cdec_llr_valid + NET cdec_llr_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 2224800 2203380 ) N ;
    - cell_cfg + NET cell_cfg + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1011360 ) N ;
    - cell_clk + NET cell_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1125600 ) N ;
    - cell_data[0] + NET cell_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1018080 ) N ;
    - cell_data[10] + NET cell_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1051680 ) N ;
    - cell_data[11] + NET cell_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1055040 ) N ;
    - cell_data[12] + NET cell_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1058400 ) N ;
    - cell_data[13] + NET cell_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1061760 ) N ;
    - cell_data[14] + NET cell_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1065120 ) N ;
    - cell_data[15] + NET cell_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1068480 ) N ;
    - cell_data[16] + NET cell_data[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1071840 ) N ;
    - cell_data[17] + NET cell_data[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1075200 ) N ;
    - cell_data[18] + NET cell_data[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1078560 ) N ;
    - cell_data[19] + NET cell_data[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1081920 ) N ;
    - cell_data[1] + NET cell_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1021440 ) N ;
    - cell_data[20] + NET cell_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1085280 ) N ;
    - cell_data[21] + NET cell_data[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1088640 ) N ;
    - cell_data[22] + NET cell_data[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1092000 ) N ;
    - cell_data[23] + NET cell_data[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1095360 ) N ;
    - cell_data[24] + NET cell_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1098720 ) N ;
    - cell_data[25] + NET cell_data[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1102080 ) N ;
    - cell_data[26] + NET cell_data[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1105440 ) N ;
    - cell_data[27] + NET cell_data[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1108800 ) N ;
    - cell_data[2] + NET cell_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1024800 ) N ;
    - cell_data[3] + NET cell_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1028160 ) N ;
    - cell_data[4] + NET cell_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1031520 ) N ;
    - cell_data[5] + NET cell_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1034880 ) N ;
    - cell_data[6] + NET cell_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1038240 ) N ;
    - cell_data[7] + NET cell_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1041600 ) N ;
    - cell_data[8] + NET cell_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1044960 ) N ;
    - cell_data[9] + NET cell_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1048320 ) N ;
    - cell_ready + NET cell_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1112160 ) N ;
    - cell_rst_n + NET cell_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1132320 ) N ;
    - cell_valid + NET cell_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1118880 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1122240 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1128960 ) N ;
    - edec_ext_data[0] + NET edec_ext_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 934080 ) N ;
    - edec_ext_data[10] + NET edec_ext_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 967680 ) N ;
    - edec_ext_data[11] + NET edec_ext_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 971040 ) N ;
    - edec_ext_data[12] + NET edec_ext_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 974400 ) N ;
    - edec_ext_data[13] + NET edec_ext_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 977760 ) N ;
    - edec_ext_data[14] + NET edec_ext_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 981120 ) N ;
    - edec_ext_data[15] + NET edec_ext_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 984480 ) N ;
    - edec_ext_data[16] + NET edec_ext_data[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 987840 ) N ;
    - edec_ext_data[17] + NET edec_ext_data[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 991200 ) N ;
    - edec_ext_data[18] + NET edec_ext_data[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 994560 ) N ;
    - edec_ext_data[19] + NET edec_ext_data[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 997920 ) N ;
    - edec_ext_data[1] + NET edec_ext_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 937440 ) N ;
    - edec_ext_data[20] + NET edec_ext_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1001280 ) N ;
    - edec_ext_data[21] + NET edec_ext_data[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1004640 ) N ;
    - edec_ext_data[22] + NET edec_ext_data[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1008000 ) N ;
    - edec_ext_data[23] + NET edec_ext_data[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1011360 ) N ;
    - edec_ext_data[24] + NET edec_ext_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1014720 ) N ;
    - edec_ext_data[25] + NET edec_ext_data[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1018080 ) N ;
    - edec_ext_data[26] + NET edec_ext_data[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1021440 ) N ;
    - edec_ext_data[27] + NET edec_ext_data[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1024800 ) N ;
    - edec_ext_data[28] + NET edec_ext_data[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1028160 ) N ;
    - edec_ext_data[29] + NET edec_ext_data[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1031520 ) N ;
    - edec_ext_data[2] + NET edec_ext_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 940800 ) N ;
    - edec_ext_data[30] + NET edec_ext_data[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1034880 ) N ;
    - edec_ext_data[31] + NET edec_ext_data[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1038240 ) N ;
    - edec_ext_data[32] + NET edec_ext_data[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1041600 ) N ;
    - edec_ext_data[33] + NET edec_ext_data[33] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1044960 ) N ;
    - edec_ext_data[34] + NET edec_ext_data[34] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1048320 ) N ;
    - edec_ext_data[35] + NET edec_ext_data[35] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1051680 ) N ;
    - edec_ext_data[36] + NET edec_ext_data[36] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1055040 ) N ;
    - edec_ext_data[37] + NET edec_ext_data[37] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1058400 ) N ;
    - edec_ext_data[38] + NET edec_ext_data[38] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1061760 ) N ;
    - edec_ext_data[39] + NET edec_ext_data[39] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1065120 ) N ;
    - edec_ext_data[3] + NET edec_ext_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 944160 ) N ;
    - edec_ext_data[40] + NET edec_ext_data[40] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1068480 ) N ;
    - edec_ext_data[41] + NET edec_ext_data[41] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1071840 ) N ;
    - edec_ext_data[42] + NET edec_ext_data[42] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1075200 ) N ;
    - edec_ext_data[43] + NET edec_ext_data[43] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1078560 ) N ;
    - edec_ext_data[44] + NET edec_ext_data[44] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1081920 ) N ;
    - edec_ext_data[45] + NET edec_ext_data[45] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1085280 ) N ;
    - edec_ext_data[46] + NET edec_ext_data[46] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1088640 ) N ;
    - edec_ext_data[47] + NET edec_ext_data[47] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1092000 ) N ;
    - edec_ext_data[4] + NET edec_ext_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 947520 ) N ;
    - edec_ext_data[5] + NET edec_ext_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 950880 ) N ;
    - edec_ext_data[6] + NET edec_ext_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 954240 ) N ;
    - edec_ext_data[7] + NET edec_ext_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 957600 ) N ;
    - edec_ext_data[8] + NET edec_ext_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 960960 ) N ;
    - edec_ext_data[9] + NET edec_ext_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 964320 ) N ;
    - edec_ext_ready + NET edec_ext_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1095360 ) N ;
    - edec_ext_valid + NET edec_ext_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1098720 ) N ;
    - edec_llr_data[0] + NET edec_llr_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1102080 ) N ;
    - edec_llr_data[10] + NET edec_llr_data[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1135680 ) N ;
    - edec_llr_data[11] + NET edec_llr_data[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1139040 ) N ;
    - edec_llr_data[12] + NET edec_llr_data[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1142400 ) N ;
    - edec_llr_data[13] + NET edec_llr_data[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1145760 ) N ;
    - edec_llr_data[14] + NET edec_llr_data[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1149120 ) N ;
    - edec_llr_data[15] + NET edec_llr_data[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1152480 ) N ;
    - edec_llr_data[16] + NET edec_llr_data[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1155840 ) N ;
    - edec_llr_data[17] + NET edec_llr_data[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1159200 ) N ;
    - edec_llr_data[18] + NET edec_llr_data[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1162560 ) N ;
    - edec_llr_data[19] + NET edec_llr_data[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1165920 ) N ;
    - edec_llr_data[1] + NET edec_llr_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1105440 ) N ;
    - edec_llr_data[20] + NET edec_llr_data[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1169280 ) N ;
    - edec_llr_data[21] + NET edec_llr_data[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1172640 ) N ;
    - edec_llr_data[22] + NET edec_llr_data[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1176000 ) N ;
    - edec_llr_data[23] + NET edec_llr_data[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1179360 ) N ;
    - edec_llr_data[24] + NET edec_llr_data[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1182720 ) N ;
    - edec_llr_data[25] + NET edec_llr_data[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1186080 ) N ;
    - edec_llr_data[26] + NET edec_llr_data[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1189440 ) N ;
    - edec_llr_data[27] + NET edec_llr_data[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1192800 ) N ;
    - edec_llr_data[28] + NET edec_llr_data[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1196160 ) N ;
    - edec_llr_data[29] + NET edec_llr_data[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1199520 ) N ;
    - edec_llr_data[2] + NET edec_llr_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1108800 ) N ;
    - edec_llr_data[30] + NET edec_llr_data[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1202880 ) N ;
    - edec_llr_data[31] + NET edec_llr_data[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1206240 ) N ;
    - edec_llr_data[32] + NET edec_llr_data[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1209600 ) N ;
    - edec_llr_data[33] + NET edec_llr_data[33] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1212960 ) N ;
    - edec_llr_data[34] + NET edec_llr_data[34] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1216320 ) N ;
    - edec_llr_data[35] + NET edec_llr_data[35] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1219680 ) N ;
    - edec_llr_data[36] + NET edec_llr_data[36] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1223040 ) N ;
    - edec_llr_data[37] + NET edec_llr_data[37] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1226400 ) N ;
    - edec_llr_data[38] + NET edec_llr_data[38] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1229760 ) N ;
    - edec_llr_data[39] + NET edec_llr_data[39] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1233120 ) N ;
    - edec_llr_data[3] + NET edec_llr_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1112160 ) N ;
    - edec_llr_data[40] + NET edec_llr_data[40] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1236480 ) N ;
    - edec_llr_data[41] + NET edec_llr_data[41] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1239840 ) N ;
    - edec_llr_data[42] + NET edec_llr_data[42] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1243200 ) N ;
    - edec_llr_data[43] + NET edec_llr_data[43] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1246560 ) N ;
    - edec_llr_data[44] + NET edec_llr_data[44] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1249920 ) N ;
    - edec_llr_data[45] + NET edec_llr_data[45] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1253280 ) N ;
    - edec_llr_data[46] + NET edec_llr_data[46] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1256640 ) N ;
    - edec_llr_data[47] + NET edec_llr_data[47] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1260000 ) N ;
    - edec_llr_data[4] + NET edec_llr_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1115520 ) N ;
    - edec_llr_data[5] + NET edec_llr_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1118880 ) N ;
    - edec_llr_data[6] + NET edec_llr_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1122240 ) N ;
    - edec_llr_data[7] + NET edec_llr_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1125600 ) N ;
    - edec_llr_data[8] + NET edec_llr_data[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1128960 ) N ;
    - edec_llr_data[9] + NET edec_llr_data[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1132320 ) N ;
    - edec_llr_last + NET edec_llr_last + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1263360 ) N ;
    - edec_llr_ready + NET edec_llr_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1266720 ) N ;
    - edec_llr_valid + NET edec_llr_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3527160 1270080 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1139040 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1142400 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1145760 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1149120 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1152480 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1155840 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1159200 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1162560 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1165920 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1169280 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1172640 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1176000 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1179360 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1182720 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1186080 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1189440 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1192800 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1135680 ) N ;
END PINS
END DESIGN
