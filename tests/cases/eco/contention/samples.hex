30
1f
fe
d0
cd
0e
e1
e1
f2
00
b1
2e
c2
30
1f
ff
21
0e
11
01
22
21
e3
f1
1e
f1
b1
4e
c0
ce
d1
1c
41
01
f0
0f
f2
0c
ee
10
11
b1
01
0c
1f
ef
d0
e0
1e
ef
ec
20
ef
ef
0c
0e
20
e3
dd
01
1e
d2
fe
1e
1f
10
0f
f0
f0
30
fe
30
e1
73
d0
4e
f4
02
0d
f0
5f
11
ee
20
21
e1
1e
02
23
2f
0f
f0
20
1b
df
f2
fd
0f
5d
01
12
40
10
10
3f
11
12
20
10
e1
d2
f1
23
f3
2f
1f
fd
b2
0f
f3
de
11
0e
1f
f1
10
f1
2f
1e
d0
00
0f
fe
dd
21
e1
30
e2
01
02
01
51
ff
40
11
fd
21
20
20
d1
1d
f0
0e
0e
0f
3d
10
cf
2d
02
01
cf
0f
fd
23
1d
1b
f1
cd
2f
01
f0
ff
f1
de
ef
01
40
22
43
fd
30
00
42
3f
12
10
33
f0
c1
2f
42
ce
0f
de
fe
ed
10
f0
f0
d0
1f
ff
ff
f0
d1
0d
df
0f
00
0e
02
f0
20
1f
01
01
f2
0f
0e
df
42
0f
fe
1d
cc
f1
01
f3
03
f2
fe
03
01
e3
03
00
e1
e0
04
22
20
e0
f0
f2
11
02
10
2f
00
1e
10
f2
0f
0a
f3
3e
1f
a1
ef
02
02
ee
fe
fd
ff
11
01
f2
ff
02
d2
fe
1c
20
bf
5f
f1
20
d1
1f
02
0e
fd
f1
11
ef
f2
f1
d2
00
01
ff
df
f1
0f
01
01
d0
20
20
2e
11
31
22
21
1e
0e
13
fd
01
10
f0
bf
f0
f1
2d
c1
ef
30
b3
f1
fe
d2
00
e1
b1
f1
d1
2f
02
e1
0f
42
ec
e0
05
01
1f
df
0f
e4
f2
21
f0
1f
03
10
1d
11
10
ef
3f
1e
21
2e
f0
00
0e
13
4f
41
70
4f
4d
0b
e0
00
00
ed
fe
0f
0d
11
12
01
2f
f0
00
3e
23
df
0e
3d
1f
22
d4
12
c1
21
ee
30
fe
03
1f
01
d1
10
f2
51
f1
1d
0f
41
3e
2e
21
f1
ff
3c
f1
01
d2
f2
13
0f
de
20
00
b0
e1
ff
ff
02
22
02
01
3f
3f
f0
3e
c0
31
1d
e2
f1
03
23
12
0f
f2
0f
de
f1
ef
f1
1e
01
d2
2f
00
1f
ff
03
0f
3e
ec
21
02
22
f2
cf
11
f3
1d
10
c1
ff
f3
11
13
11
f3
3e
0c
01
f0
e0
01
10
13
41
14
11
d3
ff
00
1f
f2
10
e2
2f
21
ed
d3
e1
02
e2
03
1e
11
21
d2
c1
10
e1
e0
d2
ee
1d
d2
d0
1f
10
ce
cf
00
13
43
10
1e
f0
04
f0
22
01
21
0c
ef
02
23
0e
c3
20
ff
2f
fc
e3
1d
d0
2d
ff
1f
d2
01
f2
3c
e4
f4
e2
0f
0d
21
11
de
41
0d
20
f0
1d
f2
f2
05
ee
14
11
1a
30
2c
1d
22
00
20
03
d0
f0
ef
fe
00
01
1f
e1
f1
13
12
2d
0e
40
fc
d0
00
ef
20
0f
d2
12
2f
f4
f2
ff
fe
d0
00
e1
00
22
11
02
2f
10
fe
12
13
fa
1d
e3
14
10
0f
0f
10
ed
ff
10
21
2f
0f
1f
f2
01
f2
d0
00
ff
f3
e1
30
11
fd
2f
05
ee
ef
21
f5
1f
f1
10
1e
11
12
24
1b
fc
3e
f0
f3
00
2f
1e
e0
ff
2f
1e
13
df
01
1c
ee
d1
1f
21
e1
0e
3e
43
1f
cc
1d
2c
60
30
2e
00
e2
f0
ef
fe
2e
00
cd
ff
20
11
32
ef
1f
ff
e1
ef
c2
c0
02
fa
fe
21
f2
12
d0
d1
f3
e1
fe
02
3f
e2
d2
0f
20
30
d2
11
c2
01
e0
f0
d5
32
22
13
ef
3f
31
02
30
12
20
20
22
0c
e2
e0
10
f4
10
cd
fe
fc
32
fd
eb
01
2d
51
df
4e
c1
35
3e
30
cf
e0
41
13
23
01
12
13
f1
20
4f
d2
e2
ed
ef
00
00
14
0f
dd
f0
ee
fd
10
0f
2e
0d
21
61
20
de
de
02
1c
f0
11
f1
03
00
4d
20
d3
01
30
01
51
11
1f
0c
01
03
22
32
0f
2e
e0
10
20
1e
f0
20
3f
31
23
4e
03
20
ef
0e
12
5e
30
3f
e2
fe
01
e2
f1
1f
02
ed
41
12
0f
df
22
f1
f0
e1
32
cf
ef
20
11
10
03
10
fc
f0
01
fe
15
01
f0
e5
4f
ec
11
d1
e2
1d
33
3e
fe
e0
21
3c
ec
ed
3f
ef
12
e0
0b
dc
00
ef
df
f2
22
0f
0e
10
fe
24
de
41
1f
0d
b0
0f
01
11
ee
3f
0f
15
fd
5f
fd
03
21
5c
1f
01
00
11
21
00
ef
0f
11
f0
21
32
c1
12
22
30
2f
4f
2f
ef
f3
f2
1f
f3
e3
13
32
00
fe
f0
0e
0d
0f
10
01
ce
20
6c
ef
d1
3e
31
03
4e
42
20
5d
c1
2f
e1
e0
fb
fe
0d
5d
10
f1
fe
0e
c0
4f
ff
4d
d4
f2
f0
10
2e
e3
d0
0c
16
1f
c1
3e
02
11
10
e0
2f
3f
0f
e3
ed
03
01
21
e2
f1
03
0e
fe
ef
f0
01
21
f1
33
12
00
11
0b
ff
ea
2c
e1
2f
fe
0e
21
3f
1f
ee
ed
fd
2e
e0
21
0d
d0
f1
1e
e3
00
02
bb
be
ef
c0
02
f1
ef
00
11
c2
e2
f1
32
ff
20
dc
d1
11
f2
30
2f
ee
dc
20
1f
11
e1
11
d1
1e
12
ed
f2
71
02
00
dd
1e
01
0f
20
02
50
e0
ee
1f
e1
2e
e2
01
4f
03
1e
4c
11
f1
0d
3f
34
31
0f
f2
10
d2
df
ef
0f
10
b1
33
0f
11
4d
13
40
f0
e2
04
f1
31
cf
10
1f
10
f1
f1
01
d1
e4
f1
ef
f2
13
be
e3
cf
02
22
01
d1
f0
e1
01
23
fd
4c
11
30
fe
d1
63
11
f0
ef
c2
3f
11
12
f0
11
33
ef
f1
dc
d2
f0
03
40
10
0c
0f
1f
fd
dc
e2
f0
11
1d
01
fe
1f
0e
3f
ef
0f
f0
ee
2f
03
fc
fe
e2
2f
0c
1c
0f
2f
3c
fc
f1
0e
ed
f3
2c
f1
ef
02
22
0e
e0
12
0f
f5
0f
13
fb
01
13
ef
0f
f1
0f
22
2e
10
3e
e1
20
f0
fd
30
24
3e
3e
c0
23
e2
23
5f
0f
ce
12
0f
3e
50
00
e0
e0
df
d1
fe
13
e3
01
6f
c0
1f
0e
f3
12
fe
e1
00
f1
12
d1
d4
30
01
13
f1
02
01
e0
12
3f
13
2f
1f
01
0f
e0
02
0f
33
ee
e0
1d
c2
03
10
df
10
0f
20
ff
f1
f0
e2
20
23
40
30
d0
01
22
3f
02
de
f2
e1
10
22
34
14
10
22
0d
21
40
ef
34
2f
33
31
70
0f
10
e2
0f
21
f0
ef
f3
d5
50
1f
ec
01
11
0f
01
10
e1
01
e2
ee
10
f1
ff
0f
34
0f
12
de
e1
32
0d
f1
ed
f0
1e
01
12
f2
ef
5f
f3
00
12
01
5f
1e
20
00
30
3d
03
ef
10
c2
10
32
13
ef
40
2f
e0
dd
e0
35
0d
2c
0c
1b
fe
32
01
03
1f
2d
00
0c
0e
51
cc
2f
1f
ef
e1
f0
e1
00
12
10
df
e0
42
ef
f1
3e
ff
0c
32
3f
20
f4
c2
f2
10
02
0f
1f
fe
d2
ff
04
14
00
00
e1
fe
ff
e4
ff
32
f0
0c
c1
10
30
0f
11
12
2f
00
01
2f
fd
f1
fc
01
ff
3e
0f
ee
3e
2f
44
2f
e2
30
24
e1
fc
de
0f
ed
10
bf
21
3f
12
df
e0
1d
ad
10
df
f0
f1
04
12
fe
0e
de
00
d0
00
f1
01
0f
00
11
e2
0e
01
1e
f1
ed
32
f1
d0
32
fd
03
f3
f2
f3
cf
01
41
2d
1f
f2
ee
fe
f4
ef
3e
10
f0
03
40
2f
33
fe
ed
1e
11
21
e3
01
40
e1
0f
02
e1
22
0f
ee
ef
ff
4e
ff
fd
32
11
53
f1
c0
31
fd
00
f2
e4
14
e2
10
ff
10
44
02
f2
5d
42
00
2e
1f
02
fe
12
e0
3f
40
ff
ff
e0
3c
00
e0
0f
2f
1f
2d
ce
13
1c
1e
10
fd
01
ff
de
30
e0
fe
ae
2d
0d
f0
0e
ff
fe
f2
11
20
20
0f
3d
20
32
2d
df
00
10
30
f0
1f
0e
dd
ff
e2
4c
12
20
10
12
20
fe
ee
ee
2d
01
e0
df
f0
1f
00
f1
ee
f0
3e
50
0d
31
03
e5
0d
e1
1e
0f
cf
ef
32
f3
01
fc
e0
14
f1
f0
fa
cd
c1
c1
2b
1f
04
11
1f
b0
cf
00
2f
1d
d5
f1
21
01
eb
f5
21
de
ff
22
e4
af
1e
f1
dd
e0
12
20
e0
1e
f1
01
23
d0
fd
70
ee
11
e0
22
1d
ff
0e
10
32
10
30
1e
30
11
11
15
13
00
e0
ff
2e
03
e0
ff
2e
d0
d2
e0
ee
23
00
1d
fe
13
fe
e1
ef
11
15
e3
21
00
ff
de
20
02
10
e0
0d
11
01
0f
e1
3f
20
ff
d2
20
e4
0e
00
50
10
4f
11
f3
32
40
ff
fd
3e
44
f0
f0
00
f0
e4
12
01
f1
10
df
30
3e
1f
f0
ee
ed
11
f1
10
05
1c
2f
0e
e0
f1
c1
0e
bf
fb
e3
f0
2e
01
02
d1
04
2f
e2
ff
b1
24
1f
c2
10
f0
ef
40
01
ed
cf
1f
ff
de
0f
ee
10
22
0f
10
1f
31
1f
e2
3f
ff
01
11
10
f3
0d
0a
eb
df
00
0d
f2
fd
0e
00
fe
f1
0b
ec
bf
ee
0f
ad
d0
b0
e4
0f
0f
12
34
fd
1f
2b
df
2d
10
00
20
10
0e
10
20
1f
df
2e
21
20
01
12
f0
0f
0e
2f
e0
e0
fe
2f
11
21
2f
f0
d1
de
f2
3e
0f
2f
ed
f0
ef
f5
0d
0d
ef
fc
02
dc
3f
f3
f0
10
2c
0e
02
10
f2
ff
f1
ef
d1
33
20
02
2f
d1
fe
3e
10
f2
df
3d
e0
e2
03
0c
00
10
1c
5e
10
0f
b1
2d
f1
1f
0f
12
20
30
fc
d1
0e
cd
f0
03
bf
2f
ef
ff
0d
0f
11
0e
0c
eb
11
e0
d0
f2
e0
a0
3e
e0
0e
42
d4
f6
12
24
d3
d2
23
0e
d0
d3
2c
2f
f0
fd
f1
b0
30
03
2f
f3
ff
0f
01
ff
31
2d
20
f2
03
e0
5d
f1
04
e3
11
23
ef
1c
f3
f1
02
ff
21
f1
02
10
e0
f2
01
cd
42
1d
11
1d
d0
f0
21
f0
06
0e
d0
f1
1f
04
41
1f
b0
3b
dd
11
12
10
0d
ee
10
0d
fa
2e
53
ed
fe
0e
ee
0d
ed
02
22
01
f1
1c
03
1f
ff
df
11
fb
f0
2d
0f
f0
42
32
f0
ce
23
0e
00
0e
f1
10
00
20
2d
03
1e
1e
0a
1e
02
2e
f0
fd
cf
d0
1d
00
02
3c
02
52
c1
00
24
12
10
f3
d3
00
2e
11
e1
12
f2
f0
1e
e0
2f
4e
d2
0f
df
03
1d
3f
ed
f4
14
0e
1f
31
11
dd
30
d1
12
03
1f
01
12
c3
12
e4
f3
00
0b
ff
42
23
ce
f3
e0
fe
43
0e
2f
1f
df
e2
00
10
fe
1e
0f
1d
31
1e
4f
f2
1e
c2
02
21
d2
f1
1f
f0
11
40
31
e0
01
10
f4
0f
00
de
2c
23
34
d0
1a
20
13
e0
d1
34
e1
ee
4f
df
10
11
03
14
dd
02
2d
11
0f
d0
f3
31
23
11
02
21
12
ed
11
20
e2
2f
ec
2f
0f
12
e0
2f
00
f1
20
fe
12
31
f0
e0
03
f4
05
ff
f4
c1
de
0f
0e
10
32
ee
0c
fe
11
e0
15
de
00
1d
2e
10
2f
0c
f0
ef
1f
f0
ed
c2
ef
ed
de
20
df
1e
1e
fc
ff
00
20
21
0f
0f
2f
e2
01
2d
23
ef
1b
0e
cb
e1
1e
0e
0e
ee
fe
1f
20
1c
00
f3
50
2b
c1
e1
01
ef
22
10
1f
f1
30
0f
e5
d1
11
02
e3
1f
ee
ed
0e
e2
00
d2
ec
41
e0
03
5d
ff
f1
d2
1e
be
dc
f2
33
41
23
00
f5
13
20
fe
22
d3
0f
f1
12
f1
ef
0d
fc
ee
bb
30
ce
f1
0f
31
f3
01
0d
1f
21
ef
02
df
de
d0
d0
11
00
ee
51
04
20
11
f1
fe
12
00
3e
10
10
e0
ee
ee
43
ee
dd
12
fe
01
b3
01
03
ff
f2
03
13
ff
1d
21
fd
02
10
ce
e2
31
df
ec
00
00
00
f0
f3
02
1b
f1
d1
f0
4f
0f
0f
e1
de
0b
11
12
e1
f4
f2
f1
f2
f3
d5
f1
df
fc
3d
ef
2e
c3
1e
d1
f3
11
11
f0
32
c1
02
2e
00
10
00
1f
02
20
11
ff
0e
04
0e
4e
f0
ff
1e
12
10
03
1d
42
21
02
2f
24
3f
21
ed
02
ff
f0
f1
04
12
f0
1f
e3
ff
ff
15
10
ff
0d
00
c0
e0
1f
25
f2
10
33
1e
01
3c
00
3e
11
0d
1b
10
f0
fd
12
1e
cf
6a
1e
12
3f
31
12
44
f1
0e
ee
31
fe
03
03
74
e6
33
21
fe
12
12
1f
e2
2c
00
ee
22
10
2e
1f
d3
f2
0f
e2
dd
f0
20
d2
0f
30
0d
f0
d0
ee
f0
ce
0e
40
ec
32
e0
2c
2b
01
ec
f4
ee
fd
20
ef
12
f0
ec
e2
2f
2a
0f
ff
c2
d0
f2
1d
ef
f1
e2
0f
12
31
e0
1f
0f
41
f3
1c
fd
ee
00
f5
ff
1c
1e
fe
f2
e2
1e
0f
01
e0
0e
e2
1e
e3
03
00
23
10
1d
1f
4d
f1
02
f2
02
e4
22
df
20
a4
11
d0
cf
2a
22
23
ff
3e
01
11
b1
00
1f
f0
21
21
4d
ef
ff
15
2f
c2
10
0c
2c
ed
21
02
32
12
11
1d
ff
f0
fe
c2
c1
0e
30
1d
f0
23
11
e1
01
de
ef
00
31
22
31
fd
2e
ed
11
e0
21
ef
20
ec
02
f2
e1
2e
21
01
0e
0c
2c
0d
01
01
34
2e
0a
2c
d0
ee
1f
fb
ee
00
00
2e
2f
0d
21
fe
ff
c1
53
1d
e0
31
fe
11
03
e0
1e
01
e0
f2
00
21
00
1f
1f
f0
13
e4
30
ff
02
1f
ce
e2
23
2f
c1
db
1f
22
d2
e3
fd
1e
cf
ff
c2
fe
1e
f0
12
4e
d1
1f
3f
00
ed
e0
10
11
0e
00
0e
41
d1
4f
3d
1e
2f
33
f3
d0
f3
00
4f
f4
f0
d2
00
2e
fb
d1
02
1d
23
b2
e1
1f
12
3c
f0
02
01
01
20
0d
fe
21
2b
21
1f
fe
1a
4e
40
0f
00
f1
12
12
2d
1f
00
24
f1
f1
1e
11
21
31
1e
ef
01
40
ed
f0
20
90
12
2d
23
10
2f
02
0f
1f
3e
2d
00
2e
f4
d3
00
3f
10
ff
2e
10
0c
11
00
05
d2
f4
f5
11
00
d1
11
04
1e
f3
f0
53
d0
11
f3
43
4e
5e
4f
e0
f3
10
02
d0
fd
01
f2
20
0e
0c
e2
13
d0
ff
e0
ff
f0
00
01
02
0d
20
11
23
ff
1e
e0
51
1d
03
1f
d2
10
ed
2e
22
20
dd
30
d3
f1
e2
c0
e2
02
0f
06
f1
e0
30
00
e3
f2
3f
f1
c1
32
fd
0e
23
ee
1f
4f
13
f2
24
31
d0
0e
12
fe
ff
01
1f
f2
e3
b1
0e
21
e6
33
ef
ee
0d
f0
2e
ff
ec
d3
2e
31
fe
10
0f
3d
1d
00
cf
1e
cb
fe
00
21
02
31
14
00
12
21
10
1f
03
df
f3
11
ef
fe
01
41
0c
24
0c
12
ed
33
d1
00
d3
02
00
11
4e
20
1f
e2
d2
ff
31
0e
0d
f0
00
f2
11
5f
1f
01
1f
3f
ff
2f
4d
f2
0e
1d
20
33
ff
2e
d1
d1
20
10
00
cd
dd
03
00
13
00
11
0e
21
ee
3e
d0
ef
ee
0f
1f
f2
3f
c1
4d
00
22
f0
ef
2f
02
e0
21
4f
01
5c
f2
c0
d1
60
fe
11
be
20
f6
e3
02
a2
f1
04
04
fe
b1
f0
1e
f4
1e
d0
f0
f5
01
15
13
12
12
40
03
fe
1f
43
10
e1
25
40
02
c5
cf
d1
01
f2
02
22
de
c0
1d
21
0f
03
df
f1
f2
0e
df
ef
f4
fb
2f
ec
d2
f0
1e
ff
d1
2c
1d
50
3f
fe
13
31
e0
20
1c
1f
30
01
fb
0f
10
0d
07
33
21
20
f3
ff
20
1e
f4
f2
1e
02
0e
ef
ed
33
0e
f1
0d
e0
2e
f0
31
02
0e
ee
31
1f
4f
12
0c
13
f0
3d
08
02
02
1e
3e
ff
1f
2f
0f
1e
d0
f3
21
e1
00
b0
1e
10
1e
ff
51
3f
2f
0f
d2
02
00
21
fe
33
01
f0
22
40
e1
10
44
f0
30
11
ee
02
00
d1
01
1d
d0
2f
de
3e
cf
30
d1
01
2f
f1
de
0f
e0
cd
d2
16
d1
ff
13
11
20
12
1f
21
1c
0f
f1
00
37
ed
0e
14
0d
01
f2
1e
1d
2f
40
f1
1d
3e
ef
1f
2b
11
ee
4c
12
31
13
2d
00
13
2e
11
f0
31
3c
52
10
12
f1
1f
01
f3
2e
01
00
1d
0f
21
0f
e0
12
16
51
20
fc
3e
2f
ee
11
1e
dc
f0
52
ff
f1
2d
e2
02
32
21
a0
e2
ef
f1
c2
f0
e1
20
2e
ee
ef
f1
04
e1
44
f2
22
00
02
1f
2f
f1
c1
ec
ef
01
01
21
fe
d0
1e
e2
e0
00
e2
3d
f0
2e
00
f0
c1
2e
de
1f
fe
03
ce
14
dd
12
2d
0e
de
ed
0e
e0
0d
31
f2
fe
02
fd
22
ee
2c
ee
e1
b3
02
f2
43
10
d4
39
c1
00
03
02
14
10
13
02
21
20
20
12
12
00
21
1d
f2
ee
11
e1
f3
2e
f0
00
de
ef
0d
10
14
ee
11
31
32
2f
2d
33
13
d5
11
20
02
12
d3
32
c0
13
20
f1
44
ed
20
d1
f2
01
f0
f2
15
f2
f2
0f
10
e2
ff
f4
12
ed
42
01
32
e4
ff
11
c3
d2
f2
e3
12
00
3d
11
e0
ff
04
32
f0
f0
44
13
04
4c
20
11
02
1d
2f
10
d1
0e
13
31
00
13
1f
e1
04
41
f1
de
12
02
e1
e4
fc
15
f0
0c
30
3e
1e
f3
2d
3a
0f
2c
e1
0f
11
2f
de
ef
ef
1f
2e
f1
10
ff
0f
dd
20
0c
ce
13
df
0f
0e
2f
ed
ef
d1
0e
ff
ef
db
11
e0
3f
e1
30
0f
f2
fd
01
4f
e0
d2
ed
0f
2f
3f
bf
21
3f
c0
1f
3b
0f
0d
e1
13
0f
ec
1f
2d
e0
2e
e2
c2
20
f0
5c
40
52
22
0e
10
22
21
4d
3f
01
42
e1
e3
1f
0d
0e
2b
ef
2d
fe
f2
4e
31
e2
31
03
de
0f
f3
21
21
1e
e2
11
1f
20
3e
fe
fe
f4
e3
01
01
11
0d
00
2d
22
11
fe
ee
e0
f1
f3
ff
14
00
ff
e2
03
10
01
24
1f
05
f1
0f
1f
e1
d0
0f
30
30
10
1e
11
e1
e1
30
f0
f0
ec
ff
0f
f0
0f
10
ea
2f
fe
0e
44
2e
1d
1f
fe
d1
3f
19
e2
e0
10
0f
3d
20
0f
0d
2c
ce
22
30
ce
fe
0f
10
c1
01
02
1f
f0
fe
0e
1e
f0
22
df
f0
31
2f
de
1e
e0
ed
20
e3
f1
13
11
34
f1
f3
11
00
c1
00
01
ff
3e
02
2e
1f
f2
f1
b1
e2
f1
2f
20
11
10
12
10
0b
0e
0e
0f
21
ec
e1
11
1e
f3
ef
ef
d3
e0
0d
01
c1
20
20
fb
03
0f
12
ef
e3
01
4e
10
2e
e0
10
f1
fb
ff
00
00
40
0f
f1
42
1e
ff
30
ed
20
30
fd
10
2f
f1
22
b3
2f
d0
40
21
df
ff
02
42
11
f0
41
21
1f
11
e1
0f
fe
01
0d
23
1d
f2
3d
20
d2
c3
d2
3f
12
fd
c2
01
d3
2f
ed
ee
ff
12
01
14
c1
21
e0
f5
e2
b0
c4
00
ee
20
1e
2e
10
05
44
11
1f
e2
03
0f
1f
10
d1
ef
20
f4
ff
2e
10
12
c3
d4
04
1d
11
f3
2e
f6
0d
00
d2
03
12
03
de
0f
1f
3e
f0
e1
11
03
0f
20
e0
13
1f
11
00
ef
b2
e1
1c
32
51
e0
21
5c
00
32
13
0d
f3
f1
f1
ed
21
1c
f0
00
20
f0
01
0f
1f
f1
e2
c2
de
df
20
1d
ff
0c
fd
11
0d
20
e3
10
02
f3
d2
13
f0
10
e0
df
a1
11
ec
11
df
10
0c
ed
ef
21
f1
c0
12
13
33
10
52
13
ee
ea
00
de
12
0d
12
10
11
2f
02
0e
df
f1
20
e2
c0
0c
e1
3e
1f
e1
20
30
20
31
01
f1
20
10
fc
0f
21
01
f3
42
0f
e2
22
e0
40
21
2c
22
20
f1
d2
d1
20
42
cf
03
ed
23
f1
e0
f2
d1
1e
26
2f
ed
6e
2e
3f
d2
fe
33
44
00
ff
e1
13
2e
21
ce
31
ed
23
1c
0c
03
00
20
2e
40
0f
0f
2f
fc
e3
ee
0e
10
20
b1
1f
c1
d5
03
f1
10
cf
02
5f
ce
31
ff
2d
fd
9e
ff
41
f2
4e
ed
13
2f
b1
03
0f
11
f0
f1
10
f2
41
00
f0
01
f0
1e
d2
f0
3d
d1
05
e2
40
ec
02
01
03
1f
02
11
00
fe
d1
ef
1e
2f
2b
1f
e0
10
00
c1
1f
3d
f0
0f
3f
3f
2e
00
03
00
ff
2e
42
11
f1
eb
2e
0f
fd
dc
ec
ee
01
ed
30
e4
fe
0b
1f
0e
dd
22
4f
2f
ee
14
31
af
ee
11
e2
dd
20
00
02
4f
1d
40
1a
ff
e3
ec
3e
10
22
1d
2d
d2
41
12
4f
10
d2
0f
e2
f0
20
00
e3
dc
13
1e
31
22
01
e2
14
03
24
30
ff
0e
f1
1d
0e
4f
d1
22
52
04
ff
2e
f0
0f
2b
03
00
13
0f
0f
1f
2e
20
50
e1
ef
02
2e
37
00
0f
1e
22
ef
40
42
2f
1f
21
2f
2e
dc
4e
1d
50
f2
3b
31
fe
0e
11
0c
1d
01
1e
d0
11
0e
ee
ee
0d
f2
01
23
0d
ee
20
10
20
fd
f2
1f
00
02
cd
1d
30
14
13
0f
10
e2
14
e3
e1
1f
e2
e1
22
df
21
20
22
ee
21
2e
2e
f0
2f
d0
00
f1
32
fe
f5
1f
d4
f3
dd
04
df
e0
ff
e6
12
30
2e
20
ce
f5
11
11
10
dd
21
42
e0
ef
00
00
0d
11
d3
12
d2
c5
2f
2e
1f
1f
2f
10
e1
10
de
02
cf
0f
00
f3
d2
cf
1f
e0
1f
f3
fe
cf
22
0f
fe
e0
d1
ef
32
12
30
20
fc
1e
de
20
0f
02
11
00
0f
0c
ff
f2
d0
12
d5
11
f0
fe
cf
0f
ed
00
0d
f0
13
f3
f0
e0
ff
f1
1f
12
f0
e2
f0
1f
fe
f0
d0
2e
ff
0d
20
c3
ff
2f
d0
e0
ff
ff
fe
fe
ee
ef
f0
f0
21
f3
0f
20
ff
01
f1
02
ee
01
2e
e1
12
11
e0
21
02
1e
12
1e
0f
01
0c
ee
20
e2
03
e4
30
21
0d
2d
4f
01
2e
1e
d3
ff
3f
01
20
0d
fc
2b
3f
01
ef
df
2f
04
f3
11
13
2f
0e
30
4c
0e
f3
35
2d
03
b4
00
0f
11
f2
fe
10
ff
f1
10
f0
f1
01
ee
f1
d2
ef
2b
e0
1f
fd
ec
02
f0
00
1c
03
0f
01
fd
b2
ff
e1
23
f3
e0
10
21
df
21
31
e0
e2
f0
41
41
0e
ee
2f
02
13
0f
d0
1e
ce
0f
1f
20
11
f0
11
e0
3e
12
f1
2d
ee
0e
ec
cf
00
14
ee
2f
00
1d
ff
21
fd
0f
0d
f0
fd
11
e0
21
01
e0
1d
2e
1d
12
01
01
30
ef
ee
00
ec
ff
ef
fd
ff
02
ff
11
e0
f0
30
15
dd
c0
e2
1f
f0
e2
0e
ed
11
e0
0e
22
41
f3
01
4e
2f
2e
f1
15
5f
0f
f0
01
0e
10
0b
30
2e
4e
1e
2e
f0
21
3c
03
ff
e3
12
10
2e
01
ec
03
c2
30
0e
0e
20
fe
0d
23
fe
1d
0f
2f
44
00
32
01
0e
12
e2
2f
ff
12
d1
03
1f
02
4e
3e
11
f1
f1
f0
d4
fe
2d
20
24
f0
4c
30
01
12
1d
1f
10
03
e4
00
1e
d1
46
1e
14
f0
02
eb
f1
ee
20
cf
03
2d
20
ed
e0
03
f1
e0
1f
00
f2
d5
20
12
00
fe
d3
e4
0f
ee
20
3d
42
01
00
13
00
f2
2f
21
ff
2f
00
31
f1
2b
10
ef
0f
de
12
0d
d1
ee
c0
12
20
22
22
24
0f
10
ee
30
2a
0e
f2
11
e2
21
01
d0
20
00
1e
3f
f1
d5
20
c0
11
e1
21
e2
dc
2b
03
10
ff
b1
1f
ef
00
cd
fc
e1
1f
ff
3f
c1
30
21
31
22
02
00
f2
1d
fe
fe
01
df
45
01
3f
e1
2f
34
d1
02
10
1e
21
22
ff
21
10
12
33
d2
11
0e
2f
03
3f
0f
11
00
f1
0e
f1
00
0d
00
32
c0
04
fc
02
4f
10
ff
00
f2
d1
40
31
ec
df
e1
f3
31
21
0e
0f
e2
f0
11
ff
fe
21
12
01
d0
0e
c1
dd
f0
2f
ed
0f
2d
ef
2f
f0
ef
10
ff
02
4f
df
41
d1
a2
0e
02
ff
2f
1f
e3
05
20
11
00
1f
2e
d4
d0
14
3e
2e
10
fc
de
23
ff
0f
ff
cd
00
3e
03
1f
1f
01
ef
23
13
21
01
f0
1d
c0
f2
21
04
00
cf
ff
ff
f0
11
0e
1d
ce
f1
1f
e0
fe
0f
35
02
d0
df
01
1e
f2
21
00
f1
40
1d
2d
f9
0d
12
0d
02
23
09
fc
01
2f
30
05
ce
f0
0f
10
30
df
d3
00
22
20
b3
62
01
02
3e
4d
0f
0f
3e
4e
15
3f
11
f1
f1
03
03
43
2e
1f
20
60
ff
32
c2
e0
fe
fe
ff
03
e2
f5
ee
04
31
02
20
e2
01
1f
e0
ff
e1
00
1c
01
f2
31
02
0c
00
f0
01
2f
df
04
f1
f4
03
12
50
11
21
fd
53
3f
f1
0e
10
f3
10
1d
0f
1e
0f
df
2e
df
1d
0e
3f
00
02
1f
f0
12
e0
ef
00
f1
f2
fe
e2
e3
11
1f
22
04
2f
fe
1e
4f
26
0f
02
33
21
01
0d
00
01
ff
0f
20
1f
ef
e2
3e
0f
0e
4c
d0
2c
fd
30
ff
10
3f
0e
e0
1e
31
31
01
f0
20
f0
e0
30
10
f3
5f
11
41
42
23
1e
e1
f2
d0
0f
e1
1f
fd
00
fe
11
ef
d0
22
fc
11
f2
01
21
e4
f4
0c
12
2f
11
31
ef
02
21
31
31
21
11
22
11
13
2f
0e
05
1f
f0
11
2f
d0
4d
fd
02
0f
0d
e1
ee
11
f3
f2
f5
f0
ef
d0
d1
1e
ee
90
f0
2f
eb
23
4f
ec
fe
0f
d4
ff
0e
10
1b
fe
12
1e
10
ef
2f
01
12
1f
ee
1f
de
1f
0f
1f
ff
ef
21
d1
20
11
4e
f0
20
01
1f
01
ee
1d
ff
10
b1
1d
20
11
e3
e0
5b
52
ee
1f
11
23
0f
ff
40
f1
f2
f3
13
00
e0
3d
2f
1e
e1
3f
ef
0c
dd
e2
1f
1f
3f
ff
b2
4e
1e
e2
02
1e
f1
f2
ff
0f
f1
20
32
01
e2
e1
ff
41
20
2e
11
00
20
ee
05
03
f2
ef
f2
11
02
20
de
f2
00
2f
e0
d1
fe
2c
1f
e2
10
01
e1
0e
10
13
0f
de
0f
13
ef
10
04
5f
4f
d0
2f
12
03
c2
ee
11
e2
c1
11
0e
ef
10
f3
ee
2f
e2
2f
f0
4e
15
40
2f
c0
0d
3f
0e
fb
c4
0c
1e
e1
ff
32
dc
e0
1d
12
11
0f
31
14
1f
14
23
10
32
10
01
20
d1
10
20
f3
30
df
10
fd
f1
f1
ee
2f
00
c0
2e
1f
ee
de
f0
0e
1f
2e
02
1f
e4
e4
01
ff
fd
02
bd
fe
2f
3c
f0
fe
0e
e0
01
04
ef
3d
11
f3
ee
df
41
c1
f0
d3
1e
e0
d3
3d
f1
e1
f1
10
f1
1e
00
0f
1f
f0
2d
4e
4f
1f
00
12
0f
03
fe
12
ef
10
fd
0d
e1
21
0d
11
1d
12
31
10
c0
2f
de
f3
3e
4f
5e
05
f3
ef
01
4d
e1
ff
02
25
ad
f0
11
10
11
02
55
ef
00
01
fc
c0
f3
32
f1
10
43
20
0d
10
10
f2
ef
0d
10
f0
21
f3
d1
e3
2e
ef
13
ee
00
f1
f1
01
1e
1e
0e
d0
ef
11
3f
1e
23
1d
cf
e0
32
13
60
10
3c
d1
3e
0e
0e
3e
e0
04
1f
02
2f
d4
10
e3
30
ee
30
00
f1
3f
f4
2b
f0
1e
1e
1f
d3
20
20
fc
f0
20
e2
31
23
4e
f1
02
f0
41
20
0f
12
04
22
11
1f
1e
4c
01
20
3e
20
00
41
22
2e
03
1f
2e
f0
f0
e2
1d
d0
f1
f1
e1
d2
01
31
d1
03
e3
f2
01
d0
d1
21
e2
10
0e
f3
2e
d4
1e
f2
d2
70
50
4c
31
ee
b1
00
1e
e2
11
11
30
2e
f0
ff
2d
04
11
c0
bf
d0
20
f2
fc
e1
0f
f0
3c
50
f0
f2
fb
2d
00
e0
3f
bf
1f
3e
fe
42
12
0f
0e
02
01
02
df
3d
2e
f1
33
31
1f
00
d1
d0
01
e0
00
21
d1
0d
00
00
ee
12
0c
a3
ff
ef
00
c0
0d
22
d0
00
1d
fe
4e
31
21
ef
f0
12
f3
f1
22
0f
df
0c
11
13
1e
d1
14
12
f0
ef
f1
1f
1e
f2
10
1f
f0
03
f2
ef
21
11
ef
10
ec
13
ed
13
0f
2d
f1
10
03
fe
2e
20
ec
e2
0e
00
e2
c2
02
e0
02
ff
f0
0f
f2
3e
13
00
ee
20
f2
f2
0e
c0
2d
11
3f
1f
ed
00
b3
10
4f
ef
e2
02
10
ed
c2
0e
e1
12
14
f0
dd
e0
21
f0
f4
3f
f4
1d
c0
10
e0
f0
ef
43
0f
f2
f1
00
10
03
12
d1
3e
0b
d3
e2
f1
40
ee
ff
40
51
12
0c
fe
13
12
b1
ee
30
2f
0d
1f
11
f1
03
bf
46
60
30
ed
df
02
22
12
1f
d3
ef
1e
ef
31
fe
f0
11
f0
11
10
2e
10
ee
5f
3c
10
ff
01
53
ec
2e
e2
10
1e
01
e2
13
e2
0e
22
21
22
ed
ff
1f
ff
20
ff
fd
ef
f2
e0
11
f2
30
e0
ec
11
f1
01
f1
1e
12
e2
5e
4e
00
10
e0
21
ef
34
f2
fd
0c
12
2f
50
c0
0f
cf
2e
12
40
0f
11
ee
ef
f2
22
e2
22
41
0f
f2
f1
32
fe
0e
c0
e0
b0
d0
ff
b1
00
f0
0f
ec
41
22
fe
e0
12
ff
13
3f
e1
2e
11
c1
e2
00
e3
c1
13
21
ff
ff
02
e3
00
f1
df
0e
31
05
f3
12
d0
32
e1
d1
d1
d1
00
d4
fd
ff
0f
11
0e
21
02
0f
f1
01
22
30
ee
e2
e2
02
1f
1e
df
f3
42
04
f4
2d
01
f1
0e
e3
ff
1d
01
22
ed
e2
01
f1
1d
ef
43
41
f1
53
10
0f
5d
20
fc
4e
ca
dc
ff
d1
f2
3e
22
e1
d1
1e
f1
32
0d
11
f1
11
2f
20
04
33
11
d0
20
d1
00
02
0f
31
1e
f3
f2
23
f2
5f
33
11
f0
23
fe
1f
20
02
01
2e
31
f0
fe
31
ef
32
fd
ff
12
fe
0d
1c
0f
2c
32
d0
01
c3
2d
f0
11
0e
32
f3
20
61
02
2f
20
ff
db
00
2f
1e
f2
21
21
0f
2e
f0
03
30
ff
34
12
30
ee
03
30
0e
23
dd
10
20
11
1f
1f
fb
3e
5d
42
23
02
1e
1f
2f
40
4d
1e
dd
0e
1e
30
0f
33
11
36
2e
2e
30
2a
1b
ff
4f
fc
f0
1e
50
2f
ee
0f
0f
32
2e
ee
fd
2e
01
f2
00
e0
5f
1e
f1
0e
fc
40
ee
10
1d
f0
2d
3f
fe
be
2e
01
10
0f
10
f0
de
14
f1
fe
11
02
31
71
03
f1
22
30
10
f1
2e
00
ef
f0
1f
30
41
ff
d2
0d
42
10
3f
00
0e
10
3f
2e
3f
2f
3e
f2
3e
10
0f
e3
0e
22
fb
33
fe
00
1f
bf
0e
fd
ec
de
11
e3
02
d1
32
ff
1f
20
d0
fe
00
f1
2e
c5
0d
3f
f0
d0
d2
df
1f
ef
2d
e2
f4
03
c0
e3
ff
00
ef
11
f1
e1
ff
31
11
01
00
00
2f
ff
f2
e2
ff
20
01
00
2f
03
0f
f5
e1
3e
24
43
00
f0
fd
e0
b0
11
3f
1f
c0
1f
02
0e
00
d1
ef
f2
00
d1
0d
ef
3f
13
ee
21
2f
e1
f1
c1
ff
0f
d3
23
e1
0f
d2
00
2e
e3
02
20
22
3e
e0
d1
12
fd
30
14
03
1e
fd
4d
e2
01
10
2f
e0
34
d1
1a
1d
e2
1f
0e
ff
22
02
11
0f
11
01
ef
d0
40
f3
4f
1d
11
3f
ef
2e
10
04
fb
d0
00
d5
df
ee
ef
d0
e1
31
32
10
5f
f1
0f
0e
02
fe
ed
02
ee
31
f4
fa
d1
f0
0d
0f
e0
ce
1f
df
df
ee
f1
90
00
11
d0
00
3f
31
fc
e5
ee
22
14
2e
2f
21
0f
21
af
22
3b
d2
d3
11
b2
e3
f1
be
f0
11
21
3d
40
03
e0
0f
e2
ff
20
f0
01
2f
d2
0d
3e
ff
ee
0d
00
f1
1c
ef
bf
0c
0e
ff
01
ed
00
2d
0c
0f
10
ee
f1
c1
21
02
03
f0
00
3f
40
01
3c
e0
1e
10
f0
1d
c1
01
e3
2f
31
f1
2e
31
fe
ed
20
1e
0f
f0
11
10
30
1d
ef
fe
df
fe
2d
1d
20
06
1d
1e
fe
f1
01
f3
3f
10
12
0c
d0
1a
31
d0
df
f0
ff
f1
43
00
f1
2d
03
0d
12
11
d2
13
10
fe
31
10
00
1f
1f
2f
11
01
50
f2
02
13
11
fd
20
f1
ef
03
1d
21
00
01
ff
ef
3f
11
4e
13
fe
0f
3e
22
5f
1e
00
ef
d3
11
30
fe
e0
2d
1f
10
2f
4f
0e
fd
ef
2f
0f
f2
3e
dd
20
fd
01
d1
d1
f0
40
4f
2d
02
f0
1f
1c
41
f0
f0
1e
ee
1f
3f
0e
21
32
1b
00
03
f0
31
1d
2f
10
0f
ff
fd
cf
0e
02
0f
0d
30
f1
1e
2f
ff
ff
cf
03
fe
02
1e
22
1d
f0
1b
e2
ef
0e
50
22
00
df
5f
d4
f3
0d
1d
ef
e1
d1
fb
ee
e0
c4
2c
d0
0f
02
01
03
5f
0f
91
12
e0
e4
02
4e
0f
02
fd
d2
fe
14
00
ed
d0
fd
20
e3
ed
00
4c
0e
e2
e2
ff
21
3f
0e
3f
00
1f
13
3d
fe
2f
22
fd
2f
3f
0f
e2
00
0e
ee
0f
ff
10
e0
10
4f
df
c2
0f
1d
11
0f
03
11
1f
41
ec
01
e1
14
0c
1c
f1
11
ce
e2
10
ff
23
ff
fe
30
20
0e
01
02
02
c1
10
c2
23
f1
b1
1f
01
fa
03
cf
e0
e1
1f
d1
ff
f2
30
df
ff
10
00
3a
01
ff
1d
f0
e1
1f
e0
0f
f1
10
c1
f0
f3
a2
ff
ef
42
ff
11
22
ee
31
21
0f
ff
02
13
f1
2c
2b
2c
0d
0e
01
42
4f
13
0d
ec
0d
41
0d
ef
f0
1c
01
10
2f
ff
20
f0
fd
2c
ff
03
3e
1e
10
11
52
23
1e
12
10
21
10
22
f2
1e
00
30
40
f2
0c
01
1e
c1
d0
e3
01
01
21
0f
0f
01
0e
2e
01
e1
e1
02
01
e0
d0
db
df
3d
ff
fc
ff
d2
df
d1
c2
f3
de
03
0f
23
d0
11
c0
e0
0d
0f
d0
f2
2e
10
11
03
2f
13
f1
24
01
00
d0
11
ee
1e
1f
02
13
31
ee
00
ef
3f
1e
21
ed
0e
10
d2
2f
f0
0f
1e
3d
e1
f2
0d
e0
f1
d4
13
2d
e2
23
00
f1
1f
f0
00
f2
01
d0
2f
0f
01
f3
ed
3d
2f
f0
0c
f1
0c
02
f3
f1
ff
f1
ec
0f
f3
1f
ff
03
f2
0d
0d
20
2b
2e
fd
10
11
ee
e1
ce
fd
ce
e2
ef
d0
02
00
1c
0f
31
e4
0f
2b
fe
30
21
f2
3d
f2
22
0c
f3
13
13
11
01
10
ff
f2
0f
ef
00
22
21
d1
ff
e2
c1
ef
fc
e0
ee
22
f3
00
0f
12
04
f2
01
f0
01
fe
22
0f
ef
f3
01
fe
0d
10
22
11
df
ee
2d
fe
eb
2f
00
43
10
02
11
32
cd
fe
10
e3
00
eb
0b
fd
f1
fe
2f
3d
1d
0f
1e
ee
00
20
01
1c
1f
d2
1f
21
11
4f
c0
40
f2
f1
5e
f1
d2
0f
4e
12
40
01
ff
ff
cd
3d
0d
f2
f0
2f
e1
2e
3d
12
d1
fc
f0
de
10
f1
0f
d1
0f
00
0e
11
0e
12
df
2f
4e
1f
10
33
00
00
12
0f
0f
10
01
1c
1e
f3
22
1c
54
a2
ee
f1
ef
03
3f
30
f2
21
43
21
02
23
ff
ff
d3
f0
2e
2e
e0
ff
e0
f0
e1
d2
12
12
12
1d
02
41
0f
0f
10
03
31
d0
01
0e
e1
ff
ce
20
01
1f
20
03
ff
22
ce
4f
c1
ff
02
1d
e1
f6
01
ef
f1
1b
11
ef
21
11
dd
23
fd
2d
1e
1e
31
02
11
eb
fd
5f
e0
01
e0
f2
13
22
f0
2d
11
51
d0
fe
11
cb
10
20
4d
e0
ee
f1
11
2d
10
00
0e
fe
ef
ee
ce
00
2d
ee
e2
d0
02
de
3e
b1
1d
ee
ef
3d
df
0e
0f
2f
11
0e
df
0f
44
2e
ef
20
f0
e0
f0
10
ff
00
0e
f4
f1
e1
12
e1
12
e0
f0
c4
0d
30
00
00
e1
e0
10
ee
d2
2e
02
21
f0
d2
00
0e
3d
c0
e1
42
0e
12
10
fe
0e
0f
e3
f3
e4
f2
ef
ef
23
23
21
41
1f
e0
0f
f4
0e
ef
fe
d1
df
2e
ff
ef
f0
0f
f1
d2
ef
ef
cf
b2
b1
22
ec
c0
21
01
ee
df
03
f1
fe
1f
0d
fe
e2
0f
01
fd
21
01
d3
0e
0f
10
bd
01
1d
ed
11
2f
11
51
1e
d0
1d
10
40
20
24
fb
20
e2
e1
13
df
e0
f0
00
0c
ec
0f
11
15
f1
0f
01
c2
e2
ff
23
2e
e5
ef
e3
f3
02
d1
0e
14
32
13
11
f1
f0
d0
2d
1f
3d
3e
02
f1
ff
2e
42
51
2e
20
30
21
22
05
31
12
10
f1
10
f2
cf
03
f2
03
d2
2f
f2
cd
33
bd
f1
11
02
e3
12
31
1f
00
10
30
02
d1
d1
f2
12
b1
20
e2
0f
d4
30
1d
3e
7f
3c
30
3f
21
d1
02
f3
fe
de
1e
0f
fe
02
04
c1
e1
ec
f3
ed
f1
01
30
0d
fa
16
f0
f4
cf
fe
0e
e4
0e
e0
20
3e
61
1f
4b
ed
2f
2d
20
1c
ee
0e
d1
30
1f
10
ee
21
ef
01
00
fd
1f
e0
e0
11
13
20
10
41
5f
14
0f
e0
10
f2
d3
10
f2
01
10
ef
0f
2f
00
0f
ee
12
20
4f
e1
00
31
ee
4c
e1
31
20
1e
01
df
32
00
e1
11
1f
1e
d1
e0
0e
e3
20
00
1e
11
10
0f
ff
e0
0d
10
12
1f
0d
01
de
0f
1e
ef
1e
0f
e4
51
f1
f1
22
03
21
fe
04
23
2f
12
f0
f0
1c
10
d3
31
e1
2f
f2
ee
0f
ed
1f
f1
00
3e
e0
f2
21
01
0e
f0
12
11
2e
af
0f
41
d2
00
1e
23
d2
03
f0
de
c2
f2
2d
1d
12
f3
12
11
11
1f
fc
01
df
50
3d
4f
1f
2d
41
0f
0b
fe
e1
e1
42
ee
03
21
12
1e
31
31
01
df
fe
2f
2f
ef
10
1e
f0
ff
f3
c2
0e
f0
f1
0b
42
2d
df
01
e1
f3
0f
e0
ef
c2
0e
0f
e2
40
01
0f
00
41
1f
fd
f4
fe
30
20
2f
31
53
d1
0c
c2
f1
33
44
10
2f
f0
0f
21
f1
fe
2e
31
d2
02
0e
fe
31
10
f1
14
f2
11
13
01
1f
05
1d
21
d5
4e
01
f2
00
f0
d4
00
e0
d3
4d
0f
20
0d
fe
0f
f1
1b
cf
01
d0
fe
d1
e2
20
12
d3
d3
0f
d0
10
ed
e0
de
21
42
ff
01
e0
11
f1
e0
30
2f
1e
10
01
01
14
21
12
3d
0f
3e
d5
e1
0f
ee
e0
f3
31
4f
dd
d0
01
1f
f2
f1
ff
e1
20
21
01
e3
0d
c2
d0
ff
e1
2d
f4
d3
f1
0f
31
1e
3e
d4
42
f1
f3
e1
13
01
12
d0
f4
0e
ee
e1
c2
e1
cf
1e
2e
d0
ef
d2
ee
df
ed
c5
1e
b0
f1
f2
e1
e2
1d
b0
0f
e1
01
f1
ef
11
0f
e1
00
21
02
d0
f2
11
0d
11
12
3d
1f
11
0b
3d
41
00
f0
02
e0
15
ef
c0
d2
0f
e2
ee
d0
f1
ee
f0
f3
ff
d1
21
0d
20
e0
f2
f3
fc
0d
1e
1f
23
01
fd
de
fe
e0
d0
3f
1f
3f
1d
e3
d1
0e
04
cf
1f
de
db
30
e2
03
c4
f0
01
12
10
fd
1f
e2
2e
3e
ff
01
e1
2f
ff
ff
1f
12
00
41
03
f2
f1
2d
ff
0e
13
1f
fd
ff
31
0e
43
41
e2
f0
ed
10
f1
1f
ef
0f
20
f2
d1
01
20
d2
3f
2e
1f
e1
f1
0e
c1
e1
e3
00
fd
02
fe
de
c0
21
f1
c0
eb
b0
01
fd
1e
10
0b
21
0e
30
e2
f0
ea
1e
0c
ee
be
01
fe
ef
f0
00
e0
01
c0
f1
01
c4
15
0e
d3
2e
1e
32
11
32
f3
23
20
3f
ee
00
2f
11
ff
f3
f5
f0
f1
f0
ef
d0
15
f2
10
00
02
12
1d
ea
0e
f0
e2
ee
2e
df
f3
f0
31
12
e0
1f
1f
2f
cb
e3
31
0c
1d
2d
1f
0c
fe
ed
f3
2e
0d
10
f2
d2
10
20
4c
30
ee
01
1f
41
f0
e1
e0
1d
f1
23
23
21
fe
13
ef
10
1e
0e
1e
ff
fd
12
20
1e
12
3e
e3
1f
ee
11
00
ed
f1
21
fd
0c
01
f2
f0
1c
bf
31
31
fd
f0
2d
30
2f
ff
1c
1e
ff
ec
42
13
df
d0
ef
1f
5f
04
1f
e0
1e
fd
0e
20
cf
ed
23
e1
20
ff
2f
1e
d3
2c
0c
ef
d1
f1
10
f0
1f
0f
1f
f0
e2
2e
2a
2d
f1
2d
12
f0
0f
ce
e1
e0
11
21
e0
f1
1e
cf
dd
fd
0e
ed
1e
2b
0e
1a
1f
e4
3f
df
1d
fe
df
30
0e
11
0e
ff
00
0d
24
cd
ed
0f
e1
23
cf
12
15
d0
e5
01
11
10
e2
1f
31
01
0f
30
1e
1f
01
d1
d3
00
de
13
0c
20
de
3e
f0
ff
13
ad
12
00
c4
0f
24
2d
f0
20
eb
23
02
1e
d2
dd
10
f0
0b
2f
e0
e0
20
00
0c
40
1f
1f
0d
de
03
e2
20
ef
fd
fd
fe
de
fd
0d
f1
f0
fe
fc
0e
01
35
10
ee
2f
03
e2
f0
1d
12
3f
12
01
01
ae
f0
0f
e1
01
ee
e2
e0
14
13
1d
0f
cf
ff
ee
0f
b1
22
ef
f3
f3
00
fd
c2
10
0d
e2
1f
ef
03
1f
ff
b1
1f
f0
f2
0e
11
2e
3c
ec
02
d1
0e
11
f0
12
10
fd
2e
fe
d0
42
00
0f
20
00
ee
e0
3e
30
11
2e
0e
20
42
ef
12
00
3f
fd
31
21
30
33
0f
fc
fc
fe
01
fe
ff
1f
c0
03
12
01
40
20
d0
11
2f
21
34
e1
e1
f3
42
10
0e
ef
12
ef
1f
02
21
0f
ff
03
10
0e
00
d0
00
11
e1
21
12
01
01
13
1f
de
40
5d
f4
f2
ff
d3
00
f3
fd
e1
4f
fe
4c
10
1c
1e
df
fe
00
0f
fc
0f
ee
2c
df
1d
d0
f0
31
10
00
e0
1f
df
fe
03
32
ef
0d
ff
0d
1e
d0
11
ad
ef
11
3f
e2
12
f0
00
1f
1d
0f
fe
f0
1f
f1
1e
e2
01
f1
ef
1e
53
ff
0f
c1
f5
cf
ef
1f
20
ce
2b
0f
3d
0d
5d
0f
1f
c1
cd
00
c0
11
0f
13
02
2f
02
ca
f0
e3
1f
ee
e0
ff
11
10
f0
d2
f0
1e
2d
ee
ee
a1
ef
0e
d6
ef
f0
00
f2
0f
f1
1e
d0
11
fe
24
2f
02
ed
e0
2f
d0
03
ef
c1
fc
10
02
cf
d0
1f
2f
f0
4d
0e
3e
4e
11
e1
3e
d3
13
c3
e0
fe
b1
ee
df
e0
f1
32
00
21
f5
1e
f2
21
c1
e1
0f
e0
df
3e
ff
0e
00
df
1f
2c
01
20
f0
33
02
02
df
ff
fb
1f
00
32
1f
dc
c1
2f
f1
e2
02
0f
ff
e0
10
e1
ff
0f
f1
e0
01
0e
f1
10
13
0e
e0
f0
50
de
22
41
30
ff
e0
01
f3
10
f1
cf
d1
f3
f1
21
f0
fd
30
c3
d0
fe
d0
13
01
d3
e3
0f
c1
10
e0
ef
e2
11
1f
00
13
0f
e0
cf
f5
00
ff
20
f2
0d
4d
f0
e0
2d
0f
1d
f1
30
22
21
cf
2d
e5
35
10
01
13
d1
e3
40
f1
4e
00
14
df
4c
de
bf
2e
2d
f1
ef
da
f0
2f
24
ed
01
ff
f2
32
f3
21
02
02
00
52
fe
4d
02
01
de
12
20
22
ef
3c
0d
ff
0b
5c
ff
1d
e4
11
10
cd
fe
1e
e0
20
03
1e
e1
04
e2
e3
22
00
5e
e2
0e
27
e0
e2
f2
01
12
02
10
ed
e0
14
f3
2f
ee
01
22
f1
ee
ff
f0
00
ed
eb
ef
fe
0d
de
0d
10
01
e0
e1
e2
10
20
e3
20
13
22
2f
34
2f
1e
f1
ff
30
e1
20
01
10
12
00
3f
14
20
03
f3
ff
0f
14
13
10
f0
11
2f
11
ff
31
2a
0f
fd
0f
ef
30
50
24
3e
21
01
e1
fd
ff
d1
01
e2
21
0f
f1
00
13
f1
ed
21
b1
21
11
0d
0e
02
12
d3
d0
f2
01
2f
13
f1
ff
21
43
62
ff
31
fc
11
0f
f0
1f
00
0f
fb
0d
31
2e
21
d2
22
ff
fe
0d
de
30
00
d3
13
dd
0e
fd
64
f2
01
df
1d
03
00
11
04
03
f0
c1
d0
ce
22
22
fd
11
e0
f2
e0
fd
54
1e
1f
00
c2
22
2e
42
12
dc
e2
5f
2f
e3
5b
02
f3
e2
e2
02
f3
b1
d2
53
01
e1
0f
34
e1
e3
df
2f
31
fd
00
e3
01
d3
1e
31
1f
22
ff
e3
3f
e2
11
2d
06
1f
ff
2f
20
10
45
f0
04
de
10
30
f1
0d
02
01
01
f1
20
fc
01
e0
0d
cc
62
12
2e
1d
01
01
f0
23
fe
ee
12
dd
ed
23
1f
11
30
e2
ef
34
12
2e
1e
02
00
12
ef
22
21
1f
c2
fe
2c
0f
12
f0
d0
e0
f3
0f
03
10
03
01
03
be
f0
fe
22
f3
20
1f
ef
10
1f
10
fd
3c
df
3d
10
1d
2b
0f
c2
f4
1f
ff
f2
0d
dd
20
f0
0e
0e
2e
cf
20
22
d0
43
11
0f
0d
ff
1e
ef
ff
d2
ed
20
11
fb
0d
32
f2
03
03
1e
10
9e
e2
51
f1
c7
0d
f2
f2
e0
33
f3
fc
ee
0b
21
3f
3e
e2
bf
1d
d2
32
0e
f0
f1
0f
ef
f1
fd
cd
12
1d
db
4e
11
26
01
22
11
62
01
1f
cf
fe
c2
11
03
f4
02
0e
00
01
01
02
f1
0e
f1
de
e1
ef
1e
03
10
1e
1c
3e
3e
fe
02
03
1e
ff
22
02
30
00
20
0f
0e
1f
01
de
00
fe
f0
ff
12
10
0e
20
42
11
2f
2f
f0
00
21
e2
f2
f1
00
3b
4f
32
0d
fd
e0
c1
01
c0
0e
1f
f1
3f
1c
f0
1e
c2
fe
01
e5
01
10
fc
f3
1f
1c
4f
df
60
12
ee
2e
3f
f2
0e
f1
ff
11
11
00
ed
fe
0f
ef
e2
1c
11
21
c1
40
3b
d4
0f
f0
e0
00
c1
ff
21
02
e1
f0
de
4e
e2
00
12
13
f5
d0
1f
0e
d3
10
13
2d
e0
c0
ed
f0
1e
12
f2
d0
12
11
21
f1
00
00
4f
b0
00
a2
e3
e4
10
1f
de
2d
3f
00
e1
02
df
20
b2
12
23
2f
1d
ff
f2
00
f0
f0
41
10
20
24
41
ff
e0
f1
32
e4
df
0f
f2
fb
31
23
12
40
2d
1d
00
fc
3f
f1
f0
22
2e
e2
43
f3
30
d3
ff
ce
ec
0d
11
20
0f
11
e4
22
0e
ff
05
dc
e1
ec
d0
3f
e0
2d
3f
fd
ff
31
43
0f
32
ef
2f
c1
d3
23
bf
2f
e2
f2
01
f0
ef
d3
2e
3f
0e
fb
c1
2d
1f
12
2e
ed
13
f1
30
04
3f
2e
21
f0
03
30
2f
21
ff
13
07
13
00
21
f3
24
00
f1
e0
21
f2
02
4c
f5
21
0f
10
02
2a
fb
f0
2d
52
0e
d0
11
0e
24
21
be
20
ff
1e
00
20
f2
21
20
21
1e
f3
f1
02
fe
f2
ed
13
20
df
0c
1f
00
f0
1e
1e
ff
c0
d0
de
12
02
00
01
05
f3
e6
30
21
00
2d
dd
1f
f1
dd
f0
1e
1f
11
de
0f
0e
0f
12
ee
f2
2d
2f
12
00
2f
e0
3f
ef
00
3f
11
f1
10
53
2f
ee
e3
e0
f5
f1
9e
fd
ff
f4
12
13
20
ff
ed
2c
00
32
03
f0
0d
03
2f
3c
de
1e
01
10
3f
ef
b1
02
02
01
ef
0e
de
10
0e
0e
20
e1
df
f1
2f
f0
df
ee
10
de
00
1f
4f
10
0e
e2
de
e1
d3
0e
dd
01
00
03
01
13
db
de
11
2c
1e
f0
0a
ed
0d
de
1f
ef
13
df
fb
02
e1
e3
0e
0e
03
0b
ff
ef
f3
fb
00
e4
12
01
00
32
31
2f
f1
2f
2b
0e
f2
e4
c4
0f
1f
00
0d
3f
e0
1e
10
00
0f
03
2f
04
01
df
df
02
14
0f
12
e1
21
20
4e
00
10
fc
0e
e1
e1
40
f0
33
35
2f
0f
24
32
ce
1d
e4
d1
10
42
3d
db
c0
1d
25
de
1e
e3
f1
fd
01
40
f2
17
20
0f
2e
f0
f0
21
f4
11
e4
00
10
e1
1f
22
f0
0f
d0
20
50
02
00
c0
43
43
f0
f2
0e
11
03
f1
12
2c
20
ea
2f
02
20
52
e3
0d
22
e0
d2
42
de
0d
f0
ff
1e
ff
1f
10
b0
0e
fb
ec
00
dc
2b
31
13
10
14
d4
30
f1
90
f6
ee
0e
21
e0
f0
0f
fe
ee
bf
ed
10
11
0e
13
e0
3d
3e
1c
ff
00
e2
13
24
e2
01
2f
30
10
e1
1f
ff
1f
23
5f
df
cf
e2
ee
ce
d0
dc
21
f0
df
03
c0
10
ef
1f
df
30
2d
ec
1d
d0
df
f0
20
5c
e0
1e
fe
ce
d3
1f
13
f0
ff
0d
ff
e2
f1
2a
f1
0e
1f
21
1f
ff
f0
d0
c0
21
30
1f
e0
e0
e4
00
f2
ed
1e
e0
e0
ff
ef
3f
13
1a
f2
d1
0d
1d
fe
30
1f
12
ff
e1
c0
3f
11
3f
f0
2e
03
f1
2f
20
02
10
de
31
2e
df
df
30
23
0d
db
f0
e2
2d
ee
e1
10
de
bd
f1
fd
d0
ff
31
3d
30
e0
44
05
fb
d1
04
01
1c
0f
f2
0f
00
3f
ff
cd
0e
0e
ef
fe
0f
12
0d
ee
f0
f2
f2
cf
f1
bf
f1
e0
04
c0
50
11
de
d2
ee
1f
02
21
40
04
e5
4f
f1
01
fd
10
f1
5e
32
10
0d
01
10
d2
01
ef
0f
0c
c3
01
13
5f
0f
11
dd
0f
e1
e1
52
f3
ff
7f
31
61
e2
ff
f3
1f
10
12
4a
d0
00
f0
ef
ef
1c
3c
1f
21
21
12
f4
0e
fc
13
fd
c2
d2
0f
14
22
01
03
f0
23
fe
41
0d
0e
11
f1
1e
f0
10
44
00
2f
b2
01
f2
ff
ad
fe
f2
3f
fe
2f
01
ee
10
ce
c1
be
ff
03
ef
20
e0
10
21
d1
df
02
02
20
11
1e
42
1f
20
12
20
44
f0
ff
fe
20
00
f1
24
2d
01
df
02
12
e1
02
eb
fe
00
df
ed
20
cd
f2
02
11
f2
f2
e5
fc
12
e3
e3
11
12
1c
1e
00
02
f2
00
b1
fd
75
f2
f0
00
3e
50
d1
02
fe
00
f1
21
f2
00
0f
0e
11
f1
01
0e
ed
e0
e2
e3
f1
2c
f0
1f
3f
0e
ff
30
dd
ff
01
0f
0e
1e
1f
22
1f
b1
f1
cc
fe
01
1f
f2
12
1e
1f
e0
01
11
1e
fe
2f
1f
00
f1
fe
11
32
e3
ff
00
52
fe
01
fd
c0
fd
21
cf
ff
f1
1e
d0
ef
f0
ff
0f
32
03
d0
03
12
12
42
30
10
1f
df
22
e1
0f
21
32
d0
df
01
12
f1
1f
e1
ed
11
e4
ee
f0
21
2e
de
03
1f
c0
0d
30
e0
21
b1
24
de
cf
0e
ce
24
f2
15
eb
ef
ef
02
ec
32
f1
03
20
4e
02
a1
26
d0
0e
ee
03
ff
2e
ed
f1
b0
00
00
e0
ef
0f
ee
3f
c0
13
2d
fa
2f
3e
cd
fe
32
ff
1f
df
01
00
2f
d2
f2
24
d1
33
d1
e0
1f
02
d3
f2
f1
ee
c2
13
00
10
12
1d
21
01
f3
04
10
0f
02
f4
1d
f3
00
02
f1
10
f4
ff
fe
0c
fc
d2
3c
21
20
f5
3e
20
c1
d0
f4
2f
f1
1f
fe
11
ef
ff
ed
2f
1e
3e
22
e0
31
02
ef
42
f3
03
f0
4f
f0
20
1e
0f
00
0d
21
22
0e
04
02
10
42
0f
f1
2e
ee
ff
ee
0f
3d
c1
1d
21
02
0e
f2
32
1e
1e
cc
f4
f3
e1
f3
d1
fd
fc
02
20
1f
2d
ff
30
10
fe
cd
0e
f1
0d
f0
12
40
00
1c
02
f2
1f
1c
f1
00
00
2e
01
33
00
13
00
31
c1
10
e1
0e
2f
0e
2f
10
34
2f
0f
f1
12
be
01
10
f1
fe
f3
2f
ff
24
0d
1f
02
f2
34
fc
e0
f0
2f
50
d0
d0
10
0f
0e
e2
d1
13
c1
11
4f
f4
20
01
1e
00
f2
d2
d0
df
20
e0
12
02
01
ad
13
42
13
e3
01
03
d0
3f
ff
f1
ff
1e
03
d0
d2
12
10
03
1f
00
1f
f2
10
20
42
c1
ef
f3
32
4f
4f
fd
22
31
5c
01
0e
e3
10
24
22
04
2f
c2
01
cf
1f
e0
de
f1
0f
be
b1
e1
f0
f3
11
ef
ed
e1
0e
fe
e0
c0
00
0d
e0
00
f0
51
30
02
23
1d
01
01
d4
ee
5e
1f
00
31
20
01
ee
ff
02
ce
a1
10
b3
de
1f
c0
e3
1f
f3
e1
2c
d2
13
f0
f0
f0
f3
d1
df
f4
d1
e0
0f
10
fb
fe
1f
e1
fe
2f
00
1f
d0
e2
f2
ff
20
e2
1f
00
0e
ff
00
ca
3c
3f
20
ee
00
d0
e0
f0
02
00
0d
f1
ff
fc
f2
b0
02
00
dd
10
cd
e0
fe
4f
e0
2f
12
ed
0e
14
1f
ed
f4
12
24
1e
00
2f
04
01
02
03
d1
00
ef
ef
ff
fc
fe
11
10
f1
f3
ff
1e
ce
f1
a1
fe
00
f0
c2
35
4f
10
f4
31
10
11
de
ce
12
ee
12
0f
41
20
13
e0
13
00
d1
cf
20
1c
e1
22
1d
fd
02
00
1e
31
21
1d
f1
0f
fe
d0
00
0c
ff
ee
fd
21
f3
e0
d1
0c
fc
fe
12
00
11
2e
ff
01
ea
f3
f0
fe
1d
de
ff
1c
e2
1d
e3
e0
12
11
ff
0f
41
1d
ee
10
cf
20
01
f1
fd
33
0f
e0
22
22
14
ef
ff
30
d0
1f
c2
0d
e0
4f
d3
30
d0
e2
00
ff
20
2f
02
0c
50
f0
01
10
4f
fd
fd
01
f0
fe
21
20
d1
f1
03
ef
de
e0
e0
4f
f1
0f
ad
10
ed
1d
e2
00
1e
40
fd
d0
03
1d
21
12
2e
f4
11
20
23
e2
20
1f
20
2b
22
ec
d2
de
dd
f0
00
23
30
12
3f
fd
31
df
00
31
20
00
22
01
f1
0e
00
14
f2
df
fd
2e
37
e1
3e
f0
13
21
df
01
42
1f
f1
0e
e0
0f
fe
2f
11
e0
e3
ec
d0
01
ee
f2
f1
00
10
30
a0
00
02
20
00
f1
f0
0e
11
01
01
2e
ff
1e
ff
1c
0d
c0
ff
fe
fd
ee
c2
fe
dd
0c
ff
e0
1d
0d
1e
2f
dd
1e
e2
f1
e0
11
1f
ee
0f
e3
f2
c2
0e
0e
1e
02
ff
1f
1d
2e
11
2c
2e
02
0e
e2
d3
0d
1e
0c
f1
20
e0
10
00
e0
10
f0
c0
01
0d
02
31
f2
d0
10
02
0f
4f
23
21
21
10
03
22
f0
fd
e1
00
ee
10
11
d1
1e
f3
0b
2e
00
1f
00
1d
01
10
f1
0d
1f
00
cf
db
0f
c3
2e
41
20
dc
01
2d
e1
12
b0
3f
f3
04
41
11
3f
1f
0d
2d
f2
12
21
0f
01
1e
c0
01
21
1f
10
c0
d0
11
1f
0f
d1
12
02
30
21
0e
2e
21
41
d4
df
b0
cd
c1
05
01
f0
10
10
e0
10
00
e2
f2
04
03
01
1f
02
1c
10
12
d0
03
1d
20
f0
ef
ed
00
22
2c
12
10
20
00
20
22
31
3e
21
11
11
1e
fc
2f
cf
f1
f3
f1
30
fc
10
3e
e1
fb
12
b0
11
3f
02
fe
e0
ef
20
4e
01
ee
21
1c
41
fe
41
ff
60
0f
32
31
0d
13
2f
2c
00
0e
4e
12
1f
bf
0f
fe
13
d1
0c
d3
f1
01
20
0f
ee
12
de
10
04
e0
cf
3c
31
ff
f3
0f
f2
1e
20
0f
2f
fd
21
ee
f1
10
1e
1f
f4
11
ef
e0
fe
0d
1f
32
f3
13
10
1f
c4
01
00
01
fd
ce
32
01
c2
2e
e1
ff
0d
3f
fd
e2
62
1f
f0
ed
df
00
1f
fe
00
00
d4
03
01
d1
0b
00
fc
03
1e
1e
1d
ff
34
1e
44
3f
ee
00
1e
1f
20
df
13
e1
ff
21
05
e0
c2
ff
fb
1f
5e
02
fe
f3
fc
01
12
30
20
00
f0
ad
50
01
42
ef
2e
f0
f4
de
2e
f3
3e
22
0e
31
1f
ff
e1
11
01
cf
03
44
e1
21
00
20
f1
a1
b4
ef
2f
2f
12
00
ef
0f
e4
12
fb
ef
2f
ed
e0
f0
1f
e1
dd
30
e1
1f
0c
fd
0f
0f
fd
00
f0
ef
13
0e
1d
30
d0
0d
15
f0
50
00
fd
0d
0f
c1
00
00
00
b0
c2
1d
23
e1
22
e0
21
f1
1f
f0
0f
e2
10
57
10
53
12
10
2f
00
51
2e
0f
ed
e0
30
1e
5e
21
f1
01
0f
3e
02
0e
20
e9
e0
d1
0f
1f
11
10
df
ed
ce
e0
11
31
ed
0f
df
d2
4e
01
fd
11
ff
de
32
c1
03
ef
12
f2
44
df
10
02
ef
4f
d1
ee
05
ef
03
ec
ec
f2
0f
dd
ef
ce
1d
22
d1
20
f1
2c
fd
f4
fe
e3
e0
ef
1f
0e
11
03
10
14
4d
f3
04
20
21
11
30
31
24
14
ef
df
e2
f0
31
1f
ef
21
f1
e2
f1
3f
ef
ef
de
01
11
bf
31
f3
1f
e6
ee
21
00
03
33
41
ed
0d
2b
10
ef
2c
23
3e
00
c1
3f
c1
f0
f3
ff
2e
d0
d3
f0
ef
ff
00
01
1f
00
01
13
32
f0
f1
12
d1
00
00
e0
cf
1f
11
e2
33
d0
32
2f
e1
de
3d
e0
c1
3e
0c
0f
1e
00
0c
ce
f1
ec
01
0f
1d
02
ee
d2
2e
1f
1f
2f
e3
ed
23
02
13
e0
e4
d2
f0
02
ef
0e
3f
f0
f6
c3
12
3d
e2
f1
22
1d
10
fe
2e
0e
e0
1e
30
e1
e0
42
30
0d
3f
ef
ce
ff
1f
f1
10
df
03
e0
3f
32
e4
0f
e0
13
0f
01
0d
f3
2e
e3
d2
b2
f0
3e
e3
0f
ff
1f
31
14
11
0f
23
31
1e
ef
12
15
f1
00
d2
00
a2
f0
11
03
30
ff
40
12
e2
c0
0d
d1
de
0d
03
fe
e2
00
23
c0
1f
f0
2f
df
10
d0
30
10
ed
2f
4e
f3
1e
ef
13
10
3d
10
10
fe
e1
2e
3f
02
f0
21
ef
41
10
33
22
41
1e
df
02
f0
34
10
21
f0
f1
32
1d
ed
20
f3
04
0c
2f
cd
bc
df
1f
ff
0d
e1
00
31
f1
2f
0f
bf
21
ee
ec
ed
14
e1
33
ff
00
13
f0
02
1f
2f
3d
1f
00
ed
0b
2c
d2
20
f1
00
e1
e0
fd
f2
d5
0f
c0
31
d0
ef
22
11
2c
31
f0
ee
00
3f
e1
0f
f0
10
2e
31
c3
20
30
22
00
00
1f
ff
ff
14
e0
21
2d
21
00
2f
e1
23
2f
31
f0
03
30
ff
e2
11
0f
02
42
2f
ff
11
fc
33
1e
ff
12
2e
b3
ff
e1
f0
13
c1
31
31
45
0f
2e
ff
e3
5f
0f
0f
01
3f
c2
2d
11
e2
d0
cf
1b
00
0f
ef
00
fe
e1
5d
21
1f
0f
e3
2f
f0
3f
11
10
f0
1e
22
de
13
f0
14
1e
1e
1f
20
c0
f1
f1
ec
f2
c2
12
22
0f
d3
30
f1
d0
0f
bf
f2
e1
10
e6
3e
02
e1
f1
2f
d1
f2
00
e2
f2
0f
c0
11
30
10
e0
1f
2d
01
b1
1e
31
f2
1e
f4
2f
1e
ff
f1
ff
56
11
3d
0e
e3
be
e2
31
fc
0d
fe
fe
fc
b0
e4
1d
ec
c2
4f
15
e3
ef
f1
4e
ec
f0
e2
fe
ac
00
f0
df
1f
e0
ff
0e
0e
0f
e3
23
3e
f1
21
fe
ff
fd
41
20
ee
1d
f3
ee
13
11
d2
1e
f2
ff
2f
0c
35
e0
1f
52
1a
00
20
ff
10
c1
ef
04
12
fd
e0
fd
e2
ef
11
d4
35
20
e2
31
1e
00
0f
22
20
11
e2
d1
02
0f
41
d1
f1
f0
2f
13
11
41
ff
22
e0
40
0e
fd
1f
3e
f0
01
f1
d0
c0
50
2d
12
0f
ef
e1
03
34
e4
d2
34
1f
d3
e3
ef
01
e1
bd
0f
fe
02
f0
e2
e1
ef
1d
10
00
01
13
1f
0d
ff
11
e1
0e
f0
e0
31
31
fe
de
e1
1e
f2
10
ee
dd
ef
21
05
c6
2c
3f
be
dc
e0
02
ff
e1
1e
ee
bf
e0
d2
0f
24
11
1e
20
3f
13
02
3f
1e
0c
e1
be
f0
ff
0e
03
3d
d1
fc
1e
ef
f0
1e
13
e0
c0
2e
21
43
f1
e3
fd
03
3f
d0
11
fa
f2
ef
25
20
de
e1
ed
f1
0f
b0
de
2f
4e
f7
1f
40
0f
c0
1d
2e
20
ff
4f
ef
0f
5c
fc
fe
2f
41
2e
ff
f1
ff
31
0f
0f
40
01
01
41
a1
01
d1
e2
fc
0f
23
f1
2c
3e
12
10
fd
2d
de
30
11
3e
00
d2
ed
ff
d0
1b
1f
3d
dd
0e
00
02
22
30
ef
c3
22
f2
d0
f0
ff
2d
e3
5e
10
e0
e4
e0
0d
00
f2
fb
f2
10
23
de
ef
e0
03
22
14
e1
10
1f
f1
10
22
cf
0c
bd
ed
10
c0
11
23
c2
de
e2
22
c1
f3
11
ff
f2
1d
e0
ff
00
20
0d
ee
21
f0
0f
2d
5f
d2
f0
f3
d4
10
0f
2e
2f
fc
e1
23
1e
00
1d
c3
31
41
11
0c
00
d0
3f
f5
22
12
df
e4
eb
d3
0d
13
23
0f
0f
21
e2
01
ff
d1
ba
13
01
3e
d0
0e
1d
2f
ed
0f
01
fd
1e
cd
12
c2
fe
df
f0
00
e5
01
f0
dc
0e
02
b0
f3
01
0f
1e
ce
f1
f3
f1
41
0f
ff
1d
12
30
34
00
f4
10
f0
ff
dd
00
f2
00
ef
0f
3c
ec
03
03
01
0b
e6
1f
d1
e2
01
32
f0
45
0d
3c
d2
fe
f1
11
4d
00
1f
1d
33
04
0e
0c
20
d3
fd
f1
00
1f
01
31
1f
4f
ff
12
32
0f
fe
f1
f0
10
d1
e2
00
00
f4
e2
31
f6
0e
e1
f3
e1
24
02
f2
f2
11
1f
12
ff
00
d2
02
e3
01
10
02
12
1f
d2
f2
00
d0
e1
3e
03
00
f1
d5
01
c1
f3
f2
04
e3
e1
f3
f1
20
10
ed
e1
00
d1
01
d2
d0
e0
4f
03
fd
f1
20
0f
11
ff
20
f0
1f
1f
3c
ff
20
2f
20
20
0f
c1
12
11
21
12
01
ec
20
01
0e
3e
de
ed
e4
1f
ff
ef
2f
ff
ef
10
01
e2
d2
20
e1
0f
20
fa
0f
e0
f1
ee
1f
3e
20
fe
fe
2f
1d
12
e1
0e
2d
32
10
e2
02
ad
10
fd
22
01
20
32
f2
ff
fd
ee
04
b1
f4
22
04
10
d1
c2
f2
0f
0e
03
41
0f
13
01
ee
01
10
52
00
1d
11
1f
2f
4d
1c
53
20
fd
f0
00
24
dd
10
1d
00
01
1f
df
1e
1f
f0
0f
d0
e1
2e
11
10
0e
0e
e0
d1
e1
f2
0e
1b
11
4f
ed
fd
01
14
d1
1f
f3
ff
21
e1
0e
01
00
ef
df
ff
0d
42
0f
fd
1e
0d
1c
3f
0f
1e
ff
24
20
0e
f0
11
0f
f0
c0
31
31
4e
1e
01
dc
ef
10
11
3e
3e
0f
20
0d
02
df
0e
02
d0
0e
01
12
ef
01
00
df
1e
ff
ff
ed
f0
2f
2f
e1
1d
2f
1e
10
1f
00
1f
ff
df
d1
e1
f4
ef
4f
00
ff
02
d1
00
03
13
d1
21
04
ef
01
1f
d1
03
01
0d
3f
2e
20
fb
fd
d1
ef
0e
e1
2c
1e
2d
11
e0
3e
e4
10
d1
0e
e2
0f
d2
f2
3e
12
1d
f1
40
e0
ef
e3
fe
00
02
2f
e1
03
f0
20
11
1e
4c
f2
0e
1f
10
bc
fe
2f
3b
ff
2f
01
f0
23
01
2f
4c
22
0d
2f
02
11
0e
f1
d0
11
ff
11
f0
3e
e0
2e
1c
10
01
fc
e1
d2
ec
0e
14
3d
02
f2
ee
ef
3e
30
31
32
f3
22
c0
20
e1
20
03
10
2f
0e
c3
3f
ee
31
02
f2
1f
11
30
22
f0
c3
21
00
e1
34
1f
0e
01
ef
f0
21
0e
e0
d3
ed
2e
e2
20
3f
11
00
22
e0
ee
fe
20
0d
b3
11
00
00
e3
21
d0
01
f2
10
21
32
03
d2
f3
0f
33
13
2e
01
f1
22
1d
e0
00
02
1f
20
e1
11
df
00
f3
25
f0
d1
d1
e2
2f
01
32
00
e1
04
12
00
e3
0f
1e
4d
40
e1
ef
ed
0f
f2
ed
00
2f
dc
b0
fd
21
2d
10
f1
02
f6
f0
1e
01
30
1e
13
22
4f
20
0d
0f
f0
fc
2f
ff
e0
00
00
f1
cd
11
11
dd
f0
20
01
3f
d4
2d
fe
0f
0c
21
f0
de
1e
30
2f
de
4f
1c
5f
0f
21
01
ff
e0
0b
f0
df
1e
35
fd
d4
e1
f1
5a
fe
ee
32
b0
01
ee
03
20
e0
ee
ee
0f
22
f4
f3
54
b2
0c
31
0f
fe
10
fe
1c
21
21
d0
ff
15
32
40
2f
01
2c
23
21
ff
10
00
22
e2
23
d0
f1
21
01
cf
21
de
cf
00
e0
12
31
e1
c1
c1
3e
22
16
0e
ee
13
04
c2
c1
00
00
2f
13
01
13
10
00
f0
10
0f
c4
f0
e0
ee
13
f1
13
ee
d2
03
01
03
fe
ff
ee
01
f0
3e
20
02
df
21
00
11
4f
00
0f
23
0d
00
00
f1
e1
ef
12
e0
10
32
d0
e2
c0
31
05
fd
df
b1
f1
3e
ef
f0
0e
e1
33
0f
2f
e5
30
01
32
10
d0
f4
ff
00
00
d1
f4
f1
f0
d0
ff
02
f3
0f
e1
dd
21
10
e5
e2
0e
ec
e3
e3
25
ee
00
0e
11
de
1f
fe
1e
d4
31
f0
10
11
ff
0e
01
01
c3
d4
12
22
0f
0d
ff
d2
2d
e1
df
dc
00
e2
df
ee
0f
10
2e
f4
e4
2f
ec
41
11
01
11
1e
30
21
11
01
ed
20
31
3e
e1
0e
1f
1e
cf
0d
30
10
0e
3e
f0
11
5f
df
0f
ef
d0
0e
f1
3f
0f
e1
4e
02
fa
21
d2
ed
30
00
10
30
ef
cf
01
2f
30
41
00
e3
f0
e2
ee
2e
2d
0e
d3
01
e1
11
d3
0e
f0
e0
0e
ef
1f
fc
21
10
11
22
e2
1e
00
f2
20
51
1e
20
00
ed
11
23
10
24
0f
32
1d
61
ff
ff
0b
b3
e1
fe
11
4d
4e
10
df
2e
de
01
dd
f1
fe
00
f2
04
13
0f
23
13
0f
f2
03
ee
3f
02
20
00
df
12
e1
12
0f
10
1f
f1
1f
e0
fd
ed
31
22
2d
ed
fe
1b
f0
51
fd
12
3f
2f
10
21
d1
fe
20
e0
f1
0e
33
dd
0d
01
0b
52
00
43
11
13
2f
fa
12
fe
0f
31
20
30
f1
ff
21
d1
20
01
00
33
21
f1
10
d0
01
e2
02
0e
11
12
f2
1e
f0
d3
ff
f1
03
2f
df
1f
00
fe
e0
02
2e
0f
ae
20
d2
f1
02
2e
0e
10
2e
1b
0e
41
e1
de
31
d3
0e
11
ff
e0
d2
fc
ff
11
01
14
f2
01
01
2e
1b
fe
d2
f0
0e
e1
ed
1a
03
f1
63
0f
f2
2f
31
0e
2f
d2
d1
2f
a0
10
ee
12
23
51
d2
f1
44
f2
10
11
0f
04
02
e2
ef
df
22
c0
f2
43
21
3e
00
e1
1f
ff
f0
ec
2d
30
21
22
5e
ef
0e
0c
fe
0a
10
f2
13
04
c1
1f
2e
fe
f1
df
14
e3
0f
f0
e3
0e
42
ff
f1
f0
1c
11
a3
de
0d
00
0e
e0
0f
cd
14
00
1e
03
ff
1b
d1
03
03
1d
12
0e
30
0e
d2
10
0e
0e
1e
ff
ca
21
03
11
12
ff
1c
f2
30
ef
f2
e0
34
1f
41
0b
1e
ee
03
21
2f
e0
0f
1f
1c
51
01
1f
2f
0b
0e
1e
41
1e
d0
e1
f1
12
ff
00
1f
0f
e2
ee
e2
02
13
0f
f2
fe
33
f2
d2
1f
f2
30
00
4e
1e
ef
0d
e0
00
df
af
e0
e1
ff
31
e2
21
1c
23
00
2e
d4
f4
0d
e1
d3
2e
1f
f3
f3
2e
e0
3e
41
2f
00
c1
d0
e0
f2
00
20
fc
0e
fe
f1
0f
df
bf
0f
f1
0e
00
30
1d
01
10
f3
e2
1f
11
ff
ef
ff
ef
2f
1e
cd
4e
4f
31
41
01
e2
10
3f
e1
2c
2e
3f
00
e2
1d
20
50
31
e0
22
fe
f3
1c
cb
4f
ed
2e
20
e0
0d
ed
01
0e
ea
20
4e
20
fe
41
d3
d1
10
2f
1c
21
1c
e0
30
ff
2e
f2
f2
df
f0
00
ff
0f
c3
ee
d2
11
d1
f3
ef
1f
02
d0
f0
0e
02
1f
10
30
f1
e7
d0
01
10
f3
20
3e
ef
c2
31
e0
12
fe
b2
00
df
e1
30
ee
f0
11
de
1f
3e
1d
11
21
ce
cc
10
f1
00
3f
0f
3e
f4
dd
df
1d
d4
12
f0
fe
ee
d3
fe
0e
e1
ee
ff
1f
10
f1
d1
03
1f
ff
af
c2
3f
30
0b
f3
43
01
24
c4
02
45
1d
40
d2
21
ff
f2
30
03
11
3f
30
f0
e0
01
20
1f
42
b5
ef
d3
02
f2
e1
1f
02
10
ef
ed
f0
10
e0
4e
3f
fe
be
33
e1
f4
e5
3e
e1
de
32
3d
02
2d
c1
03
0d
3e
de
11
0e
e2
41
e2
f1
01
10
11
e0
f2
14
23
42
01
4f
e4
f2
ff
f0
04
e3
32
50
3e
30
46
00
20
f0
02
1f
0e
15
f0
4f
03
1d
f1
00
1e
30
cf
0f
30
ff
01
01
13
ff
53
4e
df
34
cf
01
0b
b1
03
1e
03
ec
0e
ef
f1
e2
c3
00
d0
f1
dc
00
ee
32
00
02
d3
ff
e0
10
11
b0
2d
ee
f0
fd
e3
f0
e3
e0
20
e1
e1
31
12
d0
0f
01
2d
53
14
ef
00
f1
43
d3
fd
cd
10
dd
f1
22
d1
0f
02
f0
ff
c0
fe
df
03
1e
df
10
fe
f1
00
0d
02
f1
21
42
c0
23
2f
0f
c3
42
30
fe
c2
d2
5c
3d
f2
2f
0d
00
00
e1
ff
2e
1e
f1
20
33
01
12
ef
ff
ed
f1
ff
a1
fd
0f
31
40
2e
1e
20
f2
2f
ee
f0
e0
2f
f0
30
2f
04
11
e1
4e
00
0d
3f
31
0f
02
2f
3f
ff
0f
10
be
fc
2e
ef
21
fe
11
11
c0
32
11
7d
e1
10
df
20
ff
11
11
0f
3f
2f
e2
e1
df
e3
11
31
b2
01
c1
02
f0
10
e1
00
0d
23
d1
20
31
2f
2f
f2
d2
21
02
2f
cf
22
cf
e2
22
f1
d1
fe
f2
12
f2
11
0f
0f
1d
01
1f
1e
1f
20
21
d0
1e
04
2e
10
1d
d0
e0
00
f2
31
3f
e1
0e
f1
fe
df
f1
01
dd
0e
30
11
11
51
ed
13
e5
00
ff
00
40
1f
f1
20
20
02
c0
03
f0
10
c4
d0
00
ff
5f
ce
df
22
ef
d1
cd
e0
3f
2f
ee
1d
f0
ee
13
11
00
d1
24
e1
1e
21
f2
02
df
d3
41
ef
1e
0f
00
3d
12
13
1f
e1
1f
3e
e0
0d
ff
01
02
1e
e0
00
f2
be
23
f2
34
ff
14
0f
01
4f
f1
00
04
3e
13
01
22
e0
1c
e2
30
f0
0e
11
4d
f0
01
2f
df
0f
1f
f0
01
d4
2c
21
1d
01
43
e2
d1
0e
f1
0f
f2
ef
d3
2f
d2
31
23
fd
41
30
de
12
c3
f3
fe
ff
0d
4f
3f
00
34
ef
0e
10
ff
0f
f3
3e
3f
2f
2f
0f
6e
f2
5e
11
00
ec
c0
1e
f3
ed
0d
00
14
d1
31
21
20
01
0c
63
f2
ee
d0
1e
21
40
00
22
f0
f1
d0
d0
fb
4c
23
12
2e
1f
f2
ff
de
20
10
2f
11
ed
f0
03
02
d1
0b
3e
00
db
2b
2c
2f
ea
ec
ff
ff
e0
01
1d
2c
06
e1
02
24
10
41
0d
31
1e
0d
3f
40
3d
41
30
0e
23
0c
03
30
0e
f0
50
e3
f0
22
34
43
20
00
31
2f
21
41
23
0f
0f
61
0e
ee
30
41
2c
02
10
2e
4b
01
ed
10
1e
2f
ef
00
ff
1e
cf
00
c0
24
f2
33
b5
ef
2e
1e
1e
15
12
0d
0e
ee
e1
50
21
1e
0f
f1
f4
f3
21
ef
ee
2d
02
02
20
0f
e1
ec
0f
d1
11
fe
c2
0f
d3
41
1f
31
ef
1e
43
d2
00
21
1a
d2
20
01
2d
02
01
32
03
f1
30
eb
12
11
23
d1
f1
3f
01
00
d0
4e
fd
c2
21
1e
12
f0
3e
f3
00
01
4f
f0
fd
e2
02
0e
02
2f
01
f2
ee
d1
4e
1f
ff
10
2e
e0
12
d0
0e
0c
e0
ee
e1
01
1e
2f
f0
21
3f
c3
01
f1
3f
0d
ce
0f
21
04
ff
f2
e2
fe
f2
12
f0
df
e2
d0
f2
f3
f2
1f
fe
e1
ff
f0
1e
fe
21
c0
13
e2
21
22
12
2c
f1
00
03
4c
f1
4f
f0
20
d1
31
2d
02
32
ff
ff
e1
df
1f
10
12
f3
2f
1f
01
e0
d1
30
ef
11
d2
0f
20
df
e0
fb
1e
cf
ef
3e
12
ef
c0
f1
00
e1
01
e1
df
ef
f2
f1
0f
14
1e
fe
ef
fe
d1
b0
e0
fe
10
f1
10
1f
10
00
0d
f2
00
5f
00
e0
40
fd
20
ef
0e
df
2f
10
de
df
d0
de
dd
0f
f2
00
20
df
b0
14
3f
c0
e4
e3
01
e3
f2
01
03
df
1f
20
10
e0
1e
1f
00
1e
2e
3e
2f
fd
bc
24
