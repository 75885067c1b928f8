VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_near_miss ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30240 47520 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9720 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 9990 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 10260 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 10530 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 10800 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 11070 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 11340 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 11610 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 1080 11880 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1080 12150 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 1080 12420 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 1080 12690 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1080 12960 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 1080 13230 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 1080 13500 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 1080 13770 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 1080 14040 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 1080 14310 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 1080 14580 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 1080 14850 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 1080 15120 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 1080 15390 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 1080 15660 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 1080 15930 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 1080 16200 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 1080 16470 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 1080 16740 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 1080 17010 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 1080 17280 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 1080 17550 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 1080 17820 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 1080 18090 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 1080 18360 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 1080 18630 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 1080 18900 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 1080 19170 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 1080 19440 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 1080 19710 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 1080 19980 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 1080 20250 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 1080 20520 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 1080 20790 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 1080 21060 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 1080 21330 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 1080 21600 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 1080 21870 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 1080 22140 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 1080 22410 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 1080 22680 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 1080 22950 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 1080 23220 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 1080 23490 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 1080 23760 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 1080 24030 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 1080 24300 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 1080 24570 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 1080 24840 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 1080 25110 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 1080 25380 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 1080 25650 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 1080 25920 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 1080 26190 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 1080 26460 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 1080 26730 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 1080 27000 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 1080 27270 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 1080 27540 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 1080 27810 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 1080 28080 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 1080 28350 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 1080 28620 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 1080 28890 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 1080 29160 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 1080 29430 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 1080 29700 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 1080 29970 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 1080 30240 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 1080 30510 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 1080 30780 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 1080 31050 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 1080 31320 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 1080 31590 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 1080 31860 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 1080 32130 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 1080 32400 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 1080 32670 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 1080 32940 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 1080 33210 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 1080 33480 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 1080 33750 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 1080 34020 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 1080 34290 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 1080 34560 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 1080 34830 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 1080 35100 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 1080 35370 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 1080 35640 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 1080 35910 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 1080 36180 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 1080 36450 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 1080 36720 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 1080 36990 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 1080 37260 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 1080 37530 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 1080 37800 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 1080 38070 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 1080 38340 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 1080 38610 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 1080 38880 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 1080 39150 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 1080 39420 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 1080 39690 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 1080 39960 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 1080 40230 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 1080 40500 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 1080 40770 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 1080 41040 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 1080 41310 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 1080 41580 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 1080 41850 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 1080 42120 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 1080 42390 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 1080 42660 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 1080 42930 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 1080 43200 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 1080 43470 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 1080 43740 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 1080 44010 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 1080 44280 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 1080 44550 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 1080 44820 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 1080 45090 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 1080 45360 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 1080 45630 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 1080 45900 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 1080 46170 FS DO 520 BY 1 STEP 54 0 ;
COMPONENTS 363 ;
- u_sram fakeram_256x64 + FIXED ( 1080 1080 ) N ;
- tap_0_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 1080 ) N ;
- tap_0_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 1080 ) N ;
- tap_1_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 1350 ) FS ;
- tap_1_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 1350 ) FS ;
- tap_2_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 1620 ) N ;
- tap_2_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 1620 ) N ;
- tap_3_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 1890 ) FS ;
- tap_3_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 1890 ) FS ;
- tap_4_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 2160 ) N ;
- tap_4_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 2160 ) N ;
- tap_5_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 2430 ) FS ;
- tap_5_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 2430 ) FS ;
- tap_6_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 2700 ) N ;
- tap_6_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 2700 ) N ;
- tap_7_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 2970 ) FS ;
- tap_7_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 2970 ) FS ;
- tap_8_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 3240 ) N ;
- tap_8_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 3240 ) N ;
- tap_9_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 3510 ) FS ;
- tap_9_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 3510 ) FS ;
- tap_10_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 3780 ) N ;
- tap_10_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 3780 ) N ;
- tap_11_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 4050 ) FS ;
- tap_11_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 4050 ) FS ;
- tap_12_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 4320 ) N ;
- tap_12_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 4320 ) N ;
- tap_13_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 4590 ) FS ;
- tap_13_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 4590 ) FS ;
- tap_14_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 4860 ) N ;
- tap_14_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 4860 ) N ;
- tap_15_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 5130 ) FS ;
- tap_15_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 5130 ) FS ;
- tap_16_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 5400 ) N ;
- tap_16_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 5400 ) N ;
- tap_17_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 5670 ) FS ;
- tap_17_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 5670 ) FS ;
- tap_18_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 5940 ) N ;
- tap_18_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 5940 ) N ;
- tap_19_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 6210 ) FS ;
- tap_19_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 6210 ) FS ;
- tap_20_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 6480 ) N ;
- tap_20_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 6480 ) N ;
- tap_21_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 6750 ) FS ;
- tap_21_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 6750 ) FS ;
- tap_22_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 7020 ) N ;
- tap_22_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 7020 ) N ;
- tap_23_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 7290 ) FS ;
- tap_23_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 7290 ) FS ;
- tap_24_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 7560 ) N ;
- tap_24_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 7560 ) N ;
- tap_25_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 7830 ) FS ;
- tap_25_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 7830 ) FS ;
- tap_26_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 8100 ) N ;
- tap_26_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 8100 ) N ;
- tap_27_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 8370 ) FS ;
- tap_27_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 8370 ) FS ;
- tap_28_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 8640 ) N ;
- tap_28_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 8640 ) N ;
- tap_29_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 8910 ) FS ;
- tap_29_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 8910 ) FS ;
- tap_30_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 9180 ) N ;
- tap_30_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 9180 ) N ;
- tap_31_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 9450 ) FS ;
- tap_31_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 9450 ) FS ;
- tap_32_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 9720 ) N ;
- tap_32_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 9720 ) N ;
- tap_33_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 9990 ) FS ;
- tap_33_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 9990 ) FS ;
- tap_34_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 10260 ) N ;
- tap_34_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 10260 ) N ;
- tap_35_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 10530 ) FS ;
- tap_35_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 10530 ) FS ;
- tap_36_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 10800 ) N ;
- tap_36_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 10800 ) N ;
- tap_37_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 11070 ) FS ;
- tap_37_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 11070 ) FS ;
- tap_38_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 11340 ) N ;
- tap_38_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 11340 ) N ;
- tap_39_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 11610 ) FS ;
- tap_39_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 11610 ) FS ;
- tap_40_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 11880 ) N ;
- tap_40_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 11880 ) N ;
- tap_41_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 12150 ) FS ;
- tap_41_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 12150 ) FS ;
- tap_42_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 12420 ) N ;
- tap_42_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 12420 ) N ;
- tap_43_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 12690 ) FS ;
- tap_43_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 12690 ) FS ;
- tap_44_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 12960 ) N ;
- tap_44_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 12960 ) N ;
- tap_45_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 13230 ) FS ;
- tap_45_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 13230 ) FS ;
- tap_46_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 13500 ) N ;
- tap_46_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 13500 ) N ;
- tap_47_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 13770 ) FS ;
- tap_47_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 13770 ) FS ;
- tap_48_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 14040 ) N ;
- tap_48_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 14040 ) N ;
- tap_49_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 14310 ) FS ;
- tap_49_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 14310 ) FS ;
- tap_50_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 14580 ) N ;
- tap_50_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 14580 ) N ;
- tap_51_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 14850 ) FS ;
- tap_51_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 14850 ) FS ;
- tap_52_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 15120 ) N ;
- tap_52_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 15120 ) N ;
- tap_53_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 15390 ) FS ;
- tap_53_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 15390 ) FS ;
- tap_54_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 15660 ) N ;
- tap_54_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 15660 ) N ;
- tap_55_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 15930 ) FS ;
- tap_55_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 15930 ) FS ;
- tap_56_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 16200 ) N ;
- tap_56_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 16200 ) N ;
- tap_57_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 16470 ) FS ;
- tap_57_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 16470 ) FS ;
- tap_58_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 16740 ) N ;
- tap_58_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 16740 ) N ;
- tap_59_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 17010 ) FS ;
- tap_59_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 17010 ) FS ;
- tap_60_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 17280 ) N ;
- tap_60_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 17280 ) N ;
- tap_61_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 17550 ) FS ;
- tap_61_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 17550 ) FS ;
- tap_62_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 17820 ) N ;
- tap_62_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 17820 ) N ;
- tap_63_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 18090 ) FS ;
- tap_63_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 18090 ) FS ;
- tap_64_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 18360 ) N ;
- tap_64_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 18360 ) N ;
- tap_65_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 18630 ) FS ;
- tap_65_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 18630 ) FS ;
- tap_66_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 18900 ) N ;
- tap_66_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 18900 ) N ;
- tap_67_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 19170 ) FS ;
- tap_67_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 19170 ) FS ;
- tap_68_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 19440 ) N ;
- tap_68_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 19440 ) N ;
- tap_69_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 19710 ) FS ;
- tap_69_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 19710 ) FS ;
- tap_70_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 19980 ) N ;
- tap_70_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 19980 ) N ;
- tap_71_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 20250 ) FS ;
- tap_71_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 20250 ) FS ;
- tap_72_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 20520 ) N ;
- tap_72_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 20520 ) N ;
- tap_73_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 20790 ) FS ;
- tap_73_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 20790 ) FS ;
- tap_74_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 21060 ) N ;
- tap_74_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 21060 ) N ;
- tap_75_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 21330 ) FS ;
- tap_75_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 21330 ) FS ;
- tap_76_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 21600 ) N ;
- tap_76_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 21600 ) N ;
- tap_77_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 21870 ) FS ;
- tap_77_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 21870 ) FS ;
- tap_78_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 22140 ) N ;
- tap_78_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 22140 ) N ;
- tap_79_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 22410 ) FS ;
- tap_79_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 22410 ) FS ;
- tap_80_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 22680 ) N ;
- tap_80_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 22680 ) N ;
- tap_81_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 22950 ) FS ;
- tap_81_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 22950 ) FS ;
- tap_82_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 23220 ) N ;
- tap_82_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 23220 ) N ;
- tap_83_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 23490 ) FS ;
- tap_83_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 23490 ) FS ;
- tap_84_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 23760 ) N ;
- tap_84_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 23760 ) N ;
- tap_85_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 24030 ) FS ;
- tap_85_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 24030 ) FS ;
- tap_86_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 24300 ) N ;
- tap_86_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 24300 ) N ;
- tap_87_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 24570 ) FS ;
- tap_87_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 24570 ) FS ;
- tap_88_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 24840 ) N ;
- tap_88_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 24840 ) N ;
- tap_89_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 25110 ) FS ;
- tap_89_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 25110 ) FS ;
- tap_90_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 25380 ) N ;
- tap_90_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 25380 ) N ;
- tap_91_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 25650 ) FS ;
- tap_91_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 25650 ) FS ;
- tap_92_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 25920 ) N ;
- tap_92_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 25920 ) N ;
- tap_93_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 26190 ) FS ;
- tap_93_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 26190 ) FS ;
- tap_94_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 26460 ) N ;
- tap_94_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 26460 ) N ;
- tap_95_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 26730 ) FS ;
- tap_95_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 26730 ) FS ;
- tap_96_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 27000 ) N ;
- tap_96_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 27000 ) N ;
- tap_97_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 27270 ) FS ;
- tap_97_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 27270 ) FS ;
- tap_98_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 27540 ) N ;
- tap_98_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 27540 ) N ;
- tap_99_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 27810 ) FS ;
- tap_99_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 27810 ) FS ;
- tap_100_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 28080 ) N ;
- tap_100_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 28080 ) N ;
- tap_101_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 28350 ) FS ;
- tap_101_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 28350 ) FS ;
- tap_102_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 28620 ) N ;
- tap_102_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 28620 ) N ;
- tap_103_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 28890 ) FS ;
- tap_103_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 28890 ) FS ;
- tap_104_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 29160 ) N ;
- tap_104_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 29160 ) N ;
- tap_105_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 29430 ) FS ;
- tap_105_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 29430 ) FS ;
- tap_106_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 29700 ) N ;
- tap_106_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 29700 ) N ;
- tap_107_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 29970 ) FS ;
- tap_107_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 29970 ) FS ;
- tap_108_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 30240 ) N ;
- tap_108_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 30240 ) N ;
- tap_109_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 30510 ) FS ;
- tap_109_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 30510 ) FS ;
- tap_110_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 30780 ) N ;
- tap_110_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 30780 ) N ;
- tap_111_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 31050 ) FS ;
- tap_111_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 31050 ) FS ;
- tap_112_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 31320 ) N ;
- tap_112_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 31320 ) N ;
- tap_113_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 31590 ) FS ;
- tap_113_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 31590 ) FS ;
- tap_114_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 31860 ) N ;
- tap_114_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 31860 ) N ;
- tap_115_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 32130 ) FS ;
- tap_115_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 32130 ) FS ;
- tap_116_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 32400 ) N ;
- tap_116_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 32400 ) N ;
- tap_117_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 32670 ) FS ;
- tap_117_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 32670 ) FS ;
- tap_118_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 32940 ) N ;
- tap_118_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 32940 ) N ;
- tap_119_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 33210 ) FS ;
- tap_119_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 33210 ) FS ;
- tap_120_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 33480 ) N ;
- tap_120_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 33480 ) N ;
- tap_121_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 33750 ) FS ;
- tap_121_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 33750 ) FS ;
- tap_122_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 34020 ) N ;
- tap_122_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 34020 ) N ;
- tap_123_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 34290 ) FS ;
- tap_123_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 34290 ) FS ;
- tap_124_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 34560 ) N ;
- tap_124_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 34560 ) N ;
- tap_125_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 34830 ) FS ;
- tap_125_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 34830 ) FS ;
- tap_126_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 35100 ) N ;
- tap_126_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 35100 ) N ;
- tap_127_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 35370 ) FS ;
- tap_127_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 35370 ) FS ;
- tap_128_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 35640 ) N ;
- tap_128_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 35640 ) N ;
- tap_129_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 35910 ) FS ;
- tap_129_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 35910 ) FS ;
- tap_130_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 36180 ) N ;
- tap_130_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 36180 ) N ;
- tap_131_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 36450 ) FS ;
- tap_131_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 36450 ) FS ;
- tap_132_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 36720 ) N ;
- tap_132_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 36720 ) N ;
- tap_133_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 36990 ) FS ;
- tap_133_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 36990 ) FS ;
- tap_134_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 37260 ) N ;
- tap_134_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 37260 ) N ;
- tap_135_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 37530 ) FS ;
- tap_135_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 37530 ) FS ;
- tap_136_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 37800 ) N ;
- tap_136_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 37800 ) N ;
- tap_137_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 38070 ) FS ;
- tap_137_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 38070 ) FS ;
- tap_138_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 38340 ) N ;
- tap_138_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 38340 ) N ;
- tap_139_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 38610 ) FS ;
- tap_139_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 38610 ) FS ;
- tap_140_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 38880 ) N ;
- tap_140_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 38880 ) N ;
- tap_141_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 39150 ) FS ;
- tap_141_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 39150 ) FS ;
- tap_142_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 39420 ) N ;
- tap_142_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 39420 ) N ;
- tap_143_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 39690 ) FS ;
- tap_143_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 39690 ) FS ;
- tap_144_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 39960 ) N ;
- tap_144_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 39960 ) N ;
- tap_145_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 40230 ) FS ;
- tap_145_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 40230 ) FS ;
- tap_146_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 40500 ) N ;
- tap_146_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 40500 ) N ;
- tap_147_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 40770 ) FS ;
- tap_147_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 40770 ) FS ;
- tap_148_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 41040 ) N ;
- tap_148_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 41040 ) N ;
- tap_149_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 41310 ) FS ;
- tap_149_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 41310 ) FS ;
- tap_150_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 41580 ) N ;
- tap_150_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 41580 ) N ;
- tap_151_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 41850 ) FS ;
- tap_151_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 41850 ) FS ;
- tap_152_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 42120 ) N ;
- tap_152_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 42120 ) N ;
- tap_153_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 42390 ) FS ;
- tap_153_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 42390 ) FS ;
- tap_154_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 42660 ) N ;
- tap_154_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 42660 ) N ;
- tap_155_0 TAPCELL_ASAP7_75t_R + PLACED ( 18360 42930 ) FS ;
- tap_155_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 42930 ) FS ;
- tap_156_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 43200 ) N ;
- tap_156_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 43200 ) N ;
- tap_157_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 43470 ) FS ;
- tap_157_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 43470 ) FS ;
- tap_158_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 43740 ) N ;
- tap_158_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 43740 ) N ;
- tap_159_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 44010 ) FS ;
- tap_159_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 44010 ) FS ;
- tap_160_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 44280 ) N ;
- tap_160_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 44280 ) N ;
- tap_161_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 44550 ) FS ;
- tap_161_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 44550 ) FS ;
- tap_162_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 44820 ) N ;
- tap_162_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 44820 ) N ;
- tap_163_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 45090 ) FS ;
- tap_163_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 45090 ) FS ;
- tap_164_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 45360 ) N ;
- tap_164_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 45360 ) N ;
- tap_165_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 45630 ) FS ;
- tap_165_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 45630 ) FS ;
- tap_166_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 45900 ) N ;
- tap_166_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 45900 ) N ;
- tap_167_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 46170 ) FS ;
- tap_167_1 TAPCELL_ASAP7_75t_R + PLACED ( 29052 46170 ) FS ;
- flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 18792 1080 ) N ;
- flop_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 19872 1080 ) N ;
- flop_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 20952 1080 ) N ;
- flop_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 22032 1080 ) N ;
- flop_4 DFFHQNx1_ASAP7_75t_L + PLACED ( 23112 1080 ) N ;
- flop_5 DFFHQNx1_ASAP7_75t_L + PLACED ( 24192 1080 ) N ;
- flop_6 DFFHQNx1_ASAP7_75t_L + PLACED ( 25272 1080 ) N ;
- flop_7 DFFHQNx1_ASAP7_75t_L + PLACED ( 26352 1080 ) N ;
- flop_8 DFFHQNx1_ASAP7_75t_L + PLACED ( 18792 1350 ) FS ;
- flop_9 DFFHQNx1_ASAP7_75t_L + PLACED ( 19872 1350 ) FS ;
- flop_10 DFFHQNx1_ASAP7_75t_L + PLACED ( 20952 1350 ) FS ;
- flop_11 DFFHQNx1_ASAP7_75t_L + PLACED ( 22032 1350 ) FS ;
- flop_12 DFFHQNx1_ASAP7_75t_L + PLACED ( 23112 1350 ) FS ;
- flop_13 DFFHQNx1_ASAP7_75t_L + PLACED ( 24192 1350 ) FS ;
- flop_14 DFFHQNx1_ASAP7_75t_L + PLACED ( 25272 1350 ) FS ;
- flop_15 DFFHQNx1_ASAP7_75t_L + PLACED ( 26352 1350 ) FS ;
- flop_16 DFFHQNx1_ASAP7_75t_L + PLACED ( 18792 1620 ) N ;
- flop_17 DFFHQNx1_ASAP7_75t_L + PLACED ( 19872 1620 ) N ;
- flop_18 DFFHQNx1_ASAP7_75t_L + PLACED ( 20952 1620 ) N ;
- flop_19 DFFHQNx1_ASAP7_75t_L + PLACED ( 22032 1620 ) N ;
- flop_20 DFFHQNx1_ASAP7_75t_L + PLACED ( 23112 1620 ) N ;
- flop_21 DFFHQNx1_ASAP7_75t_L + PLACED ( 24192 1620 ) N ;
- flop_22 DFFHQNx1_ASAP7_75t_L + PLACED ( 25272 1620 ) N ;
- flop_23 DFFHQNx1_ASAP7_75t_L + PLACED ( 26352 1620 ) N ;
- flop_24 DFFHQNx1_ASAP7_75t_L + PLACED ( 18792 1890 ) FS ;
- flop_25 DFFHQNx1_ASAP7_75t_L + PLACED ( 19872 1890 ) FS ;
END COMPONENTS
END DESIGN
