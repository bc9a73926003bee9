# The NAND2 output of set 001 used by the logic
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 62100 45360 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9720 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 9990 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 10260 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 10530 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 10800 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 11070 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 11340 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 11610 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 1080 11880 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1080 12150 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 1080 12420 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 1080 12690 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1080 12960 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 1080 13230 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 1080 13500 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 1080 13770 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 1080 14040 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 1080 14310 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 1080 14580 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 1080 14850 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 1080 15120 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 1080 15390 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 1080 15660 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 1080 15930 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 1080 16200 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 1080 16470 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 1080 16740 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 1080 17010 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 1080 17280 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 1080 17550 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 1080 17820 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 1080 18090 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 1080 18360 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 1080 18630 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 1080 18900 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 1080 19170 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 1080 19440 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 1080 19710 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 1080 19980 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 1080 20250 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 1080 20520 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 1080 20790 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 1080 21060 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 1080 21330 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 1080 21600 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 1080 21870 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 1080 22140 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 1080 22410 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 1080 22680 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 1080 22950 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 1080 23220 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 1080 23490 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 1080 23760 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 1080 24030 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 1080 24300 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 1080 24570 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 1080 24840 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 1080 25110 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 1080 25380 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 1080 25650 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 1080 25920 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 1080 26190 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 1080 26460 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 1080 26730 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 1080 27000 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 1080 27270 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 1080 27540 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 1080 27810 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 1080 28080 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 1080 28350 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 1080 28620 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 1080 28890 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 1080 29160 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 1080 29430 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 1080 29700 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 1080 29970 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 1080 30240 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 1080 30510 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 1080 30780 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 1080 31050 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 1080 31320 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 1080 31590 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 1080 31860 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 1080 32130 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 1080 32400 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 1080 32670 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 1080 32940 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 1080 33210 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 1080 33480 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 1080 33750 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 1080 34020 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 1080 34290 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 1080 34560 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 1080 34830 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 1080 35100 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 1080 35370 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 1080 35640 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 1080 35910 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 1080 36180 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 1080 36450 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 1080 36720 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 1080 36990 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 1080 37260 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 1080 37530 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 1080 37800 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 1080 38070 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 1080 38340 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 1080 38610 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 1080 38880 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 1080 39150 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 1080 39420 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 1080 39690 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 1080 39960 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 1080 40230 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 1080 40500 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 1080 40770 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 1080 41040 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 1080 41310 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 1080 41580 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 1080 41850 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 1080 42120 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 1080 42390 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 1080 42660 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 1080 42930 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 1080 43200 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 1080 43470 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 1080 43740 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 1080 44010 FS DO 1110 BY 1 STEP 54 0 ;
COMPONENTS 51 ;
    - u_sram.u_macro fakeram_256x64 + FIXED ( 1080 1080 ) N ;
    - u_logic_0 BUFx2_ASAP7_75t_R + PLACED ( 40014 22140 ) N ;
    - u_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 40500 22410 ) FS ;
    - spare_000_flop SDFHx1_ASAP7_75t_R + SOURCE DIST + FIXED ( 28512 11880 ) N ;
    - spare_000_ao22 AO22x1_ASAP7_75t_R + SOURCE DIST + FIXED ( 29862 11880 ) N ;
    - spare_000_xor2 XOR2xp5_ASAP7_75t_R + SOURCE DIST + FIXED ( 30348 11880 ) N ;
    - spare_000_aoi22 AOI22xp5_ASAP7_75t_R + SOURCE DIST + FIXED ( 30834 11880 ) N ;
    - spare_000_oai22 OAI22xp5_ASAP7_75t_R + SOURCE DIST + FIXED ( 31158 11880 ) N ;
    - spare_000_nand2 NAND2xp5_ASAP7_75t_R + SOURCE DIST + FIXED ( 29322 11610 ) FS ;
    - spare_000_nor2 NOR2xp33_ASAP7_75t_R + SOURCE DIST + FIXED ( 29538 11610 ) FS ;
    - spare_000_inv0 INVx1_ASAP7_75t_R + SOURCE DIST + FIXED ( 29754 11610 ) FS ;
    - spare_000_inv1 INVx1_ASAP7_75t_R + SOURCE DIST + FIXED ( 29916 11610 ) FS ;
    - spare_000_buf BUFx2_ASAP7_75t_R + SOURCE DIST + FIXED ( 30078 11610 ) FS ;
    - spare_000_tiehi TIEHIx1_ASAP7_75t_R + SOURCE DIST + FIXED ( 30348 11610 ) FS ;
    - spare_000_tielo TIELOx1_ASAP7_75t_R + SOURCE DIST + FIXED ( 30510 11610 ) FS ;
    - spare_001_flop SDFHx1_ASAP7_75t_R + SOURCE DIST + FIXED ( 48492 11880 ) N ;
    - spare_001_ao22 AO22x1_ASAP7_75t_R + SOURCE DIST + FIXED ( 49842 11880 ) N ;
    - spare_001_xor2 XOR2xp5_ASAP7_75t_R + SOURCE DIST + FIXED ( 50328 11880 ) N ;
    - spare_001_aoi22 AOI22xp5_ASAP7_75t_R + SOURCE DIST + FIXED ( 50814 11880 ) N ;
    - spare_001_oai22 OAI22xp5_ASAP7_75t_R + SOURCE DIST + FIXED ( 51138 11880 ) N ;
    - spare_001_nand2 NAND2xp5_ASAP7_75t_R + SOURCE DIST + FIXED ( 49302 11610 ) FS ;
    - spare_001_nor2 NOR2xp33_ASAP7_75t_R + SOURCE DIST + FIXED ( 49518 11610 ) FS ;
    - spare_001_inv0 INVx1_ASAP7_75t_R + SOURCE DIST + FIXED ( 49734 11610 ) FS ;
    - spare_001_inv1 INVx1_ASAP7_75t_R + SOURCE DIST + FIXED ( 49896 11610 ) FS ;
    - spare_001_buf BUFx2_ASAP7_75t_R + SOURCE DIST + FIXED ( 50058 11610 ) FS ;
    - spare_001_tiehi TIEHIx1_ASAP7_75t_R + SOURCE DIST + FIXED ( 50328 11610 ) FS ;
    - spare_001_tielo TIELOx1_ASAP7_75t_R + SOURCE DIST + FIXED ( 50490 11610 ) FS ;
    - spare_002_flop SDFHx1_ASAP7_75t_R + SOURCE DIST + FIXED ( 28512 32940 ) N ;
    - spare_002_ao22 AO22x1_ASAP7_75t_R + SOURCE DIST + FIXED ( 29862 32940 ) N ;
    - spare_002_xor2 XOR2xp5_ASAP7_75t_R + SOURCE DIST + FIXED ( 30348 32940 ) N ;
    - spare_002_aoi22 AOI22xp5_ASAP7_75t_R + SOURCE DIST + FIXED ( 30834 32940 ) N ;
    - spare_002_oai22 OAI22xp5_ASAP7_75t_R + SOURCE DIST + FIXED ( 31158 32940 ) N ;
    - spare_002_nand2 NAND2xp5_ASAP7_75t_R + SOURCE DIST + FIXED ( 29322 32670 ) FS ;
    - spare_002_nor2 NOR2xp33_ASAP7_75t_R + SOURCE DIST + FIXED ( 29538 32670 ) FS ;
    - spare_002_inv0 INVx1_ASAP7_75t_R + SOURCE DIST + FIXED ( 29754 32670 ) FS ;
    - spare_002_inv1 INVx1_ASAP7_75t_R + SOURCE DIST + FIXED ( 29916 32670 ) FS ;
    - spare_002_buf BUFx2_ASAP7_75t_R + SOURCE DIST + FIXED ( 30078 32670 ) FS ;
    - spare_002_tiehi TIEHIx1_ASAP7_75t_R + SOURCE DIST + FIXED ( 30348 32670 ) FS ;
    - spare_002_tielo TIELOx1_ASAP7_75t_R + SOURCE DIST + FIXED ( 30510 32670 ) FS ;
    - spare_003_flop SDFHx1_ASAP7_75t_R + SOURCE DIST + FIXED ( 48492 32940 ) N ;
    - spare_003_ao22 AO22x1_ASAP7_75t_R + SOURCE DIST + FIXED ( 49842 32940 ) N ;
    - spare_003_xor2 XOR2xp5_ASAP7_75t_R + SOURCE DIST + FIXED ( 50328 32940 ) N ;
    - spare_003_aoi22 AOI22xp5_ASAP7_75t_R + SOURCE DIST + FIXED ( 50814 32940 ) N ;
    - spare_003_oai22 OAI22xp5_ASAP7_75t_R + SOURCE DIST + FIXED ( 51138 32940 ) N ;
    - spare_003_nand2 NAND2xp5_ASAP7_75t_R + SOURCE DIST + FIXED ( 49302 32670 ) FS ;
    - spare_003_nor2 NOR2xp33_ASAP7_75t_R + SOURCE DIST + FIXED ( 49518 32670 ) FS ;
    - spare_003_inv0 INVx1_ASAP7_75t_R + SOURCE DIST + FIXED ( 49734 32670 ) FS ;
    - spare_003_inv1 INVx1_ASAP7_75t_R + SOURCE DIST + FIXED ( 49896 32670 ) FS ;
    - spare_003_buf BUFx2_ASAP7_75t_R + SOURCE DIST + FIXED ( 50058 32670 ) FS ;
    - spare_003_tiehi TIEHIx1_ASAP7_75t_R + SOURCE DIST + FIXED ( 50328 32670 ) FS ;
    - spare_003_tielo TIELOx1_ASAP7_75t_R + SOURCE DIST + FIXED ( 50490 32670 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SCAN ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SCAN ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 11 ;
    - clk ( PIN clk ) ( u_flop_0 CLK ) + USE CLOCK ;
    - in ( PIN in ) ( u_logic_0 A ) + USE SIGNAL ;
    - n_1 ( u_logic_0 Y ) + USE SIGNAL ;
    - eco_0 ( spare_001_nand2 Y ) ( u_flop_0 D ) + USE SIGNAL ;
    - out ( u_flop_0 QN ) ( PIN out ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_flop_0 SE ) + USE SCAN ;
    - scan_in ( PIN scan_in ) ( u_flop_0 SI ) + USE SCAN ;
    - spare_000_lo ( spare_000_tielo L ) ( spare_000_flop CLK ) ( spare_000_flop D ) ( spare_000_flop SE ) ( spare_000_flop SI ) ( spare_000_ao22 A1 ) ( spare_000_ao22 A2 )
      ( spare_000_ao22 B1 ) ( spare_000_ao22 B2 ) ( spare_000_xor2 A ) ( spare_000_xor2 B ) ( spare_000_aoi22 A1 ) ( spare_000_aoi22 A2 ) ( spare_000_aoi22 B1 )
      ( spare_000_aoi22 B2 ) ( spare_000_oai22 A1 ) ( spare_000_oai22 A2 ) ( spare_000_oai22 B1 ) ( spare_000_oai22 B2 ) ( spare_000_nand2 A ) ( spare_000_nand2 B )
      ( spare_000_nor2 A ) ( spare_000_nor2 B ) ( spare_000_inv0 A ) ( spare_000_inv1 A ) ( spare_000_buf A ) + USE SIGNAL ;
    - spare_001_lo ( spare_001_tielo L ) ( spare_001_flop CLK ) ( spare_001_flop D ) ( spare_001_flop SE ) ( spare_001_flop SI ) ( spare_001_ao22 A1 ) ( spare_001_ao22 A2 )
      ( spare_001_ao22 B1 ) ( spare_001_ao22 B2 ) ( spare_001_xor2 A ) ( spare_001_xor2 B ) ( spare_001_aoi22 A1 ) ( spare_001_aoi22 A2 ) ( spare_001_aoi22 B1 )
      ( spare_001_aoi22 B2 ) ( spare_001_oai22 A1 ) ( spare_001_oai22 A2 ) ( spare_001_oai22 B1 ) ( spare_001_oai22 B2 ) ( spare_001_nand2 A ) ( spare_001_nand2 B )
      ( spare_001_nor2 A ) ( spare_001_nor2 B ) ( spare_001_inv0 A ) ( spare_001_inv1 A ) ( spare_001_buf A ) + USE SIGNAL ;
    - spare_002_lo ( spare_002_tielo L ) ( spare_002_flop CLK ) ( spare_002_flop D ) ( spare_002_flop SE ) ( spare_002_flop SI ) ( spare_002_ao22 A1 ) ( spare_002_ao22 A2 )
      ( spare_002_ao22 B1 ) ( spare_002_ao22 B2 ) ( spare_002_xor2 A ) ( spare_002_xor2 B ) ( spare_002_aoi22 A1 ) ( spare_002_aoi22 A2 ) ( spare_002_aoi22 B1 )
      ( spare_002_aoi22 B2 ) ( spare_002_oai22 A1 ) ( spare_002_oai22 A2 ) ( spare_002_oai22 B1 ) ( spare_002_oai22 B2 ) ( spare_002_nand2 A ) ( spare_002_nand2 B )
      ( spare_002_nor2 A ) ( spare_002_nor2 B ) ( spare_002_inv0 A ) ( spare_002_inv1 A ) ( spare_002_buf A ) + USE SIGNAL ;
    - spare_003_lo ( spare_003_tielo L ) ( spare_003_flop CLK ) ( spare_003_flop D ) ( spare_003_flop SE ) ( spare_003_flop SI ) ( spare_003_ao22 A1 ) ( spare_003_ao22 A2 )
      ( spare_003_ao22 B1 ) ( spare_003_ao22 B2 ) ( spare_003_xor2 A ) ( spare_003_xor2 B ) ( spare_003_aoi22 A1 ) ( spare_003_aoi22 A2 ) ( spare_003_aoi22 B1 )
      ( spare_003_aoi22 B2 ) ( spare_003_oai22 A1 ) ( spare_003_oai22 A2 ) ( spare_003_oai22 B1 ) ( spare_003_oai22 B2 ) ( spare_003_nand2 A ) ( spare_003_nand2 B )
      ( spare_003_nor2 A ) ( spare_003_nor2 B ) ( spare_003_inv0 A ) ( spare_003_inv1 A ) ( spare_003_buf A ) + USE SIGNAL ;
END NETS
END DESIGN
