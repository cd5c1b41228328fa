VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mfe_top ;
UNITS DISTANCE MICRONS 100 ;
DIEAREA ( 0 0 ) ( 301000 274500 ) ;
ROW ROW_0 CoreSite 0 0 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_1 CoreSite 0 378 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_2 CoreSite 0 756 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_3 CoreSite 0 1134 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_4 CoreSite 0 1512 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_5 CoreSite 0 1890 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_6 CoreSite 0 2268 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_7 CoreSite 0 2646 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_8 CoreSite 0 3024 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_9 CoreSite 0 3402 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_10 CoreSite 0 3780 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_11 CoreSite 0 4158 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_12 CoreSite 0 4536 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_13 CoreSite 0 4914 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_14 CoreSite 0 5292 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_15 CoreSite 0 5670 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_16 CoreSite 0 6048 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_17 CoreSite 0 6426 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_18 CoreSite 0 6804 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_19 CoreSite 0 7182 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_20 CoreSite 0 7560 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_21 CoreSite 0 7938 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_22 CoreSite 0 8316 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_23 CoreSite 0 8694 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_24 CoreSite 0 9072 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_25 CoreSite 0 9450 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_26 CoreSite 0 9828 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_27 CoreSite 0 10206 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_28 CoreSite 0 10584 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_29 CoreSite 0 10962 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_30 CoreSite 0 11340 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_31 CoreSite 0 11718 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_32 CoreSite 0 12096 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_33 CoreSite 0 12474 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_34 CoreSite 0 12852 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_35 CoreSite 0 13230 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_36 CoreSite 0 13608 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_37 CoreSite 0 13986 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_38 CoreSite 0 14364 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_39 CoreSite 0 14742 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_40 CoreSite 0 15120 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_41 CoreSite 0 15498 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_42 CoreSite 0 15876 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_43 CoreSite 0 16254 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_44 CoreSite 0 16632 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_45 CoreSite 0 17010 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_46 CoreSite 0 17388 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_47 CoreSite 0 17766 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_48 CoreSite 0 18144 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_49 CoreSite 0 18522 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_50 CoreSite 0 18900 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_51 CoreSite 0 19278 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_52 CoreSite 0 19656 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_53 CoreSite 0 20034 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_54 CoreSite 0 20412 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_55 CoreSite 0 20790 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_56 CoreSite 0 21168 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_57 CoreSite 0 21546 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_58 CoreSite 0 21924 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_59 CoreSite 0 22302 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_60 CoreSite 0 22680 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_61 CoreSite 0 23058 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_62 CoreSite 0 23436 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_63 CoreSite 0 23814 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_64 CoreSite 0 24192 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_65 CoreSite 0 24570 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_66 CoreSite 0 24948 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_67 CoreSite 0 25326 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_68 CoreSite 0 25704 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_69 CoreSite 0 26082 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_70 CoreSite 0 26460 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_71 CoreSite 0 26838 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_72 CoreSite 0 27216 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_73 CoreSite 0 27594 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_74 CoreSite 0 27972 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_75 CoreSite 0 28350 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_76 CoreSite 0 28728 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_77 CoreSite 0 29106 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_78 CoreSite 0 29484 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_79 CoreSite 0 29862 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_80 CoreSite 0 30240 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_81 CoreSite 0 30618 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_82 CoreSite 0 30996 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_83 CoreSite 0 31374 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_84 CoreSite 0 31752 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_85 CoreSite 0 32130 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_86 CoreSite 0 32508 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_87 CoreSite 0 32886 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_88 CoreSite 0 33264 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_89 CoreSite 0 33642 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_90 CoreSite 0 34020 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_91 CoreSite 0 34398 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_92 CoreSite 0 34776 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_93 CoreSite 0 35154 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_94 CoreSite 0 35532 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_95 CoreSite 0 35910 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_96 CoreSite 0 36288 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_97 CoreSite 0 36666 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_98 CoreSite 0 37044 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_99 CoreSite 0 37422 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_100 CoreSite 0 37800 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_101 CoreSite 0 38178 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_102 CoreSite 0 38556 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_103 CoreSite 0 38934 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_104 CoreSite 0 39312 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_105 CoreSite 0 39690 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_106 CoreSite 0 40068 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_107 CoreSite 0 40446 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_108 CoreSite 0 40824 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_109 CoreSite 0 41202 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_110 CoreSite 0 41580 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_111 CoreSite 0 41958 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_112 CoreSite 0 42336 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_113 CoreSite 0 42714 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_114 CoreSite 0 43092 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_115 CoreSite 0 43470 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_116 CoreSite 0 43848 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_117 CoreSite 0 44226 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_118 CoreSite 0 44604 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_119 CoreSite 0 44982 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_120 CoreSite 0 45360 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_121 CoreSite 0 45738 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_122 CoreSite 0 46116 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_123 CoreSite 0 46494 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_124 CoreSite 0 46872 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_125 CoreSite 0 47250 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_126 CoreSite 0 47628 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_127 CoreSite 0 48006 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_128 CoreSite 0 48384 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_129 CoreSite 0 48762 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_130 CoreSite 0 49140 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_131 CoreSite 0 49518 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_132 CoreSite 0 49896 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_133 CoreSite 0 50274 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_134 CoreSite 0 50652 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_135 CoreSite 0 51030 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_136 CoreSite 0 51408 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_137 CoreSite 0 51786 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_138 CoreSite 0 52164 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_139 CoreSite 0 52542 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_140 CoreSite 0 52920 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_141 CoreSite 0 53298 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_142 CoreSite 0 53676 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_143 CoreSite 0 54054 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_144 CoreSite 0 54432 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_145 CoreSite 0 54810 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_146 CoreSite 0 55188 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_147 CoreSite 0 55566 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_148 CoreSite 0 55944 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_149 CoreSite 0 56322 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_150 CoreSite 0 56700 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_151 CoreSite 0 57078 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_152 CoreSite 0 57456 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_153 CoreSite 0 57834 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_154 CoreSite 0 58212 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_155 CoreSite 0 58590 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_156 CoreSite 0 58968 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_157 CoreSite 0 59346 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_158 CoreSite 0 59724 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_159 CoreSite 0 60102 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_160 CoreSite 0 60480 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_161 CoreSite 0 60858 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_162 CoreSite 0 61236 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_163 CoreSite 0 61614 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_164 CoreSite 0 61992 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_165 CoreSite 0 62370 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_166 CoreSite 0 62748 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_167 CoreSite 0 63126 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_168 CoreSite 0 63504 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_169 CoreSite 0 63882 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_170 CoreSite 0 64260 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_171 CoreSite 0 64638 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_172 CoreSite 0 65016 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_173 CoreSite 0 65394 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_174 CoreSite 0 65772 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_175 CoreSite 0 66150 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_176 CoreSite 0 66528 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_177 CoreSite 0 66906 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_178 CoreSite 0 67284 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_179 CoreSite 0 67662 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_180 CoreSite 0 68040 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_181 CoreSite 0 68418 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_182 CoreSite 0 68796 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_183 CoreSite 0 69174 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_184 CoreSite 0 69552 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_185 CoreSite 0 69930 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_186 CoreSite 0 70308 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_187 CoreSite 0 70686 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_188 CoreSite 0 71064 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_189 CoreSite 0 71442 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_190 CoreSite 0 71820 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_191 CoreSite 0 72198 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_192 CoreSite 0 72576 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_193 CoreSite 0 72954 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_194 CoreSite 0 73332 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_195 CoreSite 0 73710 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_196 CoreSite 0 74088 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_197 CoreSite 0 74466 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_198 CoreSite 0 74844 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_199 CoreSite 0 75222 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_200 CoreSite 0 75600 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_201 CoreSite 0 75978 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_202 CoreSite 0 76356 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_203 CoreSite 0 76734 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_204 CoreSite 0 77112 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_205 CoreSite 0 77490 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_206 CoreSite 0 77868 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_207 CoreSite 0 78246 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_208 CoreSite 0 78624 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_209 CoreSite 0 79002 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_210 CoreSite 0 79380 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_211 CoreSite 0 79758 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_212 CoreSite 0 80136 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_213 CoreSite 0 80514 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_214 CoreSite 0 80892 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_215 CoreSite 0 81270 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_216 CoreSite 0 81648 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_217 CoreSite 0 82026 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_218 CoreSite 0 82404 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_219 CoreSite 0 82782 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_220 CoreSite 0 83160 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_221 CoreSite 0 83538 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_222 CoreSite 0 83916 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_223 CoreSite 0 84294 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_224 CoreSite 0 84672 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_225 CoreSite 0 85050 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_226 CoreSite 0 85428 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_227 CoreSite 0 85806 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_228 CoreSite 0 86184 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_229 CoreSite 0 86562 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_230 CoreSite 0 86940 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_231 CoreSite 0 87318 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_232 CoreSite 0 87696 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_233 CoreSite 0 88074 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_234 CoreSite 0 88452 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_235 CoreSite 0 88830 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_236 CoreSite 0 89208 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_237 CoreSite 0 89586 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_238 CoreSite 0 89964 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_239 CoreSite 0 90342 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_240 CoreSite 0 90720 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_241 CoreSite 0 91098 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_242 CoreSite 0 91476 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_243 CoreSite 0 91854 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_244 CoreSite 0 92232 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_245 CoreSite 0 92610 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_246 CoreSite 0 92988 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_247 CoreSite 0 93366 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_248 CoreSite 0 93744 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_249 CoreSite 0 94122 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_250 CoreSite 0 94500 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_251 CoreSite 0 94878 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_252 CoreSite 0 95256 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_253 CoreSite 0 95634 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_254 CoreSite 0 96012 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_255 CoreSite 0 96390 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_256 CoreSite 0 96768 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_257 CoreSite 0 97146 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_258 CoreSite 0 97524 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_259 CoreSite 0 97902 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_260 CoreSite 0 98280 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_261 CoreSite 0 98658 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_262 CoreSite 0 99036 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_263 CoreSite 0 99414 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_264 CoreSite 0 99792 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_265 CoreSite 0 100170 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_266 CoreSite 0 100548 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_267 CoreSite 0 100926 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_268 CoreSite 0 101304 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_269 CoreSite 0 101682 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_270 CoreSite 0 102060 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_271 CoreSite 0 102438 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_272 CoreSite 0 102816 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_273 CoreSite 0 103194 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_274 CoreSite 0 103572 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_275 CoreSite 0 103950 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_276 CoreSite 0 104328 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_277 CoreSite 0 104706 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_278 CoreSite 0 105084 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_279 CoreSite 0 105462 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_280 CoreSite 0 105840 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_281 CoreSite 0 106218 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_282 CoreSite 0 106596 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_283 CoreSite 0 106974 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_284 CoreSite 0 107352 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_285 CoreSite 0 107730 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_286 CoreSite 0 108108 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_287 CoreSite 0 108486 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_288 CoreSite 0 108864 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_289 CoreSite 0 109242 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_290 CoreSite 0 109620 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_291 CoreSite 0 109998 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_292 CoreSite 0 110376 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_293 CoreSite 0 110754 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_294 CoreSite 0 111132 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_295 CoreSite 0 111510 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_296 CoreSite 0 111888 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_297 CoreSite 0 112266 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_298 CoreSite 0 112644 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_299 CoreSite 0 113022 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_300 CoreSite 0 113400 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_301 CoreSite 0 113778 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_302 CoreSite 0 114156 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_303 CoreSite 0 114534 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_304 CoreSite 0 114912 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_305 CoreSite 0 115290 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_306 CoreSite 0 115668 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_307 CoreSite 0 116046 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_308 CoreSite 0 116424 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_309 CoreSite 0 116802 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_310 CoreSite 0 117180 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_311 CoreSite 0 117558 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_312 CoreSite 0 117936 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_313 CoreSite 0 118314 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_314 CoreSite 0 118692 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_315 CoreSite 0 119070 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_316 CoreSite 0 119448 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_317 CoreSite 0 119826 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_318 CoreSite 0 120204 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_319 CoreSite 0 120582 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_320 CoreSite 0 120960 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_321 CoreSite 0 121338 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_322 CoreSite 0 121716 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_323 CoreSite 0 122094 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_324 CoreSite 0 122472 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_325 CoreSite 0 122850 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_326 CoreSite 0 123228 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_327 CoreSite 0 123606 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_328 CoreSite 0 123984 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_329 CoreSite 0 124362 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_330 CoreSite 0 124740 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_331 CoreSite 0 125118 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_332 CoreSite 0 125496 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_333 CoreSite 0 125874 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_334 CoreSite 0 126252 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_335 CoreSite 0 126630 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_336 CoreSite 0 127008 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_337 CoreSite 0 127386 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_338 CoreSite 0 127764 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_339 CoreSite 0 128142 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_340 CoreSite 0 128520 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_341 CoreSite 0 128898 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_342 CoreSite 0 129276 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_343 CoreSite 0 129654 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_344 CoreSite 0 130032 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_345 CoreSite 0 130410 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_346 CoreSite 0 130788 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_347 CoreSite 0 131166 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_348 CoreSite 0 131544 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_349 CoreSite 0 131922 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_350 CoreSite 0 132300 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_351 CoreSite 0 132678 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_352 CoreSite 0 133056 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_353 CoreSite 0 133434 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_354 CoreSite 0 133812 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_355 CoreSite 0 134190 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_356 CoreSite 0 134568 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_357 CoreSite 0 134946 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_358 CoreSite 0 135324 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_359 CoreSite 0 135702 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_360 CoreSite 0 136080 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_361 CoreSite 0 136458 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_362 CoreSite 0 136836 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_363 CoreSite 0 137214 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_364 CoreSite 0 137592 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_365 CoreSite 0 137970 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_366 CoreSite 0 138348 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_367 CoreSite 0 138726 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_368 CoreSite 0 139104 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_369 CoreSite 0 139482 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_370 CoreSite 0 139860 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_371 CoreSite 0 140238 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_372 CoreSite 0 140616 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_373 CoreSite 0 140994 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_374 CoreSite 0 141372 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_375 CoreSite 0 141750 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_376 CoreSite 0 142128 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_377 CoreSite 0 142506 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_378 CoreSite 0 142884 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_379 CoreSite 0 143262 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_380 CoreSite 0 143640 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_381 CoreSite 0 144018 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_382 CoreSite 0 144396 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_383 CoreSite 0 144774 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_384 CoreSite 0 145152 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_385 CoreSite 0 145530 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_386 CoreSite 0 145908 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_387 CoreSite 0 146286 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_388 CoreSite 0 146664 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_389 CoreSite 0 147042 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_390 CoreSite 0 147420 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_391 CoreSite 0 147798 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_392 CoreSite 0 148176 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_393 CoreSite 0 148554 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_394 CoreSite 0 148932 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_395 CoreSite 0 149310 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_396 CoreSite 0 149688 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_397 CoreSite 0 150066 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_398 CoreSite 0 150444 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_399 CoreSite 0 150822 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_400 CoreSite 0 151200 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_401 CoreSite 0 151578 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_402 CoreSite 0 151956 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_403 CoreSite 0 152334 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_404 CoreSite 0 152712 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_405 CoreSite 0 153090 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_406 CoreSite 0 153468 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_407 CoreSite 0 153846 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_408 CoreSite 0 154224 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_409 CoreSite 0 154602 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_410 CoreSite 0 154980 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_411 CoreSite 0 155358 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_412 CoreSite 0 155736 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_413 CoreSite 0 156114 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_414 CoreSite 0 156492 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_415 CoreSite 0 156870 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_416 CoreSite 0 157248 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_417 CoreSite 0 157626 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_418 CoreSite 0 158004 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_419 CoreSite 0 158382 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_420 CoreSite 0 158760 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_421 CoreSite 0 159138 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_422 CoreSite 0 159516 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_423 CoreSite 0 159894 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_424 CoreSite 0 160272 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_425 CoreSite 0 160650 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_426 CoreSite 0 161028 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_427 CoreSite 0 161406 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_428 CoreSite 0 161784 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_429 CoreSite 0 162162 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_430 CoreSite 0 162540 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_431 CoreSite 0 162918 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_432 CoreSite 0 163296 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_433 CoreSite 0 163674 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_434 CoreSite 0 164052 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_435 CoreSite 0 164430 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_436 CoreSite 0 164808 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_437 CoreSite 0 165186 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_438 CoreSite 0 165564 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_439 CoreSite 0 165942 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_440 CoreSite 0 166320 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_441 CoreSite 0 166698 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_442 CoreSite 0 167076 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_443 CoreSite 0 167454 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_444 CoreSite 0 167832 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_445 CoreSite 0 168210 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_446 CoreSite 0 168588 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_447 CoreSite 0 168966 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_448 CoreSite 0 169344 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_449 CoreSite 0 169722 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_450 CoreSite 0 170100 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_451 CoreSite 0 170478 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_452 CoreSite 0 170856 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_453 CoreSite 0 171234 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_454 CoreSite 0 171612 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_455 CoreSite 0 171990 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_456 CoreSite 0 172368 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_457 CoreSite 0 172746 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_458 CoreSite 0 173124 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_459 CoreSite 0 173502 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_460 CoreSite 0 173880 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_461 CoreSite 0 174258 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_462 CoreSite 0 174636 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_463 CoreSite 0 175014 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_464 CoreSite 0 175392 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_465 CoreSite 0 175770 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_466 CoreSite 0 176148 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_467 CoreSite 0 176526 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_468 CoreSite 0 176904 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_469 CoreSite 0 177282 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_470 CoreSite 0 177660 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_471 CoreSite 0 178038 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_472 CoreSite 0 178416 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_473 CoreSite 0 178794 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_474 CoreSite 0 179172 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_475 CoreSite 0 179550 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_476 CoreSite 0 179928 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_477 CoreSite 0 180306 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_478 CoreSite 0 180684 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_479 CoreSite 0 181062 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_480 CoreSite 0 181440 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_481 CoreSite 0 181818 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_482 CoreSite 0 182196 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_483 CoreSite 0 182574 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_484 CoreSite 0 182952 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_485 CoreSite 0 183330 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_486 CoreSite 0 183708 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_487 CoreSite 0 184086 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_488 CoreSite 0 184464 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_489 CoreSite 0 184842 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_490 CoreSite 0 185220 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_491 CoreSite 0 185598 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_492 CoreSite 0 185976 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_493 CoreSite 0 186354 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_494 CoreSite 0 186732 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_495 CoreSite 0 187110 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_496 CoreSite 0 187488 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_497 CoreSite 0 187866 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_498 CoreSite 0 188244 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_499 CoreSite 0 188622 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_500 CoreSite 0 189000 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_501 CoreSite 0 189378 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_502 CoreSite 0 189756 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_503 CoreSite 0 190134 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_504 CoreSite 0 190512 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_505 CoreSite 0 190890 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_506 CoreSite 0 191268 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_507 CoreSite 0 191646 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_508 CoreSite 0 192024 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_509 CoreSite 0 192402 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_510 CoreSite 0 192780 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_511 CoreSite 0 193158 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_512 CoreSite 0 193536 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_513 CoreSite 0 193914 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_514 CoreSite 0 194292 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_515 CoreSite 0 194670 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_516 CoreSite 0 195048 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_517 CoreSite 0 195426 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_518 CoreSite 0 195804 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_519 CoreSite 0 196182 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_520 CoreSite 0 196560 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_521 CoreSite 0 196938 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_522 CoreSite 0 197316 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_523 CoreSite 0 197694 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_524 CoreSite 0 198072 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_525 CoreSite 0 198450 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_526 CoreSite 0 198828 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_527 CoreSite 0 199206 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_528 CoreSite 0 199584 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_529 CoreSite 0 199962 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_530 CoreSite 0 200340 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_531 CoreSite 0 200718 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_532 CoreSite 0 201096 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_533 CoreSite 0 201474 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_534 CoreSite 0 201852 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_535 CoreSite 0 202230 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_536 CoreSite 0 202608 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_537 CoreSite 0 202986 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_538 CoreSite 0 203364 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_539 CoreSite 0 203742 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_540 CoreSite 0 204120 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_541 CoreSite 0 204498 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_542 CoreSite 0 204876 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_543 CoreSite 0 205254 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_544 CoreSite 0 205632 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_545 CoreSite 0 206010 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_546 CoreSite 0 206388 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_547 CoreSite 0 206766 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_548 CoreSite 0 207144 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_549 CoreSite 0 207522 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_550 CoreSite 0 207900 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_551 CoreSite 0 208278 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_552 CoreSite 0 208656 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_553 CoreSite 0 209034 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_554 CoreSite 0 209412 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_555 CoreSite 0 209790 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_556 CoreSite 0 210168 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_557 CoreSite 0 210546 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_558 CoreSite 0 210924 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_559 CoreSite 0 211302 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_560 CoreSite 0 211680 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_561 CoreSite 0 212058 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_562 CoreSite 0 212436 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_563 CoreSite 0 212814 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_564 CoreSite 0 213192 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_565 CoreSite 0 213570 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_566 CoreSite 0 213948 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_567 CoreSite 0 214326 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_568 CoreSite 0 214704 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_569 CoreSite 0 215082 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_570 CoreSite 0 215460 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_571 CoreSite 0 215838 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_572 CoreSite 0 216216 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_573 CoreSite 0 216594 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_574 CoreSite 0 216972 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_575 CoreSite 0 217350 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_576 CoreSite 0 217728 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_577 CoreSite 0 218106 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_578 CoreSite 0 218484 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_579 CoreSite 0 218862 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_580 CoreSite 0 219240 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_581 CoreSite 0 219618 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_582 CoreSite 0 219996 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_583 CoreSite 0 220374 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_584 CoreSite 0 220752 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_585 CoreSite 0 221130 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_586 CoreSite 0 221508 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_587 CoreSite 0 221886 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_588 CoreSite 0 222264 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_589 CoreSite 0 222642 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_590 CoreSite 0 223020 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_591 CoreSite 0 223398 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_592 CoreSite 0 223776 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_593 CoreSite 0 224154 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_594 CoreSite 0 224532 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_595 CoreSite 0 224910 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_596 CoreSite 0 225288 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_597 CoreSite 0 225666 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_598 CoreSite 0 226044 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_599 CoreSite 0 226422 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_600 CoreSite 0 226800 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_601 CoreSite 0 227178 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_602 CoreSite 0 227556 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_603 CoreSite 0 227934 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_604 CoreSite 0 228312 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_605 CoreSite 0 228690 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_606 CoreSite 0 229068 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_607 CoreSite 0 229446 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_608 CoreSite 0 229824 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_609 CoreSite 0 230202 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_610 CoreSite 0 230580 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_611 CoreSite 0 230958 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_612 CoreSite 0 231336 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_613 CoreSite 0 231714 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_614 CoreSite 0 232092 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_615 CoreSite 0 232470 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_616 CoreSite 0 232848 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_617 CoreSite 0 233226 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_618 CoreSite 0 233604 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_619 CoreSite 0 233982 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_620 CoreSite 0 234360 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_621 CoreSite 0 234738 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_622 CoreSite 0 235116 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_623 CoreSite 0 235494 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_624 CoreSite 0 235872 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_625 CoreSite 0 236250 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_626 CoreSite 0 236628 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_627 CoreSite 0 237006 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_628 CoreSite 0 237384 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_629 CoreSite 0 237762 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_630 CoreSite 0 238140 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_631 CoreSite 0 238518 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_632 CoreSite 0 238896 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_633 CoreSite 0 239274 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_634 CoreSite 0 239652 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_635 CoreSite 0 240030 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_636 CoreSite 0 240408 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_637 CoreSite 0 240786 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_638 CoreSite 0 241164 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_639 CoreSite 0 241542 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_640 CoreSite 0 241920 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_641 CoreSite 0 242298 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_642 CoreSite 0 242676 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_643 CoreSite 0 243054 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_644 CoreSite 0 243432 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_645 CoreSite 0 243810 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_646 CoreSite 0 244188 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_647 CoreSite 0 244566 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_648 CoreSite 0 244944 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_649 CoreSite 0 245322 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_650 CoreSite 0 245700 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_651 CoreSite 0 246078 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_652 CoreSite 0 246456 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_653 CoreSite 0 246834 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_654 CoreSite 0 247212 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_655 CoreSite 0 247590 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_656 CoreSite 0 247968 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_657 CoreSite 0 248346 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_658 CoreSite 0 248724 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_659 CoreSite 0 249102 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_660 CoreSite 0 249480 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_661 CoreSite 0 249858 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_662 CoreSite 0 250236 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_663 CoreSite 0 250614 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_664 CoreSite 0 250992 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_665 CoreSite 0 251370 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_666 CoreSite 0 251748 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_667 CoreSite 0 252126 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_668 CoreSite 0 252504 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_669 CoreSite 0 252882 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_670 CoreSite 0 253260 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_671 CoreSite 0 253638 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_672 CoreSite 0 254016 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_673 CoreSite 0 254394 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_674 CoreSite 0 254772 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_675 CoreSite 0 255150 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_676 CoreSite 0 255528 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_677 CoreSite 0 255906 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_678 CoreSite 0 256284 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_679 CoreSite 0 256662 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_680 CoreSite 0 257040 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_681 CoreSite 0 257418 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_682 CoreSite 0 257796 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_683 CoreSite 0 258174 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_684 CoreSite 0 258552 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_685 CoreSite 0 258930 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_686 CoreSite 0 259308 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_687 CoreSite 0 259686 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_688 CoreSite 0 260064 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_689 CoreSite 0 260442 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_690 CoreSite 0 260820 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_691 CoreSite 0 261198 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_692 CoreSite 0 261576 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_693 CoreSite 0 261954 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_694 CoreSite 0 262332 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_695 CoreSite 0 262710 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_696 CoreSite 0 263088 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_697 CoreSite 0 263466 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_698 CoreSite 0 263844 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_699 CoreSite 0 264222 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_700 CoreSite 0 264600 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_701 CoreSite 0 264978 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_702 CoreSite 0 265356 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_703 CoreSite 0 265734 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_704 CoreSite 0 266112 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_705 CoreSite 0 266490 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_706 CoreSite 0 266868 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_707 CoreSite 0 267246 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_708 CoreSite 0 267624 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_709 CoreSite 0 268002 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_710 CoreSite 0 268380 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_711 CoreSite 0 268758 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_712 CoreSite 0 269136 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_713 CoreSite 0 269514 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_714 CoreSite 0 269892 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_715 CoreSite 0 270270 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_716 CoreSite 0 270648 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_717 CoreSite 0 271026 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_718 CoreSite 0 271404 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_719 CoreSite 0 271782 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_720 CoreSite 0 272160 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_721 CoreSite 0 272538 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_722 CoreSite 0 272916 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_723 CoreSite 0 273294 FS DO 6270 BY 1 STEP 48 0 ;
ROW ROW_724 CoreSite 0 273672 N DO 6270 BY 1 STEP 48 0 ;
ROW ROW_725 CoreSite 0 274050 FS DO 6270 BY 1 STEP 48 0 ;
COMPONENTS 2 ;
    - u_threshold.u_table0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 0 196052 ) W + HALO 400 400 400 400 ;
    - u_threshold.u_table1.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 0 0 ) N + HALO 400 400 400 400 ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
