0100004000000000
0200010000000007
02000101000e987f
02000102f3a870c8
0200010316edd9cf
0200010410000000
020001100000001d
02000111fff46d90
020001124c0b6a7b
020001131f3b3874
0200011410000000
020001200000001a
0200012100000000
02000122cc27c1ee
020001232698d059
0200012410000000
020001300000001b
020001310005929b
020001323c1a9aca
0200013333df6196
0200013410000000
0200014000000005
02000141000bc6c3
0200014279aa0a42
02000143038540a7
0200014410000000
020001500000000c
02000151fffbdfad
0200015204b21c19
020001532ce81f2b
0200015410000000
0200016000000013
020001610004c61a
02000162ae5ec3be
020001632d86c5be
0200016410000000
0200017000000015
02000171fff23c11
020001728405f7ed
020001731def6b8e
0200017410000000
0200012100100000
0100029400000000
02000001000000ff
0100077f00000000
0200012100000000
01004b0e00000000
0300000900011700
01004b1e00000000
0300000524460001
01004b4e00000000
0300000800010680
0100855e00000000
0300000500004002
01008b9400000000
0300000200000004
0300000600010000
0200000200000004
0300000200000000
0200000700000012
0300000700000012
03000318fffff443
03000319fffffee3
0300031afffff443
0300031bffffff3b
0300031cfffff443
0300031dffffff93
0300031efffff443
0300031fffffffeb
03000320fffff443
0300032100000043
0300032200024b35
030003230000034d
030003240004a21d
030003250000064d
030003260006f90f
0300032700000957
0300032800094f61
0300032900000c61
0300032a000ba5b3
0300032b00000f6b
0300032c000dfc05
0300032d00001275
0300032e00105257
0300032f0000157f
030003300012a8a9
0300033100001889
030003320014fefb
0300033300001b93
030003340017554d
0300033500001e9d
030003360019ab9f
03000337000021a7
03000338001c01f1
03000339000024b1
0300033a001e5855
0300033b0000278d
0300033c0020aeb9
0300033d00002a69
0300033e0023051d
0300033f00002d45
0300034000255b81
0300034100003021
030003420023043d
0300034300002c6d
030003440020ad03
03000345000028c3
03000346001e55bf
030003470000250f
03000348001bfe7b
030003490000215b
0300034a0019a809
0300034b00001e79
0300034c00175197
0300034d00001b97
0300034e0014fb25
0300034f000018b5
030003500012a4b3
03000351000015d3
0300035200104e41
03000353000012f1
03000354000df7d9
0300035500001019
03000356000ba167
0300035700000d37
0300035800094af5
0300035900000a55
0300035a0006f463
0300035b000007af
0300035c00049dd1
0300035d00000509
0300035e0002473f
0300035f00000263
03000360fffff0ad
03000361ffffffbd
03000362fffff10d
03000363ffffff8d
03000364fffff16d
03000365ffffff5d
03000366fffff1cd
03000367ffffff2d
ff00000000000000
