00000509
00009199
ffffffff
