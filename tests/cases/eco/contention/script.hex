0100004000000000
020001000000000d
02000101fff5445c
0200010203e1e302
0200010310adc11b
0200010410000000
020001100000001b
02000111000d722a
020001121da59bfb
0200011322170480
0200011410000000
0200012000000004
02000121fffb7645
02000122a58f0e83
020001231226680a
0200012410000000
0200013000000019
0200013100021b4e
02000132ac335639
02000133049f5434
0200013410000000
0200014000000018
02000141000077c8
020001423966eac8
020001432f649c58
0200014410000000
0200015000000006
020001510004e8f8
020001520657b049
0200015323d5bae9
0200015410000000
020001600000001e
02000161fff08925
0200016273888bf5
020001633f470103
0200016410000000
0200017000000007
020001710003c39f
02000172c0aefd67
020001731b184018
0200017410000000
0100031400000000
02000001000000ff
010005d400000000
0400000900000000
0400000900000000
0400000900000000
0400000900000000
0400000900000000
0400000900000000
0400000900000000
0400000900000000
0400000900000000
0400000900000000
010006ce00000000
03000008000005a0
0100070e00000000
0300000900000700
0100084e00000000
0200000900000000
0100088e00000000
0300000900000100
01000d1400000000
02000001000000bd
0100124e00000000
0200000800000000
0100128e00000000
0200000900000000
0100144e00000000
0300000800000400
0100148e00000000
03000009000003c0
0100176800000000
0200000700000010
0300000700000010
03000330fffffdf8
0300033100000565
03000332fffffe12
03000333000004af
03000334fffffe04
03000335000003b1
03000336fffffe08
03000337000004bb
03000338fffffd80
03000339000004d3
0300033afffffd60
0300033b000003fb
0300033cfffffe36
0300033d00000579
0300033efffffe38
0300033f00000611
01001bca00000000
03000330fffffdf8
0300033100000565
03000332fffffe12
03000333000004af
03000334fffffe04
03000335000003b1
03000336fffffe08
03000337000004bb
03000338fffffd80
03000339000004d3
0300033afffffd60
0300033b000003fb
0300033cfffffe36
0300033d00000579
0300033efffffe38
0300033f00000611
010020d800000000
0200000700000005
0300000700000005
03000370fffff9a4
03000371fffffda8
03000372fffffa40
03000373fffffec2
03000374fffffae6
03000375fffffe9a
03000376fffffb96
03000377ffffff02
03000378fffffaac
03000379fffffee4
0300037afffffbbe
0300037b00000020
0300037cfffffc10
0300037d00000124
0300037efffffbb6
0300037f000000c8
0200000100000000
010026d800000000
03000108be8e4f54
0300010933a86a37
0300010a2e96435d
0300010b0007ffff
0300010cfff80000
0300010d100000f5
0300010e00000bce
0300010f100003c1
03000118a0ab2bde
030001194dc04eef
0300011a2e051285
0300011bfff00000
0300011cffffffff
0300011d10000000
0300011e00002800
0300011f10000142
030001287817147f
03000129d572f85d
0300012a3017c417
0300012bffffffff
0300012cffffffff
0300012d0ffffbf6
0300012effff63e4
0300012f10000067
030001383f17c10a
03000139dc566db4
0300013a2282b464
0300013bffffffff
0300013ce0001fff
0300013d0fffff8c
0300013e00007277
0300013f10000308
030001480e035ad8
03000149698129d1
0300014a0d6ab912
0300014bffc0003f
0300014cffffffff
0300014d0fffff8b
0300014e00006ebe
0300014f10000072
03000158930d3b68
03000159369cbdb9
0300015a01d57683
0300015b00000000
0300015cfff80000
0300015d10000314
0300015e00014b36
0300015f100003d9
030001684736c51f
03000169a369c96c
0300016a0b408d15
0300016b00000000
0300016cfc000000
0300016d10000000
0300016e00001837
0300016f100000c2
0300017870bbb2ed
03000179f0ee2b47
0300017a3900b2ed
0300017b7fff8000
0300017c80000000
0300017d0fffffad
0300017e0000de86
0300017f100003b4
0200000700000017
0300000700000017
0300030000000113
03000301ffffff89
030003020000024d
03000303ffffffa1
0300030400000189
03000305ffffff5f
03000306000001ad
0300030700000041
0300030800000213
030003090000010b
0300030a0000032f
0300030b00000113
0300030c000001d5
0300030d000001dd
0300030e0000012f
0300030f0000016f
0300031000000067
03000311000001d9
030003120000011b
0300031300000175
03000314ffffff79
030003150000013f
03000316ffffff6b
0300031700000041
03000318ffffff69
0300031900000039
0300031a000000b5
0300031b00000053
0300031c00000073
0300031d00000041
0300031e000000d9
0300031f000000d3
03000320fffffffb
0300032100000035
03000322fffffeab
03000323fffffeed
03000324fffffeb3
03000325ffffff8d
03000326fffffe7d
03000327ffffff8b
03000328fffffe51
03000329fffffda3
0300032afffffd87
0300032bfffffd91
0300032cfffffe11
0300032dfffffc37
0300032efffffdc1
0300032ffffffc53
03000330fffffc69
03000331fffffc47
03000332fffffc7b
03000333fffffc23
03000334fffffc3f
03000335fffffa99
03000336fffffb93
03000337fffffa53
03000338fffffb97
03000339fffff9ed
0300033afffffa29
0300033bfffff913
0300033cfffff9f1
0300033dfffff8bb
0300033efffff9e3
0300033ffffff8a7
03000340fffff9e7
03000341fffff85b
03000342fffff989
03000343fffff95b
03000344fffff90b
03000345fffff947
03000346fffff9bd
03000347fffff943
03000348fffffaff
03000349fffffaed
0300034afffffa85
0300034bfffffb0d
0300034cfffffa97
0300034dfffffc21
0300034efffffb1b
0300034ffffffc45
03000350fffffc5d
03000351fffffc8f
03000352fffffc01
03000353fffffc9b
03000354fffffcbb
03000355fffffe75
03000356fffffd19
03000357ffffff01
03000358fffffdad
030003590000000f
0300035afffffd7d
0300035b00000043
0300035cfffffdcb
0300035d000000e9
0300035efffffe1d
0300035f0000006d
03000360fffffef3
0300036100000031
03000362ffffffbd
03000363ffffffab
0300036400000179
03000365ffffffcd
030003660000010d
0300036700000037
03000368000000e5
03000369fffffedf
0300036a00000161
0300036bffffff3f
0300036c000001ed
0300036dfffffe61
0300036e0000015f
0300036ffffffe57
03000370000001f1
03000371fffffd59
0300037200000127
03000373fffffd23
03000374000001c1
03000375fffffc7b
03000376000001f9
03000377fffffcbf
030003780000015f
03000379fffffc57
0300037a00000241
0300037bfffffc2b
0300037c00000253
0300037dfffffbd5
0300037e000001ef
0300037ffffffb65
0200000700000001
0300000700000001
03000300fffffb6a
03000301fffffbbe
03000302fffffb5e
03000303fffffc2c
03000304fffffdfa
03000305fffffd3e
03000306fffffe94
03000307fffffe3a
03000308fffffed0
03000309fffffe5a
0300030afffffeea
0300030bfffffd16
0300030cffffffb8
0300030dfffffd6a
0300030e0000003a
0300030ffffffe34
0300031000000074
03000311fffffeb4
0300031200000078
03000313fffffe08
03000314000000ba
03000315fffffdb8
03000316ffffff9a
03000317fffffd72
03000318ffffff10
03000319fffffe18
0300031afffffdc6
0300031bffffff86
0300031cfffffdb0
0300031dffffff9c
0300031efffffd06
0300031fffffff20
03000320fffffcbe
03000321ffffff9a
03000322fffffdda
03000323fffffed8
03000324fffffc48
03000325fffffebc
03000326fffffc6a
03000327ffffff3e
03000328fffffd44
03000329ffffff48
0300032afffffdb4
0300032b00000052
0300032cfffffde6
0300032d0000009a
0300032efffffea2
0300032fffffff48
03000330fffffedc
03000331fffffed4
03000332ffffff76
03000333fffffed6
0300033400000048
03000335fffffefc
0300033600000104
0300033700000042
0300033800000236
0300033900000230
0300033a0000049c
0300033b000000a2
0300033c00000690
0300033d0000010e
0300033e00000770
0300033f00000196
03000340000007b0
03000341000001fe
03000342000006bc
0300034300000214
0300034400000804
0300034500000116
03000346000007fe
030003470000011e
030003480000064e
0300034900000012
0300034a000006c4
0300034bffffffe0
0300034c00000708
0300034d000000be
0300034e00000770
0300034f0000015c
030003500000077c
03000351000000d0
03000352000006ea
03000353fffffffa
030003540000071a
03000355ffffffac
030003560000077c
03000357ffffff18
03000358000006a4
03000359fffffd4e
0300035a0000046c
0300035bfffffefe
0300035c0000029c
0300035dfffffe6c
0300035e000002a4
0300035ffffffda4
030003600000023c
03000361fffffda6
030003620000028a
03000363fffffc80
030003640000017a
03000365fffffe72
03000366000000e8
03000367fffffd12
030003680000013a
03000369fffffe9a
0300036a0000013e
0300036bffffffe2
0300036c000000f8
0300036dffffffa4
0300036e0000005c
0300036fffffff0c
03000370ffffffa0
0300037100000074
0300037200000086
03000373000000d4
03000374ffffff70
03000375000001d0
03000376ffffff14
03000377000001ba
03000378fffffff0
03000379000000b2
0300037a000001e2
0300037bffffff04
0300037c00000346
0300037dffffff5e
0300037e000003fe
0300037fffffff18
ff00000000000000
