00010000
00071e00
000037fc
00004a03
10000254
fffff63a
00005ec7
fffffe20
000027ee
00010001
00077600
0000182a
ffffc33e
0ffffe15
fffff4a1
00002620
000020ed
000087da
00010002
00076a00
05739d0b
0000001b
10000000
007d775d
02ed0adc
ff827e06
02ec7581
00010003
00076e00
000009f3
00006fe5
10000385
fffffac1
00001d4a
ffffff8c
00000428
00010004
00071600
0001d08d
00004d6d
1000026f
000010aa
00027386
ffffd48a
0000e5eb
00010005
00073200
00007e26
00002bbe
1000015f
ffffd773
0000ef7b
00000a53
0000b738
00010006
00074e00
0001a812
ffff9fb5
0ffffcf6
00005018
00010d83
ffffe20e
0000ef53
00010007
00075600
000001fc
ffff9717
0ffffcb1
0000001e
000000bd
0000009c
00000488
00020000
00081c32
00000852
00002c3b
10000168
fffffdc5
00000fd7
000000a8
0000093c
00020001
00087432
00000aec
ffffcc6f
0ffffe5b
0000005f
000008d2
000000f8
00000eb4
00020002
00086832
000d4dd1
00000000
10000000
00011eed
00079fb3
fffee113
00079fb3
00020003
00086c32
000004e8
ffffa50e
0ffffd29
00000055
00000309
000000dc
0000082d
00020004
00081432
00000adb
ffff9ff8
0ffffcfd
000000e6
00000629
000001bf
000011f4
00020005
00083032
0000277f
ffffb781
0ffffdba
0000033c
0000171a
00000014
00003300
00020006
00084c32
00000f77
000006cb
10000030
000001c8
00000db9
ffffff05
00000934
00020007
00085432
00000037
ffffc764
0ffffe30
ffffffcc
00000169
000000a0
000001e5
ffffffff
