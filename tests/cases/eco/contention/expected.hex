00010000
00053418
0000000a
ffff8000
0ffffbf8
00000000
00000001
00000000
00000006
00010001
00056c18
0000002d
00002800
10000142
00000003
00000027
fffffffb
00000019
00010002
00051018
0000003f
000021af
1000010f
00000006
00000026
fffffff8
0000001b
00010003
00056418
00000054
00006596
10000332
fffffffb
0000006e
fffffff9
00000022
00010004
00056018
0000006f
00004f72
1000027f
00000004
00000041
fffffff2
0000003b
00010005
00051818
00000030
00007fff
10000406
fffffffb
00000037
fffffffa
0000000e
00010006
00057818
00000041
00001837
100000c2
00000005
00000022
fffffffa
0000001c
00010007
00051c18
00000090
000028ca
10000148
0000000d
00000073
fffffff1
0000004c
00020000
00083418
0000003f
fffff4a9
0fffff9c
00000002
00000031
ffffffff
00000033
00020001
00086c18
0000003f
ffff88d4
0ffffc41
00000007
00000011
00000000
00000035
00020002
00081018
00000049
ffffb4f8
0ffffda4
00000005
0000001f
fffffffa
00000039
00020003
00086418
00000039
ffffbc3d
0ffffde3
00000005
0000001c
ffffffff
0000001f
00020004
00086018
000000e3
0000212f
10000110
00000002
000000b1
fffffff3
00000096
00020005
00081818
00000045
fffff1c8
0fffff95
00000004
0000002a
fffffffd
00000030
00020006
00087818
0000001c
00001555
100000ac
00000001
00000016
fffffffe
0000001a
00020007
00081c18
00000031
00004ccc
1000026d
00000003
0000001c
fffffffb
00000016
00030000
000c3418
0000002f
00007878
100003c1
00000001
0000001c
fffffff8
00000015
00030002
000c1018
00000026
00000d3d
10000067
00000002
0000001e
ffffffff
00000014
00030003
000c6418
00000018
00006000
10000308
00000003
00000012
fffffffd
0000000c
00030004
000c6018
0000001e
00000d79
10000072
ffffffff
0000002d
ffffffff
0000002b
00030005
000c1818
0000001f
0000796f
100003d9
ffffffff
00000021
fffffffd
00000009
00030007
000c1c18
00000056
000074de
100003b4
0000000a
00000029
fffffff8
00000015
00040000
00103418
0000006a
00001ead
100000f5
00000000
00000047
fffffffc
0000003c
00040002
00101018
0000001c
ffff8000
0ffffbf6
00000002
00000007
fffffffd
0000000f
00040003
00106418
00000025
fffff0a4
0fffff8c
00000000
00000014
fffffffc
0000001b
00040004
00106018
00000098
fffff0a4
0fffff8b
0000000c
00000067
fffffffb
00000078
00040005
00101818
0000004a
00006000
10000314
00000003
0000002f
fffffffa
00000017
00040007
00101c18
000000aa
fffff412
0fffffad
00000007
00000086
fffffff7
0000009b
00050000
00143418
0000007c
fffff91f
0fffffc8
00000007
00000052
fffffffb
0000004b
00050002
00141018
00000019
00004666
1000022d
ffffffff
00000019
00000000
0000000b
00050003
00146418
0000005e
ffffbc0d
0ffffde2
00000009
00000034
fffffffe
00000041
00050004
00146018
00000077
000038e3
100001d1
0000000c
00000033
ffffffef
00000038
00050005
00141818
00000064
ffffeb86
0fffff6f
00000008
0000002a
fffffff4
00000048
00050007
00141c18
0000005f
00000282
10000022
0000000a
0000003a
fffffff7
0000003b
ffffffff
