VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mfe_slice ;
UNITS DISTANCE MICRONS 100 ;
DIEAREA ( 0 0 ) ( 278000 65500 ) ;
ROW ROW_0 CoreSite 0 0 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_1 CoreSite 0 378 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_2 CoreSite 0 756 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_3 CoreSite 0 1134 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_4 CoreSite 0 1512 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_5 CoreSite 0 1890 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_6 CoreSite 0 2268 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_7 CoreSite 0 2646 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_8 CoreSite 0 3024 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_9 CoreSite 0 3402 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_10 CoreSite 0 3780 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_11 CoreSite 0 4158 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_12 CoreSite 0 4536 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_13 CoreSite 0 4914 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_14 CoreSite 0 5292 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_15 CoreSite 0 5670 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_16 CoreSite 0 6048 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_17 CoreSite 0 6426 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_18 CoreSite 0 6804 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_19 CoreSite 0 7182 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_20 CoreSite 0 7560 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_21 CoreSite 0 7938 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_22 CoreSite 0 8316 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_23 CoreSite 0 8694 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_24 CoreSite 0 9072 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_25 CoreSite 0 9450 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_26 CoreSite 0 9828 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_27 CoreSite 0 10206 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_28 CoreSite 0 10584 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_29 CoreSite 0 10962 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_30 CoreSite 0 11340 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_31 CoreSite 0 11718 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_32 CoreSite 0 12096 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_33 CoreSite 0 12474 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_34 CoreSite 0 12852 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_35 CoreSite 0 13230 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_36 CoreSite 0 13608 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_37 CoreSite 0 13986 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_38 CoreSite 0 14364 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_39 CoreSite 0 14742 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_40 CoreSite 0 15120 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_41 CoreSite 0 15498 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_42 CoreSite 0 15876 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_43 CoreSite 0 16254 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_44 CoreSite 0 16632 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_45 CoreSite 0 17010 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_46 CoreSite 0 17388 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_47 CoreSite 0 17766 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_48 CoreSite 0 18144 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_49 CoreSite 0 18522 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_50 CoreSite 0 18900 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_51 CoreSite 0 19278 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_52 CoreSite 0 19656 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_53 CoreSite 0 20034 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_54 CoreSite 0 20412 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_55 CoreSite 0 20790 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_56 CoreSite 0 21168 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_57 CoreSite 0 21546 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_58 CoreSite 0 21924 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_59 CoreSite 0 22302 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_60 CoreSite 0 22680 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_61 CoreSite 0 23058 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_62 CoreSite 0 23436 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_63 CoreSite 0 23814 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_64 CoreSite 0 24192 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_65 CoreSite 0 24570 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_66 CoreSite 0 24948 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_67 CoreSite 0 25326 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_68 CoreSite 0 25704 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_69 CoreSite 0 26082 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_70 CoreSite 0 26460 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_71 CoreSite 0 26838 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_72 CoreSite 0 27216 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_73 CoreSite 0 27594 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_74 CoreSite 0 27972 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_75 CoreSite 0 28350 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_76 CoreSite 0 28728 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_77 CoreSite 0 29106 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_78 CoreSite 0 29484 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_79 CoreSite 0 29862 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_80 CoreSite 0 30240 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_81 CoreSite 0 30618 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_82 CoreSite 0 30996 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_83 CoreSite 0 31374 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_84 CoreSite 0 31752 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_85 CoreSite 0 32130 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_86 CoreSite 0 32508 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_87 CoreSite 0 32886 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_88 CoreSite 0 33264 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_89 CoreSite 0 33642 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_90 CoreSite 0 34020 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_91 CoreSite 0 34398 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_92 CoreSite 0 34776 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_93 CoreSite 0 35154 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_94 CoreSite 0 35532 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_95 CoreSite 0 35910 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_96 CoreSite 0 36288 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_97 CoreSite 0 36666 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_98 CoreSite 0 37044 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_99 CoreSite 0 37422 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_100 CoreSite 0 37800 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_101 CoreSite 0 38178 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_102 CoreSite 0 38556 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_103 CoreSite 0 38934 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_104 CoreSite 0 39312 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_105 CoreSite 0 39690 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_106 CoreSite 0 40068 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_107 CoreSite 0 40446 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_108 CoreSite 0 40824 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_109 CoreSite 0 41202 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_110 CoreSite 0 41580 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_111 CoreSite 0 41958 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_112 CoreSite 0 42336 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_113 CoreSite 0 42714 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_114 CoreSite 0 43092 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_115 CoreSite 0 43470 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_116 CoreSite 0 43848 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_117 CoreSite 0 44226 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_118 CoreSite 0 44604 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_119 CoreSite 0 44982 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_120 CoreSite 0 45360 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_121 CoreSite 0 45738 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_122 CoreSite 0 46116 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_123 CoreSite 0 46494 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_124 CoreSite 0 46872 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_125 CoreSite 0 47250 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_126 CoreSite 0 47628 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_127 CoreSite 0 48006 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_128 CoreSite 0 48384 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_129 CoreSite 0 48762 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_130 CoreSite 0 49140 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_131 CoreSite 0 49518 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_132 CoreSite 0 49896 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_133 CoreSite 0 50274 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_134 CoreSite 0 50652 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_135 CoreSite 0 51030 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_136 CoreSite 0 51408 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_137 CoreSite 0 51786 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_138 CoreSite 0 52164 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_139 CoreSite 0 52542 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_140 CoreSite 0 52920 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_141 CoreSite 0 53298 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_142 CoreSite 0 53676 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_143 CoreSite 0 54054 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_144 CoreSite 0 54432 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_145 CoreSite 0 54810 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_146 CoreSite 0 55188 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_147 CoreSite 0 55566 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_148 CoreSite 0 55944 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_149 CoreSite 0 56322 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_150 CoreSite 0 56700 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_151 CoreSite 0 57078 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_152 CoreSite 0 57456 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_153 CoreSite 0 57834 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_154 CoreSite 0 58212 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_155 CoreSite 0 58590 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_156 CoreSite 0 58968 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_157 CoreSite 0 59346 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_158 CoreSite 0 59724 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_159 CoreSite 0 60102 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_160 CoreSite 0 60480 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_161 CoreSite 0 60858 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_162 CoreSite 0 61236 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_163 CoreSite 0 61614 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_164 CoreSite 0 61992 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_165 CoreSite 0 62370 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_166 CoreSite 0 62748 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_167 CoreSite 0 63126 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_168 CoreSite 0 63504 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_169 CoreSite 0 63882 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_170 CoreSite 0 64260 N DO 5791 BY 1 STEP 48 0 ;
ROW ROW_171 CoreSite 0 64638 FS DO 5791 BY 1 STEP 48 0 ;
ROW ROW_172 CoreSite 0 65016 N DO 5791 BY 1 STEP 48 0 ;
COMPONENTS 23 ;
    - u_accum.u_map0_hi.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 156896 53622 ) N + HALO 400 400 400 400 ;
    - u_accum.u_map0_lo.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 78448 0 ) FS + HALO 400 400 400 400 ;
    - u_accum.u_map1_hi.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 156896 26800 ) N + HALO 400 400 400 400 ;
    - u_accum.u_map1_lo.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 156896 0 ) FS + HALO 400 400 400 400 ;
    - u_lane0.sum_q[0]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 3984 22680 ) N ;
    - u_lane0.sum_q[1]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 7008 22680 ) N ;
    - u_lane1.sum_q[0]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 14976 24570 ) N ;
    - u_lane1.sum_q[1]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 18000 24570 ) N ;
    - u_lane2.sum_q[0]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 26016 26460 ) N ;
    - u_lane2.sum_q[1]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 28992 26460 ) N ;
    - u_lane3.sum_q[0]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 37008 28350 ) N ;
    - u_lane3.sum_q[1]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 39984 28350 ) N ;
    - u_lane4.sum_q[0]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 48000 30240 ) N ;
    - u_lane4.sum_q[1]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 50976 30240 ) N ;
    - u_lane5.sum_q[0]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 58992 32130 ) N ;
    - u_lane5.sum_q[1]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 62016 32130 ) N ;
    - u_lane6.sum_q[0]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 69984 34020 ) N ;
    - u_lane6.sum_q[1]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 73008 34020 ) N ;
    - u_lane7.sum_q[0]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 81024 35910 ) N ;
    - u_lane7.sum_q[1]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 84000 35910 ) N ;
    - u_linebuf.u_buf0.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 0 59064 ) S + HALO 400 400 400 400 ;
    - u_linebuf.u_buf1.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 0 0 ) FS + HALO 400 400 400 400 ;
    - u_linebuf.u_buf2.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 78448 59064 ) N + HALO 400 400 400 400 ;
END COMPONENTS
PINS 5 ;
    - clk_pix + NET clk_pix + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -25 -25 ) ( 25 25 )
        + FIXED ( 25 30000 ) N ;
    - flg_valid + NET flg_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -25 -25 ) ( 25 25 )
        + FIXED ( 277975 30000 ) N ;
    - nb_n_out[0] + NET nb_n_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -25 -25 ) ( 25 25 )
        + FIXED ( 140000 65475 ) N ;
    - nb_s_in[0] + NET nb_s_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -25 -25 ) ( 25 25 )
        + FIXED ( 140000 25 ) N ;
    - px_valid + NET px_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -25 -25 ) ( 25 25 )
        + FIXED ( 25 30000 ) N ;
END PINS
NETS 5 ;
    - clk_pix ( PIN clk_pix ) + USE SIGNAL ;
    - flg_valid ( PIN flg_valid ) + USE SIGNAL ;
    - nb_n_out[0] ( PIN nb_n_out[0] ) + USE SIGNAL ;
    - nb_s_in[0] ( PIN nb_s_in[0] ) + USE SIGNAL ;
    - px_valid ( PIN px_valid ) + USE SIGNAL ;
END NETS
END DESIGN
