diff -ruN -x checks -x density -x flow a/tests/cases/cordic.hex b/tests/cases/cordic.hex
--- a/tests/cases/cordic.hex	2026-12-23 03:00:23.802264739 +0000
+++ b/tests/cases/cordic.hex	2026-12-23 03:22:31.258932756 +0000
@@ -423,7 +423,7 @@
 00000000
 00000000
 5a0000a3
-00000018
+00000158
 187ffa11
 187ff9f9
 187ff7bc
@@ -471,7 +471,7 @@
 00000000
 00000000
 5a00089b
-00000008
+00000148
 187ffa0f
 187ff9f9
 187ff7ba
@@ -519,7 +519,7 @@
 00000000
 00000000
 5a0010d3
-00000008
+00000148
 187ffa0d
 187ff9f9
 187ff7ba
@@ -567,7 +567,7 @@
 00000000
 00000000
 5a0018eb
-00000008
+00000148
 187ffa11
 187ff9fa
 187ff7bc
@@ -615,7 +615,7 @@
 00000000
 00000000
 5a002043
-00000008
+00000548
 047fda12
 047fe7ba
 047ffa0f
@@ -663,7 +663,7 @@
 00000000
 00000000
 5a00287b
-00000008
+00000548
 047fda0e
 047fe7bc
 047ffa11
@@ -711,7 +711,7 @@
 00000000
 00000000
 5a003033
-00000008
+00000348
 007fea0f
 007fee12
 9c000000
@@ -759,7 +759,7 @@
 00000000
 00000000
 5a00380b
-00000008
+00000648
 487ffe0f
 147ffa0f
 147ffe0f
diff -ruN -x checks -x density -x flow a/tests/cases/lo_status.hex b/tests/cases/lo_status.hex
--- a/tests/cases/lo_status.hex	2026-12-23 03:00:23.803159305 +0000
+++ b/tests/cases/lo_status.hex	2026-12-23 03:22:30.862646116 +0000
@@ -1,14 +1,14 @@
 // Made by model/gen_cases.py. Remake with: python3 model/gen_cases.py
 4d525443
 00000010
-000000e1
-000000f1
-00000014
-000004b1
+000001ae
+000001be
+0000001f
+0000078e
 00000000
-000004b1
+0000078e
 00000000
-000000a0
+000000e0
 00000000
 00000000
 00000000
@@ -239,6 +239,211 @@
 a78400bc
 00000001
 05000013
+01000011
+a71800a1
+02800000
+00000300
+a72400a4
+08001043
+a74800ad
+00000000
+40000000
+a75800fa
+00000000
+40000000
+a7680003
+00000000
+40000000
+a7780054
+00000000
+40000000
+01000011
+a71802af
+02980000
+00000301
+a72402aa
+08001043
+a74802a3
+00000000
+40000000
+a75802f4
+00000000
+40000000
+a768020d
+00000000
+40000000
+a778025a
+00000000
+40000000
+01000011
+a71804bd
+02b00000
+00000302
+a72404b8
+08001043
+a74804b1
+00000000
+40000000
+a75804e6
+00000000
+40000000
+a768041f
+00000000
+40000000
+a7780448
+00000000
+40000000
+01000011
+a71806b3
+02c80000
+00000303
+a72406b6
+08001043
+a74806bf
+00000000
+40000000
+a75806e8
+00000000
+40000000
+a7680611
+00000000
+40000000
+a7780646
+00000000
+40000000
+01000011
+a7180899
+02e00000
+00000304
+a724089c
+08005043
+a7480895
+00000000
+40000000
+a75808c2
+00000000
+40000000
+a768083b
+00000000
+40000000
+a778086c
+00000000
+40000000
+01000011
+a7180a97
+02f80000
+00000305
+a7240a92
+08000443
+a7480a9b
+00000000
+40000000
+a7580acc
+00000000
+40000000
+a7680a35
+00000000
+40000000
+a7780a62
+00000000
+40000000
+01000011
+a7180c85
+03100000
+00000306
+a7240c80
+08000443
+a7480c89
+00000000
+40000000
+a7580cde
+00000000
+40000000
+a7680c27
+00000000
+40000000
+a7780c70
+00000000
+40000000
+01000011
+a7180e8b
+03280000
+00000307
+a7240e8e
+08000043
+a7480e87
+00000000
+40000000
+a7580ed0
+00000000
+40000000
+a7680e29
+00000000
+40000000
+a7780e7e
+00000000
+40000000
+01000011
+a71810d1
+03400000
+00000308
+a72410d4
+ffe00043
+a74810dd
+00000000
+40000000
+a758108a
+00000000
+40000000
+a7681073
+00000000
+40000000
+a7781024
+00000000
+40000000
+01000011
+a71812df
+03580000
+00000309
+a72412da
+08000043
+a74812d3
+00000000
+40000000
+a7581284
+00000000
+40000000
+a768127d
+00000000
+40000000
+a778122a
+00000000
+40000000
+01000011
+a71814cd
+03700000
+0000030a
+a72414c8
+08000043
+a74814c1
+00000000
+40000000
+a7581496
+00000000
+40000000
+a768146f
+00000000
+40000000
+a7781438
+00000000
+40000000
+01000002
+a78402b2
+0000000a
+01000002
+a78400bc
+00000001
+0500001e
 ff000000
 00000000
 00040000
@@ -1199,4 +1404,532 @@
 00000000
 00000000
 00000000
+00000000
+00000002
+00040000
+02800000
+00000300
+00000003
+00000002
+00000004
+00000040
+00000001
+00000000
+00000001
+00000000
+0000000c
+fffffff9
+00000003
+00000000
+00001770
+000009c4
+00000fa0
+00001b58
+00000000
+0cc00000
+19800000
+26800000
+02800000
+02800000
+03c00000
+03c00000
+00000000
+00000000
+00000000
+00000000
+5a0000a3
+00020018
+185201b5
+1c4c23c6
+1c82f54f
+186ec28e
+ffc58d67
+ffd43ab1
+ffd7b981
+ffe3e649
+fff3d338
+17ffc002
+00000000
+00000000
+00000000
+00000000
+00000002
+00000001
+02980000
+00000301
+00000003
+00000002
+00000004
+00000040
+00000001
+00000000
+00000001
+00000000
+0000000c
+fffffff9
+00000003
+00000000
+00001770
+000009c4
+00000fa0
+00001b58
+1c400000
+29000000
+35c00000
+42800000
+02980000
+02980000
+03e40000
+03e40000
+00000000
+00000000
+00000000
+00000000
+5a00089b
+00020248
+186a6411
+1c547dc6
+1c7a824b
+186a5535
+ffe198fd
+ffe850ad
+fff4ce11
+00023727
+fff296ea
+28000003
+00000000
+00000000
+00000000
+00000000
+00000002
+00000002
+02b00000
+00000302
+00000003
+00000002
+00000004
+00000040
+00000001
+00000000
+00000001
+00000000
+0000000c
+fffffff9
+00000003
+00000000
+00001770
+000009c4
+00000fa0
+00001b58
+38400000
+45000000
+52000000
+5ec00000
+02b00000
+02b00000
+04080000
+04080000
+00000000
+00000000
+00000000
+00000000
+5a0010d3
+00020448
+186e29e8
+1c54b62b
+1c81b771
+186d76c3
+fff3d9a1
+fffd775d
+001121ad
+001e52a5
+fff2cf08
+47ffc042
+00000000
+00000000
+00000000
+00000000
+00000002
+00000003
+02c80000
+00000303
+00000003
+00000002
+00000004
+00000040
+00000001
+00000000
+00000001
+00000000
+0000000c
+fffffff9
+00000003
+00000000
+00001770
+000009c4
+00000fa0
+00001b58
+54800000
+61400000
+6e000000
+7b000000
+02c80000
+02c80000
+042c0000
+042c0000
+00000000
+00000000
+00000000
+00000000
+5a0018eb
+00020008
+185418a3
+207d8687
+1c7935d0
+1868eaf5
+000c265f
+001d5405
+002cc3ef
+003ab9e5
+fff20a0a
+88000043
+00000000
+00000000
+00000000
+00000000
+00000002
+00000004
+02e00000
+00000304
+00000003
+00000002
+00000014
+00000040
+00000001
+00000000
+00000001
+00000000
+0000000c
+fffffff9
+00000003
+00000000
+00001770
+000009c4
+00000fa0
+00001b58
+70c00000
+7d800000
+8a400000
+97000000
+02e00000
+02e00000
+04500000
+04500000
+00000000
+00000000
+00000000
+00000000
+5a002043
+00020008
+184d0636
+1c496dc1
+1c77a461
+186d294e
+00366551
+00462603
+004c77db
+0059c0c9
+fff2b712
+f7ffc001
+f8000006
+57ffc00c
+a8000011
+f7ffc012
+00000002
+00010005
+02f80000
+00000305
+00000003
+00000002
+00000001
+00000040
+00000001
+00000000
+00000001
+00000000
+0000000c
+fffffff9
+00000003
+00000000
+00001770
+000009c4
+00000fa0
+00001b58
+8cc00000
+99800000
+a6800000
+b3400000
+02f80000
+02f80000
+04740000
+04740000
+00000000
+00000000
+00000000
+00000000
+5a00287b
+00020249
+1868ccff
+1c57bded
+1c866fad
+187797fc
+00538d89
+00591dfd
+00688dcb
+007340d9
+fff54cf2
+18003fff
+27ffc000
+00000000
+00000000
+00000000
+00000002
+00010006
+03100000
+00000306
+00000003
+00000002
+00000001
+00000040
+00000001
+00000000
+00000001
+00000000
+0000000c
+fffffff9
+00000003
+00000000
+00001770
+000009c4
+00000fa0
+00001b58
+a9000000
+b5c00000
+c2800000
+cf400000
+03100000
+03100000
+04980000
+04980000
+00000000
+00000000
+00000000
+00000000
+5a003033
+00020c49
+186f7c78
+1c56cb94
+1844e253
+186bc149
+0065c4fd
+006ede53
+007dfbc5
+008c637b
+fff1984a
+4800003e
+87ffc03f
+00000000
+00000000
+00000000
+00000002
+00010007
+03280000
+00000307
+00000003
+00000002
+00000000
+00000040
+00000001
+00000000
+00000001
+00000000
+0000000c
+fffffff9
+00000003
+00000000
+00001770
+000009c4
+00000fa0
+00001b58
+c5000000
+d2000000
+dec00000
+eb800000
+03280000
+03280000
+04bc0000
+04bc0000
+00000000
+00000000
+00000000
+00000000
+5a00380b
+00020549
+1857d099
+20826ea5
+1c74b4f0
+185feae1
+007ad873
+008d10a3
+009a5991
+00ab8833
+ffeed15e
+48003fff
+17ffc03e
+00000000
+00000000
+00000000
+00000002
+00010008
+03400000
+00000308
+00000003
+00000002
+00000000
+000007ff
+00000001
+00000000
+00000001
+00000000
+0000000c
+fffffff9
+00000003
+00000000
+00001770
+000009c4
+00000fa0
+00001b58
+e1400000
+ee000000
+fb000000
+07c00000
+03400000
+03400000
+04e00000
+04e00000
+00000000
+00000000
+00000000
+00000000
+5a004064
+00020e49
+045db0e3
+084dfa55
+087d0de3
+046d5b2a
+00a147ad
+00ae26fb
+00bae2a3
+00c7bd6b
+fff32538
+27ffffff
+480007fd
+87ffc7fd
+00000000
+00000000
+00000002
+00010009
+03580000
+00000309
+00000003
+00000002
+00000000
+00000040
+00000001
+00000000
+00000001
+00000000
+0000000c
+fffffff9
+00000003
+00000000
+00001770
+000009c4
+00000fa0
+00001b58
+fd800000
+0a400000
+17000000
+23c00000
+03580000
+03580000
+05040000
+05040000
+00000000
+00000000
+00000000
+00000000
+5a00485c
+00020149
+18638f31
+1c58d685
+1c8ae3dc
+187b45c0
+00c1bcf1
+00cd8d2f
+00d950e9
+00e344c3
+fff60c26
+18003fff
+00000000
+00000000
+00000000
+00000000
+00000002
+0001000a
+03700000
+0000030a
+00000003
+00000002
+00000000
+00000040
+00000001
+00000000
+00000001
+00000000
+0000000c
+fffffff9
+00000003
+00000000
+00001770
+000009c4
+00000fa0
+00001b58
+19800000
+26800000
+33400000
+40000000
+03700000
+03700000
+05280000
+05280000
+00000000
+00000000
+00000000
+00000000
+5a005014
+00020029
+186ab690
+20aad3fd
+1c85055e
+186ca911
+00d7f69f
+00e231c5
+00ef1b6f
+00fb0131
+fff41a3e
+f7ffc03f
+00000000
+00000000
+00000000
 00000000
diff -ruN -x checks -x density -x flow a/tests/cases/resets.hex b/tests/cases/resets.hex
--- a/tests/cases/resets.hex	2026-12-23 03:00:23.803159305 +0000
+++ b/tests/cases/resets.hex	2026-12-23 03:22:30.308177155 +0000
@@ -1,14 +1,14 @@
 // Made by model/gen_cases.py. Remake with: python3 model/gen_cases.py
 4d525443
 00000010
-0000012c
-0000013c
-00000022
-0000079c
-00000000
-0000079c
-0000000a
-000000f5
+000001b8
+000001c8
+00000031
+00000af8
+00000000
+00000af8
+0000000b
+0000013e
 00000000
 00000000
 00000000
@@ -314,6 +314,146 @@
 01000001
 a79002b1
 0a00000a
+01000011
+a71800a1
+05800000
+68000000
+a72400a4
+14002822
+a74800ad
+00000000
+40000000
+a75800fa
+00000000
+40000000
+a7680003
+00000000
+40000000
+a7780054
+00000000
+40000000
+01000011
+a71802af
+05e00000
+68000001
+a72402aa
+14002842
+a74802a3
+00000000
+40000000
+a75802f4
+00000000
+40000000
+a768020d
+00000000
+40000000
+a778025a
+00000000
+40000000
+01000011
+a71804bd
+06400000
+68000002
+a72404b8
+14002862
+a74804b1
+00000000
+40000000
+a75804e6
+00000000
+40000000
+a768041f
+00000000
+40000000
+a7780448
+00000000
+40000000
+01000011
+a71806b3
+06a00000
+68000003
+a72406b6
+14002822
+a74806bf
+00000000
+40000000
+a75806e8
+00000000
+40000000
+a7680611
+00000000
+40000000
+a7780646
+00000000
+40000000
+01000011
+a7180899
+07000000
+68000004
+a724089c
+14002842
+a7480895
+00000000
+40000000
+a75808c2
+00000000
+40000000
+a768083b
+00000000
+40000000
+a778086c
+00000000
+40000000
+01000011
+a7180a97
+07600000
+68000005
+a7240a92
+14002862
+a7480a9b
+00000000
+40000000
+a7580acc
+00000000
+40000000
+a7680a35
+00000000
+40000000
+a7780a62
+00000000
+40000000
+01000002
+a78402b2
+00000005
+01000002
+a78400bc
+00000001
+04000025
+05000024
+02000002
+08000000
+0200000c
+08000001
+01000001
+a7900c9b
+05000027
+0a00000b
+01000002
+a78400bc
+00000001
+0400002a
+05000029
+0300000a
+07000000
+02000014
+07000001
+01000002
+a78402b2
+00000002
+01000002
+a78400bc
+00000001
+05000030
 ff000000
 00000000
 00040000
@@ -1947,12 +2087,732 @@
 00000000
 00000000
 00000000
+04000001
+00040000
+05800000
+68000000
+00000002
+00000001
+0000000a
+000000a0
+00000001
+00000000
+00000001
+00000000
+0000000c
+fffffff9
+00000003
+00000000
+00001770
+000009c4
+00000fa0
+00001b58
+00000000
+0cc00000
+19800000
+26800000
+05800000
+05800000
+0b000000
+0b000000
+00000000
+00000000
+00000000
+00000000
+5a0000a3
+00010158
+147778fb
+186352d1
+144f646c
+148a3efe
+ffc0e70d
+ffccaac7
+ffd95b19
+ffe6021b
+fff358fe
+17ffc00b
+00000000
+00000000
+00000000
+00000000
+04000001
+00000001
+05e00000
+68000001
+00000002
+00000002
+0000000a
+000000a0
+00000001
+00000000
+00000001
+00000000
+0000000c
+fffffff9
+00000003
+00000000
+00001770
+000009c4
+00000fa0
+00001b58
+1c400000
+29000000
+35c00000
+42800000
+05e00000
+05e00000
+05e00000
+05e00000
+00000000
+00000000
+00000000
+00000000
+5a00089b
+00010248
+14784ae2
+1860286c
+1450d9a7
+1045ae9f
+ffdd49d5
+ffe8fc83
+fff50b2f
+000119f9
+fff3f136
+2800000c
+00000000
+00000000
+00000000
+00000000
+04000001
+00000002
+06400000
+68000002
+00000002
+00000003
+0000000a
+000000a0
+00000001
+00000000
+00000001
+00000000
+0000000c
+fffffff9
+00000003
+00000000
+00001770
+000009c4
+00000fa0
+00001b58
+38400000
+45000000
+52000000
+5ec00000
+06400000
+06400000
+042aaaaa
+042aaaaa
+00000000
+00000000
+00000000
+00000000
+5a0010d3
+00010448
+147409de
+185fb73a
+144f83d4
+148669eb
+fff763f1
+00048ec3
+000fd191
+001d3577
+fff29c1a
+47ffc00d
+00000000
+00000000
+00000000
+00000000
+04000001
+00000003
+06a00000
+68000003
+00000002
+00000001
+0000000a
+000000a0
+00000001
+00000000
+00000001
+00000000
+0000000c
+fffffff9
+00000003
+00000000
+00001770
+000009c4
+00000fa0
+00001b58
+54800000
+61400000
+6e000000
+7b000000
+06a00000
+06a00000
+0d400000
+0d400000
+00000000
+00000000
+00000000
+00000000
+5a0018eb
+00010848
+1474b38e
+185f9cc2
+144cd9cb
+10440810
+00133c11
+00205339
+002e6e49
+003bb885
+fff2b5c4
+8800000e
+00000000
+00000000
+00000000
+00000000
+04000001
+00000004
+07000000
+68000004
+00000002
+00000002
+0000000a
+000000a0
+00000001
+00000000
+00000001
+00000000
+0000000c
+fffffff9
+00000003
+00000000
+00001770
+000009c4
+00000fa0
+00001b58
+70c00000
+7d800000
+8a400000
+97000000
+07000000
+07000000
+07000000
+07000000
+00000000
+00000000
+00000000
+00000000
+5a002043
+00010148
+1472fdea
+1862e6ad
+144fef6d
+148c31f0
+0030f9f9
+003e6bcd
+004ab7e1
+0056d08f
+fff3e752
+17ffc00f
+00000000
+00000000
+00000000
+00000000
+04000001
+00000005
+07600000
+68000005
+00000002
+00000003
+0000000a
+000000a0
+00000001
+00000000
+00000001
+00000000
+0000000c
+fffffff9
+00000003
+00000000
+00001770
+000009c4
+00000fa0
+00001b58
+8cc00000
+99800000
+a6800000
+b3400000
+07600000
+07600000
+04eaaaaa
+04eaaaaa
+00000000
+00000000
+00000000
+00000000
+5a00287b
+00010268
+147411ee
+1864c3d0
+144f36f7
+1045db1d
+004d82ff
+0059e987
+006714f1
+00735539
+fff3bfb8
+28000010
+00000000
+00000000
+00000000
+00000000
+04000002
+00040000
+05800000
+68000000
+00000002
+00000001
+0000000a
+000000a0
+00000001
+00000000
+00000001
+00000000
+0000000c
+fffffff9
+00000003
+00000000
+00001770
+000009c4
+00000fa0
+00001b58
+00000000
+0cc00000
+19800000
+26800000
+05800000
+05800000
+0b000000
+0b000000
+00000000
+00000000
+00000000
+00000000
+5a0000a3
+00020158
+147778fb
+186352d1
+144f646c
+148a3efe
+ffc0e70d
+ffccaac7
+ffd95b19
+ffe6021b
+fff358fe
+17ffc00b
+00000000
+00000000
+00000000
+00000000
+04000002
+00000001
+05e00000
+68000001
+00000002
+00000002
+0000000a
+000000a0
+00000001
+00000000
+00000001
+00000000
+0000000c
+fffffff9
+00000003
+00000000
+00001770
+000009c4
+00000fa0
+00001b58
+1c400000
+29000000
+35c00000
+42800000
+05e00000
+05e00000
+05e00000
+05e00000
+00000000
+00000000
+00000000
+00000000
+5a00089b
+00020248
+14784ae2
+1860286c
+1450d9a7
+1045ae9f
+ffdd49d5
+ffe8fc83
+fff50b2f
+000119f9
+fff3f136
+2800000c
+00000000
+00000000
+00000000
+00000000
+04000002
+00000002
+06400000
+68000002
+00000002
+00000003
+0000000a
+000000a0
+00000001
+00000000
+00000001
+00000000
+0000000c
+fffffff9
+00000003
+00000000
+00001770
+000009c4
+00000fa0
+00001b58
+38400000
+45000000
+52000000
+5ec00000
+06400000
+06400000
+042aaaaa
+042aaaaa
+00000000
+00000000
+00000000
+00000000
+5a0010d3
+00020440
+147409de
+185fb73a
+144f83d4
+148669eb
+fff763f1
+00048ec3
+000fd191
+001d3577
+fff29c1a
+47ffc00d
+00000000
+00000000
+00000000
+00000000
+04000002
+00000003
+06a00000
+68000003
+00000002
+00000001
+0000000a
+000000a0
+00000001
+00000000
+00000001
+00000000
+0000000c
+fffffff9
+00000003
+00000000
+00001770
+000009c4
+00000fa0
+00001b58
+54800000
+61400000
+6e000000
+7b000000
+06a00000
+06a00000
+0d400000
+0d400000
+00000000
+00000000
+00000000
+00000000
+5a0018eb
+00020840
+1474b38e
+185f9cc2
+144cd9cb
+10440810
+00133c11
+00205339
+002e6e49
+003bb885
+fff2b5c4
+8800000e
+00000000
+00000000
+00000000
+00000000
+04000002
+00000004
+07000000
+68000004
+00000002
+00000002
+0000000a
+000000a0
+00000001
+00000000
+00000001
+00000000
+0000000c
+fffffff9
+00000003
+00000000
+00001770
+000009c4
+00000fa0
+00001b58
+70c00000
+7d800000
+8a400000
+97000000
+07000000
+07000000
+07000000
+07000000
+00000000
+00000000
+00000000
+00000000
+5a002043
+00020140
+1472fdea
+1862e6ad
+144fef6d
+148c31f0
+0030f9f9
+003e6bcd
+004ab7e1
+0056d08f
+fff3e752
+17ffc00f
+00000000
+00000000
+00000000
+00000000
+04000002
+00000005
+07600000
+68000005
+00000002
+00000003
+0000000a
+000000a0
+00000001
+00000000
+00000001
+00000000
+0000000c
+fffffff9
+00000003
+00000000
+00001770
+000009c4
+00000fa0
+00001b58
+8cc00000
+99800000
+a6800000
+b3400000
+07600000
+07600000
+04eaaaaa
+04eaaaaa
+00000000
+00000000
+00000000
+00000000
+5a00287b
+00020260
+147411ee
+1864c3d0
+144f36f7
+1045db1d
+004d82ff
+0059e987
+006714f1
+00735539
+fff3bfb8
+28000010
+00000000
+00000000
+00000000
+00000000
+05000000
+00040000
+05800000
+68000000
+00000002
+00000001
+0000000a
+000000a0
+00000001
+00000000
+00000001
+00000000
+0000000c
+fffffff9
+00000003
+00000000
+00001770
+000009c4
+00000fa0
+00001b58
+00000000
+0cc00000
+19800000
+26800000
+05800000
+05800000
+0b000000
+0b000000
+00000000
+00000000
+00000000
+00000000
+5a0000a3
+00000018
+1477053f
+186352d1
+144f646c
+148a3efe
+ffc0589f
+ffccaac7
+ffd95b19
+ffe6021b
+fff358fe
+00000000
+00000000
+00000000
+00000000
+00000000
+05000000
+00000001
+05e00000
+68000001
+00000002
+00000002
+0000000a
+000000a0
+00000001
+00000000
+00000001
+00000000
+0000000c
+fffffff9
+00000003
+00000000
+00001770
+000009c4
+00000fa0
+00001b58
+1c400000
+29000000
+35c00000
+42800000
+05e00000
+05e00000
+05e00000
+05e00000
+00000000
+00000000
+00000000
+00000000
+5a00089b
+00000848
+14784ae2
+186551e6
+1450d9a7
+1045fd15
+ffdd49d5
+ffe943cf
+fff50b2f
+0000dcdd
+fff42e52
+87ffc00f
+00000000
+00000000
+00000000
+00000000
+05000000
+00000002
+06400000
+68000002
+00000002
+00000003
+0000000a
+000000a0
+00000001
+00000000
+00000001
+00000000
+0000000c
+fffffff9
+00000003
+00000000
+00001770
+000009c4
+00000fa0
+00001b58
+38400000
+45000000
+52000000
+5ec00000
+06400000
+06400000
+042aaaaa
+042aaaaa
+00000000
+00000000
+00000000
+00000000
+5a0010d3
+00000028
+147409de
+185fb73a
+144e939a
+148669eb
+fff763f1
+00048ec3
+001055fb
+001d3577
+fff32084
+00000000
+00000000
+00000000
+00000000
+00000000
 00000003
 00000001
 ffffffff
 00000000
 00000006
-4d52000c
+4d52010c
 ffffffff
 00000000
 00000004
@@ -1987,3 +2847,7 @@
 000001ff
 ffffffff
 00000000
+00000006
+4d52010c
+ffffffff
+00000000
diff -ruN -x checks -x density -x flow a/tests/cases/scan_mode.hex b/tests/cases/scan_mode.hex
--- a/tests/cases/scan_mode.hex	2026-12-23 03:00:23.803159305 +0000
+++ b/tests/cases/scan_mode.hex	2026-12-23 03:22:31.631884227 +0000
@@ -593,23 +593,23 @@
 ffffffff
 00000000
 00000006
-4d52000c
+4d52010c
 ffffffff
 00000000
 00000006
-4d52000c
+4d52010c
 ffffffff
 00000000
 00000006
-4d52000c
+4d52010c
 ffffffff
 00000000
 00000006
-4d52000c
+4d52010c
 ffffffff
 00000000
 00000006
-4d52000c
+4d52010c
 ffffffff
 00000000
 00000001
@@ -617,30 +617,30 @@
 ffffffff
 00000000
 00000006
-4d52000c
+4d52010c
 ffffffff
 00000000
 00000006
-4d52000c
+4d52010c
 ffffffff
 00000000
 00000006
-4d52000c
+4d52010c
 ffffffff
 00000000
 00000006
-4d52000c
+4d52010c
 ffffffff
 00000000
 00000006
-4d52000c
+4d52010c
 ffffffff
 00000000
 00000006
-4d52000c
+4d52010c
 ffffffff
 00000000
 00000006
-4d52000c
+4d52010c
 ffffffff
 00000000
diff -ruN -x checks -x density -x flow a/tests/cases/tables.hex b/tests/cases/tables.hex
--- a/tests/cases/tables.hex	2026-12-23 03:00:23.803159305 +0000
+++ b/tests/cases/tables.hex	2026-12-23 03:22:30.209108923 +0000
@@ -1,14 +1,14 @@
 // Made by model/gen_cases.py. Remake with: python3 model/gen_cases.py
 4d525443
 00000010
-000000ff
-0000010f
-00000010
-0000040f
+000001ba
+000001ca
+0000001a
+000006aa
 00000000
-0000040f
+000006aa
 00000014
-000000ef
+0000010a
 00000000
 00000000
 00000000
@@ -269,6 +269,193 @@
 01000001
 a79000bf
 0a000014
+01000011
+a71800a1
+0b000000
+b0000000
+a72400a4
+08000c41
+a74800ad
+00000000
+40000000
+a75800fa
+00000000
+40000000
+a7680003
+00000000
+40000000
+a7780054
+00000000
+40000000
+01000011
+a71802af
+0b200000
+b0000001
+a72402aa
+08000c42
+a74802a3
+00000000
+40000000
+a75802f4
+00000000
+40000000
+a768020d
+00000000
+40000000
+a778025a
+00000000
+40000000
+01000011
+a71804bd
+0b400000
+b0000002
+a72404b8
+08000c43
+a74804b1
+00000000
+40000000
+a75804e6
+00000000
+40000000
+a768041f
+00000000
+40000000
+a7780448
+00000000
+40000000
+01000011
+a71806b3
+0b600000
+b0000003
+a72406b6
+08000c44
+a74806bf
+00000000
+40000000
+a75806e8
+00000000
+40000000
+a7680611
+00000000
+40000000
+a7780646
+00000000
+40000000
+01000011
+a7180899
+0b800000
+b0000004
+a724089c
+08000c41
+a7480895
+00000000
+40000000
+a75808c2
+00000000
+40000000
+a768083b
+00000000
+40000000
+a778086c
+00000000
+40000000
+01000011
+a7180a97
+0ba00000
+b0000005
+a7240a92
+08000c42
+a7480a9b
+00000000
+40000000
+a7580acc
+00000000
+40000000
+a7680a35
+00000000
+40000000
+a7780a62
+00000000
+40000000
+01000011
+a7180c85
+0bc00000
+b0000006
+a7240c80
+08000c43
+a7480c89
+00000000
+40000000
+a7580cde
+00000000
+40000000
+a7680c27
+00000000
+40000000
+a7780c70
+00000000
+40000000
+01000011
+a7180e8b
+0be00000
+b0000007
+a7240e8e
+08000c44
+a7480e87
+00000000
+40000000
+a7580ed0
+00000000
+40000000
+a7680e29
+00000000
+40000000
+a7780e7e
+00000000
+40000000
+01000011
+a71810d1
+0c000000
+b0000008
+a72410d4
+08000c41
+a74810dd
+00000000
+40000000
+a758108a
+00000000
+40000000
+a7681073
+00000000
+40000000
+a7781024
+00000000
+40000000
+01000011
+a71812df
+0c200000
+b0000009
+a72412da
+08000c42
+a74812d3
+00000000
+40000000
+a7581284
+00000000
+40000000
+a768127d
+00000000
+40000000
+a778122a
+00000000
+40000000
+01000002
+a78402b2
+00000009
+01000002
+a78400bc
+00000001
+05000019
 ff000000
 00000000
 00040000
@@ -303,7 +490,7 @@
 00000000
 00000000
 5a0000a3
-00000019
+00000359
 147ffa0f
 147ffe0f
 187cfe1b
@@ -735,7 +922,7 @@
 00000000
 00000000
 5a0000a3
-00010019
+00010359
 147ffa0f
 147ffe0f
 187cfe1b
@@ -879,7 +1066,7 @@
 00000000
 00000000
 5a0000a3
-00020019
+00020359
 147ffa0f
 147ffe0f
 187cfe1b
@@ -1023,7 +1210,7 @@
 00000000
 00000000
 5a0000a3
-00030039
+00030379
 147ffa0f
 147ffe0f
 187cfe1b
@@ -1038,6 +1225,486 @@
 00000000
 00000000
 00000000
+00000004
+00040000
+0b000000
+b0000000
+00000001
+00000002
+00000003
+00000040
+00000001
+00000000
+00000001
+00000000
+ffffe001
+00001ffe
+ffffe001
+00001ffe
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+5a0000a3
+00040158
+207407b9
+20540aa0
+1c6d90b7
+1c6d8d4b
+002517db
+ffa57db1
+0052c1d7
+ffd2c1d7
+00800000
+17ffc016
+00000000
+00000000
+00000000
+00000000
+00000004
+00000001
+0b200000
+b0000001
+00000002
+00000002
+00000003
+00000040
+00000001
+00000000
+00000001
+00000000
+00001ffe
+ffffe001
+00001ffe
+ffffe001
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+5a00089b
+00040248
+24951bcd
+206a8e12
+24951bcd
+24952074
+00a18ecd
+00218ecd
+00a18ecd
+00218ecd
+00800000
+27ffc016
+00000000
+00000000
+00000000
+00000000
+00000004
+00000002
+0b400000
+b0000002
+00000003
+00000002
+00000003
+00000040
+00000001
+00000000
+00000001
+00000000
+ffffe001
+00001ffe
+ffffe001
+00001ffe
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+5a0010d3
+00040448
+248127b6
+248123ae
+2472e23f
+2462b2ad
+011d9b4d
+009d9b4d
+00847a65
+ffec7277
+009807ee
+47ffc016
+00000000
+00000000
+00000000
+00000000
+00000004
+00000003
+0b600000
+b0000003
+00000004
+00000002
+00000003
+00000040
+00000001
+00000000
+00000001
+00000000
+00001ffe
+ffffe001
+00001ffe
+ffffe001
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+5a0018eb
+00040848
+246c613c
+246c649f
+24608596
+205013fa
+0199ac69
+0119ac69
+00b35f67
+0035999b
+007dc5cc
+87ffc016
+00000000
+00000000
+00000000
+00000000
+00000004
+00000004
+0b800000
+b0000004
+00000001
+00000002
+00000003
+00000040
+00000001
+00000000
+00000001
+00000000
+ffffe001
+00001ffe
+ffffe001
+00001ffe
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+5a002043
+00040148
+24570a9f
+245708e6
+1c6f4314
+1c6f3f9a
+0215bd91
+0195bd91
+004ae073
+ffcae073
+00800000
+18000016
+00000000
+00000000
+00000000
+00000000
+00000004
+00000005
+0ba00000
+b0000005
+00000002
+00000002
+00000003
+00000040
+00000001
+00000000
+00000001
+00000000
+00001ffe
+ffffe001
+00001ffe
+ffffe001
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+5a00287b
+00040248
+28829e3f
+2882a057
+28829e3f
+2882a252
+0291ced5
+0211ced5
+0091ced5
+0011ced5
+00800000
+28000016
+00000000
+00000000
+00000000
+00000000
+00000004
+00000006
+0bc00000
+b0000006
+00000003
+00000002
+00000003
+00000040
+00000001
+00000000
+00000001
+00000000
+ffffe001
+00001ffe
+ffffe001
+00001ffe
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+5a003033
+00040448
+2856dedf
+2856dc29
+248ea7e8
+248ea332
+030ddeab
+028ddeab
+0054d34d
+ffd4d34d
+00800000
+48000016
+00000000
+00000000
+00000000
+00000000
+00000004
+00000007
+0be00000
+b0000007
+00000004
+00000002
+00000003
+00000040
+00000001
+00000000
+00000001
+00000000
+00001ffe
+ffffe001
+00001ffe
+ffffe001
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+5a00380b
+00040848
+2c565b5b
+2c565e0c
+2c56e1d8
+2c56e0e7
+0389ec2b
+0309ec2b
+0093df05
+0013df05
+00800000
+88000016
+00000000
+00000000
+00000000
+00000000
+00000004
+00000008
+0c000000
+b0000008
+00000001
+00000002
+00000003
+00000040
+00000001
+00000000
+00000001
+00000000
+ffffe001
+00001ffe
+ffffe001
+00001ffe
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+5a004064
+00040f48
+287ffc2b
+287ffbbf
+1c7ae6b1
+1c76a650
+03affb81
+02b7fb47
+0045a1c7
+ffbe802b
+0087219c
+f7ffc01e
+f8000028
+00000000
+00000000
+00000000
+00000004
+00000009
+0c200000
+b0000009
+00000002
+00000002
+00000003
+00000040
+00000001
+00000000
+00000001
+00000000
+00001ffe
+ffffe001
+00001ffe
+ffffe001
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+5a00485c
+00040028
+2c54998b
+2c549c32
+2c54998b
+2c549c32
+04020e69
+02820e69
+00020e69
+ff820e69
+00800000
+00000000
+00000000
+00000000
+00000000
+00000000
 00000000
 00000000
 ffffffff
@@ -1063,7 +1730,7 @@
 ffffffff
 00000000
 00000006
-4d52000c
+4d52010c
 ffffffff
 00000000
 00000007
@@ -1087,7 +1754,7 @@
 ffffffff
 00000000
 00000006
-4d52000c
+4d52010c
 ffffffff
 00000000
 00000007
