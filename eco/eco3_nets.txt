# Nets of ECO 3 on the layout of 1.2, written by the trunk spacing rule of eco/eco3.mk
# (scripts/check_trunk_spacing.py and scripts/trunk_taper_restore.py). beside: a signal
# net inside a clock trunk's rule spacing, routed again. taper: a clock trunk net whose
# segments not tapered at 1.0 go back on the rule, with its wires kept.
_002753_ beside
_008593_ beside
_008641_ beside
_008821_ beside
_008822_ beside
_008835_ beside
_008850_ beside
_008856_ beside
_008898_ beside
_008910_ beside
_008954_ beside
_008998_ beside
_009021_ beside
_009032_ beside
_009059_ beside
_009164_ beside
_009199_ beside
_009244_ beside
_009259_ beside
_009271_ beside
_009274_ beside
_009283_ beside
_009315_ beside
_009530_ beside
_009590_ beside
_009593_ beside
_009644_ beside
_009657_ beside
_009658_ beside
_009680_ beside
_009701_ beside
_009758_ beside
_010772_ beside
_010876_ taper
_010936_ beside
_011035_ beside
_011048_ beside
_011061_ beside
_011062_ beside
_011063_ beside
_011080_ beside
_011089_ beside
_011249_ beside
_011251_ beside
_011442_ beside
_011530_ beside
_011733_ beside
_011760_ beside
_011772_ beside
_012778_ beside
_013013_ beside
_013023_ beside
_013028_ beside
_013041_ beside
_013050_ beside
_013058_ beside
_013070_ beside
_013077_ beside
_013091_ beside
_013094_ beside
_013098_ beside
_013120_ beside
_013122_ beside
_013124_ beside
_013127_ beside
_013134_ beside
_013143_ beside
_013172_ beside
_013532_ beside
_013539_ beside
_013805_ beside
_013813_ beside
_013888_ beside
_013892_ beside
_013894_ beside
_013903_ beside
_013906_ beside
_013907_ beside
_013922_ beside
_013925_ beside
_013926_ beside
_013955_ beside
_013963_ beside
_013965_ beside
_013974_ beside
_013979_ beside
_014057_ beside
_014477_ beside
_014483_ beside
_014489_ beside
_014492_ beside
_016902_ beside
_016922_ beside
_016970_ beside
_017143_ beside
_017220_ beside
_017301_ beside
_017307_ beside
_017311_ beside
_019040_ beside
_019042_ beside
_019626_ beside
_019639_ beside
_020796_ beside
_021442_ beside
_021523_ beside
_021546_ beside
_021672_ beside
_021801_ beside
_021802_ beside
_021834_ beside
_022010_ beside
_022879_ beside
_023323_ beside
_023354_ beside
_027276_ beside
_027406_ beside
_027440_ beside
_027441_ beside
_027444_ beside
_027487_ beside
_027488_ beside
_027962_ beside
_028050_ beside
_028290_ beside
_028401_ beside
_028574_ beside
_028686_ beside
_028895_ beside
_028901_ beside
_028920_ beside
_029008_ beside
_029021_ beside
_029022_ beside
_029229_ beside
_029243_ beside
_029327_ beside
_031065_ beside
_031091_ beside
_031148_ beside
_033426_ beside
_033971_ beside
_033972_ beside
_033973_ beside
_034036_ beside
_034085_ beside
_034135_ beside
_034276_ beside
_034635_ beside
_034948_ beside
_035030_ beside
_035114_ beside
_035129_ beside
_035130_ beside
_035134_ beside
_035215_ beside
_035698_ beside
_035788_ beside
_035789_ beside
_035964_ beside
_036008_ beside
_036206_ beside
_036370_ beside
_036397_ beside
_036705_ beside
_036853_ beside
_036856_ beside
_037228_ beside
_037451_ beside
_037568_ beside
_037686_ beside
_037688_ beside
_037753_ beside
_037754_ beside
_038019_ beside
_038025_ beside
_038047_ beside
_038054_ beside
_038109_ beside
_039367_ beside
_039459_ beside
_039677_ beside
_039726_ beside
_039731_ beside
_039791_ beside
_040135_ beside
_040185_ beside
_040187_ beside
_040969_ beside
_040989_ beside
_041097_ beside
_041109_ beside
_041170_ beside
_041179_ beside
_041429_ beside
_043989_ beside
_044193_ beside
_044699_ beside
_044719_ beside
_045199_ beside
_045383_ beside
_045454_ beside
_046589_ beside
_046769_ beside
_046802_ beside
_048718_ beside
_049129_ beside
_050547_ beside
_051323_ beside
_051747_ beside
_051838_ beside
_051925_ beside
_052189_ beside
_052841_ beside
_053260_ beside
_054445_ beside
_054651_ beside
_055282_ beside
_055829_ beside
_055960_ beside
_056029_ beside
_056084_ beside
_056141_ beside
_056595_ beside
_056764_ beside
_057264_ beside
_057484_ beside
_057875_ beside
_057935_ beside
_058129_ beside
_058865_ beside
_058881_ beside
_058924_ beside
_059334_ beside
_059477_ beside
_059478_ beside
_059661_ beside
_059680_ beside
_059681_ beside
_059685_ beside
clknet_0__010877_ taper
clknet_0_clk taper
clknet_2_0_0__010877_ taper
clknet_2_0_0_clk taper
clknet_2_1_0_clk taper
clknet_2_2_0_clk taper
clknet_3_0_0_clk taper
clknet_3_1__f__010877_ taper
clknet_3_2_0_clk taper
clknet_3_3_0_clk taper
clknet_3_4_0_clk taper
clknet_3_6_0_clk taper
clknet_3_7_0_clk taper
clknet_6_0__f_clk taper
clknet_6_10__f_clk taper
clknet_6_11__f_clk taper
clknet_6_12__f_clk taper
clknet_6_13__f_clk taper
clknet_6_14__f_clk taper
clknet_6_16__f_clk taper
clknet_6_17__f_clk taper
clknet_6_18__f_clk taper
clknet_6_19__f_clk taper
clknet_6_1__f_clk taper
clknet_6_20__f_clk taper
clknet_6_23__f_clk taper
clknet_6_24__f_clk taper
clknet_6_25__f_clk taper
clknet_6_28__f_clk taper
clknet_6_29__f_clk taper
clknet_6_2__f_clk taper
clknet_6_30_0_clk taper
clknet_6_32__f_clk taper
clknet_6_3__f_clk taper
clknet_6_42__f_clk taper
clknet_6_44__f_clk taper
clknet_6_45__f_clk taper
clknet_6_46__f_clk taper
clknet_6_47__f_clk taper
clknet_6_48__f_clk taper
clknet_6_49__f_clk taper
clknet_6_4__f_clk taper
clknet_6_50__f_clk taper
clknet_6_51__f_clk taper
clknet_6_52__f_clk taper
clknet_6_53__f_clk taper
clknet_6_54__f_clk taper
clknet_6_55__f_clk taper
clknet_6_56__f_clk taper
clknet_6_57__f_clk taper
clknet_6_7__f_clk taper
clknet_6_9__f_clk taper
clknet_7_3__f_clk taper
clknet_7_4__f_clk taper
clknet_leaf_0_clk taper
eco1_net_100 beside
eco1_net_102 beside
eco1_net_1063 beside
eco1_net_1104 beside
eco1_net_113 beside
eco1_net_1147 beside
eco1_net_1154 beside
eco1_net_116 beside
eco1_net_1170 beside
eco1_net_12 beside
eco1_net_1222 beside
eco1_net_1227 beside
eco1_net_123 beside
eco1_net_1270 beside
eco1_net_1295 beside
eco1_net_130 beside
eco1_net_1303 beside
eco1_net_1306 beside
eco1_net_1316 beside
eco1_net_1342 beside
eco1_net_1388 beside
eco1_net_1403 beside
eco1_net_1406 beside
eco1_net_143 beside
eco1_net_1436 beside
eco1_net_1476 beside
eco1_net_1482 beside
eco1_net_1483 beside
eco1_net_1484 beside
eco1_net_1493 beside
eco1_net_1529 beside
eco1_net_1533 beside
eco1_net_1558 beside
eco1_net_1560 beside
eco1_net_1581 beside
eco1_net_1586 beside
eco1_net_1602 beside
eco1_net_1615 beside
eco1_net_1624 beside
eco1_net_166 beside
eco1_net_1668 beside
eco1_net_1674 beside
eco1_net_1722 beside
eco1_net_1744 beside
eco1_net_1790 beside
eco1_net_18 beside
eco1_net_1809 beside
eco1_net_1815 beside
eco1_net_1829 beside
eco1_net_1830 beside
eco1_net_1833 beside
eco1_net_1853 beside
eco1_net_186 beside
eco1_net_1861 beside
eco1_net_1880 beside
eco1_net_1881 beside
eco1_net_19 beside
eco1_net_1912 beside
eco1_net_1933 beside
eco1_net_1945 beside
eco1_net_2013 beside
eco1_net_2023 beside
eco1_net_2032 beside
eco1_net_2076 beside
eco1_net_2128 beside
eco1_net_2131 beside
eco1_net_2133 beside
eco1_net_2157 beside
eco1_net_2185 beside
eco1_net_2235 beside
eco1_net_2356 beside
eco1_net_240 beside
eco1_net_2431 beside
eco1_net_2450 beside
eco1_net_2493 beside
eco1_net_2500 beside
eco1_net_253 beside
eco1_net_2541 beside
eco1_net_2573 beside
eco1_net_267 beside
eco1_net_2675 beside
eco1_net_268 beside
eco1_net_2683 beside
eco1_net_2685 beside
eco1_net_2701 beside
eco1_net_2755 beside
eco1_net_2757 beside
eco1_net_2827 beside
eco1_net_2843 beside
eco1_net_2847 beside
eco1_net_2861 beside
eco1_net_2862 beside
eco1_net_2896 beside
eco1_net_2911 beside
eco1_net_2930 beside
eco1_net_2935 beside
eco1_net_2947 beside
eco1_net_2951 beside
eco1_net_2982 beside
eco1_net_2986 beside
eco1_net_2995 beside
eco1_net_3002 beside
eco1_net_3006 beside
eco1_net_3007 beside
eco1_net_3015 beside
eco1_net_3024 beside
eco1_net_3028 beside
eco1_net_3033 beside
eco1_net_3052 beside
eco1_net_3055 beside
eco1_net_3074 beside
eco1_net_33 beside
eco1_net_337 beside
eco1_net_360 beside
eco1_net_366 beside
eco1_net_377 beside
eco1_net_378 beside
eco1_net_38 beside
eco1_net_393 beside
eco1_net_408 beside
eco1_net_413 beside
eco1_net_418 beside
eco1_net_420 beside
eco1_net_423 beside
eco1_net_432 beside
eco1_net_433 beside
eco1_net_434 beside
eco1_net_460 beside
eco1_net_507 beside
eco1_net_51 beside
eco1_net_544 beside
eco1_net_552 beside
eco1_net_561 beside
eco1_net_577 beside
eco1_net_602 beside
eco1_net_638 beside
eco1_net_64 beside
eco1_net_654 beside
eco1_net_681 beside
eco1_net_698 beside
eco1_net_745 beside
eco1_net_751 beside
eco1_net_758 beside
eco1_net_78 beside
eco1_net_814 beside
eco1_net_819 beside
eco1_net_846 beside
eco1_net_88 beside
eco1_net_90 beside
eco1_net_917 beside
eco1_net_932 beside
eco1_net_937 beside
eco1_net_968 beside
eco1_net_980 beside
eco1_net_990 beside
net1035 beside
net1054 beside
net1066 beside
net1101 beside
net1120 beside
net1122 beside
net1148 beside
net1152 beside
net1167 beside
net1174 beside
net12088 beside
net1210 beside
net12118 beside
net12126 beside
net12133 beside
net12134 beside
net12142 beside
net12145 beside
net12157 beside
net1221 beside
net1225 beside
net1255 beside
net1274 beside
net1297 beside
net13218 beside
net13221 beside
net13223 beside
net13224 beside
net13228 beside
net13236 beside
net13237 beside
net13240 beside
net13241 beside
net13243 beside
net13245 beside
net13251 beside
net13254 beside
net13261 beside
net13266 beside
net13269 beside
net13270 beside
net13277 beside
net13278 beside
net13280 beside
net13281 beside
net13282 beside
net13290 beside
net13292 beside
net13293 beside
net13305 beside
net13325 beside
net13327 beside
net13328 beside
net13339 beside
net13342 beside
net13351 beside
net13352 beside
net13353 beside
net13354 beside
net13361 beside
net13366 beside
net13368 beside
net13369 beside
net13372 beside
net13373 beside
net13374 beside
net13375 beside
net13379 beside
net13394 beside
net13399 beside
net13401 beside
net13403 beside
net13408 beside
net13418 beside
net13425 beside
net13428 beside
net13439 beside
net13445 beside
net13454 beside
net13456 beside
net13490 beside
net13491 beside
net13493 beside
net13498 beside
net13499 beside
net13503 beside
net13521 beside
net13529 beside
net13530 beside
net13532 beside
net13533 beside
net13534 beside
net13541 beside
net13544 beside
net13554 beside
net13558 beside
net13564 beside
net13568 beside
net13571 beside
net13581 beside
net13598 beside
net13599 beside
net13611 beside
net13613 beside
net13615 beside
net13617 beside
net13641 beside
net13676 beside
net13687 beside
net13688 beside
net13691 beside
net13748 beside
net1377 beside
net13779 beside
net13782 beside
net13787 beside
net13803 beside
net13806 beside
net13823 beside
net13856 beside
net13887 beside
net13892 beside
net13911 beside
net13922 beside
net13927 beside
net13932 beside
net13934 beside
net13935 beside
net13944 beside
net13960 beside
net13964 beside
net13965 beside
net13967 beside
net13977 beside
net13988 beside
net13992 beside
net14002 beside
net14020 beside
net1422 beside
net1440 beside
net1447 beside
net1448 beside
net1454 beside
net1471 beside
net1488 beside
net1491 beside
net1498 beside
net1500 beside
net1552 beside
net1556 beside
net1563 beside
net1580 beside
net1582 beside
net1588 beside
net1594 beside
net1601 beside
net1630 beside
net1930 beside
net1954 beside
net1964 beside
net2010 beside
net2036 beside
net2078 beside
net21 beside
net2107 beside
net2111 beside
net2311 beside
net2665 beside
net2677 beside
net2681 beside
net2718 beside
net2839 beside
net2891 beside
net2907 beside
net2928 beside
net2933 beside
net2941 beside
net2971 beside
net2972 beside
net3287 beside
net3348 beside
net3352 beside
net337 beside
net3375 beside
net3415 beside
net3433 beside
net3479 beside
net3529 beside
net3574 beside
net3580 beside
net3613 beside
net3637 beside
net3638 beside
net3651 beside
net3654 beside
net37 beside
net3710 beside
net3766 beside
net3804 beside
net3812 beside
net3813 beside
net3858 beside
net3987 beside
net4001 beside
net4016 beside
net4686 beside
net4691 beside
net4798 beside
net5046 beside
net5060 beside
net5241 beside
net5262 beside
net5268 beside
net5415 beside
net5464 beside
net5472 beside
net5480 beside
net5633 beside
net5714 beside
net5722 beside
net6711 beside
net6715 beside
net6720 beside
net6783 beside
net6800 beside
net6813 beside
net6843 beside
net6852 beside
net6885 beside
net6896 beside
net6937 beside
net6953 beside
net6970 beside
net7083 beside
net7087 beside
net7153 beside
net7347 beside
net7356 beside
net788 beside
net8396 beside
net8397 beside
net8475 beside
