VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l1d ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 1840320 1621620 ) ;
ROW ROW_0_0 CoreSite 10080 11340 N DO 2528 BY 1 STEP 480 0 ;
ROW ROW_1_0 CoreSite 10080 15120 FS DO 2528 BY 1 STEP 480 0 ;
ROW ROW_2_0 CoreSite 10080 18900 N DO 2528 BY 1 STEP 480 0 ;
ROW ROW_3_0 CoreSite 10080 22680 FS DO 2528 BY 1 STEP 480 0 ;
ROW ROW_4_0 CoreSite 10080 26460 N DO 2528 BY 1 STEP 480 0 ;
ROW ROW_5_0 CoreSite 10080 30240 FS DO 2528 BY 1 STEP 480 0 ;
ROW ROW_6_0 CoreSite 10080 34020 N DO 2528 BY 1 STEP 480 0 ;
ROW ROW_7_0 CoreSite 10080 37800 FS DO 2528 BY 1 STEP 480 0 ;
ROW ROW_8_0 CoreSite 10080 41580 N DO 2528 BY 1 STEP 480 0 ;
ROW ROW_9_0 CoreSite 10080 45360 FS DO 2528 BY 1 STEP 480 0 ;
ROW ROW_10_0 CoreSite 10080 49140 N DO 2528 BY 1 STEP 480 0 ;
ROW ROW_11_0 CoreSite 10080 52920 FS DO 2528 BY 1 STEP 480 0 ;
ROW ROW_12_0 CoreSite 10080 56700 N DO 2528 BY 1 STEP 480 0 ;
ROW ROW_13_0 CoreSite 10080 60480 FS DO 2528 BY 1 STEP 480 0 ;
ROW ROW_14_0 CoreSite 10080 64260 N DO 2528 BY 1 STEP 480 0 ;
ROW ROW_15_0 CoreSite 10080 68040 FS DO 2528 BY 1 STEP 480 0 ;
ROW ROW_16_0 CoreSite 10080 71820 N DO 2528 BY 1 STEP 480 0 ;
ROW ROW_17_0 CoreSite 10080 75600 FS DO 2528 BY 1 STEP 480 0 ;
ROW ROW_18_0 CoreSite 10080 79380 N DO 2528 BY 1 STEP 480 0 ;
ROW ROW_19_0 CoreSite 10080 83160 FS DO 2528 BY 1 STEP 480 0 ;
ROW ROW_20_0 CoreSite 10080 86940 N DO 2528 BY 1 STEP 480 0 ;
ROW ROW_21_0 CoreSite 10080 90720 FS DO 2528 BY 1 STEP 480 0 ;
ROW ROW_22_0 CoreSite 10080 94500 N DO 2528 BY 1 STEP 480 0 ;
ROW ROW_23_0 CoreSite 10080 98280 FS DO 2528 BY 1 STEP 480 0 ;
ROW ROW_24_0 CoreSite 10080 102060 N DO 2528 BY 1 STEP 480 0 ;
ROW ROW_25_0 CoreSite 10080 105840 FS DO 2528 BY 1 STEP 480 0 ;
ROW ROW_26_0 CoreSite 10080 109620 N DO 2528 BY 1 STEP 480 0 ;
ROW ROW_27_0 CoreSite 10080 113400 FS DO 2528 BY 1 STEP 480 0 ;
ROW ROW_28_0 CoreSite 10080 117180 N DO 2528 BY 1 STEP 480 0 ;
ROW ROW_29_0 CoreSite 10080 120960 FS DO 2528 BY 1 STEP 480 0 ;
ROW ROW_30_0 CoreSite 10080 124740 N DO 2528 BY 1 STEP 480 0 ;
ROW ROW_31_0 CoreSite 10080 128520 FS DO 2528 BY 1 STEP 480 0 ;
ROW ROW_32_0 CoreSite 10080 132300 N DO 2528 BY 1 STEP 480 0 ;
ROW ROW_33_0 CoreSite 10080 136080 FS DO 2528 BY 1 STEP 480 0 ;
ROW ROW_34_0 CoreSite 10080 139860 N DO 2528 BY 1 STEP 480 0 ;
ROW ROW_35_0 CoreSite 10080 143640 FS DO 3792 BY 1 STEP 480 0 ;
ROW ROW_36_0 CoreSite 10080 147420 N DO 3792 BY 1 STEP 480 0 ;
ROW ROW_37_0 CoreSite 10080 151200 FS DO 3792 BY 1 STEP 480 0 ;
ROW ROW_38_0 CoreSite 10080 154980 N DO 3792 BY 1 STEP 480 0 ;
ROW ROW_39_0 CoreSite 10080 158760 FS DO 3792 BY 1 STEP 480 0 ;
ROW ROW_40_0 CoreSite 10080 162540 N DO 3792 BY 1 STEP 480 0 ;
ROW ROW_41_0 CoreSite 10080 166320 FS DO 3792 BY 1 STEP 480 0 ;
ROW ROW_42_0 CoreSite 10080 170100 N DO 3792 BY 1 STEP 480 0 ;
ROW ROW_43_0 CoreSite 10080 173880 FS DO 3792 BY 1 STEP 480 0 ;
ROW ROW_44_0 CoreSite 10080 177660 N DO 3792 BY 1 STEP 480 0 ;
ROW ROW_45_0 CoreSite 10080 181440 FS DO 3792 BY 1 STEP 480 0 ;
ROW ROW_46_0 CoreSite 10080 185220 N DO 3792 BY 1 STEP 480 0 ;
ROW ROW_47_0 CoreSite 10080 189000 FS DO 3792 BY 1 STEP 480 0 ;
ROW ROW_48_0 CoreSite 10080 192780 N DO 3792 BY 1 STEP 480 0 ;
ROW ROW_49_0 CoreSite 10080 196560 FS DO 3792 BY 1 STEP 480 0 ;
ROW ROW_50_0 CoreSite 10080 200340 N DO 3792 BY 1 STEP 480 0 ;
ROW ROW_51_0 CoreSite 10080 204120 FS DO 3792 BY 1 STEP 480 0 ;
ROW ROW_52_0 CoreSite 10080 207900 N DO 3792 BY 1 STEP 480 0 ;
ROW ROW_53_0 CoreSite 10080 211680 FS DO 3792 BY 1 STEP 480 0 ;
ROW ROW_54_0 CoreSite 10080 215460 N DO 3792 BY 1 STEP 480 0 ;
ROW ROW_55_0 CoreSite 10080 219240 FS DO 3792 BY 1 STEP 480 0 ;
ROW ROW_56_0 CoreSite 10080 223020 N DO 3792 BY 1 STEP 480 0 ;
ROW ROW_57_0 CoreSite 10080 226800 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_58_0 CoreSite 10080 230580 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_59_0 CoreSite 10080 234360 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_60_0 CoreSite 10080 238140 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_61_0 CoreSite 10080 241920 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_62_0 CoreSite 10080 245700 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_63_0 CoreSite 10080 249480 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_64_0 CoreSite 10080 253260 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_65_0 CoreSite 10080 257040 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_66_0 CoreSite 10080 260820 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_67_0 CoreSite 10080 264600 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_68_0 CoreSite 10080 268380 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_69_0 CoreSite 10080 272160 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_70_0 CoreSite 10080 275940 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_71_0 CoreSite 10080 279720 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_72_0 CoreSite 10080 283500 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_73_0 CoreSite 10080 287280 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_74_0 CoreSite 10080 291060 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_75_0 CoreSite 10080 294840 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_76_0 CoreSite 10080 298620 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_77_0 CoreSite 10080 302400 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_78_0 CoreSite 10080 306180 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_79_0 CoreSite 10080 309960 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_80_0 CoreSite 10080 313740 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_81_0 CoreSite 10080 317520 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_82_0 CoreSite 10080 321300 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_83_0 CoreSite 10080 325080 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_84_0 CoreSite 10080 328860 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_85_0 CoreSite 10080 332640 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_86_0 CoreSite 10080 336420 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_87_0 CoreSite 10080 340200 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_88_0 CoreSite 10080 343980 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_89_0 CoreSite 10080 347760 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_90_0 CoreSite 10080 351540 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_91_0 CoreSite 10080 355320 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_92_0 CoreSite 10080 359100 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_93_0 CoreSite 10080 362880 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_94_0 CoreSite 10080 366660 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_95_0 CoreSite 10080 370440 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_96_0 CoreSite 10080 374220 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_97_0 CoreSite 10080 378000 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_98_0 CoreSite 10080 381780 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_99_0 CoreSite 10080 385560 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_100_0 CoreSite 10080 389340 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_101_0 CoreSite 10080 393120 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_102_0 CoreSite 10080 396900 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_103_0 CoreSite 10080 400680 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_104_0 CoreSite 10080 404460 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_105_0 CoreSite 10080 408240 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_106_0 CoreSite 10080 412020 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_107_0 CoreSite 10080 415800 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_108_0 CoreSite 10080 419580 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_109_0 CoreSite 10080 423360 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_110_0 CoreSite 10080 427140 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_111_0 CoreSite 10080 430920 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_112_0 CoreSite 10080 434700 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_113_0 CoreSite 10080 438480 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_114_0 CoreSite 10080 442260 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_114_1 CoreSite 1246080 442260 N DO 1217 BY 1 STEP 480 0 ;
ROW ROW_115_0 CoreSite 10080 446040 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_115_1 CoreSite 1246080 446040 FS DO 1217 BY 1 STEP 480 0 ;
ROW ROW_116_0 CoreSite 10080 449820 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_116_1 CoreSite 1246080 449820 N DO 1217 BY 1 STEP 480 0 ;
ROW ROW_117_0 CoreSite 10080 453600 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_117_1 CoreSite 1246080 453600 FS DO 1217 BY 1 STEP 480 0 ;
ROW ROW_118_0 CoreSite 10080 457380 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_118_1 CoreSite 1246080 457380 N DO 1217 BY 1 STEP 480 0 ;
ROW ROW_119_0 CoreSite 10080 461160 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_119_1 CoreSite 1246080 461160 FS DO 1217 BY 1 STEP 480 0 ;
ROW ROW_120_0 CoreSite 10080 464940 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_120_1 CoreSite 1246080 464940 N DO 1217 BY 1 STEP 480 0 ;
ROW ROW_121_0 CoreSite 10080 468720 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_121_1 CoreSite 1246080 468720 FS DO 1217 BY 1 STEP 480 0 ;
ROW ROW_122_0 CoreSite 10080 472500 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_122_1 CoreSite 1246080 472500 N DO 1217 BY 1 STEP 480 0 ;
ROW ROW_123_0 CoreSite 10080 476280 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_123_1 CoreSite 1246080 476280 FS DO 1217 BY 1 STEP 480 0 ;
ROW ROW_124_0 CoreSite 10080 480060 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_124_1 CoreSite 1246080 480060 N DO 1217 BY 1 STEP 480 0 ;
ROW ROW_125_0 CoreSite 10080 483840 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_125_1 CoreSite 1246080 483840 FS DO 1217 BY 1 STEP 480 0 ;
ROW ROW_126_0 CoreSite 10080 487620 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_126_1 CoreSite 1246080 487620 N DO 1217 BY 1 STEP 480 0 ;
ROW ROW_127_0 CoreSite 10080 491400 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_127_1 CoreSite 1246080 491400 FS DO 1217 BY 1 STEP 480 0 ;
ROW ROW_128_0 CoreSite 10080 495180 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_128_1 CoreSite 1246080 495180 N DO 1217 BY 1 STEP 480 0 ;
ROW ROW_129_0 CoreSite 10080 498960 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_129_1 CoreSite 1246080 498960 FS DO 1217 BY 1 STEP 480 0 ;
ROW ROW_130_0 CoreSite 10080 502740 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_130_1 CoreSite 1246080 502740 N DO 1217 BY 1 STEP 480 0 ;
ROW ROW_131_0 CoreSite 10080 506520 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_131_1 CoreSite 1246080 506520 FS DO 1217 BY 1 STEP 480 0 ;
ROW ROW_132_0 CoreSite 10080 510300 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_132_1 CoreSite 1246080 510300 N DO 1217 BY 1 STEP 480 0 ;
ROW ROW_133_0 CoreSite 10080 514080 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_133_1 CoreSite 1246080 514080 FS DO 1217 BY 1 STEP 480 0 ;
ROW ROW_134_0 CoreSite 10080 517860 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_134_1 CoreSite 1246080 517860 N DO 1217 BY 1 STEP 480 0 ;
ROW ROW_135_0 CoreSite 10080 521640 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_135_1 CoreSite 1246080 521640 FS DO 1217 BY 1 STEP 480 0 ;
ROW ROW_136_0 CoreSite 10080 525420 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_136_1 CoreSite 1246080 525420 N DO 1217 BY 1 STEP 480 0 ;
ROW ROW_137_0 CoreSite 10080 529200 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_138_0 CoreSite 10080 532980 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_139_0 CoreSite 10080 536760 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_140_0 CoreSite 10080 540540 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_141_0 CoreSite 10080 544320 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_142_0 CoreSite 10080 548100 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_143_0 CoreSite 10080 551880 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_144_0 CoreSite 10080 555660 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_145_0 CoreSite 10080 559440 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_146_0 CoreSite 10080 563220 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_147_0 CoreSite 10080 567000 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_148_0 CoreSite 10080 570780 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_149_0 CoreSite 10080 574560 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_150_0 CoreSite 10080 578340 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_151_0 CoreSite 10080 582120 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_152_0 CoreSite 10080 585900 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_153_0 CoreSite 10080 589680 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_154_0 CoreSite 10080 593460 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_155_0 CoreSite 10080 597240 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_156_0 CoreSite 10080 601020 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_157_0 CoreSite 10080 604800 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_158_0 CoreSite 10080 608580 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_159_0 CoreSite 10080 612360 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_160_0 CoreSite 10080 616140 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_161_0 CoreSite 10080 619920 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_162_0 CoreSite 10080 623700 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_163_0 CoreSite 10080 627480 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_164_0 CoreSite 10080 631260 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_165_0 CoreSite 10080 635040 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_166_0 CoreSite 10080 638820 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_167_0 CoreSite 10080 642600 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_168_0 CoreSite 10080 646380 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_169_0 CoreSite 10080 650160 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_170_0 CoreSite 10080 653940 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_171_0 CoreSite 10080 657720 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_172_0 CoreSite 10080 661500 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_173_0 CoreSite 10080 665280 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_174_0 CoreSite 10080 669060 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_175_0 CoreSite 10080 672840 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_176_0 CoreSite 10080 676620 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_177_0 CoreSite 10080 680400 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_178_0 CoreSite 10080 684180 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_179_0 CoreSite 10080 687960 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_180_0 CoreSite 10080 691740 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_181_0 CoreSite 10080 695520 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_182_0 CoreSite 10080 699300 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_183_0 CoreSite 10080 703080 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_184_0 CoreSite 10080 706860 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_185_0 CoreSite 10080 710640 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_186_0 CoreSite 10080 714420 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_187_0 CoreSite 10080 718200 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_188_0 CoreSite 10080 721980 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_189_0 CoreSite 10080 725760 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_190_0 CoreSite 10080 729540 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_191_0 CoreSite 10080 733320 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_192_0 CoreSite 10080 737100 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_193_0 CoreSite 10080 740880 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_194_0 CoreSite 10080 744660 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_195_0 CoreSite 10080 748440 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_196_0 CoreSite 10080 752220 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_197_0 CoreSite 10080 756000 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_198_0 CoreSite 10080 759780 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_199_0 CoreSite 10080 763560 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_200_0 CoreSite 10080 767340 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_201_0 CoreSite 10080 771120 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_202_0 CoreSite 10080 774900 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_203_0 CoreSite 10080 778680 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_204_0 CoreSite 10080 782460 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_205_0 CoreSite 10080 786240 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_206_0 CoreSite 10080 790020 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_207_0 CoreSite 10080 793800 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_208_0 CoreSite 10080 797580 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_209_0 CoreSite 10080 801360 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_210_0 CoreSite 10080 805140 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_211_0 CoreSite 10080 808920 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_212_0 CoreSite 10080 812700 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_213_0 CoreSite 10080 816480 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_214_0 CoreSite 10080 820260 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_215_0 CoreSite 10080 824040 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_216_0 CoreSite 10080 827820 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_217_0 CoreSite 10080 831600 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_218_0 CoreSite 10080 835380 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_219_0 CoreSite 10080 839160 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_220_0 CoreSite 10080 842940 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_221_0 CoreSite 10080 846720 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_222_0 CoreSite 10080 850500 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_223_0 CoreSite 10080 854280 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_224_0 CoreSite 10080 858060 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_225_0 CoreSite 10080 861840 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_226_0 CoreSite 10080 865620 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_227_0 CoreSite 10080 869400 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_228_0 CoreSite 10080 873180 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_229_0 CoreSite 10080 876960 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_230_0 CoreSite 10080 880740 N DO 3792 BY 1 STEP 480 0 ;
ROW ROW_231_0 CoreSite 10080 884520 FS DO 3792 BY 1 STEP 480 0 ;
ROW ROW_232_0 CoreSite 10080 888300 N DO 3792 BY 1 STEP 480 0 ;
ROW ROW_233_0 CoreSite 10080 892080 FS DO 3792 BY 1 STEP 480 0 ;
ROW ROW_234_0 CoreSite 10080 895860 N DO 3792 BY 1 STEP 480 0 ;
ROW ROW_235_0 CoreSite 10080 899640 FS DO 3792 BY 1 STEP 480 0 ;
ROW ROW_236_0 CoreSite 10080 903420 N DO 3792 BY 1 STEP 480 0 ;
ROW ROW_237_0 CoreSite 10080 907200 FS DO 3792 BY 1 STEP 480 0 ;
ROW ROW_238_0 CoreSite 10080 910980 N DO 3792 BY 1 STEP 480 0 ;
ROW ROW_239_0 CoreSite 10080 914760 FS DO 3792 BY 1 STEP 480 0 ;
ROW ROW_240_0 CoreSite 10080 918540 N DO 3792 BY 1 STEP 480 0 ;
ROW ROW_241_0 CoreSite 10080 922320 FS DO 3792 BY 1 STEP 480 0 ;
ROW ROW_242_0 CoreSite 10080 926100 N DO 3792 BY 1 STEP 480 0 ;
ROW ROW_243_0 CoreSite 10080 929880 FS DO 3792 BY 1 STEP 480 0 ;
ROW ROW_244_0 CoreSite 10080 933660 N DO 3792 BY 1 STEP 480 0 ;
ROW ROW_245_0 CoreSite 10080 937440 FS DO 3792 BY 1 STEP 480 0 ;
ROW ROW_246_0 CoreSite 10080 941220 N DO 3792 BY 1 STEP 480 0 ;
ROW ROW_247_0 CoreSite 10080 945000 FS DO 3792 BY 1 STEP 480 0 ;
ROW ROW_248_0 CoreSite 10080 948780 N DO 3792 BY 1 STEP 480 0 ;
ROW ROW_249_0 CoreSite 10080 952560 FS DO 3792 BY 1 STEP 480 0 ;
ROW ROW_250_0 CoreSite 10080 956340 N DO 3792 BY 1 STEP 480 0 ;
ROW ROW_251_0 CoreSite 10080 960120 FS DO 3792 BY 1 STEP 480 0 ;
ROW ROW_252_0 CoreSite 10080 963900 N DO 3792 BY 1 STEP 480 0 ;
ROW ROW_253_0 CoreSite 10080 967680 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_254_0 CoreSite 10080 971460 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_255_0 CoreSite 10080 975240 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_256_0 CoreSite 10080 979020 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_257_0 CoreSite 10080 982800 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_258_0 CoreSite 10080 986580 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_259_0 CoreSite 10080 990360 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_260_0 CoreSite 10080 994140 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_261_0 CoreSite 10080 997920 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_262_0 CoreSite 10080 1001700 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_263_0 CoreSite 10080 1005480 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_264_0 CoreSite 10080 1009260 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_265_0 CoreSite 10080 1013040 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_266_0 CoreSite 10080 1016820 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_267_0 CoreSite 10080 1020600 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_268_0 CoreSite 10080 1024380 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_269_0 CoreSite 10080 1028160 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_270_0 CoreSite 10080 1031940 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_271_0 CoreSite 10080 1035720 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_272_0 CoreSite 10080 1039500 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_273_0 CoreSite 10080 1043280 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_274_0 CoreSite 10080 1047060 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_275_0 CoreSite 10080 1050840 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_276_0 CoreSite 10080 1054620 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_277_0 CoreSite 10080 1058400 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_278_0 CoreSite 10080 1062180 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_279_0 CoreSite 10080 1065960 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_280_0 CoreSite 10080 1069740 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_281_0 CoreSite 10080 1073520 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_282_0 CoreSite 10080 1077300 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_283_0 CoreSite 10080 1081080 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_284_0 CoreSite 10080 1084860 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_285_0 CoreSite 10080 1088640 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_286_0 CoreSite 10080 1092420 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_287_0 CoreSite 10080 1096200 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_288_0 CoreSite 10080 1099980 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_289_0 CoreSite 10080 1103760 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_290_0 CoreSite 10080 1107540 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_291_0 CoreSite 10080 1111320 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_292_0 CoreSite 10080 1115100 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_293_0 CoreSite 10080 1118880 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_294_0 CoreSite 10080 1122660 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_295_0 CoreSite 10080 1126440 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_296_0 CoreSite 10080 1130220 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_297_0 CoreSite 10080 1134000 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_298_0 CoreSite 10080 1137780 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_299_0 CoreSite 10080 1141560 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_300_0 CoreSite 10080 1145340 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_301_0 CoreSite 10080 1149120 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_302_0 CoreSite 10080 1152900 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_303_0 CoreSite 10080 1156680 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_304_0 CoreSite 10080 1160460 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_305_0 CoreSite 10080 1164240 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_306_0 CoreSite 10080 1168020 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_307_0 CoreSite 10080 1171800 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_308_0 CoreSite 10080 1175580 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_309_0 CoreSite 10080 1179360 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_310_0 CoreSite 10080 1183140 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_311_0 CoreSite 10080 1186920 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_312_0 CoreSite 10080 1190700 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_313_0 CoreSite 10080 1194480 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_314_0 CoreSite 10080 1198260 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_315_0 CoreSite 10080 1202040 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_316_0 CoreSite 10080 1205820 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_317_0 CoreSite 10080 1209600 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_318_0 CoreSite 10080 1213380 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_319_0 CoreSite 10080 1217160 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_320_0 CoreSite 10080 1220940 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_321_0 CoreSite 10080 1224720 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_322_0 CoreSite 10080 1228500 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_323_0 CoreSite 10080 1232280 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_324_0 CoreSite 10080 1236060 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_325_0 CoreSite 10080 1239840 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_326_0 CoreSite 10080 1243620 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_327_0 CoreSite 10080 1247400 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_328_0 CoreSite 10080 1251180 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_329_0 CoreSite 10080 1254960 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_330_0 CoreSite 10080 1258740 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_331_0 CoreSite 10080 1262520 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_332_0 CoreSite 10080 1266300 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_333_0 CoreSite 10080 1270080 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_334_0 CoreSite 10080 1273860 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_335_0 CoreSite 10080 1277640 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_336_0 CoreSite 10080 1281420 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_337_0 CoreSite 10080 1285200 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_338_0 CoreSite 10080 1288980 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_339_0 CoreSite 10080 1292760 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_340_0 CoreSite 10080 1296540 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_341_0 CoreSite 10080 1300320 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_342_0 CoreSite 10080 1304100 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_343_0 CoreSite 10080 1307880 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_344_0 CoreSite 10080 1311660 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_345_0 CoreSite 10080 1315440 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_346_0 CoreSite 10080 1319220 N DO 3792 BY 1 STEP 480 0 ;
ROW ROW_347_0 CoreSite 10080 1323000 FS DO 3792 BY 1 STEP 480 0 ;
ROW ROW_348_0 CoreSite 10080 1326780 N DO 3792 BY 1 STEP 480 0 ;
ROW ROW_349_0 CoreSite 10080 1330560 FS DO 3792 BY 1 STEP 480 0 ;
ROW ROW_350_0 CoreSite 10080 1334340 N DO 3792 BY 1 STEP 480 0 ;
ROW ROW_351_0 CoreSite 10080 1338120 FS DO 3792 BY 1 STEP 480 0 ;
ROW ROW_352_0 CoreSite 10080 1341900 N DO 3792 BY 1 STEP 480 0 ;
ROW ROW_353_0 CoreSite 10080 1345680 FS DO 3792 BY 1 STEP 480 0 ;
ROW ROW_354_0 CoreSite 10080 1349460 N DO 3792 BY 1 STEP 480 0 ;
ROW ROW_355_0 CoreSite 10080 1353240 FS DO 3792 BY 1 STEP 480 0 ;
ROW ROW_356_0 CoreSite 10080 1357020 N DO 3792 BY 1 STEP 480 0 ;
ROW ROW_357_0 CoreSite 10080 1360800 FS DO 3792 BY 1 STEP 480 0 ;
ROW ROW_358_0 CoreSite 10080 1364580 N DO 3792 BY 1 STEP 480 0 ;
ROW ROW_359_0 CoreSite 10080 1368360 FS DO 3792 BY 1 STEP 480 0 ;
ROW ROW_360_0 CoreSite 10080 1372140 N DO 3792 BY 1 STEP 480 0 ;
ROW ROW_361_0 CoreSite 10080 1375920 FS DO 3792 BY 1 STEP 480 0 ;
ROW ROW_362_0 CoreSite 10080 1379700 N DO 3792 BY 1 STEP 480 0 ;
ROW ROW_363_0 CoreSite 10080 1383480 FS DO 3792 BY 1 STEP 480 0 ;
ROW ROW_364_0 CoreSite 10080 1387260 N DO 3792 BY 1 STEP 480 0 ;
ROW ROW_365_0 CoreSite 10080 1391040 FS DO 3792 BY 1 STEP 480 0 ;
ROW ROW_366_0 CoreSite 10080 1394820 N DO 3792 BY 1 STEP 480 0 ;
ROW ROW_367_0 CoreSite 10080 1398600 FS DO 3792 BY 1 STEP 480 0 ;
ROW ROW_368_0 CoreSite 10080 1402380 N DO 3792 BY 1 STEP 480 0 ;
ROW ROW_369_0 CoreSite 10080 1406160 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_370_0 CoreSite 10080 1409940 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_371_0 CoreSite 10080 1413720 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_372_0 CoreSite 10080 1417500 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_373_0 CoreSite 10080 1421280 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_374_0 CoreSite 10080 1425060 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_375_0 CoreSite 10080 1428840 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_376_0 CoreSite 10080 1432620 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_377_0 CoreSite 10080 1436400 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_378_0 CoreSite 10080 1440180 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_379_0 CoreSite 10080 1443960 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_380_0 CoreSite 10080 1447740 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_381_0 CoreSite 10080 1451520 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_382_0 CoreSite 10080 1455300 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_383_0 CoreSite 10080 1459080 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_384_0 CoreSite 10080 1462860 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_385_0 CoreSite 10080 1466640 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_386_0 CoreSite 10080 1470420 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_387_0 CoreSite 10080 1474200 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_388_0 CoreSite 10080 1477980 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_389_0 CoreSite 10080 1481760 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_390_0 CoreSite 10080 1485540 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_391_0 CoreSite 10080 1489320 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_392_0 CoreSite 10080 1493100 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_393_0 CoreSite 10080 1496880 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_394_0 CoreSite 10080 1500660 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_395_0 CoreSite 10080 1504440 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_396_0 CoreSite 10080 1508220 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_397_0 CoreSite 10080 1512000 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_398_0 CoreSite 10080 1515780 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_399_0 CoreSite 10080 1519560 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_400_0 CoreSite 10080 1523340 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_401_0 CoreSite 10080 1527120 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_402_0 CoreSite 10080 1530900 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_403_0 CoreSite 10080 1534680 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_404_0 CoreSite 10080 1538460 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_405_0 CoreSite 10080 1542240 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_406_0 CoreSite 10080 1546020 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_407_0 CoreSite 10080 1549800 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_408_0 CoreSite 10080 1553580 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_409_0 CoreSite 10080 1557360 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_410_0 CoreSite 10080 1561140 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_411_0 CoreSite 10080 1564920 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_412_0 CoreSite 10080 1568700 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_413_0 CoreSite 10080 1572480 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_414_0 CoreSite 10080 1576260 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_415_0 CoreSite 10080 1580040 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_416_0 CoreSite 10080 1583820 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_417_0 CoreSite 10080 1587600 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_418_0 CoreSite 10080 1591380 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_419_0 CoreSite 10080 1595160 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_420_0 CoreSite 10080 1598940 N DO 2136 BY 1 STEP 480 0 ;
ROW ROW_421_0 CoreSite 10080 1602720 FS DO 2136 BY 1 STEP 480 0 ;
ROW ROW_422_0 CoreSite 10080 1606500 N DO 2136 BY 1 STEP 480 0 ;

COMPONENTS 27 ;
    - u_ptag.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1233760 11340 ) FS ;
    - u_data_way0_odd.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1045760 240120 ) FS ;
    - u_data_way1_odd.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1045760 541460 ) N ;
    - u_vtag0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1045760 751420 ) FS ;
    - u_vtag1.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1045760 980200 ) N ;
    - u_data_way0_even.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1045760 1117600 ) FS ;
    - u_data_way1_even.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1045760 1418940 ) N ;
    - u_ring.u_clock_buffer sg13g2_buf_8 + PLACED ( 10080 1462860 ) N ;
    - u_ring.u_clock_gate.u_cell sg13g2_lgcp_1 + PLACED ( 18240 1462860 ) N ;
    - u_ring.shift_reg_0 sg13g2_sdfrbpq_1 + PLACED ( 25920 1462860 ) N ;
    - u_ring.shift_reg_1 sg13g2_sdfrbpq_1 + PLACED ( 43200 1462860 ) N ;
    - u_ring.shift_reg_2 sg13g2_sdfrbpq_1 + PLACED ( 60480 1462860 ) N ;
    - u_ring.shift_reg_3 sg13g2_sdfrbpq_1 + PLACED ( 10080 1466640 ) FS ;
    - u_ring.counter_reg_0 sg13g2_sdfrbpq_1 + PLACED ( 27360 1466640 ) FS ;
    - u_ring.counter_reg_1 sg13g2_sdfrbpq_1 + PLACED ( 44640 1466640 ) FS ;
    - u_fill.entry_reg_0 sg13g2_sdfrbpq_1 + PLACED ( 210080 389340 ) N ;
    - u_fill.entry_reg_1 sg13g2_sdfrbpq_1 + PLACED ( 230240 389340 ) N ;
    - u_fill.entry_reg_2 sg13g2_sdfrbpq_1 + PLACED ( 250400 389340 ) N ;
    - u_fill.entry_reg_3 sg13g2_sdfrbpq_1 + PLACED ( 270560 389340 ) N ;
    - u_fill.entry_reg_4 sg13g2_sdfrbpq_1 + PLACED ( 210080 396900 ) N ;
    - u_fill.entry_reg_5 sg13g2_sdfrbpq_1 + PLACED ( 230240 396900 ) N ;
    - u_fill.entry_reg_6 sg13g2_sdfrbpq_1 + PLACED ( 250400 396900 ) N ;
    - u_fill.entry_reg_7 sg13g2_sdfrbpq_1 + PLACED ( 270560 396900 ) N ;
    - u_fill.entry_reg_8 sg13g2_sdfrbpq_1 + PLACED ( 210080 404460 ) N ;
    - u_fill.entry_reg_9 sg13g2_sdfrbpq_1 + PLACED ( 230240 404460 ) N ;
    - u_fill.entry_reg_10 sg13g2_sdfrbpq_1 + PLACED ( 250400 404460 ) N ;
    - u_fill.entry_reg_11 sg13g2_sdfrbpq_1 + PLACED ( 270560 404460 ) N ;
END COMPONENTS

PINS 18 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( 0 -140 ) ( 840 140 ) + PLACED ( 0 591000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( 0 -140 ) ( 840 140 ) + PLACED ( 0 691000 ) N ;
    - ld0_req_valid + NET ld0_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( 0 -140 ) ( 840 140 ) + PLACED ( 0 791000 ) N ;
    - ld1_req_valid + NET ld1_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( 0 -140 ) ( 840 140 ) + PLACED ( 0 891000 ) N ;
    - st_req_valid + NET st_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( 0 -140 ) ( 840 140 ) + PLACED ( 0 991000 ) N ;
    - mmu_req_valid + NET mmu_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( 0 -140 ) ( 840 140 ) + PLACED ( 0 1091000 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( 0 -140 ) ( 840 140 ) + PLACED ( 0 1500000 ) N ;
    - ring_in + NET ring_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( 0 -140 ) ( 840 140 ) + PLACED ( 0 1518000 ) N ;
    - ring_out + NET ring_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( 0 -140 ) ( 840 140 ) + PLACED ( 0 1536000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( 0 -140 ) ( 840 140 ) + PLACED ( 0 1554000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( 0 -140 ) ( 840 140 ) + PLACED ( 0 1572000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( 0 -140 ) ( 840 140 ) + PLACED ( 0 1590000 ) N ;
    - axi_arvalid + NET axi_arvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -140 0 ) ( 140 840 ) + PLACED ( 420000 0 ) N ;
    - axi_rvalid + NET axi_rvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -140 0 ) ( 140 840 ) + PLACED ( 520000 0 ) N ;
    - axi_awvalid + NET axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -140 0 ) ( 140 840 ) + PLACED ( 620000 0 ) N ;
    - ace_acvalid + NET ace_acvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -140 0 ) ( 140 840 ) + PLACED ( 720000 0 ) N ;
    - ace_crvalid + NET ace_crvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -140 0 ) ( 140 840 ) + PLACED ( 820000 0 ) N ;
    - ace_cdvalid + NET ace_cdvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -140 0 ) ( 140 840 ) + PLACED ( 920000 0 ) N ;
END PINS

NETS 4 ;
    - ring_clk ( PIN ring_clk ) ( u_ring.u_clock_buffer A ) + USE CLOCK ;
    - ring_clk_buffered ( u_ring.u_clock_buffer X ) ( u_ring.u_clock_gate.u_cell CLK ) ( u_ring.shift_reg_0 CLK ) ( u_ring.shift_reg_1 CLK ) ( u_ring.shift_reg_2 CLK ) ( u_ring.shift_reg_3 CLK ) + USE CLOCK ;
    - ring_clk_gated ( u_ring.u_clock_gate.u_cell GCLK ) ( u_ring.counter_reg_0 CLK ) ( u_ring.counter_reg_1 CLK ) + USE CLOCK ;
    - clk ( PIN clk ) ( u_fill.entry_reg_0 CLK ) ( u_fill.entry_reg_1 CLK ) ( u_fill.entry_reg_2 CLK ) ( u_fill.entry_reg_3 CLK ) ( u_fill.entry_reg_4 CLK ) ( u_fill.entry_reg_5 CLK ) ( u_fill.entry_reg_6 CLK ) ( u_fill.entry_reg_7 CLK ) ( u_fill.entry_reg_8 CLK ) ( u_fill.entry_reg_9 CLK ) ( u_fill.entry_reg_10 CLK ) ( u_fill.entry_reg_11 CLK ) + USE CLOCK ;
END NETS

BLOCKAGES 2 ;
    - PLACEMENT RECT ( 1035760 431460 ) ( 1245760 541460 ) ;
    - PLACEMENT RECT ( 1035760 1308940 ) ( 1245760 1418940 ) ;
END BLOCKAGES

REGIONS 1 ;
    - ring_registers ( 10080 1460000 ) ( 90080 1610280 ) ;
END REGIONS

GROUPS 1 ;
    - ring_registers u_ring.u_clock_buffer u_ring.u_clock_gate.u_cell u_ring.shift_reg_0 u_ring.shift_reg_1 u_ring.shift_reg_2 u_ring.shift_reg_3 u_ring.counter_reg_0 u_ring.counter_reg_1
      + REGION ring_registers ;
END GROUPS

END DESIGN
