VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lsu_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 134784 60480 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2456 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 2456 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 1080 41580 N DO 2456 BY 1 STEP 54 0 ;
COMPONENTS 313 ;
    - data_0 fakeregfile_128x64 + FIXED ( 4710 25800 ) FS ;
    - tag_0 fakeram7_128x64 + PLACED ( 6000 30000 ) N ;
    - held_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 1080 ) N ;
    - scan_flop SDFHx1_ASAP7_75t_R + PLACED ( 12000 1080 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - chain_0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 1080 ) N ;
    - chain_1 SDFHx1_ASAP7_75t_R + PLACED ( 21350 1080 ) N ;
    - chain_2 SDFHx1_ASAP7_75t_R + PLACED ( 22700 1080 ) N ;
    - chain_3 SDFHx1_ASAP7_75t_R + PLACED ( 24050 1080 ) N ;
    - chain_4 SDFHx1_ASAP7_75t_R + PLACED ( 25400 1080 ) N ;
    - chain_5 SDFHx1_ASAP7_75t_R + PLACED ( 26750 1080 ) N ;
    - chain_6 SDFHx1_ASAP7_75t_R + PLACED ( 28100 1080 ) N ;
    - chain_7 SDFHx1_ASAP7_75t_R + PLACED ( 29450 1080 ) N ;
    - chain_8 SDFHx1_ASAP7_75t_R + PLACED ( 30800 1080 ) N ;
    - chain_9 SDFHx1_ASAP7_75t_R + PLACED ( 32150 1080 ) N ;
    - chain_10 SDFHx1_ASAP7_75t_R + PLACED ( 33500 1080 ) N ;
    - chain_11 SDFHx1_ASAP7_75t_R + PLACED ( 34850 1080 ) N ;
    - chain_12 SDFHx1_ASAP7_75t_R + PLACED ( 36200 1080 ) N ;
    - chain_13 SDFHx1_ASAP7_75t_R + PLACED ( 37550 1080 ) N ;
    - chain_14 SDFHx1_ASAP7_75t_R + PLACED ( 38900 1080 ) N ;
    - chain_15 SDFHx1_ASAP7_75t_R + PLACED ( 40250 1080 ) N ;
    - chain_16 SDFHx1_ASAP7_75t_R + PLACED ( 41600 1080 ) N ;
    - chain_17 SDFHx1_ASAP7_75t_R + PLACED ( 42950 1080 ) N ;
    - chain_18 SDFHx1_ASAP7_75t_R + PLACED ( 44300 1080 ) N ;
    - chain_19 SDFHx1_ASAP7_75t_R + PLACED ( 45650 1080 ) N ;
    - chain_20 SDFHx1_ASAP7_75t_R + PLACED ( 47000 1080 ) N ;
    - chain_21 SDFHx1_ASAP7_75t_R + PLACED ( 48350 1080 ) N ;
    - chain_22 SDFHx1_ASAP7_75t_R + PLACED ( 49700 1080 ) N ;
    - chain_23 SDFHx1_ASAP7_75t_R + PLACED ( 51050 1080 ) N ;
    - chain_24 SDFHx1_ASAP7_75t_R + PLACED ( 52400 1080 ) N ;
    - chain_25 SDFHx1_ASAP7_75t_R + PLACED ( 53750 1080 ) N ;
    - chain_26 SDFHx1_ASAP7_75t_R + PLACED ( 55100 1080 ) N ;
    - chain_27 SDFHx1_ASAP7_75t_R + PLACED ( 56450 1080 ) N ;
    - chain_28 SDFHx1_ASAP7_75t_R + PLACED ( 57800 1080 ) N ;
    - chain_29 SDFHx1_ASAP7_75t_R + PLACED ( 59150 1080 ) N ;
    - chain_30 SDFHx1_ASAP7_75t_R + PLACED ( 60500 1080 ) N ;
    - chain_31 SDFHx1_ASAP7_75t_R + PLACED ( 61850 1080 ) N ;
    - chain_32 SDFHx1_ASAP7_75t_R + PLACED ( 63200 1080 ) N ;
    - chain_33 SDFHx1_ASAP7_75t_R + PLACED ( 64550 1080 ) N ;
    - chain_34 SDFHx1_ASAP7_75t_R + PLACED ( 65900 1080 ) N ;
    - chain_35 SDFHx1_ASAP7_75t_R + PLACED ( 67250 1080 ) N ;
    - chain_36 SDFHx1_ASAP7_75t_R + PLACED ( 68600 1080 ) N ;
    - chain_37 SDFHx1_ASAP7_75t_R + PLACED ( 69950 1080 ) N ;
    - chain_38 SDFHx1_ASAP7_75t_R + PLACED ( 71300 1080 ) N ;
    - chain_39 SDFHx1_ASAP7_75t_R + PLACED ( 72650 1080 ) N ;
    - chain_40 SDFHx1_ASAP7_75t_R + PLACED ( 74000 1080 ) N ;
    - chain_41 SDFHx1_ASAP7_75t_R + PLACED ( 75350 1080 ) N ;
    - chain_42 SDFHx1_ASAP7_75t_R + PLACED ( 76700 1080 ) N ;
    - chain_43 SDFHx1_ASAP7_75t_R + PLACED ( 78050 1080 ) N ;
    - chain_44 SDFHx1_ASAP7_75t_R + PLACED ( 79400 1080 ) N ;
    - chain_45 SDFHx1_ASAP7_75t_R + PLACED ( 80750 1080 ) N ;
    - chain_46 SDFHx1_ASAP7_75t_R + PLACED ( 82100 1080 ) N ;
    - chain_47 SDFHx1_ASAP7_75t_R + PLACED ( 83450 1080 ) N ;
    - chain_48 SDFHx1_ASAP7_75t_R + PLACED ( 84800 1080 ) N ;
    - chain_49 SDFHx1_ASAP7_75t_R + PLACED ( 86150 1080 ) N ;
    - chain_50 SDFHx1_ASAP7_75t_R + PLACED ( 87500 1080 ) N ;
    - chain_51 SDFHx1_ASAP7_75t_R + PLACED ( 88850 1080 ) N ;
    - chain_52 SDFHx1_ASAP7_75t_R + PLACED ( 90200 1080 ) N ;
    - chain_53 SDFHx1_ASAP7_75t_R + PLACED ( 91550 1080 ) N ;
    - chain_54 SDFHx1_ASAP7_75t_R + PLACED ( 92900 1080 ) N ;
    - chain_55 SDFHx1_ASAP7_75t_R + PLACED ( 94250 1080 ) N ;
    - chain_56 SDFHx1_ASAP7_75t_R + PLACED ( 95600 1080 ) N ;
    - chain_57 SDFHx1_ASAP7_75t_R + PLACED ( 96950 1080 ) N ;
    - chain_58 SDFHx1_ASAP7_75t_R + PLACED ( 98300 1080 ) N ;
    - chain_59 SDFHx1_ASAP7_75t_R + PLACED ( 99650 1080 ) N ;
    - chain_60 SDFHx1_ASAP7_75t_R + PLACED ( 101000 1080 ) N ;
    - chain_61 SDFHx1_ASAP7_75t_R + PLACED ( 102350 1080 ) N ;
    - chain_62 SDFHx1_ASAP7_75t_R + PLACED ( 103700 1080 ) N ;
    - chain_63 SDFHx1_ASAP7_75t_R + PLACED ( 105050 1080 ) N ;
    - chain_64 SDFHx1_ASAP7_75t_R + PLACED ( 106400 1080 ) N ;
    - chain_65 SDFHx1_ASAP7_75t_R + PLACED ( 107750 1080 ) N ;
    - chain_66 SDFHx1_ASAP7_75t_R + PLACED ( 109100 1080 ) N ;
    - chain_67 SDFHx1_ASAP7_75t_R + PLACED ( 110450 1080 ) N ;
    - chain_68 SDFHx1_ASAP7_75t_R + PLACED ( 111800 1080 ) N ;
    - chain_69 SDFHx1_ASAP7_75t_R + PLACED ( 113150 1080 ) N ;
    - chain_70 SDFHx1_ASAP7_75t_R + PLACED ( 114500 1080 ) N ;
    - chain_71 SDFHx1_ASAP7_75t_R + PLACED ( 115850 1080 ) N ;
    - chain_72 SDFHx1_ASAP7_75t_R + PLACED ( 117200 1080 ) N ;
    - chain_73 SDFHx1_ASAP7_75t_R + PLACED ( 118550 1080 ) N ;
    - chain_74 SDFHx1_ASAP7_75t_R + PLACED ( 119900 1080 ) N ;
    - chain_75 SDFHx1_ASAP7_75t_R + PLACED ( 121250 1080 ) N ;
    - chain_76 SDFHx1_ASAP7_75t_R + PLACED ( 122600 1080 ) N ;
    - chain_77 SDFHx1_ASAP7_75t_R + PLACED ( 123950 1080 ) N ;
    - chain_78 SDFHx1_ASAP7_75t_R + PLACED ( 125300 1080 ) N ;
    - chain_79 SDFHx1_ASAP7_75t_R + PLACED ( 126650 1080 ) N ;
    - chain_80 SDFHx1_ASAP7_75t_R + PLACED ( 20000 1620 ) N ;
    - chain_81 SDFHx1_ASAP7_75t_R + PLACED ( 21350 1620 ) N ;
    - chain_82 SDFHx1_ASAP7_75t_R + PLACED ( 22700 1620 ) N ;
    - chain_83 SDFHx1_ASAP7_75t_R + PLACED ( 24050 1620 ) N ;
    - chain_84 SDFHx1_ASAP7_75t_R + PLACED ( 25400 1620 ) N ;
    - chain_85 SDFHx1_ASAP7_75t_R + PLACED ( 26750 1620 ) N ;
    - chain_86 SDFHx1_ASAP7_75t_R + PLACED ( 28100 1620 ) N ;
    - chain_87 SDFHx1_ASAP7_75t_R + PLACED ( 29450 1620 ) N ;
    - chain_88 SDFHx1_ASAP7_75t_R + PLACED ( 30800 1620 ) N ;
    - chain_89 SDFHx1_ASAP7_75t_R + PLACED ( 32150 1620 ) N ;
    - chain_90 SDFHx1_ASAP7_75t_R + PLACED ( 33500 1620 ) N ;
    - chain_91 SDFHx1_ASAP7_75t_R + PLACED ( 34850 1620 ) N ;
    - chain_92 SDFHx1_ASAP7_75t_R + PLACED ( 36200 1620 ) N ;
    - chain_93 SDFHx1_ASAP7_75t_R + PLACED ( 37550 1620 ) N ;
    - chain_94 SDFHx1_ASAP7_75t_R + PLACED ( 38900 1620 ) N ;
    - chain_95 SDFHx1_ASAP7_75t_R + PLACED ( 40250 1620 ) N ;
    - chain_96 SDFHx1_ASAP7_75t_R + PLACED ( 41600 1620 ) N ;
    - chain_97 SDFHx1_ASAP7_75t_R + PLACED ( 42950 1620 ) N ;
    - chain_98 SDFHx1_ASAP7_75t_R + PLACED ( 44300 1620 ) N ;
    - chain_99 SDFHx1_ASAP7_75t_R + PLACED ( 45650 1620 ) N ;
    - chain_100 SDFHx1_ASAP7_75t_R + PLACED ( 47000 1620 ) N ;
    - chain_101 SDFHx1_ASAP7_75t_R + PLACED ( 48350 1620 ) N ;
    - chain_102 SDFHx1_ASAP7_75t_R + PLACED ( 49700 1620 ) N ;
    - chain_103 SDFHx1_ASAP7_75t_R + PLACED ( 51050 1620 ) N ;
    - chain_104 SDFHx1_ASAP7_75t_R + PLACED ( 52400 1620 ) N ;
    - chain_105 SDFHx1_ASAP7_75t_R + PLACED ( 53750 1620 ) N ;
    - chain_106 SDFHx1_ASAP7_75t_R + PLACED ( 55100 1620 ) N ;
    - chain_107 SDFHx1_ASAP7_75t_R + PLACED ( 56450 1620 ) N ;
    - chain_108 SDFHx1_ASAP7_75t_R + PLACED ( 57800 1620 ) N ;
    - chain_109 SDFHx1_ASAP7_75t_R + PLACED ( 59150 1620 ) N ;
    - chain_110 SDFHx1_ASAP7_75t_R + PLACED ( 60500 1620 ) N ;
    - chain_111 SDFHx1_ASAP7_75t_R + PLACED ( 61850 1620 ) N ;
    - chain_112 SDFHx1_ASAP7_75t_R + PLACED ( 63200 1620 ) N ;
    - chain_113 SDFHx1_ASAP7_75t_R + PLACED ( 64550 1620 ) N ;
    - chain_114 SDFHx1_ASAP7_75t_R + PLACED ( 65900 1620 ) N ;
    - chain_115 SDFHx1_ASAP7_75t_R + PLACED ( 67250 1620 ) N ;
    - chain_116 SDFHx1_ASAP7_75t_R + PLACED ( 68600 1620 ) N ;
    - chain_117 SDFHx1_ASAP7_75t_R + PLACED ( 69950 1620 ) N ;
    - chain_118 SDFHx1_ASAP7_75t_R + PLACED ( 71300 1620 ) N ;
    - chain_119 SDFHx1_ASAP7_75t_R + PLACED ( 72650 1620 ) N ;
    - chain_120 SDFHx1_ASAP7_75t_R + PLACED ( 74000 1620 ) N ;
    - chain_121 SDFHx1_ASAP7_75t_R + PLACED ( 75350 1620 ) N ;
    - chain_122 SDFHx1_ASAP7_75t_R + PLACED ( 76700 1620 ) N ;
    - chain_123 SDFHx1_ASAP7_75t_R + PLACED ( 78050 1620 ) N ;
    - chain_124 SDFHx1_ASAP7_75t_R + PLACED ( 79400 1620 ) N ;
    - chain_125 SDFHx1_ASAP7_75t_R + PLACED ( 80750 1620 ) N ;
    - chain_126 SDFHx1_ASAP7_75t_R + PLACED ( 82100 1620 ) N ;
    - chain_127 SDFHx1_ASAP7_75t_R + PLACED ( 83450 1620 ) N ;
    - chain_128 SDFHx1_ASAP7_75t_R + PLACED ( 84800 1620 ) N ;
    - chain_129 SDFHx1_ASAP7_75t_R + PLACED ( 86150 1620 ) N ;
    - chain_130 SDFHx1_ASAP7_75t_R + PLACED ( 87500 1620 ) N ;
    - chain_131 SDFHx1_ASAP7_75t_R + PLACED ( 88850 1620 ) N ;
    - chain_132 SDFHx1_ASAP7_75t_R + PLACED ( 90200 1620 ) N ;
    - chain_133 SDFHx1_ASAP7_75t_R + PLACED ( 91550 1620 ) N ;
    - chain_134 SDFHx1_ASAP7_75t_R + PLACED ( 92900 1620 ) N ;
    - chain_135 SDFHx1_ASAP7_75t_R + PLACED ( 94250 1620 ) N ;
    - chain_136 SDFHx1_ASAP7_75t_R + PLACED ( 95600 1620 ) N ;
    - chain_137 SDFHx1_ASAP7_75t_R + PLACED ( 96950 1620 ) N ;
    - chain_138 SDFHx1_ASAP7_75t_R + PLACED ( 98300 1620 ) N ;
    - chain_139 SDFHx1_ASAP7_75t_R + PLACED ( 99650 1620 ) N ;
    - chain_140 SDFHx1_ASAP7_75t_R + PLACED ( 101000 1620 ) N ;
    - chain_141 SDFHx1_ASAP7_75t_R + PLACED ( 102350 1620 ) N ;
    - chain_142 SDFHx1_ASAP7_75t_R + PLACED ( 103700 1620 ) N ;
    - chain_143 SDFHx1_ASAP7_75t_R + PLACED ( 105050 1620 ) N ;
    - chain_144 SDFHx1_ASAP7_75t_R + PLACED ( 106400 1620 ) N ;
    - chain_145 SDFHx1_ASAP7_75t_R + PLACED ( 107750 1620 ) N ;
    - chain_146 SDFHx1_ASAP7_75t_R + PLACED ( 109100 1620 ) N ;
    - chain_147 SDFHx1_ASAP7_75t_R + PLACED ( 110450 1620 ) N ;
    - chain_148 SDFHx1_ASAP7_75t_R + PLACED ( 111800 1620 ) N ;
    - chain_149 SDFHx1_ASAP7_75t_R + PLACED ( 113150 1620 ) N ;
    - chain_150 SDFHx1_ASAP7_75t_R + PLACED ( 114500 1620 ) N ;
    - chain_151 SDFHx1_ASAP7_75t_R + PLACED ( 115850 1620 ) N ;
    - chain_152 SDFHx1_ASAP7_75t_R + PLACED ( 117200 1620 ) N ;
    - chain_153 SDFHx1_ASAP7_75t_R + PLACED ( 118550 1620 ) N ;
    - chain_154 SDFHx1_ASAP7_75t_R + PLACED ( 119900 1620 ) N ;
    - chain_155 SDFHx1_ASAP7_75t_R + PLACED ( 121250 1620 ) N ;
    - chain_156 SDFHx1_ASAP7_75t_R + PLACED ( 122600 1620 ) N ;
    - chain_157 SDFHx1_ASAP7_75t_R + PLACED ( 123950 1620 ) N ;
    - chain_158 SDFHx1_ASAP7_75t_R + PLACED ( 125300 1620 ) N ;
    - chain_159 SDFHx1_ASAP7_75t_R + PLACED ( 126650 1620 ) N ;
    - chain_160 SDFHx1_ASAP7_75t_R + PLACED ( 20000 2160 ) N ;
    - chain_161 SDFHx1_ASAP7_75t_R + PLACED ( 21350 2160 ) N ;
    - chain_162 SDFHx1_ASAP7_75t_R + PLACED ( 22700 2160 ) N ;
    - chain_163 SDFHx1_ASAP7_75t_R + PLACED ( 24050 2160 ) N ;
    - chain_164 SDFHx1_ASAP7_75t_R + PLACED ( 25400 2160 ) N ;
    - chain_165 SDFHx1_ASAP7_75t_R + PLACED ( 26750 2160 ) N ;
    - chain_166 SDFHx1_ASAP7_75t_R + PLACED ( 28100 2160 ) N ;
    - chain_167 SDFHx1_ASAP7_75t_R + PLACED ( 29450 2160 ) N ;
    - chain_168 SDFHx1_ASAP7_75t_R + PLACED ( 30800 2160 ) N ;
    - chain_169 SDFHx1_ASAP7_75t_R + PLACED ( 32150 2160 ) N ;
    - chain_170 SDFHx1_ASAP7_75t_R + PLACED ( 33500 2160 ) N ;
    - chain_171 SDFHx1_ASAP7_75t_R + PLACED ( 34850 2160 ) N ;
    - chain_172 SDFHx1_ASAP7_75t_R + PLACED ( 36200 2160 ) N ;
    - chain_173 SDFHx1_ASAP7_75t_R + PLACED ( 37550 2160 ) N ;
    - chain_174 SDFHx1_ASAP7_75t_R + PLACED ( 38900 2160 ) N ;
    - chain_175 SDFHx1_ASAP7_75t_R + PLACED ( 40250 2160 ) N ;
    - chain_176 SDFHx1_ASAP7_75t_R + PLACED ( 41600 2160 ) N ;
    - chain_177 SDFHx1_ASAP7_75t_R + PLACED ( 42950 2160 ) N ;
    - chain_178 SDFHx1_ASAP7_75t_R + PLACED ( 44300 2160 ) N ;
    - chain_179 SDFHx1_ASAP7_75t_R + PLACED ( 45650 2160 ) N ;
    - chain_180 SDFHx1_ASAP7_75t_R + PLACED ( 47000 2160 ) N ;
    - chain_181 SDFHx1_ASAP7_75t_R + PLACED ( 48350 2160 ) N ;
    - chain_182 SDFHx1_ASAP7_75t_R + PLACED ( 49700 2160 ) N ;
    - chain_183 SDFHx1_ASAP7_75t_R + PLACED ( 51050 2160 ) N ;
    - chain_184 SDFHx1_ASAP7_75t_R + PLACED ( 52400 2160 ) N ;
    - chain_185 SDFHx1_ASAP7_75t_R + PLACED ( 53750 2160 ) N ;
    - chain_186 SDFHx1_ASAP7_75t_R + PLACED ( 55100 2160 ) N ;
    - chain_187 SDFHx1_ASAP7_75t_R + PLACED ( 56450 2160 ) N ;
    - chain_188 SDFHx1_ASAP7_75t_R + PLACED ( 57800 2160 ) N ;
    - chain_189 SDFHx1_ASAP7_75t_R + PLACED ( 59150 2160 ) N ;
    - chain_190 SDFHx1_ASAP7_75t_R + PLACED ( 60500 2160 ) N ;
    - chain_191 SDFHx1_ASAP7_75t_R + PLACED ( 61850 2160 ) N ;
    - chain_192 SDFHx1_ASAP7_75t_R + PLACED ( 63200 2160 ) N ;
    - chain_193 SDFHx1_ASAP7_75t_R + PLACED ( 64550 2160 ) N ;
    - chain_194 SDFHx1_ASAP7_75t_R + PLACED ( 65900 2160 ) N ;
    - chain_195 SDFHx1_ASAP7_75t_R + PLACED ( 67250 2160 ) N ;
    - chain_196 SDFHx1_ASAP7_75t_R + PLACED ( 68600 2160 ) N ;
    - chain_197 SDFHx1_ASAP7_75t_R + PLACED ( 69950 2160 ) N ;
    - chain_198 SDFHx1_ASAP7_75t_R + PLACED ( 71300 2160 ) N ;
    - chain_199 SDFHx1_ASAP7_75t_R + PLACED ( 72650 2160 ) N ;
    - chain_200 SDFHx1_ASAP7_75t_R + PLACED ( 74000 2160 ) N ;
    - chain_201 SDFHx1_ASAP7_75t_R + PLACED ( 75350 2160 ) N ;
    - chain_202 SDFHx1_ASAP7_75t_R + PLACED ( 76700 2160 ) N ;
    - chain_203 SDFHx1_ASAP7_75t_R + PLACED ( 78050 2160 ) N ;
    - chain_204 SDFHx1_ASAP7_75t_R + PLACED ( 79400 2160 ) N ;
    - chain_205 SDFHx1_ASAP7_75t_R + PLACED ( 80750 2160 ) N ;
    - chain_206 SDFHx1_ASAP7_75t_R + PLACED ( 82100 2160 ) N ;
    - chain_207 SDFHx1_ASAP7_75t_R + PLACED ( 83450 2160 ) N ;
    - chain_208 SDFHx1_ASAP7_75t_R + PLACED ( 84800 2160 ) N ;
    - chain_209 SDFHx1_ASAP7_75t_R + PLACED ( 86150 2160 ) N ;
    - chain_210 SDFHx1_ASAP7_75t_R + PLACED ( 87500 2160 ) N ;
    - chain_211 SDFHx1_ASAP7_75t_R + PLACED ( 88850 2160 ) N ;
    - chain_212 SDFHx1_ASAP7_75t_R + PLACED ( 90200 2160 ) N ;
    - chain_213 SDFHx1_ASAP7_75t_R + PLACED ( 91550 2160 ) N ;
    - chain_214 SDFHx1_ASAP7_75t_R + PLACED ( 92900 2160 ) N ;
    - chain_215 SDFHx1_ASAP7_75t_R + PLACED ( 94250 2160 ) N ;
    - chain_216 SDFHx1_ASAP7_75t_R + PLACED ( 95600 2160 ) N ;
    - chain_217 SDFHx1_ASAP7_75t_R + PLACED ( 96950 2160 ) N ;
    - chain_218 SDFHx1_ASAP7_75t_R + PLACED ( 98300 2160 ) N ;
    - chain_219 SDFHx1_ASAP7_75t_R + PLACED ( 99650 2160 ) N ;
    - chain_220 SDFHx1_ASAP7_75t_R + PLACED ( 101000 2160 ) N ;
    - chain_221 SDFHx1_ASAP7_75t_R + PLACED ( 102350 2160 ) N ;
    - chain_222 SDFHx1_ASAP7_75t_R + PLACED ( 103700 2160 ) N ;
    - chain_223 SDFHx1_ASAP7_75t_R + PLACED ( 105050 2160 ) N ;
    - chain_224 SDFHx1_ASAP7_75t_R + PLACED ( 106400 2160 ) N ;
    - chain_225 SDFHx1_ASAP7_75t_R + PLACED ( 107750 2160 ) N ;
    - chain_226 SDFHx1_ASAP7_75t_R + PLACED ( 109100 2160 ) N ;
    - chain_227 SDFHx1_ASAP7_75t_R + PLACED ( 110450 2160 ) N ;
    - chain_228 SDFHx1_ASAP7_75t_R + PLACED ( 111800 2160 ) N ;
    - chain_229 SDFHx1_ASAP7_75t_R + PLACED ( 113150 2160 ) N ;
    - chain_230 SDFHx1_ASAP7_75t_R + PLACED ( 114500 2160 ) N ;
    - chain_231 SDFHx1_ASAP7_75t_R + PLACED ( 115850 2160 ) N ;
    - chain_232 SDFHx1_ASAP7_75t_R + PLACED ( 117200 2160 ) N ;
    - chain_233 SDFHx1_ASAP7_75t_R + PLACED ( 118550 2160 ) N ;
    - chain_234 SDFHx1_ASAP7_75t_R + PLACED ( 119900 2160 ) N ;
    - chain_235 SDFHx1_ASAP7_75t_R + PLACED ( 121250 2160 ) N ;
    - chain_236 SDFHx1_ASAP7_75t_R + PLACED ( 122600 2160 ) N ;
    - chain_237 SDFHx1_ASAP7_75t_R + PLACED ( 123950 2160 ) N ;
    - chain_238 SDFHx1_ASAP7_75t_R + PLACED ( 125300 2160 ) N ;
    - chain_239 SDFHx1_ASAP7_75t_R + PLACED ( 126650 2160 ) N ;
    - chain_240 SDFHx1_ASAP7_75t_R + PLACED ( 20000 2700 ) N ;
    - chain_241 SDFHx1_ASAP7_75t_R + PLACED ( 21350 2700 ) N ;
    - chain_242 SDFHx1_ASAP7_75t_R + PLACED ( 22700 2700 ) N ;
    - chain_243 SDFHx1_ASAP7_75t_R + PLACED ( 24050 2700 ) N ;
    - chain_244 SDFHx1_ASAP7_75t_R + PLACED ( 25400 2700 ) N ;
    - chain_245 SDFHx1_ASAP7_75t_R + PLACED ( 26750 2700 ) N ;
    - chain_246 SDFHx1_ASAP7_75t_R + PLACED ( 28100 2700 ) N ;
    - chain_247 SDFHx1_ASAP7_75t_R + PLACED ( 29450 2700 ) N ;
    - chain_248 SDFHx1_ASAP7_75t_R + PLACED ( 30800 2700 ) N ;
    - chain_249 SDFHx1_ASAP7_75t_R + PLACED ( 32150 2700 ) N ;
    - chain_250 SDFHx1_ASAP7_75t_R + PLACED ( 33500 2700 ) N ;
    - chain_251 SDFHx1_ASAP7_75t_R + PLACED ( 34850 2700 ) N ;
    - chain_252 SDFHx1_ASAP7_75t_R + PLACED ( 36200 2700 ) N ;
    - chain_253 SDFHx1_ASAP7_75t_R + PLACED ( 37550 2700 ) N ;
    - chain_254 SDFHx1_ASAP7_75t_R + PLACED ( 38900 2700 ) N ;
    - chain_255 SDFHx1_ASAP7_75t_R + PLACED ( 40250 2700 ) N ;
    - chain_256 SDFHx1_ASAP7_75t_R + PLACED ( 41600 2700 ) N ;
    - chain_257 SDFHx1_ASAP7_75t_R + PLACED ( 42950 2700 ) N ;
    - chain_258 SDFHx1_ASAP7_75t_R + PLACED ( 44300 2700 ) N ;
    - chain_259 SDFHx1_ASAP7_75t_R + PLACED ( 45650 2700 ) N ;
    - chain_260 SDFHx1_ASAP7_75t_R + PLACED ( 47000 2700 ) N ;
    - chain_261 SDFHx1_ASAP7_75t_R + PLACED ( 48350 2700 ) N ;
    - chain_262 SDFHx1_ASAP7_75t_R + PLACED ( 49700 2700 ) N ;
    - chain_263 SDFHx1_ASAP7_75t_R + PLACED ( 51050 2700 ) N ;
    - chain_264 SDFHx1_ASAP7_75t_R + PLACED ( 52400 2700 ) N ;
    - chain_265 SDFHx1_ASAP7_75t_R + PLACED ( 53750 2700 ) N ;
    - chain_266 SDFHx1_ASAP7_75t_R + PLACED ( 55100 2700 ) N ;
    - chain_267 SDFHx1_ASAP7_75t_R + PLACED ( 56450 2700 ) N ;
    - chain_268 SDFHx1_ASAP7_75t_R + PLACED ( 57800 2700 ) N ;
    - chain_269 SDFHx1_ASAP7_75t_R + PLACED ( 59150 2700 ) N ;
    - chain_270 SDFHx1_ASAP7_75t_R + PLACED ( 60500 2700 ) N ;
    - chain_271 SDFHx1_ASAP7_75t_R + PLACED ( 61850 2700 ) N ;
    - chain_272 SDFHx1_ASAP7_75t_R + PLACED ( 63200 2700 ) N ;
    - chain_273 SDFHx1_ASAP7_75t_R + PLACED ( 64550 2700 ) N ;
    - chain_274 SDFHx1_ASAP7_75t_R + PLACED ( 65900 2700 ) N ;
    - chain_275 SDFHx1_ASAP7_75t_R + PLACED ( 67250 2700 ) N ;
    - chain_276 SDFHx1_ASAP7_75t_R + PLACED ( 68600 2700 ) N ;
    - chain_277 SDFHx1_ASAP7_75t_R + PLACED ( 69950 2700 ) N ;
    - chain_278 SDFHx1_ASAP7_75t_R + PLACED ( 71300 2700 ) N ;
    - chain_279 SDFHx1_ASAP7_75t_R + PLACED ( 72650 2700 ) N ;
    - chain_280 SDFHx1_ASAP7_75t_R + PLACED ( 74000 2700 ) N ;
    - chain_281 SDFHx1_ASAP7_75t_R + PLACED ( 75350 2700 ) N ;
    - chain_282 SDFHx1_ASAP7_75t_R + PLACED ( 76700 2700 ) N ;
    - chain_283 SDFHx1_ASAP7_75t_R + PLACED ( 78050 2700 ) N ;
    - chain_284 SDFHx1_ASAP7_75t_R + PLACED ( 79400 2700 ) N ;
    - chain_285 SDFHx1_ASAP7_75t_R + PLACED ( 80750 2700 ) N ;
    - chain_286 SDFHx1_ASAP7_75t_R + PLACED ( 82100 2700 ) N ;
    - chain_287 SDFHx1_ASAP7_75t_R + PLACED ( 83450 2700 ) N ;
    - chain_288 SDFHx1_ASAP7_75t_R + PLACED ( 84800 2700 ) N ;
    - chain_289 SDFHx1_ASAP7_75t_R + PLACED ( 86150 2700 ) N ;
    - chain_290 SDFHx1_ASAP7_75t_R + PLACED ( 87500 2700 ) N ;
    - chain_291 SDFHx1_ASAP7_75t_R + PLACED ( 88850 2700 ) N ;
    - chain_292 SDFHx1_ASAP7_75t_R + PLACED ( 90200 2700 ) N ;
    - chain_293 SDFHx1_ASAP7_75t_R + PLACED ( 91550 2700 ) N ;
    - chain_294 SDFHx1_ASAP7_75t_R + PLACED ( 92900 2700 ) N ;
    - chain_295 SDFHx1_ASAP7_75t_R + PLACED ( 94250 2700 ) N ;
    - chain_296 SDFHx1_ASAP7_75t_R + PLACED ( 95600 2700 ) N ;
    - chain_297 SDFHx1_ASAP7_75t_R + PLACED ( 96950 2700 ) N ;
    - chain_298 SDFHx1_ASAP7_75t_R + PLACED ( 98300 2700 ) N ;
    - chain_299 SDFHx1_ASAP7_75t_R + PLACED ( 99650 2700 ) N ;
    - chain_300 SDFHx1_ASAP7_75t_R + PLACED ( 101000 2700 ) N ;
    - chain_301 SDFHx1_ASAP7_75t_R + PLACED ( 102350 2700 ) N ;
    - u_reset.u_sync.stage2 SDFHx1_ASAP7_75t_R + PLACED ( 104000 2700 ) N ;
    - u_reset.u_sync.stage1 SDFHx1_ASAP7_75t_R + PLACED ( 106000 2700 ) N ;
    - link_inverter INVx1_ASAP7_75t_R + PLACED ( 105400 2700 ) N ;
    - fork_a SDFHx1_ASAP7_75t_R + PLACED ( 108000 2700 ) N ;
    - fork_b SDFHx1_ASAP7_75t_R + PLACED ( 110000 2700 ) N ;
    - fork_c SDFHx1_ASAP7_75t_R + PLACED ( 112000 2700 ) N ;
END COMPONENTS
PINS 12 ;
    - slot_bus[0] + NET slot_bus[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 10284 ) N ;
    - res_data[0] + NET res_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 7116 42 ) N ;
    - fill_start + NET fill_start + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 104016 35 ) N ;
    - bank_ready + NET bank_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 67500 30000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 2061 19 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 3000 19 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 3300 19 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 2277 19 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 2493 19 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 4221 19 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 4437 19 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 4653 19 ) N ;
END PINS
NETS 316 ;
    - slot_bus[0] ( PIN slot_bus[0] ) ( held_flop D ) + USE SIGNAL ;
    - res_data[0] ( PIN res_data[0] ) ( held_flop QN ) + USE SIGNAL ;
    - fill_start ( PIN fill_start ) ( scan_flop D ) + USE SIGNAL ;
    - bank_ready ( PIN bank_ready ) ( scan_flop QN ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_0 SI ) + USE SIGNAL ;
    - chain_net_1 ( chain_0 QN ) ( chain_1 SI ) + USE SIGNAL ;
    - chain_net_2 ( chain_1 QN ) ( chain_2 SI ) + USE SIGNAL ;
    - chain_net_3 ( chain_2 QN ) ( chain_3 SI ) + USE SIGNAL ;
    - chain_net_4 ( chain_3 QN ) ( chain_4 SI ) + USE SIGNAL ;
    - chain_net_5 ( chain_4 QN ) ( chain_5 SI ) + USE SIGNAL ;
    - chain_net_6 ( chain_5 QN ) ( chain_6 SI ) + USE SIGNAL ;
    - chain_net_7 ( chain_6 QN ) ( chain_7 SI ) + USE SIGNAL ;
    - chain_net_8 ( chain_7 QN ) ( chain_8 SI ) + USE SIGNAL ;
    - chain_net_9 ( chain_8 QN ) ( chain_9 SI ) + USE SIGNAL ;
    - chain_net_10 ( chain_9 QN ) ( chain_10 SI ) + USE SIGNAL ;
    - chain_net_11 ( chain_10 QN ) ( chain_11 SI ) + USE SIGNAL ;
    - chain_net_12 ( chain_11 QN ) ( chain_12 SI ) + USE SIGNAL ;
    - chain_net_13 ( chain_12 QN ) ( chain_13 SI ) + USE SIGNAL ;
    - chain_net_14 ( chain_13 QN ) ( chain_14 SI ) + USE SIGNAL ;
    - chain_net_15 ( chain_14 QN ) ( chain_15 SI ) + USE SIGNAL ;
    - chain_net_16 ( chain_15 QN ) ( chain_16 SI ) + USE SIGNAL ;
    - chain_net_17 ( chain_16 QN ) ( chain_17 SI ) + USE SIGNAL ;
    - chain_net_18 ( chain_17 QN ) ( chain_18 SI ) + USE SIGNAL ;
    - chain_net_19 ( chain_18 QN ) ( chain_19 SI ) + USE SIGNAL ;
    - chain_net_20 ( chain_19 QN ) ( chain_20 SI ) + USE SIGNAL ;
    - chain_net_21 ( chain_20 QN ) ( chain_21 SI ) + USE SIGNAL ;
    - chain_net_22 ( chain_21 QN ) ( chain_22 SI ) + USE SIGNAL ;
    - chain_net_23 ( chain_22 QN ) ( chain_23 SI ) + USE SIGNAL ;
    - chain_net_24 ( chain_23 QN ) ( chain_24 SI ) + USE SIGNAL ;
    - chain_net_25 ( chain_24 QN ) ( chain_25 SI ) + USE SIGNAL ;
    - chain_net_26 ( chain_25 QN ) ( chain_26 SI ) + USE SIGNAL ;
    - chain_net_27 ( chain_26 QN ) ( chain_27 SI ) + USE SIGNAL ;
    - chain_net_28 ( chain_27 QN ) ( chain_28 SI ) + USE SIGNAL ;
    - chain_net_29 ( chain_28 QN ) ( chain_29 SI ) + USE SIGNAL ;
    - chain_net_30 ( chain_29 QN ) ( chain_30 SI ) + USE SIGNAL ;
    - chain_net_31 ( chain_30 QN ) ( chain_31 SI ) + USE SIGNAL ;
    - chain_net_32 ( chain_31 QN ) ( chain_32 SI ) + USE SIGNAL ;
    - chain_net_33 ( chain_32 QN ) ( chain_33 SI ) + USE SIGNAL ;
    - chain_net_34 ( chain_33 QN ) ( chain_34 SI ) + USE SIGNAL ;
    - chain_net_35 ( chain_34 QN ) ( chain_35 SI ) + USE SIGNAL ;
    - chain_net_36 ( chain_35 QN ) ( chain_36 SI ) + USE SIGNAL ;
    - chain_net_37 ( chain_36 QN ) ( chain_37 SI ) + USE SIGNAL ;
    - chain_net_38 ( chain_37 QN ) ( chain_38 SI ) + USE SIGNAL ;
    - chain_net_39 ( chain_38 QN ) ( chain_39 SI ) + USE SIGNAL ;
    - chain_net_40 ( chain_39 QN ) ( chain_40 SI ) + USE SIGNAL ;
    - chain_net_41 ( chain_40 QN ) ( chain_41 SI ) + USE SIGNAL ;
    - chain_net_42 ( chain_41 QN ) ( chain_42 SI ) + USE SIGNAL ;
    - chain_net_43 ( chain_42 QN ) ( chain_43 SI ) + USE SIGNAL ;
    - chain_net_44 ( chain_43 QN ) ( chain_44 SI ) + USE SIGNAL ;
    - chain_net_45 ( chain_44 QN ) ( chain_45 SI ) + USE SIGNAL ;
    - chain_net_46 ( chain_45 QN ) ( chain_46 SI ) + USE SIGNAL ;
    - chain_net_47 ( chain_46 QN ) ( chain_47 SI ) + USE SIGNAL ;
    - chain_net_48 ( chain_47 QN ) ( chain_48 SI ) + USE SIGNAL ;
    - chain_net_49 ( chain_48 QN ) ( chain_49 SI ) + USE SIGNAL ;
    - chain_net_50 ( chain_49 QN ) ( chain_50 SI ) + USE SIGNAL ;
    - chain_net_51 ( chain_50 QN ) ( chain_51 SI ) + USE SIGNAL ;
    - chain_net_52 ( chain_51 QN ) ( chain_52 SI ) + USE SIGNAL ;
    - chain_net_53 ( chain_52 QN ) ( chain_53 SI ) + USE SIGNAL ;
    - chain_net_54 ( chain_53 QN ) ( chain_54 SI ) + USE SIGNAL ;
    - chain_net_55 ( chain_54 QN ) ( chain_55 SI ) + USE SIGNAL ;
    - chain_net_56 ( chain_55 QN ) ( chain_56 SI ) + USE SIGNAL ;
    - chain_net_57 ( chain_56 QN ) ( chain_57 SI ) + USE SIGNAL ;
    - chain_net_58 ( chain_57 QN ) ( chain_58 SI ) + USE SIGNAL ;
    - chain_net_59 ( chain_58 QN ) ( chain_59 SI ) + USE SIGNAL ;
    - chain_net_60 ( chain_59 QN ) ( chain_60 SI ) + USE SIGNAL ;
    - chain_net_61 ( chain_60 QN ) ( chain_61 SI ) + USE SIGNAL ;
    - chain_net_62 ( chain_61 QN ) ( chain_62 SI ) + USE SIGNAL ;
    - chain_net_63 ( chain_62 QN ) ( chain_63 SI ) + USE SIGNAL ;
    - chain_net_64 ( chain_63 QN ) ( chain_64 SI ) + USE SIGNAL ;
    - chain_net_65 ( chain_64 QN ) ( chain_65 SI ) + USE SIGNAL ;
    - chain_net_66 ( chain_65 QN ) ( chain_66 SI ) + USE SIGNAL ;
    - chain_net_67 ( chain_66 QN ) ( chain_67 SI ) + USE SIGNAL ;
    - chain_net_68 ( chain_67 QN ) ( chain_68 SI ) + USE SIGNAL ;
    - chain_net_69 ( chain_68 QN ) ( chain_69 SI ) + USE SIGNAL ;
    - chain_net_70 ( chain_69 QN ) ( chain_70 SI ) + USE SIGNAL ;
    - chain_net_71 ( chain_70 QN ) ( chain_71 SI ) + USE SIGNAL ;
    - chain_net_72 ( chain_71 QN ) ( chain_72 SI ) + USE SIGNAL ;
    - chain_net_73 ( chain_72 QN ) ( chain_73 SI ) + USE SIGNAL ;
    - chain_net_74 ( chain_73 QN ) ( chain_74 SI ) + USE SIGNAL ;
    - chain_net_75 ( chain_74 QN ) ( chain_75 SI ) + USE SIGNAL ;
    - chain_net_76 ( chain_75 QN ) ( chain_76 SI ) + USE SIGNAL ;
    - chain_net_77 ( chain_76 QN ) ( chain_77 SI ) + USE SIGNAL ;
    - chain_net_78 ( chain_77 QN ) ( chain_78 SI ) + USE SIGNAL ;
    - chain_net_79 ( chain_78 QN ) ( chain_79 SI ) + USE SIGNAL ;
    - chain_net_80 ( chain_79 QN ) ( chain_80 SI ) + USE SIGNAL ;
    - chain_net_81 ( chain_80 QN ) ( chain_81 SI ) + USE SIGNAL ;
    - chain_net_82 ( chain_81 QN ) ( chain_82 SI ) + USE SIGNAL ;
    - chain_net_83 ( chain_82 QN ) ( chain_83 SI ) + USE SIGNAL ;
    - chain_net_84 ( chain_83 QN ) ( chain_84 SI ) + USE SIGNAL ;
    - chain_net_85 ( chain_84 QN ) ( chain_85 SI ) + USE SIGNAL ;
    - chain_net_86 ( chain_85 QN ) ( chain_86 SI ) + USE SIGNAL ;
    - chain_net_87 ( chain_86 QN ) ( chain_87 SI ) + USE SIGNAL ;
    - chain_net_88 ( chain_87 QN ) ( chain_88 SI ) + USE SIGNAL ;
    - chain_net_89 ( chain_88 QN ) ( chain_89 SI ) + USE SIGNAL ;
    - chain_net_90 ( chain_89 QN ) ( chain_90 SI ) + USE SIGNAL ;
    - chain_net_91 ( chain_90 QN ) ( chain_91 SI ) + USE SIGNAL ;
    - chain_net_92 ( chain_91 QN ) ( chain_92 SI ) + USE SIGNAL ;
    - chain_net_93 ( chain_92 QN ) ( chain_93 SI ) + USE SIGNAL ;
    - chain_net_94 ( chain_93 QN ) ( chain_94 SI ) + USE SIGNAL ;
    - chain_net_95 ( chain_94 QN ) ( chain_95 SI ) + USE SIGNAL ;
    - chain_net_96 ( chain_95 QN ) ( chain_96 SI ) + USE SIGNAL ;
    - chain_net_97 ( chain_96 QN ) ( chain_97 SI ) + USE SIGNAL ;
    - chain_net_98 ( chain_97 QN ) ( chain_98 SI ) + USE SIGNAL ;
    - chain_net_99 ( chain_98 QN ) ( chain_99 SI ) + USE SIGNAL ;
    - chain_net_100 ( chain_99 QN ) ( chain_100 SI ) + USE SIGNAL ;
    - chain_net_101 ( chain_100 QN ) ( chain_101 SI ) + USE SIGNAL ;
    - chain_net_102 ( chain_101 QN ) ( chain_102 SI ) + USE SIGNAL ;
    - chain_net_103 ( chain_102 QN ) ( chain_103 SI ) + USE SIGNAL ;
    - chain_net_104 ( chain_103 QN ) ( chain_104 SI ) + USE SIGNAL ;
    - chain_net_105 ( chain_104 QN ) ( chain_105 SI ) + USE SIGNAL ;
    - chain_net_106 ( chain_105 QN ) ( chain_106 SI ) + USE SIGNAL ;
    - chain_net_107 ( chain_106 QN ) ( chain_107 SI ) + USE SIGNAL ;
    - chain_net_108 ( chain_107 QN ) ( chain_108 SI ) + USE SIGNAL ;
    - chain_net_109 ( chain_108 QN ) ( chain_109 SI ) + USE SIGNAL ;
    - chain_net_110 ( chain_109 QN ) ( chain_110 SI ) + USE SIGNAL ;
    - chain_net_111 ( chain_110 QN ) ( chain_111 SI ) + USE SIGNAL ;
    - chain_net_112 ( chain_111 QN ) ( chain_112 SI ) + USE SIGNAL ;
    - chain_net_113 ( chain_112 QN ) ( chain_113 SI ) + USE SIGNAL ;
    - chain_net_114 ( chain_113 QN ) ( chain_114 SI ) + USE SIGNAL ;
    - chain_net_115 ( chain_114 QN ) ( chain_115 SI ) + USE SIGNAL ;
    - chain_net_116 ( chain_115 QN ) ( chain_116 SI ) + USE SIGNAL ;
    - chain_net_117 ( chain_116 QN ) ( chain_117 SI ) + USE SIGNAL ;
    - chain_net_118 ( chain_117 QN ) ( chain_118 SI ) + USE SIGNAL ;
    - chain_net_119 ( chain_118 QN ) ( chain_119 SI ) + USE SIGNAL ;
    - chain_net_120 ( chain_119 QN ) ( chain_120 SI ) + USE SIGNAL ;
    - chain_net_121 ( chain_120 QN ) ( chain_121 SI ) + USE SIGNAL ;
    - chain_net_122 ( chain_121 QN ) ( chain_122 SI ) + USE SIGNAL ;
    - chain_net_123 ( chain_122 QN ) ( chain_123 SI ) + USE SIGNAL ;
    - chain_net_124 ( chain_123 QN ) ( chain_124 SI ) + USE SIGNAL ;
    - chain_net_125 ( chain_124 QN ) ( chain_125 SI ) + USE SIGNAL ;
    - chain_net_126 ( chain_125 QN ) ( chain_126 SI ) + USE SIGNAL ;
    - chain_net_127 ( chain_126 QN ) ( chain_127 SI ) + USE SIGNAL ;
    - chain_net_128 ( chain_127 QN ) ( chain_128 SI ) + USE SIGNAL ;
    - chain_net_129 ( chain_128 QN ) ( chain_129 SI ) + USE SIGNAL ;
    - chain_net_130 ( chain_129 QN ) ( chain_130 SI ) + USE SIGNAL ;
    - chain_net_131 ( chain_130 QN ) ( chain_131 SI ) + USE SIGNAL ;
    - chain_net_132 ( chain_131 QN ) ( chain_132 SI ) + USE SIGNAL ;
    - chain_net_133 ( chain_132 QN ) ( chain_133 SI ) + USE SIGNAL ;
    - chain_net_134 ( chain_133 QN ) ( chain_134 SI ) + USE SIGNAL ;
    - chain_net_135 ( chain_134 QN ) ( chain_135 SI ) + USE SIGNAL ;
    - chain_net_136 ( chain_135 QN ) ( chain_136 SI ) + USE SIGNAL ;
    - chain_net_137 ( chain_136 QN ) ( chain_137 SI ) + USE SIGNAL ;
    - chain_net_138 ( chain_137 QN ) ( chain_138 SI ) + USE SIGNAL ;
    - chain_net_139 ( chain_138 QN ) ( chain_139 SI ) + USE SIGNAL ;
    - chain_net_140 ( chain_139 QN ) ( chain_140 SI ) + USE SIGNAL ;
    - chain_net_141 ( chain_140 QN ) ( chain_141 SI ) + USE SIGNAL ;
    - chain_net_142 ( chain_141 QN ) ( chain_142 SI ) + USE SIGNAL ;
    - chain_net_143 ( chain_142 QN ) ( chain_143 SI ) + USE SIGNAL ;
    - chain_net_144 ( chain_143 QN ) ( chain_144 SI ) + USE SIGNAL ;
    - chain_net_145 ( chain_144 QN ) ( chain_145 SI ) + USE SIGNAL ;
    - chain_net_146 ( chain_145 QN ) ( chain_146 SI ) + USE SIGNAL ;
    - chain_net_147 ( chain_146 QN ) ( chain_147 SI ) + USE SIGNAL ;
    - chain_net_148 ( chain_147 QN ) ( chain_148 SI ) + USE SIGNAL ;
    - chain_net_149 ( chain_148 QN ) ( chain_149 SI ) + USE SIGNAL ;
    - chain_net_150 ( chain_149 QN ) ( chain_150 SI ) + USE SIGNAL ;
    - chain_net_151 ( chain_150 QN ) ( chain_151 SI ) + USE SIGNAL ;
    - chain_net_152 ( chain_151 QN ) ( chain_152 SI ) + USE SIGNAL ;
    - chain_net_153 ( chain_152 QN ) ( chain_153 SI ) + USE SIGNAL ;
    - chain_net_154 ( chain_153 QN ) ( chain_154 SI ) + USE SIGNAL ;
    - chain_net_155 ( chain_154 QN ) ( chain_155 SI ) + USE SIGNAL ;
    - chain_net_156 ( chain_155 QN ) ( chain_156 SI ) + USE SIGNAL ;
    - chain_net_157 ( chain_156 QN ) ( chain_157 SI ) + USE SIGNAL ;
    - chain_net_158 ( chain_157 QN ) ( chain_158 SI ) + USE SIGNAL ;
    - chain_net_159 ( chain_158 QN ) ( chain_159 SI ) + USE SIGNAL ;
    - chain_net_160 ( chain_159 QN ) ( chain_160 SI ) + USE SIGNAL ;
    - chain_net_161 ( chain_160 QN ) ( chain_161 SI ) + USE SIGNAL ;
    - chain_net_162 ( chain_161 QN ) ( chain_162 SI ) + USE SIGNAL ;
    - chain_net_163 ( chain_162 QN ) ( chain_163 SI ) + USE SIGNAL ;
    - chain_net_164 ( chain_163 QN ) ( chain_164 SI ) + USE SIGNAL ;
    - chain_net_165 ( chain_164 QN ) ( chain_165 SI ) + USE SIGNAL ;
    - chain_net_166 ( chain_165 QN ) ( chain_166 SI ) + USE SIGNAL ;
    - chain_net_167 ( chain_166 QN ) ( chain_167 SI ) + USE SIGNAL ;
    - chain_net_168 ( chain_167 QN ) ( chain_168 SI ) + USE SIGNAL ;
    - chain_net_169 ( chain_168 QN ) ( chain_169 SI ) + USE SIGNAL ;
    - chain_net_170 ( chain_169 QN ) ( chain_170 SI ) + USE SIGNAL ;
    - chain_net_171 ( chain_170 QN ) ( chain_171 SI ) + USE SIGNAL ;
    - chain_net_172 ( chain_171 QN ) ( chain_172 SI ) + USE SIGNAL ;
    - chain_net_173 ( chain_172 QN ) ( chain_173 SI ) + USE SIGNAL ;
    - chain_net_174 ( chain_173 QN ) ( chain_174 SI ) + USE SIGNAL ;
    - chain_net_175 ( chain_174 QN ) ( chain_175 SI ) + USE SIGNAL ;
    - chain_net_176 ( chain_175 QN ) ( chain_176 SI ) + USE SIGNAL ;
    - chain_net_177 ( chain_176 QN ) ( chain_177 SI ) + USE SIGNAL ;
    - chain_net_178 ( chain_177 QN ) ( chain_178 SI ) + USE SIGNAL ;
    - chain_net_179 ( chain_178 QN ) ( chain_179 SI ) + USE SIGNAL ;
    - chain_net_180 ( chain_179 QN ) ( chain_180 SI ) + USE SIGNAL ;
    - chain_net_181 ( chain_180 QN ) ( chain_181 SI ) + USE SIGNAL ;
    - chain_net_182 ( chain_181 QN ) ( chain_182 SI ) + USE SIGNAL ;
    - chain_net_183 ( chain_182 QN ) ( chain_183 SI ) + USE SIGNAL ;
    - chain_net_184 ( chain_183 QN ) ( chain_184 SI ) + USE SIGNAL ;
    - chain_net_185 ( chain_184 QN ) ( chain_185 SI ) + USE SIGNAL ;
    - chain_net_186 ( chain_185 QN ) ( chain_186 SI ) + USE SIGNAL ;
    - chain_net_187 ( chain_186 QN ) ( chain_187 SI ) + USE SIGNAL ;
    - chain_net_188 ( chain_187 QN ) ( chain_188 SI ) + USE SIGNAL ;
    - chain_net_189 ( chain_188 QN ) ( chain_189 SI ) + USE SIGNAL ;
    - chain_net_190 ( chain_189 QN ) ( chain_190 SI ) + USE SIGNAL ;
    - chain_net_191 ( chain_190 QN ) ( chain_191 SI ) + USE SIGNAL ;
    - chain_net_192 ( chain_191 QN ) ( chain_192 SI ) + USE SIGNAL ;
    - chain_net_193 ( chain_192 QN ) ( chain_193 SI ) + USE SIGNAL ;
    - chain_net_194 ( chain_193 QN ) ( chain_194 SI ) + USE SIGNAL ;
    - chain_net_195 ( chain_194 QN ) ( chain_195 SI ) + USE SIGNAL ;
    - chain_net_196 ( chain_195 QN ) ( chain_196 SI ) + USE SIGNAL ;
    - chain_net_197 ( chain_196 QN ) ( chain_197 SI ) + USE SIGNAL ;
    - chain_net_198 ( chain_197 QN ) ( chain_198 SI ) + USE SIGNAL ;
    - chain_net_199 ( chain_198 QN ) ( chain_199 SI ) + USE SIGNAL ;
    - chain_net_200 ( chain_199 QN ) ( chain_200 SI ) + USE SIGNAL ;
    - chain_net_201 ( chain_200 QN ) ( chain_201 SI ) + USE SIGNAL ;
    - chain_net_202 ( chain_201 QN ) ( chain_202 SI ) + USE SIGNAL ;
    - chain_net_203 ( chain_202 QN ) ( chain_203 SI ) + USE SIGNAL ;
    - chain_net_204 ( chain_203 QN ) ( chain_204 SI ) + USE SIGNAL ;
    - chain_net_205 ( chain_204 QN ) ( chain_205 SI ) + USE SIGNAL ;
    - chain_net_206 ( chain_205 QN ) ( chain_206 SI ) + USE SIGNAL ;
    - chain_net_207 ( chain_206 QN ) ( chain_207 SI ) + USE SIGNAL ;
    - chain_net_208 ( chain_207 QN ) ( chain_208 SI ) + USE SIGNAL ;
    - chain_net_209 ( chain_208 QN ) ( chain_209 SI ) + USE SIGNAL ;
    - chain_net_210 ( chain_209 QN ) ( chain_210 SI ) + USE SIGNAL ;
    - chain_net_211 ( chain_210 QN ) ( chain_211 SI ) + USE SIGNAL ;
    - chain_net_212 ( chain_211 QN ) ( chain_212 SI ) + USE SIGNAL ;
    - chain_net_213 ( chain_212 QN ) ( chain_213 SI ) + USE SIGNAL ;
    - chain_net_214 ( chain_213 QN ) ( chain_214 SI ) + USE SIGNAL ;
    - chain_net_215 ( chain_214 QN ) ( chain_215 SI ) + USE SIGNAL ;
    - chain_net_216 ( chain_215 QN ) ( chain_216 SI ) + USE SIGNAL ;
    - chain_net_217 ( chain_216 QN ) ( chain_217 SI ) + USE SIGNAL ;
    - chain_net_218 ( chain_217 QN ) ( chain_218 SI ) + USE SIGNAL ;
    - chain_net_219 ( chain_218 QN ) ( chain_219 SI ) + USE SIGNAL ;
    - chain_net_220 ( chain_219 QN ) ( chain_220 SI ) + USE SIGNAL ;
    - chain_net_221 ( chain_220 QN ) ( chain_221 SI ) + USE SIGNAL ;
    - chain_net_222 ( chain_221 QN ) ( chain_222 SI ) + USE SIGNAL ;
    - chain_net_223 ( chain_222 QN ) ( chain_223 SI ) + USE SIGNAL ;
    - chain_net_224 ( chain_223 QN ) ( chain_224 SI ) + USE SIGNAL ;
    - chain_net_225 ( chain_224 QN ) ( chain_225 SI ) + USE SIGNAL ;
    - chain_net_226 ( chain_225 QN ) ( chain_226 SI ) + USE SIGNAL ;
    - chain_net_227 ( chain_226 QN ) ( chain_227 SI ) + USE SIGNAL ;
    - chain_net_228 ( chain_227 QN ) ( chain_228 SI ) + USE SIGNAL ;
    - chain_net_229 ( chain_228 QN ) ( chain_229 SI ) + USE SIGNAL ;
    - chain_net_230 ( chain_229 QN ) ( chain_230 SI ) + USE SIGNAL ;
    - chain_net_231 ( chain_230 QN ) ( chain_231 SI ) + USE SIGNAL ;
    - chain_net_232 ( chain_231 QN ) ( chain_232 SI ) + USE SIGNAL ;
    - chain_net_233 ( chain_232 QN ) ( chain_233 SI ) + USE SIGNAL ;
    - chain_net_234 ( chain_233 QN ) ( chain_234 SI ) + USE SIGNAL ;
    - chain_net_235 ( chain_234 QN ) ( chain_235 SI ) + USE SIGNAL ;
    - chain_net_236 ( chain_235 QN ) ( chain_236 SI ) + USE SIGNAL ;
    - chain_net_237 ( chain_236 QN ) ( chain_237 SI ) + USE SIGNAL ;
    - chain_net_238 ( chain_237 QN ) ( chain_238 SI ) + USE SIGNAL ;
    - chain_net_239 ( chain_238 QN ) ( chain_239 SI ) + USE SIGNAL ;
    - chain_net_240 ( chain_239 QN ) ( chain_240 SI ) + USE SIGNAL ;
    - chain_net_241 ( chain_240 QN ) ( chain_241 SI ) + USE SIGNAL ;
    - chain_net_242 ( chain_241 QN ) ( chain_242 SI ) + USE SIGNAL ;
    - chain_net_243 ( chain_242 QN ) ( chain_243 SI ) + USE SIGNAL ;
    - chain_net_244 ( chain_243 QN ) ( chain_244 SI ) + USE SIGNAL ;
    - chain_net_245 ( chain_244 QN ) ( chain_245 SI ) + USE SIGNAL ;
    - chain_net_246 ( chain_245 QN ) ( chain_246 SI ) + USE SIGNAL ;
    - chain_net_247 ( chain_246 QN ) ( chain_247 SI ) + USE SIGNAL ;
    - chain_net_248 ( chain_247 QN ) ( chain_248 SI ) + USE SIGNAL ;
    - chain_net_249 ( chain_248 QN ) ( chain_249 SI ) + USE SIGNAL ;
    - chain_net_250 ( chain_249 QN ) ( chain_250 SI ) + USE SIGNAL ;
    - chain_net_251 ( chain_250 QN ) ( chain_251 SI ) + USE SIGNAL ;
    - chain_net_252 ( chain_251 QN ) ( chain_252 SI ) + USE SIGNAL ;
    - chain_net_253 ( chain_252 QN ) ( chain_253 SI ) + USE SIGNAL ;
    - chain_net_254 ( chain_253 QN ) ( chain_254 SI ) + USE SIGNAL ;
    - chain_net_255 ( chain_254 QN ) ( chain_255 SI ) + USE SIGNAL ;
    - chain_net_256 ( chain_255 QN ) ( chain_256 SI ) + USE SIGNAL ;
    - chain_net_257 ( chain_256 QN ) ( chain_257 SI ) + USE SIGNAL ;
    - chain_net_258 ( chain_257 QN ) ( chain_258 SI ) + USE SIGNAL ;
    - chain_net_259 ( chain_258 QN ) ( chain_259 SI ) + USE SIGNAL ;
    - chain_net_260 ( chain_259 QN ) ( chain_260 SI ) + USE SIGNAL ;
    - chain_net_261 ( chain_260 QN ) ( chain_261 SI ) + USE SIGNAL ;
    - chain_net_262 ( chain_261 QN ) ( chain_262 SI ) + USE SIGNAL ;
    - chain_net_263 ( chain_262 QN ) ( chain_263 SI ) + USE SIGNAL ;
    - chain_net_264 ( chain_263 QN ) ( chain_264 SI ) + USE SIGNAL ;
    - chain_net_265 ( chain_264 QN ) ( chain_265 SI ) + USE SIGNAL ;
    - chain_net_266 ( chain_265 QN ) ( chain_266 SI ) + USE SIGNAL ;
    - chain_net_267 ( chain_266 QN ) ( chain_267 SI ) + USE SIGNAL ;
    - chain_net_268 ( chain_267 QN ) ( chain_268 SI ) + USE SIGNAL ;
    - chain_net_269 ( chain_268 QN ) ( chain_269 SI ) + USE SIGNAL ;
    - chain_net_270 ( chain_269 QN ) ( chain_270 SI ) + USE SIGNAL ;
    - chain_net_271 ( chain_270 QN ) ( chain_271 SI ) + USE SIGNAL ;
    - chain_net_272 ( chain_271 QN ) ( chain_272 SI ) + USE SIGNAL ;
    - chain_net_273 ( chain_272 QN ) ( chain_273 SI ) + USE SIGNAL ;
    - chain_net_274 ( chain_273 QN ) ( chain_274 SI ) + USE SIGNAL ;
    - chain_net_275 ( chain_274 QN ) ( chain_275 SI ) + USE SIGNAL ;
    - chain_net_276 ( chain_275 QN ) ( chain_276 SI ) + USE SIGNAL ;
    - chain_net_277 ( chain_276 QN ) ( chain_277 SI ) + USE SIGNAL ;
    - chain_net_278 ( chain_277 QN ) ( chain_278 SI ) + USE SIGNAL ;
    - chain_net_279 ( chain_278 QN ) ( chain_279 SI ) + USE SIGNAL ;
    - chain_net_280 ( chain_279 QN ) ( chain_280 SI ) + USE SIGNAL ;
    - chain_net_281 ( chain_280 QN ) ( chain_281 SI ) + USE SIGNAL ;
    - chain_net_282 ( chain_281 QN ) ( chain_282 SI ) + USE SIGNAL ;
    - chain_net_283 ( chain_282 QN ) ( chain_283 SI ) + USE SIGNAL ;
    - chain_net_284 ( chain_283 QN ) ( chain_284 SI ) + USE SIGNAL ;
    - chain_net_285 ( chain_284 QN ) ( chain_285 SI ) + USE SIGNAL ;
    - chain_net_286 ( chain_285 QN ) ( chain_286 SI ) + USE SIGNAL ;
    - chain_net_287 ( chain_286 QN ) ( chain_287 SI ) + USE SIGNAL ;
    - chain_net_288 ( chain_287 QN ) ( chain_288 SI ) + USE SIGNAL ;
    - chain_net_289 ( chain_288 QN ) ( chain_289 SI ) + USE SIGNAL ;
    - chain_net_290 ( chain_289 QN ) ( chain_290 SI ) + USE SIGNAL ;
    - chain_net_291 ( chain_290 QN ) ( chain_291 SI ) + USE SIGNAL ;
    - chain_net_292 ( chain_291 QN ) ( chain_292 SI ) + USE SIGNAL ;
    - chain_net_293 ( chain_292 QN ) ( chain_293 SI ) + USE SIGNAL ;
    - chain_net_294 ( chain_293 QN ) ( chain_294 SI ) + USE SIGNAL ;
    - chain_net_295 ( chain_294 QN ) ( chain_295 SI ) + USE SIGNAL ;
    - chain_net_296 ( chain_295 QN ) ( chain_296 SI ) + USE SIGNAL ;
    - chain_net_297 ( chain_296 QN ) ( chain_297 SI ) + USE SIGNAL ;
    - chain_net_298 ( chain_297 QN ) ( chain_298 SI ) + USE SIGNAL ;
    - chain_net_299 ( chain_298 QN ) ( chain_299 SI ) + USE SIGNAL ;
    - chain_net_300 ( chain_299 QN ) ( chain_300 SI ) + USE SIGNAL ;
    - chain_net_301 ( chain_300 QN ) ( chain_301 SI ) + USE SIGNAL ;
    - clk ( PIN clk ) ( chain_0 CLK ) ( chain_1 CLK ) ( chain_2 CLK ) ( chain_3 CLK ) ( chain_4 CLK ) ( chain_5 CLK ) ( chain_6 CLK ) ( chain_7 CLK ) ( chain_8 CLK ) ( chain_9 CLK ) ( chain_10 CLK ) ( chain_11 CLK ) ( chain_12 CLK ) ( chain_13 CLK ) ( chain_14 CLK ) ( chain_15 CLK ) ( chain_16 CLK ) ( chain_17 CLK ) ( chain_18 CLK ) ( chain_19 CLK ) ( chain_20 CLK ) ( chain_21 CLK ) ( chain_22 CLK ) ( chain_23 CLK ) ( chain_24 CLK ) ( chain_25 CLK ) ( chain_26 CLK ) ( chain_27 CLK ) ( chain_28 CLK ) ( chain_29 CLK ) ( chain_30 CLK ) ( chain_31 CLK ) ( chain_32 CLK ) ( chain_33 CLK ) ( chain_34 CLK ) ( chain_35 CLK ) ( chain_36 CLK ) ( chain_37 CLK ) ( chain_38 CLK ) ( chain_39 CLK ) ( chain_40 CLK ) ( chain_41 CLK ) ( chain_42 CLK ) ( chain_43 CLK ) ( chain_44 CLK ) ( chain_45 CLK ) ( chain_46 CLK ) ( chain_47 CLK ) ( chain_48 CLK ) ( chain_49 CLK ) ( chain_50 CLK ) ( chain_51 CLK ) ( chain_52 CLK ) ( chain_53 CLK ) ( chain_54 CLK ) ( chain_55 CLK ) ( chain_56 CLK ) ( chain_57 CLK ) ( chain_58 CLK ) ( chain_59 CLK ) ( chain_60 CLK ) ( chain_61 CLK ) ( chain_62 CLK ) ( chain_63 CLK ) ( chain_64 CLK ) ( chain_65 CLK ) ( chain_66 CLK ) ( chain_67 CLK ) ( chain_68 CLK ) ( chain_69 CLK ) ( chain_70 CLK ) ( chain_71 CLK ) ( chain_72 CLK ) ( chain_73 CLK ) ( chain_74 CLK ) ( chain_75 CLK ) ( chain_76 CLK ) ( chain_77 CLK ) ( chain_78 CLK ) ( chain_79 CLK ) ( chain_80 CLK ) ( chain_81 CLK ) ( chain_82 CLK ) ( chain_83 CLK ) ( chain_84 CLK ) ( chain_85 CLK ) ( chain_86 CLK ) ( chain_87 CLK ) ( chain_88 CLK ) ( chain_89 CLK ) ( chain_90 CLK ) ( chain_91 CLK ) ( chain_92 CLK ) ( chain_93 CLK ) ( chain_94 CLK ) ( chain_95 CLK ) ( chain_96 CLK ) ( chain_97 CLK ) ( chain_98 CLK ) ( chain_99 CLK ) ( chain_100 CLK ) ( chain_101 CLK ) ( chain_102 CLK ) ( chain_103 CLK ) ( chain_104 CLK ) ( chain_105 CLK ) ( chain_106 CLK ) ( chain_107 CLK ) ( chain_108 CLK ) ( chain_109 CLK ) ( chain_110 CLK ) ( chain_111 CLK ) ( chain_112 CLK ) ( chain_113 CLK ) ( chain_114 CLK ) ( chain_115 CLK ) ( chain_116 CLK ) ( chain_117 CLK ) ( chain_118 CLK ) ( chain_119 CLK ) ( chain_120 CLK ) ( chain_121 CLK ) ( chain_122 CLK ) ( chain_123 CLK ) ( chain_124 CLK ) ( chain_125 CLK ) ( chain_126 CLK ) ( chain_127 CLK ) ( chain_128 CLK ) ( chain_129 CLK ) ( chain_130 CLK ) ( chain_131 CLK ) ( chain_132 CLK ) ( chain_133 CLK ) ( chain_134 CLK ) ( chain_135 CLK ) ( chain_136 CLK ) ( chain_137 CLK ) ( chain_138 CLK ) ( chain_139 CLK ) ( chain_140 CLK ) ( chain_141 CLK ) ( chain_142 CLK ) ( chain_143 CLK ) ( chain_144 CLK ) ( chain_145 CLK ) ( chain_146 CLK ) ( chain_147 CLK ) ( chain_148 CLK ) ( chain_149 CLK ) ( chain_150 CLK ) ( u_reset.u_sync.stage2 CLK ) ( u_reset.u_sync.stage1 CLK ) ( fork_a CLK ) ( fork_b CLK ) ( fork_c CLK ) + USE SIGNAL ;
    - pclk ( PIN pclk ) ( chain_151 CLK ) ( chain_152 CLK ) ( chain_153 CLK ) ( chain_154 CLK ) ( chain_155 CLK ) ( chain_156 CLK ) ( chain_157 CLK ) ( chain_158 CLK ) ( chain_159 CLK ) ( chain_160 CLK ) ( chain_161 CLK ) ( chain_162 CLK ) ( chain_163 CLK ) ( chain_164 CLK ) ( chain_165 CLK ) ( chain_166 CLK ) ( chain_167 CLK ) ( chain_168 CLK ) ( chain_169 CLK ) ( chain_170 CLK ) ( chain_171 CLK ) ( chain_172 CLK ) ( chain_173 CLK ) ( chain_174 CLK ) ( chain_175 CLK ) ( chain_176 CLK ) ( chain_177 CLK ) ( chain_178 CLK ) ( chain_179 CLK ) ( chain_180 CLK ) ( chain_181 CLK ) ( chain_182 CLK ) ( chain_183 CLK ) ( chain_184 CLK ) ( chain_185 CLK ) ( chain_186 CLK ) ( chain_187 CLK ) ( chain_188 CLK ) ( chain_189 CLK ) ( chain_190 CLK ) ( chain_191 CLK ) ( chain_192 CLK ) ( chain_193 CLK ) ( chain_194 CLK ) ( chain_195 CLK ) ( chain_196 CLK ) ( chain_197 CLK ) ( chain_198 CLK ) ( chain_199 CLK ) ( chain_200 CLK ) ( chain_201 CLK ) ( chain_202 CLK ) ( chain_203 CLK ) ( chain_204 CLK ) ( chain_205 CLK ) ( chain_206 CLK ) ( chain_207 CLK ) ( chain_208 CLK ) ( chain_209 CLK ) ( chain_210 CLK ) ( chain_211 CLK ) ( chain_212 CLK ) ( chain_213 CLK ) ( chain_214 CLK ) ( chain_215 CLK ) ( chain_216 CLK ) ( chain_217 CLK ) ( chain_218 CLK ) ( chain_219 CLK ) ( chain_220 CLK ) ( chain_221 CLK ) ( chain_222 CLK ) ( chain_223 CLK ) ( chain_224 CLK ) ( chain_225 CLK ) ( chain_226 CLK ) ( chain_227 CLK ) ( chain_228 CLK ) ( chain_229 CLK ) ( chain_230 CLK ) ( chain_231 CLK ) ( chain_232 CLK ) ( chain_233 CLK ) ( chain_234 CLK ) ( chain_235 CLK ) ( chain_236 CLK ) ( chain_237 CLK ) ( chain_238 CLK ) ( chain_239 CLK ) ( chain_240 CLK ) ( chain_241 CLK ) ( chain_242 CLK ) ( chain_243 CLK ) ( chain_244 CLK ) ( chain_245 CLK ) ( chain_246 CLK ) ( chain_247 CLK ) ( chain_248 CLK ) ( chain_249 CLK ) ( chain_250 CLK ) ( chain_251 CLK ) ( chain_252 CLK ) ( chain_253 CLK ) ( chain_254 CLK ) ( chain_255 CLK ) ( chain_256 CLK ) ( chain_257 CLK ) ( chain_258 CLK ) ( chain_259 CLK ) ( chain_260 CLK ) ( chain_261 CLK ) ( chain_262 CLK ) ( chain_263 CLK ) ( chain_264 CLK ) ( chain_265 CLK ) ( chain_266 CLK ) ( chain_267 CLK ) ( chain_268 CLK ) ( chain_269 CLK ) ( chain_270 CLK ) ( chain_271 CLK ) ( chain_272 CLK ) ( chain_273 CLK ) ( chain_274 CLK ) ( chain_275 CLK ) ( chain_276 CLK ) ( chain_277 CLK ) ( chain_278 CLK ) ( chain_279 CLK ) ( chain_280 CLK ) ( chain_281 CLK ) ( chain_282 CLK ) ( chain_283 CLK ) ( chain_284 CLK ) ( chain_285 CLK ) ( chain_286 CLK ) ( chain_287 CLK ) ( chain_288 CLK ) ( chain_289 CLK ) ( chain_290 CLK ) ( chain_291 CLK ) ( chain_292 CLK ) ( chain_293 CLK ) ( chain_294 CLK ) ( chain_295 CLK ) ( chain_296 CLK ) ( chain_297 CLK ) ( chain_298 CLK ) ( chain_299 CLK ) ( chain_300 CLK ) ( chain_301 CLK ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_reset.u_sync.stage2 SI ) + USE SIGNAL ;
    - sync_link_0 ( u_reset.u_sync.stage2 QN ) ( link_inverter A ) + USE SIGNAL ;
    - sync_link_1 ( link_inverter Y ) ( u_reset.u_sync.stage1 SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_reset.u_sync.stage1 QN ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( fork_a SI ) + USE SIGNAL ;
    - fork_link ( fork_a QN ) ( fork_b SI ) ( fork_c SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) + USE SIGNAL ;
END NETS
END DESIGN
