0000050d
00000b0d
0000110d
0000170d
00001d0d
0000230d
ffffffff
